// ============================================================================
// acs_reset_sync.sv : reset pin synchronizer
// ============================================================================

module acs_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  // The scan flops have no asynchronous reset, so the pin is sampled as data
  // and both edges of the reset reach the domain two cycles late.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= arst_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
