// ============================================================================
// acs_egress_credit.sv : entry credits and status to the allocator
// ============================================================================

module acs_egress_credit
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           port_id,

  // ---------------------------------------------------------------- retired entries
  input  logic                 grant_free,
  input  logic [2:0]           grant_src,
  input  logic                 grant_vc,
  input  logic                 grant_np,
  input  logic                 bypass_free,
  input  logic [2:0]           bypass_src,
  input  logic                 bypass_vc,
  output logic                 free_room,

  // ---------------------------------------------------------------- untracked items and streams
  input  logic                 untracked_arrive,
  input  logic                 untracked_done,
  input  logic [NUM_SRC-1:0]   source_empty,

  // ---------------------------------------------------------------- allocator pins
  output logic                 xbar_dst_entry_free,
  output logic [2:0]           xbar_dst_entry_src,
  output logic                 xbar_dst_entry_vc,
  output logic                 xbar_dst_entry_np,
  output logic                 xbar_dst_untracked_free,
  output logic                 xbar_dst_untracked_empty,
  output logic [NUM_PORTS-1:0] xbar_dst_stream_empty
);

  localparam int DEPTH  = 4;
  localparam int HELD_W = $clog2(HOLD_RESERVE + 1);

  logic [4:0]        queue [DEPTH];
  logic [1:0]        wr_ptr;
  logic [1:0]        rd_ptr;
  logic [2:0]        count;
  logic [HELD_W-1:0] held;
  logic [HELD_W-1:0] held_next;

  logic              entry_free_q;
  logic [4:0]        entry_q;
  logic              untracked_free_q;
  logic              untracked_empty_q;
  logic [NUM_PORTS-1:0] stream_empty_q;

  // ---------------------------------------------------------------- entry free queue
  // A bypass and a registered grant can each retire an entry in one cycle,
  // and the pin returns one a cycle. The scheduler stops granting while two
  // or more wait, which bounds the queue at three.
  assign free_room = count <= 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr       <= '0;
      rd_ptr       <= '0;
      count        <= '0;
      entry_free_q <= 1'b0;
      entry_q      <= '0;
    end else begin
      wr_ptr       <= wr_ptr + 2'(grant_free) + 2'(bypass_free);
      rd_ptr       <= rd_ptr + 2'(count != '0);
      count        <= count + 3'(grant_free) + 3'(bypass_free) - 3'(count != '0);
      entry_free_q <= count != '0;
      entry_q      <= queue[rd_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (grant_free) begin
      queue[wr_ptr] <= {grant_src, grant_vc, grant_np};
    end
    if (bypass_free) begin
      queue[wr_ptr + 2'(grant_free)] <= {bypass_src, bypass_vc, 1'b0};
    end
  end

  assign xbar_dst_entry_free = entry_free_q;
  assign xbar_dst_entry_src  = entry_q[4:2];
  assign xbar_dst_entry_vc   = entry_q[1];
  assign xbar_dst_entry_np   = entry_q[0];

  // ---------------------------------------------------------------- untracked items
  // An untracked item is held from its first beat until its last beat has
  // been read from its reserve slot.
  assign held_next = held + HELD_W'(untracked_arrive) - HELD_W'(untracked_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held              <= '0;
      untracked_free_q  <= 1'b0;
      untracked_empty_q <= 1'b1;
    end else begin
      held              <= held_next;
      untracked_free_q  <= untracked_done;
      untracked_empty_q <= held_next == '0;
    end
  end

  assign xbar_dst_untracked_free  = untracked_free_q;
  assign xbar_dst_untracked_empty = untracked_empty_q;

  // ---------------------------------------------------------------- stream status by source
  // Source slot k holds port k below the own port and port k+1 above it.
  logic [NUM_PORTS-1:0] port_empty;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_empty[p] = 1'b1;
      for (int k = 0; k < NUM_SRC; k++) begin
        if ((3'(k) < port_id && p == k) || (3'(k) >= port_id && p == k + 1)) begin
          port_empty[p] = source_empty[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_empty_q <= '1;
    end else begin
      stream_empty_q <= port_empty;
    end
  end

  assign xbar_dst_stream_empty = stream_empty_q;

endmodule
