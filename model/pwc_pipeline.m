-- Zipaquira-PWC array pipeline model

const
  WALK_COUNT : 2;
  LINE_COUNT : 2;
  QUEUE_DEPTH : 1;
  SNOOP_LIMIT : 1;

  -- fault switches (true is the specified design)
  CHECK_NEWEST_ROW : true;
  CAPTURE_PIPELINE : true;

  -- proposed fixes (false is the contract as written)
  CLEAR_BYPASS : true;
  SKIP_SNOOPED_VICTIM : true;

type
  Walk : 0..WALK_COUNT-1;
  Line : 0..LINE_COUNT-1;
  Mask : array [Walk] of boolean;

  WalkState : enum { Idle, Accepted, Hashed, Waiting, Granted, Looking, Reading, Served, Filling };

  WalkEntry : record
    state : WalkState;
    primary : Line;
    phase : 0..1;
    rerun : boolean;
    read_line : Line;
    read_stale : boolean;
  end;

  SlotKind : enum { Empty, Lookup, Fill, Invalidate };

  Slot : record
    kind : SlotKind;
    walk : Walk;
    line : Line;
    hit : boolean;
    stale : boolean;
    found : boolean;
    dropped : boolean;
  end;

  Snoop : record
    valid : boolean;
    line : Line;
    hit : boolean;
    bits : Mask;
  end;

  Copy : record
    valid : boolean;
    stale : boolean;
  end;

var
  walk : array [Walk] of WalkEntry;

  -- lookup pipeline, L0 and L1 by walk, L2 to L6 by slot
  stage0 : Snoop;
  request0 : record valid : boolean; walk : Walk; end;
  request1 : record valid : boolean; walk : Walk; end;
  pipe : array [2..6] of Slot;

  -- reservations for the next three edges
  slot : array [1..3] of Slot;
  probe : array [1..3] of boolean;

  -- fill port busy with the four beats of the last fill
  fill_gap : 0..3;

  -- snoop pipeline S1 to S4 and the shootdown register
  snoop : array [1..4] of Snoop;
  invalidate_valid : boolean;
  invalidate_line : Line;
  invalidate_granted : boolean;
  mask_register : record valid : boolean; mask : Mask; all : boolean; snoop_line : Line; evict_line : Line; end;
  shootdown : record valid : boolean; mask : Mask; end;

  -- tag, duplicate tag and data of one set of one way
  tag_valid : boolean;
  tag_line : Line;
  duplicate_valid : boolean;
  duplicate_line : Line;
  data_line : Line;
  data_stale : boolean;

  -- dependency macro row, update queue and imprecise flag
  dep_row : Mask;
  dep_queue : Mask;
  imprecise : boolean;
  drain_busy : boolean;
  clear_pending : boolean;

  -- eviction: tag write, wait, victim read, mask
  evict_stage : 0..3;
  evict_line : Line;
  evict_bits : Mask;

  -- L2 TLB copies by group and line
  tlb : array [Walk] of array [Line] of Copy;

  -- ghost: groups owed a shootdown, by line
  owed : array [Line] of Mask;

-- helpers

function group_of (w : Walk) : Line;
begin
  if walk[w].phase = 0 then
    return walk[w].primary;
  end;
  return 1 - walk[w].primary;
end;

function searched (w : Walk; x : Line) : boolean;
begin
  switch walk[w].state
  case Idle, Accepted:
    return false;
  end;
  if walk[w].primary = x then
    return true;
  end;
  return walk[w].phase = 1;
end;

function queue_count () : 0..WALK_COUNT;
var count : 0..WALK_COUNT;
begin
  count := 0;
  for g : Walk do
    if dep_queue[g] then
      count := count + 1;
    end;
  end;
  return count;
end;

function snoops_in_flight () : 0..8;
var count : 0..8;
begin
  count := 0;
  if stage0.valid then
    count := count + 1;
  end;
  for k : 1..4 do
    if snoop[k].valid then
      count := count + 1;
    end;
  end;
  if invalidate_valid then
    count := count + 1;
  end;
  return count;
end;

function owed_before (y : Line; g : Walk) : boolean;
begin
  return owed[y][g];
end;

procedure clear_slot (var s : Slot);
begin
  undefine s;
  s.kind := Empty;
end;

procedure clear_snoop (var s : Snoop);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_walk (w : Walk);
begin
  undefine walk[w];
  walk[w].state := Idle;
end;

