-- Bank pipeline of the store coalescing unit, one rule per clk_core cycle.

const
  ENTRIES: 2;
  SLOTS: 5;
  QUEUE_DEPTH: 3;
  LINES: 3;
  GRP_INFLIGHT: 3;      -- groups that can reach M after grp_ready falls, counted after the edge
  GROUPS: 4;            -- length of the store stream

type
  entry_t: 0..ENTRIES - 1;
  slot_t: 0..SLOTS - 1;
  line_t: scalarset(LINES);
  half_t: 0..1;
  data_t: 0..1;
  queue_t: 0..QUEUE_DEPTH - 1;
  count_t: 0..15;

  Group: record
    valid: boolean;
    line: line_t;
    half: half_t;
    mask: boolean;      -- the one byte of the half-line
    data: data_t;
  end;

  Entry: record
    valid: boolean;
    line: line_t;
    mask: array [half_t] of boolean;
    slot: slot_t;
  end;

  HalfState: enum { EMPTY, TODO, GRANTED, READ };

  Victim: record
    valid: boolean;
    line: line_t;
    slot: slot_t;
    half: array [half_t] of HalfState;
    eligible: boolean;
  end;

  Write: record
    valid: boolean;
    slot: slot_t;
    half: half_t;
    data: data_t;
  end;

  Flit: record
    valid: boolean;
    line: line_t;
    half: half_t;
    slot: slot_t;       -- read address register only
    data: data_t;
  end;

var
  -- TOP SIDE
  groups_left: 0..GROUPS;
  flush_req: boolean;
  vic_grant: boolean;
  place: Group;                                    -- stage P, launched toward this bank

  -- BANK
  input: Group;                                    -- stage T, bank input register
  entry: array [entry_t] of Entry;
  oldest: entry_t;                                 -- round-robin allocation pointer
  free: array [slot_t] of boolean;
  next_slot: Flit;                                 -- valid and slot only
  write: Write;                                    -- stage W
  memory: array [slot_t] of array [half_t] of data_t;
  queue: array [queue_t] of Victim;                -- index 0 is the head
  read_address: Flit;
  read_data: Flit;                                 -- SRAM output
  vic_out: Flit;                                   -- vic_valid and its flit
  grp_ready: boolean;
  vic_req: boolean;
  vic_req_multi: boolean;
  bank_empty: boolean;

  -- CHECKER STATE
  marked_used: boolean;
  shadow: array [line_t] of array [half_t] of data_t;
  l2: array [line_t] of array [half_t] of data_t;

-- FUNCTIONS

procedure ClearGroup(var g: Group);
begin
  undefine g;
  g.valid := false;
end;

procedure ClearFlit(var f: Flit);
begin
  undefine f;
  f.valid := false;
end;

procedure ClearVictim(var v: Victim);
begin
  undefine v;
  v.valid := false;
end;

procedure ClearEntry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

function ValidEntries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function QueueCount(): count_t;
var n: count_t;
begin
  n := 0;
  for q: queue_t do
    if queue[q].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function FreeSlots(): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if free[s] then n := n + 1; endif;
  endfor;
  return n;
end;

function ReadsWaiting(): count_t;
var n: count_t;
begin
  n := 0;
  for q: queue_t do
    if queue[q].valid & queue[q].eligible then
      for h: half_t do
        if queue[q].half[h] = TODO then n := n + 1; endif;
      endfor;
    endif;
  endfor;
  return n;
end;

function BankHolds(): boolean;
begin
  return input.valid | ValidEntries() > 0 | QueueCount() > 0
         | read_address.valid | read_data.valid | vic_out.valid;
end;

procedure FreeSlot(s: slot_t);
begin
  assert !free[s] "slot freed twice";
  free[s] := true;
  undefine memory[s];
end;

-- Evict entry e: queue its line, or free its slot at once when its mask is empty.
procedure Evict(e: entry_t);
var n: count_t;
begin
  if !entry[e].mask[0] & !entry[e].mask[1] then
    FreeSlot(entry[e].slot);
  else
    n := QueueCount();
    assert n < QUEUE_DEPTH "victim queue overflow";
    queue[n].valid := true;
    queue[n].line := entry[e].line;
    queue[n].slot := entry[e].slot;
    for h: half_t do
      queue[n].half[h] := entry[e].mask[h] ? TODO : EMPTY;
    endfor;
    queue[n].eligible := false;
  endif;
  ClearEntry(entry[e]);
