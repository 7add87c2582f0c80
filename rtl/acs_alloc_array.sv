// ============================================================================
// acs_alloc_array.sv : request queues, allocators and source credits
// ============================================================================

module acs_alloc_array
  import acs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // ---------------------------------------------------------------- requests from the partitions
  input  logic [NUM_PORTS-1:0]              req_valid,
  input  logic [NUM_PORTS-1:0][1:0]         req_kind,
  input  logic [NUM_PORTS-1:0]              req_np,
  input  logic [NUM_PORTS-1:0][2:0]         req_dest,
  input  logic [NUM_PORTS-1:0]              req_vc,
  input  logic [NUM_PORTS-1:0][3:0]         req_len,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]   req_tag,
  output logic [NUM_PORTS-1:0]              gnt,
  output logic [NUM_PORTS-1:0]              req_credit,

  // ---------------------------------------------------------------- upstream credits, registered
  input  logic [NUM_PORTS-1:0]              up_credit_in,

  // ---------------------------------------------------------------- egress credit returns, registered
  input  logic [NUM_PORTS-1:0]              entry_free,
  input  logic [NUM_PORTS-1:0][2:0]         entry_src,
  input  logic [NUM_PORTS-1:0]              entry_vc,
  input  logic [NUM_PORTS-1:0]              entry_np,
  input  logic [NUM_PORTS-1:0]              slot_free,

  // ---------------------------------------------------------------- entry notices
  output logic [NUM_PORTS-1:0]              note_valid,
  output logic [NUM_PORTS-1:0][2:0]         note_src,
  output logic [NUM_PORTS-1:0]              note_vc,
  output logic [NUM_PORTS-1:0]              note_np,
  output logic [NUM_PORTS-1:0]              note_redirect,
  output logic [NUM_PORTS-1:0][3:0]         note_len,
  output logic [NUM_PORTS-1:0][TAG_W-1:0]   note_tag,

  // ---------------------------------------------------------------- egress owners
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0] route_sel,
  output logic [NUM_PORTS-1:0][2:0]           route_src
);

  // ---------------------------------------------------------------- decoded request word
  // Requests are decoded on the way into the queue, so that the allocators
  // read ready-made flags. The word is zero above the queue's fill level,
  // so an empty queue wants nothing.
  localparam int WORD_W  = TAG_W + 4 + 3 + 1 + 1 + 1 + 1 + 1 + 1 + NUM_PORTS;
  localparam int UPCRD_W = $clog2(UP_CREDITS + 1) + 1;

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] head_want;
  logic [NUM_PORTS-1:0]                head_direct;
  logic [NUM_PORTS-1:0]                head_redirect;
  logic [NUM_PORTS-1:0]                head_up;
  logic [NUM_PORTS-1:0]                head_np;
  logic [NUM_PORTS-1:0]                head_vc;
  logic [NUM_PORTS-1:0]                head_len_nz;
  logic [NUM_PORTS-1:0][3:0]           head_len;
  logic [NUM_PORTS-1:0][2:0]           head_beats_less_one;
  logic [NUM_PORTS-1:0][TAG_W-1:0]     head_tag;

  logic [NUM_PORTS-1:0]                src_free;
  logic [NUM_PORTS-1:0]                up_ok;
  logic [NUM_PORTS-1:0]                up_gnt;
  logic [NUM_PORTS-1:0]                gnt_any;

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] alloc_gnt_src;

  // ---------------------------------------------------------------- queues
  for (genvar s = 0; s < NUM_PORTS; s++) begin : g_queue
    logic [NUM_PORTS-1:0] push_want;
    logic [2:0]           push_beats_less_one;
    logic [WORD_W-1:0]    push_word;
    logic [WORD_W-1:0]    head_word;

    always_comb begin
      for (int e = 0; e < NUM_PORTS; e++) begin
        push_want[e] = !req_kind[s][1] && req_dest[s] == 3'(e);
      end
    end

    assign push_beats_less_one = req_kind[s] == REQ_FENCE || req_len[s] == '0 ? 3'd0 : 3'(req_len[s] - 1'b1);

    assign push_word = {req_tag[s],
                        req_len[s],
                        push_beats_less_one,
                        req_len[s] != '0,
                        req_vc[s],
                        req_np[s],
                        req_kind[s][1],
                        req_kind[s] == REQ_REDIRECT,
                        req_kind[s] == REQ_DIRECT,
                        push_want};

    acs_req_queue #(
      .WIDTH (WORD_W),
      .DEPTH (REQ_QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (req_valid[s]),
      .push_data  (push_word),
      .pop        (gnt_any[s]),
      .head_valid (),
      .head_data  (head_word)
    );

    assign {head_tag[s],
            head_len[s],
            head_beats_less_one[s],
            head_len_nz[s],
            head_vc[s],
            head_np[s],
            head_up[s],
            head_redirect[s],
            head_direct[s],
            head_want[s]} = head_word;
  end

  // ---------------------------------------------------------------- source channels and upstream credits
  // Upstream and fence requests need no egress, so they are granted here as
  // soon as the source channel and its upstream credits allow.
  for (genvar s = 0; s < NUM_PORTS; s++) begin : g_source
    logic [UPCRD_W-1:0] up_credit;
    logic [UPCRD_W-1:0] up_kept;
    logic [UPCRD_W-1:0] up_taken;
    logic               take_up;

    acs_alloc_busy #(
      .WIDTH (3)
    ) u_src_busy (
      .clk            (clk),
      .rst_n          (rst_n),
      .load           (gnt_any[s]),
      .beats_less_one (head_beats_less_one[s]),
      .free           (src_free[s])
    );

    // A credit registered from the pin at this edge counts at once, so a
    // grant may spend it at the next edge (specification, section 4.4):
    // up_ok is up_kept > beats - 1, without the adder on the grant's path.
    assign up_ok[s]  = up_credit > UPCRD_W'(head_beats_less_one[s]) ||
                       (up_credit_in[s] && up_credit == UPCRD_W'(head_beats_less_one[s]));
    assign up_gnt[s] = head_up[s] && src_free[s] && up_ok[s];
    assign take_up   = gnt_any[s] && !head_direct[s];
    assign up_kept   = up_credit + UPCRD_W'(up_credit_in[s]);
    assign up_taken  = up_kept - UPCRD_W'(head_beats_less_one[s]) - 1'b1;

    always_comb begin
      gnt_any[s] = up_gnt[s];
      for (int e = 0; e < NUM_PORTS; e++) begin
        gnt_any[s] |= alloc_gnt_src[e][s];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        up_credit     <= '0;
        gnt[s]        <= 1'b0;
        req_credit[s] <= 1'b0;
      end else begin
        up_credit     <= take_up ? up_taken : up_kept;
        gnt[s]        <= gnt_any[s];
        req_credit[s] <= gnt_any[s];
      end
    end
  end

  // ---------------------------------------------------------------- allocators
  for (genvar e = 0; e < NUM_PORTS; e++) begin : g_alloc
    logic [NUM_PORTS-1:0] want;

    always_comb begin
      for (int s = 0; s < NUM_PORTS; s++) begin
        want[s] = head_want[s][e];
      end
    end

    acs_alloc #(
      .EGRESS (e)
    ) u_alloc (
      .clk                (clk),
      .rst_n              (rst_n),
      .want               (want),
      .is_direct          (head_direct),
      .is_redirect        (head_redirect),
      .np                 (head_np),
      .vc                 (head_vc),
      .len_nz             (head_len_nz),
      .len                (head_len),
      .beats_less_one     (head_beats_less_one),
      .tag                (head_tag),
      .src_free           (src_free),
      .up_ok              (up_ok),
      .entry_free         (entry_free[e]),
      .entry_src          (entry_src[e]),
      .entry_vc           (entry_vc[e]),
      .entry_np           (entry_np[e]),
      .slot_free          (slot_free[e]),
      .gnt_src            (alloc_gnt_src[e]),
      .note_valid         (note_valid[e]),
      .note_src           (note_src[e]),
      .note_vc            (note_vc[e]),
      .note_np            (note_np[e]),
      .note_redirect      (note_redirect[e]),
      .note_len           (note_len[e]),
      .note_tag           (note_tag[e]),
      .route_sel          (route_sel[e]),
      .route_src          (route_src[e])
    );
  end

endmodule
