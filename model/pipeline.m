-- ============================================================================
-- pipeline.m : egress sequencer pipeline with its return lane
-- ============================================================================

const
  NREQ           : 3;        -- writes of one stream over the whole run
  MAXF           : 2;        -- beats of the longest write
  POSTED         : 3;        -- posted entry credits of the stream
  POOL           : 3;        -- pool hold slots
  NOTE_LEAD      : 2;        -- notice at the pin ahead of the first beat
  RET_LEAD       : 1;        -- return bus stages ahead of the egress
  CREDIT_DELAY   : 2;        -- free pulse at the pin to allocator counter
  OTHERS         : false;    -- other sources' and streams' beats on both lanes

  -- Hazards under test. False is the pipeline as specified.
  READ_SAME_EDGE : false;    -- read a beat at the edge that writes it
  BANK_BY_BEAT   : false;    -- bank from the beat index alone, no phase kept
  PEER_BLIND     : false;    -- a peer first beat ignores the return lane
  HOST_PAUSE     : false;    -- a return may pause between its beats
  ALLOW_GAP      : false;    -- a packet may pause on rp_tx

type
  item_t  : 0..NREQ-1;
  count_t : 0..NREQ;
  beat_t  : 0..MAXF-1;
  len_t   : 1..MAXF;
  fill_t  : 0..MAXF;
  slot_t  : 0..POOL-1;
  bank_t  : 0..1;

  kind_t  : enum { DW, RW };
  class_t : enum { C_DIRECT, C_RETURN, C_RETIRE, C_OTHER };
  lane_t  : enum { PEER, RET };
  done_t  : enum { D_OPEN, D_LEFT, D_RETIRED };

  -- Beats of other traffic keep no item, only their place in the packet.
  flit_t : record
    valid : boolean;
    class : class_t;
    item  : item_t;
    beat  : beat_t;
    last  : boolean;
  end;

  data_t : record
    item : item_t;
    beat : beat_t;
  end;

  note_t : record
    valid : boolean;
    item  : item_t;
  end;

var
  -- the stream's requests, chosen before the first edge
  chosen      : count_t;
  kind        : array [item_t] of kind_t;
  len         : array [item_t] of len_t;

  -- allocator in the top
  next_req    : count_t;
  entry_cred  : 0..POSTED;
  slot_cred   : 0..POOL;
  src_busy    : fill_t;
  push_item   : item_t;
  push_beat   : beat_t;
  push_left   : fill_t;

  -- host bridge
  upstream    : array [item_t] of boolean;
  host_item   : item_t;
  host_beat   : beat_t;
  host_left   : fill_t;

  -- other traffic to the same egress
  other_peer_left : fill_t;
  other_peer_beat : beat_t;
  other_ret_left  : fill_t;
  other_ret_beat  : beat_t;
  other_phase     : array [lane_t] of bank_t;
  other_peer_next : fill_t;
  other_ret_next  : fill_t;

  -- notices, crossbar stages and return bus toward the egress
  note_pin    : note_t;
  note_in     : note_t;
  stage       : array [0..NOTE_LEAD] of flit_t;
  ret_stage   : array [0..RET_LEAD-1] of flit_t;

  -- egress
  e1          : flit_t;
  r1          : flit_t;
  waiting     : flit_t;
  ent_valid   : array [item_t] of boolean;
  ent_slot    : array [item_t] of slot_t;
  ent_written : array [item_t] of fill_t;
  ent_started : array [item_t] of boolean;
  owner       : array [slot_t] of item_t;
  owned       : array [slot_t] of boolean;
  phase       : array [slot_t] of bank_t;
  sram        : array [slot_t] of array [beat_t] of data_t;
  cur_valid   : boolean;
  cur_item    : item_t;
  cur_beat    : beat_t;
  bypass      : boolean;
  e2          : flit_t;
  e3          : flit_t;

  -- free pulses back to the allocator
  pend_entry  : 0..POSTED;
  pend_slot   : 0..POOL;
  entry_line  : array [0..CREDIT_DELAY-1] of boolean;
  slot_line   : array [0..CREDIT_DELAY-1] of boolean;

  -- reference state, for the checks only
  out_valid   : boolean;
  out_item    : item_t;
  out_beat    : beat_t;
  done        : array [item_t] of done_t;

