-- SIZES AND VARIANTS
const
  EXCHANGES: 2;
  CORES: 2;
  MSLOTS: 2;
  FRAMES: 2;                          -- frames per exchange
  DEPTH: 4;                           -- EXCHANGES * FRAMES, so no list can overflow
  EXCEPTION: 2;                       -- list number of the exception queue (CORES)

  -- Set MARKER_MASK false for one marker flag per descriptor and list head, where
  -- the last migration to set it names the slot. Set ACK_GUARD false to accept a
  -- drain acknowledge before the marker beat has left. Set CANCEL_AUTO false to
  -- keep a waiting automatic retire when its entry is retired. All must fail.
  MARKER_MASK: true;
  ACK_GUARD: true;
  CANCEL_AUTO: true;

type
  exch_t: 0..EXCHANGES-1;
  core_t: 0..CORES-1;
  mslot_t: 0..MSLOTS-1;
  owner_t: 0..CORES;                  -- a core queue or the exception list
  list_t: 0..CORES+MSLOTS;            -- then the park lists
  seq_t: 0..FRAMES-1;
  count_t: 0..FRAMES;
  depth_t: 0..DEPTH;
  index_t: 0..DEPTH-1;
  epoch_t: 0..FRAMES;

  mask_t: array [mslot_t] of boolean;

  item_t: record
    exch: exch_t;
    seq: seq_t;
    epoch: epoch_t;                   -- allocations of the key before this frame
    markers: mask_t;                  -- drain markers that follow the frame
  end;

  list_rec_t: record
    count: depth_t;
    items: array [index_t] of item_t;
    head_markers: mask_t;             -- markers ahead of the head frame
  end;

  state_t: enum { ACTIVE, MIGRATING, INSTALLING, RETIRING };

  entry_t: record
    valid: boolean;
    state: state_t;
    owner: owner_t;
    target: owner_t;
    mslot: mslot_t;
    pending: count_t;
  end;

  kind_t: enum { KIND_MIGRATE, KIND_INSTALL, KIND_RETIRE };

  -- PLACED: marker in a mask. LEFT: marker beat sent, waiting for firmware.
  -- SPLICING: splice request outstanding at the lookup.
  phase_t: enum { PLACED, LEFT, SPLICING };

  slot_rec_t: record
    busy: boolean;
    kind: kind_t;
    exch: exch_t;
    phase: phase_t;
  end;

var
  lists: array [list_t] of list_rec_t;
  entries: array [exch_t] of entry_t;
  slots: array [mslot_t] of slot_rec_t;
  arrived: array [exch_t] of count_t;
  epoch: array [exch_t] of epoch_t;
  auto_retire: array [exch_t] of boolean;
  auto_entry_live: array [exch_t] of boolean;                -- the entry it was raised for still exists
  last_out: array [exch_t] of array [epoch_t] of count_t;   -- seq + 1 of the last frame out
  delivered: array [exch_t] of count_t;

-- HELPERS
function park_list(s: mslot_t): list_t;
begin
  return CORES + 1 + s;
end;

function has_markers(m: mask_t): boolean;
begin
  return exists s: mslot_t do m[s] end;
end;

function free_slot_exists(): boolean;
begin
  return exists s: mslot_t do !slots[s].busy end;
end;

function lowest_free_slot(): mslot_t;
begin
  for s: mslot_t do
    if !slots[s].busy then
      return s;
    end;
  end;
  error "no free slot";
end;

function frames_in(l: list_t; x: exch_t): depth_t;
var n: depth_t;
begin
  n := 0;
  for i: index_t do
    if i < lists[l].count then
      if lists[l].items[i].exch = x then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function frames_held(x: exch_t): depth_t;
var n: depth_t;
begin
  n := 0;
  for l: list_t do
    n := n + frames_in(l, x);
  end;
  return n;
end;

