-- A/B arbiter message model

const
  -- Sizes
  QUEUE_DEPTH : 3;            -- record buffer entries per port
  WINDOW      : QUEUE_DEPTH;  -- one buffer span
  SKEW        : WINDOW;       -- records one copy may run ahead of the other
  RECORDS     : 6;            -- feed records per run

  -- Fault budgets per run
  RESTARTS    : 1;
  STRAYS      : 1;
  DUPLICATES  : 1;
  PORT_EVENTS : 3;

  -- Rule fixes, each one found by this model
  HOLD_FLUSHED  : true;   -- a forced-down port keeps its buffer flushed
  CONFIRM       : true;   -- one copy resyncs only on a confirmed held head
  FORWARD_FIRST : true;   -- a resync prefers heads above E to heads below
  GAP_OVER_SKEW : true;   -- GAP_TIME is set above the skew between the copies

  -- Two held records that do not follow each other can be a stray ahead of
  -- real records or real records ahead of a stray. The head is taken, so a
  -- stray delivered by such a resync is accepted.
  ACCEPT_AMBIGUOUS : true;

  -- A stray ahead of the first record after a full window lost on both
  -- copies hides that record from a resync, which then skips it.
  ACCEPT_HIDDEN : true;

  -- A stray and a restart in one run are left out, see doc/formal.rst
  STRAY_WITH_RESTART : false;

  -- Sequence numbers of the feed before and after its restart stay apart,
  -- and strays stay apart from both, as 64-bit numbers would.
  FEED_START  : RECORDS + 3 * WINDOW + 1;
  STRAY_LOW   : RECORDS + WINDOW;
  SEQ_TOP     : FEED_START + RECORDS + WINDOW + 1;
  NONE        : RECORDS;

type
  port_t   : 0..1;
  seq_t    : 0..SEQ_TOP;
  expect_t : 0..SEQ_TOP + 1;
  gid_t    : 0..RECORDS;
  count_t  : 0..QUEUE_DEPTH;
  status_t : enum { UP, DOWN, FORCED };
  kind_t   : enum { FIRST, CURRENT, GAP, AGREE, GAP_TIMEOUT, RESYNC };

  record_t : record
    seq : seq_t;
    gid : gid_t;   -- feed position, NONE for a stray
  end;

  buffer_t : record
    count   : count_t;
    entries : array [0..QUEUE_DEPTH - 1] of record_t;
  end;

var
  -- Feed and its two copies
  sent       : array [port_t] of gid_t;
  restart_at : gid_t;        -- undefined until the feed restarts
  restarts   : 0..RESTARTS;
  strays     : 0..STRAYS;
  duplicates : 0..DUPLICATES;
  events     : 0..PORT_EVENTS;

  -- Ports
  status : array [port_t] of status_t;
  buffer : array [port_t] of buffer_t;

  -- Arbiter
  expect   : expect_t;       -- undefined until the first delivery
  last_gid : gid_t;          -- ghost, feed position of the last delivery

-- Feed

function seq_of(g : gid_t) : seq_t;
begin
  if !isundefined(restart_at) & g >= restart_at then
    return g - restart_at;
  end;
  return FEED_START + g;
end;

function other(p : port_t) : port_t;
begin
  return 1 - p;
end;

-- Record buffers

procedure push(p : port_t; s : seq_t; g : gid_t);
begin
  buffer[p].entries[buffer[p].count].seq := s;
  buffer[p].entries[buffer[p].count].gid := g;
  buffer[p].count := buffer[p].count + 1;
end;

procedure pop(p : port_t);
begin
  for i : 0..QUEUE_DEPTH - 2 do
    if i + 1 < buffer[p].count then
      buffer[p].entries[i] := buffer[p].entries[i + 1];
    end;
  end;
  buffer[p].count := buffer[p].count - 1;
  undefine buffer[p].entries[buffer[p].count];
end;

