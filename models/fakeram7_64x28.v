// ============================================================================
// fakeram7_64x28.v : simulation model of the fakeram7_64x28 macro
// ============================================================================

module fakeram7_64x28 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [5:0]      addr_in,
  input  [27:0]      wd_in,
  output reg [27:0]  rd_out
);

  reg [27:0] mem [0:63];

  // A write cycle also reads out the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
