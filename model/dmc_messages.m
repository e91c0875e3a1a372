-- Requests, write data, credits, acknowledges and read returns between the ports and the channels

const
  -- 1 both ports with ordinary traffic, 2 port 0 critical against port 1,
  -- 3 fab resets of port 0 on its own
  CONFIG: 1;

  PORTS: 2;
  CHANNELS: 2;
  ROB_SLOTS: 2;
  WRITE_TAGS: 2;
  CROSS_DEPTH: 2;
  CQ_DEPTH: 3;
  ORDINARY_CREDITS: 2;
  WBUF_BLOCKS: 2;
  RRET_PLACES: 1;

  -- requests a port has outstanding, counting reorder slots and writes
  PORT0_OUT: 2;
  PORT1_OUT: (CONFIG = 3 ? 0 : 1);

  -- port 1 may send requests that span both channels
  PORT1_SPANS: CONFIG = 1;

  -- critical requests of each port: 0 none, 1 all
  CRIT_PORT0: (CONFIG = 2 ? 1 : 0);
  CRIT_PORT1: 0;

  FAB_RESET: CONFIG = 3;

  -- A port's epoch toggles only when no request of that port still carries
  -- the value it is about to take. Set false for the rule as first written.
  EPOCH_DRAIN: true;

  -- faults that each check must catch
  FAULT_READ_PASSES_WRITE: false;
  FAULT_ORDINARY_TAKES_KEPT: false;
  FAULT_STALE_RETURN_KEPT: false;

type
  port_t: 0..PORTS-1;
  chan_t: 0..CHANNELS-1;
  slot_t: 0..ROB_SLOTS-1;
  tag_t: 0..1;
  cross_t: 0..CROSS_DEPTH-1;
  cross_n_t: 0..CROSS_DEPTH;
  qidx_t: 0..CQ_DEPTH-1;
  qcount_t: 0..CQ_DEPTH;
  expect_idx_t: 0..WBUF_BLOCKS-1;
  place_idx_t: 0..RRET_PLACES-1;

  -- Bursts of an AXI request. X is the last burst of a channel 0 block and
  -- Y the first burst of the channel 1 block that follows it.
  span_t: enum { SPAN_X, SPAN_Y, SPAN_XY };

  part_t: record
    chan: chan_t;
    crit: boolean;
    tag: tag_t;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_WAIT, SLOT_FULL };

  rob_slot_t: record
    state: slot_state_t;
    chan: chan_t;
    floor: qcount_t;
  end;

  wdata_t: enum { WD_NONE, WD_BUFFERED };

  entry_t: record
    write: boolean;
    crit: boolean;
    rsv: boolean;
    port: port_t;
    epoch: boolean;
    tag: tag_t;
    wdata: wdata_t;
    bsent: boolean;
    stale: boolean;
  end;

  ret_t: record
    crit: boolean;
    epoch: boolean;
    tag: slot_t;
    stale: boolean;
  end;

  expect_t: record
    port: port_t;
    tag: tag_t;
    zero: boolean;
  end;

var
  -- AXI side and crossings
  ar_q: array[port_t] of array[cross_t] of part_t;
  ar_n: array[port_t] of cross_n_t;
  aw_q: array[port_t] of array[cross_t] of part_t;
  aw_n: array[port_t] of cross_n_t;
  w_q: array[port_t] of array[cross_t] of part_t;
  w_n: array[port_t] of cross_n_t;
  resetting: array[port_t] of boolean;

  -- reorder buffers and write-response tracking
  rob: array[port_t] of array[slot_t] of rob_slot_t;
  rob_head: array[port_t] of slot_t;
  rob_n: array[port_t] of 0..ROB_SLOTS;
  owed: array[port_t] of array[tag_t] of 0..2;
  track_head: array[port_t] of tag_t;
  track_n: array[port_t] of 0..WRITE_TAGS;
  epoch: array[port_t] of boolean;

  -- req_dispatch
  credit: array[chan_t] of 0..ORDINARY_CREDITS;
  credit_rsv: array[chan_t] of 0..1;
  wbuf_credit: array[chan_t] of 0..WBUF_BLOCKS;
  last_port: array[chan_t] of port_t;
  expect: array[chan_t] of array[expect_idx_t] of expect_t;
  expect_n: array[chan_t] of 0..WBUF_BLOCKS;
  place: array[chan_t] of array[port_t] of array[place_idx_t] of ret_t;
  place_n: array[chan_t] of array[port_t] of 0..RRET_PLACES;

  -- channels
  queue: array[chan_t] of array[qidx_t] of entry_t;
  queue_n: array[chan_t] of qcount_t;
  ret_credit: array[chan_t] of array[port_t] of 0..RRET_PLACES;