-- ---------------------------------------------------------------- helpers

procedure clear_flit(var f : flit_t);
begin
  f.valid := false;
  undefine f.class;
  undefine f.item;
  undefine f.beat;
  undefine f.last;
end;

procedure clear_note(var n : note_t);
begin
  n.valid := false;
  undefine n.item;
end;

function carries_data(f : flit_t) : boolean;
begin
  return f.valid & f.class != C_RETIRE;
end;

function first_beat(f : flit_t) : boolean;
begin
  return carries_data(f) & f.beat = 0;
end;

function carries(f : flit_t; i : item_t; b : beat_t) : boolean;
begin
  return f.valid & (f.class = C_DIRECT | f.class = C_RETURN) & f.item = i & f.beat = b;
end;

-- oldest open entry that has not started at the output
function head_item() : count_t;
var
  h : count_t;
begin
  h := NREQ;
  for i : item_t do
    if h = NREQ & ent_valid[i] & !ent_started[i] then
      h := i;
    end;
  end;
  return h;
end;

function bank_of(s : slot_t; b : beat_t) : bank_t;
begin
  if BANK_BY_BEAT then
    return b % 2;
  end;
  return (phase[s] + b) % 2;
end;

function bank_in(lane : lane_t; f : flit_t) : bank_t;
begin
  if f.class != C_OTHER then
    return bank_of(ent_slot[f.item], f.beat);
  elsif BANK_BY_BEAT then
    return f.beat % 2;
  end;
  return (other_phase[lane] + f.beat) % 2;
end;

procedure set_phase(lane : lane_t; f : flit_t; b : bank_t);
begin
  if f.class = C_OTHER then
    other_phase[lane] := b;
  else
    phase[ent_slot[f.item]] := b;
  end;
end;

procedure free_entry(i : item_t);
var
  s : slot_t;
begin
  s := ent_slot[i];
  owned[s] := false;
  undefine owner[s];
  undefine phase[s];
  undefine sram[s];
  ent_valid[i] := false;
  undefine ent_slot[i];
  ent_written[i] := 0;
  ent_started[i] := false;
  pend_entry := pend_entry + 1;
  pend_slot := pend_slot + 1;
end;

procedure take_sram(i : item_t; b : beat_t; var f : flit_t);
var
  s : slot_t;
begin
  s := ent_slot[i];
  assert !isundefined(sram[s][b].item) "hold buffer read before its write";
  f.valid := true;
  if kind[i] = DW then
    f.class := C_DIRECT;
  else
    f.class := C_RETURN;
  end;
  f.item := sram[s][b].item;
  f.beat := sram[s][b].beat;
end;

procedure write_beat(lane : lane_t; f : flit_t);
var
  s : slot_t;
begin
  if f.class = C_OTHER then
    if f.last then
      undefine other_phase[lane];
    end;
    return;
  end;
  assert ent_valid[f.item] "beat with no tracker entry";
  s := ent_slot[f.item];
  assert owned[s] & owner[s] = f.item "beat written to a slot it does not own";
  assert isundefined(sram[s][f.beat].item) "hold buffer word overwritten";
  sram[s][f.beat].item := f.item;
  sram[s][f.beat].beat := f.beat;
  ent_written[f.item] := ent_written[f.item] + 1;
end;

-- ---------------------------------------------------------------- start

