-- SIZES AND VARIANTS
const
  PORTS: 2;
  WAYS: 2;
  KEYS: 3;                            -- key 2 starts active on core 0, so the set has one free way
  CORES: 2;
  MSLOTS: 2;
  FRAMES: 2;                          -- frames looked up in a run, over both ports
  COMMANDS: 2;                        -- install, migrate and retire commands in a run
  EXCEPTION: 2;                       -- list number of the exception queue (CORES)
  LINK_DEPTH: 2;

  -- Set FORWARD false to drop the forwarding of the first lookup's written entry
  -- to the second of a pair. It must fail.
  FORWARD: true;

type
  port_t: 0..PORTS-1;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  core_t: 0..CORES-1;
  mslot_t: 0..MSLOTS-1;
  owner_t: 0..CORES;                  -- a core queue or the exception list
  list_t: 0..CORES+MSLOTS;            -- then the park lists
  count_t: 0..FRAMES;
  index_t: 0..FRAMES-1;
  epoch_t: 0..FRAMES+1;               -- key 2 starts in epoch 1
  command_count_t: 0..COMMANDS;
  link_count_t: 0..LINK_DEPTH;

  mask_t: array [mslot_t] of boolean;

  state_t: enum { ACTIVE, MIGRATING, INSTALLING, RETIRING };

  entry_t: record
    valid: boolean;
    tag: key_t;
    state: state_t;
    owner: owner_t;
    target: owner_t;
    mslot: mslot_t;
    pending: count_t;
  end;

  set_t: array [way_t] of entry_t;

  op_t: enum { OP_FRAME, OP_INSTALL, OP_MIGRATE, OP_RETIRE, OP_SPLICE };

  request_t: record
    valid: boolean;
    op: op_t;
    key: key_t;
    cmnd: boolean;
    core: core_t;                     -- least-loaded queue for a frame, target for a command
    mslot: mslot_t;                   -- splice
    seq: count_t;                     -- frames: lookup order within the key
  end;

  stage_t: record
    request: request_t;
    copy: set_t;                      -- registered SRAM read data
  end;

  forward_t: record
    valid: boolean;
    way: way_t;
    entry: entry_t;
  end;

  link_op_t: enum { LINK_FRAME, LINK_MARKER, LINK_SPLICE };

  link_t: record
    op: link_op_t;
    list: list_t;
    key: key_t;
    seq: count_t;
    epoch: epoch_t;
    mslot: mslot_t;
  end;

  item_t: record
    key: key_t;
    seq: count_t;
    epoch: epoch_t;
    markers: mask_t;
  end;

  list_rec_t: record
    count: count_t;
    items: array [index_t] of item_t;
    head_markers: mask_t;
  end;

  kind_t: enum { KIND_MIGRATE, KIND_INSTALL, KIND_RETIRE };
  phase_t: enum { PLACED, LEFT, SPLICE_WAIT, SPLICE_ISSUED };

  slot_rec_t: record
    busy: boolean;
    kind: kind_t;
    key: key_t;
    phase: phase_t;
  end;

  header_t: record
    valid: boolean;
    key: key_t;
    cmnd: boolean;
  end;

  command_t: record
    valid: boolean;
    issued: boolean;
    op: op_t;
    key: key_t;
    core: core_t;
  end;

var
  -- LOOKUP LOOP
  table: set_t;
  window: 0..3;                       -- 0 and 1 read, 2 and 3 write
  read_stage: request_t;
  compute: stage_t;
  forward: forward_t;
  slots: array [mslot_t] of slot_rec_t;

  -- SOURCES
  headers: array [port_t] of header_t;
  command: command_t;
  frames_in: count_t;
  commands_in: command_count_t;
  next_seq: array [key_t] of count_t;
  epoch: array [key_t] of epoch_t;

  -- REORDER BUFFER
  links: array [0..LINK_DEPTH-1] of link_t;
  link_count: link_count_t;
  lists: array [list_t] of list_rec_t;
  second_beat: boolean;               -- the frame popped last cycle is still on the output

  -- CHECKER STATE
  allocated: array [key_t] of boolean;
  parked: array [mslot_t] of count_t;
  last_out: array [key_t] of array [epoch_t] of count_t;
  frames_out: count_t;

