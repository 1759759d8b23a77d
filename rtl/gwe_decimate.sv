// 2:1 decimator of two window rows into one half-resolution row.
module gwe_decimate (
    input  logic        clk,
    input  logic        column_odd,   // window column of an odd x in this cycle
    input  logic [15:0] upper,        // row 2Y
    input  logic [15:0] lower,        // row 2Y + 1
    output logic [15:0] pixel,        // d[Y][X] in the cycle of column 2X + 1
    output logic [15:0] pixel_held    // d[Y][X] for the two cycles after it
);

    logic [16:0] pair_sum;
    logic [16:0] pair_sum_held;
    logic [17:0] block_sum;

    assign pair_sum  = {1'b0, upper} + {1'b0, lower};
    assign block_sum = {1'b0, pair_sum_held} + {1'b0, pair_sum} + 18'd2;
    assign pixel     = 16'(block_sum >> 2);

    always_ff @(posedge clk) begin
        pair_sum_held <= pair_sum;
        if (column_odd) begin
            pixel_held <= pixel;
        end
    end

endmodule
