-- Lane pipeline model, cycle by cycle

const
  -- Sizes
  HORIZONS    : 2;
  INSTRUMENTS : 2;
  RING        : 4;
  TS_MOD      : 4;     -- ring timestamp field, two bits against 24
  H0          : 1;     -- horizons in ticks
  H1          : 2;
  OTHER_LAG   : 2;     -- instrument 1 only empties its windows

  -- Fixed offsets in core cycles
  SRAM_RT     : 6;
  STEP        : 4;
  ISSUE       : 13;
  HISTORY     : 9 + 2 * HORIZONS;
  EVENTS      : 8;     -- events between acceptance and update
  MAX_L       : 63;
  MAX_BUSY    : 40;

type
  inst_t    : 0..INSTRUMENTS - 1;
  horizon_t : 0..HORIZONS - 1;
  pos_t     : 0..RING - 1;
  offset_t  : 0..RING;
  ts_t      : 0..TS_MOD - 1;
  count_t   : 0..RING;
  value_t   : 1..INSTRUMENTS;
  sum_t     : 0..RING * INSTRUMENTS;
  latency_t : 0..MAX_L;
  lag_t     : 0..2;     -- t - T of an event
  tag_t     : 0..EVENTS - 1;

  entry_t : record
    ts : ts_t;
    x  : value_t;       -- stands for price, volume and flow
  end;

  window_t : record
    n   : count_t;
    sum : sum_t;
    c0  : entry_t;
    c1  : entry_t;
  end;

  pointer_t : record
    head : pos_t;
    last : ts_t;
  end;

  source_t : enum { FORWARDED, MACRO, CLEARED };
  phase_t  : enum { IDLE, WALKING, DONE };

  request_t : record
    valid  : boolean;
    offset : offset_t;
    walk   : boolean;   -- checked when it returns, else it fills c1
  end;

  op_t : record
    valid  : boolean;
    stage  : 0..9;      -- stage performed in the coming cycle
    insert : boolean;
    x      : value_t;
    first  : boolean;
    source : source_t;
    inst   : inst_t;
    mean   : sum_t;     -- M' from stage 0, written in stage 3
    tag    : tag_t;
  end;

  unit_t : record
    phase    : phase_t;
    win      : window_t;     -- working registers, also the forwarding source
    owner    : inst_t;       -- instrument whose window the registers hold
    n_before : count_t;
    requests : array [0..1] of request_t;
    removals : 0..RING;
    removal  : array [0..RING - 1] of value_t;
    insert   : boolean;
    first    : boolean;
    source   : source_t;
    since    : 0..STEP;
    pipe     : array [0..2] of op_t;
    m        : sum_t;
    q        : count_t;
    check    : record valid : boolean; offset : offset_t; data : entry_t; end;
  end;

  read_t : record
    valid  : boolean;
    left   : 1..SRAM_RT;
    h      : horizon_t;
    offset : offset_t;
    walk   : boolean;
    inst   : inst_t;
    data   : entry_t;
    expect : entry_t;
  end;

  event_t : record
    inst    : inst_t;
    t       : ts_t;
    lag     : 0..2;
    head    : pos_t;
    forward : boolean;
  end;

  pending_t : record
    inst      : inst_t;
    remaining : latency_t;
    inserted  : array [horizon_t] of boolean;
    countdown : 0..ISSUE;
    n_update  : count_t;
    m_update  : sum_t;
    q_update  : count_t;
    n_ref     : count_t;
    m_ref     : sum_t;
  end;

  lane_t : record
    wheel       : boolean;   -- this cycle is a wheel slot
    history     : array [0..HISTORY - 1] of record valid : boolean; inst : inst_t; end;
    current     : event_t;
    last_inst   : inst_t;
    pointer     : array [inst_t] of pointer_t;
    window      : array [inst_t] of array [horizon_t] of window_t;
    mean        : array [inst_t] of array [horizon_t] of sum_t;
    m2          : array [inst_t] of array [horizon_t] of count_t;
    pointer_out : pointer_t;
    window_out  : array [horizon_t] of window_t;
    mean_out    : array [horizon_t] of sum_t;
    m2_out      : array [horizon_t] of count_t;
    unit        : array [horizon_t] of unit_t;
    sram        : array [inst_t] of array [pos_t] of entry_t;
    reads       : array [0..2] of read_t;
    write_due   : boolean;
    busy        : 0..MAX_BUSY;   -- ghost, cycles since acceptance while not ready
    issues      : record count : 0..EVENTS; e : array [tag_t] of pending_t; end;
  end;

  work_t : record
    n       : array [horizon_t] of count_t;
    r       : array [horizon_t] of count_t;
    forced  : array [horizon_t] of boolean;
    emptied : array [horizon_t] of boolean;
  end;

  reference_t : record
    ring : array [pos_t] of entry_t;   -- undefined outside the ring
    head : pos_t;
    last : ts_t;
    n    : array [horizon_t] of count_t;
  end;

