// ============================================================================
// acs_buf_128x256.sv : 128 x 256 two-port buffer on 64x64 register files
// ============================================================================

module acs_buf_128x256 (
  input  logic         clk,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [255:0] rd_data
);

  // Bank is address bit 6, lane is a 64-bit quarter of the flit.
  logic [255:0] bank_rdata [2];
  logic         rd_bank_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_wen;
    logic bank_ren;

    assign bank_wen = wr_en & (wr_addr[6] == bank[0]);
    assign bank_ren = rd_en & (rd_addr[6] == bank[0]);

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      fakeregfile_64x64 u_rf (
        .wclk      (clk),
        .wen_in    (bank_wen),
        .waddr_in  (wr_addr[5:0]),
        .wdata_in  (wr_data[lane*64 +: 64]),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (bank_ren),
        .raddr_in  (rd_addr[5:0]),
        .rdata_out (bank_rdata[bank][lane*64 +: 64])
      );
    end
  end

  // Bank select
  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_bank_q <= rd_addr[6];
    end
  end

  assign rd_data = rd_bank_q ? bank_rdata[1] : bank_rdata[0];

endmodule
