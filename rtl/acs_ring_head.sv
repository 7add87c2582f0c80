// ============================================================================
// acs_ring_head.sv : register ring head between ring_clk and clk
// ============================================================================

module acs_ring_head
  import acs_pkg::*;
(
  // ---------------------------------------------------------------- ring_clk side
  input  logic       ring_clk,
  input  logic       ring_hold,
  input  logic       ring_zero,
  input  logic       ring_up,
  input  logic       ring_in_valid,
  output logic       ring_in_ready,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  // ---------------------------------------------------------------- clk side
  input  logic       clk,
  input  logic       core_hold,
  input  logic       core_zero,
  output logic       seg_out_valid,
  output logic [7:0] seg_out_data,
  input  logic       seg_in_valid,
  input  logic [7:0] seg_in_data
);

  // The head lets no more bytes onto the ring than the return FIFO holds,
  // and every node forwards only whole 11-byte frames, so the FIFOs must
  // hold more than one frame or the ring stalls with a frame half sent.
  localparam int ADDR_W = 4;
  localparam int DEPTH  = 1 << ADDR_W;
  localparam int RETURN_STAGES = 2;

  logic              in_wr;
  logic              in_full;
  logic              in_rd;
  logic              in_empty;
  logic [7:0]        in_rd_data;
  logic [ADDR_W:0]   in_rd_count;

  logic              out_wr;
  logic              out_full;
  logic [ADDR_W:0]   out_rd_count;
  logic              out_rd;
  logic              out_empty;
  logic [7:0]        out_rd_data;

  logic [ADDR_W:0]   injected;
  logic [ADDR_W:0]   in_flight;
  logic              room;

  logic [RETURN_STAGES-1:0]      back_valid;
  logic [RETURN_STAGES-1:0][7:0] back_data;

  // ---------------------------------------------------------------- ring_clk side
  assign ring_in_ready = ring_up && !ring_hold && !in_full;
  assign in_wr         = ring_in_valid && ring_in_ready;
  assign out_rd        = !ring_hold && !out_empty;

  // Each data register loads a FIFO word only on that word's read, once the
  // synchronized write pointer shows it written, so it never samples a word
  // while the other clock writes it.
  always_ff @(posedge ring_clk) begin
    if (ring_hold) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= out_rd;
      if (out_rd) begin
        ring_out_data <= out_rd_data;
      end
    end
  end

  // ---------------------------------------------------------------- FIFOs
  acs_async_fifo #(
    .WIDTH  (8),
    .ADDR_W (ADDR_W)
  ) u_in_fifo (
    .wr_clk      (ring_clk),
    .wr_rst_n    (!ring_zero),
    .wr_en       (in_wr),
    .wr_data     (ring_in_data),
    .wr_full     (in_full),
    .wr_rd_count (in_rd_count),
    .rd_clk      (clk),
    .rd_rst_n    (!core_zero),
    .rd_en       (in_rd),
    .rd_data     (in_rd_data),
    .rd_empty    (in_empty)
  );

  acs_async_fifo #(
    .WIDTH  (8),
    .ADDR_W (ADDR_W)
  ) u_out_fifo (
    .wr_clk      (clk),
    .wr_rst_n    (!core_zero),
    .wr_en       (out_wr),
    .wr_data     (back_data[RETURN_STAGES-1]),
    .wr_full     (out_full),
    .wr_rd_count (out_rd_count),
    .rd_clk      (ring_clk),
    .rd_rst_n    (!ring_zero),
    .rd_en       (out_rd),
    .rd_data     (out_rd_data),
    .rd_empty    (out_empty)
  );

  // ---------------------------------------------------------------- clk side
  // The ring segment has no ready, so a byte enters the segment only when
  // the return FIFO is sure to hold it: bytes in the segment and the FIFO
  // together never exceed its depth.
  assign in_flight = injected - out_rd_count;
  assign room      = in_flight < (ADDR_W+1)'(DEPTH);
  assign in_rd     = !core_hold && !in_empty && room;
  assign out_wr    = back_valid[RETURN_STAGES-1];

  always_ff @(posedge clk) begin
    if (core_zero) begin
      injected      <= '0;
      seg_out_valid <= 1'b0;
      seg_out_data  <= '0;
      back_valid    <= '0;
      back_data     <= '0;
    end else begin
      injected      <= injected + (ADDR_W+1)'(in_rd);
      seg_out_valid <= in_rd;
      if (in_rd) begin
        seg_out_data <= in_rd_data;
      end
      back_valid[0] <= seg_in_valid;
      back_data[0]  <= seg_in_data;
      for (int k = 1; k < RETURN_STAGES; k++) begin
        back_valid[k] <= back_valid[k-1];
        back_data[k]  <= back_data[k-1];
      end
    end
  end

endmodule
