-- Channel pick and bank state, one rule per ctl_clk cycle

const
  CQ_DEPTH: 3;
  ORDINARY_ENTRIES: 2;

  -- DRAM timing in ctl_clk cycles, scaled down with the order of the
  -- DDR2 intervals kept
  T_RCD: 2;
  T_RP: 2;
  T_RAS: 3;
  T_RRD: 2;
  T_CCD: 2;
  T_RD_PRE: 3;
  T_WR_PRE: 4;
  T_WR_RD: 4;
  T_RD_WR: 2;

  -- drain settings
  WBUF_BLOCKS: 2;
  DRAIN_HIGH: 2;
  DRAIN_LOW: 1;
  AGE_LIMIT: 4;

  -- 1 checks the critical-read slack, 2 the wait of any entry, 3 the wait
  -- of any entry and 4 the critical-read slack, both under the pick rules
  -- of sched and cmd_queue, and 5 is 3 with both banks
  CHECK: 1;
  RTL_RULES: CHECK >= 3;
  RTL_BOTH_BANKS: CHECK = 5;
  WAIT_CHECK: CHECK = 2 | CHECK = 3 | CHECK = 5;
  LATENCY_CHECK: CHECK = 1 | CHECK = 4;
  -- Under the RTL's rules the bank hold of the pick's top candidate is one
  -- cycle late, which the design's one cycle of margin covers.
  SLACK_MAX: (CHECK = 4) ? 1 : 0;
  WAIT_MAX: (CHECK = 3 | CHECK = 5) ? 127 : 63;
  CRIT_BUDGET: 2;

  -- faults that the checks must catch
  FAULT_STALE_VIEW: false;
  FAULT_READ_PASSES_WRITE: false;

  -- rules added to the specification, each for one counterexample
  FIX_STOP_OLDER_CRIT: true;
  FIX_STOP_IN_MODE: true;
  FIX_DRAIN_UNBLOCKED: true;
  FIX_OWED_BURST_AHEAD: true;
  FIX_SUSPEND_SNAPSHOT: true;
  FIX_OLD_READ: true;
  FIX_OLD_STOPS_BANK: true;
  FIX_OLD_WRITE_HOLDS: true;
  FIX_PROMOTE_CHAIN: true;

  -- rules of sched and cmd_queue that were added for the counterexamples
  -- R1 to R10; set false, each brings its counterexample back where the
  -- model's size allows
  RTL_OLD_READ: true;
  RTL_OWED_ENDS_WITH_DRAIN: true;
  RTL_OLD_WRITE_URGENT: true;
  RTL_CRIT_READ_FIRST: true;
  RTL_OWED_BY_OLD_WRITE: true;
  RTL_SUSPEND_SERVES_CRIT: true;
  RTL_TOP_HIT_HOLDS: true;
  RTL_HOLD_YIELDS: true;
  RTL_SUSPEND_OLDEST_CRIT: true;

type
  qidx_t: 0..CQ_DEPTH-1;
  qcount_t: 0..CQ_DEPTH;
  bank_t: 0..1;
  row_t: 0..1;
  col_t: 0..1;

  -- A is bank 0 row 0 burst 0, A2 covers bursts 0 and 1 of that row, B is
  -- burst 1, C is bank 0 row 1 and D is bank 1 row 0
  addr_t: enum { ADDR_A, ADDR_A2, ADDR_B, ADDR_C, ADDR_D };
  op_t: enum { OP_READ, OP_CRIT_READ, OP_WRITE };
  mode_t: enum { MODE_READ, MODE_DRAIN, MODE_SUSPEND };
  cmd_t: enum { CMD_NONE, CMD_ACT, CMD_PRE, CMD_READ, CMD_WRITE };

  entry_t: record
    addr: addr_t;
    write: boolean;
    crit: boolean;
    rsv: boolean;
    done: 0..1;
    age: 0..AGE_LIMIT;
    snap: boolean;
    watch: boolean;
    order: array[qidx_t] of boolean;
    crit_read: boolean;
  end;

  bank_state_t: record
    open: boolean;
    row: row_t;
    act_wait: 0..T_RCD;
    pre_wait: 0..T_WR_PRE;
    act_allow: 0..T_RP;
  end;

  timers_t: record
    bank: array[bank_t] of bank_state_t;
    ccd: 0..T_CCD;
    wr_rd: 0..T_WR_RD;
    rd_wr: 0..T_RD_WR;
    rrd: 0..T_RRD;
  end;

