GWE interface specification
===========================

GWE has one clock, ``clk``, and all its ports are synchronous to it. The
pixel, background, display and tip ports run at the core rate; the
AXI4-Lite port changes and is sampled only on AXI edges (see Clocking and
modes in the GWE specification). Every input is registered at its pin
except the three ready inputs of interfaces on which GWE sends, which drive
the load enable of a two-entry skid buffer. Every output comes from a
register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - side
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 115 MHz; also the scan shift clock
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - south
     - AXI and register reset, active low, changes on AXI edges
   * - ``axi_phase``
     - in
     - 1
     - south
     - 1 in every second cycle; the edge that ends it is an AXI edge
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs
   * - ``pix_valid``
     - in
     - 1
     - west
     - pixel present
   * - ``pix_frame_start``
     - in
     - 1
     - west
     - with pixel (0, 0)
   * - ``pix_line_end``
     - in
     - 1
     - west
     - with pixel (r, 1023)
   * - ``pix_data``
     - in
     - 16
     - west
     - pixel value
   * - ``bgi_valid``
     - in
     - 1
     - north
     - background word present
   * - ``bgi_ready``
     - out
     - 1
     - north
     - GWE takes the word
   * - ``bgi_frame_start``
     - in
     - 1
     - north
     - first word of a frame
   * - ``bgi_frame_tag``
     - in
     - 4
     - north
     - tag returned with the first word
   * - ``bgi_data``
     - in
     - 16
     - north
     - previous background
   * - ``bgo_valid``
     - out
     - 1
     - north
     - background word present
   * - ``bgo_ready``
     - in
     - 1
     - north
     - DMA takes the word
   * - ``bgo_frame_start``
     - out
     - 1
     - north
     - first word of a frame
   * - ``bgo_frame_tag``
     - out
     - 4
     - north
     - tag of the display frame, with the first word (display frame starts
       since ``rst_n``, counted from 0, mod 16)
   * - ``bgo_data``
     - out
     - 16
     - north
     - new background
   * - ``dsp_valid``
     - out
     - 1
     - south
     - display pixel present
   * - ``dsp_frame_start``
     - out
     - 1
     - south
     - with display pixel (0, 0)
   * - ``dsp_line_end``
     - out
     - 1
     - south
     - with display pixel (r, 1023)
   * - ``dsp_data``
     - out
     - 16
     - south
     - enhanced pixel
   * - ``tip_valid``
     - out
     - 1
     - south
     - the last fit was valid
   * - ``tip_x``
     - out
     - 10
     - south
     - tip column of the last valid fit
   * - ``tip_y``
     - out
     - 10
     - south
     - tip row of the last valid fit
   * - ``tip_frame``
     - out
     - 16
     - south
     - frame number of the last fit or drop
   * - ``tip_irq``
     - out
     - 1
     - south
     - interrupt, level: any ``STATUS`` bit whose ``IRQ_ENABLE`` bit is set
   * - ``s_axi_aw*``
     - 
     - 
     - south
     - ``awvalid`` in, ``awready`` out, ``awaddr`` [11:0] in
   * - ``s_axi_w*``
     - 
     - 
     - south
     - ``wvalid`` in, ``wready`` out, ``wdata`` [31:0] in, ``wstrb`` [3:0] in
   * - ``s_axi_b*``
     - 
     - 
     - south
     - ``bvalid`` out, ``bready`` in, ``bresp`` [1:0] out
   * - ``s_axi_ar*``
     - 
     - 
     - south
     - ``arvalid`` in, ``arready`` out, ``araddr`` [11:0] in
   * - ``s_axi_r*``
     - 
     - 
     - south
     - ``rvalid`` out, ``rready`` in, ``rdata`` [31:0] out, ``rresp`` [1:0] out

The stream timing and the background flags are specified in the GWE
specification (Stream format, Background streams).

AXI4-Lite
---------

The slave takes a write when both ``awvalid`` and ``wvalid`` are high on an
AXI edge and no write response is waiting; ``awready`` and ``wready`` are
then high together for that AXI cycle. It takes a read when ``arvalid`` is
high and no read response is waiting. The response follows on the next AXI
edge at the earliest and is held until its ready. One write and one read may
be outstanding at a time. ``bresp`` and ``rresp`` are OKAY (0) or SLVERR (2).

* A write to an unmapped or read-only address, or a read of an unmapped
  address, returns SLVERR and changes nothing; a read returns 0 then.
* ``wstrb`` selects the bytes written. Registers sit on word addresses and
  the two low address bits are ignored.
* A read of the candidate window returns SLVERR and 0 if ``rst_n`` is
  sampled low at either of the two core edges before its handshake edge.
  If ``rst_n`` is first sampled low at the handshake edge or at the core
  edge after it, the read returns either SLVERR and 0 or the entry.

Registers
---------