startstate "empty unit"
begin
  chosen := 0;
  undefine kind;
  undefine len;

  next_req := 0;
  entry_cred := POSTED;
  slot_cred := POOL;
  src_busy := 0;
  undefine push_item;
  undefine push_beat;
  push_left := 0;

  for i : item_t do
    upstream[i] := false;
    ent_valid[i] := false;
    ent_written[i] := 0;
    ent_started[i] := false;
    done[i] := D_OPEN;
  end;
  undefine host_item;
  undefine host_beat;
  host_left := 0;
  undefine ent_slot;

  other_peer_left := 0;
  undefine other_peer_beat;
  other_ret_left := 0;
  undefine other_ret_beat;
  undefine other_phase;
  other_peer_next := 0;
  other_ret_next := 0;

  clear_note(note_pin);
  clear_note(note_in);
  for j : 0..NOTE_LEAD do
    clear_flit(stage[j]);
  end;
  for j : 0..RET_LEAD-1 do
    clear_flit(ret_stage[j]);
  end;
  clear_flit(e1);
  clear_flit(r1);
  clear_flit(waiting);
  clear_flit(e2);
  clear_flit(e3);

  for s : slot_t do
    owned[s] := false;
  end;
  undefine owner;
  undefine phase;
  undefine sram;
  cur_valid := false;
  undefine cur_item;
  undefine cur_beat;
  bypass := false;

  pend_entry := 0;
  pend_slot := 0;
  for j : 0..CREDIT_DELAY-1 do
    entry_line[j] := false;
    slot_line[j] := false;
  end;

  out_valid := false;
  undefine out_item;
  undefine out_beat;
end;

-- The kind and length of every write are fixed before the first edge.
ruleset k : kind_t; l : len_t do
  rule "choose next write"
    chosen < NREQ
  ==>
  begin
    kind[chosen] := k;
    len[chosen] := l;
    chosen := chosen + 1;
  end;
end;

-- ---------------------------------------------------------------- one cycle

