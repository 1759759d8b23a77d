// Register FIFO with a combinational head and an occupancy count.
module gwe_fifo #(
    parameter int WIDTH        = 16,
    parameter int POINTER_BITS = 4
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic                       push,        // never with a full FIFO
    input  logic [WIDTH-1:0]           push_data,
    input  logic                       pop,         // never with an empty FIFO
    output logic [WIDTH-1:0]           head_data,
    output logic [POINTER_BITS:0]      count
);

    localparam int DEPTH = 1 << POINTER_BITS;

    logic [DEPTH-1:0][WIDTH-1:0] storage;
    logic [POINTER_BITS-1:0]     write_pointer;
    logic [POINTER_BITS-1:0]     read_pointer;

    // POINTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
        end
    end

    // STORAGE
    // Each entry has its own clock gate in place of a load multiplexer on every bit.
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] entry_data;

        gwe_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (push && write_pointer == POINTER_BITS'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= push_data;
        end

        assign storage[entry] = entry_data;
    end

    assign head_data = storage[read_pointer];

endmodule