var
  queue: array[qidx_t] of entry_t;
  queue_n: qcount_t;
  dram: timers_t;
  view: timers_t;
  mode: mode_t;
  owe_write: boolean;
  suspend_read: boolean;
  suspend_ok: boolean;
  held: array[bank_t] of boolean;
  pre_held: array[bank_t] of boolean;

  -- ghost
  watching: boolean;
  slack: 0..SLACK_MAX + 1;
  wait: 0..WAIT_MAX + 1;
  crit_left: 0..CRIT_BUDGET;


-- addresses

function addr_bank(a: addr_t): bank_t;
begin
  if a = ADDR_D then return 1; end;
  return 0;
end;

function addr_row(a: addr_t): row_t;
begin
  if a = ADDR_C then return 1; end;
  return 0;
end;

function addr_col(a: addr_t): col_t;
begin
  if a = ADDR_B then return 1; end;
  return 0;
end;

function addr_len(a: addr_t): 1..2;
begin
  if a = ADDR_A2 then return 2; end;
  return 1;
end;

-- entry j still has burst col of (bank, row) to issue
function holds_burst(j: qidx_t; b: bank_t; r: row_t; c: col_t): boolean;
var a: addr_t;
begin
  a := queue[j].addr;
  return addr_bank(a) = b & addr_row(a) = r &
         c >= addr_col(a) + queue[j].done & c < addr_col(a) + addr_len(a);
end;

function next_col(i: qidx_t): col_t;
begin
  return addr_col(queue[i].addr) + queue[i].done;
end;

-- an older entry still holds the next burst of entry i, and one of them writes
function blocked(i: qidx_t): boolean;
var a: addr_t;
begin
  if FAULT_READ_PASSES_WRITE & !queue[i].write then return false; end;
  if RTL_RULES then
    for j: qidx_t do
      if j < i then
        if queue[i].order[j] then return true; end;
      end;
    end;
    return false;
  end;
  a := queue[i].addr;
  for j: qidx_t do
    if j < i then
      if (queue[j].write | queue[i].write) &
         holds_burst(j, addr_bank(a), addr_row(a), next_col(i)) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- entry j still has a burst of address a to issue
function holds_any(j: qidx_t; a: addr_t): boolean;
begin
  for c: col_t do
    if c >= addr_col(a) & c < addr_col(a) + addr_len(a) then
      if holds_burst(j, addr_bank(a), addr_row(a), c) then return true; end;
    end;
  end;
  return false;
end;

-- entry j must precede entry i by address order
function precedes(j: qidx_t; i: qidx_t): boolean;
var a: addr_t;
begin
  if j >= i then return false; end;
  if !(queue[j].write | queue[i].write) then return false; end;
  return holds_any(j, queue[i].addr);
end;


-- commands

function next_cmd(t: timers_t; i: qidx_t): cmd_t;
var b: bank_t;
begin
  b := addr_bank(queue[i].addr);
  if !t.bank[b].open then return CMD_ACT; end;
  if t.bank[b].row != addr_row(queue[i].addr) then return CMD_PRE; end;
  if queue[i].write then return CMD_WRITE; end;
  return CMD_READ;
end;

-- the pick's readiness test, on the timers it sees
function ready(t: timers_t; i: qidx_t): boolean;
var b: bank_t;
begin
  b := addr_bank(queue[i].addr);
  switch next_cmd(t, i)
  case CMD_ACT:
    return t.bank[b].act_allow = 0 & t.rrd = 0;
  case CMD_PRE:
    return t.bank[b].pre_wait = 0;
  case CMD_READ:
    return t.bank[b].act_wait = 0 & t.ccd = 0 & t.wr_rd = 0;
  case CMD_WRITE:
    return t.bank[b].act_wait = 0 & t.ccd = 0 & t.rd_wr = 0;
  else
    return false;
  end;
end;

-- DDR2 rules that the command stream must meet
function legal(k: cmd_t; b: bank_t; r: row_t): boolean;
begin
  switch k
  case CMD_ACT:
    return !dram.bank[b].open & dram.bank[b].act_allow = 0 & dram.rrd = 0;
  case CMD_PRE:
    return dram.bank[b].open & dram.bank[b].pre_wait = 0;
  case CMD_READ:
    return dram.bank[b].open & dram.bank[b].row = r & dram.bank[b].act_wait = 0 &
           dram.ccd = 0 & dram.wr_rd = 0;
  case CMD_WRITE:
    return dram.bank[b].open & dram.bank[b].row = r & dram.bank[b].act_wait = 0 &
           dram.ccd = 0 & dram.rd_wr = 0;
  else
    return true;
  end;
end;

