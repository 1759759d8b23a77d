// Capture registers for the core and AXI resets.
module gwe_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic s_axi_aresetn,
    input  logic axi_phase,
    input  logic scan_en,
    output logic core_rst_n,
    output logic core_active,     // core reset level for use as data
    output logic axi_rst_n
);

    logic core_capture;
    logic axi_capture;

    // CORE RESET
    always_ff @(posedge clk) begin
        core_capture <= rst_n;
    end

    // AXI RESET
    always_ff @(posedge clk) begin
        if (axi_phase) begin
            axi_capture <= s_axi_aresetn;
        end
    end

    // Both captured resets are chain flops, so shift would reset the core without this override.
    assign core_rst_n = core_capture | scan_en;
    assign axi_rst_n  = axi_capture | scan_en;
    assign core_active = core_capture;

endmodule
