// Unit testbench of the front end against the reference model, behind the real input unit.
module gwe_front_tb #(
    parameter int ORIENTATIONS = 8
);

    import gwe_pkg::*;
    import gwe_model_pkg::*;

    localparam int FRAMES = 7;

    // Frames 2 and 4 end in an early frame start, frame 2 in row 1 during the previous frame's
    // tail and frame 4 in row 300. Frame 5 ends in a core reset in row 600, and frame 6 starts
    // in the first cycle after it.
    localparam int STOP_ROW [FRAMES]    = '{-1, -1, 1, -1, 300, 600, -1};
    localparam int STOP_COLUMN [FRAMES] = '{0, 0, 700, 0, 500, 100, 0};
    localparam int RESET_FRAME          = 5;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4 clk = ~clk;

    // PINS AND UNITS
    logic             pix_valid = 1'b0;
    logic             pix_frame_start = 1'b0;
    logic             pix_line_end = 1'b0;
    logic [15:0]      pix_data = '0;

    logic             pixel_valid;
    logic [15:0]      pixel_data;
    logic [5:0]       stage_start;
    logic [5:0][9:0]  stage_row;
    logic [5:0][15:0] stage_frame;
    logic             abort;
    logic [15:0]      abort_frame;
    logic             frame_accepted;
    logic             format_error;
    logic [10:0]      line_period;
    logic [15:0]      frame_count;

    logic             cmb_valid;
    logic [9:0]       cmb_col;
    logic [15:0]      cmb_word;
    logic             raw_valid;
    logic [15:0]      raw_data;

    gwe_input u_input (
        .clk             (clk),
        .rst_n           (rst_n),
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

    gwe_front #(
        .ORIENTATIONS (ORIENTATIONS)
    ) u_front (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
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

    // TEST FRAMES
    // A smooth background with two dark wires, mild noise and a patch of full-range noise.
    gwe_model frames [FRAMES];

    function automatic int pixel_value(int seed, int r, int x);
        int unsigned hash;
        int value;
        int wire_x;
        int distance;
        hash = (r * 32'd1103515245) ^ (x * 32'd2654435761) ^ (seed * 32'd97531);
        hash = hash ^ (hash >> 13);
        hash = hash * 32'd1274126177;
        hash = hash ^ (hash >> 16);
        value = 20000 + (r * (seed + 3)) % 5000 + (x * 7) % 3000 + int'(hash % 401) - 200;
        wire_x = 150 + 60 * seed + (r * r) / 2048;
        distance = (x > wire_x) ? x - wire_x : wire_x - x;
        if (distance <= 3) begin
            value = value - (8000 >> distance);
        end
        distance = (r > x / 2 + 100) ? r - x / 2 - 100 : x / 2 + 100 - r;
        if (distance <= 2) begin
            value = value - (3000 >> distance);
        end
        if (r >= 30 * seed + 200 && r < 30 * seed + 210 && x >= 480 && x < 560) begin
            value = int'(hash & 32'hffff);
        end
        if (r == 1023 && x < 16) begin
            value = 65535 * (x & 1);
        end
        return value;
    endfunction

    // STIMULUS
    int period;
    int gap;

    // Inputs change at the falling edge, half a cycle away from where they are sampled.
    task automatic idle(int cycles);
        repeat (cycles) begin
            @(negedge clk);
            pix_valid       = 1'b0;
            pix_frame_start = 1'b0;
            pix_line_end    = 1'b0;
        end
    endtask

    // Sends a frame up to its stop pixel; the next frame then starts in that pixel's place.
    // With end_reset set, the core reset ends with the first pixel.
    task automatic send_frame(int index, bit end_reset = 1'b0);
        for (int r = 0; r < HEIGHT; r++) begin
            for (int x = 0; x < WIDTH; x++) begin
                if (r == STOP_ROW[index] && x == STOP_COLUMN[index]) begin
                    return;
                end
                @(negedge clk);
                if (end_reset) begin
                    rst_n = 1'b1;
                end
                pix_valid       = 1'b1;
                pix_frame_start = (r == 0 && x == 0);
                pix_line_end    = (x == WIDTH - 1);
                pix_data        = frames[index].pixel[r][x];
            end
            if (r != HEIGHT - 1) begin
                idle(period - WIDTH);
            end
        end
    endtask

    // CHECKS
    int     cycle_count = 0;
    int     errors = 0;
    bit     aborted [FRAMES];
    int     cmb_words [FRAMES];
    int     half_words;          // words that took the half-resolution value
    int     top_words;           // words at the largest magnitude
    bit     index_seen [2][16];  // orientations seen at each scale
    int     raw_words [FRAMES];

    int     frame_offset = 0;    // model index of frame number 0 since the last reset
    int     combine_row;
    int     combine_frame;
    int     combine_start;
    int     combine_column;
    int     raw_row;
    int     raw_frame;
    int     raw_start;
    int     raw_column;

    task automatic fail(string what);
        errors++;
        if (errors <= 20) begin
            $error("%s at cycle %0d", what, cycle_count);
        end
    endtask

    always @(posedge clk) begin
        cycle_count <= cycle_count + 1;
        // The first edge is skipped because a reset held from time 0 acts only at a clock edge.
        if (!rst_n && cycle_count > 0 && (cmb_valid || raw_valid)) begin
            fail($sformatf("output valid in reset (%b %b)", cmb_valid, raw_valid));
        end
        if (rst_n) begin
            if ($isunknown({cmb_valid, raw_valid})) begin
                fail("output valid unknown");
            end
            // combined words of stage 4
            if (stage_start[4]) begin
                combine_row    = int'(stage_row[4]);
                combine_frame  = int'(stage_frame[4]) + frame_offset;
                combine_start  = cycle_count;
                combine_column = 0;
            end
            if (cmb_valid) begin
                if (combine_frame >= FRAMES || aborted[combine_frame]) begin
                    fail($sformatf("combined word of aborted frame %0d row %0d", combine_frame, combine_row));
                end else if (int'(cmb_col) != combine_column
                             || cycle_count != combine_start + combine_column + CMB_OFFSET) begin
                    fail($sformatf("combined word of column %0d out of place, frame %0d row %0d column %0d",
                                   cmb_col, combine_frame, combine_row, combine_column));
                end else if (cmb_word !== frames[combine_frame].combined[combine_row][combine_column]) begin
                    fail($sformatf("combined word frame %0d row %0d column %0d: %h, expected %h",
                                   combine_frame, combine_row, combine_column, cmb_word,
                                   frames[combine_frame].combined[combine_row][combine_column]));
                end
                if (combine_frame < FRAMES) begin
                    cmb_words[combine_frame]++;
                end
                half_words += int'(cmb_word[15]);
                top_words  += int'(cmb_word[10:0] == 11'h7ff);
                index_seen[cmb_word[15]][cmb_word[14:11]] = 1'b1;
                combine_column++;
            end

            // raw pixels of stage 5
            if (stage_start[5]) begin
                raw_row    = int'(stage_row[5]);
                raw_frame  = int'(stage_frame[5]) + frame_offset;
                raw_start  = cycle_count;
                raw_column = 0;
            end
            if (raw_valid) begin
                if (raw_frame >= FRAMES || aborted[raw_frame]) begin
                    fail($sformatf("raw pixel of aborted frame %0d row %0d", raw_frame, raw_row));
                end else if (cycle_count != raw_start + raw_column + RAW_OFFSET) begin
                    fail($sformatf("raw pixel out of place, frame %0d row %0d column %0d", raw_frame, raw_row, raw_column));
                end else if (raw_data !== frames[raw_frame].pixel[raw_row][raw_column]) begin
                    fail($sformatf("raw pixel frame %0d row %0d column %0d: %h, expected %h", raw_frame, raw_row,
                                   raw_column, raw_data, frames[raw_frame].pixel[raw_row][raw_column]));
                end
                if (raw_frame < FRAMES) begin
                    raw_words[raw_frame]++;
                end
                raw_column++;
            end

            // Words in the cycle of the abort pulse are still checked; none may follow it.
            if (abort) begin
                aborted[int'(abort_frame) + frame_offset] = 1'b1;
            end
        end
    end

    // SEQUENCE
    initial begin
        if (!$value$plusargs("period=%d", period)) begin
            period = MAX_PERIOD;
        end
        if (!$value$plusargs("gap=%d", gap)) begin
            gap = MIN_GAP;
        end

        for (int f = 0; f < FRAMES; f++) begin
            frames[f] = new(ORIENTATIONS);
            for (int r = 0; r < HEIGHT; r++) begin
                for (int x = 0; x < WIDTH; x++) begin
                    frames[f].pixel[r][x] = 16'(pixel_value(f, r, x));
                end
            end
            frames[f].full_responses();
            frames[f].half_responses();
            frames[f].combine_scales();
        end

        idle(8);
        rst_n = 1'b1;
        idle(8);

        send_frame(0);
        idle(gap);
        send_frame(1);
        idle(gap);
        send_frame(2);
        send_frame(3);
        idle(gap);
        send_frame(4);
        send_frame(5);
        @(negedge clk);
        rst_n     = 1'b0;
        pix_valid = 1'b0;
        idle(3);
        aborted[RESET_FRAME] = 1'b1;
        frame_offset = RESET_FRAME + 1;
        send_frame(6, 1'b1);
        idle(8 * period);

        for (int f = 0; f < FRAMES; f++) begin
            string ending;
            ending = aborted[f] ? ", aborted" : "";
            $display("frame %0d: %0d combined words, %0d raw pixels%s", f, cmb_words[f], raw_words[f], ending);
            if (STOP_ROW[f] < 0 && (cmb_words[f] != WIDTH * HEIGHT || raw_words[f] != WIDTH * HEIGHT)) begin
                fail($sformatf("frame %0d incomplete", f));
            end
            if ((STOP_ROW[f] >= 0) != aborted[f]) begin
                fail($sformatf("frame %0d abort not seen as planned", f));
            end
        end
        for (int f = 0; f < FRAMES; f++) begin
            if (STOP_ROW[f] >= 0 && cmb_words[f] < (STOP_ROW[f] - 4) * WIDTH) begin
                fail($sformatf("frame %0d lost words before its end", f));
            end
        end
        $display("%0d words from the half scale, %0d at the largest magnitude", half_words, top_words);
        for (int scale = 0; scale < 2; scale++) begin
            for (int k = 0; k < ORIENTATIONS; k++) begin
                if (!index_seen[scale][k]) begin
                    fail($sformatf("orientation %0d never won at scale %0d", k, scale));
                end
            end
        end
        $display("period %0d, gap %0d: %0d errors", period, gap, errors);
        if (errors == 0) begin
            $display("PASS");
        end
        $finish;
    end

endmodule
