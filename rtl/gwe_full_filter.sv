// Full-resolution 7x7 basis responses, one column a cycle.
module gwe_full_filter
    import gwe_arith_pkg::*;
(
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            in_valid,
    input  logic                            in_first,    // column 0
    input  logic [6:0][15:0]                in_column,   // rows r - 3 (index 0) to r + 3
    output logic                            out_valid,
    output logic signed [FULL_SM_WIDTH-1:0] out_sm,
    output logic signed [FULL_DF_WIDTH-1:0] out_df,
    output logic signed [FULL_XY_WIDTH-1:0] out_xy
);

    localparam int TAPS   = 7;
    localparam int CENTRE = 3;

    logic [FULL_FILTER_LATENCY-1:0] valid_line;
    logic [1:0]                     first_line;

    // FLAGS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_line <= '0;
            first_line <= '0;
        end else begin
            valid_line <= {valid_line[FULL_FILTER_LATENCY-2:0], in_valid};
            first_line <= {first_line[0], in_valid & in_first};
        end
    end

    assign out_valid = valid_line[FULL_FILTER_LATENCY-1];

    // VERTICAL FOLD
    logic        [16:0] row_sum1;
    logic        [16:0] row_sum2;
    logic        [16:0] row_sum3;
    logic signed [17:0] row_diff1;
    logic signed [17:0] row_diff2;
    logic signed [17:0] row_diff3;
    logic        [15:0] row_centre;

    always_ff @(posedge clk) begin
        row_sum1   <= 17'(in_column[2]) + 17'(in_column[4]);
        row_sum2   <= 17'(in_column[1]) + 17'(in_column[5]);
        row_sum3   <= 17'(in_column[0]) + 17'(in_column[6]);
        row_diff1  <= 18'(in_column[4]) - 18'(in_column[2]);
        row_diff2  <= 18'(in_column[5]) - 18'(in_column[1]);
        row_diff3  <= 18'(in_column[6]) - 18'(in_column[0]);
        row_centre <= in_column[3];
    end

    // VERTICAL PARTIAL SUMS
    logic        [20:0] smooth_a;    // 15 s1 + s3
    logic        [20:0] smooth_b;    // 20 c + 4 s2
    logic        [16:0] smooth_c;    // s2, weight 2
    logic signed [20:0] slope_a;     // d3 + 4 d2 + 4 d1
    logic signed [17:0] slope_b;     // d1, weight 1
    logic signed [19:0] curve_a;     // s3 + 2 s2 - s1
    logic        [15:0] curve_b;     // c, weight -4

    always_ff @(posedge clk) begin
        smooth_a <= (21'(row_sum1) << 4) - 21'(row_sum1) + 21'(row_sum3);
        smooth_b <= (21'(row_centre) << 4) + (21'(row_centre) << 2) + (21'(row_sum2) << 2);
        smooth_c <= row_sum2;
        slope_a  <= 21'(row_diff3) + (21'(row_diff2) <<< 2) + (21'(row_diff1) <<< 2);
        slope_b  <= row_diff1;
        curve_a  <= 20'(row_sum3) + (20'(row_sum2) <<< 1) - 20'(row_sum1);
        curve_b  <= row_centre;
    end

    // VERTICAL SUMS
    logic        [17:0] smooth_next;   // W0
    logic signed [16:0] slope_next;    // W1
    logic signed [15:0] curve_next;    // W2

    assign smooth_next = 18'((23'(smooth_a) + 23'(smooth_b) + (23'(smooth_c) << 1)) >> 4);
    assign slope_next  = 17'((slope_a + 21'(slope_b)) >>> 4);
    assign curve_next  = 16'((curve_a - $signed(20'(curve_b) << 2)) >>> 4);

    // COLUMN WINDOW
    // Column 0 fills the whole window, and once the line ends the newest column is repeated,
    // which gives the clamping at both edges.
    logic        [17:0] window0 [TAPS];
    logic signed [16:0] window1 [TAPS];
    logic signed [15:0] window2 [TAPS];

    always_ff @(posedge clk) begin
        if (valid_line[1]) begin
            window0[TAPS-1] <= smooth_next;
            window1[TAPS-1] <= slope_next;
            window2[TAPS-1] <= curve_next;
        end
        for (int tap = 0; tap < TAPS - 1; tap++) begin
            if (first_line[1]) begin
                window0[tap] <= smooth_next;
                window1[tap] <= slope_next;
                window2[tap] <= curve_next;
            end else begin
                window0[tap] <= window0[tap+1];
                window1[tap] <= window1[tap+1];
                window2[tap] <= window2[tap+1];
            end
        end
    end

    // HORIZONTAL FOLD
    logic        [18:0] smooth_pair1;
    logic        [18:0] smooth_pair2;
    logic        [18:0] smooth_pair3;
    logic        [17:0] smooth_middle;
    logic signed [16:0] curve_pair1;
    logic signed [16:0] curve_pair2;
    logic signed [16:0] curve_pair3;
    logic signed [15:0] curve_middle;
    logic signed [17:0] slope_pair1;
    logic signed [17:0] slope_pair2;
    logic signed [17:0] slope_pair3;

    always_ff @(posedge clk) begin
        smooth_pair1  <= 19'(window0[CENTRE-1]) + 19'(window0[CENTRE+1]);
        smooth_pair2  <= 19'(window0[CENTRE-2]) + 19'(window0[CENTRE+2]);
        smooth_pair3  <= 19'(window0[CENTRE-3]) + 19'(window0[CENTRE+3]);
        smooth_middle <= window0[CENTRE];
        curve_pair1   <= 17'(window2[CENTRE-1]) + 17'(window2[CENTRE+1]);
        curve_pair2   <= 17'(window2[CENTRE-2]) + 17'(window2[CENTRE+2]);
        curve_pair3   <= 17'(window2[CENTRE-3]) + 17'(window2[CENTRE+3]);
        curve_middle  <= window2[CENTRE];
        slope_pair1   <= 18'(window1[CENTRE+1]) - 18'(window1[CENTRE-1]);
        slope_pair2   <= 18'(window1[CENTRE+2]) - 18'(window1[CENTRE-2]);
        slope_pair3   <= 18'(window1[CENTRE+3]) - 18'(window1[CENTRE-3]);
    end

    // HORIZONTAL PARTIAL SUMS
    logic signed [21:0] across_a;    // a3 + 2 a2 - a1
    logic        [17:0] across_b;    // a0, weight -4
    logic signed [20:0] along_a;     // b3 + 15 b1
    logic signed [20:0] along_b;     // 6 b2 + 16 b0
    logic signed [15:0] along_c;     // b0, weight 4
    logic signed [19:0] mixed_a;     // e3 + 4 e2 + e1
    logic signed [17:0] mixed_b;     // e1, weight 4

    always_ff @(posedge clk) begin
        across_a <= 22'(smooth_pair3) + (22'(smooth_pair2) <<< 1) - 22'(smooth_pair1);
        across_b <= smooth_middle;
        along_a  <= 21'(curve_pair3) + (21'(curve_pair1) <<< 4) - 21'(curve_pair1);
        along_b  <= (21'(curve_pair2) <<< 2) + (21'(curve_pair2) <<< 1) + (21'(curve_middle) <<< 4);
        along_c  <= curve_middle;
        mixed_a  <= 20'(slope_pair3) + (20'(slope_pair2) <<< 2) + 20'(slope_pair1);
        mixed_b  <= slope_pair1;
    end

    // SECOND DERIVATIVES
    logic signed [21:0] across;      // Hxx
    logic signed [21:0] along;       // Hyy
    logic signed [18:0] mixed;       // Hxy >>> 2

    always_ff @(posedge clk) begin
        across <= across_a - (22'(across_b) <<< 2);
        along  <= 22'(along_a) + 22'(along_b) + (22'(along_c) <<< 2);
        mixed  <= 19'((mixed_a + (21'(mixed_b) <<< 2)) >>> 2);
    end

    // BASES
    always_ff @(posedge clk) begin
        out_sm <= 20'((23'(across) + 23'(along)) >>> 3);
        out_df <= 20'((23'(across) - 23'(along)) >>> 3);
        out_xy <= mixed;
    end

endmodule
