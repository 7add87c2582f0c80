// ============================================================================
// tb_acs_port.sv : smoke testbench of the partition's request side
// ============================================================================

module tb_acs_port;
  import acs_pkg::*;

  localparam logic [2:0] PORT      = 3'd2;
  localparam int         TIMEOUT   = 800000;
  localparam int         REQ_DELAY = 10;

  // ---------------------------------------------------------------- outcomes
  localparam int OUT_DIRECT    = 0;
  localparam int OUT_REDIRECT  = 1;
  localparam int OUT_UPSTREAM  = 2;
  localparam int OUT_FENCE     = 3;
  localparam int OUT_MALFORMED = 4;
  localparam int OUT_BLOCKED   = 5;

  // --------------------------------------------------------------------------
  // Clock, cycle count and checks
  // --------------------------------------------------------------------------

  // Inputs are driven at the falling edge and outputs sampled there, so the
  // value seen in cycle N is the one registered at rising edge N.
  logic        clk = 1'b0;
  int unsigned cycle = 0;
  int          passed = 0;
  int          failed = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("ERROR: cycle %0d: %s", cycle, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                rst_n = 1'b0;
  logic                ring_rst_n = 1'b0;
  logic [15:0]         scan_out;

  logic                rp_rx_valid = 1'b0;
  logic                rp_rx_ready;
  logic                rp_rx_sop = 1'b0;
  logic                rp_rx_eop = 1'b0;
  logic [HDR_W-1:0]    rp_rx_hdr = '0;
  logic [FLIT_W-1:0]   rp_rx_data = '0;

  logic                rp_tx_valid;
  logic                rp_tx_sop;
  logic                rp_tx_eop;
  logic [HDR_W-1:0]    rp_tx_hdr;
  logic [FLIT_W-1:0]   rp_tx_data;

  logic                req_valid;
  logic [1:0]          req_kind;
  logic                req_np;
  logic [2:0]          req_dest;
  logic                req_vc;
  logic [3:0]          req_len;
  logic [TAG_W-1:0]    req_tag;
  logic                req_credit = 1'b0;
  logic                gnt = 1'b0;
  logic                fence_done_pulse = 1'b0;
  logic                src_valid;
  logic                src_sop;
  logic                src_eop;
  logic [HDR_W-1:0]    src_hdr;
  logic [FLIT_W-1:0]   src_data;

  logic                entry_free;
  logic [2:0]          entry_src;
  logic                entry_vc;
  logic                entry_np;
  logic                slot_free;
  logic                untracked_free;
  logic                untracked_empty;
  logic [NUM_PORTS-1:0] stream_empty;
  logic                untracked_left;

  logic                up_valid;
  logic                up_sop;
  logic                up_eop;
  logic [HDR_W-1:0]    up_hdr;
  logic [FLIT_W-1:0]   up_data;
  logic                up_tracked;
  logic                up_fence;
  logic [2:0]          up_dest;
  logic [TAG_W-1:0]    up_tag;

  logic                ring_in_valid = 1'b0;
  logic [7:0]          ring_in_data = '0;
  logic                ring_out_valid;
  logic [7:0]          ring_out_data;

  acs_port dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .ring_rst_n               (ring_rst_n),
    .port_id                  (PORT),
    .scan_en                  (1'b0),
    .scan_in                  (16'd0),
    .scan_out                 (scan_out),
    .rp_rx_valid              (rp_rx_valid),
    .rp_rx_ready              (rp_rx_ready),
    .rp_rx_sop                (rp_rx_sop),
    .rp_rx_eop                (rp_rx_eop),
    .rp_rx_hdr                (rp_rx_hdr),
    .rp_rx_data               (rp_rx_data),
    .rp_tx_valid              (rp_tx_valid),
    .rp_tx_ready              (1'b1),
    .rp_tx_sop                (rp_tx_sop),
    .rp_tx_eop                (rp_tx_eop),
    .rp_tx_hdr                (rp_tx_hdr),
    .rp_tx_data               (rp_tx_data),
    .xbar_src_req_valid       (req_valid),
    .xbar_src_req_kind        (req_kind),
    .xbar_src_req_np          (req_np),
    .xbar_src_req_dest        (req_dest),
    .xbar_src_req_vc          (req_vc),
    .xbar_src_req_len         (req_len),
    .xbar_src_req_tag         (req_tag),
    .xbar_src_req_credit      (req_credit),
    .xbar_src_gnt             (gnt),
    .xbar_src_fence_done      (fence_done_pulse),
    .xbar_src_valid           (src_valid),
    .xbar_src_sop             (src_sop),
    .xbar_src_eop             (src_eop),
    .xbar_src_hdr             (src_hdr),
    .xbar_src_data            (src_data),
    .xbar_dst_note_valid      (1'b0),
    .xbar_dst_note_src        (3'd0),
    .xbar_dst_note_vc         (1'b0),
    .xbar_dst_note_np         (1'b0),
    .xbar_dst_note_redirect   (1'b0),
    .xbar_dst_note_len        (4'd0),
    .xbar_dst_note_tag        (8'd0),
    .xbar_dst_valid           (1'b0),
    .xbar_dst_sop             (1'b0),
    .xbar_dst_eop             (1'b0),
    .xbar_dst_hdr             ('0),
    .xbar_dst_data            ('0),
    .xbar_dst_src             (3'd0),
    .xbar_ret_valid           (1'b0),
    .xbar_ret_sop             (1'b0),
    .xbar_ret_hdr             ('0),
    .xbar_ret_data            ('0),
    .xbar_ret_src             (3'd0),
    .xbar_ret_tracked         (1'b0),
    .xbar_ret_retire          (1'b0),
    .xbar_ret_tag             (8'd0),
    .xbar_dst_entry_free      (entry_free),
    .xbar_dst_entry_src       (entry_src),
    .xbar_dst_entry_vc        (entry_vc),
    .xbar_dst_entry_np        (entry_np),
    .xbar_dst_slot_free       (slot_free),
    .xbar_dst_untracked_free  (untracked_free),
    .xbar_dst_untracked_empty (untracked_empty),
    .xbar_dst_stream_empty    (stream_empty),
    .xbar_dst_untracked_left  (untracked_left),
    .up_valid                 (up_valid),
    .up_sop                   (up_sop),
    .up_eop                   (up_eop),
    .up_hdr                   (up_hdr),
    .up_data                  (up_data),
    .up_tracked               (up_tracked),
    .up_fence                 (up_fence),
    .up_dest                  (up_dest),
    .up_tag                   (up_tag),
    .ring_in_valid            (ring_in_valid),
    .ring_in_data             (ring_in_data),
    .ring_out_valid           (ring_out_valid),
    .ring_out_data            (ring_out_data)
  );

  // --------------------------------------------------------------------------
  // Reference tables
  // --------------------------------------------------------------------------

  longint unsigned boundary [127];
  logic [63:0]     window_word [128];
  logic [63:0]     policy_word [256];
  bit              model_tables_valid = 1'b0;

  function automatic int window_of(input longint unsigned key);
    int count = 0;
    for (int index = 0; index < 127; index++) begin
      if (boundary[index] <= key) begin
        count++;
      end
    end
    return count;
  endfunction

  // Route decision of the interface specification, rules 2 to 8
  function automatic int route_of(input logic [HDR_W-1:0] hdr, output logic [2:0] dest);
    logic [63:0] policy;
    logic [63:0] window;
    logic [7:0]  bus;
    logic [2:0]  port;
    policy = policy_word[hdr[23:16]];
    window = window_word[window_of(longint'(hdr[95:50]))];
    bus    = hdr[31:24];
    port   = window[3:1];
    dest   = 3'd0;
    if (!model_tables_valid) begin
      return OUT_UPSTREAM;
    end
    if (policy[0] && ((bus < policy[15:8]) || (bus > policy[23:16]))) begin
      return OUT_BLOCKED;
    end
    if (hdr[5]) begin
      return OUT_UPSTREAM;
    end
    if (!window[0] || (port == PORT) || (port >= 3'(NUM_PORTS))) begin
      return OUT_UPSTREAM;
    end
    dest = port;
    if (policy[1] || (policy[2] && !policy[24 + port])) begin
      return OUT_REDIRECT;
    end
    return OUT_DIRECT;
  endfunction

  function automatic logic [FLIT_W-1:0] flit_of(input int id, input int beat);
    return {8{16'(id), 16'(beat)}};
  endfunction

  // --------------------------------------------------------------------------
  // Ring access
  // --------------------------------------------------------------------------

  logic [7:0] ring_seen [$];

  always @(negedge clk) begin
    if (ring_out_valid) begin
      ring_seen.push_back(ring_out_data);
    end
  end

  task automatic ring_frame(input logic [1:0] op, input logic [2:0] port, input logic [2:0] target,
                            input logic [7:0] index, input logic [63:0] data,
                            output logic [7:0] status, output logic [63:0] rdata);
    logic [87:0] frame;
    int          waited;
    frame = {data, 8'd0, index, op, port, target};
    ring_seen.delete();
    for (int position = 0; position < RING_FRAME_BYTES; position++) begin
      @(negedge clk);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[8*position +: 8];
      if ($urandom_range(3) == 0) begin
        @(negedge clk);
        ring_in_valid = 1'b0;
      end
    end
    @(negedge clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while ((ring_seen.size() < RING_FRAME_BYTES) && (waited < 100)) begin
      @(negedge clk);
      waited++;
    end
    check(ring_seen.size() == RING_FRAME_BYTES, "ring frame returned whole");
    status = 8'hff;
    rdata  = '0;
    if (ring_seen.size() == RING_FRAME_BYTES) begin
      check((ring_seen[0] == frame[7:0]) && (ring_seen[1] == frame[15:8]), "ring frame head unchanged");
      status = ring_seen[2];
      for (int position = 3; position < RING_FRAME_BYTES; position++) begin
        rdata[8*(position-3) +: 8] = ring_seen[position];
      end
    end
  endtask

  task automatic ring_write(input logic [2:0] target, input logic [7:0] index, input logic [63:0] data,
                            input bit expect_done);
    logic [7:0]  status;
    logic [63:0] rdata;
    ring_frame(RING_OP_WRITE, PORT, target, index, data, status, rdata);
    check(status == (expect_done ? 8'h01 : 8'h02),
          $sformatf("write target %0d index %0d status %02x", target, index, status));
    check(rdata == data, "write frame data unchanged");
  endtask

  task automatic ring_read(input logic [2:0] target, input logic [7:0] index, input bit expect_done,
                           output logic [63:0] rdata);
    logic [7:0] status;
    ring_frame(RING_OP_READ, PORT, target, index, 64'h5a5a_5a5a_5a5a_5a5a, status, rdata);
    check(status == (expect_done ? 8'h01 : 8'h02),
          $sformatf("read target %0d index %0d status %02x", target, index, status));
    if (!expect_done) begin
      check(rdata == 64'h5a5a_5a5a_5a5a_5a5a, "refused read leaves data");
    end
  endtask

  task automatic ring_expect(input logic [2:0] target, input logic [7:0] index, input logic [63:0] value);
    logic [63:0] rdata;
    ring_read(target, index, 1'b1, rdata);
    check(rdata == value, $sformatf("read target %0d index %0d = %h, want %h", target, index, rdata, value));
  endtask

  // --------------------------------------------------------------------------
  // Top model: request queue, grants and credits
  // --------------------------------------------------------------------------

  typedef struct {
    int          id;
    int          outcome;
    logic [2:0]  dest;
    logic [HDR_W-1:0] hdr;
    int unsigned accept_cycle;
  } tlp_t;

  typedef struct {
    tlp_t        tlp;
    logic [TAG_W-1:0] tag;
    int unsigned request_cycle;
    int unsigned grant_cycle;
  } request_t;

  tlp_t        expected [$];
  request_t    waiting [$];
  request_t    granted [$];
  logic [TAG_W-1:0] next_tag [NUM_PORTS][NUM_VC];
  int          outstanding = 0;
  int unsigned channel_free = 0;
  int          grant_percent = 60;
  bit          stray_grant = 1'b0;
  bit          fence_expected = 1'b0;
  int          fences_seen = 0;
  int          fence_done_at = -1;
  int          latency_last = -1;
  int          latency_min = 1000;
  int          latency_max = 0;
  int          outcome_count [6];
  int          requests_seen = 0;

  function automatic int beats_of(input logic [3:0] len);
    return (len == 4'd0) ? 1 : int'(len);
  endfunction

  // Requests
  always @(negedge clk) begin
    if (req_valid) begin
      request_t request;
      requests_seen++;
      outstanding++;
      check(outstanding <= REQ_QUEUE_DEPTH, "requests stay within the queue credits");
      // Tags count per egress and VC over direct and redirect requests.
      if ((req_kind == REQ_DIRECT) || (req_kind == REQ_REDIRECT)) begin
        check(req_tag == next_tag[req_dest][req_vc],
              $sformatf("request tag %0d, want %0d", req_tag, next_tag[req_dest][req_vc]));
        next_tag[req_dest][req_vc]++;
      end else begin
        check(req_tag == '0, $sformatf("request tag %0d, want 0", req_tag));
      end
      request.tag           = req_tag;
      request.request_cycle = cycle;
      if (req_kind == REQ_FENCE) begin
        check(fence_expected, "fence request only after drain");
        check((req_len == 4'd0) && (expected.size() == 0), "fence is header-only and last");
        fence_expected       = 1'b0;
        request.tlp.id       = -1;
        request.tlp.outcome  = OUT_FENCE;
        request.tlp.dest     = 3'd0;
        request.tlp.hdr      = '0;
        outcome_count[OUT_FENCE]++;
      end else if (expected.size() == 0) begin
        check(1'b0, "request with no TLP expected");
      end else begin
        tlp_t tlp;
        tlp = expected.pop_front();
        request.tlp = tlp;
        check(req_kind == 2'(tlp.outcome),
              $sformatf("TLP %0d request kind %0d, want %0d", tlp.id, req_kind, tlp.outcome));
        check(req_dest == tlp.dest, $sformatf("TLP %0d dest %0d, want %0d", tlp.id, req_dest, tlp.dest));
        check(req_np == ((tlp.hdr[5:4] == KIND_MRD) || (tlp.hdr[5:4] == KIND_NPOTH)), "request np");
        check(req_vc == tlp.hdr[HDR_VC], "request vc");
        check(req_len == tlp.hdr[3:0], "request len");
        latency_last = int'(cycle - tlp.accept_cycle);
        if (latency_last < latency_min) begin
          latency_min = latency_last;
        end
        if (latency_last > latency_max) begin
          latency_max = latency_last;
        end
        outcome_count[tlp.outcome]++;
      end
      waiting.push_back(request);
    end
  end

  // Grants, one a cycle, with the source channel held for the packet
  always @(negedge clk) begin
    gnt        = 1'b0;
    req_credit = 1'b0;
    if (stray_grant) begin
      gnt         = 1'b1;
      stray_grant = 1'b0;
    end else if ((waiting.size() != 0) && (cycle > waiting[0].request_cycle) && (cycle >= channel_free)
        && ($urandom_range(99) < grant_percent)) begin
      request_t request;
      request             = waiting.pop_front();
      request.grant_cycle = cycle;
      gnt                 = 1'b1;
      req_credit          = 1'b1;
      outstanding--;
      channel_free        = cycle + beats_of(request.tlp.hdr[3:0]);
      granted.push_back(request);
    end
  end

  // Fence completion a few cycles after the fence leaves
  always @(negedge clk) begin
    fence_done_pulse = 1'b0;
    if ((fence_done_at >= 0) && (cycle == fence_done_at)) begin
      fence_done_pulse = 1'b1;
      fence_done_at    = -1;
    end
  end

  // --------------------------------------------------------------------------
  // Launch monitor
  // --------------------------------------------------------------------------

  request_t    current;
  bit          in_packet = 1'b0;
  int          beat_number = 0;
  int unsigned last_beat_cycle = 0;
  int          packets_seen = 0;

  // Control outputs are known from the end of reset on. The valid registers
  // take two edges of reset to clear, through the local reset register.
  always @(negedge clk) begin
    if (rst_n) begin
      check(!$isunknown({rp_rx_ready, req_valid, req_kind, req_np, req_dest, req_vc, req_len, req_tag,
                         src_valid, src_sop, src_eop, up_valid, up_sop, up_eop, up_tracked, up_fence,
                         up_dest, up_tag, ring_out_valid, scan_out}),
            "control outputs known after reset");
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      check(!(src_valid && up_valid), "one channel at a time");
    end
    if (rst_n && (src_valid || up_valid)) begin
      logic               sop;
      logic               eop;
      logic [HDR_W-1:0]   hdr;
      logic [FLIT_W-1:0]  data;
      sop  = src_valid ? src_sop : up_sop;
      eop  = src_valid ? src_eop : up_eop;
      hdr  = src_valid ? src_hdr : up_hdr;
      data = src_valid ? src_data : up_data;
      if (!in_packet) begin
        check(sop, "packet starts with sop");
        check(granted.size() != 0, "beat without a grant");
        if (granted.size() != 0) begin
          current = granted.pop_front();
          check(cycle == current.grant_cycle + LAUNCH_DELAY,
                $sformatf("first beat %0d cycles after grant", cycle - current.grant_cycle));
          check(src_valid == (current.tlp.outcome == OUT_DIRECT), "launch channel");
          check(hdr == current.tlp.hdr, $sformatf("TLP %0d launched header", current.tlp.id));
          if (up_valid) begin
            check(up_tracked == (current.tlp.outcome == OUT_REDIRECT), "up_tracked");
            check(up_fence == (current.tlp.outcome == OUT_FENCE), "up_fence");
            check(up_tag == current.tag, "up_tag");
            if (current.tlp.outcome == OUT_REDIRECT) begin
              check(up_dest == current.tlp.dest, "up_dest");
            end
            if (up_fence) begin
              fences_seen++;
              fence_done_at = int'(cycle) + 5;
            end
          end
        end
        in_packet   = 1'b1;
        beat_number = 0;
      end else begin
        check(!sop, "no sop inside a packet");
        check(cycle == last_beat_cycle + 1, "beats back to back");
      end
      if (current.tlp.hdr[3:0] != 4'd0) begin
        check(data == flit_of(current.tlp.id, beat_number),
              $sformatf("TLP %0d flit %0d", current.tlp.id, beat_number));
      end
      check(eop == (beat_number == beats_of(current.tlp.hdr[3:0]) - 1), "eop on the last beat");
      last_beat_cycle = cycle;
      beat_number++;
      if (eop) begin
        in_packet = 1'b0;
        packets_seen++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Root-port sender
  // --------------------------------------------------------------------------

  int  tlp_count = 0;
  int  tlps_accepted = 0;
  int  tlps_before_stall = 0;
  int  expected_malformed = 0;
  int  expected_blocked = 0;
  int  send_gap_percent = 0;
  bit  sending = 1'b0;
  bit  mid_tlp = 1'b0;

  // Malformation kinds
  localparam int BAD_NONE     = 0;
  localparam int BAD_LEN      = 1;
  localparam int BAD_SHORT    = 2;
  localparam int BAD_LONG     = 3;
  localparam int BAD_NO_SOP   = 4;
  localparam int BAD_MID_SOP  = 5;
  localparam int BAD_WRAP     = 6;

  task automatic send_beat(input logic sop, input logic eop, input logic [HDR_W-1:0] hdr,
                           input logic [FLIT_W-1:0] data, output int unsigned accepted);
    while ((send_gap_percent != 0) && ($urandom_range(99) < send_gap_percent)) begin
      @(negedge clk);
      rp_rx_valid = 1'b0;
    end
    rp_rx_valid = 1'b1;
    rp_rx_sop   = sop;
    rp_rx_eop   = eop;
    rp_rx_hdr   = hdr;
    rp_rx_data  = data;
    while (!rp_rx_ready) begin
      @(negedge clk);
    end
    accepted = cycle + 1;
    @(negedge clk);
    rp_rx_valid = 1'b0;
  endtask

  // Sends one TLP and records what the partition must do with it.
  task automatic send_tlp(input logic [HDR_W-1:0] hdr, input int bad);
    tlp_t        tlp;
    int          beats;
    int unsigned accepted;
    bit          malformed;
    tlp.id  = tlp_count++;
    tlp.hdr = hdr;
    beats   = beats_of(hdr[3:0]);
    if ((beats == 1) && (bad == BAD_SHORT)) begin
      bad = BAD_LONG;
    end
    if ((beats == 1) && (bad == BAD_MID_SOP)) begin
      bad = BAD_NO_SOP;
    end
    malformed = (hdr[3:0] > 4'd8) || ((hdr[5:4] == KIND_MWR) && (hdr[3:0] == 4'd0))
              || ((hdr[5:4] == KIND_MRD) && (hdr[3:0] != 4'd0)) || (bad != BAD_NONE);
    if (bad == BAD_SHORT) begin
      beats = beats - 1;
    end else if ((bad == BAD_LONG) || (bad == BAD_LEN)) begin
      beats = beats + 1;
    end else if (bad == BAD_WRAP) begin
      beats = beats + 16;
    end
    if (malformed) begin
      tlp.outcome = OUT_MALFORMED;
      tlp.dest    = 3'd0;
      expected_malformed++;
      outcome_count[OUT_MALFORMED]++;
    end else begin
      tlp.outcome = route_of(hdr, tlp.dest);
      if (tlp.outcome == OUT_BLOCKED) begin
        expected_blocked++;
        outcome_count[OUT_BLOCKED]++;
      end
    end
    for (int beat = 0; beat < beats; beat++) begin
      logic sop;
      sop = (beat == 0) ? (bad != BAD_NO_SOP) : ((bad == BAD_MID_SOP) && (beat == 1));
      send_beat(sop, beat == beats - 1, hdr, flit_of(tlp.id, beat), accepted);
      mid_tlp = (beat != beats - 1);
      if (beat == 0) begin
        tlps_accepted++;
        tlp.accept_cycle = accepted;
        if ((tlp.outcome != OUT_MALFORMED) && (tlp.outcome != OUT_BLOCKED)) begin
          expected.push_back(tlp);
        end
      end
    end
  endtask

  function automatic logic [HDR_W-1:0] make_header(input logic [3:0] len, input logic [1:0] kind,
                                                   input logic [7:0] func, input logic [7:0] bus,
                                                   input longint unsigned key);
    logic [HDR_W-1:0] hdr;
    hdr          = {$urandom, $urandom, $urandom, $urandom};
    hdr[3:0]     = len;
    hdr[5:4]     = kind;
    hdr[7]       = 1'b0;
    hdr[23:16]   = func;
    hdr[31:24]   = bus;
    hdr[95:50]   = key[45:0];
    return hdr;
  endfunction

  function automatic longint unsigned key_in_window(input int window);
    longint unsigned low;
    longint unsigned high;
    low  = (window == 0) ? 0 : boundary[window-1];
    high = (window == 127) ? (boundary[126] + 64'h1000) : boundary[window];
    return low + ({$urandom, $urandom} % (high - low));
  endfunction

  function automatic logic [HDR_W-1:0] random_header();
    int         choice;
    logic [3:0] len;
    logic [1:0] kind;
    choice = $urandom_range(9);
    if (choice < 5) begin
      kind = KIND_MWR;
      len  = 4'($urandom_range(8, 1));
    end else if (choice < 8) begin
      kind = KIND_MRD;
      len  = 4'd0;
    end else begin
      kind = 2'($urandom_range(3, 2));
      len  = 4'($urandom_range(2));
    end
    return make_header(len, kind, 8'($urandom_range(7)), 8'($urandom),
                       key_in_window($urandom_range(127)));
  endfunction

  // --------------------------------------------------------------------------
  // Waits
  // --------------------------------------------------------------------------

  task automatic wait_quiet();
    int waited = 0;
    while (((expected.size() != 0) || (waiting.size() != 0) || (granted.size() != 0) || in_packet)
           && (waited < 5000)) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    check(expected.size() == 0, "every expected request issued");
    check((waiting.size() == 0) && (granted.size() == 0) && !in_packet, "every request launched");
  endtask

  task automatic wait_status(input logic [63:0] mask);
    logic [63:0] rdata;
    int          tries = 0;
    rdata = '0;
    while (((rdata & mask) != mask) && (tries < 50)) begin
      ring_read(RING_TGT_CTRL, 8'd1, 1'b1, rdata);
      tries++;
    end
    check((rdata & mask) == mask, $sformatf("status reaches %h", mask));
  endtask

  // Set update_hold, wait for drained and the fence, as the host must.
  task automatic enter_hold(input bit tables_valid);
    int accepted_at_hold;
    fence_expected = 1'b1;
    ring_write(RING_TGT_CTRL, 8'd0, {62'd0, 1'b1, tables_valid}, 1'b1);
    accepted_at_hold = tlps_accepted;
    wait_status(64'h1);
    check(!mid_tlp, "acceptance stopped at a TLP boundary");
    check(tlps_accepted == accepted_at_hold, "no TLP starts under update_hold");
    wait_status(64'h3);
    check(!fence_expected, "fence request sent once drained");
    ring_expect(RING_TGT_CTRL, 8'd1, 64'h7);
  endtask

  task automatic leave_hold(input bit tables_valid);
    ring_write(RING_TGT_CTRL, 8'd0, {62'd0, 1'b0, tables_valid}, 1'b1);
    ring_expect(RING_TGT_CTRL, 8'd1, 64'h0);
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [63:0] rdata;
    int          seed;

    foreach (next_tag[dest, vc]) begin
      next_tag[dest][vc] = '0;
    end

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int index = 0; index < 127; index++) begin
      boundary[index] = (longint'(index + 1) << 30) + longint'(index * 977);
    end
    for (int window = 0; window < 128; window++) begin
      window_word[window] = {$urandom, 28'($urandom), 4'(window % 16)};
    end
    for (int func = 0; func < 256; func++) begin
      policy_word[func] = '0;
    end
    policy_word[1] = {34'd0, 6'b111111, 8'h40, 8'h10, 5'd0, 3'b001};
    policy_word[2] = {34'd0, 6'b111111, 8'hff, 8'h00, 5'd0, 3'b010};
    policy_word[3] = {34'd0, 6'b101010, 8'hff, 8'h00, 5'd0, 3'b100};
    policy_word[4] = {34'd0, 6'b010101, 8'h80, 8'h20, 5'd0, 3'b101};
    policy_word[5] = {32'h1234_5678, 2'b11, 6'b000000, 8'hff, 8'h00, 5'h1f, 3'b100};
    policy_word[6] = {34'd0, 6'b111111, 8'h7f, 8'h7f, 5'd0, 3'b001};
    policy_word[7] = {34'd0, 6'b000000, 8'hff, 8'h00, 5'd0, 3'b000};

    // ---------------------------------------------------------------- reset
    repeat (8) @(negedge clk);
    check(!rp_rx_ready && !req_valid && !src_valid && !up_valid && !ring_out_valid,
          "no transfer offered in reset");
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check(rp_rx_ready, "ready after reset");

    // ---------------------------------------------------------------- ring basics
    ring_expect(RING_TGT_CTRL, 8'd0, 64'h0);
    ring_expect(RING_TGT_CTRL, 8'd1, 64'h0);
    begin
      logic [7:0] status;
      ring_frame(RING_OP_WRITE, 3'd5, RING_TGT_CTRL, 8'd0, 64'h3, status, rdata);
      check(status == 8'h00, "frame for another port passes with status 0");
      ring_frame(2'd0, PORT, RING_TGT_CTRL, 8'd0, 64'h3, status, rdata);
      check((status == 8'h00) && (rdata == 64'h3), "op 0 passes unchanged");
    end
    ring_write(RING_TGT_BOUNDARY, 8'd5, 64'h1, 1'b0);
    ring_write(RING_TGT_WINDOW, 8'd5, 64'h1, 1'b0);
    ring_write(RING_TGT_POLICY, 8'd5, 64'h1, 1'b0);
    ring_write(RING_TGT_CTRL, 8'd0, 64'h1, 1'b0);
    ring_write(RING_TGT_CTRL, 8'd1, 64'h0, 1'b0);
    ring_read(RING_TGT_WINDOW, 8'd5, 1'b0, rdata);
    ring_read(RING_TGT_POLICY, 8'd5, 1'b0, rdata);
    ring_read(RING_TGT_BOUNDARY, 8'd63, 1'b0, rdata);
    ring_read(RING_TGT_CTRL, 8'd4, 1'b0, rdata);
    ring_read(3'd5, 8'd0, 1'b0, rdata);
    ring_expect(RING_TGT_CTRL, 8'd0, 64'h0);

    // ---------------------------------------------------------------- tables not valid
    // Everything well formed goes upstream, malformed TLPs are dropped.
    send_tlp(make_header(4'd4, KIND_MWR, 8'd0, 8'd0, key_in_window(9)), BAD_NONE);
    send_tlp(make_header(4'd0, KIND_MRD, 8'd1, 8'd0, key_in_window(9)), BAD_NONE);
    send_tlp(make_header(4'd1, KIND_CPL, 8'd0, 8'd0, key_in_window(9)), BAD_NONE);
    send_tlp(make_header(4'd9, KIND_MWR, 8'd0, 8'd0, key_in_window(9)), BAD_LEN);
    send_tlp(make_header(4'd0, KIND_MWR, 8'd0, 8'd0, key_in_window(9)), BAD_NONE);
    send_tlp(make_header(4'd2, KIND_MRD, 8'd0, 8'd0, key_in_window(9)), BAD_NONE);
    send_tlp(make_header(4'd3, KIND_MWR, 8'd0, 8'd0, key_in_window(9)), BAD_SHORT);
    send_tlp(make_header(4'd3, KIND_MWR, 8'd0, 8'd0, key_in_window(9)), BAD_LONG);
    send_tlp(make_header(4'd8, KIND_MWR, 8'd0, 8'd0, key_in_window(9)), BAD_LONG);
    send_tlp(make_header(4'd1, KIND_MWR, 8'd0, 8'd0, key_in_window(9)), BAD_WRAP);
    send_tlp(make_header(4'd0, KIND_MRD, 8'd0, 8'd0, key_in_window(9)), BAD_WRAP);
    send_tlp(make_header(4'd2, KIND_MWR, 8'd0, 8'd0, key_in_window(9)), BAD_NO_SOP);
    send_tlp(make_header(4'd2, KIND_MWR, 8'd0, 8'd0, key_in_window(9)), BAD_MID_SOP);
    send_tlp(make_header(4'd8, KIND_MWR, 8'd0, 8'd0, key_in_window(9)), BAD_NONE);
    wait_quiet();
    ring_expect(RING_TGT_CTRL, 8'd2, 64'(expected_malformed));

    // ---------------------------------------------------------------- programming
    enter_hold(1'b0);
    ring_write(RING_TGT_CTRL, 8'd0, 64'h1, 1'b1);
    ring_expect(RING_TGT_CTRL, 8'd0, 64'h3);
    ring_write(RING_TGT_CTRL, 8'd0, 64'h2, 1'b1);
    ring_expect(RING_TGT_CTRL, 8'd0, 64'h2);
    for (int index = 0; index < 127; index++) begin
      ring_write(RING_TGT_BOUNDARY, 8'(index), boundary[index], 1'b1);
    end
    ring_write(RING_TGT_BOUNDARY, 8'd127, 64'h1, 1'b0);
    for (int window = 0; window < 128; window++) begin
      ring_write(RING_TGT_WINDOW, 8'(window), window_word[window], 1'b1);
    end
    ring_write(RING_TGT_WINDOW, 8'd128, 64'h1, 1'b0);
    for (int func = 0; func < 256; func++) begin
      ring_write(RING_TGT_POLICY, 8'(func), policy_word[func], 1'b1);
    end
    foreach (boundary[index]) begin
      if ((index % 8 == 0) || (index % 8 == 1) || (index % 8 == 3) || (index == 126)) begin
        ring_expect(RING_TGT_BOUNDARY, 8'(index), boundary[index]);
      end
    end
    ring_expect(RING_TGT_WINDOW, 8'd0, window_word[0]);
    ring_expect(RING_TGT_WINDOW, 8'd127, window_word[127]);
    ring_expect(RING_TGT_POLICY, 8'd5, policy_word[5]);
    ring_expect(RING_TGT_POLICY, 8'd255, policy_word[255]);
    ring_write(RING_TGT_CTRL, 8'd0, 64'h3, 1'b1);
    ring_expect(RING_TGT_CTRL, 8'd0, 64'h3);
    model_tables_valid = 1'b1;
    leave_hold(1'b1);
    ring_expect(RING_TGT_CTRL, 8'd0, 64'h1);
    ring_write(RING_TGT_CTRL, 8'd0, 64'h0, 1'b0);

    // ---------------------------------------------------------------- latency
    // A full-rate eight-flit write and a one-flit write through an idle
    // partition, each granted as early as the top can.
    grant_percent = 100;
    begin
      logic [HDR_W-1:0] hdr;
      hdr = make_header(4'd8, KIND_MWR, 8'd0, 8'd0, key_in_window(1));
      send_tlp(hdr, BAD_NONE);
      wait_quiet();
      check(latency_last == 10, $sformatf("eight-flit write request after %0d cycles", latency_last));
      $display("latency: eight-flit write, header to request %0d cycles", latency_last);
      hdr = make_header(4'd1, KIND_MWR, 8'd0, 8'd0, key_in_window(1));
      send_tlp(hdr, BAD_NONE);
      wait_quiet();
      check(latency_last == 10, $sformatf("one-flit write request after %0d cycles", latency_last));
      $display("latency: one-flit write, header to request %0d cycles", latency_last);
    end

    // ---------------------------------------------------------------- route rules
    // Each rule of the decision once, then on boundaries exactly.
    send_tlp(make_header(4'd2, KIND_MWR, 8'd0, 8'd0, key_in_window(1)), BAD_NONE);
    send_tlp(make_header(4'd2, KIND_MWR, 8'd1, 8'h05, key_in_window(1)), BAD_NONE);
    send_tlp(make_header(4'd2, KIND_MWR, 8'd1, 8'h41, key_in_window(1)), BAD_NONE);
    send_tlp(make_header(4'd2, KIND_MWR, 8'd1, 8'h10, key_in_window(1)), BAD_NONE);
    send_tlp(make_header(4'd0, KIND_NPOTH, 8'd0, 8'd0, key_in_window(1)), BAD_NONE);
    send_tlp(make_header(4'd1, KIND_CPL, 8'd0, 8'd0, key_in_window(1)), BAD_NONE);
    send_tlp(make_header(4'd2, KIND_MWR, 8'd0, 8'd0, key_in_window(0)), BAD_NONE);
    send_tlp(make_header(4'd2, KIND_MWR, 8'd0, 8'd0, key_in_window(2)), BAD_NONE);
    send_tlp(make_header(4'd2, KIND_MWR, 8'd0, 8'd0, key_in_window(6)), BAD_NONE);
    send_tlp(make_header(4'd2, KIND_MWR, 8'd2, 8'd0, key_in_window(1)), BAD_NONE);
    send_tlp(make_header(4'd2, KIND_MWR, 8'd3, 8'd0, key_in_window(1)), BAD_NONE);
    send_tlp(make_header(4'd2, KIND_MWR, 8'd3, 8'd0, key_in_window(3)), BAD_NONE);
    send_tlp(make_header(4'd0, KIND_MRD, 8'd2, 8'd0, key_in_window(3)), BAD_NONE);
    send_tlp(make_header(4'd0, KIND_MRD, 8'd0, 8'd0, key_in_window(3)), BAD_NONE);
    for (int index = 0; index < 127; index += 9) begin
      send_tlp(make_header(4'd1, KIND_MWR, 8'd0, 8'd0, boundary[index]), BAD_NONE);
      send_tlp(make_header(4'd1, KIND_MWR, 8'd0, 8'd0, boundary[index] - 1), BAD_NONE);
    end
    send_tlp(make_header(4'd1, KIND_MWR, 8'd0, 8'd0, boundary[126]), BAD_NONE);
    send_tlp(make_header(4'd1, KIND_MWR, 8'd0, 8'd0, 64'h3fff_ffff_ffff), BAD_NONE);
    send_tlp(make_header(4'd1, KIND_MWR, 8'd0, 8'd0, 64'd0), BAD_NONE);
    wait_quiet();

    // ---------------------------------------------------------------- back to back
    // Requests queue behind slow grants, then leave with the channel
    // reserved exactly, so launches run without a gap.
    // The sender stalls once the ingress slots are full, which is checked
    // through the free-running ready.
    tlps_before_stall = tlps_accepted;
    grant_percent = 0;
    fork
      for (int count = 0; count < 12; count++) begin
        send_tlp(make_header(4'($urandom_range(8, 1)), KIND_MWR, 8'd0, 8'd0, key_in_window(1)), BAD_NONE);
        send_tlp(make_header(4'd0, KIND_MRD, 8'd0, 8'd0, key_in_window(5)), BAD_NONE);
      end
      begin
        repeat (80) @(negedge clk);
        check(!rp_rx_ready && (tlps_accepted - tlps_before_stall == ING_SLOTS),
              "ready falls with every ingress slot taken");
        grant_percent = 100;
      end
    join
    wait_quiet();

    // ---------------------------------------------------------------- random traffic
    grant_percent    = 50;
    send_gap_percent = 20;
    for (int count = 0; count < 300; count++) begin
      int bad;
      bad = ($urandom_range(19) == 0) ? $urandom_range(5, 2) : BAD_NONE;
      send_tlp(random_header(), bad);
    end
    send_gap_percent = 0;
    grant_percent    = 100;
    for (int count = 0; count < 100; count++) begin
      send_tlp(random_header(), BAD_NONE);
    end
    wait_quiet();

    // ---------------------------------------------------------------- hold in traffic
    // Traffic keeps coming while the host holds the partition, rewrites a
    // window and a policy, and releases it.
    grant_percent = 70;
    fork
      begin
        sending = 1'b1;
        for (int count = 0; count < 150; count++) begin
          send_tlp(random_header(), BAD_NONE);
        end
        sending = 1'b0;
      end
      begin
        repeat (100) @(negedge clk);
        enter_hold(1'b1);
        window_word[1] = 64'h9;
        ring_write(RING_TGT_WINDOW, 8'd1, window_word[1], 1'b1);
        policy_word[0] = {34'd0, 6'b111110, 8'hff, 8'h00, 5'd0, 3'b100};
        ring_write(RING_TGT_POLICY, 8'd0, policy_word[0], 1'b1);
        ring_write(RING_TGT_BOUNDARY, 8'd63, boundary[63], 1'b1);
        leave_hold(1'b1);
      end
    join
    wait_quiet();

    // ---------------------------------------------------------------- hold before drain
    // Requests stay ungranted, so the partition cannot drain and the tables
    // stay closed under update_hold.
    grant_percent = 0;
    for (int count = 0; count < 3; count++) begin
      send_tlp(make_header(4'd2, KIND_MWR, 8'd0, 8'd0, key_in_window(1)), BAD_NONE);
    end
    repeat (20) @(negedge clk);
    fence_expected = 1'b1;
    ring_write(RING_TGT_CTRL, 8'd0, 64'h3, 1'b1);
    ring_expect(RING_TGT_CTRL, 8'd1, 64'h4);
    ring_write(RING_TGT_WINDOW, 8'd1, 64'h0, 1'b0);
    ring_write(RING_TGT_BOUNDARY, 8'd2, 64'h0, 1'b0);
    ring_read(RING_TGT_POLICY, 8'd1, 1'b0, rdata);
    ring_write(RING_TGT_CTRL, 8'd0, 64'h2, 1'b0);
    grant_percent = 100;
    wait_status(64'h3);
    check(!fence_expected, "fence request sent once drained");

    // ---------------------------------------------------------------- tables cleared
    // With tables_valid 0 again every well-formed TLP goes upstream, also
    // where the policy would block it or the window names a peer.
    ring_write(RING_TGT_CTRL, 8'd0, 64'h2, 1'b1);
    model_tables_valid = 1'b0;
    leave_hold(1'b0);
    for (int count = 0; count < 60; count++) begin
      send_tlp(random_header(), BAD_NONE);
    end
    for (int count = 0; count < 4; count++) begin
      send_tlp(make_header(4'd1, KIND_MWR, 8'd1, 8'hf0, key_in_window(1)), BAD_NONE);
    end
    wait_quiet();

    // ---------------------------------------------------------------- stray grant
    // A grant with no request outstanding launches nothing and leaves the
    // next request's own grant to launch it.
    repeat (5) @(negedge clk);
    stray_grant = 1'b1;
    repeat (20) @(negedge clk);
    check((packets_seen == requests_seen) && !in_packet, "stray grant launches nothing");
    send_tlp(make_header(4'd3, KIND_MWR, 8'd0, 8'd0, key_in_window(1)), BAD_NONE);
    wait_quiet();

    // ---------------------------------------------------------------- counter carry
    // drop_malformed is read at 0x0000ffff while idle, then past the carry
    // into its upper half.
    while (expected_malformed < 65535) begin
      send_tlp(make_header(4'd0, KIND_MWR, 8'd0, 8'd0, 64'd0), BAD_NONE);
    end
    wait_quiet();
    ring_expect(RING_TGT_CTRL, 8'd2, 64'h0000_ffff);
    for (int count = 0; count < 5; count++) begin
      send_tlp(make_header(4'd0, KIND_MWR, 8'd0, 8'd0, 64'd0), BAD_NONE);
    end
    wait_quiet();
    ring_expect(RING_TGT_CTRL, 8'd2, 64'h0001_0004);

    // ---------------------------------------------------------------- counters
    ring_expect(RING_TGT_CTRL, 8'd2, 64'(expected_malformed));
    ring_expect(RING_TGT_CTRL, 8'd3, 64'(expected_blocked));

    $display("outcomes: direct %0d, redirect %0d, upstream %0d, fence %0d, malformed %0d, blocked %0d",
             outcome_count[OUT_DIRECT], outcome_count[OUT_REDIRECT], outcome_count[OUT_UPSTREAM],
             outcome_count[OUT_FENCE], outcome_count[OUT_MALFORMED], outcome_count[OUT_BLOCKED]);
    $display("latency: header to request %0d to %0d cycles over the run", latency_min, latency_max);
    $display("packets launched %0d, requests %0d, fences %0d", packets_seen, requests_seen, fences_seen);
    check(packets_seen == requests_seen, "one launch per request");
    check(fences_seen == 3, "three fences");
    for (int outcome = 0; outcome < 6; outcome++) begin
      check(outcome_count[outcome] != 0, $sformatf("outcome %0d seen", outcome));
    end

    $display("tb_acs_port: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_acs_port failed");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT * 10);
    $display("time-out: %0d TLPs sent, %0d requests expected, %0d waiting, %0d granted, ready %0d",
             tlp_count, expected.size(), waiting.size(), granted.size(), rp_rx_ready);
    $fatal(1, "tb_acs_port: time-out after %0d cycles", TIMEOUT);
  end

endmodule