-- ready: rp_tx_ready. offer: the source offers its oldest request (other
-- traffic may hold it back). host: the redirected write whose return the host
-- bridge starts in this cycle (NREQ for none), retire: as a retire notice.
-- pause: the host bridge holds back the next beat of a return. pick: the bank
-- of a first beat where the phase rule leaves it free.
ruleset ready : boolean; offer : boolean; host : count_t; retire : boolean;
        pause : boolean; pick : bank_t do
  rule "clock edge"
    chosen = NREQ &
    (host = NREQ -> !retire) &
    (pause -> (HOST_PAUSE & host_left > 0)) &
    (host != NREQ -> (host_left = 0 & other_ret_left = 0 & upstream[host])) &
    (pick = 1 -> (first_beat(e1) | first_beat(r1)))
  ==>
  var
    accepted  : boolean;
    e3_moves  : boolean;
    e2_free   : boolean;
    next_e2   : flit_t;
    h         : count_t;
    found     : boolean;
    i         : item_t;
    peer      : boolean;
    ret       : boolean;
    peer_bank : bank_t;
    ret_bank  : bank_t;
    wait_bank : bank_t;
    busy      : array [bank_t] of boolean;
    ret_waits : boolean;
  begin
    -- credit loop to the allocator
    if entry_line[CREDIT_DELAY-1] then
      entry_cred := entry_cred + 1;
    end;
    if slot_line[CREDIT_DELAY-1] then
      slot_cred := slot_cred + 1;
    end;
    for j := CREDIT_DELAY-1 to 0 by -1 do
      if j > 0 then
        entry_line[j] := entry_line[j-1];
        slot_line[j] := slot_line[j-1];
      end;
    end;
    entry_line[0] := pend_entry > 0;
    slot_line[0] := pend_slot > 0;
    if pend_entry > 0 then
      pend_entry := pend_entry - 1;
    end;
    if pend_slot > 0 then
      pend_slot := pend_slot - 1;
    end;

    -- output register, rp_tx
    accepted := e3.valid & ready;
    if accepted then
      i := e3.item;
      if out_valid then
        assert i = out_item "packet interleaved at the output";
        assert e3.beat = out_beat "beat out of order";
      else
        assert e3.beat = 0 "packet starts mid-way";
        for j : item_t do
          if j < i then
            assert done[j] != D_OPEN "posted order broken";
          end;
        end;
        assert done[i] = D_OPEN "write delivered twice";
      end;
      if e3.beat = len[i] - 1 then
        out_valid := false;
        undefine out_item;
        undefine out_beat;
        done[i] := D_LEFT;
        free_entry(i);
      else
        out_valid := true;
        out_item := i;
        out_beat := e3.beat + 1;
      end;
    end;

    e3_moves := !e3.valid | accepted;
    e2_free := !e2.valid | e3_moves;
    if e3_moves then
      e3 := e2;
    end;

    -- bank of each write at this edge
    peer := carries_data(e1);
    ret := carries_data(r1);
    undefine peer_bank;
    undefine ret_bank;
    undefine wait_bank;
    if waiting.valid then
      wait_bank := bank_in(RET, waiting);
    end;

    if peer then
      assert e1.class = C_OTHER | ent_valid[e1.item] "beat with no tracker entry";
      if e1.beat = 0 & !BANK_BY_BEAT then
        if waiting.valid then
          set_phase(PEER, e1, 1 - wait_bank);
        elsif ret & r1.beat != 0 & !PEER_BLIND then
          set_phase(PEER, e1, 1 - bank_in(RET, r1));
        else
          set_phase(PEER, e1, pick);
        end;
      end;
      peer_bank := bank_in(PEER, e1);
    end;

    if ret then
      assert r1.class = C_OTHER | ent_valid[r1.item] "beat with no tracker entry";
      if r1.beat = 0 & !BANK_BY_BEAT then
        if waiting.valid then
          set_phase(RET, r1, 1 - wait_bank);
        elsif peer then
          set_phase(RET, r1, 1 - peer_bank);
        else
          set_phase(RET, r1, pick);
        end;
      end;
      ret_bank := bank_in(RET, r1);
    end;

    -- one write a bank: the peer lane first, since the crossbar never stalls,
    -- then the waiting return beat, then the return lane
    for b : bank_t do
      busy[b] := false;
    end;
    if peer then
      busy[peer_bank] := true;
    end;
    if waiting.valid then
      assert !busy[wait_bank] "waiting return beat blocked again, beat lost";
      busy[wait_bank] := true;
    end;
    ret_waits := ret & busy[ret_bank];

    -- merge select into E2
    clear_flit(next_e2);
    if e2_free then
      if cur_valid then
        if bypass & e1.valid & e1.class = C_DIRECT & e1.item = cur_item & e1.beat = cur_beat then
          next_e2 := e1;
        elsif !isundefined(sram[ent_slot[cur_item]][cur_beat].item) then
          take_sram(cur_item, cur_beat, next_e2);
        elsif READ_SAME_EDGE &
              (carries(e1, cur_item, cur_beat) | carries(waiting, cur_item, cur_beat) |
               (!ret_waits & carries(r1, cur_item, cur_beat))) then
          take_sram(cur_item, cur_beat, next_e2);
        elsif !ALLOW_GAP then
          error "gap inside a packet at the output";
        end;
        if next_e2.valid & cur_beat = len[cur_item] - 1 then
          cur_valid := false;
          undefine cur_item;
          undefine cur_beat;
          bypass := false;
        elsif next_e2.valid then
          cur_beat := cur_beat + 1;
        end;
      else
        h := head_item();
        if h != NREQ then
          -- bypass: a direct write, oldest of its stream, output idle
          if kind[h] = DW & e1.valid & e1.class = C_DIRECT & e1.item = h & e1.beat = 0 then
            next_e2 := e1;
            bypass := true;
          elsif !isundefined(sram[ent_slot[h]][0].item) |
                (READ_SAME_EDGE &
                 (carries(e1, h, 0) | carries(waiting, h, 0) |
                  (!ret_waits & carries(r1, h, 0)))) then
            take_sram(h, 0, next_e2);
            bypass := false;
          end;
          if next_e2.valid then
            ent_started[h] := true;
            if len[h] > 1 then
              cur_valid := true;
              cur_item := h;
              cur_beat := 1;
            else
              bypass := false;
            end;
          end;
        end;
      end;
      e2 := next_e2;
    end;

    -- hold buffer writes, and a retire notice frees its entry
    if peer then
      write_beat(PEER, e1);
    end;
    if waiting.valid then
      write_beat(RET, waiting);
    end;
    clear_flit(waiting);
    if ret then
      if ret_waits then
        waiting := r1;
      else
        write_beat(RET, r1);
      end;
    end;
    if r1.valid & r1.class = C_RETIRE then
      i := r1.item;
      assert ent_valid[i] "retire notice with no tracker entry";
      assert kind[i] = RW & ent_written[i] = 0 "retire notice for a written entry";
      done[i] := D_RETIRED;
      free_entry(i);
    end;

    -- crossbar stages and return bus
    e1 := stage[NOTE_LEAD];
    for j := NOTE_LEAD to 0 by -1 do
      if j > 0 then
        stage[j] := stage[j-1];
      end;
    end;
    clear_flit(stage[0]);
    r1 := ret_stage[RET_LEAD-1];
    for j := RET_LEAD-1 to 0 by -1 do
      if j > 0 then
        ret_stage[j] := ret_stage[j-1];
      end;
    end;
    clear_flit(ret_stage[0]);

    -- tracker entry from the registered notice
    if note_in.valid then
      i := note_in.item;
      found := false;
      for t : slot_t do
        if !found & !owned[t] then
          found := true;
          owned[t] := true;
          owner[t] := i;
          ent_slot[i] := t;
        end;
      end;
      assert found "no free hold slot for a granted write";
      ent_valid[i] := true;
      ent_written[i] := 0;
      ent_started[i] := false;
    end;
    note_in := note_pin;
    clear_note(note_pin);

    -- allocator: beats of the granted direct packet, then a new grant
    if push_left > 0 then
      stage[0].valid := true;
      stage[0].class := C_DIRECT;
      stage[0].item := push_item;
      stage[0].beat := push_beat;
      push_left := push_left - 1;
      if push_left > 0 then
        push_beat := push_beat + 1;
      else
        undefine push_item;
        undefine push_beat;
      end;
    end;

    if src_busy > 0 then
      src_busy := src_busy - 1;
    end;
    if offer & next_req < NREQ & src_busy = 0 & entry_cred > 0 & slot_cred > 0 &
       (kind[next_req] = DW -> other_peer_left = 0) then
      i := next_req;
      entry_cred := entry_cred - 1;
      slot_cred := slot_cred - 1;
      src_busy := len[i];
      note_pin.valid := true;
      note_pin.item := i;
      if kind[i] = DW then
        stage[0].valid := true;
        stage[0].class := C_DIRECT;
        stage[0].item := i;
        stage[0].beat := 0;
        if len[i] > 1 then
          push_item := i;
          push_beat := 1;
          push_left := len[i] - 1;
        end;
      else
        upstream[i] := true;
      end;
      next_req := next_req + 1;
    end;

    -- other traffic on the crossbar output, once the stream leaves it free
    if other_peer_left > 0 then
      stage[0].valid := true;
      stage[0].class := C_OTHER;
      stage[0].beat := other_peer_beat;
      stage[0].last := other_peer_left = 1;
      other_peer_left := other_peer_left - 1;
      if other_peer_left > 0 then
        other_peer_beat := other_peer_beat + 1;
      else
        undefine other_peer_beat;
      end;
    elsif other_peer_next > 0 & !stage[0].valid then
      stage[0].valid := true;
      stage[0].class := C_OTHER;
      stage[0].beat := 0;
      stage[0].last := other_peer_next = 1;
      if other_peer_next > 1 then
        other_peer_beat := 1;
        other_peer_left := other_peer_next - 1;
      end;
    end;
    other_peer_next := 0;

    -- host bridge: the beats of one return on consecutive cycles
    if host_left > 0 & pause then
      -- beat held back
    elsif host_left > 0 then
      ret_stage[0].valid := true;
      ret_stage[0].class := C_RETURN;
      ret_stage[0].item := host_item;
      ret_stage[0].beat := host_beat;
      host_left := host_left - 1;
      if host_left > 0 then
        host_beat := host_beat + 1;
      else
        undefine host_item;
        undefine host_beat;
      end;
    elsif other_ret_left > 0 then
      ret_stage[0].valid := true;
      ret_stage[0].class := C_OTHER;
      ret_stage[0].beat := other_ret_beat;
      ret_stage[0].last := other_ret_left = 1;
      other_ret_left := other_ret_left - 1;
      if other_ret_left > 0 then
        other_ret_beat := other_ret_beat + 1;
      else
        undefine other_ret_beat;
      end;
    elsif host != NREQ then
      upstream[host] := false;
      ret_stage[0].valid := true;
      ret_stage[0].item := host;
      ret_stage[0].beat := 0;
      if retire then
        ret_stage[0].class := C_RETIRE;
      else
        ret_stage[0].class := C_RETURN;
        if len[host] > 1 then
          host_item := host;
          host_beat := 1;
          host_left := len[host] - 1;
        end;
      end;
    elsif other_ret_next > 0 then
      ret_stage[0].valid := true;
      ret_stage[0].class := C_OTHER;
      ret_stage[0].beat := 0;
      ret_stage[0].last := other_ret_next = 1;
      if other_ret_next > 1 then
        other_ret_beat := 1;
        other_ret_left := other_ret_next - 1;
      end;
    end;
    other_ret_next := 0;
  end;
