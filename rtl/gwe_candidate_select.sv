// Strongest in-corridor ridge pixel of each band of four rows, with its spread.
module gwe_candidate_select (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        kill,

    input  logic        pixel_valid,     // stage 38
    input  logic        band_end,        // last pixel of the band's last row
    input  logic [9:0]  x,
    input  logic [9:0]  row,
    input  logic        ridge,
    input  logic        in_corridor,
    input  logic        in_wide,
    input  logic [10:0] magnitude,
    input  logic [3:0]  orientation,
    input  logic        scale,

    output logic        cand_write,
    output logic [7:0]  cand_band,
    output logic [47:0] cand_entry
);

    logic        hit;
    logic        wide_hit;
    logic        take_best;
    logic        emit;

    logic        best_valid;
    logic [9:0]  best_x;
    logic [9:0]  best_row;
    logic [10:0] best_magnitude;
    logic [3:0]  best_orientation;
    logic        best_scale;
    logic        span_valid;
    logic [9:0]  span_min;
    logic [9:0]  span_max;
    logic [10:0] spread;

    assign hit       = pixel_valid && ridge && in_corridor;
    assign wide_hit  = pixel_valid && ridge && in_wide;
    assign take_best = hit && (!best_valid || magnitude > best_magnitude);
    assign spread    = {1'b0, span_max - span_min};

    // BEST PIXEL AND SPAN
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid <= 1'b0;
            span_valid <= 1'b0;
            emit       <= 1'b0;
        end else if (kill || emit) begin
            best_valid <= 1'b0;
            span_valid <= 1'b0;
            emit       <= 1'b0;
        end else begin
            if (take_best) begin
                best_valid <= 1'b1;
            end
            if (wide_hit) begin
                span_valid <= 1'b1;
            end
            emit <= band_end;
        end
    end

    always_ff @(posedge clk) begin
        if (take_best) begin
            best_x           <= x;
            best_row         <= row;
            best_magnitude   <= magnitude;
            best_orientation <= orientation;
            best_scale       <= scale;
        end
        if (wide_hit && (!span_valid || x < span_min)) begin
            span_min <= x;
        end
        if (wide_hit && (!span_valid || x > span_max)) begin
            span_max <= x;
        end
    end

    // BAND ENTRY
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_write <= 1'b0;
        end else begin
            cand_write <= emit && !kill;
        end
    end

    always_ff @(posedge clk) begin
        if (emit) begin
            cand_band <= row[9:2];
            if (best_valid) begin
                cand_entry <= {1'b1, best_x, best_row, best_magnitude, best_orientation, best_scale, spread};
            end else begin
                cand_entry <= 48'd0;
            end
        end
    end

endmodule
