// Pixel pin registers, stream format checks and frame numbering.
module gwe_input
    import gwe_pkg::MIN_PERIOD, gwe_pkg::MAX_PERIOD, gwe_pkg::MIN_GAP;
(
    input  logic             clk,
    input  logic             rst_n,

    input  logic             pix_valid,
    input  logic             pix_frame_start,
    input  logic             pix_line_end,
    input  logic [15:0]      pix_data,

    output logic             pixel_valid,
    output logic [15:0]      pixel_data,
    output logic [5:0]       stage_start,
    output logic [5:0][9:0]  stage_row,
    output logic [5:0][15:0] stage_frame,
    output logic             abort,
    output logic [15:0]      abort_frame,
    output logic             frame_accepted,
    output logic             format_error,
    output logic [10:0]      line_period,
    output logic [15:0]      frame_count
);

    logic        pin_valid;
    logic        pin_frame_start;
    logic        pin_line_end;
    logic [15:0] pin_data;

    logic        active;             // an accepted frame is arriving
    logic        in_line;            // pixels 1 to 1023 of the current row are due
    logic [9:0]  column;
    logic        last_column;
    logic [9:0]  row;
    logic        last_row;
    logic [10:0] since;              // cycles since cycle 0 of the current row, stops at 2047
    logic        window_open;        // the next row may start in this cycle
    logic        window_last;        // last cycle in which the next row may start
    logic [10:0] open_count;         // value of since in the cycle before the window opens
    logic [10:0] close_count;        // value of since in the cycle before its last cycle
    logic [10:0] window_low;
    logic [10:0] window_high;
    logic [10:0] period;
    logic        reference_valid;    // the previous accepted frame completed
    logic [10:0] reference_period;
    logic [12:0] gap;                // idle cycles since the last complete frame, stops at 4096
    logic [15:0] next_frame;
    logic [15:0] frame_number;

    logic        start_pixel;
    logic        plain_pixel;
    logic        frame_start;
    logic        row_start;
    logic        line_pixel;
    logic        line_done;
    logic        frame_done;
    logic        error;
    logic        aborting;
    logic        first_row;

    // PIN REGISTERS
    // No reset, so that a pixel sampled with the first high rst_n is kept.
    always_ff @(posedge clk) begin
        pin_valid       <= pix_valid;
        pin_frame_start <= pix_frame_start;
        pin_line_end    <= pix_line_end;
        pin_data        <= pix_data;
    end

    // EVENTS OF THIS CYCLE
    assign start_pixel = pin_valid & pin_frame_start;
    assign plain_pixel = pin_valid & ~pin_frame_start;
    assign first_row   = (row == 10'd0);

    assign frame_start = start_pixel & ~pin_line_end & (active | gap[12]);
    assign row_start   = active & ~in_line & plain_pixel & ~pin_line_end & window_open;
    assign line_pixel  = active & in_line & plain_pixel & (pin_line_end == last_column);
    assign line_done   = line_pixel & last_column;
    assign frame_done  = line_done & last_row;

    // One error a cycle at most, whatever the number of rules that it breaks. A row that
    // starts late is an error when its first pixel arrives, not when the window closes.
    always_comb begin
        if (start_pixel) begin
            error = active | ~frame_start;
        end else if (!active) begin
            error = pin_valid;
        end else if (in_line) begin
            error = ~line_pixel;
        end else begin
            error = pin_valid & ~row_start;
        end
    end

    assign aborting = active & error;

    // FRAME AND LINE STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active      <= 1'b0;
            in_line     <= 1'b0;
            column      <= 10'd0;
            last_column <= 1'b0;
            row         <= 10'd0;
            last_row    <= 1'b0;
            since       <= 11'd0;
        end else begin
            active  <= frame_start | (active & ~error & ~frame_done);
            in_line <= frame_start | row_start | (line_pixel & ~last_column);

            if (frame_start || row_start) begin
                column      <= 10'd1;
                last_column <= 1'b0;
            end else if (line_pixel) begin
                column      <= column + 10'd1;
                last_column <= (column == 10'd1022);
            end

            if (frame_start) begin
                row      <= 10'd0;
                last_row <= 1'b0;
            end else if (row_start) begin
                row      <= row + 10'd1;
                last_row <= (row == 10'd1022);
            end

            if (frame_start || row_start) begin
                since <= 11'd1;
            end else if (active && since != 11'h7FF) begin
                since <= since + 11'd1;
            end
        end
    end

    // LINE PERIOD WINDOW
    // Row 1 may start anywhere in the legal range unless the previous frame fixed P.
    always_comb begin
        if (!first_row) begin
            window_low  = period;
            window_high = period;
        end else if (reference_valid) begin
            window_low  = reference_period;
            window_high = reference_period;
        end else begin
            window_low  = 11'(MIN_PERIOD);
            window_high = 11'(MAX_PERIOD);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_count  <= 11'(MIN_PERIOD - 1);
            close_count <= 11'(MAX_PERIOD - 1);
            window_open <= 1'b0;
            window_last <= 1'b0;
        end else begin
            open_count  <= window_low - 11'd1;
            close_count <= window_high - 11'd1;

            if (frame_start || row_start) begin
                window_open <= 1'b0;
                window_last <= 1'b0;
            end else begin
                window_open <= (active & ~in_line & (since == open_count)) | (window_open & ~window_last);
                window_last <= active & ~in_line & (since == close_count);
            end
        end
    end

    // PERIOD, REFERENCE AND GAP
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period           <= 11'd0;
            reference_valid  <= 1'b0;
            reference_period <= 11'd0;
            gap              <= 13'(MIN_GAP);
        end else begin
            if (active && !in_line && plain_pixel && first_row) begin
                period <= since;
            end

            if (frame_done) begin
                reference_valid  <= 1'b1;
                reference_period <= period;
            end else if (aborting) begin
                reference_valid <= 1'b0;
            end

            if (frame_done) begin
                gap <= 13'd0;
            end else if (!gap[12]) begin
                gap <= gap + 13'd1;
            end
        end
    end

    // FRAME NUMBER AND STATUS PULSES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_frame   <= 16'd0;
            frame_number <= 16'd0;
            abort        <= 1'b0;
            abort_frame  <= 16'd0;
            format_error <= 1'b0;
        end else begin
            if (frame_start) begin
                next_frame   <= next_frame + 16'd1;
                frame_number <= next_frame;
            end

            abort        <= aborting;
            format_error <= error;
            if (aborting) begin
                abort_frame <= frame_number;
            end
        end
    end

    // STAGE TIMING
    gwe_input_stages u_stages (
        .clk          (clk),
        .rst_n        (rst_n),
        .frame_start  (frame_start),
        .row_start    (row_start),
        .frame_done   (frame_done),
        .next_frame   (next_frame),
        .frame_number (frame_number),
        .period       (period),
        .stage_start  (stage_start),
        .stage_row    (stage_row),
        .stage_frame  (stage_frame)
    );

    // OUTPUTS
    assign pixel_valid    = frame_start | row_start | line_pixel;
    assign pixel_data     = pin_data;
    assign frame_accepted = frame_start;
    assign line_period    = period;
    assign frame_count    = frame_number;

endmodule