-- traffic

function crit_ok(p: port_t; crit: boolean): boolean;
begin
  if p = 0 then return crit = (CRIT_PORT0 = 1); end;
  return crit = (CRIT_PORT1 = 1);
end;

function port_out(p: port_t): 0..2;
begin
  if p = 0 then return PORT0_OUT; end;
  return PORT1_OUT;
end;

function span_parts(s: span_t): 1..2;
begin
  if s = SPAN_XY then return 2; end;
  return 1;
end;

function span_chan(s: span_t; part: 0..1): chan_t;
begin
  if s = SPAN_Y then return 1; end;
  return part;
end;


-- queue counts

procedure queue_remove(c: chan_t; i: qidx_t);
begin
  for j: qidx_t do
    if j >= i & j + 1 < queue_n[c] then
      queue[c][j] := queue[c][j + 1];
    end;
  end;
  queue_n[c] := queue_n[c] - 1;
  undefine queue[c][queue_n[c]];
end;

function count_rsv(c: chan_t; rsv: boolean): qcount_t;
var n: qcount_t;
begin
  n := 0;
  for i: qidx_t do
    if i < queue_n[c] then
      if queue[c][i].rsv = rsv then n := n + 1; end;
    end;
  end;
  return n;
end;

function count_writes(c: chan_t; data: boolean): qcount_t;
var n: qcount_t;
begin
  n := 0;
  for i: qidx_t do
    if i < queue_n[c] then
      if queue[c][i].write & (!data | queue[c][i].wdata = WD_NONE) then n := n + 1; end;
    end;
  end;
  return n;
end;

-- Position among the queue's writes, oldest first and counted from 1, of the
-- youngest write whose B has been sent. A read accepted now must not reach
-- DRAM before that many writes of its channel have.
function read_floor(c: chan_t): qcount_t;
var n: qcount_t; f: qcount_t;
begin
  n := 0;
  f := 0;
  for i: qidx_t do
    if i < queue_n[c] then
      if queue[c][i].write then
        n := n + 1;
        if queue[c][i].bsent then f := n; end;
      end;
    end;
  end;
  return f;
end;


-- dispatch choice

function head_chan(p: port_t; write: boolean): chan_t;
begin
  if write then return aw_q[p][0].chan; end;
  return ar_q[p][0].chan;
end;

function head_crit(p: port_t; write: boolean): boolean;
begin
  if write then return aw_q[p][0].crit; end;
  return ar_q[p][0].crit;
end;

function sendable(c: chan_t; p: port_t; write: boolean): boolean;
begin
  if write then
    if aw_n[p] = 0 then return false; end;
  else
    if ar_n[p] = 0 then return false; end;
  end;
  if head_chan(p, write) != c then return false; end;
  if write & wbuf_credit[c] = 0 then return false; end;
  if credit[c] > 0 then return true; end;
  return (head_crit(p, write) | FAULT_ORDINARY_TAKES_KEPT) & credit_rsv[c] > 0;
end;

-- critical requests first, then the ports alternate one request each
function dispatch_allowed(c: chan_t; p: port_t; write: boolean): boolean;
var crit: boolean; rival: boolean;
begin
  if !sendable(c, p, write) then return false; end;
  crit := head_crit(p, write);
  rival := false;
  for q: port_t do
    for w: boolean do
      if sendable(c, q, w) then
        if head_crit(q, w) & !crit then return false; end;
        if q != p & head_crit(q, w) = crit then rival := true; end;
      end;
    end;
  end;
  return !rival | last_port[c] != p;
