// ============================================================================
// acs_xbar_out.sv : crossbar select, mux and stages of one egress
// ============================================================================

module acs_xbar_out
  import acs_pkg::*;
#(
  parameter int EGRESS = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // ---------------------------------------------------------------- first stage of every input
  input  logic [NUM_PORTS-1:0]             in_valid,
  input  logic [NUM_PORTS-1:0]             in_sop,
  input  logic [NUM_PORTS-1:0]             in_eop,
  input  logic [NUM_PORTS-1:0][HDR_W-1:0]  in_hdr,
  input  logic [NUM_PORTS-1:0][FLIT_W-1:0] in_data,

  // ---------------------------------------------------------------- owner from the allocator
  input  logic [NUM_PORTS-1:0]             route_sel,
  input  logic [2:0]                       route_src,

  // ---------------------------------------------------------------- egress pins
  output logic                             dst_valid,
  output logic                             dst_sop,
  output logic                             dst_eop,
  output logic [HDR_W-1:0]                 dst_hdr,
  output logic [FLIT_W-1:0]                dst_data,
  output logic [2:0]                       dst_src
);

  localparam int SIDE_W = 3;
  localparam int DELAY  = 3;
  localparam int BEAT_W = HDR_W + FLIT_W;
  localparam int SLICE  = 64;
  localparam int SLICES = BEAT_W / SLICE;

  logic [DELAY-1:0][NUM_PORTS-1:0]  sel_pipe;
  logic [DELAY-1:0][SIDE_W-1:0]     side_pipe;
  logic [NUM_PORTS-1:0]             sel;
  logic [SLICES-1:0][NUM_PORTS-1:0] sel_slice;
  logic [SIDE_W-1:0]                side;

  logic                             mux_valid;
  logic                             mux_sop;
  logic                             mux_eop;
  logic [NUM_PORTS-1:0][BEAT_W-1:0] in_beat;
  logic [BEAT_W-1:0]                mux_beat;

  logic                           mid_valid;
  logic                           mid_sop;
  logic                           mid_eop;
  logic [HDR_W-1:0]               mid_hdr;
  logic [FLIT_W-1:0]              mid_data;
  logic [SIDE_W-1:0]              mid_side;
  logic [HDR_W-1:0]               dst_hdr_n;
  logic [FLIT_W-1:0]              dst_data_n;

  // ---------------------------------------------------------------- select delay
  // The owner is set at the grant edge G, and the source's first beat
  // reaches the first stage at G+3, so the select is three edges late. Its
  // last stage is kept once for every 64 bits of the beat, because one copy
  // cannot reach muxes spread over the whole crossbar in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_pipe  <= '0;
      sel_slice <= '0;
      side_pipe <= '0;
    end else begin
      sel_pipe[0]  <= route_sel;
      side_pipe[0] <= route_src;
      for (int d = 1; d < DELAY; d++) begin
        sel_pipe[d]  <= sel_pipe[d-1];
        side_pipe[d] <= side_pipe[d-1];
      end
      sel_slice <= {SLICES{sel_pipe[DELAY-2]}};
    end
  end

  assign sel  = sel_pipe[DELAY-1];
  assign side = side_pipe[DELAY-1];

  // ---------------------------------------------------------------- mux, without the own partition
  always_comb begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      in_beat[k] = {in_hdr[k], in_data[k]};
    end
  end

  always_comb begin
    mux_valid = 1'b0;
    mux_sop   = 1'b0;
    mux_eop   = 1'b0;
    mux_beat  = '0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (k != EGRESS) begin
        mux_valid |= sel[k] && in_valid[k];
        mux_sop   |= sel[k] && in_sop[k];
        mux_eop   |= sel[k] && in_eop[k];
        for (int b = 0; b < BEAT_W; b++) begin
          mux_beat[b] |= sel_slice[b / SLICE][k] && in_beat[k][b];
        end
      end
    end
  end

  // ---------------------------------------------------------------- second and third stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid   <= 1'b0;
      mid_sop     <= 1'b0;
      mid_eop     <= 1'b0;
      mid_side    <= '0;
      dst_valid   <= 1'b0;
      dst_sop     <= 1'b0;
      dst_eop     <= 1'b0;
      dst_src     <= '0;
    end else begin
      mid_valid   <= mux_valid;
      mid_sop     <= mux_sop;
      mid_eop     <= mux_eop;
      mid_side    <= side;
      dst_valid   <= mid_valid;
      dst_sop     <= mid_sop;
      dst_eop     <= mid_eop;
      dst_src     <= mid_side;
    end
  end

  // The third stage holds the complement of the header and flit. The
  // library's flops have only an inverting output, so this spares an
  // inverter on every bit between the stages and at the pins.
  always_ff @(posedge clk) begin
    mid_hdr    <= mux_beat[FLIT_W +: HDR_W];
    mid_data   <= mux_beat[FLIT_W-1:0];
    dst_hdr_n  <= ~mid_hdr;
    dst_data_n <= ~mid_data;
  end

  assign dst_hdr  = ~dst_hdr_n;
  assign dst_data = ~dst_data_n;

endmodule
