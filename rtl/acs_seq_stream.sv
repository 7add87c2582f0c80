// ============================================================================
// acs_seq_stream.sv : posted and read entries of one stream
// ============================================================================

module acs_seq_stream
  import acs_pkg::*;
#(
  localparam int SLOT_W = $clog2(HOLD_SLOTS),
  localparam int IDX_W  = $clog2(POSTED_DEPTH),
  localparam int CNT_W  = $clog2(POSTED_DEPTH + 1),
  localparam int NIDX_W = (NP_DEPTH > 1) ? $clog2(NP_DEPTH) : 1
) (
  input  logic              clk,
  input  logic              rst_n,

  // ---------------------------------------------------------------- entry notice
  input  logic              note_en,
  input  logic              note_np,
  input  logic              note_redirect,
  input  logic [TAG_W-1:0]  note_tag,
  input  logic [SLOT_W-1:0] note_slot,

  // ---------------------------------------------------------------- first beat at the input register
  input  logic              fill_claim,
  input  logic              fill_bypass,
  input  logic              read_claim,
  input  logic              match_en,
  input  logic              match_retire,
  input  logic [TAG_W-1:0]  match_tag,
  output logic              fill_valid,
  output logic [IDX_W-1:0]  fill_idx,
  output logic              read_valid,
  output logic [IDX_W-1:0]  read_idx,
  output logic              hit,
  output logic              hit_np,
  output logic [IDX_W-1:0]  hit_idx,
  output logic              head_waiting,
  output logic [SLOT_W-1:0] head_slot,

  // ---------------------------------------------------------------- write stage
  input  logic              w_hdr_en,
  input  logic              w_done_en,
  input  logic              w_np,
  input  logic [IDX_W-1:0]  w_idx,
  input  logic [HDR_W-1:0]  w_hdr,
  output logic [SLOT_W-1:0] w_slot,

  // ---------------------------------------------------------------- return lane write stage
  input  logic              ret_first_en,
  input  logic              ret_np,
  input  logic [IDX_W-1:0]  ret_idx,
  input  logic [HDR_W-1:0]  ret_hdr,
  output logic [SLOT_W-1:0] ret_slot,

  // ---------------------------------------------------------------- scheduling
  input  logic              gnt,
  input  logic              gnt_np,
  output logic              cand,
  output logic              cand_np,
  output logic              cand_retire,
  output logic [HDR_W-1:0]  head_hdr,
  output logic [HDR_W-1:0]  np_head_hdr,
  output logic              empty
);

  localparam int PD = POSTED_DEPTH;
  localparam int ND = NP_DEPTH;

  // Codes 2 and 3 both mean the head may leave, so bit 1 alone is tested.
  localparam logic [1:0] ST_WAIT    = 2'd0;
  localparam logic [1:0] ST_FILL    = 2'd1;
  localparam logic [1:0] ST_DONE    = 2'd2;
  localparam logic [1:0] ST_RETIRED = 2'd3;

  // ---------------------------------------------------------------- helpers
  function automatic logic [IDX_W-1:0] p_next(input logic [IDX_W-1:0] idx);
    logic [IDX_W-1:0] result;
    if (idx == IDX_W'(PD - 1)) begin
      result = '0;
    end else begin
      result = idx + 1'b1;
    end
    return result;
  endfunction

  function automatic logic [NIDX_W-1:0] n_next(input logic [NIDX_W-1:0] idx);
    logic [NIDX_W-1:0] result;
    if (idx == NIDX_W'(ND - 1)) begin
      result = '0;
    end else begin
      result = idx + 1'b1;
    end
    return result;
  endfunction

  // Lowest set bit, with a log-depth OR of the bits below each position.
  function automatic logic [PD-1:0] first_one(input logic [PD-1:0] bits);
    logic [PD-1:0] below;
    below = bits << 1;
    for (int step = 1; step < PD; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // First set bit at or above the head, else the first from the bottom.
  function automatic logic [PD-1:0] first_from(input logic [PD-1:0] mask, input logic [PD-1:0] above);
    logic [PD-1:0] upper;
    upper = mask & above;
    return (|upper) ? first_one(upper) : first_one(mask);
  endfunction

  function automatic logic [IDX_W-1:0] p_encode(input logic [PD-1:0] onehot);
    logic [IDX_W-1:0] result;
    result = '0;
    for (int e = 0; e < PD; e++) begin
      if (onehot[e]) begin
        result = result | IDX_W'(e);
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------- posted entries
  logic [PD-1:0]     p_valid;
  logic [PD-1:0]     p_redirect;
  logic [1:0]        p_state [PD];
  logic [TAG_W-1:0]  p_tag   [PD];
  logic [SLOT_W-1:0] p_slot  [PD];
  logic [HDR_W-1:0]  p_hdr   [PD];
  logic [IDX_W-1:0]  head;
  logic [IDX_W-1:0]  tail;
  logic [CNT_W-1:0]  count;
  logic [IDX_W-1:0]  head_after;
  logic [PD-1:0]     head_above;
  logic [CNT_W-1:0]  count_up;
  logic [CNT_W-1:0]  count_down;

  logic [PD-1:0]     wait_mask;
  logic [PD-1:0]     match_mask;
  logic [PD-1:0]     fill_q;
  logic [PD-1:0]     fill_plain;
  logic [PD-1:0]     fill_later;
  logic              head_waiting_q;
  logic              head_waiting_d;
  logic              pop_gnt;
  logic              p_pop;
  logic              p_note;
  logic              pop_q;
  logic [IDX_W-1:0]  head_next;
  logic              wait_head;
  logic              wait_next;
  logic              after_valid;
  logic [1:0]        after_state;

  // ---------------------------------------------------------------- read entries
  logic [ND-1:0]     n_valid;
  logic [ND-1:0]     n_redirect;
  logic [1:0]        n_state [ND];
  logic [TAG_W-1:0]  n_tag   [ND];
  logic [CNT_W-1:0]  n_ahead [ND];
  logic [HDR_W-1:0]  n_hdr   [ND];
  logic [NIDX_W-1:0] n_head;
  logic [NIDX_W-1:0] n_tail;
  logic [NIDX_W-1:0] n_head_after;
  logic [ND-1:0]     n_wait;
  logic [ND-1:0]     n_match;
  logic [NIDX_W-1:0] n_fill;
  logic [NIDX_W-1:0] n_hit;
  logic              n_pop;
  logic              n_note;

  logic              p_ready;
  logic              n_ready;
  logic              cand_q;
  logic              cand_np_q;
  logic              cand_retire_q;

  assign pop_gnt = gnt & ~gnt_np;
  assign p_pop   = pop_gnt | fill_bypass;
  assign p_note  = note_en & ~note_np;
  assign n_pop   = gnt & gnt_np;
  assign n_note  = note_en & note_np;

  // ---------------------------------------------------------------- entry views
  always_comb begin
    for (int e = 0; e < PD; e++) begin
      wait_mask[e]  = p_valid[e] & ~p_redirect[e] & (p_state[e] == ST_WAIT);
      match_mask[e] = p_valid[e] & p_redirect[e] & (p_state[e] == ST_WAIT) & (p_tag[e] == match_tag);
    end
    for (int i = 0; i < ND; i++) begin
      n_wait[i]  = n_valid[i] & ~n_redirect[i] & (n_state[i] == ST_WAIT);
      n_match[i] = n_valid[i] & n_redirect[i] & (n_state[i] == ST_WAIT) & (n_tag[i] == match_tag);
    end
  end

  // ---------------------------------------------------------------- direct fill target
  // Direct data fills its stream's direct entries in notice order. Both
  // candidates for the next cycle are found from registered state, and the
  // claim at the input register only picks one of them.
  assign fill_plain = first_from(wait_mask, head_above);
  assign fill_later = first_from(wait_mask & ~fill_q, head_above);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= '0;
    end else if (fill_claim) begin
      fill_q <= fill_later;
    end else begin
      fill_q <= fill_plain;
    end
  end

  assign fill_valid = |fill_q;
  assign fill_idx   = p_encode(fill_q);

  // ---------------------------------------------------------------- head still waiting for direct data
  // The posted pointers run from 0 to PD-1 only. Reads by them, and by the
  // write index, check that bound so that the codes above PD-1 give a
  // defined value.
  assign head_next = p_next(head);
  assign wait_head = (head < IDX_W'(PD)) ? wait_mask[head] : 1'b0;
  assign wait_next = (head_next < IDX_W'(PD)) ? wait_mask[head_next] : 1'b0;

  always_comb begin
    if (pop_gnt) begin
      head_waiting_d = wait_next & ~fill_claim;
    end else if (fill_bypass) begin
      head_waiting_d = wait_next;
    end else begin
      head_waiting_d = wait_head & ~fill_claim;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_waiting_q <= 1'b0;
    end else begin
      head_waiting_q <= head_waiting_d;
    end
  end

  assign head_waiting = head_waiting_q;
  assign head_slot    = (head < IDX_W'(PD)) ? p_slot[head] : '0;
  assign head_hdr     = (head < IDX_W'(PD)) ? p_hdr[head] : '0;
  assign w_slot       = (w_idx < IDX_W'(PD)) ? p_slot[w_idx] : '0;

  // The return lane's index is matched against each entry, so no value of
  // it reads past the last one.
  always_comb begin
    ret_slot = '0;
    for (int e = 0; e < PD; e++) begin
      if (ret_idx == IDX_W'(e)) begin
        ret_slot = p_slot[e];
      end
    end
  end

  // ---------------------------------------------------------------- read fill target and tag match
  always_comb begin
    int idx;
    read_valid = 1'b0;
    n_fill     = n_head;
    n_hit      = '0;
    for (int k = ND - 1; k >= 0; k--) begin
      idx = int'(n_head) + k;
      if (idx >= ND) begin
        idx = idx - ND;
      end
      for (int i = 0; i < ND; i++) begin
        if (i == idx && n_wait[i]) begin
          read_valid = 1'b1;
          n_fill     = NIDX_W'(i);
        end
      end
    end
    for (int i = 0; i < ND; i++) begin
      if (n_match[i]) begin
        n_hit = n_hit | NIDX_W'(i);
      end
    end
  end

  assign read_idx = IDX_W'(n_fill);
  assign hit_np   = |n_match;
  assign hit      = (|match_mask) | hit_np;
  assign hit_idx  = hit_np ? IDX_W'(n_hit) : p_encode(match_mask);

  // ---------------------------------------------------------------- posted control
  // The head's position is also kept as a mask of the entries at or above
  // it, which the fill search needs, and the count's next values are ready
  // before the late notice and pop arrive.
  assign count_up   = count + 1'b1;
  assign count_down = count - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid    <= '0;
      head       <= '0;
      head_above <= '1;
      tail       <= '0;
      count      <= '0;
      pop_q      <= 1'b0;
      for (int e = 0; e < PD; e++) begin
        p_state[e] <= ST_WAIT;
      end
    end else begin
      for (int e = 0; e < PD; e++) begin
        if (fill_claim && fill_q[e]) begin
          p_state[e] <= ST_FILL;
        end
        if (match_en && match_mask[e]) begin
          p_state[e] <= match_retire ? ST_RETIRED : ST_FILL;
        end
        if (w_done_en && !w_np && w_idx == IDX_W'(e)) begin
          p_state[e] <= ST_DONE;
        end
        if (ret_first_en && !ret_np && ret_idx == IDX_W'(e)) begin
          p_state[e] <= ST_DONE;
        end
        if (p_note && tail == IDX_W'(e)) begin
          p_valid[e] <= 1'b1;
          p_state[e] <= ST_WAIT;
        end
        if (p_pop && head == IDX_W'(e)) begin
          p_valid[e] <= 1'b0;
        end
      end
      if (p_pop) begin
        head       <= p_next(head);
        head_above <= (head == IDX_W'(PD - 1)) ? '1 : (head_above << 1);
      end
      if (p_note) begin
        tail <= p_next(tail);
      end
      if (p_note && !p_pop) begin
        count <= count_up;
      end else if (p_pop && !p_note) begin
        count <= count_down;
      end
      pop_q <= p_pop;
    end
  end

  // ---------------------------------------------------------------- posted fields
  always_ff @(posedge clk) begin
    for (int e = 0; e < PD; e++) begin
      if (p_note && tail == IDX_W'(e)) begin
        p_redirect[e] <= note_redirect;
        p_tag[e]      <= note_tag;
        p_slot[e]     <= note_slot;
      end
      if (w_hdr_en && !w_np && w_idx == IDX_W'(e)) begin
        p_hdr[e] <= w_hdr;
      end
      if (ret_first_en && !ret_np && ret_idx == IDX_W'(e)) begin
        p_hdr[e] <= ret_hdr;
      end
    end
  end

  // ---------------------------------------------------------------- read control
  // A read keeps the number of posted entries ahead of it. The count drops
  // one edge after each posted pop, which only delays the read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n_valid <= '0;
      n_head  <= '0;
      n_tail  <= '0;
      for (int i = 0; i < ND; i++) begin
        n_state[i] <= ST_WAIT;
        n_ahead[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ND; i++) begin
        if (pop_q && n_ahead[i] != '0) begin
          n_ahead[i] <= n_ahead[i] - 1'b1;
        end
        if (read_claim && n_fill == NIDX_W'(i)) begin
          n_state[i] <= ST_FILL;
        end
        if (match_en && n_match[i]) begin
          n_state[i] <= match_retire ? ST_RETIRED : ST_FILL;
        end
        if (w_done_en && w_np && w_idx == IDX_W'(i)) begin
          n_state[i] <= ST_DONE;
        end
        if (ret_first_en && ret_np && ret_idx == IDX_W'(i)) begin
          n_state[i] <= ST_DONE;
        end
        if (n_note && n_tail == NIDX_W'(i)) begin
          n_valid[i] <= 1'b1;
          n_state[i] <= ST_WAIT;
          n_ahead[i] <= count;
        end
        if (n_pop && n_head == NIDX_W'(i)) begin
          n_valid[i] <= 1'b0;
        end
      end
      if (n_pop) begin
        n_head <= n_next(n_head);
      end
      if (n_note) begin
        n_tail <= n_next(n_tail);
      end
    end
  end

  // ---------------------------------------------------------------- read fields
  always_ff @(posedge clk) begin
    for (int i = 0; i < ND; i++) begin
      if (n_note && n_tail == NIDX_W'(i)) begin
        n_redirect[i] <= note_redirect;
        n_tag[i]      <= note_tag;
      end
      if (w_hdr_en && w_np && w_idx == IDX_W'(i)) begin
        n_hdr[i] <= w_hdr;
      end
      if (ret_first_en && ret_np && ret_idx == IDX_W'(i)) begin
        n_hdr[i] <= ret_hdr;
      end
    end
  end

  assign np_head_hdr = n_hdr[n_head];

  // ---------------------------------------------------------------- candidate for the next cycle
  // The candidate looks past a pop that the registered grant takes at the
  // coming edge. A read goes first when both may leave, since it is then the
  // older of the two.
  assign head_after   = pop_gnt ? head_next : head;
  assign n_head_after = n_pop ? n_next(n_head) : n_head;
  assign after_valid  = (head_after < IDX_W'(PD)) ? p_valid[head_after] : 1'b0;
  assign after_state  = (head_after < IDX_W'(PD)) ? p_state[head_after] : ST_WAIT;
  assign p_ready      = after_valid & after_state[1];
  assign n_ready      = n_valid[n_head_after] & n_state[n_head_after][1] & (n_ahead[n_head_after] == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_q        <= 1'b0;
      cand_np_q     <= 1'b0;
      cand_retire_q <= 1'b0;
    end else begin
      cand_q        <= p_ready | n_ready;
      cand_np_q     <= n_ready;
      cand_retire_q <= n_ready ? (n_state[n_head_after] == ST_RETIRED) : (after_state == ST_RETIRED);
    end
  end

  assign cand        = cand_q;
  assign cand_np     = cand_np_q;
  assign cand_retire = cand_retire_q;
  assign empty       = (count == '0) & ~(|n_valid);

endmodule
