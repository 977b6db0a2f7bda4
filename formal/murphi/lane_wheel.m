-- Bounded-work lane on the shared wheel, cycle by cycle within each event

const
  -- Sizes
  HORIZONS    : 2;
  INSTRUMENTS : 2;
  RING        : 8;
  TOP         : HORIZONS - 1;
  H0          : 2;     -- horizons in ticks
  H1          : 3;
  AGE_CAP     : H1;    -- an age at or above the largest horizon stays due
  OTHER_LAG   : H1;    -- instrument 1 only empties its windows

  -- Wheel and schedule, in core cycles
  WHEEL       : 4;
  WRITE_AT    : 1;     -- wheel cycle of the write slot
  READS       : 2;     -- read slots in a read cycle
  OPS         : 2;     -- removal ops of one unit per cycle
  WRITE_CYCLE : WHEEL + WRITE_AT;
  READY       : 7;     -- slot to the first cycle with the result registered
  ISSUE       : 13;
  FRONT       : 1;
  MIN_WHEELS  : 2;
  GAPS        : 2;     -- idle cycles between events that the model tries

  -- Credit in core cycles. The cap of 7 instead of 1,600 keeps the largest
  -- wheel count at 5 and the states few.
  ALLOWANCE   : 13;
  CAP         : 7;
  MAX_WHEELS  : (CAP + ALLOWANCE) / WHEEL;
  LAST        : WHEEL * MAX_WHEELS;

type
  inst_t    : 0..INSTRUMENTS - 1;
  horizon_t : 0..HORIZONS - 1;
  pos_t     : 0..RING - 1;
  count_t   : 0..RING;
  offset_t  : 0..RING + 1;
  age_t     : 0..AGE_CAP;
  cycle_t   : -LAST..LAST + 3 * WHEEL;
  wheels_t  : MIN_WHEELS..MAX_WHEELS;
  lag_t     : 0..OTHER_LAG;
  credit_t  : 0..CAP;
  spent_t   : 0..CAP + LAST;
  sram_t    : 0..2 * WHEEL - 1;
  op_t      : enum { IDLE, READ, WRITE };

  entry_t : record
    age : age_t;        -- ticks before the instrument's last timestamp
    lap : 0..1;         -- flips each time the head wraps
  end;

  window_t : record
    n  : count_t;
    c0 : entry_t;
    c1 : entry_t;
  end;

  -- What one event does in one horizon, as the schedule decides it
  unit_t : record
    state    : enum { WAIT, DONE, WALK };
    n        : count_t;
    due      : count_t;       -- from the reference, checked against the data
    forced   : boolean;
    emptied  : boolean;
    removed  : count_t;
    final    : cycle_t;
    next     : offset_t;      -- next speculative walk read
    slot     : array [offset_t] of cycle_t;   -- read slot per offset
    result   : array [offset_t] of boolean;   -- due result per offset
    asked    : array [offset_t] of boolean;   -- fill requested
    eligible : array [offset_t] of cycle_t;
    data     : array [offset_t] of entry_t;
    checked  : array [offset_t] of boolean;
  end;

  want_t  : array [horizon_t] of offset_t;
  grant_t : array [horizon_t] of 0..READS;

  reference_t : record
    ring : array [pos_t] of entry_t;     -- undefined where no entry was written
    head : pos_t;
    n    : array [horizon_t] of count_t;
  end;

var
  ref      : array [inst_t] of reference_t;
  sram     : array [inst_t] of array [pos_t] of entry_t;
  head     : array [inst_t] of pos_t;
  macro    : array [inst_t] of array [horizon_t] of window_t;
  written  : array [inst_t] of array [horizon_t] of cycle_t;   -- macro word written
  reg      : array [horizon_t] of window_t;                    -- working registers
  owner    : inst_t;                                           -- instrument in reg
  final    : array [horizon_t] of cycle_t;                     -- reg final from this cycle
  free     : array [horizon_t] of cycle_t;                     -- unit free for the next op
  issued   : cycle_t;                                          -- last update issue
  laps     : array [inst_t] of 0..1;                           -- flips when head wraps
  lagging  : boolean;                                          -- ghost, some window lags
  credit   : credit_t;                                         -- balance B
  spent    : spent_t;                                          -- ghost, see below

-- Small helpers

function horizon(h : horizon_t) : 1..H1;
begin
  return h = 0 ? H0 : H1;