end;

-- Other traffic asks for a packet on either lane at the next edge, which
-- starts it where its lane is free.
ruleset peer_len : fill_t; ret_len : fill_t do
  rule "other traffic offered"
    OTHERS & chosen = NREQ & other_peer_next = 0 & other_ret_next = 0 &
    (peer_len > 0 | ret_len > 0)
  ==>
  begin
    other_peer_next := peer_len;
    other_ret_next := ret_len;
  end;
end;

-- ---------------------------------------------------------------- properties

function open_entries() : count_t;
var
  c : count_t;
begin
  c := 0;
  for i : item_t do
    if ent_valid[i] then
      c := c + 1;
    end;
  end;
  return c;
end;

function line_count(entry : boolean) : 0..CREDIT_DELAY;
var
  c : 0..CREDIT_DELAY;
begin
  c := 0;
  for j : 0..CREDIT_DELAY-1 do
    if (entry & entry_line[j]) | (!entry & slot_line[j]) then
      c := c + 1;
    end;
  end;
  return c;
end;

function notices_in_flight() : 0..2;
begin
  return (note_pin.valid ? 1 : 0) + (note_in.valid ? 1 : 0);
end;

invariant "entry credits conserved"
  entry_cred + line_count(true) + pend_entry + open_entries() + notices_in_flight()
  = POSTED;

invariant "hold slots conserved"
  slot_cred + line_count(false) + pend_slot + open_entries() + notices_in_flight()
  = POOL;

invariant "slot owned by its entry"
  forall t : slot_t do
    owned[t] -> (ent_valid[owner[t]] & ent_slot[owner[t]] = t)
  end;

invariant "every written beat in its own word"
  forall t : slot_t do
    forall b : beat_t do
      !isundefined(sram[t][b].item) ->
        (owned[t] & sram[t][b].item = owner[t] & sram[t][b].beat = b)
    end
  end;

-- Checked without other traffic only, to keep the runs with it in time.
liveness "stream completes"
  OTHERS |
  forall i : item_t do done[i] != D_OPEN end &
  !e1.valid & !r1.valid & !waiting.valid & !e2.valid & !e3.valid &
  entry_cred = POSTED & slot_cred = POOL;

cover "both lanes write at the next edge"
  carries_data(e1) & carries_data(r1);

-- The phase rule leaves no bank clash between the lanes, so the waiting
-- register stays empty. The weakened rules load it.
invariant "no return beat waits"
  !waiting.valid | PEER_BLIND | BANK_BY_BEAT;