function max(x: 0..T_WR_PRE; y: 0..T_WR_PRE): 0..T_WR_PRE;
begin
  if x > y then return x; end;
  return y;
end;

procedure apply(var t: timers_t; k: cmd_t; b: bank_t; r: row_t);
begin
  switch k
  case CMD_ACT:
    t.bank[b].open := true;
    t.bank[b].row := r;
    t.bank[b].act_wait := T_RCD;
    t.bank[b].pre_wait := T_RAS;
    t.bank[b].act_allow := 0;
    t.rrd := T_RRD;
  case CMD_PRE:
    t.bank[b].open := false;
    undefine t.bank[b].row;
    t.bank[b].act_wait := 0;
    t.bank[b].pre_wait := 0;
    t.bank[b].act_allow := T_RP;
  case CMD_READ:
    t.ccd := T_CCD;
    t.rd_wr := T_RD_WR;
    t.bank[b].pre_wait := max(t.bank[b].pre_wait, T_RD_PRE);
  case CMD_WRITE:
    t.ccd := T_CCD;
    t.wr_rd := T_WR_RD;
    t.bank[b].pre_wait := max(t.bank[b].pre_wait, T_WR_PRE);
  else
  end;
end;

procedure tick(var t: timers_t);
begin
  for b: bank_t do
    if t.bank[b].act_wait > 0 then t.bank[b].act_wait := t.bank[b].act_wait - 1; end;
    if t.bank[b].pre_wait > 0 then t.bank[b].pre_wait := t.bank[b].pre_wait - 1; end;
    if t.bank[b].act_allow > 0 then t.bank[b].act_allow := t.bank[b].act_allow - 1; end;
  end;
  if t.ccd > 0 then t.ccd := t.ccd - 1; end;
  if t.wr_rd > 0 then t.wr_rd := t.wr_rd - 1; end;
  if t.rd_wr > 0 then t.rd_wr := t.rd_wr - 1; end;
  if t.rrd > 0 then t.rrd := t.rrd - 1; end;
end;


-- drain triggers

function write_bursts(): 0..4;
var n: 0..4;
begin
  n := 0;
  for i: qidx_t do
    if i < queue_n then
      if queue[i].write then n := n + addr_len(queue[i].addr) - queue[i].done; end;
    end;
  end;
  return n;
end;

function write_entries(): qcount_t;
var n: qcount_t;
begin
  n := 0;
  for i: qidx_t do
    if i < queue_n then
      if queue[i].write then n := n + 1; end;
    end;
  end;
  return n;
end;

function write_can_go(): boolean;
begin
  for i: qidx_t do
    if i < queue_n then
      if queue[i].write & (!FIX_DRAIN_UNBLOCKED | !blocked(i)) then return true; end;
    end;
  end;
  return false;
end;

function read_blocked_by_write(): boolean;
begin
  for i: qidx_t do
    if i < queue_n then
      if !queue[i].write & blocked(i) then return true; end;
    end;
  end;
  return false;
end;

function read_can_go(): boolean;
begin
  for i: qidx_t do
    if i < queue_n then
      if !queue[i].write & !blocked(i) then return true; end;
    end;
  end;
  return false;
end;

function read_ages(): boolean;
begin
  if RTL_RULES then return RTL_OLD_READ; end;
  return FIX_OLD_READ | FIX_OLD_STOPS_BANK;
end;

function write_too_old(): boolean;
begin
  for i: qidx_t do
    if i < queue_n then
      if queue[i].write & queue[i].age = AGE_LIMIT then return true; end;
    end;
  end;
  return false;
end;

function eligible_crit_read(): boolean;
begin
  for i: qidx_t do
    if i < queue_n then
      if !queue[i].write & queue[i].crit & !blocked(i) then return true; end;
    end;
  end;
  return false;
end;

function snapshot_left(): boolean;
begin
  for i: qidx_t do
    if i < queue_n then
      if !queue[i].write & queue[i].snap & !blocked(i) then return true; end;
    end;
  end;
  return false;
end;

procedure take_snapshot();
begin
  for i: qidx_t do
    if i < queue_n then
      if FIX_SUSPEND_SNAPSHOT & !queue[i].write & queue[i].crit & !blocked(i) then
        queue[i].snap := true;
      end;
    end;
  end;
end;

procedure clear_snapshot();
begin
  for i: qidx_t do
    if i < queue_n then
      if !queue[i].write then queue[i].snap := false; end;
    end;
  end;
end;

