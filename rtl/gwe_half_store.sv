// Two half-resolution macros holding four decimated rows, with the 5-row half column.
module gwe_half_store #(
    parameter int READ_OFFSET = 2   // window read offset of the full store, even
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        write_active,    // window timer of a slot with a stage 2 row
    input  logic [10:0] write_cycle,
    input  logic [1:0]  write_row,       // decimated row D written in this slot, modulo 4
    input  logic [15:0] formed,          // d[D][X] in cycle 2X + READ_OFFSET + 4
    input  logic [15:0] formed_held,     // d[D][X] in cycles 2X + READ_OFFSET + 5 and + 6
    input  logic        read_active,     // stage 4 timer of a row with a half-resolution value
    input  logic [10:0] read_cycle,
    input  logic [8:0]  half_row,        // Y
    output logic        column_valid,
    output logic        column_first,
    output logic        column_last,
    output logic [4:0][15:0] column      // rows Y - 2 to Y + 2 clamped, column X in cycle 2X + READ_OFFSET + 5
);

    // Word W of the two older rows is read in cycle 4W + READ_OFFSET + 1, of the two newer rows
    // in the next cycle, and the new row's word W is written in cycle 4W + READ_OFFSET + 7.
    localparam int READ     = READ_OFFSET + 1;
    localparam int LOAD     = READ_OFFSET + 3;
    localparam int FILTER   = READ_OFFSET + 5;
    localparam int WRITE    = READ_OFFSET + 7;

    // Address bit of row Y + offset, modulo 4.
    function automatic logic bank(input logic [1:0] row, input logic [1:0] offset);
        return 1'(2'(row + offset) >> 1);
    endfunction

    // PORT SCHEDULE
    // Slots and words are decided a cycle ahead from the timer cycles plus one, as in the
    // full-resolution store.
    logic [10:0] read_ahead;
    logic [10:0] write_ahead;
    logic        older_due;
    logic        newer_due;
    logic        write_due;
    logic [7:0]  read_word;
    logic [7:0]  write_word;
    logic        older_slot;
    logic        newer_slot;
    logic        write_slot;

    assign read_ahead  = read_cycle - 11'(READ - 2);
    assign write_ahead = write_cycle - 11'(WRITE - 2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older_due <= 1'b0;
            newer_due <= 1'b0;
            write_due <= 1'b0;
        end else begin
            older_due <= read_ahead[1:0] == 2'd0 && read_ahead <= 11'd1020;
            newer_due <= read_ahead[1:0] == 2'd1 && read_ahead <= 11'd1021;
            write_due <= write_ahead[1:0] == 2'd0 && write_ahead <= 11'd1020;
        end
    end

    always_ff @(posedge clk) begin
        read_word  <= read_ahead[9:2];
        write_word <= write_ahead[9:2];
    end

    assign older_slot = read_active && older_due;
    assign newer_slot = read_active && newer_due;
    assign write_slot = write_active && write_due;

    // Row R sits in macro R[0] at address {R[1], word}.
    logic older_even;
    logic older_odd;
    logic newer_even;
    logic newer_odd;

    assign older_even = half_row[0] ? bank(half_row[1:0], 2'd3) : bank(half_row[1:0], 2'd2);
    assign older_odd  = half_row[0] ? bank(half_row[1:0], 2'd2) : bank(half_row[1:0], 2'd3);
    assign newer_even = half_row[0] ? bank(half_row[1:0], 2'd1) : half_row[1];
    assign newer_odd  = half_row[0] ? half_row[1] : bank(half_row[1:0], 2'd1);

    logic [1:0]       read_request;
    logic [1:0]       write_request;
    logic [1:0][8:0]  address;
    logic [31:0]      write_data;
    logic [1:0][31:0] read_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request  <= '0;
            write_request <= '0;
        end else begin
            read_request  <= {2{older_slot | newer_slot}};
            write_request <= {write_slot & write_row[0], write_slot & ~write_row[0]};
        end
    end

    always_ff @(posedge clk) begin
        if (write_slot && !write_row[0]) begin
            address[0] <= {write_row[1], write_word};
        end else begin
            address[0] <= {older_slot ? older_even : newer_even, read_word};
        end
        if (write_slot && write_row[0]) begin
            address[1] <= {write_row[1], write_word};
        end else begin
            address[1] <= {older_slot ? older_odd : newer_odd, read_word};
        end
        write_data <= {formed, formed_held};
    end

    // HALF LINE MACROS
    gwe_sram_512x32 u_half [1:0] (
        .clk       (clk),
        .read      (read_request),
        .write     (write_request),
        .address   (address),
        .half_mask (2'b11),
        .wdata     (write_data),
        .rdata     (read_data)
    );

    // ROW CLAMPING
    // Position k holds row clamp(Y - 2 + k), which was read as row Y - 2 + source[k]. Sources 0
    // and 1 are older reads, 2 and 3 newer ones, and source j lies in macro Y[0] ^ j[0].
    logic [1:0] source [4];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            if ({1'b0, half_row} + 10'(k) < 10'd2) begin
                source[k] = 2'(2 - half_row);
            end else if ({1'b0, half_row} + 10'(k) > 10'd513) begin
                source[k] = 2'(10'd513 - {1'b0, half_row});
            end else begin
                source[k] = 2'(k);
            end
        end
    end

    // POSITION REGISTERS
    // Each position loads once every four cycles, from its older or newer read, so each has a
    // clock gate.
    logic [10:0] load_ahead;
    logic        older_load_due;
    logic        newer_load_due;
    logic        older_load;
    logic        newer_load;
    logic [31:0] position [4];

    assign load_ahead = read_cycle - 11'(LOAD - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older_load_due <= 1'b0;
            newer_load_due <= 1'b0;
        end else begin
            older_load_due <= load_ahead[1:0] == 2'd0 && load_ahead <= 11'd1020;
            newer_load_due <= load_ahead[1:0] == 2'd1 && load_ahead <= 11'd1021;
        end
    end

    assign older_load = read_active && older_load_due;
    assign newer_load = read_active && newer_load_due;

    for (genvar k = 0; k < 4; k++) begin : g_position
        logic        gated_clk;
        logic [31:0] held;

        gwe_clock_gate u_gate (
            .clk         (clk),
            .enable      (source[k][1] ? newer_load : older_load),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            held <= read_data[half_row[0] ^ source[k][0]];
        end

        assign position[k] = held;
    end

    // FILTER COLUMN
    // The half select and the filter controls are decided a cycle ahead, so that they leave
    // from registers.
    logic [10:0] filter_phase;
    logic        high;

    assign filter_phase = read_cycle - 11'(FILTER - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high         <= 1'b0;
            column_valid <= 1'b0;
            column_first <= 1'b0;
            column_last  <= 1'b0;
        end else begin
            high         <= filter_phase[1];
            column_valid <= read_active && !filter_phase[0] && filter_phase <= 11'd1022;
            column_first <= read_active && filter_phase == 11'd0;
            column_last  <= read_active && filter_phase == 11'd1022;
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            column[k] = high ? position[k][31:16] : position[k][15:0];
        end
        column[4] = (half_row >= 9'd510) ? column[3] : formed_held;
    end

endmodule
