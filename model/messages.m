-- ============================================================================
-- messages.m : ordering messages of one source and one egress
-- ============================================================================

const
  NREQ             : 3;       -- data requests over the whole run
  QUEUE_DEPTH      : 2;
  POSTED_CREDITS   : 2;
  NP_CREDITS       : 1;
  POOL_SLOTS       : 2;
  RESERVE_SLOTS    : 1;
  FIFO_ITEMS       : 2;
  XBAR_DEPTH       : 2;
  LANE_DEPTH       : 2;
  BAG_DEPTH        : 4;
  TAG_MOD          : 8;
  EPOCH_MOD        : 4;
  MAX_CORE_RESETS  : 1;
  MAX_UPDATES      : 2;
  RESET_BOTH       : false;

  -- Protocol changes under test. False is the interface as it stands.
  EPOCH_CHECK      : true;
  FIX_DROP_CREDIT  : true;    -- a dropped untracked item frees its egress credit
  FIX_FENCE_COUNT  : true;    -- fence waits for untracked items on the way
  FIX_FENCE_PAIR   : true;    -- fence_done only for the fence of the current hold
  FIX_WINDOW_FENCE : true;    -- window writes wait for fence_done

type
  id_t      : 0..NREQ-1;
  count_t   : 0..NREQ;
  tag_t     : 0..TAG_MOD-1;
  epoch_t   : 0..EPOCH_MOD-1;
  gen_t     : 0..MAX_UPDATES;

  kind_t    : enum { DW, RW, DR, UW, FENCE };
  status_t  : enum { ST_NONE, ST_SENT, ST_LEFT, ST_RETIRED, ST_GONE, ST_LOST };
  class_t   : enum { C_DATA, C_RETURN, C_RETIRE, C_UNTRACKED, C_FENCE };

  request_t : record
    kind   : kind_t;
    tag    : tag_t;
    id     : id_t;
    before : count_t;
  end;

  -- host bridge store, unordered
  held_t : record
    kind   : kind_t;
    tag    : tag_t;
    epoch  : epoch_t;
    id     : id_t;
    before : count_t;
  end;

  -- return FIFO, crossbar and return lane items toward the egress
  item_t : record
    class  : class_t;
    tag    : tag_t;
    id     : id_t;
  end;

  entry_t : record
    kind    : kind_t;
    tag     : tag_t;
    id      : id_t;
    ready   : boolean;
    payload : id_t;
  end;

var
  -- source partition
  issued       : count_t;
  tag_next     : tag_t;
  tables_valid : boolean;
  window_peer  : boolean;
  hold         : boolean;
  drained      : boolean;
  fence_done   : boolean;
  written      : boolean;
  fence_out    : boolean;
  fence_mine   : boolean;
  updates      : 0..MAX_UPDATES;
  gen          : gen_t;

  -- top
  queue        : array [0..QUEUE_DEPTH-1] of request_t;
  queue_count  : 0..QUEUE_DEPTH;
  posted_cred  : 0..POSTED_CREDITS;
  np_cred      : 0..NP_CREDITS;
  slot_cred    : 0..POOL_SLOTS;
  fifo         : array [0..FIFO_ITEMS-1] of item_t;
  fifo_count   : 0..FIFO_ITEMS;
  fence_seen   : boolean;
  xbar         : array [0..XBAR_DEPTH-1] of item_t;
  xbar_count   : 0..XBAR_DEPTH;
  lane         : array [0..LANE_DEPTH-1] of item_t;
  lane_count   : 0..LANE_DEPTH;
  epoch        : epoch_t;
  resets       : 0..MAX_CORE_RESETS;

  -- host bridge
  bag          : array [0..BAG_DEPTH-1] of held_t;
  bag_count    : 0..BAG_DEPTH;
  hb_fifo_cred : 0..FIFO_ITEMS;
  hb_unt_cred  : 0..RESERVE_SLOTS;

  -- egress
  tracker      : array [0..POSTED_CREDITS+NP_CREDITS-1] of entry_t;
  track_count  : 0..POSTED_CREDITS+NP_CREDITS;
  untracked    : array [0..RESERVE_SLOTS-1] of id_t;
  unt_count    : 0..RESERVE_SLOTS;

  -- reference state of each request, for the checks only
  g_kind       : array [id_t] of kind_t;
  g_gen        : array [id_t] of gen_t;
  g_status     : array [id_t] of status_t;