end;


-- R beats leave from the commit pointer as soon as they are in order, and
-- a B as soon as every part of the oldest write is acknowledged. A pointer
-- goes back to 0 when its buffer empties, so that equal states meet.

procedure deliver_r(p: port_t);
begin
  for k: slot_t do
    if rob_n[p] > 0 then
      if rob[p][rob_head[p]].state = SLOT_FULL then
        undefine rob[p][rob_head[p]];
        rob[p][rob_head[p]].state := SLOT_FREE;
        rob_head[p] := (rob_head[p] + 1) % ROB_SLOTS;
        rob_n[p] := rob_n[p] - 1;
      end;
    end;
  end;
  if rob_n[p] = 0 then rob_head[p] := 0; end;
end;

procedure send_b(p: port_t);
var tag: tag_t;
begin
  for k: tag_t do
    if track_n[p] > 0 then
      if owed[p][track_head[p]] = 0 then
        tag := track_head[p];
        for c: chan_t do
          for i: qidx_t do
            if i < queue_n[c] then
              if queue[c][i].write & queue[c][i].port = p & queue[c][i].tag = tag &
                 queue[c][i].wdata = WD_BUFFERED & !queue[c][i].stale then
                queue[c][i].bsent := true;
              end;
            end;
          end;
        end;
        track_head[p] := (track_head[p] + 1) % WRITE_TAGS;
        track_n[p] := track_n[p] - 1;
      end;
    end;
  end;
  if track_n[p] = 0 then track_head[p] := 0; end;
end;


-- fab reset state

function outstanding_with_epoch(p: port_t; e: boolean): boolean;
begin
  for c: chan_t do
    for i: qidx_t do
      if i < queue_n[c] then
        if queue[c][i].port = p & queue[c][i].epoch = e then return true; end;
      end;
    end;
    for i: place_idx_t do
      if i < place_n[c][p] then
        if place[c][p][i].epoch = e then return true; end;
      end;
    end;
  end;
  return false;
end;

procedure mark_stale(p: port_t);
begin
  for c: chan_t do
    for i: qidx_t do
      if i < queue_n[c] then
        if queue[c][i].port = p then queue[c][i].stale := true; end;
      end;
    end;
    for i: place_idx_t do
      if i < place_n[c][p] then place[c][p][i].stale := true; end;
    end;
  end;
end;


startstate
begin
  undefine ar_q;
  undefine aw_q;
  undefine w_q;
  undefine rob;
  undefine expect;
  undefine place;
  undefine queue;
  for p: port_t do
    ar_n[p] := 0;
    aw_n[p] := 0;
    w_n[p] := 0;
    resetting[p] := false;
    for s: slot_t do rob[p][s].state := SLOT_FREE; end;
    rob_head[p] := 0;
    rob_n[p] := 0;
    for t: tag_t do owed[p][t] := 0; end;
    track_head[p] := 0;
    track_n[p] := 0;
    epoch[p] := false;
  end;
  for c: chan_t do
    credit[c] := ORDINARY_CREDITS;
    credit_rsv[c] := 1;
    wbuf_credit[c] := WBUF_BLOCKS;
    last_port[c] := 1;
    expect_n[c] := 0;
    queue_n[c] := 0;
    for p: port_t do
      place_n[c][p] := 0;
      ret_credit[c][p] := RRET_PLACES;
    end;
  end;
end;


-- AXI read accepted, one reorder slot per burst

