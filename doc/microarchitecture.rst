GWE microarchitecture notes
===========================

These notes fix the units of the RTL and the signals between them. The
arithmetic, formats and schedule they implement are those of the GWE
specification; the ports and registers those of the GWE interface
specification. Shared constants are in ``rtl/gwe_pkg.sv``.

Timing inside a slot
--------------------

Cycle 0 of a slot is the cycle in which the slot's first pixel is held in
the input register (for the tail slots 1024 to 1028, the cycle in which the
line timer starts the slot). Stage k works on row s - k in slot s. The input
unit tells each stage when it has a row.

.. list-table::
   :header-rows: 1

   * - signal
     - cycle of slot s
   * - combined value of (s - 4, x), from the front end
     - x + 32 (``CMB_OFFSET``)
   * - raw pixel of (s - 5, x), from the front end
     - x + 32 (``RAW_OFFSET``)
   * - corridor lo and hi of row s - 5, from the tracker
     - valid from 16 (``CORR_READY``) to 15 of the next slot
   * - background word of (s - 5, x) taken from the input FIFO
     - x + 48 (``BG_TAKE``)
   * - display pixel (s - 5, x) held in the ``dsp_`` registers
     - x + 63 (``DSP_OFFSET``)

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - contains
   * - ``gwe``
     - top: pin registers of the tip and AXI ports aside, only wiring
   * - ``gwe_input``
     - pixel pin registers, format checks, line period, frame number, line
       timer and stage timing
   * - ``gwe_front``
     - full-resolution store and window column, full-resolution filter and
       steering, decimator, half-resolution store and filter and steering,
       alignment line, scale combination, raw pixel read
   * - ``gwe_back``
     - suppression lines, ridge suppression, corridor test, candidate
       selection, temporal filter and blend, background FIFOs, display
       registers
   * - ``gwe_tracker``
     - candidate banks, accumulation, solver, tip search, corridor,
       readout port
   * - ``gwe_regs``
     - AXI4-Lite slave, registers, status, interrupt, configuration copy
   * - ``gwe_reset``
     - reset capture registers
   * - ``gwe_sram_512x32``, ``gwe_sram_256x48``, ``gwe_clock_gate``
     - wrappers of the kit's SRAMs and clock gate

Signals between units
---------------------

Every unit has ``clk``, an active-low ``rst_n`` (the captured core reset, or
the captured AXI reset for ``gwe_regs``) and ``scan_en`` for its clock
gates. Stage arrays are indexed by stage k = 0 to 5.

``gwe_input`` outputs:

* ``pixel_valid``, ``pixel_data[15:0]``: the input register; a pixel of an
  accepted frame only
* ``stage_start[5:0]``: pulse in cycle 0 of a slot in which stage k has a row
* ``stage_row[k][9:0]``, ``stage_frame[k][15:0]``: the row and frame number
  of stage k, held from its start pulse to the next
* ``abort``: pulse when a frame is aborted, with ``abort_frame[15:0]``; every
  stage that works on that frame stops at once, and no further start of
  that frame is issued
* ``frame_accepted``: pulse at an accepted frame start; ``format_error``:
  pulse for each error; ``line_period[10:0]``, ``frame_count[15:0]``

``gwe_front`` outputs (from the stage timing and the pixels):

* ``cmb_valid``, ``cmb_col[9:0]``, ``cmb_word[15:0]`` (suppression format)
  for row ``stage_row[4]``
* ``raw_valid``, ``raw_data[15:0]`` for row ``stage_row[5]``

``gwe_back`` outputs, besides its pins:

* ``cand_write``, ``cand_band[7:0]``, ``cand_entry[47:0]``: one pulse a band,
  after its last row
* ``bg_late``, ``bg_overflow``: status pulses
* ``display_frame_start``: pulse in cycle 0 of slot 5 of each frame; the
  configuration is copied here

``gwe_tracker`` outputs:

* ``corr_lo[9:0]``, ``corr_hi[9:0]`` for row ``stage_row[5]``
* ``tip_valid``, ``tip_x``, ``tip_y``, ``tip_frame``: registers, to the pins
* ``tip_done``: pulse when a fit completes
* ``fit_coef[k][25:0]``, ``readout_frame[15:0]``, ``readout_holds``
* ``read_ack``, ``read_data[47:0]``: answer to ``read_request`` with
  ``read_index[7:0]`` from ``gwe_regs``; the bank is chosen in the request
  cycle

``gwe_regs`` outputs the configuration copy (``cfg_threshold``,
``cfg_half_width``, ``cfg_alpha``, ``cfg_gain``, ``cfg_lambda``, ``cfg_mu``,
``cfg_close``, ``cfg_min_bands``, ``cfg_gap``, ``cfg_rmax``,
``cfg_spread_max``, ``cfg_acq_top``, ``cfg_acq_bottom``, ``cfg_acq_half``)
and ``restart_request``, a pulse for a ``CONTROL.restart`` write.