-- HELPERS
function park_list(s: mslot_t): list_t;
begin
  return CORES + 1 + s;
end;

function has_markers(m: mask_t): boolean;
begin
  return exists s: mslot_t do m[s] end;
end;

function pipeline_idle(): boolean;
begin
  return !read_stage.valid & !compute.request.valid;
end;

procedure clear_mask(var m: mask_t);
begin
  for s: mslot_t do
    m[s] := false;
  end;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.tag;
  undefine e.state;
  undefine e.owner;
  undefine e.target;
  undefine e.mslot;
  undefine e.pending;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure free_slot(s: mslot_t);
begin
  slots[s].busy := false;
  undefine slots[s].kind;
  undefine slots[s].key;
  undefine slots[s].phase;
end;

-- LIST OPERATIONS
procedure append(l: list_t; k: key_t; q: count_t; e: epoch_t);
begin
  assert lists[l].count < FRAMES "list overflow";
  lists[l].items[lists[l].count].key := k;
  lists[l].items[lists[l].count].seq := q;
  lists[l].items[lists[l].count].epoch := e;
  clear_mask(lists[l].items[lists[l].count].markers);
  lists[l].count := lists[l].count + 1;
end;

procedure place_marker(l: list_t; s: mslot_t);
begin
  if lists[l].count = 0 then
    lists[l].head_markers[s] := true;
  else
    lists[l].items[lists[l].count - 1].markers[s] := true;
  end;
end;

procedure splice_list(p: list_t; dest: list_t);
begin
  assert !has_markers(lists[p].head_markers) "marker on a park list";
  for i: index_t do
    if i < lists[p].count then
      assert !has_markers(lists[p].items[i].markers) "marker on a park list";
      append(dest, lists[p].items[i].key, lists[p].items[i].seq, lists[p].items[i].epoch);
    end;
  end;
  lists[p].count := 0;
  undefine lists[p].items;
end;

procedure apply_link(k: link_t);
begin
  switch k.op
  case LINK_FRAME:
    append(k.list, k.key, k.seq, k.epoch);
  case LINK_MARKER:
    place_marker(k.list, k.mslot);
  case LINK_SPLICE:
    splice_list(park_list(k.mslot), k.list);
  end;
end;

procedure push_link(op: link_op_t; l: list_t; k: key_t; q: count_t; e: epoch_t; s: mslot_t);
begin
  if link_count = LINK_DEPTH then
    error "link queue overflow";
  end;
  undefine links[link_count];
  links[link_count].op := op;
  links[link_count].list := l;
  links[link_count].key := k;
  if op = LINK_FRAME then
    links[link_count].seq := q;
    links[link_count].epoch := e;
  else
    links[link_count].mslot := s;
  end;
  link_count := link_count + 1;
end;

-- SCHEDULER MESSAGES
procedure marker_left(l: owner_t; s: mslot_t);
begin
  if !slots[s].busy then
    error "marker of a free slot";
  end;
  if slots[s].phase != PLACED then
    error "second marker of one slot";
  end;
  if slots[s].kind = KIND_MIGRATE then
    slots[s].phase := LEFT;
  else
    slots[s].phase := SPLICE_WAIT;
  end;
end;

procedure frame_left(l: owner_t; it: item_t);
begin
  assert last_out[it.key][it.epoch] <= it.seq "frames of one exchange out of order or duplicated";
  last_out[it.key][it.epoch] := it.seq + 1;
  frames_out := frames_out + 1;

  for s: mslot_t do
    if slots[s].busy then
      if slots[s].key = it.key & slots[s].phase != PLACED & slots[s].kind != KIND_INSTALL & l != EXCEPTION then
        error "frame of the exchange after its drain marker";
      end;
    end;
  end;
end;