end;

function decide(h : horizon_t) : cycle_t;
begin
  return h + 1;
end;

function due(e : entry_t; h : horizon_t) : boolean;
begin
  return e.age >= horizon(h);
end;

function wrap(value : -2 * RING..2 * RING) : pos_t;
begin
  return (value + 2 * RING) % RING;
end;

function older(a : age_t; lag : lag_t) : age_t;
begin
  return a + lag > AGE_CAP ? AGE_CAP : a + lag;
end;

-- Use of the SRAM cycles of a wheel: reads, the write, its deselect, reads
function wheel_use(s : sram_t) : op_t;
begin
  if s = 2 * WRITE_AT then
    return WRITE;
  elsif s = 2 * WRITE_AT + 1 then
    return IDLE;
  elsif s % 2 < READS then
    return READ;
  else
    return IDLE;
  end;
end;

function slots(c : cycle_t) : 0..READS;
begin
  if c < 0 then
    return 0;
  end;
  return (wheel_use(2 * (c % WHEEL)) = READ ? 1 : 0)
       + (wheel_use(2 * (c % WHEEL) + 1) = READ ? 1 : 0);
end;

function wheels_allowed(b : credit_t) : wheels_t;
begin
  return (b + ALLOWANCE) / WHEEL;
end;

-- Any time before the wheel start counts alike
function past(t : -2 * LAST..2 * LAST) : cycle_t;
begin
  return t < -FRONT - 1 ? -LAST : t;
end;

-- Move every age of an instrument on by the time since its last event
procedure age_instrument(i : inst_t; lag : lag_t);
begin
  for p : pos_t do
    if !isundefined(sram[i][p].age) then
      sram[i][p].age := older(sram[i][p].age, lag);
    end;
    if !isundefined(ref[i].ring[p].age) then
      ref[i].ring[p].age := older(ref[i].ring[p].age, lag);
    end;
  end;
  for h : horizon_t do
    if !isundefined(macro[i][h].c0.age) then
      macro[i][h].c0.age := older(macro[i][h].c0.age, lag);
    end;
    if !isundefined(macro[i][h].c1.age) then
      macro[i][h].c1.age := older(macro[i][h].c1.age, lag);
    end;
    if !isundefined(owner) then
      if owner = i then
        if !isundefined(reg[h].c0.age) then
          reg[h].c0.age := older(reg[h].c0.age, lag);
        end;
        if !isundefined(reg[h].c1.age) then
          reg[h].c1.age := older(reg[h].c1.age, lag);
        end;
      end;
    end;
  end;
end;

-- Count the reference's due entries of window h, oldest first
function ref_due(i : inst_t; h : horizon_t) : count_t;
var k : count_t; stop : boolean;
begin
  k := 0;
  stop := false;
  while !stop do
    if k >= ref[i].n[h] then
      stop := true;
    elsif ref[i].ring[wrap(ref[i].head - ref[i].n[h] + k)].age >= horizon(h) then
      k := k + 1;
    else
      stop := true;
    end;
  end;
  return k;
end;

function known_prefix(var u : unit_t; c : cycle_t) : offset_t;
var j : offset_t; stop : boolean;
begin
  j := 0;
  stop := false;
  while !stop do
    if j >= u.n then
      stop := true;
    elsif isundefined(u.slot[j]) then
      stop := true;
    elsif u.slot[j] + READY > c then
      stop := true;
    elsif !u.result[j] then
      stop := true;
    else
      j := j + 1;
    end;
  end;
  return j;
end;

function known_end(var u : unit_t; c : cycle_t) : boolean;
var j : offset_t;
begin
  j := known_prefix(u, c);
  if j >= u.n then
    return false;
  end;
  if isundefined(u.slot[j]) then
    return false;
  end;
  return u.slot[j] + READY <= c;
end;

function on_chip(var u : unit_t; j : offset_t; limit : cycle_t) : boolean;
begin
  if j >= u.n then
    return true;
  end;
  if isundefined(u.slot[j]) then
    return false;
  end;
  return u.slot[j] <= limit;
end;

-- A walking horizon may take a walk read in cycle c
function walks(var u : unit_t; c : cycle_t) : boolean;
begin
  if u.state != WALK | u.next >= u.n | known_end(u, c) | isundefined(u.slot[2]) then
    return false;
  end;
  return u.n <= 3 | !isundefined(u.slot[3]);
