// ============================================================================
// acs_ret_credit.sv : credit pulses from two event sources
// ============================================================================

module acs_ret_credit #(
  parameter int COUNT_W = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic inc_a,
  input  logic inc_b,
  output logic pulse
);

  logic [COUNT_W-1:0] count;
  logic               send;

  // Two credits can fall due in one cycle, and the pin carries one a cycle,
  // so the surplus waits here.
  assign send = count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      pulse <= 1'b0;
    end else begin
      count <= count + COUNT_W'(inc_a) + COUNT_W'(inc_b) - COUNT_W'(send);
      pulse <= send;
    end
  end

endmodule
