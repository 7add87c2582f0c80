// ============================================================================
// acs_seq_arbiter.sv : round-robin pick among ready stream heads
// ============================================================================

module acs_seq_arbiter
  import acs_pkg::*;
#(
  localparam int N = NUM_STREAMS + 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] req,
  input  logic [N-1:0] retire,
  input  logic [N-1:0] np,
  output logic [N-1:0] grant,
  output logic         grant_retire,
  output logic         grant_np
);

  logic [N-1:0] upper_q;
  logic [N-1:0] grant_q;
  logic [N-1:0] retire_q;
  logic [N-1:0] np_q;
  logic [N-1:0] masked;
  logic [N-1:0] pick;
  logic [N-1:0] winner;

  // ---------------------------------------------------------------- pick
  // Requests above the last winner go first, then the lowest request.
  assign masked = req & upper_q;
  assign pick   = (|masked) ? masked : req;
  assign winner = pick & (~pick + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_q <= '0;
      grant_q <= '0;
    end else begin
      grant_q <= winner;
      if (|winner) begin
        upper_q <= ~(winner | (winner - 1'b1));
      end
    end
  end

  // ---------------------------------------------------------------- kind of the winner
  // The request kinds are copied every cycle and masked by the registered
  // grant, which keeps the OR of the winner off the pick path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q <= '0;
      np_q     <= '0;
    end else begin
      retire_q <= retire;
      np_q     <= np;
    end
  end

  assign grant        = grant_q;
  assign grant_retire = |(grant_q & retire_q);
  assign grant_np     = |(grant_q & np_q);

endmodule