-- no suspension while a write burst is owed or the oldest entry is a write past the age limit
function suspend_held(owe: boolean): boolean;
begin
  if owe then return true; end;
  if FIX_OLD_WRITE_HOLDS & queue_n > 0 then
    return queue[0].write & queue[0].age = AGE_LIMIT;
  end;
  return false;
end;

-- the drain and suspend state for this cycle, from the state the last cycle left
procedure next_mode(t: timers_t; var m: mode_t; var owe: boolean);
var writes: boolean; start: boolean; keep: boolean;
begin
  writes := write_can_go();
  start := writes &
    (write_bursts() >= DRAIN_HIGH | read_blocked_by_write() | !read_can_go() |
     write_too_old() | write_entries() = WBUF_BLOCKS);
  keep := writes &
    (write_bursts() > DRAIN_LOW | read_blocked_by_write() | !read_can_go() |
     write_too_old() | write_entries() = WBUF_BLOCKS);


  if m = MODE_READ then
    if start then
      owe := false;
      if eligible_crit_read() & !suspend_held(owe) then
        m := MODE_SUSPEND;
        take_snapshot();
      else
        m := MODE_DRAIN;
      end;
    end;
  elsif !keep then
    m := MODE_READ;
    owe := false;
    clear_snapshot();
  elsif m = MODE_SUSPEND then
    if t.rd_wr = 0 &
       ((FIX_SUSPEND_SNAPSHOT & !snapshot_left()) |
        (!FIX_SUSPEND_SNAPSHOT & !eligible_crit_read())) then
      m := MODE_DRAIN;
      owe := true;
      clear_snapshot();
    end;
  else
    if eligible_crit_read() & !suspend_held(owe) then
      m := MODE_SUSPEND;
      take_snapshot();
    end;
  end;
end;


-- pick

function in_mode(m: mode_t; i: qidx_t): boolean;
begin
  switch m
  case MODE_READ:
    return !queue[i].write;
  case MODE_DRAIN:
    return queue[i].write;
  else
    return !queue[i].write & queue[i].crit & (!FIX_SUSPEND_SNAPSHOT | queue[i].snap);
  end;
end;

-- A critical entry waiting to precharge its bank stops column commands of
-- other entries to that bank, except those that must precede it.
function stops(t: timers_t; m: mode_t; x: qidx_t; i: qidx_t): boolean;
begin
  if blocked(x) | next_cmd(t, x) != CMD_PRE | precedes(i, x) then return false; end;
  if addr_bank(queue[x].addr) != addr_bank(queue[i].addr) then return false; end;
  if FIX_STOP_IN_MODE & !in_mode(m, x) then return false; end;
  if queue[x].crit then
    return !(FIX_STOP_OLDER_CRIT & i < x & queue[i].crit);
  end;

  -- the oldest entry past the age limit does the same to ordinary entries
  return FIX_OLD_STOPS_BANK & x = 0 & queue[0].age = AGE_LIMIT & !queue[i].crit;
end;

function column_stopped(t: timers_t; m: mode_t; i: qidx_t): boolean;
begin
  for x: qidx_t do
    if x < queue_n & x != i then
      if stops(t, m, x, i) then return true; end;
    end;
  end;
  return false;
end;

function allowed(t: timers_t; m: mode_t; i: qidx_t): boolean;
var k: cmd_t;
begin
  if !in_mode(m, i) | blocked(i) then return false; end;
  k := next_cmd(t, i);
  if (k = CMD_READ | k = CMD_WRITE) & column_stopped(t, m, i) then return false; end;
  return ready(t, i);
end;

-- oldest allowed critical entry, else oldest allowed entry; CQ_DEPTH for none
function pick(t: timers_t; m: mode_t): qcount_t;
begin
  for i: qidx_t do
    if i < queue_n then
      if queue[i].crit & allowed(t, m, i) then return i; end;
    end;
  end;
  for i: qidx_t do
    if i < queue_n then
      if allowed(t, m, i) then return i; end;
    end;
  end;
  return CQ_DEPTH;
end;


-- pick rules of sched and cmd_queue

-- a younger write waits for entry i by address order
function blocks_write(i: qidx_t): boolean;
begin
  for w: qidx_t do
    if w > i & w < queue_n then
      if queue[w].write & queue[w].order[i] then return true; end;
    end;
  end;
  return false;
end;

-- no older entry of the same kind (read or write)
function oldest_of_kind(i: qidx_t): boolean;
begin
  for j: qidx_t do
    if j < i & queue[j].write = queue[i].write then return false; end;
  end;
  return true;
end;

-- the oldest write, once it has waited the age limit
function old_write(i: qidx_t): boolean;
begin
  for j: qidx_t do
    if j < i & queue[j].write then return false; end;
  end;
  return queue[i].write & queue[i].age = AGE_LIMIT;