end;

-- Grants of passes that give one read to each walking horizon, lowest
-- first: every slot used while a horizon wants one, no horizon ahead of a
-- lower one that still wants a read, and none more than one ahead of a
-- higher one that still wants a read
function shared(want : want_t; taken : grant_t; open : 0..READS) : boolean;
var total : 0..HORIZONS * READS; wanted : 0..HORIZONS * (RING + 1);
begin
  total := 0;
  wanted := 0;
  for h : horizon_t do
    if taken[h] > want[h] then
      return false;
    end;
    total := total + taken[h];
    wanted := wanted + want[h];
  end;
  if total != (wanted < open ? wanted : open) then
    return false;
  end;
  for a : horizon_t do
    for b : horizon_t do
      if a < b then
        if taken[a] < want[a] & taken[b] > taken[a] then
          return false;
        end;
        if taken[b] < want[b] & taken[a] > taken[b] + 1 then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Clear every state word and the carried times, as a sweep does
procedure clear_words();
begin
  undefine ref;
  undefine sram;
  undefine macro;
  for i : inst_t do
    head[i] := 0;
    laps[i] := 0;
    ref[i].head := 0;
    for h : horizon_t do
      ref[i].n[h] := 0;
      macro[i][h].n := 0;
      written[i][h] := -LAST;
    end;
  end;
  for h : horizon_t do
    final[h] := -LAST;
    free[h] := -LAST;
  end;
  issued := -LAST;
  lagging := false;
end;

-- Start from cleared state, as after the sweep

startstate "reset"
begin
  undefine reg;
  undefine owner;
  clear_words();
  credit := CAP;
  spent := 0;
end;

-- One event, accepted gap cycles after the lane could take it. The rule
-- runs the event's cycles. It may end at any wheel count from three to the
-- credit's w_max, because walks of hundreds of entries that the model
-- cannot make would have left less credit than the model's balance. Idle
-- gaps are tried only with the full w_max, to keep the states few.