function marker_copies(s: mslot_t): depth_t;
var n: depth_t;
begin
  n := 0;
  for l: list_t do
    if lists[l].head_markers[s] then
      n := n + 1;
    end;
    for i: index_t do
      if i < lists[l].count then
        if lists[l].items[i].markers[s] then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

procedure set_marker(var m: mask_t; s: mslot_t);
begin
  if !MARKER_MASK then
    for t: mslot_t do
      m[t] := false;
    end;
  end;
  m[s] := true;
end;

procedure clear_mask(var m: mask_t);
begin
  for s: mslot_t do
    m[s] := false;
  end;
end;

-- LIST OPERATIONS
procedure append(l: list_t; x: exch_t; q: seq_t; e: epoch_t);
begin
  assert lists[l].count < DEPTH "list overflow";
  lists[l].items[lists[l].count].exch := x;
  lists[l].items[lists[l].count].seq := q;
  lists[l].items[lists[l].count].epoch := e;
  clear_mask(lists[l].items[lists[l].count].markers);
  lists[l].count := lists[l].count + 1;
end;

-- The marker goes on the tail descriptor, or into the head mask of an empty list.
procedure place_marker(l: list_t; s: mslot_t);
begin
  if lists[l].count = 0 then
    set_marker(lists[l].head_markers, s);
  else
    set_marker(lists[l].items[lists[l].count - 1].markers, s);
  end;
end;

procedure pop(l: list_t);
begin
  for i: index_t do
    if i + 1 < lists[l].count then
      lists[l].items[i] := lists[l].items[i + 1];
    end;
  end;
  lists[l].count := lists[l].count - 1;
  undefine lists[l].items[lists[l].count];
end;

-- Splice: the park list goes behind the destination tail in one step.
procedure splice(s: mslot_t);
var x: exch_t;
    dest: owner_t;
    p: list_t;
begin
  assert slots[s].busy & slots[s].phase = SPLICING "splice of an idle slot";
  x := slots[s].exch;
  p := park_list(s);
  assert entries[x].valid & entries[x].mslot = s "splice without its entry";
  assert entries[x].pending = lists[p].count "pending count differs from the park list";
  assert !has_markers(lists[p].head_markers) "marker on a park list";
  dest := entries[x].target;

  for i: index_t do
    if i < lists[p].count then
      assert !has_markers(lists[p].items[i].markers) "marker on a park list";
      append(dest, lists[p].items[i].exch, lists[p].items[i].seq, lists[p].items[i].epoch);
    end;
  end;
  lists[p].count := 0;
  undefine lists[p].items;

  if slots[s].kind = KIND_RETIRE then
    entries[x].valid := false;
    undefine entries[x].state;
    undefine entries[x].owner;
    if CANCEL_AUTO then
      auto_retire[x] := false;
    end;
    auto_entry_live[x] := false;
  else
    entries[x].state := ACTIVE;
    entries[x].owner := dest;
  end;
  undefine entries[x].target;
  undefine entries[x].mslot;
  undefine entries[x].pending;

  slots[s].busy := false;
  undefine slots[s].kind;
  undefine slots[s].exch;
  undefine slots[s].phase;
end;

-- Starts a migration, install or retire on slot s with its marker on list l.
procedure start_move(x: exch_t; s: mslot_t; k: kind_t; l: owner_t; t: owner_t);
begin
  place_marker(l, s);
  slots[s].busy := true;
  slots[s].kind := k;
  slots[s].exch := x;
  slots[s].phase := PLACED;
  entries[x].owner := l;
  entries[x].target := t;
  entries[x].mslot := s;
  entries[x].pending := 0;
end;

-- SCHEDULER MESSAGES
procedure marker_left(l: owner_t; s: mslot_t);
var x: exch_t;
begin
  if !slots[s].busy then
    error "marker of a free slot";
  end;
  if slots[s].phase != PLACED then
    error "second marker of one slot";
  end;
  x := slots[s].exch;
  assert entries[x].valid & entries[x].state != ACTIVE & entries[x].mslot = s "marker of an entry that is not moving";
  assert entries[x].owner = l "marker left a list that is not the old owner";

  if slots[s].kind = KIND_MIGRATE then
    slots[s].phase := LEFT;
  else
    slots[s].phase := SPLICING;
  end;