end;

-- While the burst owed after a suspension is outstanding and the oldest
-- write has waited the age limit, only that write may pay it.
function rtl_eligible(m: mode_t; i: qidx_t): boolean;
begin
  if queue[i].write then
    if RTL_OWED_BY_OLD_WRITE & !suspend_ok & write_too_old() then
      return m = MODE_DRAIN & old_write(i);
    end;
    return m = MODE_DRAIN;
  end;
  return m = MODE_READ | (m = MODE_SUSPEND & queue[i].crit) | blocks_write(i);
end;

-- rank of an entry in the pick: critical reads, urgent entries, the rest
function rtl_rank(i: qidx_t): 0..2;
begin
  if RTL_CRIT_READ_FIRST & queue[i].crit_read then return 2; end;
  if queue[i].crit then return 1; end;
  return 0;
end;

function rtl_allowed(t: timers_t; m: mode_t; i: qidx_t): boolean;
var k: cmd_t;
begin
  if !rtl_eligible(m, i) | blocked(i) then return false; end;
  k := next_cmd(t, i);
  if (k = CMD_READ | k = CMD_WRITE) & held[addr_bank(queue[i].addr)] then return false; end;
  if k = CMD_PRE & pre_held[addr_bank(queue[i].addr)] then return false; end;
  return ready(t, i);
end;

function rtl_pick(t: timers_t; m: mode_t): qcount_t;
begin
  for r: 0..2 do
    for i: qidx_t do
      if i < queue_n then
        if rtl_rank(i) = 2 - r & rtl_allowed(t, m, i) then return i; end;
      end;
    end;
  end;
  return CQ_DEPTH;
end;

-- first candidate in pick order, or CQ_DEPTH
function rtl_top_candidate(m: mode_t): qcount_t;
begin
  for r: 0..2 do
    for i: qidx_t do
      if i < queue_n then
        if rtl_rank(i) = 2 - r & rtl_eligible(m, i) & !blocked(i) then return i; end;
      end;
    end;
  end;
  return CQ_DEPTH;
end;

-- drain and suspension of the next cycle, from this cycle's state
procedure rtl_next_mode(m: mode_t; arriving: boolean; var next: mode_t);
var live_read: boolean; blocked_read: boolean; live_write: boolean;
    crit_waiting: boolean; reason: boolean; drain: boolean; suspend: boolean;
begin
  live_read := false;
  blocked_read := false;
  live_write := false;
  crit_waiting := arriving;
  for i: qidx_t do
    if i < queue_n then
      if queue[i].write then
        live_write := true;
      elsif blocked(i) then
        blocked_read := true;
      else
        live_read := true;
        if queue[i].crit then crit_waiting := true; end;
      end;
    end;
  end;
  reason := blocked_read | !live_read | write_too_old() |
            write_entries() >= WBUF_BLOCKS | write_entries() >= CQ_DEPTH - CQ_DEPTH / 4;
  if m = MODE_READ then
    drain := live_write & (write_bursts() > DRAIN_HIGH | reason);
  else
    drain := live_write & (write_bursts() > DRAIN_LOW | reason);
  end;
  -- a drain that starts while an urgent read waits starts suspended
  if m = MODE_SUSPEND then
    suspend := drain & crit_waiting & !(write_too_old() & suspend_read);
  else
    suspend := drain & crit_waiting & suspend_ok;
  end;
  if suspend then
    next := MODE_SUSPEND;
  elsif drain then
    next := MODE_DRAIN;
  else
    next := MODE_READ;
  end;
end;


-- queue

procedure queue_remove(i: qidx_t);
begin
  for j: qidx_t do
    if j >= i & j + 1 < queue_n then queue[j] := queue[j + 1]; end;
  end;
  queue_n := queue_n - 1;
  undefine queue[queue_n];

  -- drop the order column of the removed entry
  if RTL_RULES then
    for j: qidx_t do
      if j < queue_n then
        for x: qidx_t do
          if x >= i & x + 1 < CQ_DEPTH then queue[j].order[x] := queue[j].order[x + 1]; end;
        end;
        queue[j].order[CQ_DEPTH - 1] := false;
      end;
    end;
  end;
end;

function ordinary_used(): qcount_t;
var n: qcount_t;
begin
  n := 0;
  for i: qidx_t do
    if i < queue_n then
      if !queue[i].rsv then n := n + 1; end;
    end;
  end;
  return n;
end;

