// Guidewire enhancement and tip localization engine.
module gwe #(
    parameter int ORIENTATIONS = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        s_axi_aresetn,
    input  logic        axi_phase,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,         // stitched by the flow
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out,

    input  logic        pix_valid,
    input  logic        pix_frame_start,
    input  logic        pix_line_end,
    input  logic [15:0] pix_data,

    input  logic        bgi_valid,
    output logic        bgi_ready,
    input  logic        bgi_frame_start,
    input  logic [3:0]  bgi_frame_tag,
    input  logic [15:0] bgi_data,

    output logic        bgo_valid,
    input  logic        bgo_ready,
    output logic        bgo_frame_start,
    output logic [3:0]  bgo_frame_tag,
    output logic [15:0] bgo_data,

    output logic        dsp_valid,
    output logic        dsp_frame_start,
    output logic        dsp_line_end,
    output logic [15:0] dsp_data,

    output logic        tip_valid,
    output logic [9:0]  tip_x,
    output logic [9:0]  tip_y,
    output logic [15:0] tip_frame,
    output logic        tip_irq,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp
);

    // RESETS
    logic core_rst_n;
    logic core_active;
    logic axi_rst_n;

    gwe_reset u_reset (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axi_aresetn (s_axi_aresetn),
        .axi_phase     (axi_phase),
        .scan_en       (scan_en),
        .core_rst_n    (core_rst_n),
        .core_active   (core_active),
        .axi_rst_n     (axi_rst_n)
    );

    // INPUT AND STAGE TIMING
    logic             pixel_valid;
    logic [15:0]      pixel_data;
    logic [5:0]       stage_start;
    logic [5:0][9:0]  stage_row;
    logic [5:0][15:0] stage_frame;
    logic             abort;
    logic [15:0]      abort_frame;
    /* verilator lint_off UNUSEDSIGNAL */
    logic             frame_accepted;      // not used at this level
    /* verilator lint_on UNUSEDSIGNAL */
    logic             format_error;
    logic [10:0]      line_period;
    logic [15:0]      frame_count;

    gwe_input u_input (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .pix_valid       (pix_valid),
        .pix_frame_start (pix_frame_start),
        .pix_line_end    (pix_line_end),
        .pix_data        (pix_data),
        .pixel_valid     (pixel_valid),
        .pixel_data      (pixel_data),
        .stage_start     (stage_start),
        .stage_row       (stage_row),
        .stage_frame     (stage_frame),
        .abort           (abort),
        .abort_frame     (abort_frame),
        .frame_accepted  (frame_accepted),
        .format_error    (format_error),
        .line_period     (line_period),
        .frame_count     (frame_count)
    );

    // FRONT END
    logic        cmb_valid;
    logic [9:0]  cmb_col;
    logic [15:0] cmb_word;
    logic        raw_valid;
    logic [15:0] raw_data;

    gwe_front #(
        .ORIENTATIONS (ORIENTATIONS)
    ) u_front (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .pixel_valid (pixel_valid),
        .pixel_data  (pixel_data),
        .stage_start (stage_start),
        .stage_row   (stage_row),
        .stage_frame (stage_frame),
        .abort       (abort),
        .abort_frame (abort_frame),
        .cmb_valid   (cmb_valid),
        .cmb_col     (cmb_col),
        .cmb_word    (cmb_word),
        .raw_valid   (raw_valid),
        .raw_data    (raw_data)
    );

    // BACK END
    logic [9:0]  corr_lo;
    logic [9:0]  corr_hi;
    logic        cand_write;
    logic [7:0]  cand_band;
    logic [47:0] cand_entry;
    logic        bg_late;
    logic        bg_overflow;
    logic        display_frame_start;
    logic        restart_request;

    logic [10:0] cfg_threshold;
    logic [9:0]  cfg_half_width;
    logic [3:0]  cfg_alpha;
    logic [3:0]  cfg_gain;
    logic [4:0]  cfg_lambda;
    logic [3:0]  cfg_mu;
    logic [5:0]  cfg_close;
    logic [7:0]  cfg_min_bands;
    logic [2:0]  cfg_gap;
    logic [7:0]  cfg_rmax;
    logic [10:0] cfg_spread_max;
    logic [9:0]  cfg_acq_top;
    logic [9:0]  cfg_acq_bottom;
    logic [9:0]  cfg_acq_half;

    gwe_back #(
        .ORIENTATIONS (ORIENTATIONS)
    ) u_back (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .stage_start         (stage_start),
        .stage_row           (stage_row),
        .stage_frame         (stage_frame),
        .raw_valid           (raw_valid),
        .abort               (abort),
        .abort_frame         (abort_frame),
        .cmb_valid           (cmb_valid),
        .cmb_col             (cmb_col),
        .cmb_word            (cmb_word),
        .raw_data            (raw_data),
        .corr_lo             (corr_lo),
        .corr_hi             (corr_hi),
        .cfg_threshold       (cfg_threshold),
        .cfg_half_width      (cfg_half_width),
        .cfg_alpha           (cfg_alpha),
        .cfg_gain            (cfg_gain),
        .restart_request     (restart_request),
        .bgi_valid           (bgi_valid),
        .bgi_ready           (bgi_ready),
        .bgi_frame_start     (bgi_frame_start),
        .bgi_frame_tag       (bgi_frame_tag),
        .bgi_data            (bgi_data),
        .bgo_valid           (bgo_valid),
        .bgo_ready           (bgo_ready),
        .bgo_frame_start     (bgo_frame_start),
        .bgo_frame_tag       (bgo_frame_tag),
        .bgo_data            (bgo_data),
        .dsp_valid           (dsp_valid),
        .dsp_frame_start     (dsp_frame_start),
        .dsp_line_end        (dsp_line_end),
        .dsp_data            (dsp_data),
        .cand_write          (cand_write),
        .cand_band           (cand_band),
        .cand_entry          (cand_entry),
        .bg_late             (bg_late),
        .bg_overflow         (bg_overflow),
        .display_frame_start (display_frame_start)
    );

    // TRACKER
    logic [6:0][25:0] fit_coef;
    logic             tip_done;
    logic [15:0]      readout_frame;
    logic             readout_holds;
    logic             read_request;
    logic [7:0]       read_index;
    logic             read_ack;
    logic [47:0]      read_data;

    gwe_tracker u_tracker (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .stage_start    (stage_start),
        .stage_row      (stage_row),
        .stage_frame    (stage_frame),
        .abort          (abort),
        .abort_frame    (abort_frame),
        .cand_write     (cand_write),
        .cand_band      (cand_band),
        .cand_entry     (cand_entry),
        .cfg_lambda     (cfg_lambda),
        .cfg_mu         (cfg_mu),
        .cfg_close      (cfg_close),
        .cfg_min_bands  (cfg_min_bands),
        .cfg_gap        (cfg_gap),
        .cfg_rmax       (cfg_rmax),
        .cfg_spread_max (cfg_spread_max),
        .cfg_half_width (cfg_half_width),
        .cfg_acq_top    (cfg_acq_top),
        .cfg_acq_bottom (cfg_acq_bottom),
        .cfg_acq_half   (cfg_acq_half),
        .read_request   (read_request),
        .read_index     (read_index),
        .corr_lo        (corr_lo),
        .corr_hi        (corr_hi),
        .tip_valid      (tip_valid),
        .tip_x          (tip_x),
        .tip_y          (tip_y),
        .tip_frame      (tip_frame),
        .tip_done       (tip_done),
        .fit_coef       (fit_coef),
        .readout_frame  (readout_frame),
        .readout_holds  (readout_holds),
        .read_ack       (read_ack),
        .read_data      (read_data)
    );

    // REGISTERS AND AXI4-LITE
    gwe_regs u_regs (
        .clk                 (clk),
        .rst_n               (axi_rst_n),
        .core_rst_n          (core_rst_n),
        .core_active         (core_active),
        .axi_phase           (axi_phase),
        .s_axi_awvalid       (s_axi_awvalid),
        .s_axi_awready       (s_axi_awready),
        .s_axi_awaddr        (s_axi_awaddr),
        .s_axi_wvalid        (s_axi_wvalid),
        .s_axi_wready        (s_axi_wready),
        .s_axi_wdata         (s_axi_wdata),
        .s_axi_wstrb         (s_axi_wstrb),
        .s_axi_bvalid        (s_axi_bvalid),
        .s_axi_bready        (s_axi_bready),
        .s_axi_bresp         (s_axi_bresp),
        .s_axi_arvalid       (s_axi_arvalid),
        .s_axi_arready       (s_axi_arready),
        .s_axi_araddr        (s_axi_araddr),
        .s_axi_rvalid        (s_axi_rvalid),
        .s_axi_rready        (s_axi_rready),
        .s_axi_rdata         (s_axi_rdata),
        .s_axi_rresp         (s_axi_rresp),
        .format_error        (format_error),
        .tip_done            (tip_done),
        .bg_late             (bg_late),
        .bg_overflow         (bg_overflow),
        .tip_valid           (tip_valid),
        .tip_x               (tip_x),
        .tip_y               (tip_y),
        .tip_frame           (tip_frame),
        .line_period         (line_period),
        .frame_count         (frame_count),
        .readout_frame       (readout_frame),
        .readout_holds       (readout_holds),
        .fit_coef            (fit_coef),
        .read_request        (read_request),
        .read_index          (read_index),
        .read_ack            (read_ack),
        .read_data           (read_data),
        .display_frame_start (display_frame_start),
        .cfg_threshold       (cfg_threshold),
        .cfg_half_width      (cfg_half_width),
        .cfg_alpha           (cfg_alpha),
        .cfg_gain            (cfg_gain),
        .cfg_lambda          (cfg_lambda),
        .cfg_mu              (cfg_mu),
        .cfg_close           (cfg_close),
        .cfg_min_bands       (cfg_min_bands),
        .cfg_gap             (cfg_gap),
        .cfg_rmax            (cfg_rmax),
        .cfg_spread_max      (cfg_spread_max),
        .cfg_acq_top         (cfg_acq_top),
        .cfg_acq_bottom      (cfg_acq_bottom),
        .cfg_acq_half        (cfg_acq_half),
        .restart_request     (restart_request),
        .tip_irq             (tip_irq)
    );

    // SCAN
    // Chains are stitched after the floorplan, so the outputs are tied until then.
    assign scan_out = 8'd0;

endmodule
