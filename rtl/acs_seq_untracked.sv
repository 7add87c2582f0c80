// ============================================================================
// acs_seq_untracked.sv : arrival-order queue of untracked returns
// ============================================================================

module acs_seq_untracked
  import acs_pkg::*;
#(
  localparam int UIDX_W = (HOLD_RESERVE > 1) ? $clog2(HOLD_RESERVE) : 1
) (
  input  logic              clk,
  input  logic              rst_n,

  // ---------------------------------------------------------------- first beat at the input register
  input  logic              alloc,
  output logic [UIDX_W-1:0] alloc_idx,

  // ---------------------------------------------------------------- write stage
  input  logic              w_hdr_en,
  input  logic              w_done_en,
  input  logic [UIDX_W-1:0] w_idx,
  input  logic [HDR_W-1:0]  w_hdr,

  // ---------------------------------------------------------------- scheduling
  input  logic              gnt,
  output logic              cand,
  output logic [UIDX_W-1:0] head_idx,
  output logic [HDR_W-1:0]  head_hdr
);

  localparam int UD = HOLD_RESERVE;

  function automatic logic [UIDX_W-1:0] u_next(input logic [UIDX_W-1:0] idx);
    logic [UIDX_W-1:0] result;
    if (idx == UIDX_W'(UD - 1)) begin
      result = '0;
    end else begin
      result = idx + 1'b1;
    end
    return result;
  endfunction

  logic [UD-1:0]     u_valid;
  logic [UD-1:0]     u_done;
  logic [HDR_W-1:0]  u_hdr [UD];
  logic [UIDX_W-1:0] head;
  logic [UIDX_W-1:0] tail;
  logic [UIDX_W-1:0] head_after;
  logic              cand_q;

  // ---------------------------------------------------------------- control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= '0;
      u_done  <= '0;
      head    <= '0;
      tail    <= '0;
    end else begin
      for (int i = 0; i < UD; i++) begin
        if (w_done_en && w_idx == UIDX_W'(i)) begin
          u_done[i] <= 1'b1;
        end
        if (alloc && tail == UIDX_W'(i)) begin
          u_valid[i] <= 1'b1;
          u_done[i]  <= 1'b0;
        end
        if (gnt && head == UIDX_W'(i)) begin
          u_valid[i] <= 1'b0;
        end
      end
      if (alloc) begin
        tail <= u_next(tail);
      end
      if (gnt) begin
        head <= u_next(head);
      end
    end
  end

  // ---------------------------------------------------------------- headers
  always_ff @(posedge clk) begin
    for (int i = 0; i < UD; i++) begin
      if (w_hdr_en && w_idx == UIDX_W'(i)) begin
        u_hdr[i] <= w_hdr;
      end
    end
  end

  // ---------------------------------------------------------------- candidate for the next cycle
  assign head_after = gnt ? u_next(head) : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_q <= 1'b0;
    end else begin
      cand_q <= u_valid[head_after] & u_done[head_after];
    end
  end

  assign cand      = cand_q;
  assign alloc_idx = tail;
  assign head_idx  = head;
  assign head_hdr  = u_hdr[head];

endmodule
