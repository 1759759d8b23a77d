// Recursive temporal filter against the background and the darkening of ridge pixels.
module gwe_temporal (
    input  logic        clk,

    input  logic [15:0] raw_data,        // cycle x + 32
    input  logic        ridge,           // stage 38
    input  logic        in_corridor,
    input  logic [10:0] magnitude,
    input  logic        take_hit,        // stage 48
    input  logic [15:0] take_word,

    input  logic [3:0]  alpha,
    input  logic [3:0]  gain,

    output logic [15:0] filtered,        // F at stage 62
    output logic [15:0] blended          // D during stage 62
);

    localparam int RAW_STAGES     = 17;  // stages 33 to 49
    localparam int ENHANCE_STAGES = 23;  // stages 39 to 61
    localparam int FILTER_STAGES  = 11;  // stages 52 to 62

    // RAW PIXEL DELAY
    logic [15:0] raw_pipe [RAW_STAGES];

    always_ff @(posedge clk) begin
        raw_pipe[0] <= raw_data;
        for (int stage = 1; stage < RAW_STAGES; stage++) begin
            raw_pipe[stage] <= raw_pipe[stage-1];
        end
    end

    // RIDGE STRENGTH DELAY
    logic [10:0] enhance_pipe [ENHANCE_STAGES];

    always_ff @(posedge clk) begin
        enhance_pipe[0] <= (ridge && in_corridor) ? magnitude : 11'd0;
        for (int stage = 1; stage < ENHANCE_STAGES; stage++) begin
            enhance_pipe[stage] <= enhance_pipe[stage-1];
        end
    end

    // FILTER
    logic [3:0]         alpha_limited;
    logic [15:0]        background_49;
    logic [15:0]        background_50;
    logic [15:0]        background_51;
    logic signed [16:0] difference_50;
    logic signed [21:0] product_51;
    logic [15:0]        step;
    logic [15:0]        sum;

    always_ff @(posedge clk) begin
        alpha_limited <= alpha[3] ? 4'd8 : alpha;
        background_49 <= take_hit ? take_word : raw_pipe[RAW_STAGES-2];
        difference_50 <= signed'({1'b0, raw_pipe[RAW_STAGES-1]}) - signed'({1'b0, background_49});
        background_50 <= background_49;
        product_51    <= difference_50 * signed'({1'b0, alpha_limited});
        background_51 <= background_50;
    end

    // F lies between B and p, so the sum is exact modulo 2^16.
    assign step = 16'(product_51 >>> 3);
    assign sum  = background_51 + step;

    logic [15:0] filter_pipe [FILTER_STAGES];

    always_ff @(posedge clk) begin
        filter_pipe[0] <= sum;
        for (int stage = 1; stage < FILTER_STAGES; stage++) begin
            filter_pipe[stage] <= filter_pipe[stage-1];
        end
    end

    assign filtered = filter_pipe[FILTER_STAGES-1];

    // BLEND
    logic [14:0]        darkening_product;
    logic [12:0]        darkening;
    logic signed [16:0] blend_difference;

    assign darkening_product = 15'(enhance_pipe[ENHANCE_STAGES-1]) * 15'(gain);

    always_ff @(posedge clk) begin
        darkening <= 13'(darkening_product >> 2);
    end

    assign blend_difference = signed'({1'b0, filtered}) - signed'({4'd0, darkening});
    assign blended          = blend_difference[16] ? 16'd0 : blend_difference[15:0];

endmodule