procedure flush(p : port_t);
begin
  buffer[p].count := 0;
  undefine buffer[p].entries;
end;

function live(p : port_t) : boolean;
begin
  return status[p] = UP;
end;

function receiving(p : port_t) : boolean;
begin
  return status[p] = UP | (status[p] = FORCED & !HOLD_FLUSHED);
end;

function shown(p : port_t) : boolean;
begin
  return live(p) & buffer[p].count > 0;
end;

function head(p : port_t) : seq_t;
begin
  return buffer[p].entries[0].seq;
end;

function behind(p : port_t) : seq_t;
begin
  return buffer[p].entries[1].seq;
end;

-- Classes against E

function is_ahead(s : seq_t) : boolean;
begin
  return s > expect & s < expect + WINDOW;
end;

function is_duplicate(s : seq_t) : boolean;
begin
  return s < expect & s + WINDOW >= expect;
end;

function is_held(s : seq_t) : boolean;
begin
  return s != expect & !is_ahead(s) & !is_duplicate(s);
end;

function current(p : port_t) : boolean;
begin
  return !isundefined(expect) & shown(p) & head(p) = expect;
end;

function ahead(p : port_t) : boolean;
begin
  return !isundefined(expect) & shown(p) & is_ahead(head(p));
end;

function duplicate(p : port_t) : boolean;
begin
  return !isundefined(expect) & shown(p) & is_duplicate(head(p));
end;

function held(p : port_t) : boolean;
begin
  return !isundefined(expect) & shown(p) & is_held(head(p));
end;

function stray(p : port_t) : boolean;
begin
  return held(p) & buffer[p].count >= 2 & !is_held(behind(p));
end;

function stale(p : port_t) : boolean;
begin
  return status[p] = FORCED & buffer[p].count > 0;
end;

-- Held heads that a resync may take

function backed(p : port_t) : boolean;
begin
  return exists q : port_t do
           q != p & held(q) & head(q) > head(p) & head(q) <= head(p) + WINDOW
         end;
end;

function confirmed(p : port_t) : boolean;
begin
  return held(p) & !stray(p) & (!CONFIRM | buffer[p].count >= 2 | backed(p));
end;

function follows(p : port_t) : boolean;
begin
  return buffer[p].count >= 2 & behind(p) >= head(p) & behind(p) <= head(p) + WINDOW;
end;

function beats(q : port_t; p : port_t) : boolean;
var q_up, p_up : boolean;
begin
  q_up := FORWARD_FIRST & head(q) > expect;
  p_up := FORWARD_FIRST & head(p) > expect;
  if q_up != p_up then
    return q_up;
  end;
  if head(q) != head(p) then
    return head(q) < head(p);
  end;
  return q < p;
end;

function best_held(p : port_t) : boolean;
begin
  return held(p) & !stray(p)
       & (forall q : port_t do q = p | !held(q) | stray(q) | !beats(q, p) end);
end;

function lowest_ahead(p : port_t) : boolean;
begin
  return ahead(p)
       & (forall q : port_t do
            q = p | !ahead(q) | head(q) > head(p) | (head(q) = head(p) & p < q)
          end);
end;

-- Decision, the first rule that applies

function first_pick(p : port_t) : boolean;
begin
  return isundefined(expect) & shown(p)
       & (forall q : port_t do
            q = p | !shown(q) | head(q) > head(p) | (head(q) = head(p) & p < q)
          end);
end;

function every_live_ahead() : boolean;
begin
  return (exists p : port_t do live(p) end)
       & (forall p : port_t do !live(p) | ahead(p) end);
end;

function agree() : boolean;
begin
  return live(0) & live(1) & held(0) & held(1) & !stray(0) & !stray(1)
       & head(0) = head(1);
end;

function decision_ready() : boolean;
begin
  return (exists p : port_t do
            first_pick(p) | stale(p) | duplicate(p) | stray(p) | current(p)
          end)
       | every_live_ahead() | agree();
