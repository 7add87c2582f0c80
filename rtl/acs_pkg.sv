// ============================================================================
// acs_pkg.sv : shared sizes and field positions
// ============================================================================

package acs_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int NUM_PORTS        = 6;
  localparam int NUM_SRC          = 5;
  localparam int NUM_VC           = 2;
  localparam int NUM_STREAMS      = NUM_SRC * NUM_VC;
  localparam int POSTED_DEPTH     = 11;
  localparam int NP_DEPTH         = 2;
  localparam int MAX_FLITS        = 8;
  localparam int ING_SLOTS        = 16;
  localparam int HOLD_SLOTS       = 16;
  localparam int HOLD_RESERVE     = 2;
  localparam int DEPART_DEPTH     = 16;
  localparam int REQ_QUEUE_DEPTH  = 4;
  localparam int UP_CREDITS       = 23;
  localparam int LAUNCH_DELAY     = 2;
  localparam int SCAN_CHAINS_PORT = 16;
  localparam int SCAN_CHAINS_TOP  = 16;

  // ---------------------------------------------------------------- widths
  localparam int FLIT_W  = 256;
  localparam int HDR_W   = 128;
  localparam int KEY_W   = 46;
  localparam int TAG_W   = 8;
  localparam int EPOCH_W = 2;
  localparam int PT_W    = 576;

  // ---------------------------------------------------------------- header fields
  localparam int HDR_LEN_LO   = 0;
  localparam int HDR_KIND_LO  = 4;
  localparam int HDR_VC       = 6;
  localparam int HDR_FUNC_LO  = 16;
  localparam int HDR_BUS_LO   = 24;
  localparam int HDR_KEY_LO   = 50;

  // ---------------------------------------------------------------- TLP kinds
  localparam logic [1:0] KIND_MWR   = 2'd0;
  localparam logic [1:0] KIND_MRD   = 2'd1;
  localparam logic [1:0] KIND_NPOTH = 2'd2;
  localparam logic [1:0] KIND_CPL   = 2'd3;

  // ---------------------------------------------------------------- request kinds
  localparam logic [1:0] REQ_DIRECT   = 2'd0;
  localparam logic [1:0] REQ_REDIRECT = 2'd1;
  localparam logic [1:0] REQ_UPSTREAM = 2'd2;
  localparam logic [1:0] REQ_FENCE    = 2'd3;

  // ---------------------------------------------------------------- ring
  localparam int RING_FRAME_BYTES = 11;
  localparam logic [1:0] RING_OP_WRITE = 2'd1;
  localparam logic [1:0] RING_OP_READ  = 2'd2;
  localparam logic [2:0] RING_TGT_CTRL     = 3'd0;
  localparam logic [2:0] RING_TGT_BOUNDARY = 3'd1;
  localparam logic [2:0] RING_TGT_WINDOW   = 3'd2;
  localparam logic [2:0] RING_TGT_POLICY   = 3'd3;

endpackage
