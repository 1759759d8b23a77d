// Single-port 512x32 line store with a capture register on the read data.
module gwe_sram_512x32 (
    input  logic        clk,
    input  logic        read,        // read request, data in rdata two cycles later
    input  logic        write,       // write request (read and write never together)
    input  logic [8:0]  address,
    input  logic [1:0]  half_mask,   // bit 0 writes bits 15:0, bit 1 writes bits 31:16
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic [31:0] macro_dout;
    logic [31:0] bit_mask;

    assign bit_mask = {{16{half_mask[1]}}, {16{half_mask[0]}}};

    // A_DLY is tied high as the macro's datasheet asks; BIST is unused.
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read | write),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // The read access takes most of the cycle, so the data goes straight into a register.
    always_ff @(posedge clk) begin
        rdata <= macro_dout;
    end

endmodule
