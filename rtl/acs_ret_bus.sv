// ============================================================================
// acs_ret_bus.sv : return bus stages west and east along the spine
// ============================================================================

module acs_ret_bus
  import acs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // ---------------------------------------------------------------- checked beat from the return input
  input  logic [NUM_PORTS-1:0]               in_valid,
  input  logic                               in_sop,
  input  logic [HDR_W-1:0]                   in_hdr,
  input  logic [FLIT_W-1:0]                  in_data,
  input  logic [2:0]                         in_src,
  input  logic                               in_tracked,
  input  logic                               in_retire,
  input  logic [TAG_W-1:0]                   in_tag,

  // ---------------------------------------------------------------- partition pins
  output logic [NUM_PORTS-1:0]               ret_valid,
  output logic [NUM_PORTS-1:0]               ret_sop,
  output logic [NUM_PORTS-1:0][HDR_W-1:0]    ret_hdr,
  output logic [NUM_PORTS-1:0][FLIT_W-1:0]   ret_data,
  output logic [NUM_PORTS-1:0][2:0]          ret_src,
  output logic [NUM_PORTS-1:0]               ret_tracked,
  output logic [NUM_PORTS-1:0]               ret_retire,
  output logic [NUM_PORTS-1:0][TAG_W-1:0]    ret_tag
);

  // Partitions 0 to 2 hang on the west stage and 3 to 5 on the east one.
  // Each stage stands under the middle of its half, so the wire from the
  // return input and the wire on to the farthest partition each get a
  // cycle of their own.
  localparam int SIDES  = 2;
  localparam int HALF   = NUM_PORTS / SIDES;
  localparam int SIDE_W = 1 + 3 + 1 + 1 + TAG_W;

  logic [SIDES-1:0][HALF-1:0]   stage_valid;
  logic [SIDES-1:0][SIDE_W-1:0] stage_side;
  logic [SIDES-1:0][HDR_W-1:0]  stage_hdr;
  logic [SIDES-1:0][FLIT_W-1:0] stage_data;

  // ---------------------------------------------------------------- stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      for (int side = 0; side < SIDES; side++) begin
        stage_valid[side] <= in_valid[side*HALF +: HALF];
      end
    end
  end

  // The fields only qualify a valid beat, so they take no reset.
  always_ff @(posedge clk) begin
    for (int side = 0; side < SIDES; side++) begin
      stage_side[side] <= {in_sop, in_src, in_tracked, in_retire, in_tag};
      stage_hdr[side]  <= in_hdr;
      stage_data[side] <= in_data;
    end
  end

  // ---------------------------------------------------------------- fan-out to the partitions
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      ret_valid[p] = stage_valid[p / HALF][p % HALF];
      {ret_sop[p], ret_src[p], ret_tracked[p], ret_retire[p], ret_tag[p]} = stage_side[p / HALF];
      ret_hdr[p]  = stage_hdr[p / HALF];
      ret_data[p] = stage_data[p / HALF];
    end
  end

endmodule
