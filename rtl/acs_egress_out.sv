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
  logic [1:0]              valid_next;
  logic [SLICES:0]         show_zero_next;
  logic [SLICES:0]         show_one_next;
  logic [1:0]              shown_next;
  logic [SLICES:0]         pick_zero;
  logic [SLICES:0]         pick_one;
  logic [SLICES:0]         pick_head;
  logic                    pin_valid;
  logic [1:0]              pin_mark;
  logic [BEAT_W-1:0]       pin_beat;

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
  // Two output registers take turns behind the pins. An empty register is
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

  assign valid_next = rp_tx_ready ? valid_taken : valid_held;

  // The load enables and the pop take their own copy of the valid bits, to
  // keep that fanout off the select of the pin registers.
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
  // One register of the pair is shown, chosen by a one-hot select pair that
  // is kept once for the valid and marks and once for every SLICE bits of
  // the beat. Every cycle with rp_tx_ready high swaps the pair. Each bit is
  // loaded from its partner and never from itself, so synthesis finds no
  // hold to turn into a clock gate on rp_tx_ready.
  assign show_zero_next = rst_n ? ~(show_one ^ {(SLICES + 1){rp_tx_ready}}) : '1;
  assign show_one_next  = rst_n ? ~(show_zero ^ {(SLICES + 1){rp_tx_ready}}) : '0;
  assign shown_next     = {show_one_next[MARKS], show_zero_next[MARKS]};

  always_ff @(posedge clk) begin
    show_zero <= show_zero_next;
    show_one  <= show_one_next;
  end

  // ---------------------------------------------------------------- pin registers
  // Every rp_tx_ pin is driven by a flop with no logic after it, because a
  // select after the pair spread the pins' delay between SS and FF beyond
  // the top's window. The select is therefore made one edge early, from the
  // values that the pair and its select take at the edge, and the pins show
  // in each cycle exactly the beat that the pair shows. A shown register
  // that is free at the edge takes the queue head, so each pin bit picks
  // one of the pair or the head.
  assign pick_zero = show_zero_next & {(SLICES + 1){~out_free[0]}};
  assign pick_one  = show_one_next & {(SLICES + 1){~out_free[1]}};
  assign pick_head = (show_zero_next & {(SLICES + 1){out_free[0]}})
                   | (show_one_next & {(SLICES + 1){out_free[1]}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_mark  <= '0;
    end else begin
      pin_valid <= (shown_next[0] & valid_next[0]) | (shown_next[1] & valid_next[1]);
      for (int m = 0; m < 2; m++) begin
        pin_mark[m] <= (pick_zero[MARKS] & out_mark[0][m]) | (pick_one[MARKS] & out_mark[1][m])
                     | (pick_head[MARKS] & head_mark[m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BEAT_W; b++) begin
      pin_beat[b] <= (pick_zero[b / SLICE] & out_beat[0][b]) | (pick_one[b / SLICE] & out_beat[1][b])
                   | (pick_head[b / SLICE] & head_beat[b]);
    end
  end

  assign rp_tx_valid = pin_valid;
  assign rp_tx_sop   = pin_mark[1];
  assign rp_tx_eop   = pin_mark[0];
  assign rp_tx_hdr   = pin_beat[FLIT_W +: HDR_W];
  assign rp_tx_data  = pin_beat[FLIT_W-1:0];

endmodule
