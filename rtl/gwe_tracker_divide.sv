// Sequential radix-2 divider of the solve, with the numerator register that back substitution accumulates into.
module gwe_tracker_divide (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               load,            // numerator <= load_value
    input  logic signed [63:0] load_value,
    input  logic               start,
    input  logic               coefficient,     // 1: clamped 26-bit quotient, 0: 34-bit factor
    input  logic signed [33:0] divisor,
    output logic               done,            // pulse with the quotient in place
    output logic               divisor_low,     // divisor at the last start was not positive
    output logic signed [63:0] numerator,
    output logic signed [33:0] factor,
    output logic signed [25:0] quotient
);

    typedef enum logic [2:0] {
        IDLE,
        MAGNITUDE,
        ALIGN,
        ITERATE,
        FINISH
    } state_t;

    state_t      state;
    logic [5:0]  count;
    logic        mode;
    logic        negative;
    logic        overflow;
    logic [33:0] denominator;
    logic [33:0] remainder;

    logic [34:0] trial;
    logic [34:0] difference;
    logic        fits;
    logic [37:0] upper;
    logic [33:0] factor_magnitude;
    logic [25:0] quotient_magnitude;
    logic [33:0] factor_signed;
    logic [25:0] quotient_signed;

    assign trial      = {remainder, numerator[63]};
    assign difference = trial - {1'b0, denominator};
    assign fits       = !difference[34];
    assign upper      = numerator[63:26];

    // The factor keeps the low 34 bits of the signed quotient, so its negation is 34 bits wide.
    assign factor_magnitude   = numerator[33:0];
    assign quotient_magnitude = numerator[25:0];
    assign factor_signed      = negative ? -factor_magnitude : factor_magnitude;
    assign quotient_signed    = negative ? -quotient_magnitude : quotient_magnitude;

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            count       <= 6'd0;
            done        <= 1'b0;
            divisor_low <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= MAGNITUDE;
                    end
                end
                // The sign test of the divisor is taken from its register, off the read port's path.
                MAGNITUDE: begin
                    state       <= ALIGN;
                    divisor_low <= signed'(denominator) <= 34'sd0;
                end
                ALIGN: begin
                    state <= ITERATE;
                    count <= mode ? 6'd26 : 6'd50;
                end
                ITERATE: begin
                    count <= count - 6'd1;
                    if (count == 6'd1) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    state <= IDLE;
                    done  <= 1'b1;
                end
            endcase
        end
    end

    // DATAPATH
    // A coefficient quotient of 2^26 or more is known from the top bits alone, so only 26 steps are run for it.
    always_ff @(posedge clk) begin
        case (state)
            IDLE: begin
                if (start) begin
                    mode        <= coefficient;
                    denominator <= divisor;
                end
                if (load) begin
                    numerator <= load_value;
                end
            end
            MAGNITUDE: begin
                negative  <= numerator[63];
                numerator <= numerator[63] ? -numerator : numerator;
            end
            ALIGN: begin
                if (mode) begin
                    overflow  <= {4'd0, denominator} <= upper;
                    remainder <= upper[33:0];
                    numerator <= numerator << 38;
                end else begin
                    overflow  <= 1'b0;
                    remainder <= 34'd0;
                    numerator <= numerator << 14;
                end
            end
            ITERATE: begin
                remainder <= fits ? difference[33:0] : trial[33:0];
                numerator <= {numerator[62:0], fits};
            end
            default: begin
                factor <= factor_signed;
                if (overflow) begin
                    quotient <= negative ? 26'h2000000 : 26'h1FFFFFF;
                end else if (!negative && quotient_magnitude[25]) begin
                    quotient <= 26'h1FFFFFF;
                end else if (negative && quotient_magnitude > 26'h2000000) begin
                    quotient <= 26'h2000000;
                end else begin
                    quotient <= quotient_signed;
                end
            end
        endcase
    end

endmodule