ruleset p: port_t; s: span_t; crit: boolean do
  rule "accept AR"
    !resetting[p] &
    crit_ok(p, crit) &
    rob_n[p] + span_parts(s) <= ROB_SLOTS &
    rob_n[p] + track_n[p] + span_parts(s) <= port_out(p) &
    (p = 1 & !PORT1_SPANS -> s != SPAN_XY) &
    ar_n[p] + span_parts(s) <= CROSS_DEPTH
  ==>
  var slot: slot_t; c: chan_t;
  begin
    for part: 0..1 do
      if part < span_parts(s) then
        c := span_chan(s, part);
        slot := (rob_head[p] + rob_n[p]) % ROB_SLOTS;
        rob[p][slot].state := SLOT_WAIT;
        rob[p][slot].chan := c;
        rob[p][slot].floor := read_floor(c);
        rob_n[p] := rob_n[p] + 1;
        ar_q[p][ar_n[p]].chan := c;
        ar_q[p][ar_n[p]].crit := crit;
        ar_q[p][ar_n[p]].tag := slot;
        ar_n[p] := ar_n[p] + 1;
      end;
    end;
  end;
end;


-- AXI write accepted with its W beats

ruleset p: port_t; s: span_t; crit: boolean do
  rule "accept AW"
    !resetting[p] &
    crit_ok(p, crit) &
    track_n[p] < WRITE_TAGS &
    rob_n[p] + track_n[p] < port_out(p) &
    (p = 1 & !PORT1_SPANS -> s != SPAN_XY) &
    aw_n[p] + span_parts(s) <= CROSS_DEPTH &
    w_n[p] + span_parts(s) <= CROSS_DEPTH
  ==>
  var tag: tag_t; c: chan_t;
  begin
    tag := (track_head[p] + track_n[p]) % WRITE_TAGS;
    owed[p][tag] := span_parts(s);
    track_n[p] := track_n[p] + 1;
    for part: 0..1 do
      if part < span_parts(s) then
        c := span_chan(s, part);
        aw_q[p][aw_n[p]].chan := c;
        aw_q[p][aw_n[p]].crit := crit;
        aw_q[p][aw_n[p]].tag := tag;
        aw_n[p] := aw_n[p] + 1;
        w_q[p][w_n[p]].chan := c;
        w_q[p][w_n[p]].tag := tag;
        w_n[p] := w_n[p] + 1;
      end;
    end;
  end;
end;


-- req_dispatch sends a crossing head to its channel

ruleset c: chan_t; p: port_t; write: boolean do
  rule "dispatch"
    dispatch_allowed(c, p, write)
  ==>
  var e: entry_t; h: part_t;
  begin
    if write then
      h := aw_q[p][0];
      for i: cross_t do
        if i + 1 < aw_n[p] then aw_q[p][i] := aw_q[p][i + 1]; end;
      end;
      aw_n[p] := aw_n[p] - 1;
      undefine aw_q[p][aw_n[p]];
    else
      h := ar_q[p][0];
      for i: cross_t do
        if i + 1 < ar_n[p] then ar_q[p][i] := ar_q[p][i + 1]; end;
      end;
      ar_n[p] := ar_n[p] - 1;
      undefine ar_q[p][ar_n[p]];
    end;

    undefine e;
    e.write := write;
    e.crit := h.crit;
    e.port := p;
    e.epoch := epoch[p];
    e.tag := h.tag;
    e.bsent := false;
    e.stale := false;
    if write then e.wdata := WD_NONE; end;
    if credit[c] > 0 then
      e.rsv := false;
      credit[c] := credit[c] - 1;
    else
      e.rsv := true;
      credit_rsv[c] := credit_rsv[c] - 1;
    end;
    last_port[c] := p;

    -- channel ingress receives it
    assert queue_n[c] < CQ_DEPTH "request with no free queue entry";
    if e.rsv then
      assert e.crit "kept entry taken by an ordinary request";
      assert count_rsv(c, true) = 0 "second request in the kept entry";
    else
      assert count_rsv(c, false) < ORDINARY_CREDITS "ordinary request in the kept entry";
    end;
    queue[c][queue_n[c]] := e;
    queue_n[c] := queue_n[c] + 1;

    if write then
      wbuf_credit[c] := wbuf_credit[c] - 1;
      expect[c][expect_n[c]].port := p;
      expect[c][expect_n[c]].tag := e.tag;
      expect[c][expect_n[c]].zero := false;
      expect_n[c] := expect_n[c] + 1;
    end;
  end;
end;


