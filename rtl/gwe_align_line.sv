// Alignment line that holds the full-resolution best of a row for one slot.
module gwe_align_line
    import gwe_pkg::CMB_OFFSET;
#(
    parameter int WRITE_DELAY = 0   // cycles the steering output waits before its write
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write_active,     // window timer of a slot with a stage 3 row
    input  logic [10:0] write_cycle,
    input  logic [15:0] best,             // {If, Mf12} of column x in cycle x + CMB_OFFSET - 2 - WRITE_DELAY
    input  logic        read_active,      // stage 4 timer
    input  logic [10:0] read_cycle,
    output logic [15:0] aligned           // {If, Mf12} of column x in cycle x + CMB_OFFSET - 1
);

    // Word w is read in cycle 2w + CMB_OFFSET - 3 and written with the next row in cycle
    // 2w + CMB_OFFSET, so every word is read before it is replaced.
    localparam int READ  = CMB_OFFSET - 3;
    localparam int WRITE = CMB_OFFSET;

    // WRITE DELAY
    logic [15:0] delayed;

    if (WRITE_DELAY == 0) begin : g_direct
        assign delayed = best;
    end else begin : g_delay
        logic [15:0] stage [WRITE_DELAY];

        always_ff @(posedge clk) begin
            stage[0] <= best;
            for (int i = 1; i < WRITE_DELAY; i++) begin
                stage[i] <= stage[i - 1];
            end
        end

        assign delayed = stage[WRITE_DELAY - 1];
    end

    // PORT SCHEDULE
    logic [10:0] read_phase;
    logic [10:0] write_phase;
    logic        read_slot;
    logic        write_slot;

    assign read_phase  = read_cycle - 11'(READ - 1);
    assign write_phase = write_cycle - 11'(WRITE - 1);
    assign read_slot   = read_active && !read_phase[0] && read_phase <= 11'd1022;
    assign write_slot  = write_active && !write_phase[0] && write_phase <= 11'd1022;

    logic        read_request;
    logic        write_request;
    logic [8:0]  address;
    logic [15:0] low_column;
    logic [31:0] write_data;
    logic [31:0] read_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request  <= 1'b0;
            write_request <= 1'b0;
        end else begin
            read_request  <= read_slot;
            write_request <= write_slot;
        end
    end

    always_ff @(posedge clk) begin
        address    <= read_slot ? read_phase[9:1] : write_phase[9:1];
        low_column <= delayed;
        write_data <= {delayed, low_column};
    end

    // ALIGNMENT MACRO
    gwe_sram_512x32 u_align (
        .clk       (clk),
        .read      (read_request),
        .write     (write_request),
        .address   (address),
        .half_mask (2'b11),
        .wdata     (write_data),
        .rdata     (read_data)
    );

    // READ COLUMN
    logic [15:0] high_column;

    always_ff @(posedge clk) begin
        high_column <= read_data[31:16];
    end

    assign aligned = read_cycle[0] ? read_data[15:0] : high_column;

endmodule
