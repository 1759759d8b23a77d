// Latencies, widths and steering constants of the filter and steering pipelines.
package gwe_arith_pkg;

    // LATENCIES
    localparam int FULL_FILTER_LATENCY = 10;  // column x in to its bases out
    localparam int HALF_FILTER_LATENCY = 9;   // decimated column X in to its bases out
    localparam int STEER_LATENCY       = 7;   // bases in to best orientation out
    localparam int HALF_STEER_LATENCY  = 9;   // bases in, every second cycle, to best orientation out

    // WIDTHS
    localparam int FULL_SM_WIDTH   = 20;
    localparam int FULL_DF_WIDTH   = 20;
    localparam int FULL_XY_WIDTH   = 19;
    localparam int HALF_SM_WIDTH   = 20;
    localparam int HALF_DF_WIDTH   = 20;
    localparam int HALF_XY_WIDTH   = 20;
    localparam int MAGNITUDE_WIDTH = 12;
    localparam int INDEX_WIDTH     = 4;

    // STEERING CONSTANTS
    // round(1024 cos(2 pi k / N)) and round(1024 sin(2 pi k / N)), half away from zero. The two
    // tables below are printed by scripts/steer_constants.py.
    function automatic int steer_cos(int orientations, int k);
        case (orientations)
            6: case (k)
                0: return 1024;
                1: return 512;
                2: return -512;
                3: return -1024;
                4: return -512;
                5: return 512;
                default: return 0;
            endcase
            7: case (k)
                0: return 1024;
                1: return 638;
                2: return -228;
                3: return -923;
                4: return -923;
                5: return -228;
                6: return 638;
                default: return 0;
            endcase
            8: case (k)
                0: return 1024;
                1: return 724;
                2: return 0;
                3: return -724;
                4: return -1024;
                5: return -724;
                6: return 0;
                7: return 724;
                default: return 0;
            endcase
            9: case (k)
                0: return 1024;
                1: return 784;
                2: return 178;
                3: return -512;
                4: return -962;
                5: return -962;
                6: return -512;
                7: return 178;
                8: return 784;
                default: return 0;
            endcase
            10: case (k)
                0: return 1024;
                1: return 828;
                2: return 316;
                3: return -316;
                4: return -828;
                5: return -1024;
                6: return -828;
                7: return -316;
                8: return 316;
                9: return 828;
                default: return 0;
            endcase
            default: return 0;
        endcase
    endfunction

    function automatic int steer_sin(int orientations, int k);
        case (orientations)
            6: case (k)
                0: return 0;
                1: return 887;
                2: return 887;
                3: return 0;
                4: return -887;
                5: return -887;
                default: return 0;
            endcase
            7: case (k)
                0: return 0;
                1: return 801;
                2: return 998;
                3: return 444;
                4: return -444;
                5: return -998;
                6: return -801;
                default: return 0;
            endcase
            8: case (k)
                0: return 0;
                1: return 724;
                2: return 1024;
                3: return 724;
                4: return 0;
                5: return -724;
                6: return -1024;
                7: return -724;
                default: return 0;
            endcase
            9: case (k)
                0: return 0;
                1: return 658;
                2: return 1008;
                3: return 887;
                4: return 350;
                5: return -350;
                6: return -887;
                7: return -1008;
                8: return -658;
                default: return 0;
            endcase
            10: case (k)
                0: return 0;
                1: return 602;
                2: return 974;
                3: return 974;
                4: return 602;
                5: return 0;
                6: return -602;
                7: return -974;
                8: return -974;
                9: return -602;
                default: return 0;
            endcase
            default: return 0;
        endcase
    endfunction

    function automatic int steer_constant(int orientations, int k, bit sine);
        return sine ? steer_sin(orientations, k) : steer_cos(orientations, k);
    endfunction

    // CANDIDATES
    // With an even count, orientation k + N/2 has the negated constants of k, so only
    // k < N/2 is formed and the sign of its sum picks between the two.
    function automatic int steer_candidates(int orientations);
        return (orientations % 2 == 0) ? orientations / 2 : orientations;
    endfunction

    function automatic int magnitude(int value);
        return (value < 0) ? -value : value;
    endfunction

    function automatic bit is_power_of_two(int value);
        int size;
        size = magnitude(value);
        return (size != 0) && ((size & (size - 1)) == 0);
    endfunction

    function automatic bit needs_multiplier(int value);
        return (value != 0) && !is_power_of_two(value);
    endfunction

    function automatic int shift_of(int value);
        int size;
        int bits;
        size = magnitude(value);
        bits = 0;
        while (size > 1) begin
            size = size / 2;
            bits = bits + 1;
        end
        return bits;
    endfunction

    // MULTIPLIER SLOTS
    // Each distinct magnitude that is not a power of two gets one constant multiplier.
    function automatic bit first_of_magnitude(int orientations, int k, bit sine);
        int size;
        size = magnitude(steer_constant(orientations, k, sine));
        for (int other = 0; other < k; other++) begin
            if (magnitude(steer_constant(orientations, other, sine)) == size) begin
                return 1'b0;
            end
        end
        return needs_multiplier(size);
    endfunction

    function automatic int multiplier_count(int orientations, bit sine);
        int count;
        count = 0;
        for (int k = 0; k < steer_candidates(orientations); k++) begin
            if (first_of_magnitude(orientations, k, sine)) begin
                count = count + 1;
            end
        end
        return count;
    endfunction

    function automatic int multiplier_constant(int orientations, bit sine, int slot);
        int count;
        count = 0;
        for (int k = 0; k < steer_candidates(orientations); k++) begin
            if (first_of_magnitude(orientations, k, sine)) begin
                if (count == slot) begin
                    return magnitude(steer_constant(orientations, k, sine));
                end
                count = count + 1;
            end
        end
        return 0;
    endfunction

    function automatic int multiplier_slot(int orientations, int k, bit sine);
        int size;
        size = magnitude(steer_constant(orientations, k, sine));
        for (int slot = 0; slot < multiplier_count(orientations, sine); slot++) begin
            if (multiplier_constant(orientations, sine, slot) == size) begin
                return slot;
            end
        end
        return 0;
    endfunction

    function automatic bit shift_used(int orientations, bit sine);
        for (int k = 0; k < steer_candidates(orientations); k++) begin
            if (is_power_of_two(steer_constant(orientations, k, sine))) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // CANONICAL SIGNED DIGITS
    // Terms are counted from the least significant digit.
    function automatic int csd_terms(int value);
        int rest;
        int count;
        rest = value;
        count = 0;
        while (rest != 0) begin
            if (rest % 2 != 0) begin
                rest = rest - (2 - (rest % 4));
                count = count + 1;
            end
            rest = rest / 2;
        end
        return count;
    endfunction

    function automatic int csd_shift(int value, int term);
        int rest;
        int count;
        int position;
        rest = value;
        count = 0;
        position = 0;
        while (rest != 0) begin
            if (rest % 2 != 0) begin
                if (count == term) begin
                    return position;
                end
                rest = rest - (2 - (rest % 4));
                count = count + 1;
            end
            rest = rest / 2;
            position = position + 1;
        end
        return 0;
    endfunction

    function automatic bit csd_minus(int value, int term);
        int rest;
        int count;
        rest = value;
        count = 0;
        while (rest != 0) begin
            if (rest % 2 != 0) begin
                if (count == term) begin
                    return (rest % 4) == 3;
                end
                rest = rest - (2 - (rest % 4));
                count = count + 1;
            end
            rest = rest / 2;
        end
        return 1'b0;
    endfunction

    // COMPARISON TREE
    // A level halves the entries, or takes three at a time where the levels left could
    // not otherwise reach one.
    function automatic int tree_width(int count, int levels, int level);
        int width;
        width = count;
        for (int step = 0; step < level; step++) begin
            width = ((width + 1) / 2 < (1 << (levels - step - 1))) ? (width + 1) / 2 : (1 << (levels - step - 1));
        end
        return width;
    endfunction

    function automatic int group_size(int count, int levels, int level, int group);
        int entries;
        int groups;
        int triples;
        int pairs;
        entries = tree_width(count, levels, level);
        groups = tree_width(count, levels, level + 1);
        triples = (entries > 2 * groups) ? entries - 2 * groups : 0;
        pairs = (triples > 0) ? groups - triples : entries - groups;
        if (group < triples) begin
            return 3;
        end
        if (group < triples + pairs) begin
            return 2;
        end
        return 1;
    endfunction

    function automatic int group_start(int count, int levels, int level, int group);
        int start;
        start = 0;
        for (int earlier = 0; earlier < group; earlier++) begin
            start = start + group_size(count, levels, level, earlier);
        end
        return start;
    endfunction

endpackage