-- write burst on wdat_, through staging into the write buffer

ruleset c: chan_t do
  rule "write burst"
    expect_n[c] > 0 &
    (expect[c][0].zero |
     (w_n[expect[c][0].port] > 0 & w_q[expect[c][0].port][0].chan = c))
  ==>
  var p: port_t; tag: tag_t; found: boolean; live: boolean;
  begin
    p := expect[c][0].port;
    tag := expect[c][0].tag;
    if !expect[c][0].zero then
      assert w_q[p][0].tag = tag "W crossing out of request order";
      for i: cross_t do
        if i + 1 < w_n[p] then w_q[p][i] := w_q[p][i + 1]; end;
      end;
      w_n[p] := w_n[p] - 1;
      undefine w_q[p][w_n[p]];
    end;
    for i: expect_idx_t do
      if i + 1 < expect_n[c] then expect[c][i] := expect[c][i + 1]; end;
    end;
    expect_n[c] := expect_n[c] - 1;
    undefine expect[c][expect_n[c]];

    -- The channel gives the burst to its oldest write still without data,
    -- since wdat_ carries no tag.
    found := false;
    for i: qidx_t do
      if i < queue_n[c] then
        if !found & queue[c][i].write & queue[c][i].wdata = WD_NONE then
          found := true;
          assert queue[c][i].port = p & queue[c][i].tag = tag "burst taken by another write";
          queue[c][i].wdata := WD_BUFFERED;
          live := !resetting[p] & queue[c][i].epoch = epoch[p];

          -- write-response tracking receives wack_
          if live then
            assert !queue[c][i].stale "acknowledge from before a fab reset accepted";
            assert (tag + WRITE_TAGS - track_head[p]) % WRITE_TAGS < track_n[p]
              "acknowledge for a tag that is not outstanding";
            assert owed[p][tag] > 0 "acknowledge that is not owed";
            owed[p][tag] := owed[p][tag] - 1;
            send_b(p);
          else
            assert queue[c][i].stale "acknowledge of a live write dropped";
          end;
        end;
      end;
    end;
    assert found "burst with no write waiting for it";
  end;
end;


-- The channel issues an entry. A read needs a return credit for its port,
-- and a burst keeps its order against every older write to it.

ruleset c: chan_t; i: qidx_t do
  rule "channel issues"
    i < queue_n[c] &
    (queue[c][i].write ->
       (i = 0 & queue[c][i].wdata = WD_BUFFERED)) &
    (!queue[c][i].write ->
       ((FAULT_READ_PASSES_WRITE | forall j: qidx_t do j < i -> !queue[c][j].write end) &
        ret_credit[c][queue[c][i].port] > 0))
  ==>
  var e: entry_t; r: ret_t;
  begin
    e := queue[c][i];
    queue_remove(c, i);

    -- credit back of the kind used
    if e.rsv then
      assert credit_rsv[c] = 0 "kept credit overflow";
      credit_rsv[c] := 1;
    else
      assert credit[c] < ORDINARY_CREDITS "ordinary credit overflow";
      credit[c] := credit[c] + 1;
    end;

    if e.write then
      assert wbuf_credit[c] < WBUF_BLOCKS "write-buffer credit overflow";
      wbuf_credit[c] := wbuf_credit[c] + 1;
      for q: port_t do
        for s: slot_t do
          if rob[q][s].state = SLOT_WAIT then
            if rob[q][s].chan = c & rob[q][s].floor > 0 then
              rob[q][s].floor := rob[q][s].floor - 1;
            end;
          end;
        end;
      end;
    else
      if !e.stale then
        assert rob[e.port][e.tag].floor = 0 "read reaches DRAM before an acknowledged write";
      end;

      -- rret_ to a return place at the top
      ret_credit[c][e.port] := ret_credit[c][e.port] - 1;
      assert place_n[c][e.port] < RRET_PLACES "return with no return place";
      r.crit := e.crit;
      r.epoch := e.epoch;
      r.tag := e.tag;
      r.stale := e.stale;
      place[c][e.port][place_n[c][e.port]] := r;
      place_n[c][e.port] := place_n[c][e.port] + 1;
    end;
  end;
