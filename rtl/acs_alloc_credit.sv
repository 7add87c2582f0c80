// ============================================================================
// acs_alloc_credit.sv : credit counter with a registered available flag
// ============================================================================

module acs_alloc_credit #(
  parameter int WIDTH = 5,
  parameter int INIT  = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic inc,
  input  logic dec,
  output logic available
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_kept;
  logic [WIDTH-1:0] count_taken;

  // The decrement comes late from the allocator, so both sums are formed
  // ahead of it and it only picks one. The flag is the next value tested
  // against zero in the same way.
  assign count_kept  = count + WIDTH'(inc);
  assign count_taken = count_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= WIDTH'(INIT);
      available <= INIT != 0;
    end else begin
      count     <= dec ? count_taken : count_kept;
      available <= inc || count > WIDTH'(1) || (count == WIDTH'(1) && !dec);
    end
  end

endmodule
