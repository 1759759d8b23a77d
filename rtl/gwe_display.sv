// Display output registers.
module gwe_display (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        kill,

    input  logic        pixel_valid,     // stage 62
    input  logic        line_end,
    input  logic        first_row,
    input  logic [15:0] blended,

    output logic        dsp_valid,
    output logic        dsp_frame_start,
    output logic        dsp_line_end,
    output logic [15:0] dsp_data
);

    logic show;

    assign show = pixel_valid && !kill;

    // dsp_valid still shows the previous column, which is never valid ahead of column 0.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dsp_valid       <= 1'b0;
            dsp_frame_start <= 1'b0;
            dsp_line_end    <= 1'b0;
        end else begin
            dsp_valid       <= show;
            dsp_frame_start <= show && first_row && !dsp_valid;
            dsp_line_end    <= show && line_end;
        end
    end

    always_ff @(posedge clk) begin
        dsp_data <= blended;
    end

endmodule
