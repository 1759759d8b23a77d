// Unit testbench of the back end against a behavioural model of the display stage.

module gwe_back_tb;

    import gwe_pkg::*;

    localparam int N          = 8;
    localparam int FRAMES     = 24;
    localparam int ROWS       = 12;
    localparam int PERIOD     = 1056;
    localparam int GAP        = 4096;
    localparam int PIXELS     = ROWS * WIDTH;
    localparam int FIRST_SLOT = 100;

    // Short frames: the back end only looks at the row number for padding, bands and the frame start.
    localparam int ROW_NUMBER [ROWS] = '{0, 1, 2, 3, 4, 5, 6, 7, 1020, 1021, 1022, 1023};

    // SCENARIO
    // Frame 10 follows a reset in mid-frame, so it is frame 0 again. Frames 2 to 16 are accepted
    // and aborted before the display between frames 11 and 12, which are numbered 1 and 17.
    // Frames 15 to 17 and 18 to 22 each run through one long stall of bgo_ready.
    localparam int NUMBER      [FRAMES] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 0, 1, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28};
    localparam bit RESTART     [FRAMES] = '{1, 0, 0, 0, 0, 0, 1, 0, 1, 1, 1, 0, 1, 0, 1, 0, 1, 1, 0, 1, 1, 1, 1, 0};
    localparam int THRESHOLD   [FRAMES] = '{64, 64, 0, 100, 64, 2047, 50, 64, 30, 64, 64, 64, 40, 64, 80, 64, 64, 30, 64, 64, 64, 100, 64, 64};
    localparam int HALF_WIDTH  [FRAMES] = '{16, 0, 100, 1023, 16, 16, 5, 16, 16, 300, 16, 16, 8, 16, 40, 16, 16, 16, 2, 16, 16, 16, 64, 16};
    localparam int ALPHA       [FRAMES] = '{2, 8, 11, 0, 5, 2, 1, 15, 3, 7, 2, 3, 2, 6, 2, 4, 2, 2, 5, 2, 2, 2, 1, 7};
    localparam int GAIN        [FRAMES] = '{4, 15, 0, 7, 4, 4, 1, 8, 2, 15, 4, 4, 6, 3, 4, 2, 4, 4, 9, 4, 4, 4, 4, 5};
    localparam int READY_MODE  [FRAMES] = '{0, 1, 1, 1, 1, 2, 1, 1, 1, 0, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1};
    // Filler: 1 from a word inside the frame, 2 from its first word, 3 no word sent.
    localparam int FILL        [FRAMES] = '{0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 2, 0, 1, 2, 2, 3, 0, 0};
    // Display row index and slot cycle of an abort of the display frame, or -1.
    localparam int ABORT_INDEX [FRAMES] = '{-1, -1, -1, -1, -1, -1, -1, 2, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1};
    localparam int ABORT_DELAY [FRAMES] = '{0, 0, 0, 0, 0, 0, 0, 300, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 400, 400, 0, 0, 0};
    localparam int UNDERFLOW_3  = 2 * WIDTH + 500;
    localparam int RESET_FRAME  = 9;
    localparam int SKIPPED      = 15;    // frames aborted before the display ahead of frame 12
    localparam int RESET_CYCLES = 4;
    localparam int CAND_CYCLE   = 1063;  // cand_write after the last row of a band
    localparam int SHORT_STALL  = 16;
    localparam int LONG_STALL   = 40;

    // DUT
    logic                    clk = 1'b0;
    logic                    rst_n = 1'b0;
    logic [STAGES-1:0]       stage_start = '0;
    logic [STAGES-1:0][9:0]  stage_row = '0;
    logic [STAGES-1:0][15:0] stage_frame = '0;
    logic                    abort = 1'b0;
    logic [15:0]             abort_frame = '0;
    logic                    cmb_valid = 1'b0;
    logic [9:0]              cmb_col = '0;
    logic [15:0]             cmb_word = '0;
    logic                    raw_valid = 1'b0;
    logic [15:0]             raw_data = '0;
    logic [9:0]              corr_lo = '0;
    logic [9:0]              corr_hi = '0;
    logic [10:0]             cfg_threshold = 11'd64;
    logic [9:0]              cfg_half_width = 10'd16;
    logic [3:0]              cfg_alpha = 4'd2;
    logic [3:0]              cfg_gain = 4'd4;
    logic                    restart_request = 1'b0;
    logic                    bgi_valid = 1'b0;
    logic                    bgi_ready;
    logic                    bgi_frame_start = 1'b0;
    logic [3:0]              bgi_frame_tag = '0;
    logic [15:0]             bgi_data = '0;
    logic                    bgo_valid;
    logic                    bgo_ready = 1'b1;
    logic                    bgo_frame_start;
    logic [3:0]              bgo_frame_tag;
    logic [15:0]             bgo_data;
    logic                    dsp_valid;
    logic                    dsp_frame_start;
    logic                    dsp_line_end;
    logic [15:0]             dsp_data;
    logic                    cand_write;
    logic [7:0]              cand_band;
    logic [47:0]             cand_entry;
    logic                    bg_late;
    logic                    bg_overflow;
    logic                    display_frame_start;

    gwe_back #(
        .ORIENTATIONS (N)
    ) dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .stage_start         (stage_start),
        .stage_row           (stage_row),
        .stage_frame         (stage_frame),
        .raw_valid           (raw_valid),
        .abort               (abort),
        .abort_frame         (abort_frame),
        .cmb_valid           (cmb_valid),
        .cmb_col             (cmb_col),
        .cmb_word            (cmb_word),
        .raw_data            (raw_data),
        .corr_lo             (corr_lo),
        .corr_hi             (corr_hi),
        .cfg_threshold       (cfg_threshold),
        .cfg_half_width      (cfg_half_width),
        .cfg_alpha           (cfg_alpha),
        .cfg_gain            (cfg_gain),
        .restart_request     (restart_request),
        .bgi_valid           (bgi_valid),
        .bgi_ready           (bgi_ready),
        .bgi_frame_start     (bgi_frame_start),
        .bgi_frame_tag       (bgi_frame_tag),
        .bgi_data            (bgi_data),
        .bgo_valid           (bgo_valid),
        .bgo_ready           (bgo_ready),
        .bgo_frame_start     (bgo_frame_start),
        .bgo_frame_tag       (bgo_frame_tag),
        .bgo_data            (bgo_data),
        .dsp_valid           (dsp_valid),
        .dsp_frame_start     (dsp_frame_start),
        .dsp_line_end        (dsp_line_end),
        .dsp_data            (dsp_data),
        .cand_write          (cand_write),
        .cand_band           (cand_band),
        .cand_entry          (cand_entry),
        .bg_late             (bg_late),
        .bg_overflow         (bg_overflow),
        .display_frame_start (display_frame_start)
    );

    always #4 clk = ~clk;

    // STIMULUS DATA
    int unsigned combined   [FRAMES][ROWS][WIDTH];
    int unsigned raw_pixel  [FRAMES][ROWS][WIDTH];
    int unsigned background [FRAMES][PIXELS];
    int          lo_of      [FRAMES][ROWS];
    int          hi_of      [FRAMES][ROWS];
    longint      slot_zero  [FRAMES];
    longint      abort_cycle [FRAMES];
    int          tag        [FRAMES];
    int          abort_event [longint];    // frame number of each abort pulse
    longint      stall_from [2];
    longint      stall_to   [2];
    longint      reset_cycle;
    longint      restart_cycle;

    function automatic longint display_slot(int frame, int index);
        return slot_zero[frame] + longint'(index + 5) * PERIOD;
    endfunction

    function automatic longint combine_slot(int frame, int index);
        return slot_zero[frame] + longint'(index + 4) * PERIOD;
    endfunction

    function automatic int magnitude_word();
        int pick;
        pick = $urandom_range(0, 9);
        if (pick < 6) begin
            return $urandom_range(0, 127);
        end else if (pick < 8) begin
            return (pick == 6) ? 64 : 80;
        end
        return $urandom_range(0, 2047);
    endfunction

    task automatic make_data();
        for (int frame = 0; frame < FRAMES; frame++) begin
            slot_zero[frame] = FIRST_SLOT + longint'(frame) * ((ROWS - 1) * PERIOD + WIDTH + GAP);
            for (int index = 0; index < ROWS; index++) begin
                int shape;
                for (int x = 0; x < WIDTH; x++) begin
                    combined[frame][index][x]  = ($urandom_range(0, 1) << 15) | ($urandom_range(0, N - 1) << 11) | magnitude_word();
                    raw_pixel[frame][index][x] = $urandom_range(1, 65535);
                end
                shape = $urandom_range(0, 19);
                if (shape < 2) begin
                    lo_of[frame][index] = 0;
                    hi_of[frame][index] = 1023;
                end else if (shape < 3) begin
                    lo_of[frame][index] = $urandom_range(600, 1023);
                    hi_of[frame][index] = $urandom_range(0, 500);
                end else begin
                    lo_of[frame][index] = $urandom_range(0, 900);
                    hi_of[frame][index] = lo_of[frame][index] + $urandom_range(0, 400);
                    if (hi_of[frame][index] > 1023) begin
                        hi_of[frame][index] = 1023;
                    end
                end
            end
            for (int pixel = 0; pixel < PIXELS; pixel++) begin
                background[frame][pixel] = $urandom_range(1, 65535);
            end
        end
        reset_cycle   = display_slot(RESET_FRAME, 6) + 500;
        restart_cycle = display_slot(8, 1) + 10;

        // The tag counts display frame starts since reset.
        for (int frame = 0; frame < FRAMES; frame++) begin
            tag[frame] = (frame == 0 || frame == RESET_FRAME + 1) ? 0 : (tag[frame - 1] + 1) % 16;
        end

        // aborts of the display frame
        for (int frame = 0; frame < FRAMES; frame++) begin
            abort_cycle[frame] = -1;
            if (ABORT_INDEX[frame] >= 0) begin
                abort_cycle[frame]              = display_slot(frame, ABORT_INDEX[frame]) + ABORT_DELAY[frame];
                abort_event[abort_cycle[frame]] = NUMBER[frame];
            end
        end

        // Aborts of frames that never reach the display. The last has frame 13's number plus 16
        // and must not stop frame 13.
        abort_event[display_slot(8, 2) + 10] = 99;
        for (int skipped = 0; skipped < SKIPPED; skipped++) begin
            abort_event[display_slot(11, 10) + 200 + 3 * skipped] = NUMBER[11] + 1 + skipped;
        end
        abort_event[display_slot(13, 6) + 10] = NUMBER[13] + 16;

        // The first stall holds frame 16's first word behind frame 15's fillers. The second holds
        // the flags of frames 19 and 20 until frame 21's first word, which finds no free entry.
        stall_from[0] = display_slot(15, 10) + 500;
        stall_to[0]   = display_slot(16, 0) + 200;
        stall_from[1] = display_slot(18, 10) + 500;
        stall_to[1]   = display_slot(21, 1);
    endtask

    // MODEL
    typedef struct {
        longint cycle;
        int     data;
        bit     frame_start;
        bit     line_end;
    } display_t;

    typedef struct {
        longint earliest;
        int     data;
        bit     frame_start;
        int     tag;
        int     frame;
    } word_t;

    typedef struct {
        int          band;
        logic [47:0] entry;
    } candidate_t;

    display_t   expected_display [$];
    word_t      expected_words [$];
    candidate_t expected_candidates [$];
    int         expected_late;
    int         expected_overflow;

    function automatic int magnitude_at(int frame, int index, int x);
        if (x < 0 || x >= WIDTH || index < 0 || index >= ROWS) begin
            return 0;
        end
        return combined[frame][index][x] & 'h7ff;
    endfunction

    function automatic int neighbour(int frame, int index, int x, int dx, int dr);
        if (dr < 0 && ROW_NUMBER[index] == 0) begin
            return 0;
        end
        if (dr > 0 && ROW_NUMBER[index] == HEIGHT - 1) begin
            return 0;
        end
        return magnitude_at(frame, index + dr, x + dx);
    endfunction

    task automatic model_frame(int frame);
        int  take_limit;
        bit  best_valid;
        int  best_x;
        int  best_row;
        int  best_magnitude;
        int  best_word;
        bit  span_valid;
        int  span_min;
        int  span_max;
        bit  aborted;
        bit  reset;
        take_limit = 0;
        if (!RESTART[frame]) begin
            take_limit = (frame == 3) ? UNDERFLOW_3 : ((frame == 4) ? 0 : PIXELS);
        end
        if (frame == 3 || frame == 4) begin
            expected_late++;
        end
        if (FILL[frame] != 0) begin
            expected_overflow++;
        end
        aborted    = abort_cycle[frame] >= 0;
        reset      = frame == RESET_FRAME;
        best_valid = 0;
        span_valid = 0;
        for (int index = 0; index < ROWS; index++) begin
            int     row;
            longint slot;
            row  = ROW_NUMBER[index];
            slot = display_slot(frame, index);
            if ((aborted && slot > abort_cycle[frame]) || (reset && slot >= reset_cycle)) begin
                break;
            end
            for (int x = 0; x < WIDTH; x++) begin
                int word;
                int magnitude;
                int orientation;
                int sector;
                int across_a;
                int across_b;
                bit ridge;
                bit in_corridor;
                bit in_wide;
                int enhance;
                int pixel;
                int background_value;
                int filtered;
                int blended;
                int alpha;
                word        = combined[frame][index][x];
                magnitude   = word & 'h7ff;
                orientation = (word >> 11) & 'hf;
                sector      = ((8 * orientation + N) / (2 * N)) % 4;
                case (sector)
                    0: begin
                        across_a = neighbour(frame, index, x, -1, 0);
                        across_b = neighbour(frame, index, x, 1, 0);
                    end
                    1: begin
                        across_a = neighbour(frame, index, x, -1, -1);
                        across_b = neighbour(frame, index, x, 1, 1);
                    end
                    2: begin
                        across_a = neighbour(frame, index, x, 0, -1);
                        across_b = neighbour(frame, index, x, 0, 1);
                    end
                    default: begin
                        across_a = neighbour(frame, index, x, 1, -1);
                        across_b = neighbour(frame, index, x, -1, 1);
                    end
                endcase
                ridge       = magnitude >= THRESHOLD[frame] && magnitude > across_a && magnitude >= across_b;
                in_corridor = x >= lo_of[frame][index] && x <= hi_of[frame][index];
                in_wide     = x >= lo_of[frame][index] - HALF_WIDTH[frame] && x <= hi_of[frame][index] + HALF_WIDTH[frame];
                enhance     = (ridge && in_corridor) ? magnitude : 0;

                if (ridge && in_corridor && (!best_valid || magnitude > best_magnitude)) begin
                    best_valid     = 1;
                    best_x         = x;
                    best_row       = row;
                    best_magnitude = magnitude;
                    best_word      = word;
                end
                if (ridge && in_wide) begin
                    if (!span_valid || x < span_min) begin
                        span_min = x;
                    end
                    if (!span_valid || x > span_max) begin
                        span_max = x;
                    end
                    span_valid = 1;
                end

                pixel            = raw_pixel[frame][index][x];
                background_value = (index * WIDTH + x < take_limit) ? background[frame][index * WIDTH + x] : pixel;
                alpha            = ALPHA[frame] > 8 ? 8 : ALPHA[frame];
                filtered         = background_value + (((pixel - background_value) * alpha) >>> 3);
                blended          = filtered - ((enhance * GAIN[frame]) >> 2);
                if (blended < 0) begin
                    blended = 0;
                end

                if ((!aborted || slot + x + DSP_OFFSET <= abort_cycle[frame]) && (!reset || slot + x + DSP_OFFSET < reset_cycle)) begin
                    expected_display.push_back('{slot + x + DSP_OFFSET, blended, row == 0 && x == 0, x == WIDTH - 1});
                end
                if (FILL[frame] != 3 && (!aborted || slot + x + DSP_OFFSET - 1 <= abort_cycle[frame])) begin
                    expected_words.push_back('{slot + x + DSP_OFFSET, filtered, row == 0 && x == 0, (row == 0 && x == 0) ? tag[frame] : 0, frame});
                end
            end
            if (row % 4 == 3 && (!reset || slot + CAND_CYCLE < reset_cycle)) begin
                logic [47:0] entry;
                entry = '0;
                if (best_valid) begin
                    entry = {1'b1, 10'(best_x), 10'(best_row), 11'(best_magnitude), 4'(best_word >> 11), 1'(best_word >> 15), 11'(span_max - span_min)};
                end
                expected_candidates.push_back('{row >> 2, entry});
                best_valid = 0;
                span_valid = 0;
            end
        end
    endtask

    // SOURCE OF BACKGROUND WORDS
    typedef struct {
        bit     frame_start;
        int     tag;
        int     data;
        longint available;
    } source_t;

    source_t source [$];

    task automatic queue_frame(int frame, int tag, longint first_release, int split, longint split_release);
        for (int pixel = 0; pixel < PIXELS; pixel++) begin
            source.push_back('{pixel == 0, pixel == 0 ? tag : 0, int'(background[frame][pixel]),
                               pixel < split ? first_release : split_release});
        end
    endtask

    task automatic make_source();
        for (int word = 0; word < 9; word++) begin
            source.push_back('{word == 5, 3, 16'h0bad + word, 0});
        end
        queue_frame(1, tag[0], display_slot(0, 0) + 2000, PIXELS, 0);
        queue_frame(2, tag[1], display_slot(2, 0) + 20, PIXELS, 0);
        queue_frame(3, tag[2], 0, UNDERFLOW_3, display_slot(3, 3) + 600);
        queue_frame(4, tag[3], display_slot(4, 0) + 100, PIXELS, 0);
        for (int frame = 5; frame < RESET_FRAME + 1; frame++) begin
            queue_frame(frame, tag[frame - 1], 0, PIXELS, 0);
        end

        // Frame 11's output waits at the head from the end of frame 11. Restart frame 12 must
        // drop it, so that frame 13 blends against frame 12's output. Restart frame 14 drops
        // frame 13's output in the same way.
        queue_frame(11, tag[10], display_slot(10, 0) + 2000, PIXELS, 0);
        queue_frame(12, tag[11], display_slot(11, 0) + 2000, PIXELS, 0);
        queue_frame(13, tag[12], display_slot(12, 0) + 2000, PIXELS, 0);
        queue_frame(14, tag[13], display_slot(13, 0) + 2000, PIXELS, 0);
        queue_frame(15, tag[14], display_slot(14, 0) + 2000, PIXELS, 0);
        queue_frame(18, tag[17], display_slot(17, 0) + 2000, PIXELS, 0);
        queue_frame(23, tag[22], display_slot(22, 0) + 2000, PIXELS, 0);
    endtask

    // CYCLE LOOP
    longint cycle = 0;
    int     errors = 0;
    int     late_seen = 0;
    int     overflow_seen = 0;
    int     starts_seen = 0;
    int     words_seen = 0;
    int     pixels_seen = 0;
    int     candidates_seen = 0;
    int     stalls_in_line = 0;
    bit     source_sent = 1'b0;
    bit     overflowed [FRAMES];

    task automatic fail(string what);
        errors++;
        if (errors <= 20) begin
            $display("cycle %0d: %s", cycle, what);
        end
    endtask

    // Which frame and row a stage holds in this cycle, with the cycle inside its slot.
    task automatic locate(int stage, output int frame, output int index, output longint slot_cycle);
        frame      = -1;
        index      = -1;
        slot_cycle = -1;
        for (int candidate_frame = 0; candidate_frame < FRAMES; candidate_frame++) begin
            longint first;
            longint offset;
            first = slot_zero[candidate_frame] + longint'(stage) * PERIOD;
            if (cycle >= first && cycle < first + longint'(ROWS) * PERIOD) begin
                offset = cycle - first;
                if ((abort_cycle[candidate_frame] >= 0 && cycle > abort_cycle[candidate_frame]) || (candidate_frame == RESET_FRAME && cycle >= reset_cycle)) begin
                    continue;
                end
                frame      = candidate_frame;
                index      = int'(offset / PERIOD);
                slot_cycle = offset % PERIOD;
            end
        end
    endtask

    task automatic drive_stages();
        int     frame;
        int     index;
        longint slot_cycle;

        stage_start = '0;
        cmb_valid   = 1'b0;
        raw_valid   = 1'b0;
        cmb_word    = 16'($urandom);
        raw_data    = 16'($urandom);
        cmb_col     = 10'($urandom);

        locate(4, frame, index, slot_cycle);
        if (frame >= 0) begin
            if (slot_cycle == 0) begin
                stage_start[4] = 1'b1;
                stage_row[4]   = 10'(ROW_NUMBER[index]);
                stage_frame[4] = 16'(NUMBER[frame]);
            end
            if (slot_cycle >= CMB_OFFSET && slot_cycle < CMB_OFFSET + WIDTH) begin
                cmb_valid = 1'b1;
                cmb_col   = 10'(slot_cycle - CMB_OFFSET);
                cmb_word  = 16'(combined[frame][index][slot_cycle - CMB_OFFSET]);
            end
        end

        locate(5, frame, index, slot_cycle);
        corr_lo = 10'($urandom);
        corr_hi = 10'($urandom);
        if (frame >= 0) begin
            if (slot_cycle == 0) begin
                stage_start[5] = 1'b1;
                stage_row[5]   = 10'(ROW_NUMBER[index]);
                stage_frame[5] = 16'(NUMBER[frame]);
                stalls_in_line = 0;
            end
            if (slot_cycle >= RAW_OFFSET && slot_cycle < RAW_OFFSET + WIDTH) begin
                raw_valid = 1'b1;
                raw_data  = 16'(raw_pixel[frame][index][slot_cycle - RAW_OFFSET]);
            end
            if (slot_cycle >= CORR_READY) begin
                corr_lo = 10'(lo_of[frame][index]);
                corr_hi = 10'(hi_of[frame][index]);
            end
            if (slot_cycle == 1 && index == 0) begin
                cfg_threshold  = 11'(THRESHOLD[frame]);
                cfg_half_width = 10'(HALF_WIDTH[frame]);
                cfg_alpha      = 4'(ALPHA[frame]);
                cfg_gain       = 4'(GAIN[frame]);
            end
        end

        abort           = abort_event.exists(cycle);
        abort_frame     = abort ? 16'(abort_event[cycle]) : 16'($urandom);
        restart_request = cycle == restart_cycle;
    endtask

    task automatic drive_ready();
        int     frame;
        int     index;
        longint slot_cycle;
        locate(5, frame, index, slot_cycle);
        bgo_ready = 1'b1;
        for (int stall = 0; stall < 2; stall++) begin
            if (cycle >= stall_from[stall] && cycle < stall_to[stall]) begin
                bgo_ready = 1'b0;
            end
        end
        if (frame < 0 || slot_cycle < DSP_OFFSET || slot_cycle >= DSP_OFFSET + WIDTH) begin
            return;
        end
        case (READY_MODE[frame])
            1: begin
                if (stalls_in_line < SHORT_STALL && $urandom_range(0, 40) == 0) begin
                    bgo_ready = 1'b0;
                    stalls_in_line++;
                end
            end
            2: begin
                if (index == 1 && slot_cycle >= DSP_OFFSET + 200 && slot_cycle < DSP_OFFSET + 200 + SHORT_STALL) begin
                    bgo_ready = 1'b0;
                end
                if (index == 3 && slot_cycle >= DSP_OFFSET + 300 && slot_cycle < DSP_OFFSET + 300 + LONG_STALL) begin
                    bgo_ready = 1'b0;
                end
            end
            default: begin
            end
        endcase
    endtask

    task automatic drive_source();
        if (source_sent) begin
            void'(source.pop_front());
        end
        bgi_valid       = 1'b0;
        bgi_frame_start = 1'b0;
        bgi_frame_tag   = 4'($urandom);
        bgi_data        = 16'($urandom);
        if (source.size() != 0 && cycle >= source[0].available) begin
            bgi_valid       = 1'b1;
            bgi_frame_start = source[0].frame_start;
            bgi_frame_tag   = 4'(source[0].tag);
            bgi_data        = 16'(source[0].data);
        end
    endtask

    task automatic check_outputs();
        source_sent = bgi_valid && bgi_ready;

        if (!rst_n && (bgi_ready || bgo_valid || dsp_valid)) begin
            fail("a stream is active in reset");
        end

        if (display_frame_start !== (stage_start[5] && stage_row[5] == 10'd0)) begin
            fail("display_frame_start");
        end
        starts_seen += int'(display_frame_start);

        if (dsp_valid) begin
            pixels_seen++;
            if (expected_display.size() == 0) begin
                fail("unexpected display pixel");
            end else begin
                display_t want;
                want = expected_display.pop_front();
                if (want.cycle != cycle || want.data != int'(dsp_data) || want.frame_start != dsp_frame_start || want.line_end != dsp_line_end) begin
                    fail($sformatf("display: cycle %0d data %0d flags %0d%0d, expected cycle %0d data %0d flags %0d%0d",
                                   cycle, dsp_data, dsp_frame_start, dsp_line_end, want.cycle, want.data, want.frame_start, want.line_end));
                end
            end
        end else if (dsp_frame_start || dsp_line_end) begin
            fail("display flag without a pixel");
        end

        if (bgo_valid && bgo_ready) begin
            words_seen++;
            if (expected_words.size() == 0) begin
                fail("unexpected background word");
            end else begin
                word_t want;
                bit    flags_ok;
                want     = expected_words.pop_front();
                flags_ok = want.frame_start == bgo_frame_start && want.tag == int'(bgo_frame_tag);
                if (cycle < want.earliest) begin
                    fail("background word ahead of its display pixel");
                end
                // Real words are never zero, so the first zero word is the first filler.
                if (!overflowed[want.frame] && FILL[want.frame] != 0 && bgo_data == 16'd0 && flags_ok) begin
                    overflowed[want.frame] = 1'b1;
                    $display("cycle %0d: zero filler from here in frame %0d", cycle, want.frame);
                end
                if (FILL[want.frame] == 2 && want.frame_start && !overflowed[want.frame]) begin
                    fail($sformatf("frame %0d begins with a real word", want.frame));
                end
                if (!flags_ok || (overflowed[want.frame] ? bgo_data != 16'd0 : int'(bgo_data) != want.data)) begin
                    fail($sformatf("background word %0d flag %0d tag %0d, expected %0d flag %0d tag %0d",
                                   bgo_data, bgo_frame_start, bgo_frame_tag, want.data, want.frame_start, want.tag));
                end
            end
        end

        if (cand_write) begin
            candidates_seen++;
            if (expected_candidates.size() == 0) begin
                fail("unexpected candidate");
            end else begin
                candidate_t want;
                want = expected_candidates.pop_front();
                if (want.band != int'(cand_band) || want.entry != cand_entry) begin
                    fail($sformatf("candidate band %0d entry %h, expected band %0d entry %h", cand_band, cand_entry, want.band, want.entry));
                end
            end
        end

        late_seen     += int'(bg_late);
        overflow_seen += int'(bg_overflow);
    endtask

    // RUN
    initial begin
        longint last_cycle;
        make_data();
        make_source();
        for (int frame = 0; frame < FRAMES; frame++) begin
            model_frame(frame);
            overflowed[frame] = 1'b0;
        end
        $display("model: %0d display pixels, %0d background words, %0d candidates",
                 expected_display.size(), expected_words.size(), expected_candidates.size());
        last_cycle = display_slot(FRAMES - 1, ROWS) + 3 * PERIOD;

        while (cycle < last_cycle) begin
            @(negedge clk);
            if (cycle == 6 || cycle == reset_cycle + RESET_CYCLES) begin
                rst_n = 1'b1;
            end
            if (cycle == reset_cycle) begin
                rst_n = 1'b0;
                while (expected_words.size() != 0 && expected_words[0].frame == RESET_FRAME) begin
                    void'(expected_words.pop_front());
                end
            end
            drive_stages();
            drive_ready();
            drive_source();
            #1;
            check_outputs();
            cycle++;
        end

        if (expected_display.size() != 0) fail($sformatf("%0d display pixels missing", expected_display.size()));
        if (expected_words.size() != 0) fail($sformatf("%0d background words missing", expected_words.size()));
        if (expected_candidates.size() != 0) fail($sformatf("%0d candidates missing", expected_candidates.size()));
        if (late_seen != expected_late) fail($sformatf("bg_late %0d times, expected %0d", late_seen, expected_late));
        if (overflow_seen != expected_overflow) fail($sformatf("bg_overflow %0d times, expected %0d", overflow_seen, expected_overflow));
        for (int frame = 0; frame < FRAMES; frame++) begin
            if ((FILL[frame] == 1 || FILL[frame] == 2) && !overflowed[frame]) fail($sformatf("no zero filler in frame %0d", frame));
        end
        if (starts_seen != FRAMES) fail($sformatf("%0d display frame starts", starts_seen));

        $display("checked %0d display pixels, %0d background words, %0d candidates", pixels_seen, words_seen, candidates_seen);
        if (errors != 0) begin
            $fatal(1, "gwe_back_tb: %0d errors", errors);
        end
        $display("gwe_back_tb: PASS");
        $finish;
    end

endmodule
