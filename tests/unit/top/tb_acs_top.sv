// ============================================================================
// tb_acs_top.sv : self-checking smoke testbench for acs_top
// ============================================================================

module tb_acs_top;
  import acs_pkg::*;
  import tb_pkg::*;

  // ---------------------------------------------------------------- clocks and resets
  localparam int RING_HALF_PS = 5000;

  logic   clk        = 1'b0;
  logic   ring_clk   = 1'b0;
  logic   rst_n      = 1'b0;
  logic   ring_rst_n = 1'b0;
  int     reset_ps   = 40000;
  int     ring_phase_ps = 1733;
  int     core_half_ps  = 370;
  longint edges      = 0;

  initial begin
    void'($value$plusargs("core_half_ps=%d", core_half_ps));
    forever #(core_half_ps) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("reset_ps=%d", reset_ps));
    void'($value$plusargs("ring_phase_ps=%d", ring_phase_ps));
    #(ring_phase_ps);
    forever #(RING_HALF_PS) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // ---------------------------------------------------------------- pins
  logic [111:0]                          scan_out;
  logic [NUM_PORTS-1:0]                  rp_rx_valid = '0;
  logic [NUM_PORTS-1:0]                  rp_rx_ready;
  logic [NUM_PORTS-1:0]                  rp_rx_sop   = '0;
  logic [NUM_PORTS-1:0]                  rp_rx_eop   = '0;
  logic [NUM_PORTS-1:0][HDR_W-1:0]       rp_rx_hdr   = '0;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]      rp_rx_data  = '0;
  logic [NUM_PORTS-1:0]                  rp_tx_valid;
  logic [NUM_PORTS-1:0]                  rp_tx_ready = '1;
  logic [NUM_PORTS-1:0]                  rp_tx_sop;
  logic [NUM_PORTS-1:0]                  rp_tx_eop;
  logic [NUM_PORTS-1:0][HDR_W-1:0]       rp_tx_hdr;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]      rp_tx_data;
  logic                                  hb_ready;
  logic [EPOCH_W-1:0]                    hb_epoch;
  logic [NUM_PORTS-1:0]                  hb_up_valid;
  logic [NUM_PORTS-1:0]                  hb_up_sop;
  logic [NUM_PORTS-1:0]                  hb_up_eop;
  logic [NUM_PORTS-1:0][HDR_W-1:0]       hb_up_hdr;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]      hb_up_data;
  logic [NUM_PORTS-1:0]                  hb_up_tracked;
  logic [NUM_PORTS-1:0]                  hb_up_fence;
  logic [NUM_PORTS-1:0][2:0]             hb_up_dest;
  logic [NUM_PORTS-1:0][TAG_W-1:0]       hb_up_tag;
  logic [NUM_PORTS-1:0][EPOCH_W-1:0]     hb_up_epoch;
  logic [NUM_PORTS-1:0]                  hb_up_credit = '0;
  logic                                  hb_ret_valid = 1'b0;
  logic                                  hb_ret_sop = 1'b0;
  logic                                  hb_ret_eop = 1'b0;
  logic [HDR_W-1:0]                      hb_ret_hdr = '0;
  logic [FLIT_W-1:0]                     hb_ret_data = '0;
  logic                                  hb_ret_tracked = 1'b0;
  logic                                  hb_ret_retire = 1'b0;
  logic                                  hb_ret_fence = 1'b0;
  logic [2:0]                            hb_ret_dest = '0;
  logic [2:0]                            hb_ret_src = '0;
  logic [TAG_W-1:0]                      hb_ret_tag = '0;
  logic [EPOCH_W-1:0]                    hb_ret_epoch = '0;
  logic [NUM_PORTS-1:0]                  hb_ret_credit;
  logic                                  pt_in_valid = 1'b0;
  logic [PT_W-1:0]                       pt_in_data = '0;
  logic                                  pt_out_valid;
  logic [PT_W-1:0]                       pt_out_data;
  logic                                  ring_in_valid = 1'b0;
  logic                                  ring_in_ready;
  logic [7:0]                            ring_in_data = '0;
  logic                                  ring_out_valid;
  logic [7:0]                            ring_out_data;
  logic                                  ring_out_up;

  // ---------------------------------------------------------------- results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (edge %0d)", what, edges);
    end
  endfunction

  // ---------------------------------------------------------------- pass-through, checked every cycle
  // The input driven after edge n must be at the output after edge n+2.
  logic            pt_sent_valid [4];
  logic [PT_W-1:0] pt_sent_data  [4];
  longint          pt_checked = 0;
  longint          pt_bad     = 0;

  always @(posedge clk) begin
    longint          now;
    logic            v;
    logic [PT_W-1:0] d;
    now = edges + 1;
    if (now > 4) begin
      pt_checked++;
      if (pt_out_valid !== pt_sent_valid[(now - 3) % 4] || pt_out_data !== pt_sent_data[(now - 3) % 4]) begin
        pt_bad++;
      end
    end
    v = 1'($urandom());
    for (int k = 0; k < PT_W / 32; k++) begin
      d[32*k +: 32] = $urandom();
    end
    pt_in_valid <= v;
    pt_in_data  <= d;
    pt_sent_valid[now % 4] = v;
    pt_sent_data[now % 4]  = d;
  end

  // ---------------------------------------------------------------- host bridge
  int     up_owed  [NUM_PORTS];
  bit     up_auto  [NUM_PORTS] = '{default: 1'b1};
  int     untracked_credits [NUM_PORTS];
  int     credits_in_reset = 0;
  bit     hb_ready_q = 1'b0;
  up_t    up_log[$];
  ret_t   ret_q[$];
  ret_t   ret_cur;
  bit     ret_busy  = 1'b0;
  int     ret_beat  = 0;
  bit     ret_pause = 1'b0;

  always @(posedge clk) begin
    longint now;
    now = edges + 1;
    if (!hb_ready && hb_ret_credit != '0) begin
      credits_in_reset++;
    end
    if (hb_ready && !hb_ready_q) begin
      for (int e = 0; e < NUM_PORTS; e++) begin
        untracked_credits[e] = HOLD_RESERVE;
        up_owed[e]           = UP_CREDITS;
      end
    end
    if (!hb_ready) begin
      ret_busy     = 1'b0;
      for (int e = 0; e < NUM_PORTS; e++) begin
        untracked_credits[e] = 0;
        up_owed[e]           = 0;
      end
    end
    for (int e = 0; e < NUM_PORTS; e++) begin
      if (hb_ret_credit[e]) begin
        untracked_credits[e]++;
      end
      if (hb_up_valid[e]) begin
        up_t u;
        u.port    = e;
        u.sop     = hb_up_sop[e];
        u.eop     = hb_up_eop[e];
        u.hdr     = hb_up_hdr[e];
        u.data    = hb_up_data[e];
        u.tracked = hb_up_tracked[e];
        u.fence   = hb_up_fence[e];
        u.dest    = hb_up_dest[e];
        u.tag     = hb_up_tag[e];
        u.epoch   = hb_up_epoch[e];
        u.edge_no = now - 1;
        up_log.push_back(u);
        if (up_auto[e]) begin
          up_owed[e]++;
        end
      end
    end
    hb_ready_q = hb_ready;

    for (int e = 0; e < NUM_PORTS; e++) begin
      hb_up_credit[e] <= hb_ready && up_owed[e] > 0;
      if (hb_ready && up_owed[e] > 0) begin
        up_owed[e]--;
      end
    end

    hb_ret_valid <= 1'b0;
    hb_ret_sop   <= 1'b0;
    hb_ret_eop   <= 1'b0;
    if (hb_ready && !ret_busy && !ret_pause && ret_q.size() != 0) begin
      bit untracked;
      untracked = !ret_q[0].tracked && !ret_q[0].fence;
      if (!untracked || untracked_credits[ret_q[0].dest] > 0) begin
        ret_cur  = ret_q.pop_front();
        ret_busy = 1'b1;
        ret_beat = 0;
        if (untracked) begin
          untracked_credits[ret_cur.dest]--;
        end
      end
    end
    // The beats of an item go on consecutive cycles.
    if (hb_ready && ret_busy) begin
      hb_ret_valid   <= 1'b1;
      hb_ret_sop     <= ret_beat == 0;
      hb_ret_eop     <= ret_beat == ret_cur.beats - 1;
      hb_ret_hdr     <= ret_beat == 0 ? ret_cur.hdr : HDR_W'($urandom());
      hb_ret_data    <= ret_cur.data[ret_beat];
      hb_ret_tracked <= ret_cur.tracked;
      hb_ret_retire  <= ret_cur.retire;
      hb_ret_fence   <= ret_cur.fence;
      hb_ret_dest    <= ret_cur.dest;
      hb_ret_src     <= ret_cur.src;
      hb_ret_tag     <= ret_cur.tag;
      hb_ret_epoch   <= ret_cur.epoch;
      ret_beat++;
      if (ret_beat == ret_cur.beats) begin
        ret_busy = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- ring host, on ring_clk
  logic [7:0] ring_tx_q[$];
  logic [7:0] ring_rx_q[$];

  always @(posedge ring_clk) begin
    if ($test$plusargs("ring_trace") && (ring_out_valid || (ring_in_valid && ring_in_ready))) begin
      $display("RING t=%0t out %0d %02h in %0d %02h hold %0d zero %0d up %0d", $time, ring_out_valid, ring_out_data, ring_in_valid && ring_in_ready, ring_in_data, dut.ring_hold, dut.ring_zero, ring_out_up);
    end
    if (ring_out_valid) begin
      ring_rx_q.push_back(ring_out_data);
    end
    if (ring_in_valid && ring_in_ready && ring_tx_q.size() != 0) begin
      void'(ring_tx_q.pop_front());
    end
    ring_in_valid <= ring_tx_q.size() != 0;
    ring_in_data  <= ring_tx_q.size() != 0 ? ring_tx_q[0] : 8'h00;
  end

  // ---------------------------------------------------------------- ring segment watch
  // Every byte that enters the segment must be one taken on ring_in, in
  // order. A byte read from a FIFO entry that a reset has cleared shows up
  // here. Bytes still queued when the head's clk side is cleared are lost.
  logic [7:0] ring_taken_q[$];
  int         ring_stray = 0;

  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready) begin
      ring_taken_q.push_back(ring_in_data);
    end
  end

  always @(posedge clk) begin
    if (dut.head_zero) begin
      ring_taken_q.delete();
    end else if (dut.link_valid[0]) begin
      if (ring_taken_q.size() == 0 || ring_taken_q[0] != dut.link_data[0]) begin
        ring_stray++;
      end else begin
        void'(ring_taken_q.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------- segment hold watch
  // Between bytes the head holds the byte that it last sent into the ring
  // segment: it loads seg_out_data only with a byte read from its FIFO. Its
  // core-side zero clears it at the next edge.
  logic [7:0] seg_last;
  logic       seg_zero_last = 1'b1;
  int         seg_changed   = 0;

  always @(posedge clk) begin
    if (seg_zero_last === 1'b0 && dut.link_valid[0] !== 1'b1 && dut.link_data[0] !== seg_last) begin
      seg_changed++;
    end
    seg_last      = dut.link_data[0];
    seg_zero_last = dut.head_zero;
  end

  // ---------------------------------------------------------------- reset watch
  // While the core is in reset, hb_ready must be low. The top's flops take
  // the registered reset one edge after it falls, so hb_ready is checked
  // from that edge on. The first edge at which partition 0 is out of reset
  // is noted for the first-cycle request.
  int     ready_in_reset = 0;
  longint port0_first_edge = 0;
  logic   port0_rst_n_q = 1'b0;
  logic   top_rst_n_q = 1'b0;

  always @(posedge clk) begin
    if (dut.port_rst_n[0] && !port0_rst_n_q) begin
      port0_first_edge = edges + 1;
    end
    port0_rst_n_q = dut.port_rst_n[0];
    if (!dut.u_reset_ctl.top_rst_n[NUM_PORTS] && !top_rst_n_q && hb_ready) begin
      ready_in_reset++;
    end
    top_rst_n_q = dut.u_reset_ctl.top_rst_n[NUM_PORTS];
  end

  // ---------------------------------------------------------------- unit under test
  acs_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out),
    .rp0_rx_valid       (rp_rx_valid[0]),
    .rp0_rx_ready       (rp_rx_ready[0]),
    .rp0_rx_sop         (rp_rx_sop[0]),
    .rp0_rx_eop         (rp_rx_eop[0]),
    .rp0_rx_hdr         (rp_rx_hdr[0]),
    .rp0_rx_data        (rp_rx_data[0]),
    .rp0_tx_valid       (rp_tx_valid[0]),
    .rp0_tx_ready       (rp_tx_ready[0]),
    .rp0_tx_sop         (rp_tx_sop[0]),
    .rp0_tx_eop         (rp_tx_eop[0]),
    .rp0_tx_hdr         (rp_tx_hdr[0]),
    .rp0_tx_data        (rp_tx_data[0]),
    .rp1_rx_valid       (rp_rx_valid[1]),
    .rp1_rx_ready       (rp_rx_ready[1]),
    .rp1_rx_sop         (rp_rx_sop[1]),
    .rp1_rx_eop         (rp_rx_eop[1]),
    .rp1_rx_hdr         (rp_rx_hdr[1]),
    .rp1_rx_data        (rp_rx_data[1]),
    .rp1_tx_valid       (rp_tx_valid[1]),
    .rp1_tx_ready       (rp_tx_ready[1]),
    .rp1_tx_sop         (rp_tx_sop[1]),
    .rp1_tx_eop         (rp_tx_eop[1]),
    .rp1_tx_hdr         (rp_tx_hdr[1]),
    .rp1_tx_data        (rp_tx_data[1]),
    .rp2_rx_valid       (rp_rx_valid[2]),
    .rp2_rx_ready       (rp_rx_ready[2]),
    .rp2_rx_sop         (rp_rx_sop[2]),
    .rp2_rx_eop         (rp_rx_eop[2]),
    .rp2_rx_hdr         (rp_rx_hdr[2]),
    .rp2_rx_data        (rp_rx_data[2]),
    .rp2_tx_valid       (rp_tx_valid[2]),
    .rp2_tx_ready       (rp_tx_ready[2]),
    .rp2_tx_sop         (rp_tx_sop[2]),
    .rp2_tx_eop         (rp_tx_eop[2]),
    .rp2_tx_hdr         (rp_tx_hdr[2]),
    .rp2_tx_data        (rp_tx_data[2]),
    .rp3_rx_valid       (rp_rx_valid[3]),
    .rp3_rx_ready       (rp_rx_ready[3]),
    .rp3_rx_sop         (rp_rx_sop[3]),
    .rp3_rx_eop         (rp_rx_eop[3]),
    .rp3_rx_hdr         (rp_rx_hdr[3]),
    .rp3_rx_data        (rp_rx_data[3]),
    .rp3_tx_valid       (rp_tx_valid[3]),
    .rp3_tx_ready       (rp_tx_ready[3]),
    .rp3_tx_sop         (rp_tx_sop[3]),
    .rp3_tx_eop         (rp_tx_eop[3]),
    .rp3_tx_hdr         (rp_tx_hdr[3]),
    .rp3_tx_data        (rp_tx_data[3]),
    .rp4_rx_valid       (rp_rx_valid[4]),
    .rp4_rx_ready       (rp_rx_ready[4]),
    .rp4_rx_sop         (rp_rx_sop[4]),
    .rp4_rx_eop         (rp_rx_eop[4]),
    .rp4_rx_hdr         (rp_rx_hdr[4]),
    .rp4_rx_data        (rp_rx_data[4]),
    .rp4_tx_valid       (rp_tx_valid[4]),
    .rp4_tx_ready       (rp_tx_ready[4]),
    .rp4_tx_sop         (rp_tx_sop[4]),
    .rp4_tx_eop         (rp_tx_eop[4]),
    .rp4_tx_hdr         (rp_tx_hdr[4]),
    .rp4_tx_data        (rp_tx_data[4]),
    .rp5_rx_valid       (rp_rx_valid[5]),
    .rp5_rx_ready       (rp_rx_ready[5]),
    .rp5_rx_sop         (rp_rx_sop[5]),
    .rp5_rx_eop         (rp_rx_eop[5]),
    .rp5_rx_hdr         (rp_rx_hdr[5]),
    .rp5_rx_data        (rp_rx_data[5]),
    .rp5_tx_valid       (rp_tx_valid[5]),
    .rp5_tx_ready       (rp_tx_ready[5]),
    .rp5_tx_sop         (rp_tx_sop[5]),
    .rp5_tx_eop         (rp_tx_eop[5]),
    .rp5_tx_hdr         (rp_tx_hdr[5]),
    .rp5_tx_data        (rp_tx_data[5]),
    .hb_ready           (hb_ready),
    .hb_epoch           (hb_epoch),
    .hb_up0_valid       (hb_up_valid[0]),
    .hb_up0_sop         (hb_up_sop[0]),
    .hb_up0_eop         (hb_up_eop[0]),
    .hb_up0_hdr         (hb_up_hdr[0]),
    .hb_up0_data        (hb_up_data[0]),
    .hb_up0_tracked     (hb_up_tracked[0]),
    .hb_up0_fence       (hb_up_fence[0]),
    .hb_up0_dest        (hb_up_dest[0]),
    .hb_up0_tag         (hb_up_tag[0]),
    .hb_up0_epoch       (hb_up_epoch[0]),
    .hb_up0_credit      (hb_up_credit[0]),
    .hb_up1_valid       (hb_up_valid[1]),
    .hb_up1_sop         (hb_up_sop[1]),
    .hb_up1_eop         (hb_up_eop[1]),
    .hb_up1_hdr         (hb_up_hdr[1]),
    .hb_up1_data        (hb_up_data[1]),
    .hb_up1_tracked     (hb_up_tracked[1]),
    .hb_up1_fence       (hb_up_fence[1]),
    .hb_up1_dest        (hb_up_dest[1]),
    .hb_up1_tag         (hb_up_tag[1]),
    .hb_up1_epoch       (hb_up_epoch[1]),
    .hb_up1_credit      (hb_up_credit[1]),
    .hb_up2_valid       (hb_up_valid[2]),
    .hb_up2_sop         (hb_up_sop[2]),
    .hb_up2_eop         (hb_up_eop[2]),
    .hb_up2_hdr         (hb_up_hdr[2]),
    .hb_up2_data        (hb_up_data[2]),
    .hb_up2_tracked     (hb_up_tracked[2]),
    .hb_up2_fence       (hb_up_fence[2]),
    .hb_up2_dest        (hb_up_dest[2]),
    .hb_up2_tag         (hb_up_tag[2]),
    .hb_up2_epoch       (hb_up_epoch[2]),
    .hb_up2_credit      (hb_up_credit[2]),
    .hb_up3_valid       (hb_up_valid[3]),
    .hb_up3_sop         (hb_up_sop[3]),
    .hb_up3_eop         (hb_up_eop[3]),
    .hb_up3_hdr         (hb_up_hdr[3]),
    .hb_up3_data        (hb_up_data[3]),
    .hb_up3_tracked     (hb_up_tracked[3]),
    .hb_up3_fence       (hb_up_fence[3]),
    .hb_up3_dest        (hb_up_dest[3]),
    .hb_up3_tag         (hb_up_tag[3]),
    .hb_up3_epoch       (hb_up_epoch[3]),
    .hb_up3_credit      (hb_up_credit[3]),
    .hb_up4_valid       (hb_up_valid[4]),
    .hb_up4_sop         (hb_up_sop[4]),
    .hb_up4_eop         (hb_up_eop[4]),
    .hb_up4_hdr         (hb_up_hdr[4]),
    .hb_up4_data        (hb_up_data[4]),
    .hb_up4_tracked     (hb_up_tracked[4]),
    .hb_up4_fence       (hb_up_fence[4]),
    .hb_up4_dest        (hb_up_dest[4]),
    .hb_up4_tag         (hb_up_tag[4]),
    .hb_up4_epoch       (hb_up_epoch[4]),
    .hb_up4_credit      (hb_up_credit[4]),
    .hb_up5_valid       (hb_up_valid[5]),
    .hb_up5_sop         (hb_up_sop[5]),
    .hb_up5_eop         (hb_up_eop[5]),
    .hb_up5_hdr         (hb_up_hdr[5]),
    .hb_up5_data        (hb_up_data[5]),
    .hb_up5_tracked     (hb_up_tracked[5]),
    .hb_up5_fence       (hb_up_fence[5]),
    .hb_up5_dest        (hb_up_dest[5]),
    .hb_up5_tag         (hb_up_tag[5]),
    .hb_up5_epoch       (hb_up_epoch[5]),
    .hb_up5_credit      (hb_up_credit[5]),
    .hb_ret_valid       (hb_ret_valid),
    .hb_ret_sop         (hb_ret_sop),
    .hb_ret_eop         (hb_ret_eop),
    .hb_ret_hdr         (hb_ret_hdr),
    .hb_ret_data        (hb_ret_data),
    .hb_ret_tracked     (hb_ret_tracked),
    .hb_ret_retire      (hb_ret_retire),
    .hb_ret_fence       (hb_ret_fence),
    .hb_ret_dest        (hb_ret_dest),
    .hb_ret_src         (hb_ret_src),
    .hb_ret_tag         (hb_ret_tag),
    .hb_ret_epoch       (hb_ret_epoch),
    .hb_ret_credit      (hb_ret_credit),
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

  // ---------------------------------------------------------------- access to the partition models
  task automatic req(input int p, input logic [1:0] kind, input logic np, input logic [2:0] dest,
                     input logic vc, input logic [3:0] len, output logic [TAG_W-1:0] tag);
    case (p)
      0: dut.u_port0.request(kind, np, dest, vc, len, tag);
      1: dut.u_port1.request(kind, np, dest, vc, len, tag);
      2: dut.u_port2.request(kind, np, dest, vc, len, tag);
      3: dut.u_port3.request(kind, np, dest, vc, len, tag);
      4: dut.u_port4.request(kind, np, dest, vc, len, tag);
      5: dut.u_port5.request(kind, np, dest, vc, len, tag);
      default: ;
    endcase
  endtask

  task automatic free_entry(input int p, input logic [2:0] src, input logic vc, input logic np);
    case (p)
      0: dut.u_port0.free_entry(src, vc, np);
      1: dut.u_port1.free_entry(src, vc, np);
      2: dut.u_port2.free_entry(src, vc, np);
      3: dut.u_port3.free_entry(src, vc, np);
      4: dut.u_port4.free_entry(src, vc, np);
      5: dut.u_port5.free_entry(src, vc, np);
      default: ;
    endcase
  endtask

  task automatic free_slot(input int p);
    case (p)
      0: dut.u_port0.free_slot();
      1: dut.u_port1.free_slot();
      2: dut.u_port2.free_slot();
      3: dut.u_port3.free_slot();
      4: dut.u_port4.free_slot();
      5: dut.u_port5.free_slot();
      default: ;
    endcase
  endtask

  task automatic free_untracked(input int p);
    case (p)
      0: dut.u_port0.queue_free(2, 3'd0, 1'b0, 1'b0, 0);
      1: dut.u_port1.queue_free(2, 3'd0, 1'b0, 1'b0, 0);
      2: dut.u_port2.queue_free(2, 3'd0, 1'b0, 1'b0, 0);
      3: dut.u_port3.queue_free(2, 3'd0, 1'b0, 1'b0, 0);
      4: dut.u_port4.queue_free(2, 3'd0, 1'b0, 1'b0, 0);
      5: dut.u_port5.queue_free(2, 3'd0, 1'b0, 1'b0, 0);
      default: ;
    endcase
  endtask

  // An untracked item read out leaves rp_tx_ only on this call while the
  // port's auto_left is 0.
  task automatic leave_untracked(input int p);
    case (p)
      0: dut.u_port0.queue_free(3, 3'd0, 1'b0, 1'b0, 0);
      1: dut.u_port1.queue_free(3, 3'd0, 1'b0, 1'b0, 0);
      2: dut.u_port2.queue_free(3, 3'd0, 1'b0, 1'b0, 0);
      3: dut.u_port3.queue_free(3, 3'd0, 1'b0, 1'b0, 0);
      4: dut.u_port4.queue_free(3, 3'd0, 1'b0, 1'b0, 0);
      5: dut.u_port5.queue_free(3, 3'd0, 1'b0, 1'b0, 0);
      default: ;
    endcase
  endtask

  task automatic set_auto_left(input int p, input bit auto_left);
    case (p)
      0: dut.u_port0.auto_left = auto_left;
      1: dut.u_port1.auto_left = auto_left;
      2: dut.u_port2.auto_left = auto_left;
      3: dut.u_port3.auto_left = auto_left;
      4: dut.u_port4.auto_left = auto_left;
      5: dut.u_port5.auto_left = auto_left;
      default: ;
    endcase
  endtask

  task automatic drop_requests(input int p);
    case (p)
      0: dut.u_port0.to_send.delete();
      1: dut.u_port1.to_send.delete();
      2: dut.u_port2.to_send.delete();
      3: dut.u_port3.to_send.delete();
      4: dut.u_port4.to_send.delete();
      5: dut.u_port5.to_send.delete();
      default: ;
    endcase
  endtask

  task automatic clear_logs(input int p);
    case (p)
      0: dut.u_port0.clear_logs();
      1: dut.u_port1.clear_logs();
      2: dut.u_port2.clear_logs();
      3: dut.u_port3.clear_logs();
      4: dut.u_port4.clear_logs();
      5: dut.u_port5.clear_logs();
      default: ;
    endcase
  endtask

  task automatic set_mode(input int p, input bit auto_free, input bit auto_slots, input bit manual,
                          input logic [NUM_PORTS-1:0] stream_empty, input bit untracked_empty);
    case (p)
      0: begin dut.u_port0.auto_free = auto_free; dut.u_port0.auto_slots = auto_slots; dut.u_port0.manual_levels = manual; dut.u_port0.stream_empty_forced = stream_empty; dut.u_port0.untracked_empty_forced = untracked_empty; end
      1: begin dut.u_port1.auto_free = auto_free; dut.u_port1.auto_slots = auto_slots; dut.u_port1.manual_levels = manual; dut.u_port1.stream_empty_forced = stream_empty; dut.u_port1.untracked_empty_forced = untracked_empty; end
      2: begin dut.u_port2.auto_free = auto_free; dut.u_port2.auto_slots = auto_slots; dut.u_port2.manual_levels = manual; dut.u_port2.stream_empty_forced = stream_empty; dut.u_port2.untracked_empty_forced = untracked_empty; end
      3: begin dut.u_port3.auto_free = auto_free; dut.u_port3.auto_slots = auto_slots; dut.u_port3.manual_levels = manual; dut.u_port3.stream_empty_forced = stream_empty; dut.u_port3.untracked_empty_forced = untracked_empty; end
      4: begin dut.u_port4.auto_free = auto_free; dut.u_port4.auto_slots = auto_slots; dut.u_port4.manual_levels = manual; dut.u_port4.stream_empty_forced = stream_empty; dut.u_port4.untracked_empty_forced = untracked_empty; end
      5: begin dut.u_port5.auto_free = auto_free; dut.u_port5.auto_slots = auto_slots; dut.u_port5.manual_levels = manual; dut.u_port5.stream_empty_forced = stream_empty; dut.u_port5.untracked_empty_forced = untracked_empty; end
      default: ;
    endcase
  endtask

  function automatic int n_granted(input int p);
    int n;
    n = 0;
    case (p)
      0: n = dut.u_port0.granted.size();
      1: n = dut.u_port1.granted.size();
      2: n = dut.u_port2.granted.size();
      3: n = dut.u_port3.granted.size();
      4: n = dut.u_port4.granted.size();
      5: n = dut.u_port5.granted.size();
      default: ;
    endcase
    return n;
  endfunction

  function automatic int n_sent(input int p);
    int n;
    n = 0;
    case (p)
      0: n = dut.u_port0.sent_log.size();
      1: n = dut.u_port1.sent_log.size();
      2: n = dut.u_port2.sent_log.size();
      3: n = dut.u_port3.sent_log.size();
      4: n = dut.u_port4.sent_log.size();
      5: n = dut.u_port5.sent_log.size();
      default: ;
    endcase
    return n;
  endfunction

  function automatic int n_rx(input int p);
    int n;
    n = 0;
    case (p)
      0: n = dut.u_port0.rx_log.size();
      1: n = dut.u_port1.rx_log.size();
      2: n = dut.u_port2.rx_log.size();
      3: n = dut.u_port3.rx_log.size();
      4: n = dut.u_port4.rx_log.size();
      5: n = dut.u_port5.rx_log.size();
      default: ;
    endcase
    return n;
  endfunction

  function automatic int n_note(input int p);
    int n;
    n = 0;
    case (p)
      0: n = dut.u_port0.note_log.size();
      1: n = dut.u_port1.note_log.size();
      2: n = dut.u_port2.note_log.size();
      3: n = dut.u_port3.note_log.size();
      4: n = dut.u_port4.note_log.size();
      5: n = dut.u_port5.note_log.size();
      default: ;
    endcase
    return n;
  endfunction

  function automatic int n_fence(input int p);
    int n;
    n = 0;
    case (p)
      0: n = dut.u_port0.fence_done_log.size();
      1: n = dut.u_port1.fence_done_log.size();
      2: n = dut.u_port2.fence_done_log.size();
      3: n = dut.u_port3.fence_done_log.size();
      4: n = dut.u_port4.fence_done_log.size();
      5: n = dut.u_port5.fence_done_log.size();
      default: ;
    endcase
    return n;
  endfunction

  function automatic req_t granted_at(input int p, input int k);
    req_t r;
    case (p)
      0: r = dut.u_port0.granted[k];
      1: r = dut.u_port1.granted[k];
      2: r = dut.u_port2.granted[k];
      3: r = dut.u_port3.granted[k];
      4: r = dut.u_port4.granted[k];
      5: r = dut.u_port5.granted[k];
      default: ;
    endcase
    return r;
  endfunction

  function automatic beat_t sent_at(input int p, input int k);
    beat_t r;
    case (p)
      0: r = dut.u_port0.sent_log[k];
      1: r = dut.u_port1.sent_log[k];
      2: r = dut.u_port2.sent_log[k];
      3: r = dut.u_port3.sent_log[k];
      4: r = dut.u_port4.sent_log[k];
      5: r = dut.u_port5.sent_log[k];
      default: ;
    endcase
    return r;
  endfunction

  function automatic rx_t rx_at(input int p, input int k);
    rx_t r;
    case (p)
      0: r = dut.u_port0.rx_log[k];
      1: r = dut.u_port1.rx_log[k];
      2: r = dut.u_port2.rx_log[k];
      3: r = dut.u_port3.rx_log[k];
      4: r = dut.u_port4.rx_log[k];
      5: r = dut.u_port5.rx_log[k];
      default: ;
    endcase
    return r;
  endfunction

  function automatic note_t note_at(input int p, input int k);
    note_t r;
    case (p)
      0: r = dut.u_port0.note_log[k];
      1: r = dut.u_port1.note_log[k];
      2: r = dut.u_port2.note_log[k];
      3: r = dut.u_port3.note_log[k];
      4: r = dut.u_port4.note_log[k];
      5: r = dut.u_port5.note_log[k];
      default: ;
    endcase
    return r;
  endfunction

  function automatic int busy(input int p);
    int n;
    n = 0;
    case (p)
      0: n = dut.u_port0.to_send.size() + dut.u_port0.waiting.size() + dut.u_port0.launching.size() + dut.u_port0.free_q.size();
      1: n = dut.u_port1.to_send.size() + dut.u_port1.waiting.size() + dut.u_port1.launching.size() + dut.u_port1.free_q.size();
      2: n = dut.u_port2.to_send.size() + dut.u_port2.waiting.size() + dut.u_port2.launching.size() + dut.u_port2.free_q.size();
      3: n = dut.u_port3.to_send.size() + dut.u_port3.waiting.size() + dut.u_port3.launching.size() + dut.u_port3.free_q.size();
      4: n = dut.u_port4.to_send.size() + dut.u_port4.waiting.size() + dut.u_port4.launching.size() + dut.u_port4.free_q.size();
      5: n = dut.u_port5.to_send.size() + dut.u_port5.waiting.size() + dut.u_port5.launching.size() + dut.u_port5.free_q.size();
      default: ;
    endcase
    return n;
  endfunction

  function automatic int model_errors(input int p);
    int n;
    n = 0;
    case (p)
      0: n = dut.u_port0.errors;
      1: n = dut.u_port1.errors;
      2: n = dut.u_port2.errors;
      3: n = dut.u_port3.errors;
      4: n = dut.u_port4.errors;
      5: n = dut.u_port5.errors;
      default: ;
    endcase
    return n;
  endfunction

  // ---------------------------------------------------------------- helpers
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_quiet(input int limit);
    int left;
    left = limit;
    while (left > 0) begin
      int pending;
      pending = ret_q.size() + int'(ret_busy);
      for (int p = 0; p < NUM_PORTS; p++) begin
        pending += busy(p);
      end
      if (pending == 0) begin
        break;
      end
      @(posedge clk);
      left--;
    end
    wait_cycles(40);
  endtask

  task automatic clear_all();
    for (int p = 0; p < NUM_PORTS; p++) begin
      clear_logs(p);
    end
    up_log.delete();
  endtask

  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(reset_ps);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    ring_rst_n = 1'b0;
    #(reset_ps);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ready(input string what);
    int n;
    n = 0;
    while (!(hb_ready && ring_out_up) && n < 2000) begin
      @(posedge clk);
      n++;
    end
    check(hb_ready && ring_out_up, {what, ": hb_ready and ring_out_up rise after reset"});
    wait_cycles(40);
  endtask

  function automatic ret_t make_ret(input logic [2:0] dest, input logic [2:0] src, input logic [TAG_W-1:0] tag,
                                    input logic tracked, input logic retire, input logic fence,
                                    input int beats, input logic [EPOCH_W-1:0] epoch);
    ret_t r;
    r.dest    = dest;
    r.src     = src;
    r.tag     = tag;
    r.tracked = tracked;
    r.retire  = retire;
    r.fence   = fence;
    r.beats   = beats;
    r.epoch   = epoch;
    r.hdr     = {$urandom(), $urandom(), $urandom(), $urandom()};
    r.hdr[3:0] = 4'(beats);
    for (int b = 0; b < 8; b++) begin
      r.data[b] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end
    return r;
  endfunction

  // ---------------------------------------------------------------- direct traffic checks
  // Every beat sent on xbar_src must reach its egress exactly three edges
  // later with its fields, after the entry notice, and nothing else may
  // arrive from a partition.
  task automatic check_direct(input string what);
    int sent_beats;
    int got_beats;
    int missing;
    int late;
    int wrong;
    int early_note;
    sent_beats = 0;
    got_beats  = 0;
    missing    = 0;
    late       = 0;
    wrong      = 0;
    early_note = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < n_rx(p); k++) begin
        if (!rx_at(p, k).ret) begin
          got_beats++;
        end
      end
      for (int k = 0; k < n_sent(p); k++) begin
        beat_t b;
        bit    found;
        b = sent_at(p, k);
        if (b.kind != REQ_DIRECT) begin
          continue;
        end
        sent_beats++;
        found = 1'b0;
        for (int j = 0; j < n_rx(b.dest) && !found; j++) begin
          rx_t x;
          x = rx_at(b.dest, j);
          if (!x.ret && x.src == 3'(p) && x.tag == b.tag && x.data == b.data) begin
            found = 1'b1;
            if (x.edge_no != b.edge_no + 3) begin
              late++;
            end
            if (x.sop != b.sop || x.eop != b.eop || (b.sop && x.hdr != b.hdr) || x.tracked || x.retire) begin
              wrong++;
            end
            if (b.sop) begin
              bit noted;
              noted = 1'b0;
              for (int m = 0; m < n_note(b.dest); m++) begin
                note_t n;
                n = note_at(b.dest, m);
                if (n.src == 3'(p) && n.tag == b.tag && !n.redirect && n.edge_no + 2 <= x.edge_no) begin
                  noted = 1'b1;
                end
              end
              if (!noted) begin
                early_note++;
              end
            end
          end
        end
        if (!found) begin
          missing++;
        end
      end
    end
    check(missing == 0, $sformatf("%s: %0d of %0d direct beats missing", what, missing, sent_beats));
    check(got_beats == sent_beats, $sformatf("%s: %0d beats arrived for %0d sent", what, got_beats, sent_beats));
    check(late == 0, $sformatf("%s: %0d beats not exactly three cycles through the crossbar", what, late));
    check(wrong == 0, $sformatf("%s: %0d beats with wrong fields", what, wrong));
    check(early_note == 0, $sformatf("%s: %0d packets without a notice two cycles ahead", what, early_note));
  endtask

  // A packet leaves whole: after a first beat, the next beats on the same
  // lane of the egress are its own, in consecutive cycles.
  task automatic check_whole(input string what);
    int bad;
    bad = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int lane = 0; lane < 2; lane++) begin
        bit  open;
        rx_t last;
        open = 1'b0;
        for (int k = 0; k < n_rx(p); k++) begin
          rx_t x;
          x = rx_at(p, k);
          if (x.ret != 1'(lane)) begin
            continue;
          end
          if (open && (x.sop || x.src != last.src || x.tag != last.tag || x.edge_no != last.edge_no + 1)) begin
            bad++;
          end
          if (!open && !x.sop) begin
            bad++;
          end
          open = !x.eop;
          last = x;
        end
      end
    end
    check(bad == 0, $sformatf("%s: %0d beats break a packet at an egress", what, bad));
  endtask

  // Every beat sent on up_ must be on hb_up one edge later with the epoch.
  task automatic check_upstream(input string what);
    int missing;
    int wrong;
    int sent_beats;
    missing    = 0;
    wrong      = 0;
    sent_beats = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < n_sent(p); k++) begin
        beat_t b;
        bit    found;
        b = sent_at(p, k);
        if (b.kind == REQ_DIRECT) begin
          continue;
        end
        sent_beats++;
        found = 1'b0;
        foreach (up_log[j]) begin
          if (!found && up_log[j].port == p && up_log[j].data == b.data && up_log[j].tag == b.tag) begin
            found = 1'b1;
            if (up_log[j].edge_no != b.edge_no + 1
             || up_log[j].sop != b.sop || up_log[j].eop != b.eop
             || (b.sop && up_log[j].hdr != b.hdr)
             || up_log[j].tracked != (b.kind == REQ_REDIRECT)
             || up_log[j].fence != (b.kind == REQ_FENCE)
             || (b.kind == REQ_REDIRECT && up_log[j].dest != b.dest)
             || up_log[j].epoch != hb_epoch) begin
              wrong++;
            end
          end
        end
        if (!found) begin
          missing++;
        end
      end
    end
    check(missing == 0, $sformatf("%s: %0d of %0d upstream beats missing", what, missing, sent_beats));
    check(up_log.size() == sent_beats, $sformatf("%s: %0d upstream beats for %0d sent", what, up_log.size(), sent_beats));
    check(wrong == 0, $sformatf("%s: %0d upstream beats wrong or not one cycle late", what, wrong));
  endtask

  // Counts the return items that arrived at egress p.
  function automatic int returns_at(input int p, input logic [2:0] src, input logic [TAG_W-1:0] tag,
                                    input logic tracked, input logic retire, input logic [HDR_W-1:0] hdr,
                                    input logic [FLIT_W-1:0] data);
    int n;
    n = 0;
    for (int k = 0; k < n_rx(p); k++) begin
      rx_t x;
      x = rx_at(p, k);
      if (x.ret && x.sop && x.src == src && x.tag == tag && x.tracked == tracked && x.retire == retire && x.hdr == hdr && x.data == data) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic int return_beats_total();
    int n;
    n = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < n_rx(p); k++) begin
        if (rx_at(p, k).ret) begin
          n++;
        end
      end
    end
    return n;
  endfunction

  // ---------------------------------------------------------------- ring frames
  task automatic send_frame(input logic [1:0] op, input logic [2:0] port, input logic [7:0] index,
                            output logic [7:0] frame [RING_FRAME_BYTES]);
    frame[0] = {op, port, 3'd0};
    frame[1] = index;
    frame[2] = 8'h00;
    for (int b = 3; b < RING_FRAME_BYTES; b++) begin
      frame[b] = 8'($urandom());
    end
    for (int b = 0; b < RING_FRAME_BYTES; b++) begin
      ring_tx_q.push_back(frame[b]);
    end
  endtask

  task automatic expect_frame(input string what, input logic [7:0] frame [RING_FRAME_BYTES], input bit done);
    int n;
    bit same;
    n = 0;
    while (ring_rx_q.size() < RING_FRAME_BYTES && n < 60000) begin
      @(posedge clk);
      n++;
    end
    check(ring_rx_q.size() >= RING_FRAME_BYTES, {what, ": frame returns on ring_out"});
    same = 1'b1;
    for (int b = 0; b < RING_FRAME_BYTES && ring_rx_q.size() != 0; b++) begin
      logic [7:0] expected;
      logic [7:0] got;
      expected = b == 2 ? {7'd0, done} : frame[b];
      got      = ring_rx_q.pop_front();
      if (got != expected) begin
        same = 1'b0;
        $display("  %s: byte %0d is %02h, want %02h", what, b, got, expected);
      end
    end
    check(same, {what, ": frame bytes and status as expected"});
  endtask

  // ---------------------------------------------------------------- tests
  task automatic test_direct_latency();
    logic [TAG_W-1:0] tag;
    req_t             g;
    clear_all();
    req(0, REQ_DIRECT, 1'b0, 3'd3, 1'b0, 4'd2, tag);
    wait_quiet(200);
    check(n_granted(0) == 1, "latency: one grant");
    g = granted_at(0, 0);
    check(g.gnt_edge == g.req_edge + 2, $sformatf("latency: request after edge %0d, grant after edge %0d, want +2", g.req_edge, g.gnt_edge));
    check(n_sent(0) == 2 && sent_at(0, 0).edge_no == g.gnt_edge + LAUNCH_DELAY, "latency: first beat launched LAUNCH_DELAY after the grant");
    check(n_rx(3) == 2, "latency: two beats at egress 3");
    check(n_note(3) == 1 && note_at(3, 0).src == 3'd0 && note_at(3, 0).len == 4'd2 && !note_at(3, 0).redirect, "latency: notice fields at egress 3");
    check_direct("latency");
  endtask

  task automatic test_all_pairs();
    logic [TAG_W-1:0] tag;
    int               requests;
    int               grants;
    clear_all();
    requests = 0;
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int q = 0; q < NUM_PORTS; q++) begin
          if (q == p) begin
            continue;
          end
          req(p, REQ_DIRECT, 1'b0, 3'(q), 1'($urandom()), 4'($urandom_range(1, 8)), tag);
          requests++;
          if ($urandom_range(0, 3) == 0) begin
            req(p, REQ_DIRECT, 1'b1, 3'(q), 1'($urandom()), 4'd0, tag);
            requests++;
          end
        end
      end
    end
    wait_quiet(20000);
    grants = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      grants += n_granted(p);
    end
    check(grants == requests, $sformatf("all pairs: %0d grants for %0d requests", grants, requests));
    check_direct("all pairs");
    check_whole("all pairs");
  endtask

  task automatic test_np_credits();
    logic [TAG_W-1:0] tag;
    clear_all();
    set_mode(4, 1'b0, 1'b1, 1'b0, '1, 1'b1);
    for (int k = 0; k < NP_DEPTH + 1; k++) begin
      req(1, REQ_DIRECT, 1'b1, 3'd4, 1'b0, 4'd0, tag);
    end
    wait_cycles(80);
    check(n_granted(1) == NP_DEPTH, $sformatf("np credits: %0d of %0d reads granted before a free", n_granted(1), NP_DEPTH + 1));
    free_entry(4, 3'd1, 1'b0, 1'b1);
    wait_cycles(40);
    check(n_granted(1) == NP_DEPTH + 1, "np credits: last read granted after entry_free");
    for (int k = 0; k < NP_DEPTH; k++) begin
      free_entry(4, 3'd1, 1'b0, 1'b1);
    end
    set_mode(4, 1'b1, 1'b1, 1'b0, '1, 1'b1);
    wait_quiet(200);
    check_direct("np credits");
  endtask

  task automatic test_pool_slots();
    logic [TAG_W-1:0] tag;
    int               pool;
    pool = HOLD_SLOTS - HOLD_RESERVE;
    clear_all();
    set_mode(5, 1'b0, 1'b0, 1'b0, '1, 1'b1);
    // Both VCs are used, so that the stream entries outlast the pool.
    for (int k = 0; k < pool + 1; k++) begin
      req(2, REQ_DIRECT, 1'b0, 3'd5, 1'(k % 2), 4'd1, tag);
    end
    wait_cycles(150);
    check(n_granted(2) == pool, $sformatf("pool slots: %0d of %0d writes granted before a slot frees", n_granted(2), pool + 1));
    free_slot(5);
    wait_cycles(40);
    check(n_granted(2) == pool + 1, "pool slots: last write granted after slot_free");
    for (int k = 0; k < pool + 1; k++) begin
      free_entry(5, 3'd2, 1'(k % 2), 1'b0);
      if (k < pool) begin
        free_slot(5);
      end
    end
    set_mode(5, 1'b1, 1'b1, 1'b0, '1, 1'b1);
    wait_quiet(400);
    check_direct("pool slots");
  endtask

  task automatic test_posted_entries();
    logic [TAG_W-1:0] tag;
    clear_all();
    set_mode(0, 1'b0, 1'b1, 1'b0, '1, 1'b1);
    for (int k = 0; k < POSTED_DEPTH + 1; k++) begin
      req(3, REQ_DIRECT, 1'b0, 3'd0, 1'b1, 4'd1, tag);
    end
    wait_cycles(300);
    check(n_granted(3) == POSTED_DEPTH, $sformatf("posted entries: %0d of %0d writes granted before an entry frees", n_granted(3), POSTED_DEPTH + 1));
    free_entry(0, 3'd3, 1'b1, 1'b0);
    wait_cycles(60);
    check(n_granted(3) == POSTED_DEPTH + 1, "posted entries: last write granted after entry_free of its stream");
    for (int k = 0; k < POSTED_DEPTH; k++) begin
      free_entry(0, 3'd3, 1'b1, 1'b0);
    end
    set_mode(0, 1'b1, 1'b1, 1'b0, '1, 1'b1);
    wait_quiet(400);
    check_direct("posted entries");
  endtask

  // Two eight-beat requests fit in UP_CREDITS and leave spare credits
  // short of the third, which waits until the host bridge has returned
  // enough for exactly eight.
  task automatic test_upstream_credits();
    logic [TAG_W-1:0] tag;
    int               spare;
    clear_all();
    up_auto[4] = 1'b0;
    spare      = UP_CREDITS - 16;
    for (int k = 0; k < 3; k++) begin
      req(4, REQ_UPSTREAM, 1'b0, 3'd0, 1'b0, 4'd8, tag);
    end
    wait_cycles(100);
    check(n_granted(4) == 2, $sformatf("upstream credits: %0d of 3 eight-beat requests granted on %0d credits", n_granted(4), UP_CREDITS));
    up_owed[4] += 7 - spare;
    wait_cycles(60);
    check(n_granted(4) == 2, "upstream credits: seven credits are not enough for eight beats");
    up_owed[4] += 1;
    wait_cycles(60);
    check(n_granted(4) == 3, "upstream credits: third request granted on the eighth credit");
    up_owed[4] += 16 + spare;
    up_auto[4] = 1'b1;
    wait_quiet(300);
    check_upstream("upstream credits");
  endtask

  task automatic test_source_channel();
    logic [TAG_W-1:0] tag;
    req_t             a;
    req_t             b;
    req_t             c;
    clear_all();
    req(2, REQ_DIRECT, 1'b0, 3'd0, 1'b0, 4'd8, tag);
    req(2, REQ_DIRECT, 1'b0, 3'd1, 1'b0, 4'd1, tag);
    req(2, REQ_UPSTREAM, 1'b0, 3'd0, 1'b0, 4'd0, tag);
    wait_quiet(300);
    a = granted_at(2, 0);
    b = granted_at(2, 1);
    c = granted_at(2, 2);
    check(b.gnt_edge == a.gnt_edge + 8, $sformatf("source channel: next grant %0d cycles after an eight-beat grant", b.gnt_edge - a.gnt_edge));
    check(c.gnt_edge == b.gnt_edge + 1, $sformatf("source channel: next grant %0d cycles after a one-beat grant", c.gnt_edge - b.gnt_edge));
    check_direct("source channel");
    check_upstream("source channel");
  endtask

  task automatic test_returns();
    logic [TAG_W-1:0] tag_a;
    logic [TAG_W-1:0] tag_b;
    ret_t             item_a;
    ret_t             item_b;
    ret_t             item_c;
    int               lane_beats;
    int               beats;
    clear_all();

    // redirect out and back as a tracked write
    req(4, REQ_REDIRECT, 1'b0, 3'd1, 1'b0, 4'd2, tag_a);
    req(5, REQ_REDIRECT, 1'b0, 3'd2, 1'b1, 4'd3, tag_b);
    wait_quiet(200);
    check_upstream("returns");
    check(n_note(1) == 1 && note_at(1, 0).redirect && note_at(1, 0).src == 3'd4 && note_at(1, 0).tag == tag_a, "returns: redirect notice at egress 1");
    check(n_note(2) == 1 && note_at(2, 0).redirect && note_at(2, 0).vc, "returns: redirect notice at egress 2");
    check(n_rx(1) == 0 && n_rx(2) == 0, "returns: no crossbar data for a redirect");

    item_a = make_ret(3'd1, 3'd4, tag_a, 1'b1, 1'b0, 1'b0, 2, hb_epoch);
    foreach (up_log[j]) begin
      if (up_log[j].port == 4 && up_log[j].sop) begin
        item_a.hdr = up_log[j].hdr;
      end
    end
    item_b = make_ret(3'd2, 3'd5, tag_b, 1'b1, 1'b1, 1'b0, 1, hb_epoch);
    item_c = make_ret(3'd0, 3'd0, 8'h5a, 1'b0, 1'b0, 1'b0, 1, hb_epoch);
    ret_q.push_back(item_a);
    ret_q.push_back(item_b);
    ret_q.push_back(item_c);
    wait_quiet(400);
    check(returns_at(1, 3'd4, tag_a, 1'b1, 1'b0, item_a.hdr, item_a.data[0]) == 1, "returns: tracked write at egress 1 with its source and tag");
    check(returns_at(2, 3'd5, tag_b, 1'b1, 1'b1, item_b.hdr, item_b.data[0]) == 1, "returns: retire notice at egress 2");
    check(returns_at(0, 3'd0, 8'h5a, 1'b0, 1'b0, item_c.hdr, item_c.data[0]) == 1, "returns: untracked item at egress 0");
    check(return_beats_total() == 4, $sformatf("returns: %0d return beats delivered, want 4", return_beats_total()));
    check(untracked_credits[0] == HOLD_RESERVE, "returns: untracked credit of egress 0 came back on hb_ret_credit");
    check_whole("returns");

    // a burst of back-to-back items to every egress, each beat two cycles
    // after the return pins
    clear_all();
    lane_beats = 0;
    beats      = 0;
    for (int k = 0; k < 24; k++) begin
      ret_t x;
      x = make_ret(3'(k % NUM_PORTS), 3'((k + 1) % NUM_PORTS), 8'(k), 1'b0, 1'b0, 1'b0, (k % 3) + 1, hb_epoch);
      ret_q.push_back(x);
      beats += x.beats;
    end
    wait_quiet(2000);
    check(return_beats_total() == beats, $sformatf("returns: burst delivered %0d of %0d beats", return_beats_total(), beats));
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < n_rx(p); k++) begin
        if (rx_at(p, k).ret) begin
          lane_beats++;
        end
      end
    end
    check(lane_beats == beats, "returns: every burst beat on the return lane of its egress");
    check_whole("returns burst");
  endtask

  // A return and a direct packet reach one egress in the same cycles: the
  // return lane books nothing, so the return keeps its two cycles from the
  // return pins and the direct packet its three through the crossbar.
  task automatic test_return_beside();
    logic [TAG_W-1:0] tag_long;
    ret_t             item;
    int               n;
    longint           first_direct;
    longint           first_return;
    clear_all();
    ret_pause = 1'b1;
    item = make_ret(3'd3, 3'd2, 8'h44, 1'b0, 1'b0, 1'b0, 4, hb_epoch);
    ret_q.push_back(item);
    req(0, REQ_DIRECT, 1'b0, 3'd3, 1'b0, 4'd8, tag_long);
    n = 0;
    while (n_granted(0) == 0 && n < 100) begin
      @(posedge clk);
      n++;
    end
    wait_cycles(2);
    ret_pause = 1'b0;
    wait_quiet(300);
    first_direct = -1;
    first_return = -1;
    for (int k = 0; k < n_rx(3); k++) begin
      rx_t x;
      x = rx_at(3, k);
      if (x.sop && !x.ret) begin
        first_direct = x.edge_no;
      end
      if (x.sop && x.ret) begin
        first_return = x.edge_no;
      end
    end
    check(first_direct >= 0 && first_return >= 0, "return beside: both packets reached egress 3");
    check(first_return <= first_direct + 4 && first_return + 4 >= first_direct,
          $sformatf("return beside: return at edge %0d, direct at %0d, expected them together", first_return, first_direct));
    check(returns_at(3, 3'd2, 8'h44, 1'b0, 1'b0, item.hdr, item.data[0]) == 1, "return beside: return delivered whole");
    check_direct("return beside");
    check_whole("return beside");
  endtask

  task automatic test_fence();
    logic [TAG_W-1:0] tag;
    int               credits_before;
    clear_all();
    set_mode(2, 1'b1, 1'b1, 1'b1, 6'b011111, 1'b1);
    req(5, REQ_FENCE, 1'b0, 3'd0, 1'b0, 4'd0, tag);
    wait_quiet(100);
    check_upstream("fence");
    check(up_log.size() == 1 && up_log[0].fence, "fence: fence beat on hb_up5");
    credits_before = return_beats_total();
    ret_q.push_back(make_ret(3'd0, 3'd5, tag, 1'b0, 1'b0, 1'b1, 1, hb_epoch));
    wait_cycles(60);
    check(n_fence(5) == 0, "fence: not done while egress 2 holds an entry of source 5");
    check(return_beats_total() == 0, "fence: no egress sees the fence");
    set_mode(2, 1'b1, 1'b1, 1'b1, '1, 1'b1);
    wait_cycles(30);
    check(n_fence(5) == 1, "fence: done once every egress shows no entry of source 5");

    // An untracked item ahead of the fence holds it until egress 4 frees it.
    clear_all();
    set_mode(4, 1'b0, 1'b1, 1'b0, '1, 1'b1);
    set_auto_left(4, 1'b0);
    ret_q.push_back(make_ret(3'd4, 3'd5, 8'h21, 1'b0, 1'b0, 1'b0, 2, hb_epoch));
    req(5, REQ_FENCE, 1'b0, 3'd0, 1'b0, 4'd0, tag);
    wait_quiet(100);
    ret_q.push_back(make_ret(3'd0, 3'd5, tag, 1'b0, 1'b0, 1'b1, 1, hb_epoch));
    wait_cycles(60);
    check(return_beats_total() == 2, "fence: the untracked item ahead of it was delivered");
    check(n_fence(5) == 0, "fence: not done while egress 4 holds an untracked item from before it");
    free_untracked(4);
    wait_cycles(30);
    check(n_fence(5) == 0, "fence: not done while the item read out at egress 4 has not left rp_tx_");
    leave_untracked(4);
    wait_cycles(30);
    check(n_fence(5) == 1, "fence: done once that item has left egress 4");
    set_mode(4, 1'b1, 1'b1, 1'b0, '1, 1'b1);
    set_auto_left(4, 1'b1);
    check(n_fence(0) + n_fence(1) + n_fence(2) + n_fence(3) + n_fence(4) == 0, "fence: no other source sees fence_done");
    set_mode(2, 1'b1, 1'b1, 1'b0, '1, 1'b1);

    // An untracked item returned after the fence does not hold it.
    clear_all();
    set_auto_left(4, 1'b0);
    ret_q.push_back(make_ret(3'd4, 3'd5, 8'h22, 1'b0, 1'b0, 1'b0, 2, hb_epoch));
    req(5, REQ_FENCE, 1'b0, 3'd0, 1'b0, 4'd0, tag);
    wait_quiet(100);
    ret_q.push_back(make_ret(3'd0, 3'd5, tag, 1'b0, 1'b0, 1'b1, 1, hb_epoch));
    ret_q.push_back(make_ret(3'd4, 3'd5, 8'h23, 1'b0, 1'b0, 1'b0, 2, hb_epoch));
    wait_cycles(60);
    check(return_beats_total() == 4, "fence after: both untracked items were delivered");
    check(n_fence(5) == 0, "fence after: not done while the item ahead of it waits at egress 4");
    leave_untracked(4);
    wait_cycles(30);
    check(n_fence(5) == 1, "fence after: done while the item behind it still waits at egress 4");
    leave_untracked(4);
    set_auto_left(4, 1'b1);
    wait_cycles(10);
  endtask

  task automatic test_ring_round_trip();
    logic [7:0] frame_a [RING_FRAME_BYTES];
    logic [7:0] frame_b [RING_FRAME_BYTES];
    ring_rx_q.delete();
    send_frame(RING_OP_WRITE, 3'd3, 8'h12, frame_a);
    send_frame(RING_OP_READ, 3'd7, 8'h34, frame_b);
    expect_frame("ring to port 3", frame_a, 1'b1);
    expect_frame("ring to no port", frame_b, 1'b0);
    wait_cycles(200);
    check(ring_rx_q.size() == 0, "ring: no stray bytes");
  endtask

  task automatic test_core_reset();
    logic [TAG_W-1:0] tag;
    logic [EPOCH_W-1:0] epoch_before;
    ret_t             stale;
    ret_t             fresh;
    int               pt_bad_before;
    logic [7:0]       frame [RING_FRAME_BYTES];
    clear_all();
    epoch_before  = hb_epoch;
    pt_bad_before = int'(pt_bad);

    // traffic in flight and a return held back at the host
    for (int p = 0; p < NUM_PORTS; p++) begin
      req(p, REQ_DIRECT, 1'b0, 3'((p + 1) % NUM_PORTS), 1'b0, 4'd8, tag);
      req(p, REQ_UPSTREAM, 1'b0, 3'd0, 1'b0, 4'd4, tag);
    end
    ret_pause = 1'b1;
    stale = make_ret(3'd3, 3'd1, 8'h77, 1'b0, 1'b0, 1'b0, 2, epoch_before);
    ret_q.push_back(stale);
    wait_cycles(12);
    ring_rx_q.delete();
    pulse_core_reset();

    // The partitions leave reset a few cycles after the pin, so a request
    // queued now goes out in their first cycle.
    for (int p = 0; p < NUM_PORTS; p++) begin
      drop_requests(p);
    end
    clear_all();
    req(0, REQ_DIRECT, 1'b0, 3'd2, 1'b0, 4'd1, tag);
    wait_ready("core reset");
    check(hb_epoch == epoch_before + 1'b1, $sformatf("core reset: epoch %0d after %0d", hb_epoch, epoch_before));
    check(credits_in_reset == 0, "core reset: no credit pulse while in reset");
    check(ready_in_reset == 0, "core reset: hb_ready low while in reset");
    check(n_granted(0) == 1 && granted_at(0, 0).req_edge == port0_first_edge, "core reset: request sent in the first cycle after reset is granted");
    fresh = make_ret(3'd3, 3'd1, 8'h78, 1'b0, 1'b0, 1'b0, 1, hb_epoch);
    ret_q.push_back(fresh);
    ret_pause = 1'b0;
    wait_quiet(400);
    check(returns_at(3, 3'd1, 8'h77, 1'b0, 1'b0, stale.hdr, stale.data[0]) == 0, "core reset: stale return dropped");
    check(returns_at(3, 3'd1, 8'h78, 1'b0, 1'b0, fresh.hdr, fresh.data[0]) == 1, "core reset: fresh return delivered");
    check(untracked_credits[3] == HOLD_RESERVE, "core reset: egress credit of the dropped item came back");
    check_direct("after core reset");
    check(int'(pt_bad) == pt_bad_before, "core reset: pass-through kept its two cycles");
    send_frame(RING_OP_WRITE, 3'd5, 8'h01, frame);
    expect_frame("ring after core reset", frame, 1'b1);
  endtask

  task automatic test_ring_reset();
    logic [7:0]         frame [RING_FRAME_BYTES];
    logic [7:0]         partial [RING_FRAME_BYTES];
    logic [EPOCH_W-1:0] epoch_before;
    int                 was_down;
    epoch_before = hb_epoch;
    ring_rx_q.delete();
    send_frame(RING_OP_WRITE, 3'd1, 8'h09, partial);
    while (ring_tx_q.size() > 6) begin
      @(posedge ring_clk);
    end
    ring_tx_q.delete();
    #(2345);
    fork
      pulse_ring_reset();
    join_none
    was_down = 0;
    for (int k = 0; k < 200 && !was_down; k++) begin
      @(posedge clk);
      was_down = !ring_out_up;
    end
    check(was_down, "ring reset: ring_out_up falls");
    check(hb_ready, "ring reset: core stays up");
    wait_ready("ring reset");
    check(hb_epoch == epoch_before, "ring reset: epoch unchanged");
    ring_rx_q.delete();
    send_frame(RING_OP_WRITE, 3'd4, 8'h02, frame);
    expect_frame("ring after ring reset", frame, 1'b1);
    wait_cycles(400);
    check(ring_rx_q.size() == 0, "ring reset: nothing of the partial frame comes out later");
  endtask

  task automatic test_both_resets();
    logic [7:0]       frame [RING_FRAME_BYTES];
    logic [TAG_W-1:0] tag;
    fork
      pulse_core_reset();
      pulse_ring_reset();
    join
    wait_ready("both resets");
    check(hb_epoch == '0, "both resets: epoch cleared");
    clear_all();
    req(1, REQ_DIRECT, 1'b0, 3'd4, 1'b0, 4'd3, tag);
    wait_quiet(200);
    check_direct("after both resets");
    ring_rx_q.delete();
    send_frame(RING_OP_READ, 3'd0, 8'h03, frame);
    expect_frame("ring after both resets", frame, 1'b1);
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    int errors;
    $display("reset length %0d ps, ring clock phase %0d ps", reset_ps, ring_phase_ps);
    fork
      pulse_core_reset();
      pulse_ring_reset();
    join
    wait_ready("power-up");
    check(hb_epoch == '0, "power-up: epoch 0");

    test_direct_latency();
    test_all_pairs();
    test_np_credits();
    test_pool_slots();
    test_posted_entries();
    test_upstream_credits();
    test_source_channel();
    test_returns();
    test_return_beside();
    test_fence();
    test_ring_round_trip();
    test_core_reset();
    test_ring_reset();
    test_core_reset();
    test_both_resets();

    errors = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      errors += model_errors(p);
    end
    check(errors == 0, $sformatf("partition models saw %0d protocol errors", errors));
    check(ring_stray == 0, $sformatf("ring: %0d bytes entered the segment that ring_in never gave", ring_stray));
    check(seg_changed == 0, $sformatf("ring: seg_out_data changed %0d times with seg_out_valid low", seg_changed));
    check(pt_bad == 0 && pt_checked > 1000, $sformatf("pass-through: %0d of %0d cycles off by more than two", pt_bad, pt_checked));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "top smoke test failed");
    end
    $finish;
  end

endmodule
