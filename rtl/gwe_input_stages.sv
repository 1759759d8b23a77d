// Line timer and per-stage row and frame of the pipeline schedule.
module gwe_input_stages
    import gwe_pkg::STAGES, gwe_pkg::WIDTH, gwe_pkg::HEIGHT;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             frame_start,     // cycle 0 of row 0 of a new frame
    input  logic             row_start,       // cycle 0 of rows 1 to 1023
    input  logic             frame_done,      // last pixel of row 1023
    input  logic [15:0]      next_frame,      // number that frame_start takes
    input  logic [15:0]      frame_number,
    input  logic [10:0]      period,
    output logic [5:0]       stage_start,
    output logic [5:0][9:0]  stage_row,
    output logic [5:0][15:0] stage_frame
);

    logic [5:0]       head_mask;     // stages that the next row start reaches
    logic [5:0][9:0]  head_row;      // row of each stage at the next row start
    logic [5:0]       head_start;
    logic [15:0]      head_frame;

    logic             tail_active;
    logic [2:0]       tail_index;    // next tail slot is 1024 + tail_index
    logic [10:0]      tail_count;    // cycles since cycle 0 of the last slot
    logic [10:0]      tail_due_count; // tail_count in the cycle before a slot starts
    logic [15:0]      tail_frame;
    logic             tail_due;
    logic [5:0]       tail_start;

    logic [5:0][9:0]  base_row;      // row of each stage unless a head start comes
    logic [5:0][15:0] base_frame;

    // HEAD OF A FRAME
    // Row r reaches stage k when r >= k, so the mask fills one stage a row.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_mask <= 6'd0;
            head_row  <= '0;
        end else if (frame_start) begin
            head_mask <= 6'b000011;
            for (int k = 0; k < STAGES; k++) begin
                head_row[k] <= 10'(1 - k);
            end
        end else if (row_start) begin
            head_mask <= {head_mask[4:0], 1'b1};
            for (int k = 0; k < STAGES; k++) begin
                head_row[k] <= head_row[k] + 10'd1;
            end
        end
    end

    assign head_start = ({6{row_start}} & head_mask) | {5'd0, frame_start};
    assign head_frame = frame_start ? next_frame : frame_number;

    // TAIL LINE TIMER
    // Slots 1024 to 1028 follow row 1023 at the frame's period. Starts are decided a cycle
    // ahead so that they leave from registers.
    assign tail_due = tail_active & (tail_count == tail_due_count);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_active    <= 1'b0;
            tail_index     <= 3'd0;
            tail_count     <= 11'd0;
            tail_due_count <= 11'd0;
            tail_frame     <= 16'd0;
            tail_start     <= 6'd0;
        end else begin
            if (frame_done) begin
                tail_active    <= 1'b1;
                tail_index     <= 3'd0;
                tail_count     <= 11'(WIDTH);
                tail_due_count <= period - 11'd1;
                tail_frame     <= frame_number;
            end else if (tail_due) begin
                tail_active <= (tail_index != 3'd4);
                tail_index  <= tail_index + 3'd1;
                tail_count  <= 11'd0;
            end else if (tail_active) begin
                tail_count <= tail_count + 11'd1;
            end

            for (int k = 0; k < STAGES; k++) begin
                tail_start[k] <= tail_due & (3'(k) > tail_index);
            end
        end
    end

    // STAGE OUTPUTS
    // Everything but a head start is prepared a cycle ahead in the base registers, so that a
    // row start passes one multiplexer on its way out. A tail start and a head start never
    // reach one stage in the same cycle, because the tail of stage k ends before slot k of the
    // next frame.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_row   <= '0;
            base_frame <= '0;
        end else begin
            for (int k = 0; k < STAGES; k++) begin
                if (tail_due && 3'(k) > tail_index) begin
                    base_row[k]   <= 10'(11'(HEIGHT) + 11'(tail_index) - 11'(k));
                    base_frame[k] <= tail_frame;
                end else begin
                    base_row[k]   <= stage_row[k];
                    base_frame[k] <= stage_frame[k];
                end
            end
        end
    end

    always_comb begin
        for (int k = 0; k < STAGES; k++) begin
            stage_start[k] = head_start[k] | tail_start[k];
            if (head_start[k]) begin
                stage_row[k]   = (k == 0 && frame_start) ? 10'd0 : head_row[k];
                stage_frame[k] = head_frame;
            end else begin
                stage_row[k]   = base_row[k];
                stage_frame[k] = base_frame[k];
            end
        end
    end

endmodule
