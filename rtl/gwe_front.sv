// Front end with the line stores, both filter scales, the alignment line and the scale combination.
module gwe_front
    import gwe_pkg::STAGES, gwe_pkg::HEIGHT, gwe_pkg::CMB_OFFSET;
    import gwe_arith_pkg::*;
#(
    parameter int ORIENTATIONS = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    pixel_valid,
    input  logic [15:0]             pixel_data,
    input  logic [STAGES-1:0]       stage_start,
    input  logic [STAGES-1:0][9:0]  stage_row,
    input  logic [STAGES-1:0][15:0] stage_frame,
    input  logic                    abort,
    input  logic [15:0]             abort_frame,
    output logic                    cmb_valid,     // row stage_row[4], column x in cycle x + CMB_OFFSET
    output logic [9:0]              cmb_col,
    output logic [15:0]             cmb_word,
    output logic                    raw_valid,     // row stage_row[5], column x in cycle x + RAW_OFFSET
    output logic [15:0]             raw_data
);

    // PIPELINE OFFSETS
    // The window column of x enters the full filter in cycle x + READ_OFFSET + 3 and the half
    // column of X enters the half filter in cycle 2X + READ_OFFSET + 5. Both best values are
    // due in cycle x + CMB_OFFSET - 2. Spare cycles first move the window reads later, two at
    // a time, and the rest are short delay lines behind the steering.
    localparam int FULL_SLACK  = CMB_OFFSET - 7 - FULL_FILTER_LATENCY - STEER_LATENCY;
    localparam int HALF_SLACK  = CMB_OFFSET - 9 - HALF_FILTER_LATENCY - HALF_STEER_LATENCY;
    localparam int SHIFT       = ((FULL_SLACK < HALF_SLACK) ? FULL_SLACK : HALF_SLACK) / 2 * 2;
    localparam int READ_OFFSET = 2 + SHIFT;
    localparam int FULL_DELAY  = FULL_SLACK - SHIFT;
    localparam int HALF_DELAY  = HALF_SLACK - SHIFT;
    localparam int FULL_IN     = READ_OFFSET + 3;

    // MACRO ARITHMETIC
    function automatic logic [2:0] macro_add(input logic [2:0] macro, input logic [2:0] step);
        logic [3:0] value;
        value = {1'b0, macro} + {1'b0, step};
        return (value >= 4'd6) ? 3'(value - 4'd6) : value[2:0];
    endfunction

    // STAGE REGISTERS
    // The stage timing leaves the input unit in cycle 0, combined with the pixel pin
    // registers. It is registered on entry, so every slot decision here starts from cycle 1.
    logic [STAGES-1:0]       slot_start;    // stage_start one cycle late
    logic [STAGES-1:0][9:0]  slot_row;      // stage_row one cycle late
    logic [STAGES-1:0][15:0] slot_frame;    // stage_frame one cycle late

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_start <= '0;
        end else begin
            slot_start <= stage_start;
        end
    end

    always_ff @(posedge clk) begin
        slot_row   <= stage_row;
        slot_frame <= stage_frame;
    end

    // ABORT
    // The registered frame differs from stage_frame only in the cycle of a start, before the
    // stage's timer sees the start.
    logic [STAGES-1:0] stop;

    always_comb begin
        for (int k = 0; k < STAGES; k++) begin
            stop[k] = abort && abort_frame == slot_frame[k];
        end
    end

    // Stage 1 has no work in the front end.
    logic unused_stage_one;

    assign unused_stage_one = ^{slot_start[1], slot_row[1], stop[1]};

    // STAGE TIMERS
    logic        write_active;
    logic [10:0] write_cycle;
    logic        window_begin;
    logic        window_stop;
    logic        window_active;
    logic [10:0] window_cycle;
    logic        combine_active;
    logic [10:0] combine_cycle;
    logic        raw_active;
    logic [10:0] raw_cycle;
    logic        window_full;      // stage 3 has a row in this slot, from cycle 2
    logic        window_full_now;  // the same from cycle 1
    logic        window_half;      // stage 2 has an even row in this slot

    assign window_begin    = slot_start[2] | slot_start[3];
    assign window_full_now = window_begin ? slot_start[3] : window_full;
    assign window_stop     = window_full_now ? stop[3] : stop[2];

    gwe_stage_timer u_write_timer (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (slot_start[0]),
        .stop   (stop[0]),
        .active (write_active),
        .cycle  (write_cycle)
    );

    gwe_stage_timer u_window_timer (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (window_begin),
        .stop   (window_stop),
        .active (window_active),
        .cycle  (window_cycle)
    );

    gwe_stage_timer u_combine_timer (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (slot_start[4]),
        .stop   (stop[4]),
        .active (combine_active),
        .cycle  (combine_cycle)
    );

    gwe_stage_timer u_raw_timer (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (slot_start[5]),
        .stop   (stop[5]),
        .active (raw_active),
        .cycle  (raw_cycle)
    );

    // SLOT ROWS
    // These registers load in cycle 1 and hold from cycle 2. The copies marked now are valid
    // from cycle 1, because they reach the cmb_ and raw_ registers, which load in every cycle.
    logic [10:0] window_row;       // slot row s of the window
    logic        window_row_odd;
    logic [1:0]  half_write_row;   // decimated row written by stage 2, modulo 4
    logic [8:0]  half_row;         // decimated row of the stage 4 response
    logic        half_present;
    logic        half_present_now;

    assign half_present_now = slot_start[4] ? slot_row[4] != 10'd0 : half_present;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_full  <= 1'b0;
            window_half  <= 1'b0;
            half_present <= 1'b0;
        end else begin
            if (window_begin) begin
                window_full <= slot_start[3];
                window_half <= slot_start[2] && !slot_row[2][0];
            end
            if (slot_start[4]) begin
                half_present <= slot_row[4] != 10'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (window_begin) begin
            window_row     <= slot_start[3] ? 11'(slot_row[3]) + 11'd3 : 11'(slot_row[2]) + 11'd2;
            window_row_odd <= slot_start[3] ? !slot_row[3][0] : slot_row[2][0];
            half_write_row <= slot_row[2][2:1];
        end
        if (slot_start[4]) begin
            half_row <= 9'((slot_row[4] - 10'd1) >> 1);
        end
    end

    // LINE STORE POINTERS
    // Rows take the six line macros in turn, and the turn runs on from one frame to the next.
    // The next frame's row 0 goes to the macro after the last row 1023, so a frame that is
    // aborted early leaves the following frame the same macros and the same margins.
    logic [2:0] head_macro;        // macro of the next frame's row 0
    logic [2:0] frame_base;        // macro of the newest frame's row 0
    logic [2:0] write_macro;       // macro of the stage 0 row
    logic [2:0] write_macro_next;
    logic [2:0] window_macro;      // macro of the window's slot row
    logic [2:0] raw_macro;         // macro of the stage 5 row, from cycle 2
    logic [2:0] raw_macro_next;
    logic [2:0] raw_macro_now;     // the same from cycle 1

    assign write_macro_next = (slot_row[0] == 10'd0) ? head_macro : macro_add(write_macro, 3'd1);
    assign raw_macro_next   = (slot_row[5] == 10'd0) ? frame_base : macro_add(raw_macro, 3'd1);
    assign raw_macro_now    = slot_start[5] ? raw_macro_next : raw_macro;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_macro   <= 3'd0;
            frame_base   <= 3'd0;
            write_macro  <= 3'd0;
            window_macro <= 3'd0;
            raw_macro    <= 3'd0;
        end else begin
            if (slot_start[0]) begin
                write_macro <= write_macro_next;
                if (slot_row[0] == 10'd0) begin
                    frame_base <= head_macro;
                end
                if (slot_row[0] == 10'(HEIGHT - 1)) begin
                    head_macro <= macro_add(write_macro_next, 3'd1);
                end
            end
            if (slot_start[3]) begin
                window_macro <= (slot_row[3] == 10'd0) ? macro_add(frame_base, 3'd3) : macro_add(window_macro, 3'd1);
            end else if (slot_start[2]) begin
                // Stage 2 starts a slot without stage 3 only in slot 2 of a frame.
                window_macro <= macro_add(frame_base, 3'd2);
            end
            if (slot_start[5]) begin
                raw_macro <= raw_macro_next;
            end
        end
    end

    // FULL-RESOLUTION STORE
    logic [6:0][15:0] column;

    gwe_full_store #(
        .READ_OFFSET (READ_OFFSET)
    ) u_line_store (
        .clk           (clk),
        .rst_n         (rst_n),
        .pixel_valid   (pixel_valid),
        .pixel_data    (pixel_data),
        .write_active  (write_active),
        .write_cycle   (write_cycle),
        .write_macro   (write_macro),
        .window_active (window_active),
        .window_cycle  (window_cycle),
        .window_row    (window_row),
        .window_macro  (window_macro),
        .column        (column),
        .raw_active    (raw_active),
        .raw_cycle     (raw_cycle),
        .raw_macro     (raw_macro_now),
        .raw_valid     (raw_valid),
        .raw_data      (raw_data)
    );

    // FULL-RESOLUTION FILTER
    // The filter controls are decided a cycle ahead, so that they leave from registers.
    logic [10:0] full_phase;
    logic        full_valid;
    logic        full_first;

    assign full_phase = window_cycle - 11'(FULL_IN - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_valid <= 1'b0;
            full_first <= 1'b0;
        end else begin
            full_valid <= window_active && window_full && full_phase <= 11'd1023;
            full_first <= window_active && window_full && full_phase == 11'd0;
        end
    end

    logic                            bases_valid;
    logic signed [FULL_SM_WIDTH-1:0] bases_sm;
    logic signed [FULL_DF_WIDTH-1:0] bases_df;
    logic signed [FULL_XY_WIDTH-1:0] bases_xy;

    gwe_full_filter u_full_filter (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (full_valid),
        .in_first  (full_first),
        .in_column (column),
        .out_valid (bases_valid),
        .out_sm    (bases_sm),
        .out_df    (bases_df),
        .out_xy    (bases_xy)
    );

    logic [MAGNITUDE_WIDTH-1:0] full_magnitude;
    logic [INDEX_WIDTH-1:0]     full_index;

    gwe_steer #(
        .ORIENTATIONS (ORIENTATIONS)
    ) u_full_steer (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (bases_valid),
        .in_sm         (bases_sm),
        .in_df         (bases_df),
        .in_xy         (bases_xy),
        .out_valid     (),
        .out_magnitude (full_magnitude),
        .out_index     (full_index)
    );

    // ALIGNMENT LINE
    logic [15:0] aligned;

    gwe_align_line #(
        .WRITE_DELAY (FULL_DELAY)
    ) u_align_line (
        .clk          (clk),
        .rst_n        (rst_n),
        .write_active (window_active && window_full),
        .write_cycle  (window_cycle),
        .best         ({full_index, full_magnitude}),
        .read_active  (combine_active),
        .read_cycle   (combine_cycle),
        .aligned      (aligned)
    );

    // DECIMATOR
    logic [15:0] formed;
    logic [15:0] formed_held;

    gwe_decimate u_decimate (
        .clk         (clk),
        .column_odd  (!window_cycle[0]),
        .upper       (window_row_odd ? column[5] : column[4]),
        .lower       (window_row_odd ? column[6] : column[5]),
        .pixel       (formed),
        .pixel_held  (formed_held)
    );

    // HALF-RESOLUTION STORE
    logic        half_valid;
    logic        half_first;
    logic        half_last;
    logic [4:0][15:0] half_column;

    gwe_half_store #(
        .READ_OFFSET (READ_OFFSET)
    ) u_half_store (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_active (window_active && window_half),
        .write_cycle  (window_cycle),
        .write_row    (half_write_row),
        .formed       (formed),
        .formed_held  (formed_held),
        .read_active  (combine_active && half_present),
        .read_cycle   (combine_cycle),
        .half_row     (half_row),
        .column_valid (half_valid),
        .column_first (half_first),
        .column_last  (half_last),
        .column       (half_column)
    );

    // HALF-RESOLUTION FILTER
    logic                            half_bases_valid;
    logic signed [HALF_SM_WIDTH-1:0] half_sm;
    logic signed [HALF_DF_WIDTH-1:0] half_df;
    logic signed [HALF_XY_WIDTH-1:0] half_xy;

    gwe_half_filter u_half_filter (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (half_valid),
        .in_first  (half_first),
        .in_last   (half_last),
        .in_column (half_column),
        .out_valid (half_bases_valid),
        .out_sm    (half_sm),
        .out_df    (half_df),
        .out_xy    (half_xy)
    );

    logic                       half_best_valid;
    logic [MAGNITUDE_WIDTH-1:0] half_magnitude;
    logic [INDEX_WIDTH-1:0]     half_index;

    gwe_steer_shared #(
        .ORIENTATIONS (ORIENTATIONS),
        .SM_WIDTH     (HALF_SM_WIDTH),
        .DF_WIDTH     (HALF_DF_WIDTH),
        .XY_WIDTH     (HALF_XY_WIDTH)
    ) u_half_steer (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (half_bases_valid),
        .in_sm         (half_sm),
        .in_df         (half_df),
        .in_xy         (half_xy),
        .out_valid     (half_best_valid),
        .out_magnitude (half_magnitude),
        .out_index     (half_index)
    );

    // SCALE COMBINATION
    gwe_scale_combine #(
        .HALF_DELAY (HALF_DELAY)
    ) u_scale_combine (
        .clk          (clk),
        .rst_n        (rst_n),
        .active       (combine_active),
        .cycle        (combine_cycle),
        .half_present (half_present_now),
        .aligned      (aligned),
        .half_valid   (half_best_valid),
        .half_best    ({half_index, half_magnitude}),
        .cmb_valid    (cmb_valid),
        .cmb_col      (cmb_col),
        .cmb_word     (cmb_word)
    );

endmodule
