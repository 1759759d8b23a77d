// Half-resolution steering that forms two groups of orientations in successive cycles.
module gwe_steer_shared
    import gwe_arith_pkg::*;
#(
    parameter int ORIENTATIONS = 8,
    parameter int SM_WIDTH     = HALF_SM_WIDTH,
    parameter int DF_WIDTH     = HALF_DF_WIDTH,
    parameter int XY_WIDTH     = HALF_XY_WIDTH
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       in_valid,    // never in two cycles in a row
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
    localparam bit  QUARTERED     = (ORIENTATIONS % 4) == 0;
    localparam int  SLOTS         = PAIRED ? 1 + (ORIENTATIONS / 2 - 1) / 2 : 1 + (ORIENTATIONS - 1) / 2;
    localparam int  LEVELS        = PAIRED ? 1 : 2;
    localparam int  TREE_WIDTH    = PAIRED ? OPERAND_WIDTH : VALUE_WIDTH;
    localparam int  TAG_WIDTH     = $clog2(ORIENTATIONS);
    localparam int  HOLDS         = (HALF_STEER_LATENCY - 1) / 2;

    logic [HALF_STEER_LATENCY-1:0] valid_line;

    // FLAGS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_line <= '0;
        end else begin
            valid_line <= {valid_line[HALF_STEER_LATENCY-2:0], in_valid};
        end
    end

    assign out_valid = valid_line[HALF_STEER_LATENCY-1];

    // HOLDING REGISTERS
    // Sm moves along its chain every second cycle, so each register covers two stages.
    logic signed [SM_WIDTH-1:0] sm_hold [HOLDS];
    logic signed [DF_WIDTH-1:0] df_hold;
    logic signed [XY_WIDTH-1:0] xy_hold;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            sm_hold[0] <= in_sm;
            df_hold    <= in_df;
            xy_hold    <= in_xy;
        end
        for (int stage = 1; stage < HOLDS; stage++) begin
            if (valid_line[2*stage-1]) begin
                sm_hold[stage] <= sm_hold[stage-1];
            end
        end
    end

    if (shift_used(ORIENTATIONS, 1'b0)) begin : g_df_delay
        logic signed [DF_WIDTH-1:0] early;
        logic signed [DF_WIDTH-1:0] late;

        always_ff @(posedge clk) begin
            early <= df_hold;
            late  <= early;
        end
    end

    if (shift_used(ORIENTATIONS, 1'b1)) begin : g_xy_delay
        logic signed [XY_WIDTH-1:0] early;
        logic signed [XY_WIDTH-1:0] late;

        always_ff @(posedge clk) begin
            early <= xy_hold;
            late  <= early;
        end
    end

    // CONSTANT MULTIPLIERS
    // The same bank as at full resolution. It works on the held inputs, so each product stays
    // in its register for the two cycles in which the groups are formed.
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
                assign operand = xy_hold;
            end else begin : g_df
                assign operand = df_hold;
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

    // GROUP SUMS
    // Slot s forms orientation s in the first cycle and its mirror in the second, which has
    // the same constants with one of them negated: N/2 - s for an even count, N - s for an odd
    // one. Slot 0 forms orientation 0, and N/4 in the second cycle where N/4 is whole.
    function automatic int mirror(int slot);
        if (slot == 0) begin
            return (PAIRED && QUARTERED) ? ORIENTATIONS / 4 : 0;
        end
        return PAIRED ? ORIENTATIONS / 2 - slot : ORIENTATIONS - slot;
    endfunction

    logic second;                    // the sums form the mirrors
    logic quotient_second;

    assign second = valid_line[3];

    always_ff @(posedge clk) begin
        quotient_second <= second;
    end

    if (PAIRED) begin : g_fold_phase
        logic fold_second;

        always_ff @(posedge clk) begin
            fold_second <= quotient_second;
        end
    end

    logic [TREE_WIDTH-1:0]  tree_value [LEVELS+1][SLOTS];
    logic [TAG_WIDTH-1:0]   tree_index [LEVELS+1][SLOTS];

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_group
        localparam int FIRST  = slot;
        localparam int SECOND = mirror(slot);
        localparam int COS    = steer_cos(ORIENTATIONS, FIRST);
        localparam int SIN    = steer_sin(ORIENTATIONS, FIRST);

        logic signed [VALUE_WIDTH-1:0] quotient;

        if (slot == 0) begin : g_axis
            if (PAIRED && QUARTERED) begin : g_both
                always_ff @(posedge clk) begin
                    quotient <= second ? VALUE_WIDTH'(g_xy_delay.late) : VALUE_WIDTH'(g_df_delay.late);
                end
            end else begin : g_df
                always_ff @(posedge clk) begin
                    quotient <= VALUE_WIDTH'(g_df_delay.late);
                end
            end
        end else begin : g_mirrored
            // Even counts keep the sine term and flip the cosine term, odd counts the reverse.
            localparam int  FIXED       = PAIRED ? SIN : COS;
            localparam int  FLIP        = PAIRED ? COS : SIN;
            localparam bit  FIXED_MINUS = FIXED < 0;
            localparam bit  FLIP_MINUS  = FLIP < 0;
            localparam int  COS_SLOT    = multiplier_slot(ORIENTATIONS, FIRST, 1'b0);
            localparam int  SIN_SLOT    = multiplier_slot(ORIENTATIONS, FIRST, 1'b1);

            logic signed [SUM_WIDTH-1:0] cos_term;
            logic signed [SUM_WIDTH-1:0] sin_term;
            logic signed [SUM_WIDTH-1:0] fixed_term;
            logic signed [SUM_WIDTH-1:0] flip_term;
            logic                        flip_minus;
            logic signed [SUM_WIDTH-1:0] flip_operand;
            logic signed [SUM_WIDTH-1:0] sum;

            if (is_power_of_two(COS)) begin : g_cos_shift
                assign cos_term = SUM_WIDTH'(g_df_delay.late) <<< shift_of(COS);
            end else begin : g_cos_product
                assign cos_term = SUM_WIDTH'(g_operand[0].g_slot[COS_SLOT].product) <<< csd_shift(magnitude(COS), 0);
            end

            if (is_power_of_two(SIN)) begin : g_sin_shift
                assign sin_term = SUM_WIDTH'(g_xy_delay.late) <<< shift_of(SIN);
            end else begin : g_sin_product
                assign sin_term = SUM_WIDTH'(g_operand[1].g_slot[SIN_SLOT].product) <<< csd_shift(magnitude(SIN), 0);
            end

            assign fixed_term = PAIRED ? sin_term : cos_term;
            assign flip_term  = PAIRED ? cos_term : sin_term;

            assign flip_minus   = FLIP_MINUS ^ second;
            assign flip_operand = flip_term ^ {SUM_WIDTH{flip_minus}};

            if (FIXED_MINUS) begin : g_minus
                assign sum = flip_operand - fixed_term + SUM_WIDTH'(flip_minus);
            end else begin : g_plus
                assign sum = fixed_term + flip_operand + SUM_WIDTH'(flip_minus);
            end

            always_ff @(posedge clk) begin
                quotient <= VALUE_WIDTH'(sum >>> 10);
            end
        end

        if (PAIRED) begin : g_fold
            logic                   low_zero;
            logic [TREE_WIDTH-1:0]  folded;
            logic                   negative;
            logic [TAG_WIDTH-1:0]   base;

            if (slot == 0) begin : g_clear
                assign low_zero = 1'b1;
            end else begin : g_remainder
                always_ff @(posedge clk) begin
                    low_zero <= g_mirrored.sum[9:0] == '0;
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

            assign base = g_fold_phase.fold_second ? TAG_WIDTH'(SECOND) : TAG_WIDTH'(FIRST);

            assign tree_value[0][slot] = folded;
            assign tree_index[0][slot] = negative ? base + TAG_WIDTH'(ORIENTATIONS / 2) : base;
        end else begin : g_direct
            assign tree_value[0][slot] = quotient;
            assign tree_index[0][slot] = quotient_second ? TAG_WIDTH'(SECOND) : TAG_WIDTH'(FIRST);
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
        for (genvar group = 0; group < tree_width(SLOTS, LEVELS, level + 1); group++) begin : g_group
            localparam int SIZE  = group_size(SLOTS, LEVELS, level, group);
            localparam int FIRST = group_start(SLOTS, LEVELS, level, group);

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

    // MERGE
    // The first group's winner waits one cycle for the second group's.
    logic [TREE_WIDTH-1:0]  first_value;
    logic [TAG_WIDTH-1:0]   first_index;
    logic [TREE_WIDTH-1:0]  best_value;
    logic [TAG_WIDTH-1:0]   best_index;

    always_ff @(posedge clk) begin
        first_value <= tree_value[LEVELS][0];
        first_index <= tree_index[LEVELS][0];
        if (beats(tree_value[LEVELS][0], tree_index[LEVELS][0], first_value, first_index)) begin
            best_value <= tree_value[LEVELS][0];
            best_index <= tree_index[LEVELS][0];
        end else begin
            best_value <= first_value;
            best_index <= first_index;
        end
    end

    // MAGNITUDE
    logic signed [TOTAL_WIDTH-1:0] total;
    logic [TAG_WIDTH-1:0]          index;

    assign total = TOTAL_WIDTH'(sm_hold[HOLDS-1]) + TOTAL_WIDTH'(widen(best_value));

    always_ff @(posedge clk) begin
        if (total < 0) begin
            out_magnitude <= '0;
        end else if ((total >>> 3) > 4095) begin
            out_magnitude <= '1;
        end else begin
            out_magnitude <= MAGNITUDE_WIDTH'(total >>> 3);
        end
        index <= best_index;
    end

    assign out_index = INDEX_WIDTH'(index);

endmodule
