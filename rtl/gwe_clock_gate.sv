// Clock gate for a group of registers with a common enable.
module gwe_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,   // scan_en, so that shift clocks every register
    output logic gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
