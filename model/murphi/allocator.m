-- Tile slot allocator, cycle by cycle

const
  BANK_COUNT: 2;
  ROW_COUNT: 2;
  SLOT_COUNT: 4;
  DESC_QUEUE_SIZE: 3;
  READ_QUEUE_SIZE: 2;
  PENDING_SIZE: 2;
  RELEASE_QUEUE_SIZE: 1;

type
  Bank: 0..BANK_COUNT - 1;
  Row: 0..ROW_COUNT - 1;
  Slot: 0..SLOT_COUNT - 1;

  -- one value past the last stands for "no request" at a port
  BankInput: 0..BANK_COUNT;
  SlotInput: 0..SLOT_COUNT;

  PendingEntry: record
    slot: Slot;
    reads_ahead: 0..READ_QUEUE_SIZE;
  end;

var
  -- flop maps and pre-grants
  free_map: array [Slot] of boolean;
  delivered_map: array [Slot] of boolean;
  pregrant: array [Bank] of Row;

  -- ingress: allocation register and written stage
  write_slot: Slot;
  written_slot: Slot;

  -- descriptor ready queue and the transfer seen a cycle late
  desc_queue: array [0..DESC_QUEUE_SIZE - 1] of Slot;
  desc_count: 0..DESC_QUEUE_SIZE;
  delivered_slot: Slot;

  -- core request register with its skid entry, and the issue register
  read_queue: array [0..READ_QUEUE_SIZE - 1] of Slot;
  read_count: 0..READ_QUEUE_SIZE;
  read_issue: Slot;

  -- release input register, release pending queue, slot map read stage
  -- and release queue toward lane 1
  release_input: Slot;
  release_input_held: boolean;
  pending: array [0..PENDING_SIZE - 1] of PendingEntry;
  pending_count: 0..PENDING_SIZE;
  release_handle_slot: Slot;
  release_queue_count: 0..RELEASE_QUEUE_SIZE;

  -- the core's own view of the slots it holds
  core_held: array [Slot] of boolean;

  -- cycles in which the release head waited only for the slot map port,
  -- at most one for each other slot, since nothing is freed meanwhile
  port_wait: 0..SLOT_COUNT - 1;

-- Slot layout

function bank_of(s: Slot): Bank;
begin
  return s % BANK_COUNT;
end;

function slot_at(b: Bank; r: Row): Slot;
begin
  return r * BANK_COUNT + b;
end;

-- Copies a register that may hold no slot
procedure copy_slot(var target: Slot; var source: Slot);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

-- Registered readies

function core_rd_ready(): boolean;
begin
  return read_count < READ_QUEUE_SIZE;
end;

-- Counts the release in the input register and the one that may arrive at
-- the pins, because either can be pushed before the ready falls.
function core_rel_ready(): boolean;
var incoming: 0..1;
begin
  incoming := 0;
  if !isundefined(release_input) then
    incoming := 1;
  end;
  return pending_count + incoming < PENDING_SIZE;
end;

-- Bank reads at the end of the next cycle

function core_issues(egress: BankInput): boolean;
begin
  if read_count = 0 then
    return false;
  end;
  if egress = bank_of(read_queue[0]) then
    return false;
  end;
  return true;
end;

function bank_usable(line: boolean; egress: BankInput; b: Bank): boolean;
var reservations: 0..DESC_QUEUE_SIZE + 2;
begin
  if !line | isundefined(pregrant[b]) then
    return false;
  end;
  if egress = b then
    return false;
  end;
  if core_issues(egress) & bank_of(read_queue[0]) = b then
    return false;
  end;
  reservations := desc_count;
  if !isundefined(write_slot) then
    reservations := reservations + 1;
  end;
  if !isundefined(written_slot) then
    reservations := reservations + 1;
  end;
  return reservations < DESC_QUEUE_SIZE;
end;

