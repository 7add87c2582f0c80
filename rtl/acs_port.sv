// ============================================================================
// acs_port.sv : root port partition
// ============================================================================

module acs_port
  import acs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ring_rst_n,
  input  logic [2:0]                   port_id,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS_PORT-1:0]  scan_in,
  output logic [SCAN_CHAINS_PORT-1:0]  scan_out,

  // ---------------------------------------------------------------- root port
  input  logic                         rp_rx_valid,
  output logic                         rp_rx_ready,
  input  logic                         rp_rx_sop,
  input  logic                         rp_rx_eop,
  input  logic [HDR_W-1:0]             rp_rx_hdr,
  input  logic [FLIT_W-1:0]            rp_rx_data,

  output logic                         rp_tx_valid,
  input  logic                         rp_tx_ready,
  output logic                         rp_tx_sop,
  output logic                         rp_tx_eop,
  output logic [HDR_W-1:0]             rp_tx_hdr,
  output logic [FLIT_W-1:0]            rp_tx_data,

  // ---------------------------------------------------------------- crossbar source
  output logic                         xbar_src_req_valid,
  output logic [1:0]                   xbar_src_req_kind,
  output logic                         xbar_src_req_np,
  output logic [2:0]                   xbar_src_req_dest,
  output logic                         xbar_src_req_vc,
  output logic [3:0]                   xbar_src_req_len,
  output logic [TAG_W-1:0]             xbar_src_req_tag,
  input  logic                         xbar_src_req_credit,
  input  logic                         xbar_src_gnt,
  input  logic                         xbar_src_fence_done,
  output logic                         xbar_src_valid,
  output logic                         xbar_src_sop,
  output logic                         xbar_src_eop,
  output logic [HDR_W-1:0]             xbar_src_hdr,
  output logic [FLIT_W-1:0]            xbar_src_data,

  // ---------------------------------------------------------------- crossbar destination
  input  logic                         xbar_dst_note_valid,
  input  logic [2:0]                   xbar_dst_note_src,
  input  logic                         xbar_dst_note_vc,
  input  logic                         xbar_dst_note_np,
  input  logic                         xbar_dst_note_redirect,
  input  logic [3:0]                   xbar_dst_note_len,
  input  logic [TAG_W-1:0]             xbar_dst_note_tag,
  input  logic                         xbar_dst_valid,
  input  logic                         xbar_dst_sop,
  input  logic                         xbar_dst_eop,
  input  logic [HDR_W-1:0]             xbar_dst_hdr,
  input  logic [FLIT_W-1:0]            xbar_dst_data,
  input  logic [2:0]                   xbar_dst_src,
  output logic                         xbar_dst_entry_free,
  output logic [2:0]                   xbar_dst_entry_src,
  output logic                         xbar_dst_entry_vc,
  output logic                         xbar_dst_entry_np,
  output logic                         xbar_dst_slot_free,
  output logic                         xbar_dst_untracked_free,
  output logic                         xbar_dst_untracked_empty,
  output logic [NUM_PORTS-1:0]         xbar_dst_stream_empty,
  output logic                         xbar_dst_untracked_left,

  // ---------------------------------------------------------------- return lane
  input  logic                         xbar_ret_valid,
  input  logic                         xbar_ret_sop,
  input  logic [HDR_W-1:0]             xbar_ret_hdr,
  input  logic [FLIT_W-1:0]            xbar_ret_data,
  input  logic [2:0]                   xbar_ret_src,
  input  logic                         xbar_ret_tracked,
  input  logic                         xbar_ret_retire,
  input  logic [TAG_W-1:0]             xbar_ret_tag,

  // ---------------------------------------------------------------- upstream
  output logic                         up_valid,
  output logic                         up_sop,
  output logic                         up_eop,
  output logic [HDR_W-1:0]             up_hdr,
  output logic [FLIT_W-1:0]            up_data,
  output logic                         up_tracked,
  output logic                         up_fence,
  output logic [2:0]                   up_dest,
  output logic [TAG_W-1:0]             up_tag,

  // ---------------------------------------------------------------- ring
  input  logic                         ring_in_valid,
  input  logic [7:0]                   ring_in_data,
  output logic                         ring_out_valid,
  output logic [7:0]                   ring_out_data
);

  // --------------------------------------------------------------------------
  // Local resets and tie-offs
  // --------------------------------------------------------------------------

  logic       core_rst_n_q;
  logic       ring_rst_n_q;
  logic [2:0] port_id_q;

  always_ff @(posedge clk) begin
    core_rst_n_q <= rst_n;
    ring_rst_n_q <= ring_rst_n;
    port_id_q    <= port_id;
  end

  // Chains are stitched after placement.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  logic               update_hold;
  logic               tables_valid;
  logic               rx_idle;
  logic               tlp_start;
  logic [3:0]         tlp_slot;
  logic [HDR_W-1:0]   tlp_hdr;
  logic [KEY_W-1:0]   tlp_key;
  logic               tlp_end;
  logic               tlp_end_malformed;
  logic               free_drop;
  logic [3:0]         free_drop_slot;
  logic               free_launch;
  logic [3:0]         free_launch_slot;
  logic [3:0]         hdr_rd_slot;
  logic [HDR_W-1:0]   hdr_rd_data;
  logic               buf_rd_en;
  logic [6:0]         buf_rd_addr;
  logic [FLIT_W-1:0]  buf_rd_data;

  acs_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n_q),
    .rp_rx_valid       (rp_rx_valid),
    .rp_rx_ready       (rp_rx_ready),
    .rp_rx_sop         (rp_rx_sop),
    .rp_rx_eop         (rp_rx_eop),
    .rp_rx_hdr         (rp_rx_hdr),
    .rp_rx_data        (rp_rx_data),
    .update_hold       (update_hold),
    .rx_idle           (rx_idle),
    .tlp_start         (tlp_start),
    .tlp_slot          (tlp_slot),
    .tlp_hdr           (tlp_hdr),
    .tlp_key           (tlp_key),
    .tlp_end           (tlp_end),
    .tlp_end_malformed (tlp_end_malformed),
    .free_drop         (free_drop),
    .free_drop_slot    (free_drop_slot),
    .free_launch       (free_launch),
    .free_launch_slot  (free_launch_slot),
    .hdr_rd_slot       (hdr_rd_slot),
    .hdr_rd_data       (hdr_rd_data),
    .buf_rd_en         (buf_rd_en),
    .buf_rd_addr       (buf_rd_addr),
    .buf_rd_data       (buf_rd_data)
  );

  // --------------------------------------------------------------------------
  // Search and tables
  // --------------------------------------------------------------------------

  logic              window_valid;
  logic [6:0]        window_index;
  logic              look_valid;
  logic              look_blocked;
  logic              look_upstream;
  logic              look_redirect;
  logic [2:0]        look_port;
  logic              cfg_boundary_write;
  logic              cfg_boundary_read;
  logic              cfg_window_write;
  logic              cfg_window_read;
  logic              cfg_policy_write;
  logic              cfg_policy_read;
  logic [7:0]        cfg_index;
  logic [63:0]       cfg_wdata;
  logic [KEY_W-1:0]  boundary_rdata;
  logic [63:0]       window_rdata;
  logic [63:0]       policy_rdata;

  acs_search u_search (
    .clk          (clk),
    .rst_n        (core_rst_n_q),
    .lookup_start (tlp_start),
    .lookup_key   (tlp_key),
    .window_valid (window_valid),
    .window_index (window_index),
    .cfg_write    (cfg_boundary_write),
    .cfg_read     (cfg_boundary_read),
    .cfg_index    (cfg_index[6:0]),
    .cfg_wdata    (cfg_wdata[KEY_W-1:0]),
    .cfg_rdata    (boundary_rdata)
  );

  acs_tables u_tables (
    .clk              (clk),
    .rst_n            (core_rst_n_q),
    .port_id          (port_id_q),
    .tables_valid     (tables_valid),
    .lookup_start     (tlp_start),
    .lookup_function  (tlp_hdr[HDR_FUNC_LO +: 8]),
    .lookup_bus       (tlp_hdr[HDR_BUS_LO +: 8]),
    .window_valid     (window_valid),
    .window_index     (window_index),
    .look_valid       (look_valid),
    .look_blocked     (look_blocked),
    .look_upstream    (look_upstream),
    .look_redirect    (look_redirect),
    .look_port        (look_port),
    .cfg_window_write (cfg_window_write),
    .cfg_window_read  (cfg_window_read),
    .cfg_policy_write (cfg_policy_write),
    .cfg_policy_read  (cfg_policy_read),
    .cfg_index        (cfg_index),
    .cfg_wdata        (cfg_wdata),
    .window_rdata     (window_rdata),
    .policy_rdata     (policy_rdata)
  );

  // --------------------------------------------------------------------------
  // Route and launch
  // --------------------------------------------------------------------------

  logic        launch_idle;
  logic        count_malformed;
  logic        count_blocked;
  logic        fetch_valid;
  logic [3:0]  fetch_slot;
  logic [1:0]  fetch_kind;
  logic [2:0]  fetch_dest;
  logic [3:0]  fetch_len;
  logic [TAG_W-1:0] fetch_tag;
  logic        fetch_take;
  logic        fence_load;
  logic        grant;
  logic        drained;
  logic        fence_done;

  acs_route u_route (
    .clk                 (clk),
    .rst_n               (core_rst_n_q),
    .update_hold         (update_hold),
    .rx_idle             (rx_idle),
    .launch_idle         (launch_idle),
    .tlp_start           (tlp_start),
    .tlp_slot            (tlp_slot),
    .tlp_hdr             (tlp_hdr),
    .tlp_end             (tlp_end),
    .tlp_end_malformed   (tlp_end_malformed),
    .look_valid          (look_valid),
    .look_blocked        (look_blocked),
    .look_upstream       (look_upstream),
    .look_redirect       (look_redirect),
    .look_port           (look_port),
    .free_drop           (free_drop),
    .free_drop_slot      (free_drop_slot),
    .count_malformed     (count_malformed),
    .count_blocked       (count_blocked),
    .xbar_src_req_valid  (xbar_src_req_valid),
    .xbar_src_req_kind   (xbar_src_req_kind),
    .xbar_src_req_np     (xbar_src_req_np),
    .xbar_src_req_dest   (xbar_src_req_dest),
    .xbar_src_req_vc     (xbar_src_req_vc),
    .xbar_src_req_len    (xbar_src_req_len),
    .xbar_src_req_tag    (xbar_src_req_tag),
    .xbar_src_req_credit (xbar_src_req_credit),
    .xbar_src_gnt        (xbar_src_gnt),
    .xbar_src_fence_done (xbar_src_fence_done),
    .fetch_valid         (fetch_valid),
    .fetch_slot          (fetch_slot),
    .fetch_kind          (fetch_kind),
    .fetch_dest          (fetch_dest),
    .fetch_len           (fetch_len),
    .fetch_tag           (fetch_tag),
    .fetch_take          (fetch_take),
    .fence_load          (fence_load),
    .grant               (grant),
    .drained             (drained),
    .fence_done          (fence_done)
  );

  acs_route_launch u_launch (
    .clk              (clk),
    .rst_n            (core_rst_n_q),
    .fetch_valid      (fetch_valid),
    .fetch_slot       (fetch_slot),
    .fetch_kind       (fetch_kind),
    .fetch_dest       (fetch_dest),
    .fetch_len        (fetch_len),
    .fetch_tag        (fetch_tag),
    .fetch_take       (fetch_take),
    .fence_load       (fence_load),
    .grant            (grant),
    .launch_idle      (launch_idle),
    .hdr_rd_slot      (hdr_rd_slot),
    .hdr_rd_data      (hdr_rd_data),
    .buf_rd_en        (buf_rd_en),
    .buf_rd_addr      (buf_rd_addr),
    .buf_rd_data      (buf_rd_data),
    .free_launch      (free_launch),
    .free_launch_slot (free_launch_slot),
    .xbar_src_valid   (xbar_src_valid),
    .xbar_src_sop     (xbar_src_sop),
    .xbar_src_eop     (xbar_src_eop),
    .xbar_src_hdr     (xbar_src_hdr),
    .xbar_src_data    (xbar_src_data),
    .up_valid         (up_valid),
    .up_sop           (up_sop),
    .up_eop           (up_eop),
    .up_hdr           (up_hdr),
    .up_data          (up_data),
    .up_tracked       (up_tracked),
    .up_fence         (up_fence),
    .up_dest          (up_dest),
    .up_tag           (up_tag)
  );

  // --------------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------------

  acs_ring_node u_ring_node (
    .clk                (clk),
    .rst_n              (core_rst_n_q),
    .ring_rst_n         (ring_rst_n_q),
    .port_id            (port_id_q),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .drained            (drained),
    .fence_done         (fence_done),
    .count_malformed    (count_malformed),
    .count_blocked      (count_blocked),
    .tables_valid       (tables_valid),
    .update_hold        (update_hold),
    .cfg_boundary_write (cfg_boundary_write),
    .cfg_boundary_read  (cfg_boundary_read),
    .cfg_window_write   (cfg_window_write),
    .cfg_window_read    (cfg_window_read),
    .cfg_policy_write   (cfg_policy_write),
    .cfg_policy_read    (cfg_policy_read),
    .cfg_index          (cfg_index),
    .cfg_wdata          (cfg_wdata),
    .boundary_rdata     (boundary_rdata),
    .window_rdata       (window_rdata),
    .policy_rdata       (policy_rdata)
  );

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------

  acs_egress u_egress (
    .clk                      (clk),
    .rst_n                    (core_rst_n_q),
    .port_id                  (port_id_q),
    .xbar_dst_note_valid      (xbar_dst_note_valid),
    .xbar_dst_note_src        (xbar_dst_note_src),
    .xbar_dst_note_vc         (xbar_dst_note_vc),
    .xbar_dst_note_np         (xbar_dst_note_np),
    .xbar_dst_note_redirect   (xbar_dst_note_redirect),
    .xbar_dst_note_len        (xbar_dst_note_len),
    .xbar_dst_note_tag        (xbar_dst_note_tag),
    .xbar_dst_valid           (xbar_dst_valid),
    .xbar_dst_sop             (xbar_dst_sop),
    .xbar_dst_eop             (xbar_dst_eop),
    .xbar_dst_hdr             (xbar_dst_hdr),
    .xbar_dst_data            (xbar_dst_data),
    .xbar_dst_src             (xbar_dst_src),
    .xbar_ret_valid           (xbar_ret_valid),
    .xbar_ret_sop             (xbar_ret_sop),
    .xbar_ret_hdr             (xbar_ret_hdr),
    .xbar_ret_data            (xbar_ret_data),
    .xbar_ret_src             (xbar_ret_src),
    .xbar_ret_tracked         (xbar_ret_tracked),
    .xbar_ret_retire          (xbar_ret_retire),
    .xbar_ret_tag             (xbar_ret_tag),
    .xbar_dst_entry_free      (xbar_dst_entry_free),
    .xbar_dst_entry_src       (xbar_dst_entry_src),
    .xbar_dst_entry_vc        (xbar_dst_entry_vc),
    .xbar_dst_entry_np        (xbar_dst_entry_np),
    .xbar_dst_slot_free       (xbar_dst_slot_free),
    .xbar_dst_untracked_free  (xbar_dst_untracked_free),
    .xbar_dst_untracked_empty (xbar_dst_untracked_empty),
    .xbar_dst_stream_empty    (xbar_dst_stream_empty),
    .xbar_dst_untracked_left  (xbar_dst_untracked_left),
    .rp_tx_valid              (rp_tx_valid),
    .rp_tx_ready              (rp_tx_ready),
    .rp_tx_sop                (rp_tx_sop),
    .rp_tx_eop                (rp_tx_eop),
    .rp_tx_hdr                (rp_tx_hdr),
    .rp_tx_data               (rp_tx_data)
  );

endmodule