var
  lane        : lane_t;
  queue       : record valid : boolean; inst : inst_t; lag : lag_t; seen : boolean; end;
  ref         : array [inst_t] of reference_t;
  ring_before : array [pos_t] of entry_t;

-- Small helpers

function horizon(h : horizon_t) : 1..H1;
begin
  return h = 0 ? H0 : H1;
end;

function chosen(i : inst_t) : horizon_t;
begin
  return i;
end;

function wrap(value : -2 * RING..2 * RING) : pos_t;
begin
  return (value + 2 * RING) % RING;
end;

-- Reference: the entry leaves when (t - ts) mod 2^24 >= H
function ref_due(t : ts_t; e : entry_t; h : horizon_t) : boolean;
begin
  return (t - e.ts + TS_MOD) % TS_MOD >= horizon(h);
end;

-- Lane: bit 23 of (t - H - ts) mod 2^24 is clear
function lane_due(t : ts_t; e : entry_t; h : horizon_t) : boolean;
begin
  return (t - horizon(h) - e.ts + 2 * TS_MOD) % TS_MOD < TS_MOD / 2;
end;

-- Sequential reference of one event, and the work that sets its latency

procedure reference_event(i : inst_t; t : ts_t; lag : 0..2; var work : work_t);
var oldest : pos_t;
begin
  for h : horizon_t do
    work.n[h] := ref[i].n[h];
    work.r[h] := 0;
    work.forced[h] := false;
    work.emptied[h] := false;

    -- Evict by time
    if ref[i].n[h] > 0 & lag >= horizon(h) then
      work.emptied[h] := true;
      ref[i].n[h] := 0;
    else
      while ref[i].n[h] > 0
            & ref_due(t, ref[i].ring[wrap(ref[i].head - ref[i].n[h])], h) do
        ref[i].n[h] := ref[i].n[h] - 1;
        work.r[h] := work.r[h] + 1;
      end;
    end;
  end;

  -- Force out of a full ring
  if ref[i].n[HORIZONS - 1] = RING then
    for h : horizon_t do
      if ref[i].n[h] = RING then
        ref[i].n[h] := RING - 1;
        work.forced[h] := true;
      end;
    end;
  end;

  -- Insert
  ref[i].ring[ref[i].head].ts := t;
  ref[i].ring[ref[i].head].x := i + 1;
  ref[i].head := wrap(ref[i].head + 1);
  for h : horizon_t do
    ref[i].n[h] := ref[i].n[h] + 1;
  end;
  ref[i].last := t;

  -- Forget entries that left the ring
  for k : 0..RING - 1 do
    if k >= ref[i].n[HORIZONS - 1] then
      oldest := wrap(ref[i].head - 1 - k);
      undefine ref[i].ring[oldest];
    end;
  end;
end;

function window_sum(i : inst_t; h : horizon_t) : sum_t;
var total : sum_t;
begin
  total := 0;
  for k : 1..RING do
    if k <= ref[i].n[h] then
      total := total + ref[i].ring[wrap(ref[i].head - k)].x;
    end;
  end;
  return total;
end;

-- Latency of an event in an idle lane, from its own work only
function expected_latency(w : work_t) : latency_t;
var
  cycle    : latency_t;
  pending  : array [horizon_t] of array [0..RING] of latency_t;   -- eligible cycle per offset
  checks   : array [horizon_t] of array [0..RING] of latency_t;   -- check cycle per offset
  ready    : array [horizon_t] of array [0..RING] of latency_t;   -- removal op ready cycles
  readies  : array [horizon_t] of 0..RING;
  final    : array [horizon_t] of latency_t;
  written  : boolean;
  busy     : boolean;
  granted  : boolean;
  last     : latency_t;
  insert   : latency_t;
  worst    : latency_t;
