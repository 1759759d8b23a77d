// Background output: FIFO, zero filler after an overflow, and the skid buffer at the pins.
module gwe_bg_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        display_start,
    input  logic [3:0]  frame_tag,      // low bits of the display frame's number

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
    logic        arrival;
    logic [16:0] arrival_data;
    logic        push;
    logic        pop;
    logic [16:0] head;
    logic [4:0]  count;
    logic        head_valid;
    logic        space;
    logic        skid_ready;
    logic        skid_valid;
    logic [16:0] skid_data;

    gwe_fifo #(
        .WIDTH        (17),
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
    logic [20:0] filler_count;
    logic        filler_flag;
    logic        replaced_q;
    logic        fillers_due;
    logic        overflow;
    logic        word_push;
    logic        filler_push;
    logic        replaced;

    assign fillers_due  = filler_count != 21'd0 || replaced_q;
    assign overflow     = word_valid && !fill_mode && (!space || fillers_due);
    assign replaced     = word_valid && (fill_mode || overflow);
    assign word_push    = word_valid && !replaced;
    assign filler_push  = fillers_due && space;
    assign arrival      = word_push || filler_push;
    assign arrival_data = word_push ? {word_first, word_data} : {filler_flag, 16'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_mode    <= 1'b0;
            filler_count <= 21'd0;
            filler_flag  <= 1'b0;
            replaced_q   <= 1'b0;
            bg_overflow  <= 1'b0;
        end else begin
            bg_overflow <= overflow;
            replaced_q  <= replaced;
            if (display_start) begin
                fill_mode <= 1'b0;
            end else if (overflow) begin
                fill_mode <= 1'b1;
            end
            if (replaced_q && !filler_push) begin
                filler_count <= filler_count + 21'd1;
            end else if (filler_push && !replaced_q) begin
                filler_count <= filler_count - 21'd1;
            end
            if (replaced && word_first) begin
                filler_flag <= 1'b1;
            end else if (filler_push) begin
                filler_flag <= 1'b0;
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
        .in_data   ({skid_data[16], skid_data[16] ? frame_tag : 4'd0, skid_data[15:0]}),
        .out_valid (bgo_valid),
        .out_ready (bgo_ready),
        .out_data  ({bgo_frame_start, bgo_frame_tag, bgo_data})
    );

endmodule
