module gwe_tb;
    import gwe_tb_pkg::*;

    // The orientation count of the block under test. The sign-off runs take the RTL's default of 6;
    // GWE_ORIENTATIONS sets another count from 6 to 10 on the RTL, and the model follows it.
`ifdef GWE_ORIENTATIONS
    localparam int ORIENTATIONS = `GWE_ORIENTATIONS;
`else
    localparam int ORIENTATIONS = 6;
`endif
    localparam int FIT_WAIT     = 4700;     // frame gap plus a margin, for the last fit of a run
    localparam int RESPONSE_WAIT = 400;     // edges from the start of an AXI transfer to its response

    // CLOCK AND PHASE

    real    period_ns = 8.695;
    logic   clk = 1'b0;
    longint edge_count = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // PORTS

    logic        rst_n = 1'b0;
    logic        s_axi_aresetn = 1'b0;
    logic        axi_phase = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    logic        pix_valid = 1'b0;
    logic        pix_frame_start = 1'b0;
    logic        pix_line_end = 1'b0;
    logic [15:0] pix_data = '0;

    logic        bgi_valid = 1'b0;
    logic        bgi_ready;
    logic        bgi_frame_start = 1'b0;
    logic [3:0]  bgi_frame_tag = '0;
    logic [15:0] bgi_data = '0;

    logic        bgo_valid;
    logic        bgo_ready = 1'b1;
    logic        bgo_frame_start;
    logic [3:0]  bgo_frame_tag;
    logic [15:0] bgo_data;

    logic        dsp_valid;
    logic        dsp_frame_start;
    logic        dsp_line_end;
    logic [15:0] dsp_data;

    logic        tip_valid;
    logic [9:0]  tip_x;
    logic [9:0]  tip_y;
    logic [15:0] tip_frame;
    logic        tip_irq;

    logic        master_awvalid = 1'b0;
    logic [11:0] master_awaddr = '0;
    logic        master_wvalid = 1'b0;
    logic [31:0] master_wdata = '0;
    logic [3:0]  master_wstrb = '0;
    logic        master_arvalid = 1'b0;
    logic [11:0] master_araddr = '0;

    // The master drops its valids while it drives the AXI reset, as AXI asks of a master in reset.
    logic        s_axi_awvalid;
    logic        s_axi_wvalid;
    logic        s_axi_arvalid;
    assign s_axi_awvalid = master_awvalid & s_axi_aresetn;
    assign s_axi_wvalid  = master_wvalid & s_axi_aresetn;
    assign s_axi_arvalid = master_arvalid & s_axi_aresetn;

    logic        s_axi_awready;
    logic        s_axi_wready;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 1'b1;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arready;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b1;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;

    // DESIGN

