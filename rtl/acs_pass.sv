// ============================================================================
// acs_pass.sv : pass-through bus, two stages
// ============================================================================

module acs_pass
  import acs_pkg::*;
(
  input  logic            clk,
  input  logic            in_valid,
  input  logic [PT_W-1:0] in_data,
  output logic            out_valid,
  output logic [PT_W-1:0] out_data
);

  logic            stage1_valid;
  logic [PT_W-1:0] stage1_data;
  logic            stage2_valid_n;
  logic [PT_W-1:0] stage2_data_n;

  // These stages take no reset, so that a core reset neither drops nor
  // delays a beat of the fabric's bus.
  // The second stage holds the complement. The library's flops have only an
  // inverting output, so this spares an inverter on every bit.
  always_ff @(posedge clk) begin
    stage1_valid   <= in_valid;
    stage1_data    <= in_data;
    stage2_valid_n <= !stage1_valid;
    stage2_data_n  <= ~stage1_data;
  end

  assign out_valid = !stage2_valid_n;
  assign out_data  = ~stage2_data_n;

endmodule
