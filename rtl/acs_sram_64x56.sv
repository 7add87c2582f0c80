// ============================================================================
// acs_sram_64x56.sv : two 64x28 single-port macros side by side
// ============================================================================

module acs_sram_64x56 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [55:0] wdata,
  output logic [55:0] rdata
);

  for (genvar half = 0; half < 2; half++) begin : g_half
    fakeram7_64x28 u_ram (
      .clk     (clk),
      .ce_in   (en),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata[half*28 +: 28]),
      .rd_out  (rdata[half*28 +: 28])
    );
  end

endmodule
