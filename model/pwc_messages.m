-- Zipaquira-PWC message model

const
  WALK_COUNT : 2;
  LINE_COUNT : 2;
  QUEUE_DEPTH : 1;

  -- fault switches (true is the specified design)
  COVER_SENT_RESPONSES : true;
  ENABLE_SHOOTDOWN : true;

type
  Walk : scalarset(WALK_COUNT);
  Line : scalarset(LINE_COUNT);
  Phase : 0..1;
  Mask : array [Walk] of boolean;

  WalkState : enum { Idle, Searching, WaitFill, Responding };

  WalkEntry : record
    state : WalkState;
    primary : Line;
    phase : Phase;
    rerun : boolean;
    found : boolean;
    line : Line;
    stale : boolean;
  end;

  ReadState : enum { NoRead, Requested, Served };

  ReadEntry : record
    state : ReadState;
    line : Line;
    stale : boolean;
  end;

  ResponseMessage : record
    valid : boolean;
    line : Line;
    stale : boolean;
    cancelled : boolean;
  end;

  Copy : record
    valid : boolean;
    stale : boolean;
  end;

var
  enabled : boolean;
  valid_since_flush : boolean;

  walk : array [Walk] of WalkEntry;
  read : array [Walk] of ReadEntry;

  -- one set of one way
  tag_valid : boolean;
  tag_line : Line;
  data_stale : boolean;

  -- dependency state of the cached line
  dep_row : Mask;
  dep_queue : Mask;
  imprecise : boolean;

  -- fabric to block
  snoop_valid : boolean;
  snoop_line : Line;

  -- block to requester and L2 TLB
  response : array [Walk] of ResponseMessage;
  shootdown_valid : boolean;
  shootdown_mask : Mask;

  -- L2 TLB copies, by group and line
  tlb : array [Walk] of array [Line] of Copy;

-- group helpers

function other (x : Line) : Line;
begin
  for y : Line do
    if y != x then
      return y;
    end;
  end;
  error "one line only";
end;

function group_of (w : Walk) : Line;
begin
  if walk[w].phase = 0 then
    return walk[w].primary;
  end;
  return other(walk[w].primary);
end;

function searched (w : Walk; x : Line) : boolean;
begin
  if walk[w].state = Idle then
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

function snoop_waiting (x : Line) : boolean;
begin
  return snoop_valid & snoop_line = x;
end;

function walks_idle () : boolean;
begin
  for w : Walk do
    if walk[w].state != Idle then
      return false;
    end;
  end;
  return true;
end;

-- idle field clearing

procedure clear_walk (w : Walk);
begin
  undefine walk[w];
  walk[w].state := Idle;
  walk[w].rerun := false;
end;

procedure clear_read (w : Walk);
begin
  undefine read[w];
  read[w].state := NoRead;
end;

procedure clear_response (w : Walk);
begin
  undefine response[w];
  response[w].valid := false;
end;

procedure clear_copy (g : Walk; x : Line);
begin
  undefine tlb[g][x];
  tlb[g][x].valid := false;
end;

-- shootdown to the L2 TLB

procedure send_shootdown (mask : Mask);
var any : boolean;
begin
  any := false;
  for g : Walk do
    if mask[g] then
      any := true;
    end;
  end;
  if any then
    if !shootdown_valid then
      for g : Walk do
        shootdown_mask[g] := false;
      end;
    end;
    shootdown_valid := true;
    for g : Walk do
      shootdown_mask[g] := shootdown_mask[g] | mask[g];
      -- A shootdown covers every response sent before it, installed or not.
      if mask[g] & COVER_SENT_RESPONSES & response[g].valid then
        response[g].cancelled := true;
      end;
    end;
  end;
end;

-- mask of the cached line, then forget its bits
procedure shoot_cached_line ();
var mask : Mask;
begin
  for g : Walk do
    mask[g] := dep_row[g] | dep_queue[g] | imprecise;
    dep_row[g] := false;
    dep_queue[g] := false;
  end;
  imprecise := false;
  send_shootdown(mask);
end;

