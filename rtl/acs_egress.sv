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

  // ---------------------------------------------------------------- return lane
  input  logic                 xbar_ret_valid,
  input  logic                 xbar_ret_sop,
  input  logic [HDR_W-1:0]     xbar_ret_hdr,
  input  logic [FLIT_W-1:0]    xbar_ret_data,
  input  logic [2:0]           xbar_ret_src,
  input  logic                 xbar_ret_tracked,
  input  logic                 xbar_ret_retire,
  input  logic [TAG_W-1:0]     xbar_ret_tag,

  // ---------------------------------------------------------------- credits and status
  output logic                 xbar_dst_entry_free,
  output logic [2:0]           xbar_dst_entry_src,
  output logic                 xbar_dst_entry_vc,
  output logic                 xbar_dst_entry_np,
  output logic                 xbar_dst_slot_free,
  output logic                 xbar_dst_untracked_free,
  output logic                 xbar_dst_untracked_empty,
  output logic [NUM_PORTS-1:0] xbar_dst_stream_empty,
  output logic                 xbar_dst_untracked_left,

  // ---------------------------------------------------------------- root port
  output logic                 rp_tx_valid,
  input  logic                 rp_tx_ready,
  output logic                 rp_tx_sop,
  output logic                 rp_tx_eop,
  output logic [HDR_W-1:0]     rp_tx_hdr,
  output logic [FLIT_W-1:0]    rp_tx_data
);

  localparam int NS     = NUM_STREAMS;
  localparam int POOL   = HOLD_SLOTS - HOLD_RESERVE;
  localparam int WORD_W = ADDR_W - 1;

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

  logic              ret_in_valid;
  logic              ret_in_sop;
  logic [HDR_W-1:0]  ret_in_hdr;
  logic [FLIT_W-1:0] ret_in_data;
  logic [2:0]        ret_in_src;
  logic              ret_in_tracked;
  logic              ret_in_retire;
  logic [TAG_W-1:0]  ret_in_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_valid_q <= 1'b0;
      in_valid     <= 1'b0;
      ret_in_valid <= 1'b0;
    end else begin
      note_valid_q <= xbar_dst_note_valid;
      in_valid     <= xbar_dst_valid;
      ret_in_valid <= xbar_ret_valid;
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
    ret_in_sop      <= xbar_ret_sop;
    ret_in_hdr      <= xbar_ret_hdr;
    ret_in_data     <= xbar_ret_data;
    ret_in_src      <= xbar_ret_src;
    ret_in_tracked  <= xbar_ret_tracked;
    ret_in_retire   <= xbar_ret_retire;
    ret_in_tag      <= xbar_ret_tag;
  end

  // ---------------------------------------------------------------- stream map
  // Stream s*NUM_VC+v holds source slot s on VC v. Slots skip the own port.
  logic [2:0]   src_of      [NUM_SRC];
  logic [NS-1:0] note_stream;
  logic [NS-1:0] in_stream;
  logic [NS-1:0] ret_stream;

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
        ret_stream[s*NUM_VC+v]  = (ret_in_src == src_of[s]) & (ret_in_hdr[HDR_VC] == 1'(v));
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
  logic [NS-1:0]     ret_first_en;
  logic [SLOT_W-1:0] ret_slot     [NS];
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

  logic              ret_w_valid;
  logic [1:0]        ret_w_kind;
  logic [NS-1:0]     ret_w_stream;
  logic [IDX_W-1:0]  ret_w_idx;
  logic [BEAT_W-1:0] ret_w_beat;
  logic              ret_w_sop;
  logic              ret_w_write;
  logic [HDR_W-1:0]  ret_w_hdr;
  logic [FLIT_W-1:0] ret_w_data;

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
      .match_retire  (ret_in_retire),
      .match_tag     (ret_in_tag),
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
      .ret_first_en  (ret_first_en[st]),
      .ret_np        (ret_w_kind == TGT_READ),
      .ret_idx       (ret_w_idx),
      .ret_hdr       (ret_w_hdr),
      .ret_slot      (ret_slot[st]),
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
    .w_hdr_en  (ret_w_valid & ret_w_sop & (ret_w_kind == TGT_UNTRACKED)),
    .w_done_en (ret_w_valid & ret_w_sop & (ret_w_kind == TGT_UNTRACKED)),
    .w_idx     (ret_w_idx[UIDX_W-1:0]),
    .w_hdr     (ret_w_hdr),
    .gnt       (grant[NS]),
    .cand      (u_cand),
    .head_idx  (u_head_idx),
    .head_hdr  (u_head_hdr)
  );

  // ---------------------------------------------------------------- first beat decode, peer lane
  logic              in_first;
  logic              in_read;
  logic              direct_write;
  logic              direct_read;

  logic              sel_fill_valid;
  logic [IDX_W-1:0]  sel_fill_idx;
  logic              sel_read_valid;
  logic [IDX_W-1:0]  sel_read_idx;
  logic              sel_head_waiting;
  logic [SLOT_W-1:0] sel_head_slot;

  logic              bypass_ready;
  logic              bypass_start;
  logic [3:0]        in_len;

  assign in_first     = in_valid & in_sop;
  assign in_read      = in_hdr[HDR_KIND_LO +: 2] == KIND_MRD;
  assign in_len       = in_hdr[HDR_LEN_LO +: 4];
  assign direct_write = in_first & ~in_read;
  assign direct_read  = in_first & in_read;

  always_comb begin
    sel_fill_valid   = 1'b0;
    sel_fill_idx     = '0;
    sel_read_valid   = 1'b0;
    sel_read_idx     = '0;
    sel_head_waiting = 1'b0;
    sel_head_slot    = '0;
    for (int st = 0; st < NS; st++) begin
      sel_fill_valid   |= in_stream[st] & fill_valid[st];
      sel_fill_idx     |= {IDX_W{in_stream[st]}} & fill_idx[st];
      sel_read_valid   |= in_stream[st] & read_valid[st];
      sel_read_idx     |= {IDX_W{in_stream[st]}} & read_idx[st];
      sel_head_waiting |= in_stream[st] & head_waiting[st];
      sel_head_slot    |= {SLOT_W{in_stream[st]}} & head_slot[st];
    end
  end

  // A direct write that is the oldest entry of its stream, with nothing
  // ahead of it in the feed, goes straight to the output queue.
  assign bypass_start = direct_write & sel_head_waiting & sel_fill_valid & bypass_ready;

  // ---------------------------------------------------------------- first beat decode, return lane
  logic              ret_first;
  logic [3:0]        ret_len;
  logic              tracked_return;
  logic              sel_hit;
  logic              sel_hit_np;
  logic [IDX_W-1:0]  sel_hit_idx;

  assign ret_first      = ret_in_valid & ret_in_sop;
  assign ret_len        = ret_in_hdr[HDR_LEN_LO +: 4];
  assign tracked_return = ret_first & ret_in_tracked;
  assign untracked_sop  = ret_first & ~ret_in_tracked;

  always_comb begin
    sel_hit     = 1'b0;
    sel_hit_np  = 1'b0;
    sel_hit_idx = '0;
    for (int st = 0; st < NS; st++) begin
      sel_hit     |= ret_stream[st] & hit[st];
      sel_hit_np  |= ret_stream[st] & hit_np[st];
      sel_hit_idx |= {IDX_W{ret_stream[st]}} & hit_idx[st];
    end
  end

  always_comb begin
    for (int st = 0; st < NS; st++) begin
      fill_claim[st]  = direct_write & in_stream[st] & fill_valid[st];
      fill_bypass[st] = bypass_start & in_stream[st];
      read_claim[st]  = direct_read & in_stream[st] & read_valid[st];
      match_en[st]    = tracked_return & ret_stream[st];
    end
  end

  // ---------------------------------------------------------------- target of the packet, peer lane
  // A beat with no target (a direct beat without an entry) is not written.
  logic              first_keep;
  logic [1:0]        first_kind;
  logic [IDX_W-1:0]  first_idx;

  logic              ctx_keep;
  logic [1:0]        ctx_kind;
  logic [NS-1:0]     ctx_stream;
  logic [IDX_W-1:0]  ctx_idx;
  logic              ctx_write;
  logic              ctx_bypass;
  logic [BEAT_W-1:0] ctx_beat;

  always_comb begin
    first_keep = 1'b0;
    first_kind = TGT_POSTED;
    first_idx  = '0;
    if (direct_write) begin
      first_keep = sel_fill_valid;
      first_idx  = sel_fill_idx;
    end else if (direct_read) begin
      first_keep = sel_read_valid;
      first_kind = TGT_READ;
      first_idx  = sel_read_idx;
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
      ctx_write  <= direct_write;
      ctx_bypass <= bypass_start;
      ctx_beat   <= BEAT_W'(1);
    end else if (in_valid) begin
      ctx_beat <= ctx_beat + 1'b1;
    end
  end

  // ---------------------------------------------------------------- target of the packet, return lane
  // A tracked return whose tag matches nothing, and a retire notice, are
  // not written.
  logic              ret_first_keep;
  logic [1:0]        ret_first_kind;
  logic [IDX_W-1:0]  ret_first_idx;
  logic              ret_first_write;

  logic              ret_ctx_keep;
  logic [1:0]        ret_ctx_kind;
  logic [NS-1:0]     ret_ctx_stream;
  logic [IDX_W-1:0]  ret_ctx_idx;
  logic              ret_ctx_write;
  logic [BEAT_W-1:0] ret_ctx_beat;

  always_comb begin
    if (ret_in_tracked) begin
      ret_first_keep  = sel_hit & ~ret_in_retire;
      ret_first_kind  = sel_hit_np ? TGT_READ : TGT_POSTED;
      ret_first_idx   = sel_hit_idx;
      ret_first_write = ~sel_hit_np & (ret_len != '0);
    end else begin
      ret_first_keep  = 1'b1;
      ret_first_kind  = TGT_UNTRACKED;
      ret_first_idx   = IDX_W'(u_alloc_idx);
      ret_first_write = ret_len != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_ctx_keep   <= 1'b0;
      ret_ctx_kind   <= TGT_POSTED;
      ret_ctx_stream <= '0;
      ret_ctx_idx    <= '0;
      ret_ctx_write  <= 1'b0;
      ret_ctx_beat   <= '0;
    end else if (ret_first) begin
      ret_ctx_keep   <= ret_first_keep;
      ret_ctx_kind   <= ret_first_kind;
      ret_ctx_stream <= ret_stream;
      ret_ctx_idx    <= ret_first_idx;
      ret_ctx_write  <= ret_first_write;
      ret_ctx_beat   <= BEAT_W'(1);
    end else if (ret_in_valid) begin
      ret_ctx_beat <= ret_ctx_beat + 1'b1;
    end
  end

  // ---------------------------------------------------------------- write stage, peer lane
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
      w_write  <= in_sop ? direct_write : ctx_write;
      w_bypass <= in_sop ? bypass_start : ctx_bypass;
    end
  end

  always_ff @(posedge clk) begin
    w_hdr  <= in_hdr;
    w_data <= in_data;
  end

  // ---------------------------------------------------------------- write stage, return lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_w_valid  <= 1'b0;
      ret_w_kind   <= TGT_POSTED;
      ret_w_stream <= '0;
      ret_w_idx    <= '0;
      ret_w_beat   <= '0;
      ret_w_sop    <= 1'b0;
      ret_w_write  <= 1'b0;
    end else begin
      ret_w_valid  <= ret_in_valid & (ret_in_sop ? ret_first_keep : ret_ctx_keep);
      ret_w_kind   <= ret_in_sop ? ret_first_kind : ret_ctx_kind;
      ret_w_stream <= ret_in_sop ? ret_stream : ret_ctx_stream;
      ret_w_idx    <= ret_in_sop ? ret_first_idx : ret_ctx_idx;
      ret_w_beat   <= ret_in_sop ? '0 : ret_ctx_beat;
      ret_w_sop    <= ret_in_sop;
      ret_w_write  <= ret_in_sop ? ret_first_write : ret_ctx_write;
    end
  end

  always_ff @(posedge clk) begin
    ret_w_hdr  <= ret_in_hdr;
    ret_w_data <= ret_in_data;
  end

  // ---------------------------------------------------------------- slots of both lanes
  // The slot is looked up with the first beat and kept for the rest, since a
  // bypassed entry leaves the tracker before its last beat is written.
  logic [SLOT_W-1:0] w_slot_first;
  logic [SLOT_W-1:0] w_slot_now;
  logic [SLOT_W-1:0] w_slot_ctx;
  logic [SLOT_W-1:0] ret_slot_first;
  logic [SLOT_W-1:0] ret_slot_now;
  logic [SLOT_W-1:0] ret_slot_ctx;

  always_comb begin
    w_slot_first   = '0;
    ret_slot_first = '0;
    for (int st = 0; st < NS; st++) begin
      w_slot_first   |= {SLOT_W{w_stream[st]}} & w_slot[st];
      ret_slot_first |= {SLOT_W{ret_w_stream[st]}} & ret_slot[st];
    end
    w_slot_now = w_sop ? w_slot_first : w_slot_ctx;
    if (ret_w_kind == TGT_UNTRACKED) begin
      ret_slot_now = SLOT_W'(POOL) + SLOT_W'(ret_w_idx);
    end else if (ret_w_sop) begin
      ret_slot_now = ret_slot_first;
    end else begin
      ret_slot_now = ret_slot_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid) begin
      w_slot_ctx <= w_slot_now;
    end
    if (ret_w_valid) begin
      ret_slot_ctx <= ret_slot_now;
    end
  end

  // A returned item is ready to leave once its first beat is here, because
  // the host bridge sends the rest on the following cycles and the first
  // read comes at least four edges later.
  always_comb begin
    for (int st = 0; st < NS; st++) begin
      w_hdr_en[st]     = w_valid & w_sop & ~w_bypass & w_stream[st];
      w_done_en[st]    = w_valid & w_eop & ~w_bypass & w_stream[st];
      ret_first_en[st] = ret_w_valid & ret_w_sop & ret_w_stream[st] & (ret_w_kind != TGT_UNTRACKED);
    end
  end

  // ---------------------------------------------------------------- bank of each beat
  // The beats of an item alternate between the banks from the bank of its
  // first beat, its phase, which is kept for every slot. A first beat picks
  // its phase from registered state alone: away from a waiting return beat,
  // else away from the other lane's item in progress, else bank 0.
  logic [HOLD_SLOTS-1:0] phase;
  logic                  w_phase;
  logic                  ret_phase;

  logic                  wait_valid;
  logic                  wait_bank;
  logic [WORD_W-1:0]     wait_word;
  logic [FLIT_W-1:0]     wait_data;

  logic                  dir_writes;
  logic                  dir_going;
  logic                  dir_going_bank;
  logic                  dir_bank;
  logic                  ret_writes;
  logic                  ret_going;
  logic                  ret_going_bank;
  logic                  ret_bank;
  logic                  ret_clash;
  logic                  ret_now;
  logic [WORD_W-1:0]     dir_word;
  logic [WORD_W-1:0]     ret_word;

  assign dir_writes     = w_valid & w_write;
  assign ret_writes     = ret_w_valid & ret_w_write;
  assign dir_going      = dir_writes & ~w_sop;
  assign ret_going      = ret_writes & ~ret_w_sop;
  assign dir_going_bank = w_phase ^ w_beat[0];
  assign ret_going_bank = ret_phase ^ ret_w_beat[0];

  always_comb begin
    if (!w_sop) begin
      dir_bank = dir_going_bank;
    end else if (wait_valid) begin
      dir_bank = ~wait_bank;
    end else begin
      dir_bank = ret_going & ~ret_going_bank;
    end
    if (!ret_w_sop) begin
      ret_bank = ret_going_bank;
    end else if (wait_valid) begin
      ret_bank = ~wait_bank;
    end else begin
      ret_bank = dir_going & ~dir_going_bank;
    end
  end

  // The peer beat is always written. A return beat that meets it in its bank
  // waits one cycle; the waiting beat's own bank is then free, since both
  // lanes alternate, so the register empties every cycle.
  assign ret_clash = ret_writes & dir_writes & (ret_bank == dir_bank);
  assign ret_now   = ret_writes & ~ret_clash;
  assign dir_word  = {w_slot_now, w_beat[BEAT_W-1:1]};
  assign ret_word  = {ret_slot_now, ret_w_beat[BEAT_W-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= '0;
      w_phase    <= 1'b0;
      ret_phase  <= 1'b0;
      wait_valid <= 1'b0;
      wait_bank  <= 1'b0;
    end else begin
      if (dir_writes && w_sop) begin
        phase[w_slot_now] <= dir_bank;
        w_phase           <= dir_bank;
      end
      if (ret_writes && ret_w_sop) begin
        phase[ret_slot_now] <= ret_bank;
        ret_phase           <= ret_bank;
      end
      wait_valid <= ret_clash;
      if (ret_clash) begin
        wait_bank <= ret_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ret_clash) begin
      wait_word <= ret_word;
      wait_data <= ret_w_data;
    end
  end

  // ---------------------------------------------------------------- bank write ports
  // Each bank is written one edge later from its own registers, so the slot
  // lookup and the bank choice stay off the macro's pins. Entry state and
  // headers are still written from the write stage: a beat is read no
  // earlier than two edges after its write.
  logic [1:0]                    hold_wr_en;
  logic [1:0][WORD_W-1:0]        hold_wr_word;
  logic [1:0][FLIT_W-1:0]        hold_wr_data;
  logic [1:0]                    take_dir;
  logic [1:0]                    take_wait;
  logic [1:0]                    take_ret;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      take_dir[b]  = dir_writes & (dir_bank == 1'(b));
      take_wait[b] = wait_valid & (wait_bank == 1'(b));
      take_ret[b]  = ret_now & (ret_bank == 1'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_wr_en <= '0;
    end else begin
      hold_wr_en <= take_dir | take_wait | take_ret;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (take_dir[b]) begin
        hold_wr_word[b] <= dir_word;
        hold_wr_data[b] <= w_data;
      end else if (take_wait[b]) begin
        hold_wr_word[b] <= wait_word;
        hold_wr_data[b] <= wait_data;
      end else begin
        hold_wr_word[b] <= ret_word;
        hold_wr_data[b] <= ret_w_data;
      end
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
  logic              rd_bank;
  logic [WORD_W-1:0] rd_word;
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
    .slot_phase          (phase),
    .rd_en               (rd_en),
    .rd_bank             (rd_bank),
    .rd_word             (rd_word),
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

  acs_hold_buffer u_hold (
    .clk     (clk),
    .wr_en   (hold_wr_en),
    .wr_word (hold_wr_word),
    .wr_data (hold_wr_data),
    .rd_en   (rd_en),
    .rd_bank (rd_bank),
    .rd_word (rd_word),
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
  // last beat, and a fence of its source must wait for it.
  logic [NUM_PORTS-1:0] departing;

  acs_egress_depart u_depart (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (grant_out | bypass_start),
    .push_src       (bypass_start ? in_src : g_src),
    .push_tracked   (bypass_start | ~grant[NS]),
    .tx_valid       (rp_tx_valid),
    .tx_ready       (rp_tx_ready),
    .tx_eop         (rp_tx_eop),
    .busy           (departing),
    .untracked_left (xbar_dst_untracked_left)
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
