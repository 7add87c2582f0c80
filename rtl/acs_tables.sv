// ============================================================================
// acs_tables.sv : window and policy tables, route inputs
// ============================================================================

module acs_tables
  import acs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   port_id,
  input  logic         tables_valid,

  input  logic         lookup_start,
  input  logic [7:0]   lookup_function,
  input  logic [7:0]   lookup_bus,
  input  logic         window_valid,
  input  logic [6:0]   window_index,

  output logic         look_valid,
  output logic         look_blocked,
  output logic         look_upstream,
  output logic         look_redirect,
  output logic [2:0]   look_port,

  input  logic         cfg_window_write,
  input  logic         cfg_window_read,
  input  logic         cfg_policy_write,
  input  logic         cfg_policy_read,
  input  logic [7:0]   cfg_index,
  input  logic [63:0]  cfg_wdata,
  output logic [63:0]  window_rdata,
  output logic [63:0]  policy_rdata
);

  // --------------------------------------------------------------------------
  // Policy table
  // --------------------------------------------------------------------------

  logic policy_ring;

  assign policy_ring = cfg_policy_write | cfg_policy_read;

  acs_sram_256x64 u_policy (
    .clk   (clk),
    .en    (lookup_start | policy_ring),
    .we    (cfg_policy_write),
    .addr  (policy_ring ? cfg_index : lookup_function),
    .wdata (cfg_wdata),
    .rdata (policy_rdata)
  );

  // Source check straight off the macro output
  logic [7:0] bus_q;
  logic       sv_en;
  logic       rr;
  logic       ec_en;
  logic [7:0] bus_lo;
  logic [7:0] bus_hi;
  logic [5:0] ec_mask;
  logic       blocked;

  always_ff @(posedge clk) begin
    bus_q <= lookup_bus;
  end

  assign sv_en   = policy_rdata[0];
  assign rr      = policy_rdata[1];
  assign ec_en   = policy_rdata[2];
  assign bus_lo  = policy_rdata[15:8];
  assign bus_hi  = policy_rdata[23:16];
  assign ec_mask = policy_rdata[29:24];
  assign blocked = sv_en & ((bus_q < bus_lo) | (bus_q > bus_hi));

  // Policy delay to the window read, cycles 2 to 7
  localparam int POLICY_DELAY = 6;
  localparam int POLICY_W     = 9;

  logic [POLICY_W-1:0] policy_delay [POLICY_DELAY];
  logic                policy_blocked;
  logic                policy_rr;
  logic                policy_ec_en;
  logic [5:0]          policy_ec_mask;

  always_ff @(posedge clk) begin
    policy_delay[0] <= {ec_mask, ec_en, rr, blocked};
    for (int stage = 1; stage < POLICY_DELAY; stage++) begin
      policy_delay[stage] <= policy_delay[stage-1];
    end
  end

  assign {policy_ec_mask, policy_ec_en, policy_rr, policy_blocked} = policy_delay[POLICY_DELAY-1];

  // --------------------------------------------------------------------------
  // Window table
  // --------------------------------------------------------------------------

  logic window_ring;
  logic window_read_q;

  assign window_ring = cfg_window_write | cfg_window_read;

  acs_sram_128x64 u_window (
    .clk   (clk),
    .en    (window_valid | window_ring),
    .we    (cfg_window_write),
    .addr  (window_ring ? cfg_index[6:0] : window_index),
    .wdata (cfg_wdata),
    .rdata (window_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_read_q <= 1'b0;
    end else begin
      window_read_q <= window_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Route inputs
  // --------------------------------------------------------------------------

  // A window whose port is not a root port is treated as not a peer.
  logic       peer;
  logic [2:0] port;
  logic       peer_ok;
  logic       egress_allowed;

  assign peer           = window_rdata[0];
  assign port           = window_rdata[3:1];
  assign peer_ok        = peer & (port != port_id) & (port < 3'(NUM_PORTS));
  assign egress_allowed = (port < 3'(NUM_PORTS)) ? policy_ec_mask[port] : 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= window_read_q;
    end
  end

  always_ff @(posedge clk) begin
    look_blocked  <= tables_valid & policy_blocked;
    look_upstream <= ~tables_valid | ~peer_ok;
    look_redirect <= policy_rr | (policy_ec_en & ~egress_allowed);
    look_port     <= port;
  end

endmodule
