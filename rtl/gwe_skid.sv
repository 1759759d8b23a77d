// Two-entry skid buffer whose output ready drives only register load enables.
module gwe_skid #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             enable,       // clock phase on which both sides move
    input  logic             in_valid,
    output logic             in_ready,     // registered
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,    // straight from a pin
    output logic [WIDTH-1:0] out_data
);

    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic             take_in;
    logic             spare_next;
    logic             load_out;

    assign take_in  = enable & in_valid & in_ready;
    assign load_out   = enable & (out_ready | ~out_valid);
    assign spare_next = load_out ? 1'b0 : (spare_valid | take_in);

    // OUTPUT ENTRY
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (load_out) begin
            out_valid <= spare_valid | take_in;
        end
    end

    always_ff @(posedge clk) begin
        if (load_out) begin
            out_data <= spare_valid ? spare_data : in_data;
        end
    end

    // SPARE ENTRY
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_valid <= 1'b0;
        end else begin
            spare_valid <= spare_next;
        end
    end

    always_ff @(posedge clk) begin
        if (take_in && !load_out) begin
            spare_data <= in_data;
        end
    end

    // Ready is taken back as soon as the spare entry fills, so it never depends on out_ready.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
        end else if (enable) begin
            in_ready <= !spare_next;
        end
    end

endmodule