function usable_banks(line: boolean; egress: BankInput): 0..BANK_COUNT;
var n: 0..BANK_COUNT;
begin
  n := 0;
  for b: Bank do
    if bank_usable(line, egress, b) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Release head may read the slot map port

function head_ready(): boolean;
var staged: 0..2;
begin
  if pending_count = 0 then
    return false;
  end;
  if pending[0].reads_ahead != 0 then
    return false;
  end;
  staged := release_queue_count;
  if !isundefined(release_handle_slot) then
    staged := staged + 1;
  end;
  return staged < RELEASE_QUEUE_SIZE;
end;

-- Where each slot is, for the ownership checks

function places_of(s: Slot): 0..16;
var n: 0..16;
begin
  n := 0;
  if free_map[s] then n := n + 1; end;
  if !isundefined(write_slot) & write_slot = s then n := n + 1; end;
  if !isundefined(written_slot) & written_slot = s then n := n + 1; end;
  for i: 0..DESC_QUEUE_SIZE - 1 do
    if i < desc_count then
      if desc_queue[i] = s then n := n + 1; end;
    end;
  end;
  if core_held[s] then n := n + 1; end;
  if !isundefined(release_input) & release_input_held & release_input = s then
    n := n + 1;
  end;
  for i: 0..PENDING_SIZE - 1 do
    if i < pending_count then
      if pending[i].slot = s then n := n + 1; end;
    end;
  end;
  return n;
end;

startstate "reset"
begin
  for s: Slot do
    free_map[s] := true;
    delivered_map[s] := false;
    core_held[s] := false;
  end;
  -- Every slot is free after reset, so the pre-grants start at row 0.
  for b: Bank do
    pregrant[b] := 0;
  end;
  undefine write_slot;
  undefine written_slot;
  undefine desc_queue;
  desc_count := 0;
  undefine delivered_slot;
  undefine read_queue;
  read_count := 0;
  undefine read_issue;
  undefine release_input;
  release_input_held := false;
  undefine pending;
  pending_count := 0;
  undefine release_handle_slot;
  release_queue_count := 0;
  port_wait := 0;
end;

-- One clock cycle. The ruleset picks the far side's inputs and, when two
-- banks are usable, which one the allocator takes. A stash line and an
-- egress read pass their input registers unchanged and nothing looks at
-- them before, so the model draws them where they are used: the line in
-- the tile input register (allocated in this cycle) and the read in the
-- egress input register (bank read at the end of the next cycle). Core
-- reads and releases are drawn at the pins. Egress reads of the L2 slice
-- count as no read.

ruleset ingress_in: boolean; egress_in: BankInput; read_in: SlotInput;
        release_in: SlotInput; desc_in: boolean; lane1_in: boolean;
        pick: Bank do
rule "clock"
  (read_in = SLOT_COUNT | (core_rd_ready() & core_held[read_in]))
  & (release_in = SLOT_COUNT | core_rel_ready())
  & (!desc_in | desc_count > 0)
  & (!lane1_in | release_queue_count > 0)
  & (pick = 0 | usable_banks(ingress_in, egress_in) = BANK_COUNT)
==>
var
  issue: boolean;
  next_write: Slot;
  chosen: Bank;
  seen: 0..BANK_COUNT;
  port_busy: boolean;
  apply: boolean;
  applied: Slot;
  found: Row;
  next_pregrant: array [Bank] of Row;
  head: Slot;
  ahead: 0..READ_QUEUE_SIZE;
  release_held: boolean;
  usable: array [Bank] of boolean;
  usable_count: 0..BANK_COUNT;
