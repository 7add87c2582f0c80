// ============================================================================
// acs_up.sv : upstream channel stage of one partition
// ============================================================================

module acs_up
  import acs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [EPOCH_W-1:0] epoch,

  // ---------------------------------------------------------------- from the partition
  input  logic               up_valid,
  input  logic               up_sop,
  input  logic               up_eop,
  input  logic [HDR_W-1:0]   up_hdr,
  input  logic [FLIT_W-1:0]  up_data,
  input  logic               up_tracked,
  input  logic               up_fence,
  input  logic [2:0]         up_dest,
  input  logic [TAG_W-1:0]   up_tag,

  // ---------------------------------------------------------------- to the host bridge
  output logic               hb_valid,
  output logic               hb_sop,
  output logic               hb_eop,
  output logic [HDR_W-1:0]   hb_hdr,
  output logic [FLIT_W-1:0]  hb_data,
  output logic               hb_tracked,
  output logic               hb_fence,
  output logic [2:0]         hb_dest,
  output logic [TAG_W-1:0]   hb_tag,
  output logic [EPOCH_W-1:0] hb_epoch,
  input  logic               hb_credit,

  // ---------------------------------------------------------------- to the allocators
  output logic               credit
);

  // ---------------------------------------------------------------- control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hb_valid   <= 1'b0;
      hb_sop     <= 1'b0;
      hb_eop     <= 1'b0;
      hb_tracked <= 1'b0;
      hb_fence   <= 1'b0;
      hb_dest    <= '0;
      hb_tag     <= '0;
      hb_epoch   <= '0;
      credit     <= 1'b0;
    end else begin
      hb_valid   <= up_valid;
      hb_sop     <= up_sop;
      hb_eop     <= up_eop;
      hb_tracked <= up_tracked;
      hb_fence   <= up_fence;
      hb_dest    <= up_dest;
      hb_tag     <= up_tag;
      hb_epoch   <= epoch;
      credit     <= hb_credit;
    end
  end

  // ---------------------------------------------------------------- header and flit
  always_ff @(posedge clk) begin
    hb_hdr  <= up_hdr;
    hb_data <= up_data;
  end

endmodule