-- ---------------------------------------------------------------- helpers

function is_posted(k : kind_t) : boolean;
begin
  return k = DW | k = RW | k = UW;
end;

function route_peer() : boolean;
begin
  return tables_valid & window_peer;
end;

function finished(s : status_t) : boolean;
begin
  return s = ST_LEFT | s = ST_RETIRED | s = ST_GONE | s = ST_LOST;
end;

procedure queue_pop();
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i + 1 < QUEUE_DEPTH then
      queue[i] := queue[i+1];
    end;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure fifo_pop();
begin
  for i := 0 to FIFO_ITEMS-1 do
    if i + 1 < FIFO_ITEMS then
      fifo[i] := fifo[i+1];
    end;
  end;
  undefine fifo[FIFO_ITEMS-1];
  fifo_count := fifo_count - 1;
end;

procedure xbar_push(c : class_t; t : tag_t; n : id_t);
begin
  assert xbar_count < XBAR_DEPTH "crossbar overrun";
  xbar[xbar_count].class := c;
  xbar[xbar_count].tag := t;
  xbar[xbar_count].id := n;
  xbar_count := xbar_count + 1;
end;

procedure xbar_pop();
begin
  for i := 0 to XBAR_DEPTH-1 do
    if i + 1 < XBAR_DEPTH then
      xbar[i] := xbar[i+1];
    end;
  end;
  undefine xbar[XBAR_DEPTH-1];
  xbar_count := xbar_count - 1;
end;

procedure lane_push(c : class_t; t : tag_t; n : id_t);
begin
  assert lane_count < LANE_DEPTH "return lane overrun";
  lane[lane_count].class := c;
  lane[lane_count].tag := t;
  lane[lane_count].id := n;
  lane_count := lane_count + 1;
end;

procedure lane_pop();
begin
  for i := 0 to LANE_DEPTH-1 do
    if i + 1 < LANE_DEPTH then
      lane[i] := lane[i+1];
    end;
  end;
  undefine lane[LANE_DEPTH-1];
  lane_count := lane_count - 1;
end;

procedure bag_push(k : kind_t; t : tag_t; n : id_t; b : count_t);
begin
  assert bag_count < BAG_DEPTH "host bridge store overrun";
  bag[bag_count].kind := k;
  bag[bag_count].tag := t;
  bag[bag_count].epoch := epoch;
  if k = FENCE then
    undefine bag[bag_count].id;
    bag[bag_count].before := b;
  else
    bag[bag_count].id := n;
    undefine bag[bag_count].before;
  end;
  bag_count := bag_count + 1;
end;

procedure bag_remove(i : 0..BAG_DEPTH-1);
begin
  for j := i to BAG_DEPTH-1 do
    if j + 1 < BAG_DEPTH then
      bag[j] := bag[j+1];
    end;
  end;
  undefine bag[BAG_DEPTH-1];
  bag_count := bag_count - 1;
end;

procedure tracker_remove(i : 0..POSTED_CREDITS+NP_CREDITS-1);
begin
  for j := i to POSTED_CREDITS+NP_CREDITS-1 do
    if j + 1 < POSTED_CREDITS+NP_CREDITS then
      tracker[j] := tracker[j+1];
    end;
  end;
  undefine tracker[POSTED_CREDITS+NP_CREDITS-1];
  track_count := track_count - 1;
end;

procedure tracker_push(k : kind_t; t : tag_t; n : id_t);
begin
  tracker[track_count].kind := k;
  tracker[track_count].tag := t;
  tracker[track_count].id := n;
  tracker[track_count].ready := false;
  undefine tracker[track_count].payload;
  track_count := track_count + 1;
