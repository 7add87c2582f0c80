// ============================================================================
// acs_search.sv : seven-level binary search over the window boundaries
// ============================================================================

module acs_search
  import acs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              lookup_start,
  input  logic [KEY_W-1:0]  lookup_key,
  output logic              window_valid,
  output logic [6:0]        window_index,

  input  logic              cfg_write,
  input  logic              cfg_read,
  input  logic [6:0]        cfg_index,
  input  logic [KEY_W-1:0]  cfg_wdata,
  output logic [KEY_W-1:0]  cfg_rdata
);

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // key >= bound as a tree of (greater, equal) pairs, six levels deep for 46
  // bits. Written out so that synthesis starts from the short form.
  localparam int TREE_W = 64;

  function automatic logic at_least(input logic [KEY_W-1:0] key, input logic [KEY_W-1:0] bound);
    logic [TREE_W-1:0] greater;
    logic [TREE_W-1:0] equal;
    greater = '0;
    equal   = '1;
    for (int bit_index = 0; bit_index < KEY_W; bit_index++) begin
      greater[bit_index] = key[bit_index] & ~bound[bit_index];
      equal[bit_index]   = ~(key[bit_index] ^ bound[bit_index]);
    end
    for (int width = TREE_W / 2; width >= 1; width = width / 2) begin
      for (int pair = 0; pair < width; pair++) begin
        greater[pair] = greater[2*pair+1] | (equal[2*pair+1] & greater[2*pair]);
        equal[pair]   = equal[2*pair+1] & equal[2*pair];
      end
    end
    return greater[0] | equal[0];
  endfunction

  // --------------------------------------------------------------------------
  // Flop boundaries, levels 1 to 5
  // --------------------------------------------------------------------------

  // Stored in heap order: level l, node n sits at 2^(l-1) - 1 + n and holds
  // boundary (2n + 1) * 2^(7-l) - 1. They keep their value through a reset.
  localparam int FLOP_LEVELS = 5;
  localparam int FLOP_COUNT  = 31;

  logic [KEY_W-1:0]      heap [FLOP_COUNT];
  logic [FLOP_COUNT-1:0] heap_hit;
  logic [KEY_W-1:0]      heap_rdata;

  for (genvar level = 1; level <= FLOP_LEVELS; level++) begin : g_level
    for (genvar node = 0; node < (1 << (level - 1)); node++) begin : g_node
      localparam int HEAP  = (1 << (level - 1)) - 1 + node;
      localparam int INDEX = (2 * node + 1) * (1 << (7 - level)) - 1;

      assign heap_hit[HEAP] = (cfg_index == 7'(INDEX));

      always_ff @(posedge clk) begin
        if (cfg_write && heap_hit[HEAP]) begin
          heap[HEAP] <= cfg_wdata;
        end
      end
    end
  end

  always_comb begin
    heap_rdata = '0;
    for (int entry = 0; entry < FLOP_COUNT; entry++) begin
      if (heap_hit[entry]) begin
        heap_rdata = heap_rdata | heap[entry];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flop levels
  // --------------------------------------------------------------------------

  // Each stage resolves one window bit by selecting between two compares
  // that the previous stage made for both values of that bit. The compare
  // itself then sees a mux of 2^k boundaries chosen by registered bits only.
  logic             s1_valid;
  logic [KEY_W-1:0] s1_key;
  logic [0:0]       s1_prefix;
  logic [1:0]       s1_pair;

  logic             s2_valid;
  logic [KEY_W-1:0] s2_key;
  logic [1:0]       s2_prefix;
  logic [1:0]       s2_pair;

  logic             s3_valid;
  logic [KEY_W-1:0] s3_key;
  logic [2:0]       s3_prefix;
  logic [1:0]       s3_pair;
  logic [KEY_W-1:0] s3_quad [4];

  logic             s4_valid;
  logic [KEY_W-1:0] s4_key;
  logic [3:0]       s4_prefix;
  logic [1:0]       s4_pair;

  logic             s5_valid;
  logic [KEY_W-1:0] s5_key;
  logic [4:0]       s5_prefix;

  logic             s6_valid;
  logic [KEY_W-1:0] s6_key;
  logic [5:0]       s6_prefix;

  logic             bit6;
  logic             bit5;
  logic             bit4;
  logic             bit3;
  logic             bit2;
  logic             bit1;
  logic             bit0;
  logic [1:0]       pair2;
  logic [1:0]       pair3;
  logic [1:0]       pair4;
  logic [1:0]       pair5;

  // level 1 and both level-2 nodes
  assign bit6  = at_least(lookup_key, heap[0]);
  assign pair2 = {at_least(lookup_key, heap[2]), at_least(lookup_key, heap[1])};

  // level 2 resolved, level 3 pair
  assign bit5  = s1_pair[s1_prefix[0]];
  assign pair3 = {at_least(s1_key, heap[3 + {s1_prefix, 1'b1}]), at_least(s1_key, heap[3 + {s1_prefix, 1'b0}])};

  // level 3 resolved, level 4 pair
  assign bit4  = s2_pair[s2_prefix[0]];
  assign pair4 = {at_least(s2_key, heap[7 + {s2_prefix, 1'b1}]), at_least(s2_key, heap[7 + {s2_prefix, 1'b0}])};

  // level 4 resolved, level 5 pair from the four nodes chosen a stage early,
  // which keeps an 8:1 mux and its wide select out of this stage
  assign bit3  = s3_pair[s3_prefix[0]];
  assign pair5 = {at_least(s3_key, s3_quad[{s3_prefix[0], 1'b1}]), at_least(s3_key, s3_quad[{s3_prefix[0], 1'b0}])};

  // level 5 resolved
  assign bit2  = s4_pair[s4_prefix[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s1_valid <= lookup_start;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_key    <= lookup_key;
    s1_prefix <= bit6;
    s1_pair   <= pair2;

    s2_key    <= s1_key;
    s2_prefix <= {s1_prefix, bit5};
    s2_pair   <= pair3;

    s3_key    <= s2_key;
    s3_prefix <= {s2_prefix, bit4};
    s3_pair   <= pair4;
    for (int node = 0; node < 4; node++) begin
      s3_quad[node] <= heap[15 + {s2_prefix, 2'(node)}];
    end

    s4_key    <= s3_key;
    s4_prefix <= {s3_prefix, bit3};
    s4_pair   <= pair5;

    s5_key    <= s4_key;
    s5_prefix <= {s4_prefix, bit2};

    s6_key    <= s5_key;
    s6_prefix <= {s5_prefix, bit1};
  end

  // --------------------------------------------------------------------------
  // SRAM levels
  // --------------------------------------------------------------------------

  // Level 6 holds boundaries 4n + 1 and level 7 boundaries 2n. The ring
  // reaches them only while the pipeline is drained, so its address takes
  // the mux without any arbitration.
  logic        level6_ring;
  logic        level7_ring;
  logic [45:0] level6_rdata;
  logic [55:0] level7_rdata;

  assign level6_ring = (cfg_write | cfg_read) & (cfg_index[1:0] == 2'b01);
  assign level7_ring = (cfg_write | cfg_read) & ~cfg_index[0];

  // Each compare drives the next macro's address without a register.
  acs_sram_32x46 u_level6 (
    .clk   (clk),
    .en    (s4_valid | level6_ring),
    .we    (cfg_write & level6_ring),
    .addr  (level6_ring ? cfg_index[6:2] : {s4_prefix, bit2}),
    .wdata (cfg_wdata),
    .rdata (level6_rdata)
  );

  assign bit1 = at_least(s5_key, level6_rdata);

  acs_sram_64x56 u_level7 (
    .clk   (clk),
    .en    (s5_valid | level7_ring),
    .we    (cfg_write & level7_ring),
    .addr  (level7_ring ? cfg_index[6:1] : {s5_prefix, bit1}),
    .wdata ({10'd0, cfg_wdata}),
    .rdata (level7_rdata)
  );

  assign bit0 = at_least(s6_key, level7_rdata[KEY_W-1:0]);

  assign window_valid = s6_valid;
  assign window_index = {s6_prefix, bit0};

  // --------------------------------------------------------------------------
  // Ring read
  // --------------------------------------------------------------------------

  logic read_level6_q;
  logic read_level7_q;

  always_ff @(posedge clk) begin
    if (cfg_read) begin
      read_level6_q <= level6_ring;
      read_level7_q <= level7_ring;
    end
  end

  assign cfg_rdata = read_level6_q ? level6_rdata
                   : read_level7_q ? level7_rdata[KEY_W-1:0]
                   : heap_rdata;

endmodule
