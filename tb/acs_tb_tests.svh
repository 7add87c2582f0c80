// ============================================================================
// acs_tb_tests.svh : test programs of the acs_top testbench
// ============================================================================

  localparam int ALL_PORTS = 'b111111;

  // ==========================================================================
  // workload: latency of every pair, then sustained permutation traffic
  // ==========================================================================

  task automatic test_workload();
    int     window_cycles;
    int     redirect_every;
    int     warmup_cycles = 1500;
    int     packets;
    int     worst_src  = -1;
    int     worst_dest = -1;
    int     worst_len  = 0;
    real    start_ns;
    real    end_ns;
    real    lowest = 1.0e9;
    longint start_flits [NUM_PORTS];

    if (!$value$plusargs("window=%d", window_cycles))
      window_cycles = 4000;
    if (!$value$plusargs("hb_delay=%d", hb_delay_min))
      hb_delay_min = 64;
    hb_delay_max        = hb_delay_min;
    hb_retire_percent   = 0;
    hb_retarget_percent = 0;
    hb_idle_percent     = 0;
    hb_credit_delay_max = 1;
    set_ready(100);
    bring_up(ALL_PORTS);

    // Latency of a lone direct write, for every pair and both lengths
    for (int s = 0; s < NUM_PORTS; s++)
      for (int d = 0; d < NUM_PORTS; d++) begin
        if (s == d)
          continue;
        for (int i = 0; i < 2; i++) begin
          int     len = (i == 0) ? 1 : MAX_FLITS;
          acs_tlp tlp = make_write(s, d, len, 0, F_DIRECT);
          longint start = cycle;
          tlp.measure = 1;
          send(tlp);
          while (tlp.latency < 0 && cycle - start < 400)
            @(posedge clk);
          if (tlp.latency < 0)
            fail($sformatf("latency: %s never arrived", tlp.describe()));
          else if (tlp.latency >= sb.latency_max) begin
            worst_src  = s;
            worst_dest = d;
            worst_len  = len;
          end
          if (tlp.latency > LATENCY_LIMIT)
            fail($sformatf("latency: %s took %0d cycles, limit %0d", tlp.describe(), tlp.latency, LATENCY_LIMIT));
          cycles(6);
        end
      end
    $display("acs_tb: worst direct write latency %0d cycles, port %0d to %0d, %0d flits, over %0d writes",
             sb.latency_max, worst_src, worst_dest, worst_len, sb.latency_count);
    $display("FIGURE peer_latency_max_cycles %0d", sb.latency_max);

    // Port s writes to port 5-s, one flit a cycle, an eighth of the writes
    // redirected and staggered by source so that returns do not collide.
    packets = (warmup_cycles + window_cycles + 800) / MAX_FLITS;
    if (!$value$plusargs("redirect_every=%d", redirect_every))
      redirect_every = 8;
    for (int s = 0; s < NUM_PORTS; s++)
      for (int n = 0; n < packets; n++)
        send(make_write(s, NUM_PORTS - 1 - s, MAX_FLITS, s % 2,
                        (redirect_every > 0 && n % redirect_every == s) ? F_REDIRECT : F_DIRECT));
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
    if (sb.retired != 0 || (redirect_every > 0 && hb_fates[FATE_RETURN] == 0))
      fail("workload: redirected writes were not all returned");
    drain();
  endtask

  // ==========================================================================
  // hold_fill: crossed one-flit streams, then a stream filled behind a late
  // redirect while the root port toggles ready
  // ==========================================================================

  task automatic test_hold_fill();
    acs_tlp head;
    int     deepest;
    longint start [NUM_PORTS];

    bring_up(ALL_PORTS);

    // Ports 0 and 3 write to each other, one flit each cycle
    hb_idle_percent = 0;
    set_ready(100);
    for (int n = 0; n < 700; n++) begin
      send(make_write(0, 3, 1, 0, F_DIRECT));
      send(make_write(3, 0, 1, 0, F_DIRECT));
    end
    cycles(150);
    foreach (start[p])
      start[p] = tx_packets[p];
    cycles(500);
    for (int i = 0; i < 2; i++) begin
      int p = (i == 0) ? 0 : 3;
      $display("acs_tb: egress %0d took %0d one-flit writes in 500 cycles", p, tx_packets[p] - start[p]);
      if (tx_packets[p] - start[p] < 495)
        fail($sformatf("crossed one-flit writes: egress %0d took %0d in 500 cycles, expected one a cycle",
                       p, tx_packets[p] - start[p]));
    end
    drain();

    // Redirected head returns after 1500 cycles while its stream fills
    tx_ready_percent[4] = 50;
    head = make_write(1, 4, MAX_FLITS, 0, F_REDIRECT);
    head.hb_fate  = FATE_RETURN;
    head.hb_delay = 1500;
    send(head);
    for (int n = 0; n < 36; n++) begin
      if (n % 9 == 4)
        send(make_tlp(1, KIND_READ, 0, 0, F_DIRECT, 0, 5));
      else
        send(make_write(1, 4, (n % 2 == 1) ? 1 : MAX_FLITS, 0, F_DIRECT));
    end
    for (int n = 0; n < 16; n++)
      send(make_write(2, 4, MAX_FLITS, 1, F_DIRECT));
    for (int n = 0; n < 8; n++)
      send(make_write(5, 4, 4, 0, F_REDIRECT));
    rx_stall_cycles[1] = 0;
    deepest = 0;
    repeat (1400) begin
      @(posedge clk);
      if (sb.stream_depth(4, 1, 0) > deepest)
        deepest = sb.stream_depth(4, 1, 0);
    end
    $display("acs_tb: stream 1/0 at egress 4 reached %0d entries, port 1 held back %0d cycles",
             deepest, rx_stall_cycles[1]);
    if (deepest < 10)
      fail($sformatf("hold fill: stream reached only %0d entries", deepest));
    if (rx_stall_cycles[1] < 200)
      fail("hold fill: port 1 was never held back");
    drain();

    // A late retire at the head while ready toggles every cycle
    tx_toggle[4] = 1;
    head = make_write(1, 4, MAX_FLITS, 0, F_REDIRECT);
    head.hb_fate  = FATE_RETIRE;
    head.hb_delay = 800;
    send(head);
    for (int n = 0; n < 20; n++)
      send(make_write(1, 4, rng.range(1, MAX_FLITS), 0, F_DIRECT));
    send(make_tlp(1, KIND_READ, 0, 0, F_DIRECT, 0, 5));
    for (int n = 0; n < 20; n++) begin
      send(make_write(2, 4, MAX_FLITS, 0, F_REDIRECT));
      send(make_write(2, 4, 1, 0, F_DIRECT));
      if (n % 5 == 0)
        send(make_tlp(2, KIND_READ, 0, 0, F_DIRECT, 0, 5));
    end
    cycles(300);
    drain();

    // Ready drops everywhere while granted packets are in flight
    set_ready(40);
    feed(ALL_PORTS, 60);
    wait_rx_idle();
    drain();
  endtask

  // ==========================================================================
  // congest: one egress nearly stopped while returns go to the others
  // ==========================================================================

  task automatic test_congest();
    int     window_cycles = 3000;
    int     packets;
    int     starved = 0;
    longint start;
    real    rate;

    bring_up(ALL_PORTS);
    hb_delay_min        = 64;
    hb_delay_max        = 80;
    hb_retire_percent   = 0;
    hb_retarget_percent = 0;
    hb_idle_percent     = 0;
    set_ready(100);
    tx_ready_percent[0] = 10;

    // Ports 1 to 3 load egress 0 with redirects; port 0 writes to its own
    // port, so its writes come back untracked to egress 0.
    weight_func = '{50, 50, 0, 0, 0};
    mix_host    = 0;
    for (int p = 0; p <= 3; p++)
      feed_dest[p] = 0;
    feed('b001111, 1000000);

    // Port 5 writes to egress 2, retargeted to egress 0
    for (int n = 0; n < 60; n++) begin
      acs_tlp tlp = make_write(5, 2, rng.range(1, MAX_FLITS), 0, F_REDIRECT);
      tlp.hb_fate     = FATE_RETARGET;
      tlp.hb_retarget = 0;
      send(tlp);
    end

    // Port 4 loads egress 3 alone, every fourth write redirected
    packets = (1500 + window_cycles + 600) / MAX_FLITS;
    for (int n = 0; n < packets; n++)
      send(make_write(4, 3, MAX_FLITS, 0, (n % 4 == 1) ? F_REDIRECT : F_DIRECT));

    cycles(1500);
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

    feed('b001111, 0);
    drain(80000);
  endtask

  // ==========================================================================
  // reprogram: ring rules, tables made valid under traffic, then windows and
  // policies rewritten under update_hold
  // ==========================================================================

  task automatic ring_rules(int port);
    bit          valid = models[port].tables_valid;
    int          status;
    logic [63:0] data;

    ring_expect(OP_WRITE, port, TARGET_BOUNDARY, 5, 64'h1234, STATUS_REFUSED);
    ring_expect(OP_READ,  port, TARGET_BOUNDARY, 5, '0, STATUS_DONE);
    ring_expect(OP_READ,  port, TARGET_WINDOW, 3, '0, STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_WINDOW, 3, rng.word(), STATUS_REFUSED);
    ring_expect(OP_READ,  port, TARGET_POLICY, F_DIRECT, '0, STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_POLICY, F_DIRECT, rng.word(), STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_CONTROL, INDEX_CONTROL, {62'd0, 1'b0, !valid}, STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_CONTROL, INDEX_CONTROL, {62'd0, 1'b1, !valid}, STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_CONTROL, INDEX_STATUS, 64'h7, STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_CONTROL, INDEX_MALFORMED, '0, STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_CONTROL, INDEX_BLOCKED, '0, STATUS_REFUSED);
    ring_expect(OP_READ,  port, TARGET_CONTROL, 4, '0, STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_CONTROL, 9, '0, STATUS_REFUSED);
    ring_expect(OP_READ,  port, TARGET_BOUNDARY, NUM_BOUNDARIES, '0, STATUS_REFUSED);
    ring_expect(OP_WRITE, port, TARGET_BOUNDARY, 200, '0, STATUS_REFUSED);
    for (int target = 4; target < 8; target++) begin
      ring_expect(OP_READ,  port, target, 0, '0, STATUS_REFUSED);
      ring_expect(OP_WRITE, port, target, 1, rng.word(), STATUS_REFUSED);
    end
    ring_read(port, TARGET_CONTROL, INDEX_CONTROL, status, data);
    ring_read(port, TARGET_CONTROL, INDEX_STATUS, status, data);

    // Frames that no partition takes return unchanged
    void'(ring_post(0, port, TARGET_WINDOW, 1, rng.word()));
    void'(ring_post(3, port, TARGET_POLICY, 2, rng.word()));
    void'(ring_post(OP_WRITE, 6, TARGET_CONTROL, INDEX_CONTROL, 64'h3));
    void'(ring_post(OP_READ, 7, TARGET_WINDOW, 4, rng.word()));
    ring_sync();
  endtask

  task automatic test_reprogram();
    int          status;
    logic [63:0] data;

    counters_baseline();
    hb_untracked_min = 64;
    hb_untracked_max = 300;
    weight_func      = '{40, 25, 15, 10, 10};
    mix_sv_out       = 30;
    set_ready(60);

    // Tables not valid yet: everything goes upstream and comes back late
    feed('b001111, 1000000);
    cycles(600);
    ring_rules(4);

    // Tables made valid under traffic; the fence check asks that every
    // earlier TLP of a source has left before fence_done.
    bring_up(ALL_PORTS);
    cycles(400);
    ring_rules(5);

    for (int round = 0; round < 4; round++) begin
      int port = round;
      cycles(800);
      set_hold(1 << port);
      reprogram_random(port);
      read_back_tables(port);
      wait_fence(1 << port);
      if (round == 1) begin
        // A write that changes tables_valid changes nothing else.
        ring_expect(OP_WRITE, port, TARGET_CONTROL, INDEX_CONTROL, 64'h0, STATUS_DONE);
        ring_read(port, TARGET_CONTROL, INDEX_CONTROL, status, data);
        ring_expect(OP_WRITE, port, TARGET_CONTROL, INDEX_CONTROL, 64'h3, STATUS_DONE);
      end
      release_hold(1 << port);
    end
    cycles(800);
    feed('b001111, 0);
    drain(60000);
    counters_check();
  endtask

  // ==========================================================================
  // returns: retired, retargeted, late and reordered returns
  // ==========================================================================

  task automatic test_returns();
    bring_up(ALL_PORTS);
    hb_delay_min        = 64;
    hb_delay_max        = 400;
    hb_retire_percent   = 15;
    hb_retarget_percent = 10;
    hb_late_percent     = 5;
    hb_late_min         = 1200;
    hb_late_max         = 2000;
    weight_func         = '{25, 40, 20, 10, 5};
    mix_read            = 15;
    mix_host            = 10;
    set_ready(70);
    feed(ALL_PORTS, 220);
    wait_rx_idle();
    drain(60000);
    if (hb_fates[FATE_RETIRE] == 0 || hb_fates[FATE_RETARGET] == 0 || hb_fates[FATE_LATE] == 0)
      fail("returns: not every kind of return was sent");
    if (hb_reordered == 0 || hb_consumed_count == 0 || hb_untracked_sent == 0)
      fail("returns: no reordered, consumed or untracked return");
  endtask

  // ==========================================================================
  // core_reset: core reset in mid-traffic, three times
  // ==========================================================================

  task automatic core_reset_round(int round);
    acs_tlp first [NUM_PORTS];
    int     stale_before = hb_stale_sent;
    longint released;

    cycles(rng.range(1200, 1800));

    // The first TLP after the reset would go direct if the tables were
    // still valid.
    for (int p = 0; p < NUM_PORTS; p++) begin
      first[p]    = make_write(p, (p + 1) % NUM_PORTS, 4, 0, F_DIRECT);
      rx_first[p] = first[p];
    end
    apply_reset(1, 0, RESET_NS);
    released = cycle;
    wait_up();
    cycles(400);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!first[p].accepted || first[p].sop_cycle < released)
        fail($sformatf("round %0d port %0d: first TLP after the reset not taken", round, p));
      else if (first[p].route != ROUTE_UPSTREAM)
        fail($sformatf("round %0d port %0d: first TLP after the reset routed %s", round, p, first[p].route.name()));
    end
    if (hb_stale_sent == stale_before)
      fail($sformatf("round %0d: no return from before the reset was sent", round));
  endtask

  task automatic test_core_reset();
    bring_up(ALL_PORTS);
    weight_func  = '{40, 40, 10, 5, 5};
    hb_delay_min = 64;
    hb_delay_max = 300;
    pt_percent   = 90;
    set_ready(70);
    feed(ALL_PORTS, 1000000);
    core_reset_round(0);

    // Tables are kept, boundaries are written again on two partitions
    set_hold('b000001);
    read_back_tables(0);
    bring_up('b000011);
    core_reset_round(1);

    feed(ALL_PORTS, 0);
    drain(60000);
  endtask

  // ==========================================================================
  // Reset sweeps over one ring frame
  // ==========================================================================

  localparam int SWEEP_PORT = 5;

  // Starts a window write on the ring, asserts the resets a given number of
  // ring cycles after its first byte was taken, and queues the next frames
  // while the reset is low so that the first goes in the first cycle after.
  // The window read at the end must show the old or the new value.
  task automatic reset_step(int offset, bit core, bit ring);
    int          index = 8 + (offset % 8);
    ring_frame   write_frame;
    ring_frame   first_frame;
    ring_frame   last_frame;
    int          status;
    logic [63:0] data;

    ring_sync();
    write_frame = ring_post(OP_WRITE, SWEEP_PORT, TARGET_WINDOW, index, rng.word());
    while (!write_frame.started && !write_frame.finished)
      @(posedge ring_clk);
    repeat (offset)
      @(posedge ring_clk);
    fork
      apply_reset(core, ring, RESET_NS);
      begin
        #(period_ns);
        first_frame = ring_post(OP_READ, SWEEP_PORT, TARGET_CONTROL, INDEX_CONTROL, '0);
        if (core) begin
          void'(ring_post(OP_WRITE, SWEEP_PORT, TARGET_CONTROL, INDEX_CONTROL, 64'h2));
          void'(ring_post(OP_READ, SWEEP_PORT, TARGET_CONTROL, INDEX_STATUS, '0));
        end
        last_frame = ring_post(OP_READ, SWEEP_PORT, TARGET_WINDOW, index, '0);
      end
    join
    ring_wait(last_frame);
    if (!first_frame.returned)
      fail($sformatf("reset sweep %0d: the first access after the reset did not return", offset));
    if (core)
      wait_up();
    if (last_frame.returned && last_frame.status != STATUS_DONE) begin
      if (!core)
        fail($sformatf("reset sweep %0d: window read refused after a ring reset", offset));
      set_hold(1 << SWEEP_PORT);
      ring_read(SWEEP_PORT, TARGET_WINDOW, index, status, data);
    end
  endtask

  task automatic sweep_setup(output int steps);
    ring_frame f;
    set_ready(80);
    feed('b001111, 1000000);
    set_hold(1 << SWEEP_PORT);
    wait_fence(1 << SWEEP_PORT);
    for (int w = 8; w < 16; w++)
      void'(ring_post(OP_WRITE, SWEEP_PORT, TARGET_WINDOW, w, rng.word()));
    ring_sync();
    f = ring_post(OP_READ, SWEEP_PORT, TARGET_WINDOW, 8, '0);
    ring_wait(f);
    steps = int'(f.end_ring_cycle - f.start_ring_cycle) + 3;
    $display("acs_tb: a ring frame takes %0d ring cycles from first byte in to last byte out", steps - 3);
  endtask

  task automatic test_ring_reset();
    int steps;
    int limit;
    sweep_setup(steps);
    if ($value$plusargs("steps=%d", limit) && limit < steps)
      steps = limit;
    for (int k = 0; k < steps; k++)
      reset_step(k, 0, 1);
    feed('b001111, 0);
    drain();
  endtask

  task automatic test_resets();
    int steps;
    int limit;
    sweep_setup(steps);
    if ($value$plusargs("steps=%d", limit) && limit < steps)
      steps = limit;
    for (int k = 0; k < steps; k++)
      reset_step(k, 1, 1);
    for (int k = 0; k < steps; k++)
      reset_step(k, 1, 0);
    feed('b001111, 0);
    drain();
  endtask

  // ==========================================================================
  // malformed: malformed and long TLPs, source validation, own-port and
  // host routes, drop counters
  // ==========================================================================

  task automatic test_malformed();
    int ports = 'b110011;
    counters_baseline();
    rx_gap_percent = 30;
    set_ready(60);

    // Before tables_valid: malformed TLPs drop, source validation is not applied
    mix_malformed = 40;
    weight_func   = '{0, 0, 0, 100, 0};
    mix_sv_out    = 100;
    feed(ports, 15);
    wait_rx_idle();
    drain();

    bring_up(ports);
    mix_malformed  = 15;
    weight_func    = '{30, 20, 20, 15, 15};
    mix_sv_out     = 40;
    mix_read       = 10;
    mix_nonposted  = 8;
    mix_completion = 8;
    mix_host       = 15;
    feed(ports, 150);
    wait_rx_idle();
    drain();
    counters_check();
  endtask

  // ==========================================================================
  // mixed: everything at once, with a reprogram and a core reset
  // ==========================================================================

  task automatic test_mixed();
    int port;

    bring_up(ALL_PORTS);
    hb_retire_percent   = 8;
    hb_retarget_percent = 8;
    hb_late_percent     = 2;
    hb_late_min         = 800;
    hb_late_max         = 1500;
    rx_gap_percent      = 10;
    mix_malformed       = 3;
    set_ready(75);
    feed(ALL_PORTS, 120);
    cycles(1500);

    port = rng.range(0, NUM_PORTS - 1);
    set_hold(1 << port);
    reprogram_random(port);
    wait_fence(1 << port);
    release_hold(1 << port);
    cycles(1000);

    apply_reset(1, 0, RESET_NS);
    wait_up();
    cycles(300);
    bring_up('b010101);
    feed(ALL_PORTS, 80);
    wait_rx_idle();
    drain(60000);
  endtask

  // TEMPORARY: upstream traffic only, no ring access
  task automatic test_upstream_only();
    set_ready(70);
    rx_gap_percent = 10;
    feed(ALL_PORTS, 120);
    cycles(1500);
    apply_reset(1, 0, RESET_NS);
    wait_up();
    feed(ALL_PORTS, 60);
    wait_rx_idle();
    drain();
  endtask