end;

-- A request that leaves must still be open. A posted write or a read leaves
-- only after every earlier posted write of its stream, and nothing leaves
-- before a posted write requested under an earlier route. A reset closes
-- every open request, so earlier lives need no test.
procedure check_leave(n : id_t);
begin
  assert g_status[n] = ST_SENT "request delivered twice or after a reset";
  for j : id_t do
    if j < n & is_posted(g_kind[j]) then
      if g_kind[n] != UW & g_kind[j] != UW then
        assert finished(g_status[j]) "stream order broken";
      end;
      if g_gen[j] < g_gen[n] then
        assert finished(g_status[j]) "order across a route change broken";
      end;
    end;
  end;
end;

procedure clear_unit();
begin
  undefine queue;
  queue_count := 0;
  undefine fifo;
  fifo_count := 0;
  undefine xbar;
  xbar_count := 0;
  undefine lane;
  lane_count := 0;
  undefine tracker;
  track_count := 0;
  undefine untracked;
  unt_count := 0;
  posted_cred := POSTED_CREDITS;
  np_cred := NP_CREDITS;
  slot_cred := POOL_SLOTS;
  fence_seen := false;
  tag_next := 0;
  tables_valid := false;
  hold := false;
  drained := false;
  fence_done := false;
  written := false;
  fence_out := false;
  fence_mine := false;

  -- credits taken again after hb_ready rises
  hb_fifo_cred := FIFO_ITEMS;
  hb_unt_cred := RESERVE_SLOTS;

  for j : id_t do
    if g_status[j] = ST_SENT then
      g_status[j] := ST_LOST;
    end;
  end;
end;

-- ---------------------------------------------------------------- start

startstate
begin
  issued := 0;
  tag_next := 0;
  tables_valid := false;
  window_peer := true;
  hold := false;
  drained := false;
  fence_done := false;
  written := false;
  fence_out := false;
  fence_mine := false;
  updates := 0;
  gen := 0;
  undefine queue;
  queue_count := 0;
  posted_cred := POSTED_CREDITS;
  np_cred := NP_CREDITS;
  slot_cred := POOL_SLOTS;
  undefine fifo;
  fifo_count := 0;
  fence_seen := false;
  undefine xbar;
  xbar_count := 0;
  undefine lane;
  lane_count := 0;
  epoch := 0;
  resets := 0;
  undefine bag;
  bag_count := 0;
  hb_fifo_cred := FIFO_ITEMS;
  hb_unt_cred := RESERVE_SLOTS;
  undefine tracker;
  track_count := 0;
  undefine untracked;
  unt_count := 0;
  undefine g_kind;
  undefine g_gen;
  for j : id_t do
    g_status[j] := ST_NONE;
  end;
end;

-- ---------------------------------------------------------------- source

ruleset k : kind_t do
  rule "issue request"
    !hold & issued < NREQ & queue_count < QUEUE_DEPTH & k != FENCE &
    (route_peer() -> k != UW) & (!route_peer() -> k = UW)
  ==>
  begin
    queue[queue_count].kind := k;
    queue[queue_count].tag := tag_next;
    queue[queue_count].id := issued;
    undefine queue[queue_count].before;
    queue_count := queue_count + 1;
    tag_next := (tag_next + 1) % TAG_MOD;
    g_kind[issued] := k;
    g_gen[issued] := gen;
    g_status[issued] := ST_SENT;
    issued := issued + 1;
  end;
end;

rule "set update_hold"
  !hold & updates < MAX_UPDATES
==>
begin
  hold := true;
  updates := updates + 1;
end;

rule "drained, send fence"
  hold & !drained & queue_count = 0 & (FIX_FENCE_PAIR -> !fence_out)
