// ============================================================================
// acs_xbar.sv : peer crossbar, six inputs to six egresses
// ============================================================================

module acs_xbar
  import acs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // ---------------------------------------------------------------- partition sources
  input  logic [NUM_PORTS-1:0]               src_valid,
  input  logic [NUM_PORTS-1:0]               src_sop,
  input  logic [NUM_PORTS-1:0]               src_eop,
  input  logic [NUM_PORTS-1:0][HDR_W-1:0]    src_hdr,
  input  logic [NUM_PORTS-1:0][FLIT_W-1:0]   src_data,

  // ---------------------------------------------------------------- egress owners
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] route_sel,
  input  logic [NUM_PORTS-1:0][2:0]          route_src,

  // ---------------------------------------------------------------- egresses
  output logic [NUM_PORTS-1:0]               dst_valid,
  output logic [NUM_PORTS-1:0]               dst_sop,
  output logic [NUM_PORTS-1:0]               dst_eop,
  output logic [NUM_PORTS-1:0][HDR_W-1:0]    dst_hdr,
  output logic [NUM_PORTS-1:0][FLIT_W-1:0]   dst_data,
  output logic [NUM_PORTS-1:0][2:0]          dst_src
);

  logic [NUM_PORTS-1:0]             stage1_valid;
  logic [NUM_PORTS-1:0]             stage1_sop;
  logic [NUM_PORTS-1:0]             stage1_eop;
  logic [NUM_PORTS-1:0][HDR_W-1:0]  stage1_hdr;
  logic [NUM_PORTS-1:0][FLIT_W-1:0] stage1_data;

  // ---------------------------------------------------------------- first stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= '0;
      stage1_sop   <= '0;
      stage1_eop   <= '0;
    end else begin
      stage1_valid <= src_valid;
      stage1_sop   <= src_sop;
      stage1_eop   <= src_eop;
    end
  end

  always_ff @(posedge clk) begin
    stage1_hdr  <= src_hdr;
    stage1_data <= src_data;
  end

  // ---------------------------------------------------------------- egresses
  for (genvar e = 0; e < NUM_PORTS; e++) begin : g_out
    acs_xbar_out #(
      .EGRESS (e)
    ) u_out (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (stage1_valid),
      .in_sop        (stage1_sop),
      .in_eop        (stage1_eop),
      .in_hdr        (stage1_hdr),
      .in_data       (stage1_data),
      .route_sel     (route_sel[e]),
      .route_src     (route_src[e]),
      .dst_valid     (dst_valid[e]),
      .dst_sop       (dst_sop[e]),
      .dst_eop       (dst_eop[e]),
      .dst_hdr       (dst_hdr[e]),
      .dst_data      (dst_data[e]),
      .dst_src       (dst_src[e])
    );
  end

endmodule
