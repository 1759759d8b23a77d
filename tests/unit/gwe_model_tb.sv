// Checks pass fields of every width into one 64-bit compare.
/* verilator lint_off WIDTHEXPAND */
module gwe_model_tb;

    import gwe_model_pkg::*;

    int errors;
    int checks;

    function automatic void check(string what, longint got, longint expected);
        checks++;
        if (got != expected) begin
            errors++;
            $error("%s: %0d, expected %0d", what, got, expected);
        end
    endfunction

    // STIMULUS

    function automatic void wire_frame(gwe_model model);
        for (int r = 0; r < 1024; r++) begin
            for (int x = 0; x < 1024; x++) begin
                int texture, centre, distance, dark;
                texture  = 12000 + r + 2 * x + ((r * r * 7 + x * x * 13 + r * x) % 61) * 6;
                centre   = 300 + (r * r) / 2048;
                distance = (x > centre) ? x - centre : centre - x;
                dark     = (distance == 0) ? 2400 : (distance == 1) ? 1600 : (distance == 2) ? 600 : 0;
                if (r > 700)
                    dark = 0;
                model.pixel[r][x] = 16'(texture - dark);
            end
        end
    endfunction

    function automatic void synthetic_candidates(gwe_model model);
        for (int b = 0; b < 256; b++) begin
            int r, x, w, spread;
            model.candidate[b] = '0;
            if (b >= 200 || b % 3 == 2)
                continue;
            r      = 4 * b + b % 4;
            x      = 300 + (r * 3) / 8 + (b * 7) % 5 - 2;
            w      = 100 + (b * 13) % 300;
            spread = (b % 5) * 3;
            model.candidate[b] = {1'b1, 10'(x), 10'(r), 11'(w), 4'(b % 8), 1'(b % 2), 11'(spread)};
        end
    endfunction

    function automatic void straight_candidates(gwe_model model, int first, int last, int wide_band,
                                               int hole_first, int hole_last);
        for (int b = 0; b < 256; b++) begin
            model.candidate[b] = '0;
            if (b >= first && b <= last && !(b >= hole_first && b <= hole_last))
                model.candidate[b] = {1'b1, 10'd500, 10'(4 * b), 11'd500, 4'd0, 1'b0, 11'((b == wide_band) ? 40 : 2)};
        end
    endfunction

    function automatic void check_tip(gwe_model model, gwe_config cfg, int first, int last, int wide_band,
                                      int hole_first, int hole_last, bit valid, int tip_band);
        string name;
        name = $sformatf("straight %0d to %0d, wide %0d, hole %0d to %0d", first, last, wide_band,
                         hole_first, hole_last);
        straight_candidates(model, first, last, wide_band, hole_first, hole_last);
        model.fit_candidates(cfg);
        check({name, " valid"}, model.fit_valid, valid);
        check({name, " tip band"}, model.tip_band, tip_band);
        check({name, " tip y"}, model.tip_y, 4 * tip_band);
    endfunction

    longint lcg_state;

    function automatic int lcg_next(int n);
        lcg_state = (lcg_state * 1103515245 + 12345) & 'h7fffffff;
        return int'((lcg_state >> 8) % n);
    endfunction

    function automatic void stress_case(gwe_model model, gwe_config cfg, int index);
        int lambda_choice [7] = '{0, 0, 1, 5, 12, 20, 31};
        int mu_choice [5]     = '{0, 0, 3, 8, 15};
        int length_choice [6] = '{1, 2, 4, 16, 64, 255};
        int weight_choice [3] = '{1, 5, 2047};
        int lo, hi, weight_max;
        lcg_state  = index * 7919 + 1;
        cfg.lambda = lambda_choice[lcg_next(7)];
        cfg.mu     = mu_choice[lcg_next(5)];
        lo         = lcg_next(256);
        hi         = lo + length_choice[lcg_next(6)];
        if (hi > 255)
            hi = 255;
        weight_max = weight_choice[lcg_next(3)];
        for (int b = 0; b < 256; b++)
            model.candidate[b] = '0;
        for (int b = lo; b <= hi; b++) begin
            if (lcg_next(10) < 7) begin
                int r, x, w, orientation, scale, spread;
                r           = 4 * b + lcg_next(4);
                x           = lcg_next(1024);
                w           = 1 + lcg_next(weight_max);
                orientation = lcg_next(8);
                scale       = lcg_next(2);
                spread      = lcg_next(24);
                model.candidate[b] = {1'b1, 10'(x), 10'(r), 11'(w), 4'(orientation), 1'(scale), 11'(spread)};
            end
        end
        cfg.close      = lcg_next(64);
        cfg.min_bands  = lcg_next(8);
        cfg.gap        = lcg_next(8);
        cfg.rmax       = lcg_next(256);
        cfg.spread_max = lcg_next(24);
    endfunction

    // J-TIP SCENE

    function automatic real absolute(real value);
        return (value < 0.0) ? -value : value;
    endfunction

    function automatic real segment_distance(real x, real r, real x0, real r0, real x1, real r1);
        real t;
        t = ((x - x0) * (x1 - x0) + (r - r0) * (r1 - r0)) / ((x1 - x0) * (x1 - x0) + (r1 - r0) * (r1 - r0));
        if (t < 0.0) t = 0.0;
        if (t > 1.0) t = 1.0;
        return $sqrt((x - x0 - t * (x1 - x0)) ** 2 + (r - r0 - t * (r1 - r0)) ** 2);
    endfunction

    // Background 30,000 with noise of +-40 and Gaussian dips of sigma 1.5: a shaft of depth 9,000 down
    // the given column to the turn row, a U below it and a hook of depth 6,000 back up the other limb.
    // The U's depth goes from the shaft's to the hook's. From the bottom, the rows are mirrored.
    function automatic void j_tip_frame(gwe_model model, int shaft, int turn, int width, int hook_rows,
                                        bit hook_left, bit from_bottom, int seed, output int tip_x, output int tip_y);
        int  hook;
        real centre;
        int  noise;
        hook   = hook_left ? shaft - width : shaft + width;
        centre = (shaft + hook) / 2.0;
        noise  = seed * 7919 + 13;
        tip_x  = hook;
        tip_y  = from_bottom ? 1023 - (turn - hook_rows) : turn - hook_rows;
        for (int r = 0; r < 1024; r++) begin
            for (int x = 0; x < 1024; x++) begin
                real dark;
                real distance;
                dark = 0.0;
                if (x > shaft - 9 && x < shaft + 9 && r <= turn + 8) begin
                    distance = segment_distance(x, r, shaft, -8, shaft, turn);
                    dark     = 9000.0 * $exp(-distance * distance / 4.5);
                end
                if (x > hook - 9 && x < hook + 9 && r >= turn - hook_rows - 8 && r <= turn + 8) begin
                    distance = segment_distance(x, r, hook, turn - hook_rows, hook, turn);
                    if (6000.0 * $exp(-distance * distance / 4.5) > dark)
                        dark = 6000.0 * $exp(-distance * distance / 4.5);
                end
                if (r >= turn && r < turn + width / 2 + 9 && absolute(x - centre) < width / 2.0 + 9) begin
                    real share;
                    distance = absolute($sqrt((x - centre) ** 2 + real'(r - turn) ** 2) - width / 2.0);
                    share    = (x - shaft) / real'(hook - shaft);
                    share    = (share < 0.0) ? 0.0 : (share > 1.0) ? 1.0 : share;
                    if ((9000.0 - 3000.0 * share) * $exp(-distance * distance / 4.5) > dark)
                        dark = (9000.0 - 3000.0 * share) * $exp(-distance * distance / 4.5);
                end
                noise = noise * 1103515245 + 12345;
                model.pixel[from_bottom ? 1023 - r : r][x] = 16'(30000 - int'(dark) + int'((noise >>> 8) & 'hffff) % 81 - 40);
            end
        end
    endfunction

    // A J-tip fit passes when it is invalid or puts the tip within three pixels of the real one.
    function automatic void check_j_tip(gwe_model model, string name, int shaft, int turn, int width, int hook_rows,
                                        bit hook_left, bit from_bottom, int seed);
        gwe_config cfg;
        int tip_x, tip_y;
        string side;
        cfg  = new;
        side = hook_left ? "left" : "right";
        if (from_bottom)
            side = {side, " from the bottom"};
        model.reset();
        j_tip_frame(model, shaft, turn, width, hook_rows, hook_left, from_bottom, seed, tip_x, tip_y);
        model.run_frame(cfg);
        $display("%s: shaft %0d turn %0d U %0d hook %0d %s: tip_valid %0d, walk tip (%0d, %0d), real tip (%0d, %0d)",
                 name, shaft, turn, width, hook_rows, side, model.tip_valid_out, model.tip_x, model.tip_y, tip_x, tip_y);
        check({name, " invalid or at the tip"}, !model.tip_valid_out
              || (absolute(model.tip_x_out - tip_x) <= 3.0 && absolute(model.tip_y_out - tip_y) <= 3.0), 1);
    endfunction

    // SUMS

    function automatic longint weighted(gwe_model model, int which);
        longint sum;
        sum = 0;
        for (int r = 0; r < 1024; r++) begin
            for (int x = 0; x < 1024; x++) begin
                longint word;
                case (which)
                    0:       word = model.aligned[r][x];
                    1:       word = model.combined[r][x];
                    2:       word = model.display[r][x];
                    default: word = model.background_out[r][x];
                endcase
                sum += word * (((r * 1031 + x * 17) & 4095) + 1);
            end
        end
        return sum;
    endfunction

    function automatic longint candidate_sum(gwe_model model);
        longint sum;
        sum = 0;
        for (int b = 0; b < 256; b++)
            sum += longint'(model.candidate[b][31:0]) * (b + 1) + longint'(model.candidate[b][47:32]) * (b + 7);
        return sum;
    endfunction

    function automatic void check_sums(gwe_model model, string name, longint expected [5]);
        check({name, " aligned sum"}, weighted(model, 0), expected[0]);
        check({name, " combined sum"}, weighted(model, 1), expected[1]);
        check({name, " display sum"}, weighted(model, 2), expected[2]);
        check({name, " background sum"}, weighted(model, 3), expected[3]);
        check({name, " candidate sum"}, candidate_sum(model), expected[4]);
    endfunction

    function automatic void check_pixel(gwe_model model, string name, int r, int x,
                                        int aligned, int combined, int display, int background);
        string where;
        where = $sformatf("%s (%0d, %0d)", name, r, x);
        check({where, " aligned"}, model.aligned[r][x], aligned);
        check({where, " combined"}, model.combined[r][x], combined);
        check({where, " display"}, model.display[r][x], display);
        check({where, " background"}, model.background_out[r][x], background);
    endfunction

    function automatic void check_corridor(gwe_model model, string name, int r, int lo, int hi);
        check($sformatf("%s corridor lo %0d", name, r), model.corridor_lo[r], lo);
        check($sformatf("%s corridor hi %0d", name, r), model.corridor_hi[r], hi);
    endfunction

    function automatic void check_fit(gwe_model model, string name, bit valid, int nclose, longint residual,
                                      longint weight_sum, int tip_band, int tip_x, int tip_y, longint coef [7]);
        check({name, " valid"}, model.fit_valid, valid);
        check({name, " singular"}, model.singular, 0);
        check({name, " nclose"}, model.nclose, nclose);
        check({name, " residual"}, model.residual, residual);
        check({name, " weight sum"}, model.weight_sum, weight_sum);
        check({name, " tip band"}, model.tip_band, tip_band);
        check({name, " tip x"}, model.tip_x, tip_x);
        check({name, " tip y"}, model.tip_y, tip_y);
        for (int i = 0; i < 7; i++)
            check($sformatf("%s coef %0d", name, i), model.coef[i], coef[i]);
    endfunction

    // STEERING TABLES

    function automatic void check_steering(int n, int cosines [], int sines []);
        gwe_model model;
        model = new(n);
        for (int k = 0; k < n; k++) begin
            check($sformatf("N %0d cos %0d", n, k), model.steer_cos[k], cosines[k]);
            check($sformatf("N %0d sin %0d", n, k), model.steer_sin[k], sines[k]);
        end
    endfunction

    initial begin
        gwe_model model;
        gwe_config cfg;
        longint first_coef [7];

        check_steering(6, '{1024, 512, -512, -1024, -512, 512}, '{0, 887, 887, 0, -887, -887});
        check_steering(7, '{1024, 638, -228, -923, -923, -228, 638}, '{0, 801, 998, 444, -444, -998, -801});
        check_steering(8, '{1024, 724, 0, -724, -1024, -724, 0, 724}, '{0, 724, 1024, 724, 0, -724, -1024, -724});
        check_steering(9, '{1024, 784, 178, -512, -962, -962, -512, 178, 784},
                       '{0, 658, 1008, 887, 350, -350, -887, -1008, -658});
        check_steering(10, '{1024, 828, 316, -316, -828, -1024, -828, -316, 316, 828},
                       '{0, 602, 974, 974, 602, 0, -602, -974, -974, -602});

        // Expected values below are printed by scripts/model_check.py.

        // WIRE FRAME, RESTART, ACQUISITION
        model = new(8);
        cfg   = new;
        wire_frame(model);
        model.run_frame(cfg);
        check("frame 0 number", model.frame_number, 0);
        check("frame 0 restart", model.restart, 1);
        check_pixel(model, "frame 0", 0, 0, 'h7054, 'h382a, 12000, 12000);
        check_pixel(model, "frame 0", 1, 5, 'h2000, 'ha812, 12203, 12203);
        check_pixel(model, "frame 0", 200, 319, 'h04d6, 'h83e3, 10744, 10744);
        check_pixel(model, "frame 0", 200, 320, 'h02c9, 'h0164, 11348, 11348);
        check_pixel(model, "frame 0", 200, 321, 'h4017, 'hb941, 12308, 12308);
        check_pixel(model, "frame 0", 513, 1022, 'h001f, 'h000f, 14749, 14749);
        check_pixel(model, "frame 0", 700, 539, 'h63e2, 'hb289, 10753, 11402);
        check_pixel(model, "frame 0", 1023, 1023, 'h6034, 'h301a, 15243, 15243);
        check("frame 0 candidate 0", model.candidate[0], 48'ha5800bdb0b93);
        check("frame 0 candidate 25", model.candidate[25], 48'ha60323f10804);
        check("frame 0 candidate 50", model.candidate[50], 48'ha7c643e30802);
        check("frame 0 candidate 100", model.candidate[100], 48'haf4c9bba7804);
        check("frame 0 candidate 150", model.candidate[150], 48'hbb52c3a37804);
        check("frame 0 candidate 175", model.candidate[175], 48'hc375e2896809);
        check("frame 0 candidate 200", model.candidate[200], 0);
        check_sums(model, "frame 0", '{64'd28792286951941, 64'd45772745221912, 64'd29439436315828, 64'd29441127192164,
                                       64'd34748361175256});
        check_corridor(model, "frame 0", 0, 0, 1023);
        check_corridor(model, "frame 0", 700, 0, 1023);
        check_fit(model, "frame 0", 0, 169, 307593, 166947, 168, 520, 673,
                  '{12373, 12662, 13416, 18197, 23097, 57157, 23820});
        check("frame 0 stopped near", model.stopped_near, 1);
        check("frame 0 tip_valid", model.tip_valid_out, 0);
        check("frame 0 tip_x", model.tip_x_out, 0);
        check("frame 0 tip_y", model.tip_y_out, 0);
        check("frame 0 tip_frame", model.tip_frame_out, 0);
        check("frame 0 FIT_COEF5", model.fit_coef_reg[5], 0);
        check("frame 0 READOUT_FRAME", model.readout_frame, 0);
        check("frame 0 readout holds", model.readout_holds, 1);
        check("frame 0 readout 175", model.readout_candidate[175], 48'hc375e2896809);
        first_coef = model.fit_coef_reg;

        // WIRE FRAME, STORED BACKGROUND, UNDERFLOW, FITTED CORRIDOR
        // The wire runs on 30 rows past the curve's end, so frame 0's walk stops on near bands and its
        // fit is invalid. Its curve is loaded as the corridor, so that frame 1 still runs in a fitted one.
        model.corridor_from_fit = 1;
        model.corridor_coef     = model.coef;
        for (int r = 0; r < 1024; r++)
            for (int x = 0; x < 1024; x++)
                model.background[r][x] = model.background_out[r][x] ^ 16'h0155;
        model.underflow_from = 500 * 1024 + 17;
        cfg.threshold = 40;
        cfg.alpha     = 3;
        cfg.gain      = 7;
        model.run_frame(cfg);
        check("frame 1 number", model.frame_number, 1);
        check("frame 1 restart", model.restart, 0);
        check_pixel(model, "frame 1", 0, 0, 'h7054, 'h382a, 12133, 12133);
        check_pixel(model, "frame 1", 200, 319, 'h04d6, 'h83e3, 10537, 10537);
        check_pixel(model, "frame 1", 700, 539, 'h63e2, 'hb289, 10267, 11402);
        check_pixel(model, "frame 1", 500, 16, 'h404c, 'h2026, 12429, 12429);
        check_pixel(model, "frame 1", 500, 17, 'h4049, 'h2024, 12702, 12702);
        check("frame 1 candidate 0", model.candidate[0], 48'ha5800bdb081a);
        check("frame 1 candidate 100", model.candidate[100], 48'haf4c9bba782f);
        check("frame 1 candidate 200", model.candidate[200], 48'hd8f9182c403e);
        check_sums(model, "frame 1", '{64'd28792286951941, 64'd45772745221912, 64'd29437384219510, 64'd29440437943953,
                                       64'd56512923155917});
        check_corridor(model, "frame 1", 0, 282, 314);
        check_corridor(model, "frame 1", 100, 289, 321);
        check_corridor(model, "frame 1", 255, 313, 345);
        check_corridor(model, "frame 1", 256, 314, 346);
        check_corridor(model, "frame 1", 511, 410, 442);
        check_corridor(model, "frame 1", 700, 539, 571);
        check_corridor(model, "frame 1", 1023, 1060, 1023);
        check_fit(model, "frame 1", 0, 196, 319705, 169315, 171, 528, 685,
                  '{12077, 12731, 13366, 18262, 23001, 55745, 38765});
        check("frame 1 spread", model.spread_ok, 0);
        check("frame 1 tip_valid", model.tip_valid_out, 0);
        check("frame 1 tip_x kept", model.tip_x_out, 0);
        check("frame 1 tip_y kept", model.tip_y_out, 0);
        check("frame 1 tip_frame", model.tip_frame_out, 1);
        check("frame 1 READOUT_FRAME", model.readout_frame, 1);
        check("frame 1 readout 200", model.readout_candidate[200], 48'hd8f9182c403e);
        for (int i = 0; i < 7; i++)
            check($sformatf("frame 1 FIT_COEF%0d kept", i), model.fit_coef_reg[i], first_coef[i]);

        // SYNTHETIC CANDIDATES
        cfg = new;
        synthetic_candidates(model);
        model.fit_candidates(cfg);
        model.finish_fit();
        check_fit(model, "synthetic", 1, 134, 40930, 33129, 199, 600, 799,
                  '{8699, 12777, 16910, 20959, 25160, 28834, 27436});
        model.make_corridor(cfg);
        check_corridor(model, "synthetic", 0, 283, 315);
        check_corridor(model, "synthetic", 1, 284, 316);
        check_corridor(model, "synthetic", 128, 331, 363);
        check_corridor(model, "synthetic", 255, 379, 411);
        check_corridor(model, "synthetic", 256, 380, 412);
        check_corridor(model, "synthetic", 600, 509, 541);
        check_corridor(model, "synthetic", 799, 582, 614);
        check_corridor(model, "synthetic", 800, 583, 615);
        check_corridor(model, "synthetic", 1023, 639, 671);

        // TIP WALK
        cfg = new;
        check_tip(model, cfg, 10, 245, -1, -1, -1, 1, 245);
        check("straight enters top", model.enters_top, 1);
        check_tip(model, cfg, 10, 245, 238, -1, -1, 0, 245);
        check_tip(model, cfg, 10, 245, 237, -1, -1, 1, 245);
        check_tip(model, cfg, 60, 250, -1, -1, -1, 1, 60);
        check("straight enters bottom", model.enters_top, 0);
        check_tip(model, cfg, 60, 250, 67, -1, -1, 0, 60);
        check_tip(model, cfg, 60, 250, 68, -1, -1, 1, 60);
        check_tip(model, cfg, 10, 245, -1, 200, 202, 1, 245);
        check_tip(model, cfg, 10, 245, -1, 200, 203, 1, 199);

        // CLAMPED COEFFICIENT
        cfg        = new;
        cfg.lambda = 0;
        cfg.mu     = 0;
        for (int b = 0; b < 256; b++)
            model.candidate[b] = '0;
        model.candidate[125] = 48'h800fa7ff0000;
        model.candidate[223] = 48'hfffbe8010000;
        model.candidate[126] = 48'hffefc7ff0000;
        model.candidate[47]  = 48'h8005f7ff0000;
        model.candidate[146] = 48'h80125fff0000;
        model.fit_candidates(cfg);
        check_fit(model, "clamp", 0, 0, 438122, 8189, -1, 0, 0,
                  '{-33554432, 14862242, -7853991, 3162224, -4172242, 4165499, 1703936});

        // SOLVER STRESS
        begin
            longint total;
            total = 0;
            for (int i = 0; i < 64; i++) begin
                longint digest;
                cfg = new;
                stress_case(model, cfg, i);
                model.fit_candidates(cfg);
                digest = int'(model.singular) * 1000003 + int'(model.fit_valid) * 7919 + (model.tip_band + 1) * 131
                         + model.nclose * 17 + model.residual * 3 + model.weight_sum * 5
                         + model.tip_x * 11 + model.tip_y * 13;
                for (int k = 0; k < 7; k++)
                    digest += (k + 1) * model.coef[k];
                total += (i + 1) * digest;
                if (i == 6)
                    check_fit(model, "stress 6", 0, 2, 129, 3, 57, 689, 231,
                              '{-337382, -230115, 214534, -482677, -258399, -13107, 131072});
                if (i == 20) begin
                    check("stress 20 singular", model.singular, 1);
                    check("stress 20 tip band", model.tip_band, 202);
                end
                if (i == 29)
                    check_fit(model, "stress 29", 1, 1, 0, 1052, 27, 478, 108,
                              '{60170, 13536, 24576, 65536, 65536, 65536, 65536});
            end
            check("stress digest", total, 64'd7196829388);
        end

        // ABORT KEEPS THE CORRIDOR, FLAT FRAME RESTARTS
        cfg = new;
        synthetic_candidates(model);
        model.fit_candidates(cfg);
        model.finish_fit();
        model.abort_frame();
        check("abort tip_valid", model.tip_valid_out, 0);
        check("abort tip_frame", model.tip_frame_out, 2);
        check("abort READOUT_FRAME kept", model.readout_frame, 1);
        for (int r = 0; r < 1024; r++)
            for (int x = 0; x < 1024; x++) begin
                model.pixel[r][x]      = 16'd1000;
                model.background[r][x] = 16'd3000;
            end
        model.underflow_from = -1;
        model.run_frame(cfg);
        check("flat frame number", model.frame_number, 3);
        check("flat frame restart", model.restart, 1);
        check_corridor(model, "flat", 0, 283, 315);
        check_corridor(model, "flat", 1023, 639, 671);
        check_pixel(model, "flat", 512, 512, 0, 0, 1000, 1000);
        check("flat candidates", candidate_sum(model), 0);
        check("flat display sum", weighted(model, 2), 64'd2147897344000);
        check("flat valid", model.fit_valid, 0);
        check("flat nclose", model.nclose, 0);
        check("flat tip_frame", model.tip_frame_out, 3);

        // NEXT FRAMES: ACQUISITION AGAIN, STORED BACKGROUND, RESTART REQUEST
        cfg.acq_top    = 900;
        cfg.acq_bottom = 100;
        cfg.acq_half   = 50;
        model.run_frame(cfg);
        check("acquisition restart", model.restart, 0);
        check_corridor(model, "acquisition", 0, 850, 950);
        check_corridor(model, "acquisition", 1, 849, 949);
        check_corridor(model, "acquisition", 2, 848, 948);
        check_corridor(model, "acquisition", 511, 450, 550);
        check_corridor(model, "acquisition", 1023, 50, 150);
        check("acquisition display", model.display[7][9], 2500);
        model.request_restart();
        model.run_frame(cfg);
        check("requested restart", model.restart, 1);
        model.note_overflow();
        model.run_frame(cfg);
        check("overflow restart", model.restart, 1);
        check("frame count", model.frame_number, 6);
        model.reset();
        check("reset tip_frame", model.tip_frame_out, 0);
        check("reset FIT_COEF0", model.fit_coef_reg[0], 0);
        check("reset readout holds", model.readout_holds, 0);
        model.run_frame(cfg);
        check("reset frame number", model.frame_number, 0);
        check("reset restart", model.restart, 1);

        // J-TIP AFTER RESET, HOOK ON THE LEFT AND THE RIGHT
        // The left hook takes the bands it shares with the shaft, and the walk stops on them above it.
        check_j_tip(model, "j-tip example", 332, 746, 35, 75, 1, 0, 1);
        check("j-tip example walk tip x", model.tip_x, 330);
        check("j-tip example walk tip y", model.tip_y, 640);
        check("j-tip example stopped near", model.stopped_near, 1);
        check("j-tip example spread", model.spread_ok, 1);
        check_j_tip(model, "j-tip example from the bottom", 332, 746, 35, 75, 1, 1, 2);
        lcg_state = 4242;
        for (int i = 0; i < 24; i++) begin
            int width, hook_rows, shaft, turn;
            width     = 24 + lcg_next(17);
            hook_rows = 48 + lcg_next(33);
            shaft     = 60 + width + lcg_next(900 - 2 * width);
            turn      = 150 + lcg_next(800);
            check_j_tip(model, $sformatf("j-tip %0d", i), shaft, turn, width, hook_rows, i % 2 == 0, i % 4 >= 2, i + 3);
        end

        if (errors == 0)
            $display("gwe_model_tb: PASS (%0d checks)", checks);
        else
            $display("gwe_model_tb: FAIL (%0d of %0d checks)", errors, checks);
        $finish;
    end

endmodule