==>
begin
  drained := true;
  fence_out := true;
  fence_mine := true;
  queue[0].kind := FENCE;
  queue[0].tag := tag_next;
  undefine queue[0].id;
  queue[0].before := issued;
  queue_count := 1;
  tag_next := (tag_next + 1) % TAG_MOD;
end;

rule "write tables_valid"
  hold & fence_done & !written
==>
var
  before : boolean;
begin
  before := route_peer();
  tables_valid := !tables_valid;
  written := true;
  if route_peer() != before then
    gen := gen + 1;
  end;
end;

rule "write window table"
  hold & drained & !written & (FIX_WINDOW_FENCE -> fence_done)
==>
var
  before : boolean;
begin
  before := route_peer();
  window_peer := !window_peer;
  written := true;
  if route_peer() != before then
    gen := gen + 1;
  end;
end;

rule "clear update_hold"
  hold
==>
begin
  hold := false;
  drained := false;
  fence_done := false;
  written := false;
  fence_mine := false;
end;

-- ---------------------------------------------------------------- top: grant

rule "grant oldest request"
  queue_count > 0 &
  (queue[0].kind = DW -> (posted_cred > 0 & slot_cred > 0 & xbar_count < XBAR_DEPTH)) &
  (queue[0].kind = RW -> (posted_cred > 0 & slot_cred > 0 & bag_count < BAG_DEPTH)) &
  (queue[0].kind = DR -> (np_cred > 0 & xbar_count < XBAR_DEPTH)) &
  ((queue[0].kind = UW | queue[0].kind = FENCE) -> bag_count < BAG_DEPTH)
==>
var
  r : request_t;
begin
  r := queue[0];
  queue_pop();

  -- entry notice reaches the egress before any beat of the item
  switch r.kind
  case DW:
    posted_cred := posted_cred - 1;
    slot_cred := slot_cred - 1;
    tracker_push(DW, r.tag, r.id);
    xbar_push(C_DATA, r.tag, r.id);
  case RW:
    posted_cred := posted_cred - 1;
    slot_cred := slot_cred - 1;
    tracker_push(RW, r.tag, r.id);
    bag_push(RW, r.tag, r.id, 0);
  case DR:
    np_cred := np_cred - 1;
    tracker_push(DR, r.tag, r.id);
    xbar_push(C_DATA, r.tag, r.id);
  case UW:
    bag_push(UW, r.tag, r.id, 0);
  case FENCE:
    bag_push(FENCE, r.tag, 0, r.before);
  end;
end;

-- ---------------------------------------------------------------- host bridge

-- A returned item passes the epoch check at the top's input. A dropped item
-- gives its FIFO credit back at once.
procedure hb_send(i : 0..BAG_DEPTH-1; c : class_t);
var
  h : held_t;
begin
  h := bag[i];
  bag_remove(i);
  hb_fifo_cred := hb_fifo_cred - 1;
  if c = C_UNTRACKED then
    hb_unt_cred := hb_unt_cred - 1;
  end;

  if EPOCH_CHECK & h.epoch != epoch then
    hb_fifo_cred := hb_fifo_cred + 1;
    if c = C_UNTRACKED & FIX_DROP_CREDIT then
      hb_unt_cred := hb_unt_cred + 1;
    end;
  else
    fifo[fifo_count].class := c;
    fifo[fifo_count].tag := h.tag;
    if c = C_FENCE then
      undefine fifo[fifo_count].id;
    else
      fifo[fifo_count].id := h.id;
    end;
    fifo_count := fifo_count + 1;
  end;
end;

