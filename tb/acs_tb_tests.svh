// ============================================================================
// acs_tb_tests.svh : test programs of the acs_top testbench
// ============================================================================

  localparam int ALL_PORTS = 'b111111;

  task automatic wait_left(acs_tlp tlp, int timeout = 2000);
    longint start = cycle;
    while (!sb.left.exists(tlp.id) && cycle - start < timeout)
      @(posedge clk);
    if (!sb.left.exists(tlp.id))
      fail($sformatf("%s never arrived", tlp.describe()));
  endtask

  function automatic acs_tlp make_read(int src, int dest, int vc);
    return make_tlp(src, KIND_READ, 0, vc, F_DIRECT, 0, 1 + dest);
  endfunction

  function automatic acs_tlp make_held(int src, int dest, int len, int vc, int fate, int delay);
    acs_tlp tlp = make_write(src, dest, len, vc, F_REDIRECT);
    tlp.hb_fate  = fate;
    tlp.hb_delay = delay;
    return tlp;
  endfunction

  // ==========================================================================
  // workload: latency of every pair, then sustained permutation traffic
  // ==========================================================================

  // Spread of the latency over the pairs: each pair's worst write, the
  // lowest and highest of those, and one row a source
  function automatic void latency_spread(int pair_max [NUM_PORTS][NUM_PORTS]);
    int    lowest  = 1 << 30;
    int    highest = -1;
    string row;
    for (int s = 0; s < NUM_PORTS; s++) begin
      row = "";
      for (int d = 0; d < NUM_PORTS; d++) begin
        if (s == d) begin
          row = {row, "   -"};
          continue;
        end
        row = {row, $sformatf(" %3d", pair_max[s][d])};
        if (pair_max[s][d] < 0)
          fail($sformatf("latency: no write from port %0d to %0d was measured", s, d));
        if (pair_max[s][d] < lowest)
          lowest = pair_max[s][d];
        if (pair_max[s][d] > highest)
          highest = pair_max[s][d];
      end
      $display("acs_tb: latency from port %0d to ports 0-5:%s", s, row);
    end
    $display("FIGURE peer_latency_pair_min_cycles %0d", lowest);
    $display("FIGURE peer_latency_pair_max_cycles %0d", highest);
    pt_report();
    if (pt_latency_min == pt_latency_max)
      $display("FIGURE pass_through_latency_cycles %0d", pt_latency_max);
  endfunction

  task automatic test_workload();
    int     window_cycles;
    int     warmup_cycles;
    int     redirect_every;
    int     packets;
    int     worst_src  = -1;
    int     worst_dest = -1;
    int     worst_len  = 0;
    real    start_ns;
    real    end_ns;
    real    lowest = 1.0e9;
    longint start_flits [NUM_PORTS];
    int     pair_max [NUM_PORTS][NUM_PORTS];

    if (!$value$plusargs("window=%d", window_cycles))
      window_cycles = 1000;
    if (!$value$plusargs("warmup=%d", warmup_cycles))
      warmup_cycles = 400;
    if (!$value$plusargs("redirect_every=%d", redirect_every))
      redirect_every = 8;

    // The host bridge answers 63 cycles after the first beat, so the first
    // returned beat reaches the unit 64 cycles after it left.
    hb_delay_min        = 63;
    hb_delay_max        = 63;
    hb_retire_percent   = 0;
    hb_retarget_percent = 0;
    hb_idle_percent     = 0;
    hb_credit_delay_max = 1;
    set_ready(100);
    bring_up(ALL_PORTS);

    // Lone direct writes, one flit for every pair and whole packets for the
    // farthest pairs
    foreach (pair_max[s, d])
      pair_max[s][d] = -1;
    for (int s = 0; s < NUM_PORTS; s++)
      for (int d = 0; d < NUM_PORTS; d++) begin
        int count = ((s == 0 && d == NUM_PORTS - 1) || (s == NUM_PORTS - 1 && d == 0)) ? 2 : 1;
        if (s == d)
          continue;
        for (int i = 0; i < count; i++) begin
          int     len = (i == 0) ? 1 : MAX_FLITS;
          acs_tlp tlp = make_write(s, d, len, 0, F_DIRECT);
          tlp.measure = 1;
          send(tlp);
          wait_left(tlp, 400);
          if (tlp.latency >= 0 && tlp.latency >= sb.latency_max) begin
            worst_src  = s;
            worst_dest = d;
            worst_len  = len;
          end
          if (tlp.latency > pair_max[s][d])
            pair_max[s][d] = tlp.latency;
          if (tlp.latency > LATENCY_LIMIT)
            fail($sformatf("latency: %s took %0d cycles, limit %0d", tlp.describe(), tlp.latency, LATENCY_LIMIT));
          cycles(4);
        end
      end
    $display("acs_tb: worst direct write latency %0d cycles, port %0d to %0d, %0d flits, over %0d writes",
             sb.latency_max, worst_src, worst_dest, worst_len, sb.latency_count);
    $display("FIGURE peer_latency_max_cycles %0d", sb.latency_max);
    latency_spread(pair_max);

    // Port s writes to port 5-s, one flit a cycle, with every eighth write
    // redirected and the redirects staggered by source.
    packets = (warmup_cycles + window_cycles + 200) / MAX_FLITS;
    for (int s = 0; s < NUM_PORTS; s++)
      for (int n = 0; n < packets; n++)
        send(make_write(s, NUM_PORTS - 1 - s, MAX_FLITS, s % 2,
                        (redirect_every > 0 && n % redirect_every == s % redirect_every) ? F_REDIRECT : F_DIRECT));
    cycles(warmup_cycles);
    start_ns = $realtime;
    foreach (start_flits[p]) begin
      start_flits[p]     = tx_flits[p];
      rx_stall_cycles[p] = 0;
    end
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    cycles(window_cycles);
    end_ns = $realtime;
    $display("FIGURE steady_end_ns %0.1f", end_ns);
    for (int p = 0; p < NUM_PORTS; p++) begin
      real rate = 32.0 * real'(tx_flits[p] - start_flits[p]) / (end_ns - start_ns);
      $display("acs_tb: egress %0d delivered %0d flits in %0d cycles, %0.2f GB/s; port %0d held back %0d cycles",
               p, tx_flits[p] - start_flits[p], window_cycles, rate, NUM_PORTS - 1 - p,
               rx_stall_cycles[NUM_PORTS - 1 - p]);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE egress_gbyte_s %0.2f", lowest);
    if (redirect_every > 0 && hb_fates[FATE_RETURN] < NUM_PORTS)
      fail("workload: not every stream had its redirects returned");
    drain();
  endtask

  // ==========================================================================
  // notice_lead: direct writes granted from an empty request queue
  // ==========================================================================

  // A source whose request queue is empty is granted a cycle early, which
  // leaves the entry notice its smallest lead over the first beat.
  task automatic check_lone(acs_tlp tlp);
    tlp.measure = 1;
    send(tlp);
    wait_left(tlp, 400);
    if (tlp.latency > LATENCY_LIMIT)
      fail($sformatf("notice_lead: %s took %0d cycles, limit %0d", tlp.describe(), tlp.latency, LATENCY_LIMIT));
  endtask

  task automatic test_notice_lead();
    acs_tlp first;
    acs_tlp second;

    bring_up(ALL_PORTS);
    set_ready(100);

    // Every pair on both VCs, one flit on VC 0 and whole packets on VC 1
    for (int s = 0; s < NUM_PORTS; s++)
      for (int d = 0; d < NUM_PORTS; d++)
        for (int vc = 0; vc < NUM_VC; vc++)
          if (s != d) begin
            check_lone(make_write(s, d, (vc == 0) ? 1 : MAX_FLITS, vc, F_DIRECT));
            cycles(rng.range(0, 3));
          end

    // Two sources granted the same egress in one cycle, so that the second
    // notice follows the first and its data waits for the output
    for (int d = 0; d < NUM_PORTS; d++) begin
      first  = make_write((d + 1) % NUM_PORTS, d, rng.range(1, MAX_FLITS), 0, F_DIRECT);
      second = make_write((d + 2) % NUM_PORTS, d, 1, 1, F_DIRECT);
      send(first);
      send(second);
      wait_left(first, 400);
      wait_left(second, 400);
      cycles(2);
    end
    drain();
  endtask

  // ==========================================================================
  // readback: every pair and VC used to its non-posted credit, upstream
  // credits held back, every partition fenced twice, tables read back
  // ==========================================================================

  task automatic fence_all();
    set_hold(ALL_PORTS);
    wait_fence(ALL_PORTS);
  endtask

  task automatic test_readback();
    bring_up(ALL_PORTS);
    set_ready(100);

    // A write and a read on every pair and VC
    for (int s = 0; s < NUM_PORTS; s++)
      for (int d = 0; d < NUM_PORTS; d++)
        for (int vc = 0; vc < NUM_VC; vc++)
          if (s != d) begin
            send(make_write(s, d, rng.range(1, MAX_FLITS), vc, F_DIRECT));
            send(make_read(s, d, vc));
          end
    wait_rx_idle();

    // Three reads behind a late redirect on every pair and VC, more than
    // the stream's non-posted credits
    for (int s = 0; s < NUM_PORTS; s++)
      for (int d = 0; d < NUM_PORTS; d++)
        for (int vc = 0; vc < NUM_VC; vc++)
          if (s != d) begin
            send(make_held(s, d, 1, vc, FATE_RETURN, 200));
            for (int n = 0; n < 3; n++)
              send(make_read(s, d, vc));
          end
    wait_rx_idle();

    // Upstream writes of every port while the host bridge holds its credits
    // back, so that every upstream channel runs out of them
    hb_credit_delay_max = 300;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int n = 0; n < 6; n++)
        send(make_tlp(p, KIND_WRITE, MAX_FLITS, 0, F_DIRECT, 0, WINDOW_HOST));
    wait_rx_idle();
    hb_credit_delay_max = 3;

    // Each fence needs every egress to have let that source's packets go.
    // Two windows and two policies a partition are read back, each frame
    // being about 80 core cycles.
    fence_all();
    for (int p = 0; p < NUM_PORTS; p++) begin
      void'(ring_post(OP_READ, p, TARGET_WINDOW, 1 + (p + 1) % NUM_PORTS, '0));
      void'(ring_post(OP_READ, p, TARGET_WINDOW, WINDOW_HOST, '0));
      void'(ring_post(OP_READ, p, TARGET_POLICY, F_DIRECT + p % NUM_FUNCS, '0));
      void'(ring_post(OP_READ, p, TARGET_POLICY, F_DIRECT + (p + 2) % NUM_FUNCS, '0));
    end
    ring_sync();
    release_hold(ALL_PORTS);

    // One more packet on every pair, so that a count of packets that is
    // wrong by a whole wrap at the first fence cannot pass the second
    for (int s = 0; s < NUM_PORTS; s++)
      for (int d = 0; d < NUM_PORTS; d++)
        if (s != d)
          send(make_write(s, d, 1, 0, F_DIRECT));
    wait_rx_idle();
    fence_all();
    release_hold(ALL_PORTS);
    drain();
  endtask

  // ==========================================================================
  // hold_fill: crossed streams, a stream and the hold pool filled behind
  // late redirects while the root port toggles ready
  // ==========================================================================

  task automatic test_hold_fill();
    int     deepest;
    longint start [NUM_PORTS];

    bring_up('b001111);
    hb_idle_percent = 0;
    set_ready(100);

    // Ports 0 and 3 write one flit a cycle to each other
    for (int n = 0; n < 300; n++) begin
      send(make_write(0, 3, 1, 0, F_DIRECT));
      send(make_write(3, 0, 1, 0, F_DIRECT));
    end
    cycles(80);
    foreach (start[p])
      start[p] = tx_packets[p];
    cycles(200);
    for (int i = 0; i < 2; i++) begin
      int p = (i == 0) ? 0 : 3;
      $display("acs_tb: egress %0d took %0d one-flit writes in 200 cycles", p, tx_packets[p] - start[p]);
      if (tx_packets[p] - start[p] < 197)
        fail($sformatf("crossed one-flit writes: egress %0d took %0d in 200 cycles, expected one a cycle",
                       p, tx_packets[p] - start[p]));
    end
    drain();

    // Both sources alternate whole packets between egresses 1 and 4 in
    // opposite order, the case that deadlocks independent allocators.
    for (int n = 0; n < 40; n++) begin
      send(make_write(0, (n % 2 == 0) ? 1 : 4, MAX_FLITS, 0, F_DIRECT));
      send(make_write(3, (n % 2 == 0) ? 4 : 1, MAX_FLITS, 0, F_DIRECT));
    end
    drain();

    // A redirected head returns late on each VC of port 1. Direct writes of
    // both streams pile up behind it, which fills one stream's tracker and,
    // with both streams, the egress's hold pool.
    tx_ready_percent[4] = 50;
    send(make_held(1, 4, MAX_FLITS, 0, FATE_RETURN, 450));
    send(make_held(1, 4, MAX_FLITS, 1, FATE_RETURN, 500));
    for (int n = 0; n < 30; n++) begin
      if (n % 9 == 4)
        send(make_read(1, 4, 0));
      else
        send(make_write(1, 4, (n % 3 == 1) ? 1 : MAX_FLITS, n % 2, F_DIRECT));
    end
    for (int n = 0; n < 10; n++)
      send(make_write(2, 4, MAX_FLITS, 1, F_DIRECT));
    rx_stall_cycles[1] = 0;
    deepest = 0;
    repeat (400) begin
      @(posedge clk);
      if (sb.stream_depth(4, 1, 0) > deepest)
        deepest = sb.stream_depth(4, 1, 0);
    end
    $display("acs_tb: stream 1/0 at egress 4 reached %0d entries, port 1 held back %0d cycles",
             deepest, rx_stall_cycles[1]);
    if (deepest < 10)
      fail($sformatf("hold fill: stream reached only %0d entries", deepest));
    if (rx_stall_cycles[1] < 100)
      fail("hold fill: port 1 was never held back");
    drain();

    // A late retire at the head while ready toggles every cycle
    tx_toggle[4] = 1;
    send(make_held(1, 4, MAX_FLITS, 0, FATE_RETIRE, 250));
    for (int n = 0; n < 12; n++)
      send(make_write(1, 4, rng.range(1, MAX_FLITS), 0, F_DIRECT));
    send(make_read(1, 4, 0));
    for (int n = 0; n < 10; n++) begin
      send(make_write(2, 4, MAX_FLITS, 0, F_REDIRECT));
      send(make_write(2, 4, 1, 0, F_DIRECT));
      if (n % 5 == 0)
        send(make_read(2, 4, 0));
    end
    drain();

    // One-beat redirects returned at once behind a direct packet, so that
    // each becomes head while its beat is still on its way in
    for (int n = 0; n < 8; n++) begin
      send(make_write(1, 5, MAX_FLITS, 0, F_DIRECT));
      send(make_held(1, 5, 1, 0, FATE_RETURN, 0));
    end
    drain();

    // Ready drops everywhere while granted packets are in flight
    set_ready(40);
    feed('b001111, 15);
    wait_rx_idle();
    drain();
  endtask

  // ==========================================================================
  // congest: one egress nearly stopped while returns go to the others
  // ==========================================================================

  task automatic test_congest();
    int     window_cycles = 600;
    int     packets;
    int     starved = 0;
    longint start;
    real    rate;

    bring_up(ALL_PORTS);
    hb_delay_min        = 63;
    hb_delay_max        = 63;
    hb_retire_percent   = 0;
    hb_retarget_percent = 0;
    hb_idle_percent     = 0;
    set_ready(100);
    tx_ready_percent[0] = 10;

    // Ports 1 to 3 load egress 0 with direct and redirected writes
    weight_func = '{50, 50, 0, 0, 0};
    mix_host    = 0;
    for (int p = 1; p <= 3; p++)
      feed_dest[p] = 0;
    feed('b001110, 1000000);

    // Port 0 writes to its own port, so these come back untracked, and
    // port 5's writes to egress 2 are retargeted to egress 0.
    for (int n = 0; n < 30; n++)
      send(make_write(0, 0, rng.range(1, MAX_FLITS), 0, F_DIRECT));
    for (int n = 0; n < 12; n++) begin
      acs_tlp tlp = make_write(5, 2, rng.range(1, MAX_FLITS), 0, F_REDIRECT);
      tlp.hb_fate     = FATE_RETARGET;
      tlp.hb_retarget = 0;
      send(tlp);
    end

    // Port 4 loads egress 3 alone, every fourth write redirected
    packets = (300 + window_cycles + 100) / MAX_FLITS;
    for (int n = 0; n < packets; n++)
      send(make_write(4, 3, MAX_FLITS, 0, (n % 4 == 1) ? F_REDIRECT : F_DIRECT));

    cycles(300);
    start = tx_flits[3];
    repeat (window_cycles) begin
      @(posedge clk);
      if (hb_egress_credit[0] == 0)
        starved++;
    end
    rate = real'(tx_flits[3] - start) / real'(window_cycles);
    $display("acs_tb: egress 3 delivered %0.3f flits a cycle beside congested egress 0 (no credit for %0d cycles)",
             rate, starved);
    if (rate < 0.95)
      fail($sformatf("congest: egress 3 delivered %0.3f flits a cycle, expected at least 0.95", rate));
    if (starved < window_cycles / 4)
      fail("congest: egress 0 never ran out of return credits");

    feed('b001110, 0);
    for (int p = 1; p <= 3; p++)
      feed_dest[p] = -1;
    drain();
  endtask

  // ==========================================================================
  // returns: retired, retargeted, late and reordered returns, reads behind
  // late writes, unit tags
  // ==========================================================================

  task automatic test_returns();
    acs_tlp held;
    acs_tlp first;

    bring_up(ALL_PORTS);

    // A read and a later write behind a late redirected write of the stream
    set_ready(100);
    for (int n = 0; n < 3; n++) begin
      send(make_held(2, 5, 4, 0, FATE_RETURN, 300 - 60 * n));
      send(make_read(2, 5, 0));
      send(make_write(2, 5, 1, 0, F_DIRECT));
    end

    // A redirect held upstream while 255 requests that do not count for its
    // tag go by, then a redirect of the same stream that returns first
    held = make_held(1, 4, 2, 0, FATE_RETURN, 400);
    send(held);
    for (int n = 0; n < 255; n++)
      case (n % 3)
        0: send(make_tlp(1, KIND_WRITE, 1, 0, F_DIRECT, 0, WINDOW_HOST));
        1: send(make_write(1, 0, 1, 0, F_DIRECT));
        default: send(make_write(1, 2, 1, 1, F_DIRECT));
      endcase
    first = make_held(1, 4, 2, 0, FATE_RETURN, 0);
    send(first);

    // More than 256 requests on one stream, so that its tag wraps
    for (int n = 0; n < 262; n++)
      send(make_write(3, 1, 1, 1, (n % 50 == 49) ? F_REDIRECT : F_DIRECT));
    wait_rx_idle();
    drain();

    // Random traffic with every kind of return
    hb_delay_min        = 64;
    hb_delay_max        = 250;
    hb_retire_percent   = 15;
    hb_retarget_percent = 10;
    hb_late_percent     = 5;
    hb_late_min         = 400;
    hb_late_max         = 700;
    weight_func         = '{25, 40, 20, 10, 5};
    mix_read            = 15;
    mix_host            = 10;
    set_ready(70);
    feed(ALL_PORTS, 40);
    wait_rx_idle();
    drain();
    if (hb_fates[FATE_RETIRE] == 0 || hb_fates[FATE_RETARGET] == 0 || hb_fates[FATE_LATE] == 0)
      fail("returns: not every kind of return was sent");
    if (hb_reordered == 0 || hb_consumed_count == 0 || hb_untracked_sent == 0)
      fail("returns: no reordered, consumed or untracked return");
  endtask

  // ==========================================================================
  // reprogram: ring rules, tables made valid under traffic, windows and
  // policies rewritten under update_hold, and the fence cases
  // ==========================================================================

  localparam int PROGRAM_PORT = 2;

  // Accesses that the partition must refuse in its present state
  task automatic ring_refusals(int port);
    bit valid = models[port].tables_valid;

    ring_expect(OP_WRITE, port, TARGET_BOUNDARY, 5, 64'h1234, STATUS_REFUSED);
    ring_expect(OP_READ,  port, TARGET_BOUNDARY, 5, '0, STATUS_REFUSED);
    ring_expect(OP_READ,  port, TARGET_WINDOW, 3, '0, STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_WINDOW, 3, rng.word(), STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_POLICY, F_DIRECT, rng.word(), STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_CONTROL, INDEX_CONTROL, {62'd0, 1'b0, !valid}, STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_CONTROL, INDEX_CONTROL, {62'd0, 1'b1, !valid}, STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_CONTROL, INDEX_STATUS, 64'h7, STATUS_REFUSED);
    ring_expect(OP_READ,  port, TARGET_CONTROL, 4, '0, STATUS_REFUSED);
    ring_expect(OP_READ,  port, 4 + rng.range(0, 3), 0, '0, STATUS_REFUSED);
    ring_expect(OP_WRITE, port, 4 + rng.range(0, 3), 1, rng.word(), STATUS_REFUSED);

    // Frames that no partition takes return unchanged
    void'(ring_post(0, port, TARGET_WINDOW, 1, rng.word()));
    void'(ring_post(OP_WRITE, 6, TARGET_CONTROL, INDEX_CONTROL, 64'h3));
    ring_sync();
  endtask

  // Under update_hold with the fence held back by the host bridge: reads
  // are allowed once drained, writes are not until fence_done.
  task automatic ring_fence_rules(int port);
    int          status;
    logic [63:0] data;

    hb_fence_hold = 1;
    set_hold(1 << port);
    ring_read(port, TARGET_CONTROL, INDEX_STATUS, status, data);
    if (data[1])
      fail($sformatf("port %0d: fence_done while the host bridge holds the fence", port));
    ring_expect(OP_READ,  port, TARGET_WINDOW, 3, '0, STATUS_DONE);
    ring_expect(OP_READ,  port, TARGET_BOUNDARY, NUM_BOUNDARIES - 1, '0, STATUS_DONE);
    ring_expect(OP_READ,  port, TARGET_BOUNDARY, NUM_BOUNDARIES, '0, STATUS_REFUSED);
    ring_expect(OP_READ,  port, TARGET_WINDOW, 200, '0, STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_WINDOW, 3, models[port].get(TARGET_WINDOW, 3), STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_POLICY, F_DIRECT, models[port].get(TARGET_POLICY, F_DIRECT),
                STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_CONTROL, INDEX_CONTROL, {62'd0, 1'b1, !models[port].tables_valid},
                STATUS_REFUSED);
    hb_fence_hold = 0;
    wait_fence(1 << port);
    ring_expect(OP_WRITE, port, TARGET_BOUNDARY, 200, '0, STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_WINDOW, 3, models[port].get(TARGET_WINDOW, 3), STATUS_DONE);
    release_hold(1 << port);
  endtask

  task automatic test_reprogram();
    int          status;
    logic [63:0] data;
    int          port = PROGRAM_PORT;
    acs_tlp      waiting;
    acs_tlp      upstream;

    hb_untracked_min = 64;
    hb_untracked_max = 300;
    weight_func      = '{40, 25, 15, 10, 10};
    mix_sv_out       = 30;
    set_ready(60);
    ring_refusals(4);

    // Port 2 loses tables_valid, sends upstream for a while and gets it back
    // under traffic. Sources leave gaps, because every untracked item shares
    // the one return channel. The fence check asks that every earlier TLP of
    // the port has left before fence_done.
    rx_gap_percent = 80;
    feed('b011111, 1000000);
    bring_up(1 << port);
    set_hold(1 << port);
    wait_fence(1 << port);
    ring_expect(OP_WRITE, port, TARGET_CONTROL, INDEX_CONTROL, 64'h2, STATUS_DONE);
    release_hold(1 << port);
    cycles(200);
    revalidate(1 << port);
    ring_fence_rules(port);

    // update_hold cleared before its fence is back and set again after an
    // upstream write: the first fence must not complete the second hold.
    feed('b011111, 0);
    wait_rx_idle();
    set_ready(100);
    rx_gap_percent = 0;
    hb_fence_hold  = 1;
    set_hold(1 << port);
    release_hold(1 << port);
    upstream = make_write(port, port, 4, 0, F_DIRECT);
    upstream.hb_delay = 300;
    send(upstream);
    cycles(40);
    set_hold(1 << port);
    hb_fence_hold = 0;
    wait_fence(1 << port);
    if (!sb.left.exists(upstream.id))
      fail("fence_done of an earlier hold ended the present one");
    release_hold(1 << port);

    // A direct write and an untracked item stuck at their egress keep the
    // fence open.
    tx_ready_percent[4] = 0;
    waiting = make_write(port, 4, 2, 0, F_DIRECT);
    send(waiting);
    send(make_tlp(port, KIND_NONPOSTED, 1, 0, F_DIRECT, 0, 5));
    cycles(150);
    set_hold(1 << port);
    cycles(200);
    ring_read(port, TARGET_CONTROL, INDEX_STATUS, status, data);
    if (status == STATUS_DONE && data[1])
      fail("fence_done while items of the port wait at their egress");
    tx_ready_percent[4] = 100;
    wait_fence(1 << port);

    // The window turns from peer to upstream; the next write to it goes
    // upstream and leaves after the direct write.
    ring_expect(OP_WRITE, port, TARGET_WINDOW, 5, 64'h0, STATUS_DONE);
    release_hold(1 << port);
    send(make_write(port, 4, 2, 0, F_DIRECT));
    drain();

    // Windows, policies and two boundaries rewritten under update_hold in
    // mid-traffic; a write that changes tables_valid changes nothing else.
    set_ready(60);
    rx_gap_percent = 80;
    feed('b011111, 1000000);
    set_hold(1 << port);
    wait_fence(1 << port);
    reprogram_random(port);
    for (int i = 0; i < 3; i++) begin
      ring_read(port, TARGET_WINDOW, rng.range(1, WINDOW_HOST), status, data);
      ring_read(port, TARGET_POLICY, rng.range(F_DIRECT, F_DIRECT + NUM_FUNCS - 1), status, data);
    end
    ring_expect(OP_WRITE, port, TARGET_CONTROL, INDEX_CONTROL, 64'h2, STATUS_DONE);
    ring_read(port, TARGET_CONTROL, INDEX_CONTROL, status, data);
    ring_expect(OP_WRITE, port, TARGET_CONTROL, INDEX_CONTROL, 64'h3, STATUS_DONE);
    release_hold(1 << port);
    cycles(200);
    feed('b011111, 0);
    drain();
  endtask

  // ==========================================================================
  // core_reset: core reset in mid-traffic, with the pass-through, upstream
  // and return channels busy
  // ==========================================================================

  task automatic core_reset_round(int round);
    acs_tlp first [NUM_PORTS];
    int     stale_before = hb_stale_sent;
    int     epoch_before = int'(hb_epoch);
    longint released;

    cycles(rng.range(400, 600));

    // Each port's first TLP after the reset would go direct if the tables
    // were still taken as valid.
    for (int p = 0; p < NUM_PORTS; p++) begin
      first[p]    = make_write(p, (p + 1) % NUM_PORTS, 4, 0, F_DIRECT);
      rx_first[p] = first[p];
    end
    apply_reset(1, 0, RESET_NS);
    released = cycle;
    wait_up();
    if (int'(hb_epoch) != (epoch_before + 1) % 4)
      fail($sformatf("round %0d: hb_epoch %0d after a core reset, was %0d", round, hb_epoch, epoch_before));
    cycles(200);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!first[p].accepted || first[p].sop_cycle < released)
        fail($sformatf("round %0d port %0d: first TLP after the reset not taken", round, p));
      else if (first[p].route != ROUTE_UPSTREAM)
        fail($sformatf("round %0d port %0d: first TLP after the reset routed %s", round, p, first[p].route.name()));
    end
    if (hb_stale_sent == stale_before)
      fail($sformatf("round %0d: no item from before the reset was sent", round));
  endtask

  task automatic test_core_reset();
    bring_up(1 << PROGRAM_PORT);
    rx_gap_percent = 85;
    weight_func  = '{40, 40, 10, 5, 5};
    hb_delay_min = 64;
    hb_delay_max = 300;
    pt_percent   = 90;
    set_ready(70);
    feed(ALL_PORTS, 1000000);
    for (int round = 0; round < 2; round++) begin
      core_reset_round(round);
      revalidate(1 << PROGRAM_PORT);
    end
    feed(ALL_PORTS, 0);
    drain();
    if (hb_stale_untracked == 0)
      fail("core reset: no untracked item from before a reset was sent");
  endtask

  // ==========================================================================
  // malformed: malformed TLPs, source validation, own-port and host routes,
  // non-posted kinds and the drop counters
  // ==========================================================================

  task automatic test_malformed();
    counters_baseline();
    bring_up(1 << PROGRAM_PORT);
    rx_gap_percent = 30;
    set_ready(60);
    mix_malformed  = 25;
    weight_func    = '{20, 20, 20, 20, 20};
    mix_sv_out     = 50;
    mix_read       = 10;
    mix_nonposted  = 8;
    mix_completion = 8;
    mix_host       = 15;
    feed('b100101, 30);
    wait_rx_idle();
    drain();
    counters_check();
    rx_gap_percent = 0;
  endtask

  // ==========================================================================
  // Reset sweeps over one ring frame
  // ==========================================================================

  localparam int SWEEP_PORT   = 5;
  localparam int SWEEP_WINDOW = 8;

  // Frame of a sweep step. A ring reset alone keeps update_hold, so its
  // frames write windows, each of its own, and the model can tell for each
  // whether it was written whole or not at all. A core reset clears
  // update_hold, so its frames set it again.
  function automatic ring_frame sweep_frame(bit core, int step);
    if (core)
      return ring_post(OP_WRITE, SWEEP_PORT, TARGET_CONTROL, INDEX_CONTROL, 64'h2);
    return ring_post(OP_WRITE, SWEEP_PORT, TARGET_WINDOW, SWEEP_WINDOW + step, rng.word());
  endfunction

  task automatic wait_ring_up(int step);
    int edges = 0;
    while (ring_out_up !== 1'b1) begin
      @(posedge ring_clk);
      if (++edges > 60) begin
        fail($sformatf("reset sweep %0d: ring_out_up did not rise after the reset", step));
        return;
      end
    end
  endtask

  // One kind of reset in every ring cycle of a frame, from its first byte
  // in to one cycle past its last byte out. The frame offered during each
  // reset must be taken in the first ring cycle after ring_out_up rises, and
  // it is the frame that the next reset cuts, so the sweep costs about one
  // frame a step. The last frame is run to its end and checked.
  task automatic reset_sweep(int steps, bit core, bit ring);
    ring_frame frame;
    ring_frame next;
    longint    up_cycle;

    ring_sync();
    frame = sweep_frame(core, 0);
    for (int step = 0; step < steps; step++) begin
      while (!frame.started && !frame.finished)
        @(posedge ring_clk);
      if (step > 0 && frame.start_ring_cycle > up_cycle + 2)
        fail($sformatf("reset sweep %0d: the frame offered during the reset was not taken in the first ring cycle after it",
                       step - 1));
      while (ring_cycle - frame.start_ring_cycle < step && !frame.finished)
        @(posedge ring_clk);
      next = null;
      fork
        apply_reset(core, ring, RESET_NS);
        begin
          #(period_ns);
          if (!fault_late_access)
            next = sweep_frame(core, step + 1);
        end
      join
      wait_ring_up(step);
      up_cycle = ring_cycle;
      // In the fault case the host offers the frame three cycles late.
      if (next == null) begin
        repeat (3)
          @(posedge ring_clk);
        next = sweep_frame(core, step + 1);
      end
      frame = next;
    end
    ring_wait(frame);
    if (frame.start_ring_cycle > up_cycle + 2)
      fail("reset sweep: the frame offered during the last reset was not taken in the first ring cycle after it");
    if (!frame.returned || frame.status != STATUS_DONE)
      fail($sformatf("reset sweep: the frame after the last %s reset did not complete",
                     core ? (ring ? "core and ring" : "core") : "ring"));
    if (core)
      wait_up();
  endtask

  int frame_ring_cycles = 0;

  // Light traffic on every port, and the ring cycles that one frame spends
  // between its first byte in and its last byte out, measured once a run
  task automatic sweep_setup(output int steps);
    ring_frame f;
    int        limit;
    set_ready(80);
    rx_gap_percent = 92;
    feed(ALL_PORTS, 1000000);
    if (frame_ring_cycles == 0) begin
      f = ring_post(OP_READ, SWEEP_PORT, TARGET_CONTROL, INDEX_CONTROL, '0);
      ring_wait(f);
      frame_ring_cycles = int'(f.end_ring_cycle - f.start_ring_cycle);
      $display("acs_tb: a ring frame takes %0d ring cycles from first byte in to last byte out", frame_ring_cycles);
    end
    steps = frame_ring_cycles + 2;
    if ($value$plusargs("steps=%d", limit) && limit < steps)
      steps = limit;
  endtask

  task automatic sweep_end();
    if (models[SWEEP_PORT].update_hold)
      release_hold(1 << SWEEP_PORT);
    feed(ALL_PORTS, 0);
    drain();
    rx_gap_percent = 0;
  endtask

  // The ring reset alone. Two windows hold a known word before the sweep
  // and are read back after it: one whose write is cut while its bytes go
  // in and one cut while the frame is on the core side, so a cut write that
  // left any part of itself behind shows.
  task automatic test_ring_reset();
    int steps;
    int checked [2];

    sweep_setup(steps);
    set_hold(1 << SWEEP_PORT);
    wait_fence(1 << SWEEP_PORT);
    checked = '{steps / 4, steps / 2};
    foreach (checked[i])
      void'(ring_post(OP_WRITE, SWEEP_PORT, TARGET_WINDOW, SWEEP_WINDOW + checked[i], rng.word()));
    ring_sync();
    reset_sweep(steps, 0, 1);
    foreach (checked[i])
      void'(ring_post(OP_READ, SWEEP_PORT, TARGET_WINDOW, SWEEP_WINDOW + checked[i], '0));
    ring_sync();
    sweep_end();
  endtask

  // The core reset alone, then both together
  task automatic test_resets();
    int steps;
    sweep_setup(steps);
    reset_sweep(steps, 1, 0);
    reset_sweep(steps, 1, 1);
    sweep_end();
  endtask

  // ==========================================================================
  // ring_clocks: the ring and its resets at the run's ring period
  // ==========================================================================

  // Each reset kind once, held for four ring periods, at a random point of
  // a frame while every port has traffic. The frame offered during the reset
  // must be taken at once and complete.
  task automatic test_ring_clocks();
    int        steps;
    ring_frame frame;
    ring_frame next;
    real       length_ns = 4.0 * ring_period_ns;

    // A longer reset may be asked for, to find the length that a ring
    // clock needs.
    void'($value$plusargs("reset_ns=%f", length_ns));
    $display("acs_tb: resets of %0.2f ns", length_ns);
    sweep_setup(steps);
    for (int kind = 0; kind < 3; kind++) begin
      bit core = kind != 0;
      bit ring = kind != 1;
      ring_sync();
      frame = ring_post(OP_READ, SWEEP_PORT, TARGET_CONTROL, INDEX_STATUS, '0);
      while (!frame.started && !frame.finished)
        @(posedge ring_clk);
      repeat (rng.range(0, steps - 1))
        @(posedge ring_clk);
      fork
        apply_reset(core, ring, length_ns);
        begin
          #(period_ns);
          next = ring_post(OP_READ, SWEEP_PORT, TARGET_CONTROL, INDEX_CONTROL, '0);
        end
      join
      wait_ring_up(kind);
      repeat (2)
        @(posedge ring_clk);
      if (!next.started)
        fail($sformatf("ring_clocks: the frame offered during reset %0d was not taken in the first ring cycle after it",
                       kind));
      ring_wait(next);
      if (!next.returned || next.status != STATUS_DONE)
        fail($sformatf("ring_clocks: the frame after reset %0d did not complete", kind));
      if (core)
        wait_up();
    end
    sweep_end();
  endtask

  // ==========================================================================
  // epoch_wrap: items held by the host bridge across up to four core resets
  // and across a reset of both
  // ==========================================================================

  // Redirected writes of the programmed port and untracked writes of the
  // others reach the host bridge, which keeps them past the reset.
  task automatic epoch_round(int round, bit both);
    int epoch_before = expected_epoch;
    int expect_epoch;

    revalidate(1 << PROGRAM_PORT);
    for (int n = 0; n < 4; n++)
      send(make_write(PROGRAM_PORT, (PROGRAM_PORT + 1 + n) % NUM_PORTS, rng.range(1, MAX_FLITS), n % 2,
                      F_REDIRECT));
    for (int p = 0; p < NUM_PORTS; p++)
      if (p != PROGRAM_PORT)
        send(make_write(p, (p + 1) % NUM_PORTS, rng.range(1, MAX_FLITS), 0, F_DIRECT));
    wait_rx_idle();
    cycles(150);

    apply_reset(1, both, RESET_NS);
    wait_up();
    expect_epoch = both ? 0 : (epoch_before + 1) % 4;
    if (int'(hb_epoch) != expect_epoch)
      fail($sformatf("epoch_wrap round %0d: hb_epoch %0d after a %s reset, was %0d", round, hb_epoch,
                     both ? "core and ring" : "core", epoch_before));
  endtask

  task automatic test_epoch_wrap();
    bit wrapped         = 0;
    int untracked_start = hb_stale_untracked;

    bring_up(1 << PROGRAM_PORT);
    hb_keep_held        = 1;
    hb_delay_min        = 20000;
    hb_delay_max        = 20000;
    hb_untracked_min    = 20000;
    hb_untracked_max    = 20000;
    hb_retire_percent   = 25;
    hb_retarget_percent = 10;
    set_ready(100);

    // Four core resets: items held across one, two and three of them go
    // out and must be dropped, those held across all four are discarded.
    for (int round = 0; round < 4; round++) begin
      int epoch_before = expected_epoch;
      epoch_round(round, 0);
      if (epoch_before == 3 && expected_epoch == 0)
        wrapped = 1;
    end
    if (!wrapped)
      fail("epoch_wrap: hb_epoch did not wrap from 3 to 0");
    hb_release_held();
    drain();

    // A reset of both clears the epoch, so it must not be 0 before it.
    if (expected_epoch == 0)
      epoch_round(4, 0);
    epoch_round(5, 1);
    hb_release_held();
    drain();

    $display("acs_tb: epoch_wrap sent %0d, %0d and %0d held items with an epoch 1, 2 and 3 behind (%0d untracked), discarded %0d",
             hb_held_sent[1], hb_held_sent[2], hb_held_sent[3], hb_stale_untracked - untracked_start,
             hb_held_discarded);
    for (int d = 1; d < 4; d++)
      if (hb_held_sent[d] == 0)
        fail($sformatf("epoch_wrap: no held item sent with an epoch %0d behind", d));
    if (hb_stale_untracked == untracked_start)
      fail("epoch_wrap: no held untracked item sent");
    if (hb_held_discarded == 0)
      fail("epoch_wrap: no item was held across four core resets");
    hb_keep_held = 0;
  endtask

  // ==========================================================================
  // Return lane: both lanes into one egress, redirect rates, reordering
  // ==========================================================================

  // Waits until the host bridge holds the redirected write's return.
  task automatic wait_held(acs_tlp tlp, int timeout = 400);
    longint start = cycle;
    forever begin
      foreach (hb_pending[i])
        if (hb_pending[i].tlp == tlp && hb_pending[i].tracked)
          return;
      if (cycle - start > timeout) begin
        fail($sformatf("%s never reached the host bridge", tlp.describe()));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Moves the return of a held write to a given cycle.
  function automatic void hb_schedule(acs_tlp tlp, longint due);
    foreach (hb_pending[i])
      if (hb_pending[i].tlp == tlp && hb_pending[i].tracked)
        hb_pending[i].due = due;
  endfunction

  // Two direct writes of port 1 and two returns of port 2 reach egress 4
  // together. A return beat reaches the egress's input three cycles after
  // it leaves the host bridge, and a direct write about eighteen after its
  // header is taken, so the returns are started around fifteen cycles after
  // the first direct write and swept over the cycles either side.
  task automatic clash_round(int len, int offset);
    acs_tlp held [2];
    acs_tlp direct [2];
    longint taken;

    for (int i = 0; i < 2; i++) begin
      held[i] = make_held(2, 4, len, 0, FATE_RETURN, 100000);
      send(held[i]);
    end
    wait_held(held[0]);
    wait_held(held[1]);
    for (int i = 0; i < 2; i++) begin
      direct[i] = make_write(1, 4, len, 0, F_DIRECT);
      send(direct[i]);
    end
    while (!direct[0].accepted)
      @(posedge clk);
    taken = direct[0].sop_cycle;
    hb_schedule(held[0], taken + offset);
    hb_schedule(held[1], taken + offset + len);
    for (int i = 0; i < 2; i++) begin
      wait_left(held[i], 600);
      wait_left(direct[i], 600);
    end
  endtask

  task automatic test_bank_clash();
    bring_up(ALL_PORTS);
    hb_idle_percent = 0;
    set_ready(100);
    for (int offset = 12; offset <= 18; offset++) begin
      clash_round(1, offset);
      clash_round(MAX_FLITS, offset);
    end
    drain();
  endtask

  // Port s writes to port 5-s, one flit a cycle, every eighth write
  // redirected, and each egress's rate is measured over a window.
  task automatic redirect_rates(int delay, output real lowest);
    int     warmup_cycles = 300;
    int     window_cycles = 500;
    int     packets;
    real    start_ns;
    longint start_flits [NUM_PORTS];

    hb_delay_min        = delay - 1;
    hb_delay_max        = delay - 1;
    hb_retire_percent   = 0;
    hb_retarget_percent = 0;
    hb_idle_percent     = 0;
    hb_credit_delay_max = 1;
    set_ready(100);
    bring_up(ALL_PORTS);

    packets = (warmup_cycles + window_cycles + 100) / MAX_FLITS;
    for (int s = 0; s < NUM_PORTS; s++)
      for (int n = 0; n < packets; n++)
        send(make_write(s, NUM_PORTS - 1 - s, MAX_FLITS, s % 2,
                        (n % 8 == s % 8) ? F_REDIRECT : F_DIRECT));
    cycles(warmup_cycles);
    start_ns = $realtime;
    foreach (start_flits[p])
      start_flits[p] = tx_flits[p];
    cycles(window_cycles);
    lowest = 1.0e9;
    for (int p = 0; p < NUM_PORTS; p++) begin
      real rate = real'(tx_flits[p] - start_flits[p]) / real'(window_cycles);
      if (rate < lowest)
        lowest = rate;
    end
    $display("acs_tb: with a %0d-cycle round trip the slowest egress delivered %0.3f flits a cycle",
             delay, lowest);
    drain();
  endtask

  task automatic test_redirect_64();
    real lowest;
    redirect_rates(64, lowest);
    if (lowest < 0.99)
      fail($sformatf("redirect_64: an egress delivered %0.3f flits a cycle, expected one", lowest));
  endtask

  // A stream holds POSTED_DEPTH entries, and with a 200-cycle round trip a
  // redirected write's entry comes back about 215 cycles after its grant, so
  // a stream sends at least 11 x 8 / 215 = 0.41 flits a cycle.
  task automatic test_redirect_200();
    real lowest;
    redirect_rates(200, lowest);
    if (lowest < 0.41)
      fail($sformatf("redirect_200: an egress delivered %0.3f flits a cycle, expected at least 0.41", lowest));
  endtask

  // Every write of port 0 to port 5 is redirected on one VC, so the
  // egress's whole rate comes from the return lane.
  task automatic test_redirect_all();
    int     warmup_cycles = 300;
    int     window_cycles = 600;
    int     packets;
    real    start_ns;
    real    rate;
    longint start_flits;

    hb_delay_min        = 63;
    hb_delay_max        = 63;
    hb_retire_percent   = 0;
    hb_retarget_percent = 0;
    hb_idle_percent     = 0;
    hb_credit_delay_max = 1;
    set_ready(100);
    bring_up('b100001);

    packets = (warmup_cycles + window_cycles + 100) / MAX_FLITS;
    for (int n = 0; n < packets; n++)
      send(make_write(0, NUM_PORTS - 1, MAX_FLITS, 0, F_REDIRECT));
    cycles(warmup_cycles);
    start_ns    = $realtime;
    start_flits = tx_flits[NUM_PORTS - 1];
    cycles(window_cycles);
    rate = 32.0 * real'(tx_flits[NUM_PORTS - 1] - start_flits) / ($realtime - start_ns);
    $display("acs_tb: egress %0d delivered %0.2f GB/s of redirected writes alone", NUM_PORTS - 1, rate);
    if (rate < 43.0)
      fail($sformatf("redirect_all: egress %0d delivered %0.2f GB/s, expected at least 43.0", NUM_PORTS - 1, rate));
    drain();
  endtask

  // Returns of two streams of one egress come back in the reverse of their
  // request order, beside direct writes, a retire and untracked items.
  task automatic test_returns_ooo();
    int reordered = hb_reordered;

    bring_up('b011010);
    hb_idle_percent = 0;
    set_ready(100);
    for (int n = 0; n < 6; n++) begin
      send(make_held(3, 1, 1 + n, 0, (n == 3) ? FATE_RETIRE : FATE_RETURN, 320 - 40 * n));
      send(make_write(3, 1, 2, 0, F_DIRECT));
    end
    for (int n = 0; n < 4; n++)
      send(make_held(4, 1, MAX_FLITS, 1, FATE_RETURN, 260 - 50 * n));
    for (int n = 0; n < 3; n++) begin
      acs_tlp tlp = make_write(1, 1, 3, 0, F_DIRECT);
      tlp.hb_delay = 90 + 60 * n;
      send(tlp);
    end
    drain();
    if (hb_reordered == reordered)
      fail("returns_ooo: no return came back out of order");
  endtask

  // ==========================================================================
  // fence_edge: an untracked write returned in the cycle just ahead of its
  // source's fence
  // ==========================================================================

  // Waits until the host bridge holds the packet of a TLP, or a source's
  // fence when the TLP is null, and returns it.
  task automatic wait_packet(acs_tlp tlp, int src, output hb_packet found, input int timeout = 600);
    longint start = cycle;
    found = null;
    forever begin
      foreach (hb_pending[i])
        if ((tlp != null && hb_pending[i].tlp == tlp) ||
            (tlp == null && hb_pending[i].fence && hb_pending[i].src == src))
          found = hb_pending[i];
      if (found != null)
        return;
      if (cycle - start > timeout) begin
        fail($sformatf("bench: the host bridge never held %s", (tlp != null) ? tlp.describe() : $sformatf("the fence of port %0d", src)));
        return;
      end
      @(posedge clk);
    end
  endtask

  localparam int BLOCK_PORT = 1;

  // Port 2 sends with tables_valid 0, so its write to window 1 + egress goes
  // upstream untracked and comes back to that egress. The host bridge sends
  // its last beat in the cycle before the fence. With a blocker, a direct
  // packet of port 1 fills the stalled egress's output first, so the write
  // waits in the hold buffer and fence_done must stay low. With a stall
  // alone, the write itself waits in the egress's output registers. A
  // direct write issued once tables_valid is set must leave after it.
  task automatic fence_round(int egress, int len, bit stalled, bit blocker);
    int          port = PROGRAM_PORT;
    int          status;
    logic [63:0] data;
    acs_tlp      untracked;
    acs_tlp      direct;
    acs_tlp      blocking;
    hb_packet    item;
    hb_packet    fence;
    longint      due;

    set_hold(1 << port);
    wait_fence(1 << port);
    ring_expect(OP_WRITE, port, TARGET_CONTROL, INDEX_CONTROL, 64'h2, STATUS_DONE);
    release_hold(1 << port);

    untracked = make_tlp(port, KIND_WRITE, len, 0, F_DIRECT, 0, 1 + egress);
    untracked.hb_delay = 100000;
    send(untracked);
    wait_packet(untracked, port, item);
    set_hold(1 << port);
    wait_packet(null, port, fence);
    if (item == null || fence == null)
      return;

    if (stalled)
      tx_ready_percent[egress] = 0;
    if (blocker) begin
      blocking = make_write(BLOCK_PORT, egress, MAX_FLITS, 0, F_DIRECT);
      send(blocking);
      while (!blocking.accepted)
        @(posedge clk);
      cycles(30);
    end

    // In the fault case the host bridge sends the fence first, against its
    // rule, and the checks below must see the write left behind.
    due         = cycle + 2;
    item.due    = fault_fence_first ? due + 1 : due;
    fence.due   = fault_fence_first ? due : due + len;
    fence.early = fault_fence_first;
    while (fence.sent < 0 && cycle < due + len + 100)
      @(posedge clk);
    if (fence.sent != item.sent + len)
      fail($sformatf("fence_edge: fence sent at cycle %0d, the write's last beat at %0d", fence.sent,
                     item.sent + len - 1));

    if (stalled) begin
      cycles(40);
      ring_read(port, TARGET_CONTROL, INDEX_STATUS, status, data);
      if (status == STATUS_DONE && data[1] && !sb.left.exists(untracked.id))
        fail($sformatf("fence_edge: fence_done while %s waits at egress %0d", untracked.describe(), egress));
      tx_ready_percent[egress] = 100;
    end
    wait_fence(1 << port);

    set_tables_valid(1 << port, 1);
    direct = make_write(port, egress, 1, 0, F_DIRECT);
    send(direct);
    release_hold(1 << port);
    wait_left(direct, 600);
    if (!sb.left.exists(untracked.id))
      fail($sformatf("fence_edge: %s left before %s", direct.describe(), untracked.describe()));
  endtask

  task automatic test_fence_edge();
    bring_up((1 << PROGRAM_PORT) | (1 << BLOCK_PORT));
    hb_idle_percent = 0;
    set_ready(100);
    fence_round(4, 1, 1, 1);
    fence_round(0, MAX_FLITS, 1, 1);
    fence_round(5, 1, 0, 0);
    drain();
  endtask

  // ==========================================================================
  // fence_stall: untracked writes held at a stalled egress at their fence
  // ==========================================================================

  // Clears tables_valid under a completed fence, so that the port sends
  // everything upstream untracked.
  task automatic drop_tables(int port);
    if (!models[port].tables_valid)
      return;
    set_hold(1 << port);
    wait_fence(1 << port);
    ring_expect(OP_WRITE, port, TARGET_CONTROL, INDEX_CONTROL, 64'h2, STATUS_DONE);
    release_hold(1 << port);
  endtask

  // Port 2 sends two one-flit writes upstream with tables_valid 0, and the
  // host bridge returns each 20 cycles after it arrived, untracked, to an
  // egress whose root port holds rp_tx_ready low from the start. The hold
  // is set about 300 cycles later, and its fence returns after both writes.
  // fence_done must stay low until both have left, whether they wait in the
  // output registers or, behind a direct packet of port 1, in the hold
  // buffer.
  task automatic stall_round(int egress, bit blocker);
    int          port = PROGRAM_PORT;
    int          status;
    logic [63:0] data;
    acs_tlp      writes [2];
    acs_tlp      blocking;
    int          fences;

    drop_tables(port);
    tx_ready_percent[egress] = 0;
    cycles(4);
    if (blocker) begin
      blocking = make_write(BLOCK_PORT, egress, MAX_FLITS, 0, F_DIRECT);
      send(blocking);
      while (!blocking.accepted)
        @(posedge clk);
      cycles(30);
    end

    foreach (writes[i]) begin
      writes[i] = make_tlp(port, KIND_WRITE, 1, 0, F_DIRECT, 0, 1 + egress);
      writes[i].hb_delay = 20;
      send(writes[i]);
    end
    wait_rx_idle();
    cycles(300);
    fences = hb_fences;
    void'(ring_post(OP_WRITE, port, TARGET_CONTROL, INDEX_CONTROL, 64'h2));
    ring_sync();

    // Status polled every 300 cycles while the root port is stalled
    for (int poll = 0; poll < 4; poll++) begin
      cycles(300);
      foreach (writes[i])
        if (sb.left.exists(writes[i].id))
          fail($sformatf("fence_stall: %s left rp%0d_tx while rp%0d_tx_ready was low", writes[i].describe(),
                         egress, egress));
      ring_read(port, TARGET_CONTROL, INDEX_STATUS, status, data);
      if (status == STATUS_DONE && data[1])
        fail($sformatf("fence_stall: fence_done at poll %0d while two writes wait at egress %0d%s", poll, egress,
                       blocker ? " behind a direct packet" : ""));
    end
    if (hb_fences == fences || hb_busy() > 0)
      fail("fence_stall: the host bridge has not returned the fence");

    tx_ready_percent[egress] = 100;
    wait_fence(1 << port);
    foreach (writes[i])
      if (!sb.left.exists(writes[i].id))
        fail($sformatf("fence_stall: fence_done before %s left", writes[i].describe()));
    release_hold(1 << port);
  endtask

  // The write of fence_edge's timing first, with its egress stalled after
  // the fence has gone up
  task automatic test_fence_stall();
    bring_up((1 << PROGRAM_PORT) | (1 << BLOCK_PORT));
    hb_idle_percent = 0;
    set_ready(100);
    fence_round(4, 1, 1, 0);
    stall_round(4, 0);
    stall_round(0, 1);
    drain();
  endtask

  // ==========================================================================
  // up_credits: upstream rate with the host bridge's credits back after a
  // fixed delay
  // ==========================================================================

  localparam int CREDIT_PORT = 3;
  localparam int CREDIT_LOOP = 11;

  // Back-to-back writes of one length go upstream from a port with
  // tables_valid 0 to the host's window, which the host bridge consumes. A
  // credit pulse is driven at the edge CREDIT_LOOP - 1 after the one that
  // took its beat, so the unit samples it CREDIT_LOOP edges after the beat.
  task automatic upstream_rate(int len, output real rate);
    int warmup_cycles = 100;
    int window_cycles = 400;
    int beats         = 0;

    hb_credit_delay_min = CREDIT_LOOP - 1;
    hb_credit_delay_max = CREDIT_LOOP - 1;
    for (int n = 0; n < (warmup_cycles + window_cycles + 100) / len; n++)
      send(make_tlp(CREDIT_PORT, KIND_WRITE, len, 0, F_DIRECT, 0, WINDOW_HOST));
    cycles(warmup_cycles);
    repeat (window_cycles) begin
      @(posedge clk);
      if (up_valid[CREDIT_PORT])
        beats++;
    end
    rate = real'(beats) / real'(window_cycles);
    $display("acs_tb: hb_up%0d carried %0d beats in %0d cycles of %0d-beat writes, %0.3f a cycle, with %0d credits back after %0d edges",
             CREDIT_PORT, beats, window_cycles, len, rate, UP_CREDITS, CREDIT_LOOP);
    drain();
  endtask

  // One-beat writes and writes of 256 bytes (eight beats)
  task automatic test_up_credits();
    int  lengths [2] = '{1, MAX_FLITS};
    real rate;

    drop_tables(CREDIT_PORT);
    set_ready(100);
    foreach (lengths[i]) begin
      upstream_rate(lengths[i], rate);
      if (rate < 1.0)
        fail($sformatf("up_credits: hb_up%0d carried %0.3f beats a cycle of %0d-beat writes, expected 1.000",
                       CREDIT_PORT, rate, lengths[i]));
    end
  endtask

  // ==========================================================================
  // boundary_edge: a boundary of every search level read back, and keys on
  // both sides of boundaries with low bits set
  // ==========================================================================

  localparam int EDGE_PORT = 1;

  function automatic acs_tlp make_keyed(int src, logic [45:0] key);
    acs_tlp tlp = make_tlp(src, KIND_WRITE, 1, 0, F_DIRECT, 0, 1);
    tlp.hdr[95:50] = key;
    return tlp;
  endfunction

  function automatic logic [63:0] window_to(int port);
    logic [63:0] word = rng.word();
    word[3:0] = {3'(port), 1'b1};
    return word;
  endfunction

  // Levels 1 to 5 hold boundaries 63, 31, 15, 7 and 3 among others, level 6
  // holds 4n + 1 and level 7 holds 2n.
  task automatic test_boundary_edge();
    int          port        = EDGE_PORT;
    int          levels [7]  = '{63, 31, 15, 7, 3, 1, 0};
    int          edges [2]   = '{15, 47};
    int          lower       = (port + 1) % NUM_PORTS;
    int          upper       = (port + 2) % NUM_PORTS;
    logic [45:0] bound [2];
    acs_tlp      below [2];
    acs_tlp      above [2];

    // Once a run has failed, this program and the three below are skipped,
    // since their rounds would only wait out their time-outs behind the fault.
    if (error_count != 0)
      return;

    bring_up(1 << port);
    hb_idle_percent = 0;
    set_ready(100);
    set_hold(1 << port);
    wait_fence(1 << port);
    foreach (levels[i])
      void'(ring_post(OP_READ, port, TARGET_BOUNDARY, levels[i], '0));

    // Boundaries 15 and 47 are compared at level 3, one on each side of its
    // pair. Each moves to an odd value inside its neighbours, so that the key
    // just below it differs from it in bit 0 alone.
    foreach (edges[i]) begin
      int          k    = edges[i];
      logic [45:0] low  = models[port].get(TARGET_BOUNDARY, k - 1)[45:0];
      logic [45:0] high = models[port].get(TARGET_BOUNDARY, k + 1)[45:0];
      bound[i] = (low + 46'd1 + 46'(rng.word() % 64'(high - low - 46'd2))) | 46'd1;
      void'(ring_post(OP_WRITE, port, TARGET_BOUNDARY, k, {18'd0, bound[i]}));
      void'(ring_post(OP_WRITE, port, TARGET_WINDOW, k, window_to(lower)));
      void'(ring_post(OP_WRITE, port, TARGET_WINDOW, k + 1, window_to(upper)));
    end
    ring_sync();
    release_hold(1 << port);

    foreach (edges[i]) begin
      below[i] = make_keyed(port, bound[i] - 46'd1);
      above[i] = make_keyed(port, bound[i]);
      send(below[i]);
      send(above[i]);
    end
    foreach (edges[i]) begin
      wait_left(below[i], 600);
      wait_left(above[i], 600);
      if (below[i].dest != lower || above[i].dest != upper)
        fail($sformatf("bench: keys at boundary %0d routed by the model to %0d and %0d", edges[i],
                       below[i].dest, above[i].dest));
    end
    drain(4000);
  endtask

  // ==========================================================================
  // fence_depart: a fence held only by tracked packets that have left their
  // entries and wait at a stalled egress
  // ==========================================================================

  localparam int DEPART_PORT   = 3;
  localparam int DEPART_EGRESS = 0;

  // The packets reach the stalled egress before the hold is set, so at the
  // fence no entry of the port is left and only the packets on their way out
  // can keep fence_done low.
  task automatic depart_round(acs_tlp tlps [$], string what);
    int          port   = DEPART_PORT;
    int          egress = DEPART_EGRESS;
    int          status;
    int          fences;
    logic [63:0] data;

    tx_ready_percent[egress] = 0;
    cycles(4);
    foreach (tlps[i])
      send(tlps[i]);
    wait_rx_idle();
    cycles(200);
    fences = hb_fences;
    set_hold(1 << port);

    for (int poll = 0; poll < 3; poll++) begin
      cycles(100);
      foreach (tlps[i])
        if (sb.left.exists(tlps[i].id))
          fail($sformatf("fence_depart: %s left rp%0d_tx while rp%0d_tx_ready was low", tlps[i].describe(),
                         egress, egress));
      ring_read(port, TARGET_CONTROL, INDEX_STATUS, status, data);
      if (status == STATUS_DONE && data[1])
        fail($sformatf("fence_depart: fence_done at poll %0d while port %0d has %s waiting at egress %0d",
                       poll, port, what, egress));
    end
    if (hb_fences == fences || hb_busy() > 0)
      fail("fence_depart: the host bridge has not returned the fence");

    tx_ready_percent[egress] = 100;
    wait_fence(1 << port);
    foreach (tlps[i])
      if (!sb.left.exists(tlps[i].id))
        fail($sformatf("fence_depart: fence_done before %s left", tlps[i].describe()));
    release_hold(1 << port);
  endtask

  // A returned redirect is taken by the scheduler while no peer packet is
  // at the egress's input. Eight one-flit writes fill the output registers,
  // the output queue and the feed's descriptors.
  task automatic test_fence_depart();
    acs_tlp tlps [$];

    if (error_count != 0)
      return;

    bring_up(1 << DEPART_PORT);
    hb_idle_percent = 0;
    set_ready(100);

    tlps.push_back(make_held(DEPART_PORT, DEPART_EGRESS, 1, 0, FATE_RETURN, 20));
    depart_round(tlps, "a returned redirect");

    tlps.delete();
    for (int n = 0; n < 8; n++)
      tlps.push_back(make_write(DEPART_PORT, DEPART_EGRESS, 1, 0, F_DIRECT));
    depart_round(tlps, "eight one-flit writes");
    drain();
  endtask

  // ==========================================================================
  // stream_order: every stream of every egress around its entries, with
  // one-flit bursts, reads behind redirected writes, redirected reads and
  // retire notices
  // ==========================================================================

  localparam int POSTED_ENTRIES = 11;
  localparam int READ_ENTRIES   = 2;

  // One-flit writes at one a cycle, each source to the port k on from it,
  // so that several entries of a stream wait for their data at once. Each
  // stream goes twice round its entries.
  task automatic stream_bursts();
    for (int k = 1; k < NUM_PORTS; k++)
      for (int vc = 0; vc < NUM_VC; vc++) begin
        for (int s = 0; s < NUM_PORTS; s++)
          for (int n = 0; n < 2 * POSTED_ENTRIES + 2; n++)
            send(make_write(s, (s + k) % NUM_PORTS, 1, vc, F_DIRECT));
        wait_rx_idle(3000);
      end
    if (error_count == 0)
      drain(4000);
  endtask

  // Each read follows a redirected write, and the second write returns
  // later than the first, so each read entry of a stream is at the head
  // while a posted write ahead of it still waits.
  task automatic stream_reads_behind(int vc);
    for (int s = 0; s < NUM_PORTS; s++)
      for (int d = 0; d < NUM_PORTS; d++)
        if (s != d) begin
          send(make_held(s, d, 1, vc, FATE_RETURN, 120));
          send(make_read(s, d, vc));
          send(make_held(s, d, 1, vc, FATE_RETURN, 260));
          send(make_read(s, d, vc));
        end
    wait_rx_idle(3000);
    if (error_count == 0)
      drain(4000);
  endtask

  // A redirected read in each read entry, a retire notice in each posted
  // entry, and a direct write behind them that must still leave
  task automatic stream_returns(int vc);
    for (int s = 0; s < NUM_PORTS; s++)
      for (int d = 0; d < NUM_PORTS; d++)
        if (s != d) begin
          for (int n = 0; n < READ_ENTRIES; n++) begin
            acs_tlp tlp = make_tlp(s, KIND_READ, 0, vc, F_REDIRECT, 0, 1 + d);
            tlp.hb_fate  = FATE_RETURN;
            tlp.hb_delay = 30;
            send(tlp);
          end
          for (int n = 0; n < POSTED_ENTRIES; n++)
            send(make_held(s, d, 1, vc, FATE_RETIRE, 20));
          send(make_write(s, d, 1, vc, F_DIRECT));
        end
    wait_rx_idle(3000);
    if (error_count == 0)
      drain(4000);
  endtask

  task automatic test_stream_order();
    int retired = sb.retired;

    if (error_count != 0)
      return;

    bring_up(ALL_PORTS);
    hb_idle_percent = 0;
    set_ready(100);
    // A stuck stream stalls every later round, so the first error ends
    // the program.
    stream_bursts();
    for (int vc = 0; vc < NUM_VC && error_count == 0; vc++) begin
      stream_reads_behind(vc);
      if (error_count == 0)
        stream_returns(vc);
    end
    if (error_count != 0)
      return;
    if (sb.retired - retired != NUM_VC * NUM_PORTS * (NUM_PORTS - 1) * POSTED_ENTRIES)
      fail($sformatf("stream_order: %0d retire notices, expected %0d", sb.retired - retired,
                     NUM_VC * NUM_PORTS * (NUM_PORTS - 1) * POSTED_ENTRIES));
  endtask

  // ==========================================================================
  // hold_phase: the last pool slots of an egress taken by one-flit writes
  // while untracked returns stream in beside them
  // ==========================================================================

  localparam int PHASE_EGRESS = 4;

  // Late redirects of port 1 hold eleven of the fourteen pool slots, so port
  // 0's one-flit writes share the last three. Port 4's writes to its own
  // window come back to the same egress as untracked eight-beat returns,
  // which keep the feed busy and give the direct writes first beats in both
  // banks, so most of them are read back from the hold buffer.
  task automatic test_hold_phase();
    acs_tlp moving [$];

    if (error_count != 0)
      return;

    bring_up('b010011);
    hb_idle_percent  = 0;
    hb_untracked_min = 0;
    hb_untracked_max = 8;
    set_ready(100);
    for (int n = 0; n < 11; n++)
      send(make_held(1, PHASE_EGRESS, 1, n % 2, FATE_RETURN, 600));
    wait_rx_idle();
    cycles(40);

    for (int n = 0; n < 16; n++)
      moving.push_back(make_write(PHASE_EGRESS, PHASE_EGRESS, MAX_FLITS, 0, F_DIRECT));
    for (int n = 0; n < 40; n++)
      moving.push_back(make_write(0, PHASE_EGRESS, 1, 0, F_DIRECT));
    foreach (moving[i])
      send(moving[i]);
    foreach (moving[i])
      wait_left(moving[i], 1200);
    drain();
  endtask

  // ==========================================================================
  // table_bits: table words with every bit 0 and 1, and keys next to
  // boundaries whose low-order bits are set
  // ==========================================================================

  localparam int LOW_PORT    = 0;
  localparam int MIDDLE_PORT = 3;
  localparam int WORD_FUNC   = 'h30;
  localparam int WORD_WINDOW = 100;

  function automatic logic [45:0] standard_boundary(int index);
    return 46'(index + 1) << KEY_SHIFT;
  endfunction

  task automatic keyed_writes(int src, logic [45:0] boundary, int below);
    acs_tlp tlps [$];
    for (int k = below; k >= 0; k--)
      tlps.push_back(make_keyed(src, boundary - 46'(k)));
    foreach (tlps[i])
      send(tlps[i]);
    foreach (tlps[i])
      wait_left(tlps[i], 600);
  endtask

  // Ports 0 and 3 store a random word and its complement at a function and
  // a window that no traffic uses, and read them back. Port 0 then moves
  // level-5 boundaries 3 and 11 up by 3, which sets their two lowest bits,
  // and maps windows 11 and 12 to ports 4 and 5. Port 3 moves boundary 1 up
  // by 2^33. Keys at each boundary and just below it must land in the
  // windows that the model gives. Both hold sessions are shared with the
  // ports' bring-up and the boundaries' restore.
  task automatic test_table_bits();
    int          ports = (1 << LOW_PORT) | (1 << MIDDLE_PORT);
    logic [45:0] low_moved [2];
    logic [45:0] middle_moved;

    set_ready(100);
    low_moved[0] = standard_boundary(3) | 46'd3;
    low_moved[1] = standard_boundary(11) | 46'd3;
    middle_moved = standard_boundary(1) | (46'd1 << 33);

    set_hold(ports);
    wait_fence(ports);
    program_standard(ports);
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [63:0] policy = rng.word();
      logic [63:0] window = rng.word();
      if (!ports[p])
        continue;
      void'(ring_post(OP_WRITE, p, TARGET_POLICY, WORD_FUNC, policy));
      void'(ring_post(OP_WRITE, p, TARGET_POLICY, WORD_FUNC + 1, ~policy));
      void'(ring_post(OP_WRITE, p, TARGET_WINDOW, WORD_WINDOW, window));
      void'(ring_post(OP_WRITE, p, TARGET_WINDOW, WORD_WINDOW + 1, ~window));
      void'(ring_post(OP_READ, p, TARGET_POLICY, WORD_FUNC, '0));
      void'(ring_post(OP_READ, p, TARGET_POLICY, WORD_FUNC + 1, '0));
      void'(ring_post(OP_READ, p, TARGET_WINDOW, WORD_WINDOW, '0));
      void'(ring_post(OP_READ, p, TARGET_WINDOW, WORD_WINDOW + 1, '0));
    end
    void'(ring_post(OP_WRITE, LOW_PORT, TARGET_BOUNDARY, 3, {18'd0, low_moved[0]}));
    void'(ring_post(OP_WRITE, LOW_PORT, TARGET_BOUNDARY, 11, {18'd0, low_moved[1]}));
    void'(ring_post(OP_WRITE, LOW_PORT, TARGET_WINDOW, 11, {60'd0, 3'd4, 1'b1}));
    void'(ring_post(OP_WRITE, LOW_PORT, TARGET_WINDOW, 12, {60'd0, 3'd5, 1'b1}));
    void'(ring_post(OP_WRITE, MIDDLE_PORT, TARGET_BOUNDARY, 1, {18'd0, middle_moved}));
    ring_sync();
    set_tables_valid(ports, 1);
    release_hold(ports);

    keyed_writes(LOW_PORT, low_moved[0], 3);
    keyed_writes(LOW_PORT, low_moved[1], 3);
    keyed_writes(MIDDLE_PORT, middle_moved, 1);
    keyed_writes(MIDDLE_PORT, standard_boundary(1) + 46'd1, 0);

    set_hold(ports);
    wait_fence(ports);
    void'(ring_post(OP_WRITE, LOW_PORT, TARGET_BOUNDARY, 3, {18'd0, standard_boundary(3)}));
    void'(ring_post(OP_WRITE, LOW_PORT, TARGET_BOUNDARY, 11, {18'd0, standard_boundary(11)}));
    void'(ring_post(OP_WRITE, MIDDLE_PORT, TARGET_BOUNDARY, 1, {18'd0, standard_boundary(1)}));
    ring_sync();
    release_hold(ports);
    drain();
  endtask

  // ==========================================================================
  // stream_credits: posted entries of a stream held upstream
  // ==========================================================================

  localparam int CREDIT_SRC  = 5;
  localparam int CREDIT_DEST = 4;

  function automatic bit hb_holds(acs_tlp tlp);
    foreach (hb_pending[i])
      if (hb_pending[i].tlp == tlp && hb_pending[i].tracked)
        return 1;
    return 0;
  endfunction

  // Port 5 sends twelve redirected writes to egress 4 on VC 1 and the host
  // bridge keeps every return. The stream has eleven posted entry credits,
  // so the twelfth write must wait in the top's request queue until the
  // first one has returned and left.
  task automatic test_stream_credits();
    acs_tlp held [12];

    bring_up(1 << CREDIT_SRC);
    hb_idle_percent = 0;
    set_ready(100);
    foreach (held[i]) begin
      held[i] = make_held(CREDIT_SRC, CREDIT_DEST, 1, 1, FATE_RETURN, 100000);
      send(held[i]);
    end
    for (int i = 0; i < 11; i++)
      wait_held(held[i]);
    cycles(200);
    if (hb_holds(held[11]))
      fail($sformatf("stream_credits: 12 redirected writes of port %0d to egress %0d VC 1 granted at once",
                     CREDIT_SRC, CREDIT_DEST));

    hb_schedule(held[0], cycle);
    wait_held(held[11], 600);
    foreach (held[i])
      hb_schedule(held[i], cycle);
    drain();
  endtask

  // ==========================================================================
  // return_headers: returned writes in every posted entry of a stream
  // ==========================================================================

  // Eleven redirected writes of port 2 to egress 5 on VC 1 follow each
  // other, so whatever the stream's position, one fills each of its posted
  // entries and leaves with the header stored there.
  task automatic test_return_headers();
    bring_up(1 << PROGRAM_PORT);
    set_ready(100);
    for (int n = 0; n < 11; n++)
      send(make_held(PROGRAM_PORT, 5, 1 + n % MAX_FLITS, 1, FATE_RETURN, 63));
    drain();
  endtask

  // ==========================================================================
  // bypass_fallback: a stalled bypass read back from its slot while the
  // return lane writes
  // ==========================================================================

  localparam int FALLBACK_EGRESS = 5;

  // Eleven redirected writes of port 1 are held upstream and fill pool slots
  // 0 to 10 of egress 5, so each direct 8-beat write of port 2 takes slot
  // 11. The root port holds rp_tx_ready low, so the write starts on the
  // bypass and the rest is read back from its slot. Each round returns the
  // next held write one cycle later against the direct write, so a return
  // beat meets the direct write's first beat at a different beat of the
  // return, which sweeps the bank that the first beat takes.
  task automatic test_bypass_fallback();
    acs_tlp held [11];
    acs_tlp direct;

    bring_up('b000110);
    hb_idle_percent = 0;
    set_ready(100);
    foreach (held[i]) begin
      held[i] = make_held(1, FALLBACK_EGRESS, MAX_FLITS, 0, FATE_RETURN, 100000);
      send(held[i]);
    end
    foreach (held[i])
      wait_held(held[i]);
    cycles(20);

    for (int round = 1; round < 11; round++) begin
      tx_ready_percent[FALLBACK_EGRESS] = 0;
      cycles(2);
      direct = make_write(PROGRAM_PORT, FALLBACK_EGRESS, MAX_FLITS, 0, F_DIRECT);
      send(direct);
      while (direct.sop_cycle < 0)
        @(posedge clk);
      hb_schedule(held[round], direct.sop_cycle + 5 + round);
      cycles(45);
      tx_ready_percent[FALLBACK_EGRESS] = 100;
      wait_left(direct, 200);

      // The next write bypasses only once this one has left whole.
      cycles(16);
    end

    hb_schedule(held[0], cycle);
    drain();
  endtask

  // ==========================================================================
  // fence_own_egress: untracked writes returned to their source's own
  // stalled egress at its fence
  // ==========================================================================

  localparam int OWN_PORT   = 1;
  localparam int OWN_DIRECT = 2;

  // A write whose key lies in the host bridge's window of an egress, so an
  // untracked return goes there whatever the partition's boundaries hold
  function automatic acs_tlp make_returned(int src, int egress, int len);
    acs_tlp tlp = make_tlp(src, KIND_WRITE, len, 0, F_DIRECT, 0, 1 + egress);
    tlp.hdr[95:50] = (46'(1 + egress) << KEY_SHIFT) | 46'(rng.word() % (64'd1 << KEY_SHIFT));
    return tlp;
  endfunction

  function automatic int waiting(acs_tlp tlps [2]);
    int count = 0;
    foreach (tlps[i])
      if (!sb.left.exists(tlps[i].id))
        count++;
    return count;
  endfunction

  // Port 1 sends two one-flit writes with tables_valid 0, and the host
  // bridge returns both untracked to egress 1, whose root port holds
  // rp_tx_ready low. The hold follows 300 cycles later and status is read
  // every 300 cycles, with the stall lifted after the third read. Software
  // acts on the first fence_done that it reads: it sets tables_valid, and
  // the next write goes direct to egress 2. That write must leave after
  // both returns.
  task automatic test_fence_own_egress();
    int          port  = OWN_PORT;
    int          other = OWN_DIRECT;
    int          status;
    logic [63:0] data;
    bit          done = 0;
    acs_tlp      writes [2];
    acs_tlp      direct;

    bring_up(1 << port);
    hb_idle_percent = 0;
    set_ready(100);
    drop_tables(port);
    tx_ready_percent[port] = 0;
    cycles(4);

    foreach (writes[i]) begin
      writes[i] = make_returned(port, port, 1);
      writes[i].hb_delay = 20;
      send(writes[i]);
    end
    wait_rx_idle();
    cycles(300);
    void'(ring_post(OP_WRITE, port, TARGET_CONTROL, INDEX_CONTROL, 64'h2));
    ring_sync();

    // Status polls
    for (int poll = 0; poll < 6 && !done; poll++) begin
      if (poll == 3)
        tx_ready_percent[port] = 100;
      cycles(300);
      foreach (writes[i])
        if (poll < 3 && sb.left.exists(writes[i].id))
          fail($sformatf("fence_own_egress: %s left rp%0d_tx while rp%0d_tx_ready was low", writes[i].describe(),
                         port, port));
      ring_read(port, TARGET_CONTROL, INDEX_STATUS, status, data);
      done = status == STATUS_DONE && data[1];
      if (done && waiting(writes) > 0)
        fail($sformatf("fence_own_egress: fence_done at poll %0d while %0d untracked writes of port %0d wait at its own egress",
                       poll, waiting(writes), port));
    end
    if (!done) begin
      fail($sformatf("fence_own_egress: no fence_done after rp%0d_tx_ready was raised", port));
      return;
    end
    sb.fence_observed(port);

    // Direct write under the new tables
    set_tables_valid(1 << port, 1);
    direct = make_write(port, other, 1, 0, F_DIRECT);
    send(direct);
    release_hold(1 << port);
    wait_left(direct, 600);
    if (direct.route != ROUTE_DIRECT || direct.dest != other)
      fail($sformatf("bench: %s not routed direct to egress %0d", direct.describe(), other));
    if (waiting(writes) > 0)
      fail($sformatf("fence_own_egress: %s left rp%0d_tx while %0d earlier untracked writes of port %0d wait at egress %0d (rule 8)",
                     direct.describe(), other, waiting(writes), port, port));
    tx_ready_percent[port] = 100;
    drain();
  endtask

  // ==========================================================================
  // fence_flow: a fence returned in the middle of a steady flow of untracked
  // items into one egress
  // ==========================================================================

  localparam int FLOW_PORT    = 1;
  localparam int FLOW_EGRESS  = 4;
  localparam int FLOW_START   = 1500;
  localparam int FLOW_AHEAD   = 24;
  localparam int FLOW_POLL    = 50;

  bit flow_on;

  // Cycles allowed from the last pre-fence beat on rp4_tx to a read that
  // shows fence_done. The fence completes four edges after that beat, and
  // with a poll every 50 cycles and a status read of about 90 cycles on the ring
  // clock of run A it is read within about 200. The bound there is about
  // 400 cycles, and a slower ring clock adds two frames.
  function automatic int flow_bound();
    return 250 + 2 * int'(60.0 * ring_period_ns / period_ns);
  endfunction

  // Keeps FLOW_AHEAD eight-beat writes of the other ports on their way to
  // egress 4 while flow_on is set, so that the host bridge always has the
  // next one when a return credit comes back.
  task automatic flow_feed();
    longint base = tx_packets[FLOW_EGRESS];
    int     sent = 0;
    while (flow_on) begin
      for (int p = 0; p < NUM_PORTS; p++)
        if (p != FLOW_PORT && rx_queue[p].size() == 0 && sent - (tx_packets[FLOW_EGRESS] - base) < FLOW_AHEAD) begin
          acs_tlp tlp = make_returned(p, FLOW_EGRESS, MAX_FLITS);
          tlp.hb_delay = 20;
          send(tlp);
          sent++;
        end
      @(posedge clk);
    end
  endtask

  // Every port has tables_valid 0 and root port 4 takes a beat every other
  // cycle. The other ports' writes come back untracked to egress 4 after 20
  // cycles. Port 1 sends two writes to the host and sets update_hold, and
  // its fence is returned mid-flow. fence_done must follow the last beat of
  // the last untracked item returned ahead of the fence within flow_bound()
  // cycles, and must not show before that beat.
  task automatic test_fence_flow();
    int          port   = FLOW_PORT;
    int          egress = FLOW_EGRESS;
    int          valid  = ALL_PORTS & ~not_valid(ALL_PORTS);
    int          bound  = flow_bound();
    int          status;
    bit          done   = 0;
    logic [63:0] data;
    longint      start;
    longint      last_beat = -1;
    longint      packets_at_beat;
    acs_tlp      last;
    acs_tlp      writes [2];
    hb_packet    fence;

    hb_idle_percent     = 0;
    hb_credit_delay_min = 2;
    hb_credit_delay_max = 2;
    set_ready(100);
    if (valid != 0) begin
      set_hold(valid);
      wait_fence(valid);
      set_tables_valid(valid, 0);
      release_hold(valid);
    end
    tx_toggle[egress] = 1;

    flow_on = 1;
    fork
      flow_feed();
    join_none
    cycles(FLOW_START);

    // Hold with the fence kept at the host bridge until it is found
    foreach (writes[i]) begin
      writes[i] = make_tlp(port, KIND_WRITE, 1, 0, F_DIRECT, 0, WINDOW_HOST);
      send(writes[i]);
    end
    foreach (writes[i])
      while (!writes[i].accepted)
        @(posedge clk);
    hb_fence_hold = 1;
    void'(ring_post(OP_WRITE, port, TARGET_CONTROL, INDEX_CONTROL, 64'h2));
    wait_packet(null, port, fence);
    hb_fence_hold = 0;
    if (fence == null) begin
      flow_on = 0;
      return;
    end
    fence.due = cycle + 20;
    start     = cycle;

    fork
      // Last pre-fence item out of rp4_tx. Sampled at the falling edge, so
      // that the host bridge and the root port sink have both moved on.
      begin
        acs_list #(acs_tlp) returned = sb.untracked[egress];
        while (fence.sent < 0 && cycle - start < 2000)
          @(negedge clk);
        if (fence.sent < 0 || returned.size() == 0) begin
          fail($sformatf("fence_flow: no untracked item at egress %0d when the fence was returned", egress));
        end else begin
          last = returned.get(returned.size() - 1);
          while (!(sb.left.exists(last.id) && tx_current[egress] != last) && cycle - start < 4000)
            @(negedge clk);
          last_beat       = cycle;
          packets_at_beat = tx_packets[egress];
        end
      end

      // Status polls
      begin
        while (!done) begin
          ring_read(port, TARGET_CONTROL, INDEX_STATUS, status, data);
          done = status == STATUS_DONE && data[1];
          if (done && last_beat < 0) begin
            fail($sformatf("fence_flow: fence_done before the last item returned ahead of the fence left rp%0d_tx",
                           egress));
          end else if (done) begin
            $display("acs_tb: fence_flow: fence_done read %0d cycles after the last pre-fence beat on rp%0d_tx",
                     cycle - last_beat, egress);
          end else if (last_beat >= 0 && cycle - last_beat > bound) begin
            fail($sformatf("fence_flow: fence_done still 0 %0d cycles after the last pre-fence beat on rp%0d_tx, %0d packets later",
                           cycle - last_beat, egress, tx_packets[egress] - packets_at_beat));
            break;
          end else if (cycle - start > 4000) begin
            fail($sformatf("fence_flow: neither fence_done nor the last pre-fence item at rp%0d_tx in 4000 cycles",
                           egress));
            break;
          end else begin
            cycles(FLOW_POLL);
          end
        end
      end
    join

    // Flow stopped, then the fence taken and the hold released
    flow_on = 0;
    drain();
    wait_fence(1 << port);
    release_hold(1 << port);
  endtask
