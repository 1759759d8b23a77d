// Half-resolution 5x5 basis responses, one decimated column every second cycle.
module gwe_half_filter
    import gwe_arith_pkg::*;
(
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            in_valid,    // every second cycle within a line
    input  logic                            in_first,    // column 0
    input  logic                            in_last,     // column 511
    input  logic [4:0][15:0]                in_column,   // rows Y - 2 (index 0) to Y + 2
    output logic                            out_valid,
    output logic signed [HALF_SM_WIDTH-1:0] out_sm,
    output logic signed [HALF_DF_WIDTH-1:0] out_df,
    output logic signed [HALF_XY_WIDTH-1:0] out_xy
);

    localparam int TAPS   = 5;
    localparam int CENTRE = 2;

    logic [HALF_FILTER_LATENCY-1:0] valid_line;
    logic                           first_column;
    logic [4:0]                     last_line;
    logic                           window_shift;

    // FLAGS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_line   <= '0;
            first_column <= 1'b0;
            last_line    <= '0;
        end else begin
            valid_line   <= {valid_line[HALF_FILTER_LATENCY-2:0], in_valid};
            first_column <= in_valid & in_first;
            last_line    <= {last_line[3:0], in_valid & in_last};
        end
    end

    assign out_valid = valid_line[HALF_FILTER_LATENCY-1];

    // Two extra shifts after the last column, at the column rate, bring columns 510 and 511
    // to the centre with column 511 repeated beyond the edge.
    assign window_shift = valid_line[0] | last_line[2] | last_line[4];

    // VERTICAL FOLD
    logic        [16:0] row_sum1;
    logic        [16:0] row_sum2;
    logic signed [17:0] row_diff1;
    logic signed [17:0] row_diff2;
    logic        [18:0] row_centre6;   // 6 d0
    logic        [15:0] row_centre;

    always_ff @(posedge clk) begin
        row_sum1    <= 17'(in_column[1]) + 17'(in_column[3]);
        row_sum2    <= 17'(in_column[0]) + 17'(in_column[4]);
        row_diff1   <= 18'(in_column[3]) - 18'(in_column[1]);
        row_diff2   <= 18'(in_column[4]) - 18'(in_column[0]);
        row_centre6 <= (19'(in_column[2]) << 2) + (19'(in_column[2]) << 1);
        row_centre  <= in_column[2];
    end

    // VERTICAL SUMS
    logic        [19:0] smooth_next;   // U0
    logic signed [18:0] slope_next;    // U1
    logic signed [18:0] curve_next;    // U2

    assign smooth_next = 20'(21'(row_sum2) + (21'(row_sum1) << 2) + 21'(row_centre6));
    assign slope_next  = 19'(row_diff2) + (19'(row_diff1) <<< 1);
    assign curve_next  = 19'(row_sum2) - (19'(row_centre) << 1);

    // COLUMN WINDOW
    logic        [19:0] window0 [TAPS];
    logic signed [18:0] window1 [TAPS];
    logic signed [18:0] window2 [TAPS];

    always_ff @(posedge clk) begin
        if (valid_line[0]) begin
            window0[TAPS-1] <= smooth_next;
            window1[TAPS-1] <= slope_next;
            window2[TAPS-1] <= curve_next;
        end
        for (int tap = 0; tap < TAPS - 1; tap++) begin
            if (first_column) begin
                window0[tap] <= smooth_next;
                window1[tap] <= slope_next;
                window2[tap] <= curve_next;
            end else if (window_shift) begin
                window0[tap] <= window0[tap+1];
                window1[tap] <= window1[tap+1];
                window2[tap] <= window2[tap+1];
            end
        end
    end

    // HORIZONTAL FOLD
    logic        [20:0] smooth_pair2;
    logic        [19:0] smooth_middle;
    logic signed [19:0] curve_pair1;
    logic signed [19:0] curve_pair2;
    logic signed [18:0] curve_middle;
    logic signed [19:0] slope_pair1;
    logic signed [19:0] slope_pair2;

    always_ff @(posedge clk) begin
        smooth_pair2  <= 21'(window0[CENTRE-2]) + 21'(window0[CENTRE+2]);
        smooth_middle <= window0[CENTRE];
        curve_pair1   <= 20'(window2[CENTRE-1]) + 20'(window2[CENTRE+1]);
        curve_pair2   <= 20'(window2[CENTRE-2]) + 20'(window2[CENTRE+2]);
        curve_middle  <= window2[CENTRE];
        slope_pair1   <= 20'(window1[CENTRE+1]) - 20'(window1[CENTRE-1]);
        slope_pair2   <= 20'(window1[CENTRE+2]) - 20'(window1[CENTRE-2]);
    end

    // SECOND DERIVATIVES
    logic signed [21:0] across;      // Jxx
    logic signed [21:0] along_a;     // b2 + 4 b1 + 2 b0
    logic signed [18:0] along_b;     // b0, weight 4
    logic signed [21:0] mixed;       // Jxy

    always_ff @(posedge clk) begin
        across  <= 22'(smooth_pair2) - (22'(smooth_middle) << 1);
        along_a <= 22'(curve_pair2) + (22'(curve_pair1) <<< 2) + (22'(curve_middle) <<< 1);
        along_b <= curve_middle;
        mixed   <= 22'(slope_pair2) + (22'(slope_pair1) <<< 1);
    end

    // BASES
    always_ff @(posedge clk) begin
        out_sm <= 20'((24'(across) + 24'(along_a) + (24'(along_b) <<< 2)) >>> 3);
        out_df <= 20'((24'(across) - 24'(along_a) - (24'(along_b) <<< 2)) >>> 3);
        out_xy <= 20'(mixed >>> 2);
    end

endmodule
