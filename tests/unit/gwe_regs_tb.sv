// Directed unit test of the AXI4-Lite slave, the registers and the configuration copy.
`timescale 1ns/1ps
module gwe_regs_tb;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    logic             clk = 1'b0;
    logic             axi_phase = 1'b0;
    logic             rst_n = 1'b0;
    logic             s_axi_aresetn = 1'b0;
    logic             scan_en = 1'b0;
    logic             core_rst_n;
    logic             core_active;
    logic             axi_rst_n;

    logic             s_axi_awvalid = 1'b0;
    logic             s_axi_awready;
    logic [11:0]      s_axi_awaddr = 12'd0;
    logic             s_axi_wvalid = 1'b0;
    logic             s_axi_wready;
    logic [31:0]      s_axi_wdata = 32'd0;
    logic [3:0]       s_axi_wstrb = 4'd0;
    logic             s_axi_bvalid;
    logic             s_axi_bready = 1'b1;
    logic [1:0]       s_axi_bresp;
    logic             s_axi_arvalid = 1'b0;
    logic             s_axi_arready;
    logic [11:0]      s_axi_araddr = 12'd0;
    logic             s_axi_rvalid;
    logic             s_axi_rready = 1'b1;
    logic [31:0]      s_axi_rdata;
    logic [1:0]       s_axi_rresp;

    logic             format_error = 1'b0;
    logic             tip_done = 1'b0;
    logic             bg_late = 1'b0;
    logic             bg_overflow = 1'b0;
    logic             tip_valid = 1'b1;
    logic [9:0]       tip_x = 10'd321;
    logic [9:0]       tip_y = 10'd654;
    logic [15:0]      tip_frame = 16'h1234;
    logic [10:0]      line_period = 11'd1100;
    logic [15:0]      frame_count = 16'h0042;
    logic [15:0]      readout_frame = 16'h0041;
    logic             readout_holds = 1'b1;
    logic [6:0][25:0] fit_coef;

    logic             read_request;
    logic [7:0]       read_index;
    logic             read_ack = 1'b0;
    logic [47:0]      read_data = 48'd0;

    logic             display_frame_start = 1'b0;
    logic [10:0]      cfg_threshold;
    logic [9:0]       cfg_half_width;
    logic [3:0]       cfg_alpha;
    logic [3:0]       cfg_gain;
    logic [4:0]       cfg_lambda;
    logic [3:0]       cfg_mu;
    logic [5:0]       cfg_close;
    logic [7:0]       cfg_min_bands;
    logic [2:0]       cfg_gap;
    logic [7:0]       cfg_rmax;
    logic [10:0]      cfg_spread_max;
    logic [9:0]       cfg_acq_top;
    logic [9:0]       cfg_acq_bottom;
    logic [9:0]       cfg_acq_half;
    logic             restart_request;
    logic             tip_irq;

    always #4.35 clk = ~clk;

    always @(posedge clk) axi_phase <= ~axi_phase;

    gwe_reset u_reset (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axi_aresetn (s_axi_aresetn),
        .axi_phase     (axi_phase),
        .scan_en       (scan_en),
        .core_rst_n    (core_rst_n),
        .core_active   (core_active),
        .axi_rst_n     (axi_rst_n)
    );

    gwe_regs dut (
        .clk                 (clk),
        .rst_n               (axi_rst_n),
        .core_rst_n          (core_rst_n),
        .core_active         (core_active),
        .axi_phase           (axi_phase),
        .s_axi_awvalid       (s_axi_awvalid),
        .s_axi_awready       (s_axi_awready),
        .s_axi_awaddr        (s_axi_awaddr),
        .s_axi_wvalid        (s_axi_wvalid),
        .s_axi_wready        (s_axi_wready),
        .s_axi_wdata         (s_axi_wdata),
        .s_axi_wstrb         (s_axi_wstrb),
        .s_axi_bvalid        (s_axi_bvalid),
        .s_axi_bready        (s_axi_bready),
        .s_axi_bresp         (s_axi_bresp),
        .s_axi_arvalid       (s_axi_arvalid),
        .s_axi_arready       (s_axi_arready),
        .s_axi_araddr        (s_axi_araddr),
        .s_axi_rvalid        (s_axi_rvalid),
        .s_axi_rready        (s_axi_rready),
        .s_axi_rdata         (s_axi_rdata),
        .s_axi_rresp         (s_axi_rresp),
        .format_error        (format_error),
        .tip_done            (tip_done),
        .bg_late             (bg_late),
        .bg_overflow         (bg_overflow),
        .tip_valid           (tip_valid),
        .tip_x               (tip_x),
        .tip_y               (tip_y),
        .tip_frame           (tip_frame),
        .line_period         (line_period),
        .frame_count         (frame_count),
        .readout_frame       (readout_frame),
        .readout_holds       (readout_holds),
        .fit_coef            (fit_coef),
        .read_request        (read_request),
        .read_index          (read_index),
        .read_ack            (read_ack),
        .read_data           (read_data),
        .display_frame_start (display_frame_start),
        .cfg_threshold       (cfg_threshold),
        .cfg_half_width      (cfg_half_width),
        .cfg_alpha           (cfg_alpha),
        .cfg_gain            (cfg_gain),
        .cfg_lambda          (cfg_lambda),
        .cfg_mu              (cfg_mu),
        .cfg_close           (cfg_close),
        .cfg_min_bands       (cfg_min_bands),
        .cfg_gap             (cfg_gap),
        .cfg_rmax            (cfg_rmax),
        .cfg_spread_max      (cfg_spread_max),
        .cfg_acq_top         (cfg_acq_top),
        .cfg_acq_bottom      (cfg_acq_bottom),
        .cfg_acq_half        (cfg_acq_half),
        .restart_request     (restart_request),
        .tip_irq             (tip_irq)
    );

    initial begin
        for (int i = 0; i < 7; i++) begin
            fit_coef[i] = 26'h2000000 | 26'(i * 4099);
        end
        fit_coef[3] = 26'h0012345;
    end

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL: %s", message);
        $error("%s", message);
    endtask

    // AXI EDGES AND MONITORS
    // Outputs are sampled just before each AXI edge; the master drives at the falling edge
    // after it, so every input is steady for both core cycles of an AXI cycle.
    event        axi_tick;
    logic        awready_seen;
    logic        wready_seen;
    logic        arready_seen;
    logic        bvalid_seen;
    logic        bready_seen;
    logic [1:0]  bresp_seen;
    logic        rvalid_seen;
    logic        rready_seen;
    logic [31:0] rdata_seen;
    logic [1:0]  rresp_seen;
    int          b_beats = 0;
    int          r_beats = 0;
    int          writes_done = 0;
    int          reads_done = 0;
    int          restart_pulses = 0;
    logic        random_ready = 1'b0;

    always @(posedge clk) begin
        if (axi_phase) begin
            awready_seen = s_axi_awready;
            wready_seen  = s_axi_wready;
            arready_seen = s_axi_arready;
            bvalid_seen  = s_axi_bvalid;
            bready_seen  = s_axi_bready;
            bresp_seen   = s_axi_bresp;
            rvalid_seen  = s_axi_rvalid;
            rready_seen  = s_axi_rready;
            rdata_seen   = s_axi_rdata;
            rresp_seen   = s_axi_rresp;
            if (s_axi_bvalid && s_axi_bready) b_beats++;
            if (s_axi_rvalid && s_axi_rready) r_beats++;
            if (awready_seen !== wready_seen) fail($sformatf("awready and wready differ"));
            -> axi_tick;
        end
        if (restart_request) restart_pulses++;
    end

    // Ready inputs change at random after AXI edges when asked to.
    always @(axi_tick) begin
        @(negedge clk);
        if (random_ready) begin
            s_axi_bready <= 1'($urandom);
            s_axi_rready <= 1'($urandom);
        end else begin
            s_axi_bready <= 1'b1;
            s_axi_rready <= 1'b1;
        end
    end

    // Nothing on the AXI side may move after an edge that is not an AXI edge.
    logic [40:0] outputs_before;

    always @(negedge clk) begin
        if (axi_phase && axi_rst_n === 1'b1 && outputs_before !== {s_axi_awready, s_axi_wready,
                s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata}) begin
            fail($sformatf("AXI output changed between AXI edges"));
        end
        outputs_before = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                          s_axi_rvalid, s_axi_rresp, s_axi_rdata};
    end

    // CANDIDATE BANK MODEL
    // Answers a request after a set delay, from the bank that was current in the request cycle.
    logic       bank = 1'b0;
    int         ack_delay = 3;
    int         requests = 0;

    int         countdown = 0;
    logic [7:0] pending_index;
    logic       pending_bank;
    logic       swap_next = 1'b0;   // swap the banks on the next rising edge

    always @(posedge clk) begin
        read_ack <= 1'b0;
        if (read_request) begin
            requests++;
            countdown     = ack_delay;
            pending_index = read_index;
            pending_bank  = bank;
        end else if (countdown > 0) begin
            countdown--;
            if (!core_active) begin
                countdown = 0;
            end else if (countdown == 0) begin
                read_ack  <= 1'b1;
                read_data <= {entry_high(pending_bank, pending_index), entry_low(pending_bank, pending_index)};
            end
        end
        if (swap_next) begin
            swap_next      = 1'b0;
            bank          <= ~bank;
            readout_frame <= readout_frame + 16'd1;
        end
    end

    function automatic logic [31:0] entry_low(input logic which, input logic [7:0] index);
        return {7'h2A, which, 16'h5A00, index};
    endfunction

    function automatic logic [15:0] entry_high(input logic which, input logic [7:0] index);
        return {which, 7'd0, index};
    endfunction

    // MASTER
    task automatic write_start(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb);
        @(negedge clk);
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr  <= address;
        s_axi_wvalid  <= 1'b1;
        s_axi_wdata   <= data;
        s_axi_wstrb   <= strb;
    endtask

    task automatic write_finish(output logic [1:0] response);
        do @(axi_tick); while (!awready_seen);
        @(negedge clk);
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid  <= 1'b0;
        s_axi_awaddr  <= 12'($urandom);
        s_axi_wdata   <= $urandom;
        do @(axi_tick); while (!(bvalid_seen && bready_seen));
        response = bresp_seen;
        writes_done++;
    endtask

    task automatic read_start(input logic [11:0] address);
        @(negedge clk);
        s_axi_arvalid <= 1'b1;
        s_axi_araddr  <= address;
    endtask

    task automatic read_finish(output logic [31:0] data, output logic [1:0] response);
        do @(axi_tick); while (!arready_seen);
        @(negedge clk);
        s_axi_arvalid <= 1'b0;
        s_axi_araddr  <= 12'($urandom);
        do @(axi_tick); while (!(rvalid_seen && rready_seen));
        data     = rdata_seen;
        response = rresp_seen;
        reads_done++;
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data,
                         input logic [3:0] strb = 4'hF, input logic [1:0] expected = OKAY);
        logic [1:0] response;
        @(axi_tick);
        write_start(address, data, strb);
        write_finish(response);
        if (response !== expected) fail($sformatf("write 0x%03h: response %0d, expected %0d", address, response, expected));
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        @(axi_tick);
        read_start(address);
        read_finish(data, response);
        if (response !== OKAY && address < 12'h800) fail($sformatf("read 0x%03h: response %0d", address, response));
    endtask

    task automatic check(input logic [11:0] address, input logic [31:0] expected,
                         input logic [1:0] expected_response = OKAY);
        logic [31:0] data;
        logic [1:0]  response;
        @(axi_tick);
        read_start(address);
        read_finish(data, response);
        if (data !== expected || response !== expected_response) begin
            fail($sformatf("read 0x%03h: 0x%08h response %0d, expected 0x%08h response %0d", address, data,
                   response, expected, expected_response));
        end
    endtask

    typedef enum {TIP_DONE, FORMAT_ERROR, BG_LATE, BG_OVERFLOW, DISPLAY_START} pulse_t;

    task automatic set_pulse(input pulse_t which, input logic level);
        case (which)
            TIP_DONE:      tip_done = level;
            FORMAT_ERROR:  format_error = level;
            BG_LATE:       bg_late = level;
            BG_OVERFLOW:   bg_overflow = level;
            DISPLAY_START: display_frame_start = level;
        endcase
    endtask

    task automatic core_pulse(input pulse_t which);
        @(negedge clk);
        set_pulse(which, 1'b1);
        @(negedge clk);
        set_pulse(which, 1'b0);
    endtask

    // A core pulse in the last core cycle before the AXI edge that completes a write
    // handshake. Ready is seen at the falling edge after it rises, one AXI cycle earlier.
    task automatic write_with_pulse(input logic [11:0] address, input logic [31:0] data, input pulse_t which);
        logic [1:0] response;
        @(axi_tick);
        write_start(address, data, 4'hF);
        fork
            write_finish(response);
            begin
                do @(negedge clk); while (!s_axi_awready);
                core_pulse(which);
            end
        join
    endtask

    // TESTS
    logic [31:0] value;
    logic [31:0] threshold_model;
    logic [1:0]  response;

    initial begin
        repeat (6) @(negedge clk);
        if (s_axi_awready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
            fail($sformatf("AXI handshake outputs not low in reset"));
        end
        @(axi_tick);
        @(negedge clk);
        rst_n         <= 1'b1;
        s_axi_aresetn <= 1'b1;

        // Reset values, with an access in the first AXI cycle after the reset.
        check(12'h000, 32'h4757_4501);
        check(12'h004, 32'h0);
        check(12'h008, 32'h0);
        check(12'h00C, 32'h1);
        check(12'h010, 32'd64);
        check(12'h014, 32'd16);
        check(12'h018, 32'h42);
        check(12'h01C, 32'h814);
        check(12'h020, 32'h4003_2008);
        check(12'h024, 32'd16);
        check(12'h028, 32'h0200_0200);
        check(12'h02C, 32'd1023);
        check(12'h030, {1'b1, 5'd0, 10'd654, 6'd0, 10'd321});
        check(12'h034, 32'h1234);
        check(12'h038, 32'd1100);
        check(12'h03C, 32'h42);
        check(12'h040, 32'h0);
        check(12'h044, 32'h8000_0041);
        check(12'h048, 32'h0);
        for (int i = 0; i < 7; i++) begin
            check(12'h050 + 12'(4 * i), 32'(signed'(fit_coef[i])));
        end
        if (cfg_threshold !== 11'd64 || cfg_alpha !== 4'd2 || cfg_acq_half !== 10'd1023) fail($sformatf("cfg reset values"));

        // Writable fields and byte strobes.
        write(12'h00C, 32'hFFFF_FFFF);
        check(12'h00C, 32'hF);
        write(12'h010, 32'hFFFF_FFFF);
        check(12'h010, 32'h7FF);
        write(12'h014, 32'hFFFF_FFFF);
        check(12'h014, 32'h3FF);
        write(12'h018, 32'hFFFF_FFFF);
        check(12'h018, 32'hFF);
        write(12'h01C, 32'hFFFF_FFFF);
        check(12'h01C, 32'hF1F);
        write(12'h020, 32'hFFFF_FFFF);
        check(12'h020, 32'hFF07_FF3F);
        write(12'h024, 32'hFFFF_FFFF);
        check(12'h024, 32'h7FF);
        write(12'h028, 32'hFFFF_FFFF);
        check(12'h028, 32'h03FF_03FF);
        write(12'h02C, 32'hFFFF_FFFF);
        check(12'h02C, 32'h3FF);
        write(12'h020, 32'h0000_0000, 4'b0010);
        check(12'h020, 32'hFF07_003F);
        write(12'h020, 32'h5A5A_5A5A, 4'b1101);
        check(12'h020, 32'h5A02_001A);
        write(12'h028, 32'h0123_0456, 4'b0101);
        check(12'h028, 32'h0323_0356);

        // Unmapped and read-only addresses.
        check(12'h04C, 32'h0, SLVERR);
        check(12'h06C, 32'h0, SLVERR);
        check(12'h7FC, 32'h0, SLVERR);
        check(12'hC00, 32'h0, SLVERR);
        check(12'hFFC, 32'h0, SLVERR);
        write(12'h000, 32'h0, 4'hF, SLVERR);
        write(12'h030, 32'h0, 4'hF, SLVERR);
        write(12'h044, 32'h0, 4'hF, SLVERR);
        write(12'h048, 32'h0, 4'hF, SLVERR);
        write(12'h050, 32'h0, 4'hF, SLVERR);
        write(12'h04C, 32'h0, 4'hF, SLVERR);
        write(12'h800, 32'h0, 4'hF, SLVERR);
        write(12'h070, 32'hFFFF_FFFF, 4'hF, SLVERR);
        check(12'h000, 32'h4757_4501);
        check(12'h02C, 32'h3FF);

        // Restart requests.
        write(12'h004, 32'h1);
        write(12'h004, 32'h0);
        write(12'h004, 32'h1, 4'b1110);
        repeat (4) @(axi_tick);
        if (restart_pulses != 1) fail($sformatf("%0d restart pulses, expected 1", restart_pulses));

        // STATUS, the interrupt and the set-wins race.
        write(12'h00C, 32'h1);
        core_pulse(TIP_DONE);
        core_pulse(FORMAT_ERROR);
        repeat (2) @(negedge clk);
        if (tip_irq !== 1'b1) fail($sformatf("tip_irq not raised by tip_done"));
        check(12'h008, 32'h3);
        write(12'h008, 32'h1);
        repeat (2) @(negedge clk);
        if (tip_irq !== 1'b0) fail($sformatf("tip_irq not cleared"));
        check(12'h008, 32'h2);
        write(12'h00C, 32'h2);
        repeat (2) @(negedge clk);
        if (tip_irq !== 1'b1) fail($sformatf("tip_irq not raised by format_error"));
        write(12'h008, 32'h2, 4'b0000);
        check(12'h008, 32'h2);
        core_pulse(BG_LATE);
        core_pulse(BG_OVERFLOW);
        check(12'h008, 32'hE);
        write(12'h008, 32'hF);
        check(12'h008, 32'h0);
        write_with_pulse(12'h008, 32'h1, TIP_DONE);
        check(12'h008, 32'h1);
        write(12'h008, 32'hF);
        check(12'h008, 32'h0);

        // FORMAT_ERRORS counts, clears on any write, and loses an error that meets the write.
        check(12'h040, 32'd1);
        write(12'h040, 32'hFFFF_FFFF, 4'b0000);
        check(12'h040, 32'd0);
        repeat (5) core_pulse(FORMAT_ERROR);
        check(12'h040, 32'd5);
        write_with_pulse(12'h040, 32'h0, FORMAT_ERROR);
        check(12'h040, 32'd0);
        check(12'h008, 32'h2);
        @(negedge clk);
        format_error = 1'b1;
        repeat (65540) @(negedge clk);
        format_error = 1'b0;
        check(12'h040, 32'hFFFF);
        write(12'h040, 32'h0);
        write(12'h008, 32'hF);

        // A write and a read of one register taken on the same AXI edge.
        write(12'h010, 32'd100);
        @(axi_tick);
        fork
            begin
                write_start(12'h010, 32'd200, 4'hF);
                write_finish(response);
            end
            begin
                read_start(12'h010);
                read_finish(value, response);
                if (value !== 32'd100) fail($sformatf("read with write on one edge gave %0d, expected 100", value));
            end
        join
        check(12'h010, 32'd200);

        // Configuration copy at the display frame start, and a write on that edge.
        write(12'h018, 32'h0000_003C);
        write(12'h014, 32'd40);
        if (cfg_threshold !== 11'd64) fail($sformatf("configuration copied before the display frame start"));
        core_pulse(DISPLAY_START);
        @(negedge clk);
        if (cfg_threshold !== 11'd200 || cfg_half_width !== 10'd40 || cfg_alpha !== 4'd8 || cfg_gain !== 4'd3) begin
            fail($sformatf("configuration copy wrong: %0d %0d %0d %0d", cfg_threshold, cfg_half_width, cfg_alpha, cfg_gain));
        end
        write_with_pulse(12'h010, 32'd300, DISPLAY_START);
        if (cfg_threshold !== 11'd200) fail($sformatf("write on the copy edge taken at once"));
        core_pulse(DISPLAY_START);
        @(negedge clk);
        if (cfg_threshold !== 11'd300) fail($sformatf("write on the copy edge not taken one frame later"));

        // Candidate window, with CAND_HIGH latched by the low read.
        for (int i = 0; i < 4; i++) begin
            ack_delay = 2 + 7 * i;
            check(12'h800 + 12'(4 * (i * 85)), entry_low(1'b0, 8'(i * 85)));
            check(12'h048, {16'd0, entry_high(1'b0, 8'(i * 85))});
        end

        // A read on the swap edge takes the old bank, as does READOUT_FRAME.
        ack_delay = 3;
        @(axi_tick);
        read_start(12'h804);
        fork
            read_finish(value, response);
            begin
                do @(negedge clk); while (!s_axi_arready);
                @(negedge clk);
                swap_next = 1'b1;
            end
        join
        if (value !== entry_low(1'b0, 8'd1)) fail($sformatf("read on the swap edge took the new bank"));
        check(12'h808, entry_low(1'b1, 8'd2));
        check(12'h044, 32'h8000_0042);

        // Window reads with the core in reset, and a core reset while a read waits.
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        check(12'h80C, 32'h0, SLVERR);
        check(12'h010, 32'd300);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if (cfg_threshold !== 11'd64) fail($sformatf("core reset kept the configuration copy"));
        ack_delay = 30;
        @(axi_tick);
        read_start(12'h810);
        fork
            read_finish(value, response);
            begin
                repeat (12) @(negedge clk);
                rst_n = 1'b0;
                repeat (4) @(negedge clk);
                rst_n = 1'b1;
            end
        join
        if (value !== 32'h0 || response !== SLVERR) fail($sformatf("window read across a core reset: 0x%08h %0d", value, response));
        repeat (40) @(negedge clk);
        ack_delay = 3;
        check(12'h814, entry_low(1'b1, 8'd5));

        // Random traffic with bready and rready toggled.
        random_ready = 1'b1;
        threshold_model = 32'd300;
        for (int i = 0; i < 60; i++) begin
            logic [31:0] data;
            data = $urandom;
            if ($urandom_range(1)) begin
                write(12'h010, data);
                threshold_model = data & 32'h7FF;
            end else begin
                check(12'h010, threshold_model);
            end
            if ($urandom_range(3) == 0) begin
                value = 12'h800 + 12'(4 * $urandom_range(255));
                check(value[11:0], entry_low(1'b1, value[9:2]));
            end
        end
        random_ready = 1'b0;
        repeat (4) @(axi_tick);
        if (b_beats != writes_done || r_beats != reads_done) begin
            fail($sformatf("beats %0d B %0d R, transfers %0d writes %0d reads", b_beats, r_beats, writes_done, reads_done));
        end

        // AXI reset alone, in the middle of a read, then an access straight after.
        write(12'h014, 32'd77);
        core_pulse(DISPLAY_START);
        @(axi_tick);
        read_start(12'h014);
        @(axi_tick);
        @(negedge clk);
        s_axi_aresetn <= 1'b0;
        s_axi_arvalid <= 1'b0;
        repeat (2) @(axi_tick);
        @(negedge clk);
        if (s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0 || s_axi_bvalid !== 1'b0) fail($sformatf("AXI outputs in reset"));
        s_axi_aresetn <= 1'b1;
        check(12'h014, 32'd16);
        check(12'h010, 32'd64);
        if (cfg_half_width !== 10'd77) fail($sformatf("AXI reset changed the configuration copy"));
        core_pulse(DISPLAY_START);
        @(negedge clk);
        if (cfg_half_width !== 10'd16) fail($sformatf("default configuration not taken after the AXI reset"));

        $display("writes %0d, reads %0d, candidate requests %0d", writes_done, reads_done, requests);
        if (errors == 0) $display("BENCH PASS");
        $finish;
    end

    initial begin
        #10ms;
        fail("watchdog");
        $finish;
    end

endmodule
