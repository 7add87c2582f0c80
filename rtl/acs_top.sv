// ============================================================================
// acs_top.sv : ACS redirect and peer-filtering unit, top level
// ============================================================================

module acs_top
  import acs_pkg::*;
(
  // ---------------------------------------------------------------- clocks, resets and scan
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                scan_en,
  input  logic [111:0]        scan_in,
  output logic [111:0]        scan_out,

  // ---------------------------------------------------------------- root port 0
  input  logic                rp0_rx_valid,
  output logic                rp0_rx_ready,
  input  logic                rp0_rx_sop,
  input  logic                rp0_rx_eop,
  input  logic [HDR_W-1:0]    rp0_rx_hdr,
  input  logic [FLIT_W-1:0]   rp0_rx_data,
  output logic                rp0_tx_valid,
  input  logic                rp0_tx_ready,
  output logic                rp0_tx_sop,
  output logic                rp0_tx_eop,
  output logic [HDR_W-1:0]    rp0_tx_hdr,
  output logic [FLIT_W-1:0]   rp0_tx_data,

  // ---------------------------------------------------------------- root port 1
  input  logic                rp1_rx_valid,
  output logic                rp1_rx_ready,
  input  logic                rp1_rx_sop,
  input  logic                rp1_rx_eop,
  input  logic [HDR_W-1:0]    rp1_rx_hdr,
  input  logic [FLIT_W-1:0]   rp1_rx_data,
  output logic                rp1_tx_valid,
  input  logic                rp1_tx_ready,
  output logic                rp1_tx_sop,
  output logic                rp1_tx_eop,
  output logic [HDR_W-1:0]    rp1_tx_hdr,
  output logic [FLIT_W-1:0]   rp1_tx_data,

  // ---------------------------------------------------------------- root port 2
  input  logic                rp2_rx_valid,
  output logic                rp2_rx_ready,
  input  logic                rp2_rx_sop,
  input  logic                rp2_rx_eop,
  input  logic [HDR_W-1:0]    rp2_rx_hdr,
  input  logic [FLIT_W-1:0]   rp2_rx_data,
  output logic                rp2_tx_valid,
  input  logic                rp2_tx_ready,
  output logic                rp2_tx_sop,
  output logic                rp2_tx_eop,
  output logic [HDR_W-1:0]    rp2_tx_hdr,
  output logic [FLIT_W-1:0]   rp2_tx_data,

  // ---------------------------------------------------------------- root port 3
  input  logic                rp3_rx_valid,
  output logic                rp3_rx_ready,
  input  logic                rp3_rx_sop,
  input  logic                rp3_rx_eop,
  input  logic [HDR_W-1:0]    rp3_rx_hdr,
  input  logic [FLIT_W-1:0]   rp3_rx_data,
  output logic                rp3_tx_valid,
  input  logic                rp3_tx_ready,
  output logic                rp3_tx_sop,
  output logic                rp3_tx_eop,
  output logic [HDR_W-1:0]    rp3_tx_hdr,
  output logic [FLIT_W-1:0]   rp3_tx_data,

  // ---------------------------------------------------------------- root port 4
  input  logic                rp4_rx_valid,
  output logic                rp4_rx_ready,
  input  logic                rp4_rx_sop,
  input  logic                rp4_rx_eop,
  input  logic [HDR_W-1:0]    rp4_rx_hdr,
  input  logic [FLIT_W-1:0]   rp4_rx_data,
  output logic                rp4_tx_valid,
  input  logic                rp4_tx_ready,
  output logic                rp4_tx_sop,
  output logic                rp4_tx_eop,
  output logic [HDR_W-1:0]    rp4_tx_hdr,
  output logic [FLIT_W-1:0]   rp4_tx_data,

  // ---------------------------------------------------------------- root port 5
  input  logic                rp5_rx_valid,
  output logic                rp5_rx_ready,
  input  logic                rp5_rx_sop,
  input  logic                rp5_rx_eop,
  input  logic [HDR_W-1:0]    rp5_rx_hdr,
  input  logic [FLIT_W-1:0]   rp5_rx_data,
  output logic                rp5_tx_valid,
  input  logic                rp5_tx_ready,
  output logic                rp5_tx_sop,
  output logic                rp5_tx_eop,
  output logic [HDR_W-1:0]    rp5_tx_hdr,
  output logic [FLIT_W-1:0]   rp5_tx_data,

  // ---------------------------------------------------------------- host bridge, status
  output logic                hb_ready,
  output logic [EPOCH_W-1:0]  hb_epoch,

  // ---------------------------------------------------------------- host bridge, upstream channel 0
  output logic                hb_up0_valid,
  output logic                hb_up0_sop,
  output logic                hb_up0_eop,
  output logic [HDR_W-1:0]    hb_up0_hdr,
  output logic [FLIT_W-1:0]   hb_up0_data,
  output logic                hb_up0_tracked,
  output logic                hb_up0_fence,
  output logic [2:0]          hb_up0_dest,
  output logic [TAG_W-1:0]    hb_up0_tag,
  output logic [EPOCH_W-1:0]  hb_up0_epoch,
  input  logic                hb_up0_credit,

  // ---------------------------------------------------------------- host bridge, upstream channel 1
  output logic                hb_up1_valid,
  output logic                hb_up1_sop,
  output logic                hb_up1_eop,
  output logic [HDR_W-1:0]    hb_up1_hdr,
  output logic [FLIT_W-1:0]   hb_up1_data,
  output logic                hb_up1_tracked,
  output logic                hb_up1_fence,
  output logic [2:0]          hb_up1_dest,
  output logic [TAG_W-1:0]    hb_up1_tag,
  output logic [EPOCH_W-1:0]  hb_up1_epoch,
  input  logic                hb_up1_credit,

  // ---------------------------------------------------------------- host bridge, upstream channel 2
  output logic                hb_up2_valid,
  output logic                hb_up2_sop,
  output logic                hb_up2_eop,
  output logic [HDR_W-1:0]    hb_up2_hdr,
  output logic [FLIT_W-1:0]   hb_up2_data,
  output logic                hb_up2_tracked,
  output logic                hb_up2_fence,
  output logic [2:0]          hb_up2_dest,
  output logic [TAG_W-1:0]    hb_up2_tag,
  output logic [EPOCH_W-1:0]  hb_up2_epoch,
  input  logic                hb_up2_credit,

  // ---------------------------------------------------------------- host bridge, upstream channel 3
  output logic                hb_up3_valid,
  output logic                hb_up3_sop,
  output logic                hb_up3_eop,
  output logic [HDR_W-1:0]    hb_up3_hdr,
  output logic [FLIT_W-1:0]   hb_up3_data,
  output logic                hb_up3_tracked,
  output logic                hb_up3_fence,
  output logic [2:0]          hb_up3_dest,
  output logic [TAG_W-1:0]    hb_up3_tag,
  output logic [EPOCH_W-1:0]  hb_up3_epoch,
  input  logic                hb_up3_credit,

  // ---------------------------------------------------------------- host bridge, upstream channel 4
  output logic                hb_up4_valid,
  output logic                hb_up4_sop,
  output logic                hb_up4_eop,
  output logic [HDR_W-1:0]    hb_up4_hdr,
  output logic [FLIT_W-1:0]   hb_up4_data,
  output logic                hb_up4_tracked,
  output logic                hb_up4_fence,
  output logic [2:0]          hb_up4_dest,
  output logic [TAG_W-1:0]    hb_up4_tag,
  output logic [EPOCH_W-1:0]  hb_up4_epoch,
  input  logic                hb_up4_credit,

  // ---------------------------------------------------------------- host bridge, upstream channel 5
  output logic                hb_up5_valid,
  output logic                hb_up5_sop,
  output logic                hb_up5_eop,
  output logic [HDR_W-1:0]    hb_up5_hdr,
  output logic [FLIT_W-1:0]   hb_up5_data,
  output logic                hb_up5_tracked,
  output logic                hb_up5_fence,
  output logic [2:0]          hb_up5_dest,
  output logic [TAG_W-1:0]    hb_up5_tag,
  output logic [EPOCH_W-1:0]  hb_up5_epoch,
  input  logic                hb_up5_credit,

  // ---------------------------------------------------------------- host bridge, return channel
  input  logic                hb_ret_valid,
  input  logic                hb_ret_sop,
  input  logic                hb_ret_eop,
  input  logic [HDR_W-1:0]    hb_ret_hdr,
  input  logic [FLIT_W-1:0]   hb_ret_data,
  input  logic                hb_ret_tracked,
  input  logic                hb_ret_retire,
  input  logic                hb_ret_fence,
  input  logic [2:0]          hb_ret_dest,
  input  logic [2:0]          hb_ret_src,
  input  logic [TAG_W-1:0]    hb_ret_tag,
  input  logic [EPOCH_W-1:0]  hb_ret_epoch,
  output logic [NUM_PORTS-1:0] hb_ret_credit,

  // ---------------------------------------------------------------- pass-through
  input  logic                pt_in_valid,
  input  logic [PT_W-1:0]     pt_in_data,
  output logic                pt_out_valid,
  output logic [PT_W-1:0]     pt_out_data,

  // ---------------------------------------------------------------- register ring, on ring_clk
  input  logic                ring_in_valid,
  output logic                ring_in_ready,
  input  logic [7:0]          ring_in_data,
  output logic                ring_out_valid,
  output logic [7:0]          ring_out_data,
  output logic                ring_out_up
);

  // ---------------------------------------------------------------- resets
  logic [NUM_PORTS:0]                 top_rst_n;
  logic [NUM_PORTS-1:0]               port_rst_n;
  logic [NUM_PORTS-1:0]               port_ring_rst_n;
  logic                               head_hold;
  logic                               head_zero;
  logic                               ring_hold;
  logic                               ring_zero;

  // ---------------------------------------------------------------- requests and grants
  logic [NUM_PORTS-1:0]               req_valid;
  logic [NUM_PORTS-1:0][1:0]          req_kind;
  logic [NUM_PORTS-1:0]               req_np;
  logic [NUM_PORTS-1:0][2:0]          req_dest;
  logic [NUM_PORTS-1:0]               req_vc;
  logic [NUM_PORTS-1:0][3:0]          req_len;
  logic [NUM_PORTS-1:0][TAG_W-1:0]    req_tag;
  logic [NUM_PORTS-1:0]               req_credit;
  logic [NUM_PORTS-1:0]               gnt;
  logic [NUM_PORTS-1:0]               fence_done;

  // ---------------------------------------------------------------- crossbar sources
  logic [NUM_PORTS-1:0]               src_valid;
  logic [NUM_PORTS-1:0]               src_sop;
  logic [NUM_PORTS-1:0]               src_eop;
  logic [NUM_PORTS-1:0][HDR_W-1:0]    src_hdr;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]   src_data;

  // ---------------------------------------------------------------- entry notices
  logic [NUM_PORTS-1:0]               note_valid;
  logic [NUM_PORTS-1:0][2:0]          note_src;
  logic [NUM_PORTS-1:0]               note_vc;
  logic [NUM_PORTS-1:0]               note_np;
  logic [NUM_PORTS-1:0]               note_redirect;
  logic [NUM_PORTS-1:0][3:0]          note_len;
  logic [NUM_PORTS-1:0][TAG_W-1:0]    note_tag;

  // ---------------------------------------------------------------- egress owners
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] route_sel;
  logic [NUM_PORTS-1:0][2:0]          route_src;

  // ---------------------------------------------------------------- crossbar egresses
  logic [NUM_PORTS-1:0]               dst_valid;
  logic [NUM_PORTS-1:0]               dst_sop;
  logic [NUM_PORTS-1:0]               dst_eop;
  logic [NUM_PORTS-1:0][HDR_W-1:0]    dst_hdr;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]   dst_data;
  logic [NUM_PORTS-1:0][2:0]          dst_src;

  // ---------------------------------------------------------------- return bus
  logic [NUM_PORTS-1:0]               ret_valid;
  logic [NUM_PORTS-1:0]               ret_sop;
  logic [NUM_PORTS-1:0][HDR_W-1:0]    ret_hdr;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]   ret_data;
  logic [NUM_PORTS-1:0][2:0]          ret_src;
  logic [NUM_PORTS-1:0]               ret_tracked;
  logic [NUM_PORTS-1:0]               ret_retire;
  logic [NUM_PORTS-1:0][TAG_W-1:0]    ret_tag;

  // ---------------------------------------------------------------- egress status, at the pins
  // The untracked empty level is not used, because fences count untracked
  // items instead.
  logic [NUM_PORTS-1:0]               pin_entry_free;
  logic [NUM_PORTS-1:0][2:0]          pin_entry_src;
  logic [NUM_PORTS-1:0]               pin_entry_vc;
  logic [NUM_PORTS-1:0]               pin_entry_np;
  logic [NUM_PORTS-1:0]               pin_slot_free;
  logic [NUM_PORTS-1:0]               pin_untracked_free;
  logic [NUM_PORTS-1:0]               pin_untracked_empty;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] pin_stream_empty;
  logic [NUM_PORTS-1:0]               pin_untracked_left;

  // ---------------------------------------------------------------- egress status, registered
  logic [NUM_PORTS-1:0]               entry_free;
  logic [NUM_PORTS-1:0][2:0]          entry_src;
  logic [NUM_PORTS-1:0]               entry_vc;
  logic [NUM_PORTS-1:0]               entry_np;
  logic [NUM_PORTS-1:0]               slot_free;
  logic [NUM_PORTS-1:0]               untracked_free;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] stream_empty;
  logic [NUM_PORTS-1:0]               untracked_left;

  // ---------------------------------------------------------------- upstream channels
  logic [NUM_PORTS-1:0]               up_valid;
  logic [NUM_PORTS-1:0]               up_sop;
  logic [NUM_PORTS-1:0]               up_eop;
  logic [NUM_PORTS-1:0][HDR_W-1:0]    up_hdr;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]   up_data;
  logic [NUM_PORTS-1:0]               up_tracked;
  logic [NUM_PORTS-1:0]               up_fence;
  logic [NUM_PORTS-1:0][2:0]          up_dest;
  logic [NUM_PORTS-1:0][TAG_W-1:0]    up_tag;
  logic [NUM_PORTS-1:0]               up_credit;

  // ---------------------------------------------------------------- return input
  logic [NUM_PORTS-1:0]               checked_valid;
  logic                               checked_sop;
  logic [HDR_W-1:0]                   checked_hdr;
  logic [FLIT_W-1:0]                  checked_data;
  logic [2:0]                         checked_src;
  logic                               checked_tracked;
  logic                               checked_retire;
  logic [TAG_W-1:0]                   checked_tag;
  logic [NUM_PORTS-1:0]               untracked_sent;
  logic                               fence_left;
  logic [2:0]                         fence_src;

  // ---------------------------------------------------------------- ring segment
  // Link k enters partition k, and link NUM_PORTS returns to the head.
  logic [NUM_PORTS:0]                 link_valid;
  logic [NUM_PORTS:0][7:0]            link_data;

  // ---------------------------------------------------------------- resets
  acs_reset_ctl u_reset_ctl (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .top_rst_n       (top_rst_n),
    .port_rst_n      (port_rst_n),
    .port_ring_rst_n (port_ring_rst_n),
    .head_hold       (head_hold),
    .head_zero       (head_zero),
    .hb_ready        (hb_ready),
    .hb_epoch        (hb_epoch),
    .ring_hold       (ring_hold),
    .ring_zero       (ring_zero),
    .ring_up         (ring_out_up)
  );

  // ---------------------------------------------------------------- partitions
  acs_port u_port0 (
    .clk                      (clk),
    .rst_n                    (port_rst_n[0]),
    .ring_rst_n               (port_ring_rst_n[0]),
    .port_id                  (3'd0),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[15:0]),
    .scan_out                 (scan_out[15:0]),
    .rp_rx_valid              (rp0_rx_valid),
    .rp_rx_ready              (rp0_rx_ready),
    .rp_rx_sop                (rp0_rx_sop),
    .rp_rx_eop                (rp0_rx_eop),
    .rp_rx_hdr                (rp0_rx_hdr),
    .rp_rx_data               (rp0_rx_data),
    .rp_tx_valid              (rp0_tx_valid),
    .rp_tx_ready              (rp0_tx_ready),
    .rp_tx_sop                (rp0_tx_sop),
    .rp_tx_eop                (rp0_tx_eop),
    .rp_tx_hdr                (rp0_tx_hdr),
    .rp_tx_data               (rp0_tx_data),
    .xbar_src_req_valid       (req_valid[0]),
    .xbar_src_req_kind        (req_kind[0]),
    .xbar_src_req_np          (req_np[0]),
    .xbar_src_req_dest        (req_dest[0]),
    .xbar_src_req_vc          (req_vc[0]),
    .xbar_src_req_len         (req_len[0]),
    .xbar_src_req_tag         (req_tag[0]),
    .xbar_src_req_credit      (req_credit[0]),
    .xbar_src_gnt             (gnt[0]),
    .xbar_src_fence_done      (fence_done[0]),
    .xbar_src_valid           (src_valid[0]),
    .xbar_src_sop             (src_sop[0]),
    .xbar_src_eop             (src_eop[0]),
    .xbar_src_hdr             (src_hdr[0]),
    .xbar_src_data            (src_data[0]),
    .xbar_dst_note_valid      (note_valid[0]),
    .xbar_dst_note_src        (note_src[0]),
    .xbar_dst_note_vc         (note_vc[0]),
    .xbar_dst_note_np         (note_np[0]),
    .xbar_dst_note_redirect   (note_redirect[0]),
    .xbar_dst_note_len        (note_len[0]),
    .xbar_dst_note_tag        (note_tag[0]),
    .xbar_dst_valid           (dst_valid[0]),
    .xbar_dst_sop             (dst_sop[0]),
    .xbar_dst_eop             (dst_eop[0]),
    .xbar_dst_hdr             (dst_hdr[0]),
    .xbar_dst_data            (dst_data[0]),
    .xbar_dst_src             (dst_src[0]),
    .xbar_ret_valid           (ret_valid[0]),
    .xbar_ret_sop             (ret_sop[0]),
    .xbar_ret_hdr             (ret_hdr[0]),
    .xbar_ret_data            (ret_data[0]),
    .xbar_ret_src             (ret_src[0]),
    .xbar_ret_tracked         (ret_tracked[0]),
    .xbar_ret_retire          (ret_retire[0]),
    .xbar_ret_tag             (ret_tag[0]),
    .xbar_dst_entry_free      (pin_entry_free[0]),
    .xbar_dst_entry_src       (pin_entry_src[0]),
    .xbar_dst_entry_vc        (pin_entry_vc[0]),
    .xbar_dst_entry_np        (pin_entry_np[0]),
    .xbar_dst_slot_free       (pin_slot_free[0]),
    .xbar_dst_untracked_free  (pin_untracked_free[0]),
    .xbar_dst_untracked_empty (pin_untracked_empty[0]),
    .xbar_dst_stream_empty    (pin_stream_empty[0]),
    .xbar_dst_untracked_left  (pin_untracked_left[0]),
    .up_valid                 (up_valid[0]),
    .up_sop                   (up_sop[0]),
    .up_eop                   (up_eop[0]),
    .up_hdr                   (up_hdr[0]),
    .up_data                  (up_data[0]),
    .up_tracked               (up_tracked[0]),
    .up_fence                 (up_fence[0]),
    .up_dest                  (up_dest[0]),
    .up_tag                   (up_tag[0]),
    .ring_in_valid            (link_valid[0]),
    .ring_in_data             (link_data[0]),
    .ring_out_valid           (link_valid[1]),
    .ring_out_data            (link_data[1])
  );

  acs_port u_port1 (
    .clk                      (clk),
    .rst_n                    (port_rst_n[1]),
    .ring_rst_n               (port_ring_rst_n[1]),
    .port_id                  (3'd1),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[31:16]),
    .scan_out                 (scan_out[31:16]),
    .rp_rx_valid              (rp1_rx_valid),
    .rp_rx_ready              (rp1_rx_ready),
    .rp_rx_sop                (rp1_rx_sop),
    .rp_rx_eop                (rp1_rx_eop),
    .rp_rx_hdr                (rp1_rx_hdr),
    .rp_rx_data               (rp1_rx_data),
    .rp_tx_valid              (rp1_tx_valid),
    .rp_tx_ready              (rp1_tx_ready),
    .rp_tx_sop                (rp1_tx_sop),
    .rp_tx_eop                (rp1_tx_eop),
    .rp_tx_hdr                (rp1_tx_hdr),
    .rp_tx_data               (rp1_tx_data),
    .xbar_src_req_valid       (req_valid[1]),
    .xbar_src_req_kind        (req_kind[1]),
    .xbar_src_req_np          (req_np[1]),
    .xbar_src_req_dest        (req_dest[1]),
    .xbar_src_req_vc          (req_vc[1]),
    .xbar_src_req_len         (req_len[1]),
    .xbar_src_req_tag         (req_tag[1]),
    .xbar_src_req_credit      (req_credit[1]),
    .xbar_src_gnt             (gnt[1]),
    .xbar_src_fence_done      (fence_done[1]),
    .xbar_src_valid           (src_valid[1]),
    .xbar_src_sop             (src_sop[1]),
    .xbar_src_eop             (src_eop[1]),
    .xbar_src_hdr             (src_hdr[1]),
    .xbar_src_data            (src_data[1]),
    .xbar_dst_note_valid      (note_valid[1]),
    .xbar_dst_note_src        (note_src[1]),
    .xbar_dst_note_vc         (note_vc[1]),
    .xbar_dst_note_np         (note_np[1]),
    .xbar_dst_note_redirect   (note_redirect[1]),
    .xbar_dst_note_len        (note_len[1]),
    .xbar_dst_note_tag        (note_tag[1]),
    .xbar_dst_valid           (dst_valid[1]),
    .xbar_dst_sop             (dst_sop[1]),
    .xbar_dst_eop             (dst_eop[1]),
    .xbar_dst_hdr             (dst_hdr[1]),
    .xbar_dst_data            (dst_data[1]),
    .xbar_dst_src             (dst_src[1]),
    .xbar_ret_valid           (ret_valid[1]),
    .xbar_ret_sop             (ret_sop[1]),
    .xbar_ret_hdr             (ret_hdr[1]),
    .xbar_ret_data            (ret_data[1]),
    .xbar_ret_src             (ret_src[1]),
    .xbar_ret_tracked         (ret_tracked[1]),
    .xbar_ret_retire          (ret_retire[1]),
    .xbar_ret_tag             (ret_tag[1]),
    .xbar_dst_entry_free      (pin_entry_free[1]),
    .xbar_dst_entry_src       (pin_entry_src[1]),
    .xbar_dst_entry_vc        (pin_entry_vc[1]),
    .xbar_dst_entry_np        (pin_entry_np[1]),
    .xbar_dst_slot_free       (pin_slot_free[1]),
    .xbar_dst_untracked_free  (pin_untracked_free[1]),
    .xbar_dst_untracked_empty (pin_untracked_empty[1]),
    .xbar_dst_stream_empty    (pin_stream_empty[1]),
    .xbar_dst_untracked_left  (pin_untracked_left[1]),
    .up_valid                 (up_valid[1]),
    .up_sop                   (up_sop[1]),
    .up_eop                   (up_eop[1]),
    .up_hdr                   (up_hdr[1]),
    .up_data                  (up_data[1]),
    .up_tracked               (up_tracked[1]),
    .up_fence                 (up_fence[1]),
    .up_dest                  (up_dest[1]),
    .up_tag                   (up_tag[1]),
    .ring_in_valid            (link_valid[1]),
    .ring_in_data             (link_data[1]),
    .ring_out_valid           (link_valid[2]),
    .ring_out_data            (link_data[2])
  );

  acs_port u_port2 (
    .clk                      (clk),
    .rst_n                    (port_rst_n[2]),
    .ring_rst_n               (port_ring_rst_n[2]),
    .port_id                  (3'd2),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[47:32]),
    .scan_out                 (scan_out[47:32]),
    .rp_rx_valid              (rp2_rx_valid),
    .rp_rx_ready              (rp2_rx_ready),
    .rp_rx_sop                (rp2_rx_sop),
    .rp_rx_eop                (rp2_rx_eop),
    .rp_rx_hdr                (rp2_rx_hdr),
    .rp_rx_data               (rp2_rx_data),
    .rp_tx_valid              (rp2_tx_valid),
    .rp_tx_ready              (rp2_tx_ready),
    .rp_tx_sop                (rp2_tx_sop),
    .rp_tx_eop                (rp2_tx_eop),
    .rp_tx_hdr                (rp2_tx_hdr),
    .rp_tx_data               (rp2_tx_data),
    .xbar_src_req_valid       (req_valid[2]),
    .xbar_src_req_kind        (req_kind[2]),
    .xbar_src_req_np          (req_np[2]),
    .xbar_src_req_dest        (req_dest[2]),
    .xbar_src_req_vc          (req_vc[2]),
    .xbar_src_req_len         (req_len[2]),
    .xbar_src_req_tag         (req_tag[2]),
    .xbar_src_req_credit      (req_credit[2]),
    .xbar_src_gnt             (gnt[2]),
    .xbar_src_fence_done      (fence_done[2]),
    .xbar_src_valid           (src_valid[2]),
    .xbar_src_sop             (src_sop[2]),
    .xbar_src_eop             (src_eop[2]),
    .xbar_src_hdr             (src_hdr[2]),
    .xbar_src_data            (src_data[2]),
    .xbar_dst_note_valid      (note_valid[2]),
    .xbar_dst_note_src        (note_src[2]),
    .xbar_dst_note_vc         (note_vc[2]),
    .xbar_dst_note_np         (note_np[2]),
    .xbar_dst_note_redirect   (note_redirect[2]),
    .xbar_dst_note_len        (note_len[2]),
    .xbar_dst_note_tag        (note_tag[2]),
    .xbar_dst_valid           (dst_valid[2]),
    .xbar_dst_sop             (dst_sop[2]),
    .xbar_dst_eop             (dst_eop[2]),
    .xbar_dst_hdr             (dst_hdr[2]),
    .xbar_dst_data            (dst_data[2]),
    .xbar_dst_src             (dst_src[2]),
    .xbar_ret_valid           (ret_valid[2]),
    .xbar_ret_sop             (ret_sop[2]),
    .xbar_ret_hdr             (ret_hdr[2]),
    .xbar_ret_data            (ret_data[2]),
    .xbar_ret_src             (ret_src[2]),
    .xbar_ret_tracked         (ret_tracked[2]),
    .xbar_ret_retire          (ret_retire[2]),
    .xbar_ret_tag             (ret_tag[2]),
    .xbar_dst_entry_free      (pin_entry_free[2]),
    .xbar_dst_entry_src       (pin_entry_src[2]),
    .xbar_dst_entry_vc        (pin_entry_vc[2]),
    .xbar_dst_entry_np        (pin_entry_np[2]),
    .xbar_dst_slot_free       (pin_slot_free[2]),
    .xbar_dst_untracked_free  (pin_untracked_free[2]),
    .xbar_dst_untracked_empty (pin_untracked_empty[2]),
    .xbar_dst_stream_empty    (pin_stream_empty[2]),
    .xbar_dst_untracked_left  (pin_untracked_left[2]),
    .up_valid                 (up_valid[2]),
    .up_sop                   (up_sop[2]),
    .up_eop                   (up_eop[2]),
    .up_hdr                   (up_hdr[2]),
    .up_data                  (up_data[2]),
    .up_tracked               (up_tracked[2]),
    .up_fence                 (up_fence[2]),
    .up_dest                  (up_dest[2]),
    .up_tag                   (up_tag[2]),
    .ring_in_valid            (link_valid[2]),
    .ring_in_data             (link_data[2]),
    .ring_out_valid           (link_valid[3]),
    .ring_out_data            (link_data[3])
  );

  acs_port u_port3 (
    .clk                      (clk),
    .rst_n                    (port_rst_n[3]),
    .ring_rst_n               (port_ring_rst_n[3]),
    .port_id                  (3'd3),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[63:48]),
    .scan_out                 (scan_out[63:48]),
    .rp_rx_valid              (rp3_rx_valid),
    .rp_rx_ready              (rp3_rx_ready),
    .rp_rx_sop                (rp3_rx_sop),
    .rp_rx_eop                (rp3_rx_eop),
    .rp_rx_hdr                (rp3_rx_hdr),
    .rp_rx_data               (rp3_rx_data),
    .rp_tx_valid              (rp3_tx_valid),
    .rp_tx_ready              (rp3_tx_ready),
    .rp_tx_sop                (rp3_tx_sop),
    .rp_tx_eop                (rp3_tx_eop),
    .rp_tx_hdr                (rp3_tx_hdr),
    .rp_tx_data               (rp3_tx_data),
    .xbar_src_req_valid       (req_valid[3]),
    .xbar_src_req_kind        (req_kind[3]),
    .xbar_src_req_np          (req_np[3]),
    .xbar_src_req_dest        (req_dest[3]),
    .xbar_src_req_vc          (req_vc[3]),
    .xbar_src_req_len         (req_len[3]),
    .xbar_src_req_tag         (req_tag[3]),
    .xbar_src_req_credit      (req_credit[3]),
    .xbar_src_gnt             (gnt[3]),
    .xbar_src_fence_done      (fence_done[3]),
    .xbar_src_valid           (src_valid[3]),
    .xbar_src_sop             (src_sop[3]),
    .xbar_src_eop             (src_eop[3]),
    .xbar_src_hdr             (src_hdr[3]),
    .xbar_src_data            (src_data[3]),
    .xbar_dst_note_valid      (note_valid[3]),
    .xbar_dst_note_src        (note_src[3]),
    .xbar_dst_note_vc         (note_vc[3]),
    .xbar_dst_note_np         (note_np[3]),
    .xbar_dst_note_redirect   (note_redirect[3]),
    .xbar_dst_note_len        (note_len[3]),
    .xbar_dst_note_tag        (note_tag[3]),
    .xbar_dst_valid           (dst_valid[3]),
    .xbar_dst_sop             (dst_sop[3]),
    .xbar_dst_eop             (dst_eop[3]),
    .xbar_dst_hdr             (dst_hdr[3]),
    .xbar_dst_data            (dst_data[3]),
    .xbar_dst_src             (dst_src[3]),
    .xbar_ret_valid           (ret_valid[3]),
    .xbar_ret_sop             (ret_sop[3]),
    .xbar_ret_hdr             (ret_hdr[3]),
    .xbar_ret_data            (ret_data[3]),
    .xbar_ret_src             (ret_src[3]),
    .xbar_ret_tracked         (ret_tracked[3]),
    .xbar_ret_retire          (ret_retire[3]),
    .xbar_ret_tag             (ret_tag[3]),
    .xbar_dst_entry_free      (pin_entry_free[3]),
    .xbar_dst_entry_src       (pin_entry_src[3]),
    .xbar_dst_entry_vc        (pin_entry_vc[3]),
    .xbar_dst_entry_np        (pin_entry_np[3]),
    .xbar_dst_slot_free       (pin_slot_free[3]),
    .xbar_dst_untracked_free  (pin_untracked_free[3]),
    .xbar_dst_untracked_empty (pin_untracked_empty[3]),
    .xbar_dst_stream_empty    (pin_stream_empty[3]),
    .xbar_dst_untracked_left  (pin_untracked_left[3]),
    .up_valid                 (up_valid[3]),
    .up_sop                   (up_sop[3]),
    .up_eop                   (up_eop[3]),
    .up_hdr                   (up_hdr[3]),
    .up_data                  (up_data[3]),
    .up_tracked               (up_tracked[3]),
    .up_fence                 (up_fence[3]),
    .up_dest                  (up_dest[3]),
    .up_tag                   (up_tag[3]),
    .ring_in_valid            (link_valid[3]),
    .ring_in_data             (link_data[3]),
    .ring_out_valid           (link_valid[4]),
    .ring_out_data            (link_data[4])
  );

  acs_port u_port4 (
    .clk                      (clk),
    .rst_n                    (port_rst_n[4]),
    .ring_rst_n               (port_ring_rst_n[4]),
    .port_id                  (3'd4),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[79:64]),
    .scan_out                 (scan_out[79:64]),
    .rp_rx_valid              (rp4_rx_valid),
    .rp_rx_ready              (rp4_rx_ready),
    .rp_rx_sop                (rp4_rx_sop),
    .rp_rx_eop                (rp4_rx_eop),
    .rp_rx_hdr                (rp4_rx_hdr),
    .rp_rx_data               (rp4_rx_data),
    .rp_tx_valid              (rp4_tx_valid),
    .rp_tx_ready              (rp4_tx_ready),
    .rp_tx_sop                (rp4_tx_sop),
    .rp_tx_eop                (rp4_tx_eop),
    .rp_tx_hdr                (rp4_tx_hdr),
    .rp_tx_data               (rp4_tx_data),
    .xbar_src_req_valid       (req_valid[4]),
    .xbar_src_req_kind        (req_kind[4]),
    .xbar_src_req_np          (req_np[4]),
    .xbar_src_req_dest        (req_dest[4]),
    .xbar_src_req_vc          (req_vc[4]),
    .xbar_src_req_len         (req_len[4]),
    .xbar_src_req_tag         (req_tag[4]),
    .xbar_src_req_credit      (req_credit[4]),
    .xbar_src_gnt             (gnt[4]),
    .xbar_src_fence_done      (fence_done[4]),
    .xbar_src_valid           (src_valid[4]),
    .xbar_src_sop             (src_sop[4]),
    .xbar_src_eop             (src_eop[4]),
    .xbar_src_hdr             (src_hdr[4]),
    .xbar_src_data            (src_data[4]),
    .xbar_dst_note_valid      (note_valid[4]),
    .xbar_dst_note_src        (note_src[4]),
    .xbar_dst_note_vc         (note_vc[4]),
    .xbar_dst_note_np         (note_np[4]),
    .xbar_dst_note_redirect   (note_redirect[4]),
    .xbar_dst_note_len        (note_len[4]),
    .xbar_dst_note_tag        (note_tag[4]),
    .xbar_dst_valid           (dst_valid[4]),
    .xbar_dst_sop             (dst_sop[4]),
    .xbar_dst_eop             (dst_eop[4]),
    .xbar_dst_hdr             (dst_hdr[4]),
    .xbar_dst_data            (dst_data[4]),
    .xbar_dst_src             (dst_src[4]),
    .xbar_ret_valid           (ret_valid[4]),
    .xbar_ret_sop             (ret_sop[4]),
    .xbar_ret_hdr             (ret_hdr[4]),
    .xbar_ret_data            (ret_data[4]),
    .xbar_ret_src             (ret_src[4]),
    .xbar_ret_tracked         (ret_tracked[4]),
    .xbar_ret_retire          (ret_retire[4]),
    .xbar_ret_tag             (ret_tag[4]),
    .xbar_dst_entry_free      (pin_entry_free[4]),
    .xbar_dst_entry_src       (pin_entry_src[4]),
    .xbar_dst_entry_vc        (pin_entry_vc[4]),
    .xbar_dst_entry_np        (pin_entry_np[4]),
    .xbar_dst_slot_free       (pin_slot_free[4]),
    .xbar_dst_untracked_free  (pin_untracked_free[4]),
    .xbar_dst_untracked_empty (pin_untracked_empty[4]),
    .xbar_dst_stream_empty    (pin_stream_empty[4]),
    .xbar_dst_untracked_left  (pin_untracked_left[4]),
    .up_valid                 (up_valid[4]),
    .up_sop                   (up_sop[4]),
    .up_eop                   (up_eop[4]),
    .up_hdr                   (up_hdr[4]),
    .up_data                  (up_data[4]),
    .up_tracked               (up_tracked[4]),
    .up_fence                 (up_fence[4]),
    .up_dest                  (up_dest[4]),
    .up_tag                   (up_tag[4]),
    .ring_in_valid            (link_valid[4]),
    .ring_in_data             (link_data[4]),
    .ring_out_valid           (link_valid[5]),
    .ring_out_data            (link_data[5])
  );

  acs_port u_port5 (
    .clk                      (clk),
    .rst_n                    (port_rst_n[5]),
    .ring_rst_n               (port_ring_rst_n[5]),
    .port_id                  (3'd5),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[95:80]),
    .scan_out                 (scan_out[95:80]),
    .rp_rx_valid              (rp5_rx_valid),
    .rp_rx_ready              (rp5_rx_ready),
    .rp_rx_sop                (rp5_rx_sop),
    .rp_rx_eop                (rp5_rx_eop),
    .rp_rx_hdr                (rp5_rx_hdr),
    .rp_rx_data               (rp5_rx_data),
    .rp_tx_valid              (rp5_tx_valid),
    .rp_tx_ready              (rp5_tx_ready),
    .rp_tx_sop                (rp5_tx_sop),
    .rp_tx_eop                (rp5_tx_eop),
    .rp_tx_hdr                (rp5_tx_hdr),
    .rp_tx_data               (rp5_tx_data),
    .xbar_src_req_valid       (req_valid[5]),
    .xbar_src_req_kind        (req_kind[5]),
    .xbar_src_req_np          (req_np[5]),
    .xbar_src_req_dest        (req_dest[5]),
    .xbar_src_req_vc          (req_vc[5]),
    .xbar_src_req_len         (req_len[5]),
    .xbar_src_req_tag         (req_tag[5]),
    .xbar_src_req_credit      (req_credit[5]),
    .xbar_src_gnt             (gnt[5]),
    .xbar_src_fence_done      (fence_done[5]),
    .xbar_src_valid           (src_valid[5]),
    .xbar_src_sop             (src_sop[5]),
    .xbar_src_eop             (src_eop[5]),
    .xbar_src_hdr             (src_hdr[5]),
    .xbar_src_data            (src_data[5]),
    .xbar_dst_note_valid      (note_valid[5]),
    .xbar_dst_note_src        (note_src[5]),
    .xbar_dst_note_vc         (note_vc[5]),
    .xbar_dst_note_np         (note_np[5]),
    .xbar_dst_note_redirect   (note_redirect[5]),
    .xbar_dst_note_len        (note_len[5]),
    .xbar_dst_note_tag        (note_tag[5]),
    .xbar_dst_valid           (dst_valid[5]),
    .xbar_dst_sop             (dst_sop[5]),
    .xbar_dst_eop             (dst_eop[5]),
    .xbar_dst_hdr             (dst_hdr[5]),
    .xbar_dst_data            (dst_data[5]),
    .xbar_dst_src             (dst_src[5]),
    .xbar_ret_valid           (ret_valid[5]),
    .xbar_ret_sop             (ret_sop[5]),
    .xbar_ret_hdr             (ret_hdr[5]),
    .xbar_ret_data            (ret_data[5]),
    .xbar_ret_src             (ret_src[5]),
    .xbar_ret_tracked         (ret_tracked[5]),
    .xbar_ret_retire          (ret_retire[5]),
    .xbar_ret_tag             (ret_tag[5]),
    .xbar_dst_entry_free      (pin_entry_free[5]),
    .xbar_dst_entry_src       (pin_entry_src[5]),
    .xbar_dst_entry_vc        (pin_entry_vc[5]),
    .xbar_dst_entry_np        (pin_entry_np[5]),
    .xbar_dst_slot_free       (pin_slot_free[5]),
    .xbar_dst_untracked_free  (pin_untracked_free[5]),
    .xbar_dst_untracked_empty (pin_untracked_empty[5]),
    .xbar_dst_stream_empty    (pin_stream_empty[5]),
    .xbar_dst_untracked_left  (pin_untracked_left[5]),
    .up_valid                 (up_valid[5]),
    .up_sop                   (up_sop[5]),
    .up_eop                   (up_eop[5]),
    .up_hdr                   (up_hdr[5]),
    .up_data                  (up_data[5]),
    .up_tracked               (up_tracked[5]),
    .up_fence                 (up_fence[5]),
    .up_dest                  (up_dest[5]),
    .up_tag                   (up_tag[5]),
    .ring_in_valid            (link_valid[5]),
    .ring_in_data             (link_data[5]),
    .ring_out_valid           (link_valid[6]),
    .ring_out_data            (link_data[6])
  );

  // ---------------------------------------------------------------- request queues and allocators
  acs_alloc_array u_alloc_array (
    .clk           (clk),
    .rst_n         (top_rst_n[NUM_PORTS]),
    .req_valid     (req_valid),
    .req_kind      (req_kind),
    .req_np        (req_np),
    .req_dest      (req_dest),
    .req_vc        (req_vc),
    .req_len       (req_len),
    .req_tag       (req_tag),
    .gnt           (gnt),
    .req_credit    (req_credit),
    .up_credit_in  (up_credit),
    .entry_free    (entry_free),
    .entry_src     (entry_src),
    .entry_vc      (entry_vc),
    .entry_np      (entry_np),
    .slot_free     (slot_free),
    .note_valid    (note_valid),
    .note_src      (note_src),
    .note_vc       (note_vc),
    .note_np       (note_np),
    .note_redirect (note_redirect),
    .note_len      (note_len),
    .note_tag      (note_tag),
    .route_sel     (route_sel),
    .route_src     (route_src)
  );

  // ---------------------------------------------------------------- crossbar
  acs_xbar u_xbar (
    .clk           (clk),
    .rst_n         (top_rst_n[NUM_PORTS]),
    .src_valid     (src_valid),
    .src_sop       (src_sop),
    .src_eop       (src_eop),
    .src_hdr       (src_hdr),
    .src_data      (src_data),
    .route_sel     (route_sel),
    .route_src     (route_src),
    .dst_valid     (dst_valid),
    .dst_sop       (dst_sop),
    .dst_eop       (dst_eop),
    .dst_hdr       (dst_hdr),
    .dst_data      (dst_data),
    .dst_src       (dst_src)
  );

  // ---------------------------------------------------------------- return input and return bus
  acs_ret u_ret (
    .clk            (clk),
    .rst_n          (top_rst_n[NUM_PORTS]),
    .epoch          (hb_epoch),
    .hb_valid       (hb_ret_valid),
    .hb_sop         (hb_ret_sop),
    .hb_eop         (hb_ret_eop),
    .hb_hdr         (hb_ret_hdr),
    .hb_data        (hb_ret_data),
    .hb_tracked     (hb_ret_tracked),
    .hb_retire      (hb_ret_retire),
    .hb_fence       (hb_ret_fence),
    .hb_dest        (hb_ret_dest),
    .hb_src         (hb_ret_src),
    .hb_tag         (hb_ret_tag),
    .hb_epoch       (hb_ret_epoch),
    .hb_credit      (hb_ret_credit),
    .untracked_free (untracked_free),
    .out_valid      (checked_valid),
    .out_sop        (checked_sop),
    .out_hdr        (checked_hdr),
    .out_data       (checked_data),
    .out_src        (checked_src),
    .out_tracked    (checked_tracked),
    .out_retire     (checked_retire),
    .out_tag        (checked_tag),
    .untracked_sent (untracked_sent),
    .fence_left     (fence_left),
    .fence_src      (fence_src)
  );

  acs_ret_bus u_ret_bus (
    .clk         (clk),
    .rst_n       (top_rst_n[NUM_PORTS]),
    .in_valid    (checked_valid),
    .in_sop      (checked_sop),
    .in_hdr      (checked_hdr),
    .in_data     (checked_data),
    .in_src      (checked_src),
    .in_tracked  (checked_tracked),
    .in_retire   (checked_retire),
    .in_tag      (checked_tag),
    .ret_valid   (ret_valid),
    .ret_sop     (ret_sop),
    .ret_hdr     (ret_hdr),
    .ret_data    (ret_data),
    .ret_src     (ret_src),
    .ret_tracked (ret_tracked),
    .ret_retire  (ret_retire),
    .ret_tag     (ret_tag)
  );

  acs_ret_fence u_ret_fence (
    .clk             (clk),
    .rst_n           (top_rst_n[NUM_PORTS]),
    .fence_left      (fence_left),
    .fence_src       (fence_src),
    .untracked_sent  (untracked_sent),
    .untracked_left  (untracked_left),
    .stream_empty    (stream_empty),
    .fence_done      (fence_done)
  );

  // ---------------------------------------------------------------- south-edge stages of each partition
  acs_up u_up0 (
    .clk        (clk),
    .rst_n      (top_rst_n[0]),
    .epoch      (hb_epoch),
    .up_valid   (up_valid[0]),
    .up_sop     (up_sop[0]),
    .up_eop     (up_eop[0]),
    .up_hdr     (up_hdr[0]),
    .up_data    (up_data[0]),
    .up_tracked (up_tracked[0]),
    .up_fence   (up_fence[0]),
    .up_dest    (up_dest[0]),
    .up_tag     (up_tag[0]),
    .hb_valid   (hb_up0_valid),
    .hb_sop     (hb_up0_sop),
    .hb_eop     (hb_up0_eop),
    .hb_hdr     (hb_up0_hdr),
    .hb_data    (hb_up0_data),
    .hb_tracked (hb_up0_tracked),
    .hb_fence   (hb_up0_fence),
    .hb_dest    (hb_up0_dest),
    .hb_tag     (hb_up0_tag),
    .hb_epoch   (hb_up0_epoch),
    .hb_credit  (hb_up0_credit),
    .credit     (up_credit[0])
  );

  acs_up u_up1 (
    .clk        (clk),
    .rst_n      (top_rst_n[1]),
    .epoch      (hb_epoch),
    .up_valid   (up_valid[1]),
    .up_sop     (up_sop[1]),
    .up_eop     (up_eop[1]),
    .up_hdr     (up_hdr[1]),
    .up_data    (up_data[1]),
    .up_tracked (up_tracked[1]),
    .up_fence   (up_fence[1]),
    .up_dest    (up_dest[1]),
    .up_tag     (up_tag[1]),
    .hb_valid   (hb_up1_valid),
    .hb_sop     (hb_up1_sop),
    .hb_eop     (hb_up1_eop),
    .hb_hdr     (hb_up1_hdr),
    .hb_data    (hb_up1_data),
    .hb_tracked (hb_up1_tracked),
    .hb_fence   (hb_up1_fence),
    .hb_dest    (hb_up1_dest),
    .hb_tag     (hb_up1_tag),
    .hb_epoch   (hb_up1_epoch),
    .hb_credit  (hb_up1_credit),
    .credit     (up_credit[1])
  );

  acs_up u_up2 (
    .clk        (clk),
    .rst_n      (top_rst_n[2]),
    .epoch      (hb_epoch),
    .up_valid   (up_valid[2]),
    .up_sop     (up_sop[2]),
    .up_eop     (up_eop[2]),
    .up_hdr     (up_hdr[2]),
    .up_data    (up_data[2]),
    .up_tracked (up_tracked[2]),
    .up_fence   (up_fence[2]),
    .up_dest    (up_dest[2]),
    .up_tag     (up_tag[2]),
    .hb_valid   (hb_up2_valid),
    .hb_sop     (hb_up2_sop),
    .hb_eop     (hb_up2_eop),
    .hb_hdr     (hb_up2_hdr),
    .hb_data    (hb_up2_data),
    .hb_tracked (hb_up2_tracked),
    .hb_fence   (hb_up2_fence),
    .hb_dest    (hb_up2_dest),
    .hb_tag     (hb_up2_tag),
    .hb_epoch   (hb_up2_epoch),
    .hb_credit  (hb_up2_credit),
    .credit     (up_credit[2])
  );

  acs_up u_up3 (
    .clk        (clk),
    .rst_n      (top_rst_n[3]),
    .epoch      (hb_epoch),
    .up_valid   (up_valid[3]),
    .up_sop     (up_sop[3]),
    .up_eop     (up_eop[3]),
    .up_hdr     (up_hdr[3]),
    .up_data    (up_data[3]),
    .up_tracked (up_tracked[3]),
    .up_fence   (up_fence[3]),
    .up_dest    (up_dest[3]),
    .up_tag     (up_tag[3]),
    .hb_valid   (hb_up3_valid),
    .hb_sop     (hb_up3_sop),
    .hb_eop     (hb_up3_eop),
    .hb_hdr     (hb_up3_hdr),
    .hb_data    (hb_up3_data),
    .hb_tracked (hb_up3_tracked),
    .hb_fence   (hb_up3_fence),
    .hb_dest    (hb_up3_dest),
    .hb_tag     (hb_up3_tag),
    .hb_epoch   (hb_up3_epoch),
    .hb_credit  (hb_up3_credit),
    .credit     (up_credit[3])
  );

  acs_up u_up4 (
    .clk        (clk),
    .rst_n      (top_rst_n[4]),
    .epoch      (hb_epoch),
    .up_valid   (up_valid[4]),
    .up_sop     (up_sop[4]),
    .up_eop     (up_eop[4]),
    .up_hdr     (up_hdr[4]),
    .up_data    (up_data[4]),
    .up_tracked (up_tracked[4]),
    .up_fence   (up_fence[4]),
    .up_dest    (up_dest[4]),
    .up_tag     (up_tag[4]),
    .hb_valid   (hb_up4_valid),
    .hb_sop     (hb_up4_sop),
    .hb_eop     (hb_up4_eop),
    .hb_hdr     (hb_up4_hdr),
    .hb_data    (hb_up4_data),
    .hb_tracked (hb_up4_tracked),
    .hb_fence   (hb_up4_fence),
    .hb_dest    (hb_up4_dest),
    .hb_tag     (hb_up4_tag),
    .hb_epoch   (hb_up4_epoch),
    .hb_credit  (hb_up4_credit),
    .credit     (up_credit[4])
  );

  acs_up u_up5 (
    .clk        (clk),
    .rst_n      (top_rst_n[5]),
    .epoch      (hb_epoch),
    .up_valid   (up_valid[5]),
    .up_sop     (up_sop[5]),
    .up_eop     (up_eop[5]),
    .up_hdr     (up_hdr[5]),
    .up_data    (up_data[5]),
    .up_tracked (up_tracked[5]),
    .up_fence   (up_fence[5]),
    .up_dest    (up_dest[5]),
    .up_tag     (up_tag[5]),
    .hb_valid   (hb_up5_valid),
    .hb_sop     (hb_up5_sop),
    .hb_eop     (hb_up5_eop),
    .hb_hdr     (hb_up5_hdr),
    .hb_data    (hb_up5_data),
    .hb_tracked (hb_up5_tracked),
    .hb_fence   (hb_up5_fence),
    .hb_dest    (hb_up5_dest),
    .hb_tag     (hb_up5_tag),
    .hb_epoch   (hb_up5_epoch),
    .hb_credit  (hb_up5_credit),
    .credit     (up_credit[5])
  );

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_status
    acs_top_status u_status (
      .clk                (clk),
      .rst_n              (top_rst_n[i]),
      .entry_free_in      (pin_entry_free[i]),
      .entry_src_in       (pin_entry_src[i]),
      .entry_vc_in        (pin_entry_vc[i]),
      .entry_np_in        (pin_entry_np[i]),
      .slot_free_in       (pin_slot_free[i]),
      .untracked_free_in  (pin_untracked_free[i]),
      .stream_empty_in    (pin_stream_empty[i]),
      .untracked_left_in  (pin_untracked_left[i]),
      .entry_free         (entry_free[i]),
      .entry_src          (entry_src[i]),
      .entry_vc           (entry_vc[i]),
      .entry_np           (entry_np[i]),
      .slot_free          (slot_free[i]),
      .untracked_free     (untracked_free[i]),
      .stream_empty       (stream_empty[i]),
      .untracked_left     (untracked_left[i])
    );
  end

  // ---------------------------------------------------------------- pass-through
  acs_pass u_pass (
    .clk       (clk),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // ---------------------------------------------------------------- ring head
  acs_ring_head u_ring_head (
    .ring_clk       (ring_clk),
    .ring_hold      (ring_hold),
    .ring_zero      (ring_zero),
    .ring_up        (ring_out_up),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .core_hold      (head_hold),
    .core_zero      (head_zero),
    .seg_out_valid  (link_valid[0]),
    .seg_out_data   (link_data[0]),
    .seg_in_valid   (link_valid[NUM_PORTS]),
    .seg_in_data    (link_data[NUM_PORTS])
  );

  // ---------------------------------------------------------------- own scan chains
  // The flow stitches the top's own chains, so their outputs are tied here.
  assign scan_out[111:96] = '0;

endmodule
