// ============================================================================
// acs_reset_ctl.sv : reset synchronizers, distribution and epoch
// ============================================================================

module acs_reset_ctl
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,

  // ---------------------------------------------------------------- core domain
  output logic [NUM_PORTS:0]   top_rst_n,
  output logic [NUM_PORTS-1:0] port_rst_n,
  output logic [NUM_PORTS-1:0] port_ring_rst_n,
  output logic                 head_hold,
  output logic                 head_zero,
  output logic                 hb_ready,
  output logic [EPOCH_W-1:0]   hb_epoch,

  // ---------------------------------------------------------------- ring domain
  output logic                 ring_hold,
  output logic                 ring_zero,
  output logic                 ring_up
);

  // ---------------------------------------------------------------- pin synchronizers
  logic core_pin_n;
  logic ring_pin_at_core_n;
  logic ring_pin_n;
  logic core_pin_at_ring_n;

  acs_reset_sync u_core_pin (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_pin_n)
  );

  acs_reset_sync u_ring_pin_at_core (
    .clk    (clk),
    .arst_n (ring_rst_n),
    .rst_n  (ring_pin_at_core_n)
  );

  acs_reset_sync u_ring_pin (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .rst_n  (ring_pin_n)
  );

  acs_reset_sync u_core_pin_at_ring (
    .clk    (ring_clk),
    .arst_n (rst_n),
    .rst_n  (core_pin_at_ring_n)
  );

  // ---------------------------------------------------------------- ring path handshake
  // Either reset first holds both sides of the ring head, which then stop
  // moving their FIFO pointers. A side clears its pointers only once it sees
  // the other side held, so neither side ever reads a pointer that the
  // other has just cleared. The core side stays held until the ring side's
  // hold has ended, and the ring side reports up only after the core side.
  logic ring_hold_q;
  logic ring_hold_at_core;
  logic core_hold_at_ring;
  logic core_hold;
  logic core_zero;

  assign ring_hold = !ring_pin_n || !core_pin_at_ring_n;
  assign ring_zero = ring_hold && core_hold_at_ring;

  always_ff @(posedge ring_clk) begin
    ring_hold_q <= ring_hold;
    ring_up     <= !ring_hold && !core_hold_at_ring;
  end

  acs_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_hold_at_ring (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (head_hold),
    .q     (core_hold_at_ring)
  );

  acs_sync #(
    .RESET_VALUE (1'b1)
  ) u_ring_hold_at_core (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_hold_q),
    .q     (ring_hold_at_core)
  );

  assign core_hold = !core_pin_n || !ring_pin_at_core_n || ring_hold_at_core;
  assign core_zero = ring_hold_at_core;

  // ---------------------------------------------------------------- distribution, two stages
  // hb_ready falls at the edge that applies the reset to the top's own
  // logic, and rises one edge after that logic leaves reset. The last credit
  // pulse and upstream beat before a reset therefore still see it high.
  logic core_pin_q_n;
  logic core_pin_qq_n;
  logic core_hold_q;
  logic core_zero_q;

  always_ff @(posedge clk) begin
    core_pin_q_n    <= core_pin_n;
    core_pin_qq_n   <= core_pin_q_n;
    core_hold_q     <= core_hold;
    core_zero_q     <= core_zero;
    top_rst_n       <= {(NUM_PORTS+1){core_pin_q_n}};
    port_rst_n      <= {NUM_PORTS{core_pin_q_n}};
    port_ring_rst_n <= {NUM_PORTS{!core_zero_q}};
    head_hold       <= core_hold_q;
    head_zero       <= core_zero_q;
    hb_ready        <= core_pin_qq_n;
  end

  // ---------------------------------------------------------------- epoch
  // The epoch advances at the edge where hb_ready falls, so every item sent
  // before the reset carries the epoch shown beside it. It survives a core
  // reset alone and is cleared while a ring reset overlaps the core reset.
  always_ff @(posedge clk) begin
    if (hb_ready && !core_pin_qq_n) begin
      hb_epoch <= hb_epoch + 1'b1;
    end else if (!hb_ready && !ring_pin_at_core_n) begin
      hb_epoch <= '0;
    end
  end

endmodule