end;

procedure frame_left(l: owner_t; x: exch_t; q: seq_t; e: epoch_t);
begin
  assert last_out[x][e] <= q "frames of one exchange out of order or duplicated";
  last_out[x][e] := q + 1;
  delivered[x] := delivered[x] + 1;

  if entries[x].valid then
    if entries[x].state != ACTIVE then
      if entries[x].owner = l & marker_copies(entries[x].mslot) = 0 then
        error "frame of the exchange after its drain marker";
      end;
    end;
  end;
end;

-- START STATE
startstate "idle"
begin
  for l: list_t do
    lists[l].count := 0;
    undefine lists[l].items;
    clear_mask(lists[l].head_markers);
  end;
  for x: exch_t do
    entries[x].valid := false;
    undefine entries[x].state;
    undefine entries[x].owner;
    undefine entries[x].target;
    undefine entries[x].mslot;
    undefine entries[x].pending;
    arrived[x] := 0;
    epoch[x] := 0;
    auto_retire[x] := false;
    auto_entry_live[x] := false;
    delivered[x] := 0;
    for e: epoch_t do
      last_out[x][e] := 0;
    end;
  end;
  for s: mslot_t do
    slots[s].busy := false;
    undefine slots[s].kind;
    undefine slots[s].exch;
    undefine slots[s].phase;
  end;
end;

-- FRAME LOOKUP
-- cmnd and bad matter only for a frame that misses: an FCP_CMND allocates on
-- core c, and a bad one (CRC, abort, exception tag) leaves an automatic retire.
ruleset x: exch_t; cmnd: boolean; bad: boolean; c: core_t do
  rule "frame looked up"
    arrived[x] < FRAMES
  ==>
  var q: seq_t;
  begin
    q := arrived[x];
    arrived[x] := arrived[x] + 1;

    if !entries[x].valid then
      if cmnd then
        epoch[x] := epoch[x] + 1;
        entries[x].valid := true;
        entries[x].state := ACTIVE;
        entries[x].owner := c;
        append(c, x, q, epoch[x]);
        if bad then
          auto_retire[x] := true;
          auto_entry_live[x] := true;
        end;
      else
        append(EXCEPTION, x, q, epoch[x]);
      end;
    elsif entries[x].state = ACTIVE then
      append(entries[x].owner, x, q, epoch[x]);
    else
      append(park_list(entries[x].mslot), x, q, epoch[x]);
      entries[x].pending := entries[x].pending + 1;
    end;
  end;
endruleset;

-- FIRMWARE COMMANDS
-- A refused command answers reg_error and changes nothing.
ruleset x: exch_t; c: core_t do
  rule "firmware install"
  begin
    if !entries[x].valid & free_slot_exists() then
      entries[x].valid := true;
      entries[x].state := INSTALLING;
      start_move(x, lowest_free_slot(), KIND_INSTALL, EXCEPTION, c);
    end;
  end;

  rule "firmware migrate"
  begin
    if entries[x].valid & free_slot_exists() then
      if entries[x].state = ACTIVE then
        entries[x].state := MIGRATING;
        start_move(x, lowest_free_slot(), KIND_MIGRATE, entries[x].owner, c);
      end;
    end;
  end;
endruleset;

