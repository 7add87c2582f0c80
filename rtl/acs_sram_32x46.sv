// ============================================================================
// acs_sram_32x46.sv : single-port fakeram_32x46 wrapper
// ============================================================================

module acs_sram_32x46 (
  input  logic         clk,
  input  logic         en,
  input  logic         we,
  input  logic [4:0]   addr,
  input  logic [45:0]  wdata,
  output logic [45:0]  rdata
);

  fakeram_32x46 u_ram (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
