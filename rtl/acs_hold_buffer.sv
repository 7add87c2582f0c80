// ============================================================================
// acs_hold_buffer.sv : 128 x 256 hold buffer, one write port a bank
// ============================================================================

module acs_hold_buffer (
  input  logic              clk,
  input  logic [1:0]        wr_en,
  input  logic [1:0][5:0]   wr_word,
  input  logic [1:0][255:0] wr_data,
  input  logic              rd_en,
  input  logic              rd_bank,
  input  logic [5:0]        rd_word,
  output logic [255:0]      rd_data
);

  // Each bank has its own write port, so a peer beat and a return beat are
  // written in one cycle. Lane is a 64-bit quarter of the flit.
  logic [255:0] bank_rdata [2];
  logic         rd_bank_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_ren;

    assign bank_ren = rd_en & (rd_bank == bank[0]);

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      fakeregfile_64x64 u_rf (
        .wclk      (clk),
        .wen_in    (wr_en[bank]),
        .waddr_in  (wr_word[bank]),
        .wdata_in  (wr_data[bank][lane*64 +: 64]),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (bank_ren),
        .raddr_in  (rd_word),
        .rdata_out (bank_rdata[bank][lane*64 +: 64])
      );
    end
  end

  // Bank select
  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_bank_q <= rd_bank;
    end
  end

  assign rd_data = rd_bank_q ? bank_rdata[1] : bank_rdata[0];

endmodule
