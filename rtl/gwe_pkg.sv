// Shared sizes and pipeline offsets of the engine.
package gwe_pkg;

    localparam int WIDTH        = 1024;   // pixels a line
    localparam int HEIGHT       = 1024;   // lines a frame
    localparam int LAST_SLOT    = 1028;   // last slot of a frame's tail
    localparam int MIN_PERIOD   = 1056;
    localparam int MAX_PERIOD   = 1280;
    localparam int MIN_GAP      = 4096;

    // Offsets inside a slot, counted from cycle 0 (the slot's first pixel in the input register)
    localparam int CMB_OFFSET   = 32;     // combined value of (s-4, x) in cycle x + CMB_OFFSET
    localparam int RAW_OFFSET   = 32;     // raw pixel of (s-5, x) in cycle x + RAW_OFFSET
    localparam int CORR_READY   = 16;     // corridor of row s-5 valid from this cycle
    localparam int BG_TAKE      = 48;     // background word of (s-5, x) taken in cycle x + BG_TAKE
    localparam int DSP_OFFSET   = 63;     // display register holds (s-5, x) in cycle x + DSP_OFFSET

    localparam int STAGES       = 6;      // stage k works on row s-k in slot s

    localparam logic [31:0] ID_VALUE = 32'h4757_4501;

endpackage
