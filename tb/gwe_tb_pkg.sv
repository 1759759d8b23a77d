package gwe_tb_pkg;

    localparam int SIZE  = 1024;
    localparam int WORDS = SIZE * SIZE;

    // HASH AND RANDOM NUMBERS

    // Own generator, so that every simulator draws the same scenes and stalls.
    function automatic int unsigned hash(int unsigned a, int unsigned b);
        int unsigned h;
        h = (a ^ 32'h2545_F491) * 32'h9E37_79B1;
        h = (h ^ b) * 32'h85EB_CA6B;
        h = h ^ (h >> 13);
        h = h * 32'hC2B2_AE35;
        h = h ^ (h >> 16);
        return h;
    endfunction

    class gwe_random;
        int unsigned state;

        function new(int unsigned seed);
            state = hash(seed, 32'h5EED) | 1;
        endfunction

        function int unsigned next();
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            return state;
        endfunction

        function int range(int low, int high);
            return low + int'(next() % $unsigned(high - low + 1));
        endfunction

        function bit percent(int chance);
            return range(0, 99) < chance;
        endfunction
    endclass

    // WIRE

    // A dark line along a cubic Bezier curve from (col[0], row[0]) to its tip (col[3], row[3]).
    class gwe_wire;
        real col [4];
        real row [4];
        real width;
        int  depth = 0;

        function new(real col0, real row0, real col1, real row1, real col2, real row2,
                     real col3, real row3, real width = 2.5, int depth = 1600);
            col[0] = col0;
            row[0] = row0;
            col[1] = col1;
            row[1] = row1;
            col[2] = col2;
            row[2] = row2;
            col[3] = col3;
            row[3] = row3;
            this.width = width;
            this.depth = depth;
        endfunction

        function void at(real t, output real c, output real r);
            real s;
            s = 1.0 - t;
            c = s * s * s * col[0] + 3.0 * s * s * t * col[1] + 3.0 * s * t * t * col[2] + t * t * t * col[3];
            r = s * s * s * row[0] + 3.0 * s * s * t * row[1] + 3.0 * s * t * t * row[2] + t * t * t * row[3];
        endfunction

        function real length();
            real c0, r0, c1, r1, total;
            total = 0.0;
            at(0.0, c0, r0);
            for (int i = 1; i <= 32; i++) begin
                at(i / 32.0, c1, r1);
                total += $sqrt((c1 - c0) * (c1 - c0) + (r1 - r0) * (r1 - r0));
                c0 = c1;
                r0 = r1;
            end
            return total;
        endfunction

        function int tip_col();
            return int'(col[3]);
        endfunction

        function int tip_row();
            return int'(row[3]);
        endfunction
    endclass

    // TRACE

    // A dark line of Gaussian profile along a polyline, with a depth at each point.
    class gwe_trace;
        real col [$];
        real row [$];
        real depth [$];
        real sigma;

        function new(real sigma = 1.5);
            this.sigma = sigma;
        endfunction

        function void point(real c, real r, real point_depth);
            col.push_back(c);
            row.push_back(r);
            depth.push_back(point_depth);
        endfunction
    endclass

    // Shaft down one column, a U below it and a weaker hook back up to the tip.
    function automatic gwe_trace j_wire(real shaft_col, real bottom_row, real width, real tip_row,
                                        int shaft_depth, int hook_depth, real sigma = 1.5);
        gwe_trace line;
        real centre, radius;
        line = new(sigma);
        centre = shaft_col - width / 2.0;
        radius = width / 2.0;
        line.point(shaft_col, -10.0, shaft_depth);
        for (int i = 0; i <= 24; i++) begin
            real angle;
            angle = 3.14159265 * i / 24.0;
            line.point(centre + radius * $cos(angle), bottom_row + radius * $sin(angle),
                       shaft_depth + (hook_depth - shaft_depth) * i / 24.0);
        end
        line.point(shaft_col - width, tip_row, hook_depth);
        return line;
    endfunction

    // FRAME

    // One input frame: its pixels, how the source sends it, and what the engine must make of it.
    class gwe_frame;
        shortint unsigned pixel [SIZE][SIZE];
        shortint unsigned expect_display [WORDS];
        shortint unsigned expect_background [WORDS];
        string name;

        // source
        int     blanking = 32;
        int     gap      = 4096;       // idle cycles before pixel (0, 0)
        longint start_at = -1;         // edge that samples pixel (0, 0), if fixed
        int     hole_row = -1;         // pix_valid low instead of this pixel, then the source stops
        int     hole_col = 0;
        bit     stop_after_row_start = 0;   // the source stops after pixel (1, 0)

        // background plan
        int underflow_word  = -1;      // this frame's background word held past its take time
        int late_first      = 0;       // cycles by which the first background word misses its take time
        int bgo_hold_word   = -1;      // bgo_ready low from the display of this word
        int bgo_hold_cycles = 0;
        bit bgo_filler_first = 0;      // the first word finds the FIFO full
        bit bgo_none = 0;              // the first word meets two flagged fillers still due

        // filled in while it runs
        int     number         = 0;
        int     epoch          = 0;
        int     display_index  = -1;    // display frame starts before this one since rst_n
        int     alpha          = 0;
        longint first_edge     = -1;
        longint end_edge       = -1;    // abort or reset seen by the engine
        bit     aborted        = 0;     // format error, planned
        bit     cut            = 0;     // rst_n
        bit     restart        = 0;
        bit     evaluated      = 0;
        bit     shown_done     = 0;
        int     shown          = 0;
        int     mismatches     = 0;
        int     filler_from    = -1;
        bit     overflow_noted = 0;
        int     underflow_from = -1;
        bit     bgo_done       = 0;
        string  first_mismatch;
        int     tip_valid      = 0;     // expected at the first display pixel
        int     tip_x          = 0;
        int     tip_y          = 0;
        int     tip_frame      = 0;

        // model results of this frame
        bit [47:0] candidate [256];
        longint    fit_coef [7];
        bit        fit_valid = 0;
        int        fit_x = 0;
        int        fit_y = 0;

        function new(string name = "");
            this.name = name;
        endfunction

        function int period();
            return SIZE + blanking;
        endfunction

        function longint slot_edge(int slot);
            return first_edge + longint'(slot) * period();
        endfunction

        // Edge at which display word k is sampled at the dsp_ pins.
        function longint display_edge(int k);
            return slot_edge(k / SIZE + 5) + (k % SIZE) + 64;
        endfunction

        // Edge that ends the cycle before the one in which background word k is taken.
        function longint take_edge(int k);
            return slot_edge(k / SIZE + 5) + (k % SIZE) + 48;
        endfunction

        // Cycle 0 of slot 5, at whose end the configuration is copied.
        function longint copy_edge();
            return slot_edge(5) + 1;
        endfunction
    endclass

    // FRAME STORE ENTRY

    // One frame of background words as the frame-store DMA received it.
    class gwe_stored;
        shortint unsigned word [WORDS];
        int        tag = 0;
        int        count = 0;
        int        sent = 0;
        gwe_frame  source;
        gwe_frame  consumer;
        bit        complete = 0;
        longint    offer_edge = 0;

        function new(gwe_frame source, int tag);
            this.source = source;
            this.tag = tag;
        endfunction
    endclass

    // SCENE

    // Smooth anatomy with temporal noise, fixed clutter, wires and isolated dark spots.
    class gwe_scene;
        int unsigned seed = 0;
        int level  = 20000;
        int relief = 2500;
        int noise  = 24;
        gwe_wire wires [$];
        gwe_wire clutter [$];
        int spot_row [$];
        int spot_col [$];
        int spot_depth = 1400;
        gwe_trace traces [$];
        bit shaded_blob = 1;
        local shortint unsigned shade [SIZE][SIZE];
        local int row_term [SIZE];
        local int col_term [SIZE];

        function new(int unsigned seed);
            real phase_row, phase_col;
            this.seed = seed;
            phase_row = (hash(seed, 1) % 1000) / 159.0;
            phase_col = (hash(seed, 2) % 1000) / 159.0;
            for (int i = 0; i < SIZE; i++) begin
                row_term[i] = int'(relief * $sin(6.2831853 * 0.7 * i / SIZE + phase_row));
                col_term[i] = int'(0.6 * relief * $cos(6.2831853 * 1.3 * i / SIZE + phase_col));
            end
        endfunction

        // Short dark segments all over the frame, the same in every frame.
        function void add_clutter(int count, int depth_low = 500, int depth_high = 1600);
            gwe_random draw;
            draw = new(seed ^ 32'hC1A77);
            for (int i = 0; i < count; i++) begin
                real c, r, angle, length;
                gwe_wire segment;
                c      = draw.range(20, SIZE - 21);
                r      = draw.range(20, SIZE - 21);
                angle  = draw.range(0, 359) * 3.14159265 / 180.0;
                length = draw.range(15, 70);
                segment = new(c, r, c + length / 3.0 * $cos(angle), r + length / 3.0 * $sin(angle),
                              c + 2.0 * length / 3.0 * $cos(angle), r + 2.0 * length / 3.0 * $sin(angle),
                              c + length * $cos(angle), r + length * $sin(angle),
                              draw.range(15, 35) / 10.0, draw.range(depth_low, depth_high));
                clutter.push_back(segment);
            end
        endfunction

        // Level background without relief or the dark blob.
        function void make_flat(int flat_level);
            level = flat_level;
            relief = 0;
            shaded_blob = 0;
            for (int i = 0; i < SIZE; i++) begin
                row_term[i] = 0;
                col_term[i] = 0;
            end
        endfunction

        function void add_spot(int r, int c);
            spot_row.push_back(r);
            spot_col.push_back(c);
        endfunction

        local function void disc(real c, real r, real radius, int depth);
            for (int y = int'($floor(r - radius - 1.0)); y <= int'($ceil(r + radius + 1.0)); y++) begin
                for (int x = int'($floor(c - radius - 1.0)); x <= int'($ceil(c + radius + 1.0)); x++) begin
                    real distance, share;
                    int dark;
                    if (y < 0 || y >= SIZE || x < 0 || x >= SIZE)
                        continue;
                    distance = $sqrt((x - c) * (x - c) + (y - r) * (y - r));
                    share = radius + 0.5 - distance;
                    if (share <= 0.0)
                        continue;
                    if (share > 1.0)
                        share = 1.0;
                    dark = int'(depth * share);
                    if (dark > int'(shade[y][x]))
                        shade[y][x] = 16'(dark);
                end
            end
        endfunction

        local function void stroke(gwe_wire line);
            int steps;
            steps = int'(line.length() * 3.0) + 2;
            for (int i = 0; i <= steps; i++) begin
                real c, r;
                line.at(real'(i) / steps, c, r);
                disc(c, r, line.width / 2.0, line.depth);
            end
        endfunction

        // The darkest trace segment sets each pixel within six sigma.
        local function void gaussian(gwe_trace line);
            int reach;
            reach = int'($ceil(6.0 * line.sigma));
            for (int i = 0; i + 1 < line.col.size(); i++) begin
                real c0, r0, c1, r1, length2;
                c0 = line.col[i];
                r0 = line.row[i];
                c1 = line.col[i + 1];
                r1 = line.row[i + 1];
                length2 = (c1 - c0) * (c1 - c0) + (r1 - r0) * (r1 - r0);
                for (int y = int'($floor((r0 < r1 ? r0 : r1))) - reach; y <= int'($ceil((r0 > r1 ? r0 : r1))) + reach; y++) begin
                    for (int x = int'($floor((c0 < c1 ? c0 : c1))) - reach; x <= int'($ceil((c0 > c1 ? c0 : c1))) + reach; x++) begin
                        real t, dc, dr, distance2, along;
                        int dark;
                        if (y < 0 || y >= SIZE || x < 0 || x >= SIZE)
                            continue;
                        t = length2 > 0.0 ? ((x - c0) * (c1 - c0) + (y - r0) * (r1 - r0)) / length2 : 0.0;
                        if (t < 0.0)
                            t = 0.0;
                        if (t > 1.0)
                            t = 1.0;
                        dc = x - (c0 + t * (c1 - c0));
                        dr = y - (r0 + t * (r1 - r0));
                        distance2 = dc * dc + dr * dr;
                        along = line.depth[i] + t * (line.depth[i + 1] - line.depth[i]);
                        dark = int'(along * $exp(-distance2 / (2.0 * line.sigma * line.sigma)));
                        if (dark > int'(shade[y][x]))
                            shade[y][x] = 16'(dark);
                    end
                end
            end
        endfunction

        function void render(gwe_frame frame, int index);
            int unsigned salt;
            for (int r = 0; r < SIZE; r++)
                for (int x = 0; x < SIZE; x++)
                    shade[r][x] = 0;
            foreach (clutter[i])
                stroke(clutter[i]);
            foreach (wires[i])
                stroke(wires[i]);
            foreach (spot_row[i])
                disc(spot_col[i], spot_row[i], 1.6, spot_depth);
            foreach (traces[i])
                gaussian(traces[i]);

            salt = hash(seed, 32'h7000 + index);
            for (int r = 0; r < SIZE; r++) begin
                for (int x = 0; x < SIZE; x++) begin
                    int value, dy, dx, blob;
                    dy = r - 600;
                    dx = x - 300;
                    blob = 40000 - (dy * dy + dx * dx);
                    blob = blob > 0 && shaded_blob ? (blob / 20) : 0;
                    value = level + row_term[r] + col_term[x] - blob - int'(shade[r][x])
                            + int'(hash(salt, r * SIZE + x) % (2 * noise + 1)) - noise;
                    if (value < 0)
                        value = 0;
                    if (value > 65535)
                        value = 65535;
                    frame.pixel[r][x] = 16'(value);
                end
            end
        endfunction
    endclass

endpackage
