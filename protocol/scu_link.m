-- Flush handshake, L2 credit link and victim read protocol of the store coalescing unit.

const
  BANKS: 2;
  SKID_DEPTH: 2;
  QUEUE_DEPTH: 2;         -- victim queue of a bank, one half-line per store here
  VIC_LATENCY: 3;         -- as scu_pkg
  GRP_INFLIGHT: 2;        -- groups that can reach M after grp_ready falls, for this pipeline depth
  FIFO_DEPTH: 2;
  STOP_DEPTH: 2;          -- NoC stop buffer, also the reset value of CREDIT_INIT
  NO_BANK: BANKS;
  NO_WRITE: STOP_DEPTH + 1;

type
  bank_t: 0..BANKS - 1;
  bank_choice_t: 0..BANKS;
  credit_t: 0..STOP_DEPTH;
  count_t: 0..31;

  Store: record
    valid: boolean;
    before: boolean;      -- accepted before the current flush was seen
    bank: bank_t;         -- only in the skid buffer
  end;

  Victim: record
    valid: boolean;
    before: boolean;
    eligible: boolean;
  end;

  Bank: record
    input: Store;                                   -- bank input register
    entry: Store;                                   -- one write-combining entry
    queue: array [0..QUEUE_DEPTH - 1] of Victim;    -- index 0 is the head
    read: array [1..VIC_LATENCY - 1] of Store;      -- granted reads in the SRAM pipeline
    vic_out: Store;                                 -- vic_valid and its flit
    grp_ready: boolean;
    vic_req: boolean;
    vic_req_multi: boolean;
    empty: boolean;                                 -- bank_empty
  end;

var
  -- LOAD-STORE UNIT
  flush_req: boolean;

  -- INTAKE
  st_ready: boolean;
  skid: array [0..SKID_DEPTH - 1] of Store;

  -- BANKS
  bank: array [bank_t] of Bank;

  -- DRAIN
  vic_grant: array [bank_t] of boolean;
  reserved: 0..FIFO_DEPTH;
  fifo: array [0..FIFO_DEPTH - 1] of Store;
  l2w: Store;                                       -- l2w_valid and its flit
  credit_init: credit_t;
  credit_live: credit_t;
  flush_ack: boolean;

  -- NOC STOP
  stop_used: 0..STOP_DEPTH;
  stop_owed: 0..STOP_DEPTH;                         -- forwarded flits whose credit is still out

  -- CHECKER STATE
  in_scu: count_t;                                  -- accepted and not yet sent
  flush_seen: boolean;
  reset_used: boolean;

-- FUNCTIONS

procedure ClearStore(var s: Store);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearVictim(var v: Victim);
begin
  undefine v;
  v.valid := false;
end;