begin
  for h : horizon_t do
    undefine pending[h];
    undefine checks[h];
    undefine final[h];
    readies[h] := 0;
  end;
  written := false;
  cycle := 0;
  busy := true;

  while busy do
    -- Decide horizon h in cycle 1 + 2h
    for h : horizon_t do
      if cycle = 1 + 2 * h then
        if w.emptied[h] & w.n[h] > 0 then
          final[h] := cycle;
        elsif w.forced[h] | w.r[h] = 1 then
          ready[h][readies[h]] := cycle + 1;
          readies[h] := readies[h] + 1;
          if w.n[h] >= 3 then
            pending[h][2] := cycle + 1;
          end;
          final[h] := cycle;
        elsif w.r[h] >= 2 then
          ready[h][readies[h]] := cycle + 1;
          ready[h][readies[h] + 1] := cycle + 1;
          readies[h] := readies[h] + 2;
          if w.n[h] = 2 then
            final[h] := cycle;
          else
            pending[h][2] := cycle + 1;
            if w.n[h] >= 4 then
              pending[h][3] := cycle + 1;
            end;
          end;
        else
          final[h] := cycle;
        end;
      end;
    end;

    -- Check walk entries one cycle after their data returned
    for h : horizon_t do
      for j : 0..RING do
        if !isundefined(checks[h][j]) then
          if checks[h][j] = cycle then
            undefine checks[h][j];
            if j < w.r[h] then
              ready[h][readies[h]] := cycle + 1;
              readies[h] := readies[h] + 1;
              if j + 2 < w.n[h] then
                pending[h][j + 2] := cycle + 1;
              end;
            end;
            if j = (w.r[h] < w.n[h] - 1 ? w.r[h] : w.n[h] - 1) then
              final[h] := cycle;
            end;
          end;
        end;
      end;
    end;

    -- Spend the wheel slot, lowest horizon and offset first, the write last
    if cycle % 2 = 0 & cycle > 0 then
      granted := false;
      for h : horizon_t do
        for j : 0..RING do
          if !granted & !isundefined(pending[h][j]) then
            if pending[h][j] <= cycle then
              undefine pending[h][j];
              granted := true;
              if w.r[h] >= 2 then
                checks[h][j] := cycle + SRAM_RT + 1;
              end;
            end;
          end;
        end;
      end;
      if !granted & !written then
        written := true;
      end;
    end;

    busy := !(cycle >= 1 + 2 * (HORIZONS - 1) & written
              & (forall h : horizon_t do !isundefined(final[h]) end)
              & (forall h : horizon_t do
                   forall j : 0..RING do isundefined(pending[h][j]) end
                 end)
              & (forall h : horizon_t do
                   forall j : 0..RING do isundefined(checks[h][j]) end
                 end));
    if busy then
      cycle := cycle + 1;
    end;
  end;

  -- Issue each horizon's ops four cycles apart on even cycles, insertion last
  worst := 0;
  for h : horizon_t do
    undefine last;
    for k : 0..RING do
      if k < readies[h] then
        insert := ready[h][k] + ready[h][k] % 2;
        if !isundefined(last) then
          if insert < last + STEP then
            insert := last + STEP;
          end;
        end;
        last := insert;
      end;
    end;
    insert := final[h] + 1 + (final[h] + 1) % 2;
    if !isundefined(last) then
      if insert < last + STEP then
        insert := last + STEP;
      end;
    end;
    if insert > worst then
      worst := insert;
    end;
  end;
  return worst + ISSUE;
end;

-- Lane helpers

function empty_unit_pipe(u : unit_t) : boolean;
begin
  return forall k : 0..2 do !u.pipe[k].valid end;
end;

function lane_idle() : boolean;
begin
  return lane.issues.count = 0 & !lane.write_due
       & (forall k : 0..2 do !lane.reads[k].valid end)
       & (forall h : horizon_t do
            lane.unit[h].phase = DONE & lane.unit[h].removals = 0
            & !lane.unit[h].insert & empty_unit_pipe(lane.unit[h])
            & !lane.unit[h].check.valid
            & (forall k : 0..1 do !lane.unit[h].requests[k].valid end)
          end)
       & (forall k : 0..HISTORY - 1 do !lane.history[k].valid end);
end;

procedure add_request(var u : unit_t; offset : offset_t; walk : boolean);
var done : boolean;
begin
  done := false;
  for k : 0..1 do
    if !done & !u.requests[k].valid then
      u.requests[k].valid := true;
      u.requests[k].offset := offset;
      u.requests[k].walk := walk;
      done := true;
    end;
  end;
  assert done "more than two reads requested by one horizon";
end;

procedure add_removal(var u : unit_t; x : value_t);
begin
  assert u.removals < RING "removal queue overflow";
  u.removal[u.removals] := x;
  u.removals := u.removals + 1;
end;

-- The new entry of the current event takes a free cache place
procedure insert_entry(var u : unit_t; e : entry_t);
begin
  if u.win.n = 0 then
    u.win.c0 := e;
  elsif u.win.n = 1 then
    u.win.c1 := e;
  end;
  u.win.n := u.win.n + 1;
  u.win.sum := u.win.sum + e.x;
  u.insert := true;
  u.phase := DONE;
end;

-- A walk request or read of this horizon now fills c1 instead
procedure walk_to_fill(h : horizon_t; offset : offset_t);
begin
  cover true "walk ends and its last read fills c1";
  for k : 0..1 do
    if lane.unit[h].requests[k].valid & lane.unit[h].requests[k].offset = offset then
      lane.unit[h].requests[k].walk := false;
    end;
  end;
  for k : 0..2 do
    if lane.reads[k].valid & lane.reads[k].h = h & lane.reads[k].offset = offset then
      lane.reads[k].walk := false;
    end;
  end;
end;

function fill_pending(h : horizon_t) : boolean;
begin
  return (exists k : 0..1 do
            lane.unit[h].requests[k].valid & !lane.unit[h].requests[k].walk
          end)
       | (exists k : 0..2 do
            lane.reads[k].valid & lane.reads[k].h = h & !lane.reads[k].walk
          end);
