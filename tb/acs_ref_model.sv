// ============================================================================
// acs_ref_model.sv : route, register and egress order reference model
// ============================================================================

package acs_ref_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int NUM_PORTS      = 6;
  localparam int NUM_VC         = 2;
  localparam int NUM_BOUNDARIES = 127;
  localparam int NUM_WINDOWS    = 128;
  localparam int NUM_FUNCTIONS  = 256;
  localparam int MAX_FLITS      = 8;
  localparam int HOLD_RESERVE   = 2;
  localparam int UP_CREDITS     = 23;
  localparam int LATENCY_LIMIT  = 21;
  localparam int FRAME_BYTES    = 11;

  localparam int KIND_WRITE      = 0;
  localparam int KIND_READ       = 1;
  localparam int KIND_NONPOSTED  = 2;
  localparam int KIND_COMPLETION = 3;

  localparam int OP_WRITE        = 1;
  localparam int OP_READ         = 2;
  localparam int TARGET_CONTROL  = 0;
  localparam int TARGET_BOUNDARY = 1;
  localparam int TARGET_WINDOW   = 2;
  localparam int TARGET_POLICY   = 3;
  localparam int STATUS_DONE     = 1;
  localparam int STATUS_REFUSED  = 2;

  localparam int INDEX_CONTROL   = 0;
  localparam int INDEX_STATUS    = 1;
  localparam int INDEX_MALFORMED = 2;
  localparam int INDEX_BLOCKED   = 3;

  typedef enum int {
    ROUTE_DROP_MALFORMED,
    ROUTE_DROP_BLOCKED,
    ROUTE_UPSTREAM,
    ROUTE_REDIRECT,
    ROUTE_DIRECT
  } route_e;

  typedef enum int {
    ENTRY_WAIT,
    ENTRY_RETURNED,
    ENTRY_RETIRED,
    ENTRY_LEFT
  } entry_state_e;

  // ==========================================================================
  // Error log
  // ==========================================================================

  int     error_count;
  string  first_error;
  longint now_cycle;

  function automatic void fail(string message);
    if (error_count == 0)
      first_error = message;
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", now_cycle, message);
  endfunction

  // ==========================================================================
  // List
  // ==========================================================================

  // Queues are kept inside objects and reached through a handle, because the
  // simulator loses queue operations made through an indexed array element.
  class acs_list #(type T = int);
    T items [$];

    function int size();
      return items.size();
    endfunction

    function void push_back(T item);
      items.push_back(item);
    endfunction

    function void push_front(T item);
      items.push_front(item);
    endfunction

    function T pop_front();
      return items.pop_front();
    endfunction

    function T get(int index);
      return items[index];
    endfunction

    function void remove(int index);
      items.delete(index);
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A local generator keeps every run repeatable from its seed alone, in
  // any simulator and whatever the simulator does with $urandom.
  class acs_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 1) * 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

    function logic [63:0] word();
      return {next(), next()};
    endfunction

    function logic [255:0] flit();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // ==========================================================================
  // TLP
  // ==========================================================================

  class acs_tlp;
    int unsigned  id;
    int           src;
    logic [127:0] hdr;
    logic [255:0] beats [$];

    route_e       route;
    int           dest;
    int           window;
    int           gen;
    int           stream_index;
    longint       sop_cycle;
    bit           accepted;
    bit           measure;
    int           latency;

    // host bridge directions set by a test (-1 leaves the choice to it)
    int           hb_fate;
    int           hb_delay;
    int           hb_retarget;

    function new();
      id            = 0;
      src           = 0;
      hdr           = '0;
      route         = ROUTE_UPSTREAM;
      dest          = -1;
      window        = -1;
      gen           = 0;
      stream_index  = 0;
      sop_cycle     = -1;
      accepted      = 0;
      measure       = 0;
      latency       = -1;
      hb_fate       = -1;
      hb_delay      = -1;
      hb_retarget   = -1;
    endfunction

    function int len();
      return int'(hdr[3:0]);
    endfunction

    function int kind();
      return int'(hdr[5:4]);
    endfunction

    function int vc();
      return int'(hdr[6]);
    endfunction

    function int func();
      return int'(hdr[23:16]);
    endfunction

    function int bus();
      return int'(hdr[31:24]);
    endfunction

    function logic [45:0] key();
      return hdr[95:50];
    endfunction

    function int beats_needed();
      return (len() == 0) ? 1 : len();
    endfunction

    function bit header_only();
      return len() == 0;
    endfunction

    function bit malformed();
      if (len() > MAX_FLITS)
        return 1;
      if (kind() == KIND_WRITE && len() == 0)
        return 1;
      if (kind() == KIND_READ && len() != 0)
        return 1;
      return beats.size() != beats_needed();
    endfunction

    function string describe();
      if (!accepted)
        return $sformatf("TLP %0d (src %0d kind %0d len %0d beats %0d vc %0d func %0h, not accepted)",
                         id, src, kind(), len(), beats.size(), vc(), func());
      return $sformatf("TLP %0d (src %0d kind %0d len %0d beats %0d vc %0d func %0h route %s dest %0d)",
                       id, src, kind(), len(), beats.size(), vc(), func(), route.name(), dest);
    endfunction
  endclass

  // ==========================================================================
  // One partition: tables, control and ring registers
  // ==========================================================================

  class acs_port_model;
    int          port_id;

    // registers by target*256 + index; a missing key is unknown
    logic [63:0] value [int];
    logic [63:0] alternative [int];

    bit          tables_valid;
    bit          update_hold;
    bit          control_doubtful;
    bit          alt_tables_valid;
    bit          alt_update_hold;
    bit          drained_seen;
    bit          fence_done_seen;

    logic [63:0] last_status;
    logic [63:0] last_counter [4];

    function new(int port);
      port_id          = port;
      tables_valid     = 0;
      update_hold      = 0;
      control_doubtful = 0;
      alt_tables_valid = 0;
      alt_update_hold  = 0;
      drained_seen     = 0;
      fence_done_seen  = 0;
      last_status      = '0;
      foreach (last_counter[i])
        last_counter[i] = '0;
    endfunction

    static function int reg_key(int target, int index);
      return target * 256 + index;
    endfunction

    static function int reg_width(int target);
      return (target == TARGET_BOUNDARY) ? 46 : 64;
    endfunction

    function bit is_known(int target, int index);
      int k = reg_key(target, index);
      return value.exists(k) && !alternative.exists(k);
    endfunction

    function logic [63:0] get(int target, int index);
      return value[reg_key(target, index)];
    endfunction

    function void set(int target, int index, logic [63:0] data);
      int k = reg_key(target, index);
      value[k] = data;
      if (alternative.exists(k))
        alternative.delete(k);
    endfunction

    // ---------------------------------------------------------------- search

    // The window is the number of boundaries at or below the key; unknown
    // entries make the result unusable and set unknown.
    function int window_of(logic [45:0] key, output bit unknown);
      int count = 0;
      unknown = 0;
      for (int k = 0; k < NUM_BOUNDARIES; k++) begin
        if (!is_known(TARGET_BOUNDARY, k)) begin
          unknown = 1;
          continue;
        end
        if (get(TARGET_BOUNDARY, k)[45:0] <= key)
          count++;
      end
      return count;
    endfunction

    function bit boundaries_sorted();
      for (int k = 1; k < NUM_BOUNDARIES; k++)
        if (get(TARGET_BOUNDARY, k)[45:0] < get(TARGET_BOUNDARY, k - 1)[45:0])
          return 0;
      return 1;
    endfunction

    // ---------------------------------------------------------------- route

    function void route(acs_tlp tlp);
      logic [63:0] policy_word;
      logic [63:0] window_word;
      bit          unknown;
      int          port;

      tlp.dest   = -1;
      tlp.window = -1;

      if (tlp.malformed()) begin
        tlp.route = ROUTE_DROP_MALFORMED;
        return;
      end
      if (control_doubtful)
        fail($sformatf("bench: port %0d control unknown when %s was accepted", port_id, tlp.describe()));
      if (!tables_valid) begin
        tlp.route = ROUTE_UPSTREAM;
        return;
      end

      if (!is_known(TARGET_POLICY, tlp.func()))
        fail($sformatf("bench: port %0d policy %0h not programmed for %s", port_id, tlp.func(), tlp.describe()));
      policy_word = get(TARGET_POLICY, tlp.func());
      if (policy_word[0] && (tlp.bus() < int'(policy_word[15:8]) || tlp.bus() > int'(policy_word[23:16]))) begin
        tlp.route = ROUTE_DROP_BLOCKED;
        return;
      end
      if (tlp.kind() == KIND_NONPOSTED || tlp.kind() == KIND_COMPLETION) begin
        tlp.route = ROUTE_UPSTREAM;
        return;
      end

      tlp.window = window_of(tlp.key(), unknown);
      if (unknown || !boundaries_sorted())
        fail($sformatf("bench: port %0d boundaries not all programmed and sorted for %s", port_id, tlp.describe()));
      if (!is_known(TARGET_WINDOW, tlp.window))
        fail($sformatf("bench: port %0d window %0d not programmed for %s", port_id, tlp.window, tlp.describe()));
      window_word = get(TARGET_WINDOW, tlp.window);
      if (!window_word[0]) begin
        tlp.route = ROUTE_UPSTREAM;
        return;
      end
      port = int'(window_word[3:1]);
      if (port == port_id) begin
        tlp.route = ROUTE_UPSTREAM;
        return;
      end
      if (port >= NUM_PORTS)
        fail($sformatf("bench: port %0d window %0d names port %0d", port_id, tlp.window, port));
      tlp.dest = port;
      if (policy_word[1] || (policy_word[2] && !policy_word[24 + port]))
        tlp.route = ROUTE_REDIRECT;
      else
        tlp.route = ROUTE_DIRECT;
    endfunction

    // ---------------------------------------------------------------- resets

    function void core_reset();
      tables_valid     = 0;
      update_hold      = 0;
      control_doubtful = 0;
      drained_seen     = 0;
      fence_done_seen  = 0;
    endfunction

    function bit boundaries_known();
      for (int k = 0; k < NUM_BOUNDARIES; k++)
        if (!is_known(TARGET_BOUNDARY, k))
          return 0;
      return 1;
    endfunction

    // ---------------------------------------------------------------- ring access

    // 0 refused, 1 allowed, 2 not known from what has been observed
    function int allowed(int op, int target, int index, logic [63:0] data, output int needs);
      needs = 0;
      case (target)
        TARGET_CONTROL: begin
          if (index > INDEX_BLOCKED)
            return 0;
          if (op == OP_READ)
            return 1;
          if (index != INDEX_CONTROL)
            return 0;
          if (data[0] == tables_valid && !control_doubtful)
            return 1;
          if (!update_hold && !control_doubtful)
            return 0;
          if (fence_done_seen && !control_doubtful)
            return 1;
          needs = 2;
          return 2;
        end
        TARGET_BOUNDARY, TARGET_WINDOW, TARGET_POLICY: begin
          if (target == TARGET_BOUNDARY && index >= NUM_BOUNDARIES)
            return 0;
          if (target == TARGET_WINDOW && index >= NUM_WINDOWS)
            return 0;
          if (!update_hold && !control_doubtful)
            return 0;
          if (op == OP_READ) begin
            if (drained_seen && !control_doubtful)
              return 1;
            needs = 1;
            return 2;
          end
          if (fence_done_seen && !control_doubtful)
            return 1;
          needs = 2;
          return 2;
        end
        default:
          return 0;
      endcase
    endfunction

    function void apply_write(int target, int index, logic [63:0] data);
      if (target == TARGET_CONTROL) begin
        if (data[0] != tables_valid) begin
          tables_valid = data[0];
        end else begin
          update_hold = data[1];
          if (!update_hold) begin
            drained_seen    = 0;
            fence_done_seen = 0;
          end
        end
      end else begin
        set(target, index, (reg_width(target) == 46) ? {18'd0, data[45:0]} : data);
      end
    endfunction

    // Checks the frame that came back for this partition and applies it.
    function void access(int op, int target, int index, logic [63:0] data, int status, logic [63:0] reply);
      int    verdict;
      int    needs;
      string where = $sformatf("ring %s port %0d target %0d index %0d",
                               (op == OP_WRITE) ? "write" : "read", port_id, target, index);

      verdict = allowed(op, target, index, data, needs);
      if (status != STATUS_DONE && status != STATUS_REFUSED) begin
        fail($sformatf("%s: status %0d, expected done or refused", where, status));
        return;
      end
      if (verdict == 0 && status == STATUS_DONE) begin
        fail($sformatf("%s: done, expected refused", where));
        return;
      end
      if (verdict == 1 && status == STATUS_REFUSED) begin
        fail($sformatf("%s: refused, expected done", where));
        return;
      end
      if (verdict == 2 && status == STATUS_DONE) begin
        if (needs == 1)
          drained_seen = 1;
        if (needs == 2) begin
          drained_seen    = 1;
          fence_done_seen = 1;
        end
      end

      if (op == OP_WRITE) begin
        if (reply != data)
          fail($sformatf("%s: data bytes changed by a write (%h -> %h)", where, data, reply));
        if (status == STATUS_DONE)
          apply_write(target, index, data);
        return;
      end

      if (status != STATUS_DONE)
        return;
      if (target == TARGET_CONTROL) begin
        case (index)
          INDEX_CONTROL: begin
            if (control_doubtful) begin
              if (reply[63:2] != 0 ||
                  !((reply[1:0] == {update_hold, tables_valid}) ||
                    (reply[1:0] == {alt_update_hold, alt_tables_valid})))
                fail($sformatf("%s: control %h, expected %b or %b after a lost write", where, reply,
                               {update_hold, tables_valid}, {alt_update_hold, alt_tables_valid}));
              if (reply[1:0] != {update_hold, tables_valid}) begin
                if (!reply[1]) begin
                  drained_seen    = 0;
                  fence_done_seen = 0;
                end
              end
              tables_valid     = reply[0];
              update_hold      = reply[1];
              control_doubtful = 0;
            end else if (reply != {62'd0, update_hold, tables_valid}) begin
              fail($sformatf("%s: control %h, expected %h", where, reply, {62'd0, update_hold, tables_valid}));
            end
          end
          INDEX_STATUS: begin
            last_status = reply;
            if (reply[63:3] != 0)
              fail($sformatf("%s: status %h has bits above 2", where, reply));
            if (!control_doubtful && reply[2] != update_hold)
              fail($sformatf("%s: status update_hold %0d, control says %0d", where, reply[2], update_hold));
            if (!reply[2] && reply[1:0] != 0)
              fail($sformatf("%s: status %h shows drained or fence_done without update_hold", where, reply));
            if (reply[1] && !reply[0])
              fail($sformatf("%s: status %h shows fence_done without drained", where, reply));
            if (drained_seen && !reply[0] && !control_doubtful)
              fail($sformatf("%s: drained fell while update_hold was held", where));
            if (fence_done_seen && !reply[1] && !control_doubtful)
              fail($sformatf("%s: fence_done fell while update_hold was held", where));
            if (reply[2]) begin
              drained_seen    = drained_seen | reply[0];
              fence_done_seen = fence_done_seen | reply[1];
            end
          end
          default:
            last_counter[index] = reply;
        endcase
        return;
      end

      begin
        int          k = reg_key(target, index);
        logic [63:0] width_mask = (reg_width(target) == 46) ? 64'h0000_3FFF_FFFF_FFFF : '1;
        if ((reply & ~width_mask) != 0)
          fail($sformatf("%s: bits above the register width set (%h)", where, reply));
        if (alternative.exists(k)) begin
          if (reply != value[k] && reply != alternative[k])
            fail($sformatf("%s: %h after a lost write, expected old %h or new %h",
                           where, reply, value[k], alternative[k]));
          set(target, index, reply);
        end else if (value.exists(k)) begin
          if (reply != value[k])
            fail($sformatf("%s: read %h, expected %h", where, reply, value[k]));
        end else begin
          set(target, index, reply);
        end
      end
    endfunction

    // A write frame that was accepted whole but never came back may or may
    // not have been performed.
    function void lost_write(int target, int index, logic [63:0] data);
      int needs;
      if (allowed(OP_WRITE, target, index, data, needs) == 0)
        return;
      if (target == TARGET_CONTROL) begin
        bit keep_valid = tables_valid;
        bit keep_hold  = update_hold;
        if (data[0] != tables_valid) begin
          alt_tables_valid = data[0];
          alt_update_hold  = update_hold;
        end else begin
          alt_tables_valid = tables_valid;
          alt_update_hold  = data[1];
        end
        tables_valid     = keep_valid;
        update_hold      = keep_hold;
        control_doubtful = 1;
      end else begin
        int k = reg_key(target, index);
        logic [63:0] stored = (reg_width(target) == 46) ? {18'd0, data[45:0]} : data;
        if (!value.exists(k) || value[k] != stored)
          alternative[k] = stored;
      end
    endfunction
  endclass

  // ==========================================================================
  // Return channel framing
  // ==========================================================================

  // The host bridge sends the beats of one return item on consecutive
  // cycles, because the egress passes an item on before its last beat is in.
  class acs_ret_framing;
    bit     in_item;
    longint gaps;
    longint items;

    function new();
      in_item = 0;
      gaps    = 0;
      items   = 0;
    endfunction

    // One sample a cycle; returns an empty string or the broken rule.
    function string sample(bit valid, bit sop, bit eop);
      string broken = "";
      if (in_item && !valid) begin
        broken  = "a gap inside a return item";
        gaps++;
        in_item = 0;
      end else if (in_item && valid && sop) begin
        broken  = "a new return item before the last beat of the previous one";
        in_item = !eop;
      end else if (!in_item && valid && !sop) begin
        broken  = "a return beat outside an item";
      end else if (valid) begin
        if (sop)
          items++;
        in_item = !eop;
      end
      return broken;
    endfunction

    function void reset();
      in_item = 0;
    endfunction
  endclass

  // ==========================================================================
  // Egress scoreboard
  // ==========================================================================

  class acs_entry;
    acs_tlp       tlp;
    bit           np;
    bit           tracked;
    entry_state_e state;

    function new();
      tlp     = null;
      np      = 0;
      tracked = 0;
      state   = ENTRY_WAIT;
    endfunction
  endclass

  class acs_scoreboard;
    // entries by egress, source and VC in request order
    acs_list #(acs_entry) streams [NUM_PORTS][NUM_PORTS][NUM_VC];
    acs_list #(acs_tlp)   untracked [NUM_PORTS];
    acs_list #(acs_tlp)   up_expect [NUM_PORTS];
    // stream entries by egress * 2^32 + id
    acs_entry             entry_by_id [longint];
    // items in flight by source * 2^16 + generation
    int                   outstanding [int];

    // unit tags by source, egress and VC
    int           stream_count [NUM_PORTS][NUM_PORTS][NUM_VC];
    int           tag_base [NUM_PORTS][NUM_PORTS][NUM_VC];
    int           gen [NUM_PORTS];
    // writes that set update_hold, less the fences seen; a reset can let
    // the fence of one write out after the next has been sent
    int           fence_allowed [NUM_PORTS];

    int           drops_malformed [NUM_PORTS];
    int           drops_blocked [NUM_PORTS];

    bit           voided [int unsigned];
    bit           left [int unsigned];

    int           latency_max;
    int           latency_count;
    int           deepest_stream;
    int           delivered;
    int           retired;

    function new();
      for (int e = 0; e < NUM_PORTS; e++) begin
        for (int s = 0; s < NUM_PORTS; s++)
          for (int vc = 0; vc < NUM_VC; vc++)
            streams[e][s][vc] = new;
        untracked[e]       = new;
        up_expect[e]       = new;
        gen[e]             = 0;
        fence_allowed[e]   = 0;
        drops_malformed[e] = 0;
        drops_blocked[e]   = 0;
      end
      clear_tags();
      latency_max    = -1;
      latency_count  = 0;
      deepest_stream = 0;
      delivered      = 0;
      retired        = 0;
    endfunction

    function void clear_tags();
      for (int s = 0; s < NUM_PORTS; s++)
        for (int e = 0; e < NUM_PORTS; e++)
          for (int vc = 0; vc < NUM_VC; vc++) begin
            stream_count[s][e][vc] = 0;
            tag_base[s][e][vc]     = -1;
          end
    endfunction

    static function longint entry_key(int egress, int unsigned id);
      return (longint'(egress) << 32) | longint'(id);
    endfunction

    static function int gen_key(int s, int g);
      return s * 65536 + g;
    endfunction

    static function bit entry_done(acs_entry entry);
      return entry.state == ENTRY_LEFT || entry.state == ENTRY_RETIRED;
    endfunction

    // ---------------------------------------------------------------- accept

    function void accept(acs_tlp tlp);
      int            s = tlp.src;
      acs_list #(acs_tlp) expect_list;
      case (tlp.route)
        ROUTE_DROP_MALFORMED: drops_malformed[s]++;
        ROUTE_DROP_BLOCKED:   drops_blocked[s]++;
        default: begin
          if (tlp.route == ROUTE_DIRECT || tlp.route == ROUTE_REDIRECT) begin
            tlp.stream_index = stream_count[s][tlp.dest][tlp.vc()];
            stream_count[s][tlp.dest][tlp.vc()]++;
          end
          tlp.gen = gen[s];
          outstanding[gen_key(s, tlp.gen)]++;
          if (tlp.route != ROUTE_DIRECT) begin
            expect_list = up_expect[s];
            expect_list.push_back(tlp);
          end
          if (tlp.route != ROUTE_UPSTREAM)
            add_entry(tlp);
        end
      endcase
    endfunction

    function void add_entry(acs_tlp tlp);
      acs_entry             entry = new;
      acs_list #(acs_entry) stream = streams[tlp.dest][tlp.src][tlp.vc()];
      int                   depth;
      entry.tlp     = tlp;
      entry.np      = tlp.kind() == KIND_READ;
      entry.tracked = tlp.route == ROUTE_REDIRECT;
      entry.state   = ENTRY_WAIT;
      stream.push_back(entry);
      entry_by_id[entry_key(tlp.dest, tlp.id)] = entry;
      depth = stream_depth(tlp.dest, tlp.src, tlp.vc());
      if (depth > deepest_stream)
        deepest_stream = depth;
    endfunction

    function void complete(acs_tlp tlp);
      int k = gen_key(tlp.src, tlp.gen);
      outstanding[k]--;
      if (outstanding[k] < 0)
        fail($sformatf("bench: %s completed twice", tlp.describe()));
    endfunction

    function void clean(int egress, int s, int vc);
      acs_list #(acs_entry) stream = streams[egress][s][vc];
      while (stream.size() > 0 && entry_done(stream.get(0)))
        void'(stream.pop_front());
    endfunction

    function int stream_depth(int egress, int s, int vc);
      acs_list #(acs_entry) stream = streams[egress][s][vc];
      int depth = 0;
      for (int i = 0; i < stream.size(); i++)
        if (!entry_done(stream.get(i)))
          depth++;
      return depth;
    endfunction

    // ---------------------------------------------------------------- upstream

    function acs_tlp up_packet(int s, logic [127:0] hdr, logic [255:0] beats [$], bit tracked, bit fence,
                               int dest, int tag);
      acs_list #(acs_tlp) expect_list = up_expect[s];
      acs_tlp             tlp;
      if (fence) begin
        if (fence_allowed[s] == 0)
          fail($sformatf("hb_up%0d: fence without update_hold", s));
        else
          fence_allowed[s]--;
        if (expect_list.size() != 0)
          fail($sformatf("hb_up%0d: fence ahead of %0d earlier upstream TLPs, first %s",
                         s, expect_list.size(), expect_list.get(0).describe()));
        if (beats.size() != 1)
          fail($sformatf("hb_up%0d: fence of %0d beats", s, beats.size()));
        if (tracked)
          fail($sformatf("hb_up%0d: fence marked tracked", s));
        return null;
      end

      if (expect_list.size() == 0) begin
        fail($sformatf("hb_up%0d: unexpected item, header %h", s, hdr));
        return null;
      end
      tlp = expect_list.pop_front();
      if (hdr != tlp.hdr) begin
        fail($sformatf("hb_up%0d: header %h, expected %s header %h (order or corruption)", s, hdr,
                       tlp.describe(), tlp.hdr));
        return tlp;
      end
      if (beats.size() != tlp.beats_needed())
        fail($sformatf("hb_up%0d: %s sent as %0d beats", s, tlp.describe(), beats.size()));
      else if (!tlp.header_only())
        foreach (beats[i])
          if (beats[i] != tlp.beats[i])
            fail($sformatf("hb_up%0d: %s beat %0d corrupted", s, tlp.describe(), i));
      if (tracked != (tlp.route == ROUTE_REDIRECT))
        fail($sformatf("hb_up%0d: %s with tracked %0d", s, tlp.describe(), tracked));
      if (tracked) begin
        if (dest != tlp.dest)
          fail($sformatf("hb_up%0d: %s with dest %0d", s, tlp.describe(), dest));
        // The tag's value after a reset is not specified, so the first
        // tracked item of each stream sets the base.
        if (tag_base[s][tlp.dest][tlp.vc()] < 0)
          tag_base[s][tlp.dest][tlp.vc()] = (tag - tlp.stream_index) & 255;
        else if (tag != ((tag_base[s][tlp.dest][tlp.vc()] + tlp.stream_index) & 255))
          fail($sformatf("hb_up%0d: %s tag %0d, expected %0d (request %0d to egress %0d VC %0d)", s,
                         tlp.describe(), tag, (tag_base[s][tlp.dest][tlp.vc()] + tlp.stream_index) & 255,
                         tlp.stream_index, tlp.dest, tlp.vc()));
      end
      return tlp;
    endfunction

    // ---------------------------------------------------------------- host bridge events

    function void hb_consumed(acs_tlp tlp);
      complete(tlp);
    endfunction

    function void hb_returned(int egress, acs_tlp tlp);
      longint k = entry_key(egress, tlp.id);
      if (!entry_by_id.exists(k)) begin
        fail($sformatf("bench: return of %s to egress %0d has no entry", tlp.describe(), egress));
        return;
      end
      entry_by_id[k].state = ENTRY_RETURNED;
    endfunction

    function void hb_retired(int egress, acs_tlp tlp, bit copy_follows);
      longint   k = entry_key(egress, tlp.id);
      acs_entry entry;
      if (!entry_by_id.exists(k)) begin
        fail($sformatf("bench: retire of %s at egress %0d has no entry", tlp.describe(), egress));
        return;
      end
      entry = entry_by_id[k];
      entry.state = ENTRY_RETIRED;
      entry_by_id.delete(k);
      clean(egress, tlp.src, tlp.vc());
      retired++;
      if (!copy_follows)
        complete(tlp);
    endfunction

    function void hb_untracked(int egress, acs_tlp tlp);
      acs_list #(acs_tlp) list = untracked[egress];
      list.push_back(tlp);
    endfunction

    // ---------------------------------------------------------------- egress

    // Called at the header beat of an rp_tx packet; returns the TLP whose
    // beats are to follow, or null.
    function acs_tlp tx_start(int egress, logic [127:0] hdr, longint cycle);
      int unsigned        id = hdr[127:96];
      longint             k  = entry_key(egress, id);
      acs_list #(acs_tlp) list = untracked[egress];
      acs_tlp             tlp;

      if (entry_by_id.exists(k)) begin
        acs_entry             entry  = entry_by_id[k];
        acs_list #(acs_entry) stream = streams[egress][entry.tlp.src][entry.tlp.vc()];
        tlp = entry.tlp;
        if (hdr != tlp.hdr)
          fail($sformatf("rp%0d_tx: header %h of %s, expected %h", egress, hdr, tlp.describe(), tlp.hdr));
        if (entry.tracked && entry.state == ENTRY_WAIT)
          fail($sformatf("rp%0d_tx: %s left before its return reached the unit", egress, tlp.describe()));
        for (int i = 0; i < stream.size(); i++) begin
          acs_entry earlier = stream.get(i);
          if (earlier == entry)
            break;
          if (!earlier.np && !entry_done(earlier))
            fail($sformatf("rp%0d_tx: %s passed earlier posted %s of its stream (rule %0d)",
                           egress, tlp.describe(), earlier.tlp.describe(), entry.np ? 2 : 1));
        end
        entry.state = ENTRY_LEFT;
        entry_by_id.delete(k);
        clean(egress, tlp.src, tlp.vc());
      end else begin
        int position = -1;
        for (int i = 0; i < list.size(); i++)
          if (list.get(i).id == id) begin
            position = i;
            break;
          end
        if (position < 0) begin
          if (voided.exists(id))
            fail($sformatf("rp%0d_tx: TLP %0d from before a core reset delivered", egress, id));
          else if (left.exists(id))
            fail($sformatf("rp%0d_tx: TLP %0d delivered twice", egress, id));
          else
            fail($sformatf("rp%0d_tx: unexpected TLP %0d, header %h", egress, id, hdr));
          return null;
        end
        tlp = list.get(position);
        if (position != 0)
          fail($sformatf("rp%0d_tx: untracked %s passed %0d earlier untracked returns (rule 5), first %s",
                         egress, tlp.describe(), position, list.get(0).describe()));
        list.remove(position);
        if (hdr != tlp.hdr)
          fail($sformatf("rp%0d_tx: header %h of %s, expected %h", egress, hdr, tlp.describe(), tlp.hdr));
      end

      left[id] = 1;
      delivered++;
      complete(tlp);
      if (tlp.measure) begin
        tlp.latency = int'(cycle - tlp.sop_cycle);
        latency_count++;
        if (tlp.latency > latency_max)
          latency_max = tlp.latency;
      end
      return tlp;
    endfunction

    // ---------------------------------------------------------------- fences

    // fence_done was read back: every earlier item of the source must be gone.
    function void fence_observed(int s);
      foreach (outstanding[k])
        if (k / 65536 == s && outstanding[k] != 0) begin
          fail($sformatf("port %0d: fence_done with %0d items of generation %0d still in flight",
                         s, outstanding[k], k % 65536));
          list_source(s);
        end
      gen[s]++;
    endfunction

    function void list_source(int s);
      acs_list #(acs_tlp) list;
      foreach (entry_by_id[k])
        if (entry_by_id[k].tlp.src == s)
          $display("  egress %0d holds %s state %s", k >> 32, entry_by_id[k].tlp.describe(),
                   entry_by_id[k].state.name());
      for (int e = 0; e < NUM_PORTS; e++) begin
        list = untracked[e];
        for (int i = 0; i < list.size(); i++)
          if (list.get(i).src == s)
            $display("  egress %0d untracked %s", e, list.get(i).describe());
      end
      list = up_expect[s];
      for (int i = 0; i < list.size(); i++)
        $display("  hb_up%0d owes %s", s, list.get(i).describe());
    endfunction

    // ---------------------------------------------------------------- core reset

    function void void_all();
      acs_list #(acs_tlp)   list;
      acs_list #(acs_entry) stream;
      foreach (entry_by_id[k])
        voided[entry_by_id[k].tlp.id] = 1;
      entry_by_id.delete();
      outstanding.delete();
      for (int e = 0; e < NUM_PORTS; e++) begin
        for (int s = 0; s < NUM_PORTS; s++)
          for (int vc = 0; vc < NUM_VC; vc++) begin
            stream = streams[e][s][vc];
            stream.clear();
          end
        list = untracked[e];
        for (int i = 0; i < list.size(); i++)
          voided[list.get(i).id] = 1;
        list.clear();
        list = up_expect[e];
        for (int i = 0; i < list.size(); i++)
          voided[list.get(i).id] = 1;
        list.clear();
      end
      clear_tags();
    endfunction

    // ---------------------------------------------------------------- end of run

    function int pending();
      acs_list #(acs_tlp) list;
      int count = entry_by_id.size();
      for (int e = 0; e < NUM_PORTS; e++) begin
        list = untracked[e];
        count += list.size();
        list = up_expect[e];
        count += list.size();
      end
      return count;
    endfunction

    function void report_pending();
      acs_list #(acs_tlp) list;
      foreach (entry_by_id[k])
        fail($sformatf("rp%0d_tx: %s never left (state %s)", k >> 32, entry_by_id[k].tlp.describe(),
                       entry_by_id[k].state.name()));
      for (int e = 0; e < NUM_PORTS; e++) begin
        list = untracked[e];
        for (int i = 0; i < list.size(); i++)
          fail($sformatf("rp%0d_tx: untracked %s never left", e, list.get(i).describe()));
        list = up_expect[e];
        for (int i = 0; i < list.size(); i++)
          fail($sformatf("hb_up%0d: %s never sent upstream", e, list.get(i).describe()));
      end
    endfunction
  endclass

endpackage
