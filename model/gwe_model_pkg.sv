package gwe_model_pkg;

    localparam int SIZE      = 1024;
    localparam int HALF_SIZE = 512;
    localparam int BANDS     = 256;
    localparam int COEFS     = 7;

    // CONFIGURATION

    class gwe_config;
        int threshold  = 64;
        int half_width = 16;
        int alpha      = 2;
        int gain       = 4;
        int lambda     = 20;
        int mu         = 8;
        int close      = 8;
        int min_bands  = 32;
        int gap        = 3;
        int rmax       = 64;
        int spread_max = 16;
        int acq_top    = 512;
        int acq_bottom = 512;
        int acq_half   = 1023;
    endclass

    // MODEL

    class gwe_model;
        int orientations;
        int steer_cos [16];
        int steer_sin [16];

        // inputs of the next frame
        shortint unsigned pixel [SIZE][SIZE];
        shortint unsigned background [SIZE][SIZE];
        int underflow_from;

        // outputs of the last frame
        shortint unsigned display [SIZE][SIZE];
        shortint unsigned background_out [SIZE][SIZE];
        bit [47:0] candidate [BANDS];
        int corridor_lo [SIZE];
        int corridor_hi [SIZE];
        shortint unsigned combined [SIZE][SIZE];
        shortint unsigned aligned [SIZE][SIZE];
        bit restart;
        int frame_number;

        // fit of the last frame
        bit fit_valid;
        bit singular;
        int tip_x;
        int tip_y;
        longint coef [COEFS];
        int nclose;
        longint residual;                // RES
        longint weight_sum;              // WSUM
        int tip_band;                    // -1 without a close band
        bit enters_top;
        bit spread_ok;
        bit stopped_near;                // walk ended on TIP.gap + 1 near bands

        // pins and registers after the last fit or drop
        bit tip_valid_out;
        int tip_x_out;
        int tip_y_out;
        int tip_frame_out;
        longint fit_coef_reg [COEFS];
        bit [47:0] readout_candidate [BANDS];
        int readout_frame;
        bit readout_holds;

        // state across frames
        int next_frame;
        bit restart_pending;
        bit corridor_from_fit;
        longint corridor_coef [COEFS];

        // working lines
        local int column_smooth [SIZE + 6];
        local int column_first [SIZE + 6];
        local int column_second [SIZE + 6];
        local int half_pixel [HALF_SIZE][HALF_SIZE];
        local shortint unsigned half_best [HALF_SIZE][HALF_SIZE];

        function new(int orientations = 8);
            this.orientations = orientations;
            for (int k = 0; k < orientations; k++) begin
                real angle;
                angle = 2.0 * 3.14159265358979323846 * k / orientations;
                steer_cos[k] = round_away(1024.0 * $cos(angle));
                steer_sin[k] = round_away(1024.0 * $sin(angle));
            end
            underflow_from = -1;
            reset();
        endfunction

        static function int round_away(real value);
            if (value < 0.0)
                return -int'($floor(-value + 0.5));
            return int'($floor(value + 0.5));
        endfunction

        static function int clamp(int value, int low, int high);
            if (value < low)
                return low;
            if (value > high)
                return high;
            return value;
        endfunction

        // Keep the low bits of a value, sign-extended from bit bits - 1.
        static function longint wrap(longint value, int bits);
            return (value <<< (64 - bits)) >>> (64 - bits);
        endfunction

        // FRAME CONTROL

        function void reset();
            next_frame        = 0;
            restart_pending   = 1;
            corridor_from_fit = 0;
            tip_valid_out     = 0;
            tip_x_out         = 0;
            tip_y_out         = 0;
            tip_frame_out     = 0;
            readout_frame     = 0;
            readout_holds     = 0;
            for (int i = 0; i < COEFS; i++) begin
                fit_coef_reg[i]  = 0;
                corridor_coef[i] = 0;
            end
        endfunction

        function void request_restart();
            restart_pending = 1;
        endfunction

        function void note_overflow();
            restart_pending = 1;
        endfunction

        function void abort_frame();
            frame_number    = next_frame;
            next_frame      = next_frame + 1;
            tip_valid_out   = 0;
            tip_frame_out   = frame_number & 'hffff;
            restart_pending = 1;
        endfunction

        function void run_frame(gwe_config cfg);
            frame_number    = next_frame;
            next_frame      = next_frame + 1;
            restart         = restart_pending;
            restart_pending = 0;

            full_responses();
            half_responses();
            combine_scales();
            make_corridor(cfg);
            suppress_and_blend(cfg);
            fit_candidates(cfg);
            finish_fit();
        endfunction

        // STEERING

        function void steer(int smooth, int difference, int mixed, output int magnitude, output int index);
            longint best;
            best  = 0;
            index = 0;
            for (int k = 0; k < orientations; k++) begin
                longint value;
                value = (64'sd1024 * smooth + longint'(steer_cos[k]) * difference
                         + longint'(steer_sin[k]) * mixed) >>> 10;
                if (k == 0 || value > best) begin
                    best  = value;
                    index = k;
                end
            end
            magnitude = clamp(int'(best >>> 3), 0, 4095);
        endfunction

        // FULL RESOLUTION

        function void full_responses();
            int rows [7];
            for (int r = 0; r < SIZE; r++) begin
                for (int k = 0; k < 7; k++)
                    rows[k] = clamp(r + k - 3, 0, SIZE - 1);

                // vertical sums
                for (int x = 0; x < SIZE; x++) begin
                    int q0, q1, q2, q3, q4, q5, q6;
                    int v0, v1, v2;
                    q0 = int'(pixel[rows[0]][x]);
                    q1 = int'(pixel[rows[1]][x]);
                    q2 = int'(pixel[rows[2]][x]);
                    q3 = int'(pixel[rows[3]][x]);
                    q4 = int'(pixel[rows[4]][x]);
                    q5 = int'(pixel[rows[5]][x]);
                    q6 = int'(pixel[rows[6]][x]);
                    v0 = (q0 + q6) + 6 * (q1 + q5) + 15 * (q2 + q4) + 20 * q3;
                    v1 = (q6 - q0) + 4 * (q5 - q1) + 5 * (q4 - q2);
                    v2 = (q0 + q6) + 2 * (q1 + q5) - (q2 + q4) - 4 * q3;
                    column_smooth[x + 3] = v0 >>> 4;
                    column_first[x + 3]  = v1 >>> 4;
                    column_second[x + 3] = v2 >>> 4;
                end
                for (int k = 0; k < 3; k++) begin
                    column_smooth[k]            = column_smooth[3];
                    column_first[k]             = column_first[3];
                    column_second[k]            = column_second[3];
                    column_smooth[SIZE + 3 + k] = column_smooth[SIZE + 2];
                    column_first[SIZE + 3 + k]  = column_first[SIZE + 2];
                    column_second[SIZE + 3 + k] = column_second[SIZE + 2];
                end

                // horizontal sums and steering
                for (int x = 0; x < SIZE; x++) begin
                    int c, hxx, hyy, hxy, magnitude, index;
                    c   = x + 3;
                    hxx = (column_smooth[c - 3] + column_smooth[c + 3])
                          + 2 * (column_smooth[c - 2] + column_smooth[c + 2])
                          - (column_smooth[c - 1] + column_smooth[c + 1])
                          - 4 * column_smooth[c];
                    hyy = (column_second[c - 3] + column_second[c + 3])
                          + 6 * (column_second[c - 2] + column_second[c + 2])
                          + 15 * (column_second[c - 1] + column_second[c + 1])
                          + 20 * column_second[c];
                    hxy = (column_first[c + 3] - column_first[c - 3])
                          + 4 * (column_first[c + 2] - column_first[c - 2])
                          + 5 * (column_first[c + 1] - column_first[c - 1]);
                    steer((hxx + hyy) >>> 3, (hxx - hyy) >>> 3, hxy >>> 2, magnitude, index);
                    aligned[r][x] = 16'((index << 12) | magnitude);
                end
            end
        endfunction

        // HALF RESOLUTION

        function void half_responses();
            int rows [5];
            int smooth [HALF_SIZE + 4];
            int first [HALF_SIZE + 4];
            int second [HALF_SIZE + 4];

            // decimation
            for (int y = 0; y < HALF_SIZE; y++)
                for (int x = 0; x < HALF_SIZE; x++)
                    half_pixel[y][x] = (int'(pixel[2 * y][2 * x]) + int'(pixel[2 * y][2 * x + 1])
                                        + int'(pixel[2 * y + 1][2 * x]) + int'(pixel[2 * y + 1][2 * x + 1])
                                        + 2) >> 2;

            for (int y = 0; y < HALF_SIZE; y++) begin
                for (int k = 0; k < 5; k++)
                    rows[k] = clamp(y + k - 2, 0, HALF_SIZE - 1);

                // vertical sums
                for (int x = 0; x < HALF_SIZE; x++) begin
                    int d0, d1, d2, d3, d4;
                    d0 = half_pixel[rows[0]][x];
                    d1 = half_pixel[rows[1]][x];
                    d2 = half_pixel[rows[2]][x];
                    d3 = half_pixel[rows[3]][x];
                    d4 = half_pixel[rows[4]][x];
                    smooth[x + 2] = (d0 + d4) + 4 * (d1 + d3) + 6 * d2;
                    first[x + 2]  = (d4 - d0) + 2 * (d3 - d1);
                    second[x + 2] = (d0 + d4) - 2 * d2;
                end
                for (int k = 0; k < 2; k++) begin
                    smooth[k]                 = smooth[2];
                    first[k]                  = first[2];
                    second[k]                 = second[2];
                    smooth[HALF_SIZE + 2 + k] = smooth[HALF_SIZE + 1];
                    first[HALF_SIZE + 2 + k]  = first[HALF_SIZE + 1];
                    second[HALF_SIZE + 2 + k] = second[HALF_SIZE + 1];
                end

                // horizontal sums and steering
                for (int x = 0; x < HALF_SIZE; x++) begin
                    int c, jxx, jyy, jxy, magnitude, index;
                    c   = x + 2;
                    jxx = (smooth[c - 2] + smooth[c + 2]) - 2 * smooth[c];
                    jyy = (second[c - 2] + second[c + 2]) + 4 * (second[c - 1] + second[c + 1])
                          + 6 * second[c];
                    jxy = (first[c + 2] - first[c - 2]) + 2 * (first[c + 1] - first[c - 1]);
                    steer((jxx + jyy) >>> 3, (jxx - jyy) >>> 3, jxy >>> 2, magnitude, index);
                    half_best[y][x] = 16'((index << 12) | magnitude);
                end
            end
        endfunction

        // SCALE COMBINATION

        function void combine_scales();
            for (int r = 0; r < SIZE; r++) begin
                int half_row;
                half_row = (r - 1) >>> 1;
                for (int x = 0; x < SIZE; x++) begin
                    int full_magnitude, half_magnitude, magnitude, index, scale;
                    full_magnitude = int'(aligned[r][x]) & 'hfff;
                    half_magnitude = (r == 0) ? 0 : (int'(half_best[half_row][x >> 1]) & 'hfff);
                    if (half_magnitude > full_magnitude) begin
                        magnitude = half_magnitude;
                        index     = int'(half_best[half_row][x >> 1]) >> 12;
                        scale     = 1;
                    end else begin
                        magnitude = full_magnitude;
                        index     = int'(aligned[r][x]) >> 12;
                        scale     = 0;
                    end
                    combined[r][x] = 16'((scale << 15) | (index << 11) | (magnitude >> 1));
                end
            end
        endfunction

        // CORRIDOR

        static function void basis(int t, output longint beta [4]);
            longint u;
            u = longint'(t);
            beta[0] = (256 - u) * (256 - u) * (256 - u);
            beta[1] = 3 * u * u * u - 1536 * u * u + (64'sd1 << 26);
            beta[2] = -3 * u * u * u + 768 * u * u + 196608 * u + (64'sd1 << 24);
            beta[3] = u * u * u;
        endfunction

        static function int curve_x(longint c [COEFS], int r);
            longint beta [4];
            longint sum;
            int span;
            span = r >> 8;
            basis(r & 255, beta);
            sum = 0;
            for (int i = 0; i < 4; i++)
                sum += c[span + i] * beta[i];
            return clamp(int'(sum >>> 32), -1024, 2047);
        endfunction

        function void make_corridor(gwe_config cfg);
            int half_width, top, bottom, acq_half;
            half_width = cfg.half_width & 'h3ff;
            top        = cfg.acq_top & 'h3ff;
            bottom     = cfg.acq_bottom & 'h3ff;
            acq_half   = cfg.acq_half & 'h3ff;
            for (int r = 0; r < SIZE; r++) begin
                if (corridor_from_fit) begin
                    int column;
                    column         = curve_x(corridor_coef, r);
                    corridor_lo[r] = (column - half_width < 0) ? 0 : column - half_width;
                    corridor_hi[r] = (column + half_width > SIZE - 1) ? SIZE - 1 : column + half_width;
                end else begin
                    int centre;
                    centre         = top + (((bottom - top) * r) >>> 10);
                    corridor_lo[r] = (centre - acq_half < 0) ? 0 : centre - acq_half;
                    corridor_hi[r] = (centre + acq_half > SIZE - 1) ? SIZE - 1 : centre + acq_half;
                end
            end
        endfunction

        // SUPPRESSION, CANDIDATES AND BLEND

        function int strength(int r, int x);
            if (r < 0 || r >= SIZE || x < 0 || x >= SIZE)
                return 0;
            return int'(combined[r][x]) & 'h7ff;
        endfunction

        function bit is_ridge(int r, int x, int threshold);
            int magnitude, index, sector, dx, dr;
            magnitude = int'(combined[r][x]) & 'h7ff;
            if (magnitude < threshold)
                return 0;
            index  = (int'(combined[r][x]) >> 11) & 'hf;
            sector = ((8 * index + orientations) / (2 * orientations)) % 4;
            case (sector)
                0:       begin dx = -1; dr =  0; end
                1:       begin dx = -1; dr = -1; end
                2:       begin dx =  0; dr = -1; end
                default: begin dx =  1; dr = -1; end
            endcase
            return magnitude > strength(r + dr, x + dx) && magnitude >= strength(r - dr, x - dx);
        endfunction

        function void suppress_and_blend(gwe_config cfg);
            int threshold, half_width, alpha, gain;
            threshold  = cfg.threshold & 'h7ff;
            half_width = cfg.half_width & 'h3ff;
            alpha      = cfg.alpha & 'hf;
            gain       = cfg.gain & 'hf;
            if (alpha > 8)
                alpha = 8;

            for (int band = 0; band < BANDS; band++) begin
                int best, best_x, best_r, min_x, max_x, spread, word;
                best  = -1;
                min_x = SIZE;
                max_x = -1;
                for (int r = 4 * band; r < 4 * band + 4; r++) begin
                    for (int x = 0; x < SIZE; x++) begin
                        bit ridge, in_corridor;
                        int magnitude, raw, back, filtered, enhance, shown;
                        magnitude = int'(combined[r][x]) & 'h7ff;
                        ridge     = is_ridge(r, x, threshold);
                        in_corridor = x >= corridor_lo[r] && x <= corridor_hi[r];

                        // candidate and spread
                        if (ridge && in_corridor && magnitude > best) begin
                            best   = magnitude;
                            best_x = x;
                            best_r = r;
                        end
                        if (ridge && corridor_lo[r] <= corridor_hi[r]
                                && x >= corridor_lo[r] - half_width && x <= corridor_hi[r] + half_width) begin
                            if (x < min_x)
                                min_x = x;
                            if (x > max_x)
                                max_x = x;
                        end

                        // temporal filter and blend
                        raw  = int'(pixel[r][x]);
                        back = int'(background[r][x]);
                        if (restart || (underflow_from >= 0 && r * SIZE + x >= underflow_from))
                            back = raw;
                        filtered = back + (((raw - back) * alpha) >>> 3);
                        enhance  = (ridge && in_corridor) ? magnitude : 0;
                        shown    = filtered - ((enhance * gain) >> 2);
                        if (shown < 0)
                            shown = 0;
                        display[r][x]        = 16'(shown);
                        background_out[r][x] = 16'(filtered);
                    end
                end

                if (best < 0) begin
                    candidate[band] = '0;
                end else begin
                    spread = max_x - min_x;
                    if (spread > 2047)
                        spread = 2047;
                    word = int'(combined[best_r][best_x]);
                    candidate[band] = {1'b1, 10'(best_x), 10'(best_r), 11'(best),
                                       4'((word >> 11) & 'hf), 1'(word >> 15), 11'(spread)};
                end
            end
        endfunction

        // TRACKER

        function void fit_candidates(gwe_config cfg);
            longint normal [COEFS][COEFS];
            longint rhs [COEFS];
            longint u [COEFS][COEFS];
            longint h [COEFS];
            longint diagonal;
            int lambda, mu, shift, close_limit, spread_limit, min_bands, rmax;
            bit close_band [BANDS];
            bit near_band [BANDS];
            int first_close, last_close, run;

            lambda       = cfg.lambda & 'h1f;
            mu           = cfg.mu & 'hf;
            close_limit  = cfg.close & 'h3f;
            spread_limit = cfg.spread_max & 'h7ff;
            min_bands    = cfg.min_bands & 'hff;
            rmax         = cfg.rmax & 'hff;

            // penalty
            for (int i = 0; i < COEFS; i++) begin
                rhs[i] = 0;
                for (int j = 0; j < COEFS; j++)
                    normal[i][j] = 0;
            end
            for (int i = 0; i < COEFS; i++) begin
                normal[i][i] = (i == 0 || i == 6) ? 1 : (i == 1 || i == 5) ? 5 : 6;
                if (i < 6)
                    normal[i][i + 1] = (i == 0 || i == 5) ? -2 : -4;
                if (i < 5)
                    normal[i][i + 2] = 1;
            end
            for (int i = 0; i < COEFS; i++)
                for (int j = i; j < COEFS; j++)
                    normal[i][j] = normal[i][j] <<< lambda;

            // accumulation
            for (int band = 0; band < BANDS; band++) begin
                longint beta [4];
                longint weight [4];
                int x, r, w, span;
                if (!candidate[band][47])
                    continue;
                x    = int'(candidate[band][46:37]);
                r    = int'(candidate[band][36:27]);
                w    = int'(candidate[band][26:16]);
                span = r >> 8;
                basis(r & 255, beta);
                for (int i = 0; i < 4; i++)
                    weight[i] = beta[i] >> 16;
                for (int i = 0; i < 4; i++) begin
                    for (int j = i; j < 4; j++)
                        normal[span + i][span + j] = wrap(normal[span + i][span + j] + w * weight[i] * weight[j], 40);
                    rhs[span + i] = wrap(rhs[span + i] + w * weight[i] * x, 40);
                end
            end

            // normalisation
            diagonal = 0;
            for (int j = 0; j < COEFS; j++)
                if (normal[j][j] > diagonal)
                    diagonal = normal[j][j];
            shift = 0;
            while (diagonal > 0) begin
                shift++;
                diagonal = diagonal >> 1;
            end
            shift = (shift > 24) ? shift - 24 : 0;
            for (int i = 0; i < COEFS; i++) begin
                for (int j = 0; j < COEFS; j++)
                    u[i][j] = wrap(normal[i][j] >>> shift, 34);
                h[i]    = wrap(rhs[i] >>> shift, 48);
                u[i][i] = wrap(u[i][i] + (64'sd1 << mu), 34);
            end

            // elimination
            // Products wrap at 64 bits, which still leaves exact every bit that the 34- and 48-bit results keep.
            singular = 0;
            for (int k = 0; k < COEFS; k++) begin
                if (u[k][k] <= 0) begin
                    singular = 1;
                    break;
                end
                for (int i = k + 1; i <= k + 3 && i < COEFS; i++) begin
                    longint f;
                    f = wrap((u[k][i] <<< 16) / u[k][k], 34);
                    for (int j = i; j <= k + 3 && j < COEFS; j++)
                        u[i][j] = wrap(u[i][j] - ((f * u[k][j]) >>> 16), 34);
                    h[i] = wrap(h[i] - ((f * h[k]) >>> 16), 48);
                end
            end

            // back substitution
            for (int k = 0; k < COEFS; k++)
                coef[k] = 0;
            if (!singular) begin
                for (int k = COEFS - 1; k >= 0; k--) begin
                    longint num, quotient;
                    num = h[k] <<< 16;
                    for (int j = k + 1; j <= k + 3 && j < COEFS; j++)
                        num -= u[k][j] * coef[j];
                    quotient = num / u[k][k];
                    if (quotient < -(64'sd1 << 25))
                        quotient = -(64'sd1 << 25);
                    if (quotient > (64'sd1 << 25) - 1)
                        quotient = (64'sd1 << 25) - 1;
                    coef[k] = quotient;
                end
            end

            // closeness and residual
            nclose      = 0;
            residual    = 0;
            weight_sum  = 0;
            first_close = -1;
            last_close  = -1;
            for (int band = 0; band < BANDS; band++) begin
                int x, r, w, error;
                close_band[band] = 0;
                near_band[band]  = 0;
                if (!candidate[band][47])
                    continue;
                x     = int'(candidate[band][46:37]);
                r     = int'(candidate[band][36:27]);
                w     = int'(candidate[band][26:16]);
                error = x - curve_x(coef, r);
                if (error < 0)
                    error = -error;
                near_band[band] = error < 64;
                if (error <= close_limit) begin
                    close_band[band] = 1;
                    nclose++;
                    if (first_close < 0)
                        first_close = band;
                    last_close = band;
                end
                if (error > 64)
                    error = 64;
                residual   += longint'(w * error);
                weight_sum += longint'(w);
            end

            // tip walk
            tip_band     = -1;
            tip_x        = 0;
            tip_y        = 0;
            enters_top   = 0;
            spread_ok    = 0;
            stopped_near = 0;
            if (nclose > 0) begin
                int step, gap;
                bit stopped;
                gap        = cfg.gap & 'h7;
                enters_top = first_close <= 255 - last_close;
                step       = enters_top ? 1 : -1;
                tip_band   = enters_top ? first_close : last_close;
                run        = 0;
                stopped    = 0;
                for (int band = tip_band + step; band >= 0 && band < BANDS; band += step) begin
                    if (close_band[band]) begin
                        tip_band = band;
                        run      = 0;
                    end else begin
                        run++;
                        if (run > gap) begin
                            stopped = 1;
                            break;
                        end
                    end
                end
                tip_x = int'(candidate[tip_band][46:37]);
                tip_y = int'(candidate[tip_band][36:27]);

                // A walk stopped by bands that still hold the wire beside the curve ends short of the tip.
                stopped_near = stopped;
                for (int ahead = 1; ahead <= gap + 1 && stopped; ahead++)
                    if (!near_band[tip_band + ahead * step])
                        stopped_near = 0;

                // spread near the tip
                spread_ok = 1;
                for (int back = 0; back < 8; back++) begin
                    int band;
                    band = tip_band - back * step;
                    if (enters_top ? band < first_close : band > last_close)
                        break;
                    if (close_band[band] && int'(candidate[band][10:0]) > spread_limit)
                        spread_ok = 0;
                end
            end

            fit_valid = !singular && nclose > 0 && nclose >= min_bands
                        && 16 * residual <= rmax * weight_sum && spread_ok && !stopped_near;
        endfunction

        function void finish_fit();
            tip_valid_out     = fit_valid;
            tip_frame_out     = frame_number & 'hffff;
            corridor_from_fit = fit_valid;
            readout_candidate = candidate;
            readout_frame     = frame_number & 'hffff;
            readout_holds     = 1;
            if (fit_valid) begin
                tip_x_out = tip_x;
                tip_y_out = tip_y;
                for (int i = 0; i < COEFS; i++) begin
                    fit_coef_reg[i]  = coef[i];
                    corridor_coef[i] = coef[i];
                end
            end
        endfunction
    endclass

endpackage
