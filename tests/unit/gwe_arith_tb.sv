// Unit testbench of the filter and steering pipelines against the response arithmetic.

module gwe_arith_tb;
    import gwe_arith_pkg::*;

    localparam int LINES      = 26;
    localparam int FIRST_N    = 6;
    localparam int LAST_N     = 10;
    localparam int VECTORS    = 30000;
    localparam real PI        = 3.14159265358979323846;

    localparam int G  [7] = '{1, 6, 15, 20, 15, 6, 1};
    localparam int G1 [7] = '{-1, -4, -5, 0, 5, 4, 1};
    localparam int G2 [7] = '{1, 2, -1, -4, -1, 2, 1};
    localparam int H  [5] = '{1, 4, 6, 4, 1};
    localparam int H1 [5] = '{-1, -2, 0, 2, 1};
    localparam int H2 [5] = '{1, 0, -2, 0, 1};

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;
    int   errors = 0;
    int   checked_full = 0;
    int   checked_half = 0;
    bit   full_done = 1'b0;
    bit   half_done = 1'b0;
    bit   random_done = 1'b0;
    int   steer_checked [FIRST_N:LAST_N][4];

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // REFERENCE ARITHMETIC
    function automatic longint clamp(longint value, longint low, longint high);
        return (value < low) ? low : (value > high) ? high : value;
    endfunction

    function automatic int round_away(real value);
        return (value < 0.0) ? -$rtoi(-value + 0.5) : $rtoi(value + 0.5);
    endfunction

    function automatic void steer_model(int count, longint sm, longint df, longint xy,
                                        output int magnitude, output int index);
        longint best;
        longint response;
        best = 0;
        index = 0;
        for (int k = 0; k < count; k++) begin
            response = (1024 * sm + round_away(1024.0 * $cos(2.0 * PI * k / count)) * df
                        + round_away(1024.0 * $sin(2.0 * PI * k / count)) * xy) >>> 10;
            if (k == 0 || response > best) begin
                best = response;
                index = k;
            end
        end
        magnitude = int'(clamp(best >>> 3, 0, 4095));
    endfunction

    int full_block [7][1024];
    int half_block [5][512];

    function automatic void full_model(int x, output longint sm, output longint df, output longint xy);
        longint across;
        longint along;
        longint mixed;
        longint v0;
        longint v1;
        longint v2;
        int column;
        across = 0;
        along = 0;
        mixed = 0;
        for (int k = -3; k <= 3; k++) begin
            column = int'(clamp(longint'(x) + longint'(k), 0, 1023));
            v0 = 0;
            v1 = 0;
            v2 = 0;
            for (int row = 0; row < 7; row++) begin
                v0 += G[row] * full_block[row][column];
                v1 += G1[row] * full_block[row][column];
                v2 += G2[row] * full_block[row][column];
            end
            across += G2[k+3] * (v0 >>> 4);
            along  += G[k+3] * (v2 >>> 4);
            mixed  += G1[k+3] * (v1 >>> 4);
        end
        sm = (across + along) >>> 3;
        df = (across - along) >>> 3;
        xy = mixed >>> 2;
    endfunction

    function automatic void half_model(int x, output longint sm, output longint df, output longint xy);
        longint across;
        longint along;
        longint mixed;
        longint u0;
        longint u1;
        longint u2;
        int column;
        across = 0;
        along = 0;
        mixed = 0;
        for (int k = -2; k <= 2; k++) begin
            column = int'(clamp(longint'(x) + longint'(k), 0, 511));
            u0 = 0;
            u1 = 0;
            u2 = 0;
            for (int row = 0; row < 5; row++) begin
                u0 += H[row] * half_block[row][column];
                u1 += H1[row] * half_block[row][column];
                u2 += H2[row] * half_block[row][column];
            end
            across += H2[k+2] * u0;
            along  += H[k+2] * u2;
            mixed  += H1[k+2] * u1;
        end
        sm = (across + along) >>> 3;
        df = (across - along) >>> 3;
        xy = mixed >>> 2;
    endfunction

    // PIXEL PATTERNS
    // Patterns 0 to 6 are the edge cases, the rest random.
    function automatic int pixel(int pattern, int row, int column, int rows, int columns);
        case (pattern)
            0: return 0;
            1: return 65535;
            2: return (column % 2 != 0) ? 65535 : 0;
            3: return (row % 2 != 0) ? 65535 : 0;
            4: return ((row + column) % 2 != 0) ? 65535 : 0;
            5: return ((column >= columns / 2) != (row > rows / 2)) ? 65535 : 0;
            6: return ($urandom % 2 != 0) ? 65535 : 0;
            7: return ((column % 16) < 3) ? 1000 : 60000;
            default: return $urandom % 65536;
        endcase
    endfunction

    // DEVICES UNDER TEST
    logic                            full_in_valid = 1'b0;
    logic                            full_in_first = 1'b0;
    logic [6:0][15:0]                full_in_column = '0;
    logic                            full_out_valid;
    logic signed [FULL_SM_WIDTH-1:0] full_sm;
    logic signed [FULL_DF_WIDTH-1:0] full_df;
    logic signed [FULL_XY_WIDTH-1:0] full_xy;

    logic                            half_in_valid = 1'b0;
    logic                            half_in_first = 1'b0;
    logic                            half_in_last = 1'b0;
    logic [4:0][15:0]                half_in_column = '0;
    logic                            half_out_valid;
    logic signed [HALF_SM_WIDTH-1:0] half_sm;
    logic signed [HALF_DF_WIDTH-1:0] half_df;
    logic signed [HALF_XY_WIDTH-1:0] half_xy;

    logic                            random_full_valid = 1'b0;
    logic signed [FULL_SM_WIDTH-1:0] random_full_sm = '0;
    logic signed [FULL_DF_WIDTH-1:0] random_full_df = '0;
    logic signed [FULL_XY_WIDTH-1:0] random_full_xy = '0;
    logic                            random_half_valid = 1'b0;
    logic signed [HALF_SM_WIDTH-1:0] random_half_sm = '0;
    logic signed [HALF_DF_WIDTH-1:0] random_half_df = '0;
    logic signed [HALF_XY_WIDTH-1:0] random_half_xy = '0;

    gwe_full_filter full_filter (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (full_in_valid),
        .in_first  (full_in_first),
        .in_column (full_in_column),
        .out_valid (full_out_valid),
        .out_sm    (full_sm),
        .out_df    (full_df),
        .out_xy    (full_xy)
    );

    gwe_half_filter half_filter (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (half_in_valid),
        .in_first  (half_in_first),
        .in_last   (half_in_last),
        .in_column (half_in_column),
        .out_valid (half_out_valid),
        .out_sm    (half_sm),
        .out_df    (half_df),
        .out_xy    (half_xy)
    );

    // FILTER CHECKS
    typedef struct {
        int     cycle;
        longint sm;
        longint df;
        longint xy;
    } bases_t;

    typedef struct {
        int cycle;
        int magnitude;
        int index;
    } best_t;

    bases_t full_expected [$];
    bases_t half_expected [$];
    longint full_peak [3] = '{0, 0, 0};
    longint half_peak [3] = '{0, 0, 0};

    function automatic void note_peak(ref longint peak [3], input bases_t item);
        peak[0] = (item.sm < 0 ? -item.sm : item.sm) > peak[0] ? (item.sm < 0 ? -item.sm : item.sm) : peak[0];
        peak[1] = (item.df < 0 ? -item.df : item.df) > peak[1] ? (item.df < 0 ? -item.df : item.df) : peak[1];
        peak[2] = (item.xy < 0 ? -item.xy : item.xy) > peak[2] ? (item.xy < 0 ? -item.xy : item.xy) : peak[2];
    endfunction
    int     full_column = 0;
    int     half_column = 0;

    always @(posedge clk) begin
        bases_t item;
        if (full_in_valid) begin
            if (full_in_first) begin
                full_column = 0;
            end
            item.cycle = cycle;
            full_model(full_column, item.sm, item.df, item.xy);
            note_peak(full_peak, item);
            full_expected.push_back(item);
            full_column++;
        end
        if (full_out_valid) begin
            if (full_expected.size() == 0) begin
                $error("full filter: output without input at cycle %0d", cycle);
                errors++;
            end else begin
                item = full_expected.pop_front();
                if (cycle - item.cycle != FULL_FILTER_LATENCY || longint'(full_sm) != item.sm || longint'(full_df) != item.df || longint'(full_xy) != item.xy) begin
                    if (errors < 20) begin
                        $error("full filter: latency %0d, got %0d %0d %0d, expected %0d %0d %0d",
                               cycle - item.cycle, full_sm, full_df, full_xy, item.sm, item.df, item.xy);
                    end
                    errors++;
                end
                checked_full++;
            end
        end
    end

    always @(posedge clk) begin
        bases_t item;
        if (half_in_valid) begin
            if (half_in_first) begin
                half_column = 0;
            end
            item.cycle = cycle;
            half_model(half_column, item.sm, item.df, item.xy);
            note_peak(half_peak, item);
            half_expected.push_back(item);
            half_column++;
        end
        if (half_out_valid) begin
            if (half_expected.size() == 0) begin
                $error("half filter: output without input at cycle %0d", cycle);
                errors++;
            end else begin
                item = half_expected.pop_front();
                if (cycle - item.cycle != HALF_FILTER_LATENCY || longint'(half_sm) != item.sm || longint'(half_df) != item.df || longint'(half_xy) != item.xy) begin
                    if (errors < 20) begin
                        $error("half filter: latency %0d, got %0d %0d %0d, expected %0d %0d %0d",
                               cycle - item.cycle, half_sm, half_df, half_xy, item.sm, item.df, item.xy);
                    end
                    errors++;
                end
                checked_half++;
            end
        end
    end

    // STEERING CHECKS
    // Every orientation count is built four times: on the filter outputs and on random
    // vectors, at each resolution.
    for (genvar count = FIRST_N; count <= LAST_N; count++) begin : g_count
        for (genvar variant = 0; variant < 4; variant++) begin : g_variant
            localparam bit HALF    = variant >= 2;
            localparam int LATENCY = HALF ? HALF_STEER_LATENCY : STEER_LATENCY;

            logic         in_valid;
            logic [20:0]  in_sm;
            logic [20:0]  in_df;
            logic [20:0]  in_xy;
            logic         out_valid;
            logic [11:0]  out_magnitude;
            logic [3:0]   out_index;
            best_t        expected [$];

            if (variant == 0) begin : g_full_chain
                assign in_valid = full_out_valid;
                assign in_sm    = 21'(full_sm);
                assign in_df    = 21'(full_df);
                assign in_xy    = 21'(full_xy);
            end else if (variant == 1) begin : g_full_random
                assign in_valid = random_full_valid;
                assign in_sm    = 21'(random_full_sm);
                assign in_df    = 21'(random_full_df);
                assign in_xy    = 21'(random_full_xy);
            end else if (variant == 2) begin : g_half_chain
                assign in_valid = half_out_valid;
                assign in_sm    = 21'(half_sm);
                assign in_df    = 21'(half_df);
                assign in_xy    = 21'(half_xy);
            end else begin : g_half_random
                assign in_valid = random_half_valid;
                assign in_sm    = 21'(random_half_sm);
                assign in_df    = 21'(random_half_df);
                assign in_xy    = 21'(random_half_xy);
            end

            if (HALF) begin : g_shared
                gwe_steer_shared #(.ORIENTATIONS(count)) steer (
                    .clk           (clk),
                    .rst_n         (rst_n),
                    .in_valid      (in_valid),
                    .in_sm         (in_sm[HALF_SM_WIDTH-1:0]),
                    .in_df         (in_df[HALF_DF_WIDTH-1:0]),
                    .in_xy         (in_xy[HALF_XY_WIDTH-1:0]),
                    .out_valid     (out_valid),
                    .out_magnitude (out_magnitude),
                    .out_index     (out_index)
                );
            end else begin : g_full
                gwe_steer #(.ORIENTATIONS(count)) steer (
                    .clk           (clk),
                    .rst_n         (rst_n),
                    .in_valid      (in_valid),
                    .in_sm         (in_sm[FULL_SM_WIDTH-1:0]),
                    .in_df         (in_df[FULL_DF_WIDTH-1:0]),
                    .in_xy         (in_xy[FULL_XY_WIDTH-1:0]),
                    .out_valid     (out_valid),
                    .out_magnitude (out_magnitude),
                    .out_index     (out_index)
                );
            end

            always @(posedge clk) begin
                best_t item;
                if (in_valid) begin
                    item.cycle = cycle;
                    steer_model(count, longint'($signed(in_sm)), longint'($signed(in_df)), longint'($signed(in_xy)), item.magnitude, item.index);
                    expected.push_back(item);
                end
                if (out_valid) begin
                    if (expected.size() == 0) begin
                        $error("steering N=%0d variant %0d: output without input", count, variant);
                        errors++;
                    end else begin
                        item = expected.pop_front();
                        if (cycle - item.cycle != LATENCY || int'(out_magnitude) != item.magnitude || int'(out_index) != item.index) begin
                            if (errors < 20) begin
                                $error("steering N=%0d variant %0d: latency %0d, got %0d/%0d, expected %0d/%0d",
                                       count, variant, cycle - item.cycle, out_magnitude, out_index,
                                       item.magnitude, item.index);
                            end
                            errors++;
                        end
                        steer_checked[count][variant]++;
                    end
                end
            end
        end
    end

    // STIMULUS
    task automatic drive_full_lines();
        for (int line = 0; line < LINES; line++) begin
            int pattern;
            pattern = line;
            for (int row = 0; row < 7; row++) begin
                for (int column = 0; column < 1024; column++) begin
                    full_block[row][column] = pixel(pattern, row, column, 7, 1024);
                end
            end
            for (int column = 0; column < 1024; column++) begin
                @(negedge clk);
                full_in_valid = 1'b1;
                full_in_first = column == 0;
                for (int row = 0; row < 7; row++) begin
                    full_in_column[row] = 16'(full_block[row][column]);
                end
            end
            @(negedge clk);
            full_in_valid = 1'b0;
            full_in_first = 1'b0;
            for (int gap = 0; gap < 32 + $urandom % 8; gap++) begin
                full_in_column = 112'({$urandom, $urandom, $urandom, $urandom});
                @(negedge clk);
            end
        end
        full_done = 1'b1;
    endtask

    task automatic drive_half_lines();
        for (int line = 0; line < LINES; line++) begin
            int pattern;
            pattern = (line + 3) % LINES;
            for (int row = 0; row < 5; row++) begin
                for (int column = 0; column < 512; column++) begin
                    half_block[row][column] = pixel(pattern, row, column, 5, 512);
                end
            end
            for (int column = 0; column < 512; column++) begin
                @(negedge clk);
                half_in_valid = 1'b1;
                half_in_first = column == 0;
                half_in_last  = column == 511;
                for (int row = 0; row < 5; row++) begin
                    half_in_column[row] = 16'(half_block[row][column]);
                end
                @(negedge clk);
                half_in_valid  = 1'b0;
                half_in_first  = 1'b0;
                half_in_last   = 1'b0;
                half_in_column = 80'({$urandom, $urandom, $urandom});
            end
            for (int gap = 0; gap < 32 + $urandom % 8; gap++) begin
                @(negedge clk);
                half_in_column = 80'({$urandom, $urandom, $urandom});
            end
        end
        half_done = 1'b1;
    endtask

    function automatic longint random_value(int width);
        longint top;
        top = (longint'(1) <<< (width - 1)) - 1;
        case ($urandom % 8)
            0: return top;
            1: return -top - 1;
            2: return 0;
            3: return longint'($urandom) % 64 - 32;
            4: return longint'($urandom) % 4096 - 2048;
            default: return longint'($urandom) % (2 * top + 2) - top - 1;
        endcase
    endfunction

    task automatic drive_random();
        for (int vector = 0; vector < VECTORS; vector++) begin
            @(negedge clk);
            random_full_valid = ($urandom % 8) != 0;
            random_full_sm    = FULL_SM_WIDTH'(random_value(FULL_SM_WIDTH));
            random_full_df    = FULL_DF_WIDTH'(random_value(FULL_DF_WIDTH));
            random_full_xy    = FULL_XY_WIDTH'(random_value(FULL_XY_WIDTH));
            if (random_half_valid) begin
                random_half_valid = 1'b0;
            end else begin
                random_half_valid = ($urandom % 4) != 0;
            end
            random_half_sm = HALF_SM_WIDTH'(random_value(HALF_SM_WIDTH));
            random_half_df = HALF_DF_WIDTH'(random_value(HALF_DF_WIDTH));
            random_half_xy = HALF_XY_WIDTH'(random_value(HALF_XY_WIDTH));
        end
        @(negedge clk);
        random_full_valid = 1'b0;
        random_half_valid = 1'b0;
        random_done = 1'b1;
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        fork
            drive_full_lines();
            drive_half_lines();
            drive_random();
        join
        repeat (40) @(posedge clk);
        if (checked_full != LINES * 1024 || checked_half != LINES * 512) begin
            $error("filters: %0d and %0d outputs checked", checked_full, checked_half);
            errors++;
        end
        if (full_expected.size() != 0 || half_expected.size() != 0) begin
            $error("filters: outputs missing");
            errors++;
        end
        $display("full filter %0d, half filter %0d outputs checked", checked_full, checked_half);
        $display("largest |Sm| |Df| |Xy|: full %0d %0d %0d, half %0d %0d %0d",
                 full_peak[0], full_peak[1], full_peak[2], half_peak[0], half_peak[1], half_peak[2]);
        for (int count = FIRST_N; count <= LAST_N; count++) begin
            $display("steering N=%0d: %0d full and %0d half results on the filters, %0d and %0d on random vectors",
                     count, steer_checked[count][0], steer_checked[count][2], steer_checked[count][1], steer_checked[count][3]);
            if (steer_checked[count][0] != LINES * 1024 || steer_checked[count][2] != LINES * 512 ||
                steer_checked[count][1] < VECTORS / 2 || steer_checked[count][3] < VECTORS / 4) begin
                $error("steering N=%0d: too few results checked", count);
                errors++;
            end
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $error("FAIL: %0d mismatches", errors);
        end
        $finish;
    end

endmodule
