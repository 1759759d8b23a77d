// Shared sequential multiplier of the tracker, radix-4 Booth, two bits of the multiplier a cycle.
module gwe_tracker_multiply (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,       // load and take the first digit
    input  logic [4:0]         digits,      // Booth digits of the multiplier, 4 to 24
    input  logic signed [33:0] multiplicand,
    input  logic signed [47:0] multiplier,  // sign-extended to 48 bits
    output logic               ready,       // high in the cycle after the last digit
    output logic [83:0]        product      // {partial sum, low product bits, unused multiplier bits}
);

    logic signed [33:0] factor;
    logic signed [35:0] partial;
    logic [47:0]        shifter;
    logic               below;
    logic [4:0]         remaining;

    logic signed [33:0] factor_use;
    logic signed [35:0] partial_use;
    logic [47:0]        shifter_use;
    logic               below_use;
    logic [2:0]         window;
    logic signed [35:0] magnitude;
    logic               negative;
    logic signed [35:0] term;
    logic signed [35:0] sum;

    assign factor_use  = start ? multiplicand : factor;
    assign partial_use = start ? 36'sd0 : partial;
    assign shifter_use = start ? multiplier : shifter;
    assign below_use   = start ? 1'b0 : below;
    assign window      = {shifter_use[1:0], below_use};

    // BOOTH DIGIT
    // The negative digits add the complement and a carry in, so one adder serves every digit.
    always_comb begin
        case (window)
            3'b001, 3'b010: magnitude = 36'(factor_use);
            3'b011, 3'b100: magnitude = 36'(factor_use) <<< 1;
            3'b101, 3'b110: magnitude = 36'(factor_use);
            default:        magnitude = 36'sd0;
        endcase
    end

    assign negative = window[2] & ~(window[1] & window[0]);
    assign term     = negative ? ~magnitude : magnitude;
    assign sum      = partial_use + term + 36'(negative);

    // ACCUMULATE AND SHIFT
    always_ff @(posedge clk) begin
        if (start || remaining != 5'd0) begin
            factor  <= factor_use;
            partial <= sum >>> 2;
            shifter <= {sum[1:0], shifter_use[47:2]};
            below   <= shifter_use[1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= 5'd0;
            ready     <= 1'b0;
        end else begin
            if (start) begin
                remaining <= digits - 5'd1;
            end else if (remaining != 5'd0) begin
                remaining <= remaining - 5'd1;
            end
            ready <= (start && digits == 5'd1) || (!start && remaining == 5'd1);
        end
    end

    assign product = {partial, shifter};

endmodule
