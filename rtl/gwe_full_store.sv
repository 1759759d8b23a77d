// Six full-resolution line macros with the 7-row window column and the raw pixel read.
module gwe_full_store
    import gwe_pkg::RAW_OFFSET;
#(
    parameter int READ_OFFSET = 2   // window read of word w in cycle 2w + READ_OFFSET, even
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pixel_valid,
    input  logic [15:0] pixel_data,
    input  logic        write_active,     // stage 0 timer
    input  logic [10:0] write_cycle,
    input  logic [2:0]  write_macro,      // macro of the arriving row
    input  logic        window_active,    // window timer
    input  logic [10:0] window_cycle,
    input  logic [10:0] window_row,       // slot row s, whose pixels are arriving
    input  logic [2:0]  window_macro,     // macro of row s
    output logic [6:0][15:0] column,      // rows s - 6 to s clamped, column x in cycle x + READ_OFFSET + 3
    input  logic        raw_active,       // stage 5 timer
    input  logic [10:0] raw_cycle,
    input  logic [2:0]  raw_macro,        // macro of the stage 5 row
    output logic        raw_valid,
    output logic [15:0] raw_data
);

    localparam int PIXEL_DELAY = READ_OFFSET + 2;
    localparam int RAW_READ    = RAW_OFFSET - 3;   // odd, so raw reads take the cycles between window reads
    localparam int ARRIVING    = 6;                // column source that is not a macro

    // ROW ARITHMETIC
    function automatic logic [2:0] row_distance(input logic [10:0] slot_row, input logic [2:0] position);
        logic [11:0] sum;
        sum = {1'b0, slot_row} + 12'(position);
        if (sum < 12'd6) begin
            return slot_row[2:0];
        end else if (sum > 12'd1029) begin
            return 3'(slot_row - 11'd1023);
        end
        return 3'd6 - position;
    endfunction

    function automatic logic [2:0] macro_back(input logic [2:0] macro, input logic [2:0] distance);
        logic [3:0] value;
        value = {1'b0, macro} + 4'd6 - {1'b0, distance};
        return (value >= 4'd6) ? 3'(value - 4'd6) : value[2:0];
    endfunction

    // PIXEL DELAY
    logic [15:0] pixel_delay [1:PIXEL_DELAY];
    logic [READ_OFFSET:1] valid_delay;

    always_ff @(posedge clk) begin
        pixel_delay[1] <= pixel_data;
        for (int i = 2; i <= PIXEL_DELAY; i++) begin
            pixel_delay[i] <= pixel_delay[i - 1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay <= '0;
        end else begin
            valid_delay <= {valid_delay[READ_OFFSET - 1:1], pixel_valid};
        end
    end

    // WINDOW ROWS
    // The rows of a slot are fixed once the slot has started, so the row distances and then
    // the selects are registered, and take effect from cycle 4.
    logic [2:0] distance [7];
    logic [2:0] select_next [7];
    logic [5:0] mask_next;
    logic [2:0] select [7];
    logic [5:0] window_mask;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 7; k++) begin
            distance[k] <= row_distance(window_row, 3'(k));
        end
    end

    always_comb begin
        mask_next = '0;
        for (int k = 0; k < 7; k++) begin
            if (distance[k] == 3'd0) begin
                select_next[k] = 3'(ARRIVING);
            end else begin
                select_next[k] = macro_back(window_macro, distance[k]);
                mask_next[select_next[k]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        select      <= select_next;
        window_mask <= mask_next;
    end

    // PORT SCHEDULE
    // Slots and words are decided a cycle ahead from the timer cycles plus one, so that only
    // the abort reaches the macro ports in the same cycle.
    logic [10:0] window_ahead;
    logic [10:0] write_ahead;
    logic [10:0] raw_ahead;
    logic        window_due;
    logic        write_due;
    logic [5:0]  raw_due;          // by macro
    logic [8:0]  window_word;
    logic [8:0]  write_word;
    logic [8:0]  raw_word_address;
    logic        window_slot;
    logic        write_slot;
    logic [5:0]  raw_slot;

    assign window_ahead = window_cycle - 11'(READ_OFFSET - 2);
    assign write_ahead  = write_cycle - 11'(READ_OFFSET - 1);
    assign raw_ahead    = raw_cycle - 11'(RAW_READ - 2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_due <= 1'b0;
            write_due  <= 1'b0;
            raw_due    <= '0;
        end else begin
            window_due <= !window_ahead[0] && window_ahead <= 11'd1022;
            write_due  <= !write_ahead[0] && write_ahead <= 11'd1022;
            for (int m = 0; m < 6; m++) begin
                raw_due[m] <= !raw_ahead[0] && raw_ahead <= 11'd1022 && raw_macro == 3'(m);
            end
        end
    end

    always_ff @(posedge clk) begin
        window_word      <= window_ahead[9:1];
        write_word       <= write_ahead[9:1];
        raw_word_address <= raw_ahead[9:1];
    end

    assign window_slot = window_active && window_due;
    assign write_slot  = write_active && write_due && valid_delay[READ_OFFSET - 1] && valid_delay[READ_OFFSET];
    assign raw_slot    = {6{raw_active}} & raw_due;

    logic [5:0]       read_request;
    logic [5:0]       write_request;
    logic [5:0][8:0]  address;
    logic [31:0]      write_data;
    logic [5:0][31:0] read_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request  <= '0;
            write_request <= '0;
        end else begin
            for (int m = 0; m < 6; m++) begin
                read_request[m]  <= (window_slot && window_mask[m]) || raw_slot[m];
                write_request[m] <= write_slot && write_macro == 3'(m);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int m = 0; m < 6; m++) begin
            if (window_slot && window_mask[m]) begin
                address[m] <= window_word;
            end else if (raw_slot[m]) begin
                address[m] <= raw_word_address;
            end else begin
                address[m] <= write_word;
            end
        end
        write_data <= {pixel_delay[READ_OFFSET - 1], pixel_delay[READ_OFFSET]};
    end

    // LINE MACROS
    gwe_sram_512x32 u_line [5:0] (
        .clk       (clk),
        .read      (read_request),
        .write     (write_request),
        .address   (address),
        .half_mask (2'b11),
        .wdata     (write_data),
        .rdata     (read_data)
    );

    // WINDOW COLUMN
    // The half select is registered from the window cycle plus one, which holds in every
    // cycle that the column is used.
    logic        high_select;
    logic [15:0] high_half [6];
    logic [15:0] source [7];

    always_ff @(posedge clk) begin
        high_select <= !window_cycle[0];
        for (int m = 0; m < 6; m++) begin
            high_half[m] <= read_data[m][31:16];
        end
    end

    always_comb begin
        for (int m = 0; m < 6; m++) begin
            source[m] = high_select ? high_half[m] : read_data[m][15:0];
        end
        source[ARRIVING] = pixel_delay[PIXEL_DELAY];
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 7; k++) begin
            case (select[k])
                3'd0:    column[k] <= source[0];
                3'd1:    column[k] <= source[1];
                3'd2:    column[k] <= source[2];
                3'd3:    column[k] <= source[3];
                3'd4:    column[k] <= source[4];
                3'd5:    column[k] <= source[5];
                default: column[k] <= source[ARRIVING];
            endcase
        end
    end

    // RAW PIXEL
    logic [31:0] raw_word;
    logic [15:0] raw_high;

    always_comb begin
        case (raw_macro)
            3'd0:    raw_word = read_data[0];
            3'd1:    raw_word = read_data[1];
            3'd2:    raw_word = read_data[2];
            3'd3:    raw_word = read_data[3];
            3'd4:    raw_word = read_data[4];
            default: raw_word = read_data[5];
        endcase
    end

    always_ff @(posedge clk) begin
        raw_high <= raw_word[31:16];
        raw_data <= raw_cycle[0] ? raw_word[15:0] : raw_high;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_valid <= 1'b0;
        end else begin
            raw_valid <= raw_active && raw_cycle >= 11'(RAW_OFFSET - 1) && raw_cycle <= 11'(RAW_OFFSET + 1022);
        end
    end

endmodule
