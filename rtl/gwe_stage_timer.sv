// Cycle counter of one stage inside its line slot.
module gwe_stage_timer #(
    parameter int LAST = 1055   // last cycle of a slot with work for the stage
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,    // cycle 1 of a slot in which the stage has a row
    input  logic        stop,     // the row's frame is aborted
    output logic        active,   // cycles 2 to LAST, low from the cycle of a stop
    output logic [10:0] cycle
);

    logic        running;
    logic [10:0] count;

    // The start comes registered, in cycle 1, so cycle 1 is shown from the start and the
    // counter takes over from cycle 2. Active leaves out cycle 1, in which no stage works, so
    // an active cycle always follows the one before it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            count   <= '0;
        end else if (start) begin
            running <= !stop;
            count   <= 11'd2;
        end else if (running) begin
            running <= !stop && count != 11'(LAST);
            count   <= count + 11'd1;
        end
    end

    assign active = running & ~start & ~stop;
    assign cycle  = start ? 11'd1 : count;

endmodule
