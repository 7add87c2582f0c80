// ============================================================================
// acs_egress.sv : merge sequencer and root-port output of a partition
// ============================================================================

module acs_egress
  import acs_pkg::*;
#(
  localparam int SLOT_W = $clog2(HOLD_SLOTS),
  localparam int IDX_W  = $clog2(POSTED_DEPTH),
  localparam int UIDX_W = (HOLD_RESERVE > 1) ? $clog2(HOLD_RESERVE) : 1,
  localparam int BEAT_W = $clog2(MAX_FLITS),
  localparam int ADDR_W = SLOT_W + BEAT_W
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           port_id,

  // ---------------------------------------------------------------- entry notices
  input  logic                 xbar_dst_note_valid,
  input  logic [2:0]           xbar_dst_note_src,
  input  logic                 xbar_dst_note_vc,
  input  logic                 xbar_dst_note_np,
  input  logic                 xbar_dst_note_redirect,
  input  logic [3:0]           xbar_dst_note_len,
  input  logic [TAG_W-1:0]     xbar_dst_note_tag,

  // ---------------------------------------------------------------- crossbar data
  input  logic                 xbar_dst_valid,
  input  logic                 xbar_dst_sop,
  input  logic                 xbar_dst_eop,
  input  logic [HDR_W-1:0]     xbar_dst_hdr,
  input  logic [FLIT_W-1:0]    xbar_dst_data,
  input  logic [2:0]           xbar_dst_src,
  input  logic                 xbar_dst_return,
  input  logic                 xbar_dst_tracked,
  input  logic                 xbar_dst_retire,
  input  logic [TAG_W-1:0]     xbar_dst_tag,

  // ---------------------------------------------------------------- credits and status
  output logic                 xbar_dst_entry_free,
  output logic [2:0]           xbar_dst_entry_src,
  output logic                 xbar_dst_entry_vc,
  output logic                 xbar_dst_entry_np,
  output logic                 xbar_dst_slot_free,
  output logic                 xbar_dst_untracked_free,
  output logic                 xbar_dst_untracked_empty,
  output logic [NUM_PORTS-1:0] xbar_dst_stream_empty,

  // ---------------------------------------------------------------- root port
  output logic                 rp_tx_valid,
  input  logic                 rp_tx_ready,
  output logic                 rp_tx_sop,
  output logic                 rp_tx_eop,
  output logic [HDR_W-1:0]     rp_tx_hdr,
  output logic [FLIT_W-1:0]    rp_tx_data
);

  localparam int NS   = NUM_STREAMS;
  localparam int POOL = HOLD_SLOTS - HOLD_RESERVE;

  localparam logic [1:0] TGT_POSTED    = 2'd0;
  localparam logic [1:0] TGT_READ      = 2'd1;
  localparam logic [1:0] TGT_UNTRACKED = 2'd2;

  // ---------------------------------------------------------------- input registers
  logic [2:0]        port_id_q;

  logic              note_valid_q;
  logic [2:0]        note_src_q;
  logic              note_vc_q;
  logic              note_np_q;
  logic              note_redirect_q;
  logic [3:0]        note_len_q;
  logic [TAG_W-1:0]  note_tag_q;

  logic              in_valid;
  logic              in_sop;
  logic              in_eop;
  logic [HDR_W-1:0]  in_hdr;
  logic [FLIT_W-1:0] in_data;
  logic [2:0]        in_src;
  logic              in_return;
  logic              in_tracked;
  logic              in_retire;
  logic [TAG_W-1:0]  in_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_valid_q <= 1'b0;
      in_valid     <= 1'b0;
    end else begin
      note_valid_q <= xbar_dst_note_valid;
      in_valid     <= xbar_dst_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_id_q       <= port_id;
    note_src_q      <= xbar_dst_note_src;
    note_vc_q       <= xbar_dst_note_vc;
    note_np_q       <= xbar_dst_note_np;
    note_redirect_q <= xbar_dst_note_redirect;
    note_len_q      <= xbar_dst_note_len;
    note_tag_q      <= xbar_dst_note_tag;
    in_sop          <= xbar_dst_sop;
    in_eop          <= xbar_dst_eop;
    in_hdr          <= xbar_dst_hdr;
    in_data         <= xbar_dst_data;
    in_src          <= xbar_dst_src;
    in_return       <= xbar_dst_return;
    in_tracked      <= xbar_dst_tracked;
    in_retire       <= xbar_dst_retire;
    in_tag          <= xbar_dst_tag;
  end

  // ---------------------------------------------------------------- stream map
  // Stream s*NUM_VC+v holds source slot s on VC v. Slots skip the own port.
  logic [2:0]   src_of      [NUM_SRC];
  logic [NS-1:0] note_stream;
  logic [NS-1:0] in_stream;

  // The map is registered from the tied port number, which keeps the
  // compare off the decode of every notice and first beat.
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SRC; s++) begin
      src_of[s] <= (3'(s) < port_id_q) ? 3'(s) : 3'(s + 1);
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SRC; s++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        note_stream[s*NUM_VC+v] = note_valid_q & (note_src_q == src_of[s]) & (note_vc_q == 1'(v));
        in_stream[s*NUM_VC+v]   = (in_src == src_of[s]) & (in_hdr[HDR_VC] == 1'(v));
      end
    end
  end

  // ---------------------------------------------------------------- per-stream trackers
  logic [SLOT_W-1:0] alloc_slot;

  logic [NS-1:0]     fill_claim;
  logic [NS-1:0]     fill_bypass;
  logic [NS-1:0]     read_claim;
  logic [NS-1:0]     match_en;
  logic [NS-1:0]     fill_valid;
  logic [IDX_W-1:0]  fill_idx     [NS];
  logic [NS-1:0]     read_valid;
  logic [IDX_W-1:0]  read_idx     [NS];
  logic [NS-1:0]     hit;
  logic [NS-1:0]     hit_np;
  logic [IDX_W-1:0]  hit_idx      [NS];
  logic [NS-1:0]     head_waiting;
  logic [SLOT_W-1:0] head_slot    [NS];
  logic [NS-1:0]     w_hdr_en;
  logic [NS-1:0]     w_done_en;
  logic [SLOT_W-1:0] w_slot       [NS];
  logic [NS:0]       grant;
  logic              grant_retire;
  logic              grant_np;
  logic [NS-1:0]     cand;
  logic [NS-1:0]     cand_np;
  logic [NS-1:0]     cand_retire;
  logic [HDR_W-1:0]  head_hdr     [NS];
  logic [HDR_W-1:0]  np_head_hdr  [NS];
  logic [NS-1:0]     stream_empty;

  logic              w_valid;
  logic [1:0]        w_kind;
  logic [NS-1:0]     w_stream;
  logic [IDX_W-1:0]  w_idx;
  logic [BEAT_W-1:0] w_beat;
  logic              w_sop;
  logic              w_eop;
  logic              w_write;
  logic              w_bypass;
  logic [HDR_W-1:0]  w_hdr;
  logic [FLIT_W-1:0] w_data;

  for (genvar st = 0; st < NS; st++) begin : g_stream
    acs_seq_stream u_stream (
      .clk           (clk),
      .rst_n         (rst_n),
      .note_en       (note_stream[st]),
      .note_np       (note_np_q),
      .note_redirect (note_redirect_q),
      .note_tag      (note_tag_q),
      .note_slot     (alloc_slot),
      .fill_claim    (fill_claim[st]),
      .fill_bypass   (fill_bypass[st]),
      .read_claim    (read_claim[st]),
      .match_en      (match_en[st]),
      .match_retire  (in_retire),
      .match_tag     (in_tag),
      .fill_valid    (fill_valid[st]),
      .fill_idx      (fill_idx[st]),
      .read_valid    (read_valid[st]),
      .read_idx      (read_idx[st]),
      .hit           (hit[st]),
      .hit_np        (hit_np[st]),
      .hit_idx       (hit_idx[st]),
      .head_waiting  (head_waiting[st]),
      .head_slot     (head_slot[st]),
      .w_hdr_en      (w_hdr_en[st]),
      .w_done_en     (w_done_en[st]),
      .w_np          (w_kind == TGT_READ),
      .w_idx         (w_idx),
      .w_hdr         (w_hdr),
      .w_slot        (w_slot[st]),
      .gnt           (grant[st]),
      .gnt_np        (grant_np),
      .cand          (cand[st]),
      .cand_np       (cand_np[st]),
      .cand_retire   (cand_retire[st]),
      .head_hdr      (head_hdr[st]),
      .np_head_hdr   (np_head_hdr[st]),
      .empty         (stream_empty[st])
    );
  end

  // ---------------------------------------------------------------- untracked queue
  logic              untracked_sop;
  logic [UIDX_W-1:0] u_alloc_idx;
  logic              u_cand;
  logic [UIDX_W-1:0] u_head_idx;
  logic [HDR_W-1:0]  u_head_hdr;

  acs_seq_untracked u_untracked (
    .clk       (clk),
    .rst_n     (rst_n),
    .alloc     (untracked_sop),
    .alloc_idx (u_alloc_idx),
    .w_hdr_en  (w_valid & w_sop & (w_kind == TGT_UNTRACKED)),
    .w_done_en (w_valid & w_eop & (w_kind == TGT_UNTRACKED)),
    .w_idx     (w_idx[UIDX_W-1:0]),
    .w_hdr     (w_hdr),
    .gnt       (grant[NS]),
    .cand      (u_cand),
    .head_idx  (u_head_idx),
    .head_hdr  (u_head_hdr)
  );

  // ---------------------------------------------------------------- first beat decode
  logic              in_first;
  logic              in_read;
  logic [3:0]        in_len;
  logic              direct_write;
  logic              direct_read;
  logic              tracked_return;

  logic              sel_fill_valid;
  logic [IDX_W-1:0]  sel_fill_idx;
  logic              sel_read_valid;
  logic [IDX_W-1:0]  sel_read_idx;
  logic              sel_hit;
  logic              sel_hit_np;
  logic [IDX_W-1:0]  sel_hit_idx;
  logic              sel_head_waiting;
  logic [SLOT_W-1:0] sel_head_slot;

  logic              bypass_ready;
  logic              bypass_start;

  assign in_first       = in_valid & in_sop;
  assign in_read        = in_hdr[HDR_KIND_LO +: 2] == KIND_MRD;
  assign in_len         = in_hdr[HDR_LEN_LO +: 4];
  assign direct_write   = in_first & ~in_return & ~in_read;
  assign direct_read    = in_first & ~in_return & in_read;
  assign tracked_return = in_first & in_return & in_tracked;
  assign untracked_sop  = in_first & in_return & ~in_tracked;

  always_comb begin
    sel_fill_valid   = 1'b0;
    sel_fill_idx     = '0;
    sel_read_valid   = 1'b0;
    sel_read_idx     = '0;
    sel_hit          = 1'b0;
    sel_hit_np       = 1'b0;
    sel_hit_idx      = '0;
    sel_head_waiting = 1'b0;
    sel_head_slot    = '0;
    for (int st = 0; st < NS; st++) begin
      sel_fill_valid   |= in_stream[st] & fill_valid[st];
      sel_fill_idx     |= {IDX_W{in_stream[st]}} & fill_idx[st];
      sel_read_valid   |= in_stream[st] & read_valid[st];
      sel_read_idx     |= {IDX_W{in_stream[st]}} & read_idx[st];
      sel_hit          |= in_stream[st] & hit[st];
      sel_hit_np       |= in_stream[st] & hit_np[st];
      sel_hit_idx      |= {IDX_W{in_stream[st]}} & hit_idx[st];
      sel_head_waiting |= in_stream[st] & head_waiting[st];
      sel_head_slot    |= {SLOT_W{in_stream[st]}} & head_slot[st];
    end
  end

  // A direct write that is the oldest entry of its stream, with nothing
  // ahead of it in the feed, goes straight to the output queue.
  assign bypass_start = direct_write & sel_head_waiting & sel_fill_valid & bypass_ready;

  always_comb begin
    for (int st = 0; st < NS; st++) begin
      fill_claim[st]  = direct_write & in_stream[st] & fill_valid[st];
      fill_bypass[st] = bypass_start & in_stream[st];
      read_claim[st]  = direct_read & in_stream[st] & read_valid[st];
      match_en[st]    = tracked_return & in_stream[st];
    end
  end

  // ---------------------------------------------------------------- target of the packet
  // A beat with no target (a direct beat without an entry, a tracked return
  // whose tag matches nothing, or a retire notice) is not written.
  logic              first_keep;
  logic [1:0]        first_kind;
  logic [IDX_W-1:0]  first_idx;
  logic              first_write;

  logic              ctx_keep;
  logic [1:0]        ctx_kind;
  logic [NS-1:0]     ctx_stream;
  logic [IDX_W-1:0]  ctx_idx;
  logic              ctx_write;
  logic              ctx_bypass;
  logic [BEAT_W-1:0] ctx_beat;

  always_comb begin
    first_keep  = 1'b0;
    first_kind  = TGT_POSTED;
    first_idx   = '0;
    first_write = 1'b0;
    if (direct_write) begin
      first_keep  = sel_fill_valid;
      first_idx   = sel_fill_idx;
      first_write = 1'b1;
    end else if (direct_read) begin
      first_keep = sel_read_valid;
      first_kind = TGT_READ;
      first_idx  = sel_read_idx;
    end else if (tracked_return) begin
      first_keep  = sel_hit & ~in_retire;
      first_kind  = sel_hit_np ? TGT_READ : TGT_POSTED;
      first_idx   = sel_hit_idx;
      first_write = ~sel_hit_np & (in_len != '0);
    end else if (untracked_sop) begin
      first_keep  = 1'b1;
      first_kind  = TGT_UNTRACKED;
      first_idx   = IDX_W'(u_alloc_idx);
      first_write = in_len != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_keep   <= 1'b0;
      ctx_kind   <= TGT_POSTED;
      ctx_stream <= '0;
      ctx_idx    <= '0;
      ctx_write  <= 1'b0;
      ctx_bypass <= 1'b0;
      ctx_beat   <= '0;
    end else if (in_first) begin
      ctx_keep   <= first_keep;
      ctx_kind   <= first_kind;
      ctx_stream <= in_stream;
      ctx_idx    <= first_idx;
      ctx_write  <= first_write;
      ctx_bypass <= bypass_start;
      ctx_beat   <= BEAT_W'(1);
    end else if (in_valid) begin
      ctx_beat <= ctx_beat + 1'b1;
    end
  end

  // ---------------------------------------------------------------- write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid  <= 1'b0;
      w_kind   <= TGT_POSTED;
      w_stream <= '0;
      w_idx    <= '0;
      w_beat   <= '0;
      w_sop    <= 1'b0;
      w_eop    <= 1'b0;
      w_write  <= 1'b0;
      w_bypass <= 1'b0;
    end else begin
      w_valid  <= in_valid & (in_sop ? first_keep : ctx_keep);
      w_kind   <= in_sop ? first_kind : ctx_kind;
      w_stream <= in_sop ? in_stream : ctx_stream;
      w_idx    <= in_sop ? first_idx : ctx_idx;
      w_beat   <= in_sop ? '0 : ctx_beat;
      w_sop    <= in_sop;
      w_eop    <= in_eop;
      w_write  <= in_sop ? first_write : ctx_write;
      w_bypass <= in_sop ? bypass_start : ctx_bypass;
    end
  end

  always_ff @(posedge clk) begin
    w_hdr  <= in_hdr;
    w_data <= in_data;
  end

  // The slot is looked up with the first beat and kept for the rest, since a
  // bypassed entry leaves the tracker before its last beat is written.
  logic [SLOT_W-1:0] w_slot_first;
  logic [SLOT_W-1:0] w_slot_now;
  logic [SLOT_W-1:0] w_slot_ctx;

  always_comb begin
    w_slot_first = '0;
    for (int st = 0; st < NS; st++) begin
      w_slot_first |= {SLOT_W{w_stream[st]}} & w_slot[st];
    end
    if (w_kind == TGT_UNTRACKED) begin
      w_slot_now = SLOT_W'(POOL) + SLOT_W'(w_idx);
    end else if (w_sop) begin
      w_slot_now = w_slot_first;
    end else begin
      w_slot_now = w_slot_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid) begin
      w_slot_ctx <= w_slot_now;
    end
  end

  // The beat is written one edge later from its own registers, so the slot
  // lookup stays off the macro's address pins. Entry state and headers are
  // still written from the first stage: a beat is read no earlier than three
  // edges after its entry is marked done, well after its write.
  logic              hold_wr_en;
  logic [ADDR_W-1:0] hold_wr_addr;
  logic [FLIT_W-1:0] hold_wr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_wr_en <= 1'b0;
    end else begin
      hold_wr_en <= w_valid & w_write;
    end
  end

  always_ff @(posedge clk) begin
    hold_wr_addr <= {w_slot_now, w_beat};
    hold_wr_data <= w_data;
  end

  always_comb begin
    for (int st = 0; st < NS; st++) begin
      w_hdr_en[st]  = w_valid & w_sop & ~w_bypass & w_stream[st] & (w_kind != TGT_UNTRACKED);
      w_done_en[st] = w_valid & w_eop & ~w_bypass & w_stream[st] & (w_kind != TGT_UNTRACKED);
    end
  end

  // ---------------------------------------------------------------- hold slots
  logic              grant_stream;
  logic              grant_out;
  logic [HDR_W-1:0]  g_head_hdr;
  logic [HDR_W-1:0]  g_np_hdr;
  logic [SLOT_W-1:0] g_head_slot;
  logic [2:0]        g_src;
  logic              g_vc;

  logic              done_bypass;
  logic [SLOT_W-1:0] done_bypass_slot;
  logic              done_desc_pool;
  logic              done_desc_untracked;
  logic [SLOT_W-1:0] done_desc_slot;

  acs_seq_slots u_slots (
    .clk        (clk),
    .rst_n      (rst_n),
    .alloc      (note_valid_q & (note_len_q != '0)),
    .alloc_slot (alloc_slot),
    .free_en    ({done_desc_pool, done_bypass, grant_stream & grant_retire & ~grant_np}),
    .free_slot  ({done_desc_slot, done_bypass_slot, g_head_slot}),
    .slot_free  (xbar_dst_slot_free)
  );

  // ---------------------------------------------------------------- scheduling
  logic              out_room;
  logic              free_room;
  logic [NS:0]       req;

  always_comb begin
    for (int st = 0; st < NS; st++) begin
      req[st] = cand[st] & ~grant[st] & (cand_retire[st] | out_room) & free_room;
    end
    req[NS] = u_cand & ~grant[NS] & out_room;
  end

  acs_seq_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (req),
    .retire       ({1'b0, cand_retire}),
    .np           ({1'b0, cand_np}),
    .grant        (grant),
    .grant_retire (grant_retire),
    .grant_np     (grant_np)
  );

  // ---------------------------------------------------------------- granted head
  always_comb begin
    g_head_hdr  = '0;
    g_np_hdr    = '0;
    g_head_slot = '0;
    g_src       = '0;
    g_vc        = 1'b0;
    for (int st = 0; st < NS; st++) begin
      g_head_hdr  |= {HDR_W{grant[st]}} & head_hdr[st];
      g_np_hdr    |= {HDR_W{grant[st]}} & np_head_hdr[st];
      g_head_slot |= {SLOT_W{grant[st]}} & head_slot[st];
      g_src       |= {3{grant[st]}} & src_of[st / NUM_VC];
      g_vc        |= grant[st] & ((st % NUM_VC) == 1);
    end
  end

  assign grant_stream = |grant[NS-1:0];
  assign grant_out    = (|grant) & ~grant_retire;

  logic [HDR_W-1:0]  desc_hdr;
  logic [3:0]        desc_len;
  logic              desc_data;
  logic [SLOT_W-1:0] desc_slot;

  always_comb begin
    if (grant[NS]) begin
      desc_hdr  = u_head_hdr;
      desc_slot = SLOT_W'(POOL) + SLOT_W'(u_head_idx);
    end else if (grant_np) begin
      desc_hdr  = g_np_hdr;
      desc_slot = g_head_slot;
    end else begin
      desc_hdr  = g_head_hdr;
      desc_slot = g_head_slot;
    end
    desc_len  = desc_hdr[HDR_LEN_LO +: 4];
    desc_data = grant[NS] ? (desc_len != '0) : ~grant_np;
  end

  // ---------------------------------------------------------------- feed and hold buffer
  logic              bypass_push;
  logic              bypass_sop;
  logic              bypass_eop;
  logic [1:0]        queue_fill;
  logic              rd_en;
  logic [ADDR_W-1:0] rd_addr;
  logic [FLIT_W-1:0] rd_data;
  logic              read_valid_q;
  logic              read_sop;
  logic              read_eop;
  logic [HDR_W-1:0]  read_hdr;

  acs_egress_feed u_feed (
    .clk                 (clk),
    .rst_n               (rst_n),
    .desc_push           (grant_out),
    .desc_hdr            (desc_hdr),
    .desc_slot           (desc_slot),
    .desc_len            (desc_len),
    .desc_data           (desc_data),
    .desc_untracked      (grant[NS]),
    .grant_out           (grant_out),
    .out_room            (out_room),
    .bypass_ready        (bypass_ready),
    .bypass_start        (bypass_start),
    .bypass_slot         (sel_head_slot),
    .bypass_last         (BEAT_W'(in_len - 1'b1)),
    .in_valid            (in_valid),
    .bypass_written      (w_valid & w_bypass & w_write),
    .bypass_push         (bypass_push),
    .bypass_sop          (bypass_sop),
    .bypass_eop          (bypass_eop),
    .queue_fill          (queue_fill),
    .rd_en               (rd_en),
    .rd_addr             (rd_addr),
    .read_valid          (read_valid_q),
    .read_sop            (read_sop),
    .read_eop            (read_eop),
    .read_hdr            (read_hdr),
    .done_bypass         (done_bypass),
    .done_bypass_slot    (done_bypass_slot),
    .done_desc_pool      (done_desc_pool),
    .done_desc_untracked (done_desc_untracked),
    .done_desc_slot      (done_desc_slot)
  );

  acs_buf_128x256 u_hold (
    .clk     (clk),
    .wr_en   (hold_wr_en),
    .wr_addr (hold_wr_addr),
    .wr_data (hold_wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // ---------------------------------------------------------------- output
  acs_egress_out u_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (bypass_push | read_valid_q),
    .push_sop    (read_valid_q ? read_sop : bypass_sop),
    .push_eop    (read_valid_q ? read_eop : bypass_eop),
    .push_hdr    (read_valid_q ? read_hdr : in_hdr),
    .push_data   (read_valid_q ? rd_data : in_data),
    .fill        (queue_fill),
    .rp_tx_valid (rp_tx_valid),
    .rp_tx_sop   (rp_tx_sop),
    .rp_tx_eop   (rp_tx_eop),
    .rp_tx_hdr   (rp_tx_hdr),
    .rp_tx_data  (rp_tx_data),
    .rp_tx_ready (rp_tx_ready)
  );

  // ---------------------------------------------------------------- credits and status
  logic [NUM_SRC-1:0] source_empty;

  // A packet popped from the tracker has not left until rp_tx_ takes its
  // last beat, and a fence must wait for it.
  logic [NUM_PORTS-1:0] departing;

  acs_egress_depart u_depart (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (grant_out | bypass_start),
    .push_src     (bypass_start ? in_src : g_src),
    .push_tracked (bypass_start | ~grant[NS]),
    .tx_valid     (rp_tx_valid),
    .tx_ready     (rp_tx_ready),
    .tx_eop       (rp_tx_eop),
    .busy         (departing)
  );

  always_comb begin
    for (int s = 0; s < NUM_SRC; s++) begin
      source_empty[s] = &stream_empty[s*NUM_VC +: NUM_VC] & ~((src_of[s] == 3'(s)) ? departing[s] : departing[s+1]);
    end
  end

  acs_egress_credit u_credit (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .port_id                  (port_id_q),
    .grant_free               (grant_stream),
    .grant_src                (g_src),
    .grant_vc                 (g_vc),
    .grant_np                 (grant_np),
    .bypass_free              (bypass_start),
    .bypass_src               (in_src),
    .bypass_vc                (in_hdr[HDR_VC]),
    .free_room                (free_room),
    .untracked_arrive         (untracked_sop),
    .untracked_done           (done_desc_untracked),
    .source_empty             (source_empty),
    .xbar_dst_entry_free      (xbar_dst_entry_free),
    .xbar_dst_entry_src       (xbar_dst_entry_src),
    .xbar_dst_entry_vc        (xbar_dst_entry_vc),
    .xbar_dst_entry_np        (xbar_dst_entry_np),
    .xbar_dst_untracked_free  (xbar_dst_untracked_free),
    .xbar_dst_untracked_empty (xbar_dst_untracked_empty),
    .xbar_dst_stream_empty    (xbar_dst_stream_empty)
  );

endmodule