end;

-- ONE CLK_CORE CYCLE

procedure Cycle(launch: Group; grant_next: boolean; flush_next: boolean);
var
  grant_now: boolean;
  pending_write: Write;
  hit: boolean;
  target: entry_t;
  slot_used: boolean;
  used: slot_t;
  n: count_t;
  found: boolean;
  pick: queue_t;
  pick_half: half_t;
  free_entries: count_t;
  victims_needed: count_t;
begin
  grant_now := vic_grant;
  pending_write := write;

  -- Drain side takes vic_valid
  if vic_out.valid then
    l2[vic_out.line][vic_out.half] := vic_out.data;
  endif;

  -- Read pipeline
  vic_out := read_data;
  ClearFlit(read_data);
  if read_address.valid then
    assert !(pending_write.valid & pending_write.slot = read_address.slot
             & pending_write.half = read_address.half) "read and write of one SRAM row at one edge";
    assert !free[read_address.slot] "drain read of a free slot";
    assert !isundefined(memory[read_address.slot][read_address.half]) "drain read of an unwritten byte";
    read_data.valid := true;
    read_data.line := read_address.line;
    read_data.half := read_address.half;
    read_data.data := memory[read_address.slot][read_address.half];
    assert queue[0].valid & queue[0].slot = read_address.slot
           & queue[0].half[read_address.half] = GRANTED "read of a victim that is not the head";
    queue[0].half[read_address.half] := READ;
    if queue[0].half[0] != TODO & queue[0].half[0] != GRANTED
       & queue[0].half[1] != TODO & queue[0].half[1] != GRANTED then
      FreeSlot(queue[0].slot);
      for q: 0..QUEUE_DEPTH - 2 do queue[q] := queue[q + 1]; endfor;
      ClearVictim(queue[QUEUE_DEPTH - 1]);
    endif;
  endif;
  ClearFlit(read_address);

  -- Grant: oldest eligible half-line, half 0 first
  if grant_now then
    found := false;
    for q: queue_t do
      if !found & queue[q].valid & queue[q].eligible then
        for h: half_t do
          if !found & queue[q].half[h] = TODO then
            found := true;
            pick := q;
            pick_half := h;
          endif;
        endfor;
      endif;
    endfor;
    assert found "vic_grant with no half-line waiting";
    assert pick_half = 0 | queue[pick].half[0] != TODO "half 1 granted before half 0";
    for q: queue_t do
      if q < pick & queue[q].valid & queue[q].line = queue[pick].line then
        assert queue[q].half[0] != TODO & queue[q].half[1] != TODO "a later eviction of a line granted first";
      endif;
    endfor;
    queue[pick].half[pick_half] := GRANTED;
    read_address.valid := true;
    read_address.line := queue[pick].line;
    read_address.half := pick_half;
    read_address.slot := queue[pick].slot;
  endif;

  -- Stage W
  if write.valid then
    assert !free[write.slot] "write to a free slot";
    memory[write.slot][write.half] := write.data;
  endif;
  undefine write;
  write.valid := false;

  -- Victims whose writes have left W
  for q: queue_t do
    if queue[q].valid then queue[q].eligible := true; endif;
  endfor;

  -- Stage M: match and allocate
  slot_used := false;
  if input.valid then
    hit := false;
    for e: entry_t do
      if entry[e].valid & entry[e].line = input.line then
        hit := true;
        target := e;
      endif;
    endfor;
    if !hit then
      assert next_slot.valid "miss with no free slot";
      if ValidEntries() = ENTRIES then
        target := oldest;
        Evict(oldest);
        oldest := (oldest + 1) % ENTRIES;
      else
        target := (oldest + ValidEntries()) % ENTRIES;
      endif;
      used := next_slot.slot;
      slot_used := true;
      assert free[used] "allocation of an owned slot";
      free[used] := false;
      entry[target].valid := true;
      entry[target].line := input.line;
      entry[target].mask[0] := false;
      entry[target].mask[1] := false;
      entry[target].slot := used;
    endif;
    if input.mask then
      entry[target].mask[input.half] := true;
      write.valid := true;
      write.slot := entry[target].slot;
      write.half := input.half;
      write.data := input.data;
    endif;

  -- Flush evicts the oldest entry in a cycle with no group in M.
  elsif flush_req & ValidEntries() > 0 then
    if QueueCount() < QUEUE_DEPTH | (!entry[oldest].mask[0] & !entry[oldest].mask[1]) then
      Evict(oldest);
      oldest := (oldest + 1) % ENTRIES;
    endif;
  endif;
  if ValidEntries() = 0 then oldest := 0; endif;

  -- Next free slot, one cycle ahead
  found := false;
  undefine next_slot;
  next_slot.valid := false;
  for s: slot_t do
    if !found & free[s] & !(slot_used & s = used) then
      found := true;
      next_slot.valid := true;
      next_slot.slot := s;
    endif;
  endfor;

  -- Group bus
  input := place;
  place := launch;
  if launch.valid & launch.mask then
    shadow[launch.line][launch.half] := launch.data;
  endif;

  -- Bank flops from the state after the edge
  free_entries := ENTRIES - ValidEntries();
  victims_needed := GRP_INFLIGHT > free_entries ? GRP_INFLIGHT - free_entries : 0;
  grp_ready := FreeSlots() >= GRP_INFLIGHT & QUEUE_DEPTH - QueueCount() >= victims_needed;
  n := ReadsWaiting();
  vic_req := n >= 1;
  vic_req_multi := n >= 2;
  bank_empty := !BankHolds();

  vic_grant := grant_next;
  flush_req := flush_next;
