// ============================================================================
// acs_route_launch.sv : granted requests to crossbar and upstream
// ============================================================================

module acs_route_launch
  import acs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               fetch_valid,
  input  logic [3:0]         fetch_slot,
  input  logic [1:0]         fetch_kind,
  input  logic [2:0]         fetch_dest,
  input  logic [3:0]         fetch_len,
  input  logic [TAG_W-1:0]   fetch_tag,
  output logic               fetch_take,
  input  logic               fence_load,
  input  logic               grant,
  output logic               launch_idle,

  output logic [3:0]         hdr_rd_slot,
  input  logic [HDR_W-1:0]   hdr_rd_data,
  output logic               buf_rd_en,
  output logic [6:0]         buf_rd_addr,
  input  logic [FLIT_W-1:0]  buf_rd_data,
  output logic               free_launch,
  output logic [3:0]         free_launch_slot,

  output logic               xbar_src_valid,
  output logic               xbar_src_sop,
  output logic               xbar_src_eop,
  output logic [HDR_W-1:0]   xbar_src_hdr,
  output logic [FLIT_W-1:0]  xbar_src_data,

  output logic               up_valid,
  output logic               up_sop,
  output logic               up_eop,
  output logic [HDR_W-1:0]   up_hdr,
  output logic [FLIT_W-1:0]  up_data,
  output logic               up_tracked,
  output logic               up_fence,
  output logic [2:0]         up_dest,
  output logic [TAG_W-1:0]   up_tag
);

  // --------------------------------------------------------------------------
  // Next request
  // --------------------------------------------------------------------------

  // The oldest request not yet launched waits here, while the buffer's read
  // output holds its first flit. A grant then only has to load the output
  // registers, which gives the two-cycle launch.
  logic               next_valid_q;
  logic [3:0]         next_slot_q;
  logic [1:0]         next_kind_q;
  logic [2:0]         next_dest_q;
  logic [3:0]         next_len_q;
  logic               next_multi_q;
  logic               next_fence_q;

  logic [3:0]         beats_left_q;
  logic [2:0]         read_index_q;
  logic [3:0]         cur_slot_q;
  logic               cur_direct_q;
  logic               cur_slot_held_q;
  logic [2:0]         grants_q;
  logic [TAG_W-1:0]   next_tag_q;

  logic       start;
  logic       continuing;
  logic       beat;
  logic       last;
  logic       direct;
  logic [3:0] next_beats;
  logic       read_current;
  logic [3:0] read_slot;
  logic [2:0] read_index;
  logic       fetch_now;
  logic       slot_done;
  logic [3:0] done_slot;

  assign next_beats = (next_len_q == 4'd0) ? 4'd1 : next_len_q;
  assign continuing = (beats_left_q != 4'd0);
  assign start      = next_valid_q & ~continuing & (grant | (grants_q != 3'd0));
  assign beat       = start | continuing;
  assign last       = start ? (next_beats == 4'd1) : (beats_left_q == 4'd1);
  assign direct     = start ? (next_kind_q == REQ_DIRECT) : cur_direct_q;

  // --------------------------------------------------------------------------
  // Buffer read
  // --------------------------------------------------------------------------

  // The read port serves the packet being sent first. It is free for the
  // next request's first flit in the cycle of the current packet's last
  // beat, early enough for a grant that follows back to back. The address
  // is chosen by registered state, so the grant only reaches the select.
  assign read_current = continuing ? (beats_left_q > 4'd1) : (start & next_multi_q);
  assign read_slot    = continuing ? cur_slot_q : next_slot_q;
  assign read_index   = continuing ? read_index_q : 3'd1;

  assign fetch_now  = fetch_valid
                    & (~next_valid_q | start)
                    & (~read_current | (fetch_len == 4'd0));
  assign fetch_take = fetch_now;

  assign buf_rd_en   = read_current | (fetch_now & (fetch_len != 4'd0));
  assign buf_rd_addr = read_current ? {read_slot, read_index} : {fetch_slot, 3'd0};
  assign hdr_rd_slot = next_slot_q;

  // --------------------------------------------------------------------------
  // Launch state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      beats_left_q <= 4'd0;
      grants_q     <= 3'd0;
    end else begin
      next_valid_q <= fetch_now | fence_load | (next_valid_q & ~start);
      grants_q     <= grants_q + 3'(grant) - 3'(start);
      if (start) begin
        beats_left_q <= next_beats - 4'd1;
      end else if (continuing) begin
        beats_left_q <= beats_left_q - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_now) begin
      next_slot_q  <= fetch_slot;
      next_kind_q  <= fetch_kind;
      next_dest_q  <= fetch_dest;
      next_len_q   <= fetch_len;
      next_tag_q   <= fetch_tag;
      next_multi_q <= (fetch_len > 4'd1);
      next_fence_q <= 1'b0;
    end else if (fence_load) begin
      next_kind_q  <= REQ_FENCE;
      next_dest_q  <= 3'd0;
      next_len_q   <= 4'd0;
      next_tag_q   <= '0;
      next_multi_q <= 1'b0;
      next_fence_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cur_slot_q      <= next_slot_q;
      cur_direct_q    <= (next_kind_q == REQ_DIRECT);
      cur_slot_held_q <= (next_kind_q != REQ_FENCE);
      read_index_q    <= 3'd2;
    end else if (read_current) begin
      read_index_q <= read_index_q + 3'd1;
    end
  end

  assign launch_idle = ~next_valid_q & ~continuing;

  // Slot release after the last flit has been read
  assign slot_done = beat & last & (start ? (next_kind_q != REQ_FENCE) : cur_slot_held_q);
  assign done_slot = start ? next_slot_q : cur_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_launch <= 1'b0;
    end else begin
      free_launch <= slot_done;
    end
  end

  always_ff @(posedge clk) begin
    free_launch_slot <= done_slot;
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  // Header and data registers load every cycle, since valid qualifies them.
  // The header is read from the store at launch, and a fence sends zeros.
  logic [HDR_W-1:0] launch_hdr;

  assign launch_hdr = next_fence_q ? '0 : hdr_rd_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_src_valid <= 1'b0;
      xbar_src_sop   <= 1'b0;
      xbar_src_eop   <= 1'b0;
      up_valid       <= 1'b0;
      up_sop         <= 1'b0;
      up_eop         <= 1'b0;
      up_tracked     <= 1'b0;
      up_fence       <= 1'b0;
      up_dest        <= 3'd0;
      up_tag         <= '0;
    end else begin
      xbar_src_valid <= beat & direct;
      xbar_src_sop   <= start;
      xbar_src_eop   <= beat & last;
      up_valid       <= beat & ~direct;
      up_sop         <= start;
      up_eop         <= beat & last;
      if (start) begin
        up_tracked <= (next_kind_q == REQ_REDIRECT);
        up_fence   <= (next_kind_q == REQ_FENCE);
        up_dest    <= next_dest_q;
        up_tag     <= next_tag_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    xbar_src_hdr  <= launch_hdr;
    xbar_src_data <= buf_rd_data;
    up_hdr        <= launch_hdr;
    up_data       <= buf_rd_data;
  end

endmodule
