// Unit testbench of the tracker against the fit, tip and corridor computed from the specification.
module gwe_tracker_tb;

    import gwe_model_pkg::*;

    localparam int SLOT         = 96;      // short slots: the tracker needs only CORR_READY and one band's work
    localparam int WRITE_CYCLE  = 40;      // cycle of a slot in which the band of the rows above is written
    localparam int DISPLAY_WAIT = 4034;    // last candidate to the next display frame start at G = 4,096
    localparam int GAP_LIMIT    = 4000;

    // DUT
    logic             clk = 1'b0;
    logic             rst_n = 1'b1;
    logic             scan_en = 1'b0;
    logic [5:0]       stage_start = '0;
    logic [5:0][9:0]  stage_row = '0;
    logic [5:0][15:0] stage_frame = '0;
    logic             abort = 1'b0;
    logic [15:0]      abort_frame = '0;
    logic             cand_write = 1'b0;
    logic [7:0]       cand_band = '0;
    logic [47:0]      cand_entry = '0;
    logic [4:0]       cfg_lambda = 5'd20;
    logic [3:0]       cfg_mu = 4'd8;
    logic [5:0]       cfg_close = 6'd8;
    logic [7:0]       cfg_min_bands = 8'd32;
    logic [2:0]       cfg_gap = 3'd3;
    logic [7:0]       cfg_rmax = 8'd64;
    logic [10:0]      cfg_spread_max = 11'd16;
    logic [9:0]       cfg_half_width = 10'd16;
    logic [9:0]       cfg_acq_top = 10'd512;
    logic [9:0]       cfg_acq_bottom = 10'd512;
    logic [9:0]       cfg_acq_half = 10'd1023;
    logic             read_request = 1'b0;
    logic [7:0]       read_index = '0;
    logic [9:0]       corr_lo;
    logic [9:0]       corr_hi;
    logic             tip_valid;
    logic [9:0]       tip_x;
    logic [9:0]       tip_y;
    logic [15:0]      tip_frame;
    logic             tip_done;
    logic [6:0][25:0] fit_coef;
    logic [15:0]      readout_frame;
    logic             readout_holds;
    logic             read_ack;
    logic [47:0]      read_data;

    gwe_tracker dut (.*);

    always #5 clk = ~clk;

    longint cycle = 0;
    int     errors = 0;
    int     checks = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // REFERENCE FROM THE SPECIFICATION
    typedef struct {
        int lambda;
        int mu;
        int close;
        int min_bands;
        int gap;
        int rmax;
        int spread_max;
        int half_width;
        int acq_top;
        int acq_bottom;
        int acq_half;
    } config_t;

    typedef struct {
        longint coef [7];
        bit     singular;
        bit     valid;
        int     tip_x;
        int     tip_y;
    } fit_t;

    function automatic longint wrap_to(logic signed [127:0] value, int bits);
        logic signed [127:0] shifted;
        shifted = value <<< (128 - bits);
        shifted = shifted >>> (128 - bits);
        return longint'(shifted);
    endfunction

    function automatic longint beta(int i, longint t);
        case (i)
            0:       return (256 - t) * (256 - t) * (256 - t);
            1:       return 3 * t * t * t - 1536 * t * t + 67108864;
            2:       return -3 * t * t * t + 768 * t * t + 196608 * t + 16777216;
            default: return t * t * t;
        endcase
    endfunction

    function automatic int curve(longint coef [7], int r);
        longint sum;
        longint column;
        sum = 0;
        for (int i = 0; i < 4; i++) begin
            sum += coef[(r >> 8) + i] * beta(i, longint'(r & 255));
        end
        column = sum >>> 32;
        if (column < -1024) return -1024;
        if (column > 2047) return 2047;
        return int'(column);
    endfunction

    function automatic fit_t reference_fit(bit [47:0] entries [256], config_t cfg);
        fit_t   fit;
        longint a [7][7];
        longint b [7];
        longint u [7][7];
        longint h [7];
        longint d;
        int     length;
        int     sh;
        bit     close [256];
        bit     near [256];
        bit     stopped;
        bit     stopped_near;
        int     nclose;
        longint residual;
        longint weight_sum;
        int     first;
        int     last;
        int     tip;
        int     direction;
        int     run;
        bit     spread_bad;
        bit     top;
        longint penalty [7][7];

        for (int p = 0; p < 7; p++) begin
            b[p] = 0;
            for (int q = 0; q < 7; q++) begin
                penalty[p][q] = 0;
            end
        end
        for (int p = 0; p < 7; p++) begin
            penalty[p][p] = (p == 0 || p == 6) ? 1 : (p == 1 || p == 5) ? 5 : 6;
            if (p < 6) penalty[p][p + 1] = (p == 0 || p == 5) ? -2 : -4;
            if (p < 5) penalty[p][p + 2] = 1;
        end
        for (int p = 0; p < 7; p++) begin
            for (int q = 0; q < 7; q++) begin
                a[p][q] = penalty[p][q] * (longint'(1) << cfg.lambda);
            end
        end

        // Accumulation in 40 bits
        for (int band = 0; band < 256; band++) begin
            longint x;
            longint r;
            longint w;
            longint basis [4];
            int     s;
            if (!entries[band][47]) continue;
            x = longint'(entries[band][46:37]);
            r = longint'(entries[band][36:27]);
            w = longint'(entries[band][26:16]);
            s = int'(r >> 8);
            for (int p = 0; p < 4; p++) begin
                basis[p] = beta(p, r & 255) >> 16;
            end
            for (int p = 0; p < 4; p++) begin
                for (int q = p; q < 4; q++) begin
                    a[s + p][s + q] = wrap_to(128'(a[s + p][s + q]) + 128'(w * basis[p] * basis[q]), 40);
                end
                b[s + p] = wrap_to(128'(b[s + p]) + 128'(w * basis[p] * x), 40);
            end
        end

        // Normalisation
        d = a[0][0];
        for (int p = 1; p < 7; p++) begin
            if (a[p][p] > d) d = a[p][p];
        end
        length = 0;
        for (int bit_index = 0; bit_index < 63; bit_index++) begin
            if (d >= (longint'(1) << bit_index)) length = bit_index + 1;
        end
        sh = (length > 24) ? length - 24 : 0;
        for (int p = 0; p < 7; p++) begin
            for (int q = p; q < 7 && q <= p + 3; q++) begin
                u[p][q] = wrap_to(128'(a[p][q] >>> sh), 34);
            end
            h[p] = wrap_to(128'(b[p] >>> sh), 48);
            u[p][p] = wrap_to(128'(u[p][p]) + 128'(longint'(1) << cfg.mu), 34);
        end

        // Elimination with truncating division
        fit.singular = 0;
        for (int k = 0; k < 7; k++) begin
            if (u[k][k] <= 0) fit.singular = 1;
            for (int i = k + 1; i <= k + 3 && i < 7; i++) begin
                logic signed [127:0] numerator;
                logic signed [127:0] quotient;
                longint f;
                numerator = 128'(u[k][i]) <<< 16;
                quotient  = (u[k][k] == 0) ? 128'sd0 : numerator / 128'(u[k][k]);
                f = wrap_to(quotient, 34);
                for (int j = i; j <= k + 3 && j < 7; j++) begin
                    u[i][j] = wrap_to(128'(u[i][j]) - ((128'(f) * 128'(u[k][j])) >>> 16), 34);
                end
                h[i] = wrap_to(128'(h[i]) - ((128'(f) * 128'(h[k])) >>> 16), 48);
            end
        end

        // Back substitution in 64 bits
        for (int k = 6; k >= 0; k--) begin
            longint numerator;
            logic signed [127:0] quotient;
            numerator = h[k] <<< 16;
            for (int j = k + 1; j <= k + 3 && j < 7; j++) begin
                numerator = numerator - u[k][j] * fit.coef[j];
            end
            quotient = (u[k][k] == 0) ? 128'sd0 : 128'(numerator) / 128'(u[k][k]);
            if (quotient < -128'sd33554432) quotient = -128'sd33554432;
            if (quotient > 128'sd33554431) quotient = 128'sd33554431;
            fit.coef[k] = longint'(quotient);
        end

        // Closeness, residual and the two walks
        nclose     = 0;
        residual   = 0;
        weight_sum = 0;
        first      = -1;
        last       = -1;
        for (int band = 0; band < 256; band++) begin
            int error;
            close[band] = 0;
            near[band]  = 0;
            if (!entries[band][47]) continue;
            error = int'(entries[band][46:37]) - curve(fit.coef, int'(entries[band][36:27]));
            if (error < 0) error = -error;
            close[band] = error <= cfg.close;
            near[band]  = error < 64;
            if (close[band]) begin
                nclose++;
                if (first < 0) first = band;
                last = band;
            end
            residual   += longint'(entries[band][26:16]) * longint'((error > 64) ? 64 : error);
            weight_sum += longint'(entries[band][26:16]);
        end
        fit.tip_x = 0;
        fit.tip_y = 0;
        spread_bad   = 0;
        stopped_near = 0;
        if (nclose > 0) begin
            top       = first <= 255 - last;
            direction = top ? 1 : -1;
            tip       = top ? first : last;
            run       = 0;
            stopped   = 0;
            for (int band = tip + direction; band >= 0 && band < 256; band += direction) begin
                if (close[band]) begin
                    tip = band;
                    run = 0;
                end else begin
                    run++;
                    if (run > cfg.gap) begin
                        stopped = 1;
                        break;
                    end
                end
            end
            stopped_near = stopped;
            for (int ahead = 1; ahead <= cfg.gap + 1; ahead++) begin
                if (stopped && !near[tip + ahead * direction]) stopped_near = 0;
            end
            for (int back = 0; back < 8; back++) begin
                int band;
                band = tip - back * direction;
                if (top ? band < first : band > last) break;
                if (close[band] && int'(entries[band][10:0]) > cfg.spread_max) spread_bad = 1;
            end
            fit.tip_x = int'(entries[tip][46:37]);
            fit.tip_y = int'(entries[tip][36:27]);
        end
        fit.valid = !fit.singular && nclose > 0 && nclose >= cfg.min_bands
                    && 16 * residual <= longint'(cfg.rmax) * weight_sum && !spread_bad && !stopped_near;
        return fit;
    endfunction

    // BENCH STATE
    config_t     cfg;
    bit          corridor_fit = 0;
    longint      corridor_coef [7];
    bit [47:0]   last_entries [256];
    bit          last_held = 0;
    int          expect_lo [1024];
    int          expect_hi [1024];
    int          gap_cycles;
    int          gap_worst = 0;
    gwe_model    model;
    gwe_config   model_cfg;

    function automatic bit [47:0] entry(int x, int r, int w, int spread);
        return {1'b1, 10'(x), 10'(r), 11'(w), 4'd3, 1'b0, 11'(spread)};
    endfunction

    task automatic apply_config();
        cfg_lambda     = 5'(cfg.lambda);
        cfg_mu         = 4'(cfg.mu);
        cfg_close      = 6'(cfg.close);
        cfg_min_bands  = 8'(cfg.min_bands);
        cfg_gap        = 3'(cfg.gap);
        cfg_rmax       = 8'(cfg.rmax);
        cfg_spread_max = 11'(cfg.spread_max);
        cfg_half_width = 10'(cfg.half_width);
        cfg_acq_top    = 10'(cfg.acq_top);
        cfg_acq_bottom = 10'(cfg.acq_bottom);
        cfg_acq_half   = 10'(cfg.acq_half);
    endtask

    function automatic void default_config();
        cfg.lambda     = 20;
        cfg.mu         = 8;
        cfg.close      = 8;
        cfg.min_bands  = 32;
        cfg.gap        = 3;
        cfg.rmax       = 64;
        cfg.spread_max = 16;
        cfg.half_width = 16;
        cfg.acq_top    = 512;
        cfg.acq_bottom = 512;
        cfg.acq_half   = 1023;
    endfunction

    function automatic void expected_corridor();
        for (int r = 0; r < 1024; r++) begin
            int centre;
            if (corridor_fit) begin
                centre = curve(corridor_coef, r);
                expect_lo[r] = (centre - cfg.half_width < 0) ? 0 : centre - cfg.half_width;
                expect_hi[r] = (centre + cfg.half_width > 1023) ? 1023 : centre + cfg.half_width;
                // Empty corridors as the ports carry them
                if (expect_lo[r] > 1023) begin
                    expect_lo[r] = 1023;
                    expect_hi[r] = 1022;
                end else if (expect_hi[r] < 0) begin
                    expect_lo[r] = 1;
                    expect_hi[r] = 0;
                end
            end else begin
                centre = cfg.acq_top + (((cfg.acq_bottom - cfg.acq_top) * r) >>> 10);
                expect_lo[r] = (centre - cfg.acq_half < 0) ? 0 : centre - cfg.acq_half;
                expect_hi[r] = (centre + cfg.acq_half > 1023) ? 1023 : centre + cfg.acq_half;
            end
        end
    endfunction

    task automatic check(bit condition, string what);
        checks++;
        if (!condition) begin
            errors++;
            if (errors <= 20) $display("ERROR: %s", what);
        end
    endtask

    task automatic next_cycle();
        @(negedge clk);
    endtask

    // One frame of stage 5: rows, band writes after each fourth row, band 255 in the tail, and the fit.
    task automatic run_frame(bit [47:0] entries [256], int frame, int abort_row, string name, int next_drop = -1);
        fit_t  fit;
        longint write_cycle;
        bit    done_seen;
        int    old_readout;
        bit    old_valid;
        int    old_x;
        int    old_y;
        longint old_fit [7];

        apply_config();
        expected_corridor();
        old_readout = int'(readout_frame);
        old_valid   = tip_valid;
        old_x       = int'(tip_x);
        old_y       = int'(tip_y);
        for (int c = 0; c < 7; c++) old_fit[c] = longint'(signed'(fit_coef[c]));

        for (int row = 0; row <= 1024; row++) begin
            for (int slot_cycle = 0; slot_cycle < SLOT; slot_cycle++) begin
                next_cycle();
                stage_start = '0;
                cand_write  = 1'b0;
                abort       = 1'b0;
                if (slot_cycle == 0 && row < 1024) begin
                    stage_start[5] = 1'b1;
                    stage_row[5]   = 10'(row);
                    stage_frame[5] = 16'(frame);
                end
                if (slot_cycle == 20 && row < 1024) begin
                    check(int'(corr_lo) == expect_lo[row] && int'(corr_hi) == expect_hi[row],
                          $sformatf("%s frame %0d row %0d corridor %0d..%0d, expected %0d..%0d", name, frame, row,
                                    corr_lo, corr_hi, expect_lo[row], expect_hi[row]));
                end
                if (slot_cycle == WRITE_CYCLE && row >= 4 && row % 4 == 0) begin
                    cand_write = 1'b1;
                    cand_band  = 8'(row / 4 - 1);
                    cand_entry = entries[row / 4 - 1];
                    write_cycle = cycle;
                end
                if (slot_cycle == 50 && row == abort_row) begin
                    abort       = 1'b1;
                    abort_frame = 16'(frame);
                end
            end
            if (row == abort_row) break;
        end
        next_cycle();
        stage_start = '0;
        cand_write  = 1'b0;
        abort       = 1'b0;

        if (abort_row >= 0) begin
            next_cycle();
            check(!tip_valid && int'(tip_frame) == frame, $sformatf("%s drop: tip_valid %0d frame %0d", name, tip_valid, tip_frame));
            for (int wait_cycle = 0; wait_cycle < 5000; wait_cycle++) begin
                next_cycle();
                check(!tip_done, $sformatf("%s tip_done after a drop", name));
            end
            check(int'(readout_frame) == old_readout, $sformatf("%s banks swapped after a drop", name));
            check(int'(tip_x) == old_x && int'(tip_y) == old_y, $sformatf("%s tip moved after a drop", name));
            return;
        end

        // Fit of the frame, with the next frame dropped at the input while it runs when asked
        fit = reference_fit(entries, cfg);
        done_seen = 0;
        for (int wait_cycle = 0; wait_cycle < DISPLAY_WAIT; wait_cycle++) begin
            if (tip_done) begin
                done_seen = 1;
                break;
            end
            next_cycle();
            abort = 1'b0;
            if (wait_cycle == next_drop) begin
                abort       = 1'b1;
                abort_frame = 16'(frame + 1);
            end
        end
        abort = 1'b0;
        gap_cycles = int'(cycle - write_cycle);
        if (gap_cycles > gap_worst) gap_worst = gap_cycles;
        check(done_seen, $sformatf("%s frame %0d: no tip_done within %0d cycles", name, frame, DISPLAY_WAIT));
        check(gap_cycles <= GAP_LIMIT, $sformatf("%s frame %0d: gap work took %0d cycles", name, frame, gap_cycles));
        if (next_drop >= 0) begin
            check(!tip_valid && int'(tip_frame) == frame + 1, $sformatf("%s frame %0d: drop of the next frame lost", name, frame));
        end else begin
            check(tip_valid == fit.valid, $sformatf("%s frame %0d: valid %0d, expected %0d (singular %0d)", name, frame,
                                                    tip_valid, fit.valid, fit.singular));
            check(int'(tip_frame) == frame, $sformatf("%s frame %0d: tip_frame %0d", name, frame, tip_frame));
        end
        check(int'(readout_frame) == frame && readout_holds,
              $sformatf("%s frame %0d: readout_frame %0d", name, frame, readout_frame));
        if (!fit.singular) begin
            for (int c = 0; c < 7; c++) begin
                check(longint'(signed'(dut.coef[c])) == fit.coef[c],
                      $sformatf("%s frame %0d: C[%0d] %0d, expected %0d", name, frame, c, signed'(dut.coef[c]), fit.coef[c]));
            end
        end
        if (fit.valid) begin
            check(int'(tip_x) == fit.tip_x && int'(tip_y) == fit.tip_y,
                  $sformatf("%s frame %0d: tip (%0d, %0d), expected (%0d, %0d)", name, frame, tip_x, tip_y, fit.tip_x, fit.tip_y));
            for (int c = 0; c < 7; c++) begin
                check(longint'(signed'(fit_coef[c])) == fit.coef[c], $sformatf("%s frame %0d: FIT_COEF%0d", name, frame, c));
            end
        end else begin
            check(int'(tip_x) == old_x && int'(tip_y) == old_y, $sformatf("%s frame %0d: tip moved on an invalid fit", name, frame));
            for (int c = 0; c < 7; c++) begin
                check(longint'(signed'(fit_coef[c])) == old_fit[c], $sformatf("%s frame %0d: FIT_COEF%0d moved", name, frame, c));
            end
        end

        // The project's model on the same candidates
        model_cfg.lambda     = cfg.lambda;
        model_cfg.mu         = cfg.mu;
        model_cfg.close      = cfg.close;
        model_cfg.min_bands  = cfg.min_bands;
        model_cfg.gap        = cfg.gap;
        model_cfg.rmax       = cfg.rmax;
        model_cfg.spread_max = cfg.spread_max;
        for (int band = 0; band < 256; band++) model.candidate[band] = entries[band];
        model.fit_candidates(model_cfg);
        check(model.fit_valid == fit.valid, $sformatf("%s frame %0d: model valid %0d", name, frame, model.fit_valid));
        if (!model.singular) begin
            for (int c = 0; c < 7; c++) begin
                check(model.coef[c] == longint'(signed'(dut.coef[c])), $sformatf("%s frame %0d: model C[%0d] %0d", name, frame, c, model.coef[c]));
            end
        end
        if (model.fit_valid) begin
            check(model.tip_x == int'(tip_x) && model.tip_y == int'(tip_y), $sformatf("%s frame %0d: model tip (%0d, %0d)", name, frame, model.tip_x, model.tip_y));
        end

        $display("%s frame %0d: valid %0d singular %0d tip (%0d, %0d) gap %0d cycles", name, frame, tip_valid, fit.singular,
                 tip_x, tip_y, gap_cycles);

        corridor_fit = fit.valid;
        if (fit.valid) begin
            for (int c = 0; c < 7; c++) corridor_coef[c] = fit.coef[c];
        end
        last_entries = entries;
        last_held    = 1;

        // The next display frame starts DISPLAY_WAIT cycles after the last candidate.
        while (cycle - write_cycle < DISPLAY_WAIT - 1) next_cycle();
    endtask

    // CANDIDATE STREAMS
    bit [47:0] entries [256];

    function automatic void clear_entries();
        for (int band = 0; band < 256; band++) entries[band] = '0;
    endfunction

    // A smooth wire: x = x0 + slope r / 1024 + bend (r - 512)^2 / 2^16, one candidate in every band of the range.
    function automatic void add_wire(int first_band, int last_band, int x0, int slope, int bend, int weight, int spread);
        for (int band = first_band; band <= last_band; band++) begin
            int r;
            int x;
            r = 4 * band + (band % 4);
            x = x0 + (slope * r) / 1024 + (bend * (r - 512) * (r - 512)) / 65536;
            if (x < 0) x = 0;
            if (x > 1023) x = 1023;
            entries[band] = entry(x, r, weight + (band * 37) % 200, spread + band % 3);
        end
    endfunction

    // J-tip as the candidate selection leaves it: a shaft down column 330 to row 746, a U 35 columns
    // wide and a hook back up to row 671. Both limbs reach the largest weight, so the left one takes
    // each band they share, and a hook on the right leaves only the wide spread of those bands.
    function automatic void add_j_tip(bit hook_left, bit from_bottom);
        int turn_x [5] = '{298, 298, 303, 306, 316};
        int turn_w [5] = '{2047, 2047, 2047, 214, 203};
        for (int band = 0; band < 193; band++) begin
            int x;
            int w;
            int r;
            w = 2047;
            if (band < 169) begin
                x = 330;
            end else if (band < 188) begin
                x = hook_left ? 296 : 330;
            end else begin
                x = hook_left ? turn_x[band - 188] : 660 - turn_x[band - 188];
                w = turn_w[band - 188];
            end
            r = 4 * band + ((band >= 190) ? 2 * (band - 189) : 0);
            if (from_bottom) begin
                entries[255 - band] = entry(x, 1023 - r, w, (band >= 166) ? 34 : 0);
            end else begin
                entries[band] = entry(x, r, w, (band >= 166) ? 34 : 0);
            end
        end
    endfunction

    // Candidates of weight 1 in the given bands, offset from the wire of add_wire(x0, slope) by the
    // given columns, where the walk on that wire stops.
    function automatic void add_offset(int first_band, int last_band, int x0, int slope, int offset);
        for (int band = first_band; band <= last_band; band++) begin
            int r;
            r = 4 * band + (band % 4);
            entries[band] = entry(x0 + (slope * r) / 1024 + offset, r, 1, 0);
        end
    endfunction

    // Moves a band's candidate along its row until the reference fit puts it exactly the given
    // distance from the curve; returns 0 when no column within 8 of the start does.
    function automatic bit place_at_error(int band, int distance);
        bit [47:0] start;
        start = entries[band];
        for (int shift = 0; shift <= 16; shift++) begin
            fit_t   fit;
            int     x;
            int     error;
            x = int'(start[46:37]) + ((shift % 2) ? -(shift + 1) / 2 : shift / 2);
            entries[band][46:37] = 10'(x);
            fit = reference_fit(entries, cfg);
            error = x - curve(fit.coef, int'(start[36:27]));
            if (error == distance || error == -distance) return 1;
        end
        entries[band] = start;
        return 0;
    endfunction

    task automatic read_back(int count);
        for (int n = 0; n < count; n++) begin
            int band;
            band = (n * 53 + 7) % 256;
            next_cycle();
            read_request = 1'b1;
            read_index   = 8'(band);
            next_cycle();
            read_request = 1'b0;
            next_cycle();
            check(read_ack && read_data == last_entries[band], $sformatf("readout of band %0d: ack %0d data %h, expected %h",
                                                                           band, read_ack, read_data, last_entries[band]));
        end
    endtask

    // READ ON THE SWAP EDGE
    bit [47:0] swap_expect;
    int        swap_stage = 0;

    always @(negedge clk) begin
        case (swap_stage)
            1: begin
                if (dut.fit_done) begin
                    read_request = 1'b1;
                    read_index   = 8'd77;
                    swap_stage   = 2;
                end
            end
            2: begin
                read_request = 1'b0;
                swap_stage   = 3;
            end
            3: begin
                check(read_ack && read_data == swap_expect, $sformatf("read on the swap edge: %h, expected %h", read_data, swap_expect));
                swap_stage = 0;
            end
            default: begin
            end
        endcase
    end

    // RUNS
    initial begin
        model     = new();
        model_cfg = new();
        default_config();
        apply_config();
        #1 rst_n = 1'b0;
        repeat (4) next_cycle();
        rst_n = 1'b1;
        repeat (4) next_cycle();

        // Wire over 800 rows, tip at row 900, entering from the top; the second frame uses the fitted corridor.
        clear_entries();
        add_wire(25, 225, 300, 200, 40, 300, 0);
        run_frame(entries, 0, -1, "wire");
        check(tip_valid && tip_y >= 896, "wire: tip near row 900");
        read_back(8);
        run_frame(entries, 1, -1, "wire");

        // Wire from the bottom with its tip at row 300
        clear_entries();
        add_wire(75, 255, 700, -300, -30, 400, 1);
        run_frame(entries, 2, -1, "bottom");
        check(tip_valid && tip_y >= 300 && tip_y < 304, "bottom: tip at row 300");

        // Isolated candidate beyond the tip, on the wire's line
        clear_entries();
        add_wire(0, 150, 400, 100, 0, 500, 0);
        entries[200] = entry(400 + (100 * 801) / 1024, 801, 900, 0);
        run_frame(entries, 3, -1, "noise");
        check(tip_y < 604, "noise: tip stays at the wire's end");

        // Near-horizontal wire: a few bands, columns far apart
        clear_entries();
        for (int band = 148; band <= 152; band++) begin
            entries[band] = entry(100 + (band - 148) * 150, 4 * band + 1, 800, 300);
        end
        run_frame(entries, 4, -1, "horizontal");
        check(!tip_valid, "horizontal: invalid");

        // J-hook: a wire down to row 700 whose last bands spread wide
        clear_entries();
        add_wire(0, 175, 500, 50, 0, 400, 2);
        for (int band = 170; band <= 175; band++) begin
            entries[band][10:0] = 11'd40 + 11'(band);
        end
        run_frame(entries, 5, -1, "hook");
        check(!tip_valid, "hook: invalid for spread");

        // Two wires of equal strength in the acquisition corridor
        clear_entries();
        for (int band = 20; band < 230; band++) begin
            entries[band] = entry((band % 2) ? 300 : 700, 4 * band + 2, 500, 1);
        end
        run_frame(entries, 6, -1, "two wires");
        check(!tip_valid, "two wires: invalid");

        // Abort in mid-frame: tip stale, corridor kept, no swap
        clear_entries();
        add_wire(0, 255, 200, 500, 20, 300, 0);
        run_frame(entries, 7, 600, "abort");

        // Walk limits: a run of exactly TIP.gap empty bands is crossed, one more ends the walk, and the
        // spread window reaches exactly seven bands back from the tip
        clear_entries();
        add_wire(20, 150, 400, 100, 0, 500, 0);
        for (int band = 60; band < 63; band++) entries[band] = '0;
        for (int band = 120; band < 124; band++) entries[band] = '0;
        entries[112][10:0] = 11'd100;
        run_frame(entries, 8, -1, "top walk");
        check(!tip_valid && tip_frame == 16'd8, "top walk: spread seven bands back");
        entries[112][10:0] = 11'd0;
        entries[111][10:0] = 11'd100;
        run_frame(entries, 9, -1, "top walk");
        check(tip_valid && tip_y >= 476 && tip_y < 480, "top walk: ends before four empty bands");
        clear_entries();
        add_wire(90, 255, 600, -100, 0, 500, 0);
        for (int band = 150; band < 153; band++) entries[band] = '0;
        entries[97][10:0] = 11'd100;
        run_frame(entries, 10, -1, "bottom walk");
        check(!tip_valid, "bottom walk: spread seven bands back");
        entries[97][10:0] = 11'd0;
        entries[98][10:0] = 11'd100;
        entries[112][10:0] = 11'd100;
        for (int band = 100; band < 104; band++) entries[band] = '0;
        run_frame(entries, 11, -1, "bottom walk");
        check(tip_valid && tip_y >= 416 && tip_y < 420, "bottom walk: ends before four empty bands");

        clear_entries();
        add_wire(0, 255, 200, 500, 20, 300, 0);
        // Every band filled, gap work counted
        run_frame(entries, 12, -1, "full");
        check(gap_cycles <= GAP_LIMIT, "full: within the gap");
        $display("gap work with every band filled: %0d cycles", gap_cycles);

        // Narrow acquisition corridor, other fit settings, random candidates
        cfg.acq_top    = 100;
        cfg.acq_bottom = 900;
        cfg.acq_half   = 40;
        cfg.lambda     = 4;
        cfg.mu         = 0;
        cfg.close      = 63;
        cfg.min_bands  = 0;
        cfg.gap        = 7;
        cfg.rmax       = 255;
        cfg.spread_max = 2047;
        cfg.half_width = 100;
        for (int frame = 13; frame < 16; frame++) begin
            for (int band = 0; band < 256; band++) begin
                entries[band] = ($urandom % 5 == 0) ? 48'd0 : entry($urandom % 1024, 4 * band + $urandom % 4, $urandom % 2048, $urandom % 2048);
            end
            run_frame(entries, frame, -1, "random");
        end
        // Extremes of the arithmetic: largest penalty, no candidates, full weight at the frame's edges
        cfg.lambda = 31;
        cfg.mu     = 15;
        clear_entries();
        run_frame(entries, 16, -1, "empty");
        cfg.lambda = 0;
        cfg.mu     = 0;
        for (int band = 0; band < 256; band++) begin
            entries[band] = entry((band % 3 == 0) ? 0 : 1023, 4 * band + 3, 2047, 0);
        end
        run_frame(entries, 17, -1, "edges");
        cfg.lambda = 31;
        add_wire(100, 110, 512, 0, 0, 2047, 0);
        run_frame(entries, 18, -1, "stiff");
        default_config();
        clear_entries();
        add_wire(0, 255, 100, 800, 60, 2047, 0);
        for (int band = 0; band < 256; band++) begin
            if (entries[band][46:37] == 10'd1023) entries[band] = '0;
        end
        run_frame(entries, 19, -1, "steep");
        check(tip_valid && tip_x >= 1010, "steep: tip at the right edge");

        // The next frame dropped at the input while this one's fit runs: the drop is kept
        run_frame(entries, 20, -1, "steep", 1000);

        // A readout taken on the edge of the swap returns the bank that was read out before it.
        clear_entries();
        add_wire(30, 200, 600, -100, 10, 250, 0);
        swap_expect = last_entries[77];
        swap_stage  = 1;
        run_frame(entries, 21, -1, "swap");
        check(swap_stage == 0, "read on the swap edge was not made");

        // J-tip: a hook on the left ends the walk on near bands above it, one on the right widens the spread
        clear_entries();
        add_j_tip(1, 0);
        run_frame(entries, 22, -1, "j-tip left");
        check(!tip_valid, "j-tip left: invalid");
        clear_entries();
        add_j_tip(0, 0);
        run_frame(entries, 23, -1, "j-tip right");
        check(!tip_valid, "j-tip right: invalid");
        clear_entries();
        add_j_tip(1, 1);
        run_frame(entries, 24, -1, "j-tip left from the bottom");
        check(!tip_valid, "j-tip left from the bottom: invalid");

        // Near bands where the walk stops: all TIP.gap + 1 near, one empty, one at 64 and at 63 columns
        clear_entries();
        add_wire(20, 150, 400, 100, 0, 500, 0);
        add_offset(151, 154, 400, 100, 40);
        run_frame(entries, 25, -1, "near top");
        check(!tip_valid, "near top: four near bands");
        entries[154] = '0;
        run_frame(entries, 26, -1, "near top");
        check(tip_valid && tip_y >= 600 && tip_y < 604, "near top: three near bands and an empty one");
        add_offset(154, 154, 400, 100, 64);
        check(place_at_error(154, 64), "near top: no column 64 from the curve");
        run_frame(entries, 27, -1, "near top");
        check(tip_valid && tip_y >= 600 && tip_y < 604, "near top: fourth band 64 columns off");
        check(place_at_error(154, 63), "near top: no column 63 from the curve");
        run_frame(entries, 28, -1, "near top");
        check(!tip_valid, "near top: fourth band 63 columns off");
        clear_entries();
        add_wire(100, 240, 600, -100, 0, 500, 0);
        add_offset(96, 99, 600, -100, -30);
        run_frame(entries, 29, -1, "near bottom");
        check(!tip_valid, "near bottom: four near bands");
        entries[96] = '0;
        run_frame(entries, 30, -1, "near bottom");
        check(tip_valid && tip_y >= 400 && tip_y < 404, "near bottom: three near bands and an empty one");
        add_offset(96, 96, 600, -100, -30);
        entries[97] = '0;
        run_frame(entries, 31, -1, "near bottom");
        check(tip_valid && tip_y >= 400 && tip_y < 404, "near bottom: an empty band inside the run");

        // Largest and smallest TIP.gap, and a walk that reaches the frame's edge on near bands
        cfg.gap = 7;
        clear_entries();
        add_wire(20, 150, 400, 100, 0, 500, 0);
        add_offset(151, 158, 400, 100, 20);
        run_frame(entries, 32, -1, "near gap 7");
        check(!tip_valid, "near gap 7: eight near bands");
        entries[158] = '0;
        run_frame(entries, 33, -1, "near gap 7");
        check(tip_valid, "near gap 7: seven near bands and an empty one");
        cfg.gap = 0;
        entries[152] = '0;
        run_frame(entries, 34, -1, "near gap 0");
        check(!tip_valid, "near gap 0: one near band");
        cfg.gap = 3;
        clear_entries();
        add_wire(0, 252, 400, 100, 0, 500, 0);
        add_offset(253, 255, 400, 100, 30);
        run_frame(entries, 35, -1, "near edge");
        check(tip_valid && tip_y >= 1008 && tip_y < 1012, "near edge: three near bands up to band 255");
        default_config();

        // Reset in mid-frame: acquisition corridor and cleared results after it
        for (int row = 0; row < 30; row++) begin
            for (int slot_cycle = 0; slot_cycle < SLOT; slot_cycle++) begin
                next_cycle();
                stage_start    = '0;
                cand_write     = 1'b0;
                stage_start[5] = slot_cycle == 0;
                stage_row[5]   = 10'(row);
                stage_frame[5] = 16'd15;
                if (slot_cycle == WRITE_CYCLE && row >= 4 && row % 4 == 0) begin
                    cand_write = 1'b1;
                    cand_band  = 8'(row / 4 - 1);
                    cand_entry = entries[row / 4 - 1];
                end
            end
        end
        repeat (60) next_cycle();
        rst_n = 1'b0;
        repeat (4) next_cycle();
        rst_n = 1'b1;
        next_cycle();
        check(!tip_valid && tip_frame == 16'd0 && !readout_holds, "reset clears the results");
        corridor_fit = 0;
        last_held    = 0;
        run_frame(entries, 0, -1, "after reset");

        $display("tracker: %0d checks, %0d errors, worst gap work %0d cycles", checks, errors, gap_worst);
        if (errors != 0) begin
            $error("tracker testbench failed");
        end
        $finish;
    end

endmodule
