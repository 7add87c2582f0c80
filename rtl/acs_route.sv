// ============================================================================
// acs_route.sv : route decision, request issue and fence
// ============================================================================

module acs_route
  import acs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               update_hold,
  input  logic               rx_idle,
  input  logic               launch_idle,

  input  logic               tlp_start,
  input  logic [3:0]         tlp_slot,
  input  logic [HDR_W-1:0]   tlp_hdr,
  input  logic               tlp_end,
  input  logic               tlp_end_malformed,

  input  logic               look_valid,
  input  logic               look_blocked,
  input  logic               look_upstream,
  input  logic               look_redirect,
  input  logic [2:0]         look_port,

  output logic               free_drop,
  output logic [3:0]         free_drop_slot,
  output logic               count_malformed,
  output logic               count_blocked,

  output logic               xbar_src_req_valid,
  output logic [1:0]         xbar_src_req_kind,
  output logic               xbar_src_req_np,
  output logic [2:0]         xbar_src_req_dest,
  output logic               xbar_src_req_vc,
  output logic [3:0]         xbar_src_req_len,
  output logic [TAG_W-1:0]   xbar_src_req_tag,
  input  logic               xbar_src_req_credit,
  input  logic               xbar_src_gnt,
  input  logic               xbar_src_fence_done,

  output logic               fetch_valid,
  output logic [3:0]         fetch_slot,
  output logic [1:0]         fetch_kind,
  output logic [2:0]         fetch_dest,
  output logic [3:0]         fetch_len,
  output logic [TAG_W-1:0]   fetch_tag,
  input  logic               fetch_take,
  output logic               fence_load,
  output logic               grant,

  output logic               drained,
  output logic               fence_done
);

  localparam int QUEUE_DEPTH = ING_SLOTS;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic credit_q;
  logic gnt_q;
  logic fence_done_in_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q        <= 1'b0;
      gnt_q           <= 1'b0;
      fence_done_in_q <= 1'b0;
    end else begin
      credit_q        <= xbar_src_req_credit;
      gnt_q           <= xbar_src_gnt;
      fence_done_in_q <= xbar_src_fence_done;
    end
  end

  // --------------------------------------------------------------------------
  // Arrival queue
  // --------------------------------------------------------------------------

  // One entry per TLP in arrival order, from its first beat to its decision.
  // It never holds more TLPs than there are ingress slots.
  logic [4:0] start_ptr_q;
  logic [4:0] look_ptr_q;
  logic [4:0] end_ptr_q;
  logic [4:0] head_ptr_q;

  logic [3:0] arr_slot      [QUEUE_DEPTH];
  logic [3:0] arr_len       [QUEUE_DEPTH];
  logic [1:0] arr_kind      [QUEUE_DEPTH];
  logic       arr_vc        [QUEUE_DEPTH];
  logic       arr_looked    [QUEUE_DEPTH];
  logic       arr_blocked   [QUEUE_DEPTH];
  logic       arr_upstream  [QUEUE_DEPTH];
  logic       arr_redirect  [QUEUE_DEPTH];
  logic [2:0] arr_port      [QUEUE_DEPTH];
  logic       arr_ended     [QUEUE_DEPTH];
  logic       arr_malformed [QUEUE_DEPTH];

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_arrival
    logic start_here;
    logic look_here;
    logic end_here;

    assign start_here = tlp_start & (start_ptr_q[3:0] == 4'(entry));
    assign look_here  = look_valid & (look_ptr_q[3:0] == 4'(entry));
    assign end_here   = tlp_end & (end_ptr_q[3:0] == 4'(entry));

    always_ff @(posedge clk) begin
      if (start_here) begin
        arr_slot[entry] <= tlp_slot;
        arr_len[entry]  <= tlp_hdr[HDR_LEN_LO +: 4];
        arr_kind[entry] <= tlp_hdr[HDR_KIND_LO +: 2];
        arr_vc[entry]   <= tlp_hdr[HDR_VC];
      end
      if (look_here) begin
        arr_blocked[entry]  <= look_blocked;
        arr_upstream[entry] <= look_upstream;
        arr_redirect[entry] <= look_redirect;
        arr_port[entry]     <= look_port;
      end
      if (end_here) begin
        arr_malformed[entry] <= tlp_end_malformed;
      end
    end

    always_ff @(posedge clk) begin
      if (start_here) begin
        arr_looked[entry] <= 1'b0;
        arr_ended[entry]  <= 1'b0;
      end else begin
        if (look_here) begin
          arr_looked[entry] <= 1'b1;
        end
        if (end_here) begin
          arr_ended[entry] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  // Lookups and ends arrive in arrival order, so when the head has not seen
  // its own yet, a result arriving this cycle must be the head's. Taking it
  // straight from the input saves the write-back cycle.
  logic [3:0] head;
  logic       has_head;
  logic       head_looked;
  logic       head_ended;
  logic       decide;
  logic       malformed;
  logic       blocked;
  logic       upstream;
  logic       redirect;
  logic [2:0] port;
  logic [1:0] kind;
  logic       drop_malformed;
  logic       drop_blocked;
  logic       push;
  logic [1:0] request_kind;

  assign head        = head_ptr_q[3:0];
  assign has_head    = (head_ptr_q != start_ptr_q);
  assign head_looked = arr_looked[head];
  assign head_ended  = arr_ended[head];
  assign decide      = has_head & (head_looked | look_valid) & (head_ended | tlp_end);

  assign malformed = head_ended ? arr_malformed[head] : tlp_end_malformed;
  assign blocked   = head_looked ? arr_blocked[head] : look_blocked;
  assign upstream  = head_looked ? arr_upstream[head] : look_upstream;
  assign redirect  = head_looked ? arr_redirect[head] : look_redirect;
  assign port      = head_looked ? arr_port[head] : look_port;
  assign kind      = arr_kind[head];

  assign drop_malformed = decide & malformed;
  assign drop_blocked   = decide & ~malformed & blocked;
  assign push           = decide & ~malformed & ~blocked;

  always_comb begin
    if (upstream || kind[1]) begin
      request_kind = REQ_UPSTREAM;
    end else if (redirect) begin
      request_kind = REQ_REDIRECT;
    end else begin
      request_kind = REQ_DIRECT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ptr_q <= 5'd0;
      look_ptr_q  <= 5'd0;
      end_ptr_q   <= 5'd0;
      head_ptr_q  <= 5'd0;
    end else begin
      start_ptr_q <= start_ptr_q + 5'(tlp_start);
      look_ptr_q  <= look_ptr_q + 5'(look_valid);
      end_ptr_q   <= end_ptr_q + 5'(tlp_end);
      head_ptr_q  <= head_ptr_q + 5'(decide);
    end
  end

  // Drops free their slot and count at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_drop       <= 1'b0;
      count_malformed <= 1'b0;
      count_blocked   <= 1'b0;
    end else begin
      free_drop       <= drop_malformed | drop_blocked;
      count_malformed <= drop_malformed;
      count_blocked   <= drop_blocked;
    end
  end

  always_ff @(posedge clk) begin
    free_drop_slot <= arr_slot[head];
  end

  // --------------------------------------------------------------------------
  // Pending requests
  // --------------------------------------------------------------------------

  // Decided requests in order, from the decision until the launch engine
  // takes them. Every entry still holds its ingress slot, so the list cannot
  // overflow.
  logic [4:0] tail_ptr_q;
  logic [4:0] issue_ptr_q;
  logic [4:0] fetch_ptr_q;

  logic [3:0] pend_slot [QUEUE_DEPTH];
  logic [1:0] pend_kind [QUEUE_DEPTH];
  logic [2:0] pend_dest [QUEUE_DEPTH];
  logic       pend_np   [QUEUE_DEPTH];
  logic       pend_vc   [QUEUE_DEPTH];
  logic [3:0] pend_len  [QUEUE_DEPTH];
  logic [TAG_W-1:0] pend_tag [QUEUE_DEPTH];

  logic [3:0] push_slot;
  logic [2:0] push_dest;
  logic [3:0] push_len;

  assign push_slot = arr_slot[head];
  assign push_dest = (request_kind == REQ_UPSTREAM) ? 3'd0 : port;
  assign push_len  = arr_len[head];

  // Unit tags count per target egress and VC over direct and redirect
  // requests only, so a tag cannot repeat among a stream's open entries.
  // Tags are given in decision order, which is also the issue order.
  logic [TAG_W-1:0] tag_q [NUM_PORTS][NUM_VC];
  logic             push_tracked;
  logic [TAG_W-1:0] dest_tag;
  logic [TAG_W-1:0] push_tag;

  // A tracked request always goes to the window's port, so the tag is read
  // by that port ahead of the decision. Only a port outside the root ports
  // can pass the table's end, and its request then goes upstream untracked.
  assign push_tracked = (request_kind == REQ_DIRECT) | (request_kind == REQ_REDIRECT);
  assign dest_tag     = (port < 3'(NUM_PORTS)) ? tag_q[port][arr_vc[head]] : '0;
  assign push_tag     = push_tracked ? dest_tag : '0;

  for (genvar dest = 0; dest < NUM_PORTS; dest++) begin : g_tag_dest
    for (genvar vc = 0; vc < NUM_VC; vc++) begin : g_tag_vc
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          tag_q[dest][vc] <= '0;
        end else if (push && push_tracked && (push_dest == 3'(dest)) && (arr_vc[head] == 1'(vc))) begin
          tag_q[dest][vc] <= tag_q[dest][vc] + 1'b1;
        end
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_pending
    always_ff @(posedge clk) begin
      if (push && (tail_ptr_q[3:0] == 4'(entry))) begin
        pend_slot[entry] <= push_slot;
        pend_kind[entry] <= request_kind;
        pend_dest[entry] <= push_dest;
        pend_np[entry]   <= (kind == KIND_MRD) | (kind == KIND_NPOTH);
        pend_vc[entry]   <= arr_vc[head];
        pend_len[entry]  <= push_len;
        pend_tag[entry]  <= push_tag;
      end
    end
  end

  // Oldest entry, held in registers for the launch engine. It is loaded from
  // the entry behind it when taken, or straight from the decision when the
  // list runs empty, so a new request still reaches the engine in the cycle
  // after its decision.
  logic       fetch_valid_q;
  logic [3:0] fetch_slot_q;
  logic [1:0] fetch_kind_q;
  logic [2:0] fetch_dest_q;
  logic [3:0] fetch_len_q;
  logic [TAG_W-1:0] fetch_tag_q;
  logic [4:0] after_ptr;
  logic       after_pushed;
  logic       load_push;

  assign after_ptr    = fetch_ptr_q + 5'd1;
  assign after_pushed = (after_ptr == tail_ptr_q);
  assign load_push    = ~fetch_valid_q | (fetch_take & after_pushed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
    end else if (load_push) begin
      fetch_valid_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (load_push) begin
      fetch_slot_q <= push_slot;
      fetch_kind_q <= request_kind;
      fetch_dest_q <= push_dest;
      fetch_len_q  <= push_len;
      fetch_tag_q  <= push_tag;
    end else if (fetch_take) begin
      fetch_slot_q <= pend_slot[after_ptr[3:0]];
      fetch_kind_q <= pend_kind[after_ptr[3:0]];
      fetch_dest_q <= pend_dest[after_ptr[3:0]];
      fetch_len_q  <= pend_len[after_ptr[3:0]];
      fetch_tag_q  <= pend_tag[after_ptr[3:0]];
    end
  end

  assign fetch_valid = fetch_valid_q;
  assign fetch_slot  = fetch_slot_q;
  assign fetch_kind  = fetch_kind_q;
  assign fetch_dest  = fetch_dest_q;
  assign fetch_len   = fetch_len_q;
  assign fetch_tag   = fetch_tag_q;

  // --------------------------------------------------------------------------
  // Request issue
  // --------------------------------------------------------------------------

  logic [2:0]       credits_q;
  logic [2:0]       outstanding_q;
  logic [2:0]       outstanding_d;
  logic             outstanding_any_q;
  logic             fence_sent_q;
  logic             fence_wait_q;
  logic             drained_q;
  logic             fence_done_q;

  logic       issue_pending;
  logic       issue_fence;
  logic       issue;
  logic       has_credit;
  logic [3:0] issue_entry;

  // A credit registered at the pin is spent in the same cycle, which closes
  // the loop in four cycles so that four credits carry a request a cycle.
  assign has_credit    = (credits_q != 3'd0) | credit_q;
  assign issue_entry   = issue_ptr_q[3:0];
  assign issue_pending = (issue_ptr_q != tail_ptr_q) & has_credit;
  assign issue_fence   = (issue_ptr_q == tail_ptr_q) & has_credit
                       & update_hold & drained_q & ~fence_sent_q & ~fence_wait_q;
  assign issue         = issue_pending | issue_fence;

  // A grant with no request outstanding is ignored.
  assign grant         = gnt_q & outstanding_any_q;
  assign outstanding_d = outstanding_q + 3'(issue) - 3'(grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_ptr_q    <= 5'd0;
      issue_ptr_q   <= 5'd0;
      fetch_ptr_q   <= 5'd0;
      credits_q     <= 3'(REQ_QUEUE_DEPTH);
      outstanding_q     <= 3'd0;
      outstanding_any_q <= 1'b0;
    end else begin
      tail_ptr_q    <= tail_ptr_q + 5'(push);
      issue_ptr_q   <= issue_ptr_q + 5'(issue_pending);
      fetch_ptr_q   <= fetch_ptr_q + 5'(fetch_take);
      credits_q     <= credits_q - 3'(issue) + 3'(credit_q);
      outstanding_q     <= outstanding_d;
      outstanding_any_q <= (outstanding_d != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_src_req_valid <= 1'b0;
      xbar_src_req_kind  <= 2'd0;
      xbar_src_req_np    <= 1'b0;
      xbar_src_req_dest  <= 3'd0;
      xbar_src_req_vc    <= 1'b0;
      xbar_src_req_len   <= 4'd0;
      xbar_src_req_tag   <= '0;
    end else begin
      xbar_src_req_valid <= issue;
      if (issue_pending) begin
        xbar_src_req_kind <= pend_kind[issue_entry];
        xbar_src_req_np   <= pend_np[issue_entry];
        xbar_src_req_dest <= pend_dest[issue_entry];
        xbar_src_req_vc   <= pend_vc[issue_entry];
        xbar_src_req_len  <= pend_len[issue_entry];
        xbar_src_req_tag  <= pend_tag[issue_entry];
      end else if (issue_fence) begin
        xbar_src_req_kind <= REQ_FENCE;
        xbar_src_req_np   <= 1'b0;
        xbar_src_req_dest <= 3'd0;
        xbar_src_req_vc   <= 1'b0;
        xbar_src_req_len  <= 4'd0;
        xbar_src_req_tag  <= '0;
      end
    end
  end

  assign fence_load = issue_fence;

  // --------------------------------------------------------------------------
  // Drain and fence
  // --------------------------------------------------------------------------

  // fence_wait stays set until the fence's done pulse, even across a clear
  // of update_hold, so that a late pulse is never credited to the next hold.
  logic empty;

  assign empty = rx_idle
               & (head_ptr_q == start_ptr_q)
               & (fetch_ptr_q == tail_ptr_q)
               & launch_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_q    <= 1'b0;
      fence_sent_q <= 1'b0;
      fence_wait_q <= 1'b0;
      fence_done_q <= 1'b0;
    end else begin
      if (!update_hold) begin
        drained_q <= 1'b0;
      end else if (empty) begin
        drained_q <= 1'b1;
      end

      if (!update_hold) begin
        fence_sent_q <= 1'b0;
      end else if (issue_fence) begin
        fence_sent_q <= 1'b1;
      end

      if (issue_fence) begin
        fence_wait_q <= 1'b1;
      end else if (fence_done_in_q) begin
        fence_wait_q <= 1'b0;
      end

      if (!update_hold) begin
        fence_done_q <= 1'b0;
      end else if (fence_done_in_q && fence_sent_q && fence_wait_q) begin
        fence_done_q <= 1'b1;
      end
    end
  end

  assign drained    = drained_q;
  assign fence_done = fence_done_q;

endmodule
