// ============================================================================
// acs_ret_fence.sv : fence completion for every source
// ============================================================================

module acs_ret_fence
  import acs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                fence_left,
  input  logic [2:0]                          fence_src,
  input  logic [NUM_PORTS-1:0]                untracked_sent,
  input  logic [NUM_PORTS-1:0]                untracked_left,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] stream_empty,
  output logic [NUM_PORTS-1:0]                fence_done
);

  // An item is counted from the return bus until its last beat has left
  // rp_tx_. The host bridge holds at most HOLD_RESERVE of them short of the
  // egress output, which holds at most DEPART_DEPTH packets, and the two
  // registers that carry the pulses here hold two more.
  localparam int COUNT_W = $clog2(HOLD_RESERVE + DEPART_DEPTH + 2 + 1);

  // ---------------------------------------------------------------- untracked items not yet left each egress
  logic [NUM_PORTS-1:0][COUNT_W-1:0] held;
  logic [NUM_PORTS-1:0][COUNT_W-1:0] held_next;

  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      held_next[e] = held[e] + COUNT_W'(untracked_sent[e]) - COUNT_W'(untracked_left[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  // ---------------------------------------------------------------- fences
  // When the fence leaves the FIFO, the items that have not yet left each
  // egress are taken as a snapshot. Untracked items leave an egress in
  // arrival order, so once that many have left, every one that arrived
  // before the fence has.
  for (genvar s = 0; s < NUM_PORTS; s++) begin : g_src
    logic                              pending;
    logic [NUM_PORTS-1:0][COUNT_W-1:0] remain;
    logic [NUM_PORTS-1:0]              drained;
    logic                              arrive;
    logic                              complete;

    assign arrive = fence_left && fence_src == 3'(s);

    always_comb begin
      for (int e = 0; e < NUM_PORTS; e++) begin
        drained[e] = remain[e] == '0 && stream_empty[e][s];
      end
    end

    assign complete = pending && !arrive && &drained;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending       <= 1'b0;
        remain        <= '0;
        fence_done[s] <= 1'b0;
      end else begin
        fence_done[s] <= complete;
        if (arrive) begin
          pending <= 1'b1;
          remain  <= held_next;
        end else begin
          if (complete) begin
            pending <= 1'b0;
          end
          for (int e = 0; e < NUM_PORTS; e++) begin
            if (untracked_left[e] && remain[e] != '0) begin
              remain[e] <= remain[e] - 1'b1;
            end
          end
        end
      end
    end
  end

endmodule