end;

procedure write_window(h : horizon_t; i : inst_t);
begin
  lane.window[i][h] := lane.unit[h].win;
end;

-- Normalization. The lane treats ring positions and timestamps modulo their
-- range alike, so every state is shifted to put the instrument's pointer at
-- head 0 and time 0. This removes 16 copies of each state.

function shifted(e : entry_t; dt : ts_t) : entry_t;
var moved : entry_t;
begin
  moved := e;
  if !isundefined(e.ts) then
    moved.ts := (e.ts - dt + TS_MOD) % TS_MOD;
  end;
  return moved;
end;

procedure shift_window(var w : window_t; dt : ts_t);
begin
  w.c0 := shifted(w.c0, dt);
  w.c1 := shifted(w.c1, dt);
end;

procedure normalize(i : inst_t);
var
  dp    : pos_t;
  dt    : ts_t;
  sram  : array [pos_t] of entry_t;
  ring  : array [pos_t] of entry_t;
  mine  : boolean;
begin
  dp := lane.pointer[i].head;
  dt := lane.pointer[i].last;
  if dp != 0 | dt != 0 then
    lane.pointer[i].head := 0;
    lane.pointer[i].last := 0;

    -- Rotate the ring, in the SRAM and in the reference
    sram := lane.sram[i];
    ring := ref[i].ring;
    for p : pos_t do
      lane.sram[i][p] := shifted(sram[wrap(p + dp)], dt);
      ref[i].ring[p] := shifted(ring[wrap(p + dp)], dt);
    end;
    ref[i].head := wrap(ref[i].head - dp);
    ref[i].last := (ref[i].last - dt + TS_MOD) % TS_MOD;

    for h : horizon_t do
      shift_window(lane.window[i][h], dt);
      if !isundefined(lane.unit[h].owner) then
        if lane.unit[h].owner = i then
          shift_window(lane.unit[h].win, dt);
        end;
      end;
    end;

    -- Data of the current event
    mine := !isundefined(lane.current.inst);
    if mine then
      mine := lane.current.inst = i;
    end;
    if mine then
      lane.current.head := wrap(lane.current.head - dp);
      lane.current.t := (lane.current.t - dt + TS_MOD) % TS_MOD;
      ring := ring_before;
      for p : pos_t do
        ring_before[p] := shifted(ring[wrap(p + dp)], dt);
      end;
      for h : horizon_t do
        if !isundefined(lane.window_out[h].n) then
          shift_window(lane.window_out[h], dt);
        end;
        if lane.unit[h].check.valid then
          lane.unit[h].check.data := shifted(lane.unit[h].check.data, dt);
        end;
      end;
    end;
    for k : 0..2 do
      if lane.reads[k].valid then
        if lane.reads[k].inst = i then
          lane.reads[k].data := shifted(lane.reads[k].data, dt);
          lane.reads[k].expect := shifted(lane.reads[k].expect, dt);
        end;
      end;
    end;
    if queue.valid & !isundefined(lane.pointer_out.head) then
      if queue.inst = i then
        lane.pointer_out.head := wrap(lane.pointer_out.head - dp);
        lane.pointer_out.last := (lane.pointer_out.last - dt + TS_MOD) % TS_MOD;
      end;
    end;
  end;
end;

-- Start from cleared state, as after the sweep

startstate "reset"
begin
  undefine lane;
  lane.wheel := true;
  for k : 0..HISTORY - 1 do
    lane.history[k].valid := false;
  end;
  for i : inst_t do
    lane.pointer[i].head := 0;
    lane.pointer[i].last := 0;
    ref[i].head := 0;
    ref[i].last := 0;
    for h : horizon_t do
      lane.window[i][h].n := 0;
      lane.window[i][h].sum := 0;
      lane.mean[i][h] := 0;
      lane.m2[i][h] := 0;
      ref[i].n[h] := 0;
    end;
  end;
  for h : horizon_t do
    lane.unit[h].phase := DONE;
    lane.unit[h].win.n := 0;
    lane.unit[h].win.sum := 0;
    lane.unit[h].removals := 0;
    lane.unit[h].insert := false;
    lane.unit[h].since := STEP;
    lane.unit[h].m := 0;
    lane.unit[h].q := 0;
    lane.unit[h].check.valid := false;
    for k : 0..1 do
      lane.unit[h].requests[k].valid := false;
    end;
    for k : 0..2 do
      lane.unit[h].pipe[k].valid := false;
    end;
  end;
  for k : 0..2 do
    lane.reads[k].valid := false;
  end;
  lane.write_due := false;
  lane.issues.count := 0;
  queue.valid := false;
end;

-- Events arrive in the input queue

-- An event that arrives before a wheel slot cycle waits for the next pointer
-- read in any case, so arrivals are placed before the read cycles only.
ruleset i : inst_t; lag : lag_t do
  rule "arrive"
    !queue.valid & !lane.wheel & (i = 0 | lag = OTHER_LAG)
  ==>
  begin
    queue.valid := true;
    queue.inst := i;
    queue.lag := lag;
    queue.seen := false;
  end;