-- LOOKUP COMPUTE
-- Runs in the cycle after the read data is registered and writes at the edge
-- that ends it. The view is the registered copy, with the previous lookup's
-- written entry in place of its way.
procedure lookup_write(r: request_t);
var e: epoch_t;
    view: set_t;
    hit: boolean;
    hit_way: way_t;
    free: boolean;
    free_way: way_t;
    slot_free: boolean;
    slot: mslot_t;
    write: boolean;
    entry: entry_t;
    s: mslot_t;
begin
  view := compute.copy;
  if FORWARD & forward.valid then
    view[forward.way] := forward.entry;
  end;

  hit := false;
  free := false;
  for w: way_t do
    if view[w].valid then
      if view[w].tag = r.key then
        assert !hit "two ways hold one key";
        hit := true;
        hit_way := w;
      end;
    elsif !free then
      free := true;
      free_way := w;
    end;
  end;

  slot_free := false;
  for t: mslot_t do
    if !slot_free & !slots[t].busy then
      slot_free := true;
      slot := t;
    end;
  end;

  -- The checker starts a new epoch of the key at its first allocation after a retire.
  e := epoch[r.key];
  if r.op = OP_FRAME & !hit & r.cmnd & free & !allocated[r.key] then
    e := e + 1;
    epoch[r.key] := e;
  end;

  write := false;
  switch r.op
  case OP_FRAME:
    if hit then
      entry := view[hit_way];
      if entry.state = ACTIVE then
        push_link(LINK_FRAME, entry.owner, r.key, r.seq, e, 0);
      else
        entry.pending := entry.pending + 1;
        parked[entry.mslot] := parked[entry.mslot] + 1;
        push_link(LINK_FRAME, park_list(entry.mslot), r.key, r.seq, e, 0);
        write := true;
      end;
    elsif r.cmnd & free then
      hit_way := free_way;
      clear_entry(entry);
      entry.valid := true;
      entry.tag := r.key;
      entry.state := ACTIVE;
      entry.owner := r.core;
      allocated[r.key] := true;
      push_link(LINK_FRAME, r.core, r.key, r.seq, e, 0);
      write := true;
    else
      push_link(LINK_FRAME, EXCEPTION, r.key, r.seq, e, 0);
    end;

  case OP_INSTALL:
    if !hit & free & slot_free then
      hit_way := free_way;
      clear_entry(entry);
      entry.valid := true;
      entry.tag := r.key;
      entry.state := INSTALLING;
      entry.owner := EXCEPTION;
      entry.target := r.core;
      entry.mslot := slot;
      entry.pending := 0;
      allocated[r.key] := true;
      slots[slot].busy := true;
      slots[slot].kind := KIND_INSTALL;
      slots[slot].key := r.key;
      slots[slot].phase := PLACED;
      push_link(LINK_MARKER, EXCEPTION, r.key, 0, 0, slot);
      write := true;
    end;

  case OP_MIGRATE, OP_RETIRE:
    if hit & slot_free then
      entry := view[hit_way];
      if entry.state = ACTIVE then
        entry.mslot := slot;
        entry.pending := 0;
        slots[slot].busy := true;
        slots[slot].key := r.key;
        slots[slot].phase := PLACED;
        if r.op = OP_MIGRATE then
          entry.state := MIGRATING;
          entry.target := r.core;
          slots[slot].kind := KIND_MIGRATE;
        else
          entry.state := RETIRING;
          entry.target := EXCEPTION;
          slots[slot].kind := KIND_RETIRE;
        end;
        push_link(LINK_MARKER, entry.owner, r.key, 0, 0, slot);
        write := true;
      end;
    end;

  case OP_SPLICE:
    s := r.mslot;
    if !hit then
      error "splice finds no entry";
    end;
    entry := view[hit_way];
    if entry.state = ACTIVE | entry.mslot != s then
      error "splice of an entry that is not moving on its slot";
    end;
    assert entry.pending = parked[s] "pending count differs from the parked frames";
    push_link(LINK_SPLICE, entry.target, r.key, 0, 0, s);
    if slots[s].kind = KIND_RETIRE then
      clear_entry(entry);
      allocated[r.key] := false;
    else
      entry.state := ACTIVE;
      entry.owner := entry.target;
      undefine entry.target;
      undefine entry.mslot;
      undefine entry.pending;
    end;
    parked[s] := 0;
    free_slot(s);
    write := true;
  end;

  if r.op != OP_FRAME & r.op != OP_SPLICE then
    command.valid := false;
    command.issued := false;
    undefine command.op;
    undefine command.key;
    undefine command.core;
  end;

  if write then
    table[hit_way] := entry;
    forward.valid := true;
    forward.way := hit_way;
    forward.entry := entry;
  else
    undefine forward;
    forward.valid := false;
  end;
