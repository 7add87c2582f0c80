-- ============================================================================
-- pipeline.m : egress sequencer pipeline, one cycle a rule
-- ============================================================================

const
  NREQ           : 3;        -- writes of one stream over the whole run
  MAXF           : 2;        -- beats of the longest write
  POSTED         : 2;        -- posted entry credits of the stream
  POOL           : 2;        -- pool hold slots
  FIFO_DEPTH     : 2;        -- return FIFO, in items
  NOTE_LEAD      : 2;        -- notice at the pin ahead of the first beat
  CREDIT_DELAY   : 2;        -- free pulse at the pin to allocator counter

  -- Hazards under test. False is the pipeline as specified.
  READ_SAME_EDGE : false;    -- read a beat at the edge that writes it

type
  item_t  : 0..NREQ-1;
  count_t : 0..NREQ;
  beat_t  : 0..MAXF-1;
  len_t   : 1..MAXF;
  fill_t  : 0..MAXF;
  slot_t  : 0..POOL-1;

  kind_t  : enum { DW, RW };
  class_t : enum { C_DIRECT, C_RETURN, C_RETIRE };
  done_t  : enum { D_OPEN, D_LEFT, D_RETIRED };

  flit_t : record
    valid : boolean;
    class : class_t;
    item  : item_t;
    beat  : beat_t;
  end;

  data_t : record
    item : item_t;
    beat : beat_t;
  end;

  note_t : record
    valid : boolean;
    item  : item_t;
  end;

  ret_t : record
    item   : item_t;
    retire : boolean;
  end;

var
  -- the stream's requests, fixed at the start
  kind        : array [item_t] of kind_t;
  len         : array [item_t] of len_t;

  -- allocator in the top
  next_req    : count_t;
  entry_cred  : 0..POSTED;
  slot_cred   : 0..POOL;
  src_busy    : fill_t;
  push_class  : class_t;
  push_item   : item_t;
  push_beat   : beat_t;
  push_left   : fill_t;
  fifo        : array [0..FIFO_DEPTH-1] of ret_t;
  fifo_count  : 0..FIFO_DEPTH;
  upstream    : array [item_t] of boolean;

  -- notices and crossbar stages toward the egress
  note_pin    : note_t;
  note_in     : note_t;
  stage       : array [0..NOTE_LEAD] of flit_t;

  -- egress
  e1          : flit_t;
  ent_valid   : array [item_t] of boolean;
  ent_slot    : array [item_t] of slot_t;
  ent_written : array [item_t] of fill_t;
  ent_started : array [item_t] of boolean;
  owner       : array [slot_t] of item_t;
  owned       : array [slot_t] of boolean;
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
end;

procedure clear_note(var n : note_t);
begin
  n.valid := false;
  undefine n.item;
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

procedure free_entry(i : item_t);
var
  s : slot_t;
begin
  s := ent_slot[i];
  owned[s] := false;
  undefine owner[s];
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

function readable(i : item_t; b : beat_t) : boolean;
begin
  if ent_written[i] > b then
    return true;
  end;
  return READ_SAME_EDGE & e1.valid & e1.class != C_RETIRE & e1.item = i & e1.beat = b;
end;

-- ---------------------------------------------------------------- start

ruleset k0 : kind_t; k1 : kind_t; k2 : kind_t; l0 : len_t; l1 : len_t; l2 : len_t do
  startstate "stream of three writes"
  begin
    kind[0] := k0;
    kind[1] := k1;
    kind[2] := k2;
    len[0] := l0;
    len[1] := l1;
    len[2] := l2;

    next_req := 0;
    entry_cred := POSTED;
    slot_cred := POOL;
    src_busy := 0;
    undefine push_class;
    undefine push_item;
    undefine push_beat;
    push_left := 0;
    undefine fifo;
    fifo_count := 0;
    for i : item_t do
      upstream[i] := false;
      ent_valid[i] := false;
      ent_written[i] := 0;
      ent_started[i] := false;
      done[i] := D_OPEN;
    end;
    undefine ent_slot;

    clear_note(note_pin);
    clear_note(note_in);
    for j : 0..NOTE_LEAD do
      clear_flit(stage[j]);
    end;
    clear_flit(e1);
    clear_flit(e2);
    clear_flit(e3);

    for s : slot_t do
      owned[s] := false;
    end;
    undefine owner;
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
end;

-- ---------------------------------------------------------------- one cycle

