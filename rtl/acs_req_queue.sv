// ============================================================================
// acs_req_queue.sv : shift queue with the oldest entry in a flop
// ============================================================================

module acs_req_queue #(
  parameter int WIDTH = 19,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0][WIDTH-1:0] shifted;
  logic [DEPTH-1:0][WIDTH-1:0] next_entry;
  logic [DEPTH-1:0]            load;
  logic [DEPTH-1:0]            move;
  logic [DEPTH-1:0]            keep;
  logic [COUNT_W-1:0]          count;

  // ---------------------------------------------------------------- entry selects
  // The oldest entry is always entry 0, so readers see a flop and no read
  // mux. Pop is late in the cycle, so it only steers the last select.
  // Reset clears all three selects of an entry, which zeroes it without a
  // gate on every bit. Entries above the fill level are therefore zero.
  assign shifted = {{WIDTH{1'b0}}, entry[DEPTH-1:1]};

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      load[k]       = rst_n && push && (pop ? count == COUNT_W'(k + 1) : count == COUNT_W'(k));
      move[k]       = rst_n && pop && !load[k];
      keep[k]       = rst_n && !pop && !load[k];
      next_entry[k] = ({WIDTH{load[k]}} & push_data)
                    | ({WIDTH{move[k]}} & shifted[k])
                    | ({WIDTH{keep[k]}} & entry[k]);
    end
  end

  // ---------------------------------------------------------------- registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    entry <= next_entry;
  end

  assign head_valid = count != '0;
  assign head_data  = entry[0];

endmodule