end;

-- START STATE
startstate "key 2 active on core 0"
begin
  for w: way_t do
    clear_entry(table[w]);
  end;
  table[0].valid := true;
  table[0].tag := 2;
  table[0].state := ACTIVE;
  table[0].owner := 0;
  window := 0;
  clear_request(read_stage);
  undefine compute;
  compute.request.valid := false;
  undefine forward;
  forward.valid := false;
  for s: mslot_t do
    free_slot(s);
    parked[s] := 0;
  end;

  for p: port_t do
    undefine headers[p];
    headers[p].valid := false;
  end;
  undefine command;
  command.valid := false;
  command.issued := false;
  frames_in := 0;
  commands_in := 0;

  undefine links;
  link_count := 0;
  for l: list_t do
    lists[l].count := 0;
    undefine lists[l].items;
    clear_mask(lists[l].head_markers);
  end;
  second_beat := false;

  for k: key_t do
    next_seq[k] := 0;
    epoch[k] := 0;
    allocated[k] := (k = 2);
    for e: epoch_t do
      last_out[k][e] := 0;
    end;
  end;
  epoch[2] := 1;
  frames_out := 0;
end;

-- SOURCES
ruleset p: port_t; k: key_t; cmnd: boolean do
  rule "header arrives"
    !headers[p].valid & frames_in < FRAMES
  ==>
  begin
    headers[p].valid := true;
    headers[p].key := k;
    headers[p].cmnd := cmnd;
    frames_in := frames_in + 1;
  end;
endruleset;

ruleset k: key_t; c: core_t do
  rule "firmware install"
    !command.valid & commands_in < COMMANDS
  ==>
  begin
    command.valid := true;
    command.issued := false;
    command.op := OP_INSTALL;
    command.key := k;
    command.core := c;
    commands_in := commands_in + 1;
  end;

  rule "firmware migrate"
    !command.valid & commands_in < COMMANDS
  ==>
  begin
    command.valid := true;
    command.issued := false;
    command.op := OP_MIGRATE;
    command.key := k;
    command.core := c;
    commands_in := commands_in + 1;
  end;
endruleset;

ruleset k: key_t do
  rule "firmware retire"
    !command.valid & commands_in < COMMANDS
  ==>
  begin
    command.valid := true;
    command.issued := false;
    command.op := OP_RETIRE;
    command.key := k;
    command.core := 0;
    commands_in := commands_in + 1;
  end;
endruleset;

-- The acknowledge is decided in the migration unit and only its splice takes
-- a lookup slot. A refused one changes nothing.
ruleset s: mslot_t do
  rule "firmware drain acknowledge"
    slots[s].busy
  ==>
  begin
    if slots[s].kind = KIND_MIGRATE & slots[s].phase = LEFT then
      slots[s].phase := SPLICE_WAIT;
    end;
  end;
endruleset;

