// Alignment line that holds the full-resolution best of a row for one slot.
module gwe_align_line
    import gwe_pkg::CMB_OFFSET;
#(
    parameter int WRITE_DELAY = 0   // cycles the steering output waits before its write
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write_active,     // window timer of a slot with a stage 3 row
    input  logic [10:0] write_cycle,
    input  logic [15:0] best,             // {If, Mf12} of column x in cycle x + CMB_OFFSET - 2 - WRITE_DELAY
    input  logic        read_active,      // stage 4 timer
    input  logic [10:0] read_cycle,
    output logic [15:0] aligned           // {If, Mf12} of column x in cycle x + CMB_OFFSET - 1
);

    // Word w is read in cycle 2w + CMB_OFFSET - 3 and written with the next row in cycle
    // 2w + CMB_OFFSET, so every word is read before it is replaced.
    localparam int READ  = CMB_OFFSET - 3;
    localparam int WRITE = CMB_OFFSET;

    // WRITE DELAY
    logic [15:0] delayed;

    if (WRITE_DELAY == 0) begin : g_direct
        assign delayed = best;
    end else begin : g_delay
        logic [15:0] stage [WRITE_DELAY];

        always_ff @(posedge clk) begin
            stage[0] <= best;
            for (int i = 1; i < WRITE_DELAY; i++) begin
                stage[i] <= stage[i - 1];
            end
        end

        assign delayed = stage[WRITE_DELAY - 1];
    end

    // PORT SCHEDULE
    // Slots and words are decided a cycle ahead from the timer cycles plus one, as in the
    // line stores.
    logic [10:0] read_ahead;
    logic [10:0] write_ahead;
    logic        read_due;
    logic        write_due;
    logic [8:0]  read_word;
    logic [8:0]  write_word;
    logic        read_slot;
    logic        write_slot;

    assign read_ahead  = read_cycle - 11'(READ - 2);
    assign write_ahead = write_cycle - 11'(WRITE - 2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_due  <= 1'b0;
            write_due <= 1'b0;
        end else begin
            read_due  <= !read_ahead[0] && read_ahead <= 11'd1022;
            write_due <= !write_ahead[0] && write_ahead <= 11'd1022;
        end
    end

    always_ff @(posedge clk) begin
        read_word  <= read_ahead[9:1];
        write_word <= write_ahead[9:1];
    end

    assign read_slot  = read_active && read_due;
    assign write_slot = write_active && write_due;

    logic        read_request;
    logic        write_request;
    logic [8:0]  address;
    logic [15:0] low_column;
    logic [31:0] write_data;
    logic [31:0] read_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request  <= 1'b0;
            write_request <= 1'b0;
        end else begin
            read_request  <= read_slot;
            write_request <= write_slot;
        end
    end

    always_ff @(posedge clk) begin
        address    <= read_slot ? read_word : write_word;
        low_column <= delayed;
        write_data <= {delayed, low_column};
    end

    // ALIGNMENT MACRO
    gwe_sram_512x32 u_align (
        .clk       (clk),
        .read      (read_request),
        .write     (write_request),
        .address   (address),
        .half_mask (2'b11),
        .wdata     (write_data),
        .rdata     (read_data)
    );

    // READ COLUMN
    logic [15:0] high_column;

    always_ff @(posedge clk) begin
        high_column <= read_data[31:16];
    end

    assign aligned = read_cycle[0] ? read_data[15:0] : high_column;

endmodule
