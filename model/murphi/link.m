-- Distributor link and release protocol

const
  TILE_COUNT: 2;
  SLOT_COUNT: 2;
  HANDLE_COUNT: 2;
  CREDIT_TOTAL: 3;
  DESC_QUEUE_SIZE: 1;
  PENDING_SIZE: 1;
  RELEASE_QUEUE_SIZE: 1;
  RESET_BUDGET: 2;

type
  Tile: scalarset(TILE_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Handle: scalarset(HANDLE_COUNT);
  Count: 0..CREDIT_TOTAL;
  Generation: 0..RESET_BUDGET;

  -- slot state as the tile's flop maps and release pending queue see it
  SlotState: enum { FREE, QUEUED, DELIVERED, RELEASING };

  -- what a far-side agent believes about its link
  Side: enum { UP, DOWN };

  -- core domain reset sequence
  Phase: enum { RUNNING, RESETTING, COPYING };

  SlotEntry: record
    state: SlotState;
    handle: Handle;
  end;

  TileState: record
    running: boolean;
    slot: array [Slot] of SlotEntry;
    release_queue: array [Handle] of 0..RELEASE_QUEUE_SIZE;
    read_slot: Slot;
    response_valid: boolean;
    response_data: Handle;
    egress_read: boolean;
    egress_generation: Generation;
  end;

  CoreState: record
    side: Side;
    held: array [Slot] of Handle;
    read_pending: boolean;
    read_expect: Handle;
  end;

var
  phase: Phase;
  resets_left: 0..RESET_BUDGET;
  generation: Generation;
  spine_running: boolean;
  link_up: boolean;

  dist_side: Side;
  dist_credits: Count;
  dist_outstanding: array [Handle] of Count;

  ingress: array [Handle] of Count;
  lane0: array [Handle] of Count;
  lane1: array [Handle] of Count;
  egress_return_valid: boolean;
  egress_return_generation: Generation;

  tile: array [Tile] of TileState;
  core: array [Tile] of CoreState;

  egress_side: Side;
  egress_outstanding: boolean;

-- Helpers

function core_up(t: Tile): boolean;
begin
  return link_up & tile[t].running;
end;

function slots_in(t: Tile; wanted: SlotState): 0..SLOT_COUNT;
var n: 0..SLOT_COUNT;
begin
  n := 0;
  for s: Slot do
    if tile[t].slot[s].state = wanted then
      n := n + 1;
    end;
  end;
  return n;
end;

function release_queue_count(t: Tile): 0..HANDLE_COUNT * RELEASE_QUEUE_SIZE;
var n: 0..HANDLE_COUNT * RELEASE_QUEUE_SIZE;
begin
  n := 0;
  for h: Handle do
    n := n + tile[t].release_queue[h];
  end;
  return n;
end;

-- lines of handle h that the cluster holds or is returning
function in_cluster(h: Handle): 0..CREDIT_TOTAL * 4;
var n: 0..CREDIT_TOTAL * 4;
begin
  n := ingress[h] + lane0[h] + lane1[h];
  for t: Tile do
    n := n + tile[t].release_queue[h];
    for s: Slot do
      if tile[t].slot[s].state != FREE & tile[t].slot[s].handle = h then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function outstanding_total(): 0..CREDIT_TOTAL * HANDLE_COUNT;
var n: 0..CREDIT_TOTAL * HANDLE_COUNT;
begin
  n := 0;
  for h: Handle do
    n := n + dist_outstanding[h];
  end;
  return n;
end;

procedure clear_tile(t: Tile);
begin
  for s: Slot do
    tile[t].slot[s].state := FREE;
    undefine tile[t].slot[s].handle;
  end;
  for h: Handle do
    tile[t].release_queue[h] := 0;
  end;
  undefine tile[t].read_slot;
  tile[t].response_valid := false;
  undefine tile[t].response_data;
  tile[t].egress_read := false;
  undefine tile[t].egress_generation;
end;

procedure clear_spine();
begin
  for h: Handle do
    ingress[h] := 0;
    lane0[h] := 0;
    lane1[h] := 0;
  end;
  egress_return_valid := false;
  undefine egress_return_generation;
end;

-- Start with every link down, as after power-up, so that the first rise
-- follows the same path as a rise after a core reset.
startstate "power-up"
begin
  phase := COPYING;
  resets_left := RESET_BUDGET;
  generation := 0;
  spine_running := true;
  link_up := false;
  dist_side := DOWN;
  dist_credits := 0;
  for h: Handle do
    dist_outstanding[h] := 0;
  end;
  clear_spine();
  for t: Tile do
    tile[t].running := true;
    clear_tile(t);
    core[t].side := DOWN;
    for s: Slot do
      undefine core[t].held[s];
    end;
    core[t].read_pending := false;
    undefine core[t].read_expect;
  end;
  egress_side := DOWN;
  egress_outstanding := false;
end;

-- Distributor

ruleset h: Handle do
  rule "distributor sends a line"
    dist_side = UP & dist_credits > 0
  ==>
  begin
    dist_credits := dist_credits - 1;
    dist_outstanding[h] := dist_outstanding[h] + 1;

    -- A line sent while dist_ready is low is not taken.
    if link_up then
      ingress[h] := ingress[h] + 1;
    end;
  end;

  rule "distributor takes a lane 0 credit"
    spine_running & lane0[h] > 0
  ==>
  begin
    if dist_side = DOWN then
      error "lane 0 credit while the distributor holds the link down";
    end;
    if dist_outstanding[h] = 0 then
      error "lane 0 credit for a handle that is not outstanding";
    end;
    lane0[h] := lane0[h] - 1;
    dist_outstanding[h] := dist_outstanding[h] - 1;
    dist_credits := dist_credits + 1;
  end;

  rule "distributor takes a lane 1 credit"
    spine_running & lane1[h] > 0
  ==>
  begin
    if dist_side = DOWN then
      error "lane 1 credit while the distributor holds the link down";
    end;
    if dist_outstanding[h] = 0 then
      error "lane 1 credit for a handle that is not outstanding";
    end;
    lane1[h] := lane1[h] - 1;
    dist_outstanding[h] := dist_outstanding[h] - 1;
    dist_credits := dist_credits + 1;
  end;
end;

rule "distributor sees dist_ready fall"
  dist_side = UP & !link_up
==>
begin
  dist_side := DOWN;
  dist_credits := 0;
  for h: Handle do
    dist_outstanding[h] := 0;
  end;
end;

rule "distributor sees dist_ready rise"
  dist_side = DOWN & link_up
==>
begin
  dist_side := UP;
  dist_credits := CREDIT_TOTAL;
end;

-- Placement

ruleset h: Handle do
  -- A miss, a core at or above the tile count and an L2 line all return
  -- their credit on lane 0 at a fixed latency.
  rule "line given up on the ingress path"
    spine_running & ingress[h] > 0
  ==>
  begin
    ingress[h] := ingress[h] - 1;
    lane0[h] := lane0[h] + 1;
  end;
end;

ruleset h: Handle; t: Tile do
  rule "tile in reset discards a line"
    spine_running & ingress[h] > 0 & !tile[t].running
  ==>
  begin
    ingress[h] := ingress[h] - 1;
  end;
end;

ruleset h: Handle; t: Tile; s: Slot do
  rule "tile places a stash line in a free slot"
    spine_running & ingress[h] > 0 & tile[t].running
    & tile[t].slot[s].state = FREE
    & slots_in(t, QUEUED) < DESC_QUEUE_SIZE
  ==>
  begin
    ingress[h] := ingress[h] - 1;
    tile[t].slot[s].state := QUEUED;
    tile[t].slot[s].handle := h;
  end;
end;

-- Core port

ruleset t: Tile; s: Slot do
  rule "core takes a descriptor"
    core[t].side = UP & core_up(t) & tile[t].slot[s].state = QUEUED
  ==>
  begin
    if !isundefined(core[t].held[s]) then
      error "descriptor for a slot the core already holds";
    end;
    core[t].held[s] := tile[t].slot[s].handle;
    tile[t].slot[s].state := DELIVERED;
  end;

  rule "core reads a slot it holds"
    core[t].side = UP & core_up(t) & !isundefined(core[t].held[s])
    & !core[t].read_pending & isundefined(tile[t].read_slot)
    & !tile[t].response_valid
  ==>
  begin
    core[t].read_pending := true;
    core[t].read_expect := core[t].held[s];
    tile[t].read_slot := s;
  end;

  rule "core releases a slot it holds"
    core[t].side = UP & core_up(t) & !isundefined(core[t].held[s])
    & slots_in(t, RELEASING) < PENDING_SIZE
  ==>
  begin
    undefine core[t].held[s];
    if tile[t].slot[s].state = DELIVERED then
      tile[t].slot[s].state := RELEASING;
    else
      error "release of a held slot is ignored";
    end;
  end;

  -- A stale, repeated or mistaken release must change nothing.
  rule "core releases a slot it does not hold"
    core[t].side = UP & core_up(t) & isundefined(core[t].held[s])
    & slots_in(t, RELEASING) < PENDING_SIZE
  ==>
  begin
    if tile[t].slot[s].state = DELIVERED then
      error "release of a slot the core does not hold is applied";
    end;
  end;

  rule "tile applies a release"
    tile[t].running & tile[t].slot[s].state = RELEASING
    & release_queue_count(t) < RELEASE_QUEUE_SIZE
    & (isundefined(tile[t].read_slot) | tile[t].read_slot != s)
  ==>
  begin
    tile[t].release_queue[tile[t].slot[s].handle] :=
      tile[t].release_queue[tile[t].slot[s].handle] + 1;
    tile[t].slot[s].state := FREE;
    undefine tile[t].slot[s].handle;
  end;
end;

ruleset t: Tile do
  rule "tile reads the bank for a core read"
    tile[t].running & !isundefined(tile[t].read_slot)
  ==>
  begin
    tile[t].response_valid := true;
    if tile[t].slot[tile[t].read_slot].state = FREE then
      undefine tile[t].response_data;
    else
      tile[t].response_data := tile[t].slot[tile[t].read_slot].handle;
    end;
    undefine tile[t].read_slot;
  end;

  rule "core takes a read response"
    core[t].side = UP & core_up(t) & tile[t].response_valid
  ==>
  begin
    if !core[t].read_pending then
      error "read response without a read";
    end;
    if isundefined(tile[t].response_data) then
      error "read returns a freed slot";
    end;
    if tile[t].response_data != core[t].read_expect then
      error "read returns a line written after its release";
    end;
    core[t].read_pending := false;
    undefine core[t].read_expect;
    tile[t].response_valid := false;
    undefine tile[t].response_data;
  end;

  rule "core sees core_up fall"
    core[t].side = UP & !core_up(t)
  ==>
  begin
    core[t].side := DOWN;
    for s: Slot do
      undefine core[t].held[s];
    end;
    core[t].read_pending := false;
    undefine core[t].read_expect;
  end;

  rule "core sees core_up rise"
    core[t].side = DOWN & core_up(t)
  ==>
  begin
    core[t].side := UP;
  end;
end;

-- Lane 1

ruleset t: Tile; h: Handle do
  rule "completion tracker takes a released handle"
    spine_running & tile[t].running & tile[t].release_queue[h] > 0
  ==>
  begin
    tile[t].release_queue[h] := tile[t].release_queue[h] - 1;
    lane1[h] := lane1[h] + 1;
  end;
end;

-- Egress

ruleset t: Tile do
  rule "egress engine reads a tile"
    egress_side = UP & link_up & !egress_outstanding
  ==>
  begin
    egress_outstanding := true;

    -- A tile already in reset loses the read.
    if tile[t].running then
      tile[t].egress_read := true;
      tile[t].egress_generation := generation;
    end;
  end;

  rule "tile returns egress data"
    tile[t].running & tile[t].egress_read
  ==>
  begin
    if spine_running then
      egress_return_valid := true;
      egress_return_generation := tile[t].egress_generation;
    end;
    tile[t].egress_read := false;
    undefine tile[t].egress_generation;
  end;
end;

rule "egress engine takes data"
  spine_running & egress_return_valid
==>
begin
  if egress_side = DOWN | !egress_outstanding then
    error "egress data without an outstanding read";
  end;
  if egress_return_generation != generation then
    error "egress data from before a reset";
  end;
  egress_outstanding := false;
  egress_return_valid := false;
  undefine egress_return_generation;
end;

rule "egress engine sees egr_up fall"
  egress_side = UP & !link_up
==>
begin
  egress_side := DOWN;
  egress_outstanding := false;
end;

rule "egress engine sees egr_up rise"
  egress_side = DOWN & link_up
==>
begin
  egress_side := UP;
end;

-- Core domain reset

rule "core reset asserted"
  phase != RESETTING & resets_left > 0
==>
begin
  phase := RESETTING;
  resets_left := resets_left - 1;
end;

rule "spine enters reset"
  phase = RESETTING & spine_running
==>
begin
  spine_running := false;
  link_up := false;
  clear_spine();
end;

ruleset t: Tile do
  rule "tile enters reset"
    phase = RESETTING & tile[t].running
  ==>
  begin
    tile[t].running := false;
    clear_tile(t);
  end;
end;

-- Every part of the core domain is in reset at once before any leaves it.
rule "core reset released"
  phase = RESETTING & !spine_running
  & forall t: Tile do !tile[t].running end
==>
begin
  phase := COPYING;
  spine_running := true;
  for t: Tile do
    tile[t].running := true;
  end;
end;

-- The copy of 16 descriptors keeps the links low far longer than any far
-- side takes to drop what it holds.
rule "links rise after the descriptor copy"
  phase = COPYING & dist_side = DOWN & egress_side = DOWN
  & forall t: Tile do core[t].side = DOWN end
==>
begin
  phase := RUNNING;
  link_up := true;
  if resets_left < RESET_BUDGET then
    generation := generation + 1;
  end;
end;

-- Checks

invariant "credits are conserved"
  phase = RUNNING ->
    ((dist_side = UP -> dist_credits + outstanding_total() = CREDIT_TOTAL)
     & forall h: Handle do dist_outstanding[h] = in_cluster(h) end);

invariant "a slot is delivered exactly while its core holds it"
  forall t: Tile do
    core_up(t) & core[t].side = UP ->
      forall s: Slot do
        (tile[t].slot[s].state = DELIVERED) = !isundefined(core[t].held[s])
      end
  end;

invariant "descriptor queue within its size"
  forall t: Tile do slots_in(t, QUEUED) <= DESC_QUEUE_SIZE end;

liveness "every credit can come back"
  phase = RUNNING & dist_side = UP & dist_credits = CREDIT_TOTAL;