function can_accept(op: op_t): boolean;
begin
  if queue_n = CQ_DEPTH then return false; end;
  if ordinary_used() < ORDINARY_ENTRIES then return true; end;
  return op = OP_CRIT_READ;
end;

-- a critical read with no other critical entry ahead and no write to its bursts
function dr02_case(a: addr_t): boolean;
begin
  for j: qidx_t do
    if j < queue_n then
      if queue[j].crit & (!RTL_RULES | queue[j].crit_read) then return false; end;
      if queue[j].write & holds_any(j, a) then return false; end;
    end;
  end;
  return true;
end;

-- a read older than entry w that has become critical since w arrived
function older_crit_read(w: qidx_t): boolean;
begin
  for j: qidx_t do
    if j < w then
      if !queue[j].write & queue[j].crit then return true; end;
    end;
  end;
  return false;
end;

function watched_index(): qcount_t;
begin
  for i: qidx_t do
    if i < queue_n then
      if queue[i].watch then return i; end;
    end;
  end;
  return CQ_DEPTH;
end;


-- one ctl_clk cycle

procedure cycle(arrive: boolean; a: addr_t; op: op_t; watch: boolean);
var m: mode_t; owe: boolean; k: qcount_t; w: qcount_t; cmd: cmd_t; wcmd: cmd_t;
    b: bank_t; r: row_t; e: entry_t; t: timers_t; next: mode_t; top: qcount_t;
    held_next: array[bank_t] of boolean; order: array[qidx_t] of boolean;
    pre_held_next: array[bank_t] of boolean; top_crit: boolean;
    promote: array[qidx_t] of boolean; arriving: boolean; crit_read_queued: boolean;
    urgent_read_queued: boolean; oldest_crit_read: qcount_t; oldest_urgent_read: qcount_t;
    served_read: boolean; read_waiting: boolean;