`ifdef GWE_ORIENTATIONS
    gwe #(.ORIENTATIONS(ORIENTATIONS)) dut (
`else
    gwe dut (
`endif
        .clk             (clk),
        .rst_n           (rst_n),
        .s_axi_aresetn   (s_axi_aresetn),
        .axi_phase       (axi_phase),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .pix_valid       (pix_valid),
        .pix_frame_start (pix_frame_start),
        .pix_line_end    (pix_line_end),
        .pix_data        (pix_data),
        .bgi_valid       (bgi_valid),
        .bgi_ready       (bgi_ready),
        .bgi_frame_start (bgi_frame_start),
        .bgi_frame_tag   (bgi_frame_tag),
        .bgi_data        (bgi_data),
        .bgo_valid       (bgo_valid),
        .bgo_ready       (bgo_ready),
        .bgo_frame_start (bgo_frame_start),
        .bgo_frame_tag   (bgo_frame_tag),
        .bgo_data        (bgo_data),
        .dsp_valid       (dsp_valid),
        .dsp_frame_start (dsp_frame_start),
        .dsp_line_end    (dsp_line_end),
        .dsp_data        (dsp_data),
        .tip_valid       (tip_valid),
        .tip_x           (tip_x),
        .tip_y           (tip_y),
        .tip_frame       (tip_frame),
        .tip_irq         (tip_irq),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (master_awaddr),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (master_wdata),
        .s_axi_wstrb     (master_wstrb),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (master_araddr),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp)
    );

    // RUN CONTROL

    string     test_name = "workload";
    int        seed = 1;
    int        failures = 0;
    longint    watchdog_edges = 64'd12_000_000;
    gwe_random draw;
    gwe_model_pkg::gwe_model model;

    function void fail(string message);
        failures++;
        $display("BENCH FAIL: %s", message);
        $error("%s", message);
        $finish;
    endfunction

    // The run goes on, so that later checks still show what the engine makes of the fault.
    function void fail_later(string message);
        failures++;
        if (failures <= 8)
            $display("BENCH FAIL: %s", message);
    endfunction

    function void pass_run();
        if (failures == 0)
            $display("BENCH PASS");
        else
            fail($sformatf("%0d checks failed", failures));
        $finish;
    endfunction

    function void note(string message);
        $display("[%0d] %s", edge_count, message);
    endfunction

    function string place(int k);
        return $sformatf("row %0d column %0d", k / SIZE, k % SIZE);
    endfunction

    function void mismatch(gwe_frame frame, string what, int k, int expected, int got);
        string text;
        text = $sformatf("%s of frame %0d (%s), %s: expected %0d, got %0d at edge %0d",
                         what, frame.number, frame.name, place(k), expected, got, edge_count);
        if (what == "display" && frame.mismatches == 0)
            text = {text, blend_source(frame, k, got)};
        frame.mismatches++;
        if (frame.mismatches == 1)
            frame.first_mismatch = text;
        if (frame.mismatches <= 5)
            $display("MISMATCH %s", text);
        if (frame.mismatches == 5)
            fail($sformatf("frame %0d differs from the model, first: %s", frame.number, frame.first_mismatch));
    endfunction

    // Coarse delays first, then edge by edge, since the rounded half period drifts from period_ns.
    task automatic wait_until(longint edge_number);
        while (edge_number - edge_count > 64)
            #(period_ns * 32);
        while (edge_count < edge_number)
            @(posedge clk);
    endtask

    task automatic wait_edges(longint count);
        wait_until(edge_count + count);
    endtask

    // REGISTERS

    localparam logic [11:0] ID            = 12'h000;
    localparam logic [11:0] CONTROL       = 12'h004;
    localparam logic [11:0] STATUS        = 12'h008;
    localparam logic [11:0] IRQ_ENABLE    = 12'h00C;
    localparam logic [11:0] THRESHOLD     = 12'h010;
    localparam logic [11:0] CORRIDOR      = 12'h014;
    localparam logic [11:0] TEMPORAL      = 12'h018;
    localparam logic [11:0] FIT           = 12'h01C;
    localparam logic [11:0] TIP           = 12'h020;
    localparam logic [11:0] SPREAD_MAX    = 12'h024;
    localparam logic [11:0] ACQ_CENTRE    = 12'h028;
    localparam logic [11:0] ACQ_HALF      = 12'h02C;
    localparam logic [11:0] TIP_RESULT    = 12'h030;
    localparam logic [11:0] TIP_FRAME     = 12'h034;
    localparam logic [11:0] LINE_PERIOD   = 12'h038;
    localparam logic [11:0] FRAME_COUNT   = 12'h03C;
    localparam logic [11:0] FORMAT_ERRORS = 12'h040;
    localparam logic [11:0] READOUT_FRAME = 12'h044;
    localparam logic [11:0] CAND_HIGH     = 12'h048;
    localparam logic [11:0] FIT_COEF0     = 12'h050;
    localparam logic [11:0] CANDIDATE0    = 12'h800;

    localparam logic [1:0] OKAY   = 2'd0;
    localparam logic [1:0] SLVERR = 2'd2;

    logic [31:0] shadow [16];
    bit          restart_written = 0;

    function automatic logic [31:0] field_mask(int index);
        case (index)
            3:       return 32'h0000_000F;
            4:       return 32'h0000_07FF;
            5:       return 32'h0000_03FF;
            6:       return 32'h0000_00FF;
            7:       return 32'h0000_0F1F;
            8:       return 32'hFF07_FF3F;
            9:       return 32'h0000_07FF;
            10:      return 32'h03FF_03FF;
            11:      return 32'h0000_03FF;
            default: return 32'h0;
        endcase
    endfunction

    function automatic logic [31:0] reset_value(int index);
        case (index)
            3:       return 32'h0000_0001;
            4:       return 32'd64;
            5:       return 32'd16;
            6:       return 32'h0000_0042;
            7:       return 32'h0000_0814;
            8:       return 32'h4003_2008;
            9:       return 32'd16;
            10:      return 32'h0200_0200;
            11:      return 32'h0000_03FF;
            default: return 32'h0;
        endcase
    endfunction

    function void reset_shadow();
        for (int i = 0; i < 16; i++)
            shadow[i] = reset_value(i);
    endfunction

    function automatic bit readable(logic [11:0] address);
        return address <= CAND_HIGH || (address >= FIT_COEF0 && address <= 12'h068)
               || (address >= CANDIDATE0 && address <= 12'hBFC);
    endfunction

    function automatic bit is_config(logic [11:0] address);
        return address >= CONTROL && address <= ACQ_HALF && address != STATUS && address != IRQ_ENABLE;
    endfunction

    function void write_shadow(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
        logic [31:0] bytes;
        int index;
        bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        index = int'(address >> 2);
        if (address == CONTROL && strobe[0] && data[0])
            restart_written = 1;
        else if (index >= 3 && index <= 11)
            shadow[index] = ((shadow[index] & ~bytes) | (data & bytes)) & field_mask(index);
    endfunction

    function gwe_model_pkg::gwe_config snapshot();
        gwe_model_pkg::gwe_config settings;
        settings = new();
        settings.threshold  = int'(shadow[4][10:0]);
        settings.half_width = int'(shadow[5][9:0]);
        settings.alpha      = int'(shadow[6][3:0]);
        settings.gain       = int'(shadow[6][7:4]);
        settings.lambda     = int'(shadow[7][4:0]);
        settings.mu         = int'(shadow[7][11:8]);
        settings.close      = int'(shadow[8][5:0]);
        settings.min_bands  = int'(shadow[8][15:8]);
        settings.gap        = int'(shadow[8][18:16]);
        settings.rmax       = int'(shadow[8][31:24]);
        settings.spread_max = int'(shadow[9][10:0]);
        settings.acq_top    = int'(shadow[10][9:0]);
        settings.acq_bottom = int'(shadow[10][25:16]);
        settings.acq_half   = int'(shadow[11][9:0]);
        return settings;
    endfunction

    // FRAMES IN FLIGHT

    gwe_frame frames [$];
    gwe_frame source_queue [$];
    gwe_frame sending;
    gwe_frame bgo_pending [$];
    int       next_number = 0;
    int       display_starts = 0;
    int       epoch = 0;
    longint   displayed_total = 0;
    longint   bgo_total = 0;

    function void keep_recent();
        while (frames.size() > 5 && frames[0].shown_done && (frames[0].bgo_done || frames[0].cut || frames[0].aborted))
            void'(frames.pop_front());
    endfunction

    function gwe_frame frame_numbered(int number);
        for (int i = frames.size() - 1; i >= 0; i--)
            if (frames[i].epoch == epoch && frames[i].number == number)
                return frames[i];
        return null;
    endfunction

    // Edges near a configuration copy, where a register write or AXI reset would make the frame's settings ambiguous.
    function bit near_copy(longint edge_number);
        foreach (frames[i])
            if (!frames[i].cut && frames[i].first_edge >= 0
                && frames[i].copy_edge() >= edge_number - 6 && frames[i].copy_edge() <= edge_number + 40)
                return 1;
        return 0;
    endfunction

    // RESETS

    int  core_low_edges = 0;
    int  axi_low_edges = 0;
    bit  axi_low_previous = 0;
    bit  axi_low_before = 0;
    int  axi_reset_count = 0;
    bit  core_low_previous = 0;
    bit  core_low_earlier = 0;
    bit  core_low_before = 0;
    bit  axi_low_earlier = 0;

    function void core_reset();
        epoch++;
        next_number = 0;
        display_starts = 0;
        foreach (frames[i]) begin
            if (!frames[i].shown_done && frames[i].end_edge < 0)
                frames[i].end_edge = edge_count;
            if (!frames[i].bgo_done)
                frames[i].cut = 1;
        end
        if (sending != null) begin
            sending.cut = 1;
            sending = null;
        end
        bgo_pending.delete();
        restart_written = 0;
        model.reset();
    endfunction

    int  writes_open = 0;
    int  reads_open = 0;
    bit  b_waiting = 0;
    bit  r_waiting = 0;

    function void axi_reset();
        reset_shadow();
        axi_reset_count++;
        writes_open = 0;
        reads_open = 0;
        b_waiting = 0;
        r_waiting = 0;
    endfunction

    // The before flags say that the two edges (AXI edges for the AXI reset) ahead of this one sampled the reset low.
    function void track_resets();
        core_low_before = core_low_previous && core_low_earlier;
        core_low_earlier = core_low_previous;
        core_low_previous = !rst_n;
        if (!rst_n) begin
            core_low_edges++;
            if (core_low_edges == 1)
                core_reset();
        end else begin
            core_low_edges = 0;
        end

        if (axi_phase) begin
            axi_low_before = axi_low_previous && axi_low_earlier;
            axi_low_earlier = axi_low_previous;
            axi_low_previous = !s_axi_aresetn;
            if (!s_axi_aresetn) begin
                axi_low_edges++;
                if (axi_low_edges == 1)
                    axi_reset();
            end else begin
                axi_low_edges = 0;
            end
        end

        // outputs held low in reset
        if (core_low_before && (bgi_ready !== 1'b0 || bgo_valid !== 1'b0 || dsp_valid !== 1'b0))
            fail($sformatf("bgi_ready %b, bgo_valid %b, dsp_valid %b while rst_n is low", bgi_ready, bgo_valid, dsp_valid));
    endfunction

    // Reset edges are scheduled ahead and driven by the edge process. Both resets start at their minimum
    // length together, from whatever state the simulator starts in.
    longint core_fall_at = -1;
    longint core_rise_at = 3;
    longint axi_fall_at  = -1;
    longint axi_rise_at  = 3;

    function void drive_resets();
        if (edge_count == core_fall_at)
            rst_n <= 1'b0;
        if (edge_count == core_rise_at)
            rst_n <= 1'b1;
        if (edge_count == axi_fall_at)
            s_axi_aresetn <= 1'b0;
        if (edge_count == axi_rise_at)
            s_axi_aresetn <= 1'b1;
    endfunction

    // AXI edges end the cycles in which axi_phase is 1, and axi_phase is 0 before edge 0.
    function automatic longint axi_edge_from(longint edge_number);
        return edge_number | 1;
    endfunction

    // Returns the edge after which rst_n rises; next_frame starts in the first cycle after the reset.
    task automatic pulse_core_reset(int cycles, output longint rise, input gwe_frame next_frame = null,
                                    input bit on_axi_edge = 0);
        longint fall;
        fall = edge_count + 2;
        if (on_axi_edge)
            fall = axi_edge_from(fall);
        core_fall_at = fall;
        core_rise_at = fall + cycles;
        rise = core_rise_at;
        if (next_frame != null) begin
            next_frame.start_at = rise + 1;
            source_queue.push_front(next_frame);
        end
    endtask

    // Returns the AXI edge after which s_axi_aresetn rises.
    task automatic pulse_axi_reset(int axi_cycles, output longint rise, input longint fall = -1);
        if (fall < 0) begin
            fall = axi_edge_from(edge_count + 2);
            while (near_copy(fall) || near_copy(fall + 2 * axi_cycles))
                fall += 2;
        end
        axi_fall_at = fall;
        axi_rise_at = fall + 2 * axi_cycles;
        rise = axi_rise_at;
    endtask

    // MODEL RUN AT THE DISPLAY FRAME START

    gwe_stored stored [$];
    gwe_stored returning [$];
    gwe_stored receiving;

    function gwe_stored stored_of(int frame_epoch, int display_index);
        for (int i = stored.size() - 1; i >= 0; i--)
            if (stored[i].complete && stored[i].source.epoch == frame_epoch
                && stored[i].source.display_index == display_index)
                return stored[i];
        return null;
    endfunction

    function void link_consumer(gwe_frame frame);
        gwe_stored source;
        source = stored_of(frame.epoch, display_starts - 1);
        if (source != null)
            if (source.consumer == null)
                source.consumer = frame;
    endfunction

    // A planned bgo_ready hold that began before this display start has filled the FIFO, though the
    // frame's fillers may leave only later, so its overflow is passed to the model now.
    function void note_planned_overflows(gwe_frame next);
        foreach (frames[i]) begin
            gwe_frame frame;
            frame = frames[i];
            if (frame == next || frame.overflow_noted || frame.cut || frame.display_index < 0 || frame.epoch != epoch)
                continue;
            if (frame.bgo_filler_first
                || (frame.bgo_hold_word >= 0 && frame.display_edge(frame.bgo_hold_word) < edge_count)) begin
                frame.overflow_noted = 1;
                model.note_overflow();
            end
        end
    endfunction

    function void start_display(gwe_frame frame);
        gwe_model_pkg::gwe_config settings;
        gwe_stored source;
        bit will_abort;
        string remark;
        int saved_next, saved_x, saved_y, saved_frame;
        bit saved_pending, saved_from_fit, saved_valid;
        longint saved_corridor [7];
        longint saved_coef [7];

        settings = snapshot();
        frame.display_index = display_starts++;
        frame.alpha = settings.alpha > 8 ? 8 : settings.alpha;
        note_planned_overflows(frame);
        frame.tip_valid = model.tip_valid_out;
        frame.tip_x     = model.tip_x_out;
        frame.tip_y     = model.tip_y_out;
        frame.tip_frame = model.tip_frame_out;
        if (restart_written) begin
            model.request_restart();
            restart_written = 0;
        end
        frame.restart = model.restart_pending;

        model.underflow_from = -1;
        if (!frame.restart) begin
            source = stored_of(frame.epoch, frame.display_index - 1);
            if (source == null) begin
                fail($sformatf("no stored background for frame %0d", frame.number));
                return;
            end
            source.consumer = frame;
            for (int k = 0; k < WORDS; k++)
                model.background[k / SIZE][k % SIZE] = source.word[k];
            if (frame.late_first > 0)
                model.underflow_from = 0;
            else
                model.underflow_from = frame.underflow_word;
        end
        frame.underflow_from = model.underflow_from;
        model.pixel = frame.pixel;

        // A frame that the source will break is run for its prefix, and the model then drops it.
        will_abort = frame.hole_row >= 0;
        if (will_abort) begin
            saved_next     = model.next_frame;
            saved_pending  = model.restart_pending;
            saved_from_fit = model.corridor_from_fit;
            saved_valid    = model.tip_valid_out;
            saved_x        = model.tip_x_out;
            saved_y        = model.tip_y_out;
            saved_frame    = model.tip_frame_out;
            saved_corridor = model.corridor_coef;
            saved_coef     = model.fit_coef_reg;
        end

        model.run_frame(settings);
        if (model.frame_number != frame.number)
            fail($sformatf("the model numbers frame %0d as %0d", frame.number, model.frame_number));
        for (int r = 0; r < SIZE; r++) begin
            for (int x = 0; x < SIZE; x++) begin
                frame.expect_display[r * SIZE + x]    = model.display[r][x];
                frame.expect_background[r * SIZE + x] = model.background_out[r][x];
            end
        end
        frame.candidate = model.candidate;
        frame.fit_coef  = model.coef;
        frame.fit_valid = model.fit_valid;
        frame.fit_x     = model.tip_x;
        frame.fit_y     = model.tip_y;

        if (will_abort) begin
            model.next_frame        = saved_next;
            model.restart_pending   = saved_pending;
            model.corridor_from_fit = saved_from_fit;
            model.tip_valid_out     = saved_valid;
            model.tip_x_out         = saved_x;
            model.tip_y_out         = saved_y;
            model.tip_frame_out     = saved_frame;
            model.corridor_coef     = saved_corridor;
            model.fit_coef_reg      = saved_coef;
            model.abort_frame();
        end
        frame.evaluated = 1;
        remark = "";
        if (frame.restart)
            remark = {remark, ", restart"};
        if (frame.underflow_from >= 0)
            remark = {remark, ", underflow from ", place(frame.underflow_from)};
        if (will_abort)
            remark = {remark, ", to be dropped"};
        if (frame.fit_valid)
            remark = {remark, ", model fit valid"};
        else
            remark = {remark, ", model fit invalid"};
        note($sformatf("frame %0d (%s): display starts%s, tip (%0d, %0d)", frame.number, frame.name, remark,
                       frame.fit_x, frame.fit_y));
    endfunction

    function void start_displays();
        foreach (frames[i])
            if (!frames[i].evaluated && !frames[i].cut && frames[i].first_edge >= 0
                && frames[i].copy_edge() == edge_count)
                start_display(frames[i]);
    endfunction

    // PIXEL SOURCE

    int     send_row = 0;
    int     send_col = 0;
    int     blank_left = 0;
    longint idle_cycles = 64'd1 << 30;
    longint stray_at = -1;

    function void accept(gwe_frame frame);
        frame.first_edge = edge_count + 1;
        frame.number     = next_number++;
        frame.epoch      = epoch;
        frames.push_back(frame);
        link_consumer(frame);
        keep_recent();
    endfunction

    // A frame that the engine drops before its display starts is dropped by the model at once.
    function void drop_early(gwe_frame frame);
        frame.end_edge  = edge_count + 1;
        frame.aborted   = 1;
        frame.evaluated = 1;
        model.abort_frame();
        note($sformatf("frame %0d (%s): dropped before its display", frame.number, frame.name));
    endfunction

    function void drive_pixels();
        pix_valid       <= 1'b0;
        pix_frame_start <= 1'b0;
        pix_line_end    <= 1'b0;
        pix_data        <= 16'(draw.next());

        if (sending == null) begin
            if (stray_at == edge_count + 1) begin
                pix_valid <= 1'b1;
                idle_cycles++;
                return;
            end
            if (source_queue.size() > 0 && source_queue[0].start_at >= 0 && source_queue[0].start_at <= edge_count)
                fail($sformatf("the source missed the start edge %0d of frame %s", source_queue[0].start_at, source_queue[0].name));
            if (source_queue.size() > 0
                && (source_queue[0].start_at >= 0 ? source_queue[0].start_at == edge_count + 1
                                                  : idle_cycles >= source_queue[0].gap
                                                    && !(edge_count >= core_fall_at && edge_count < core_rise_at))) begin
                sending    = source_queue.pop_front();
                send_row   = 0;
                send_col   = 0;
                blank_left = 0;
            end else begin
                idle_cycles++;
                return;
            end
        end

        if (blank_left > 0) begin
            blank_left--;
            return;
        end

        if (send_row == sending.hole_row && send_col == sending.hole_col) begin
            note($sformatf("frame %0d: pix_valid low at %s", sending.number, place(send_row * SIZE + send_col)));
            if (sending.evaluated) begin
                sending.end_edge = edge_count + 1;
                sending.aborted  = 1;
            end else begin
                drop_early(sending);
            end
            sending     = null;
            idle_cycles = 0;
            return;
        end

        pix_valid       <= 1'b1;
        pix_frame_start <= send_row == 0 && send_col == 0;
        pix_line_end    <= send_col == SIZE - 1;
        pix_data        <= sending.pixel[send_row][send_col];
        if (send_row == 0 && send_col == 0)
            accept(sending);
        if (sending.stop_after_row_start && send_row == 1 && send_col == 0) begin
            drop_early(sending);
            sending     = null;
            idle_cycles = 0;
            return;
        end

        send_col++;
        if (send_col == SIZE) begin
            if (send_row == SIZE - 1) begin
                sending     = null;
                idle_cycles = 0;
            end else begin
                send_row++;
                send_col   = 0;
                blank_left = sending.blanking;
            end
        end
    endfunction

    // DISPLAY CHECK

    // Names the stored background that a wrong display word was blended against, where the pixel has no
    // enhancement and so shows the blend alone.
    function string blend_source(gwe_frame frame, int k, int got);
        int p, blend;
        if (frame.expect_display[k] != frame.expect_background[k])
            return "";
        p = int'(frame.pixel[k / SIZE][k % SIZE]);
        if (!frame.restart && got == p)
            return ", the blend against its raw pixel";
        foreach (stored[i]) begin
            int b;
            if (!stored[i].complete || stored[i].source == frame)
                continue;
            b = int'(stored[i].word[k]);
            blend = b + (((p - b) * frame.alpha) >>> 3);
            if (got == blend && blend != int'(frame.expect_background[k]))
                return $sformatf(", the blend against the background of frame %0d (tag %0d)",
                                 stored[i].source.number, stored[i].tag);
        end
        return "";
    endfunction

    longint first_display [$];

    function void check_tip(string when, int valid, int x, int y, int number);
        if (tip_valid !== 1'(valid) || tip_frame !== 16'(number) || tip_x !== 10'(x) || tip_y !== 10'(y))
            fail($sformatf("%s, edge %0d: tip_valid %b tip_x %0d tip_y %0d tip_frame %0d, expected %0d, %0d, %0d, %0d",
                           when, edge_count, tip_valid, tip_x, tip_y, tip_frame, valid, x, y, number));
    endfunction

    function gwe_frame displaying();
        foreach (frames[i])
            if (!frames[i].shown_done)
                return frames[i];
        return null;
    endfunction

    function void end_display(gwe_frame frame);
        frame.shown_done = 1;
        if (frame.mismatches > 0)
            fail($sformatf("frame %0d: %0d display words differ from the model, first: %s",
                           frame.number, frame.mismatches, frame.first_mismatch));
        if (frame.end_edge >= 0)
            note($sformatf("frame %0d: display stopped after %0d words", frame.number, frame.shown));
    endfunction

    function void check_display();
        gwe_frame frame;
        int k;

        // frames that ended before their next word was due
        frame = displaying();
        while (frame != null) begin
            if (frame.end_edge < 0)
                break;
            if (frame.first_edge >= 0)
                if (frame.display_edge(frame.shown) <= frame.end_edge + 8)
                    break;
            end_display(frame);
            frame = displaying();
        end
        if (frame != null)
            if (frame.first_edge < 0)
                frame = null;

        if (dsp_valid === 1'b1) begin
            if (frame == null) begin
                fail($sformatf("display word %0d at edge %0d with no frame due", dsp_data, edge_count));
                return;
            end
            k = frame.shown;
            if (frame.display_edge(k) != edge_count)
                fail($sformatf("display %s of frame %0d at edge %0d, due at %0d (latency 5P + 64 from edge %0d)",
                               place(k), frame.number, edge_count, frame.display_edge(k),
                               frame.slot_edge(k / SIZE) + k % SIZE));
            if (!frame.evaluated)
                fail($sformatf("display of frame %0d before its configuration copy", frame.number));
            if (dsp_frame_start !== (k == 0) || dsp_line_end !== (k % SIZE == SIZE - 1))
                fail($sformatf("display %s of frame %0d: dsp_frame_start %b, dsp_line_end %b",
                               place(k), frame.number, dsp_frame_start, dsp_line_end));
            if (dsp_data !== frame.expect_display[k])
                mismatch(frame, "display", k, int'(frame.expect_display[k]), int'(dsp_data));
            if (k == 0) begin
                check_tip($sformatf("first display pixel of frame %0d", frame.number),
                          frame.tip_valid, frame.tip_x, frame.tip_y, frame.tip_frame);
                first_display.push_back(edge_count);
                bgo_pending.push_back(frame);
            end
            frame.shown++;
            displayed_total++;
            if (frame.shown == WORDS)
                end_display(frame);
        end else if (dsp_valid !== 1'b0 && edge_count > 8) begin
            fail($sformatf("dsp_valid is %b at edge %0d", dsp_valid, edge_count));
        end else if (frame != null) begin
            if (frame.display_edge(frame.shown) == edge_count) begin
                if (frame.end_edge >= 0 && edge_count >= frame.end_edge - 2)
                    end_display(frame);
                else
                    fail($sformatf("display %s of frame %0d missing at edge %0d", place(frame.shown), frame.number, edge_count));
            end
        end
    endfunction

    // FRAME STORE: BACKGROUND OUT

    int     bgo_mode = 0;                   // 0 ready held high, 1 random within the FIFO
    int     bgi_mode = 0;                   // 0 no stalls, 1 random within the FIFO
    bit     bgi_hold_unlinked = 0;          // the first word of a frame waits for its consumer
    longint bgo_stalls = 0;
    longint bgi_stalls = 0;
    longint bgo_moved_edge = 0;             // last edge with a word taken or bgo_ready low

    function void close_receiving();
        gwe_frame source;
        if (receiving == null)
            return;
        if (receiving.complete)
            return;
        source = receiving.source;
        if (!source.cut && !source.aborted)
            fail($sformatf("background frame %0d has %0d words before the next flag, not 1,048,576%s", source.number,
                           receiving.count, source.filler_from >= 0 ? $sformatf(" (filler from %s)", place(source.filler_from)) : ""));

        // dropped frame sent as filler alone
        if (source.aborted && source.bgo_filler_first) begin
            if (source.filler_from != 0)
                fail($sformatf("frame %0d: its first background word found the FIFO full, but its flagged word is not a filler",
                               source.number));
            if (source.mismatches > 0)
                fail($sformatf("frame %0d: its fillers differ, first: %s", source.number, source.first_mismatch));

            // The display word and the background word of a pixel may be cut a cycle apart, as for real words.
            if (receiving.count < source.shown || receiving.count > source.shown + 1)
                fail($sformatf("frame %0d: %0d filler words for the %0d display words it produced before its drop",
                               source.number, receiving.count, source.shown));
        end
        note($sformatf("frame %0d: %0d background words before it was dropped", source.number, receiving.count));
    endfunction

    function void receive_background();
        gwe_frame source;
        int k;
        if (!(bgo_valid === 1'b1 && bgo_ready))
            return;
        bgo_total++;
        if (bgo_frame_start === 1'b1) begin
            close_receiving();
            if (bgo_pending.size() == 0) begin
                fail($sformatf("flagged background word at edge %0d with no display frame", edge_count));
                return;
            end
            source = bgo_pending.pop_front();
            while (source.bgo_none) begin
                if (bgo_frame_tag === 4'(source.display_index))
                    fail($sformatf("frame %0d sent a flagged word with its tag %0d, though its first word met the flagged fillers of two earlier frames",
                                   source.number, source.display_index % 16));
                if (bgo_pending.size() == 0) begin
                    fail($sformatf("flagged background word at edge %0d with no display frame after frame %0d", edge_count,
                                   source.number));
                    return;
                end
                source = bgo_pending.pop_front();
            end

            // The DMA returns the tag as it was sent, so a wrong one is carried on.
            if (bgo_frame_tag !== 4'(source.display_index))
                fail_later($sformatf("bgo_frame_tag %0d for frame %0d, expected %0d (display frame starts since rst_n)",
                                     bgo_frame_tag, source.number, source.display_index % 16));
            receiving = new(source, int'(bgo_frame_tag));
            stored.push_back(receiving);
            if (stored.size() > 4)
                void'(stored.pop_front());
        end
        if (receiving == null) begin
            fail($sformatf("background word at edge %0d outside a frame", edge_count));
            return;
        end
        if (receiving.complete) begin
            fail($sformatf("background word at edge %0d after 1,048,576 words", edge_count));
            return;
        end
        source = receiving.source;
        k = receiving.count;
        if (k > 0 && bgo_frame_start !== 1'b0)
            fail($sformatf("bgo_frame_start with background %s of frame %0d", place(k), source.number));
        if (edge_count < source.display_edge(k))
            fail($sformatf("background %s of frame %0d left at edge %0d, before its display word (%0d)",
                           place(k), source.number, edge_count, source.display_edge(k)));
        if (source.shown_done && source.end_edge >= 0 && k >= source.shown + 2)
            fail($sformatf("background %s of frame %0d sent after the frame was dropped", place(k), source.number));

        if (source.filler_from >= 0) begin
            if (bgo_data !== 16'd0)
                mismatch(source, "filler", k, 0, int'(bgo_data));
        end else if (bgo_data !== source.expect_background[k]) begin
            if (bgo_data === 16'd0
                && ((source.bgo_hold_word >= 0 && k > source.bgo_hold_word && k <= source.bgo_hold_word + source.bgo_hold_cycles)
                    || (source.bgo_filler_first && k == 0))) begin
                source.filler_from = k;
                if (!source.overflow_noted)
                    model.note_overflow();
                source.overflow_noted = 1;
                note($sformatf("frame %0d: filler words from %s", source.number, place(k)));
            end else begin
                mismatch(source, "background", k, int'(source.expect_background[k]), int'(bgo_data));
            end
        end

        receiving.word[k] = bgo_data;
        receiving.count++;
        if (receiving.count == WORDS) begin
            receiving.complete = 1;
            source.bgo_done = 1;
            if (source.mismatches > 0)
                fail($sformatf("frame %0d: background differs from the model, first: %s", source.number, source.first_mismatch));
            if (source.bgo_hold_word >= 0 && source.filler_from < 0)
                fail($sformatf("frame %0d: bgo_ready held low for %0d cycles without filler words",
                               source.number, source.bgo_hold_cycles));
            if (source.bgo_filler_first && source.filler_from != 0)
                fail($sformatf("frame %0d: its first background word found the FIFO full, but fillers start at word %0d",
                               source.number, source.filler_from));
            returning.push_back(receiving);
            if (source.epoch == epoch)
                receiving.consumer = frame_numbered(source.number + 1);
        end
    endfunction

    // A planned hold runs on by edge count, past the end of its own frame's display.
    function void drive_bgo_ready();
        bit ready;
        ready = 1;
        if (bgo_mode == 1 && displayed_total - bgo_total < 8 && draw.percent(40))
            ready = 0;
        bgo_stalls += !ready;
        foreach (frames[i])
            if (frames[i].bgo_hold_word >= 0 && frames[i].first_edge >= 0 && !frames[i].cut
                && edge_count + 1 >= frames[i].display_edge(frames[i].bgo_hold_word)
                && edge_count + 1 < frames[i].display_edge(frames[i].bgo_hold_word) + frames[i].bgo_hold_cycles)
                ready = 0;
        if (!ready || (bgo_valid === 1'b1 && bgo_ready))
            bgo_moved_edge = edge_count;
        bgo_ready <= ready;
    endfunction

    // FRAME STORE: BACKGROUND IN

    bit offering = 0;

    function void check_take(gwe_stored source, int k);
        gwe_frame consumer;
        consumer = source.consumer;
        if (consumer == null)
            return;
        if (!consumer.evaluated || consumer.restart || consumer.cut || consumer.aborted)
            return;
        if (k == consumer.underflow_from && edge_count <= consumer.take_edge(k))
            fail($sformatf("bench: background word for %s of frame %0d was meant to be late, and came at edge %0d",
                           place(k), consumer.number, edge_count));
        if (consumer.underflow_from >= 0 && k >= consumer.underflow_from)
            return;
        if (edge_count > consumer.take_edge(k))
            fail($sformatf("background word for %s of frame %0d taken at edge %0d, after its take edge %0d (offered at %0d)",
                           place(k), consumer.number, edge_count, consumer.take_edge(k), source.offer_edge));
    endfunction

    function bit hold_word(gwe_stored source, int k);
        gwe_frame consumer;
        consumer = source.consumer;
        if (consumer == null)
            return bgi_hold_unlinked && k == 0;
        if (consumer.first_edge < 0)
            return 0;
        if (consumer.late_first > 0 && k == 0 && edge_count + 1 < consumer.take_edge(0) + consumer.late_first)
            return 1;
        if (consumer.underflow_word == k && edge_count + 1 < consumer.take_edge(k) + 24)
            return 1;
        return 0;
    endfunction

    function bit stall_word(gwe_stored source, int k);
        gwe_frame consumer;
        if (bgi_mode != 1 || !draw.percent(30))
            return 0;
        consumer = source.consumer;
        if (consumer == null)
            return 1;
        if (consumer.first_edge < 0)
            return 1;
        return consumer.take_edge(k) - (edge_count + 1) > 12;
    endfunction

    function void return_background();
        gwe_stored source;
        int k;
        if (bgi_valid && bgi_ready === 1'b1) begin
            source = returning[0];
            check_take(source, source.sent);
            source.sent++;
            if (source.sent == WORDS)
                void'(returning.pop_front());
            offering = 0;
        end
        if (offering)
            return;

        bgi_valid <= 1'b0;
        bgi_data  <= 16'(draw.next());
        bgi_frame_start <= 1'b0;
        bgi_frame_tag   <= 4'(draw.next());
        if (returning.size() == 0)
            return;
        source = returning[0];
        k = source.sent;
        if (hold_word(source, k) || stall_word(source, k)) begin
            bgi_stalls++;
            return;
        end
        bgi_valid       <= 1'b1;
        bgi_data        <= source.word[k];
        bgi_frame_start <= k == 0;
        if (k == 0)
            bgi_frame_tag <= 4'(source.tag);
        source.offer_edge = edge_count + 1;
        offering = 1;
    endfunction

    // AXI MONITOR

    int          ready_mode = 0;        // 0 held high, 1 toggled at random
    logic [1:0]  b_resp_held = '0;
    logic [33:0] r_held = '0;
    logic [70:0] axi_outputs_last = '0;
    bit          phase_last = 0;

    function void monitor_axi();
        logic [70:0] outputs;
        outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                   s_axi_rresp, s_axi_rdata};

        // The AXI ports are timed as a two-cycle path, so they must not move after a core edge that is not an AXI edge.
        axi_stable: assert (edge_count <= 8 || phase_last || outputs === axi_outputs_last)
        else fail($sformatf("AXI outputs changed after edge %0d, which is not an AXI edge: %h to %h",
                            edge_count - 1, axi_outputs_last, outputs));
        axi_outputs_last = outputs;
        phase_last = axi_phase;

        if (!axi_phase || edge_count < 4)
            return;

        if (axi_low_before
            && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
                || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
            fail($sformatf("AXI ready or valid high during s_axi_aresetn at edge %0d", edge_count));

        if (s_axi_aresetn) begin
            if (s_axi_awvalid && s_axi_wvalid && s_axi_awready !== s_axi_wready)
                fail($sformatf("awready %b and wready %b differ at edge %0d", s_axi_awready, s_axi_wready, edge_count));
            if (b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_resp_held))
                fail($sformatf("write response changed before bready at edge %0d", edge_count));
            if (r_waiting && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held))
                fail($sformatf("read response changed before rready at edge %0d", edge_count));
            if (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready) begin
                writes_open++;
                if (writes_open > 1)
                    fail($sformatf("a second write taken before the first response, edge %0d", edge_count));
            end
            if (s_axi_arvalid && s_axi_arready) begin
                reads_open++;
                if (reads_open > 1)
                    fail($sformatf("a second read taken before the first response, edge %0d", edge_count));
            end
            if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
                if (writes_open == 0)
                    fail($sformatf("write response with no write outstanding, edge %0d", edge_count));
                writes_open--;
            end
            if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
                if (reads_open == 0)
                    fail($sformatf("read response with no read outstanding, edge %0d", edge_count));
                reads_open--;
            end
            b_waiting   = s_axi_bvalid === 1'b1 && !s_axi_bready;
            b_resp_held = s_axi_bresp;
            r_waiting   = s_axi_rvalid === 1'b1 && !s_axi_rready;
            r_held      = {s_axi_rresp, s_axi_rdata};
        end

        s_axi_bready <= ready_mode == 0 || draw.percent(50);
        s_axi_rready <= ready_mode == 0 || draw.percent(50);
        master_axi();
    endfunction

    // TIP PINS

    logic        irq_last = '0;
    logic [15:0] tip_frame_last = '0;
    longint      irq_rise_edge = -1;
    longint      irq_fall_edge = -1;
    longint      tip_frame_edge = -1;
    longint      tip_change_edge = -1;
    logic [36:0] tip_pins_last = '0;

    function void watch_tip();
        if (tip_irq === 1'b1 && irq_last !== 1'b1)
            irq_rise_edge = edge_count;
        if (tip_irq === 1'b0 && irq_last === 1'b1)
            irq_fall_edge = edge_count;
        irq_last = tip_irq;
        if (tip_frame !== tip_frame_last)
            tip_frame_edge = edge_count;
        tip_frame_last = tip_frame;
        if ({tip_valid, tip_x, tip_y, tip_frame} !== tip_pins_last)
            tip_change_edge = edge_count;
        tip_pins_last = {tip_valid, tip_x, tip_y, tip_frame};
    endfunction

    // EVERY EDGE

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
        axi_phase  <= ~axi_phase;
        if (edge_count > watchdog_edges)
            fail($sformatf("watchdog: %s still running at edge %0d", test_name, edge_count));
        track_resets();
        drive_resets();
        start_displays();
        drive_pixels();

        // outputs are judged once the first reset has acted
        if (edge_count >= 4) begin
            check_display();
            receive_background();
            return_background();
            watch_tip();
        end
        drive_bgo_ready();
        monitor_axi();
    end

    // AXI MASTER

    // Requests are carried out by the edge process, so the AXI inputs move only just after AXI edges.
    typedef enum int {IDLE, ADDRESS, RESPONSE} channel_state;

    channel_state write_state = IDLE;
    channel_state read_state = IDLE;
    bit           write_request = 0;
    bit           read_request = 0;
    longint       write_start = 0;      // AXI edge after which the valids rise
    longint       read_start = 0;
    logic [11:0]  write_address = '0;
    logic [31:0]  write_data = '0;
    logic [3:0]   write_strobe = '0;
    logic [11:0]  read_address = '0;
    int           write_resets = 0;
    int           read_resets = 0;
    bit           write_finished = 0;
    bit           read_finished = 0;
    logic [1:0]   write_response = '0;
    logic [1:0]   read_response = '0;
    logic [31:0]  read_data = '0;
    longint       write_edge = 0;
    longint       read_edge = 0;

    // A follow-up read keeps arvalid high from the handshake of the read before it.
    bit           follow_read = 0;
    logic [11:0]  follow_address = '0;
    bit           follow_waiting = 0;   // its address phase waits for the first response
    bit           follow_taken = 0;     // the first response is in
    logic [31:0]  follow_data = '0;
    logic [1:0]   follow_response = '0;

    function void master_axi();
        case (write_state)
            IDLE:
                if (write_request && edge_count >= write_start) begin
                    write_request  = 0;
                    write_resets   = axi_reset_count;
                    master_awvalid <= 1'b1;
                    master_awaddr  <= write_address;
                    master_wvalid  <= 1'b1;
                    master_wdata   <= write_data;
                    master_wstrb   <= write_strobe;
                    write_state    = ADDRESS;
                end
            ADDRESS:
                if (axi_reset_count != write_resets) begin
                    master_awvalid <= 1'b0;
                    master_wvalid  <= 1'b0;
                    write_response = 2'bxx;
                    write_finished = 1;
                    write_state    = IDLE;
                end else if (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready) begin
                    write_edge = edge_count;
                    write_shadow(write_address, write_data, write_strobe);
                    master_awvalid <= 1'b0;
                    master_wvalid  <= 1'b0;
                    master_awaddr  <= 12'(draw.next());
                    master_wdata   <= draw.next();
                    write_state    = RESPONSE;
                end
            RESPONSE:
                if (axi_reset_count != write_resets) begin
                    write_response = 2'bxx;
                    write_finished = 1;
                    write_state    = IDLE;
                end else if (s_axi_bvalid && s_axi_bready) begin
                    write_response = s_axi_bresp;
                    write_finished = 1;
                    write_state    = IDLE;
                end
            default: ;
        endcase

        case (read_state)
            IDLE:
                if (read_request && edge_count >= read_start) begin
                    read_request   = 0;
                    read_resets    = axi_reset_count;
                    master_arvalid <= 1'b1;
                    master_araddr  <= read_address;
                    read_state     = ADDRESS;
                end
            ADDRESS:
                if (axi_reset_count != read_resets) begin
                    master_arvalid <= 1'b0;
                    read_data     = 'x;
                    read_response = 2'bxx;
                    read_finished = 1;
                    follow_read   = 0;
                    follow_taken  = 0;
                    read_state    = IDLE;
                end else if (s_axi_arvalid && s_axi_arready) begin
                    if (!follow_taken)
                        read_edge = edge_count;
                    if (follow_read) begin
                        follow_read    = 0;
                        follow_waiting = 1;
                        master_araddr  <= follow_address;
                    end else begin
                        master_arvalid <= 1'b0;
                        master_araddr  <= 12'(draw.next());
                    end
                    read_state = RESPONSE;
                end
            RESPONSE:
                if (axi_reset_count != read_resets) begin
                    master_arvalid <= 1'b0;
                    read_data      = 'x;
                    read_response  = 2'bxx;
                    read_finished  = 1;
                    follow_waiting = 0;
                    follow_taken   = 0;
                    read_state     = IDLE;
                end else if (s_axi_rvalid && s_axi_rready) begin
                    if (follow_taken) begin
                        follow_data     = s_axi_rdata;
                        follow_response = s_axi_rresp;
                        follow_taken    = 0;
                        read_state      = IDLE;
                    end else begin
                        read_data     = s_axi_rdata;
                        read_response = s_axi_rresp;
                        read_finished = 1;
                        read_state    = IDLE;
                    end
                    if (follow_waiting) begin
                        follow_waiting = 0;
                        follow_taken   = 1;
                        read_state     = ADDRESS;
                    end
                end
            default: ;
        endcase
    endfunction

    // A response of x means an AXI reset ended the transfer. Without a start edge the valids rise after the
    // next AXI edge.
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, input longint start = -1);
        while (write_state != IDLE || write_request)
            @(posedge clk);
        if (start < 0) begin
            start = axi_edge_from(edge_count + 1);
            while (is_config(address) && near_copy(start))
                start += 2;
        end
        write_address  = address;
        write_data     = data;
        write_strobe   = strobe;
        write_start    = start;
        write_finished = 0;
        write_request  = 1;
        while (!write_finished) begin
            @(posedge clk);
            if (edge_count > start + RESPONSE_WAIT)
                fail($sformatf("write to %h started at edge %0d has no response", address, start));
        end
        response = write_response;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            input longint start = -1);
        while (read_state != IDLE || read_request)
            @(posedge clk);
        if (start < 0)
            start = axi_edge_from(edge_count + 1);
        read_address  = address;
        read_start    = start;
        read_finished = 0;
        read_request  = 1;
        while (!read_finished) begin
            @(posedge clk);
            if (edge_count > start + RESPONSE_WAIT)
                fail($sformatf("read of %h started at edge %0d has no response", address, start));
        end
        data = read_data;
        response = read_response;
    endtask

    task automatic write_ok(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
        logic [1:0] response;
        axi_write(address, data, strobe, response);
        if (response !== OKAY)
            fail($sformatf("write of %h to %h: response %0d", data, address, response));
    endtask

    task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response = OKAY);
        logic [31:0] data;
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== expected_response || data !== expected)
            fail($sformatf("read of %h: %h response %0d, expected %h response %0d",
                           address, data, response, expected, expected_response));
    endtask

    task automatic read_value(logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== OKAY)
            fail($sformatf("read of %h: response %0d", address, response));
    endtask

    // The value a register must read when nothing is changing it.
    function automatic logic [31:0] expected_register(logic [11:0] address);
        int index;
        index = int'(address >> 2);
        if (address == ID)
            return 32'h4757_4501;
        if (index >= 3 && index <= 11)
            return shadow[index];
        return 32'h0;
    endfunction

    // TEST STEPS

    task automatic queue_frame(gwe_frame frame);
        while (source_queue.size() > 0)
            wait_edges(64);
        source_queue.push_back(frame);
    endtask

    task automatic wait_started(gwe_frame frame);
        while (frame.first_edge < 0)
            wait_edges(64);
    endtask

    task automatic wait_shown(gwe_frame frame);
        while (!frame.shown_done)
            wait_edges(256);
    endtask

    task automatic wait_rows_shown(gwe_frame frame, int rows);
        while (frame.shown < rows * SIZE && !frame.shown_done)
            wait_edges(256);
    endtask

    function int background_count(gwe_frame frame);
        if (receiving != null)
            if (receiving.source == frame)
                return receiving.count;
        return 0;
    endfunction

    // A frame whose display has ended must send the rest of its background words, fillers included.
    function void check_drained();
        foreach (frames[i])
            if (frames[i].shown_done && frames[i].shown > 0 && !(frames[i].bgo_done || frames[i].cut || frames[i].aborted)
                && edge_count - bgo_moved_edge > 20000)
                fail($sformatf("frame %0d: the background stream stopped after %0d of 1,048,576 words",
                               frames[i].number, background_count(frames[i])));
    endfunction

    task automatic wait_quiet();
        bit busy;
        do begin
            wait_edges(256);
            check_drained();
            busy = sending != null || source_queue.size() > 0;
            foreach (frames[i])
                if (!frames[i].shown_done || !(frames[i].bgo_done || frames[i].cut || frames[i].aborted
                                              || frames[i].shown == 0))
                    busy = 1;
        end while (busy);
    endtask

    task automatic wait_tip_irq();
        while (tip_irq !== 1'b1)
            @(posedge clk);
    endtask

    // After the last frame, wait out its fit and compare the tip with the model.
    task automatic finish_run();
        wait_quiet();
        wait_edges(FIT_WAIT);
        check_tip("end of run", model.tip_valid_out, model.tip_x_out, model.tip_y_out, model.tip_frame_out);
        note($sformatf("%s done, %0d frames shown", test_name, first_display.size()));
        pass_run();
    endtask

    // Guards the scene itself: a wire that the model does not find would leave its case untested.
    function void expect_tip_near(gwe_frame frame, gwe_wire line);
        if (!frame.fit_valid || frame.fit_x < line.tip_col() - 8 || frame.fit_x > line.tip_col() + 8
            || frame.fit_y < line.tip_row() - 8 || frame.fit_y > line.tip_row() + 8)
            fail($sformatf("%s: the model's tip (%0d, %0d) is not the wire's tip (%0d, %0d)", frame.name,
                           frame.fit_x, frame.fit_y, line.tip_col(), line.tip_row()));
    endfunction

    function gwe_frame new_frame(string name, int blanking = 32, int gap = 4096);
        gwe_frame frame;
        frame = new(name);
        frame.blanking = blanking;
        frame.gap = gap;
        return frame;
    endfunction

    task automatic check_status(logic [3:0] expected, string when);
        logic [31:0] data;
        read_value(STATUS, data);
        if (data[3:0] !== expected)
            fail($sformatf("%s: STATUS %h, expected %h", when, data[3:0], expected));
    endtask

    task automatic check_core_registers(gwe_frame last);
        logic [31:0] data;
        read_expect(TIP_RESULT, {model.tip_valid_out, 5'd0, 10'(model.tip_y_out), 6'd0, 10'(model.tip_x_out)});
        read_expect(TIP_FRAME, 32'(model.tip_frame_out & 16'hFFFF));
        read_expect(LINE_PERIOD, 32'(last.period()));
        read_expect(FRAME_COUNT, 32'(last.number));
        for (int i = 0; i < 7; i++)
            read_expect(FIT_COEF0 + 12'(4 * i), 32'(model.fit_coef_reg[i]));
    endtask

    // SCENES

    function gwe_wire curve(real col0, real row0, real col1, real row1, real col2, real row2, real col3, real row3,
                            real width = 2.5, int depth = 1600);
        gwe_wire line;
        line = new(col0, row0, col1, row1, col2, row2, col3, row3, width, depth);
        return line;
    endfunction

    function gwe_wire wire_from_top(int index);
        return curve(380.0 + 2 * index, -20.0, 360.0, 200.0, 640.0, 420.0, 610.0 + 3 * index, 640.0 + 10 * index);
    endfunction

    // The tip lies in the upper half, so the walk from the top ends above row 512.
    function gwe_wire short_wire_from_top(int index);
        return curve(380.0 + 2 * index, -20.0, 360.0, 126.0, 560.0, 260.0, 540.0 + 3 * index, 420.0 + 6 * index);
    endfunction

    function gwe_wire wire_from_bottom(int index);
        return curve(650.0, 1043.0, 700.0, 800.0, 420.0, 560.0, 430.0 - 2 * index, 330.0 - 10 * index);
    endfunction

    // A straight dark segment across orientation 1 (30 degrees). At depths of 4,000 and 5,500 its
    // full-resolution M12 runs from 2,048 to 4,094, so the top bits of the steered sum count and the
    // clamp hides none of them.
    function gwe_wire steep_segment(real column, real row, int depth);
        real length;
        length = 160.0;
        return curve(column, row, column - length / 6.0, row + 0.866 * length / 3.0,
                     column - length / 3.0, row + 0.866 * 2.0 * length / 3.0,
                     column - length / 2.0, row + 0.866 * length, 2.5, depth);
    endfunction

    function gwe_wire full_height_wire(real column);
        return curve(column, -20.0, column + 90.0, 330.0, column - 40.0, 700.0, column + 60.0, 1043.0);
    endfunction

    // RUNS

    function longint last_pixel_edge(gwe_frame frame);
        return frame.slot_edge(SIZE - 1) + SIZE - 1;
    endfunction

    // Edges from the frame's last pixel to the tip pins showing its fit.
    task automatic wait_fit(gwe_frame frame, output longint duration);
        while (tip_change_edge <= last_pixel_edge(frame))
            wait_edges(64);
        duration = tip_change_edge - last_pixel_edge(frame);
    endtask

    task automatic run_workload();
        gwe_scene scene;
        gwe_frame frame [3];
        logic [1:0] response;
        logic [31:0] data;
        longint fit_time, irq_delay, write_delay, clear_delay, predicted, start;

        scene = new(seed);
        for (int f = 0; f < 3; f++) begin
            frame[f] = new_frame($sformatf("workload %0d", f));
            scene.wires.delete();
            scene.wires.push_back(wire_from_top(f));
            scene.spot_row.delete();
            scene.spot_col.delete();
            scene.add_spot(scene.wires[0].tip_row() + 36, scene.wires[0].tip_col() + 4);
            scene.render(frame[f], f);
        end
        queue_frame(frame[0]);
        queue_frame(frame[1]);

        // timing of tip_done and of a W1C, seen on tip_irq
        wait_fit(frame[0], fit_time);
        wait_edges(32);
        irq_delay = irq_rise_edge - tip_change_edge + 1;
        start = axi_edge_from(edge_count + 2);
        axi_write(STATUS, 32'h1, 4'hF, response, start);
        write_delay = write_edge - start;
        wait_edges(32);
        clear_delay = irq_fall_edge - write_edge;
        note($sformatf("fit done %0d edges after the last pixel; tip_irq %0d edges after tip_done, %0d after a W1C",
                       fit_time, irq_delay, clear_delay));

        // a gap of 4,096 or 4,097 puts the predicted tip_done of frame 2 where a W1C can meet it
        wait_started(frame[1]);
        predicted = last_pixel_edge(frame[1]) + 4097 + 1023 * frame[2].period() + 1023 + fit_time;
        if ((predicted - 1 + irq_delay - clear_delay - write_delay) % 2 == 0)
            frame[2].gap = 4097;
        queue_frame(frame[2]);
        wait_started(frame[2]);
        predicted = last_pixel_edge(frame[2]) + fit_time;
        start = predicted - 1 + irq_delay - clear_delay - write_delay;
        wait_fit(frame[1], fit_time);
        wait_edges(32);
        write_ok(STATUS, 32'h1);
        axi_write(STATUS, 32'h1, 4'hF, response, start);
        wait_until(predicted + 32);
        if (write_edge != start + write_delay || tip_change_edge != predicted) begin
            note($sformatf("W1C at edge %0d and tip_done at %0d did not meet as predicted (%0d, %0d)",
                           write_edge, tip_change_edge, start + write_delay, predicted));
        end else begin
            read_value(STATUS, data);
            if (data[0] !== 1'b1 || tip_irq !== 1'b1)
                fail($sformatf("a W1C on the edge that set STATUS.tip_done cleared it (STATUS %h)", data));
            note("W1C met tip_done on one edge, and the bit stayed set");
        end

        wait_quiet();
        for (int f = 0; f < 3; f++)
            expect_tip_near(frame[f], wire_from_top(f));
        if (first_display.size() >= 3)
            $display("FIGURE mpixels_per_s %.2f",
                     2.0 * WORDS * 1000.0 / (real'(first_display[2] - first_display[0]) * period_ns));
        finish_run();
    endtask

    // Frame 2 overflows about 2,200 words before its end, and bgo_ready stays low until row 1 of frame 3
    // is displayed, so the first word of frame 3 finds the FIFO full while fillers of frame 2 are still due.
    task automatic run_stalls();
        gwe_scene scene;
        gwe_frame frame [4];
        scene = new(seed);
        for (int f = 0; f < 4; f++) begin
            frame[f] = new_frame($sformatf("stalls %0d", f), 256, f == 3 ? 4096 : 4096 + f);
            scene.wires.delete();
            scene.wires.push_back(wire_from_bottom(f));
            scene.spot_row.delete();
            scene.spot_col.delete();
            scene.add_spot(scene.wires[0].tip_row() - 36, scene.wires[0].tip_col() - 3);
            scene.render(frame[f], f);
        end
        frame[2].bgo_hold_word = WORDS - 2200;
        frame[2].bgo_hold_cycles = 9000;
        frame[3].bgo_filler_first = 1;

        for (int f = 0; f < 4; f++) begin
            queue_frame(frame[f]);
            if (f == 1) begin
                wait_shown(frame[0]);
                bgo_mode = 1;
                bgi_mode = 1;
            end
        end
        wait_started(frame[2]);
        wait_until(frame[2].display_edge(frame[2].bgo_hold_word));
        bgo_mode = 0;
        wait_started(frame[3]);
        if (frame[2].display_edge(frame[2].bgo_hold_word) + frame[2].bgo_hold_cycles <= frame[3].display_edge(SIZE))
            fail("stalls: bgo_ready rises before row 1 of frame 3 is displayed");
        wait_quiet();
        for (int f = 0; f < 4; f++)
            expect_tip_near(frame[f], wire_from_bottom(f));
        note($sformatf("bgo_ready low in %0d cycles, bgi held back in %0d cycles", bgo_stalls, bgi_stalls));
        finish_run();
    endtask

    task automatic run_axi();
        logic [31:0] data;
        logic [1:0]  response;
        logic [1:0]  read_response;
        int          set_delay, clear_delay, write_delay;
        longint      start, handshake;
        longint      rise;

        wait_edges(16);
        for (int pass = 0; pass < 2; pass++) begin
            ready_mode = pass;

            // reset values and read-only registers
            for (logic [11:0] address = 0; address <= 12'h068; address += 4) begin
                if (address == CAND_HIGH)
                    axi_read(address, data, response);
                else
                    read_expect(address, expected_register(address), readable(address) ? OKAY : SLVERR);
            end
            read_expect(12'h06C, 0, SLVERR);
            read_expect(12'h7FC, 0, SLVERR);
            read_expect(12'hC00, 0, SLVERR);
            read_expect(12'hFFC, 0, SLVERR);

            // every writable register, whole and by byte
            for (int index = 3; index <= 11; index++) begin
                write_ok(12'(4 * index), 32'hA5C3_5A3C ^ (32'h0101_0101 * index));
                read_expect(12'(4 * index), expected_register(12'(4 * index)));
                write_ok(12'(4 * index), 32'hFFFF_FFFF, 4'b0101);
                read_expect(12'(4 * index), expected_register(12'(4 * index)));
                write_ok(12'(4 * index), 32'h0000_0000, 4'b1010);
                read_expect(12'(4 * index), expected_register(12'(4 * index)));
            end

            // writes that must fail
            for (int i = 0; i < 12; i++) begin
                logic [11:0] address;
                address = i == 0 ? ID : i == 1 ? TIP_RESULT : i == 2 ? TIP_FRAME : i == 3 ? LINE_PERIOD
                        : i == 4 ? FRAME_COUNT : i == 5 ? READOUT_FRAME : i == 6 ? CAND_HIGH : i == 7 ? FIT_COEF0 + 12'h18
                        : i == 8 ? CANDIDATE0 + 12'h3FC : i == 9 ? 12'h04C : i == 10 ? 12'h400 : 12'hFFC;
                axi_write(address, 32'hFFFF_FFFF, 4'hF, response);
                if (response !== SLVERR)
                    fail($sformatf("write to %h: response %0d, expected SLVERR", address, response));
                if (readable(address) && address != CAND_HIGH && address < CANDIDATE0)
                    read_expect(address, expected_register(address));
            end
            read_expect(CONTROL, 0);

            // write and read of one register on one AXI edge
            write_ok(THRESHOLD, 32'd100);
            start = axi_edge_from(edge_count + 2);
            fork
                axi_write(THRESHOLD, 32'd333, 4'hF, response, start);
                axi_read(THRESHOLD, data, read_response, start);
            join
            if (write_edge != read_edge)
                fail($sformatf("write and read taken at edges %0d and %0d, not together", write_edge, read_edge));
            if (response !== OKAY || read_response !== OKAY || data !== 32'd100)
                fail($sformatf("read on the write's edge gave %0d (response %0d), expected the old value 100", data, read_response));
            read_expect(THRESHOLD, 32'd333);

            // candidate window while rst_n is low
            core_fall_at = edge_count + 2;
            core_rise_at = edge_count + 60;
            wait_edges(4);
            read_expect(CANDIDATE0 + 12'h010, 0, SLVERR);
            read_expect(ID, 32'h4757_4501);
            wait_until(core_rise_at + 8);
            axi_read(CANDIDATE0 + 12'h010, data, response);
            if (response !== OKAY)
                fail($sformatf("candidate read after rst_n: response %0d", response));

            // rst_n falling around the handshake of a candidate read, with a read of ID queued behind it
            start = axi_edge_from(edge_count + 4);
            axi_read(CANDIDATE0 + 12'h014, data, response, start);
            handshake = read_edge - start;
            for (int offset = -5; offset <= 3; offset++) begin
                wait_edges(8);
                start = axi_edge_from(edge_count + 8);
                core_fall_at = start + handshake + offset;
                core_rise_at = core_fall_at + 6;
                follow_address = ID;
                follow_read = 1;
                axi_read(CANDIDATE0 + 12'h014, data, response, start);
                if (core_fall_at < read_edge ? (response !== SLVERR || data !== 0)
                                             : !(response === OKAY || (response === SLVERR && data === 0)))
                    fail($sformatf("candidate read taken at edge %0d with rst_n low from edge %0d: %h response %0d",
                                   read_edge, core_fall_at + 1, data, response));
                while (read_state != IDLE) begin
                    @(posedge clk);
                    if (edge_count > start + RESPONSE_WAIT)
                        fail("the read queued behind a candidate read has no response");
                end
                if (follow_response !== OKAY || follow_data !== 32'h4757_4501)
                    fail($sformatf("read of ID queued behind a candidate read: %h response %0d", follow_data, follow_response));
                wait_until(core_rise_at + 4);
            end
        end

        // STATUS set by the engine on the edge of a W1C
        ready_mode = 0;
        write_ok(IRQ_ENABLE, 32'h2);
        write_ok(STATUS, 32'hF);
        wait_edges(8);
        if (tip_irq !== 1'b0)
            fail("tip_irq high with STATUS clear");

        // latency from a stray pixel to tip_irq
        start = edge_count + 10;
        stray_at = start;
        wait_until(start + 64);
        if (irq_rise_edge < start)
            fail("a pixel without a frame start set no STATUS.format_error");
        set_delay = int'(irq_rise_edge - start);
        check_status(4'h2, "after a missing frame start");
        read_expect(FORMAT_ERRORS, 1);

        // latency from a W1C to tip_irq, and from the start of a write to its handshake
        start = axi_edge_from(edge_count + 2);
        axi_write(STATUS, 32'h2, 4'hF, response, start);
        write_delay = int'(write_edge - start);
        wait_until(write_edge + 64);
        if (irq_fall_edge < write_edge)
            fail("a W1C of STATUS.format_error left tip_irq high");
        clear_delay = int'(irq_fall_edge - write_edge);
        note($sformatf("STATUS timing: tip_irq %0d edges after the pixel, %0d after the W1C handshake, handshake %0d after the start",
                       set_delay, clear_delay, write_delay));

        for (int offset = -3; offset <= 3; offset++) begin
            for (int counter = 0; counter < 2; counter++) begin
                longint error_edge;
                write_ok(STATUS, 32'hF);
                write_ok(FORMAT_ERRORS, 0);
                wait_edges(8);
                start = axi_edge_from(edge_count + 4);
                error_edge = start + write_delay + clear_delay - set_delay + offset;
                if (error_edge < edge_count + 2)
                    fail("W1C timing leaves no room to place the pixel");
                stray_at = error_edge;
                axi_write(counter ? FORMAT_ERRORS : STATUS, counter ? 32'h0 : 32'h2, 4'hF, response, start);
                if (write_edge != start + write_delay)
                    fail($sformatf("write taken at edge %0d, expected %0d", write_edge, start + write_delay));
                wait_edges(16);
                read_value(STATUS, data);
                if (counter == 0 && data[1] !== (offset >= 0))
                    fail($sformatf("W1C with the error %0d edges after the clear: format_error %b, expected %b",
                                   offset, data[1], offset >= 0));
                if (counter == 1) begin
                    if (data[1] !== 1'b1)
                        fail("a FORMAT_ERRORS write cleared STATUS.format_error");
                    read_value(FORMAT_ERRORS, data);
                    if (data !== 32'(offset > 0))
                        fail($sformatf("FORMAT_ERRORS write with the error %0d edges after it: count %0d, expected %0d",
                                       offset, data, offset > 0));
                end
            end
        end

        // AXI reset alone, and a write in the first AXI cycle after it
        write_ok(THRESHOLD, 32'd900);
        pulse_axi_reset(2, rise);
        axi_write(THRESHOLD, 32'd901, 4'hF, response, rise);
        if (response !== OKAY)
            fail("write in the first AXI cycle after s_axi_aresetn failed");
        read_expect(THRESHOLD, 32'd901);
        read_expect(IRQ_ENABLE, 32'h1);
        read_expect(FORMAT_ERRORS, 0);
        check_status(4'h0, "after s_axi_aresetn");
        finish_run();
    endtask

    // The first frame is cluttered all over, so the whole-frame corridor holds anatomy in every band.
    task automatic run_tracking();
        gwe_scene scene;
        gwe_frame frame [3];
        scene = new(seed);
        scene.add_clutter(150);
        scene.clutter.push_back(steep_segment(760.0, 150.0, 4000));
        scene.clutter.push_back(steep_segment(900.0, 600.0, 5500));
        scene.wires.push_back(curve(300.0, 100.0, 420.0, 350.0, 380.0, 650.0, 520.0, 900.0));
        frame[0] = new_frame("cluttered");
        scene.render(frame[0], 0);
        queue_frame(frame[0]);

        // Frames 1 to 15 are single pixels dropped before their display, after the fit of frame 0. The
        // first word of frame 0 waits at the head of the background FIFO meanwhile. Frame 16 restarts,
        // and frame 17 must blend against frame 16, which sends tag 1.
        wait_started(frame[0]);
        wait_until(last_pixel_edge(frame[0]) + 4097 + 5 * frame[0].period() + 64);
        check_tip("after the fit of frame 0", model.tip_valid_out, model.tip_x_out, model.tip_y_out, model.tip_frame_out);
        for (int f = 1; f < 16; f++) begin
            gwe_frame single;
            single = new_frame($sformatf("one pixel %0d", f), 32, f % 3);
            single.hole_row = 0;
            single.hole_col = 1;
            source_queue.push_back(single);
        end

        scene.clutter.delete();
        scene.wires[0] = curve(304.0, 100.0, 420.0, 350.0, 380.0, 650.0, 524.0, 900.0);
        frame[1] = new_frame("long wire", 32, 64);
        scene.render(frame[1], 1);
        queue_frame(frame[1]);

        scene.wires[0] = curve(-20.0, 600.0, 250.0, 610.0, 480.0, 630.0, 700.0, 640.0);
        frame[2] = new_frame("near horizontal");
        scene.render(frame[2], 2);
        queue_frame(frame[2]);
        wait_quiet();
        if (!frame[1].fit_valid || frame[1].fit_y < 890 || frame[2].fit_valid)
            fail("tracking: the model's verdicts are not the intended valid tip near row 900, then invalid");
        if (frame[1].number != 16 || !frame[1].restart || frame[2].restart || frame[2].display_index != 2)
            fail("tracking: frames 16 and 17 are not the restart frame and the frame after it");
        finish_run();
    endtask

    task automatic run_geometry();
        gwe_scene scene;
        gwe_frame frame [3];
        scene = new(seed);

        frame[0] = new_frame("hooked");
        scene.wires.push_back(curve(500.0, -20.0, 480.0, 200.0, 540.0, 420.0, 520.0, 600.0));
        scene.wires.push_back(curve(520.0, 600.0, 515.0, 625.0, 480.0, 610.0, 470.0, 560.0, 2.5, 1100));
        scene.render(frame[0], 0);
        queue_frame(frame[0]);

        scene.wires.delete();
        scene.wires.push_back(full_height_wire(300.0));
        scene.wires.push_back(full_height_wire(700.0));
        for (int f = 1; f < 3; f++) begin
            frame[f] = new_frame($sformatf("two wires %0d", f));
            scene.render(frame[f], f);
            queue_frame(frame[f]);
        end

        // narrow the acquisition corridor to the left wire while frame 1 is shown
        wait_rows_shown(frame[1], 100);
        write_ok(ACQ_CENTRE, {6'd0, 10'd310, 6'd0, 10'd310});
        write_ok(ACQ_HALF, 32'd120);
        wait_quiet();
        if (frame[0].fit_valid || frame[1].fit_valid || !frame[2].fit_valid)
            fail("geometry: the model's verdicts are not the intended invalid, invalid, valid");
        finish_run();
    endtask

    // Frame 1 is dropped at its row 1, before the last band of frame 0 closes; frame 3 is dropped at its
    // row 2, while the fit of frame 2 runs. Both drops are newer than those fits.
    //
    // A drop in row 2 must stop the stage 2 work of slot 2, which reads rows 0 and 1 from the line store.
    // Frames 4, 6, 8 and 10 follow such a drop after 40 or 41 idle cycles, so their own rows 0 and 1 are
    // written while that work would still run, and their first display rows show whether it stopped.
    // The drop column and the gap take all four parity pairs, since the store's ports alternate by cycle.
    task automatic run_format();
        gwe_scene scene;
        gwe_frame frame [11];
        scene = new(seed);
        scene.wires.push_back(wire_from_top(0));
        for (int f = 0; f < 11; f++) begin
            frame[f] = new_frame($sformatf("format %0d", f), f == 0 ? 32 : 64);
            scene.render(frame[f], f);
        end
        frame[1].stop_after_row_start = 1;
        frame[3].hole_row = 2;
        frame[3].hole_col = 101;
        frame[4].gap = 41;
        frame[4].hole_row = 600;
        frame[4].hole_col = 500;

        // row 2 drops and their followers
        for (int i = 0; i < 3; i++) begin
            frame[5 + 2 * i].hole_row = 2;
            frame[5 + 2 * i].hole_col = i == 1 ? 101 : 100;
            frame[6 + 2 * i].gap      = i == 2 ? 41 : 40;
            frame[6 + 2 * i].hole_row = 8;
            frame[6 + 2 * i].hole_col = 300;
        end

        for (int f = 0; f < 11; f++)
            queue_frame(frame[f]);
        wait_quiet();
        wait_edges(FIT_WAIT);
        check_status(4'h3, "after nine format errors");
        read_expect(FORMAT_ERRORS, 9);
        check_core_registers(frame[10]);
        finish_run();
    endtask

    // Frame 2, the first after rst_n, holds a J-tip wire: a shaft down column 332 turns in a U below row
    // 746 and a weaker hook runs back up column 297 to its tip at row 671. Both limbs saturate Mc, and
    // the hook on the left wins the bands that it shares with the shaft.
    task automatic run_dma_reset();
        longint rise;
        gwe_scene scene;
        gwe_scene hooked;
        gwe_frame frame [4];
        int shaft, hook;
        scene = new(seed);
        scene.wires.push_back(wire_from_top(0));
        for (int f = 0; f < 4; f++) begin
            frame[f] = new_frame($sformatf("dma reset %0d", f));
            scene.wires[0] = wire_from_top(f);
            scene.render(frame[f], f);
        end
        frame[3].underflow_word = 300 * SIZE + 200;

        hooked = new(seed);
        hooked.make_flat(30000);
        hooked.noise = 40;
        hooked.traces.push_back(j_wire(332.0, 746.0, 35.0, 671.0, 9000, 6000));
        frame[2].name = "J-tip";
        hooked.render(frame[2], 2);

        queue_frame(frame[0]);
        queue_frame(frame[1]);
        wait_started(frame[1]);
        wait_until(frame[1].slot_edge(500) + 300);
        pulse_core_reset(4, rise, frame[2]);
        queue_frame(frame[3]);

        // the tip pins at the first display pixel of frame 3
        wait_started(frame[3]);
        wait_until(frame[3].display_edge(0));
        shaft = 0;
        hook = 0;
        for (int b = 0; b < 256; b++) begin
            bit [47:0] entry;
            entry = frame[2].candidate[b];
            if (entry[47] && entry[26:16] == 11'd2047 && entry[36:27] < 10'd600 && entry[46:37] >= 10'd329 && entry[46:37] <= 10'd335)
                shaft++;
            if (entry[47] && entry[26:16] == 11'd2047 && entry[36:27] > 10'd671 && entry[46:37] >= 10'd294 && entry[46:37] <= 10'd300)
                hook++;
        end
        if (shaft < 140 || hook < 12)
            fail($sformatf("J-tip: the model finds %0d shaft bands and %0d hook bands at Mc 2,047", shaft, hook));
        if (tip_frame !== 16'd0)
            fail($sformatf("J-tip: tip_frame %0d after the fit of the first frame after rst_n", tip_frame));
        if (tip_valid === 1'b1 && (tip_x < 10'd293 || tip_x > 10'd301 || tip_y < 10'd663 || tip_y > 10'd679))
            fail($sformatf("J-tip: valid tip at (%0d, %0d), not within 4 columns and 8 rows of the real tip (297, 671)",
                           tip_x, tip_y));
        if (tip_valid !== 1'b0 && tip_valid !== 1'b1)
            fail("J-tip: tip_valid unknown");
        note($sformatf("J-tip: tip_valid %b at (%0d, %0d), the model's (%0d, %0d) %s", tip_valid, tip_x, tip_y,
                       frame[2].fit_x, frame[2].fit_y, frame[2].fit_valid ? "valid" : "invalid"));
        wait_quiet();
        wait_edges(FIT_WAIT);
        check_status(4'h5, "after a one-word underflow");
        finish_run();
    endtask

    task automatic run_dma_late();
        gwe_scene scene;
        gwe_frame frame [4];
        scene = new(seed);
        scene.wires.push_back(short_wire_from_top(0));
        for (int f = 0; f < 4; f++) begin
            frame[f] = new_frame($sformatf("dma late %0d", f));
            scene.wires[0] = short_wire_from_top(f);
            scene.render(frame[f], f);
        end
        frame[1].late_first = 500;
        frame[2].bgo_hold_word = 300 * SIZE + 100;
        frame[2].bgo_hold_cycles = 64;

        bgi_hold_unlinked = 1;
        queue_frame(frame[0]);
        wait_shown(frame[0]);
        queue_frame(frame[1]);
        wait_rows_shown(frame[1], 2);
        bgi_hold_unlinked = 0;
        check_status(4'h5, "after a late first background word");
        write_ok(STATUS, 32'hF);
        queue_frame(frame[2]);
        queue_frame(frame[3]);
        wait_rows_shown(frame[3], 20);
        check_status(4'h9, "after a background overflow");
        if (!frame[3].restart)
            fail("the frame after an overflow is not a restart frame");
        for (int f = 0; f < 3; f++)
            expect_tip_near(frame[f], short_wire_from_top(f));
        pass_run();
    endtask

    task automatic run_timing();
        gwe_scene scene;
        gwe_frame frame [3];
        int filled;
        scene = new(seed);
        scene.wires.push_back(full_height_wire(450.0));
        for (int f = 0; f < 3; f++) begin
            frame[f] = new_frame($sformatf("every band %0d", f), 256, f == 2 ? 4099 : 4096);
            scene.render(frame[f], f);
            queue_frame(frame[f]);
        end
        wait_rows_shown(frame[1], 50);
        write_ok(CONTROL, 32'h1);
        wait_quiet();
        filled = 0;
        for (int b = 0; b < 256; b++)
            filled += int'(frame[1].candidate[b][47]);
        if (filled != 256)
            fail($sformatf("the full-height wire filled %0d of 256 bands", filled));
        if (!frame[2].restart)
            fail("CONTROL.restart did not make the next frame a restart frame");
        finish_run();
    endtask

    task automatic run_resets();
        gwe_scene scene;
        gwe_frame frame [3];
        logic [1:0] response;
        logic [31:0] data;
        longint start, rise, axi_rise;

        scene = new(seed);
        scene.wires.push_back(wire_from_top(0));
        for (int f = 0; f < 3; f++) begin
            frame[f] = new_frame($sformatf("resets %0d", f));
            scene.wires[0] = wire_from_top(2 * f);
            scene.render(frame[f], f);
        end

        // a frame and an AXI write in the first cycle after the initial resets
        frame[0].start_at = core_rise_at + 1;
        source_queue.push_back(frame[0]);
        axi_write(THRESHOLD, 32'd90, 4'hF, response, axi_rise_at);
        if (response !== OKAY)
            fail("write in the first AXI cycle after reset failed");
        if (write_edge > axi_rise_at + 8)
            fail($sformatf("write in the first AXI cycle after reset taken only at edge %0d", write_edge));
        write_ok(TEMPORAL, 32'h53);

        // AXI reset in each AXI cycle of a configuration write and its response
        wait_started(frame[0]);
        wait_edges(20000);
        for (int offset = 0; offset < 6; offset++) begin
            start = axi_edge_from(edge_count + 4);
            pulse_axi_reset(2, axi_rise, start + 2 * offset);
            axi_write(CORRIDOR, 32'd40 + offset, 4'hF, response, start);
            wait_until(axi_rise + 2);
            read_expect(CORRIDOR, 32'd16);
            read_expect(THRESHOLD, 32'd64);
        end

        // configuration written in mid-frame, then an AXI reset: the next frame takes the defaults
        wait_rows_shown(frame[0], 600);
        write_ok(THRESHOLD, 32'd120);
        write_ok(TEMPORAL, 32'h64);
        queue_frame(frame[1]);
        wait_rows_shown(frame[0], 900);
        pulse_axi_reset(2, axi_rise);
        axi_read(TEMPORAL, data, response, axi_rise);
        if (response !== OKAY || data !== 32'h42)
            fail($sformatf("read in the first AXI cycle after s_axi_aresetn: %h response %0d", data, response));

        // rst_n alone in mid-frame, with a frame and a candidate read in the first cycle after it
        wait_rows_shown(frame[1], 400);
        pulse_core_reset(4, rise, frame[2], 1);
        axi_read(CANDIDATE0 + 12'h020, data, response, rise);
        if (response !== OKAY)
            fail("candidate read in the first AXI cycle after rst_n failed");

        // both resets together at their minimum length in mid-frame
        wait_rows_shown(frame[2], 300);
        pulse_core_reset(4, rise, null, 1);
        pulse_axi_reset(2, axi_rise, core_fall_at);
        wait_until(rise + 2);
        read_expect(THRESHOLD, 32'd64);
        wait_edges(FIT_WAIT);
        check_tip("after both resets", 0, 0, 0, 0);
        pass_run();
    endtask

    // Sixteen single pixels, each dropped by the missing pixel after it, start 4,097 edges after the last
    // pixel of frame 0, 2 to 4 edges apart, while its last rows are displayed. Frame 16 has the low four
    // bits of frame 0's number.
    task automatic run_aborts();
        gwe_scene scene;
        gwe_frame frame;
        gwe_frame single [16];
        gwe_frame stalled [3];
        gwe_frame after;
        gwe_stored received;
        longint hold_start;
        logic [31:0] low;
        logic [31:0] high;

        scene = new(seed);
        scene.wires.push_back(wire_from_top(1));
        frame = new_frame("tail");
        scene.render(frame, 0);
        frame.bgo_hold_word = WORDS - 512;
        frame.bgo_hold_cycles = 1_000_000;
        queue_frame(frame);
        for (int f = 0; f < 16; f++) begin
            single[f] = new_frame($sformatf("one pixel %0d", f + 1), 32, f == 0 ? 4096 : f % 3);
            single[f].hole_row = 0;
            single[f].hole_col = 1;
            source_queue.push_back(single[f]);
        end

        // three frames dropped at row 7 under one bgo_ready hold
        for (int f = 0; f < 3; f++) begin
            stalled[f] = new_frame($sformatf("stalled %0d", f), 32, 40);
            scene.render(stalled[f], 17 + f);
            stalled[f].hole_row = 7;
            stalled[f].hole_col = 300 + f;
            source_queue.push_back(stalled[f]);
        end
        stalled[0].bgo_filler_first = 1;
        stalled[1].bgo_filler_first = 1;
        stalled[2].bgo_none = 1;
        after = new_frame("after the stall");
        scene.render(after, 20);
        after.hole_row = 7;
        after.hole_col = 500;
        source_queue.push_back(after);

        wait_started(single[15]);
        if (single[0].first_edge != last_pixel_edge(frame) + 4097 || single[15].first_edge > frame.display_edge(WORDS - SIZE))
            fail("aborts: the single pixels do not fall in the last rows of the display of frame 0");
        hold_start = frame.display_edge(frame.bgo_hold_word);
        if (single[15].end_edge < 0 || single[15].end_edge >= hold_start)
            fail("aborts: bgo_ready falls before frame 16 is dropped");

        // the third display starts while both flagged fillers are due
        wait_started(stalled[2]);
        wait_until(stalled[2].display_edge(0) + 64);
        if (bgo_ready !== 1'b0 || receiving == null || receiving.source != frame)
            fail($sformatf("aborts: the display of frame %0d starts after a flagged word left or bgo_ready rose", stalled[2].number));
        while (!stalled[2].aborted)
            wait_edges(64);
        frame.bgo_hold_cycles = int'(edge_count + 64 - hold_start);
        note($sformatf("bgo_ready low from edge %0d for %0d cycles", hold_start, frame.bgo_hold_cycles));

        wait_quiet();
        wait_edges(FIT_WAIT);
        if (!frame.bgo_done)
            fail($sformatf("frame 0: %0d of 1,048,576 background words sent after frames 1 to 16 were dropped",
                           background_count(frame)));
        for (int f = 0; f < 2; f++)
            if (stalled[f].filler_from != 0)
                fail($sformatf("frame %0d: no flagged filler after the stall", stalled[f].number));
        received = null;
        foreach (stored[i])
            if (stored[i].source == after)
                received = stored[i];
        if (received == null)
            fail($sformatf("frame %0d: no flagged background word after the stall", after.number));
        expect_tip_near(frame, wire_from_top(1));

        // the fit of the whole frame, older than the drops
        check_status(4'hB, "after twenty dropped frames and an overflow");
        read_expect(FORMAT_ERRORS, 20);
        check_core_registers(after);
        read_expect(READOUT_FRAME, 32'h8000_0000 | frame.number);
        for (int b = 240; b < 256; b++) begin
            read_value(CANDIDATE0 + 12'(4 * b), low);
            read_value(CAND_HIGH, high);
            if ({high[15:0], low} !== frame.candidate[b])
                fail($sformatf("candidate %0d of frame 0: %h, expected %h", b, {high[15:0], low}, frame.candidate[b]));
        end
        hold_over_two_frames(scene);
        finish_run();
    endtask

    // bgo_ready falls in display row 1022 of the first frame and rises 400 cycles after the last display
    // pixel of the third, so more than two frames of fillers are due at once. The fourth frame follows
    // at the shortest gap while they drain, and is dropped at row 7 to keep the run short.
    task automatic hold_over_two_frames(gwe_scene scene);
        gwe_frame held [4];
        gwe_stored received;
        longint hold_start;
        longint hold_end;
        int rest;

        for (int f = 0; f < 4; f++) begin
            held[f] = new_frame($sformatf("held %0d", f));
            scene.render(held[f], 21 + f);
            source_queue.push_back(held[f]);
        end
        held[0].bgo_hold_word = WORDS - SIZE - 512;
        held[0].bgo_hold_cycles = 8_000_000;
        held[1].bgo_filler_first = 1;
        held[2].bgo_filler_first = 1;
        held[3].bgo_filler_first = 1;
        held[3].hole_row = 7;
        held[3].hole_col = 600;

        wait_started(held[0]);
        hold_start = held[0].display_edge(held[0].bgo_hold_word);
        if (held[0].slot_edge(SIZE - 1 + 5) - hold_start < 100 || held[0].slot_edge(SIZE - 1 + 5) - hold_start > 1500)
            fail("aborts: bgo_ready does not fall 100 to 1,500 cycles before the slot of display row 1023");
        wait_started(held[2]);
        hold_end = held[2].display_edge(WORDS - 1) + 400;
        held[0].bgo_hold_cycles = int'(hold_end - hold_start);
        note($sformatf("bgo_ready low from edge %0d for %0d cycles", hold_start, held[0].bgo_hold_cycles));

        wait_started(held[3]);
        if (held[3].first_edge - last_pixel_edge(held[2]) != held[3].gap + 1)
            fail("aborts: the fourth frame after the hold does not follow at the shortest gap");
        wait_quiet();
        for (int f = 0; f < 3; f++)
            if (!held[f].bgo_done)
                fail($sformatf("frame %0d: %0d of 1,048,576 background words sent after the hold", held[f].number,
                               background_count(held[f])));
        rest = WORDS - held[0].filler_from;
        if (held[0].filler_from < 0 || rest < 1200 || rest > 2600)
            fail($sformatf("aborts: frame %0d has %0d fillers, not 1,200 to 2,600", held[0].number, rest));
        for (int f = 1; f < 4; f++)
            if (held[f].filler_from != 0)
                fail($sformatf("frame %0d: no flagged filler after the hold", held[f].number));
        received = null;
        foreach (stored[i])
            if (stored[i].source == held[3])
                received = stored[i];
        if (received == null)
            fail($sformatf("frame %0d: no flagged background word after the fillers of three frames", held[3].number));
        note($sformatf("fillers after the hold: %0d of frame %0d, then frames %0d and %0d whole, then frame %0d", rest,
                       held[0].number, held[1].number, held[2].number, held[3].number));
        expect_tip_near(held[0], wire_from_top(1));
    endtask

    task automatic run_readout();
        gwe_scene scene;
        gwe_frame frame [2];
        logic [31:0] low;
        logic [31:0] high;
        longint swap_edge;
        longint readout_start;
        longint next_read;
        int from_first, from_second;

        scene = new(seed);
        scene.wires.push_back(wire_from_top(0));
        for (int f = 0; f < 2; f++) begin
            frame[f] = new_frame($sformatf("readout %0d", f));
            scene.wires[0] = wire_from_top(3 * f);
            scene.render(frame[f], f);
            queue_frame(frame[f]);
        end

        // settings written after the first tip_irq
        wait_shown(frame[0]);
        wait_tip_irq();
        write_ok(STATUS, 32'h1);
        write_ok(THRESHOLD, 32'd90);
        write_ok(TEMPORAL, 32'h6B);
        write_ok(CORRIDOR, 32'd24);
        read_expect(READOUT_FRAME, 32'h8000_0000 | frame[0].number);

        // one entry every 4,400 cycles, so that the readout crosses the next swap
        swap_edge = -1;
        readout_start = edge_count;
        next_read = edge_count;
        from_first = 0;
        from_second = 0;
        for (int b = 0; b < 256; b++) begin
            longint low_edge;
            bit [47:0] entry;
            wait_until(next_read);
            next_read += 4400;
            read_value(CANDIDATE0 + 12'(4 * b), low);
            low_edge = read_edge;
            read_value(CAND_HIGH, high);
            if (tip_frame_edge > readout_start)
                swap_edge = tip_frame_edge;
            entry = {high[15:0], low};
            if (high[31:16] !== 0)
                fail($sformatf("CAND_HIGH %h has bits above 15", high));
            if (entry == frame[0].candidate[b] && (swap_edge < 0 || low_edge <= swap_edge + 4))
                from_first++;
            else if (frame[1].evaluated && entry == frame[1].candidate[b] && swap_edge >= 0 && low_edge >= swap_edge - 6)
                from_second++;
            else
                fail($sformatf("candidate %0d read at edge %0d (swap at %0d): %h, frame %0d has %h, frame %0d has %h",
                               b, low_edge, swap_edge, entry, frame[0].number, frame[0].candidate[b],
                               frame[1].number, frame[1].candidate[b]));
        end
        note($sformatf("readout: %0d entries of frame %0d, %0d of frame %0d", from_first, frame[0].number,
                       from_second, frame[1].number));
        if (from_first == 0 || from_second == 0)
            fail("the readout did not cross the swap");
        read_expect(READOUT_FRAME, 32'h8000_0000 | frame[1].number);
        wait_quiet();
        wait_edges(FIT_WAIT);
        check_core_registers(frame[1]);
        finish_run();
    endtask

    // START

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        draw = new(seed);
        model = new(ORIENTATIONS);
        reset_shadow();
        case (test_name)
            "workload":  watchdog_edges = 3_600_000;
            "stalls":    watchdog_edges = 6_000_000;
            "axi":       watchdog_edges = 200_000;
            "tracking":  watchdog_edges = 3_600_000;
            "geometry":  watchdog_edges = 3_600_000;
            "format":    watchdog_edges = 3_600_000;
            "dma_reset": watchdog_edges = 4_200_000;
            "dma_late":  watchdog_edges = 3_600_000;
            "timing":    watchdog_edges = 4_400_000;
            "resets":    watchdog_edges = 3_600_000;
            "readout":   watchdog_edges = 2_600_000;
            "aborts":    watchdog_edges = 8_000_000;
            default:     fail($sformatf("unknown test %s", test_name));
        endcase
        note($sformatf("test %s, seed %0d, period %.3f ns", test_name, seed, period_ns));

        case (test_name)
            "workload":  run_workload();
            "stalls":    run_stalls();
            "axi":       run_axi();
            "tracking":  run_tracking();
            "geometry":  run_geometry();
            "format":    run_format();
            "dma_reset": run_dma_reset();
            "dma_late":  run_dma_late();
            "timing":    run_timing();
            "resets":    run_resets();
            "readout":   run_readout();
            "aborts":    run_aborts();
            default:     ;
        endcase
    end

endmodule
