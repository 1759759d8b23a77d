// Suppression lines, 3x3 ridge test across the ridge and corridor compares.
module gwe_suppress #(
    parameter int ORIENTATIONS = 8
) (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               head_valid,        // column x at stage 31
    input  logic [9:0]         head_x,
    input  logic               column_valid,      // pixel valid at stage 34
    input  logic [9:0]         center_x,          // x of the pixel at stage 37

    input  logic               row_odd,           // row c of the display stage is odd
    input  logic               first_row,
    input  logic               last_row,
    input  logic [10:0]        threshold,
    input  logic [9:0]         corridor_lo,
    input  logic [9:0]         corridor_hi,
    input  logic signed [11:0] wide_lo,
    input  logic [11:0]        wide_hi,

    input  logic               cmb_valid,
    input  logic [9:0]         cmb_col,
    input  logic [15:0]        cmb_word,
    input  logic               cmb_row_odd,       // parity of the row that cmb_word belongs to

    output logic               ridge,             // stage 38
    output logic               in_corridor,
    output logic               in_wide,
    output logic [10:0]        magnitude,
    output logic [3:0]         orientation,
    output logic               scale
);

    // SECTOR TABLE
    logic [1:0] sector_table [16];

    for (genvar index = 0; index < 16; index++) begin : g_sector
        assign sector_table[index] = 2'(((8 * index + ORIENTATIONS) / (2 * ORIENTATIONS)) % 4);
    end

    // LINE REQUESTS
    // Reads fall on even slot cycles and writes on odd ones, so one address register serves both macros.
    logic             line_read;
    logic [1:0]       line_write;
    logic [8:0]       line_address;
    logic [31:0]      line_wdata;
    logic [1:0][31:0] line_rdata;

    logic        cmb_valid_q;
    logic [9:0]  cmb_col_q;
    logic [15:0] cmb_word_q;
    logic        cmb_row_odd_q;
    logic [15:0] even_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmb_valid_q <= 1'b0;
        end else begin
            cmb_valid_q <= cmb_valid;
        end
    end

    always_ff @(posedge clk) begin
        cmb_col_q     <= cmb_col;
        cmb_word_q    <= cmb_word;
        cmb_row_odd_q <= cmb_row_odd;
        if (cmb_valid_q && !cmb_col_q[0]) begin
            even_word <= cmb_word_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_read  <= 1'b0;
            line_write <= 2'b00;
        end else begin
            line_read     <= head_valid && !head_x[0];
            line_write[0] <= cmb_valid_q && cmb_col_q[0] && !cmb_row_odd_q;
            line_write[1] <= cmb_valid_q && cmb_col_q[0] && cmb_row_odd_q;
        end
    end

    always_ff @(posedge clk) begin
        if (cmb_valid_q && cmb_col_q[0]) begin
            line_address <= cmb_col_q[9:1];
            line_wdata   <= {cmb_word_q, even_word};
        end else if (head_valid && !head_x[0]) begin
            line_address <= head_x[9:1];
        end
    end

    gwe_sram_512x32 u_suppress_line [1:0] (
        .clk       (clk),
        .read      ({2{line_read}}),
        .write     (line_write),
        .address   ({2{line_address}}),
        .half_mask (4'b1111),
        .wdata     ({2{line_wdata}}),
        .rdata     (line_rdata)
    );

    // ROW BELOW
    logic [10:0] below_34;

    always_ff @(posedge clk) begin
        below_34 <= cmb_valid_q ? cmb_word_q[10:0] : 11'd0;
    end

    // COLUMN ASSEMBLY
    // Row c sits in the macro of its parity and row c - 1 in the other one.
    logic [10:0] above_even;
    logic [10:0] above_odd;
    logic [31:0] center_word;
    logic        column_odd;
    logic [10:0] above_odd_held;
    logic [15:0] center_odd_held;
    logic [10:0] right_above;
    logic [15:0] right_center;
    logic [10:0] right_below;

    assign above_even  = row_odd ? line_rdata[0][10:0] : line_rdata[1][10:0];
    assign above_odd   = row_odd ? line_rdata[0][26:16] : line_rdata[1][26:16];
    assign center_word = row_odd ? line_rdata[1] : line_rdata[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_odd <= 1'b0;
        end else begin
            column_odd <= column_valid && !column_odd;
        end
    end

    always_ff @(posedge clk) begin
        if (!column_odd) begin
            above_odd_held  <= above_odd;
            center_odd_held <= center_word[31:16];
        end
        if (!column_valid) begin
            right_above  <= 11'd0;
            right_center <= 16'd0;
            right_below  <= 11'd0;
        end else begin
            right_above  <= first_row ? 11'd0 : (column_odd ? above_odd_held : above_even);
            right_center <= column_odd ? center_odd_held : center_word[15:0];
            right_below  <= last_row ? 11'd0 : below_34;
        end
    end

    // WINDOW
    logic [10:0] middle_above;
    logic [15:0] middle_center;
    logic [10:0] middle_below;
    logic [10:0] left_above;
    logic [10:0] left_center;
    logic [10:0] left_below;

    always_ff @(posedge clk) begin
        middle_above  <= right_above;
        middle_center <= right_center;
        middle_below  <= right_below;
        left_above    <= middle_above;
        left_center   <= middle_center[10:0];
        left_below    <= middle_below;
    end

    // NEIGHBOURS ACROSS THE RIDGE
    logic [1:0]  sector;
    logic [10:0] neighbour_a;
    logic [10:0] neighbour_b;
    logic [10:0] center_magnitude;
    logic [3:0]  center_orientation;
    logic        center_scale;
    logic [10:0] across_a;
    logic [10:0] across_b;

    assign sector = sector_table[middle_center[14:11]];

    always_comb begin
        case (sector)
            2'd0: begin
                neighbour_a = left_center;
                neighbour_b = right_center[10:0];
            end
            2'd1: begin
                neighbour_a = left_above;
                neighbour_b = right_below;
            end
            2'd2: begin
                neighbour_a = middle_above;
                neighbour_b = middle_below;
            end
            default: begin
                neighbour_a = right_above;
                neighbour_b = left_below;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        center_magnitude   <= middle_center[10:0];
        center_orientation <= middle_center[14:11];
        center_scale       <= middle_center[15];
        across_a           <= neighbour_a;
        across_b           <= neighbour_b;
    end

    // RIDGE AND CORRIDOR TESTS
    logic signed [11:0] signed_x;

    assign signed_x = signed'({2'b00, center_x});

    always_ff @(posedge clk) begin
        ridge       <= (center_magnitude >= threshold) && (center_magnitude > across_a) && (center_magnitude >= across_b);
        in_corridor <= (center_x >= corridor_lo) && (center_x <= corridor_hi);
        in_wide     <= (signed_x >= wide_lo) && ({2'b00, center_x} <= wide_hi);
        magnitude   <= center_magnitude;
        orientation <= center_orientation;
        scale       <= center_scale;
    end

endmodule