function SkidCount(): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..SKID_DEPTH - 1 do
    if skid[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function FifoCount(): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..FIFO_DEPTH - 1 do
    if fifo[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function QueueCount(b: bank_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH - 1 do
    if bank[b].queue[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function EligibleCount(b: bank_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH - 1 do
    if bank[b].queue[i].valid & bank[b].queue[i].eligible then n := n + 1; endif;
  endfor;
  return n;
end;

function ReadsPending(b: bank_t): boolean;
begin
  for k: 1..VIC_LATENCY - 1 do
    if bank[b].read[k].valid then return true; endif;
  endfor;
  return bank[b].vic_out.valid;
end;

function BankHolds(b: bank_t): boolean;
begin
  return bank[b].input.valid | bank[b].entry.valid | QueueCount(b) > 0 | ReadsPending(b);
end;

function StoresInScu(): count_t;
var n: count_t;
begin
  n := SkidCount() + FifoCount();
  for b: bank_t do
    n := n + QueueCount(b);
    if bank[b].input.valid then n := n + 1; endif;
    if bank[b].entry.valid then n := n + 1; endif;
    if bank[b].vic_out.valid then n := n + 1; endif;
    for k: 1..VIC_LATENCY - 1 do
      if bank[b].read[k].valid then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

function AnyBefore(): boolean;
begin
  for i: 0..SKID_DEPTH - 1 do
    if skid[i].valid & skid[i].before then return true; endif;
  endfor;
  for i: 0..FIFO_DEPTH - 1 do
    if fifo[i].valid & fifo[i].before then return true; endif;
  endfor;
  for b: bank_t do
    if bank[b].input.valid & bank[b].input.before then return true; endif;
    if bank[b].entry.valid & bank[b].entry.before then return true; endif;
    if bank[b].vic_out.valid & bank[b].vic_out.before then return true; endif;
    for i: 0..QUEUE_DEPTH - 1 do
      if bank[b].queue[i].valid & bank[b].queue[i].before then return true; endif;
    endfor;
    for k: 1..VIC_LATENCY - 1 do
      if bank[b].read[k].valid & bank[b].read[k].before then return true; endif;
    endfor;
  endfor;
  return false;
end;

procedure MarkBefore();
begin
  for i: 0..SKID_DEPTH - 1 do
    if skid[i].valid then skid[i].before := true; endif;
  endfor;
  for i: 0..FIFO_DEPTH - 1 do
    if fifo[i].valid then fifo[i].before := true; endif;
  endfor;
  for b: bank_t do
    if bank[b].input.valid then bank[b].input.before := true; endif;
    if bank[b].entry.valid then bank[b].entry.before := true; endif;
    if bank[b].vic_out.valid then bank[b].vic_out.before := true; endif;
    for i: 0..QUEUE_DEPTH - 1 do
      if bank[b].queue[i].valid then bank[b].queue[i].before := true; endif;
    endfor;
    for k: 1..VIC_LATENCY - 1 do
      if bank[b].read[k].valid then bank[b].read[k].before := true; endif;
    endfor;
  endfor;
end;

procedure ResetCore();
begin
  st_ready := false;
  for i: 0..SKID_DEPTH - 1 do ClearStore(skid[i]); endfor;
  for b: bank_t do
    ClearStore(bank[b].input);
    ClearStore(bank[b].entry);
    for i: 0..QUEUE_DEPTH - 1 do ClearVictim(bank[b].queue[i]); endfor;
    for k: 1..VIC_LATENCY - 1 do ClearStore(bank[b].read[k]); endfor;
    ClearStore(bank[b].vic_out);
    bank[b].grp_ready := false;
    bank[b].vic_req := false;
    bank[b].vic_req_multi := false;
    bank[b].empty := true;
    vic_grant[b] := false;
  endfor;
  reserved := 0;
  for i: 0..FIFO_DEPTH - 1 do ClearStore(fifo[i]); endfor;
  ClearStore(l2w);
  credit_init := STOP_DEPTH;
  credit_live := STOP_DEPTH;
  flush_ack := false;

  -- The NoC stop shares rst_core_n.
  stop_used := 0;
  stop_owed := 0;

  in_scu := 0;
  flush_seen := flush_req;
end;

-- ONE CLK_CORE CYCLE

procedure Cycle(offer: bank_choice_t; flush_next: boolean; credit_in: boolean;
                forward: boolean; grant: bank_choice_t; csr_value: 0..NO_WRITE);
var
  ready_now: boolean;
  grp_ready_now: array [bank_t] of boolean;
  vic_req_now: array [bank_t] of boolean;
  vic_req_multi_now: array [bank_t] of boolean;
  grant_now: array [bank_t] of boolean;
  empty_now: array [bank_t] of boolean;
  ack_next: boolean;
  write_ok: boolean;
  accept: boolean;
  launch_bank: bank_choice_t;
  head: Store;
  room: count_t;
  n: count_t;
begin
  ready_now := st_ready;
  for b: bank_t do
    grp_ready_now[b] := bank[b].grp_ready;
    vic_req_now[b] := bank[b].vic_req;
    vic_req_multi_now[b] := bank[b].vic_req_multi;
    grant_now[b] := vic_grant[b];
    empty_now[b] := bank[b].empty;
  endfor;

  write_ok := csr_value != NO_WRITE & credit_live = credit_init & FifoCount() = 0;

  -- Flush acknowledge
  -- A store taken at this edge must also hold back the acknowledge, because st_ready is
  -- a flop and is still high in the first cycle of flush_req.
  accept := offer != NO_BANK & ready_now;
  ack_next := flush_req & !accept & SkidCount() = 0 & FifoCount() = 0;
  for b: bank_t do
    ack_next := ack_next & empty_now[b];
  endfor;
  assert !(flush_ack & !ack_next & flush_req) "flush_ack fell while flush_req was held";

  -- NoC stop
  if l2w.valid then
    assert stop_used < STOP_DEPTH "NoC stop overflow";
  endif;
  stop_used := stop_used + (l2w.valid ? 1 : 0) - (forward ? 1 : 0);
  stop_owed := stop_owed + (forward ? 1 : 0) - (credit_in ? 1 : 0);

  -- Drain read side and credit count
  ClearStore(l2w);
  if FifoCount() > 0 & credit_live > 0 then
    l2w.valid := true;
    for i: 0..FIFO_DEPTH - 2 do fifo[i] := fifo[i + 1]; endfor;
    ClearStore(fifo[FIFO_DEPTH - 1]);
    credit_live := credit_live - 1;
    in_scu := in_scu - 1;
  endif;
  if credit_in then
    assert credit_live < credit_init "credit returned beyond CREDIT_INIT";
    credit_live := credit_live + 1;
  endif;

  -- Drain write side
  for b: bank_t do
    if bank[b].vic_out.valid then
      assert reserved > 0 "vic_valid without a reserved FIFO place";
      n := FifoCount();
      assert n < FIFO_DEPTH "drain FIFO overflow";
      fifo[n] := bank[b].vic_out;
      reserved := reserved - 1;
    endif;
  endfor;

  -- Arbiter and reservation
  for b: bank_t do vic_grant[b] := false; endfor;
  if grant != NO_BANK then
    vic_grant[grant] := true;
    reserved := reserved + 1;
  endif;

  -- Banks
  for b: bank_t do
    bank[b].vic_out := bank[b].read[VIC_LATENCY - 1];
    for k := VIC_LATENCY - 1 to 2 by -1 do
      bank[b].read[k] := bank[b].read[k - 1];
    endfor;
    ClearStore(bank[b].read[1]);
    if grant_now[b] then
      assert bank[b].queue[0].valid & bank[b].queue[0].eligible "vic_grant with no ready victim";
      bank[b].read[1].valid := true;
      bank[b].read[1].before := bank[b].queue[0].before;
      for i: 0..QUEUE_DEPTH - 2 do bank[b].queue[i] := bank[b].queue[i + 1]; endfor;
      ClearVictim(bank[b].queue[QUEUE_DEPTH - 1]);
    endif;

    -- Victims written a cycle ago have left W
    for i: 0..QUEUE_DEPTH - 1 do
      if bank[b].queue[i].valid then bank[b].queue[i].eligible := true; endif;
    endfor;

    -- Match and allocate, and flush eviction
    if bank[b].entry.valid & (bank[b].input.valid | flush_req) then
      n := QueueCount(b);
      if n < QUEUE_DEPTH then
        bank[b].queue[n].valid := true;
        bank[b].queue[n].before := bank[b].entry.before;
        bank[b].queue[n].eligible := false;
        ClearStore(bank[b].entry);
      else
        assert !bank[b].input.valid "group dropped, victim queue full";
      endif;
    endif;
    if bank[b].input.valid then
      bank[b].entry := bank[b].input;
      ClearStore(bank[b].input);
    endif;
  endfor;

  -- Intake
  assert !(accept & flush_req & flush_seen) "store accepted while flush_req was high";
  launch_bank := NO_BANK;
  if skid[0].valid then
    if grp_ready_now[skid[0].bank] then
      launch_bank := skid[0].bank;
      head := skid[0];
      for i: 0..SKID_DEPTH - 2 do skid[i] := skid[i + 1]; endfor;
      ClearStore(skid[SKID_DEPTH - 1]);
    endif;
  endif;
  if launch_bank != NO_BANK then
    bank[launch_bank].input.valid := true;
    bank[launch_bank].input.before := head.before;
  endif;
  if accept then
    n := SkidCount();
    assert n < SKID_DEPTH "skid buffer overflow";
    skid[n].valid := true;
    skid[n].before := false;
    skid[n].bank := offer;
    in_scu := in_scu + 1;
  endif;
  st_ready := !flush_req & SkidCount() < SKID_DEPTH;

  -- Bank flops computed from the state after this edge
  for b: bank_t do
    room := QUEUE_DEPTH - QueueCount(b);
    if !bank[b].entry.valid then room := room + 1; endif;
    bank[b].grp_ready := room >= GRP_INFLIGHT;
    bank[b].vic_req := EligibleCount(b) >= 1;
    bank[b].vic_req_multi := EligibleCount(b) >= 2;
    bank[b].empty := !BankHolds(b);
  endfor;

  -- Flush marking and acknowledge
  if flush_req & !flush_seen then
    MarkBefore();
    flush_seen := true;
  endif;
  if ack_next & !flush_ack then
    assert !AnyBefore() "flush_ack before every earlier store was sent";
  endif;
  flush_ack := ack_next;
  if !flush_next & !flush_ack then
    flush_seen := false;
  endif;
  flush_req := flush_next;

  -- Register write to CREDIT_INIT
  if write_ok then
    credit_init := csr_value;
    credit_live := csr_value;
  endif;
end;

-- RULES

ruleset offer: bank_choice_t; flush_next: boolean; credit_in: boolean; forward: boolean;
        grant: bank_choice_t; csr_value: 1..NO_WRITE do
  rule "clock edge"
    -- Offers and writes that change nothing are left out, as duplicates of the idle rule.
    (offer = NO_BANK | st_ready)
    & (csr_value = NO_WRITE | (credit_live = credit_init & FifoCount() = 0 & csr_value != credit_init))
    -- four-phase flush requester
    & (flush_req = flush_ack | flush_next = flush_req)
    -- NoC stop
    & (!credit_in | stop_owed > 0)
    & (!forward | stop_used > 0)
    -- grant rule and reserved FIFO room
    & (grant = NO_BANK |
       (((bank[grant].vic_req & !vic_grant[grant]) | bank[grant].vic_req_multi)
        & FifoCount() + reserved < FIFO_DEPTH))
  ==>
    Cycle(offer, flush_next, credit_in, forward, grant, csr_value);
  endrule;
endruleset;

-- rst_core_n is asserted once in a run, so the liveness checks below also hold without its help.
rule "core reset"
  !reset_used
==>
  ResetCore();
  reset_used := true;
endrule;

startstate "reset"
  flush_req := false;
  reset_used := false;
  ResetCore();
endstartstate;

-- PROPERTIES

invariant "no store lost or duplicated"
  in_scu = StoresInScu();

invariant "credits conserved"
  credit_live + stop_used + stop_owed + (l2w.valid ? 1 : 0) = credit_init;

invariant "FIFO reservations within depth"
  FifoCount() + reserved <= FIFO_DEPTH;

liveness "everything drains and every credit returns"
  in_scu = 0 & !l2w.valid & stop_used = 0 & stop_owed = 0;

liveness "flush completes"
  !flush_req | flush_ack;
