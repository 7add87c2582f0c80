// ============================================================================
// acs_egress_depart.sv : packets of each source past the tracker
// ============================================================================

module acs_egress_depart
  import acs_pkg::*;
#(
  localparam int DEPTH = DEPART_DEPTH,
  localparam int PTR_W = $clog2(DEPTH),
  localparam int CNT_W = PTR_W + 1
)
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 push,
  input  logic [2:0]           push_src,
  input  logic                 push_tracked,
  input  logic                 tx_valid,
  input  logic                 tx_ready,
  input  logic                 tx_eop,
  output logic [NUM_PORTS-1:0] busy,
  output logic                 untracked_left
);

  // ---------------------------------------------------------------- order of departure
  // Packets leave rp_tx_ in the order in which they left the tracker, so a
  // queue of their sources tells whose packet each last beat ends.
  logic [2:0]        queue_src     [DEPTH];
  logic [DEPTH-1:0]  queue_tracked;
  logic [PTR_W-1:0]  wr_ptr;
  logic [PTR_W-1:0]  rd_ptr;
  logic              leave_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave_q <= 1'b0;
    end else begin
      leave_q <= tx_valid & tx_ready & tx_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr        <= '0;
      rd_ptr        <= '0;
      queue_tracked <= '0;
    end else begin
      if (push) begin
        queue_tracked[wr_ptr] <= push_tracked;
        wr_ptr                <= wr_ptr + 1'b1;
      end
      if (leave_q) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_src[wr_ptr] <= push_src;
    end
  end

  // ---------------------------------------------------------------- count by source
  // The count rises at the edge that pops the entry from the tracker, so the
  // source never shows empty between the two. It falls one edge after the
  // last beat is taken, which only holds a fence a cycle longer.
  logic [NUM_PORTS-1:0][CNT_W-1:0] count;
  logic                            leave_tracked;
  logic [2:0]                      leave_src;

  logic [NUM_PORTS-1:0]            arrive;
  logic [NUM_PORTS-1:0]            leave;

  assign leave_tracked = leave_q & queue_tracked[rd_ptr];
  assign leave_src     = queue_src[rd_ptr];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      arrive[p] = push & push_tracked & (push_src == 3'(p));
      leave[p]  = leave_tracked & (leave_src == 3'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        count[p] <= count[p] + CNT_W'(arrive[p]) - CNT_W'(leave[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      busy[p] = count[p] != '0;
    end
  end

  // ---------------------------------------------------------------- untracked packets
  // The top counts these pulses against the untracked items that it sent
  // here, so a fence waits for each of its items to leave rp_tx_ without
  // waiting for the items that arrive after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      untracked_left <= 1'b0;
    end else begin
      untracked_left <= leave_q & ~queue_tracked[rd_ptr];
    end
  end

endmodule
