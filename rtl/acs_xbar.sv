// ============================================================================
// acs_xbar.sv : peer crossbar, seven inputs to six egresses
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

  // ---------------------------------------------------------------- return input, first stage
  input  logic                               ret_valid,
  input  logic                               ret_sop,
  input  logic                               ret_eop,
  input  logic [HDR_W-1:0]                   ret_hdr,
  input  logic [FLIT_W-1:0]                  ret_data,

  // ---------------------------------------------------------------- egress owners
  input  logic [NUM_PORTS-1:0][NUM_PORTS:0]  route_sel,
  input  logic [NUM_PORTS-1:0][2:0]          route_src,
  input  logic [NUM_PORTS-1:0]               route_return,
  input  logic [NUM_PORTS-1:0]               route_tracked,
  input  logic [NUM_PORTS-1:0]               route_retire,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]    route_tag,

  // ---------------------------------------------------------------- egresses
  output logic [NUM_PORTS-1:0]               dst_valid,
  output logic [NUM_PORTS-1:0]               dst_sop,
  output logic [NUM_PORTS-1:0]               dst_eop,
  output logic [NUM_PORTS-1:0][HDR_W-1:0]    dst_hdr,
  output logic [NUM_PORTS-1:0][FLIT_W-1:0]   dst_data,
  output logic [NUM_PORTS-1:0][2:0]          dst_src,
  output logic [NUM_PORTS-1:0]               dst_return,
  output logic [NUM_PORTS-1:0]               dst_tracked,
  output logic [NUM_PORTS-1:0]               dst_retire,
  output logic [NUM_PORTS-1:0][TAG_W-1:0]    dst_tag
);

  logic [NUM_PORTS-1:0]             stage1_valid;
  logic [NUM_PORTS-1:0]             stage1_sop;
  logic [NUM_PORTS-1:0]             stage1_eop;
  logic [NUM_PORTS-1:0][HDR_W-1:0]  stage1_hdr;
  logic [NUM_PORTS-1:0][FLIT_W-1:0] stage1_data;

  logic [NUM_PORTS:0]               in_valid;
  logic [NUM_PORTS:0]               in_sop;
  logic [NUM_PORTS:0]               in_eop;
  logic [NUM_PORTS:0][HDR_W-1:0]    in_hdr;
  logic [NUM_PORTS:0][FLIT_W-1:0]   in_data;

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

  // The return input's first stage is the head entry of the return FIFO.
  assign in_valid = {ret_valid, stage1_valid};
  assign in_sop   = {ret_sop, stage1_sop};
  assign in_eop   = {ret_eop, stage1_eop};
  assign in_hdr   = {ret_hdr, stage1_hdr};
  assign in_data  = {ret_data, stage1_data};

  // ---------------------------------------------------------------- egresses
  for (genvar e = 0; e < NUM_PORTS; e++) begin : g_out
    acs_xbar_out #(
      .EGRESS (e)
    ) u_out (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (in_valid),
      .in_sop        (in_sop),
      .in_eop        (in_eop),
      .in_hdr        (in_hdr),
      .in_data       (in_data),
      .route_sel     (route_sel[e]),
      .route_src     (route_src[e]),
      .route_return  (route_return[e]),
      .route_tracked (route_tracked[e]),
      .route_retire  (route_retire[e]),
      .route_tag     (route_tag[e]),
      .dst_valid     (dst_valid[e]),
      .dst_sop       (dst_sop[e]),
      .dst_eop       (dst_eop[e]),
      .dst_hdr       (dst_hdr[e]),
      .dst_data      (dst_data[e]),
      .dst_src       (dst_src[e]),
      .dst_return    (dst_return[e]),
      .dst_tracked   (dst_tracked[e]),
      .dst_retire    (dst_retire[e]),
      .dst_tag       (dst_tag[e])
    );
  end

endmodule