Configuration registers are copied into the pipeline at each display frame
start (cycle 0 of slot 5 of the frame, 63 cycles before its first display
pixel), so a value written in mid-frame takes effect from the next display
frame.
``ALPHA`` values above 8 act as 8. Bits outside the listed fields read 0
and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields (bits, reset value)
   * - 0x000
     - ID
     - RO
     - 0x47574501
   * - 0x004
     - CONTROL
     - WO
     - restart (0): 1 makes the next display frame a restart frame; reads 0
   * - 0x008
     - STATUS
     - W1C
     - tip_done (0), format_error (1), bg_late (2), bg_overflow (3); all 0
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - enables (3:0), 0x1
   * - 0x010
     - THRESHOLD
     - RW
     - ridge threshold (10:0), 64
   * - 0x014
     - CORRIDOR
     - RW
     - half_width W (9:0), 16
   * - 0x018
     - TEMPORAL
     - RW
     - alpha (3:0), 2; gain (7:4), 4
   * - 0x01C
     - FIT
     - RW
     - lambda (4:0), 20; mu (11:8), 8
   * - 0x020
     - TIP
     - RW
     - close (5:0), 8; min_bands (15:8), 32; gap (18:16), 3; rmax (31:24), 64
   * - 0x024
     - SPREAD_MAX
     - RW
     - spread limit (10:0), 16
   * - 0x028
     - ACQ_CENTRE
     - RW
     - ACQ_TOP (9:0), 512; ACQ_BOTTOM (25:16), 512
   * - 0x02C
     - ACQ_HALF
     - RW
     - ACQ_HALF (9:0), 1023
   * - 0x030
     - TIP_RESULT
     - RO
     - x (9:0), y (25:16), valid (31); 0
   * - 0x034
     - TIP_FRAME
     - RO
     - frame number (15:0); 0
   * - 0x038
     - LINE_PERIOD
     - RO
     - P of the last frame (10:0), 2,047 for a P above 2,047; 0
   * - 0x03C
     - FRAME_COUNT
     - RO
     - number of the last accepted frame (15:0); 0
   * - 0x040
     - FORMAT_ERRORS
     - RW
     - format errors (15:0), saturating; any write clears it; 0
   * - 0x044
     - READOUT_FRAME
     - RO
     - frame number of the readout bank (15:0), holds a frame (31); 0
   * - 0x048
     - CAND_HIGH
     - RO
     - bits 47:32 of the entry last read from the window (15:0); 0
   * - 0x050 to 0x068
     - FIT_COEF0 to 6
     - RO
     - coefficient C of the last valid fit, sign-extended; 0
   * - 0x800 to 0xBFC
     - CANDIDATE0 to 255
     - RO
     - bits 31:0 of entry b of the readout bank; the read latches bits
       47:32 into CAND_HIGH

``tip_irq`` and the ``tip_`` outputs are registers. TIP_RESULT, TIP_FRAME,
FRAME_COUNT, LINE_PERIOD, READOUT_FRAME and FIT_COEF read the core's values
directly. The error counter, STATUS, IRQ_ENABLE, CAND_HIGH and the
configuration are cleared by ``s_axi_aresetn`` alone; the core values by
``rst_n``. A window read that ends with SLVERR leaves CAND_HIGH unchanged.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write and read of one register taken on the same AXI edge
     - the read returns the value before the write
   * - a ``STATUS`` bit set by hardware in the cycle in which software
       clears it
     - the bit stays set
   * - ``FORMAT_ERRORS`` written in the cycle in which an error counts
     - the counter reads 0 after the write, and the error is lost from the
       count (``STATUS.format_error`` still shows it)
   * - a candidate read taken on the edge at which the banks swap
     - the read returns the entry of the bank that was the readout bank
       before the swap; ``READOUT_FRAME`` read on that edge gives its frame
   * - candidate reads across a swap
     - each entry is read whole (the high half is latched by the low read);
       software compares ``READOUT_FRAME`` before and after the readout
   * - the tip of frame n against the display frame start of frame n + 1
     - ``tip_`` and ``TIP_RESULT`` hold frame n's result before the first
       display pixel of frame n + 1 (the fit deadline)
   * - configuration written in mid-frame
     - taken at the next display frame start; a write on the edge at which
       that start copies the configuration is taken one frame later
   * - ``CONTROL.restart`` written in a display frame
     - the next display frame restarts
   * - ``s_axi_aresetn`` against the configuration copy of a display frame
       start
     - a copy on the first AXI edge that samples ``s_axi_aresetn`` low takes
       the old configuration; a copy on a later core edge, up to the AXI
       edge that samples it high again, takes the defaults
   * - ``s_axi_aresetn`` against a ``STATUS`` bit set by hardware, or an
       error counted in ``FORMAT_ERRORS``
     - a bit set or an error counted on any core edge from the first AXI
       edge that samples ``s_axi_aresetn`` low to the AXI edge that samples
       it high again, both included, is lost
