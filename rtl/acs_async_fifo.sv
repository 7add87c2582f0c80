// ============================================================================
// acs_async_fifo.sv : dual-clock FIFO with Gray-coded pointers
// ============================================================================

module acs_async_fifo #(
  parameter int WIDTH  = 8,
  parameter int ADDR_W = 3
) (
  // ---------------------------------------------------------------- write side
  input  logic              wr_clk,
  input  logic              wr_rst_n,
  input  logic              wr_en,
  input  logic [WIDTH-1:0]  wr_data,
  output logic              wr_full,
  output logic [ADDR_W:0]   wr_rd_count,

  // ---------------------------------------------------------------- read side
  input  logic              rd_clk,
  input  logic              rd_rst_n,
  input  logic              rd_en,
  output logic [WIDTH-1:0]  rd_data,
  output logic              rd_empty
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [DEPTH-1:0][WIDTH-1:0] mem;

  logic [ADDR_W:0] wr_bin;
  logic [ADDR_W:0] wr_bin_next;
  logic [ADDR_W:0] wr_gray;
  logic [ADDR_W:0] rd_gray_at_wr;

  logic [ADDR_W:0] rd_bin;
  logic [ADDR_W:0] rd_bin_next;
  logic [ADDR_W:0] rd_gray;
  logic [ADDR_W:0] wr_gray_at_rd;

  // ---------------------------------------------------------------- write side
  assign wr_bin_next = wr_bin + (ADDR_W+1)'(wr_en);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      mem[wr_bin[ADDR_W-1:0]] <= wr_data;
    end
  end

  for (genvar b = 0; b <= ADDR_W; b++) begin : g_rd_sync
    acs_sync u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_at_wr[b])
    );
  end

  assign wr_full = wr_gray == {~rd_gray_at_wr[ADDR_W:ADDR_W-1], rd_gray_at_wr[ADDR_W-2:0]};

  always_comb begin
    wr_rd_count[ADDR_W] = rd_gray_at_wr[ADDR_W];
    for (int b = ADDR_W - 1; b >= 0; b--) begin
      wr_rd_count[b] = wr_rd_count[b+1] ^ rd_gray_at_wr[b];
    end
  end

  // ---------------------------------------------------------------- read side
  assign rd_bin_next = rd_bin + (ADDR_W+1)'(rd_en);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  for (genvar b = 0; b <= ADDR_W; b++) begin : g_wr_sync
    acs_sync u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[b]),
      .q     (wr_gray_at_rd[b])
    );
  end

  assign rd_empty = rd_gray == wr_gray_at_rd;
  assign rd_data  = mem[rd_bin[ADDR_W-1:0]];

endmodule