-- ready: rp_tx_ready. offer: the source offers its oldest request (other
-- traffic may hold it back). host: the redirected write that the host bridge
-- returns in this cycle (NREQ for none), retire: as a retire notice.
ruleset ready : boolean; offer : boolean; host : count_t; retire : boolean do
  rule "clock edge"
    host = NREQ -> !retire
  ==>
  var
    accepted  : boolean;
    e3_moves  : boolean;
    e2_free   : boolean;
    next_e2   : flit_t;
    h         : count_t;
    s         : slot_t;
    found     : boolean;
    booked    : boolean;
    pushing   : boolean;
    granted   : boolean;
    i         : item_t;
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

    -- merge select into E2
    clear_flit(next_e2);
    if e2_free then
      if cur_valid then
        if bypass & e1.valid & e1.class = C_DIRECT & e1.item = cur_item & e1.beat = cur_beat then
          next_e2 := e1;
        elsif readable(cur_item, cur_beat) then
          take_sram(cur_item, cur_beat, next_e2);
        end;
        if next_e2.valid then
          if cur_beat = len[cur_item] - 1 then
            cur_valid := false;
            undefine cur_item;
            undefine cur_beat;
            bypass := false;
          else
            cur_beat := cur_beat + 1;
          end;
        end;
      else
        h := head_item();
        if h != NREQ then
          -- bypass: a direct write, oldest of its stream, output idle
          if kind[h] = DW & e1.valid & e1.class = C_DIRECT & e1.item = h & e1.beat = 0 then
            next_e2 := e1;
            bypass := true;
          elsif readable(h, 0) then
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

    -- input register E1 writes the hold buffer or retires its entry
    if e1.valid then
      i := e1.item;
      assert ent_valid[i] "beat with no tracker entry";
      if e1.class = C_RETIRE then
        assert kind[i] = RW & ent_written[i] = 0 "retire notice for a written entry";
        done[i] := D_RETIRED;
        free_entry(i);
      else
        s := ent_slot[i];
        assert owned[s] & owner[s] = i "beat written to a slot it does not own";
        sram[s][e1.beat].item := i;
        sram[s][e1.beat].beat := e1.beat;
        ent_written[i] := ent_written[i] + 1;
      end;
    end;

    -- crossbar stages
    e1 := stage[NOTE_LEAD];
    for j := NOTE_LEAD to 0 by -1 do
      if j > 0 then
        stage[j] := stage[j-1];
      end;
    end;
    clear_flit(stage[0]);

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

    -- allocator: beats of the booked packet, then a new booking
    booked := false;
    granted := false;
    pushing := push_left > 0;
    if pushing then
      stage[0].valid := true;
      stage[0].class := push_class;
      stage[0].item := push_item;
      stage[0].beat := push_beat;
      push_left := push_left - 1;
      if push_left > 0 then
        push_beat := push_beat + 1;
      else
        undefine push_class;
        undefine push_item;
        undefine push_beat;
      end;
    else
      -- a waiting return comes first at a packet boundary
      if fifo_count > 0 then
        booked := true;
        i := fifo[0].item;
        stage[0].valid := true;
        stage[0].item := i;
        stage[0].beat := 0;
        if fifo[0].retire then
          stage[0].class := C_RETIRE;
        else
          stage[0].class := C_RETURN;
          if len[i] > 1 then
            push_class := C_RETURN;
            push_item := i;
            push_beat := 1;
            push_left := len[i] - 1;
          end;
        end;
        for j := 0 to FIFO_DEPTH-1 do
          if j + 1 < FIFO_DEPTH then
            fifo[j] := fifo[j+1];
          end;
        end;
        undefine fifo[FIFO_DEPTH-1];
        fifo_count := fifo_count - 1;
      end;
    end;

    if src_busy > 0 then
      src_busy := src_busy - 1;
    end;
    if offer & next_req < NREQ & src_busy = 0 & entry_cred > 0 & slot_cred > 0 &
       (kind[next_req] = DW -> (!pushing & !booked)) then
      granted := true;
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
          push_class := C_DIRECT;
          push_item := i;
          push_beat := 1;
          push_left := len[i] - 1;
        end;
      else
        upstream[i] := true;
      end;
      next_req := next_req + 1;
    end;

    -- host bridge returns a redirected write
    if host != NREQ then
      if upstream[host] & fifo_count < FIFO_DEPTH then
        upstream[host] := false;
        fifo[fifo_count].item := host;
        fifo[fifo_count].retire := retire;
        fifo_count := fifo_count + 1;
      end;
    end;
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

liveness "stream completes"
  forall i : item_t do done[i] != D_OPEN end &
  !e1.valid & !e2.valid & !e3.valid &
  entry_cred = POSTED & slot_cred = POOL;