end;


-- reorder write port, critical returns first

ruleset p: port_t; c: chan_t do
  rule "reorder write"
    place_n[c][p] > 0 &
    !(FAULT_STALE_RETURN_KEPT & (resetting[p] | place[c][p][0].epoch != epoch[p])) &
    (place[c][p][0].crit |
     !(exists d: chan_t do place_n[d][p] > 0 & place[d][p][0].crit end))
  ==>
  var r: ret_t;
  begin
    r := place[c][p][0];
    for i: place_idx_t do
      if i + 1 < place_n[c][p] then place[c][p][i] := place[c][p][i + 1]; end;
    end;
    place_n[c][p] := place_n[c][p] - 1;
    undefine place[c][p][place_n[c][p]];

    -- rret_credit back to the channel
    assert ret_credit[c][p] < RRET_PLACES "return credit overflow";
    ret_credit[c][p] := ret_credit[c][p] + 1;

    if resetting[p] | r.epoch != epoch[p] then
      assert r.stale "return of a live read dropped";
    else
      assert !r.stale "return from before a fab reset accepted";
      assert rob[p][r.tag].state = SLOT_WAIT "return for a slot that is not waiting";
      rob[p][r.tag].state := SLOT_FULL;
      deliver_r(p);
    end;
  end;
end;


-- fab_rst_n alone

ruleset p: port_t do
  rule "fab reset"
    FAB_RESET & p = 0 & !resetting[p]
  ==>
  begin
    resetting[p] := true;
    mark_stale(p);

    -- crossings, reorder buffer and tracking of the port
    undefine ar_q[p];
    ar_n[p] := 0;
    undefine aw_q[p];
    aw_n[p] := 0;
    undefine w_q[p];
    w_n[p] := 0;
    undefine rob[p];
    for s: slot_t do rob[p][s].state := SLOT_FREE; end;
    rob_head[p] := 0;
    rob_n[p] := 0;
    for t: tag_t do owed[p][t] := 0; end;
    track_head[p] := 0;
    track_n[p] := 0;

    -- bursts already promised to a channel go out with zero strobes
    for c: chan_t do
      for i: expect_idx_t do
        if i < expect_n[c] then
          if expect[c][i].port = p then expect[c][i].zero := true; end;
        end;
      end;
    end;
  end;

  rule "fab reset ends"
    resetting[p] &
    (!EPOCH_DRAIN | !outstanding_with_epoch(p, !epoch[p]))
  ==>
  begin
    epoch[p] := !epoch[p];
    resetting[p] := false;
  end;
end;


-- ownership: each credit is at the top or held by one channel resource

invariant "credits conserved"
  forall c: chan_t do
    credit[c] + count_rsv(c, false) = ORDINARY_CREDITS &
    credit_rsv[c] + count_rsv(c, true) = 1 &
    wbuf_credit[c] + count_writes(c, false) = WBUF_BLOCKS &
    expect_n[c] = count_writes(c, true) &
    forall p: port_t do ret_credit[c][p] + place_n[c][p] = RRET_PLACES end
  end;

invariant "kept entry holds a critical request"
  forall c: chan_t do forall i: qidx_t do
    (i < queue_n[c] & queue[c][i].rsv) -> queue[c][i].crit
  end end;

invariant "reorder slots match the count"
  forall p: port_t do forall s: slot_t do
    (rob[p][s].state != SLOT_FREE) =
      ((s + ROB_SLOTS - rob_head[p]) % ROB_SLOTS < rob_n[p])
  end end;


-- deadlock: from every state every request can still complete

liveness "everything completes"
  forall p: port_t do
    !resetting[p] & ar_n[p] = 0 & aw_n[p] = 0 & w_n[p] = 0 &
    rob_n[p] = 0 & track_n[p] = 0
  end &
  forall c: chan_t do
    queue_n[c] = 0 & expect_n[c] = 0 &
    forall p: port_t do place_n[c][p] = 0 end
  end;
