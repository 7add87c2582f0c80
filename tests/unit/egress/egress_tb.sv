// ============================================================================
// egress_tb.sv : self-checking smoke test of acs_egress
// ============================================================================

module egress_tb;
  import acs_pkg::*;

  localparam int PORT      = 2;
  localparam int POOL      = HOLD_SLOTS - HOLD_RESERVE;
  localparam int MAX_ITEMS = 20000;
  localparam int NSTREAM   = NUM_PORTS * NUM_VC;

  // ---------------------------------------------------------------- DUT
  logic                 clk;
  logic                 rst_n;
  logic [2:0]           port_id;
  logic                 xbar_dst_note_valid;
  logic [2:0]           xbar_dst_note_src;
  logic                 xbar_dst_note_vc;
  logic                 xbar_dst_note_np;
  logic                 xbar_dst_note_redirect;
  logic [3:0]           xbar_dst_note_len;
  logic [TAG_W-1:0]     xbar_dst_note_tag;
  logic                 xbar_dst_valid;
  logic                 xbar_dst_sop;
  logic                 xbar_dst_eop;
  logic [HDR_W-1:0]     xbar_dst_hdr;
  logic [FLIT_W-1:0]    xbar_dst_data;
  logic [2:0]           xbar_dst_src;
  logic                 xbar_ret_valid;
  logic                 xbar_ret_sop;
  logic [HDR_W-1:0]     xbar_ret_hdr;
  logic [FLIT_W-1:0]    xbar_ret_data;
  logic [2:0]           xbar_ret_src;
  logic                 xbar_ret_tracked;
  logic                 xbar_ret_retire;
  logic [TAG_W-1:0]     xbar_ret_tag;
  logic                 xbar_dst_entry_free;
  logic [2:0]           xbar_dst_entry_src;
  logic                 xbar_dst_entry_vc;
  logic                 xbar_dst_entry_np;
  logic                 xbar_dst_slot_free;
  logic                 xbar_dst_untracked_free;
  logic                 xbar_dst_untracked_empty;
  logic [NUM_PORTS-1:0] xbar_dst_stream_empty;
  logic                 xbar_dst_untracked_left;
  logic                 rp_tx_valid;
  logic                 rp_tx_ready;
  logic                 rp_tx_sop;
  logic                 rp_tx_eop;
  logic [HDR_W-1:0]     rp_tx_hdr;
  logic [FLIT_W-1:0]    rp_tx_data;

  acs_egress dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int cyc;
  int left_cyc [NUM_PORTS] = '{default: -100};
  int untracked_due [$];
  always @(posedge clk) cyc <= cyc + 1;

  // ---------------------------------------------------------------- items
  // An item is one TLP seen by the egress: a tracked entry (direct or
  // redirected) or an untracked return. Ids grow in notice order.
  int          n_items;
  int          it_src       [MAX_ITEMS];
  int          it_vc        [MAX_ITEMS];
  bit          it_np        [MAX_ITEMS];
  bit          it_redirect  [MAX_ITEMS];
  bit          it_retire    [MAX_ITEMS];
  bit          it_untracked [MAX_ITEMS];
  int          it_len       [MAX_ITEMS];
  int          it_tag       [MAX_ITEMS];
  int          it_due       [MAX_ITEMS];
  int          it_sent_cyc  [MAX_ITEMS];
  int          it_shown_cyc [MAX_ITEMS];
  bit          it_sent      [MAX_ITEMS];
  bit          it_done      [MAX_ITEMS];
  logic [HDR_W-1:0] it_hdr  [MAX_ITEMS];

  // Per-stream and per-source lists are arrays with pointers, because a
  // push_back to an array of queues inside a task is lost in this simulator.
  int          posted_list [NSTREAM][MAX_ITEMS];
  int          posted_rd   [NSTREAM];
  int          posted_wr   [NSTREAM];
  int          direct_list [NUM_PORTS][MAX_ITEMS];
  int          direct_rd   [NUM_PORTS];
  int          direct_wr   [NUM_PORTS];
  int          return_pool    [$];
  int          untracked_order[$];
  int          tag_of_src     [NSTREAM];

  // allocator credits as the top would hold them
  int          cred_posted [NSTREAM];
  int          cred_np     [NSTREAM];
  int          cred_pool;
  int          cred_untracked;

  int          errors;
  bit          trace;
  int          beats_out;
  int          delivered;
  int          retired;

  // ---------------------------------------------------------------- coverage counts
  int          cov_bypass;
  int          cov_fallback;
  int          cov_chain;
  int          cov_retire_pop;
  int          cov_read_wait;
  int          cov_untracked;
  int          cov_free_depth;

  // ---------------------------------------------------------------- knobs
  bit          gen_enable;
  int          p_notice;
  int          p_redirect;
  int          p_read;
  int          p_retire;
  int          p_untracked;
  int          p_gap;
  int          ready_mode;
  int          only_src_mask;
  bit          long_writes;

  // ---------------------------------------------------------------- channel state
  int          ch_item;
  int          ch_beat;
  int          ch_beats;
  int          ch_pause;
  int          rch_item;
  int          rch_beat;
  int          rch_beats;
  bit          rch_retire;

  // ---------------------------------------------------------------- output checker state
  int          out_item;
  int          out_beat;
  bit          prev_valid;
  bit          prev_ready;
  bit          prev_sop;
  bit          prev_eop;
  logic [HDR_W-1:0]  prev_hdr;
  logic [FLIT_W-1:0] prev_data;

  function automatic int stream_of(input int src, input int vc);
    return src * NUM_VC + vc;
  endfunction

  function automatic logic [FLIT_W-1:0] pattern(input int id, input int beat);
    return {4{32'(id), 24'(beat), 8'h5a}};
  endfunction

  function automatic int beats_of(input int id);
    return (it_len[id] == 0) ? 1 : it_len[id];
  endfunction

  task automatic fail(input string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, msg);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // ---------------------------------------------------------------- item creation
  function automatic int new_item(input int src, input int vc, input bit np, input bit redirect,
                                  input bit untracked, input int len, input int kind);
    int id;
    id = n_items;
    n_items++;
    it_src[id]       = src;
    it_vc[id]        = vc;
    it_np[id]        = np;
    it_redirect[id]  = redirect;
    it_retire[id]    = 1'b0;
    it_untracked[id] = untracked;
    it_len[id]       = len;
    it_tag[id]       = tag_of_src[src * NUM_VC + vc];
    it_sent[id]      = 1'b0;
    it_done[id]      = 1'b0;
    it_sent_cyc[id]  = -1;
    it_shown_cyc[id] = -1;
    tag_of_src[src * NUM_VC + vc] = (tag_of_src[src * NUM_VC + vc] + 1) % 256;
    it_hdr[id]       = {32'(id), 32'($urandom), 32'($urandom), 16'($urandom), 8'($urandom),
                        1'b0, 1'(vc), 2'(kind), 4'(len)};
    return id;
  endfunction

  // One entry notice toward the egress, within the allocator's credits.
  function automatic bit try_notice(input int src, input int vc, input bit np, input bit redirect,
                                    input int len, input bit retire);
    int st;
    int id;
    st = stream_of(src, vc);
    if (np && cred_np[st] == 0) begin
      return 1'b0;
    end
    if (!np && (cred_posted[st] == 0 || cred_pool == 0)) begin
      return 1'b0;
    end
    id = new_item(src, vc, np, redirect, 1'b0, np ? 0 : len, np ? 1 : 0);
    it_retire[id] = retire;
    if (np) begin
      cred_np[st]--;
      for (int k = posted_rd[st]; k < posted_wr[st]; k++) begin
        if (!it_done[posted_list[st][k]] && !(it_retire[posted_list[st][k]] && it_sent[posted_list[st][k]])) begin
          cov_read_wait++;
          break;
        end
      end
    end else begin
      cred_posted[st]--;
      cred_pool--;
      posted_list[st][posted_wr[st]] = id;
      posted_wr[st]++;
    end
    if (redirect) begin
      it_due[id] = cyc + 3 + $urandom_range(0, 60);
      return_pool.push_back(id);
    end else begin
      it_due[id] = cyc + 2;
      direct_list[src][direct_wr[src]] = id;
      direct_wr[src]++;
    end
    if (trace) $display("%0d: notice item %0d src %0d vc %0d np %0b redirect %0b len %0d", cyc, id, src, vc, np, redirect, it_len[id]);
    xbar_dst_note_valid    = 1'b1;
    xbar_dst_note_src      = 3'(src);
    xbar_dst_note_vc       = 1'(vc);
    xbar_dst_note_np       = np;
    xbar_dst_note_redirect = redirect;
    xbar_dst_note_len      = 4'(np ? 0 : len);
    xbar_dst_note_tag      = 8'(it_tag[id]);
    return 1'b1;
  endfunction

  function automatic int random_len();
    if (long_writes || $urandom_range(0, 3) == 0) begin
      return 8;
    end
    return $urandom_range(1, 8);
  endfunction

  function automatic int random_source();
    int src;
    do begin
      src = $urandom_range(0, NUM_PORTS - 1);
    end while (src == PORT || ((only_src_mask >> src) & 1) == 0);
    return src;
  endfunction

  // ---------------------------------------------------------------- output checks
  task automatic check_first_beat(input int id);
    int st;
    if (id < 0 || id >= n_items) begin
      fail($sformatf("header with unknown id %0d", id));
      return;
    end
    if (rp_tx_hdr !== it_hdr[id]) begin
      fail($sformatf("item %0d header differs", id));
    end
    if (it_done[id]) begin
      fail($sformatf("item %0d delivered twice", id));
    end
    if (!it_sent[id]) begin
      fail($sformatf("item %0d delivered before it arrived", id));
    end
    if (it_untracked[id]) begin
      if (untracked_order.size() == 0 || untracked_order[0] != id) begin
        fail($sformatf("untracked item %0d out of arrival order", id));
      end else begin
        untracked_order.delete(0);
      end
      return;
    end
    if (it_retire[id]) begin
      fail($sformatf("retired item %0d delivered", id));
    end
    st = stream_of(it_src[id], it_vc[id]);
    while (posted_rd[st] < posted_wr[st] && it_retire[posted_list[st][posted_rd[st]]] &&
           it_sent[posted_list[st][posted_rd[st]]]) begin
      posted_rd[st]++;
    end
    if (it_np[id]) begin
      // rule 2: no posted write of the stream requested earlier is pending
      if (posted_rd[st] < posted_wr[st] && posted_list[st][posted_rd[st]] < id) begin
        fail($sformatf("read %0d passed posted write %0d", id, posted_list[st][posted_rd[st]]));
      end
    end else begin
      // rule 1: posted writes leave in request order
      if (posted_rd[st] == posted_wr[st] || posted_list[st][posted_rd[st]] != id) begin
        fail($sformatf("posted write %0d out of order", id));
      end else begin
        posted_rd[st]++;
      end
    end
  endtask

  task automatic check_outputs(input bit ready_now);
    int id;

    // credits back to the allocator
    if (xbar_dst_entry_free) begin
      int st;
      st = stream_of(int'(xbar_dst_entry_src), int'(xbar_dst_entry_vc));
      if (xbar_dst_entry_src == 3'(PORT) || xbar_dst_entry_src >= 3'(NUM_PORTS)) begin
        fail("entry credit for a source that has no stream");
      end else if (xbar_dst_entry_np) begin
        cred_np[st]++;
        if (cred_np[st] > NP_DEPTH) fail("read entry credit over the depth");
      end else begin
        cred_posted[st]++;
        if (cred_posted[st] > POSTED_DEPTH) fail("posted entry credit over the depth");
      end
    end
    if (xbar_dst_slot_free) begin
      cred_pool++;
      if (cred_pool > POOL) fail("pool slot credit over the pool");
    end
    if (xbar_dst_untracked_free) begin
      cred_untracked++;
      if (cred_untracked > HOLD_RESERVE) fail("untracked credit over the reserve");
    end
    if (rst_n && !xbar_dst_stream_empty[PORT]) begin
      fail("own stream_empty bit low");
    end

    // every untracked packet gives one pulse, two edges after its last beat
    if (untracked_due.size() > 0 && untracked_due[0] < cyc) begin
      fail($sformatf("no untracked_left pulse at cycle %0d", untracked_due[0]));
      void'(untracked_due.pop_front());
    end
    if (xbar_dst_untracked_left === 1'b1) begin
      if (untracked_due.size() == 0 || untracked_due[0] != cyc) begin
        fail("untracked_left pulse with no untracked packet leaving");
      end else begin
        void'(untracked_due.pop_front());
      end
    end else if (rst_n && xbar_dst_untracked_left !== 1'b0) begin
      fail("untracked_left unknown");
    end

    // a status level may report an entry or item held only while one is
    for (int src = 0; src < NUM_PORTS; src++) begin
      int held;
      held = 0;
      if (src != PORT) begin
        for (int vc = 0; vc < NUM_VC; vc++) begin
          held += POSTED_DEPTH - cred_posted[stream_of(src, vc)] + NP_DEPTH - cred_np[stream_of(src, vc)];
        end
      end
      // A packet popped from its entry still counts until rp_tx_ has taken
      // its last beat, and the status shows that two edges later.
      for (int id = 0; id < n_items; id++) begin
        if (it_src[id] == src && it_sent[id] && !it_done[id] && !it_untracked[id] && !it_retire[id]) begin
          held++;
        end
      end
      if (cyc - left_cyc[src] <= 2) begin
        held++;
      end
      if (rst_n && !xbar_dst_stream_empty[src] && held == 0) begin
        fail($sformatf("stream_empty[%0d] low with no entry of that source", src));
      end
    end
    if (rst_n && !xbar_dst_untracked_empty && cred_untracked == HOLD_RESERVE) begin
      fail("untracked_empty low with no untracked item");
    end

    // a beat that was offered and not taken must stay
    if (prev_valid && !prev_ready) begin
      if (!rp_tx_valid || rp_tx_sop !== prev_sop || rp_tx_eop !== prev_eop ||
          rp_tx_data !== prev_data || (prev_sop && rp_tx_hdr !== prev_hdr)) begin
        fail("rp_tx beat changed before it was taken");
      end
    end
    if (rp_tx_valid && rp_tx_sop) begin
      id = int'(rp_tx_hdr[127:96]);
      if (id >= 0 && id < n_items && it_shown_cyc[id] < 0) begin
        it_shown_cyc[id] = cyc;
      end
    end
    prev_valid = rp_tx_valid;
    prev_ready = ready_now;
    prev_sop   = rp_tx_sop;
    prev_eop   = rp_tx_eop;
    prev_hdr   = rp_tx_hdr;
    prev_data  = rp_tx_data;

    if (trace && (rp_tx_valid || xbar_dst_note_valid || xbar_dst_valid || xbar_ret_valid)) begin
      $display("%0d: out v%0b r%0b s%0b e%0b id %0d | note %0b | in v%0b s%0b e%0b id %0d | ret v%0b s%0b id %0d",
               cyc, rp_tx_valid, ready_now, rp_tx_sop, rp_tx_eop, rp_tx_hdr[127:96], xbar_dst_note_valid,
               xbar_dst_valid, xbar_dst_sop, xbar_dst_eop, xbar_dst_hdr[127:96], xbar_ret_valid, xbar_ret_sop,
               xbar_ret_hdr[127:96]);
    end

    // the beat taken at the coming edge
    if (rp_tx_valid && ready_now) begin
      beats_out++;
      if (rp_tx_sop) begin
        if (out_item >= 0) begin
          fail($sformatf("new packet inside item %0d (rule 7)", out_item));
        end
        id = int'(rp_tx_hdr[127:96]);
        check_first_beat(id);
        out_item = id;
        out_beat = 0;
      end else if (out_item < 0) begin
        fail("beat outside a packet");
        return;
      end
      id = out_item;
      if (id >= 0 && id < n_items) begin
        if (it_len[id] != 0 && rp_tx_data !== pattern(id, out_beat)) begin
          fail($sformatf("item %0d beat %0d data differs", id, out_beat));
        end
        if (rp_tx_eop !== (out_beat == beats_of(id) - 1)) begin
          fail($sformatf("item %0d eop at beat %0d of %0d", id, out_beat, beats_of(id)));
        end
        out_beat++;
        if (rp_tx_eop) begin
          it_done[id] = 1'b1;
          if (!it_untracked[id]) begin
            left_cyc[it_src[id]] = cyc;
          end else begin
            untracked_due.push_back(cyc + 2);
          end
          delivered++;
          out_item = -1;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- channels
  // Direct packets come on the crossbar lane, which may pause inside a
  // packet. Returns come on the return lane, whose items never pause.
  function automatic int pick_direct();
    int choices[$];
    int pick;
    int id;
    for (int s = 0; s < NUM_PORTS; s++) begin
      if (direct_rd[s] < direct_wr[s] && it_due[direct_list[s][direct_rd[s]]] <= cyc) begin
        choices.push_back(s);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    pick = choices[$urandom_range(0, choices.size() - 1)];
    id = direct_list[pick][direct_rd[pick]];
    direct_rd[pick]++;
    return id;
  endfunction

  function automatic int pick_return();
    int id;
    int kind;
    int len;
    bit untracked;
    untracked = gen_enable && cred_untracked > 0 && $urandom_range(0, 99) < p_untracked;
    if (!untracked) begin
      for (int r = 0; r < return_pool.size(); r++) begin
        if (it_due[return_pool[r]] <= cyc) begin
          id = return_pool[r];
          return_pool.delete(r);
          return id;
        end
      end
      return -1;
    end
    kind = $urandom_range(0, 2);
    if (kind == 2) begin
      kind = 3;
    end
    len = (kind == 1) ? 0 : ((kind == 3) ? $urandom_range(0, 8) : random_len());
    id = new_item($urandom_range(0, NUM_PORTS - 1), $urandom_range(0, 1), 1'b0, 1'b0, 1'b1, len, kind);
    cred_untracked--;
    untracked_order.push_back(id);
    return id;
  endfunction

  task automatic drive_direct();
    int id;
    xbar_dst_valid = 1'b0;
    xbar_dst_sop   = 1'b0;
    xbar_dst_eop   = 1'b0;
    xbar_dst_hdr   = {4{32'($urandom)}};
    xbar_dst_data  = {8{32'($urandom)}};
    if (ch_item < 0) begin
      if ($urandom_range(0, 99) < p_gap) begin
        return;
      end
      ch_item = pick_direct();
      if (ch_item < 0) begin
        return;
      end
      ch_beat  = 0;
      ch_beats = beats_of(ch_item);
    end else if (ch_pause > 0) begin
      ch_pause--;
      return;
    end else if ($urandom_range(0, 99) < p_gap / 2) begin
      ch_pause = $urandom_range(0, 5);
      return;
    end
    id = ch_item;
    xbar_dst_valid = 1'b1;
    xbar_dst_sop   = ch_beat == 0;
    xbar_dst_eop   = ch_beat == ch_beats - 1;
    xbar_dst_src   = 3'(it_src[id]);
    if (ch_beat == 0) begin
      xbar_dst_hdr    = it_hdr[id];
      it_sent_cyc[id] = cyc;
      it_sent[id]     = 1'b1;
    end
    if (it_len[id] != 0) begin
      xbar_dst_data = pattern(id, ch_beat);
    end
    ch_beat++;
    if (ch_beat == ch_beats) begin
      ch_item = -1;
    end
  endtask

  task automatic drive_return();
    int id;
    xbar_ret_valid = 1'b0;
    xbar_ret_sop   = 1'b0;
    xbar_ret_hdr   = {4{32'($urandom)}};
    xbar_ret_data  = {8{32'($urandom)}};
    if (rch_item < 0) begin
      if ($urandom_range(0, 99) < p_gap) begin
        return;
      end
      rch_item = pick_return();
      if (rch_item < 0) begin
        return;
      end
      rch_beat   = 0;
      rch_retire = it_retire[rch_item];
      rch_beats  = rch_retire ? 1 : beats_of(rch_item);
    end
    id = rch_item;
    xbar_ret_valid   = 1'b1;
    xbar_ret_sop     = rch_beat == 0;
    xbar_ret_src     = 3'(it_src[id]);
    xbar_ret_tracked = it_redirect[id];
    xbar_ret_retire  = rch_retire;
    xbar_ret_tag     = 8'(it_tag[id]);
    if (rch_beat == 0) begin
      xbar_ret_hdr    = it_hdr[id];
      it_sent_cyc[id] = cyc;
      // a retire notice settles its entry, and no later write waits for it
      it_sent[id] = 1'b1;
      if (rch_retire) begin
        retired++;
      end
    end
    if (!rch_retire && it_len[id] != 0) begin
      xbar_ret_data = pattern(id, rch_beat);
    end
    rch_beat++;
    if (rch_beat == rch_beats) begin
      rch_item = -1;
    end
  endtask

  task automatic drive_channel();
    drive_direct();
    drive_return();
  endtask

  // ---------------------------------------------------------------- one cycle
  int ready_hold;
  bit ready_level;

  // Modes: 0 held high, 1 random, 2 bursts and stalls, 3 toggling every
  // cycle, 4 long stalls with short bursts, 5 low in most cycles that show a
  // beat loaded at the edge before.
  function automatic bit next_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return $urandom_range(0, 99) < 70;
      3: begin
        ready_level = !ready_level;
        return ready_level;
      end
      4: begin
        if (ready_hold == 0) begin
          ready_level = !ready_level;
          ready_hold  = ready_level ? $urandom_range(1, 6) : $urandom_range(40, 300);
        end
        ready_hold--;
        return ready_level;
      end
      5: begin
        if (rp_tx_valid && (!prev_valid || prev_ready)) begin
          return $urandom_range(0, 99) < 25;
        end
        return 1'b1;
      end
      default: begin
        if (ready_hold == 0) begin
          ready_level = !ready_level;
          ready_hold  = ready_level ? $urandom_range(1, 40) : $urandom_range(1, 25);
        end
        ready_hold--;
        return ready_level;
      end
    endcase
  endfunction

  task automatic step();
    bit ready_now;
    int src;
    int len;
    bit np;
    bit redirect;
    @(negedge clk);
    ready_now   = next_ready();
    rp_tx_ready = ready_now;
    check_outputs(ready_now);
    xbar_dst_note_valid = 1'b0;
    if (gen_enable && $urandom_range(0, 99) < p_notice) begin
      src      = random_source();
      np       = $urandom_range(0, 99) < p_read;
      redirect = $urandom_range(0, 99) < p_redirect;
      len      = random_len();
      void'(try_notice(src, $urandom_range(0, 1), np, redirect, len,
                       redirect && $urandom_range(0, 99) < p_retire));
    end
    drive_channel();
  endtask

  task automatic run(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      step();
    end
  endtask

  function automatic bit all_settled();
    if (ch_item >= 0 || rch_item >= 0 || out_item >= 0 || return_pool.size() != 0) begin
      return 1'b0;
    end
    for (int s = 0; s < NUM_PORTS; s++) begin
      if (direct_rd[s] != direct_wr[s]) return 1'b0;
    end
    for (int i = 0; i < n_items; i++) begin
      if (!it_done[i] && !it_retire[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drain(input string phase);
    int waited;
    gen_enable = 1'b0;
    ready_mode = 0;
    waited     = 0;
    while (!all_settled() && waited < 5000) begin
      step();
      waited++;
    end
    run(30);
    if (!all_settled()) begin
      fail($sformatf("%s: items left undelivered", phase));
    end
    for (int st = 0; st < NSTREAM; st++) begin
      if (st / NUM_VC == PORT) continue;
      if (cred_posted[st] != POSTED_DEPTH || cred_np[st] != NP_DEPTH) begin
        fail($sformatf("%s: stream %0d credits %0d/%0d not all back", phase, st, cred_posted[st], cred_np[st]));
      end
    end
    if (cred_pool != POOL) fail($sformatf("%s: pool credits %0d of %0d", phase, cred_pool, POOL));
    if (cred_untracked != HOLD_RESERVE) fail($sformatf("%s: untracked credits %0d", phase, cred_untracked));
    if (xbar_dst_stream_empty !== '1) fail($sformatf("%s: stream_empty %b", phase, xbar_dst_stream_empty));
    if (xbar_dst_untracked_empty !== 1'b1) fail($sformatf("%s: untracked_empty low", phase));
    if (untracked_due.size() != 0) fail($sformatf("%s: %0d untracked_left pulses missing", phase, untracked_due.size()));
    $display("%s: items %0d, delivered %0d, retired %0d, errors %0d", phase, n_items, delivered, retired, errors);
  endtask

  // Runs one notice and its direct data with nothing else in flight and
  // returns the number of edges from the data at the pins to its header.
  task automatic directed_write(input int src, input int len, input int stall_at, input int stall_len,
                                output int latency);
    int id;
    int waited;
    gen_enable = 1'b0;
    ready_mode = 0;
    p_gap      = 0;
    @(negedge clk);
    rp_tx_ready = 1'b1;
    check_outputs(1'b1);
    xbar_dst_note_valid = 1'b0;
    void'(try_notice(src, 0, 1'b0, 1'b0, len, 1'b0));
    id = n_items - 1;
    if (trace) $display("directed item %0d len %0d hdr %h due %0d", id, it_len[id], it_hdr[id], it_due[id]);
    drive_channel();
    waited = 0;
    while (!it_done[id] && waited < 200) begin
      @(negedge clk);
      if (stall_at >= 0 && it_sent_cyc[id] >= 0 && cyc >= it_sent_cyc[id] + stall_at && cyc < it_sent_cyc[id] + stall_at + stall_len) begin
        rp_tx_ready = 1'b0;
      end else begin
        rp_tx_ready = 1'b1;
      end
      check_outputs(rp_tx_ready);
      xbar_dst_note_valid = 1'b0;
      drive_channel();
      waited++;
    end
    latency = it_shown_cyc[id] - it_sent_cyc[id];
  endtask

  // A retired head is popped by a grant in the cycle that the next direct
  // write of its stream is claimed, and a second one-flit write follows. The
  // second write must not be taken for the head. The offset of the writes
  // is swept so that the grant cycle is met whatever the pipeline depth.
  task automatic directed_retire_race(input int offset);
    int head;
    int first;
    int second;
    int waited;
    gen_enable = 1'b0;
    ready_mode = 0;
    p_gap      = 0;
    void'(try_notice(1, 1, 1'b0, 1'b1, 2, 1'b1));
    head = n_items - 1;
    it_due[head] = cyc + 1000;
    step();
    void'(try_notice(1, 1, 1'b0, 1'b0, 1, 1'b0));
    first = n_items - 1;
    it_due[first] = cyc + 1000;
    step();
    void'(try_notice(1, 1, 1'b0, 1'b0, 1, 1'b0));
    second = n_items - 1;
    it_due[second] = cyc + 1000;
    run(4);
    it_due[head]   = cyc + 1;
    it_due[first]  = cyc + 1 + offset;
    it_due[second] = cyc + 1 + offset;
    waited = 0;
    while (waited < 100 && !it_done[second]) begin
      step();
      waited++;
    end
    if (it_sent_cyc[first] != it_sent_cyc[head] + offset || it_sent_cyc[second] != it_sent_cyc[first] + 1) begin
      fail($sformatf("retire race %0d: writes not sent as planned", offset));
    end
    drain($sformatf("retire race %0d", offset));
  endtask

  // Retire pops from eight streams run while one source sends one-flit
  // writes that each bypass, so that two entries retire in most cycles.
  task automatic directed_credit_burst();
    int heads[$];
    int reads[$];
    int srcs[4];
    srcs = '{0, 1, 3, 4};
    gen_enable = 1'b0;
    ready_mode = 0;
    p_gap      = 0;
    for (int k = 0; k < 4; k++) begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        step();
        void'(try_notice(srcs[k], vc, 1'b0, 1'b1, 1, 1'b1));
        heads.push_back(n_items - 1);
        it_due[n_items - 1] = cyc + 1000;
        for (int r = 0; r < NP_DEPTH; r++) begin
          step();
          void'(try_notice(srcs[k], vc, 1'b1, 1'b1, 0, 1'b1));
          reads.push_back(n_items - 1);
          it_due[n_items - 1] = cyc + 2;
        end
      end
    end
    run(40);
    foreach (heads[h]) begin
      it_due[heads[h]] = cyc;
    end
    // one-flit direct writes from source 5, one notice a cycle while credits last
    for (int c = 0; c < 80; c++) begin
      @(negedge clk);
      rp_tx_ready = 1'b1;
      check_outputs(1'b1);
      xbar_dst_note_valid = 1'b0;
      if (c < 70) begin
        void'(try_notice(5, 0, 1'b0, 1'b0, 1, 1'b0));
      end
      drive_channel();
    end
    drain("credit burst");
  endtask

  // A one-flit write is shown and held by a stalled root port, and a second
  // one arrives behind it. The second must be shown in the cycle after the
  // first is taken.
  task automatic directed_stall_follow();
    int first;
    int second;
    int release_cyc;
    int waited;
    bit ready_now;
    gen_enable = 1'b0;
    p_gap      = 0;
    first      = -1;
    second     = -1;
    waited     = 0;
    release_cyc = -1;
    while (waited < 100 && (second < 0 || !it_done[second])) begin
      @(negedge clk);
      xbar_dst_note_valid = 1'b0;
      if (waited == 0) begin
        void'(try_notice(0, 0, 1'b0, 1'b0, 1, 1'b0));
        first = n_items - 1;
      end
      if (waited == 6) begin
        void'(try_notice(1, 0, 1'b0, 1'b0, 1, 1'b0));
        second = n_items - 1;
      end
      drive_channel();
      ready_now = waited >= 20;
      if (ready_now && release_cyc < 0) begin
        release_cyc = cyc;
      end
      rp_tx_ready = ready_now;
      check_outputs(ready_now);
      waited++;
    end
    if (second < 0 || it_shown_cyc[second] != release_cyc + 1) begin
      fail($sformatf("stall follow: second write shown at %0d, first taken at %0d",
                     second < 0 ? -1 : it_shown_cyc[second], release_cyc + 1));
    end
    drain("stall follow");
  endtask

  // A full stream's head bypasses and then stalls, and a new notice reuses
  // the freed tracker entry while the rest of the head is still written and
  // read back. The head's beats must stay in its own slot.
  task automatic directed_ring_wrap();
    int head;
    int later[$];
    int extra;
    int waited;
    bit ready_now;
    if (POSTED_DEPTH + 1 > POOL) begin
      $display("ring wrap: not run, a stream of %0d entries cannot fill with %0d pool slots", POSTED_DEPTH, POOL);
      return;
    end
    gen_enable = 1'b0;
    ready_mode = 0;
    p_gap      = 0;
    step();
    void'(try_notice(3, 0, 1'b0, 1'b0, 8, 1'b0));
    head = n_items - 1;
    it_due[head] = cyc + 1000;
    for (int k = 1; k < POSTED_DEPTH; k++) begin
      step();
      void'(try_notice(3, 0, 1'b0, 1'b1, 1, 1'b0));
      later.push_back(n_items - 1);
      it_due[n_items - 1] = cyc + 1000;
    end
    run(4);
    it_due[head] = cyc + 1;
    extra  = -1;
    waited = 0;
    while (waited < 60) begin
      @(negedge clk);
      xbar_dst_note_valid = 1'b0;
      ready_now   = !(it_shown_cyc[head] >= 0 && cyc < it_shown_cyc[head] + 16);
      rp_tx_ready = ready_now;
      check_outputs(ready_now);
      if (extra < 0 && it_sent[head] && cred_posted[stream_of(3, 0)] > 0) begin
        void'(try_notice(3, 0, 1'b0, 1'b0, 8, 1'b0));
        extra = n_items - 1;
      end
      drive_channel();
      waited++;
    end
    if (extra < 0) begin
      fail("ring wrap: the freed entry was not noticed again");
    end
    foreach (later[k]) begin
      it_due[later[k]] = cyc;
    end
    drain("ring wrap");
  endtask

  // A write claims its stream head while the output queue is full, and the
  // next one-flit write of that stream arrives in the cycle that the queue
  // frees. The second write must not be taken for the head.
  task automatic directed_claim_race();
    int first;
    int second;
    int waited;
    bit ready_now;
    gen_enable = 1'b0;
    p_gap      = 0;
    first      = -1;
    second     = -1;
    waited     = 0;
    while (waited < 300 && (second < 0 || !it_done[second])) begin
      @(negedge clk);
      xbar_dst_note_valid = 1'b0;
      case (waited)
        0: void'(try_notice(4, 0, 1'b0, 1'b0, 4, 1'b0));
        3: begin
          void'(try_notice(1, 0, 1'b0, 1'b0, 1, 1'b0));
          first = n_items - 1;
        end
        4: begin
          void'(try_notice(1, 0, 1'b0, 1'b0, 1, 1'b0));
          second = n_items - 1;
        end
        default: ;
      endcase
      drive_channel();
      ready_now   = second >= 0 && it_sent[second];
      rp_tx_ready = ready_now;
      check_outputs(ready_now);
      waited++;
    end
    if (first >= 0 && second >= 0 && it_sent_cyc[second] != it_sent_cyc[first] + 1) begin
      fail("claim race: the two writes were not sent back to back");
    end
    drain("claim race");
  endtask

  // ---------------------------------------------------------------- coverage
  // Counts of internal events, printed at the end, to show that the random
  // traffic reaches the cases that the ordering rules depend on. A read wait
  // is a read noticed behind a posted write of its stream still held.
  // Round robin: a request held high loses to at most every other request
  // once before it wins.
  int lost [NUM_STREAMS+1];

  always @(posedge clk) begin
    for (int i = 0; i <= NUM_STREAMS; i++) begin
      if (!rst_n || !dut.req[i] || dut.u_arbiter.winner[i]) begin
        lost[i] <= 0;
      end else if (|dut.u_arbiter.winner) begin
        lost[i] <= lost[i] + 1;
        if (lost[i] + 1 > NUM_STREAMS) begin
          fail($sformatf("request %0d lost %0d times in a row", i, lost[i] + 1));
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(dut.u_credit.count) > cov_free_depth) begin
        cov_free_depth <= int'(dut.u_credit.count);
      end
      cov_bypass     <= cov_bypass + int'(dut.bypass_start);
      cov_fallback   <= cov_fallback + int'(dut.u_feed.cont_fail);
      cov_chain      <= cov_chain + int'(dut.u_feed.cont_end & dut.u_feed.desc_go);
      cov_retire_pop <= cov_retire_pop + int'(dut.grant_retire);
      cov_untracked  <= cov_untracked + int'(dut.untracked_sop);
    end
  end

  // ---------------------------------------------------------------- sequence
  int seed;
  int cycles;
  int latency;
  int window_start;
  int window_beats;
  int ready_cycles;
  int stall_modes [3] = '{1, 3, 5};

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("egress_tb: seed %0d, %0d random cycles", seed, cycles);

    n_items        = 0;
    errors         = 0;
    beats_out      = 0;
    delivered      = 0;
    retired        = 0;
    ch_item        = -1;
    ch_pause       = 0;
    rch_item       = -1;
    out_item       = -1;
    prev_valid     = 1'b0;
    prev_ready     = 1'b1;
    ready_hold     = 0;
    ready_level    = 1'b1;
    gen_enable     = 1'b0;
    only_src_mask  = 8'h3f;
    long_writes    = 1'b0;
    cred_pool      = POOL;
    cred_untracked = HOLD_RESERVE;
    for (int st = 0; st < NSTREAM; st++) begin
      cred_posted[st] = POSTED_DEPTH;
      cred_np[st]     = NP_DEPTH;
      posted_rd[st]   = 0;
      posted_wr[st]   = 0;
    end
    for (int st = 0; st < NSTREAM; st++) begin
      tag_of_src[st] = $urandom_range(0, 255);
    end
    for (int s = 0; s < NUM_PORTS; s++) begin
      direct_rd[s]  = 0;
      direct_wr[s]  = 0;
    end

    port_id             = 3'(PORT);
    rst_n               = 1'b0;
    rp_tx_ready         = 1'b0;
    xbar_dst_note_valid = 1'b0;
    xbar_dst_valid      = 1'b0;
    xbar_dst_note_src      = '0;
    xbar_dst_note_vc       = '0;
    xbar_dst_note_np       = '0;
    xbar_dst_note_redirect = '0;
    xbar_dst_note_len      = '0;
    xbar_dst_note_tag      = '0;
    xbar_dst_sop     = '0;
    xbar_dst_eop     = '0;
    xbar_dst_hdr     = '0;
    xbar_dst_data    = '0;
    xbar_dst_src     = '0;
    xbar_ret_valid   = 1'b0;
    xbar_ret_sop     = '0;
    xbar_ret_hdr     = '0;
    xbar_ret_data    = '0;
    xbar_ret_src     = '0;
    xbar_ret_tracked = '0;
    xbar_ret_retire  = '0;
    xbar_ret_tag     = '0;
    cyc            = 0;
    cov_bypass     = 0;
    cov_fallback   = 0;
    cov_chain      = 0;
    cov_retire_pop = 0;
    cov_read_wait  = 0;
    cov_untracked  = 0;
    cov_free_depth = 0;
    repeat (5) @(negedge clk);
    if (rp_tx_valid !== 1'b0 || xbar_dst_entry_free !== 1'b0 || xbar_dst_slot_free !== 1'b0 ||
        xbar_dst_untracked_free !== 1'b0 || xbar_dst_untracked_left !== 1'b0) begin
      fail("output valid or credit not low in reset");
    end
    rst_n = 1'b1;
    @(negedge clk);
    if (xbar_dst_stream_empty !== '1 || xbar_dst_untracked_empty !== 1'b1) begin
      fail("status not empty after reset");
    end

    // ---------------------------------------------------------------- latency
    directed_write(0, 1, -1, 0, latency);
    $display("latency: one-flit direct write, header %0d edges after its pins", latency);
    if (latency != 3) fail($sformatf("one-flit bypass latency %0d, expected 3", latency));
    directed_write(5, 8, -1, 0, latency);
    $display("latency: eight-flit direct write, header %0d edges after its pins", latency);
    if (latency != 3) fail($sformatf("eight-flit bypass latency %0d, expected 3", latency));
    directed_write(3, 8, 5, 6, latency);
    $display("latency: eight-flit write stalled at beat 2, header %0d edges after its pins", latency);
    if (latency != 3) fail($sformatf("stalled bypass latency %0d, expected 3", latency));

    // short stalls at every beat of a bypassed write, so that its rest is
    // read back from the hold buffer right behind the write
    for (int at = 3; at < 11; at++) begin
      for (int stall = 1; stall < 4; stall++) begin
        directed_write(1, 8, at, stall, latency);
      end
    end
    drain("directed");
    directed_claim_race();
    directed_stall_follow();
    for (int offset = 1; offset < 6; offset++) begin
      directed_retire_race(offset);
    end
    directed_credit_burst();
    directed_ring_wrap();

    // ---------------------------------------------------------------- throughput of direct writes
    // Two sources send 256-byte writes back to back, and the output must
    // follow the input without a gap.
    gen_enable    = 1'b1;
    ready_mode    = 0;
    p_notice      = 40;
    p_redirect    = 0;
    p_read        = 0;
    p_retire      = 0;
    p_untracked   = 0;
    p_gap         = 0;
    only_src_mask = 8'h03;
    long_writes   = 1'b1;
    run(200);
    window_start = beats_out;
    run(1000);
    window_beats = beats_out - window_start;
    $display("throughput: %0d beats in 1000 cycles, direct 256-byte writes", window_beats);
    if (window_beats < 990) fail($sformatf("direct throughput %0d beats per 1000 cycles", window_beats));
    drain("throughput");

    // ---------------------------------------------------------------- throughput with a stalling root port
    // Every cycle that the root port is ready must take a beat while the
    // input keeps the egress full.
    foreach (stall_modes[m]) begin
      gen_enable    = 1'b1;
      ready_mode    = stall_modes[m];
      only_src_mask = 8'h03;
      run(200);
      window_start = beats_out;
      ready_cycles = 0;
      for (int c = 0; c < 1000; c++) begin
        step();
        ready_cycles += int'(rp_tx_ready);
      end
      window_beats = beats_out - window_start;
      $display("throughput: %0d beats in %0d ready cycles, ready mode %0d, direct 256-byte writes",
               window_beats, ready_cycles, ready_mode);
      if (window_beats * 100 < ready_cycles * 97) begin
        fail($sformatf("stalled throughput below 97 percent of ready cycles in ready mode %0d", ready_mode));
      end
      drain("stalled throughput");
    end

    // ---------------------------------------------------------------- throughput with redirects
    gen_enable    = 1'b1;
    p_redirect    = 50;
    only_src_mask = 8'h3f;
    run(300);
    window_start = beats_out;
    run(2000);
    window_beats = beats_out - window_start;
    $display("throughput: %0d beats in 2000 cycles, half redirected 256-byte writes", window_beats);
    drain("redirect throughput");

    // ---------------------------------------------------------------- random traffic
    gen_enable  = 1'b1;
    long_writes = 1'b0;
    p_notice    = 35;
    p_redirect  = 40;
    p_read      = 15;
    p_retire    = 25;
    p_untracked = 10;
    p_gap       = 10;
    for (int phase = 0; phase < 6; phase++) begin
      ready_mode = phase;
      run(cycles / 4);
    end

    // light traffic with a stalling root port, so that writes often find
    // the output idle and then stall inside the bypass
    p_notice   = 6;
    ready_mode = 1;
    run(cycles / 4);
    drain("random");

    $display("coverage: bypass %0d, fallback %0d, bypass then queued %0d, retire pops %0d, read waits %0d, untracked %0d",
             cov_bypass, cov_fallback, cov_chain, cov_retire_pop, cov_read_wait, cov_untracked);
    $display("coverage: deepest entry credit queue %0d", cov_free_depth);
    if (errors != 0) begin
      $fatal(1, "egress_tb: FAIL with %0d errors", errors);
    end
    $display("egress_tb: PASS");
    $finish;
  end

endmodule