-- walk waits for a lookup slot from its current group
procedure rerun_walk (w : Walk; x : Line);
begin
  walk[w].rerun := true;
  if walk[w].primary = x then
    walk[w].phase := 0;
  else
    walk[w].phase := 1;
  end;
end;

startstate
begin
  for w : Walk do
    clear_walk(w);
    for x : Line do
      undefine tlb[w][x];
      tlb[w][x].valid := false;
    end;
  end;
  clear_snoop(stage0);
  undefine request0;
  request0.valid := false;
  undefine request1;
  request1.valid := false;
  for k : 2..6 do
    clear_slot(pipe[k]);
  end;
  for k : 1..3 do
    clear_slot(slot[k]);
    probe[k] := false;
  end;
  fill_gap := 0;
  for k : 1..4 do
    clear_snoop(snoop[k]);
  end;
  invalidate_valid := false;
  undefine invalidate_line;
  undefine invalidate_granted;
  undefine mask_register;
  mask_register.valid := false;
  shootdown.valid := false;
  undefine shootdown.mask;
  tag_valid := false;
  undefine tag_line;
  duplicate_valid := false;
  undefine duplicate_line;
  undefine data_line;
  undefine data_stale;
  for g : Walk do
    dep_row[g] := false;
    dep_queue[g] := false;
  end;
  imprecise := false;
  drain_busy := false;
  clear_pending := false;
  evict_stage := 0;
  undefine evict_line;
  undefine evict_bits;
  for x : Line do
    for g : Walk do
      owed[x][g] := false;
    end;
  end;
end;

-- one clock edge
--   request: walk accepted with its primary group (WALK_COUNT means none)
--   snoop_in: line snooped (LINE_COUNT means none)
--   serve: walk whose read the fabric answers (WALK_COUNT means none)
--   grant: walk given a slot (lookup or fill), WALK_COUNT for the invalidate, WALK_COUNT+1 for none
--   match: entry compare result of the walk in L4

ruleset request : 0..WALK_COUNT; primary : Line; snoop_in : 0..LINE_COUNT;
        serve : 0..WALK_COUNT; grant : 0..WALK_COUNT+1; match : boolean do
rule "edge"
  -- inputs that the ports accept at this edge
  (request = WALK_COUNT | (walk[request].state = Idle & slot[3].kind = Empty))
  & (request < WALK_COUNT | primary = 0)
  & (snoop_in = LINE_COUNT | (!probe[2] & snoops_in_flight() < SNOOP_LIMIT))
  & (serve = WALK_COUNT | walk[serve].state = Reading)
  & (grant = WALK_COUNT + 1
     | (grant = WALK_COUNT & invalidate_valid & !invalidate_granted)
     | (grant < WALK_COUNT & walk[grant].state = Waiting)
     | (grant < WALK_COUNT & walk[grant].state = Served & !probe[3] & fill_gap = 0))
  & (pipe[4].kind = Lookup | match = false)
==>
var
  old_pipe : array [2..6] of Slot;
  old_snoop : array [1..4] of Snoop;
  old_mask : record valid : boolean; mask : Mask; all : boolean; snoop_line : Line; evict_line : Line; end;
  op : Slot;
  mask : Mask;
  shoot : boolean;
  capture5 : boolean;
  victim_snooped : boolean;
  all_bits : boolean;
  capture6 : boolean;
  old_evict_stage : 0..3;
  snoop_read : Mask;
  port_busy : boolean;
  x : Line;
  w : Walk;
  compare_valid : array [0..2] of boolean;
  compare_line : array [0..2] of Line;