ruleset i : inst_t; lag : lag_t; gap : 0..GAPS; most : MIN_WHEELS + 1..MAX_WHEELS do
  rule "event"
    (i = 0 | lag = OTHER_LAG) & most <= wheels_allowed(credit)
    & (gap = 0 | most = wheels_allowed(credit))
  ==>
  var
    u        : array [horizon_t] of unit_t;
    c        : cycle_t;
    wheels   : wheels_t;
    allowed  : wheels_t;
    ended    : boolean;
    granted  : 0..READS;
    open     : 0..READS;
    want     : want_t;
    taken    : grant_t;
    progress : boolean;
    walkers  : 0..HORIZONS;
    bus      : op_t;
    previous : op_t;
    start    : cycle_t;
    complete : boolean;
    limit    : cycle_t;
    j        : offset_t;
    m        : offset_t;
    pos      : pos_t;
    w        : window_t;
    e        : entry_t;
    best     : offset_t;
    found    : boolean;
    insert   : array [horizon_t] of cycle_t;
    op       : cycle_t;
    latest   : cycle_t;
    forward  : boolean;
    write_at : cycle_t;
    cut      : boolean;
    ready    : cycle_t;
    used     : 0..OPS;
  begin
    -- Times carried over from the last event are relative to this wheel start
    for h : horizon_t do
      final[h] := past(final[h] - gap);
      free[h] := past(free[h] - gap);
      for k : inst_t do
        written[k][h] := past(written[k][h] - gap);
      end;
    end;
    issued := past(issued - gap);

    age_instrument(i, lag);
    forward := !isundefined(owner) & owner = i;
    allowed := most;
    cover wheels_allowed(credit) = MIN_WHEELS + 1 "credit down to three wheels";

    -- Classify each horizon from the window word the lane holds
    for h : horizon_t do
      undefine u[h];
      if forward then
        assert final[h] <= decide(h) "forwarded window not final at the decision";
        w := reg[h];
      else
        assert written[i][h] <= -FRONT "window word read before its write";
        w := macro[i][h];
      end;
      assert w.n = ref[i].n[h] "window count differs from the reference";
      if w.n >= 1 then
        assert w.c0 = ref[i].ring[wrap(ref[i].head - w.n)] "c0 differs from the reference";
      end;
      if w.n >= 2 then
        assert w.c1 = ref[i].ring[wrap(ref[i].head - w.n + 1)] "c1 differs from the reference";
      end;
      u[h].n := w.n;
      u[h].emptied := w.n > 0 & lag >= horizon(h);
      u[h].due := u[h].emptied ? 0 : ref_due(i, h);
      u[h].state := WAIT;
      u[h].removed := 0;
      for k : offset_t do
        u[h].asked[k] := false;
        u[h].checked[k] := false;
      end;
      if w.n >= 1 then
        u[h].slot[0] := -LAST;
        u[h].data[0] := w.c0;
        u[h].result[0] := due(w.c0, h);
      end;
      if w.n >= 2 then
        u[h].slot[1] := -LAST;
        u[h].data[1] := w.c1;
        u[h].result[1] := due(w.c1, h);
      end;
    end;
    for h : horizon_t do
      u[h].forced := !u[h].emptied & u[TOP].n = RING & u[h].n = RING & u[h].due = 0;
    end;

    -- Run the wheels cycle by cycle
    wheels := MIN_WHEELS;
    ended := false;
    c := 0;
    write_at := -LAST;
    previous := IDLE;
    while !ended | c < WHEEL * wheels do

      -- Decide from the cached entries
      for h : horizon_t do
        if c = decide(h) then
          assert free[h] <= c + 1 "unit still busy with the last event";
          u[h].final := c;
          if u[h].emptied | u[h].n = 0 | (u[h].due = 0 & !u[h].forced) then
            u[h].state := DONE;
          elsif u[h].due <= 1 | u[h].n <= 2 then
            if u[h].due = 0 then
              u[h].removed := 1;
            else
              u[h].removed := u[h].due < u[h].n ? (u[h].due < 2 ? u[h].due : 2) : u[h].n;
            end;
            if u[h].removed = 1 & u[h].n >= 3 then
              u[h].asked[2] := true;
              u[h].eligible[2] := c + 1;
              u[h].checked[2] := false;
            end;
            u[h].state := DONE;
          else
            u[h].state := WALK;
            u[h].asked[2] := true;
            u[h].eligible[2] := c + 1;
            u[h].checked[2] := true;
            if u[h].n >= 4 then
              u[h].asked[3] := true;
              u[h].eligible[3] := c + 1;
              u[h].checked[3] := true;
            end;
            u[h].next := 4;
          end;
        end;
      end;

      -- A known end asks for the entry after it
      for h : horizon_t do
        if u[h].state = WALK & known_end(u[h], c) then
          j := known_prefix(u[h], c) + 1;
          if j < u[h].n & isundefined(u[h].slot[j]) & !u[h].asked[j] then
            u[h].asked[j] := true;
            u[h].eligible[j] := c;
            u[h].checked[j] := false;
          end;
        end;
      end;

      -- End the event or take one more wheel
      if !ended & c = WHEEL * wheels - 1 then
        complete := true;
        for h : horizon_t do
          if u[h].state = WALK then
            limit := WHEEL * wheels + decide(h) - READY;
            j := known_prefix(u[h], c);
            if known_end(u[h], c) then
              if !on_chip(u[h], j + 1, limit) then
                complete := false;
              end;
            elsif j < u[h].n then
              complete := false;
            end;
          end;
        end;
        if complete | wheels = allowed then
          ended := true;
          cut := !complete;
          for h : horizon_t do
            if u[h].state = WALK then
              limit := WHEEL * wheels + decide(h) - READY;
              m := known_prefix(u[h], c);
              while m > 0 & !(on_chip(u[h], m, limit) & on_chip(u[h], m + 1, limit)) do
                m := m - 1;
              end;
              u[h].removed := m;
              if known_end(u[h], c) & m = known_prefix(u[h], c) then
                u[h].final := u[h].slot[m] + READY - 1;
              elsif m >= u[h].n & m > 2 then
                u[h].final := u[h].slot[u[h].n - 1] + READY - 1;
              else
                u[h].final := c;
              end;
              u[h].state := DONE;
              for k : offset_t do
                u[h].asked[k] := false;
              end;
            end;
          end;
        else
          wheels := wheels + 1;
        end;
      end;

      -- Spend the read slots: requested entries first, then walk reads
      granted := 0;
      if c < WHEEL * wheels & slots(c) > 0 then
        for h : horizon_t do
          for k : offset_t do
            if granted < slots(c) & u[h].asked[k] then
              if u[h].eligible[k] <= c then
                u[h].asked[k] := false;
                u[h].slot[k] := c;
                granted := granted + 1;
              end;
            end;
          end;
        end;

        -- Share the slots left over, one walk read to each walking horizon in a pass
        open := slots(c) - granted;
        for h : horizon_t do
          want[h] := walks(u[h], c) ? u[h].n - u[h].next : 0;
          taken[h] := 0;
        end;
        progress := true;
        while granted < slots(c) & progress do
          progress := false;
          for h : horizon_t do
            if granted < slots(c) & walks(u[h], c) then
              u[h].slot[u[h].next] := c;
              u[h].checked[u[h].next] := true;
              u[h].next := u[h].next + 1;
              taken[h] := taken[h] + 1;
              granted := granted + 1;
              progress := true;
            end;
          end;
        end;
        assert shared(want, taken, open) "walk reads not shared in passes";
        walkers := 0;
        for h : horizon_t do
          if taken[h] > 0 then
            walkers := walkers + 1;
          end;
        end;
        cover walkers = HORIZONS "walking horizons share a read cycle";

        -- Read the SRAM in the slot, which must hold the latest write
        for h : horizon_t do
          for k : offset_t do
            if k < u[h].n & !isundefined(u[h].slot[k]) then
              if u[h].slot[k] = c then
                pos := wrap(head[i] - u[h].n + k);
                assert pos != head[i] "read of the entry that this event writes";
                u[h].data[k] := sram[i][pos];
                assert sram[i][pos] = ref[i].ring[pos] "ring read does not return the latest write";
                u[h].result[k] := due(sram[i][pos], h);
                assert u[h].result[k] = (k < u[h].due) "due entries are not a prefix";
              end;
            end;
          end;
        end;
      end;

      -- Write the new entry in the second wheel's write slot
      if c = WRITE_CYCLE then
        assert wheel_use(2 * (c % WHEEL)) = WRITE "write outside the write slot";
        e.age := 0;
        e.lap := laps[i];
        sram[i][head[i]] := e;
        write_at := c;
      end;

      -- Drive the bus: the granted reads fill the read halves in order, and
      -- the SRAM cycle after a write must deselect
      for half : 0..1 do
        bus := IDLE;
        if wheel_use(2 * (c % WHEEL) + half) = READ then
          if granted > 0 then
            bus := READ;
            granted := granted - 1;
          end;
        elsif wheel_use(2 * (c % WHEEL) + half) = WRITE & c = write_at then
          bus := WRITE;
        end;
        assert previous != WRITE | bus = IDLE "no deselect after the write";
        previous := bus;
      end;

      c := c + 1;
    end;
    assert write_at = WRITE_CYCLE "ring write missing";

    -- Reference of the whole event with the lane's removals, which must be
    -- due entries and all of them unless the credit cut the event
    for h : horizon_t do
      assert u[h].removed <= u[h].due | u[h].forced "removed an entry that is not due";
      if !cut then
        assert u[h].removed = u[h].due | u[h].emptied | u[h].forced "due entry left without a cut";
      end;
      if u[h].emptied then
        ref[i].n[h] := 0;
      else
        ref[i].n[h] := ref[i].n[h] - (u[h].forced ? 0 : u[h].removed);
      end;
    end;
    if ref[i].n[TOP] = RING then
      for h : horizon_t do
        if ref[i].n[h] = RING then
          ref[i].n[h] := RING - 1;
        end;
      end;
    end;
    ref[i].ring[ref[i].head] := sram[i][head[i]];
    ref[i].head := wrap(ref[i].head + 1);
    for h : horizon_t do
      ref[i].n[h] := ref[i].n[h] + 1;
    end;
    for k : 0..RING - 1 do
      if k >= ref[i].n[TOP] then
        undefine ref[i].ring[wrap(ref[i].head - 1 - k)];
        undefine sram[i][wrap(ref[i].head - 1 - k)];
      end;
    end;
    head[i] := wrap(head[i] + 1);
    if head[i] = 0 then
      laps[i] := 1 - laps[i];
    end;

    -- Working registers after the event, and when they are final
    latest := -LAST;
    for h : horizon_t do
      undefine w;
      w.n := ref[i].n[h];
      m := u[h].emptied ? 0 : u[h].removed;
      final[h] := u[h].final + 1;
      if u[h].emptied | w.n = 1 then
        w.c0 := sram[i][wrap(head[i] - 1)];
      else
        w.c0 := u[h].data[m];
        if !isundefined(u[h].slot[m]) then
          if u[h].slot[m] + READY > final[h] then
            final[h] := u[h].slot[m] + READY;
          end;
        end;
      end;
      if w.n >= 2 then
        if w.n = 2 then
          w.c1 := sram[i][wrap(head[i] - 1)];
        else
          w.c1 := u[h].data[m + 1];
          if !isundefined(u[h].slot[m + 1]) then
            if u[h].slot[m + 1] + READY > final[h] then
              final[h] := u[h].slot[m + 1] + READY;
            end;
          end;
        end;
      end;
      assert w.c0 = ref[i].ring[wrap(ref[i].head - w.n)] "retained c0 differs from the reference";
      if w.n >= 2 then
        assert w.c1 = ref[i].ring[wrap(ref[i].head - w.n + 1)] "retained c1 differs from the reference";
      end;
      reg[h] := w;
      macro[i][h] := w;

      -- Removals two per cycle in offset order, the insertion last
      op := -LAST;
      used := 0;
      if !u[h].emptied then
        for k : offset_t do
          if k < u[h].removed then
            if k < 2 | isundefined(u[h].slot[k]) then
              ready := decide(h) + 1;
            else
              ready := u[h].slot[k] + READY;
            end;
            if ready > op then
              op := ready;
              used := 1;
            elsif used < OPS then
              used := used + 1;
            else
              op := op + 1;
              used := 1;
            end;
          end;
        end;
      end;
      op := op + 1 > u[h].final + 1 ? op + 1 : u[h].final + 1;
      insert[h] := op;
      if op > latest then
        latest := op;
      end;
      free[h] := op + 1;
    end;
    owner := i;
    lagging := exists h : horizon_t do ref_due(i, h) > 0 end;
    for h : horizon_t do
      assert (ref_due(i, h) > 0) = (reg[h].n > 0 & due(reg[h].c0, h)) "lag flag differs from the reference";
    end;

    -- Updates issue in order
    assert latest + ISSUE > issued "updates issue out of order";
    issued := latest + ISSUE;

    -- Write the window words in cycle 4w + d_h + 1, readable from the next
    for h : horizon_t do
      assert insert[h] <= WHEEL * wheels "insertion after the last wheel";
      assert final[h] <= WHEEL * wheels + decide(h) + 1 "window word written before it is final";
      written[i][h] := WHEEL * wheels + decide(h) + 2;
    end;

    -- Spend the credit. The ghost spent is the largest excess of wheel
    -- cycles over the allowance on any run of events since the core reset,
    -- which the cap must bound across sweeps too.
    assert wheels <= allowed "more wheels than the credit allows";
    credit := credit + ALLOWANCE - WHEEL * wheels > CAP ? CAP : credit + ALLOWANCE - WHEEL * wheels;
    spent := spent + WHEEL * wheels < ALLOWANCE ? 0 : spent + WHEEL * wheels - ALLOWANCE;
    assert spent <= CAP "wheels beyond the credit bound";

    -- Rebase every time on the earliest next wheel start, c_prev + 4 w_prev
    start := WHEEL * wheels;
    for h : horizon_t do
      final[h] := past(final[h] - start);
      free[h] := past(free[h] - start);
      for k : inst_t do
        written[k][h] := past(written[k][h] - start);
      end;
    end;
    issued := past(issued - start);

    cover cut "credit cuts a walk";
    cover !cut & wheels >= 3 "walk over three wheels";
    cover lagging "a window lags";
    cover forward & gap = 0 "back-to-back events forwarded";
  end;
end;

-- A horizon change sweeps every state word and voids the forwarded
-- registers. The credit stays, because the busy period goes on.

rule "sweep"
  true
==>
begin
  undefine owner;
  undefine reg;
  clear_words();
  cover credit < CAP "sweep with credit spent";
end;

-- A core reset also refills the credit

rule "core reset"
  true
==>
begin
  credit := CAP;
  spent := 0;
  undefine reg;
  undefine owner;
  clear_words();
end;

invariant "no register time beyond the next event"
  forall h : horizon_t do final[h] <= LAST end;
