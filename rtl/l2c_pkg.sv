// ============================================================================
// l2c_pkg.sv : shared constants of the L2 controller
// ============================================================================

package l2c_pkg;

  // --------------------------------------------------------------------------
  // Geometry
  // --------------------------------------------------------------------------
  localparam int unsigned LINE_BYTES    = 128;
  localparam int unsigned ROWS_PER_LINE = 8;
  localparam int unsigned BEATS_PER_ROW = 2;
  localparam int unsigned NUM_BANKS     = 4;
  localparam int unsigned NUM_WAYS      = 4;
  localparam int unsigned NUM_SETS      = 64;
  localparam int unsigned TAG_BITS      = 17;
  localparam int unsigned ID_BITS       = 7;

  // Base of the 128 KB SRAM window, aligned to 128 KB
  localparam logic [31:0] SRAM_BASE     = 32'h1000_0000;

  // --------------------------------------------------------------------------
  // Bank request operations (req_op)
  // --------------------------------------------------------------------------
  localparam logic [2:0] OP_READ_LINE = 3'd0;
  localparam logic [2:0] OP_READ_ROW  = 3'd1;
  localparam logic [2:0] OP_WRITE_ROW = 3'd2;
  localparam logic [2:0] OP_CLEAN     = 3'd4;
  localparam logic [2:0] OP_FLUSH     = 3'd5;
  localparam logic [2:0] OP_INVAL     = 3'd6;

  // --------------------------------------------------------------------------
  // Requester identifier: destination in id[6:4], requester's own index in id[3:0]
  // --------------------------------------------------------------------------
  localparam logic [2:0] DEST_L1P = 3'd0;
  localparam logic [2:0] DEST_L1D = 3'd1;
  localparam logic [2:0] DEST_WMB = 3'd2;
  localparam logic [2:0] DEST_DMA = 3'd3;
  localparam logic [2:0] DEST_CFG = 3'd4;
  localparam logic [2:0] DEST_MEM = 3'd5;

  // --------------------------------------------------------------------------
  // Bank response kinds (rsp_kind)
  // --------------------------------------------------------------------------
  localparam logic [1:0] RSP_DATA   = 2'd0;
  localparam logic [1:0] RSP_NOTE   = 2'd1;
  localparam logic [1:0] RSP_VICTIM = 2'd2;
  localparam logic [1:0] RSP_RETURN = 2'd3;

  // --------------------------------------------------------------------------
  // Credits at the partition boundary
  // --------------------------------------------------------------------------
  localparam int unsigned REQ_CREDITS = 3;
  localparam int unsigned RSP_CREDITS = 4;

  // --------------------------------------------------------------------------
  // Bank clock stop
  // --------------------------------------------------------------------------
  localparam int unsigned IDLE_STOP_CYCLES = 16;

endpackage
