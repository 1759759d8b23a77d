// Tip search: residuals along the fitted curve, both walks in one pass over the bands, and validity.
module gwe_tracker_tip (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               start,
    input  logic               singular,
    input  logic [5:0]         close,
    input  logic [7:0]         min_bands,
    input  logic [2:0]         gap,
    input  logic [7:0]         rmax,
    input  logic [10:0]        spread_max,

    output logic               bank_read,
    output logic [7:0]         bank_address,
    input  logic [42:0]        bank_data,       // entry without orientation and scale, two cycles after bank_read

    output logic               walk_active,
    output logic               walk_seed,
    output logic [1:0]         walk_span,
    output logic               walk_step,
    input  logic signed [11:0] curve_x,

    output logic               mul_start,
    output logic [4:0]         mul_digits,
    output logic [5:0]         mul_shift,
    output logic [33:0]        mul_multiplicand,
    output logic [47:0]        mul_multiplier,
    input  logic               product_valid,
    input  logic [26:0]        product,

    output logic               done,
    output logic               valid,
    output logic [9:0]         tip_x,
    output logic [9:0]         tip_y
);

    typedef enum logic [2:0] {
        IDLE,
        SEED,
        ROW,
        DRAIN,
        LIMIT,
        DECIDE
    } state_t;

    state_t     state;
    logic [9:0] row;
    logic [2:0] wait_count;
    logic [3:0] drain_count;
    logic       limit_start;     // last cycle of the drain

    // WALK ALONG THE CURVE
    // The last row of a span asks for the next seed, so each span costs seven cycles of seeding.
    logic row_valid;
    logic last_of_span;

    assign row_valid    = state == ROW;
    assign last_of_span = row[7:0] == 8'd255;

    assign walk_active  = state != IDLE || start;
    assign walk_seed    = (state == IDLE && start) || (row_valid && last_of_span && row != 10'd1023);
    assign walk_span    = (state == IDLE) ? 2'd0 : row[9:8] + 2'd1;
    assign walk_step    = row_valid && !last_of_span;
    assign bank_read    = row_valid && row[1:0] == 2'd0;
    assign bank_address = row[9:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            row         <= 10'd0;
            wait_count  <= 3'd0;
            drain_count <= 4'd0;
            limit_start <= 1'b0;
        end else begin
            limit_start <= state == DRAIN && drain_count == 4'd8;
            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= SEED;
                        row        <= 10'd0;
                        wait_count <= 3'd0;
                    end
                end
                SEED: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd6) begin
                        state <= ROW;
                    end
                end
                ROW: begin
                    row <= row + 10'd1;
                    if (row == 10'd1023) begin
                        state       <= DRAIN;
                        drain_count <= 4'd0;
                    end else if (last_of_span) begin
                        state      <= SEED;
                        wait_count <= 3'd0;
                    end
                end
                // The last band's product leaves the multiplier nine cycles after the last row.
                DRAIN: begin
                    drain_count <= drain_count + 4'd1;
                    if (drain_count == 4'd9) begin
                        state       <= LIMIT;
                        drain_count <= 4'd0;
                    end
                end
                LIMIT: begin
                    if (product_valid) begin
                        state <= DECIDE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ROWS MEET THEIR BAND ENTRY
    logic               delay_valid [3];
    logic [1:0]         delay_row [3];    // row within the band
    logic signed [11:0] delay_x [3];
    logic [42:0]        entry;
    logic signed [11:0] captured_x;
    logic signed [11:0] band_x;
    logic               band_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid[0] <= 1'b0;
            delay_valid[1] <= 1'b0;
            delay_valid[2] <= 1'b0;
        end else begin
            delay_valid[0] <= row_valid;
            delay_valid[1] <= delay_valid[0];
            delay_valid[2] <= delay_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        delay_row[0] <= row[1:0];
        delay_row[1] <= delay_row[0];
        delay_row[2] <= delay_row[1];
        delay_x[0]   <= curve_x;
        delay_x[1]   <= delay_x[0];
        delay_x[2]   <= delay_x[1];
        if (delay_valid[1] && delay_row[1] == 2'd0) begin
            entry <= bank_data;
        end
        if (delay_valid[2] && entry[23:22] == delay_row[2]) begin
            captured_x <= delay_x[2];
        end
    end

    assign band_end = delay_valid[2] && delay_row[2] == 2'd3;
    assign band_x   = (entry[23:22] == 2'd3) ? delay_x[2] : captured_x;

    // RESIDUAL OF THE BAND
    logic               first_valid;
    logic               first_entry;
    logic signed [12:0] first_error;
    logic [10:0]        first_weight;
    logic [10:0]        first_spread;
    logic [9:0]         first_x;
    logic [9:0]         first_r;
    logic [11:0]        magnitude;

    logic               second_valid;
    logic               second_close;
    logic               second_bad;
    logic               second_near;
    logic [6:0]         second_clipped;
    logic [10:0]        second_weight;
    logic [9:0]         second_x;
    logic [9:0]         second_r;

    assign magnitude = first_error[12] ? 12'(-first_error) : first_error[11:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid  <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            first_valid  <= band_end;
            second_valid <= first_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (band_end) begin
            first_entry  <= entry[42];
            first_error  <= signed'({3'b000, entry[41:32]}) - 13'(band_x);
            first_weight <= entry[21:11];
            first_spread <= entry[10:0];
            first_x      <= entry[41:32];
            first_r      <= entry[31:22];
        end
        if (first_valid) begin
            second_close   <= first_entry && magnitude <= 12'(close);
            second_bad     <= first_entry && magnitude <= 12'(close) && first_spread > spread_max;
            second_near    <= first_entry && magnitude < 12'd64;
            second_clipped <= (magnitude > 12'd64) ? 7'd64 : magnitude[6:0];
            second_weight  <= first_entry ? first_weight : 11'd0;
            second_x       <= first_x;
            second_r       <= first_r;
        end
    end

    // WALKS FROM THE TOP AND FROM THE BOTTOM
    // The bottom walk ends at the first close band after the last run of more than TIP.gap others.
    // A walk that ends on TIP.gap + 1 near bands stopped beside the wire, not at its end.
    logic [7:0]  band;
    logic [8:0]  close_count;
    logic [18:0] weight_sum;
    logic [24:0] residual;
    logic        seen;
    logic [7:0]  band_first;
    logic [7:0]  band_last;
    logic [3:0]  run;
    logic        top_stopped;
    logic [9:0]  top_x;
    logic [9:0]  top_r;
    logic        top_bad;
    logic [9:0]  bottom_x;
    logic [9:0]  bottom_r;
    logic        bottom_bad;
    logic [2:0]  look;
    logic [6:0]  bad_history;
    logic        new_cluster;
    logic [7:0]  near_history;
    logic [7:0]  run_mask;       // the last TIP.gap bands
    logic        top_near;
    logic        bottom_near;
    logic        near_before;    // the TIP.gap bands before this one are near
    logic        near_run;       // so are the TIP.gap + 1 bands before it

    assign new_cluster = !seen || run > 4'(gap);
    assign run_mask    = 8'((9'd1 << gap) - 9'd1);
    assign near_before = (near_history | ~run_mask) == 8'hff;
    assign near_run    = near_before && near_history[gap];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band         <= 8'd0;
            close_count  <= 9'd0;
            weight_sum   <= 19'd0;
            seen         <= 1'b0;
            band_first   <= 8'd0;
            band_last    <= 8'd0;
            run          <= 4'd0;
            top_stopped  <= 1'b0;
            top_x        <= 10'd0;
            top_r        <= 10'd0;
            top_bad      <= 1'b0;
            bottom_x     <= 10'd0;
            bottom_r     <= 10'd0;
            bottom_bad   <= 1'b0;
            look         <= 3'd0;
            bad_history  <= 7'd0;
            near_history <= 8'd0;
            top_near     <= 1'b0;
            bottom_near  <= 1'b0;
        end else if (state == IDLE && start) begin
            band         <= 8'd0;
            close_count  <= 9'd0;
            weight_sum   <= 19'd0;
            seen         <= 1'b0;
            run          <= 4'd0;
            top_stopped  <= 1'b0;
            look         <= 3'd0;
            bad_history  <= 7'd0;
            near_history <= 8'd0;
            top_near     <= 1'b0;
            bottom_near  <= 1'b0;
        end else if (second_valid) begin
            band         <= band + 8'd1;
            weight_sum   <= weight_sum + 19'(second_weight);
            bad_history  <= {bad_history[5:0], second_bad};
            near_history <= {near_history[6:0], second_near};
            if (second_close) begin
                close_count <= close_count + 9'd1;
                seen        <= 1'b1;
                band_last   <= band;
                run         <= 4'd0;
                if (!seen) begin
                    band_first <= band;
                end
                if (!top_stopped) begin
                    top_x   <= second_x;
                    top_r   <= second_r;
                    top_bad <= second_bad || bad_history != 7'd0;
                end
                if (new_cluster) begin
                    bottom_x    <= second_x;
                    bottom_r    <= second_r;
                    bottom_bad  <= second_bad;
                    bottom_near <= run > 4'(gap) && near_run;
                    look        <= 3'd7;
                end else if (look != 3'd0) begin
                    bottom_bad <= bottom_bad || second_bad;
                    look       <= look - 3'd1;
                end
            end else begin
                if (run != 4'd15) begin
                    run <= run + 4'd1;
                end
                if (seen && run >= 4'(gap)) begin
                    top_stopped <= 1'b1;
                end
                if (seen && run >= 4'(gap) && !top_stopped) begin
                    top_near <= second_near && near_before;
                end
                if (look != 3'd0) begin
                    look <= look - 3'd1;
                end
            end
        end
    end

    // WEIGHTED RESIDUAL
    logic limit_phase;

    assign limit_phase = state == LIMIT;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residual <= 25'd0;
        end else if (state == IDLE && start) begin
            residual <= 25'd0;
        end else if (product_valid && !limit_phase) begin
            residual <= residual + product[24:0];
        end
    end

    // The band products start three cycles after the band's last row, one at most every four cycles.
    always_comb begin
        mul_start        = second_valid;
        mul_digits       = 5'd4;
        mul_shift        = 6'd40;
        mul_multiplicand = 34'(second_weight);
        mul_multiplier   = 48'(second_clipped);
        if (limit_start) begin
            mul_start        = 1'b1;
            mul_digits       = 5'd5;
            mul_shift        = 6'd38;
            mul_multiplicand = 34'(weight_sum);
            mul_multiplier   = 48'(rmax);
        end
    end

    // VALIDITY AND RESULT
    logic [26:0] limit;
    logic        from_top;
    logic        spread_bad;
    logic        stopped_near;

    assign from_top     = band_first <= 8'd255 - band_last;
    assign spread_bad   = from_top ? top_bad : bottom_bad;
    assign stopped_near = from_top ? top_near : bottom_near;

    always_ff @(posedge clk) begin
        if (limit_phase && product_valid) begin
            limit <= product[26:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done  <= 1'b0;
            valid <= 1'b0;
            tip_x <= 10'd0;
            tip_y <= 10'd0;
        end else begin
            done <= state == DECIDE;
            if (state == DECIDE) begin
                valid <= !singular && close_count != 9'd0 && close_count >= 9'(min_bands) && ({residual, 4'd0} <= 29'(limit)) && !spread_bad && !stopped_near;
                tip_x <= from_top ? top_x : bottom_x;
                tip_y <= from_top ? top_r : bottom_r;
            end
        end
    end

endmodule
