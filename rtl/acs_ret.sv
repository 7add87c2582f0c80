// ============================================================================
// acs_ret.sv : return channel input, FIFO and launch
// ============================================================================

module acs_ret
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [EPOCH_W-1:0]   epoch,

  // ---------------------------------------------------------------- host bridge
  input  logic                 hb_valid,
  input  logic                 hb_sop,
  input  logic                 hb_eop,
  input  logic [HDR_W-1:0]     hb_hdr,
  input  logic [FLIT_W-1:0]    hb_data,
  input  logic                 hb_tracked,
  input  logic                 hb_retire,
  input  logic                 hb_fence,
  input  logic [2:0]           hb_dest,
  input  logic [2:0]           hb_src,
  input  logic [TAG_W-1:0]     hb_tag,
  input  logic [EPOCH_W-1:0]   hb_epoch,
  output logic                 hb_fifo_credit,
  output logic [NUM_PORTS-1:0] hb_credit,

  // ---------------------------------------------------------------- egress status, registered
  input  logic [NUM_PORTS-1:0] untracked_free,

  // ---------------------------------------------------------------- allocators
  output logic [NUM_PORTS-1:0] want,
  output logic [3:0]           want_beats_less_one,
  output logic [2:0]           want_src,
  output logic                 want_tracked,
  output logic                 want_retire,
  output logic [TAG_W-1:0]     want_tag,
  input  logic                 gnt,

  // ---------------------------------------------------------------- crossbar return input
  output logic                 out_valid,
  output logic                 out_sop,
  output logic                 out_eop,
  output logic [HDR_W-1:0]     out_hdr,
  output logic [FLIT_W-1:0]    out_data,

  // ---------------------------------------------------------------- fence
  output logic [NUM_PORTS-1:0] untracked_sent,
  output logic                 fence_left,
  output logic [2:0]           fence_src
);

  localparam int CREDIT_W = $clog2(RET_FIFO_DEPTH + 1);
  localparam int DELAY    = 3;

  // ---------------------------------------------------------------- input register, control
  logic               in_valid;
  logic               in_sop;
  logic               in_eop;
  logic               in_tracked;
  logic               in_retire;
  logic               in_fence;
  logic [2:0]         in_dest;
  logic [2:0]         in_src;
  logic [TAG_W-1:0]   in_tag;
  logic [EPOCH_W-1:0] in_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_sop     <= 1'b0;
      in_eop     <= 1'b0;
      in_tracked <= 1'b0;
      in_retire  <= 1'b0;
      in_fence   <= 1'b0;
      in_dest    <= '0;
      in_src     <= '0;
      in_tag     <= '0;
      in_epoch   <= '0;
    end else begin
      in_valid   <= hb_valid;
      in_sop     <= hb_sop;
      in_eop     <= hb_eop;
      in_tracked <= hb_tracked;
      in_retire  <= hb_retire;
      in_fence   <= hb_fence;
      in_dest    <= hb_dest;
      in_src     <= hb_src;
      in_tag     <= hb_tag;
      in_epoch   <= hb_epoch;
    end
  end

  // ---------------------------------------------------------------- item fields and epoch check
  // Fields and the epoch are taken from the first beat and held for the
  // item. A beat that arrives outside an item is dropped like a stale one.
  logic             item_open;
  logic             item_drop;
  logic [2:0]       item_dest;
  logic [2:0]       item_src;
  logic             item_tracked;
  logic             item_retire;
  logic             item_fence;
  logic [TAG_W-1:0] item_tag;
  logic [3:0]       item_beats;

  logic                 stale;
  logic                 cur_drop;
  logic                 accept;
  logic                 drop;
  logic [2:0]           cur_dest;
  logic [2:0]           cur_src;
  logic                 cur_tracked;
  logic                 cur_retire;
  logic                 cur_fence;
  logic [TAG_W-1:0]     cur_tag;
  logic [3:0]           cur_beats_less_one;
  logic [NUM_PORTS-1:0] stale_untracked;

  assign stale    = in_epoch != epoch;
  assign cur_drop = in_sop ? stale : item_drop || !item_open;
  assign accept   = in_valid && !cur_drop;
  assign drop     = in_valid && cur_drop;

  assign cur_dest           = in_sop ? in_dest : item_dest;
  assign cur_src            = in_sop ? in_src : item_src;
  assign cur_tracked        = in_sop ? in_tracked : item_tracked;
  assign cur_retire         = in_sop ? in_retire : item_retire;
  assign cur_fence          = in_sop ? in_fence : item_fence;
  assign cur_tag            = in_sop ? in_tag : item_tag;
  assign cur_beats_less_one = in_sop ? 4'd0 : item_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_open    <= 1'b0;
      item_drop    <= 1'b0;
      item_dest    <= '0;
      item_src     <= '0;
      item_tracked <= 1'b0;
      item_retire  <= 1'b0;
      item_fence   <= 1'b0;
      item_tag     <= '0;
      item_beats   <= '0;
    end else if (in_valid) begin
      item_open <= in_sop ? !in_eop : item_open && !in_eop;
      if (in_sop) begin
        item_drop    <= stale;
        item_dest    <= in_dest;
        item_src     <= in_src;
        item_tracked <= in_tracked;
        item_retire  <= in_retire;
        item_fence   <= in_fence;
        item_tag     <= in_tag;
        item_beats   <= 4'd1;
      end else begin
        item_beats <= item_beats + 1'b1;
      end
    end
  end

  // A stale untracked item also gives back the egress credit that the host
  // bridge spent on it, because the bridge counts every item sent after
  // hb_ready rose against its fresh credits.
  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      stale_untracked[e] = drop && in_sop && stale && !in_tracked && !in_fence && in_dest == 3'(e);
    end
  end

  // ---------------------------------------------------------------- beat FIFO
  // The oldest beat sits in entry 0, which is also the crossbar's first
  // stage for the return input, so the FIFO needs no read mux. Header and
  // flit are registered at the pins beside the control fields, and a beat
  // is written into the FIFO once the control stage commits it. The FIFO
  // holds the complement, because the library's flops have only an
  // inverting output: the input register's output is then the FIFO's input,
  // and no inverter stands at a pin.
  localparam int BEAT_W = 2 + HDR_W + FLIT_W;

  logic              send;
  logic              send_fence;
  logic [2:0]        send_src;
  logic [BEAT_W-1:0] in_beat;
  logic [BEAT_W-1:0] beat_head_n;
  logic              head_sop;
  logic              head_eop;

  always_ff @(posedge clk) begin
    in_beat <= {hb_sop, hb_eop, hb_hdr, hb_data};
  end

  acs_ret_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (RET_FIFO_DEPTH)
  ) u_beats (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (~in_beat),
    .commit    (accept),
    .pop       (send),
    .head_data (beat_head_n)
  );

  assign {head_sop, head_eop, out_hdr, out_data} = ~beat_head_n;

  assign out_valid = send && !send_fence;
  assign out_sop   = out_valid && head_sop;
  assign out_eop   = out_valid && head_eop;

  // ---------------------------------------------------------------- item descriptors
  // A descriptor is written when an item's last beat is stored, so the
  // allocators only see items that can be sent without a gap. It is zero
  // when the queue is empty, so an empty queue wants no egress.
  localparam int DESC_W = TAG_W + 3 + 1 + 1 + 1 + 4 + NUM_PORTS;

  logic [NUM_PORTS-1:0] cur_want;
  logic [DESC_W-1:0]    cur_desc;
  logic [DESC_W-1:0]    desc_head;
  logic [TAG_W-1:0]     head_tag;
  logic [2:0]           head_src;
  logic                 head_tracked;
  logic                 head_retire;
  logic                 head_fence;
  logic [3:0]           head_beats_less_one;
  logic [NUM_PORTS-1:0] head_want;
  logic                 take;

  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      cur_want[e] = !cur_fence && cur_dest == 3'(e);
    end
  end

  assign cur_desc = {cur_tag, cur_src, cur_tracked, cur_retire, cur_fence, cur_beats_less_one, cur_want};

  acs_req_queue #(
    .WIDTH (DESC_W),
    .DEPTH (RET_FIFO_DEPTH)
  ) u_desc (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (accept && in_eop),
    .push_data  (cur_desc),
    .pop        (take),
    .head_valid (),
    .head_data  (desc_head)
  );

  assign {head_tag, head_src, head_tracked, head_retire, head_fence, head_beats_less_one, head_want} = desc_head;

  // ---------------------------------------------------------------- grant
  // A fence needs no egress and is taken here, one beat that the crossbar
  // never sees.
  logic chan_free;
  logic fence_take;

  acs_alloc_busy #(
    .WIDTH (4)
  ) u_chan_busy (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (take),
    .beats_less_one (head_beats_less_one),
    .free           (chan_free)
  );

  assign fence_take = head_fence && chan_free;
  assign take       = gnt || fence_take;

  assign want                = {NUM_PORTS{chan_free}} & head_want;
  assign want_beats_less_one = head_beats_less_one;
  assign want_src            = head_src;
  assign want_tracked        = head_tracked;
  assign want_retire         = head_retire;
  assign want_tag            = head_tag;

  // ---------------------------------------------------------------- send, four edges after the grant
  // The grant edge G sets the egress owner, whose select reaches the mux
  // three edges later, so the first beat is shown from G+3 and leaves the
  // FIFO at G+4.
  logic [DELAY-1:0]      launch_valid;
  logic [DELAY-1:0][3:0] launch_beats_less_one;
  logic [DELAY-1:0]      launch_fence;
  logic [DELAY-1:0][2:0] launch_src;
  logic                  start;
  logic [3:0]            remain;

  assign start = launch_valid[DELAY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid          <= '0;
      launch_beats_less_one <= '0;
      launch_fence          <= '0;
      launch_src            <= '0;
      remain                <= '0;
      send                  <= 1'b0;
      send_fence            <= 1'b0;
      untracked_sent        <= '0;
      send_src              <= '0;
      fence_left            <= 1'b0;
      fence_src             <= '0;
    end else begin
      launch_valid[0]          <= take;
      launch_beats_less_one[0] <= head_beats_less_one;
      launch_fence[0]          <= head_fence;
      launch_src[0]            <= head_src;
      for (int d = 1; d < DELAY; d++) begin
        launch_valid[d]          <= launch_valid[d-1];
        launch_beats_less_one[d] <= launch_beats_less_one[d-1];
        launch_fence[d]          <= launch_fence[d-1];
        launch_src[d]            <= launch_src[d-1];
      end

      if (start) begin
        remain     <= launch_beats_less_one[DELAY-1];
        send_fence <= launch_fence[DELAY-1];
        send_src   <= launch_src[DELAY-1];
      end else if (remain != '0) begin
        remain <= remain - 1'b1;
      end

      send           <= start || remain != '0;
      untracked_sent <= {NUM_PORTS{gnt && !head_tracked}} & head_want;
      fence_left <= send && send_fence && head_sop;
      fence_src  <= send_src;
    end
  end

  // ---------------------------------------------------------------- credits to the host bridge
  acs_ret_credit #(
    .COUNT_W (CREDIT_W)
  ) u_fifo_credit (
    .clk   (clk),
    .rst_n (rst_n),
    .inc_a (send),
    .inc_b (drop),
    .pulse (hb_fifo_credit)
  );

  for (genvar e = 0; e < NUM_PORTS; e++) begin : g_credit
    acs_ret_credit #(
      .COUNT_W (2)
    ) u_credit (
      .clk   (clk),
      .rst_n (rst_n),
      .inc_a (untracked_free[e]),
      .inc_b (stale_untracked[e]),
      .pulse (hb_credit[e])
    );
  end

endmodule
