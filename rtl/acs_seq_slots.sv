// ============================================================================
// acs_seq_slots.sv : free list of pool hold slots
// ============================================================================

module acs_seq_slots
  import acs_pkg::*;
#(
  localparam int SLOT_W = $clog2(HOLD_SLOTS),
  localparam int FREES  = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         alloc,
  output logic [SLOT_W-1:0]            alloc_slot,
  input  logic [FREES-1:0]             free_en,
  input  logic [FREES-1:0][SLOT_W-1:0] free_slot,
  output logic                         slot_free
);

  localparam int POOL   = HOLD_SLOTS - HOLD_RESERVE;
  localparam int CRED_W = $clog2(POOL + FREES + 1);

  logic [POOL-1:0]   free_map;
  logic [POOL-1:0]   kept;
  logic [POOL-1:0]   pick;
  logic [POOL-1:0]   next_pick;
  logic [SLOT_W-1:0] next_slot;
  logic [POOL-1:0]   returned;
  logic [CRED_W-1:0] owed;
  logic [CRED_W-1:0] owed_less;
  logic [CRED_W-1:0] owed_one;
  logic [CRED_W-1:0] owed_two;
  logic [1:0]        freed;
  logic              slot_free_q;

  // ---------------------------------------------------------------- allocation
  // The next notice's slot is picked a cycle ahead and registered, so the
  // wide fanout of alloc_slot starts at a flop. A slot returned in this
  // cycle can be picked only from the next one, which never starves a
  // notice: its credit's pulse left at an earlier edge, and a slot is in the
  // map by the edge that sends its pulse.
  assign kept      = alloc ? free_map & ~pick : free_map;
  assign next_pick = kept & (~kept + 1'b1);

  always_comb begin
    next_slot = '0;
    for (int i = 0; i < POOL; i++) begin
      if (next_pick[i]) begin
        next_slot = next_slot | SLOT_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick       <= POOL'(1);
      alloc_slot <= '0;
    end else begin
      pick       <= next_pick;
      alloc_slot <= next_slot;
    end
  end

  // ---------------------------------------------------------------- return
  always_comb begin
    returned = '0;
    freed    = '0;
    for (int f = 0; f < FREES; f++) begin
      if (free_en[f]) begin
        returned = returned | (POOL'(1) << free_slot[f]);
        freed    = freed + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= kept | returned;
    end
  end

  // ---------------------------------------------------------------- credit pulses
  // Up to three slots can free in one cycle, and the pin carries one pulse a
  // cycle, so the rest are owed. A slot is in the map before its pulse leaves.
  // The owed count's next values are formed ahead of the late free count.
  assign owed_less = owed - 1'b1;
  assign owed_one  = owed + 1'b1;
  assign owed_two  = owed + CRED_W'(2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed        <= '0;
      slot_free_q <= 1'b0;
    end else begin
      slot_free_q <= (owed != '0) | (freed != '0);
      case (freed)
        2'd0: owed <= (owed != '0) ? owed_less : owed;
        2'd1: owed <= owed;
        2'd2: owed <= owed_one;
        default: owed <= owed_two;
      endcase
    end
  end

  assign slot_free = slot_free_q;

endmodule
