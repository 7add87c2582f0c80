// ============================================================================
// acs_port_model.sv : behavioral partition for the top-level testbench
// ============================================================================

// Stands in for acs_port with the same ports. The testbench queues requests
// and credit returns through the tasks below and reads the logs afterwards.
// Every output is driven from a flop and every input is sampled at the
// clock edge, as the partition does at its pins.

module acs_port
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_rst_n,
  input  logic [2:0]           port_id,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out,
  input  logic                 rp_rx_valid,
  output logic                 rp_rx_ready,
  input  logic                 rp_rx_sop,
  input  logic                 rp_rx_eop,
  input  logic [HDR_W-1:0]     rp_rx_hdr,
  input  logic [FLIT_W-1:0]    rp_rx_data,
  output logic                 rp_tx_valid,
  input  logic                 rp_tx_ready,
  output logic                 rp_tx_sop,
  output logic                 rp_tx_eop,
  output logic [HDR_W-1:0]     rp_tx_hdr,
  output logic [FLIT_W-1:0]    rp_tx_data,
  output logic                 xbar_src_req_valid,
  output logic [1:0]           xbar_src_req_kind,
  output logic                 xbar_src_req_np,
  output logic [2:0]           xbar_src_req_dest,
  output logic                 xbar_src_req_vc,
  output logic [3:0]           xbar_src_req_len,
  output logic [TAG_W-1:0]     xbar_src_req_tag,
  input  logic                 xbar_src_req_credit,
  input  logic                 xbar_src_gnt,
  input  logic                 xbar_src_fence_done,
  output logic                 xbar_src_valid,
  output logic                 xbar_src_sop,
  output logic                 xbar_src_eop,
  output logic [HDR_W-1:0]     xbar_src_hdr,
  output logic [FLIT_W-1:0]    xbar_src_data,
  input  logic                 xbar_dst_note_valid,
  input  logic [2:0]           xbar_dst_note_src,
  input  logic                 xbar_dst_note_vc,
  input  logic                 xbar_dst_note_np,
  input  logic                 xbar_dst_note_redirect,
  input  logic [3:0]           xbar_dst_note_len,
  input  logic [TAG_W-1:0]     xbar_dst_note_tag,
  input  logic                 xbar_dst_valid,
  input  logic                 xbar_dst_sop,
  input  logic                 xbar_dst_eop,
  input  logic [HDR_W-1:0]     xbar_dst_hdr,
  input  logic [FLIT_W-1:0]    xbar_dst_data,
  input  logic [2:0]           xbar_dst_src,
  output logic                 xbar_dst_entry_free,
  output logic [2:0]           xbar_dst_entry_src,
  output logic                 xbar_dst_entry_vc,
  output logic                 xbar_dst_entry_np,
  output logic                 xbar_dst_slot_free,
  output logic                 xbar_dst_untracked_free,
  output logic                 xbar_dst_untracked_empty,
  output logic [NUM_PORTS-1:0] xbar_dst_stream_empty,
  output logic                 xbar_dst_untracked_left,
  input  logic                 xbar_ret_valid,
  input  logic                 xbar_ret_sop,
  input  logic [HDR_W-1:0]     xbar_ret_hdr,
  input  logic [FLIT_W-1:0]    xbar_ret_data,
  input  logic [2:0]           xbar_ret_src,
  input  logic                 xbar_ret_tracked,
  input  logic                 xbar_ret_retire,
  input  logic [TAG_W-1:0]     xbar_ret_tag,
  output logic                 up_valid,
  output logic                 up_sop,
  output logic                 up_eop,
  output logic [HDR_W-1:0]     up_hdr,
  output logic [FLIT_W-1:0]    up_data,
  output logic                 up_tracked,
  output logic                 up_fence,
  output logic [2:0]           up_dest,
  output logic [TAG_W-1:0]     up_tag,
  input  logic                 ring_in_valid,
  input  logic [7:0]           ring_in_data,
  output logic                 ring_out_valid,
  output logic [7:0]           ring_out_data
);

  import tb_pkg::*;

  // ---------------------------------------------------------------- state
  longint    edges = 0;
  req_t      to_send[$];
  req_t      waiting[$];
  req_t      granted[$];
  req_t      launching[$];
  beat_t     sent_log[$];
  rx_t       rx_log[$];
  note_t     note_log[$];
  note_t     entries[$];
  longint    fence_done_log[$];
  free_t     free_q[$];
  int        credits;
  int        next_tag;
  int        beat_no;
  int        untracked_held;
  int        ret_left;
  int        errors;
  bit        auto_free         = 1'b1;
  bit        auto_left         = 1'b1;
  bit        auto_slots        = 1'b1;
  bit        manual_levels     = 1'b0;
  bit        hold_requests     = 1'b0;
  logic [NUM_PORTS-1:0] stream_empty_forced = '1;
  logic                 untracked_empty_forced = 1'b1;

  // ---------------------------------------------------------------- testbench calls
  task automatic request(input logic [1:0] kind, input logic np, input logic [2:0] dest,
                         input logic vc, input logic [3:0] len, output logic [TAG_W-1:0] tag);
    req_t r;
    r.kind = kind;
    r.np   = np;
    r.dest = dest;
    r.vc   = vc;
    r.len  = len;
    r.tag  = TAG_W'(next_tag);
    tag    = r.tag;
    next_tag++;
    r.hdr  = {$urandom(), $urandom(), $urandom(), 16'($urandom()), 8'(next_tag), 1'b0, vc, kind == REQ_UPSTREAM ? 2'd0 : (np ? 2'd1 : 2'd0), len};
    r.req_edge    = -1;
    r.gnt_edge    = -1;
    r.launch_edge = -1;
    to_send.push_back(r);
  endtask

  task automatic queue_free(input int kind, input logic [2:0] src, input logic vc, input logic np,
                            input int delay);
    free_t f;
    f.kind  = kind;
    f.src   = src;
    f.vc    = vc;
    f.np    = np;
    f.delay = delay;
    free_q.push_back(f);
  endtask

  task automatic free_entry(input logic [2:0] src, input logic vc, input logic np);
    queue_free(0, src, vc, np, 0);
    foreach (entries[k]) begin
      if (entries[k].src == src && entries[k].vc == vc && entries[k].np == np) begin
        entries.delete(k);
        break;
      end
    end
  endtask

  task automatic clear_logs();
    granted.delete();
    sent_log.delete();
    rx_log.delete();
    note_log.delete();
    fence_done_log.delete();
  endtask

  task automatic free_slot();
    queue_free(1, '0, 1'b0, 1'b0, 0);
  endtask

  // ---------------------------------------------------------------- fixed outputs
  assign scan_out    = '0;
  assign rp_rx_ready = 1'b0;
  assign rp_tx_valid = 1'b0;
  assign rp_tx_sop   = 1'b0;
  assign rp_tx_eop   = 1'b0;
  assign rp_tx_hdr   = '0;
  assign rp_tx_data  = '0;

  // ---------------------------------------------------------------- core behaviour
  always @(posedge clk) begin
    longint now;
    now   = edges + 1;
    edges <= edges + 1;
    if (!rst_n) begin
      waiting.delete();
      launching.delete();
      entries.delete();
      free_q.delete();
      credits                  = REQ_QUEUE_DEPTH;
      beat_no                  = 0;
      untracked_held           = 0;
      ret_left                 = 0;
      xbar_src_req_valid       <= 1'b0;
      xbar_src_req_kind        <= '0;
      xbar_src_req_np          <= 1'b0;
      xbar_src_req_dest        <= '0;
      xbar_src_req_vc          <= 1'b0;
      xbar_src_req_len         <= '0;
      xbar_src_req_tag         <= '0;
      xbar_src_valid           <= 1'b0;
      xbar_src_sop             <= 1'b0;
      xbar_src_eop             <= 1'b0;
      up_valid                 <= 1'b0;
      up_sop                   <= 1'b0;
      up_eop                   <= 1'b0;
      up_tracked               <= 1'b0;
      up_fence                 <= 1'b0;
      up_dest                  <= '0;
      up_tag                   <= '0;
      xbar_dst_entry_free      <= 1'b0;
      xbar_dst_entry_src       <= '0;
      xbar_dst_entry_vc        <= 1'b0;
      xbar_dst_entry_np        <= 1'b0;
      xbar_dst_slot_free       <= 1'b0;
      xbar_dst_untracked_free  <= 1'b0;
      xbar_dst_untracked_empty <= 1'b1;
      xbar_dst_stream_empty    <= '1;
      xbar_dst_untracked_left  <= 1'b0;
    end else begin
      // inputs, as driven after the previous edge
      if (xbar_src_req_credit) begin
        credits++;
      end
      if (xbar_src_gnt) begin
        req_t r;
        if (waiting.size() == 0) begin
          $display("FAIL port %0d: grant without a request", port_id);
          errors++;
        end else begin
          r = waiting.pop_front();
          r.gnt_edge    = now - 1;
          r.launch_edge = now + 1;
          granted.push_back(r);
          launching.push_back(r);
        end
      end
      if (xbar_src_fence_done) begin
        fence_done_log.push_back(now - 1);
      end
      if (xbar_dst_note_valid) begin
        note_t n;
        n.src      = xbar_dst_note_src;
        n.vc       = xbar_dst_note_vc;
        n.np       = xbar_dst_note_np;
        n.redirect = xbar_dst_note_redirect;
        n.len      = xbar_dst_note_len;
        n.tag      = xbar_dst_note_tag;
        n.edge_no  = now - 1;
        note_log.push_back(n);
        entries.push_back(n);
      end
      if (xbar_dst_valid) begin
        rx_t x;
        x.src     = xbar_dst_src;
        x.ret     = 1'b0;
        x.tracked = 1'b0;
        x.retire  = 1'b0;
        // The model's beats carry their tag in bits [247:240].
        x.tag     = xbar_dst_data[FLIT_W-9 -: TAG_W];
        x.sop     = xbar_dst_sop;
        x.eop     = xbar_dst_eop;
        x.hdr     = xbar_dst_hdr;
        x.data    = xbar_dst_data;
        x.edge_no = now - 1;
        rx_log.push_back(x);
        if (x.sop && x.ret && !x.tracked) begin
          untracked_held++;
        end
        if (x.eop && auto_free) begin
          schedule_frees(x);
        end else if (x.eop && auto_slots && !x.ret) begin
          queue_free(1, x.src, 1'b0, 1'b0, 4);
        end
      end
      // The return lane carries no last-beat mark: an item is one beat when
      // it is a retire notice or has no data, else its length in beats.
      if (xbar_ret_valid) begin
        rx_t x;
        if (xbar_ret_sop) begin
          ret_left = (xbar_ret_retire || xbar_ret_hdr[3:0] == '0) ? 1 : int'(xbar_ret_hdr[3:0]);
        end
        x.src     = xbar_ret_src;
        x.ret     = 1'b1;
        x.tracked = xbar_ret_tracked;
        x.retire  = xbar_ret_retire;
        x.tag     = xbar_ret_tag;
        x.sop     = xbar_ret_sop;
        x.eop     = ret_left == 1;
        x.hdr     = xbar_ret_hdr;
        x.data    = xbar_ret_data;
        x.edge_no = now - 1;
        ret_left--;
        rx_log.push_back(x);
        if (x.sop && !x.tracked) begin
          untracked_held++;
        end
        if (x.eop && auto_free) begin
          schedule_frees(x);
        end
      end

      // request pins
      if (to_send.size() != 0 && credits > 0 && !hold_requests) begin
        req_t r;
        r = to_send.pop_front();
        r.req_edge = now;
        credits--;
        waiting.push_back(r);
        xbar_src_req_valid <= 1'b1;
        xbar_src_req_kind  <= r.kind;
        xbar_src_req_np    <= r.np;
        xbar_src_req_dest  <= r.dest;
        xbar_src_req_vc    <= r.vc;
        xbar_src_req_len   <= r.len;
        xbar_src_req_tag   <= r.tag;
      end else begin
        xbar_src_req_valid <= 1'b0;
      end

      // launch, LAUNCH_DELAY after the grant at the pin
      xbar_src_valid <= 1'b0;
      xbar_src_sop   <= 1'b0;
      xbar_src_eop   <= 1'b0;
      up_valid       <= 1'b0;
      up_sop         <= 1'b0;
      up_eop         <= 1'b0;
      if (launching.size() != 0 && launching[0].launch_edge <= now) begin
        req_t  r;
        beat_t b;
        int    beats;
        r     = launching[0];
        beats = (r.kind == REQ_FENCE || r.len == 0) ? 1 : int'(r.len);
        if (beat_no == 0 && r.launch_edge != now) begin
          $display("FAIL port %0d: launch of tag %0d late by %0d cycles", port_id, r.tag, now - r.launch_edge);
          errors++;
        end
        b.dest    = r.dest;
        b.kind    = r.kind;
        b.tag     = r.tag;
        b.beat    = beat_no;
        b.sop     = beat_no == 0;
        b.eop     = beat_no == beats - 1;
        b.hdr     = b.sop ? r.hdr : HDR_W'({$urandom(), $urandom(), $urandom(), $urandom()});
        b.data    = beat_data(int'(port_id), r.tag, beat_no);
        b.edge_no = now;
        sent_log.push_back(b);
        if (r.kind == REQ_DIRECT) begin
          xbar_src_valid <= 1'b1;
          xbar_src_sop   <= b.sop;
          xbar_src_eop   <= b.eop;
          xbar_src_hdr   <= b.hdr;
          xbar_src_data  <= b.data;
        end else begin
          up_valid   <= 1'b1;
          up_sop     <= b.sop;
          up_eop     <= b.eop;
          up_hdr     <= b.hdr;
          up_data    <= b.data;
          up_tracked <= r.kind == REQ_REDIRECT;
          up_fence   <= r.kind == REQ_FENCE;
          up_dest    <= r.dest;
          up_tag     <= r.tag;
        end
        beat_no++;
        if (beat_no == beats) begin
          beat_no = 0;
          void'(launching.pop_front());
        end
      end

      // credit returns, one pulse of each kind a cycle
      xbar_dst_entry_free     <= 1'b0;
      xbar_dst_slot_free      <= 1'b0;
      xbar_dst_untracked_free <= 1'b0;
      xbar_dst_untracked_left <= 1'b0;
      send_frees();

      // levels
      if (manual_levels) begin
        xbar_dst_stream_empty    <= stream_empty_forced;
        xbar_dst_untracked_empty <= untracked_empty_forced;
      end else begin
        logic [NUM_PORTS-1:0] empty;
        empty = '1;
        foreach (entries[k]) begin
          empty[entries[k].src] = 1'b0;
        end
        xbar_dst_stream_empty    <= empty;
        xbar_dst_untracked_empty <= untracked_held == 0;
      end
    end
  end

  // ---------------------------------------------------------------- automatic credit returns
  // A delivered item retires the entry of its stream with the same tag and
  // frees its slot a few cycles later. An untracked item frees its reserve
  // slot.
  task automatic schedule_frees(input rx_t x);
    if (x.ret && !x.tracked) begin
      queue_free(2, x.src, 1'b0, 1'b0, 3);
      return;
    end
    foreach (entries[k]) begin
      if (entries[k].src == x.src && entries[k].tag == x.tag) begin
        queue_free(0, entries[k].src, entries[k].vc, entries[k].np, 3);
        if (entries[k].len != 0 && !entries[k].np) begin
          queue_free(1, entries[k].src, 1'b0, 1'b0, 4);
        end
        entries.delete(k);
        return;
      end
    end
    $display("FAIL port %0d: item from source %0d tag %0d has no entry", port_id, x.src, x.tag);
    errors++;
  endtask

  task automatic send_frees();
    bit sent [4];
    sent = '{1'b0, 1'b0, 1'b0, 1'b0};
    for (int k = 0; k < free_q.size(); k++) begin
      if (free_q[k].delay > 0) begin
        free_q[k].delay--;
      end
    end
    for (int k = 0; k < free_q.size(); k++) begin
      if (free_q[k].delay != 0 || sent[free_q[k].kind]) begin
        continue;
      end
      sent[free_q[k].kind] = 1'b1;
      case (free_q[k].kind)
        0: begin
          xbar_dst_entry_free <= 1'b1;
          xbar_dst_entry_src  <= free_q[k].src;
          xbar_dst_entry_vc   <= free_q[k].vc;
          xbar_dst_entry_np   <= free_q[k].np;
        end
        1: xbar_dst_slot_free <= 1'b1;
        2: begin
          xbar_dst_untracked_free <= 1'b1;
          untracked_held--;
          if (auto_left) begin
            queue_free(3, '0, 1'b0, 1'b0, 2);
          end
        end
        default: xbar_dst_untracked_left <= 1'b1;
      endcase
      free_q.delete(k);
      k--;
    end
  endtask

  // ---------------------------------------------------------------- ring node
  // Passes every byte on after two cycles and marks byte 2 of a frame whose
  // port field names this partition.
  int         ring_pos;
  bit         ring_match;
  logic       ring_stage_valid;
  logic [7:0] ring_stage_data;

  always @(posedge clk) begin
    if (!ring_rst_n) begin
      ring_pos         = 0;
      ring_match       = 1'b0;
      ring_stage_valid <= 1'b0;
      ring_stage_data  <= '0;
      ring_out_valid   <= 1'b0;
      ring_out_data    <= '0;
    end else begin
      logic [7:0] byte_out;
      byte_out = ring_in_data;
      if (ring_in_valid) begin
        if (ring_pos == 0) begin
          ring_match = ring_in_data[5:3] == port_id && ring_in_data[7:6] != 2'd0 && ring_in_data[7:6] != 2'd3;
        end
        if (ring_pos == 2 && ring_match) begin
          byte_out = ring_in_data | 8'h01;
        end
        ring_pos = ring_pos == RING_FRAME_BYTES - 1 ? 0 : ring_pos + 1;
      end
      ring_stage_valid <= ring_in_valid;
      ring_stage_data  <= byte_out;
      ring_out_valid   <= ring_stage_valid;
      ring_out_data    <= ring_stage_data;
    end
  end

endmodule