ruleset i : 0..BAG_DEPTH-1 do
  rule "host returns redirected write"
    i < bag_count & bag[i].kind = RW & hb_fifo_cred > 0
  ==>
  begin
    hb_send(i, C_RETURN);
  end;

  -- blocked by the IOMMU, or retargeted to another egress
  rule "host retires redirected write"
    i < bag_count & bag[i].kind = RW & hb_fifo_cred > 0
  ==>
  begin
    hb_send(i, C_RETIRE);
  end;

  rule "host returns untracked write"
    i < bag_count & bag[i].kind = UW & hb_fifo_cred > 0 & hb_unt_cred > 0
  ==>
  begin
    hb_send(i, C_UNTRACKED);
  end;

  rule "host sends upstream write elsewhere"
    i < bag_count & bag[i].kind = UW
  ==>
  begin
    if g_status[bag[i].id] = ST_SENT then
      g_status[bag[i].id] := ST_GONE;
    end;
    bag_remove(i);
  end;

  rule "host returns fence"
    i < bag_count & bag[i].kind = FENCE & hb_fifo_cred > 0 &
    !exists j : 0..BAG_DEPTH-1 do
      j < bag_count & bag[j].kind != FENCE & bag[j].id < bag[i].before
    end
  ==>
  begin
    hb_send(i, C_FENCE);
  end;
end;

-- ---------------------------------------------------------------- top: return FIFO

-- Returns take their own lane into the egress and never wait for the
-- crossbar output that peer data holds.
rule "return FIFO head to return lane"
  fifo_count > 0 & fifo[0].class != C_FENCE & lane_count < LANE_DEPTH
==>
begin
  lane_push(fifo[0].class, fifo[0].tag, fifo[0].id);
  fifo_pop();
  hb_fifo_cred := hb_fifo_cred + 1;
end;

rule "fence leaves return FIFO"
  fifo_count > 0 & fifo[0].class = C_FENCE
==>
begin
  fifo_pop();
  hb_fifo_cred := hb_fifo_cred + 1;
  fence_seen := true;
end;

rule "fence completes"
  fence_seen & track_count = 0 & unt_count = 0 &
  (FIX_FENCE_COUNT -> !exists j : 0..LANE_DEPTH-1 do
                        j < lane_count & lane[j].class = C_UNTRACKED end)
==>
begin
  fence_seen := false;
  fence_out := false;
  if fence_mine | !FIX_FENCE_PAIR then
    fence_done := true;
  end;
end;

-- ---------------------------------------------------------------- egress: input

rule "egress takes crossbar beat"
  xbar_count > 0
==>
var
  x     : item_t;
  found : boolean;
begin
  x := xbar[0];
  xbar_pop();
  found := false;
  assert x.class = C_DATA "return on the crossbar";

  for j := 0 to POSTED_CREDITS+NP_CREDITS-1 do
    if !found & j < track_count & tracker[j].tag = x.tag &
       (tracker[j].kind = DW | tracker[j].kind = DR) & !tracker[j].ready then
      found := true;
      tracker[j].ready := true;
      tracker[j].payload := x.id;
      assert tracker[j].id = x.id "direct data matched the wrong entry";
    end;
  end;
  if !found then
    error "direct data with no entry";
  end;
end;

rule "egress takes return lane item"
  lane_count > 0
==>
var
  x     : item_t;
  found : boolean;
begin
  x := lane[0];
  lane_pop();
  found := false;

  switch x.class
  case C_RETURN, C_RETIRE:
    for j := 0 to POSTED_CREDITS+NP_CREDITS-1 do
      if !found & j < track_count & tracker[j].tag = x.tag &
         tracker[j].kind = RW & !tracker[j].ready then
        found := true;
        assert tracker[j].id = x.id "return matched the wrong entry";
        if x.class = C_RETURN then
          tracker[j].ready := true;
          tracker[j].payload := x.id;
        else
          g_status[tracker[j].id] := ST_RETIRED;
          tracker_remove(j);
          posted_cred := posted_cred + 1;
          slot_cred := slot_cred + 1;
        end;
      end;
    end;
    if !found then
      error "return with no entry";
    end;

  case C_UNTRACKED:
    assert unt_count < RESERVE_SLOTS "untracked item without a reserve slot";
    untracked[unt_count] := x.id;
    unt_count := unt_count + 1;

  else
    error "unexpected item on the return lane";
  end;
end;

-- ---------------------------------------------------------------- egress: output

