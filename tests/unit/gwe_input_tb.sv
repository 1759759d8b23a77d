// Directed unit test of the input format checks and the stage timing.
`timescale 1ns/1ps
module gwe_input_tb;

    typedef struct {
        longint      cycle;
        logic [9:0]  row;
        logic [15:0] frame;
    } start_event_t;

    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic             pix_valid = 1'b0;
    logic             pix_frame_start = 1'b0;
    logic             pix_line_end = 1'b0;
    logic [15:0]      pix_data = 16'd0;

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

    longint           cycle = 0;
    int               error_pulses = 0;
    int               expected_errors = 0;
    int               valid_pixels = 0;
    int               expected_pixels = 0;
    int               abort_pulses = 0;
    int               expected_aborts = 0;
    logic [15:0]      next_frame = 16'd0;     // number of the next accepted frame
    longint           row1023_cycle;
    start_event_t     expected[longint];      // keyed by 8 x cycle + stage
    start_event_t     held[6];
    logic             held_valid[6];
    longint           abort_cycles[$];
    logic [15:0]      abort_frames[$];

    always #4.35 clk = ~clk;

    always @(posedge clk) cycle <= cycle + 1;

    gwe_input dut (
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

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL: %s", message);
        $error("%s", message);
    endtask

    // CHECKER
    // Runs at the falling edge, so it sees the outputs of the cycle that the counter names.
    always @(negedge clk) begin
        if (rst_n) begin
            for (int k = 0; k < 6; k++) begin
                if (expected.exists(cycle * 8 + k)) begin
                    if (!stage_start[k]) begin
                        fail($sformatf("stage %0d: no start at cycle %0d", k, cycle));
                    end else if (stage_row[k] !== expected[cycle * 8 + k].row ||
                                 stage_frame[k] !== expected[cycle * 8 + k].frame) begin
                        fail($sformatf("stage %0d: row %0d frame %0d, expected row %0d frame %0d", k, stage_row[k],
                               stage_frame[k], expected[cycle * 8 + k].row, expected[cycle * 8 + k].frame));
                    end
                    held[k]       = expected[cycle * 8 + k];
                    held_valid[k] = 1'b1;
                    expected.delete(cycle * 8 + k);
                end else if (stage_start[k]) begin
                    fail($sformatf("stage %0d: unexpected start at cycle %0d (row %0d)", k, cycle, stage_row[k]));
                end else if (held_valid[k] && (stage_row[k] !== held[k].row || stage_frame[k] !== held[k].frame)) begin
                    fail($sformatf("stage %0d: row or frame not held at cycle %0d", k, cycle));
                end
            end

            if (abort) begin
                abort_pulses++;
                if (abort_cycles.size() == 0 || abort_cycles[0] != cycle) begin
                    fail($sformatf("unexpected abort at cycle %0d", cycle));
                end else begin
                    if (abort_frame !== abort_frames[0]) begin
                        fail($sformatf("abort of frame %0d, expected %0d", abort_frame, abort_frames[0]));
                    end
                    void'(abort_cycles.pop_front());
                    void'(abort_frames.pop_front());
                end
            end
            if (format_error) error_pulses++;
            if (pixel_valid) valid_pixels++;
        end
    end

    // ABORT CHECK
    always @(negedge clk) begin
        if (rst_n && abort_cycles.size() > 0 && abort_cycles[0] < cycle) begin
            fail($sformatf("abort expected at cycle %0d did not come", abort_cycles[0]));
            void'(abort_cycles.pop_front());
            void'(abort_frames.pop_front());
        end
    end

    // STIMULUS
    // A pixel driven at the falling edge of cycle c is in the input register in cycle c + 1.
    task automatic drive(input logic valid, input logic frame_start, input logic line_end);
        @(negedge clk);
        pix_valid       <= valid;
        pix_frame_start <= frame_start;
        pix_line_end    <= line_end;
        pix_data        <= valid ? 16'($urandom) : 16'd0;
    endtask

    task automatic idle(input int cycles);
        for (int i = 0; i < cycles; i++) begin
            drive(1'b0, 1'b0, 1'b0);
        end
    endtask

    task automatic push_start(input int k, input longint at, input int row, input logic [15:0] frame);
        start_event_t entry;
        entry.cycle = at;
        entry.row   = 10'(row);
        entry.frame = frame;
        expected[at * 8 + longint'(k)] = entry;
    endtask

    task automatic expect_starts(input int row, input logic [15:0] frame);
        for (int k = 0; k < 6; k++) begin
            if (row - k >= 0) begin
                push_start(k, cycle + 1, row - k, frame);
            end
        end
    endtask

    task automatic expect_tail(input int period, input logic [15:0] frame);
        for (int j = 0; j < 5; j++) begin
            for (int k = j + 1; k < 6; k++) begin
                push_start(k, row1023_cycle + longint'((j + 1) * period), 1024 + j - k, frame);
            end
        end
    endtask

    // The abort follows the cycle in which the input register shows the error.
    task automatic expect_abort(input logic [15:0] frame, input int delay = 2);
        abort_cycles.push_back(cycle + longint'(delay));
        abort_frames.push_back(frame);
        expected_aborts++;
    endtask

    // One line of a frame. The first pixel carries the frame start for row 0.
    task automatic send_line(input int row, input logic [15:0] frame);
        if (row == 0) begin
            drive(1'b1, 1'b1, 1'b0);
        end else begin
            drive(1'b1, 1'b0, 1'b0);
        end
        expect_starts(row, frame);
        if (row == 1023) row1023_cycle = cycle + 1;
        for (int x = 1; x < 1024; x++) begin
            drive(1'b1, 1'b0, x == 1023);
        end
        expected_pixels += 1024;
    endtask

    task automatic send_frame(input int period, input int gap);
        logic [15:0] frame;
        frame = next_frame;
        next_frame++;
        for (int row = 0; row < 1024; row++) begin
            send_line(row, frame);
            if (row < 1023) idle(period - 1024);
        end
        expect_tail(period, frame);
        idle(gap);
    endtask

    // The first rows of a frame, left open after the last one.
    task automatic send_rows(input int period, input int rows, output logic [15:0] frame);
        frame = next_frame;
        next_frame++;
        for (int row = 0; row < rows; row++) begin
            send_line(row, frame);
            if (row < rows - 1) idle(period - 1024);
        end
    endtask

    task automatic check_errors(input string where);
        @(negedge clk);
        @(negedge clk);
        @(negedge clk);
        if (error_pulses != expected_errors) begin
            fail($sformatf("%s: %0d format errors, expected %0d", where, error_pulses, expected_errors));
            error_pulses = expected_errors;
        end
        if (abort_pulses != expected_aborts) begin
            fail($sformatf("%s: %0d aborts, expected %0d", where, abort_pulses, expected_aborts));
            abort_pulses = expected_aborts;
        end
        if (valid_pixels != expected_pixels) begin
            fail($sformatf("%s: %0d valid pixels, expected %0d", where, valid_pixels, expected_pixels));
            valid_pixels = expected_pixels;
        end
    endtask

    // TESTS
    logic [15:0] frame;

    initial begin
        for (int k = 0; k < 6; k++) held_valid[k] = 1'b0;
        idle(4);
        @(negedge clk);
        rst_n <= 1'b1;

        // Two frames at the longest period and the shortest gap: the tail of frame 0 runs
        // under the head of frame 1.
        send_frame(1280, 4096);
        if (line_period !== 11'd1280) fail($sformatf("line period %0d, expected 1280", line_period));
        send_frame(1280, 5000);
        check_errors("two frames");
        if (frame_count !== 16'd1) fail($sformatf("frame count %0d, expected 1", frame_count));

        // Row 1 at a new period while frame 1 fixed 1280: line period error.
        send_rows(1056, 1, frame);
        idle(1056 - 1024);
        drive(1'b1, 1'b0, 1'b0);
        expect_abort(frame);
        expected_errors++;
        idle(2000);
        check_errors("period changed");

        // The aborted frame leaves no reference, so 1056 is taken. An early frame start in
        // row 3 aborts it and starts the next frame.
        send_rows(1056, 3, frame);
        idle(1056 - 1024);
        expect_abort(frame, 3);
        expected_errors++;
        send_rows(1056, 1, frame);
        idle(1056 - 1024);
        // A hole in row 1 is a line length error.
        drive(1'b1, 1'b0, 1'b0);
        expect_starts(1, frame);
        for (int x = 1; x < 10; x++) drive(1'b1, 1'b0, 1'b0);
        expected_pixels += 10;
        drive(1'b0, 1'b0, 1'b0);
        expect_abort(frame);
        expected_errors++;
        idle(100);
        check_errors("early start and hole");

        // Pixels without a frame start while no frame is active.
        drive(1'b1, 1'b0, 1'b0);
        drive(1'b1, 1'b0, 1'b0);
        drive(1'b1, 1'b0, 1'b1);
        expected_errors += 3;
        idle(10);
        // A frame start that also carries a line end is refused.
        drive(1'b1, 1'b1, 1'b1);
        expected_errors++;
        idle(10);
        check_errors("missing frame start");

        // Line end early, row 1 straight after row 0, and no line end on the last pixel.
        send_rows(1056, 1, frame);
        idle(1056 - 1024);
        drive(1'b1, 1'b0, 1'b0);
        expect_starts(1, frame);
        for (int x = 1; x < 500; x++) drive(1'b1, 1'b0, 1'b0);
        expected_pixels += 500;
        drive(1'b1, 1'b0, 1'b1);
        expect_abort(frame);
        expected_errors++;
        idle(100);
        send_rows(1056, 1, frame);
        drive(1'b1, 1'b0, 1'b0);
        expect_abort(frame);
        expected_errors++;
        idle(100);
        drive(1'b1, 1'b1, 1'b0);
        expect_starts(0, next_frame);
        next_frame++;
        for (int x = 1; x < 1023; x++) drive(1'b1, 1'b0, 1'b0);
        expected_pixels += 1023;
        drive(1'b1, 1'b0, 1'b0);
        expect_abort(next_frame - 16'd1);
        expected_errors++;
        idle(100);
        check_errors("line length");

        // Row 2 late by one cycle.
        send_rows(1100, 2, frame);
        idle(1100 - 1024 + 1);
        drive(1'b1, 1'b0, 1'b0);
        expect_abort(frame);
        expected_errors++;
        idle(10);
        // Row 2 early by one cycle.
        send_rows(1100, 2, frame);
        idle(1100 - 1024 - 2);
        drive(1'b1, 1'b0, 1'b0);
        expect_abort(frame);
        expected_errors++;
        idle(10);
        // Row 1 one cycle beyond the legal range with no reference, and a frame whose rows
        // stop, which stays active until the next frame start.
        send_rows(1100, 1, frame);
        idle(1280 - 1024 + 1);
        drive(1'b1, 1'b0, 1'b0);
        expect_abort(frame);
        expected_errors++;
        idle(20);
        send_rows(1100, 2, frame);
        idle(5000);
        expect_abort(frame, 3);
        expected_errors++;
        send_rows(1100, 1, frame);
        idle(3000);
        drive(1'b1, 1'b0, 1'b0);
        expect_abort(frame);
        expected_errors++;
        idle(20);
        check_errors("line period");

        // A complete frame, then a frame start one cycle short of the gap.
        send_frame(1056, 4095);
        drive(1'b1, 1'b1, 1'b0);
        expected_errors++;
        idle(5000);
        check_errors("short gap");
        send_frame(1056, 100);
        check_errors("after short gap");
        if (frame_count !== next_frame - 16'd1) fail($sformatf("frame count %0d, expected %0d", frame_count, next_frame - 1));

        idle(6000);
        if (expected.num() != 0) fail($sformatf("%0d stage starts never came", expected.num()));
        $display("frames accepted %0d, pixels %0d, format errors %0d", next_frame, valid_pixels, error_pulses);
        if (errors == 0) $display("BENCH PASS");
        $finish;
    end

    initial begin
        #60ms;
        fail("watchdog");
        $finish;
    end

endmodule