ruleset x: exch_t do
  rule "firmware retire"
  begin
    if entries[x].valid & free_slot_exists() then
      if entries[x].state = ACTIVE then
        entries[x].state := RETIRING;
        start_move(x, lowest_free_slot(), KIND_RETIRE, entries[x].owner, EXCEPTION);
      end;
    end;
  end;

  -- An automatic retire waits for an active entry and a free slot, and is
  -- dropped when the entry has gone.
  rule "automatic retire"
    auto_retire[x] & (!entries[x].valid | free_slot_exists())
  ==>
  begin
    if !entries[x].valid then
      auto_retire[x] := false;
      auto_entry_live[x] := false;
    elsif entries[x].state = ACTIVE then
      if !auto_entry_live[x] then
        error "automatic retire of a later entry of its key";
      end;
      auto_retire[x] := false;
      auto_entry_live[x] := false;
      entries[x].state := RETIRING;
      start_move(x, lowest_free_slot(), KIND_RETIRE, entries[x].owner, EXCEPTION);
    end;
  end;
endruleset;

ruleset s: mslot_t do
  rule "firmware drain acknowledge"
  begin
    if slots[s].busy then
      if slots[s].kind = KIND_MIGRATE & (slots[s].phase = LEFT | (!ACK_GUARD & slots[s].phase = PLACED)) then
        slots[s].phase := SPLICING;
      end;
    end;
  end;

  rule "splice at the lookup"
    slots[s].busy & slots[s].phase = SPLICING
  ==>
  begin
    splice(s);
  end;
endruleset;

-- SCHEDULER
-- Head-mask markers leave before the head frame, and a frame's own markers
-- move to the head mask when it leaves.
ruleset l: owner_t do
  rule "list head sent"
    lists[l].count > 0 | has_markers(lists[l].head_markers)
  ==>
  var head: item_t;
      done: boolean;
  begin
    if has_markers(lists[l].head_markers) then
      done := false;
      for s: mslot_t do
        if !done & lists[l].head_markers[s] then
          lists[l].head_markers[s] := false;
          done := true;
          marker_left(l, s);
        end;
      end;
    else
      head := lists[l].items[0];
      pop(l);
      lists[l].head_markers := head.markers;
      frame_left(l, head.exch, head.seq, head.epoch);
    end;
  end;
endruleset;

-- OWNERSHIP
invariant "an exchange that is moving holds exactly one slot"
  forall x: exch_t do
    (entries[x].valid & entries[x].state != ACTIVE) ->
      (slots[entries[x].mslot].busy & slots[entries[x].mslot].exch = x)
  end;

invariant "a busy slot belongs to a moving entry"
  forall s: mslot_t do
    slots[s].busy ->
      (entries[slots[s].exch].valid & entries[slots[s].exch].state != ACTIVE & entries[slots[s].exch].mslot = s)
  end;

invariant "an active entry is owned by a core"
  forall x: exch_t do
    (entries[x].valid & entries[x].state = ACTIVE) -> entries[x].owner < CORES
  end;

invariant "a park list holds only its own exchange"
  forall s: mslot_t do
    forall i: index_t do
      i < lists[park_list(s)].count ->
        (slots[s].busy & lists[park_list(s)].items[i].exch = slots[s].exch)
    end
  end;

invariant "pending count equals parked frames"
  forall s: mslot_t do
    slots[s].busy -> entries[slots[s].exch].pending = lists[park_list(s)].count
  end;

-- MARKERS
invariant "a placed marker is held exactly once"
  forall s: mslot_t do
    (slots[s].busy & slots[s].phase = PLACED) -> marker_copies(s) = 1
  end;

invariant "no marker without its slot"
  forall s: mslot_t do
    (!slots[s].busy | slots[s].phase != PLACED) -> marker_copies(s) = 0
  end;

-- NO LOSS OR DUPLICATION
invariant "every frame that arrived is held or delivered once"
  forall x: exch_t do
    arrived[x] = delivered[x] + frames_held(x)
  end;

-- PROGRESS
liveness "every parked frame leaves and every slot frees"
  forall s: mslot_t do
    !slots[s].busy & lists[park_list(s)].count = 0
  end;

liveness "every frame leaves"
  forall x: exch_t do
    delivered[x] = arrived[x]
  end;
