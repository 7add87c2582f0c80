// ============================================================================
// acs_top_status.sv : egress credit and status input stage
// ============================================================================

module acs_top_status
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // ---------------------------------------------------------------- partition pins
  input  logic                 entry_free_in,
  input  logic [2:0]           entry_src_in,
  input  logic                 entry_vc_in,
  input  logic                 entry_np_in,
  input  logic                 slot_free_in,
  input  logic                 untracked_free_in,
  input  logic [NUM_PORTS-1:0] stream_empty_in,
  input  logic                 untracked_left_in,

  // ---------------------------------------------------------------- registered
  output logic                 entry_free,
  output logic [2:0]           entry_src,
  output logic                 entry_vc,
  output logic                 entry_np,
  output logic                 slot_free,
  output logic                 untracked_free,
  output logic [NUM_PORTS-1:0] stream_empty,
  output logic                 untracked_left
);

  // The stream levels reset to 0, so that a fence never completes on a value
  // sampled before the partition left reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_free      <= 1'b0;
      entry_src       <= '0;
      entry_vc        <= 1'b0;
      entry_np        <= 1'b0;
      slot_free       <= 1'b0;
      untracked_free  <= 1'b0;
      stream_empty    <= '0;
      untracked_left  <= 1'b0;
    end else begin
      entry_free      <= entry_free_in;
      entry_src       <= entry_src_in;
      entry_vc        <= entry_vc_in;
      entry_np        <= entry_np_in;
      slot_free       <= slot_free_in;
      untracked_free  <= untracked_free_in;
      stream_empty    <= stream_empty_in;
      untracked_left  <= untracked_left_in;
    end
  end

endmodule
