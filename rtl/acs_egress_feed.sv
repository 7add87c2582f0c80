// ============================================================================
// acs_egress_feed.sv : packet order into the output queue
// ============================================================================

module acs_egress_feed
  import acs_pkg::*;
#(
  localparam int SLOT_W = $clog2(HOLD_SLOTS),
  localparam int BEAT_W = $clog2(MAX_FLITS),
  localparam int ADDR_W = SLOT_W + BEAT_W
) (
  input  logic              clk,
  input  logic              rst_n,

  // ---------------------------------------------------------------- granted packets
  input  logic              desc_push,
  input  logic [HDR_W-1:0]  desc_hdr,
  input  logic [SLOT_W-1:0] desc_slot,
  input  logic [3:0]        desc_len,
  input  logic              desc_data,
  input  logic              desc_untracked,
  input  logic              grant_out,
  output logic              out_room,

  // ---------------------------------------------------------------- bypass from the input register
  output logic              bypass_ready,
  input  logic              bypass_start,
  input  logic [SLOT_W-1:0] bypass_slot,
  input  logic [BEAT_W-1:0] bypass_last,
  input  logic              in_valid,
  input  logic              bypass_written,
  output logic              bypass_push,
  output logic              bypass_sop,
  output logic              bypass_eop,

  // ---------------------------------------------------------------- output queue
  input  logic [1:0]        queue_fill,

  // ---------------------------------------------------------------- hold buffer read
  input  logic [HOLD_SLOTS-1:0] slot_phase,
  output logic              rd_en,
  output logic              rd_bank,
  output logic [ADDR_W-2:0] rd_word,
  output logic              read_valid,
  output logic              read_sop,
  output logic              read_eop,
  output logic [HDR_W-1:0]  read_hdr,

  // ---------------------------------------------------------------- packets done with their slot
  output logic              done_bypass,
  output logic [SLOT_W-1:0] done_bypass_slot,
  output logic              done_desc_pool,
  output logic              done_desc_untracked,
  output logic [SLOT_W-1:0] done_desc_slot
);

  localparam int DEPTH = 3;

  // ---------------------------------------------------------------- descriptor queue
  logic [HDR_W-1:0]  d_hdr  [DEPTH];
  logic [SLOT_W-1:0] d_slot [DEPTH];
  logic [3:0]        d_len  [DEPTH];
  logic [DEPTH-1:0]  d_data;
  logic [DEPTH-1:0]  d_untracked;
  logic [DEPTH-1:0]  d_bank;
  logic [1:0]        d_wr;
  logic [1:0]        d_rd;
  logic [1:0]        d_count;
  logic [HDR_W-1:0]  h_hdr;
  logic [SLOT_W-1:0] h_slot;
  logic [3:0]        h_len;
  logic              h_data;
  logic              h_untracked;
  logic              h_bank;

  // ---------------------------------------------------------------- bypass packet
  logic              byp_active;
  logic              byp_fallback;
  logic [BEAT_W-1:0] byp_next;
  logic [BEAT_W-1:0] byp_last;
  logic [SLOT_W-1:0] byp_slot;
  logic [BEAT_W:0]   byp_written;
  logic [BEAT_W:0]   byp_settled;
  logic              byp_phase;

  // ---------------------------------------------------------------- reader
  logic [BEAT_W-1:0] rd_beat;
  logic              read_valid_q;
  logic              read_sop_q;
  logic              read_eop_q;
  logic [HDR_W-1:0]  read_hdr_q;

  logic              streaming;
  logic              room_bypass;
  logic              issue_room;
  logic [2:0]        pending;
  logic              feed_idle;
  logic              cont;
  logic              cont_push;
  logic              cont_fail;
  logic              cont_end;
  logic              fb_issue;
  logic              fb_end;
  logic              desc_go;
  logic              desc_end;

  function automatic logic [1:0] d_next(input logic [1:0] ptr);
    logic [1:0] result;
    if (ptr == 2'(DEPTH - 1)) begin
      result = '0;
    end else begin
      result = ptr + 1'b1;
    end
    return result;
  endfunction

  // ---------------------------------------------------------------- room in the output queue
  // The queue holds three beats. A bypass beat lands in it at the next edge
  // and a buffer read one edge later, so a read reserves its entry when it is
  // issued. Pops are not counted, which keeps this off the output's ready.
  assign streaming   = byp_active & ~byp_fallback;
  assign room_bypass = queue_fill != 2'd3;
  assign pending     = 3'(queue_fill) + 3'(read_valid_q) + 3'(streaming);
  assign issue_room  = pending <= 3'd2;

  assign feed_idle    = ~byp_active & (d_count == '0) & ~grant_out & ~read_valid_q;
  assign bypass_ready = feed_idle & room_bypass;
  assign out_room     = (3'(d_count) + 3'(grant_out)) < 3'(DEPTH);

  // ---------------------------------------------------------------- bypass beats
  // Once a beat finds the queue full, the rest of the packet is read back
  // from its slot, each beat only after it has been written.
  assign cont        = streaming & in_valid;
  assign cont_push   = cont & room_bypass;
  assign cont_fail   = cont & ~room_bypass;
  assign cont_end    = cont_push & (byp_next == byp_last);
  assign bypass_push = bypass_start | cont_push;
  assign bypass_sop  = bypass_start;
  assign bypass_eop  = bypass_start ? (bypass_last == '0) : (byp_next == byp_last);

  // A beat of the bypass packet is counted as it leaves the first write stage
  // and is written at the next edge, so reads wait for the count of the edge
  // after.
  assign fb_issue = byp_active & byp_fallback & ((BEAT_W+1)'(byp_next) < byp_settled) & issue_room;
  assign fb_end   = fb_issue & (byp_next == byp_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byp_active   <= 1'b0;
      byp_fallback <= 1'b0;
      byp_next     <= '0;
      byp_last     <= '0;
      byp_slot     <= '0;
      byp_written  <= '0;
      byp_settled  <= '0;
    end else begin
      byp_settled <= bypass_start ? '0 : byp_written;
      if (bypass_start) begin
        byp_active   <= bypass_last != '0;
        byp_fallback <= 1'b0;
        byp_next     <= BEAT_W'(1);
        byp_last     <= bypass_last;
        byp_slot     <= bypass_slot;
        byp_written  <= '0;
      end else begin
        if (cont_push || fb_issue) begin
          byp_next <= byp_next + 1'b1;
        end
        if (cont_end || fb_end) begin
          byp_active <= 1'b0;
        end
        if (cont_fail) begin
          byp_fallback <= 1'b1;
        end
        if (bypass_written) begin
          byp_written <= byp_written + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- descriptor queue
  always_comb begin
    h_hdr       = d_hdr[0];
    h_slot      = d_slot[0];
    h_len       = d_len[0];
    h_data      = d_data[0];
    h_untracked = d_untracked[0];
    h_bank      = d_bank[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (d_rd == 2'(i)) begin
        h_hdr       = d_hdr[i];
        h_slot      = d_slot[i];
        h_len       = d_len[i];
        h_data      = d_data[i];
        h_untracked = d_untracked[i];
        h_bank      = d_bank[i];
      end
    end
  end

  // The next packet starts in the cycle that the bypass pushes its last beat,
  // so its first read lands right behind it.
  assign desc_go  = (d_count != '0) & (~byp_active | cont_end) & issue_room;
  // A packet with data ends at its length, a header-only packet at once.
  assign desc_end = desc_go & (~h_data | (4'(rd_beat) + 4'd1 == h_len));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_wr    <= '0;
      d_rd    <= '0;
      d_count <= '0;
      rd_beat <= '0;
    end else begin
      if (desc_push) begin
        d_wr <= d_next(d_wr);
      end
      if (desc_end) begin
        d_rd <= d_next(d_rd);
      end
      d_count <= d_count + 2'(desc_push) - 2'(desc_end);
      if (desc_end) begin
        rd_beat <= '0;
      end else if (desc_go) begin
        rd_beat <= rd_beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (desc_push && d_wr == 2'(i)) begin
        d_hdr[i]       <= desc_hdr;
        d_slot[i]      <= desc_slot;
        d_len[i]       <= desc_len;
        d_data[i]      <= desc_data;
        d_untracked[i] <= desc_untracked;
      end
    end
  end

  // ---------------------------------------------------------------- bank of the next read
  // A packet's beats alternate between the banks from its slot's phase. The
  // head's bank is kept ready in its entry and flips at every read, and the
  // phase of a bypassed packet's slot is sampled once its first beat is
  // written, so no phase lookup stands before the macros' read enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (desc_push && d_wr == 2'(i)) begin
        d_bank[i] <= slot_phase[desc_slot];
      end else if (desc_go && d_rd == 2'(i)) begin
        d_bank[i] <= ~d_bank[i];
      end
    end
    byp_phase <= slot_phase[byp_slot];
  end

  // ---------------------------------------------------------------- buffer read
  assign rd_en   = fb_issue | (desc_go & h_data);
  assign rd_bank = (byp_active & byp_fallback) ? byp_phase ^ byp_next[0] : h_bank;
  assign rd_word = (byp_active & byp_fallback) ? {byp_slot, byp_next[BEAT_W-1:1]} : {h_slot, rd_beat[BEAT_W-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_sop_q   <= 1'b0;
      read_eop_q   <= 1'b0;
    end else begin
      read_valid_q <= fb_issue | desc_go;
      read_sop_q   <= desc_go & (rd_beat == '0);
      read_eop_q   <= fb_end | desc_end;
    end
  end

  // The header is only used with the first beat, which loads it in the
  // same cycle, so it is taken every cycle.
  always_ff @(posedge clk) begin
    read_hdr_q <= h_hdr;
  end

  assign read_valid = read_valid_q;
  assign read_sop   = read_sop_q;
  assign read_eop   = read_eop_q;
  assign read_hdr   = read_hdr_q;

  // ---------------------------------------------------------------- slot release
  assign done_bypass         = (bypass_start & (bypass_last == '0)) | cont_end | fb_end;
  assign done_bypass_slot    = bypass_start ? bypass_slot : byp_slot;
  assign done_desc_pool      = desc_end & h_data & ~h_untracked;
  assign done_desc_untracked = desc_end & h_untracked;
  assign done_desc_slot      = h_slot;

endmodule