-- CLOCK
-- source: 0 and 1 the ports, 2 the firmware command, 3 a splice, 4 nothing.
-- pop: the list the scheduler serves this cycle, or CORES + 1 for none.
ruleset source: 0..4; pop: 0..CORES+1 do
  rule "clock"
    source = 4 | (source < PORTS & headers[source].valid)
               | (source = 2 & command.valid & !command.issued)
               | (source = 3 & exists s: mslot_t do slots[s].busy & slots[s].phase = SPLICE_WAIT end)
  ==>
  var old_table: set_t;
      head: item_t;
      frame_popped: boolean;
      done: boolean;
      issue: request_t;
  begin
    -- SCHEDULER AND LINKS
    frame_popped := false;
    if pop <= CORES then
      if has_markers(lists[pop].head_markers) then
        done := false;
        for s: mslot_t do
          if !done & lists[pop].head_markers[s] then
            lists[pop].head_markers[s] := false;
            done := true;
            marker_left(pop, s);
          end;
        end;
      elsif lists[pop].count > 0 & !second_beat then
        head := lists[pop].items[0];
        for i: index_t do
          if i + 1 < lists[pop].count then
            lists[pop].items[i] := lists[pop].items[i + 1];
          end;
        end;
        lists[pop].count := lists[pop].count - 1;
        undefine lists[pop].items[lists[pop].count];
        lists[pop].head_markers := head.markers;
        frame_left(pop, head);
        frame_popped := true;
      end;
    end;
    second_beat := frame_popped;

    -- Pops have priority at the descriptor RAM, so a link waits for a cycle without one.
    if !frame_popped & link_count > 0 then
      apply_link(links[0]);
      for i: 0..LINK_DEPTH-2 do
        if i + 1 < link_count then
          links[i] := links[i + 1];
        end;
      end;
      link_count := link_count - 1;
      undefine links[link_count];
    end;

    -- WRITE EDGE
    old_table := table;
    if compute.request.valid then
      lookup_write(compute.request);
    else
      undefine forward;
      forward.valid := false;
    end;

    -- READ DATA REGISTERED
    if read_stage.valid then
      compute.request := read_stage;
      compute.copy := old_table;
    else
      undefine compute;
      compute.request.valid := false;
    end;
    clear_request(read_stage);

    -- ISSUE
    if window <= 1 & source < 4 then
      undefine issue;
      issue.valid := true;
      if source < PORTS then
        issue.op := OP_FRAME;
        issue.key := headers[source].key;
        issue.cmnd := headers[source].cmnd;
        issue.core := 0;                -- allocation always on core 0
        issue.seq := next_seq[issue.key];
        next_seq[issue.key] := next_seq[issue.key] + 1;
        undefine headers[source];
        headers[source].valid := false;
      elsif source = 2 then
        issue.op := command.op;
        issue.key := command.key;
        issue.core := command.core;
        command.issued := true;
      else
        done := false;
        for s: mslot_t do
          if !done & slots[s].busy then
            if slots[s].phase = SPLICE_WAIT then
              done := true;
              issue.op := OP_SPLICE;
              issue.key := slots[s].key;
              issue.mslot := s;
              slots[s].phase := SPLICE_ISSUED;
            end;
          end;
        end;
      end;
      read_stage := issue;
    end;

    if window = 0 & !read_stage.valid then
      window := 0;
    elsif window = 3 then
      window := 0;
    else
      window := window + 1;
    end;
  end;
endruleset;

-- OWNERSHIP
invariant "an allocated exchange keeps its way"
  forall k: key_t do
    allocated[k] -> exists w: way_t do table[w].valid & table[w].tag = k end
  end;

invariant "no two ways hold one key"
  forall w: way_t do
    forall v: way_t do
      (w < v & table[w].valid & table[v].valid) -> table[w].tag != table[v].tag
    end
  end;

invariant "a moving entry holds its slot"
  forall w: way_t do
    (table[w].valid & table[w].state != ACTIVE) ->
      (slots[table[w].mslot].busy & slots[table[w].mslot].key = table[w].tag)
  end;

-- PENDING COUNT
invariant "pending count equals the frames parked"
  forall w: way_t do
    (table[w].valid & table[w].state != ACTIVE) -> table[w].pending = parked[table[w].mslot]
  end;

-- PROGRESS
liveness "every parked frame leaves and every slot frees"
  forall s: mslot_t do
    !slots[s].busy & lists[park_list(s)].count = 0
  end;

liveness "every frame leaves"
  frames_out = frames_in & pipeline_idle() & link_count = 0
    & !headers[0].valid & !headers[1].valid;
