// ============================================================================
// acs_alloc.sv : allocator and credits of one egress
// ============================================================================

module acs_alloc
  import acs_pkg::*;
#(
  parameter int EGRESS = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // ---------------------------------------------------------------- request queue heads
  input  logic [NUM_PORTS-1:0]            want,
  input  logic [NUM_PORTS-1:0]            is_direct,
  input  logic [NUM_PORTS-1:0]            is_redirect,
  input  logic [NUM_PORTS-1:0]            np,
  input  logic [NUM_PORTS-1:0]            vc,
  input  logic [NUM_PORTS-1:0]            len_nz,
  input  logic [NUM_PORTS-1:0][3:0]       len,
  input  logic [NUM_PORTS-1:0][2:0]       beats_less_one,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0] tag,
  input  logic [NUM_PORTS-1:0]            src_free,
  input  logic [NUM_PORTS-1:0]            up_ok,

  // ---------------------------------------------------------------- credit returns
  input  logic                            entry_free,
  input  logic [2:0]                      entry_src,
  input  logic                            entry_vc,
  input  logic                            entry_np,
  input  logic                            slot_free,

  // ---------------------------------------------------------------- grants
  output logic [NUM_PORTS-1:0]            gnt_src,

  // ---------------------------------------------------------------- entry notice
  output logic                            note_valid,
  output logic [2:0]                      note_src,
  output logic                            note_vc,
  output logic                            note_np,
  output logic                            note_redirect,
  output logic [3:0]                      note_len,
  output logic [TAG_W-1:0]                note_tag,

  // ---------------------------------------------------------------- output owner
  output logic [NUM_PORTS-1:0]            route_sel,
  output logic [2:0]                      route_src
);

  localparam int POSTED_W = $clog2(POSTED_DEPTH + 1);
  localparam int NP_W     = $clog2(NP_DEPTH + 1);
  localparam int POOL     = HOLD_SLOTS - HOLD_RESERVE;
  localparam int POOL_W   = $clog2(POOL + 1);

  logic [NUM_PORTS-1:0][NUM_VC-1:0] posted_avail;
  logic [NUM_PORTS-1:0][NUM_VC-1:0] np_avail;
  logic                             pool_avail;
  logic                             out_free;

  logic [NUM_PORTS-1:0] entry_ok;
  logic [NUM_PORTS-1:0] cand;
  logic [NUM_PORTS-1:0] above;
  logic [NUM_PORTS-1:0] pick_from;
  logic [NUM_PORTS-1:0] winner;
  logic [NUM_PORTS-1:0] rr_mask;

  logic                 win_direct;
  logic                 win_redirect;
  logic                 win_np;
  logic                 win_vc;
  logic                 win_len_nz;
  logic [3:0]           win_len;
  logic [2:0]           win_beats_less_one;
  logic [TAG_W-1:0]     win_tag;
  logic [2:0]           win_src;

  // ---------------------------------------------------------------- candidates
  // Every term is a flop or one mux away from one, so the allocator is a
  // few gates deep before the round-robin pick.
  always_comb begin
    for (int s = 0; s < NUM_PORTS; s++) begin
      entry_ok[s] = np[s] ? np_avail[s][vc[s]] : posted_avail[s][vc[s]];
      cand[s]     = s != EGRESS
                 && want[s]
                 && src_free[s]
                 && entry_ok[s]
                 && (!len_nz[s] || pool_avail)
                 && (is_direct[s] ? out_free : up_ok[s]);
    end
  end

  // ---------------------------------------------------------------- round robin
  assign above     = cand & rr_mask;
  assign pick_from = above != '0 ? above : cand;
  assign winner    = pick_from & (~pick_from + 1'b1);
  assign gnt_src   = winner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_mask <= '0;
    end else if (gnt_src != '0) begin
      rr_mask <= ~(gnt_src | (gnt_src - 1'b1));
    end
  end

  // ---------------------------------------------------------------- granted request
  always_comb begin
    win_direct         = 1'b0;
    win_redirect       = 1'b0;
    win_np             = 1'b0;
    win_vc             = 1'b0;
    win_len_nz         = 1'b0;
    win_len            = '0;
    win_beats_less_one = '0;
    win_tag            = '0;
    win_src            = '0;
    for (int s = 0; s < NUM_PORTS; s++) begin
      win_direct         |= gnt_src[s] && is_direct[s];
      win_redirect       |= gnt_src[s] && is_redirect[s];
      win_np             |= gnt_src[s] && np[s];
      win_vc             |= gnt_src[s] && vc[s];
      win_len_nz         |= gnt_src[s] && len_nz[s];
      win_len            |= {4{gnt_src[s]}} & len[s];
      win_beats_less_one |= {3{gnt_src[s]}} & beats_less_one[s];
      win_tag            |= {TAG_W{gnt_src[s]}} & tag[s];
      win_src            |= {3{gnt_src[s]}} & 3'(s);
    end
  end

  // ---------------------------------------------------------------- entry credits
  for (genvar s = 0; s < NUM_PORTS; s++) begin : g_src
    for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
      if (s == EGRESS) begin : g_self
        assign posted_avail[s][v] = 1'b0;
        assign np_avail[s][v]     = 1'b0;
      end else begin : g_peer
        logic stream_free;

        assign stream_free = entry_free && entry_src == 3'(s) && entry_vc == 1'(v);

        acs_alloc_credit #(
          .WIDTH (POSTED_W),
          .INIT  (POSTED_DEPTH)
        ) u_posted (
          .clk       (clk),
          .rst_n     (rst_n),
          .inc       (stream_free && !entry_np),
          .dec       (gnt_src[s] && vc[s] == 1'(v) && !np[s]),
          .available (posted_avail[s][v])
        );

        acs_alloc_credit #(
          .WIDTH (NP_W),
          .INIT  (NP_DEPTH)
        ) u_np (
          .clk       (clk),
          .rst_n     (rst_n),
          .inc       (stream_free && entry_np),
          .dec       (gnt_src[s] && vc[s] == 1'(v) && np[s]),
          .available (np_avail[s][v])
        );
      end
    end
  end

  // ---------------------------------------------------------------- pool slots and output
  acs_alloc_credit #(
    .WIDTH (POOL_W),
    .INIT  (POOL)
  ) u_pool (
    .clk       (clk),
    .rst_n     (rst_n),
    .inc       (slot_free),
    .dec       (win_len_nz),
    .available (pool_avail)
  );

  acs_alloc_busy #(
    .WIDTH (3)
  ) u_out_busy (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (win_direct),
    .beats_less_one (win_beats_less_one),
    .free           (out_free)
  );

  // ---------------------------------------------------------------- notice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_valid    <= 1'b0;
      note_src      <= '0;
      note_vc       <= 1'b0;
      note_np       <= 1'b0;
      note_redirect <= 1'b0;
      note_len      <= '0;
      note_tag      <= '0;
    end else begin
      note_valid    <= gnt_src != '0;
      note_src      <= win_src;
      note_vc       <= win_vc;
      note_np       <= win_np;
      note_redirect <= win_redirect;
      note_len      <= win_len;
      note_tag      <= win_tag;
    end
  end

  // ---------------------------------------------------------------- owner
  // The owner stays while the packet's beats are due and clears at its end,
  // so that an idle output never selects a source that sends elsewhere.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_sel <= '0;
      route_src <= '0;
    end else if (win_direct) begin
      route_sel <= gnt_src;
      route_src <= win_src;
    end else if (out_free) begin
      route_sel <= '0;
      route_src <= '0;
    end
  end

endmodule
