// AXI4-Lite slave that moves only on AXI edges, with the candidate window read port.
module gwe_axi_slave (
    input  logic        clk,
    input  logic        rst_n,              // captured AXI reset
    input  logic        core_active,        // captured core reset, as a level
    input  logic        axi_phase,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axi_awaddr,       // bits 1:0 are not decoded
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    // register file side
    output logic        write_load,         // AXI edge that raises awready and wready
    output logic        write_enable,       // cycle that ends with the write handshake
    output logic [9:0]  write_address,
    output logic [31:0] write_data,
    output logic [3:0]  write_strb,
    input  logic        write_error,
    output logic        read_load,          // AXI edge that raises arready
    output logic [9:0]  read_address,
    input  logic [31:0] read_value,
    input  logic        read_error,
    output logic [15:0] cand_high,

    // candidate banks
    output logic        read_request,
    output logic [7:0]  read_index,
    input  logic        read_ack,
    input  logic [47:0] read_data
);

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    logic        aw_valid;
    logic [11:2] aw_address;
    logic        w_valid;
    logic [31:0] w_data;
    logic [3:0]  w_strb;
    logic        ar_valid;
    logic [11:2] ar_address;

    logic        write_ready;
    logic        write_accept;
    logic        b_in_ready;
    logic        b_valid;
    logic [1:0]  b_resp;

    logic        read_ready;
    logic        read_accept;
    logic        read_window;        // the taken read is in the candidate window
    logic        window_pending;
    logic        hold_valid;
    logic [1:0]  hold_resp;
    logic [31:0] hold_data;
    logic        r_in_valid;
    logic [33:0] r_in_data;
    logic        r_in_ready;
    logic        r_valid;
    logic [33:0] r_out;

    // PIN REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aw_valid <= 1'b0;
            w_valid  <= 1'b0;
            ar_valid <= 1'b0;
        end else if (axi_phase) begin
            aw_valid <= s_axi_awvalid;
            w_valid  <= s_axi_wvalid;
            ar_valid <= s_axi_arvalid;
        end
    end

    always_ff @(posedge clk) begin
        if (axi_phase) begin
            aw_address <= s_axi_awaddr[11:2];
            w_data     <= s_axi_wdata;
            w_strb     <= s_axi_wstrb;
            ar_address <= s_axi_araddr[11:2];
        end
    end

    // WRITE CHANNELS
    // Ready rises one AXI cycle after both valids are seen, and the master holds valid
    // until then, so the handshake always completes on the next AXI edge. A valid seen
    // on that edge is still the same write, and bvalid blocks it.
    assign write_accept = aw_valid & w_valid & ~write_ready & ~b_valid & b_in_ready;
    assign write_load   = axi_phase & write_accept;
    assign write_enable = axi_phase & write_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
        end else if (axi_phase) begin
            write_ready <= write_accept;
        end
    end

    assign write_address = aw_address;
    assign write_data    = w_data;
    assign write_strb    = w_strb;
    assign s_axi_awready = write_ready;
    assign s_axi_wready  = write_ready;

    gwe_skid #(
        .WIDTH (2)
    ) u_b_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (axi_phase),
        .in_valid  (write_ready),
        .in_ready  (b_in_ready),
        .in_data   (write_error ? SLVERR : OKAY),
        .out_valid (b_valid),
        .out_ready (s_axi_bready),
        .out_data  (b_resp)
    );

    assign s_axi_bvalid = b_valid;
    assign s_axi_bresp  = b_resp;

    // READ ADDRESS CHANNEL
    assign read_accept  = ar_valid & ~read_ready & ~r_valid & ~window_pending & ~hold_valid;
    assign read_load    = axi_phase & read_accept;
    assign read_address = ar_address;
    assign read_window  = (ar_address[11:10] == 2'b10);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ready <= 1'b0;
        end else if (axi_phase) begin
            read_ready <= read_accept;
        end
    end

    assign s_axi_arready = read_ready;

    // CANDIDATE WINDOW
    // The request is raised in the last core cycle before the handshake edge, so a bank
    // swap on that edge leaves the read on the old readout bank.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request <= 1'b0;
        end else begin
            read_request <= ~axi_phase & read_ready & read_window & core_active;
        end
    end

    assign read_index = ar_address[9:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_pending <= 1'b0;
            hold_valid     <= 1'b0;
            hold_resp      <= OKAY;
            hold_data      <= 32'd0;
            cand_high      <= 16'd0;
        end else begin
            if ((window_pending || read_request) && read_ack) begin
                window_pending <= 1'b0;
                hold_valid     <= 1'b1;
                hold_resp      <= OKAY;
                hold_data      <= read_data[31:0];
                cand_high      <= read_data[47:32];
            end else if (window_pending && !core_active) begin
                window_pending <= 1'b0;
                hold_valid     <= 1'b1;
                hold_resp      <= SLVERR;
                hold_data      <= 32'd0;
            end else begin
                if (read_request) begin
                    window_pending <= 1'b1;
                end
                if (axi_phase && r_in_ready) begin
                    hold_valid <= 1'b0;
                end
            end
        end
    end

    // READ DATA CHANNEL
    always_comb begin
        if (hold_valid) begin
            r_in_valid = 1'b1;
            r_in_data  = {hold_resp, hold_data};
        end else if (read_window) begin
            // A window read that found the core in reset answers at once.
            r_in_valid = read_ready & ~read_request;
            r_in_data  = {SLVERR, 32'd0};
        end else begin
            r_in_valid = read_ready;
            r_in_data  = {read_error ? SLVERR : OKAY, read_value};
        end
    end

    gwe_skid #(
        .WIDTH (34)
    ) u_r_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (axi_phase),
        .in_valid  (r_in_valid),
        .in_ready  (r_in_ready),
        .in_data   (r_in_data),
        .out_valid (r_valid),
        .out_ready (s_axi_rready),
        .out_data  (r_out)
    );

    assign s_axi_rvalid = r_valid;
    assign s_axi_rresp  = r_out[33:32];
    assign s_axi_rdata  = r_out[31:0];

    // AXI EDGE CHECK
    // The ports are timed as two-cycle paths, which holds only if nothing changes after a
    // core edge that is not an AXI edge.
    logic [40:0] port_outputs;

    assign port_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                           s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};

    axi_edge_only : assert property (
        @(posedge clk) disable iff (!rst_n)
        !$past(axi_phase) |-> (port_outputs === $past(port_outputs))
    );

endmodule
