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
  localparam int OUT_W  = 3 + BEAT_W;
  localparam int GROUP  = 8;
  localparam int COPIES = (OUT_W + GROUP - 1) / GROUP;

  logic [COPIES-1:0] advance_q;
  logic [OUT_W-1:0]  next_all;
  logic [OUT_W-1:0]  last_all;
  logic [OUT_W-1:0]  shown_all;
  logic [1:0]        queue_mark [DEPTH];
  logic [BEAT_W-1:0] queue      [DEPTH];
  logic [1:0]        wr_ptr;
  logic [1:0]        rd_ptr;
  logic [1:0]        count;
  logic              pop;
  logic              load;
  logic              advance;
  logic              take;
  logic [1:0]        head_mark;
  logic [BEAT_W-1:0] head_beat;

  logic              next_valid;
  logic [1:0]        next_mark;
  logic [BEAT_W-1:0] next_beat;
  logic              last_valid;
  logic [1:0]        last_mark;
  logic [BEAT_W-1:0] last_beat;
  logic              shown_valid;
  logic [1:0]        shown_mark;
  logic [BEAT_W-1:0] shown_beat;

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

  // ---------------------------------------------------------------- output pair
  // Whether the shown beat was taken is known only at the next edge. The
  // last shown beat is kept, its successor is held beside it, and a register
  // loaded from rp_tx_ready picks one of the two for the pins. The pick is
  // kept in one copy for every eight pins, so that each pin is one mux behind
  // a flop within the port budget.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_q <= '1;
    end else begin
      advance_q <= {COPIES{rp_tx_ready | ~shown_valid}};
    end
  end

  assign advance = advance_q[0];
  assign load    = advance | ~next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_mark  <= '0;
      last_valid <= 1'b0;
      last_mark  <= '0;
    end else begin
      last_valid <= shown_valid;
      last_mark  <= shown_mark;
      if (load) begin
        next_valid <= count != 2'd0;
        next_mark  <= head_mark;
      end
    end
  end

  always_ff @(posedge clk) begin
    last_beat <= shown_beat;
    if (load) begin
      next_beat <= head_beat;
    end
  end

  assign next_all = {next_valid, next_mark, next_beat};
  assign last_all = {last_valid, last_mark, last_beat};

  always_comb begin
    for (int i = 0; i < OUT_W; i++) begin
      shown_all[i] = advance_q[i / GROUP] ? next_all[i] : last_all[i];
    end
  end

  assign {shown_valid, shown_mark, shown_beat} = shown_all;

  assign rp_tx_valid = shown_valid;
  assign rp_tx_sop   = shown_mark[1];
  assign rp_tx_eop   = shown_mark[0];
  assign rp_tx_hdr   = shown_beat[FLIT_W +: HDR_W];
  assign rp_tx_data  = shown_beat[FLIT_W-1:0];

endmodule
