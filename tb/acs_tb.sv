// ============================================================================
// acs_tb.sv : self-checking top-level testbench of acs_top
// ============================================================================

`timescale 1ns/1ps

module acs_tb;

  import acs_ref_pkg::*;

  // ==========================================================================
  // Standard tables
  // ==========================================================================

  localparam int F_DIRECT    = 'h10;
  localparam int F_REDIRECT  = 'h11;
  localparam int F_EC        = 'h12;
  localparam int F_SV        = 'h13;
  localparam int F_SV_RR     = 'h14;
  localparam int NUM_FUNCS   = 5;
  localparam int WINDOW_HOST = 7;
  localparam int EC_MASK     = 'b101010;
  localparam int SV_LOW      = 'h20;
  localparam int SV_HIGH     = 'h2F;
  localparam int SVRR_LOW    = 'h40;
  localparam int SVRR_HIGH   = 'h4F;
  localparam int KEY_SHIFT   = 38;

  localparam int FATE_RETURN   = 0;
  localparam int FATE_RETIRE   = 1;
  localparam int FATE_RETARGET = 2;
  localparam int FATE_LATE     = 3;

  localparam real    RESET_NS = 40.0;
  localparam longint HELD_DUE = 64'h7FFF_FFFF_FFFF;

  // ==========================================================================
  // Helper classes
  // ==========================================================================

  class hb_packet;
    acs_tlp       tlp;
    logic [127:0] hdr;
    logic [255:0] beats [$];
    int           src;
    int           dest;
    int           tag;
    int           epoch;
    int           seq;
    bit           tracked;
    bit           retire;
    bit           fence;
    bit           stale;
    bit           copy_follows;
    longint       due;
    longint       sent;
    bit           early;

    function new();
      tlp          = null;
      src          = 0;
      dest         = 0;
      tag          = 0;
      epoch        = 0;
      seq          = 0;
      tracked      = 0;
      retire       = 0;
      fence        = 0;
      stale        = 0;
      copy_follows = 0;
      due          = 0;
      sent         = -1;
      early        = 0;
    endfunction
  endclass

  class ring_frame;
    logic [7:0]  bytes [FRAME_BYTES];
    logic [7:0]  reply [FRAME_BYTES];
    int          op;
    int          port;
    int          target;
    int          index;
    logic [63:0] data;
    bit          finished;
    bit          returned;
    bit          aborted;
    bit          lost;
    bit          started;
    longint      start_ring_cycle;
    longint      end_ring_cycle;
    int          status;
    logic [63:0] reply_data;

    function new();
      finished         = 0;
      returned         = 0;
      aborted          = 0;
      lost             = 0;
      started          = 0;
      start_ring_cycle = 0;
      end_ring_cycle   = 0;
      status           = 0;
      reply_data       = '0;
    endfunction
  endclass

  // ==========================================================================
  // Unit ports
  // ==========================================================================

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_en;
  logic [111:0] scan_in;
  logic [111:0] scan_out;

  logic         rx_valid [NUM_PORTS];
  logic         rx_ready [NUM_PORTS];
  logic         rx_sop   [NUM_PORTS];
  logic         rx_eop   [NUM_PORTS];
  logic [127:0] rx_hdr   [NUM_PORTS];
  logic [255:0] rx_data  [NUM_PORTS];

  logic         tx_valid [NUM_PORTS];
  logic         tx_ready [NUM_PORTS];
  logic         tx_sop   [NUM_PORTS];
  logic         tx_eop   [NUM_PORTS];
  logic [127:0] tx_hdr   [NUM_PORTS];
  logic [255:0] tx_data  [NUM_PORTS];

  logic         hb_ready;
  logic [1:0]   hb_epoch;

  logic         up_valid   [NUM_PORTS];
  logic         up_sop     [NUM_PORTS];
  logic         up_eop     [NUM_PORTS];
  logic [127:0] up_hdr     [NUM_PORTS];
  logic [255:0] up_data    [NUM_PORTS];
  logic         up_tracked [NUM_PORTS];
  logic         up_fence   [NUM_PORTS];
  logic [2:0]   up_dest    [NUM_PORTS];
  logic [7:0]   up_tag     [NUM_PORTS];
  logic [1:0]   up_epoch   [NUM_PORTS];
  logic         up_credit  [NUM_PORTS];

  logic         ret_valid;
  logic         ret_sop;
  logic         ret_eop;
  logic [127:0] ret_hdr;
  logic [255:0] ret_data;
  logic         ret_tracked;
  logic         ret_retire;
  logic         ret_fence;
  logic [2:0]   ret_dest;
  logic [2:0]   ret_src;
  logic [7:0]   ret_tag;
  logic [1:0]   ret_epoch;
  logic [5:0]   ret_credit;

  logic         pt_in_valid;
  logic [575:0] pt_in_data;
  logic         pt_out_valid;
  logic [575:0] pt_out_data;

  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_up;

  acs_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .rp0_rx_valid       (rx_valid[0]),
    .rp0_rx_ready       (rx_ready[0]),
    .rp0_rx_sop         (rx_sop[0]),
    .rp0_rx_eop         (rx_eop[0]),
    .rp0_rx_hdr         (rx_hdr[0]),
    .rp0_rx_data        (rx_data[0]),
    .rp0_tx_valid       (tx_valid[0]),
    .rp0_tx_ready       (tx_ready[0]),
    .rp0_tx_sop         (tx_sop[0]),
    .rp0_tx_eop         (tx_eop[0]),
    .rp0_tx_hdr         (tx_hdr[0]),
    .rp0_tx_data        (tx_data[0]),
    .rp1_rx_valid       (rx_valid[1]),
    .rp1_rx_ready       (rx_ready[1]),
    .rp1_rx_sop         (rx_sop[1]),
    .rp1_rx_eop         (rx_eop[1]),
    .rp1_rx_hdr         (rx_hdr[1]),
    .rp1_rx_data        (rx_data[1]),
    .rp1_tx_valid       (tx_valid[1]),
    .rp1_tx_ready       (tx_ready[1]),
    .rp1_tx_sop         (tx_sop[1]),
    .rp1_tx_eop         (tx_eop[1]),
    .rp1_tx_hdr         (tx_hdr[1]),
    .rp1_tx_data        (tx_data[1]),
    .rp2_rx_valid       (rx_valid[2]),
    .rp2_rx_ready       (rx_ready[2]),
    .rp2_rx_sop         (rx_sop[2]),
    .rp2_rx_eop         (rx_eop[2]),
    .rp2_rx_hdr         (rx_hdr[2]),
    .rp2_rx_data        (rx_data[2]),
    .rp2_tx_valid       (tx_valid[2]),
    .rp2_tx_ready       (tx_ready[2]),
    .rp2_tx_sop         (tx_sop[2]),
    .rp2_tx_eop         (tx_eop[2]),
    .rp2_tx_hdr         (tx_hdr[2]),
    .rp2_tx_data        (tx_data[2]),
    .rp3_rx_valid       (rx_valid[3]),
    .rp3_rx_ready       (rx_ready[3]),
    .rp3_rx_sop         (rx_sop[3]),
    .rp3_rx_eop         (rx_eop[3]),
    .rp3_rx_hdr         (rx_hdr[3]),
    .rp3_rx_data        (rx_data[3]),
    .rp3_tx_valid       (tx_valid[3]),
    .rp3_tx_ready       (tx_ready[3]),
    .rp3_tx_sop         (tx_sop[3]),
    .rp3_tx_eop         (tx_eop[3]),
    .rp3_tx_hdr         (tx_hdr[3]),
    .rp3_tx_data        (tx_data[3]),
    .rp4_rx_valid       (rx_valid[4]),
    .rp4_rx_ready       (rx_ready[4]),
    .rp4_rx_sop         (rx_sop[4]),
    .rp4_rx_eop         (rx_eop[4]),
    .rp4_rx_hdr         (rx_hdr[4]),
    .rp4_rx_data        (rx_data[4]),
    .rp4_tx_valid       (tx_valid[4]),
    .rp4_tx_ready       (tx_ready[4]),
    .rp4_tx_sop         (tx_sop[4]),
    .rp4_tx_eop         (tx_eop[4]),
    .rp4_tx_hdr         (tx_hdr[4]),
    .rp4_tx_data        (tx_data[4]),
    .rp5_rx_valid       (rx_valid[5]),
    .rp5_rx_ready       (rx_ready[5]),
    .rp5_rx_sop         (rx_sop[5]),
    .rp5_rx_eop         (rx_eop[5]),
    .rp5_rx_hdr         (rx_hdr[5]),
    .rp5_rx_data        (rx_data[5]),
    .rp5_tx_valid       (tx_valid[5]),
    .rp5_tx_ready       (tx_ready[5]),
    .rp5_tx_sop         (tx_sop[5]),
    .rp5_tx_eop         (tx_eop[5]),
    .rp5_tx_hdr         (tx_hdr[5]),
    .rp5_tx_data        (tx_data[5]),
    .hb_ready           (hb_ready),
    .hb_epoch           (hb_epoch),
    .hb_up0_valid       (up_valid[0]),
    .hb_up0_sop         (up_sop[0]),
    .hb_up0_eop         (up_eop[0]),
    .hb_up0_hdr         (up_hdr[0]),
    .hb_up0_data        (up_data[0]),
    .hb_up0_tracked     (up_tracked[0]),
    .hb_up0_fence       (up_fence[0]),
    .hb_up0_dest        (up_dest[0]),
    .hb_up0_tag         (up_tag[0]),
    .hb_up0_epoch       (up_epoch[0]),
    .hb_up0_credit      (up_credit[0]),
    .hb_up1_valid       (up_valid[1]),
    .hb_up1_sop         (up_sop[1]),
    .hb_up1_eop         (up_eop[1]),
    .hb_up1_hdr         (up_hdr[1]),
    .hb_up1_data        (up_data[1]),
    .hb_up1_tracked     (up_tracked[1]),
    .hb_up1_fence       (up_fence[1]),
    .hb_up1_dest        (up_dest[1]),
    .hb_up1_tag         (up_tag[1]),
    .hb_up1_epoch       (up_epoch[1]),
    .hb_up1_credit      (up_credit[1]),
    .hb_up2_valid       (up_valid[2]),
    .hb_up2_sop         (up_sop[2]),
    .hb_up2_eop         (up_eop[2]),
    .hb_up2_hdr         (up_hdr[2]),
    .hb_up2_data        (up_data[2]),
    .hb_up2_tracked     (up_tracked[2]),
    .hb_up2_fence       (up_fence[2]),
    .hb_up2_dest        (up_dest[2]),
    .hb_up2_tag         (up_tag[2]),
    .hb_up2_epoch       (up_epoch[2]),
    .hb_up2_credit      (up_credit[2]),
    .hb_up3_valid       (up_valid[3]),
    .hb_up3_sop         (up_sop[3]),
    .hb_up3_eop         (up_eop[3]),
    .hb_up3_hdr         (up_hdr[3]),
    .hb_up3_data        (up_data[3]),
    .hb_up3_tracked     (up_tracked[3]),
    .hb_up3_fence       (up_fence[3]),
    .hb_up3_dest        (up_dest[3]),
    .hb_up3_tag         (up_tag[3]),
    .hb_up3_epoch       (up_epoch[3]),
    .hb_up3_credit      (up_credit[3]),
    .hb_up4_valid       (up_valid[4]),
    .hb_up4_sop         (up_sop[4]),
    .hb_up4_eop         (up_eop[4]),
    .hb_up4_hdr         (up_hdr[4]),
    .hb_up4_data        (up_data[4]),
    .hb_up4_tracked     (up_tracked[4]),
    .hb_up4_fence       (up_fence[4]),
    .hb_up4_dest        (up_dest[4]),
    .hb_up4_tag         (up_tag[4]),
    .hb_up4_epoch       (up_epoch[4]),
    .hb_up4_credit      (up_credit[4]),
    .hb_up5_valid       (up_valid[5]),
    .hb_up5_sop         (up_sop[5]),
    .hb_up5_eop         (up_eop[5]),
    .hb_up5_hdr         (up_hdr[5]),
    .hb_up5_data        (up_data[5]),
    .hb_up5_tracked     (up_tracked[5]),
    .hb_up5_fence       (up_fence[5]),
    .hb_up5_dest        (up_dest[5]),
    .hb_up5_tag         (up_tag[5]),
    .hb_up5_epoch       (up_epoch[5]),
    .hb_up5_credit      (up_credit[5]),
    .hb_ret_valid       (ret_valid),
    .hb_ret_sop         (ret_sop),
    .hb_ret_eop         (ret_eop),
    .hb_ret_hdr         (ret_hdr),
    .hb_ret_data        (ret_data),
    .hb_ret_tracked     (ret_tracked),
    .hb_ret_retire      (ret_retire),
    .hb_ret_fence       (ret_fence),
    .hb_ret_dest        (ret_dest),
    .hb_ret_src         (ret_src),
    .hb_ret_tag         (ret_tag),
    .hb_ret_epoch       (ret_epoch),
    .hb_ret_credit      (ret_credit),
    .pt_in_valid        (pt_in_valid),
    .pt_in_data         (pt_in_data),
    .pt_out_valid       (pt_out_valid),
    .pt_out_data        (pt_out_data),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_up        (ring_out_up)
  );

  // ==========================================================================
  // Run settings and shared state
  // ==========================================================================

  string          test_name;
  int             seed;
  real            period_ns;
  real            ring_period_ns;
  longint         cycle;
  longint         ring_cycle;
  bit             monitors_on;
  bit             run_finished;
  int             expected_epoch;
  int unsigned    next_id;

  acs_rng         rng;
  acs_rng         rx_rng;
  acs_rng         tx_rng;
  acs_rng         hb_rng;
  acs_rng         pt_rng;
  acs_port_model  models [NUM_PORTS];
  acs_scoreboard  sb;

  // traffic mix of random_tlp
  int             mix_read;
  int             mix_nonposted;
  int             mix_completion;
  int             mix_malformed;
  int             mix_host;
  int             mix_sv_out;
  int             weight_func [NUM_FUNCS];
  int             feed_dest [NUM_PORTS];
  int             feed_vc;
  int             feed_len;

  // host bridge behaviour
  int             hb_delay_min;
  int             hb_delay_max;
  int             hb_untracked_min;
  int             hb_untracked_max;
  int             hb_retire_percent;
  int             hb_retarget_percent;
  int             hb_late_percent;
  int             hb_late_min;
  int             hb_late_max;
  int             hb_idle_percent;
  int             hb_credit_delay_min;
  int             hb_credit_delay_max;
  int             hb_stale_percent;
  bit             hb_fence_hold;
  bit             hb_keep_held;

  int             pt_percent;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    real phase;
    int  phase_seed;
    ring_clk = 0;
    if (!$value$plusargs("ring_ns=%f", ring_period_ns))
      ring_period_ns = 10.0;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    phase = ring_period_ns * ((phase_seed * 37) % 100) / 100.0 + 0.013;
    #(phase);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(cycle)
    now_cycle = cycle;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;


  // ==========================================================================
  // TLP construction
  // ==========================================================================

  function automatic logic [45:0] key_in_window(int src, int window);
    logic [46:0] low;
    logic [46:0] high;
    logic [63:0] offset;
    acs_port_model m = models[src];
    bit known = 1;

    for (int k = 0; k < NUM_BOUNDARIES; k++)
      if (!m.is_known(TARGET_BOUNDARY, k))
        known = 0;
    if (known) begin
      low  = (window == 0) ? 47'd0 : {1'b0, m.get(TARGET_BOUNDARY, window - 1)[45:0]};
      high = (window == NUM_BOUNDARIES) ? (47'd1 << 46) : {1'b0, m.get(TARGET_BOUNDARY, window)[45:0]};
    end
    if (!known || low >= high) begin
      low  = 47'(window) << KEY_SHIFT;
      high = (window == NUM_BOUNDARIES) ? (47'd1 << 46) : (47'(window + 1) << KEY_SHIFT);
    end
    offset = rng.word() % 64'(high - low);
    return 46'(low + 47'(offset));
  endfunction

  function automatic acs_tlp make_tlp(int src, int kind, int len, int vc, int func, int bus, int window,
                                      int beats = -1);
    acs_tlp tlp = new;
    int     count;
    tlp.id  = next_id++;
    tlp.src = src;
    tlp.hdr = {rng.word(), rng.word()};
    tlp.hdr[3:0]    = 4'(len);
    tlp.hdr[5:4]    = 2'(kind);
    tlp.hdr[6]      = 1'(vc);
    tlp.hdr[23:16]  = 8'(func);
    tlp.hdr[31:24]  = 8'(bus);
    tlp.hdr[95:50]  = key_in_window(src, window);
    tlp.hdr[127:96] = tlp.id;
    count = (beats >= 0) ? beats : ((len == 0) ? 1 : len);
    for (int b = 0; b < count; b++) begin
      logic [255:0] flit = rng.flit();
      flit[31:0]  = tlp.id;
      flit[39:32] = 8'(b);
      tlp.beats.push_back(flit);
    end
    return tlp;
  endfunction

  function automatic acs_tlp make_write(int src, int dest, int len, int vc, int func);
    return make_tlp(src, KIND_WRITE, len, vc, func, 0, 1 + dest);
  endfunction

  function automatic int pick_func();
    int total = 0;
    int draw;
    for (int f = 0; f < NUM_FUNCS; f++)
      total += weight_func[f];
    draw = rng.range(0, total - 1);
    for (int f = 0; f < NUM_FUNCS; f++) begin
      if (draw < weight_func[f])
        return F_DIRECT + f;
      draw -= weight_func[f];
    end
    return F_DIRECT;
  endfunction

  function automatic int pick_bus(int func);
    bit outside = rng.chance(mix_sv_out);
    if (func == F_SV)
      return outside ? (rng.chance(50) ? rng.range(0, SV_LOW - 1) : rng.range(SV_HIGH + 1, 255))
                     : rng.range(SV_LOW, SV_HIGH);
    if (func == F_SV_RR)
      return outside ? (rng.chance(50) ? rng.range(0, SVRR_LOW - 1) : rng.range(SVRR_HIGH + 1, 255))
                     : rng.range(SVRR_LOW, SVRR_HIGH);
    return rng.range(0, 255);
  endfunction

  function automatic acs_tlp random_tlp(int src);
    int draw   = rng.range(0, 99);
    int func   = pick_func();
    int bus    = pick_bus(func);
    int vc     = (feed_vc >= 0) ? feed_vc : rng.range(0, 1);
    int window = (feed_dest[src] >= 0) ? 1 + feed_dest[src]
               : rng.chance(mix_host) ? WINDOW_HOST : rng.range(1, NUM_PORTS);
    int len    = (feed_len > 0) ? feed_len : rng.chance(40) ? MAX_FLITS : rng.range(1, MAX_FLITS);

    if (rng.chance(mix_malformed)) begin
      case (rng.range(0, 5))
        0: return make_tlp(src, KIND_WRITE, rng.range(9, 15), vc, func, bus, window, rng.range(9, 12));
        1: return make_tlp(src, KIND_WRITE, MAX_FLITS, vc, func, bus, window, rng.range(9, 12));
        2: return make_tlp(src, KIND_WRITE, 0, vc, func, bus, window);
        3: return make_tlp(src, KIND_READ, rng.range(1, 4), vc, func, bus, window);
        4: return make_tlp(src, KIND_WRITE, 5, vc, func, bus, window, rng.range(1, 4));
        default: return make_tlp(src, KIND_NONPOSTED, 3, vc, func, bus, window, 1);
      endcase
    end
    if (draw < mix_read)
      return make_tlp(src, KIND_READ, 0, vc, func, bus, window);
    if (draw < mix_read + mix_nonposted)
      return make_tlp(src, KIND_NONPOSTED, rng.range(0, 2), vc, func, bus, window);
    if (draw < mix_read + mix_nonposted + mix_completion)
      return make_tlp(src, KIND_COMPLETION, rng.range(0, 4), vc, func, bus, window);
    return make_tlp(src, KIND_WRITE, len, vc, func, bus, window);
  endfunction

  // Window of a key in the host bridge's own address map, which follows the
  // standard boundaries whatever a partition holds.
  function automatic int host_port(logic [45:0] key);
    int window = int'(key >> KEY_SHIFT);
    if (window >= 1 && window <= NUM_PORTS)
      return window - 1;
    return -1;
  endfunction

  // ==========================================================================
  // Root port sources
  // ==========================================================================

  acs_list #(acs_tlp) rx_queue [NUM_PORTS];
  acs_tlp rx_current [NUM_PORTS];
  acs_tlp rx_first [NUM_PORTS];
  int     rx_beat [NUM_PORTS];
  int     rx_gap_percent;
  bit     rx_blocked [NUM_PORTS];
  longint rx_stall_cycles [NUM_PORTS];
  int     feed_remaining [NUM_PORTS];
  int     accepted_count;

  function automatic void tlp_accepted(acs_tlp tlp);
    tlp.accepted = 1;
    models[tlp.src].route(tlp);
    sb.accept(tlp);
    accepted_count++;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      bit                 hold_beat;
      acs_tlp             tlp;
      acs_list #(acs_tlp) queue;

      queue = rx_queue[p];
      tlp   = rx_current[p];
      if (monitors_on && $isunknown(rx_ready[p]))
        fail($sformatf("rp%0d_rx_ready unknown", p));
      if (rx_valid[p] && rx_ready[p] && tlp != null) begin
        if (rx_beat[p] == 0) begin
          tlp.sop_cycle = cycle;
          if (rx_blocked[p])
            fail($sformatf("rp%0d_rx: %s accepted under update_hold", p, tlp.describe()));
        end
        rx_beat[p]++;
        if (rx_beat[p] == tlp.beats.size()) begin
          tlp_accepted(tlp);
          tlp        = null;
          rx_beat[p] = 0;
        end
      end
      if (rx_valid[p] && !rx_ready[p])
        rx_stall_cycles[p]++;

      if (feed_remaining[p] > 0 && queue.size() < 3) begin
        queue.push_back(random_tlp(p));
        feed_remaining[p]--;
      end

      // A partial TLP dies with the reset; the next one waits at the pins.
      if (!rst_n) begin
        if (tlp != null && rx_beat[p] > 0) begin
          tlp        = null;
          rx_beat[p] = 0;
        end
        if (rx_first[p] != null) begin
          if (tlp != null)
            queue.push_front(tlp);
          tlp         = rx_first[p];
          rx_first[p] = null;
          rx_beat[p]  = 0;
        end
        rx_current[p] = tlp;
        rx_valid[p]  <= 0;
        continue;
      end

      hold_beat = rx_valid[p] && !rx_ready[p];
      if (tlp == null && queue.size() > 0) begin
        tlp        = queue.pop_front();
        rx_beat[p] = 0;
      end
      rx_current[p] = tlp;
      if (tlp == null || (!hold_beat && rx_gap_percent > 0 && rx_rng.chance(rx_gap_percent))) begin
        rx_valid[p] <= 0;
      end else begin
        rx_valid[p] <= 1;
        rx_sop[p]   <= rx_beat[p] == 0;
        rx_eop[p]   <= rx_beat[p] == tlp.beats.size() - 1;
        rx_hdr[p]   <= (rx_beat[p] == 0) ? tlp.hdr : rx_rng.flit()[127:0];
        rx_data[p]  <= tlp.beats[rx_beat[p]];
      end
    end
  end

  // ==========================================================================
  // Root port sinks
  // ==========================================================================

  acs_tlp tx_current [NUM_PORTS];
  bit     tx_in_packet [NUM_PORTS];
  int     tx_beat [NUM_PORTS];
  int     tx_ready_percent [NUM_PORTS];
  bit     tx_toggle [NUM_PORTS];
  longint tx_flits [NUM_PORTS];
  longint tx_packets [NUM_PORTS];

  always @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      acs_tlp tlp;
      tlp = tx_current[p];
      if (monitors_on && rst_n && $isunknown(tx_valid[p]))
        fail($sformatf("rp%0d_tx_valid unknown", p));
      if (monitors_on && tx_valid[p] && tx_ready[p]) begin
        tx_flits[p]++;
        if (tx_sop[p]) begin
          if (tx_in_packet[p])
            fail($sformatf("rp%0d_tx: new packet inside %s (rule 7)", p,
                           (tlp != null) ? tlp.describe() : "an unknown packet"));
          tx_packets[p]++;
          tlp             = sb.tx_start(p, tx_hdr[p], cycle);
          tx_in_packet[p] = 1;
          tx_beat[p]      = 0;
        end else if (!tx_in_packet[p]) begin
          fail($sformatf("rp%0d_tx: beat without sop", p));
        end
        if (tx_in_packet[p]) begin
          if (tlp != null) begin
            if (tx_beat[p] >= tlp.beats_needed())
              fail($sformatf("rp%0d_tx: %s longer than %0d beats", p, tlp.describe(), tlp.beats_needed()));
            else if (!tlp.header_only() && tx_data[p] !== tlp.beats[tx_beat[p]])
              fail($sformatf("rp%0d_tx: %s beat %0d corrupted", p, tlp.describe(), tx_beat[p]));
          end
          tx_beat[p]++;
          if (tx_eop[p]) begin
            if (tlp != null)
              if (tx_beat[p] != tlp.beats_needed())
                fail($sformatf("rp%0d_tx: %s ended after %0d beats", p, tlp.describe(), tx_beat[p]));
            tx_in_packet[p] = 0;
            tlp             = null;
          end
        end
      end
      tx_current[p] = tlp;

      if (tx_toggle[p])
        tx_ready[p] <= !tx_ready[p];
      else
        tx_ready[p] <= tx_rng.chance(tx_ready_percent[p]);
    end
  end

  // ==========================================================================
  // Host bridge: upstream channels
  // ==========================================================================

  acs_list #(logic [255:0]) up_beats [NUM_PORTS];
  bit           up_in_packet [NUM_PORTS];
  logic [127:0] up_saved_hdr [NUM_PORTS];
  bit           up_saved_tracked [NUM_PORTS];
  bit           up_saved_fence [NUM_PORTS];
  int           up_saved_dest [NUM_PORTS];
  int           up_saved_tag [NUM_PORTS];
  int           up_saved_epoch [NUM_PORTS];
  bit           up_saved_live [NUM_PORTS];
  longint       up_saved_cycle [NUM_PORTS];

  hb_packet     hb_pending [$];
  hb_packet     hb_current;
  int           hb_beat;
  bit           hb_live;
  int           hb_egress_credit [NUM_PORTS];
  int           hb_up_outstanding [NUM_PORTS];
  acs_list #(longint) hb_credit_due [NUM_PORTS];
  int           hb_seq;
  int           hb_seq_sent_max;

  int           hb_fates [4];
  int           hb_stale_sent;
  int           hb_stale_untracked;
  int           hb_untracked_sent;
  int           hb_consumed_count;
  int           hb_fences;
  int           hb_reordered;
  int           hb_rises;
  int           hb_held_sent [4];
  int           hb_held_discarded;
  bit           epoch_reported;

  function automatic void hb_push(hb_packet pkt);
    pkt.seq = hb_seq++;
    hb_pending.push_back(pkt);
  endfunction

  function automatic void hb_receive(int s, acs_tlp tlp);
    hb_packet                 pkt;
    int                       fate;
    int                       delay;
    acs_list #(logic [255:0]) received = up_beats[s];

    if (up_saved_fence[s]) begin
      pkt       = new;
      pkt.fence = 1;
      pkt.src   = s;
      pkt.dest  = s;
      pkt.hdr   = up_saved_hdr[s];
      pkt.beats.push_back(received.get(0));
      pkt.epoch = up_saved_epoch[s];
      pkt.tag   = up_saved_tag[s];
      pkt.due   = cycle + hb_rng.range(1, 16);
      hb_push(pkt);
      hb_fences++;
      return;
    end
    if (tlp == null)
      return;

    if (up_saved_tracked[s]) begin
      if (tlp.hb_fate >= 0)
        fate = tlp.hb_fate;
      else begin
        int draw = hb_rng.range(0, 99);
        if (draw < hb_retire_percent)
          fate = FATE_RETIRE;
        else if (draw < hb_retire_percent + hb_retarget_percent)
          fate = FATE_RETARGET;
        else if (draw < hb_retire_percent + hb_retarget_percent + hb_late_percent)
          fate = FATE_LATE;
        else
          fate = FATE_RETURN;
      end
      if (fate == FATE_RETARGET && tlp.kind() != KIND_WRITE)
        fate = FATE_RETIRE;
      if (tlp.hb_delay >= 0)
        delay = tlp.hb_delay;
      else if (fate == FATE_LATE)
        delay = hb_rng.range(hb_late_min, hb_late_max);
      else
        delay = hb_rng.range(hb_delay_min, hb_delay_max);
      hb_fates[fate]++;

      pkt         = new;
      pkt.tlp     = tlp;
      pkt.tracked = 1;
      pkt.retire  = (fate == FATE_RETIRE || fate == FATE_RETARGET);
      pkt.hdr     = up_saved_hdr[s];
      if (pkt.retire)
        pkt.beats.push_back('0);
      else
        pkt.beats = received.items;
      pkt.src     = s;
      pkt.dest    = up_saved_dest[s];
      pkt.tag     = up_saved_tag[s];
      pkt.epoch   = up_saved_epoch[s];
      pkt.due     = up_saved_cycle[s] + delay;
      if (fate == FATE_RETARGET) begin
        hb_packet copy = new;
        pkt.copy_follows = 1;
        copy.tlp   = tlp;
        copy.hdr   = up_saved_hdr[s];
        copy.beats = received.items;
        copy.src   = s;
        copy.dest  = (tlp.hb_retarget >= 0) ? tlp.hb_retarget
                   : (pkt.dest + hb_rng.range(1, NUM_PORTS - 1)) % NUM_PORTS;
        copy.tag   = up_saved_tag[s];
        copy.epoch = up_saved_epoch[s];
        copy.due   = up_saved_cycle[s] + hb_rng.range(hb_delay_min, hb_delay_max);
        hb_push(copy);
      end
      hb_push(pkt);
      return;
    end

    begin
      int port = host_port(up_saved_hdr[s][95:50]);
      if (port < 0) begin
        sb.hb_consumed(tlp);
        hb_consumed_count++;
        return;
      end
      pkt       = new;
      pkt.tlp   = tlp;
      pkt.hdr   = up_saved_hdr[s];
      pkt.beats = received.items;
      pkt.src   = s;
      pkt.dest  = port;
      pkt.tag   = up_saved_tag[s];
      pkt.epoch = up_saved_epoch[s];
      pkt.due   = up_saved_cycle[s] + ((tlp.hb_delay >= 0) ? tlp.hb_delay : hb_rng.range(hb_untracked_min, hb_untracked_max));
      hb_push(pkt);
    end
  endfunction

  always @(posedge clk) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      acs_list #(logic [255:0]) received;
      acs_list #(longint)       credits;
      received = up_beats[i];
      credits  = hb_credit_due[i];
      if (monitors_on && rst_n && $isunknown(up_valid[i]))
        fail($sformatf("hb_up%0d_valid unknown", i));
      if (monitors_on && up_valid[i]) begin
        if (hb_up_outstanding[i] <= 0)
          fail($sformatf("hb_up%0d: beat sent without credit", i));
        hb_up_outstanding[i]--;
        if (hb_live)
          credits.push_back(cycle + hb_rng.range(hb_credit_delay_min, hb_credit_delay_max));

        if (up_sop[i]) begin
          if (up_in_packet[i])
            fail($sformatf("hb_up%0d: new packet inside a packet", i));
          received.clear();
          up_in_packet[i]     = 1;
          up_saved_hdr[i]     = up_hdr[i];
          up_saved_tracked[i] = up_tracked[i];
          up_saved_fence[i]   = up_fence[i];
          up_saved_dest[i]    = int'(up_dest[i]);
          up_saved_tag[i]     = int'(up_tag[i]);
          up_saved_epoch[i]   = int'(up_epoch[i]);
          up_saved_live[i]    = hb_ready;
          up_saved_cycle[i]   = cycle;
        end else if (!up_in_packet[i]) begin
          fail($sformatf("hb_up%0d: beat without sop", i));
        end
        if (up_in_packet[i]) begin
          received.push_back(up_data[i]);
          if (up_eop[i]) begin
            acs_tlp tlp;
            up_in_packet[i] = 0;
            tlp = sb.up_packet(i, up_saved_hdr[i], received.items, up_saved_tracked[i], up_saved_fence[i],
                               up_saved_dest[i], up_saved_tag[i]);
            // An item that starts or ends while hb_ready is low is
            // discarded by the host bridge.
            if (hb_ready && up_saved_live[i])
              hb_receive(i, tlp);
          end
        end
      end else if (monitors_on && up_in_packet[i] && rst_n && hb_ready) begin
        fail($sformatf("hb_up%0d: gap inside a packet", i));
      end
    end
  end

  // ==========================================================================
  // Host bridge: return channel and credits
  // ==========================================================================

  // A fence waits only for the items of its source that reached the host
  // bridge before it; later ones may still be held.
  function automatic bit hb_earlier_held(hb_packet fence);
    if (hb_current != null)
      if (!hb_current.fence && hb_current.src == fence.src && hb_current.seq < fence.seq)
        return 1;
    foreach (hb_pending[i])
      if (!hb_pending[i].fence && !hb_pending[i].stale && hb_pending[i].src == fence.src &&
          hb_pending[i].seq < fence.seq)
        return 1;
    return 0;
  endfunction

  function automatic hb_packet hb_pick();
    int best = -1;
    hb_packet pkt;
    foreach (hb_pending[i]) begin
      pkt = hb_pending[i];
      if (pkt.due > cycle)
        continue;
      if (pkt.fence && (hb_fence_hold || (hb_earlier_held(pkt) && !pkt.early)))
        continue;
      if (!pkt.tracked && !pkt.fence && hb_egress_credit[pkt.dest] == 0)
        continue;
      if (best < 0 || pkt.due < hb_pending[best].due)
        best = i;
    end
    if (best < 0)
      return null;
    pkt = hb_pending[best];
    hb_pending.delete(best);
    return pkt;
  endfunction

  function automatic string describe_packet(hb_packet pkt);
    if (pkt.tlp != null)
      return pkt.tlp.describe();
    return "a fence";
  endfunction

  function automatic void hb_start(hb_packet pkt);
    pkt.sent = cycle;
    if (!pkt.tracked && !pkt.fence)
      hb_egress_credit[pkt.dest]--;
    if (pkt.stale || pkt.fence)
      return;

    // An item that the host bridge answers was sent while hb_ready stayed
    // high, so it must carry the epoch that hb_epoch shows.
    if (pkt.epoch != expected_epoch)
      fail($sformatf("host bridge answers %s with epoch %0d, hb_epoch %0d", describe_packet(pkt), pkt.epoch,
                     expected_epoch));
    if (pkt.seq < hb_seq_sent_max)
      hb_reordered++;
    else
      hb_seq_sent_max = pkt.seq;
    if (pkt.tracked && pkt.retire)
      sb.hb_retired(pkt.dest, pkt.tlp, pkt.copy_follows);
    else if (pkt.tracked)
      sb.hb_returned(pkt.dest, pkt.tlp);
    else begin
      sb.hb_untracked(pkt.dest, pkt.tlp);
      hb_untracked_sent++;
    end
  endfunction

  // The host bridge discards the items that it holds when hb_ready falls.
  // To exercise the epoch check, some of them are sent once anyway after the
  // rise, where the old epoch differs from the new one. Fences and items
  // whose epoch the unit could not tell from the new one are dropped.
  function automatic void hb_reset_seen();
    hb_packet keep [$];
    foreach (hb_pending[i]) begin
      if (hb_pending[i].fence)
        continue;
      if (hb_keep_held) begin
        hb_pending[i].stale = 1;
        hb_pending[i].due   = HELD_DUE;
        keep.push_back(hb_pending[i]);
      end else if (!hb_pending[i].stale && hb_pending[i].epoch != expected_epoch &&
                   hb_rng.chance(hb_stale_percent)) begin
        hb_pending[i].stale = 1;
        hb_pending[i].due   = cycle + hb_rng.range(0, 40);
        keep.push_back(hb_pending[i]);
      end
    end
    hb_pending = keep;
  endfunction

  // Items kept across several resets go out once where their epoch differs
  // from hb_epoch. One whose epoch has come round again is discarded, since
  // the unit cannot tell it from a new item.
  function automatic void hb_release_held();
    hb_packet keep [$];
    foreach (hb_pending[i]) begin
      hb_packet pkt = hb_pending[i];
      if (!pkt.stale || pkt.due != HELD_DUE) begin
        keep.push_back(pkt);
      end else if (pkt.epoch == expected_epoch) begin
        hb_held_discarded++;
      end else begin
        pkt.due = cycle + hb_rng.range(0, 40);
        hb_held_sent[(expected_epoch - pkt.epoch + 4) % 4]++;
        keep.push_back(pkt);
      end
    end
    hb_pending = keep;
  endfunction

  // The beats of one return item must come on consecutive cycles, because
  // the egress passes an item on before its last beat is in.
  acs_ret_framing ret_framing;
  bit             fault_ret_gap;
  bit             fault_fence_first;
  bit             fault_late_access;

  always @(posedge clk) begin
    string broken;
    if (!rst_n || !hb_ready) begin
      ret_framing.reset();
    end else if (monitors_on) begin
      broken = ret_framing.sample(ret_valid, ret_sop, ret_eop);
      if (broken != "")
        fail($sformatf("hb_ret_: %s", broken));
    end
  end

  always @(posedge clk) begin
    if (monitors_on) begin
      if ($isunknown(hb_ready) || $isunknown(ret_credit))
        fail("hb_ready or a return credit unknown");
      // The host bridge takes its credits afresh when hb_ready rises, so a
      // pulse while hb_ready is low counts for nothing. Pulses inside a core
      // reset are checked with the other reset outputs.
      for (int e = 0; e < NUM_PORTS; e++)
        if (ret_credit[e] && hb_ready) begin
          hb_egress_credit[e]++;
          if (hb_egress_credit[e] > HOLD_RESERVE)
            fail($sformatf("hb_ret_credit[%0d]: %0d credits, more than the reserve", e, hb_egress_credit[e]));
        end
      if (hb_ready && rst_n && hb_epoch !== 2'(expected_epoch) && !epoch_reported) begin
        fail($sformatf("hb_epoch %0d, expected %0d", hb_epoch, expected_epoch));
        epoch_reported = 1;
      end
    end

    if (monitors_on && !hb_ready && hb_live) begin
      hb_live        = 0;
      for (int e = 0; e < NUM_PORTS; e++) begin
        acs_list #(longint) credits;
        credits = hb_credit_due[e];
        hb_egress_credit[e] = 0;
        credits.clear();
      end
      if (hb_current != null) begin
        if (!hb_current.fence && !hb_current.stale && hb_beat == 0)
          hb_pending.push_back(hb_current);
        hb_current = null;
      end
    end
    if (monitors_on && hb_ready && !hb_live) begin
      hb_live        = 1;
      hb_rises++;
      epoch_reported = 0;
      hb_reset_seen();
      for (int e = 0; e < NUM_PORTS; e++) begin
        acs_list #(longint) credits;
        credits = hb_credit_due[e];
        hb_egress_credit[e]  = HOLD_RESERVE;
        hb_up_outstanding[e] = 0;
        for (int c = 0; c < UP_CREDITS; c++)
          credits.push_back(cycle);
      end
    end

    for (int i = 0; i < NUM_PORTS; i++) begin
      acs_list #(longint) credits;
      credits = hb_credit_due[i];
      if (hb_live && credits.size() > 0 && credits.get(0) <= cycle) begin
        void'(credits.pop_front());
        up_credit[i] <= 1;
        hb_up_outstanding[i]++;
      end else begin
        up_credit[i] <= 0;
      end
    end

    if (!hb_live) begin
      ret_valid <= 0;
    end else begin
      // The host bridge may idle between items, never inside one.
      if (hb_current == null && !(hb_idle_percent > 0 && hb_rng.chance(hb_idle_percent))) begin
        hb_current = hb_pick();
        hb_beat    = 0;
        if (hb_current != null)
          hb_start(hb_current);
      end
      if (hb_current != null && hb_beat > 0 && fault_ret_gap && hb_rng.chance(20)) begin
        ret_valid <= 0;
      end else if (hb_current != null) begin
        ret_valid   <= 1;
        ret_sop     <= hb_beat == 0;
        ret_eop     <= hb_beat == hb_current.beats.size() - 1;
        ret_hdr     <= hb_current.hdr;
        ret_data    <= hb_current.beats[hb_beat];
        ret_tracked <= hb_current.tracked;
        ret_retire  <= hb_current.retire;
        ret_fence   <= hb_current.fence;
        ret_dest    <= 3'(hb_current.dest);
        ret_src     <= 3'(hb_current.src);
        ret_tag     <= 8'(hb_current.tag);
        ret_epoch   <= 2'(hb_current.epoch);
        hb_beat++;
        if (hb_beat == hb_current.beats.size()) begin
          if (hb_current.stale) begin
            hb_stale_sent++;
            if (!hb_current.tracked)
              hb_stale_untracked++;
          end
          hb_current = null;
        end
      end else begin
        ret_valid <= 0;
      end
    end
  end

  function automatic int hb_busy();
    int count = (hb_current != null) ? 1 : 0;
    return count + hb_pending.size();
  endfunction

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  // The output is compared with the input two cycles earlier, and each
  // valid beat is also looked up in the last few inputs, so a wrong latency
  // shows as its own figure.
  localparam int PT_HISTORY = 5;

  logic         pt_prev_valid [PT_HISTORY];
  logic [575:0] pt_prev_data [PT_HISTORY];
  logic         pt_seen_valid;
  logic [575:0] pt_seen_data;
  int           pt_samples;
  longint       pt_beats_checked;
  longint       pt_beats_timed;
  int           pt_latency_min;
  int           pt_latency_max;
  bit           fault_pt_slow;

  function automatic logic [575:0] pt_beat();
    return {pt_rng.next(), pt_rng.next(), pt_rng.next(), pt_rng.next(), pt_rng.next(), pt_rng.next(),
            pt_rng.next(), pt_rng.next(), pt_rng.next(), pt_rng.next(), pt_rng.next(), pt_rng.next(),
            pt_rng.next(), pt_rng.next(), pt_rng.next(), pt_rng.next(), pt_rng.next(), pt_rng.next()};
  endfunction

  // Cycles from a beat at pt_in to the same data at pt_out, or -1
  function automatic int pt_latency(logic [575:0] data);
    for (int delay = 1; delay <= PT_HISTORY; delay++)
      if (pt_prev_valid[delay - 1] && pt_prev_data[delay - 1] === data)
        return delay;
    return -1;
  endfunction

  always @(posedge clk) begin
    logic         out_valid;
    logic [575:0] out_data;
    int           latency;

    // A fault case looks at the output one register late.
    out_valid     = fault_pt_slow ? pt_seen_valid : pt_out_valid;
    out_data      = fault_pt_slow ? pt_seen_data : pt_out_data;
    pt_seen_valid = pt_out_valid;
    pt_seen_data  = pt_out_data;

    if (pt_samples >= PT_HISTORY) begin
      if (out_valid) begin
        pt_beats_timed++;
        latency = pt_latency(out_data);
        if (latency < 0 || latency < pt_latency_min)
          pt_latency_min = latency;
        if (latency > pt_latency_max)
          pt_latency_max = latency;
      end
      if (out_valid !== pt_prev_valid[1])
        fail($sformatf("pt_out_valid %b, pt_in_valid two cycles earlier %b", out_valid, pt_prev_valid[1]));
      else if (out_valid && out_data !== pt_prev_data[1])
        fail("pt_out_data differs from pt_in_data two cycles earlier");
      else if (out_valid)
        pt_beats_checked++;
    end
    for (int k = PT_HISTORY - 1; k > 0; k--) begin
      pt_prev_valid[k] = pt_prev_valid[k - 1];
      pt_prev_data[k]  = pt_prev_data[k - 1];
    end
    pt_prev_valid[0] = pt_in_valid;
    pt_prev_data[0]  = pt_in_data;
    pt_samples++;

    // Data is drawn only for a valid beat, which saves most of the bench's
    // own time per cycle.
    if (pt_rng != null) begin
      if (pt_rng.chance(pt_percent)) begin
        pt_in_valid <= 1;
        pt_in_data  <= pt_beat();
      end else begin
        pt_in_valid <= 0;
      end
    end
  end

  // Latency of every pass-through beat so far, which must be exactly two
  // cycles
  function automatic void pt_report();
    if (pt_beats_timed == 0) begin
      fail("pass-through: no beat timed");
      return;
    end
    $display("acs_tb: pass-through latency %0d to %0d cycles over %0d beats", pt_latency_min, pt_latency_max,
             pt_beats_timed);
    if (pt_latency_min != 2 || pt_latency_max != 2)
      fail($sformatf("pass-through latency %0d to %0d cycles, expected exactly 2", pt_latency_min,
                     pt_latency_max));
  endfunction

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  int  core_low_edges;
  int  ring_low_edges;
  bit  ring_up_low_seen;
  bit  ring_up_check;
  longint ring_up_deadline;

  always @(posedge clk) begin
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges >= 8) begin
      if (hb_ready !== 1'b0)
        fail("hb_ready high in core reset");
      if (ret_credit !== '0)
        fail("return credit pulse in core reset");
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (rx_ready[p] !== 1'b0)
          fail($sformatf("rp%0d_rx_ready high in core reset", p));
        if (tx_valid[p] !== 1'b0)
          fail($sformatf("rp%0d_tx_valid high in core reset", p));
        if (up_valid[p] !== 1'b0)
          fail($sformatf("hb_up%0d_valid high in core reset", p));
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
    if (ring_low_edges >= 4) begin
      if (ring_in_ready !== 1'b0)
        fail("ring_in_ready high in ring reset");
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high in ring reset");
      if (ring_out_up !== 1'b0)
        fail("ring_out_up high in ring reset");
    end
    if (!ring_rst_n || !rst_n) begin
      ring_up_check    = 1;
      ring_up_deadline = ring_cycle + 40;
    end
    if (ring_out_up === 1'b0)
      ring_up_low_seen = 1;
    if (ring_up_check && ring_rst_n && rst_n && ring_cycle > ring_up_deadline) begin
      if (!ring_up_low_seen)
        fail("ring_out_up did not fall for a reset");
      ring_up_check    = 0;
      ring_up_low_seen = 0;
    end
    if (monitors_on && ring_rst_n && rst_n && ring_out_valid === 1'b1 && ring_out_up !== 1'b1)
      fail("ring_out_valid while ring_out_up is low");
  end

  // ==========================================================================
  // Ring host
  // ==========================================================================

  ring_frame ring_send_q [$];
  ring_frame ring_current;
  logic [7:0] ring_out_last;
  bit        ring_out_seen;
  int        ring_byte;
  ring_frame ring_inflight [$];
  logic [7:0] ring_rx [$];
  bit        ring_resolve_pending;
  bit        ring_in_reset;
  int        ring_frames_done;
  int        ring_frames_lost;
  int        ring_frames_aborted;

  function automatic void ring_finish(ring_frame f);
    logic [63:0] data;
    f.returned       = 1;
    f.finished       = 1;
    f.end_ring_cycle = ring_cycle;
    f.status         = int'(f.reply[2]);
    for (int b = 0; b < 8; b++)
      data[8*b +: 8] = f.reply[3 + b];
    f.reply_data = data;
    ring_frames_done++;
    if (f.reply[0] !== f.bytes[0] || f.reply[1] !== f.bytes[1]) begin
      fail($sformatf("ring frame returned with op byte %h index %h, sent %h %h",
                     f.reply[0], f.reply[1], f.bytes[0], f.bytes[1]));
      return;
    end
    if (f.op == 0 || f.op == 3 || f.port >= NUM_PORTS) begin
      for (int b = 0; b < FRAME_BYTES; b++)
        if (f.reply[b] !== f.bytes[b]) begin
          fail($sformatf("ring frame op %0d port %0d byte %0d changed (%h -> %h)", f.op, f.port, b,
                         f.bytes[b], f.reply[b]));
          break;
        end
      return;
    end
    models[f.port].access(f.op, f.target, f.index, f.data, f.status, data);
    if (f.op == OP_WRITE && f.target == TARGET_CONTROL && f.index == INDEX_CONTROL && f.status == STATUS_DONE &&
        models[f.port].update_hold)
      rx_blocked[f.port] = 1;
  endfunction

  function automatic void ring_lose(ring_frame f);
    f.lost     = 1;
    f.finished = 1;
    ring_frames_lost++;
    if (f.op == OP_WRITE && f.port < NUM_PORTS)
      models[f.port].lost_write(f.target, f.index, f.data);
  endfunction

  always @(posedge ring_clk) begin
    bit reset_low;
    reset_low = !ring_rst_n || !rst_n;

    if (ring_in_valid && ring_in_ready && ring_current != null) begin
      if (ring_byte == 0) begin
        ring_current.start_ring_cycle = ring_cycle;
        ring_current.started          = 1;
      end
      ring_byte++;
      if (ring_byte == FRAME_BYTES) begin
        ring_inflight.push_back(ring_current);
        ring_current = null;
        ring_byte    = 0;
      end
    end

    // A frame cut by a reset is dropped whole; a frame that was still at
    // its first byte is offered again from the first cycle after the reset.
    if (reset_low) begin
      if (!ring_in_reset && ring_current != null && ring_byte > 0) begin
        ring_current.aborted  = 1;
        ring_current.finished = 1;
        ring_frames_aborted++;
        ring_current = null;
      end
      if (ring_current != null)
        ring_byte = 0;
      ring_resolve_pending = 1;
    end
    ring_in_reset = reset_low;

    // Between bytes ring_out_data holds the last byte out. A ring hold
    // clears it, and ring_out_up is low in the cycle after that edge.
    if (monitors_on && ring_out_seen && ring_out_up === 1'b1 && ring_out_valid !== 1'b1 &&
        ring_out_data !== ring_out_last)
      fail($sformatf("ring_out_data changed from %h to %h with ring_out_valid low", ring_out_last,
                     ring_out_data));
    ring_out_last = ring_out_data;
    ring_out_seen = 1;

    if (monitors_on && ring_out_valid === 1'b1) begin
      if (ring_inflight.size() == 0) begin
        fail($sformatf("ring_out byte %h with no frame in flight", ring_out_data));
      end else begin
        ring_rx.push_back(ring_out_data);
        if (ring_rx.size() == FRAME_BYTES) begin
          ring_frame f;
          f = ring_inflight.pop_front();
          for (int b = 0; b < FRAME_BYTES; b++)
            f.reply[b] = ring_rx[b];
          ring_rx.delete();
          ring_finish(f);
        end
      end
    end

    if (ring_out_up !== 1'b1 && ring_resolve_pending) begin
      foreach (ring_inflight[i])
        ring_lose(ring_inflight[i]);
      ring_inflight.delete();
      ring_rx.delete();
      if (!reset_low)
        ring_resolve_pending = 0;
    end

    if (ring_current == null && ring_send_q.size() > 0) begin
      ring_current = ring_send_q.pop_front();
      ring_byte    = 0;
    end
    ring_in_valid <= ring_current != null;
    if (ring_current != null)
      ring_in_data <= ring_current.bytes[ring_byte];
  end

  function automatic ring_frame ring_post(int op, int port, int target, int index, logic [63:0] data);
    ring_frame f = new;
    f.op     = op;
    f.port   = port;
    f.target = target;
    f.index  = index;
    f.data   = data;
    f.bytes[0] = {2'(op), 3'(port), 3'(target)};
    f.bytes[1] = 8'(index);
    f.bytes[2] = 8'd0;
    for (int b = 0; b < 8; b++)
      f.bytes[3 + b] = data[8*b +: 8];
    if (op == OP_WRITE && target == TARGET_CONTROL && index == INDEX_CONTROL && port < NUM_PORTS) begin
      if (data[1] && data[0] == models[port].tables_valid)
        sb.fence_allowed[port]++;
      if (!data[1] && data[0] == models[port].tables_valid)
        rx_blocked[port] = 0;
    end
    ring_send_q.push_back(f);
    return f;
  endfunction

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_wait(ring_frame f);
    longint start = cycle;
    while (!f.finished) begin
      @(posedge clk);
      if (cycle - start > ring_limit(ring_send_q.size() + 2)) begin
        fail($sformatf("ring frame op %0d port %0d target %0d index %0d never returned",
                       f.op, f.port, f.target, f.index));
        return;
      end
    end
  endtask

  // Core cycles allowed for a number of frames: a frame takes about 90
  // cycles with a fast ring clock and 30 ring cycles with a slow one.
  function automatic longint ring_limit(int frames);
    longint per_frame = longint'(60.0 * ring_period_ns / period_ns) + 200;
    return 2000 + longint'(frames) * per_frame;
  endfunction

  task automatic ring_sync();
    longint start = cycle;
    longint limit = ring_limit(ring_send_q.size() + 2);
    while (ring_send_q.size() > 0 || ring_current != null || ring_inflight.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("ring frames never returned");
        return;
      end
    end
  endtask

  task automatic ring_read(int port, int target, int index, output int status, output logic [63:0] data);
    ring_frame f = ring_post(OP_READ, port, target, index, '0);
    ring_wait(f);
    status = f.status;
    data   = f.reply_data;
  endtask

  task automatic ring_expect(int op, int port, int target, int index, logic [63:0] data, int status);
    ring_frame f = ring_post(op, port, target, index, data);
    ring_wait(f);
    if (f.returned && f.status != status)
      fail($sformatf("ring op %0d port %0d target %0d index %0d: status %0d, expected %0d",
                     op, port, target, index, f.status, status));
  endtask

  // Core and ring resets start at a random point inside a core cycle.
  task automatic apply_reset(bit core, bit ring, real length_ns);
    #(period_ns * rng.range(5, 95) / 100.0);
    if (core)
      rst_n = 0;
    if (ring)
      ring_rst_n = 0;
    #(length_ns);
    if (core) begin
      expected_epoch = ring ? 0 : (expected_epoch + 1) % 4;
      core_released();
    end
    rst_n      = 1;
    ring_rst_n = 1;
  endtask

  function automatic void core_released();
    sb.void_all();
    for (int p = 0; p < NUM_PORTS; p++) begin
      models[p].core_reset();
      rx_blocked[p]   = 0;
      tx_in_packet[p] = 0;
      tx_current[p]   = null;
      up_in_packet[p] = 0;
    end
    monitors_on = 1;
  endfunction

  task automatic wait_up();
    longint start = cycle;
    while (!(hb_ready === 1'b1 && ring_out_up === 1'b1 && hb_live)) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("unit not up after reset: hb_ready %b ring_out_up %b", hb_ready, ring_out_up));
        return;
      end
    end
  endtask

  task automatic poll_status(int ports, int status_bit, int timeout = 20000);
    longint start = cycle;
    int     status;
    logic [63:0] data;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!ports[p])
        continue;
      forever begin
        ring_read(p, TARGET_CONTROL, INDEX_STATUS, status, data);
        if (status == STATUS_DONE && data[status_bit])
          break;
        if (cycle - start > timeout) begin
          fail($sformatf("port %0d: status bit %0d not set after %0d cycles (status %h)", p, status_bit,
                         timeout, data));
          sb.list_source(p);
          return;
        end
      end
      if (status_bit == 1)
        sb.fence_observed(p);
    end
  endtask

  task automatic set_hold(int ports);
    for (int p = 0; p < NUM_PORTS; p++)
      if (ports[p])
        void'(ring_post(OP_WRITE, p, TARGET_CONTROL, INDEX_CONTROL, {62'd0, 1'b1, models[p].tables_valid}));
    ring_sync();
    poll_status(ports, 0);
  endtask

  task automatic wait_fence(int ports);
    poll_status(ports, 1);
  endtask

  task automatic set_tables_valid(int ports, bit value);
    for (int p = 0; p < NUM_PORTS; p++)
      if (ports[p])
        void'(ring_post(OP_WRITE, p, TARGET_CONTROL, INDEX_CONTROL, {62'd0, 1'b1, value}));
    ring_sync();
    for (int p = 0; p < NUM_PORTS; p++)
      if (ports[p] && models[p].tables_valid != value)
        fail($sformatf("port %0d: tables_valid not set to %0d", p, value));
  endtask

  task automatic release_hold(int ports);
    for (int p = 0; p < NUM_PORTS; p++)
      if (ports[p])
        void'(ring_post(OP_WRITE, p, TARGET_CONTROL, INDEX_CONTROL, {62'd0, 1'b0, models[p].tables_valid}));
    ring_sync();
  endtask

  function automatic logic [63:0] standard_window(int window);
    logic [63:0] word = rng.word();
    if (window >= 1 && window <= NUM_PORTS)
      word[3:0] = {3'(window - 1), 1'b1};
    else
      word[3:0] = 4'b0000;
    return word;
  endfunction

  function automatic logic [63:0] standard_policy(int func);
    logic [63:0] word = rng.word();
    word[2:0] = 3'b000;
    case (func)
      F_REDIRECT: word[1] = 1;
      F_EC: begin
        word[2]     = 1;
        word[29:24] = 6'(EC_MASK);
      end
      F_SV: begin
        word[0]     = 1;
        word[15:8]  = 8'(SV_LOW);
        word[23:16] = 8'(SV_HIGH);
      end
      F_SV_RR: begin
        word[0]     = 1;
        word[1]     = 1;
        word[15:8]  = 8'(SVRR_LOW);
        word[23:16] = 8'(SVRR_HIGH);
      end
      default: ;
    endcase
    return word;
  endfunction

  // Bits of a window word that route, and of a policy word those that its
  // enables make count
  localparam logic [63:0] WINDOW_FIELDS = 64'h0000_000F;

  function automatic logic [63:0] policy_fields(logic [63:0] word);
    return 64'h7 | (word[0] ? 64'h00FF_FF00 : '0) | (word[2] ? 64'h3F00_0000 : '0);
  endfunction

  function automatic bit holds_standard(int port, int target, int index, logic [63:0] word, logic [63:0] fields);
    return models[port].is_known(target, index) && (models[port].get(target, index) & fields) == (word & fields);
  endfunction

  // A word is written only where the model does not know it to hold its
  // standard fields already, because every frame takes about 80 core cycles
  // and a core reset keeps the tables. The boundaries alone take 127 frames
  // a partition.
  task automatic program_standard(int ports);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!ports[p])
        continue;
      if (!models[p].boundaries_known())
        for (int k = 0; k < NUM_BOUNDARIES; k++)
          void'(ring_post(OP_WRITE, p, TARGET_BOUNDARY, k, 64'(k + 1) << KEY_SHIFT));
      for (int w = 1; w <= WINDOW_HOST; w++) begin
        logic [63:0] word = standard_window(w);
        if (!holds_standard(p, TARGET_WINDOW, w, word, WINDOW_FIELDS))
          void'(ring_post(OP_WRITE, p, TARGET_WINDOW, w, word));
      end
      for (int f = F_DIRECT; f < F_DIRECT + NUM_FUNCS; f++) begin
        logic [63:0] word = standard_policy(f);
        if (!holds_standard(p, TARGET_POLICY, f, word, policy_fields(word)))
          void'(ring_post(OP_WRITE, p, TARGET_POLICY, f, word));
      end
    end
    ring_sync();
  endtask

  function automatic int not_valid(int ports);
    int result = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (ports[p] && !models[p].tables_valid)
        result |= 1 << p;
    return result;
  endfunction

  task automatic bring_up(int ports);
    ports = not_valid(ports);
    if (ports == 0)
      return;
    set_hold(ports);
    wait_fence(ports);
    program_standard(ports);
    set_tables_valid(ports, 1);
    release_hold(ports);
  endtask

  // After a core reset the tables are still there, so only the fence and
  // tables_valid are needed.
  task automatic revalidate(int ports);
    ports = not_valid(ports);
    if (ports == 0)
      return;
    set_hold(ports);
    wait_fence(ports);
    set_tables_valid(ports, 1);
    release_hold(ports);
  endtask

  task automatic send(acs_tlp tlp);
    acs_list #(acs_tlp) queue = rx_queue[tlp.src];
    queue.push_back(tlp);
  endtask

  function automatic bit rx_idle();
    for (int p = 0; p < NUM_PORTS; p++)
      if (rx_queue[p].size() > 0 || rx_current[p] != null || feed_remaining[p] > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_rx_idle(int timeout = 30000);
    longint start = cycle;
    while (!rx_idle()) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail("sources could not send their TLPs (rp_rx stalled)");
        return;
      end
    end
  endtask

  // A root port that takes fewer beats than asked stands in for a slow
  // design in the bench's fault case of the rate checks.
  function automatic void set_ready(int percent);
    if ($test$plusargs("fault=tx_slow") && percent > 90)
      percent = 90;
    for (int p = 0; p < NUM_PORTS; p++) begin
      tx_ready_percent[p] = percent;
      tx_toggle[p]        = 0;
    end
  endfunction

  // Waits until every TLP has been delivered, retired or consumed and every
  // credit is back at the host bridge.
  task automatic drain(int timeout = 20000);
    longint start;
    wait_rx_idle();
    set_ready(100);
    start = cycle;
    while (sb.pending() > 0 || hb_busy() > 0) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("no progress: %0d items pending, host bridge holds %0d", sb.pending(), hb_busy()));
        sb.report_pending();
        foreach (hb_pending[i])
          $display("  host bridge holds %s for egress %0d (tracked %0d retire %0d fence %0d stale %0d due %0d)",
                   (hb_pending[i].tlp != null) ? hb_pending[i].tlp.describe() : "fence", hb_pending[i].dest,
                   hb_pending[i].tracked, hb_pending[i].retire, hb_pending[i].fence, hb_pending[i].stale,
                   hb_pending[i].due);
        return;
      end
    end
    cycles(60);
    for (int e = 0; e < NUM_PORTS; e++)
      if (hb_egress_credit[e] != HOLD_RESERVE)
        fail($sformatf("egress %0d return credits %0d after drain, expected %0d", e, hb_egress_credit[e],
                       HOLD_RESERVE));
  endtask

  task automatic read_counters(int port, output logic [31:0] malformed, output logic [31:0] blocked);
    int          status;
    logic [63:0] data;
    ring_read(port, TARGET_CONTROL, INDEX_MALFORMED, status, data);
    if (status != STATUS_DONE || data[63:32] != 0)
      fail($sformatf("port %0d: drop_malformed read status %0d data %h", port, status, data));
    malformed = data[31:0];
    ring_read(port, TARGET_CONTROL, INDEX_BLOCKED, status, data);
    if (status != STATUS_DONE || data[63:32] != 0)
      fail($sformatf("port %0d: drop_blocked read status %0d data %h", port, status, data));
    blocked = data[31:0];
  endtask

  logic [31:0] base_malformed [NUM_PORTS];
  logic [31:0] base_blocked [NUM_PORTS];
  int          base_drops_malformed [NUM_PORTS];
  int          base_drops_blocked [NUM_PORTS];

  task automatic counters_baseline();
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_counters(p, base_malformed[p], base_blocked[p]);
      base_drops_malformed[p] = sb.drops_malformed[p];
      base_drops_blocked[p]   = sb.drops_blocked[p];
    end
  endtask

  task automatic counters_check();
    logic [31:0] malformed;
    logic [31:0] blocked;
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_counters(p, malformed, blocked);
      if (malformed != base_malformed[p] + 32'(sb.drops_malformed[p] - base_drops_malformed[p]))
        fail($sformatf("port %0d: drop_malformed %0d, expected %0d", p, malformed,
                       base_malformed[p] + 32'(sb.drops_malformed[p] - base_drops_malformed[p])));
      if (blocked != base_blocked[p] + 32'(sb.drops_blocked[p] - base_drops_blocked[p]))
        fail($sformatf("port %0d: drop_blocked %0d, expected %0d", p, blocked,
                       base_blocked[p] + 32'(sb.drops_blocked[p] - base_drops_blocked[p])));
    end
  endtask

  // Rewrites the windows and policies of one partition with random values.
  task automatic reprogram_random(int port);
    for (int w = 1; w <= WINDOW_HOST; w++) begin
      logic [63:0] word = rng.word();
      word[0]   = rng.chance(85);
      word[3:1] = 3'(rng.range(0, NUM_PORTS - 1));
      void'(ring_post(OP_WRITE, port, TARGET_WINDOW, w, word));
    end
    for (int f = F_DIRECT; f < F_DIRECT + NUM_FUNCS; f++) begin
      logic [63:0] word = rng.word();
      word[1] = rng.chance(30);
      word[2] = rng.chance(30);
      word[0] = rng.chance(20);
      word[15:8]  = 8'(rng.range(0, 64));
      word[23:16] = 8'(rng.range(64, 255));
      void'(ring_post(OP_WRITE, port, TARGET_POLICY, f, word));
    end
    // Move two inner boundaries inside their neighbours so that the table
    // stays sorted and every key still lands in a programmed window.
    for (int k = 2; k <= 4; k += 2) begin
      logic [45:0] low  = models[port].get(TARGET_BOUNDARY, k - 1)[45:0];
      logic [45:0] high = models[port].get(TARGET_BOUNDARY, k + 1)[45:0];
      logic [45:0] moved = low + 46'(rng.word() % 64'(high - low));
      void'(ring_post(OP_WRITE, port, TARGET_BOUNDARY, k, {18'd0, moved}));
    end
    ring_sync();
  endtask

  function automatic void default_settings();
    mix_read       = 10;
    mix_nonposted  = 3;
    mix_completion = 3;
    mix_malformed  = 0;
    mix_host       = 8;
    mix_sv_out     = 20;
    weight_func    = '{50, 25, 15, 5, 5};
    feed_vc        = -1;
    feed_len       = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      feed_dest[p] = -1;
    hb_delay_min        = 64;
    hb_delay_max        = 200;
    hb_untracked_min    = 8;
    hb_untracked_max    = 150;
    hb_retire_percent   = 5;
    hb_retarget_percent = 5;
    hb_late_percent     = 0;
    hb_late_min         = 1200;
    hb_late_max         = 2000;
    hb_idle_percent     = 5;
    hb_credit_delay_min = 1;
    hb_credit_delay_max = 3;
    hb_stale_percent    = 50;
    hb_fence_hold       = 0;
    hb_keep_held        = 0;
    pt_percent          = 70;
    rx_gap_percent      = 0;
    set_ready(100);
  endfunction

  function automatic void feed(int ports, int count);
    for (int p = 0; p < NUM_PORTS; p++)
      if (ports[p])
        feed_remaining[p] = count;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "acs_tb_tests.svh"

  // ==========================================================================
  // Initial state
  // ==========================================================================

  // Every bench variable is set here, because a random start state also
  // fills the bench's own variables.
  function automatic void init_state();
    error_count    = 0;
    first_error    = "";
    now_cycle      = 0;
    cycle          = 0;
    ring_cycle     = 0;
    monitors_on    = 0;
    run_finished   = 0;
    expected_epoch = 0;
    next_id        = 1;
    accepted_count = 0;

    rst_n         = 0;
    ring_rst_n    = 0;
    scan_en       = 0;
    scan_in       = '0;
    pt_in_valid   = 0;
    pt_in_data    = '0;
    ret_valid     = 0;
    ret_sop       = 0;
    ret_eop       = 0;
    ret_hdr       = '0;
    ret_data      = '0;
    ret_tracked   = 0;
    ret_retire    = 0;
    ret_fence     = 0;
    ret_dest      = '0;
    ret_src       = '0;
    ret_tag       = '0;
    ret_epoch     = '0;
    ring_in_valid = 0;
    ring_in_data  = '0;

    for (int p = 0; p < NUM_PORTS; p++) begin
      rx_queue[p]          = new;
      up_beats[p]          = new;
      hb_credit_due[p]     = new;
      rx_valid[p]          = 0;
      rx_sop[p]            = 0;
      rx_eop[p]            = 0;
      rx_hdr[p]            = '0;
      rx_data[p]           = '0;
      rx_current[p]        = null;
      rx_first[p]          = null;
      rx_beat[p]           = 0;
      rx_blocked[p]        = 0;
      rx_stall_cycles[p]   = 0;
      feed_remaining[p]    = 0;
      tx_ready[p]          = 0;
      tx_current[p]        = null;
      tx_in_packet[p]      = 0;
      tx_beat[p]           = 0;
      tx_flits[p]          = 0;
      tx_packets[p]        = 0;
      up_credit[p]         = 0;
      up_in_packet[p]      = 0;
      hb_egress_credit[p]  = 0;
      hb_up_outstanding[p] = 0;
      base_malformed[p]    = '0;
      base_blocked[p]      = '0;
      base_drops_malformed[p] = 0;
      base_drops_blocked[p]   = 0;
    end

    hb_current        = null;
    hb_beat           = 0;
    ret_framing       = new;
    fault_ret_gap     = $test$plusargs("fault=ret_gap");
    fault_fence_first = $test$plusargs("fault=fence_first");
    fault_late_access = $test$plusargs("fault=late_access");
    hb_live           = 0;
    hb_seq            = 0;
    hb_seq_sent_max   = 0;
    hb_stale_sent     = 0;
    hb_stale_untracked = 0;
    hb_untracked_sent = 0;
    hb_consumed_count = 0;
    hb_fences         = 0;
    hb_reordered      = 0;
    hb_rises          = 0;
    hb_held_discarded = 0;
    foreach (hb_held_sent[d])
      hb_held_sent[d] = 0;
    epoch_reported    = 0;
    foreach (hb_fates[f])
      hb_fates[f] = 0;

    foreach (pt_prev_valid[k]) begin
      pt_prev_valid[k] = 0;
      pt_prev_data[k]  = '0;
    end
    pt_seen_valid    = 0;
    pt_seen_data     = '0;
    pt_samples       = 0;
    pt_beats_checked = 0;
    pt_beats_timed   = 0;
    pt_latency_min   = 1 << 30;
    pt_latency_max   = 0;
    fault_pt_slow    = $test$plusargs("fault=pt_slow");
    pt_rng           = null;

    core_low_edges   = 0;
    ring_low_edges   = 0;
    ring_up_low_seen = 0;
    ring_up_check    = 0;
    ring_up_deadline = 0;

    ring_current         = null;
    ring_out_last        = '0;
    ring_out_seen        = 0;
    ring_byte            = 0;
    ring_resolve_pending = 0;
    ring_in_reset        = 0;
    ring_frames_done     = 0;
    ring_frames_lost     = 0;
    ring_frames_aborted  = 0;

    flow_on = 0;
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================

  // Watchdog share of each program, about twice its simulated time
  function automatic real budget_us(string name);
    case (name)
      "workload":     return 110.0;
      "ring_reset":   return 25.0;
      "resets":       return 40.0;
      "reprogram":    return 30.0;
      "readback":     return 20.0;
      // Run alone, these also write the boundaries of the partitions
      // that they bring up.
      "bank_clash":   return 70.0;
      "redirect_64":  return 70.0;
      "redirect_200": return 70.0;
      "redirect_all": return 30.0;
      "returns_ooo":  return 40.0;
      "fence_edge":   return 40.0;
      "fence_stall":  return 30.0;
      "up_credits":   return 20.0;
      "boundary_edge": return 20.0;
      "fence_depart": return 20.0;
      "stream_order": return 30.0;
      "hold_phase":   return 20.0;
      "table_bits":      return 70.0;
      "stream_credits":  return 30.0;
      "return_headers":  return 30.0;
      "bypass_fallback": return 30.0;
      "fence_own_egress": return 40.0;
      "fence_flow":       return 15.0;
      // A frame is about 25 ring cycles at a slow ring clock.
      "ring_clocks":  begin
        real ring_ns;
        if (!$value$plusargs("ring_ns=%f", ring_ns))
          ring_ns = 10.0;
        return 20.0 + 0.4 * ring_ns;
      end
      default:        return 12.0;
    endcase
  endfunction

  // The ring clock's own initial block may not have run yet, so its
  // period is read here again.
  function automatic real power_up_reset_ns();
    real ring_ns;
    if (!$value$plusargs("ring_ns=%f", ring_ns))
      ring_ns = 10.0;
    return (4.0 * ring_ns > RESET_NS) ? 4.0 * ring_ns : RESET_NS;
  endfunction

  function automatic void split_names(string text, ref string names [$]);
    int start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == "+") begin
        if (i > start)
          names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    real   timeout_us;
    string program_names [$];

    init_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    split_names(test_name, program_names);
    if (!$value$plusargs("timeout_us=%f", timeout_us)) begin
      timeout_us = 5.0;
      foreach (program_names[i])
        timeout_us += budget_us(program_names[i]);
    end

    rng    = new(seed);
    rx_rng = new(seed + 1000);
    tx_rng = new(seed + 2000);
    hb_rng = new(seed + 3000);
    sb     = new;
    for (int p = 0; p < NUM_PORTS; p++)
      models[p] = new(p);
    default_settings();
    pt_rng = new(seed + 4000);

    fork
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: run did not finish in %0.1f us", timeout_us));
        finish_run();
      end
    join_none

    $display("acs_tb: test %s seed %0d period %0.4f ns ring %0.2f ns", test_name, seed, period_ns, ring_period_ns);

    // Both resets together at the specification's minimum length, four
    // ring periods and never under 40 ns.
    #(power_up_reset_ns());
    expected_epoch = 0;
    core_released();
    rst_n      = 1;
    ring_rst_n = 1;
    wait_up();

    // A run may chain several programs with '+', which then share the
    // ring programming of the partitions.
    foreach (program_names[i]) begin
      $display("acs_tb: program %s at cycle %0d", program_names[i], cycle);
      default_settings();
      case (program_names[i])
        "workload":     test_workload();
        "notice_lead":  test_notice_lead();
        "readback":     test_readback();
        "hold_fill":    test_hold_fill();
        "congest":      test_congest();
        "reprogram":    test_reprogram();
        "returns":      test_returns();
        "core_reset":   test_core_reset();
        "ring_reset":   test_ring_reset();
        "resets":       test_resets();
        "malformed":    test_malformed();
        "epoch_wrap":   test_epoch_wrap();
        "bank_clash":   test_bank_clash();
        "redirect_64":  test_redirect_64();
        "redirect_200": test_redirect_200();
        "redirect_all": test_redirect_all();
        "returns_ooo":  test_returns_ooo();
        "fence_edge":   test_fence_edge();
        "fence_stall":  test_fence_stall();
        "up_credits":   test_up_credits();
        "boundary_edge": test_boundary_edge();
        "fence_depart": test_fence_depart();
        "stream_order": test_stream_order();
        "hold_phase":   test_hold_phase();
        "table_bits":      test_table_bits();
        "stream_credits":  test_stream_credits();
        "return_headers":  test_return_headers();
        "bypass_fallback": test_bypass_fallback();
        "fence_own_egress": test_fence_own_egress();
        "fence_flow":       test_fence_flow();
        "ring_clocks":  test_ring_clocks();
        default:        fail($sformatf("unknown test %s", program_names[i]));
      endcase
    end

    finish_run();
  end

  // A run that has gone wrong stops early, since the first errors tell
  // the cause and the rest only cost time.
  always @(posedge clk)
    if (error_count >= 60)
      finish_run();

  function automatic void finish_run();
    if (run_finished)
      return;
    run_finished = 1;
    $display("acs_tb: %0d cycles, %0d TLPs accepted, %0d delivered, %0d retired, %0d pass-through beats",
             cycle, accepted_count, sb.delivered, sb.retired, pt_beats_checked);
    $display("acs_tb: host bridge fates return %0d retire %0d retarget %0d late %0d, untracked %0d, consumed %0d, fences %0d, stale %0d (%0d untracked), reordered %0d",
             hb_fates[FATE_RETURN], hb_fates[FATE_RETIRE], hb_fates[FATE_RETARGET], hb_fates[FATE_LATE],
             hb_untracked_sent, hb_consumed_count, hb_fences, hb_stale_sent, hb_stale_untracked, hb_reordered);
    $display("acs_tb: ring frames %0d returned, %0d lost, %0d cut", ring_frames_done, ring_frames_lost,
             ring_frames_aborted);
    if (error_count != 0) begin
      $display("acs_tb: at the end host bridge holds %0d items, sending %s, egress credits %0d %0d %0d %0d %0d %0d",
               hb_pending.size(), (hb_current == null) ? "nothing" : "an item",
               hb_egress_credit[0], hb_egress_credit[1], hb_egress_credit[2], hb_egress_credit[3],
               hb_egress_credit[4], hb_egress_credit[5]);
      $display("acs_tb: at the end upstream beats outstanding %0d %0d %0d %0d %0d %0d",
               hb_up_outstanding[0], hb_up_outstanding[1], hb_up_outstanding[2], hb_up_outstanding[3],
               hb_up_outstanding[4], hb_up_outstanding[5]);
    end
    if (error_count != 0)
      $display("acs_tb: at the end ring queue %0d, frame at byte %0d, %0d in flight, %0d bytes back; hb_ready %b ring_out_up %b ring_in_ready %b",
               ring_send_q.size(), (ring_current != null) ? ring_byte : -1, ring_inflight.size(), ring_rx.size(),
               hb_ready, ring_out_up, ring_in_ready);
    pt_report();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endfunction

endmodule