ruleset j : 0..POSTED_CREDITS+NP_CREDITS-1 do
  rule "posted head leaves"
    j < track_count & tracker[j].kind != DR & tracker[j].ready &
    !exists p : 0..POSTED_CREDITS+NP_CREDITS-1 do
      p < j & tracker[p].kind != DR
    end
  ==>
  begin
    assert tracker[j].payload = tracker[j].id "wrong data delivered";
    check_leave(tracker[j].id);
    g_status[tracker[j].id] := ST_LEFT;
    tracker_remove(j);
    posted_cred := posted_cred + 1;
    slot_cred := slot_cred + 1;
  end;

  rule "read leaves"
    j < track_count & tracker[j].kind = DR & tracker[j].ready &
    !exists p : 0..POSTED_CREDITS+NP_CREDITS-1 do
      p < j & tracker[p].kind != DR
    end
  ==>
  begin
    check_leave(tracker[j].id);
    g_status[tracker[j].id] := ST_LEFT;
    tracker_remove(j);
    np_cred := np_cred + 1;
  end;
end;

rule "untracked head leaves"
  unt_count > 0
==>
begin
  check_leave(untracked[0]);
  g_status[untracked[0]] := ST_LEFT;
  for j := 0 to RESERVE_SLOTS-1 do
    if j + 1 < RESERVE_SLOTS then
      untracked[j] := untracked[j+1];
    end;
  end;
  undefine untracked[RESERVE_SLOTS-1];
  unt_count := unt_count - 1;
  hb_unt_cred := hb_unt_cred + 1;
end;

-- ---------------------------------------------------------------- resets

rule "core reset"
  resets < MAX_CORE_RESETS
==>
begin
  resets := resets + 1;
  epoch := (epoch + 1) % EPOCH_MOD;
  clear_unit();
end;

rule "reset of both domains"
  RESET_BOTH & resets < MAX_CORE_RESETS
==>
begin
  resets := resets + 1;
  epoch := 0;
  clear_unit();
end;

-- ---------------------------------------------------------------- properties

function held_entries(np : boolean) : 0..POSTED_CREDITS+NP_CREDITS;
var
  c : 0..POSTED_CREDITS+NP_CREDITS;
begin
  c := 0;
  for j := 0 to POSTED_CREDITS+NP_CREDITS-1 do
    if j < track_count & (tracker[j].kind = DR) = np then
      c := c + 1;
    end;
  end;
  return c;
end;

function untracked_in_top() : 0..FIFO_ITEMS+LANE_DEPTH;
var
  c : 0..FIFO_ITEMS+LANE_DEPTH;
begin
  c := 0;
  for j := 0 to FIFO_ITEMS-1 do
    if j < fifo_count & fifo[j].class = C_UNTRACKED then
      c := c + 1;
    end;
  end;
  for j := 0 to LANE_DEPTH-1 do
    if j < lane_count & lane[j].class = C_UNTRACKED then
      c := c + 1;
    end;
  end;
  return c;
end;

invariant "posted credits conserved"
  posted_cred + held_entries(false) = POSTED_CREDITS;

invariant "hold slots conserved"
  slot_cred + held_entries(false) = POOL_SLOTS;

invariant "read credits conserved"
  np_cred + held_entries(true) = NP_CREDITS;

invariant "return FIFO credits conserved"
  hb_fifo_cred + fifo_count = FIFO_ITEMS;

invariant "reserve credits conserved"
  hb_unt_cred + unt_count + untracked_in_top() = RESERVE_SLOTS;

liveness "unit can drain"
  queue_count = 0 & bag_count = 0 & fifo_count = 0 & xbar_count = 0 & lane_count = 0 &
  track_count = 0 & unt_count = 0 & !fence_out & !hold &
  hb_unt_cred = RESERVE_SLOTS & hb_fifo_cred = FIFO_ITEMS;

cover "return and direct data on their way together"
  lane_count > 0 & xbar_count > 0;