end;

-- RULES

ruleset line: line_t; half: half_t; mask: boolean; data: data_t;
        grant: boolean; flush_next: boolean do
  rule "clock edge with a group launched"
    grp_ready & groups_left > 0
    & (mask | data = 0)
    & (data = 0 | !marked_used)
    & (!grant | (vic_req & !vic_grant) | vic_req_multi)
    -- the top holds flush_req until the bank is empty
    & (flush_next = flush_req | !flush_req | (bank_empty & !place.valid))
  ==>
  var launch: Group;
  begin
    launch.valid := true;
    launch.line := line;
    launch.half := half;
    launch.mask := mask;
    if mask then launch.data := data; else undefine launch.data; endif;
    groups_left := groups_left - 1;
    if data = 1 then marked_used := true; endif;
    Cycle(launch, grant, flush_next);
  endrule;
endruleset;

ruleset grant: boolean; flush_next: boolean do
  rule "clock edge"
    (!grant | (vic_req & !vic_grant) | vic_req_multi)
    & (flush_next = flush_req | !flush_req | (bank_empty & !place.valid))
  ==>
  var launch: Group;
  begin
    ClearGroup(launch);
    Cycle(launch, grant, flush_next);
  endrule;
endruleset;

startstate "reset"
  groups_left := GROUPS;
  flush_req := false;
  vic_grant := false;
  ClearGroup(place);
  ClearGroup(input);
  for e: entry_t do ClearEntry(entry[e]); endfor;
  oldest := 0;
  for s: slot_t do free[s] := true; endfor;
  undefine memory;
  undefine next_slot;
  next_slot.valid := true;
  next_slot.slot := 0;
  undefine write;
  write.valid := false;
  for q: queue_t do ClearVictim(queue[q]); endfor;
  ClearFlit(read_address);
  ClearFlit(read_data);
  ClearFlit(vic_out);
  grp_ready := true;
  vic_req := false;
  vic_req_multi := false;
  bank_empty := true;
  marked_used := false;
  for l: line_t do
    for h: half_t do
      shadow[l][h] := 0;
      l2[l][h] := 0;
    endfor;
  endfor;
endstartstate;

-- PROPERTIES

invariant "free and owned slots add up to SLOTS"
  forall s: slot_t do
    (free[s] ? 1 : 0)
    + (exists e: entry_t do entry[e].valid & entry[e].slot = s endexists ? 1 : 0)
    + (exists q: queue_t do queue[q].valid & queue[q].slot = s endexists ? 1 : 0) = 1
  endforall
  & FreeSlots() + ValidEntries() + QueueCount() = SLOTS;

invariant "last store to each byte reaches the L2"
  (!place.valid & bank_empty)
  -> forall l: line_t do forall h: half_t do
       l2[l][h] = shadow[l][h]
     endforall endforall;

liveness "bank drains"
  bank_empty & !place.valid;

liveness "grp_ready rises"
  grp_ready;
