// ============================================================================
// acs_ret_fifo.sv : return beat FIFO behind the input register
// ============================================================================

module acs_ret_fifo #(
  parameter int WIDTH = 386,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             commit,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0][WIDTH-1:0] shifted;
  logic [DEPTH-1:0]            load;
  logic [DEPTH-1:0]            move;
  logic [DEPTH-1:0]            keep;
  logic [COUNT_W-1:0]          count;
  logic [COUNT_W-1:0]          count_next;

  // ---------------------------------------------------------------- write position
  // A committed beat goes into the first entry left free after this
  // cycle's pop.
  assign shifted    = {{WIDTH{1'b0}}, entry[DEPTH-1:1]};
  assign count_next = count + COUNT_W'(commit) - COUNT_W'(pop);

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      load[k] = commit && count - COUNT_W'(pop) == COUNT_W'(k);
      move[k] = pop && !load[k];
      keep[k] = !pop && !load[k];
    end
  end

  // ---------------------------------------------------------------- registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      entry[k] <= ({WIDTH{load[k]}} & in_data)
                | ({WIDTH{move[k]}} & shifted[k])
                | ({WIDTH{keep[k]}} & entry[k]);
    end
  end

  assign head_data = entry[0];

endmodule
