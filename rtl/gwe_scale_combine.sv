// Maximum over the two scales, packed in the suppression line format.
module gwe_scale_combine
    import gwe_pkg::CMB_OFFSET;
#(
    parameter int HALF_DELAY = 0    // cycles the half-resolution steering output waits
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        active,         // stage 4 timer
    input  logic [10:0] cycle,
    input  logic        half_present,   // the row has a half-resolution value (not row 0)
    input  logic [15:0] aligned,        // {If, Mf12} of column x in cycle x + CMB_OFFSET - 1
    input  logic        half_valid,     // {Ih, Mh12} of half column X in cycle 2X + CMB_OFFSET - 2 - HALF_DELAY
    input  logic [15:0] half_best,
    output logic        cmb_valid,
    output logic [9:0]  cmb_col,
    output logic [15:0] cmb_word
);

    // HALF DELAY
    logic        delayed_valid;
    logic [15:0] delayed_best;

    if (HALF_DELAY == 0) begin : g_direct
        assign delayed_valid = half_valid;
        assign delayed_best  = half_best;
    end else begin : g_delay
        logic        stage_valid [HALF_DELAY];
        logic [15:0] stage_best [HALF_DELAY];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int i = 0; i < HALF_DELAY; i++) begin
                    stage_valid[i] <= 1'b0;
                end
            end else begin
                stage_valid[0] <= half_valid;
                for (int i = 1; i < HALF_DELAY; i++) begin
                    stage_valid[i] <= stage_valid[i - 1];
                end
            end
        end

        always_ff @(posedge clk) begin
            stage_best[0] <= half_best;
            for (int i = 1; i < HALF_DELAY; i++) begin
                stage_best[i] <= stage_best[i - 1];
            end
        end

        assign delayed_valid = stage_valid[HALF_DELAY - 1];
        assign delayed_best  = stage_best[HALF_DELAY - 1];
    end

    // HALF HOLD
    // Half column X serves full columns 2X and 2X + 1, in cycles 2X + CMB_OFFSET - 1 and
    // 2X + CMB_OFFSET.
    logic [15:0] half_held;

    always_ff @(posedge clk) begin
        if (delayed_valid) begin
            half_held <= delayed_best;
        end
    end

    // SCALE MAXIMUM
    logic [11:0] full_magnitude;
    logic [11:0] half_magnitude;
    logic        half_wins;
    logic [11:0] magnitude;
    logic [3:0]  index;

    assign full_magnitude = aligned[11:0];
    assign half_magnitude = half_present ? half_held[11:0] : 12'd0;
    assign half_wins      = half_magnitude > full_magnitude;
    assign magnitude      = half_wins ? half_magnitude : full_magnitude;
    assign index          = half_wins ? half_held[15:12] : aligned[15:12];

    // OUTPUT
    logic [10:0] column_phase;
    logic        column_slot;

    assign column_phase = cycle - 11'(CMB_OFFSET - 1);
    assign column_slot  = active && column_phase <= 11'd1023;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmb_valid <= 1'b0;
        end else begin
            cmb_valid <= column_slot;
        end
    end

    always_ff @(posedge clk) begin
        cmb_col  <= column_phase[9:0];
        cmb_word <= {half_wins, index, 11'(magnitude >> 1)};
    end

endmodule
