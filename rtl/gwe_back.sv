// Back end: ridge suppression, candidates, temporal filter, background streams and display.
module gwe_back
    import gwe_pkg::*;
#(
    parameter int ORIENTATIONS = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [STAGES-1:0]        stage_start,
    input  logic [STAGES-1:0][9:0]   stage_row,
    input  logic [STAGES-1:0][15:0]  stage_frame,
    input  logic                     raw_valid,
    input  logic                     abort,
    input  logic [15:0]              abort_frame,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic                     cmb_valid,
    input  logic [9:0]               cmb_col,
    input  logic [15:0]              cmb_word,
    input  logic [15:0]              raw_data,
    input  logic [9:0]               corr_lo,
    input  logic [9:0]               corr_hi,

    input  logic [10:0]              cfg_threshold,
    input  logic [9:0]               cfg_half_width,
    input  logic [3:0]               cfg_alpha,
    input  logic [3:0]               cfg_gain,
    input  logic                     restart_request,

    input  logic                     bgi_valid,
    output logic                     bgi_ready,
    input  logic                     bgi_frame_start,
    input  logic [3:0]               bgi_frame_tag,
    input  logic [15:0]              bgi_data,

    output logic                     bgo_valid,
    input  logic                     bgo_ready,
    output logic                     bgo_frame_start,
    output logic [3:0]               bgo_frame_tag,
    output logic [15:0]              bgo_data,

    output logic                     dsp_valid,
    output logic                     dsp_frame_start,
    output logic                     dsp_line_end,
    output logic [15:0]              dsp_data,

    output logic                     cand_write,
    output logic [7:0]               cand_band,
    output logic [47:0]              cand_entry,
    output logic                     bg_late,
    output logic                     bg_overflow,
    output logic                     display_frame_start
);

    // Stage k holds the pixel of column x in cycle x + k of its slot.
    localparam int HEAD_STAGE   = CMB_OFFSET - 1;
    localparam int COLUMN_STAGE = 34;
    localparam int CENTER_STAGE = 37;
    localparam int TEST_STAGE   = 38;
    localparam int TAKE_STAGE   = BG_TAKE;
    localparam int OUTPUT_STAGE = DSP_OFFSET - 1;
    localparam int LAST_STAGE   = DSP_OFFSET;

    localparam int DISPLAY_STAGE = 5;
    localparam int COMBINE_STAGE = 4;

    // FRAME CONTROL
    logic        kill;
    logic        display_start;
    logic        restart_pending;
    logic [3:0]  display_tag;
    logic [3:0]  start_tag;

    assign kill                = abort && abort_frame == stage_frame[DISPLAY_STAGE];
    assign display_start       = stage_start[DISPLAY_STAGE] && stage_row[DISPLAY_STAGE] == 10'd0;
    assign display_frame_start = display_start;

    // The background tag counts display frame starts, so frames aborted before the display leave
    // it alone. It resets to 15, which gives the first display frame tag 0.
    assign start_tag = display_tag + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_pending <= 1'b1;
            display_tag     <= 4'hf;
        end else begin
            restart_pending <= (restart_pending && !display_start) || restart_request || abort || bg_overflow;
            if (display_start) begin
                display_tag <= start_tag;
            end
        end
    end

    // SLOT START
    logic       head_pending;     // between the slot start and the head
    logic [4:0] head_delay;
    logic       head_start;

    assign head_start = head_pending && head_delay == 5'(HEAD_STAGE - 1) && !kill;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_pending <= 1'b0;
            head_delay   <= 5'd0;
        end else if (kill) begin
            head_pending <= 1'b0;
        end else if (stage_start[DISPLAY_STAGE]) begin
            head_pending <= 1'b1;
            head_delay   <= 5'd1;
        end else if (head_pending) begin
            head_delay <= head_delay + 5'd1;
            if (head_start) begin
                head_pending <= 1'b0;
            end
        end
    end

    // ROW CONTEXT
    // Taken at the head so that the previous row's last pixels have left every stage before it changes.
    logic [9:0]         row;
    logic               first_row;
    logic               last_row;
    logic               band_last_row;
    logic [9:0]         corridor_lo;
    logic [9:0]         corridor_hi;
    logic signed [11:0] wide_lo;
    logic [11:0]        wide_hi;

    always_ff @(posedge clk) begin
        if (head_start) begin
            row           <= stage_row[DISPLAY_STAGE];
            first_row     <= stage_row[DISPLAY_STAGE] == 10'd0;
            last_row      <= stage_row[DISPLAY_STAGE] == 10'(HEIGHT - 1);
            band_last_row <= stage_row[DISPLAY_STAGE][1:0] == 2'd3;
            corridor_lo   <= corr_lo;
            corridor_hi   <= corr_hi;
            // An empty corridor widens to nothing, so such a row adds no pixel to the spread.
            wide_lo       <= (corr_lo > corr_hi) ? 12'sh7ff : signed'({2'b00, corr_lo}) - signed'({2'b00, cfg_half_width});
            wide_hi       <= {2'b00, corr_hi} + {2'b00, cfg_half_width};
        end
    end

    // COLUMN HEAD AND VALID CHAIN
    logic [LAST_STAGE:HEAD_STAGE] stage_valid;
    logic [9:0]                   head_x;
    logic [9:0]                   center_x;
    logic [9:0]                   test_x;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            head_x      <= 10'd0;
        end else if (kill) begin
            stage_valid <= '0;
        end else begin
            if (head_start) begin
                stage_valid[HEAD_STAGE] <= 1'b1;
                head_x                  <= 10'd0;
            end else if (stage_valid[HEAD_STAGE]) begin
                stage_valid[HEAD_STAGE] <= head_x != 10'(WIDTH - 1);
                head_x                  <= head_x + 10'd1;
            end
            stage_valid[LAST_STAGE:HEAD_STAGE+1] <= stage_valid[LAST_STAGE-1:HEAD_STAGE];
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid[CENTER_STAGE-1]) begin
            center_x <= stage_valid[CENTER_STAGE] ? center_x + 10'd1 : 10'd0;
        end
        test_x <= center_x;
    end

    // RIDGE SUPPRESSION
    logic        ridge;
    logic        in_corridor;
    logic        in_wide;
    logic [10:0] magnitude;
    logic [3:0]  orientation;
    logic        scale;

    gwe_suppress #(
        .ORIENTATIONS (ORIENTATIONS)
    ) u_suppress (
        .clk          (clk),
        .rst_n        (rst_n),
        .head_valid   (stage_valid[HEAD_STAGE]),
        .head_x       (head_x),
        .column_valid (stage_valid[COLUMN_STAGE]),
        .center_x     (center_x),
        .row_odd      (row[0]),
        .first_row    (first_row),
        .last_row     (last_row),
        .threshold    (cfg_threshold),
        .corridor_lo  (corridor_lo),
        .corridor_hi  (corridor_hi),
        .wide_lo      (wide_lo),
        .wide_hi      (wide_hi),
        .cmb_valid    (cmb_valid),
        .cmb_col      (cmb_col),
        .cmb_word     (cmb_word),
        .cmb_row_odd  (stage_row[COMBINE_STAGE][0]),
        .ridge        (ridge),
        .in_corridor  (in_corridor),
        .in_wide      (in_wide),
        .magnitude    (magnitude),
        .orientation  (orientation),
        .scale        (scale)
    );

    // CANDIDATES
    gwe_candidate_select u_candidate_select (
        .clk         (clk),
        .rst_n       (rst_n),
        .kill        (kill),
        .pixel_valid (stage_valid[TEST_STAGE]),
        .band_end    (stage_valid[TEST_STAGE] && !stage_valid[TEST_STAGE-1] && band_last_row),
        .x           (test_x),
        .row         (row),
        .ridge       (ridge),
        .in_corridor (in_corridor),
        .in_wide     (in_wide),
        .magnitude   (magnitude),
        .orientation (orientation),
        .scale       (scale),
        .cand_write  (cand_write),
        .cand_band   (cand_band),
        .cand_entry  (cand_entry)
    );

    // BACKGROUND IN
    logic        take;
    logic        take_hit;
    logic [15:0] take_word;

    // An abort reaches the take and the output side one stage later, through the valid chain,
    // because the frame compare would otherwise start the deepest paths of both.
    assign take = stage_valid[TAKE_STAGE];

    gwe_bg_input u_bg_input (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .bgi_valid       (bgi_valid),
        .bgi_ready       (bgi_ready),
        .bgi_frame_start (bgi_frame_start),
        .bgi_frame_tag   (bgi_frame_tag),
        .bgi_data        (bgi_data),
        .display_start   (display_start),
        .restart         (restart_pending),
        .start_tag       (start_tag),
        .frame_tag       (display_tag),
        .kill            (kill),
        .take            (take),
        .take_last       (!stage_valid[TAKE_STAGE-1] && last_row),
        .take_hit        (take_hit),
        .take_word       (take_word),
        .bg_late         (bg_late)
    );

    // TEMPORAL FILTER AND BLEND
    logic [15:0] filtered;
    logic [15:0] blended;

    gwe_temporal u_temporal (
        .clk         (clk),
        .raw_data    (raw_data),
        .ridge       (ridge),
        .in_corridor (in_corridor),
        .magnitude   (magnitude),
        .take_hit    (take_hit),
        .take_word   (take_word),
        .alpha       (cfg_alpha),
        .gain        (cfg_gain),
        .filtered    (filtered),
        .blended     (blended)
    );

    // BACKGROUND OUT
    gwe_bg_output u_bg_output (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .display_start   (display_start),
        .frame_tag       (display_tag),
        .word_valid      (stage_valid[OUTPUT_STAGE]),
        .word_first      (!stage_valid[OUTPUT_STAGE+1] && first_row),
        .word_data       (filtered),
        .bgo_valid       (bgo_valid),
        .bgo_ready       (bgo_ready),
        .bgo_frame_start (bgo_frame_start),
        .bgo_frame_tag   (bgo_frame_tag),
        .bgo_data        (bgo_data),
        .bg_overflow     (bg_overflow)
    );

    // DISPLAY
    gwe_display u_display (
        .clk             (clk),
        .rst_n           (rst_n),
        .kill            (kill),
        .pixel_valid     (stage_valid[OUTPUT_STAGE]),
        .line_end        (!stage_valid[OUTPUT_STAGE-1]),
        .first_row       (first_row),
        .blended         (blended),
        .dsp_valid       (dsp_valid),
        .dsp_frame_start (dsp_frame_start),
        .dsp_line_end    (dsp_line_end),
        .dsp_data        (dsp_data)
    );

endmodule
