// Background input: pin registers, input FIFO and frame synchronization by flag and tag.
module gwe_bg_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        bgi_valid,
    output logic        bgi_ready,
    input  logic        bgi_frame_start,
    input  logic [3:0]  bgi_frame_tag,
    input  logic [15:0] bgi_data,

    input  logic        display_start,    // cycle 0 of slot 5
    input  logic        restart,          // the starting display frame is a restart frame
    input  logic [3:0]  start_tag,        // tag of the starting display frame
    input  logic [3:0]  frame_tag,        // tag of the display frame, the previous one's at display_start
    input  logic        kill,

    input  logic        take,             // stage 48: the word of this pixel is due
    input  logic        take_last,        // with the frame's last pixel
    output logic        take_hit,         // the word is taken
    output logic [15:0] take_word,
    output logic        bg_late
);

    typedef enum logic [1:0] {
        SEEK,     // discard words until a flagged word with seek_tag
        FIRST,    // frame started, its first word is due
        RUN       // one word a pixel
    } sync_state_t;

    // PIN REGISTERS
    logic        pin_valid;
    logic        pin_frame_start;
    logic [3:0]  pin_frame_tag;
    logic [15:0] pin_data;
    logic        ready_seen;
    logic        push;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid  <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            pin_valid  <= bgi_valid;
            ready_seen <= bgi_ready;
        end
    end

    always_ff @(posedge clk) begin
        pin_frame_start <= bgi_frame_start;
        pin_frame_tag   <= bgi_frame_tag;
        pin_data        <= bgi_data;
    end

    assign push = pin_valid && ready_seen;

    // INPUT FIFO
    logic        pop;
    logic [20:0] head;
    logic [4:0]  count;
    logic        head_valid;
    logic        head_flag;
    logic [3:0]  head_tag;

    gwe_fifo #(
        .WIDTH        (21),
        .POINTER_BITS (4)
    ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push),
        .push_data ({pin_frame_start, pin_frame_tag, pin_data}),
        .pop       (pop),
        .head_data (head),
        .count     (count)
    );

    assign head_valid = count != 5'd0;
    assign head_flag  = head[20];
    assign head_tag   = head[19:16];
    assign take_word  = head[15:0];

    // Ready counts the word in the pin register and the one that may arrive with ready high,
    // because the DMA sees ready one cycle before the word reaches the FIFO.
    logic [5:0] committed;

    assign committed = {1'b0, count} + {5'd0, push} + {5'd0, bgi_ready} - {5'd0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bgi_ready <= 1'b0;
        end else begin
            bgi_ready <= committed <= 6'd15;
        end
    end

    // SYNCHRONIZATION
    sync_state_t state;
    logic [3:0]  seek_tag;
    logic        match;
    logic        discard;
    logic        underflow;

    assign match     = head_valid && head_flag && head_tag == seek_tag;
    assign discard   = state != RUN && head_valid && !match;
    assign take_hit  = take && ((state == FIRST && match) || (state == RUN && head_valid));
    assign underflow = take && state != SEEK && !take_hit;
    assign pop       = discard || take_hit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state    <= SEEK;
            seek_tag <= 4'hf;
            bg_late  <= 1'b0;
        end else begin
            bg_late <= underflow && !kill;
            if (kill) begin
                state    <= SEEK;
                seek_tag <= frame_tag;
            end else if (display_start) begin
                state    <= restart ? SEEK : FIRST;
                seek_tag <= restart ? start_tag : frame_tag;
            end else if (underflow || (take_hit && take_last)) begin
                state    <= SEEK;
                seek_tag <= frame_tag;
            end else if (take_hit) begin
                state <= RUN;
            end
        end
    end

endmodule
