// Normal equations of the fit: accumulation, normalisation, elimination and back substitution.
module gwe_tracker_solve (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               load_start,      // penalty into the accumulators
    input  logic [4:0]         lambda,
    input  logic [3:0]         mu,

    input  logic               cand_start,      // accumulate one candidate
    input  logic               cand_last,       // and solve after it
    input  logic [9:0]         cand_x,
    input  logic [9:0]         cand_r,
    input  logic [10:0]        cand_w,
    input  logic               solve_start,     // solve without a candidate

    output logic               solved,          // pulse when C is in place
    output logic               singular,
    output logic [6:0][25:0]   coef,

    input  logic               tip_start,       // the tip search borrows the multiplier
    input  logic [4:0]         tip_digits,
    input  logic [5:0]         tip_shift,
    input  logic [33:0]        tip_multiplicand,
    input  logic [47:0]        tip_multiplier,
    output logic               tip_product_valid,
    output logic [26:0]        tip_product
);

    typedef enum logic [4:0] {
        IDLE,
        LOAD,
        OP_READ_FIRST,
        OP_READ,
        OP_MULTIPLY,
        OP_WRITE,
        MAXIMUM,
        SHIFT_SELECT,
        NORMALISE,
        FACTOR_NUMERATOR,
        FACTOR_DIVISOR,
        FACTOR_WAIT,
        SUM_INIT,
        QUOTIENT_START,
        QUOTIENT_WAIT
    } state_t;

    typedef enum logic [1:0] {
        ROUTINE_ACCUMULATE,
        ROUTINE_ELIMINATE_ROW,
        ROUTINE_ELIMINATE_RHS,
        ROUTINE_SUBSTITUTE
    } routine_t;

    typedef enum logic [3:0] {
        OPERAND_FILE,
        OPERAND_T,
        OPERAND_U,
        OPERAND_T3,
        OPERAND_U3,
        OPERAND_W,
        OPERAND_X,
        OPERAND_FACTOR,
        OPERAND_BASIS
    } operand_t;

    typedef enum logic [1:0] {
        BASE_ENTRY,
        BASE_NUMERATOR,
        BASE_ZERO,
        BASE_1024
    } base_t;

    typedef enum logic [1:0] {
        TARGET_FILE,
        TARGET_BASIS,
        TARGET_NUMERATOR
    } target_t;

    state_t      state;
    state_t      after_write;   // state that follows the write of a product
    routine_t    routine;
    logic [4:0]  step;
    logic [2:0]  k;
    logic [2:0]  i;
    logic [2:0]  j;
    logic        last;
    logic        row_mode;      // entries read as U and bh rather than A and b
    logic [5:0]  stream;
    logic [39:0] diagonal_max;
    logic [4:0]  norm_shift;
    logic [10:0] basis [4];
    logic [9:0]  hold_x;
    logic [9:0]  hold_r;
    logic [10:0] hold_w;

    // REGISTER FILE
    // Addresses: 0rrrdd is entry (r, r + d) of the band, 100rrr is b[r], 101rrr is C[r]. Every entry
    // has a read select, registered from the next read address, and the read port ORs the selected
    // entries, so an address that names no entry reads as zero.
    logic        write_enable;
    logic [5:0]  write_address;
    logic [47:0] write_data;
    logic [5:0]  read_next;
    logic [5:0]  read_address;
    logic [63:0] read_data;
    logic [39:0] matrix_term [7][4];
    logic [47:0] rhs_term [7];
    logic [25:0] coef_term [7];

    for (genvar r = 0; r < 7; r++) begin : g_row
        for (genvar d = 0; d < 4; d++) begin : g_diagonal
            if (r + d <= 6) begin : g_entry
                logic        entry_clk;
                logic [39:0] value;
                logic        selected;

                gwe_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (write_enable && write_address == {1'b0, 3'(r), 2'(d)}),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always_ff @(posedge entry_clk) begin
                    value <= write_data[39:0];
                end

                always_ff @(posedge clk) begin
                    selected <= read_next == {1'b0, 3'(r), 2'(d)};
                end

                assign matrix_term[r][d] = selected ? value : 40'd0;
            end else begin : g_none
                assign matrix_term[r][d] = 40'd0;
            end
        end

        logic        rhs_clk;
        logic        coef_clk;
        logic [47:0] rhs_value;
        logic [25:0] coef_value;
        logic        rhs_selected;
        logic        coef_selected;

        gwe_clock_gate u_rhs_gate (
            .clk         (clk),
            .enable      (write_enable && write_address == {3'b100, 3'(r)}),
            .test_enable (scan_en),
            .gated_clk   (rhs_clk)
        );

        gwe_clock_gate u_coef_gate (
            .clk         (clk),
            .enable      (write_enable && write_address == {3'b101, 3'(r)}),
            .test_enable (scan_en),
            .gated_clk   (coef_clk)
        );

        always_ff @(posedge rhs_clk) begin
            rhs_value <= write_data[47:0];
        end

        always_ff @(posedge coef_clk) begin
            coef_value <= write_data[25:0];
        end

        always_ff @(posedge clk) begin
            rhs_selected  <= read_next == {3'b100, 3'(r)};
            coef_selected <= read_next == {3'b101, 3'(r)};
        end

        assign coef[r]      = coef_value;
        assign rhs_term[r]  = rhs_selected ? rhs_value : 48'd0;
        assign coef_term[r] = coef_selected ? coef_value : 26'd0;
    end

    // Entries wrap to 34 bits (U) and 48 bits (bh) once normalised, and to 40 bits before.
    logic [39:0] matrix_read;
    logic [47:0] rhs_read;
    logic [25:0] coef_read;

    always_comb begin
        matrix_read = 40'd0;
        rhs_read    = 48'd0;
        coef_read   = 26'd0;
        for (int r = 0; r < 7; r++) begin
            for (int d = 0; d < 4; d++) begin
                matrix_read = matrix_read | matrix_term[r][d];
            end
            rhs_read  = rhs_read | rhs_term[r];
            coef_read = coef_read | coef_term[r];
        end
        read_data = (row_mode ? 64'(signed'(matrix_read[33:0])) : 64'(signed'(matrix_read)))
                  | (row_mode ? 64'(signed'(rhs_read)) : 64'(signed'(rhs_read[39:0])))
                  | 64'(signed'(coef_read));
    end

    // MULTIPLIER AND DIVIDER
    logic               mul_start;
    logic [4:0]         mul_digits;
    logic signed [33:0] mul_multiplicand;
    logic signed [47:0] mul_multiplier;
    logic               mul_ready;
    logic [83:0]        mul_product;
    logic [33:0]        operand_a;
    logic [47:0]        operand_b;

    gwe_tracker_multiply u_multiply (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (mul_start),
        .digits       (mul_digits),
        .multiplicand (mul_multiplicand),
        .multiplier   (mul_multiplier),
        .ready        (mul_ready),
        .product      (mul_product)
    );

    logic               div_load;
    logic [63:0]        div_load_value;
    logic               div_start;
    logic               div_coefficient;
    logic               div_done;
    logic               div_divisor_low;
    logic signed [63:0] div_numerator;
    logic signed [33:0] div_factor;
    logic signed [25:0] div_quotient;

    gwe_tracker_divide u_divide (
        .clk         (clk),
        .rst_n       (rst_n),
        .load        (div_load),
        .load_value  (div_load_value),
        .start       (div_start),
        .coefficient (div_coefficient),
        .divisor     (read_data[33:0]),
        .done        (div_done),
        .divisor_low (div_divisor_low),
        .numerator   (div_numerator),
        .factor      (div_factor),
        .quotient    (div_quotient)
    );

    // OPERATION OF THE CURRENT STEP
    operand_t   op_a;
    operand_t   op_b;
    logic [5:0] op_a_address;
    logic [5:0] op_b_address;
    logic [1:0] op_basis;
    logic [4:0] op_digits;
    logic [5:0] op_shift;
    logic       op_subtract;
    base_t      op_base;
    target_t    op_target;
    logic [5:0] op_address;
    logic [2:0] jmax;
    logic [2:0] span;

    // The coefficient entries hold the products of a candidate until the next solve overwrites them.
    localparam logic [5:0] SQUARE_T   = 6'b101101;   // t^2 in C[5]
    localparam logic [5:0] SQUARE_U   = 6'b101110;   // (256 - t)^2 in C[6]
    localparam logic [5:0] WEIGHTED_X = 6'b101100;   // w x in C[4], w Bj in C[j]

    // Products w Bj Bi of the upper band, in row order
    localparam logic [1:0] PAIR_ROW [16]    = '{2'd0, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd1, 2'd2, 2'd2, 2'd3,
                                                2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3};
    localparam logic [1:0] PAIR_COLUMN [16] = '{2'd0, 2'd1, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd2, 2'd3, 2'd3,
                                                2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3};

    assign jmax = (k >= 3'd3) ? 3'd6 : k + 3'd3;
    assign span = {1'b0, hold_r[9:8]};

    always_comb begin
        logic [1:0] pi;
        logic [1:0] pj;
        op_a         = OPERAND_FILE;
        op_b         = OPERAND_BASIS;
        op_a_address = 6'd0;
        op_b_address = 6'd0;
        op_basis     = 2'd0;
        op_digits    = 5'd6;
        op_shift     = 6'd36;
        op_subtract  = 1'b0;
        op_base      = BASE_ZERO;
        op_target    = TARGET_FILE;
        op_address   = 6'd0;
        pi           = 2'd0;
        pj           = 2'd0;
        case (routine)
            ROUTINE_ACCUMULATE: begin
                // Bi = beta_i(t) >> 16 from t^2 and (256 - t)^2, then w Bj, w x, and the sums
                case (step)
                    5'd0: begin
                        op_a       = OPERAND_T;
                        op_b       = OPERAND_T;
                        op_address = SQUARE_T;
                    end
                    5'd1: begin
                        op_a       = OPERAND_U;
                        op_b       = OPERAND_U;
                        op_address = SQUARE_U;
                    end
                    5'd2, 5'd3: begin
                        op_a_address = SQUARE_T;
                        op_b         = (step == 5'd2) ? OPERAND_T : OPERAND_T3;
                        op_shift     = 6'd52;
                        op_base      = (step == 5'd2) ? BASE_ZERO : BASE_1024;
                        op_target    = TARGET_BASIS;
                        op_address   = (step == 5'd2) ? 6'd3 : 6'd1;
                    end
                    5'd4, 5'd5: begin
                        op_a_address = SQUARE_U;
                        op_b         = (step == 5'd4) ? OPERAND_U : OPERAND_U3;
                        op_shift     = 6'd52;
                        op_base      = (step == 5'd4) ? BASE_ZERO : BASE_1024;
                        op_target    = TARGET_BASIS;
                        op_address   = (step == 5'd4) ? 6'd0 : 6'd2;
                    end
                    5'd6, 5'd7, 5'd8, 5'd9: begin
                        op_a       = OPERAND_W;
                        op_basis   = 2'(step - 5'd6);
                        op_address = {4'b1010, 2'(step - 5'd6)};
                    end
                    5'd10: begin
                        op_a       = OPERAND_W;
                        op_b       = OPERAND_X;
                        op_address = WEIGHTED_X;
                    end
                    5'd21, 5'd22, 5'd23, 5'd24: begin
                        pi           = 2'(step - 5'd21);
                        op_a_address = WEIGHTED_X;
                        op_basis     = pi;
                        op_base      = BASE_ENTRY;
                        op_address   = {3'b100, span + 3'(pi)};
                    end
                    default: begin
                        pi = PAIR_ROW[4'(step - 5'd11)];
                        pj = PAIR_COLUMN[4'(step - 5'd11)];
                        op_a_address = {4'b1010, pj};
                        op_basis     = pi;
                        op_base      = BASE_ENTRY;
                        op_address   = {1'b0, span + 3'(pi), 2'(pj - pi)};
                    end
                endcase
            end
            ROUTINE_ELIMINATE_ROW: begin
                op_a         = OPERAND_FACTOR;
                op_b         = OPERAND_FILE;
                op_b_address = {1'b0, k, 2'(j - k)};
                op_digits    = 5'd17;
                op_shift     = 6'd30;
                op_subtract  = 1'b1;
                op_base      = BASE_ENTRY;
                op_address   = {1'b0, i, 2'(j - i)};
            end
            ROUTINE_ELIMINATE_RHS: begin
                op_a         = OPERAND_FACTOR;
                op_b         = OPERAND_FILE;
                op_b_address = {3'b100, k};
                op_digits    = 5'd24;
                op_shift     = 6'd16;
                op_subtract  = 1'b1;
                op_base      = BASE_ENTRY;
                op_address   = {3'b100, i};
            end
            default: begin
                op_b         = OPERAND_FILE;
                op_a_address = {1'b0, k, 2'(j - k)};
                op_b_address = {3'b101, j};
                op_digits    = 5'd13;
                op_shift     = 6'd22;
                op_subtract  = 1'b1;
                op_base      = BASE_NUMERATOR;
                op_target    = TARGET_NUMERATOR;
            end
        endcase
    end

    // REGISTERED DECODE
    // The decode is registered every cycle. The counters always settle a cycle before a product
    // reads its operands, so these registers hold the decode of the product in flight.
    logic       a_from_file;
    logic [3:0] a_immediate;        // t, u, w, factor
    logic       b_from_file;
    logic [5:0] b_immediate;        // t, u, t3, u3, x, basis
    logic [1:0] product_basis;
    logic [4:0] product_digits;
    base_t      product_base;
    target_t    product_target;
    logic [5:0] product_address;

    always_ff @(posedge clk) begin
        a_from_file     <= op_a == OPERAND_FILE;
        a_immediate     <= {op_a == OPERAND_FACTOR, op_a == OPERAND_W, op_a == OPERAND_U, op_a == OPERAND_T};
        b_from_file     <= op_b == OPERAND_FILE;
        b_immediate     <= {op_b == OPERAND_BASIS, op_b == OPERAND_X, op_b == OPERAND_U3, op_b == OPERAND_T3,
                            op_b == OPERAND_U, op_b == OPERAND_T};
        product_basis   <= op_basis;
        product_digits  <= op_digits;
        product_base    <= op_base;
        product_target  <= op_target;
        product_address <= op_address;
    end

    // OPERAND STAGING
    // u, t3 and u3 follow hold_r a cycle later, long before step 1 first reads one of them.
    logic [7:0]         t;
    logic [8:0]         u_next;
    logic [8:0]         u;
    logic signed [11:0] t3;
    logic signed [11:0] u3;
    logic [10:0]        basis_operand;
    logic [47:0]        immediate_b;
    logic [33:0]        immediate_a;

    assign t      = hold_r[7:0];
    assign u_next = 9'd256 - {1'b0, t};

    always_ff @(posedge clk) begin
        u  <= u_next;
        t3 <= 12'sd3 * signed'({4'd0, t}) - 12'sd1536;
        u3 <= 12'sd3 * signed'({3'd0, u_next}) - 12'sd1536;
    end

    assign basis_operand = basis[product_basis];

    assign immediate_a = ({34{a_immediate[0]}} & 34'(t))
                       | ({34{a_immediate[1]}} & 34'(u))
                       | ({34{a_immediate[2]}} & 34'(hold_w))
                       | ({34{a_immediate[3]}} & div_factor);

    assign immediate_b = ({48{b_immediate[0]}} & 48'(t))
                       | ({48{b_immediate[1]}} & 48'(u))
                       | ({48{b_immediate[2]}} & 48'(signed'(t3)))
                       | ({48{b_immediate[3]}} & 48'(signed'(u3)))
                       | ({48{b_immediate[4]}} & 48'(hold_x))
                       | ({48{b_immediate[5]}} & 48'(basis_operand));

    // SEQUENCER
    logic        multiply_first;
    logic        norm_valid;
    logic        norm_diagonal;
    logic [5:0]  norm_address;
    logic        capture_norm;
    logic        capture;
    logic        tip_owner;
    logic        tip_request;
    logic [5:0]  tip_shift_hold;
    logic [5:0]  stream_address;
    logic        stream_entry;
    logic [2:0]  stream_row;
    logic [1:0]  stream_offset;
    logic signed [7:0] penalty;

    assign stream_row    = stream[4:2];
    assign stream_offset = stream[1:0];

    function automatic logic [5:0] entry_address(logic [5:0] position);
        if (position < 6'd28) begin
            return {1'b0, position[4:0]};
        end
        return {3'b100, 3'(position - 6'd28)};
    endfunction

    assign stream_address = entry_address(stream);
    assign stream_entry   = stream >= 6'd28 || 4'(stream_row) + 4'(stream_offset) <= 4'd6;

    // D^T D of the second difference
    always_comb begin
        case (stream_offset)
            2'd0: begin
                if (stream_row == 3'd0 || stream_row == 3'd6) begin
                    penalty = 8'sd1;
                end else if (stream_row == 3'd1 || stream_row == 3'd5) begin
                    penalty = 8'sd5;
                end else begin
                    penalty = 8'sd6;
                end
            end
            2'd1:    penalty = (stream_row == 3'd0 || stream_row == 3'd5) ? -8'sd2 : -8'sd4;
            2'd2:    penalty = 8'sd1;
            default: penalty = 8'sd0;
        endcase
        if (stream >= 6'd28) begin
            penalty = 8'sd0;
        end
    end

    assign capture_norm = norm_valid;
    assign capture      = mul_ready || capture_norm;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            after_write    <= IDLE;
            routine        <= ROUTINE_ACCUMULATE;
            step           <= 5'd0;
            k              <= 3'd0;
            i              <= 3'd0;
            j              <= 3'd0;
            last           <= 1'b0;
            row_mode       <= 1'b0;
            stream         <= 6'd0;
            multiply_first <= 1'b0;
            norm_valid     <= 1'b0;
            singular       <= 1'b0;
            solved         <= 1'b0;
            tip_owner      <= 1'b0;
        end else begin
            solved         <= 1'b0;
            multiply_first <= 1'b0;
            norm_valid     <= 1'b0;
            case (state)
                IDLE: begin
                    if (load_start) begin
                        state    <= LOAD;
                        stream   <= 6'd0;
                        row_mode <= 1'b0;
                    end else if (cand_start) begin
                        state   <= OP_READ;
                        routine <= ROUTINE_ACCUMULATE;
                        step    <= 5'd0;
                        last    <= cand_last;
                    end else if (solve_start) begin
                        state  <= MAXIMUM;
                        stream <= 6'd0;
                    end
                end
                LOAD: begin
                    stream <= stream + 6'd1;
                    if (stream == 6'd34) begin
                        state <= IDLE;
                    end
                end
                OP_READ_FIRST: begin
                    state <= OP_READ;
                end
                OP_READ: begin
                    state          <= OP_MULTIPLY;
                    multiply_first <= 1'b1;
                end
                // The counters move on when the product is captured, a cycle ahead of its write, so that
                // the next step's decode and read address can be registered during the write.
                OP_MULTIPLY: begin
                    if (mul_ready) begin
                        state <= OP_WRITE;
                        case (routine)
                            ROUTINE_ACCUMULATE: begin
                                if (step == 5'd24) begin
                                    step        <= 5'd0;
                                    after_write <= last ? MAXIMUM : IDLE;
                                end else begin
                                    step        <= step + 5'd1;
                                    after_write <= OP_READ;
                                end
                            end
                            ROUTINE_ELIMINATE_ROW: begin
                                after_write <= OP_READ;
                                if (j == jmax) begin
                                    routine <= ROUTINE_ELIMINATE_RHS;
                                end else begin
                                    j <= j + 3'd1;
                                end
                            end
                            ROUTINE_ELIMINATE_RHS: begin
                                after_write <= FACTOR_NUMERATOR;
                                if (i != jmax) begin
                                    i <= i + 3'd1;
                                end else if (k != 3'd5) begin
                                    k <= k + 3'd1;
                                    i <= k + 3'd2;
                                end else begin
                                    after_write <= SUM_INIT;
                                    k           <= 3'd6;
                                end
                            end
                            default: begin
                                if (j == jmax) begin
                                    after_write <= QUOTIENT_START;
                                end else begin
                                    after_write <= OP_READ_FIRST;
                                    j           <= j + 3'd1;
                                end
                            end
                        endcase
                    end
                end
                OP_WRITE: begin
                    state  <= after_write;
                    stream <= 6'd0;
                end
                MAXIMUM: begin
                    stream <= stream + 6'd1;
                    if (stream == 6'd7) begin
                        state <= SHIFT_SELECT;
                    end
                end
                SHIFT_SELECT: begin
                    state  <= NORMALISE;
                    stream <= 6'd0;
                end
                NORMALISE: begin
                    stream <= stream + 6'd1;
                    if (stream <= 6'd34) begin
                        norm_valid <= stream_entry;
                    end
                    if (stream == 6'd36) begin
                        state    <= FACTOR_NUMERATOR;
                        row_mode <= 1'b1;
                        k        <= 3'd0;
                        i        <= 3'd1;
                    end
                end
                FACTOR_NUMERATOR: begin
                    state   <= FACTOR_DIVISOR;
                    routine <= ROUTINE_ELIMINATE_ROW;
                    j       <= i;
                end
                FACTOR_DIVISOR: begin
                    state <= FACTOR_WAIT;
                end
                FACTOR_WAIT: begin
                    if (div_done) begin
                        state    <= OP_READ;
                        singular <= singular | div_divisor_low;
                    end
                end
                SUM_INIT: begin
                    if (k == 3'd6) begin
                        state <= QUOTIENT_START;
                    end else begin
                        state   <= OP_READ_FIRST;
                        routine <= ROUTINE_SUBSTITUTE;
                        j       <= k + 3'd1;
                    end
                end
                QUOTIENT_START: begin
                    state <= QUOTIENT_WAIT;
                end
                default: begin
                    if (div_done) begin
                        singular <= singular | div_divisor_low;
                        // The idle routine is step 0 of an accumulation, which the next candidate decodes.
                        if (k == 3'd0) begin
                            state   <= IDLE;
                            routine <= ROUTINE_ACCUMULATE;
                            solved  <= 1'b1;
                        end else begin
                            state <= SUM_INIT;
                            k     <= k - 3'd1;
                        end
                    end
                end
            endcase
            if (state == MAXIMUM && stream == 6'd0) begin
                singular <= 1'b0;
            end
            if (tip_request) begin
                tip_owner <= 1'b1;
            end else if (mul_ready) begin
                tip_owner <= 1'b0;
            end
        end
    end

    // A request that finds the solve busy is lost, which the frame timing rules out.
    request_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
        (load_start || cand_start || solve_start || tip_start) === 1'b1 |-> state == IDLE)
        else $error("solve request while busy");

    // READ PORT USE
    // Each state loads the address that the state after it reads.
    logic [5:0] operand_address;

    assign operand_address = (op_b == OPERAND_FILE) ? op_b_address : op_a_address;

    always_comb begin
        case (state)
            OP_READ_FIRST:    read_next = operand_address;
            OP_READ:          read_next = op_address;
            OP_MULTIPLY:      read_next = op_address;
            OP_WRITE: begin
                case (after_write)
                    OP_READ:          read_next = operand_address;
                    OP_READ_FIRST:    read_next = op_a_address;
                    FACTOR_NUMERATOR: read_next = {1'b0, k, 2'(i - k)};
                    SUM_INIT:         read_next = {3'b100, k};
                    QUOTIENT_START:   read_next = {1'b0, k, 2'd0};
                    default:          read_next = 6'd0;
                endcase
            end
            MAXIMUM:          read_next = {1'b0, stream[2:0] + 3'd1, 2'd0};
            NORMALISE:        read_next = (stream == 6'd36) ? 6'd1 : entry_address(stream + 6'd1);
            FACTOR_NUMERATOR: read_next = {1'b0, k, 2'd0};
            FACTOR_DIVISOR:   read_next = operand_address;
            FACTOR_WAIT:      read_next = operand_address;
            SUM_INIT:         read_next = (k == 3'd6) ? {1'b0, k, 2'd0} : {1'b0, k, 2'd1};
            QUOTIENT_START:   read_next = {3'b100, k - 3'd1};
            QUOTIENT_WAIT:    read_next = {3'b100, k - 3'd1};
            default:          read_next = 6'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        read_address <= read_next;
    end

    // OPERANDS AND DIAGONAL MAXIMUM
    logic        maximum_valid;
    logic [5:0]  bit_length;

    always_ff @(posedge clk) begin
        if (state == OP_READ_FIRST) begin
            operand_a <= read_data[33:0];
        end else if (state == OP_READ && !a_from_file) begin
            operand_a <= immediate_a;
        end else if (state == OP_READ && !b_from_file) begin
            operand_a <= read_data[33:0];
        end
        if (state == OP_READ) begin
            operand_b <= b_from_file ? read_data[47:0] : immediate_b;
        end else if (state == MAXIMUM || state == NORMALISE) begin
            operand_b <= read_data[47:0];
        end
        if (state == NORMALISE) begin
            norm_address  <= read_address;
            norm_diagonal <= !read_address[5] && read_address[1:0] == 2'd0;
        end
        maximum_valid <= state == MAXIMUM && stream != 6'd7;
        if (state == MAXIMUM && stream == 6'd0) begin
            diagonal_max <= 40'd0;
        end else if (maximum_valid && signed'(operand_b[39:0]) > signed'(diagonal_max)) begin
            diagonal_max <= operand_b[39:0];
        end
        if (state == SHIFT_SELECT) begin
            norm_shift <= (bit_length > 6'd24) ? 5'(bit_length - 6'd24) : 5'd0;
        end
        if (state == IDLE && tip_start) begin
            tip_shift_hold <= tip_shift;
        end
        if (state == IDLE && cand_start) begin
            hold_x <= cand_x;
            hold_r <= cand_r;
            hold_w <= cand_w;
        end
    end

    always_comb begin
        bit_length = 6'd0;
        for (int position = 0; position < 40; position++) begin
            if (diagonal_max[position]) begin
                bit_length = 6'(position + 1);
            end
        end
    end

    // MULTIPLIER START
    assign tip_request      = state == IDLE && tip_start;
    assign mul_start        = multiply_first || tip_request;
    assign mul_digits       = tip_request ? tip_digits : product_digits;
    assign mul_multiplicand = tip_request ? tip_multiplicand : operand_a;
    assign mul_multiplier   = tip_request ? tip_multiplier : operand_b;

    // ALIGN AND ADD
    logic [83:0] align_input;
    logic [5:0]  align_shift;
    logic        complement;
    logic [63:0] aligned;
    logic [63:0] base_value;
    logic [63:0] p_shifted;
    logic [63:0] base_hold;
    logic        w_subtract;
    logic        w_file;
    logic        w_basis;
    logic        w_numerator;
    logic        w_tip;
    logic [5:0]  w_address;
    logic [63:0] w_result;

    // The shift and the complement of a capture are registered from its source a cycle ahead. A
    // product is captured no sooner than three cycles after its source takes the multiplier.
    always_ff @(posedge clk) begin
        if (state == NORMALISE) begin
            align_shift <= 6'(norm_shift);
        end else if (tip_owner) begin
            align_shift <= tip_shift_hold;
        end else begin
            align_shift <= op_shift;
        end
        complement <= state != NORMALISE && !tip_owner && op_subtract;
    end

    assign align_input = capture_norm ? 84'(signed'(operand_b)) : mul_product;
    assign aligned     = 64'(signed'(align_input) >>> align_shift);

    always_comb begin
        if (capture_norm) begin
            base_value = norm_diagonal ? (64'd1 << mu) : 64'd0;
        end else begin
            case (product_base)
                BASE_ENTRY:     base_value = read_data;
                BASE_NUMERATOR: base_value = div_numerator;
                BASE_1024:      base_value = 64'd1024;
                default:        base_value = 64'd0;
            endcase
        end
    end

    // A subtraction takes the complement here and its carry in the add, to keep the add's cycle short.
    always_ff @(posedge clk) begin
        if (capture) begin
            p_shifted <= complement ? ~aligned : aligned;
            base_hold <= base_value;
            w_address <= capture_norm ? norm_address : product_address;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_subtract  <= 1'b0;
            w_file      <= 1'b0;
            w_basis     <= 1'b0;
            w_numerator <= 1'b0;
            w_tip       <= 1'b0;
        end else begin
            w_subtract  <= capture && complement;
            w_file      <= capture_norm || (mul_ready && !tip_owner && product_target == TARGET_FILE);
            w_basis     <= mul_ready && !tip_owner && product_target == TARGET_BASIS;
            w_numerator <= mul_ready && !tip_owner && product_target == TARGET_NUMERATOR;
            w_tip       <= mul_ready && tip_owner;
        end
    end

    assign w_result = base_hold + p_shifted + 64'(w_subtract);

    always_ff @(posedge clk) begin
        if (w_basis) begin
            basis[w_address[1:0]] <= w_result[10:0];
        end
    end

    assign tip_product_valid = w_tip;
    assign tip_product       = p_shifted[26:0];

    // WRITE PORT AND NUMERATOR
    always_comb begin
        write_enable  = 1'b0;
        write_address = w_address;
        write_data    = w_result[47:0];
        if (state == LOAD) begin
            write_enable  = stream_entry;
            write_address = stream_address;
            write_data    = 48'(penalty) << lambda;
        end else if (state == QUOTIENT_WAIT) begin
            write_enable  = div_done;
            write_address = {3'b101, k};
            write_data    = 48'(div_quotient);
        end else begin
            write_enable  = w_file;
        end
    end

    always_comb begin
        div_load        = w_numerator || state == FACTOR_NUMERATOR || state == SUM_INIT;
        div_load_value  = w_numerator ? w_result : (read_data << 16);
        div_start       = state == FACTOR_DIVISOR || state == QUOTIENT_START;
        div_coefficient = state == QUOTIENT_START;
    end


endmodule
