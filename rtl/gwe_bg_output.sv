// Background output: FIFO, zero filler after an overflow, and the skid buffer at the pins.
module gwe_bg_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        display_start,
    input  logic [3:0]  frame_tag,      // tag of the display frame

    input  logic        word_valid,     // stage 62
    input  logic        word_first,     // pixel (0, 0)
    input  logic [15:0] word_data,

    output logic        bgo_valid,
    input  logic        bgo_ready,
    output logic        bgo_frame_start,
    output logic [3:0]  bgo_frame_tag,
    output logic [15:0] bgo_data,

    output logic        bg_overflow
);

    // FIFO
    // A word goes straight to the skid when the FIFO is empty, so all 16 entries are left for stalls.
    // Entries hold the flag and the tag with the word, so both are fixed when the word is pushed.
    logic        arrival;
    logic [20:0] arrival_data;
    logic        push;
    logic        pop;
    logic [20:0] head;
    logic [4:0]  count;
    logic        head_valid;
    logic        space;
    logic        skid_ready;
    logic        skid_valid;
    logic [20:0] skid_data;

    gwe_fifo #(
        .WIDTH        (21),
        .POINTER_BITS (4)
    ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push),
        .push_data (arrival_data),
        .pop       (pop),
        .head_data (head),
        .count     (count)
    );

    assign head_valid = count != 5'd0;
    assign pop        = head_valid && skid_ready;
    assign push       = arrival && (head_valid || !skid_ready);
    assign space      = count != 5'd16 || pop;
    assign skid_valid = head_valid || arrival;
    assign skid_data  = head_valid ? head : arrival_data;

    // OVERFLOW AND FILLER
    // Fillers wait in a count until there is room, so they follow the words already queued.
    // A replaced word reaches the count one cycle later, which keeps the overflow test off the counter.
    logic        fill_mode;
    logic        drop_mode;
    logic [21:0] filler_count;    // rest of one frame and two flagged frames, never wraps
    logic        replaced_q;
    logic        first_q;         // the word in replaced_q was pixel (0, 0)
    logic        count_zero;
    logic        fillers_due;
    logic        overflow;
    logic        word_push;
    logic        filler_push;
    logic        replaced;
    logic        drop;
    logic        filler_flag;
    logic [3:0]  filler_tag;

    assign count_zero   = filler_count == 22'd0;
    assign fillers_due  = !count_zero || replaced_q;
    assign overflow     = word_valid && !fill_mode && (!space || fillers_due);
    assign replaced     = word_valid && (fill_mode || overflow);
    assign word_push    = word_valid && !replaced;
    assign filler_push  = fillers_due && space;
    assign arrival      = word_push || filler_push;
    assign arrival_data = word_push ? {word_first, word_first ? frame_tag : 4'd0, word_data}
                                    : {filler_flag, filler_flag ? filler_tag : 4'd0, 16'd0};

    // FLAGGED FILLERS
    // A frame whose first word was replaced gets its flag on the filler behind every filler due
    // then. Each pending flag keeps the fillers due ahead of it and its tag, oldest in entry 0.
    // A first word that would need a third entry drops its frame, and none of that frame's words
    // is counted or sent.
    logic [1:0]       flag_valid;
    logic [1:0][21:0] flag_ahead;
    logic [1:0][3:0]  flag_tag;
    logic             first_now;    // no filler due ahead of the replaced first word
    logic             head_flag;
    logic             flag_taken;
    logic             record;
    logic [21:0]      record_ahead;
    logic [1:0]       kept_valid;
    logic [1:0][21:0] kept_ahead;
    logic [1:0][3:0]  kept_tag;

    assign first_now    = first_q && count_zero;
    assign head_flag    = flag_valid[0] && flag_ahead[0] == 22'd0;
    assign filler_flag  = first_now || head_flag;
    assign filler_tag   = first_now ? frame_tag : flag_tag[0];
    assign flag_taken   = filler_push && head_flag;
    assign drop         = replaced && word_first && flag_valid[1] && !flag_taken;
    assign record       = first_q && !(count_zero && filler_push);
    assign record_ahead = filler_push ? filler_count - 22'd1 : filler_count;

    always_comb begin
        kept_valid = flag_valid;
        kept_ahead = flag_ahead;
        kept_tag   = flag_tag;
        if (flag_taken) begin
            kept_valid    = {1'b0, flag_valid[1]};
            kept_ahead[0] = flag_ahead[1] - 22'd1;
            kept_tag[0]   = flag_tag[1];
        end else if (filler_push) begin
            kept_ahead[0] = flag_ahead[0] - 22'd1;
            kept_ahead[1] = flag_ahead[1] - 22'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_valid <= '0;
            flag_ahead <= '0;
            flag_tag   <= '0;
        end else begin
            flag_valid <= kept_valid;
            flag_ahead <= kept_ahead;
            flag_tag   <= kept_tag;
            if (record && kept_valid[0]) begin
                flag_valid[1] <= 1'b1;
                flag_ahead[1] <= record_ahead;
                flag_tag[1]   <= frame_tag;
            end else if (record) begin
                flag_valid[0] <= 1'b1;
                flag_ahead[0] <= record_ahead;
                flag_tag[0]   <= frame_tag;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_mode    <= 1'b0;
            drop_mode    <= 1'b0;
            filler_count <= 22'd0;
            replaced_q   <= 1'b0;
            first_q      <= 1'b0;
            bg_overflow  <= 1'b0;
        end else begin
            bg_overflow <= overflow;
            replaced_q  <= replaced && !drop && !drop_mode;
            first_q     <= replaced && word_first && !drop;
            if (display_start) begin
                fill_mode <= 1'b0;
            end else if (overflow) begin
                fill_mode <= 1'b1;
            end
            if (display_start) begin
                drop_mode <= 1'b0;
            end else if (drop) begin
                drop_mode <= 1'b1;
            end
            if (replaced_q && !filler_push) begin
                filler_count <= filler_count + 22'd1;
            end else if (filler_push && !replaced_q) begin
                filler_count <= filler_count - 22'd1;
            end
        end
    end

    // SKID AT THE PINS
    gwe_skid #(
        .WIDTH (21)
    ) u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (1'b1),
        .in_valid  (skid_valid),
        .in_ready  (skid_ready),
        .in_data   (skid_data),
        .out_valid (bgo_valid),
        .out_ready (bgo_ready),
        .out_data  ({bgo_frame_start, bgo_frame_tag, bgo_data})
    );

endmodule
