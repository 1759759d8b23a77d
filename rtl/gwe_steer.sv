// Best of N steered second derivatives and its orientation, one result a cycle.
module gwe_steer
    import gwe_arith_pkg::*;
#(
    parameter int ORIENTATIONS = 8,
    parameter int SM_WIDTH     = FULL_SM_WIDTH,
    parameter int DF_WIDTH     = FULL_DF_WIDTH,
    parameter int XY_WIDTH     = FULL_XY_WIDTH
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       in_valid,
    input  logic signed [SM_WIDTH-1:0] in_sm,
    input  logic signed [DF_WIDTH-1:0] in_df,
    input  logic signed [XY_WIDTH-1:0] in_xy,
    output logic                       out_valid,
    output logic [MAGNITUDE_WIDTH-1:0] out_magnitude,
    output logic [INDEX_WIDTH-1:0]     out_index
);

    localparam int  OPERAND_WIDTH = (DF_WIDTH > XY_WIDTH) ? DF_WIDTH : XY_WIDTH;
    localparam int  SUM_WIDTH     = OPERAND_WIDTH + 11;
    localparam int  VALUE_WIDTH   = OPERAND_WIDTH + 1;
    localparam int  TOTAL_WIDTH   = ((SM_WIDTH > VALUE_WIDTH) ? SM_WIDTH : VALUE_WIDTH) + 1;
    localparam bit  PAIRED        = (ORIENTATIONS % 2) == 0;
    localparam int  CANDIDATES    = steer_candidates(ORIENTATIONS);
    localparam int  LEVELS        = PAIRED ? 2 : 3;
    localparam int  TREE_WIDTH    = PAIRED ? OPERAND_WIDTH : VALUE_WIDTH;
    localparam int  TAG_WIDTH     = $clog2(ORIENTATIONS);

    logic [STEER_LATENCY-1:0] valid_line;

    // FLAGS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_line <= '0;
        end else begin
            valid_line <= {valid_line[STEER_LATENCY-2:0], in_valid};
        end
    end

    assign out_valid = valid_line[STEER_LATENCY-1];

    // DELAYS
    logic signed [SM_WIDTH-1:0] sm_delay [STEER_LATENCY-1];

    always_ff @(posedge clk) begin
        sm_delay[0] <= in_sm;
        for (int stage = 1; stage < STEER_LATENCY - 1; stage++) begin
            sm_delay[stage] <= sm_delay[stage-1];
        end
    end

    if (shift_used(ORIENTATIONS, 1'b0)) begin : g_df_delay
        logic signed [DF_WIDTH-1:0] early;
        logic signed [DF_WIDTH-1:0] late;

        always_ff @(posedge clk) begin
            early <= in_df;
            late  <= early;
        end
    end

    if (shift_used(ORIENTATIONS, 1'b1)) begin : g_xy_delay
        logic signed [XY_WIDTH-1:0] early;
        logic signed [XY_WIDTH-1:0] late;

        always_ff @(posedge clk) begin
            early <= in_xy;
            late  <= early;
        end
    end

    // CONSTANT MULTIPLIERS
    // Each product is built from the canonical signed digits of its constant, the lower half
    // of the digits and the upper half in the first stage and their sum in the second. Sums
    // are kept without the constant's trailing zeros.
    for (genvar sine = 0; sine < 2; sine++) begin : g_operand
        localparam int WIDTH = sine ? XY_WIDTH : DF_WIDTH;

        for (genvar slot = 0; slot < multiplier_count(ORIENTATIONS, sine); slot++) begin : g_slot
            localparam int CONSTANT     = multiplier_constant(ORIENTATIONS, sine, slot);
            localparam int TERMS        = csd_terms(CONSTANT);
            localparam int LOW_TERMS    = (TERMS + 1) / 2;
            localparam int LOW_SHIFT    = csd_shift(CONSTANT, 0);
            localparam int HIGH_SHIFT   = csd_shift(CONSTANT, LOW_TERMS);
            localparam int LOW_WIDTH    = WIDTH + csd_shift(CONSTANT, LOW_TERMS - 1) - LOW_SHIFT + 1;
            localparam int HIGH_WIDTH   = WIDTH + csd_shift(CONSTANT, TERMS - 1) - HIGH_SHIFT + 1;
            localparam int SCALED_WIDTH = WIDTH + 10 - LOW_SHIFT;

            logic signed [LOW_WIDTH-1:0]    low_next;
            logic signed [HIGH_WIDTH-1:0]   high_next;
            logic signed [LOW_WIDTH-1:0]    low_sum;
            logic signed [HIGH_WIDTH-1:0]   high_sum;
            logic signed [WIDTH-1:0]        operand;
            logic signed [SCALED_WIDTH-1:0] product;   // CONSTANT * operand >>> LOW_SHIFT

            if (sine) begin : g_xy
                assign operand = in_xy;
            end else begin : g_df
                assign operand = in_df;
            end

            always_comb begin
                low_next = '0;
                for (int term = 0; term < LOW_TERMS; term++) begin
                    if (csd_minus(CONSTANT, term)) begin
                        low_next = low_next - (LOW_WIDTH'(operand) <<< (csd_shift(CONSTANT, term) - LOW_SHIFT));
                    end else begin
                        low_next = low_next + (LOW_WIDTH'(operand) <<< (csd_shift(CONSTANT, term) - LOW_SHIFT));
                    end
                end
            end

            always_comb begin
                high_next = '0;
                for (int term = LOW_TERMS; term < TERMS; term++) begin
                    if (csd_minus(CONSTANT, term)) begin
                        high_next = high_next - (HIGH_WIDTH'(operand) <<< (csd_shift(CONSTANT, term) - HIGH_SHIFT));
                    end else begin
                        high_next = high_next + (HIGH_WIDTH'(operand) <<< (csd_shift(CONSTANT, term) - HIGH_SHIFT));
                    end
                end
            end

            always_ff @(posedge clk) begin
                low_sum  <= low_next;
                high_sum <= high_next;
                product  <= SCALED_WIDTH'(low_sum) + (SCALED_WIDTH'(high_sum) <<< (HIGH_SHIFT - LOW_SHIFT));
            end
        end
    end

    // STEERED SUMS
    // A paired candidate k stands for k and k + N/2. Its value is floor(|sum| / 1024), taken
    // as the complement of the quotient plus one when the remainder is zero.
    logic [TREE_WIDTH-1:0]  tree_value [LEVELS+1][CANDIDATES];
    logic [TAG_WIDTH-1:0]   tree_index [LEVELS+1][CANDIDATES];

    for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
        localparam int COS       = steer_cos(ORIENTATIONS, candidate);
        localparam int SIN       = steer_sin(ORIENTATIONS, candidate);
        localparam bit LOW_CLEAR = (COS == 0 || magnitude(COS) == 1024) && (SIN == 0 || magnitude(SIN) == 1024);

        logic signed [SUM_WIDTH-1:0]   cos_term;
        logic signed [SUM_WIDTH-1:0]   sin_term;
        logic signed [SUM_WIDTH-1:0]   sum;
        logic signed [VALUE_WIDTH-1:0] quotient;

        if (COS == 0) begin : g_cos_zero
            assign cos_term = '0;
        end else if (is_power_of_two(COS)) begin : g_cos_shift
            assign cos_term = SUM_WIDTH'(g_df_delay.late) <<< shift_of(COS);
        end else begin : g_cos_product
            assign cos_term = SUM_WIDTH'(g_operand[0].g_slot[multiplier_slot(ORIENTATIONS, candidate, 1'b0)].product) <<< csd_shift(magnitude(COS), 0);
        end

        if (SIN == 0) begin : g_sin_zero
            assign sin_term = '0;
        end else if (is_power_of_two(SIN)) begin : g_sin_shift
            assign sin_term = SUM_WIDTH'(g_xy_delay.late) <<< shift_of(SIN);
        end else begin : g_sin_product
            assign sin_term = SUM_WIDTH'(g_operand[1].g_slot[multiplier_slot(ORIENTATIONS, candidate, 1'b1)].product) <<< csd_shift(magnitude(SIN), 0);
        end

        if (COS < 0 && SIN < 0) begin : g_minus_both
            assign sum = -cos_term - sin_term;
        end else if (COS < 0) begin : g_minus_cos
            assign sum = sin_term - cos_term;
        end else if (SIN < 0) begin : g_minus_sin
            assign sum = cos_term - sin_term;
        end else begin : g_plus
            assign sum = cos_term + sin_term;
        end

        always_ff @(posedge clk) begin
            quotient <= VALUE_WIDTH'(sum >>> 10);
        end

        if (PAIRED) begin : g_fold
            logic                  low_zero;
            logic [TREE_WIDTH-1:0] folded;
            logic                  negative;

            if (LOW_CLEAR) begin : g_clear
                assign low_zero = 1'b1;
            end else begin : g_remainder
                always_ff @(posedge clk) begin
                    low_zero <= sum[9:0] == '0;
                end
            end

            always_ff @(posedge clk) begin
                negative <= quotient[VALUE_WIDTH-1];
                if (quotient[VALUE_WIDTH-1]) begin
                    folded <= TREE_WIDTH'(~quotient) + TREE_WIDTH'(low_zero);
                end else begin
                    folded <= TREE_WIDTH'(quotient);
                end
            end

            assign tree_value[0][candidate] = folded;
            assign tree_index[0][candidate] = negative ? TAG_WIDTH'(candidate + ORIENTATIONS / 2) : TAG_WIDTH'(candidate);
        end else begin : g_direct
            assign tree_value[0][candidate] = quotient;
            assign tree_index[0][candidate] = TAG_WIDTH'(candidate);
        end
    end

    // COMPARISON TREE
    function automatic logic signed [TREE_WIDTH:0] widen(logic [TREE_WIDTH-1:0] value);
        return PAIRED ? {1'b0, value} : {value[TREE_WIDTH-1], value};
    endfunction

    // Equal values go to the lower orientation index.
    function automatic logic beats(logic [TREE_WIDTH-1:0] value_a, logic [TAG_WIDTH-1:0] index_a,
                                   logic [TREE_WIDTH-1:0] value_b, logic [TAG_WIDTH-1:0] index_b);
        return (widen(value_a) > widen(value_b)) || ((value_a == value_b) && (index_a < index_b));
    endfunction

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar group = 0; group < tree_width(CANDIDATES, LEVELS, level + 1); group++) begin : g_group
            localparam int SIZE  = group_size(CANDIDATES, LEVELS, level, group);
            localparam int FIRST = group_start(CANDIDATES, LEVELS, level, group);

            if (SIZE == 1) begin : g_single
                always_ff @(posedge clk) begin
                    tree_value[level+1][group] <= tree_value[level][FIRST];
                    tree_index[level+1][group] <= tree_index[level][FIRST];
                end
            end else if (SIZE == 2) begin : g_pair
                always_ff @(posedge clk) begin
                    if (beats(tree_value[level][FIRST+1], tree_index[level][FIRST+1],
                              tree_value[level][FIRST], tree_index[level][FIRST])) begin
                        tree_value[level+1][group] <= tree_value[level][FIRST+1];
                        tree_index[level+1][group] <= tree_index[level][FIRST+1];
                    end else begin
                        tree_value[level+1][group] <= tree_value[level][FIRST];
                        tree_index[level+1][group] <= tree_index[level][FIRST];
                    end
                end
            end else begin : g_triple
                logic first_beats_second;
                logic first_beats_third;
                logic second_beats_third;

                assign first_beats_second = beats(tree_value[level][FIRST], tree_index[level][FIRST],
                                                  tree_value[level][FIRST+1], tree_index[level][FIRST+1]);
                assign first_beats_third  = beats(tree_value[level][FIRST], tree_index[level][FIRST],
                                                  tree_value[level][FIRST+2], tree_index[level][FIRST+2]);
                assign second_beats_third = beats(tree_value[level][FIRST+1], tree_index[level][FIRST+1],
                                                  tree_value[level][FIRST+2], tree_index[level][FIRST+2]);

                always_ff @(posedge clk) begin
                    if (first_beats_second && first_beats_third) begin
                        tree_value[level+1][group] <= tree_value[level][FIRST];
                        tree_index[level+1][group] <= tree_index[level][FIRST];
                    end else if (!first_beats_second && second_beats_third) begin
                        tree_value[level+1][group] <= tree_value[level][FIRST+1];
                        tree_index[level+1][group] <= tree_index[level][FIRST+1];
                    end else begin
                        tree_value[level+1][group] <= tree_value[level][FIRST+2];
                        tree_index[level+1][group] <= tree_index[level][FIRST+2];
                    end
                end
            end
        end
    end

    // MAGNITUDE
    logic signed [TOTAL_WIDTH-1:0] total;
    logic [TAG_WIDTH-1:0]          index;

    assign total = TOTAL_WIDTH'(sm_delay[STEER_LATENCY-2]) + TOTAL_WIDTH'(widen(tree_value[LEVELS][0]));

    always_ff @(posedge clk) begin
        if (total < 0) begin
            out_magnitude <= '0;
        end else if ((total >>> 3) > 4095) begin
            out_magnitude <= '1;
        end else begin
            out_magnitude <= MAGNITUDE_WIDTH'(total >>> 3);
        end
        index <= tree_index[LEVELS][0];
    end

    assign out_index = INDEX_WIDTH'(index);

endmodule