end;

-- Gap time, assumed longer than the skew between the copies

function caught_up() : boolean;
begin
  return !GAP_OVER_SKEW | sent[0] = sent[1];
end;

function gap_ready(p : port_t) : boolean;
begin
  return !decision_ready() & caught_up() & lowest_ahead(p);
end;

function resync_ready(p : port_t) : boolean;
begin
  return !decision_ready() & caught_up() & best_held(p) & confirmed(p)
       & (forall q : port_t do !ahead(q) end);
end;

-- A lone held head waits for the record behind it
function confirming() : boolean;
begin
  return CONFIRM & !decision_ready()
       & (forall q : port_t do !ahead(q) end)
       & (exists p : port_t do best_held(p) & !confirmed(p) end);
end;

-- Delivery with its ghost checks

procedure deliver(p : port_t; kind : kind_t);
var taken : record_t;
begin
  taken := buffer[p].entries[0];

  assert taken.gid != NONE
         | (ACCEPT_AMBIGUOUS & kind = RESYNC & buffer[p].count >= 2 & !follows(p))
         "stray record delivered";

  if !isundefined(last_gid) & taken.gid != NONE then
    assert taken.gid > last_gid "record delivered twice or out of feed order";
    for q : port_t do
      if live(q) then
        for i : 0..QUEUE_DEPTH - 1 do
          if i < buffer[q].count then
            assert !(buffer[q].entries[i].gid != NONE
                     & buffer[q].entries[i].gid > last_gid
                     & buffer[q].entries[i].gid < taken.gid)
                   | (ACCEPT_HIDDEN & kind = RESYNC & i = 1
                      & buffer[q].entries[0].gid = NONE)
                   "record skipped while a live copy holds it";
          end;
        end;
      end;
    end;
  end;

  -- Show that every kind of delivery happens
  cover kind = FIRST "first delivery after reset";
  cover kind = CURRENT "in-order delivery";
  cover kind = GAP "gap on both copies";
  cover kind = GAP_TIMEOUT "gap after the gap time";
  cover kind = AGREE "resync on agreement";
  cover kind = RESYNC & taken.gid != NONE "resync on one copy";
  cover !isundefined(restart_at) & taken.gid = restart_at "restart followed";
  cover (exists q : port_t do !live(q) end) & kind = CURRENT
        "delivery with one port down";

  if taken.gid != NONE then
    last_gid := taken.gid;
  end;
  expect := taken.seq + 1;
  pop(p);
end;

procedure discard(p : port_t);
var gone : record_t;
begin
  gone := buffer[p].entries[0];
  if live(p) & gone.gid != NONE & !isundefined(last_gid) then
    if gone.gid > last_gid then
      assert exists q : port_t do
               q != p & live(q)
               & (exists i : count_t do
                    i < buffer[q].count & buffer[q].entries[i].gid = gone.gid
                  end)
             end
             "record carried by a live copy discarded";
    end;
  end;
  cover live(p) & gone.gid = NONE "stray discarded";
  cover live(p) & gone.gid != NONE & gone.seq < expect "duplicate dropped";
  pop(p);
end;

-- Start

startstate "reset"
begin
  for p : port_t do
    sent[p] := 0;
    status[p] := UP;
    flush(p);
  end;
  undefine restart_at;
  restarts := 0;
  strays := 0;
  duplicates := 0;
  events := 0;
  undefine expect;
  undefine last_gid;
end;

-- Feed copies, each carrying a record none, once or twice

ruleset p : port_t; copies : 0..2 do
  rule "send"
    sent[p] < RECORDS & sent[p] < sent[other(p)] + SKEW
    & (copies < 2 | duplicates < DUPLICATES)
  ==>
  begin
    for i : 1..2 do
      if i <= copies & receiving(p) & buffer[p].count < QUEUE_DEPTH then
        push(p, seq_of(sent[p]), sent[p]);
      end;
    end;
    if copies = 2 then
      duplicates := duplicates + 1;
    end;
    sent[p] := sent[p] + 1;
  end;
