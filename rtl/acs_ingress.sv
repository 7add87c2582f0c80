// ============================================================================
// acs_ingress.sv : root-port receive, ingress buffer and slot list
// ============================================================================

module acs_ingress
  import acs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  rp_rx_valid,
  output logic                  rp_rx_ready,
  input  logic                  rp_rx_sop,
  input  logic                  rp_rx_eop,
  input  logic [HDR_W-1:0]      rp_rx_hdr,
  input  logic [FLIT_W-1:0]     rp_rx_data,

  input  logic                  update_hold,
  output logic                  rx_idle,

  output logic                  tlp_start,
  output logic [3:0]            tlp_slot,
  output logic [HDR_W-1:0]      tlp_hdr,
  output logic [KEY_W-1:0]      tlp_key,
  output logic                  tlp_end,
  output logic                  tlp_end_malformed,

  input  logic                  free_drop,
  input  logic [3:0]            free_drop_slot,
  input  logic                  free_launch,
  input  logic [3:0]            free_launch_slot,

  input  logic [3:0]            hdr_rd_slot,
  output logic [HDR_W-1:0]      hdr_rd_data,
  input  logic                  buf_rd_en,
  input  logic [6:0]            buf_rd_addr,
  output logic [FLIT_W-1:0]     buf_rd_data
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic                 ready_q;
  logic                 ready_pin_q;
  logic                 rx_valid_q;
  logic                 rx_sop_q;
  logic                 rx_eop_q;
  logic [HDR_W-1:0]     rx_hdr_q;
  logic [FLIT_W-1:0]    rx_data_q;
  logic [KEY_W-1:0]     rx_key_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= rp_rx_valid & ready_q;
    end
  end

  // The key has a register of its own, which spares the level-1 compares
  // the load of the header store.
  always_ff @(posedge clk) begin
    rx_sop_q  <= rp_rx_sop;
    rx_eop_q  <= rp_rx_eop;
    rx_hdr_q  <= rp_rx_hdr;
    rx_data_q <= rp_rx_data;
    rx_key_q  <= rp_rx_hdr[HDR_KEY_LO +: KEY_W];
  end

  assign rp_rx_ready = ready_pin_q;

  // --------------------------------------------------------------------------
  // Beat checks
  // --------------------------------------------------------------------------

  logic       open_q;
  logic [3:0] slot_q;
  logic [3:0] count_q;
  logic [3:0] expect_q;
  logic       bad_q;
  logic [3:0] next_slot_q;

  logic [3:0] hdr_len;
  logic [1:0] hdr_kind;
  logic       first;
  logic       header_bad;
  logic [3:0] expect_first;
  logic       extra;
  logic       bad_now;
  logic [3:0] count_now;
  logic [3:0] expect_now;
  logic [3:0] beat_slot;
  logic [3:0] beat_index;

  assign hdr_len  = rx_hdr_q[HDR_LEN_LO +: 4];
  assign hdr_kind = rx_hdr_q[HDR_KIND_LO +: 2];
  assign first    = rx_valid_q & ~open_q;

  // A stray sop inside a TLP, or a first beat without sop, marks the TLP
  // malformed as well, since its beat count can no longer be trusted.
  assign header_bad = (hdr_len > 4'(MAX_FLITS))
                    | ((hdr_kind == KIND_MWR) & (hdr_len == 4'd0))
                    | ((hdr_kind == KIND_MRD) & (hdr_len != 4'd0))
                    | ~rx_sop_q;

  assign expect_first = (hdr_len == 4'd0) ? 4'd1 : hdr_len;
  assign extra        = (count_q == expect_q);

  assign bad_now    = first ? header_bad : (bad_q | extra | rx_sop_q);
  assign count_now  = first ? 4'd1 : (extra ? count_q : count_q + 4'd1);
  assign expect_now = first ? expect_first : expect_q;
  assign beat_slot  = first ? next_slot_q : slot_q;
  assign beat_index = first ? 4'd0 : count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (rx_valid_q) begin
      open_q <= ~rx_eop_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid_q) begin
      slot_q   <= beat_slot;
      count_q  <= count_now;
      expect_q <= expect_now;
      bad_q    <= bad_now;
    end
  end

  // --------------------------------------------------------------------------
  // TLP start and end
  // --------------------------------------------------------------------------

  assign tlp_start = first;
  assign tlp_slot  = next_slot_q;
  assign tlp_hdr   = rx_hdr_q;
  assign tlp_key   = rx_key_q;

  logic end_q;
  logic end_malformed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_q <= 1'b0;
    end else begin
      end_q <= rx_valid_q & rx_eop_q;
    end
  end

  always_ff @(posedge clk) begin
    end_malformed_q <= bad_now | (count_now != expect_now);
  end

  assign tlp_end           = end_q;
  assign tlp_end_malformed = end_malformed_q;

  // --------------------------------------------------------------------------
  // Ingress buffer
  // --------------------------------------------------------------------------

  // Beats past the eighth belong to a malformed TLP and are not stored.
  acs_buf_128x256 u_buf (
    .clk     (clk),
    .wr_en   (rx_valid_q & ~beat_index[3]),
    .wr_addr ({beat_slot, beat_index[2:0]}),
    .wr_data (rx_data_q),
    .rd_en   (buf_rd_en),
    .rd_addr (buf_rd_addr),
    .rd_data (buf_rd_data)
  );

  // --------------------------------------------------------------------------
  // Header store
  // --------------------------------------------------------------------------

  logic [HDR_W-1:0] header_store [ING_SLOTS];

  for (genvar slot = 0; slot < ING_SLOTS; slot++) begin : g_header
    always_ff @(posedge clk) begin
      if (first && (next_slot_q == 4'(slot))) begin
        header_store[slot] <= rx_hdr_q;
      end
    end
  end

  assign hdr_rd_data = header_store[hdr_rd_slot];

  // --------------------------------------------------------------------------
  // Slot free list
  // --------------------------------------------------------------------------

  logic [ING_SLOTS-1:0] free_mask_q;
  logic [4:0]           free_count_q;
  logic [ING_SLOTS-1:0] free_mask_d;
  logic [3:0]           next_slot_d;

  always_comb begin
    free_mask_d = free_mask_q;
    if (first) begin
      free_mask_d[next_slot_q] = 1'b0;
    end
    if (free_drop) begin
      free_mask_d[free_drop_slot] = 1'b1;
    end
    if (free_launch) begin
      free_mask_d[free_launch_slot] = 1'b1;
    end
  end

  always_comb begin
    next_slot_d = 4'd0;
    for (int slot = ING_SLOTS - 1; slot >= 0; slot--) begin
      if (free_mask_d[slot]) begin
        next_slot_d = 4'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_mask_q  <= '1;
      free_count_q <= 5'(ING_SLOTS);
      next_slot_q  <= 4'd0;
    end else begin
      free_mask_q  <= free_mask_d;
      free_count_q <= free_count_q - 5'(first) + 5'(free_drop) + 5'(free_launch);
      next_slot_q  <= next_slot_d;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready is set a cycle ahead, so it must cover a start in the register
  // stage, a beat that may be taken at the next edge and the beat it admits.
  // Under update_hold one beat is taken at a time, and only while a TLP is
  // open, so acceptance stops exactly at the next eop. Slots returned in
  // this cycle count at once, because a beat admitted now takes its slot two
  // edges later, when the returned slot is back in the mask.
  logic       open_after;
  logic       may_start;
  logic [4:0] slots_needed;
  logic [4:0] slots_free;
  logic       slots_ok;
  logic       ready_d;

  assign open_after   = rx_valid_q ? ~rx_eop_q : open_q;
  assign may_start    = ready_q & ~open_after;
  assign slots_needed = 5'd1 + 5'(first) + 5'(may_start);
  assign slots_free   = free_count_q + 5'(free_drop) + 5'(free_launch);
  assign slots_ok     = (slots_free >= slots_needed);
  assign ready_d      = update_hold ? (open_after & ~ready_q) : slots_ok;

  // The pin copy drives the port alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      ready_pin_q <= 1'b0;
    end else begin
      ready_q     <= ready_d;
      ready_pin_q <= ready_d;
    end
  end

  assign rx_idle = ~open_q & ~rx_valid_q & ~ready_q;

endmodule