begin
  issue := core_issues(egress_in);
  usable_count := 0;
  for b: Bank do
    usable[b] := bank_usable(ingress_in, egress_in, b);
    if usable[b] then
      usable_count := usable_count + 1;
    end;
  end;
  release_held := release_in != SLOT_COUNT & core_held[release_in];

  -- check reads against each other and against the write at this edge
  if !isundefined(read_issue) & !isundefined(write_slot) then
    if bank_of(read_issue) = bank_of(write_slot) then
      error "core read and write meet in one bank";
    end;
  end;

  -- check the write of this cycle against reads still to come
  if !isundefined(write_slot) then
    for i: 0..READ_QUEUE_SIZE - 1 do
      if i < read_count then
        if read_queue[i] = write_slot then
          error "a read would return a line written after its release";
        end;
      end;
    end;
    if core_held[write_slot] then
      error "slot written while its core holds it";
    end;
  end;

  -- allocate around the reads at the next edge
  undefine next_write;
  if ingress_in then
    seen := 0;
    for b: Bank do
      if usable[b] then
        if seen = pick & isundefined(next_write) then
          chosen := b;
          next_write := slot_at(b, pregrant[b]);
        end;
        seen := seen + 1;
      end;
    end;
    if usable_count > 0 & isundefined(next_write) then
      error "line with a usable pre-grant sent to L2";
    end;
    if !isundefined(next_write) then
      if !free_map[next_write] then
        error "pre-granted slot is not free";
      end;
      if places_of(next_write) != 1 then
        error "slot granted twice";
      end;
      if egress_in = chosen then
        error "write meets the egress read";
      end;
      if issue & bank_of(read_queue[0]) = chosen then
        error "write meets the core read";
      end;
    end;
  end;

  -- slot map port: the allocation of the previous cycle writes it first
  port_busy := !isundefined(write_slot);
  apply := head_ready() & !port_busy;
  undefine applied;
  if head_ready() & port_busy then
    if port_wait = SLOT_COUNT - 1 then
      error "release starved by allocations";
    end;
    port_wait := port_wait + 1;
  end;

  -- search each bank a cycle ahead for its next pre-grant
  for b: Bank do
    undefine found;
    for r: Row do
      if free_map[slot_at(b, r)] & isundefined(found) then
        if isundefined(pregrant[b]) | pregrant[b] != r then
          found := r;
        end;
      end;
    end;
    -- A granted bank has no pre-grant in the next cycle and searches again then,
    -- so that the free map update never waits on the placement decision.
    if !isundefined(next_write) & chosen = b then
      undefine next_pregrant[b];
    elsif isundefined(pregrant[b]) then
      if isundefined(found) then
        undefine next_pregrant[b];
      else
        next_pregrant[b] := found;
      end;
    else
      next_pregrant[b] := pregrant[b];
    end;
  end;

  -- count the reads that the arriving release must wait for
  ahead := read_count;

  -- release pending queue: count down reads, then apply the head
  if !isundefined(read_issue) then
    for i: 0..PENDING_SIZE - 1 do
      if i < pending_count then
        if pending[i].reads_ahead > 0 then
          pending[i].reads_ahead := pending[i].reads_ahead - 1;
        end;
      end;
    end;
  end;
  if apply then
    applied := pending[0].slot;
    for i: 0..PENDING_SIZE - 2 do
      pending[i] := pending[i + 1];
    end;
    undefine pending[PENDING_SIZE - 1];
    pending_count := pending_count - 1;
    free_map[applied] := true;
    port_wait := 0;
  end;
  if pending_count = 0 then
    port_wait := 0;
  end;

  -- check the release in the input register against the flop maps
  if !isundefined(release_input) then
    if delivered_map[release_input] then
      if !release_input_held then
        error "release of a slot the core does not hold is applied";
      end;
      delivered_map[release_input] := false;
      pending[pending_count].slot := release_input;
      pending[pending_count].reads_ahead := ahead;
      pending_count := pending_count + 1;
    else
      if release_input_held then
        error "release of a held slot is ignored";
      end;
    end;
  end;

  -- handle out of the slot map goes to the release queue
  if lane1_in then
    release_queue_count := release_queue_count - 1;
  end;
  if !isundefined(release_handle_slot) then
    release_queue_count := release_queue_count + 1;
  end;
  if apply then
    release_handle_slot := applied;
  else
    undefine release_handle_slot;
  end;

  -- delivered map follows the transfer a cycle late
  if !isundefined(delivered_slot) then
    delivered_map[delivered_slot] := true;
  end;
  undefine delivered_slot;
  if desc_in then
    head := desc_queue[0];
    if core_held[head] then
      error "descriptor for a slot the core already holds";
    end;
    for i: 0..DESC_QUEUE_SIZE - 2 do
      copy_slot(desc_queue[i], desc_queue[i + 1]);
    end;
    undefine desc_queue[DESC_QUEUE_SIZE - 1];
    desc_count := desc_count - 1;
    core_held[head] := true;
    delivered_slot := head;
  end;

  -- written line joins the descriptor queue
  if !isundefined(written_slot) then
    if desc_count = DESC_QUEUE_SIZE then
      error "descriptor queue overflow";
    end;
    desc_queue[desc_count] := written_slot;
    desc_count := desc_count + 1;
  end;
  copy_slot(written_slot, write_slot);

  -- core read path
  if issue then
    read_issue := read_queue[0];
    for i: 0..READ_QUEUE_SIZE - 2 do
      copy_slot(read_queue[i], read_queue[i + 1]);
    end;
    undefine read_queue[READ_QUEUE_SIZE - 1];
    read_count := read_count - 1;
  else
    undefine read_issue;
  end;
  if read_in != SLOT_COUNT then
    read_queue[read_count] := read_in;
    read_count := read_count + 1;
  end;

  -- release at the pins goes to the input register
  if release_in = SLOT_COUNT then
    undefine release_input;
    release_input_held := false;
  else
    release_input := release_in;
    release_input_held := release_held;
    if release_held then
      core_held[release_in] := false;
    end;
  end;

  -- allocation register, free map grant and pre-grants
  copy_slot(write_slot, next_write);
  if !isundefined(next_write) then
    free_map[next_write] := false;
  end;
  for b: Bank do
    if isundefined(next_pregrant[b]) then
      undefine pregrant[b];
    else
      pregrant[b] := next_pregrant[b];
    end;
  end;