end;

ruleset p : port_t; high : boolean do
  rule "stray"
    strays < STRAYS & !isundefined(expect) & receiving(p)
    & (STRAY_WITH_RESTART | restarts = 0)
    & buffer[p].count < QUEUE_DEPTH
  ==>
  begin
    push(p, high ? SEQ_TOP : STRAY_LOW, NONE);
    strays := strays + 1;
  end;
end;

rule "restart"
  restarts < RESTARTS & isundefined(restart_at) & !isundefined(expect)
  & (STRAY_WITH_RESTART | strays = 0)
  & sent[0] > 0 & sent[1] > 0 & sent[0] < RECORDS & sent[1] < RECORDS
==>
begin
  restart_at := sent[0] > sent[1] ? sent[0] : sent[1];
  restarts := restarts + 1;
end;

-- Port liveness

ruleset p : port_t do
  rule "fail"
    events < PORT_EVENTS & status[p] != DOWN
  ==>
  begin
    status[p] := DOWN;
    flush(p);
    events := events + 1;
  end;

  rule "recover"
    events < PORT_EVENTS & status[p] = DOWN
  ==>
  begin
    status[p] := UP;
    events := events + 1;
  end;

  rule "force_down"
    events < PORT_EVENTS & status[p] = UP
  ==>
  begin
    status[p] := FORCED;
    if HOLD_FLUSHED then
      flush(p);
    end;
    events := events + 1;
  end;

  rule "release"
    events < PORT_EVENTS & status[p] = FORCED
  ==>
  begin
    status[p] := UP;
    events := events + 1;
  end;
end;

-- Arbiter, one pop per decision

rule "decide"
  decision_ready()
==>
var done : boolean;
begin
  done := false;

  -- Set E from the first head after reset
  for p : port_t do
    if !done & first_pick(p) then
      deliver(p, FIRST);
      done := true;
    end;
  end;

  -- Discard a stale head of a forced-down port
  for p : port_t do
    if !done & stale(p) then
      discard(p);
      done := true;
    end;
  end;

  -- Drop a duplicate, port A first
  for p : port_t do
    if !done & duplicate(p) then
      discard(p);
      done := true;
    end;
  end;

  -- Discard a stray
  for p : port_t do
    if !done & stray(p) then
      discard(p);
      done := true;
    end;
  end;

  -- Deliver the current head, port A first
  for p : port_t do
    if !done & current(p) then
      deliver(p, CURRENT);
      done := true;
    end;
  end;

  -- Skip a gap seen on every live port
  if !done & every_live_ahead() then
    for p : port_t do
      if !done & lowest_ahead(p) then
        deliver(p, GAP);
        done := true;
      end;
    end;
  end;

  -- Resync on agreement
  if !done & agree() then
    deliver(0, AGREE);
    done := true;
  end;

  assert done "decision without an action";
end;

ruleset p : port_t do
  rule "gap_timeout"
    gap_ready(p)
  ==>
  begin
    deliver(p, GAP_TIMEOUT);
  end;

  rule "resync_timeout"
    resync_ready(p)
  ==>
  begin
    deliver(p, RESYNC);
  end;
end;

-- Legal waits: nothing shown, the lagging copy still to come, a confirmation
function waiting_legally() : boolean;
begin
  return (forall p : port_t do !shown(p) end) | !caught_up() | confirming();
end;

function arbiter_can_act() : boolean;
begin
  return decision_ready()
       | (exists p : port_t do gap_ready(p) | resync_ready(p) end);
end;

rule "idle"
  !arbiter_can_act() & waiting_legally()
==>
begin
end;

-- Properties

invariant "arbiter never stuck with a live record"
  (exists p : port_t do shown(p) end) -> (arbiter_can_act() | waiting_legally());
