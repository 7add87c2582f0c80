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

  logic              advance_q;
  logic [1:0]        queue_mark [DEPTH];
  logic [BEAT_W-1:0] queue      [DEPTH];
  logic [1:0]        wr_ptr;
  logic [1:0]        rd_ptr;
  logic [1:0]        count;
  logic              pop;
  logic              load;
  logic              take;
  logic              show;
  logic [1:0]        head_mark;
  logic [BEAT_W-1:0] head_beat;

  logic              next_valid;
  logic [1:0]        next_mark;
  logic [BEAT_W-1:0] next_beat;
  logic              next_valid_d;
  logic [1:0]        next_mark_d;
  logic [BEAT_W-1:0] next_beat_d;
  logic              out_valid_n;
  logic [1:0]        out_mark_n;
  logic [BEAT_W-1:0] out_beat_n;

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
  assign pop  = load & (count != 2'd0);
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

  // ---------------------------------------------------------------- successor and output registers
  // The pins come straight from the output registers, and only their enable
  // sees rp_tx_ready within the cycle. The successor and the queue act on a
  // registered copy of that enable, so rp_tx_ready reaches a few clock gates
  // and not the wide selects. The output registers hold the complement: the
  // library's flops have only an inverting output, which then drives the pin
  // with no gate behind it.
  assign load = advance_q | ~next_valid;
  assign show = rp_tx_ready | out_valid_n;

  assign next_valid_d = load ? count != 2'd0 : next_valid;
  assign next_mark_d  = load ? head_mark : next_mark;
  assign next_beat_d  = load ? head_beat : next_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_q   <= 1'b1;
      next_valid  <= 1'b0;
      next_mark   <= '0;
      out_valid_n <= 1'b1;
      out_mark_n  <= '1;
    end else begin
      advance_q   <= show;
      next_valid  <= next_valid_d;
      next_mark   <= next_mark_d;
      if (show) begin
        out_valid_n <= ~next_valid_d;
        out_mark_n  <= ~next_mark_d;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      next_beat <= head_beat;
    end
    if (show) begin
      out_beat_n <= ~next_beat_d;
    end
  end

  assign rp_tx_valid = ~out_valid_n;
  assign rp_tx_sop   = ~out_mark_n[1];
  assign rp_tx_eop   = ~out_mark_n[0];
  assign rp_tx_hdr   = ~out_beat_n[FLIT_W +: HDR_W];
  assign rp_tx_data  = ~out_beat_n[FLIT_W-1:0];

endmodule