end;
end;

-- Checks

invariant "every slot is in exactly one place"
  forall s: Slot do places_of(s) = 1 end;

invariant "pre-granted slot is free"
  forall b: Bank do
    !isundefined(pregrant[b]) -> free_map[slot_at(b, pregrant[b])]
  end;

-- A bank without a pre-grant was granted in the last cycle or has no free
-- slot older than one cycle.
invariant "pre-grant found a cycle ahead"
  forall b: Bank do
    isundefined(pregrant[b]) ->
      (!isundefined(write_slot) & exists r: Row do slot_at(b, r) = write_slot end) |
      forall r: Row do
        free_map[slot_at(b, r)] ->
          (!isundefined(release_handle_slot) & release_handle_slot = slot_at(b, r))
      end
  end;

invariant "delivered map agrees with the core"
  forall s: Slot do
    delivered_map[s] ->
      (core_held[s] | (!isundefined(release_input) & release_input = s))
  end;

-- Progress. Each wait below ends once the far side lets it: a core read
-- issues in the first cycle that the egress read leaves its bank, and the
-- release queue drains whenever lane 1 is ready. A release head with no
-- reads ahead and room in the release queue waits only for the slot map
-- port, which the rule checks against a bound.
invariant "release head waits only for reads still in flight"
  forall i: 0..PENDING_SIZE - 1 do
    i < pending_count ->
      pending[i].reads_ahead <= read_count + (isundefined(read_issue) ? 0 : 1)
  end;

invariant "descriptor reservations fit the queue"
  desc_count
  + (isundefined(write_slot) ? 0 : 1)
  + (isundefined(written_slot) ? 0 : 1) <= DESC_QUEUE_SIZE;

liveness "release pending queue can drain"
  pending_count = 0;

liveness "tile can return to idle"
  forall s: Slot do free_map[s] end & release_queue_count = 0;
