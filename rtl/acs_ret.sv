// ============================================================================
// acs_ret.sv : return channel input register and epoch check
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
  output logic [NUM_PORTS-1:0] hb_credit,

  // ---------------------------------------------------------------- egress status, registered
  input  logic [NUM_PORTS-1:0] untracked_free,

  // ---------------------------------------------------------------- checked beat, to the return bus
  output logic [NUM_PORTS-1:0] out_valid,
  output logic                 out_sop,
  output logic [HDR_W-1:0]     out_hdr,
  output logic [FLIT_W-1:0]    out_data,
  output logic [2:0]           out_src,
  output logic                 out_tracked,
  output logic                 out_retire,
  output logic [TAG_W-1:0]     out_tag,

  // ---------------------------------------------------------------- fence
  output logic [NUM_PORTS-1:0] untracked_sent,
  output logic                 fence_left,
  output logic [2:0]           fence_src
);

  // ---------------------------------------------------------------- input register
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

  // Header and flit only travel beside a valid beat, so they take no reset.
  always_ff @(posedge clk) begin
    out_hdr  <= hb_hdr;
    out_data <= hb_data;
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

  logic                 stale;
  logic                 cur_drop;
  logic                 accept;
  logic                 drop;
  logic [2:0]           cur_dest;
  logic                 cur_fence;
  logic [NUM_PORTS-1:0] stale_untracked;

  assign stale    = in_epoch != epoch;
  assign cur_drop = in_sop ? stale : item_drop || !item_open;
  assign accept   = in_valid && !cur_drop;
  assign drop     = in_valid && cur_drop;

  assign cur_dest    = in_sop ? in_dest : item_dest;
  assign cur_fence   = in_sop ? in_fence : item_fence;
  assign out_src     = in_sop ? in_src : item_src;
  assign out_tracked = in_sop ? in_tracked : item_tracked;
  assign out_retire  = in_sop ? in_retire : item_retire;
  assign out_tag     = in_sop ? in_tag : item_tag;
  assign out_sop     = in_sop;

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
      end
    end
  end

  // A fence needs no egress and ends here, one beat that the bus never
  // carries.
  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      out_valid[e] = accept && !cur_fence && cur_dest == 3'(e);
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

  // ---------------------------------------------------------------- fence and untracked counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      untracked_sent <= '0;
      fence_left     <= 1'b0;
      fence_src      <= '0;
    end else begin
      untracked_sent <= {NUM_PORTS{in_sop && !in_tracked}} & out_valid;
      fence_left     <= accept && in_sop && in_fence;
      fence_src      <= in_src;
    end
  end

  // ---------------------------------------------------------------- credits to the host bridge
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
