// ============================================================================
// acs_egress_out.sv : beat queue and output registers to the root port
// ============================================================================

module acs_egress_out
  import acs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // ---------------------------------------------------------------- beat into the queue
  input  logic              push,
  input  logic              push_sop,
  input  logic              push_eop,
  input  logic [HDR_W-1:0]  push_hdr,
  input  logic [FLIT_W-1:0] push_data,
  output logic [1:0]        fill,

  // ---------------------------------------------------------------- root port
  output logic              rp_tx_valid,
  output logic              rp_tx_sop,
  output logic              rp_tx_eop,
  output logic [HDR_W-1:0]  rp_tx_hdr,
  output logic [FLIT_W-1:0] rp_tx_data,
  input  logic              rp_tx_ready
);

  localparam int BEAT_W = HDR_W + FLIT_W;
  localparam int DEPTH  = 3;
  localparam int SLICE  = 16;
  localparam int SLICES = BEAT_W / SLICE;
  localparam int MARKS  = SLICES;

  logic [1:0]        queue_mark [DEPTH];
  logic [BEAT_W-1:0] queue      [DEPTH];
  logic [1:0]        wr_ptr;
  logic [1:0]        rd_ptr;
  logic [1:0]        count;
  logic              pop;
  logic              take;
  logic [1:0]        head_mark;
  logic [BEAT_W-1:0] head_beat;

  logic [1:0]              out_valid;
  logic [1:0]              out_free;
  logic [1:0][1:0]         out_mark;
  logic [1:0][BEAT_W-1:0]  out_beat;
  logic                    queued;
  logic [1:0]              valid_held;
  logic [1:0]              valid_taken;
  logic [SLICES:0]         show_zero;
  logic [SLICES:0]         show_one;
  logic [1:0]              shown;
  logic [1:0]              show_mark;
  logic [BEAT_W-1:0]       show_beat;

  function automatic logic [1:0] q_next(input logic [1:0] ptr);
    logic [1:0] result;
    if (ptr == 2'(DEPTH - 1)) begin
      result = '0;
    end else begin
      result = ptr + 1'b1;
    end
    return result;
  endfunction

  // ---------------------------------------------------------------- beat queue
  // Three entries let the feed judge room from registered counts alone, so
  // the output's pop stays off the read issue and the buffer address. A free
  // entry is written every cycle whether or not a beat is pushed, so the wide
  // write enable depends on registers only.
  assign pop  = (|out_free) & queued;
  assign take = (count != 2'(DEPTH)) | pop;
  assign fill = count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        queue_mark[i] <= '0;
      end
    end else begin
      if (push) begin
        wr_ptr <= q_next(wr_ptr);
      end
      if (pop) begin
        rd_ptr <= q_next(rd_ptr);
      end
      count <= count + 2'(push) - 2'(pop);
      for (int i = 0; i < DEPTH; i++) begin
        if (take && wr_ptr == 2'(i)) begin
          queue_mark[i] <= {push_sop, push_eop};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (take && wr_ptr == 2'(i)) begin
        queue[i] <= {push_hdr, push_data};
      end
    end
  end

  always_comb begin
    head_mark = queue_mark[0];
    head_beat = queue[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (rd_ptr == 2'(i)) begin
        head_mark = queue_mark[i];
        head_beat = queue[i];
      end
    end
  end

  // ---------------------------------------------------------------- output register pair
  // Two output registers take turns at the pins. An empty register is
  // loaded from the queue head at every edge, so the wide load enables come
  // from registers alone. When both are empty, both take the head, and only
  // the one that is shown after the edge keeps it as valid.
  assign shown  = {show_one[MARKS], show_zero[MARKS]};
  assign queued = count != 2'd0;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      valid_held[i]  = out_valid[i] | (queued & (out_valid[1-i] | shown[i]));
      valid_taken[i] = out_valid[i] ? ~shown[i] : queued & (out_valid[1-i] | ~shown[i]);
    end
  end

  // The load enables and the pop take their own copy of the valid bits, to
  // keep that fanout off the flops that drive rp_tx_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_free  <= '1;
      out_mark  <= '0;
    end else begin
      out_valid <= rp_tx_ready ? valid_taken : valid_held;
      out_free  <= rp_tx_ready ? ~valid_taken : ~valid_held;
      for (int i = 0; i < 2; i++) begin
        if (out_free[i]) begin
          out_mark[i] <= head_mark;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (out_free[i]) begin
        out_beat[i] <= head_beat;
      end
    end
  end

  // ---------------------------------------------------------------- show select
  // The pins take the shown register through an AND-OR select, whose one-hot
  // select pair is kept once for the valid and marks and once for every
  // SLICE bits of the beat. Every cycle with rp_tx_ready high swaps the pair.
  // Each bit is loaded from its partner and never from itself, so synthesis
  // finds no hold to turn into a clock gate on rp_tx_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      show_zero <= '1;
      show_one  <= '0;
    end else begin
      show_zero <= ~(show_one ^ {(SLICES + 1){rp_tx_ready}});
      show_one  <= ~(show_zero ^ {(SLICES + 1){rp_tx_ready}});
    end
  end

  always_comb begin
    for (int b = 0; b < BEAT_W; b++) begin
      show_beat[b] = (show_zero[b / SLICE] & out_beat[0][b]) | (show_one[b / SLICE] & out_beat[1][b]);
    end
    for (int m = 0; m < 2; m++) begin
      show_mark[m] = (shown[0] & out_mark[0][m]) | (shown[1] & out_mark[1][m]);
    end
  end

  assign rp_tx_valid = (shown[0] & out_valid[0]) | (shown[1] & out_valid[1]);
  assign rp_tx_sop   = show_mark[1];
  assign rp_tx_eop   = show_mark[0];
  assign rp_tx_hdr   = show_beat[FLIT_W +: HDR_W];
  assign rp_tx_data  = show_beat[FLIT_W-1:0];

endmodule
