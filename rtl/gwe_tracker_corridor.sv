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
    logic [9:0] row;            // stage_row taken at the start pulse
    logic       row_begin;
    logic       frame_fit;
    logic       row_fit;

    assign row_begin = cycle == 4'd2;
    assign row_fit   = (row == 10'd0) ? fit_valid : frame_fit;

    always_ff @(posedge clk) begin
        if (stage_start) begin
            row <= stage_row;
        end
    end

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
            if (row_begin && row == 10'd0) begin
                frame_fit <= fit_valid;
            end
        end
    end

    // GENERATOR CONTROL
    // A seed request only loads the phase and the coefficient index, so the coefficient is read from
    // registers in phases 1 to 4 and added in during phases 2 to 5. The row's own request is decided
    // in cycle 1, from the row taken at the start pulse.
    logic       row_seed;
    logic       row_step;
    logic       seed_request;
    logic       step_request;
    logic       seed_work;
    logic [7:1] phase;          // one-hot; 1 to 4 fetch, 2 to 5 add c0 to c3, 6 and 7 the differences
    logic       stepping;       // no phase from 2 to 7, so a step request may load the generator
    logic [2:0] coef_index;

    assign seed_request = walk_active ? walk_seed : row_seed;
    assign step_request = walk_active ? walk_step : row_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_seed   <= 1'b0;
            row_step   <= 1'b0;
            phase      <= 7'd0;
            stepping   <= 1'b1;
            seed_work  <= 1'b0;
            coef_index <= 3'd0;
        end else begin
            row_seed <= cycle == 4'd1 && row_fit && row[7:0] == 8'd0;
            row_step <= cycle == 4'd1 && row_fit && row[7:0] != 8'd0;
            phase    <= seed_request ? 7'd1 : {phase[6:1], 1'b0};
            stepping <= seed_request || phase[6:1] == 6'd0;
            if (seed_request) begin
                seed_work  <= walk_active;
                coef_index <= 3'(walk_active ? walk_span : row[9:8]);
            end else if (phase[1] || phase[2] || phase[3]) begin
                coef_index <= coef_index + 3'd1;
            end
        end
    end

    // The tip search ends before the next display frame starts, so the corridor never waits for it.
    walk_before_rows: assert property (@(posedge clk) disable iff (!rst_n) !(walk_active === 1'b1 && row_begin === 1'b1))
        else $error("corridor row while the tip search holds the generator");

    // COEFFICIENT OF THE PHASE
    // The coefficient and its triple are registered a phase ahead, and negative terms enter the adds
    // as a complement and a carry, so a phase costs one add.
    logic signed [25:0] coefficient;
    logic signed [25:0] plus;
    logic signed [27:0] triple;

    assign coefficient = seed_work ? work_coef[coef_index] : fit_coef[coef_index];

    always_ff @(posedge clk) begin
        if (phase[4:1] != 4'd0) begin
            plus   <= coefficient;
            triple <= (28'(coefficient) <<< 1) + 28'(coefficient);
        end
    end

    // FORWARD DIFFERENCES
    // The four coefficients of the span come one a phase and are summed into P = 2^24 (c0 + 4c1 + c2),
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
        load         = stepping ? step_request : 1'b1;
        value_a      = phase[2] ? 56'sd0 : value;
        value_b      = ({56{phase[2] | phase[4]}} & (56'(plus) <<< 24))
                     | ({56{phase[3]}} & (56'(plus) <<< 26))
                     | ({56{stepping}} & 56'(first));
        first_a      = phase[2] ? 50'sd0 : first;
        first_b      = ({50{phase[2]}} & ~(50'(triple) <<< 16))
                     | ({50{phase[4]}} & (50'(triple) <<< 16))
                     | ({50{phase[6]}} & 50'(third))
                     | ({50{phase[7] | stepping}} & 50'(second));
        first_carry  = phase[2];
        second_a     = phase[2] ? 42'sd0 : (phase[7] ? second <<< 1 : second);
        second_b     = ({42{phase[2] | phase[4]}} & (42'(triple) <<< 8))
                     | ({42{phase[3]}} & ~(42'(triple) <<< 9))
                     | ({42{phase[7] | stepping}} & 42'(third));
        second_carry = phase[3];
        third_a      = phase[2] ? 32'sd0 : (phase[6] ? third <<< 2 : third);
        third_b      = ({32{phase[2]}} & ~32'(plus))
                     | ({32{phase[3]}} & 32'(triple))
                     | ({32{phase[4]}} & ~32'(triple))
                     | ({32{phase[5]}} & 32'(plus))
                     | ({32{phase[6]}} & (third <<< 1));
        third_carry  = phase[2] | phase[4];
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
            ramp <= (row == 10'd0) ? 21'sd0 : ramp + 21'(slope);
        end
    end

    // CORRIDOR EDGES
    // The clamped column is registered in cycle 9, so the clamp and the edge adds fall in separate cycles.
    logic signed [11:0] row_column;
    logic signed [12:0] low_edge;
    logic signed [12:0] high_edge;

    always_ff @(posedge clk) begin
        if (cycle == 4'd9) begin
            row_column <= curve_x;
        end
        if (cycle == 4'd10) begin
            if (frame_fit) begin
                low_edge  <= 13'(row_column) - signed'({3'b000, half_width});
                high_edge <= 13'(row_column) + signed'({3'b000, half_width});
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