begin
  -- state for the pick
  cmd := CMD_NONE;
  if FAULT_STALE_VIEW then t := view; else t := dram; end;
  m := mode;
  owe := owe_write;
  if RTL_RULES then
    arriving := false;
    if arrive & op = OP_CRIT_READ then
      arriving := true;
      for x: qidx_t do
        if x < queue_n then
          if queue[x].write & holds_any(x, a) then arriving := false; end;
        end;
      end;
    end;
    rtl_next_mode(m, arriving, next);
    top := rtl_top_candidate(m);

    -- Banks held in the next cycle: column commands for a top candidate
    -- that needs PRE, and for a critical read arriving to another open row;
    -- PRE while the top candidate is a page hit. A critical read arriving
    -- to its open row takes over the holds of a top candidate that is not
    -- a critical read.
    top_crit := top < CQ_DEPTH;
    if top < CQ_DEPTH then top_crit := queue[top].crit_read; end;
    for x: bank_t do
      held_next[x] := top < CQ_DEPTH & next_cmd(t, top) = CMD_PRE & addr_bank(queue[top].addr) = x;
      pre_held_next[x] := RTL_TOP_HIT_HOLDS & top < CQ_DEPTH & addr_bank(queue[top].addr) = x &
        (next_cmd(t, top) = CMD_READ | next_cmd(t, top) = CMD_WRITE);
      if arrive & op = OP_CRIT_READ & addr_bank(a) = x then
        if !RTL_HOLD_YIELDS then
          if t.bank[x].open & t.bank[x].row != addr_row(a) then held_next[x] := true; end;
        elsif !top_crit then
          held_next[x] := t.bank[x].open & t.bank[x].row != addr_row(a);
        end;
        if RTL_TOP_HIT_HOLDS & !top_crit & !(t.bank[x].open & t.bank[x].row != addr_row(a)) then
          pre_held_next[x] := true;
        end;
      end;
    end;
    k := rtl_pick(t, m);

    -- oldest unblocked critical and urgent reads
    crit_read_queued := false;
    urgent_read_queued := false;
    oldest_crit_read := CQ_DEPTH;
    oldest_urgent_read := CQ_DEPTH;
    for x: qidx_t do
      if x < queue_n then
        if !queue[x].write & queue[x].crit & !blocked(x) then
          if !urgent_read_queued then oldest_urgent_read := x; end;
          urgent_read_queued := true;
          if queue[x].crit_read then
            if !crit_read_queued then oldest_crit_read := x; end;
            crit_read_queued := true;
          end;
        end;
      end;
    end;

    -- the read that a suspension serves first
    served_read := false;
    if RTL_SUSPEND_OLDEST_CRIT then
      read_waiting := urgent_read_queued;
      if k < CQ_DEPTH then
        served_read := k = (crit_read_queued ? oldest_crit_read : oldest_urgent_read);
      end;
    else
      read_waiting := crit_read_queued;
      if k < CQ_DEPTH then served_read := queue[k].crit_read; end;
    end;
  else
    next_mode(t, m, owe);
    k := pick(t, m);
  end;

  -- the arrival compares with the entries as they stand before this pick
  if RTL_RULES & arrive then
    for x: qidx_t do
      order[x] := x < queue_n & (op = OP_WRITE | queue[x].write) & holds_any(x, a);
    end;
  end;

  -- ghost: a watched critical read passed over while DRAM would take it
  w := watched_index();
  if LATENCY_CHECK & !RTL_RULES & watching & w < CQ_DEPTH &
     !(FIX_OWED_BURST_AHEAD & m = MODE_DRAIN & suspend_held(owe)) &
     !(FIX_SUSPEND_SNAPSHOT & m = MODE_SUSPEND & !queue[w].snap) &
     !older_crit_read(w) then
    wcmd := next_cmd(dram, w);
    if k != w & legal(wcmd, addr_bank(queue[w].addr), addr_row(queue[w].addr)) then
      if slack <= SLACK_MAX then slack := slack + 1; end;
    end;
  end;

  -- The same under the RTL's rules, where the read waits only for the
  -- burst owed after a suspension. Entries urgent for their age or by
  -- promotion are no excuse.
  if LATENCY_CHECK & RTL_RULES & watching & w < CQ_DEPTH &
     !(m = MODE_DRAIN & !suspend_ok) then
    wcmd := next_cmd(dram, w);
    if k != w & legal(wcmd, addr_bank(queue[w].addr), addr_row(queue[w].addr)) then
      if slack <= SLACK_MAX then slack := slack + 1; end;
    end;

    -- another entry closing the watched read's open row costs it tRP and
    -- tRCD at least, which the count of passed-over cycles does not see
    if k < CQ_DEPTH & k != w & wcmd = CMD_READ then
      if next_cmd(t, k) = CMD_PRE & addr_bank(queue[k].addr) = addr_bank(queue[w].addr) then
        slack := SLACK_MAX + 1;
      end;
    end;
  end;

  -- issue
  if k < CQ_DEPTH then
    cmd := next_cmd(t, k);
    b := addr_bank(queue[k].addr);
    r := addr_row(queue[k].addr);
    assert legal(cmd, b, r) "command breaks DRAM timing";
    if cmd = CMD_READ | cmd = CMD_WRITE then
      for j: qidx_t do
        if j < k then
          assert !((queue[j].write | queue[k].write) & holds_burst(j, b, r, next_col(k)))
            "burst issued ahead of an older entry that writes or reads it";
        end;
      end;
    end;
    if FAULT_STALE_VIEW then view := dram; end;
    apply(dram, cmd, b, r);
    if cmd = CMD_WRITE then owe := false; end;
    if cmd = CMD_READ | cmd = CMD_WRITE then
      if queue[k].done + 1 = addr_len(queue[k].addr) then
        if queue[k].watch then
          watching := false;
          slack := 0;
          wait := 0;
          crit_left := CRIT_BUDGET;
        end;
        queue_remove(k);
        if RTL_RULES & arrive then
          for x: qidx_t do
            if x >= k & x + 1 < CQ_DEPTH then order[x] := order[x + 1]; end;
          end;
          order[CQ_DEPTH - 1] := false;
        end;
      else
        queue[k].done := queue[k].done + 1;
      end;
    end;
  else
    if FAULT_STALE_VIEW then view := dram; end;
  end;
  if RTL_RULES then
    if m != MODE_SUSPEND & next = MODE_SUSPEND then
      suspend_ok := false;
    elsif cmd = CMD_WRITE | (RTL_OWED_ENDS_WITH_DRAIN & next = MODE_READ) then
      suspend_ok := true;
    end;
    -- While an urgent read waits, only a burst of the read served first
    -- counts as the one read burst of a suspension for an old write. That
    -- is the oldest unblocked critical read, else the oldest unblocked
    -- urgent read. A younger hit, or a read that blocks a write, may pass
    -- it but must not end the suspension, or the owed write burst reopens
    -- the write's row in that read's bank.
    suspend_read := m = MODE_SUSPEND &
      (suspend_read | (cmd = CMD_READ &
        (!RTL_SUSPEND_SERVES_CRIT | served_read | !read_waiting)));
    held := held_next;
    pre_held := pre_held_next;
    mode := next;

    -- an entry that an urgent entry waits for becomes urgent, one step a cycle
    for i: qidx_t do
      promote[i] := false;
      for j: qidx_t do
        if i < queue_n & j < queue_n then
          if queue[j].crit & queue[j].order[i] then promote[i] := true; end;
        end;
      end;
    end;
    for i: qidx_t do
      if promote[i] then queue[i].crit := true; end;
    end;
  else
    mode := m;
    owe_write := owe;
  end;

  -- enqueue; a write that blocks a critical read becomes critical
  if arrive then
    undefine e;
    e.addr := a;
    e.write := op = OP_WRITE;
    e.crit := op = OP_CRIT_READ;
    e.rsv := ordinary_used() = ORDINARY_ENTRIES;
    e.done := 0;
    if e.write | read_ages() then e.age := 0; end;
    if !e.write then e.snap := false; end;
    e.watch := watch;
    if watch then
      watching := true;
      slack := 0;
      wait := 0;
    end;
    if WAIT_CHECK & watching & !watch & op = OP_CRIT_READ & crit_left > 0 then
      crit_left := crit_left - 1;
    end;
    if RTL_RULES then
      e.crit_read := e.crit;
      e.order := order;
    end;
    if e.crit & !RTL_RULES then
      for j: qidx_t do
        if j < queue_n then
          if queue[j].write & holds_any(j, a) then queue[j].crit := true; end;
        end;
      end;
    end;
    queue[queue_n] := e;
    queue_n := queue_n + 1;

    -- so does any entry that must go before a critical one
    if FIX_PROMOTE_CHAIN & e.crit & !RTL_RULES then
      for x: qidx_t do
        if CQ_DEPTH - 1 - x < queue_n then
          if queue[CQ_DEPTH - 1 - x].crit then
            for j: qidx_t do
              if precedes(j, CQ_DEPTH - 1 - x) then queue[j].crit := true; end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- time passes
  tick(dram);
  if FAULT_STALE_VIEW then tick(view); end;
  for i: qidx_t do
    if i < queue_n then
      if (queue[i].write | read_ages()) & queue[i].age < AGE_LIMIT then
        queue[i].age := queue[i].age + 1;
      end;

      -- the oldest read, once it has waited the age limit, becomes critical
      if FIX_OLD_READ & !RTL_RULES & i = 0 & !queue[i].write & queue[i].age = AGE_LIMIT then
        queue[i].crit := true;
      end;

      -- under the RTL's rules the oldest read and the oldest write do
      if RTL_RULES & (queue[i].write ? RTL_OLD_WRITE_URGENT : RTL_OLD_READ) &
         queue[i].age = AGE_LIMIT & oldest_of_kind(i) then
        queue[i].crit := true;
      end;
    end;
  end;
  if WAIT_CHECK & watching then
    if wait <= WAIT_MAX then wait := wait + 1; end;
  end;
