// ============================================================================
// tb_pkg.sv : record types shared by the top testbench and its models
// ============================================================================

package tb_pkg;
  import acs_pkg::*;

  typedef struct {
    logic [1:0]        kind;
    logic              np;
    logic [2:0]        dest;
    logic              vc;
    logic [3:0]        len;
    logic [TAG_W-1:0]  tag;
    logic [HDR_W-1:0]  hdr;
    longint            req_edge;
    longint            gnt_edge;
    longint            launch_edge;
  } req_t;

  typedef struct {
    logic [2:0]        dest;
    logic [1:0]        kind;
    logic [TAG_W-1:0]  tag;
    int                beat;
    logic              sop;
    logic              eop;
    logic [HDR_W-1:0]  hdr;
    logic [FLIT_W-1:0] data;
    longint            edge_no;
  } beat_t;

  typedef struct {
    logic [2:0]        src;
    logic              ret;
    logic              tracked;
    logic              retire;
    logic [TAG_W-1:0]  tag;
    logic              sop;
    logic              eop;
    logic [HDR_W-1:0]  hdr;
    logic [FLIT_W-1:0] data;
    longint            edge_no;
  } rx_t;

  typedef struct {
    logic [2:0]        src;
    logic              vc;
    logic              np;
    logic              redirect;
    logic [3:0]        len;
    logic [TAG_W-1:0]  tag;
    longint            edge_no;
  } note_t;

  // kind 0 returns an entry, 1 a pool slot, 2 an untracked reserve slot
  typedef struct {
    int                kind;
    logic [2:0]        src;
    logic              vc;
    logic              np;
    int                delay;
  } free_t;

  // one beat seen on an upstream channel at the host bridge
  typedef struct {
    int                port;
    logic              sop;
    logic              eop;
    logic [HDR_W-1:0]  hdr;
    logic [FLIT_W-1:0] data;
    logic              tracked;
    logic              fence;
    logic [2:0]        dest;
    logic [TAG_W-1:0]  tag;
    logic [EPOCH_W-1:0] epoch;
    longint            edge_no;
  } up_t;

  // one item for the host bridge to return
  typedef struct {
    logic [2:0]        dest;
    logic [2:0]        src;
    logic [TAG_W-1:0]  tag;
    logic              tracked;
    logic              retire;
    logic              fence;
    int                beats;
    logic [EPOCH_W-1:0] epoch;
    logic [HDR_W-1:0]  hdr;
    logic [FLIT_W-1:0] data [8];
  } ret_t;

  function automatic logic [FLIT_W-1:0] beat_data(input int port, input logic [TAG_W-1:0] tag, input int beat);
    return {8'(port), tag, 8'(beat), 232'(tag) * 232'h9E3779B97F4A7C15 + 232'(beat) * 232'h1000193 + 232'(port)};
  endfunction

endpackage