-- response leaves the block
procedure send_response (w : Walk);
begin
  if response[w].valid then
    error "second response while the first is undelivered";
  end;

  -- An old entry may leave only until its snoop is accepted.
  if walk[w].found & walk[w].stale & !snoop_waiting(walk[w].line) then
    error "stale entry leaves after its snoop";
  end;
  response[w].valid := true;
  response[w].stale := walk[w].stale;
  response[w].cancelled := false;
  response[w].line := walk[w].line;
end;

-- dependency update of a found response
procedure push_update (w : Walk);
begin
  if walk[w].found & tag_valid & tag_line = walk[w].line then
    if !dep_queue[w] then
      if queue_count() < QUEUE_DEPTH then
        dep_queue[w] := true;
      else
        imprecise := true;
      end;
    end;
  end;
end;

startstate
begin
  enabled := true;
  valid_since_flush := false;
  for w : Walk do
    clear_walk(w);
    clear_read(w);
    clear_response(w);
  end;
  tag_valid := false;
  undefine tag_line;
  undefine data_stale;
  for g : Walk do
    dep_row[g] := false;
    dep_queue[g] := false;
    for x : Line do
      clear_copy(g, x);
    end;
  end;
  imprecise := false;
  snoop_valid := false;
  undefine snoop_line;
  shootdown_valid := false;
  undefine shootdown_mask;
end;

-- requester

ruleset w : Walk; p : Line do
  rule "request"
    enabled & walk[w].state = Idle & !response[w].valid
  ==>
  begin
    walk[w].state := Searching;
    walk[w].primary := p;
    walk[w].phase := 0;
    walk[w].rerun := false;
  end;
end;

-- array lookup of the walk's current group

ruleset w : Walk; found : boolean do
  rule "lookup"
    walk[w].state = Searching
  ==>
  var x : Line;
  begin
    x := group_of(w);
    walk[w].rerun := false;
    if !(tag_valid & tag_line = x) then
      walk[w].state := WaitFill;
      if read[w].state != NoRead then
        error "read issued while the walk's earlier read is outstanding";
      end;
      read[w].state := Requested;
      read[w].line := x;
    elsif found then
      walk[w].state := Responding;
      walk[w].found := true;
      walk[w].line := x;
      walk[w].stale := data_stale;
    elsif walk[w].phase = 0 then
      walk[w].phase := 1;
    else
      walk[w].state := Responding;
      walk[w].found := false;
      walk[w].stale := false;
    end;
  end;
end;

-- response register to the port

ruleset w : Walk do
  rule "respond"
    walk[w].state = Responding
  ==>
  begin
    if walk[w].rerun then
      error "rerun walk still holds a response";
    end;

    -- A not-found response installs nothing, so it needs no channel.
    if walk[w].found then
      send_response(w);
      push_update(w);
    end;
    clear_walk(w);
  end;
end;

-- requester and L2 TLB take a response

ruleset w : Walk do
  rule "install"
    response[w].valid
  ==>
  begin
    if walk[w].state != Idle then
      error "response for a walk that is still in flight";
    end;
    if !response[w].cancelled then
      tlb[w][response[w].line].valid := true;
      tlb[w][response[w].line].stale := response[w].stale;
    end;
    clear_response(w);
  end;
end;

rule "shootdown"
  shootdown_valid
==>
begin
  for g : Walk do
    if shootdown_mask[g] then
      for x : Line do
        clear_copy(g, x);
      end;
    end;
  end;
  shootdown_valid := false;
  undefine shootdown_mask;
end;

-- dependency queue drain

ruleset g : Walk do
  rule "drain"
    dep_queue[g]
  ==>
  begin
    dep_row[g] := true;
    dep_queue[g] := false;
  end;
end;

-- fabric

ruleset w : Walk do
  rule "serve read"
    read[w].state = Requested
  ==>
  begin
    read[w].state := Served;
    read[w].stale := false;
  end;
end;

