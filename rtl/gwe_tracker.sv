// Tracker: candidate banks, spline fit, tip search, corridor and the readout port of the banks.
module gwe_tracker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [5:0]  stage_start,
    input  logic [5:0][9:0]  stage_row,
    input  logic [5:0][15:0] stage_frame,
    input  logic        abort,
    input  logic [15:0] abort_frame,

    input  logic        cand_write,
    input  logic [7:0]  cand_band,
    input  logic [47:0] cand_entry,

    input  logic [4:0]  cfg_lambda,
    input  logic [3:0]  cfg_mu,
    input  logic [5:0]  cfg_close,
    input  logic [7:0]  cfg_min_bands,
    input  logic [2:0]  cfg_gap,
    input  logic [7:0]  cfg_rmax,
    input  logic [10:0] cfg_spread_max,
    input  logic [9:0]  cfg_half_width,
    input  logic [9:0]  cfg_acq_top,
    input  logic [9:0]  cfg_acq_bottom,
    input  logic [9:0]  cfg_acq_half,

    input  logic        read_request,
    input  logic [7:0]  read_index,

    output logic [9:0]  corr_lo,
    output logic [9:0]  corr_hi,
    output logic        tip_valid,
    output logic [9:0]  tip_x,
    output logic [9:0]  tip_y,
    output logic [15:0] tip_frame,
    output logic        tip_done,
    output logic [6:0][25:0] fit_coef,
    output logic [15:0] readout_frame,
    output logic        readout_holds,
    output logic        read_ack,
    output logic [47:0] read_data
);

    logic stage_unused;

    assign stage_unused = ^{stage_start[4:0], stage_row[4:0], stage_frame[4:0]};

    // FRAME BOOKKEEPING
    // A frame is accumulated from its display frame start until band 255 or its abort.
    logic        display_start;
    logic        accumulating;
    logic        write_bank;
    logic [15:0] frame_number;
    logic [15:0] fit_frame;
    logic        take_candidate;
    logic        frame_drop;
    logic        corridor_fit;

    assign display_start  = stage_start[5] && stage_row[5] == 10'd0;
    assign frame_drop     = abort && accumulating && abort_frame == frame_number;
    assign take_candidate = cand_write && accumulating && !frame_drop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulating <= 1'b0;
            frame_number <= 16'd0;
            fit_frame    <= 16'd0;
        end else begin
            if (display_start) begin
                accumulating <= 1'b1;
                frame_number <= stage_frame[5];
            end else if (frame_drop || (take_candidate && cand_band == 8'd255)) begin
                accumulating <= 1'b0;
            end
            if (take_candidate && cand_band == 8'd255) begin
                fit_frame <= frame_number;
            end
        end
    end

    // SOLVE REQUESTS
    // The frame start and the candidates reach the solve a cycle late, from registers, so that the
    // stage and abort decode stays off the solve's sequencer.
    logic        load_request;
    logic        candidate_request;
    logic        last_request;
    logic        solve_request;
    logic [9:0]  request_x;
    logic [9:0]  request_r;
    logic [10:0] request_w;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_request      <= 1'b0;
            candidate_request <= 1'b0;
            solve_request     <= 1'b0;
        end else begin
            load_request      <= display_start;
            candidate_request <= take_candidate && cand_entry[47];
            solve_request     <= take_candidate && !cand_entry[47] && cand_band == 8'd255;
        end
    end

    always_ff @(posedge clk) begin
        if (cand_write) begin
            last_request <= cand_band == 8'd255;
            request_x    <= cand_entry[46:37];
            request_r    <= cand_entry[36:27];
            request_w    <= cand_entry[26:16];
        end
    end

    // FIT
    logic        solved;
    logic        singular;
    logic [6:0][25:0] coef;
    logic        tip_mul_start;
    logic [4:0]  tip_mul_digits;
    logic [5:0]  tip_mul_shift;
    logic [33:0] tip_mul_multiplicand;
    logic [47:0] tip_mul_multiplier;
    logic        tip_product_valid;
    logic [26:0] tip_product;

    gwe_tracker_solve u_solve (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .load_start        (load_request),
        .lambda            (cfg_lambda),
        .mu                (cfg_mu),
        .cand_start        (candidate_request),
        .cand_last         (last_request),
        .cand_x            (request_x),
        .cand_r            (request_r),
        .cand_w            (request_w),
        .solve_start       (solve_request),
        .solved            (solved),
        .singular          (singular),
        .coef              (coef),
        .tip_start         (tip_mul_start),
        .tip_digits        (tip_mul_digits),
        .tip_shift         (tip_mul_shift),
        .tip_multiplicand  (tip_mul_multiplicand),
        .tip_multiplier    (tip_mul_multiplier),
        .tip_product_valid (tip_product_valid),
        .tip_product       (tip_product)
    );

    // TIP SEARCH AND CORRIDOR
    logic               walk_active;
    logic               walk_seed;
    logic [1:0]         walk_span;
    logic               walk_step;
    logic signed [11:0] curve_x;
    logic               tip_read;
    logic [7:0]         tip_address;
    logic [42:0]        tip_entry;
    logic               fit_done;
    logic               fit_valid;
    logic [9:0]         fit_x;
    logic [9:0]         fit_y;

    gwe_tracker_tip u_tip (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (solved),
        .singular         (singular),
        .close            (cfg_close),
        .min_bands        (cfg_min_bands),
        .gap              (cfg_gap),
        .rmax             (cfg_rmax),
        .spread_max       (cfg_spread_max),
        .bank_read        (tip_read),
        .bank_address     (tip_address),
        .bank_data        (tip_entry),
        .walk_active      (walk_active),
        .walk_seed        (walk_seed),
        .walk_span        (walk_span),
        .walk_step        (walk_step),
        .curve_x          (curve_x),
        .mul_start        (tip_mul_start),
        .mul_digits       (tip_mul_digits),
        .mul_shift        (tip_mul_shift),
        .mul_multiplicand (tip_mul_multiplicand),
        .mul_multiplier   (tip_mul_multiplier),
        .product_valid    (tip_product_valid),
        .product          (tip_product),
        .done             (fit_done),
        .valid            (fit_valid),
        .tip_x            (fit_x),
        .tip_y            (fit_y)
    );

    gwe_tracker_corridor u_corridor (
        .clk         (clk),
        .rst_n       (rst_n),
        .stage_start (stage_start[5]),
        .stage_row   (stage_row[5]),
        .fit_valid   (corridor_fit),
        .fit_coef    (fit_coef),
        .half_width  (cfg_half_width),
        .acq_top     (cfg_acq_top),
        .acq_bottom  (cfg_acq_bottom),
        .acq_half    (cfg_acq_half),
        .walk_active (walk_active),
        .walk_seed   (walk_seed),
        .walk_span   (walk_span),
        .walk_step   (walk_step),
        .work_coef   (coef),
        .curve_x     (curve_x),
        .corr_lo     (corr_lo),
        .corr_hi     (corr_hi)
    );

    // CANDIDATE BANKS
    // The bank being written is read only by the tip search, the other only by the readout port.
    logic [1:0]       bank_read;
    logic [1:0]       bank_write;
    logic [1:0][7:0]  bank_address;
    logic [1:0][47:0] bank_rdata;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            if (write_bank == 1'(b)) begin
                bank_write[b]   = take_candidate;
                bank_read[b]    = tip_read && !take_candidate;
                bank_address[b] = take_candidate ? cand_band : tip_address;
            end else begin
                bank_write[b]   = 1'b0;
                bank_read[b]    = read_request;
                bank_address[b] = read_index;
            end
        end
    end

    gwe_sram_256x48 u_bank [1:0] (
        .clk     (clk),
        .read    (bank_read),
        .write   (bank_write),
        .address (bank_address),
        .wdata   ({cand_entry, cand_entry}),
        .rdata   (bank_rdata)
    );

    assign tip_entry = {bank_rdata[write_bank][47:16], bank_rdata[write_bank][10:0]};

    for (genvar b = 0; b < 2; b++) begin : g_bank_check
        bank_port_single: assert property (@(posedge clk) disable iff (!rst_n) !(bank_read[b] === 1'b1 && bank_write[b] === 1'b1))
            else $error("bank %0d read and written in one cycle", b);
    end

    // READOUT PORT
    logic [1:0] read_pending;
    logic [1:0] read_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 2'd0;
            read_bank    <= 2'd0;
        end else begin
            read_pending <= {read_pending[0], read_request};
            read_bank    <= {read_bank[0], !write_bank};
        end
    end

    assign read_ack  = read_pending[1];
    assign read_data = bank_rdata[read_bank[1]];

    // RESULTS
    // A frame dropped before the fit of the frame ahead of it has finished is the newer event, so that fit
    // leaves tip_valid and tip_frame as the drop set them.
    logic fit_pending;
    logic newer_drop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_pending <= 1'b0;
            newer_drop  <= 1'b0;
        end else begin
            if (take_candidate && cand_band == 8'd255) begin
                fit_pending <= 1'b1;
            end else if (fit_done) begin
                fit_pending <= 1'b0;
            end
            if (fit_done) begin
                newer_drop <= 1'b0;
            end else if (abort && (fit_pending || (accumulating && abort_frame != frame_number))) begin
                newer_drop <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tip_valid     <= 1'b0;
            tip_x         <= 10'd0;
            tip_y         <= 10'd0;
            tip_frame     <= 16'd0;
            tip_done      <= 1'b0;
            corridor_fit  <= 1'b0;
            write_bank    <= 1'b0;
            readout_frame <= 16'd0;
            readout_holds <= 1'b0;
            for (int c = 0; c < 7; c++) begin
                fit_coef[c] <= 26'd0;
            end
        end else begin
            tip_done <= fit_done;
            if (fit_done && !newer_drop) begin
                tip_valid <= fit_valid;
                tip_frame <= fit_frame;
            end
            if (fit_done) begin
                corridor_fit  <= fit_valid;
                write_bank    <= !write_bank;
                readout_frame <= fit_frame;
                readout_holds <= 1'b1;
                if (fit_valid) begin
                    tip_x <= fit_x;
                    tip_y <= fit_y;
                    for (int c = 0; c < 7; c++) begin
                        fit_coef[c] <= coef[c];
                    end
                end
            end
            if (abort) begin
                tip_valid <= 1'b0;
                tip_frame <= abort_frame;
            end
        end
    end

endmodule
