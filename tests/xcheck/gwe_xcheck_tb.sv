// Four-state check that no control output is unknown after the resets.
`timescale 1ns/1ps
module gwe_xcheck_tb;

    localparam realtime HALF_PERIOD = 4.3475ns;     // 115 MHz
    localparam int RESET_EDGES = 4;                 // both resets at their minimum length
    localparam int LINES = 1024;
    localparam int COLUMNS = 1024;
    localparam int BLANKING = 64;
    localparam int FRAME_EDGES = LINES * (COLUMNS + BLANKING);
    localparam int FIT_EDGES = 12000;               // last line to the end of the fit
    localparam int CHECK_EDGES = FRAME_EDGES + FIT_EDGES + 2000;
    localparam int RESPONSE_WAIT = 64;              // AXI edges

    localparam logic [11:0] ID         = 12'h000;
    localparam logic [11:0] STATUS     = 12'h008;
    localparam logic [11:0] IRQ_ENABLE = 12'h00C;
    localparam logic [11:0] THRESHOLD  = 12'h010;
    localparam logic [11:0] TIP_RESULT = 12'h030;
    localparam logic [11:0] UNMAPPED   = 12'h0F0;
    localparam logic [11:0] CANDIDATE0 = 12'h800;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        s_axi_aresetn = 1'b0;
    logic        axi_phase = 1'b0;
    logic [7:0]  scan_out;

    logic        pix_valid = 1'b0;
    logic        pix_frame_start = 1'b0;
    logic        pix_line_end = 1'b0;
    logic [15:0] pix_data = 16'd0;

    logic        bgi_valid = 1'b0;
    logic        bgi_ready;
    logic        bgi_frame_start = 1'b0;
    logic [15:0] bgi_data = 16'd0;

    logic        bgo_valid;
    logic        bgo_ready = 1'b1;
    logic        bgo_frame_start;
    logic [3:0]  bgo_frame_tag;
    logic [15:0] bgo_data;

    logic        dsp_valid;
    logic        dsp_frame_start;
    logic        dsp_line_end;
    logic [15:0] dsp_data;

    logic        tip_valid;
    logic [9:0]  tip_x;
    logic [9:0]  tip_y;
    logic [15:0] tip_frame;
    logic        tip_irq;

    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [11:0] s_axi_awaddr = 12'd0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata = 32'd0;
    logic [3:0]  s_axi_wstrb = 4'd0;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 1'b1;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [11:0] s_axi_araddr = 12'd0;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b1;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;

    longint      edge_count = 0;
    int          errors = 0;

    gwe dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .s_axi_aresetn   (s_axi_aresetn),
        .axi_phase       (axi_phase),
        .scan_en         (1'b0),
        .scan_in         (8'd0),
        .scan_out        (scan_out),
        .pix_valid       (pix_valid),
        .pix_frame_start (pix_frame_start),
        .pix_line_end    (pix_line_end),
        .pix_data        (pix_data),
        .bgi_valid       (bgi_valid),
        .bgi_ready       (bgi_ready),
        .bgi_frame_start (bgi_frame_start),
        .bgi_frame_tag   (4'd0),
        .bgi_data        (bgi_data),
        .bgo_valid       (bgo_valid),
        .bgo_ready       (bgo_ready),
        .bgo_frame_start (bgo_frame_start),
        .bgo_frame_tag   (bgo_frame_tag),
        .bgo_data        (bgo_data),
        .dsp_valid       (dsp_valid),
        .dsp_frame_start (dsp_frame_start),
        .dsp_line_end    (dsp_line_end),
        .dsp_data        (dsp_data),
        .tip_valid       (tip_valid),
        .tip_x           (tip_x),
        .tip_y           (tip_y),
        .tip_frame       (tip_frame),
        .tip_irq         (tip_irq),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp)
    );

    // CONTROL OUTPUTS
    localparam int CONTROLS = 13;

    logic [CONTROLS-1:0] control;
    string               control_name [CONTROLS] = '{
        "bgi_ready", "bgo_valid", "bgo_frame_start", "dsp_valid", "dsp_frame_start", "dsp_line_end",
        "tip_valid", "tip_irq", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
        "s_axi_rvalid"
    };
    int                  unknown_count [CONTROLS];
    longint              first_unknown [CONTROLS];
    int                  high_count [CONTROLS];

    assign control = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready, tip_irq,
                      tip_valid, dsp_line_end, dsp_frame_start, dsp_valid, bgo_frame_start, bgo_valid,
                      bgi_ready};

    // CLOCK, PHASE AND RESETS
    // axi_phase is 1 in the cycles that end on odd edges, so edges 1 and 3 are AXI edges and
    // s_axi_aresetn is low on two of them.
    always #HALF_PERIOD clk = ~clk;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
        axi_phase <= ~axi_phase;
        if (edge_count == RESET_EDGES - 1) begin
            rst_n <= 1'b1;
            s_axi_aresetn <= 1'b1;
        end
    end

    // CHECK ON EVERY FALLING EDGE
    always @(negedge clk) begin
        if (edge_count >= RESET_EDGES && edge_count < RESET_EDGES + CHECK_EDGES) begin
            for (int index = 0; index < CONTROLS; index++) begin
                if ($isunknown(control[index])) begin
                    if (unknown_count[index] == 0) begin
                        first_unknown[index] = edge_count;
                        $error("%s is %b after edge %0d", control_name[index], control[index], edge_count - 1);
                    end
                    unknown_count[index]++;
                    errors++;
                end else if (control[index]) begin
                    high_count[index]++;
                end
            end
            if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
                $error("s_axi_bresp is %b with s_axi_bvalid after edge %0d", s_axi_bresp, edge_count - 1);
                errors++;
            end
            if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) begin
                $error("s_axi_rresp is %b with s_axi_rvalid after edge %0d", s_axi_rresp, edge_count - 1);
                errors++;
            end
        end
    end

    // PIXELS
    // The first pixel comes in the first cycle after the reset.
    initial begin
        @(posedge clk iff edge_count == RESET_EDGES - 1);
        for (int line = 0; line < LINES; line++) begin
            for (int column = 0; column < COLUMNS; column++) begin
                pix_valid <= 1'b1;
                pix_frame_start <= (line == 0 && column == 0);
                pix_line_end <= (column == COLUMNS - 1);
                pix_data <= 16'($urandom);
                @(posedge clk);
            end
            pix_valid <= 1'b0;
            pix_frame_start <= 1'b0;
            pix_line_end <= 1'b0;
            repeat (BLANKING) @(posedge clk);
        end
    end

    // BACKGROUND
    // The first word carries the flag and tag 0, which a restart frame keeps at the head.
    initial begin
        @(posedge clk iff edge_count == RESET_EDGES - 1);
        bgi_valid <= 1'b1;
        bgi_frame_start <= 1'b1;
        bgi_data <= 16'($urandom);
        forever begin
            @(posedge clk);
            if (bgi_ready) begin
                bgi_frame_start <= 1'b0;
                bgi_data <= 16'($urandom);
            end
            bgo_ready <= ($urandom_range(255) != 0);
        end
    end

    // AXI MASTER
    task automatic axi_edge();
        @(posedge clk iff axi_phase);
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
        int waited;
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr <= address;
        s_axi_wvalid <= 1'b1;
        s_axi_wdata <= data;
        s_axi_wstrb <= 4'hF;
        waited = 0;
        do begin
            axi_edge();
            waited++;
        end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < RESPONSE_WAIT);
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        do begin
            axi_edge();
            waited++;
        end while (s_axi_bvalid !== 1'b1 && waited < RESPONSE_WAIT);
        response = s_axi_bresp;
        if (waited >= RESPONSE_WAIT) begin
            $error("write to %h has no response", address);
            errors++;
        end
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        int waited;
        s_axi_arvalid <= 1'b1;
        s_axi_araddr <= address;
        waited = 0;
        do begin
            axi_edge();
            waited++;
        end while (s_axi_arready !== 1'b1 && waited < RESPONSE_WAIT);
        s_axi_arvalid <= 1'b0;
        do begin
            axi_edge();
            waited++;
        end while (s_axi_rvalid !== 1'b1 && waited < RESPONSE_WAIT);
        data = s_axi_rdata;
        response = s_axi_rresp;
        if (waited >= RESPONSE_WAIT) begin
            $error("read of %h has no response", address);
            errors++;
        end
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                               input logic [1:0] expected_response);
        logic [31:0] data;
        logic [1:0]  response;
        axi_read(address, data, response);
        if (data !== expected || response !== expected_response) begin
            $error("read of %h gave %h response %b, expected %h response %b", address, data, response, expected,
                   expected_response);
            errors++;
        end
    endtask

    task automatic register_traffic();
        logic [31:0] data;
        logic [1:0]  write_response;
        logic [1:0]  read_response;

        expect_read(ID, 32'h4757_4501, 2'b00);
        axi_write(THRESHOLD, 32'd80, write_response);
        expect_read(THRESHOLD, 32'd80, 2'b00);
        axi_write(IRQ_ENABLE, 32'hF, write_response);
        axi_read(STATUS, data, read_response);
        axi_read(TIP_RESULT, data, read_response);
        expect_read(UNMAPPED, 32'd0, 2'b10);
        axi_read(CANDIDATE0, data, read_response);

        // Write and read taken together
        axi_edge();
        fork
            axi_write(THRESHOLD, 32'd64, write_response);
            axi_read(THRESHOLD, data, read_response);
        join
    endtask

    // SEQUENCE
    initial begin
        logic [31:0] status;
        logic [1:0]  response;

        #1ns;
        $display("start: %0d of %0d control outputs unknown", $countbits(control, 1'bx, 1'bz), CONTROLS);
        if (!$isunknown(control)) begin
            $error("the start state is known, so the check shows nothing");
            errors++;
        end

        // The first request goes out on the AXI edge that ends the AXI reset.
        @(posedge clk iff edge_count == RESET_EDGES - 1);
        register_traffic();

        // Again in mid-frame, and after the fit in the frame gap
        wait (edge_count >= FRAME_EDGES / 2);
        axi_edge();
        register_traffic();

        wait (edge_count >= FRAME_EDGES + FIT_EDGES);
        axi_edge();
        axi_read(STATUS, status, response);
        if (status[0] !== 1'b1) begin
            $error("STATUS %h after the frame gap: the fit has not finished", status);
            errors++;
        end
        register_traffic();

        wait (edge_count >= RESET_EDGES + CHECK_EDGES);
        for (int index = 0; index < CONTROLS; index++) begin
            $display("%s: high %0d, unknown %0d%s", control_name[index], high_count[index],
                     unknown_count[index],
                     unknown_count[index] ? $sformatf(" from edge %0d", first_unknown[index] - 1) : "");
        end
        if (errors != 0) begin
            $error("XCHECK FAIL: %0d unknown control values", errors);
        end else begin
            $display("XCHECK PASS: %0d control outputs known on every edge from %0d to %0d", CONTROLS,
                     RESET_EDGES - 1, RESET_EDGES + CHECK_EDGES - 2);
        end
        $finish;
    end

endmodule