ruleset w : Walk do
  rule "fill"
    read[w].state = Served
  ==>
  var x : Line;
  var mask : Mask;
  begin
    x := read[w].line;
    if walk[w].state != WaitFill then
      error "fill for a walk that is not waiting";
    end;
    if group_of(w) != x & !walk[w].rerun then
      error "fill for a group that the walk is not searching";
    end;

    -- write nothing for a rerun walk or a group already present
    if !walk[w].rerun & !(tag_valid & tag_line = x) then

      -- evict, sending the victim's hits before its shootdown
      if tag_valid then
        for v : Walk do
          if walk[v].state = Responding & walk[v].found & walk[v].line = tag_line then
            send_response(v);
            push_update(v);
            clear_walk(v);
          end;
        end;
        shoot_cached_line();
      end;

      tag_valid := true;
      tag_line := x;
      data_stale := read[w].stale;
      valid_since_flush := true;
      for g : Walk do
        dep_row[g] := false;
      end;
    end;

    walk[w].state := Searching;
    walk[w].rerun := false;
    clear_read(w);
  end;
end;

-- a store changes line x and queues its snoop

ruleset x : Line do
  rule "store"
    !snoop_valid
  ==>
  begin
    for w : Walk do
      if read[w].state = Served & read[w].line = x then
        read[w].stale := true;
      end;
      if walk[w].state = Responding & walk[w].found & walk[w].line = x then
        walk[w].stale := true;
      end;
      for g : Walk do
        if tlb[g][x].valid then
          tlb[g][x].stale := true;
        end;
      end;
    end;
    if tag_valid & tag_line = x then
      data_stale := true;
    end;
    snoop_valid := true;
    snoop_line := x;
  end;
end;

-- block accepts the oldest snoop

rule "snoop"
  snoop_valid
==>
var x : Line;
begin
  x := snoop_line;
  snoop_valid := false;
  undefine snoop_line;

  -- rerun every walk that searched x
  for w : Walk do
    if searched(w, x) then
      walk[w].rerun := true;
      if walk[w].primary = x then
        walk[w].phase := 0;
      else
        walk[w].phase := 1;
      end;
      if walk[w].state = Responding then
        walk[w].state := Searching;
        undefine walk[w].found;
        undefine walk[w].line;
        undefine walk[w].stale;
      end;
    end;
  end;

  -- invalidate and shoot down
  if tag_valid & tag_line = x then
    tag_valid := false;
    undefine tag_line;
    undefine data_stale;
    shoot_cached_line();
  end;
end;

-- configuration

rule "disable"
  enabled
==>
begin
  enabled := false;
end;

rule "enable"
  !enabled & walks_idle()
==>
var mask : Mask;
begin
  enabled := true;
  if valid_since_flush & ENABLE_SHOOTDOWN then
    for g : Walk do
      mask[g] := true;
    end;
    send_shootdown(mask);
  end;
  valid_since_flush := false;
  tag_valid := false;
  undefine tag_line;
  undefine data_stale;
  imprecise := false;
  for g : Walk do
    dep_row[g] := false;
    dep_queue[g] := false;
  end;
end;

-- data

invariant "stale copies are shot down"
  forall g : Walk do
    forall x : Line do
      tlb[g][x].valid & tlb[g][x].stale
      ->
      snoop_waiting(x) | (shootdown_valid & shootdown_mask[g])
    end
  end;

invariant "every L2 TLB copy is covered"
  forall g : Walk do
    forall x : Line do
      tlb[g][x].valid
      ->
      (shootdown_valid & shootdown_mask[g])
      | (tag_valid & tag_line = x
         & (dep_row[g] | dep_queue[g] | imprecise))
    end
  end;

invariant "every response in flight is covered"
  forall w : Walk do
    response[w].valid & !response[w].cancelled
    ->
    (shootdown_valid & shootdown_mask[w])
    | (tag_valid & tag_line = response[w].line
       & (dep_row[w] | dep_queue[w] | imprecise))
  end;

-- ownership

invariant "one read per walk"
  forall w : Walk do
    read[w].state != NoRead -> walk[w].state = WaitFill
  end;

invariant "queued updates belong to the cached line"
  forall g : Walk do
    (dep_queue[g] | dep_row[g]) -> tag_valid
  end;

-- order

invariant "a waiting walk owns its read"
  forall w : Walk do
    walk[w].state = WaitFill -> read[w].state != NoRead
  end;

invariant "a rerun walk holds no response"
  forall w : Walk do
    walk[w].state = Responding -> !walk[w].rerun
  end;

-- deadlock

liveness "every walk finishes"
  walks_idle() & !snoop_valid & !shootdown_valid;