begin
  old_pipe := pipe;
  old_snoop := snoop;
  old_evict_stage := evict_stage;
  old_mask := mask_register;
  undefine mask_register;
  mask_register.valid := false;
  shoot := false;
  capture5 := false;
  capture6 := false;
  for g : Walk do
    mask[g] := false;
  end;

  -- snooped lines compared with every walk this edge
  compare_valid[0] := stage0.valid;
  if stage0.valid then
    compare_line[0] := stage0.line;
  end;
  compare_valid[1] := snoop[1].valid & snoop[1].hit;
  if compare_valid[1] then
    compare_line[1] := snoop[1].line;
  end;
  compare_valid[2] := invalidate_valid;
  if invalidate_valid then
    compare_line[2] := invalidate_line;
  end;

  ---------------------------------------------------------------- dependency macro
  -- S3 read has first priority, then the victim read, then the clear, then the drain.
  port_busy := false;
  if old_snoop[2].valid & old_snoop[2].hit then
    port_busy := true;
    if evict_stage = 2 then
      error "snoop read and victim read in one cycle";
    end;
    for g : Walk do
      snoop_read[g] := dep_row[g] & !(clear_pending & CLEAR_BYPASS);
    end;
  end;

  if evict_stage = 2 then
    port_busy := true;

    evict_bits := dep_row;
  end;

  -- drain write, cancelled by a shootdown read of its row
  if drain_busy then
    drain_busy := false;
    if !port_busy then
      port_busy := true;
      for g : Walk do
        dep_row[g] := dep_row[g] | dep_queue[g];
        dep_queue[g] := false;
      end;
    end;
  elsif !port_busy & clear_pending & (evict_stage = 0 | evict_stage = 3) then
    port_busy := true;
    clear_pending := false;
    for g : Walk do
      dep_row[g] := false;
    end;
  elsif !port_busy & !clear_pending & queue_count() > 0 then
    drain_busy := true;
  end;

  ---------------------------------------------------------------- mask register (S4)
  if old_snoop[3].valid & old_snoop[3].hit then
    shoot := true;
    x := old_snoop[3].line;
    for g : Walk do
      mask[g] := old_snoop[3].bits[g] | dep_queue[g] | imprecise;
    end;
  end;
  if evict_stage = 3 then
    shoot := true;
    x := evict_line;
    for g : Walk do
      mask[g] := mask[g] | evict_bits[g] | dep_queue[g] | imprecise;
    end;
  end;
  if shoot then
    -- take the bits of responses still in L5 and L6
    if old_pipe[5].kind = Lookup & old_pipe[5].line = x & CAPTURE_PIPELINE then
      capture5 := true;
      if old_pipe[5].found & !walk[old_pipe[5].walk].rerun then
        mask[old_pipe[5].walk] := true;
      end;
    end;
    if old_pipe[6].kind = Lookup & old_pipe[6].line = x & CAPTURE_PIPELINE then
      capture6 := true;
      if !old_pipe[6].dropped then
        mask[old_pipe[6].walk] := true;
      end;
    end;
    all_bits := imprecise;
    for g : Walk do
      dep_queue[g] := false;
    end;
    drain_busy := false;
    imprecise := false;
  end;

  ---------------------------------------------------------------- response port (L6) and update queue
  if old_pipe[6].kind = Lookup & old_pipe[6].found & !old_pipe[6].dropped & !capture6 then
    w := old_pipe[6].walk;
    if !dep_queue[w] then
      if queue_count() < QUEUE_DEPTH then
        dep_queue[w] := true;
      else
        imprecise := true;
      end;
    end;
  end;

  ---------------------------------------------------------------- lookup pipeline L2 to L6
  clear_slot(pipe[2]);
  for k : 3..6 do
    pipe[k] := old_pipe[k - 1];
  end;
  if capture5 then
    pipe[6].dropped := true;
  end;

  -- L3: a tag miss sends a read request
  if pipe[3].kind = Lookup & !pipe[3].hit then
    w := pipe[3].walk;
    if walk[w].rerun then
      walk[w].state := Waiting;
    else
      walk[w].state := Reading;
      walk[w].read_line := pipe[3].line;
    end;
    clear_slot(pipe[3]);
  end;

  -- L4: data rows read, or the fill's data rows written
  if pipe[4].kind = Lookup then
    if data_line != pipe[4].line then
      error "data row holds another line than its tag";
    end;
    pipe[4].stale := data_stale;
  elsif pipe[4].kind = Fill then
    data_line := pipe[4].line;
    data_stale := pipe[4].stale;
    clear_slot(pipe[4]);
  end;

  -- L5: entry compare
  if pipe[5].kind = Lookup then
    pipe[5].found := match;
  end;

  -- L6: response, secondary lookup or rerun
  if pipe[6].kind = Lookup then
    w := pipe[6].walk;
    if walk[w].rerun then
      walk[w].state := Waiting;
      clear_slot(pipe[6]);
    elsif pipe[6].found then
      if pipe[6].stale then
        error "stale entry leaves after its snoop";
      end;
      x := pipe[6].line;
      tlb[w][x].valid := true;
      tlb[w][x].stale := false;
      owed[x][w] := true;
      clear_walk(w);
    elsif walk[w].phase = 0 then
      walk[w].phase := 1;
      walk[w].state := Waiting;
      clear_slot(pipe[6]);
    else
      clear_walk(w);
      clear_slot(pipe[6]);
    end;
  end;

  ---------------------------------------------------------------- array slot at L2
  op := slot[1];
  if request1.valid then
    if op.kind != Empty then
      error "two users of one array slot";
    end;
    op.kind := Lookup;
    op.walk := request1.walk;
  end;

  if op.kind = Lookup then
    w := op.walk;
    if walk[w].state != Granted & walk[w].state != Hashed then
      error "lookup for a walk that did not ask";
    end;
    walk[w].state := Looking;
    walk[w].rerun := false;
    pipe[2].kind := Lookup;
    pipe[2].walk := w;
    pipe[2].line := group_of(w);
    pipe[2].hit := tag_valid & tag_line = group_of(w);
    pipe[2].dropped := false;
  elsif op.kind = Fill then
    w := op.walk;
    if walk[w].state != Filling then
      error "fill for a walk that is not waiting";
    end;
    -- write nothing for a rerun walk or a group already present
    if !walk[w].rerun & !(tag_valid & tag_line = op.line) then
      -- A victim with a snoop hit in flight is covered by that snoop's shootdown.
      victim_snooped := tag_valid
        & ((old_snoop[1].valid & old_snoop[1].hit & old_snoop[1].line = tag_line)
           | (invalidate_valid & invalidate_line = tag_line));
      if tag_valid & !(victim_snooped & SKIP_SNOOPED_VICTIM) then
        if old_evict_stage != 0 then
          error "second eviction before the first has read its row";
        end;
        evict_stage := 1;
        evict_line := tag_line;
      end;
      clear_pending := true;
      tag_valid := true;
      tag_line := op.line;
      duplicate_valid := true;
      duplicate_line := op.line;
      pipe[2].kind := Fill;
      pipe[2].line := op.line;
      pipe[2].stale := walk[w].read_stale;
    end;
    walk[w].state := Waiting;
    walk[w].rerun := false;
    undefine walk[w].read_line;
    undefine walk[w].read_stale;
  elsif op.kind = Invalidate then
    -- clear the way only if the newest row still holds the snooped line
    if tag_valid & (tag_line = op.line | !CHECK_NEWEST_ROW) then
      tag_valid := false;
      undefine tag_line;
      duplicate_valid := false;
      undefine duplicate_line;
    end;
    invalidate_valid := false;
    undefine invalidate_line;
    undefine invalidate_granted;
  end;

  ---------------------------------------------------------------- snoop pipeline S1 and S2
  for k : 2..4 do
    snoop[k] := old_snoop[k - 1];
  end;
  if snoop[3].valid & snoop[3].hit then
    snoop[3].bits := snoop_read;
  end;
  if snoop[2].valid & snoop[2].hit then
    if invalidate_valid then
      error "invalidate queue overflow";
    end;
    invalidate_valid := true;
    invalidate_line := snoop[2].line;
    invalidate_granted := false;
  end;
  if snoop[4].valid & !snoop[4].hit then
    clear_snoop(snoop[4]);
  end;

  -- S1: duplicate tag probe, the store takes effect
  clear_snoop(snoop[1]);
  if stage0.valid then
    x := stage0.line;
    snoop[1].valid := true;
    snoop[1].line := x;
    snoop[1].hit := duplicate_valid & duplicate_line = x;
    if !isundefined(data_line) & data_line = x then
      data_stale := true;
    end;
    for k : 2..6 do
      if pipe[k].kind != Empty & pipe[k].line = x then
        pipe[k].stale := true;
      end;
    end;
    for v : Walk do
      if (walk[v].state = Served | walk[v].state = Filling) & walk[v].read_line = x then
        walk[v].read_stale := true;
      end;
      for g : Walk do
        if tlb[g][x].valid then
          tlb[g][x].stale := true;
        end;
      end;
    end;
  end;

  -- compare every walk with the snooped lines
  for v : Walk do
    for i : 0..2 do
      if compare_valid[i] then
        if searched(v, compare_line[i]) then
          rerun_walk(v, compare_line[i]);
        end;
      end;
    end;
  end;

  ---------------------------------------------------------------- mask register load (S4)
  if shoot then
    if exists g : Walk do mask[g] end then
      mask_register.valid := true;
      mask_register.mask := mask;
      mask_register.all := all_bits;
      if old_snoop[3].valid & old_snoop[3].hit then
        mask_register.snoop_line := old_snoop[3].line;
      end;
      if old_evict_stage = 3 then
        mask_register.evict_line := evict_line;
      end;
    else
      undefine mask_register;
      mask_register.valid := false;
      -- a mask of zero sends nothing, so the line must owe nothing
      for g : Walk do
        if owed[x][g] then
          error "line leaves without the shootdown it owes";
        end;
      end;
    end;
  end;

  ---------------------------------------------------------------- shootdown port (S5)
  -- The L2 TLB applies a shootdown after any response of the same cycle.
  shootdown.valid := false;
  undefine shootdown.mask;
  if old_mask.valid then
    shootdown.valid := true;
    shootdown.mask := old_mask.mask;
    for g : Walk do
      if old_mask.mask[g] & !old_mask.all then
        if !((!isundefined(old_mask.snoop_line) & owed_before(old_mask.snoop_line, g))
             | (!isundefined(old_mask.evict_line) & owed_before(old_mask.evict_line, g))) then
          error "shootdown holds a group that its line did not supply";
        end;
      end;
      for y : Line do
        if (!isundefined(old_mask.snoop_line) & old_mask.snoop_line = y)
           | (!isundefined(old_mask.evict_line) & old_mask.evict_line = y) then
          if owed[y][g] & !old_mask.mask[g] then
            error "shootdown misses a group that its line supplied";
          end;
          owed[y][g] := false;
        end;
      end;
      if old_mask.mask[g] then
        for y : Line do
          undefine tlb[g][y];
          tlb[g][y].valid := false;
        end;
      end;
    end;
  end;

  ---------------------------------------------------------------- eviction stages
  if old_evict_stage = 3 then
    if evict_stage = 3 then
      evict_stage := 0;
      undefine evict_line;
    end;
    undefine evict_bits;
  elsif old_evict_stage > 0 then
    evict_stage := old_evict_stage + 1;
  end;

  ---------------------------------------------------------------- fabric
  if serve < WALK_COUNT then
    walk[serve].state := Served;
    walk[serve].read_stale := false;
  end;

  ---------------------------------------------------------------- reservations
  for k : 1..2 do
    slot[k] := slot[k + 1];
    probe[k] := probe[k + 1];
  end;
  clear_slot(slot[3]);
  probe[3] := false;
  if fill_gap > 0 then
    fill_gap := fill_gap - 1;
  end;
  if grant = WALK_COUNT then
    slot[3].kind := Invalidate;
    slot[3].line := invalidate_line;
    probe[3] := true;
    invalidate_granted := true;
  elsif grant < WALK_COUNT then
    if walk[grant].state = Waiting then
      slot[3].kind := Lookup;
      slot[3].walk := grant;
      walk[grant].state := Granted;
    else
      slot[3].kind := Fill;
      slot[3].walk := grant;
      slot[3].line := group_of(grant);
      probe[2] := true;
      probe[3] := true;
      fill_gap := 3;
      walk[grant].state := Filling;
    end;
  end;

  ---------------------------------------------------------------- L0, L1 and S0
  request1 := request0;
  if request1.valid then
    walk[request1.walk].state := Hashed;
  end;
  undefine request0;
  request0.valid := false;
  if request < WALK_COUNT then
    request0.valid := true;
    request0.walk := request;
    walk[request].state := Accepted;
    walk[request].primary := primary;
    walk[request].phase := 0;
    walk[request].rerun := false;
  end;
  clear_snoop(stage0);
  if snoop_in < LINE_COUNT then
    stage0.valid := true;
    stage0.line := snoop_in;
  end;
end;
end;

-- ownership

invariant "tag and duplicate tag agree"
  tag_valid = duplicate_valid & (tag_valid -> tag_line = duplicate_line);

-- data

invariant "stale L2 TLB copies have a snoop in flight"
  forall g : Walk do
    forall y : Line do
      (tlb[g][y].valid & tlb[g][y].stale)
      ->
      exists k : 1..4 do snoop[k].valid & snoop[k].line = y end
    end
  end;

invariant "every L2 TLB copy is covered"
  forall g : Walk do
    forall y : Line do
      tlb[g][y].valid
      ->
      (dep_row[g] | dep_queue[g] | imprecise
       | (pipe[6].kind = Lookup & pipe[6].walk = g & pipe[6].line = y)
       | (evict_stage = 3 & evict_bits[g])
       | (snoop[3].valid & snoop[3].hit & snoop[3].bits[g])
       | (mask_register.valid & mask_register.mask[g]))
    end
  end;

-- deadlock

ruleset w : Walk do
  liveness "every walk finishes"
    walk[w].state = Idle;
end;