end;


startstate
begin
  undefine queue;
  queue_n := 0;
  for b: bank_t do
    dram.bank[b].open := false;
    undefine dram.bank[b].row;
    dram.bank[b].act_wait := 0;
    dram.bank[b].pre_wait := 0;
    dram.bank[b].act_allow := 0;
  end;
  dram.ccd := 0;
  dram.wr_rd := 0;
  dram.rd_wr := 0;
  dram.rrd := 0;
  if FAULT_STALE_VIEW then view := dram; else undefine view; end;
  mode := MODE_READ;
  owe_write := false;
  suspend_read := false;
  suspend_ok := true;
  for x: bank_t do held[x] := false; end;
  for x: bank_t do pre_held[x] := false; end;
  watching := false;
  slack := 0;
  wait := 0;
  crit_left := CRIT_BUDGET;
end;


rule "idle cycle"
  true
==>
begin
  cycle(false, ADDR_A, OP_READ, false);
end;

ruleset a: addr_t; op: op_t; watch: boolean do
  rule "request arrives"
    can_accept(op) &
    !(RTL_RULES & !RTL_BOTH_BANKS & a = ADDR_D) &
    (watch -> (!watching & (WAIT_CHECK | (op = OP_CRIT_READ & dr02_case(a))))) &
    !(watching & op = OP_CRIT_READ & crit_left = 0 &
      !queue[watched_index()].write &
      !(RTL_RULES ? queue[watched_index()].crit_read : queue[watched_index()].crit))
  ==>
  begin
    cycle(true, a, op, watch);
  end;
end;


invariant "critical read within its slack (DR-02)"
  slack <= SLACK_MAX;

invariant "no entry waits without bound (DR-01, DR-07)"
  wait <= WAIT_MAX;

liveness "queue empties"
  WAIT_CHECK | queue_n = 0;