end;

-- One core cycle of the lane

rule "clock"
  true
==>
var
  b        : lane_t;
  slot     : boolean;
  i        : inst_t;
  e        : entry_t;
  found    : boolean;
  best_h   : horizon_t;
  best_k   : 0..1;
  pos      : pos_t;
  u        : unit_t;
  r        : read_t;
  op       : op_t;
  q_in     : count_t;
  accept   : boolean;
  ready    : boolean;
  work     : work_t;
  t        : ts_t;
  lag      : 0..2;
  tag      : tag_t;
  source_tag : 0..EVENTS;
  issued   : boolean;
begin
  b := lane;
  slot := b.wheel;
  lane.wheel := !b.wheel;

  -- Shift the acceptance history
  for k : 1..HISTORY - 1 do
    lane.history[k] := b.history[k - 1];
  end;
  lane.history[0].valid := false;
  undefine lane.history[0].inst;

  -- Check walk entries one cycle after their data returned
  for h : horizon_t do
    if b.unit[h].check.valid then
      lane.unit[h].check.valid := false;
      undefine lane.unit[h].check.offset;
      undefine lane.unit[h].check.data;
      e := b.unit[h].check.data;
      assert b.unit[h].phase = WALKING "walk entry checked outside a walk";
      if lane_due(b.current.t, e, h) then
        add_removal(lane.unit[h], e.x);
        lane.unit[h].win.n := lane.unit[h].win.n - 1;
        lane.unit[h].win.sum := lane.unit[h].win.sum - e.x;
        if b.unit[h].check.offset + 2 < b.unit[h].n_before then
          add_request(lane.unit[h], b.unit[h].check.offset + 2, true);
        end;
        if b.unit[h].check.offset = b.unit[h].n_before - 1 then
          e.ts := b.current.t;
          e.x := b.current.inst + 1;
          insert_entry(lane.unit[h], e);
          write_window(h, b.current.inst);
        end;
      else
        lane.unit[h].win.c0 := e;
        e.ts := b.current.t;
        e.x := b.current.inst + 1;
        if b.unit[h].check.offset + 1 < b.unit[h].n_before then
          walk_to_fill(h, b.unit[h].check.offset + 1);
          lane.unit[h].win.n := lane.unit[h].win.n + 1;
          lane.unit[h].win.sum := lane.unit[h].win.sum + e.x;
          lane.unit[h].insert := true;
          lane.unit[h].phase := DONE;
        else
          insert_entry(lane.unit[h], e);
          write_window(h, b.current.inst);
        end;
      end;
    end;
  end;

  -- Capture read data, SRAM_RT cycles after its slot
  for k : 0..2 do
    if b.reads[k].valid then
      if b.reads[k].left = 1 then
        r := lane.reads[k];
        assert !isundefined(r.expect.ts) "ring read of a position outside the ring";
        assert r.data = r.expect "ring read does not return the latest write";
        if r.walk then
          lane.unit[r.h].check.valid := true;
          lane.unit[r.h].check.offset := r.offset;
          lane.unit[r.h].check.data := r.data;
        else
          lane.unit[r.h].win.c1 := r.data;
          write_window(r.h, r.inst);
        end;
        undefine lane.reads[k];
        lane.reads[k].valid := false;
      else
        lane.reads[k].left := b.reads[k].left - 1;
      end;
    end;
  end;

  -- Issue Welford ops on even cycles, four cycles apart, insertion last
  for h : horizon_t do
    lane.unit[h].since := b.unit[h].since < STEP ? b.unit[h].since + 1 : STEP;
    if slot & b.unit[h].since >= STEP & (b.unit[h].removals > 0 | b.unit[h].insert) then
      undefine op;
      op.valid := true;
      op.stage := 0;
      op.first := b.unit[h].first;
      if op.first then
        op.source := b.unit[h].source;
      end;
      op.inst := b.current.inst;
      if b.unit[h].removals > 0 then
        op.insert := false;
        op.x := b.unit[h].removal[0];
        for k : 0..RING - 2 do
          if k + 1 < b.unit[h].removals then
            lane.unit[h].removal[k] := b.unit[h].removal[k + 1];
          end;
        end;
        lane.unit[h].removals := b.unit[h].removals - 1;
        undefine lane.unit[h].removal[b.unit[h].removals - 1];
      else
        op.insert := true;
        op.x := b.current.inst + 1;
        lane.unit[h].insert := false;
        found := false;
        for k : tag_t do
          if !found & k < b.issues.count then
            if !lane.issues.e[k].inserted[h] then
              found := true;
              op.tag := k;
              lane.issues.e[k].inserted[h] := true;
              if forall g : horizon_t do lane.issues.e[k].inserted[g] end then
                lane.issues.e[k].countdown := ISSUE;
              end;
            end;
          end;
        end;
        assert found "insertion op without its event";
      end;
      lane.unit[h].first := false;
      lane.unit[h].since := 1;

      -- Find the slot of the pipe that is free
      found := false;
      for k : 0..2 do
        if !found & !b.unit[h].pipe[k].valid then
          found := true;
          lane.unit[h].pipe[k] := op;
        end;
      end;
      assert found "Welford pipe overflow";
    end;
  end;

  -- Advance the Welford pipes, starting with the ops issued above
  for h : horizon_t do
    for k : 0..2 do
      op := lane.unit[h].pipe[k];
      if op.valid then
        -- Stage 0: D = X - M with M from the unit, the mean macro or zero
        if op.stage = 0 then
          if op.first & op.source = MACRO then
            op.mean := b.mean_out[h];
          elsif op.first & op.source = CLEARED then
            op.mean := 0;
          else
            op.mean := b.unit[h].m;
          end;
          if op.first then
            undefine lane.mean_out[h];
            undefine lane.unit[h].source;
          end;
          if op.insert then
            op.mean := op.mean + op.x;
          else
            assert op.mean >= op.x "removal below an empty mean";
            op.mean := op.mean - op.x;
          end;
        end;

        -- Stage 3: M' final in the unit
        if op.stage = 3 then
          lane.unit[h].m := op.mean;
        end;

        -- Stage 4 of the insertion: mean macro written, update takes M
        if op.stage = 4 & op.insert then
          lane.mean[op.inst][h] := b.unit[h].m;
          if chosen(op.inst) = h then
            lane.issues.e[op.tag].m_update := b.unit[h].m;
          end;
        end;

        -- Stage 8: Q' from the unit, the M2 macro or zero
        if op.stage = 8 then
          if op.first & op.source = MACRO then
            q_in := b.m2_out[h];
          elsif op.first & op.source = CLEARED then
            q_in := 0;
          else
            q_in := b.unit[h].q;
          end;
          if op.first then
            undefine lane.m2_out[h];
          end;
          if op.insert then
            lane.unit[h].q := q_in + 1;
          else
            assert q_in >= 1 "removal below an empty M2";
            lane.unit[h].q := q_in - 1;
          end;
        end;

        -- Stage 9 of the insertion: M2 macro written, update takes Q
        if op.stage = 9 then
          if op.insert then
            lane.m2[op.inst][h] := b.unit[h].q;
            if chosen(op.inst) = h then
              lane.issues.e[op.tag].q_update := b.unit[h].q;
            end;
          end;
          undefine op;
          op.valid := false;
        else
          op.stage := op.stage + 1;
        end;
        lane.unit[h].pipe[k] := op;
      end;
    end;
  end;

  -- Decide horizon h in cycle 1 + 2h
  for h : horizon_t do
    if b.history[2 * h].valid then
      i := b.current.inst;
      u := lane.unit[h];
      if b.current.forward then
        u.win := b.unit[h].win;
      else
        u.win := b.window_out[h];
      end;
      undefine lane.window_out[h];
      u.n_before := u.win.n;
      u.owner := i;
      u.first := true;
      u.source := b.current.forward ? FORWARDED : MACRO;
      e.ts := b.current.t;
      e.x := i + 1;

      if u.win.n > 0 & b.current.lag >= horizon(h) then
        -- Window emptied at once, no op and no read
        u.win.n := 0;
        u.win.sum := 0;
        undefine u.win.c0;
        undefine u.win.c1;
        u.source := CLEARED;
        insert_entry(u, e);
      elsif u.win.n = 0 then
        insert_entry(u, e);
      elsif !lane_due(b.current.t, u.win.c0, h) & u.win.n < RING then
        insert_entry(u, e);
      elsif !lane_due(b.current.t, u.win.c0, h) then
        -- Forced out of a full ring, refill c1 from offset 2
        cover h = 0 "forced out of both horizons";
        add_removal(u, u.win.c0.x);
        u.win.sum := u.win.sum - u.win.c0.x;
        u.win.c0 := u.win.c1;
        undefine u.win.c1;
        add_request(u, 2, false);
        u.win.sum := u.win.sum + e.x;
        u.insert := true;
        u.phase := DONE;
      elsif u.win.n = 1 | !lane_due(b.current.t, u.win.c1, h) then
        -- c0 leaves, c1 moves up
        add_removal(u, u.win.c0.x);
        u.win.sum := u.win.sum - u.win.c0.x;
        if u.win.n >= 2 then
          u.win.c0 := u.win.c1;
        else
          undefine u.win.c0;
        end;
        undefine u.win.c1;
        u.win.n := u.win.n - 1;
        if u.n_before >= 3 then
          add_request(u, 2, false);
          u.win.n := u.win.n + 1;
          u.win.sum := u.win.sum + e.x;
          u.insert := true;
          u.phase := DONE;
        else
          insert_entry(u, e);
        end;
      elsif u.win.n = 2 then
        -- Both cached entries leave
        add_removal(u, u.win.c0.x);
        add_removal(u, u.win.c1.x);
        u.win.n := 0;
        u.win.sum := 0;
        undefine u.win.c0;
        undefine u.win.c1;
        insert_entry(u, e);
      else
        -- Both cached entries leave and the walk starts at offset 2
        cover h = HORIZONS - 1 & u.n_before = RING "walk of a full window";
        add_removal(u, u.win.c0.x);
        add_removal(u, u.win.c1.x);
        u.win.n := u.win.n - 2;
        u.win.sum := u.win.sum - u.win.c0.x - u.win.c1.x;
        undefine u.win.c0;
        undefine u.win.c1;
        add_request(u, 2, true);
        if u.n_before >= 4 then
          add_request(u, 3, true);
        end;
        u.phase := WALKING;
      end;
      lane.unit[h] := u;
      if u.phase = DONE & !fill_pending(h) then
        write_window(h, i);
      end;
    end;
  end;

  -- Spend the wheel slot, lowest horizon and offset first, the write last
  if slot then
    found := false;
    for h : horizon_t do
      for k : 0..1 do
        if b.unit[h].requests[k].valid then
          if !found then
            found := true;
            best_h := h;
            best_k := k;
          elsif best_h = h & b.unit[h].requests[k].offset < b.unit[h].requests[best_k].offset then
            best_k := k;
          end;
        end;
      end;
    end;
    if found then
      undefine r;
      r.valid := true;
      r.left := SRAM_RT;
      r.h := best_h;
      r.offset := b.unit[best_h].requests[best_k].offset;
      r.walk := lane.unit[best_h].requests[best_k].walk;
      r.inst := b.current.inst;
      pos := wrap(b.current.head - b.unit[best_h].n_before + r.offset);
      r.data := b.sram[r.inst][pos];
      if !isundefined(ring_before[pos].ts) then
        r.expect := ring_before[pos];
      end;
      lane.unit[best_h].requests[best_k].valid := false;
      undefine lane.unit[best_h].requests[best_k].offset;
      undefine lane.unit[best_h].requests[best_k].walk;
      found := false;
      for k : 0..2 do
        if !found & !lane.reads[k].valid then
          found := true;
          lane.reads[k] := r;
        end;
      end;
      assert found "more than three reads in flight";
    elsif b.write_due then
      lane.sram[b.current.inst][b.current.head].ts := b.current.t;
      lane.sram[b.current.inst][b.current.head].x := b.current.inst + 1;
      lane.write_due := false;
    end;
  end;

  -- Pointer write and ring write request in cycle 1
  if b.history[0].valid then
    lane.pointer[b.current.inst].head := wrap(b.current.head + 1);
    lane.pointer[b.current.inst].last := b.current.t;
    lane.write_due := true;
  end;

  -- Issue the update of the oldest event, ISSUE cycles after its last insertion
  for k : tag_t do
    if k < b.issues.count then
      lane.issues.e[k].remaining := b.issues.e[k].remaining - 1;
    end;
  end;
  issued := false;
  if b.issues.count > 0 then
    if !isundefined(b.issues.e[0].countdown) then
      issued := b.issues.e[0].countdown = 1;
    end;
  end;
  if issued then
    cover true "update issued";
    assert b.issues.e[0].remaining = 1 "latency differs from the formula of the event's own work";
    assert lane.issues.e[0].n_update = lane.issues.e[0].n_ref "update count differs from the reference";
    assert lane.issues.e[0].m_update = lane.issues.e[0].m_ref "update mean differs from the reference";
    assert lane.issues.e[0].q_update = lane.issues.e[0].n_ref "update M2 differs from the reference";
    for k : tag_t do
      if k + 1 < b.issues.count then
        lane.issues.e[k] := lane.issues.e[k + 1];
      end;
    end;
    undefine lane.issues.e[b.issues.count - 1];
    lane.issues.count := b.issues.count - 1;
    for h : horizon_t do
      for k : 0..2 do
        if lane.unit[h].pipe[k].valid & lane.unit[h].pipe[k].insert then
          lane.unit[h].pipe[k].tag := lane.unit[h].pipe[k].tag - 1;
        end;
      end;
    end;
  end;

  -- Count the others down, and check that none is due before the oldest
  for k : tag_t do
    if k < lane.issues.count then
      source_tag := issued ? k + 1 : k;
      if !isundefined(b.issues.e[source_tag].countdown) then
        assert b.issues.e[source_tag].countdown > 1 "updates issue out of order";
        lane.issues.e[k].countdown := b.issues.e[source_tag].countdown - 1;
      end;
      assert lane.issues.e[k].remaining > 0 "update later than the formula";
    end;
  end;

  -- Capture the count of the chosen horizon once its registers hold the insertion
  for h : horizon_t do
    if b.unit[h].phase != DONE & lane.unit[h].phase = DONE
       | b.history[2 * h].valid & lane.unit[h].phase = DONE then
      if chosen(b.current.inst) = h then
        lane.issues.e[lane.issues.count - 1].n_update := lane.unit[h].win.n;
      end;
    end;
  end;

  -- Accept the queue head in a wheel slot cycle once the previous event allows
  ready := (forall h : horizon_t do
               lane.unit[h].phase = DONE
               & (forall k : 0..1 do !lane.unit[h].requests[k].valid end)
               & lane.unit[h].removals = 0 & !lane.unit[h].insert
               & lane.unit[h].since >= 3 - 2 * h
               & (forall k : 0..2 do
                    !lane.reads[k].valid | lane.reads[k].h != h
                    | lane.reads[k].left <= 2 * h
                  end)
             end)
           & !lane.write_due;

  -- Bound the time until the lane can take its next event
  if ready then
    undefine lane.busy;
  else
    assert lane.busy < MAX_BUSY "lane never ready for its next event";
    lane.busy := lane.busy + 1;
  end;

  accept := slot & queue.valid & queue.seen & ready;
  if accept then
    i := queue.inst;
    lag := queue.lag;
    t := (b.pointer_out.last + lag) % TS_MOD;

    -- Reference of the whole event, and its latency
    assert b.pointer_out.head = ref[i].head & b.pointer_out.last = ref[i].last
           "pointer read does not return the last write";
    ring_before := ref[i].ring;
    reference_event(i, t, lag, work);

    assert lane.issues.count < EVENTS "too many events in flight";
    tag := lane.issues.count;
    undefine lane.issues.e[tag];
    lane.issues.e[tag].inst := i;
    lane.issues.e[tag].remaining := expected_latency(work);
    for h : horizon_t do
      lane.issues.e[tag].inserted[h] := false;
    end;
    lane.issues.e[tag].n_ref := ref[i].n[chosen(i)];
    lane.issues.e[tag].m_ref := window_sum(i, chosen(i));
    lane.issues.count := tag + 1;

    undefine lane.pointer_out;
    lane.current.inst := i;
    lane.current.t := t;
    lane.current.lag := lag;
    lane.current.head := b.pointer_out.head;
    lane.current.forward := !isundefined(b.last_inst) & b.last_inst = i;
    cover lane.current.forward & !lane_idle() "back-to-back events forwarded";
    cover !lane.current.forward & b.issues.count > 0 "overlapping events on two instruments";
    lane.last_inst := i;
    lane.history[0].valid := true;
    lane.busy := 0;
    lane.history[0].inst := i;
    for h : horizon_t do
      lane.unit[h].phase := IDLE;
    end;
    queue.valid := false;
    undefine queue.inst;
    undefine queue.lag;
    undefine queue.seen;
  end;

  -- Macro reads, after this cycle's writes so a read of a written word sees it
  if !slot & queue.valid then
    lane.pointer_out := lane.pointer[queue.inst];
    queue.seen := true;
  end;
  for h : horizon_t do
    if lane.history[2 * h].valid then
      lane.window_out[h] := lane.window[lane.history[2 * h].inst][h];
    end;
    if lane.history[1 + 2 * h].valid then
      lane.mean_out[h] := lane.mean[lane.history[1 + 2 * h].inst][h];
    end;
    if lane.history[9 + 2 * h].valid then
      lane.m2_out[h] := lane.m2[lane.history[9 + 2 * h].inst][h];
    end;
  end;

  for k : inst_t do
    normalize(k);
  end;

  -- Forget what an idle lane never reads again
  if lane_idle() then
    undefine lane.current;
    undefine ring_before;
    for h : horizon_t do
      undefine lane.unit[h].n_before;
      undefine lane.unit[h].first;
      undefine lane.unit[h].source;
    end;
    for k : inst_t do
      for p : pos_t do
        if isundefined(ref[k].ring[p].ts) then
          undefine lane.sram[k][p];
        end;
      end;
    end;
  end;
end;

-- Properties

-- Every state word equals the reference whenever the lane is idle
invariant "idle lane state equals the reference"
  lane_idle() ->
  forall i : inst_t do
    lane.pointer[i].head = ref[i].head & lane.pointer[i].last = ref[i].last
    & (forall h : horizon_t do
         lane.window[i][h].n = ref[i].n[h]
         & lane.window[i][h].sum = window_sum(i, h)
         & lane.mean[i][h] = window_sum(i, h)
         & lane.m2[i][h] = ref[i].n[h]
         & (ref[i].n[h] < 1
            | lane.window[i][h].c0 = ref[i].ring[wrap(ref[i].head - ref[i].n[h])])
         & (ref[i].n[h] < 2
            | lane.window[i][h].c1 = ref[i].ring[wrap(ref[i].head - ref[i].n[h] + 1)])
       end)
    & (forall p : pos_t do
         isundefined(ref[i].ring[p].ts) | lane.sram[i][p] = ref[i].ring[p]
       end)
  end;
