// Register file, status and interrupt, and the configuration copy for the pipeline.
module gwe_regs
    import gwe_pkg::ID_VALUE;
(
    input  logic             clk,
    input  logic             rst_n,              // captured AXI reset
    input  logic             core_rst_n,         // captured core reset
    input  logic             core_active,        // the same, for use as data
    input  logic             axi_phase,

    input  logic             s_axi_awvalid,
    output logic             s_axi_awready,
    input  logic [11:0]      s_axi_awaddr,
    input  logic             s_axi_wvalid,
    output logic             s_axi_wready,
    input  logic [31:0]      s_axi_wdata,
    input  logic [3:0]       s_axi_wstrb,
    output logic             s_axi_bvalid,
    input  logic             s_axi_bready,
    output logic [1:0]       s_axi_bresp,
    input  logic             s_axi_arvalid,
    output logic             s_axi_arready,
    input  logic [11:0]      s_axi_araddr,
    output logic             s_axi_rvalid,
    input  logic             s_axi_rready,
    output logic [31:0]      s_axi_rdata,
    output logic [1:0]       s_axi_rresp,

    // status pulses
    input  logic             format_error,
    input  logic             tip_done,
    input  logic             bg_late,
    input  logic             bg_overflow,

    // core values
    input  logic             tip_valid,
    input  logic [9:0]       tip_x,
    input  logic [9:0]       tip_y,
    input  logic [15:0]      tip_frame,
    input  logic [10:0]      line_period,
    input  logic [15:0]      frame_count,
    input  logic [15:0]      readout_frame,
    input  logic             readout_holds,
    input  logic [6:0][25:0] fit_coef,

    // candidate banks
    output logic             read_request,
    output logic [7:0]       read_index,
    input  logic             read_ack,
    input  logic [47:0]      read_data,

    // configuration copy
    input  logic             display_frame_start,
    output logic [10:0]      cfg_threshold,
    output logic [9:0]       cfg_half_width,
    output logic [3:0]       cfg_alpha,
    output logic [3:0]       cfg_gain,
    output logic [4:0]       cfg_lambda,
    output logic [3:0]       cfg_mu,
    output logic [5:0]       cfg_close,
    output logic [7:0]       cfg_min_bands,
    output logic [2:0]       cfg_gap,
    output logic [7:0]       cfg_rmax,
    output logic [10:0]      cfg_spread_max,
    output logic [9:0]       cfg_acq_top,
    output logic [9:0]       cfg_acq_bottom,
    output logic [9:0]       cfg_acq_half,
    output logic             restart_request,
    output logic             tip_irq
);

    // WORD ADDRESSES
    localparam logic [9:0] REG_ID            = 10'h000;
    localparam logic [9:0] REG_CONTROL       = 10'h001;
    localparam logic [9:0] REG_STATUS        = 10'h002;
    localparam logic [9:0] REG_IRQ_ENABLE    = 10'h003;
    localparam logic [9:0] REG_THRESHOLD     = 10'h004;
    localparam logic [9:0] REG_CORRIDOR      = 10'h005;
    localparam logic [9:0] REG_TEMPORAL      = 10'h006;
    localparam logic [9:0] REG_FIT           = 10'h007;
    localparam logic [9:0] REG_TIP           = 10'h008;
    localparam logic [9:0] REG_SPREAD_MAX    = 10'h009;
    localparam logic [9:0] REG_ACQ_CENTRE    = 10'h00A;
    localparam logic [9:0] REG_ACQ_HALF      = 10'h00B;
    localparam logic [9:0] REG_TIP_RESULT    = 10'h00C;
    localparam logic [9:0] REG_TIP_FRAME     = 10'h00D;
    localparam logic [9:0] REG_LINE_PERIOD   = 10'h00E;
    localparam logic [9:0] REG_FRAME_COUNT   = 10'h00F;
    localparam logic [9:0] REG_FORMAT_ERRORS = 10'h010;
    localparam logic [9:0] REG_READOUT_FRAME = 10'h011;
    localparam logic [9:0] REG_CAND_HIGH     = 10'h012;
    localparam logic [9:0] REG_FIT_COEF0     = 10'h014;
    localparam logic [9:0] REG_FIT_COEF6     = 10'h01A;

    // RESET VALUES
    localparam logic [3:0]  RESET_IRQ_ENABLE = 4'h1;
    localparam logic [10:0] RESET_THRESHOLD  = 11'd64;
    localparam logic [9:0]  RESET_HALF_WIDTH = 10'd16;
    localparam logic [3:0]  RESET_ALPHA      = 4'd2;
    localparam logic [3:0]  RESET_GAIN       = 4'd4;
    localparam logic [4:0]  RESET_LAMBDA     = 5'd20;
    localparam logic [3:0]  RESET_MU         = 4'd8;
    localparam logic [5:0]  RESET_CLOSE      = 6'd8;
    localparam logic [7:0]  RESET_MIN_BANDS  = 8'd32;
    localparam logic [2:0]  RESET_GAP        = 3'd3;
    localparam logic [7:0]  RESET_RMAX       = 8'd64;
    localparam logic [10:0] RESET_SPREAD_MAX = 11'd16;
    localparam logic [9:0]  RESET_ACQ_TOP    = 10'd512;
    localparam logic [9:0]  RESET_ACQ_BOTTOM = 10'd512;
    localparam logic [9:0]  RESET_ACQ_HALF   = 10'd1023;

    logic        write_load;
    logic        write_enable;
    logic [9:0]  write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strb;
    logic        write_error;
    logic        read_load;
    logic [9:0]  read_address;
    logic [31:0] read_value;
    logic        read_error;
    logic [15:0] cand_high;

    logic [9:0]  write_word;         // register addressed by the write in flight
    logic        write_mapped;
    logic [9:0]  read_word;
    logic        read_mapped;
    logic [31:0] byte_mask;
    logic        write_any;
    logic [31:0] write_old;          // present value of the register being written
    logic [31:0] merged;

    logic [3:0]  status;
    logic [3:0]  status_set;
    logic [3:0]  status_clear;
    logic [3:0]  irq_enable;
    logic [15:0] error_count;

    logic [10:0] threshold;
    logic [9:0]  half_width;
    logic [3:0]  alpha;
    logic [3:0]  gain;
    logic [4:0]  lambda;
    logic [3:0]  mu;
    logic [5:0]  close;
    logic [7:0]  min_bands;
    logic [2:0]  gap;
    logic [7:0]  rmax;
    logic [10:0] spread_max;
    logic [9:0]  acq_top;
    logic [9:0]  acq_bottom;
    logic [9:0]  acq_half;

    // AXI SLAVE
    gwe_axi_slave u_slave (
        .clk           (clk),
        .rst_n         (rst_n),
        .core_active   (core_active),
        .axi_phase     (axi_phase),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .write_load    (write_load),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_strb    (write_strb),
        .write_error   (write_error),
        .read_load     (read_load),
        .read_address  (read_address),
        .read_value    (read_value),
        .read_error    (read_error),
        .cand_high     (cand_high),
        .read_request  (read_request),
        .read_index    (read_index),
        .read_ack      (read_ack),
        .read_data     (read_data)
    );

    // ADDRESS DECODE
    // The address is decoded on the edge that raises ready and used on the handshake edge,
    // so the decode and the data path each get a core cycle.
    always_comb begin
        case (write_address)
            REG_CONTROL, REG_STATUS, REG_IRQ_ENABLE, REG_THRESHOLD, REG_CORRIDOR, REG_TEMPORAL, REG_FIT,
            REG_TIP, REG_SPREAD_MAX, REG_ACQ_CENTRE, REG_ACQ_HALF, REG_FORMAT_ERRORS:
                write_mapped = 1'b1;
            default:
                write_mapped = 1'b0;
        endcase
    end

    always_comb begin
        if (read_address <= REG_CAND_HIGH) begin
            read_mapped = 1'b1;
        end else begin
            read_mapped = (read_address >= REG_FIT_COEF0) && (read_address <= REG_FIT_COEF6);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_word  <= 10'd0;
            write_error <= 1'b0;
            read_word   <= 10'd0;
            read_error  <= 1'b0;
        end else begin
            if (write_load) begin
                write_word  <= write_address;
                write_error <= ~write_mapped;
            end
            if (read_load) begin
                read_word  <= read_address;
                read_error <= ~read_mapped;
            end
        end
    end

    // WRITES
    assign byte_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};
    assign write_any = write_enable & ~write_error;

    always_comb begin
        case (write_word)
            REG_IRQ_ENABLE: write_old = {28'd0, irq_enable};
            REG_THRESHOLD:  write_old = {21'd0, threshold};
            REG_CORRIDOR:   write_old = {22'd0, half_width};
            REG_TEMPORAL:   write_old = {24'd0, gain, alpha};
            REG_FIT:        write_old = {20'd0, mu, 3'd0, lambda};
            REG_TIP:        write_old = {rmax, 5'd0, gap, min_bands, 2'd0, close};
            REG_SPREAD_MAX: write_old = {21'd0, spread_max};
            REG_ACQ_CENTRE: write_old = {6'd0, acq_bottom, 6'd0, acq_top};
            REG_ACQ_HALF:   write_old = {22'd0, acq_half};
            default:        write_old = 32'd0;
        endcase
    end

    assign merged = (write_old & ~byte_mask) | (write_data & byte_mask);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= RESET_IRQ_ENABLE;
            threshold  <= RESET_THRESHOLD;
            half_width <= RESET_HALF_WIDTH;
            alpha      <= RESET_ALPHA;
            gain       <= RESET_GAIN;
            lambda     <= RESET_LAMBDA;
            mu         <= RESET_MU;
            close      <= RESET_CLOSE;
            min_bands  <= RESET_MIN_BANDS;
            gap        <= RESET_GAP;
            rmax       <= RESET_RMAX;
            spread_max <= RESET_SPREAD_MAX;
            acq_top    <= RESET_ACQ_TOP;
            acq_bottom <= RESET_ACQ_BOTTOM;
            acq_half   <= RESET_ACQ_HALF;
        end else if (write_any) begin
            case (write_word)
                REG_IRQ_ENABLE: begin
                    irq_enable <= merged[3:0];
                end
                REG_THRESHOLD: begin
                    threshold <= merged[10:0];
                end
                REG_CORRIDOR: begin
                    half_width <= merged[9:0];
                end
                REG_TEMPORAL: begin
                    alpha <= merged[3:0];
                    gain  <= merged[7:4];
                end
                REG_FIT: begin
                    lambda <= merged[4:0];
                    mu     <= merged[11:8];
                end
                REG_TIP: begin
                    close     <= merged[5:0];
                    min_bands <= merged[15:8];
                    gap       <= merged[18:16];
                    rmax      <= merged[31:24];
                end
                REG_SPREAD_MAX: begin
                    spread_max <= merged[10:0];
                end
                REG_ACQ_CENTRE: begin
                    acq_top    <= merged[9:0];
                    acq_bottom <= merged[25:16];
                end
                REG_ACQ_HALF: begin
                    acq_half <= merged[9:0];
                end
                default: begin
                end
            endcase
        end
    end

    // STATUS AND INTERRUPT
    // A set in the cycle of a clear wins, so no event is lost to a racing write.
    assign status_set   = {bg_overflow, bg_late, format_error, tip_done};
    assign status_clear = (write_any && write_word == REG_STATUS) ? (write_data[3:0] & byte_mask[3:0]) : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status  <= 4'd0;
            tip_irq <= 1'b0;
        end else begin
            status  <= (status & ~status_clear) | status_set;
            tip_irq <= |(status & irq_enable);
        end
    end

    // FORMAT ERROR COUNTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_count <= 16'd0;
        end else if (write_any && write_word == REG_FORMAT_ERRORS) begin
            error_count <= 16'd0;
        end else if (format_error && error_count != 16'hFFFF) begin
            error_count <= error_count + 16'd1;
        end
    end

    // RESTART REQUEST
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_request <= 1'b0;
        end else begin
            restart_request <= write_any & (write_word == REG_CONTROL) & write_data[0] & write_strb[0];
        end
    end

    // READS
    always_comb begin
        read_value = 32'd0;
        case (read_word)
            REG_ID:            read_value = ID_VALUE;
            REG_STATUS:        read_value = {28'd0, status};
            REG_IRQ_ENABLE:    read_value = {28'd0, irq_enable};
            REG_THRESHOLD:     read_value = {21'd0, threshold};
            REG_CORRIDOR:      read_value = {22'd0, half_width};
            REG_TEMPORAL:      read_value = {24'd0, gain, alpha};
            REG_FIT:           read_value = {20'd0, mu, 3'd0, lambda};
            REG_TIP:           read_value = {rmax, 5'd0, gap, min_bands, 2'd0, close};
            REG_SPREAD_MAX:    read_value = {21'd0, spread_max};
            REG_ACQ_CENTRE:    read_value = {6'd0, acq_bottom, 6'd0, acq_top};
            REG_ACQ_HALF:      read_value = {22'd0, acq_half};
            REG_TIP_RESULT:    read_value = {tip_valid, 5'd0, tip_y, 6'd0, tip_x};
            REG_TIP_FRAME:     read_value = {16'd0, tip_frame};
            REG_LINE_PERIOD:   read_value = {21'd0, line_period};
            REG_FRAME_COUNT:   read_value = {16'd0, frame_count};
            REG_FORMAT_ERRORS: read_value = {16'd0, error_count};
            REG_READOUT_FRAME: read_value = {readout_holds, 15'd0, readout_frame};
            REG_CAND_HIGH:     read_value = {16'd0, cand_high};
            default: begin
                for (int c = 0; c < 7; c++) begin
                    if (read_word == REG_FIT_COEF0 + 10'(c)) begin
                        read_value = 32'(signed'(fit_coef[c]));
                    end
                end
            end
        endcase
    end

    // CONFIGURATION COPY
    // The pipeline takes the registers at its display frame start. A write on that same
    // edge is seen one frame later. ALPHA is limited here, so readback keeps what was written.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_threshold  <= RESET_THRESHOLD;
            cfg_half_width <= RESET_HALF_WIDTH;
            cfg_alpha      <= RESET_ALPHA;
            cfg_gain       <= RESET_GAIN;
            cfg_lambda     <= RESET_LAMBDA;
            cfg_mu         <= RESET_MU;
            cfg_close      <= RESET_CLOSE;
            cfg_min_bands  <= RESET_MIN_BANDS;
            cfg_gap        <= RESET_GAP;
            cfg_rmax       <= RESET_RMAX;
            cfg_spread_max <= RESET_SPREAD_MAX;
            cfg_acq_top    <= RESET_ACQ_TOP;
            cfg_acq_bottom <= RESET_ACQ_BOTTOM;
            cfg_acq_half   <= RESET_ACQ_HALF;
        end else if (display_frame_start) begin
            cfg_threshold  <= threshold;
            cfg_half_width <= half_width;
            cfg_alpha      <= (alpha > 4'd8) ? 4'd8 : alpha;
            cfg_gain       <= gain;
            cfg_lambda     <= lambda;
            cfg_mu         <= mu;
            cfg_close      <= close;
            cfg_min_bands  <= min_bands;
            cfg_gap        <= gap;
            cfg_rmax       <= rmax;
            cfg_spread_max <= spread_max;
            cfg_acq_top    <= acq_top;
            cfg_acq_bottom <= acq_bottom;
            cfg_acq_half   <= acq_half;
        end
    end

endmodule
