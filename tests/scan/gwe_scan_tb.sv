// Shift test of every scan chain of the placed or routed netlist.
`timescale 1ns/1ps
module gwe_scan_tb;

    localparam int CHAINS = 8;
    localparam int EXTRA_CYCLES = 256;
    localparam int MAX_LENGTH = 4096;
    localparam realtime HALF_PERIOD = 20ns;    // 25 MHz shift clock

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    int                length [CHAINS];
    bit                inverted [CHAINS];
    logic [31:0]       lfsr [CHAINS];
    logic              sent [CHAINS][$];
    int                compared [CHAINS];
    int                errors = 0;

    // DEVICE IN SHIFT MODE
    gwe dut (
        .clk             (clk),
        .rst_n           (1'b1),
        .s_axi_aresetn   (1'b1),
        .axi_phase       (1'b0),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .pix_valid       (1'b0),
        .pix_frame_start (1'b0),
        .pix_line_end    (1'b0),
        .pix_data        (16'd0),
        .bgi_valid       (1'b0),
        .bgi_ready       (),
        .bgi_frame_start (1'b0),
        .bgi_frame_tag   (4'd0),
        .bgi_data        (16'd0),
        .bgo_valid       (),
        .bgo_ready       (1'b0),
        .bgo_frame_start (),
        .bgo_frame_tag   (),
        .bgo_data        (),
        .dsp_valid       (),
        .dsp_frame_start (),
        .dsp_line_end    (),
        .dsp_data        (),
        .tip_valid       (),
        .tip_x           (),
        .tip_y           (),
        .tip_frame       (),
        .tip_irq         (),
        .s_axi_awvalid   (1'b0),
        .s_axi_awready   (),
        .s_axi_awaddr    (12'd0),
        .s_axi_wvalid    (1'b0),
        .s_axi_wready    (),
        .s_axi_wdata     (32'd0),
        .s_axi_wstrb     (4'd0),
        .s_axi_bvalid    (),
        .s_axi_bready    (1'b0),
        .s_axi_bresp     (),
        .s_axi_arvalid   (1'b0),
        .s_axi_arready   (),
        .s_axi_araddr    (12'd0),
        .s_axi_rvalid    (),
        .s_axi_rready    (1'b0),
        .s_axi_rdata     (),
        .s_axi_rresp     ()
    );

    always #HALF_PERIOD clk = ~clk;

    // 32-bit Galois LFSR, taps 32, 22, 2, 1
    function automatic logic [31:0] advance(logic [31:0] state);
        return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
    endfunction

    initial begin
        int longest;
        int cycles;

        // CHAIN LENGTHS
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $fatal(1, "no length given for chain %0d", chain);
            end
            if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
                inverted[chain] = 1'b0;
            end
            if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
            lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
            compared[chain] = 0;
        end
        cycles = longest + EXTRA_CYCLES;

        // SHIFT AND COMPARE
        // Data changes on the falling edge, away from the rising edge that shifts.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic expected;

                if (cycle >= length[chain]) begin
                    expected = sent[chain][cycle - length[chain]] ^ inverted[chain];
                    if (scan_out[chain] !== expected) begin
                        errors++;
                        if (errors <= 20) begin
                            $error("chain %0d: shift %0d gave %b, expected %b", chain, cycle, scan_out[chain],
                                   expected);
                        end
                    end
                    compared[chain]++;
                end

                lfsr[chain] = advance(lfsr[chain]);
                scan_in[chain] = lfsr[chain][0];
                sent[chain].push_back(lfsr[chain][0]);
            end
        end

        // RESULT
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
        end
        if (errors != 0) begin
            $error("SCAN SHIFT FAIL: %0d bits differ", errors);
        end else begin
            $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
        end
        $finish;
    end

endmodule
