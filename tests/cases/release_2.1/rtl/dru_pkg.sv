// ===========================================================================
// dru_pkg.sv : shared widths and encodings
// ===========================================================================

package dru_pkg;

  // Sizes
`ifdef DRU_LANES_8
  localparam int CHECK_LANES = 8;
`else
  localparam int CHECK_LANES = 16;
`endif
  localparam int BLOCKS      = CHECK_LANES / 8;
  localparam int SLOTS       = 8;
  localparam int PC_W        = 47;
  localparam int QIDX_W      = 8;
  localparam int ENTRIES     = 128;
  localparam int WORD_W      = 64;
  localparam int HIST_W      = 1024;
  localparam int HIST_PTR_W  = 10;
  localparam int HIST_OUT_W  = 64;
  localparam int STACK_DEPTH = 32;
  localparam int STACK_PTR_W = 5;

  // Branch kind at an exit, shared by decode candidates and execute ports
  localparam logic [1:0] KIND_OTHER       = 2'd0;
  localparam logic [1:0] KIND_CALL        = 2'd1;
  localparam logic [1:0] KIND_RETURN      = 2'd2;
  localparam logic [1:0] KIND_RETURN_CALL = 2'd3;

  // Redirect source on the west port
  localparam logic [2:0] SOURCE_DECODE = 3'd0;

  // Error enables in CTRL bits 3:0
  localparam int ERR_UNCOND    = 0;
  localparam int ERR_TARGET    = 1;
  localparam int ERR_RETURN    = 2;
  localparam int ERR_NONBRANCH = 3;

  // Snapshot word fields
  localparam int SNAP_HIST_LSB  = 0;
  localparam int SNAP_STACK_LSB = 10;
  localparam int SNAP_TOP_LSB   = 15;

endpackage
