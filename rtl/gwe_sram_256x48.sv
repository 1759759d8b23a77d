// Single-port 256x48 candidate bank with a capture register on the read data.
module gwe_sram_256x48 (
    input  logic        clk,
    input  logic        read,        // read request, data in rdata two cycles later
    input  logic        write,       // write request (read and write never together)
    input  logic [7:0]  address,
    input  logic [47:0] wdata,
    output logic [47:0] rdata
);

    logic [47:0] macro_dout;

    // A_DLY is tied high as the macro's datasheet asks; BIST is unused.
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read | write),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({48{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

    always_ff @(posedge clk) begin
        rdata <= macro_dout;
    end

endmodule
