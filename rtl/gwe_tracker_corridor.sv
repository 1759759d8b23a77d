// Fitted curve by exact forward differences, and the corridor of each display row.
module gwe_tracker_corridor (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               stage_start,     // stage 5 has a row in this slot
    input  logic [9:0]         stage_row,
    input  logic               fit_valid,       // corridor source for the next frame
    input  logic [6:0][25:0]   fit_coef,
    input  logic [9:0]         half_width,
    input  logic [9:0]         acq_top,
    input  logic [9:0]         acq_bottom,
    input  logic [9:0]         acq_half,

    input  logic               walk_active,     // the tip search owns the generator
    input  logic               walk_seed,
    input  logic [1:0]         walk_span,
    input  logic               walk_step,
    input  logic [6:0][25:0]   work_coef,
    output logic signed [11:0] curve_x,         // X(r), clamped to -1024 to 2047

    output logic [9:0]         corr_lo,
    output logic [9:0]         corr_hi
);

    // SLOT TIMING
    // The configuration copy lands in cycle 1 of the slot, so the row is started in cycle 2.
    logic [3:0] cycle;
    logic       row_begin;
    logic       frame_fit;
    logic       row_fit;

    assign row_begin = cycle == 4'd2;
    assign row_fit   = (stage_row == 10'd0) ? fit_valid : frame_fit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle     <= 4'd0;
            frame_fit <= 1'b0;
        end else begin
            if (stage_start) begin
                cycle <= 4'd1;
            end else if (cycle == 4'd15) begin
                cycle <= 4'd0;
            end else if (cycle != 4'd0) begin
                cycle <= cycle + 4'd1;
            end
            if (row_begin && stage_row == 10'd0) begin
                frame_fit <= fit_valid;
            end
        end
    end

    // GENERATOR CONTROL
    logic       seed_request;
    logic       step_request;
    logic [1:0] seed_span;
    logic       seed_work;
    logic [2:0] seed_phase;     // 1 to 4: one coefficient each, 5 and 6: the differences

    assign seed_request = walk_active ? walk_seed : (row_begin && row_fit && stage_row[7:0] == 8'd0);
    assign step_request = walk_active ? walk_step : (row_begin && row_fit && stage_row[7:0] != 8'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_phase <= 3'd0;
            seed_span  <= 2'd0;
            seed_work  <= 1'b0;
        end else begin
            if (seed_request) begin
                seed_phase <= 3'd1;
                seed_span  <= walk_active ? walk_span : stage_row[9:8];
                seed_work  <= walk_active;
            end else if (seed_phase == 3'd6) begin
                seed_phase <= 3'd0;
            end else if (seed_phase != 3'd0) begin
                seed_phase <= seed_phase + 3'd1;
            end
        end
    end

    // The tip search ends before the next display frame starts, so the corridor never waits for it.
    walk_before_rows: assert property (@(posedge clk) disable iff (!rst_n) !(walk_active === 1'b1 && row_begin === 1'b1))
        else $error("corridor row while the tip search holds the generator");

    // COEFFICIENT OF THE PHASE
    // The coefficient and its triple are registered a phase ahead, and negative terms enter the adds
    // as a complement and a carry, so a phase costs one add.
    logic [2:0]         coef_index;
    logic signed [25:0] coefficient;
    logic signed [25:0] plus;
    logic signed [27:0] triple;

    always_comb begin
        if (seed_request) begin
            coef_index = 3'(walk_active ? walk_span : stage_row[9:8]);
        end else begin
            coef_index = 3'(seed_span) + 3'(seed_phase[1:0]);
        end
        if (seed_request ? walk_active : seed_work) begin
            coefficient = work_coef[coef_index];
        end else begin
            coefficient = fit_coef[coef_index];
        end
    end

    always_ff @(posedge clk) begin
        if (seed_request || (seed_phase != 3'd0 && seed_phase < 3'd4)) begin
            plus   <= coefficient;
            triple <= (28'(coefficient) <<< 1) + 28'(coefficient);
        end
    end

    // FORWARD DIFFERENCES
    // The four coefficients of the span come one a cycle and are summed into P = 2^24 (c0 + 4c1 + c2),
    // a1 = 196608 (c2 - c0), a2 = 768 (c0 - 2c1 + c2) and a3 = -c0 + 3c1 - 3c2 + c3; two more cycles
    // give D1 = a1 + a2 + a3, D2 = 2a2 + 6a3 and D3 = 6a3.
    logic signed [55:0] value;
    logic signed [49:0] first;
    logic signed [41:0] second;
    logic signed [31:0] third;
    logic signed [55:0] value_a;
    logic signed [55:0] value_b;
    logic signed [49:0] first_a;
    logic signed [49:0] first_b;
    logic               first_carry;
    logic signed [41:0] second_a;
    logic signed [41:0] second_b;
    logic               second_carry;
    logic signed [31:0] third_a;
    logic signed [31:0] third_b;
    logic               third_carry;
    logic               load;

    always_comb begin
        load         = 1'b1;
        value_a      = value;
        value_b      = 56'sd0;
        first_a      = first;
        first_b      = 50'sd0;
        first_carry  = 1'b0;
        second_a     = second;
        second_b     = 42'sd0;
        second_carry = 1'b0;
        third_a      = third;
        third_b      = 32'sd0;
        third_carry  = 1'b0;
        case (seed_phase)
            3'd1: begin
                value_a     = 56'sd0;
                value_b     = 56'(plus) <<< 24;
                first_a     = 50'sd0;
                first_b     = ~(50'(triple) <<< 16);
                first_carry = 1'b1;
                second_a    = 42'sd0;
                second_b    = 42'(triple) <<< 8;
                third_a     = 32'sd0;
                third_b     = ~32'(plus);
                third_carry = 1'b1;
            end
            3'd2: begin
                value_b      = 56'(plus) <<< 26;
                second_b     = ~(42'(triple) <<< 9);
                second_carry = 1'b1;
                third_b      = 32'(triple);
            end
            3'd3: begin
                value_b     = 56'(plus) <<< 24;
                first_b     = 50'(triple) <<< 16;
                second_b    = 42'(triple) <<< 8;
                third_b     = ~32'(triple);
                third_carry = 1'b1;
            end
            3'd4: begin
                third_b = 32'(plus);
            end
            3'd5: begin
                first_b = 50'(third);
                third_a = third <<< 2;
                third_b = third <<< 1;
            end
            3'd6: begin
                first_b  = 50'(second);
                second_a = second <<< 1;
                second_b = 42'(third);
            end
            default: begin
                load     = step_request;
                value_b  = 56'(first);
                first_b  = 50'(second);
                second_b = 42'(third);
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (load) begin
            value  <= value_a + value_b;
            first  <= first_a + first_b + 50'(first_carry);
            second <= second_a + second_b + 42'(second_carry);
            third  <= third_a + third_b + 32'(third_carry);
        end
    end

    // CLAMPED COLUMN
    logic signed [23:0] column;

    assign column = value[55:32];

    always_comb begin
        if (column < -24'sd1024) begin
            curve_x = -12'sd1024;
        end else if (column > 24'sd2047) begin
            curve_x = 12'sd2047;
        end else begin
            curve_x = column[11:0];
        end
    end

    // ACQUISITION CENTRE
    logic signed [20:0] ramp;
    logic signed [10:0] slope;
    logic signed [11:0] centre;

    assign slope  = signed'({1'b0, acq_bottom}) - signed'({1'b0, acq_top});
    assign centre = signed'({2'b00, acq_top}) + 12'(ramp >>> 10);

    always_ff @(posedge clk) begin
        if (row_begin) begin
            ramp <= (stage_row == 10'd0) ? 21'sd0 : ramp + 21'(slope);
        end
    end

    // CORRIDOR EDGES
    logic signed [12:0] low_edge;
    logic signed [12:0] high_edge;

    always_ff @(posedge clk) begin
        if (cycle == 4'd10) begin
            if (frame_fit) begin
                low_edge  <= 13'(curve_x) - signed'({3'b000, half_width});
                high_edge <= 13'(curve_x) + signed'({3'b000, half_width});
            end else begin
                low_edge  <= 13'(centre) - signed'({3'b000, acq_half});
                high_edge <= 13'(centre) + signed'({3'b000, acq_half});
            end
        end
    end

    // A curve more than W outside the frame gives an empty corridor, which the 10-bit edges carry as
    // lo = hi + 1 at the frame's edge, so the corridor test stays exact.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_lo <= 10'd0;
            corr_hi <= 10'd0;
        end else if (cycle == 4'd15) begin
            if (low_edge > 13'sd1023) begin
                corr_lo <= 10'd1023;
                corr_hi <= 10'd1022;
            end else if (high_edge < 13'sd0) begin
                corr_lo <= 10'd1;
                corr_hi <= 10'd0;
            end else begin
                corr_lo <= (low_edge < 13'sd0) ? 10'd0 : low_edge[9:0];
                corr_hi <= (high_edge > 13'sd1023) ? 10'd1023 : high_edge[9:0];
            end
        end
    end

endmodule
