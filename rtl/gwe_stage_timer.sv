// Cycle counter of one stage inside its line slot.
module gwe_stage_timer #(
    parameter int LAST = 1055   // last cycle of a slot with work for the stage
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,    // cycle 0 of a slot in which the stage has a row
    input  logic        stop,     // the row's frame is aborted
    output logic        active,   // cycles 1 to LAST, low from the cycle of a stop
    output logic [10:0] cycle
);

    logic running;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            cycle   <= '0;
        end else if (start) begin
            running <= 1'b1;
            cycle   <= 11'd1;
        end else if (running) begin
            running <= !stop && cycle != 11'(LAST);
            cycle   <= cycle + 11'd1;
        end
    end

    assign active = running & ~stop;

endmodule
