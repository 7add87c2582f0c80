// ============================================================================
// acs_alloc_busy.sv : beat countdown of a channel with a free flag
// ============================================================================

module acs_alloc_busy #(
  parameter int WIDTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [WIDTH-1:0] beats_less_one,
  output logic             free
);

  logic [WIDTH-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      free  <= 1'b1;
    end else if (load) begin
      count <= beats_less_one;
      free  <= beats_less_one == '0;
    end else if (!free) begin
      count <= count - 1'b1;
      free  <= count == WIDTH'(1);
    end
  end

endmodule
