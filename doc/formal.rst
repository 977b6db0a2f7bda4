Protocol models
===============

Two Murphi models check the protocols whose ordering rules are a main job of
their block. The arbiter model treats the A/B merge as an exchange of
messages, in which any record, port event or timeout can come at any moment.
The lane model runs the statistics lane cycle by cycle, with its state
macros, caches, ring SRAM and Welford units. A third model checks the
bounded-work schedule of :doc:`lane_schedule`, which the RTL does not follow
yet. The models are small on purpose. They use the smallest sizes at which requests still collide, and
each section below says what that leaves out.

The models are in ``formal/murphi``. They are checked with rumur, which
turns a model into a C verifier that explores every reachable state.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. The targets below
never install anything. They stop with an error when ``rumur`` is missing.

=========================  ====================================================
Target                     Effect
=========================  ====================================================
``make model``             checks the three models, fails on any error
``make model-arbiter``     checks the arbiter model alone
``make model-lane``        checks the lane model alone
``make model-lane_wheel``  checks the bounded-work lane model alone
``make model-selftest``    plants a bug in a copy of each model and fails
                           unless the check catches it, then compares the
                           lane model's latency function with the lane
                           schedule
``make model-equivalent``  runs to the end each planted fault that the
                           bounded-work lane model cannot catch at its sizes,
                           and fails if one is caught after all
``make model-cases``       turns each rule fix off, one at a time, and writes
                           the counterexample of each to ``tests/cases``
=========================  ====================================================

``make model`` generates each verifier with two threads and deadlock
detection, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it under a
limit of 300 seconds. A model fails when the verifier reports an error, a
violated invariant or assertion, a state without successors, a cover that no
state reaches, or when it runs past the limit. The log of each run is
``build/murphi/<model>.log``, and a failure prints the counterexample trace.

Every model undefines the fields that hold no meaning in a state (empty
buffer entries, idle pipeline stages, ring positions outside the ring).
Without that the state count grows by orders of magnitude.

Arbiter model
-------------

The model (``arbiter.m``) holds one feed, its two copies and the arbiter of
:doc:`arbiter`. Each rule of the model is one message or one decision.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Model rule
     - Stands for
   * - ``send``
     - one copy carries the next feed record none, once or twice (loss and
       duplicate)
   * - ``stray``
     - a record with a far sequence number on one copy
   * - ``restart``
     - the feed restarts at sequence 0 on both copies
   * - ``fail``, ``recover``
     - clock or link loss with a port reset (buffer flushed), and its return
   * - ``force_down``, ``release``
     - the host forces a port down and releases it
   * - ``decide``
     - one arbiter decision, which pops at most one record
   * - ``gap_timeout``, ``resync_timeout``
     - the wait counter reaches ``GAP_TIME``

Each record carries its position in the feed as a ghost field, which the
design never reads. The checks compare deliveries against it.

The sizes are three buffer entries per port, a window of three, a skew of up
to three records between the copies and six feed records per run. One
restart, one stray, one duplicate and three port events may occur in a run.
Sequence numbers are absolute and do not wrap, because the design's 64-bit
numbers never wrap. The feed starts at 16 and restarts at 0, and strays use
9 and 26, so the numbers before and after a restart and the strays stay more
than a window apart, as 64-bit numbers would. The test cases use a window
and buffers of two, where the feed starts at 13 and strays use 8 and 22.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Property
     - Reported as
   * - records leave in feed order, none twice, also across
       resynchronizations
     - ``record delivered twice or out of feed order``
   * - no record is skipped while a live port holds it
     - ``record skipped while a live copy holds it``
   * - no record that only a live port carries is discarded
     - ``record carried by a live copy discarded``
   * - no stray is delivered
     - ``stray record delivered``
   * - the arbiter can always act, or waits for a lagging copy or for a
       confirmation
     - ``arbiter never stuck with a live record``
   * - every kind of delivery, discard and resynchronization occurs
     - covers, one per case

A record that both copies lost, or that reaches a port while it is down, is
not owed, so skipping it is no error. A record of the lagging copy that
arrives after the arbiter has moved past it is a duplicate and is dropped.

Rules that the model settled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of the model followed the first rules of :doc:`arbiter`,
which jumped to the lowest held head after the gap time and drained a port
that is not live one record per decision. The model found the failing cases
below, and each fix is now a constant of the model that is on by default.
``make model-cases`` turns each one off and writes the resulting
counterexample as a test case. :doc:`arbiter` has taken over every fix
except the third, and still drains a forced-down port one record per
decision.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Failing case (test case)
     - Cause
     - Fix
   * - A stray on the only live port while the feed is idle is delivered
       as a resynchronization after the gap time
       (``murphi-arbiter-confirm``).
     - The gap time leads to any held head, and a lone stray cannot be told
       from the first record of a restart.
     - A single copy resynchronizes only to a held head that is confirmed:
       the record behind it on the same port is held too, or the other live
       port shows a held head at most a window above it. A lone,
       unconfirmed held head waits for the record behind it, and rule 3
       then discards it as a stray or it becomes confirmed.
   * - The feed stops for a while, both copies lose more than a window, and
       the feed restarts. Port B shows the last records before the restart,
       port A shows the restart, and the arbiter jumps to the lower number
       and skips B's records (``murphi-arbiter-forward-first``).
     - The lowest held head by unsigned value is taken, so a restart always
       wins over records above ``E``.
     - Among held heads, heads above ``E`` come first, then the lowest.
   * - A port is forced down with records in its buffer and released before
       the arbiter has drained them. The old records come back far below
       ``E`` and a resynchronization delivers them a second time
       (``murphi-arbiter-hold-flushed``).
     - The port is drained one record per decision, so the result depends on
       how soon the host releases it.
     - The buffer of a forced-down port is flushed and held flushed until
       the release, as for a port reset.
   * - The gap time ends while the lagging copy has not yet shown records
       that the leading copy lost, and a later resynchronization goes back
       to them (``murphi-arbiter-gap-over-skew``).
     - The gap time is shorter than the skew between the copies.
     - ``GAP_TIME`` must exceed the largest skew between the copies. The
       model assumes it, and :doc:`arbiter` states it.
   * - A copy lags the other by more than a window. Its records arrive as
       held heads below the duplicate zone and are delivered again
       (``murphi-arbiter-skew-over-window``).
     - The duplicate zone is one window below ``E``.
     - None. This is the limit that :doc:`arbiter` states. The model checks
       skews up to one window.

The model also needs three decisions that :doc:`arbiter` leaves open.

* The feed restarts only after the first delivery that follows a core
  reset. A restart between a reset and the first delivery can make the
  arbiter start on the restarted numbers while the other copy still shows
  older ones.
* A stray and a feed restart within one window of each other are outside
  the model (``murphi-arbiter-stray-with-restart`` shows a loss there).
* A duplicate arrives right behind its original on the same copy. A copy
  that repeats a record much later is a lagging copy and falls under the
  skew limit.

Accepted limits
~~~~~~~~~~~~~~~

The buffer shows only the head and the sequence of the record behind it, so
two cases stay ambiguous whatever the rules are. The model accepts them,
and each has a test case that shows it with the acceptance turned off.

* Two held records in a row that do not follow each other can be a stray
  ahead of real records or real records ahead of a stray. The head is
  taken, so a stray can be delivered by a resynchronization
  (``murphi-arbiter-ambiguous``). Nothing is lost, and the records after
  it cause a second resynchronization.
* A stray directly ahead of the first record after a whole window lost on
  both copies hides that record from the resynchronization, which skips it
  when the other copy does not carry it (``murphi-arbiter-hidden``).

What the arbiter model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Cycle timing. The gap time is a timeout that can end at any moment once
  both copies have shown the records that the skew still holds back.
* The split of a jump into two decisions. A jump of ``E`` and the delivery
  of the record at the new ``E`` are one step of the model.
* Strays whose number falls within a window of the feed. They cannot be
  told from real records.
* Sequences that wrap around 2^64, and restarts to a number less than a
  window below ``E`` (taken as duplicates, as :doc:`arbiter` states).
* Core resets after the start, map, steering and the output stall.

Lane model
----------

The model (``lane.m``) is one lane of :doc:`lane` cycle by cycle. Its
``clock`` rule is one core cycle and computes the next value of every
register from the present ones. Events reach the one-entry input queue at
any cycle before a pointer read.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Model element
     - Stands for
   * - pointer macro
     - ring head and last timestamp per instrument
   * - window macro ``h``
     - ``n``, one exact sum, caches c0 and c1
   * - mean macro ``h``
     - an exact sum of the entry values, written by the Welford unit at
       ``I_h + 4``
   * - M2 macro ``h``
     - an exact count, written at ``I_h + 9``
   * - macro read ports
     - registered outputs that hold until the next read, and return a word
       written in the same cycle
   * - ring SRAM
     - one array per instrument, read and written in the lane's wheel slots,
       data back ``SRAM_RT`` = 6 cycles after the slot
   * - horizon units
     - decision table, walk, slot choice, op queue, and a Welford pipe of ten
       stages that takes ``M`` in stage 0, writes it in stage 3 and updates
       ``Q`` in stage 8
   * - acceptance
     - the four conditions of :doc:`lane`, nothing more

The sizes are two instruments, two horizons of 1 and 2 ticks, a ring of
four entries and timestamps of two bits. Two bits are enough because the
due test, the bit test of :doc:`lane`, only meets values of ``t - H - ts``
from -2 to 1 with these horizons. Instrument 0 takes events of any lag from 0 to
2 ticks. Instrument 1 takes events 2 ticks apart, which empty its windows,
so it adds every timing of a second instrument between two events of the
first without its own window states. Instrument ``i`` issues its update
from horizon ``i``. An entry's value stands for price, volume and flow
alike, and the mean and M2 are replaced by exact sums that any lost or
doubled removal or insertion changes.

The lane treats positions and timestamps modulo their range alike, so the
model shifts every state to put each instrument's pointer at head 0 and
time 0. This divides the state count by 16 for each instrument.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Property
     - Reported as
   * - the issued count, mean and M2 equal the sequential reference of the
       event
     - ``update count differs from the reference`` and the same for the
       mean and M2
   * - every macro word, cache and ring entry equals the reference whenever
       the lane is idle
     - ``idle lane state equals the reference``
   * - a ring read returns the entry that the reference holds at that
       position
     - ``ring read does not return the latest write``
   * - the pointer read returns the last write
     - ``pointer read does not return the last write``
   * - the update issues exactly ``L`` cycles after acceptance, with ``L``
       computed from the event's own work by the rules of :doc:`lane`
     - ``latency differs from the formula of the event's own work``,
       ``update later than the formula``
   * - updates issue in acceptance order
     - ``updates issue out of order``
   * - the lane is ready for its next event within 40 cycles of an
       acceptance
     - ``lane never ready for its next event``
   * - no more than two reads per horizon and three in flight, no overflow of
       the Welford pipe
     - assertions of the same names

The reference applies each event whole at its acceptance, with the
arithmetic of :doc:`statistics` and its own due test ``(t - ts) mod 2^24 >=
H``. The latency is computed by a function that follows the slot, walk and
op rules of :doc:`lane` for an idle lane. ``make model-selftest`` checks
that this function gives the latency of ``tb/lane/lane_schedule.py``, cut to
two horizons, for all 400 pairs of horizon work that a ring of four entries
allows.

Findings
~~~~~~~~

The model finds no counterexample against :doc:`lane`. Taking a rule out
shows which rules the checks depend on.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule taken out
     - Result
   * - forwarding of the window, mean and M2 registers
     - the next event on the index reads the mean macro before the previous
       event has written it (``murphi-lane-no-forwarding``)
   * - read-during-write of the macros
     - no effect on any event
   * - acceptance waits until the unit can take the first op
     - never the only condition that holds the lane back
   * - acceptance waits until the last fill has returned
     - never the only condition that holds the lane back

Read-during-write never reaches an event. The pointer is read in the cycle
of its write while the next event waits in the queue, but later reads
replace that word before the event is accepted, because the acceptance
comes four or more cycles after the previous one. An event on the index of
the event before it takes its window, mean and M2 from the forwarding
registers, and an event two or more events later finds every word written
long before. Only snapshot reads, which the model leaves out, use a word
written in the same cycle.

The last two conditions of the acceptance rule never act alone in this
configuration. Horizon 0 never walks with a horizon of one tick, so every
refill takes the first slot after its decision. Its data then arrives just
in time for the next event that the insertion op, four cycles after the
removal, allows anyway, so both conditions give the same cycle. With
four horizons a walk can delay a refill, and the model does not check that
case.

What the lane model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Four horizons and rings of 512 entries, so walks read at most two
  entries and the unit condition of the acceptance rule is never the only
  one that holds.
* The Welford arithmetic, reciprocal table and rounding, which the exact
  sums replace.
* Snapshot reads, the sweep, resets, horizon changes and the byte enables
  of the macros.
* The other lanes and the ring controller beyond the fixed round trip.
* An input queue of four events. The model's queue holds one, which still
  offers the lane an event in every cycle in which it can take one.
* Timestamps older than the last one (the clamp changes no timing) and a
  full-width last timestamp.

Bounded-work lane model
-----------------------

The model (``lane_wheel.m``) follows :doc:`lane_schedule`. One rule firing is
one event. The rule chooses the instrument, the ticks since its last event,
an idle gap of up to two cycles before the acceptance and the most wheels
that the event may take. It then runs the event's wheels cycle by cycle: the
decisions, the read slots with their priorities, the speculative walk reads
and their sharing between walking horizons, the checks, the end rule and the
cut, the ring write in the second wheel's write slot and the ops, up to two
removals per cycle. Each SRAM cycle of a wheel carries a read, the write or
a deselect, taken from the wheel table of :doc:`lane_schedule`. Times that
reach into the next event (registers final, unit free, macro words written,
update issue) are carried over to the earliest next acceptance,
``c_prev + 4 w_prev``, and checked when the next event uses them. An event
forwards from the horizon registers only when the previous event of the
feed had the same instrument. A sweep clears every word, as a horizon change
does, voids the forwarded registers and keeps the credit. A core reset does
the same and refills the credit.

The sizes are two instruments, two horizons of 2 and 3 ticks, a ring of
eight entries and two read slots per read cycle, as in the design. Ages
count ticks before the instrument's last timestamp and stop at 3, where
every entry is due for good. Instrument 1 only takes events that empty its
windows, as in the lane model. Entries carry their age and the lap of their
ring position instead of values, so the model checks which entries are
where but not the sums.

The credit keeps the allowance of 13 cycles and the rule for ``w_max`` and
``B'``, with a cap of 7 cycles instead of 1,600, so ``w_max`` runs from 3 to
5. An event may also be cut at any wheel count from 3 up to ``w_max``,
because in the design the long walks of other instruments, which a ring of
eight entries cannot make, can leave less credit than the model's balance.
A ghost ``spent`` keeps the largest excess of wheel cycles over 13 per event
on any run of events since the core reset. It must stay within the cap,
which is the bound that :doc:`lane_schedule` ("Wheel count and credit")
gives for the record buffers.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Property
     - Reported as
   * - the window words and registers that an event decides from equal the
       reference, ``c0`` and ``c1`` included
     - ``window count differs from the reference``, ``c0 differs ...``,
       ``c1 differs ...``
   * - forwarded registers are final by the decision, and a macro word is
       written, in cycle ``4w + d_h + 1``, before an event reads it
     - ``forwarded window not final at the decision``, ``window word read
       before its write``, ``window word written before it is final``
   * - a ring read returns the latest write, and never the entry that the
       event writes
     - ``ring read does not return the latest write``, ``read of the entry
       that this event writes``
   * - due entries are a prefix of the window, as the walk assumes
     - ``due entries are not a prefix``
   * - the walk reads of a read cycle are those of passes that give one read
       to each walking horizon, lowest horizon first, after the requested
       entries
     - ``walk reads not shared in passes``
   * - an event removes only due entries, and all of them unless the credit
       cut it
     - ``removed an entry that is not due``, ``due entry left without a cut``
   * - the entries kept as ``c0`` and ``c1`` equal the reference
     - ``retained c0 differs from the reference`` and the same for ``c1``
   * - the lag flag is set exactly when the reference window holds a due
       entry
     - ``lag flag differs from the reference``
   * - a unit takes no op of an event while the last event still uses it,
       every insertion comes by cycle ``4w``, and updates issue in
       acceptance order
     - ``unit still busy with the last event``, ``insertion after the last
       wheel``, ``updates issue out of order``
   * - the write uses the write slot of the second wheel, and the SRAM cycle
       after it is a deselect
     - ``write outside the write slot``, ``ring write missing``, ``no
       deselect after the write``
   * - no event takes more wheels than the credit allows, and over any run
       of events since the core reset, sweeps included, the wheels take at
       most 13 cycles per event plus the cap
     - ``more wheels than the credit allows``, ``wheels beyond the credit
       bound``
   * - the first event after a sweep decides from cleared words, also on the
       index of the last event before it
     - ``window count differs from the reference``

Covers require a walk cut by the credit, a walk over three wheels, a
lagging window, back-to-back events that forward, two walking horizons
that each take a walk read in one read cycle, a balance that allows only
three wheels and a sweep with part of the credit spent.

What the bounded-work lane model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Four horizons and rings of 512 entries.
* Decision reads of more than two horizons competing for the slots. With
  two horizons and two slots, the reads asked at the two decisions fit
  cycles 2 and 3 whatever the decision cycles, so the stagger of the
  decisions is not checked. A copy with one slot per read cycle, in which
  two horizons compete as four do with two slots, took 202,250 states and
  358 s, past the limit, and is not run.
* The arithmetic: values, sums, ``S`` and ``T``. The model of the arithmetic
  is the reference model and its drift test.
* A credit refill at a sweep. The sweep empties every window, and the events
  that fill a window again before it can walk restore the credit at these
  sizes, so a refill changes nothing that the model sees.
  ``test_sweep_keeps_the_credit`` in ``tests/test_wheel.py`` checks the rule
  at full size on the reference model.
* The latency formula. The reference model computes ``L`` with the same
  rules (``wheel.plan``), and ``tests/test_wheel.py`` checks hand-worked
  values, but no table compares the two implementations.
* The record buffers, snapshots, resets other than the core reset, the
  pointer word and the epoch bits of a lagging window.
* Idle gaps longer than two cycles, which change nothing that an event can
  see once every carried time lies in the past.

Planted faults
~~~~~~~~~~~~~~

``make model-selftest`` plants each fault below in a copy of the model and
fails unless the check reports the expected property.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Planted fault
     - Reported as
   * - due test one tick early
     - ``lag flag differs from the reference``
   * - sweep keeps the forwarded registers
     - ``window count differs from the reference``
   * - walk slots to the lowest walking horizon first (the former rule)
     - ``walk reads not shared in passes``
   * - next event accepted one cycle before ``c_prev + 4 w_prev``
     - ``forwarded window not final at the decision``
   * - read in the SRAM cycle after the write
     - ``no deselect after the write``

Three faults are not caught at these sizes, and a full run of each finds no
error (``make model-equivalent``): decisions that
are not staggered, a cut that keeps entries not read by the deadline, and a
sweep that refills the credit. The first two were caught by the earlier
model with one slot per read cycle and horizons of 1 and 2 ticks, and
:doc:`lane_schedule` keeps both rules for four horizons. A completion
deadline one cycle late was not caught by that model either, because the
speculative walk has the entry after the walk's end on chip long before the
deadline, and it was not tried on this one.

Test cases
----------

``make model-cases`` writes one file ``tests/cases/murphi-<case>.json`` per
counterexample. The files are generated, and the field ``generated_by``
names the generator. A testbench replays ``stimulus`` against the RTL with
the model's sizes (the arbiter with ``WINDOW`` = 2 and buffers of two
records) and checks that the property named in ``violation`` holds.

==============  ==============================================================
Field           Content
==============  ==============================================================
``case``        name of the case
``model``       ``arbiter``, ``lane`` or ``lane_wheel``
``constants``   the model constants changed for the case (arbiter), or the
                edits made to the model (lane and bounded-work lane)
``sizes``       the sizes of the bounded-work lane model (``H0``, ``H1``,
                ``RING``, ``AGE_CAP``, ``READS``, ``WHEEL``, ``ALLOWANCE``,
                ``CAP``)
``violation``   the property that the trace breaks in the model variant
``stimulus``    the inputs in order, see below
``steps``       every model step with its rule, parameters and the state
                fields it changed. The last step is the one that breaks the
                property, so it lists no changes.
==============  ==============================================================

For the arbiter, each stimulus item is one of these.

* ``{"port", "records", "feed_index", "copies_sent"}``: the port receives
  the listed records (sequence and feed position) for one feed record. An
  empty list with ``copies_sent`` of 0 is a record lost on that copy.
* ``{"port", "records": [{"seq", "stray": true}]}``: a stray.
* ``{"feed": "restart to sequence 0", "from_feed_index"}``: the feed
  numbers restart at 0 from that feed position on.
* ``{"port", "event"}``: ``fail``, ``recover``, ``force_down`` or
  ``release``.
* ``{"arbiter": "decision"}``: let the arbiter take one decision.
* ``{"arbiter": "gap time expires", "port"}``: wait ``GAP_TIME`` cycles.

For the lane, each item ``{"cycle", "instrument", "lag"}`` offers an event
to the lane queue before that core cycle, with a timestamp ``lag`` ticks
after the instrument's last one. Cycles count from 0 after the reset, and
the even cycles are ``wheel_slot`` cycles. The horizons are 1 and 2 ticks,
and the last item gives the cycle in which the model variant breaks its
property.

For the bounded-work lane, each item is an event or ``{"lane": "sweep"}``
or ``{"lane": "core reset"}``. An event gives ``instrument``, ``lag``,
``gap``, ``wheels_allowed`` (the rule's most wheels), ``credit`` before it,
``credit_after`` (absent for the last event, which breaks the property) and
``works``, one ``[n, due, forced, emptied]`` per horizon, the window before
the event aged by ``lag`` in the form that ``wheel.plan_of`` takes.
``tests/test_murphi_wheel.py`` runs every such case through the reference
schedule with horizons 2 and 3 empty. It checks that each event before the
last leaves the balance that the model shows, with the model's cap, and for
``murphi-lane-wheel-lowest-first`` that the last event gives both walking
horizons one slot each of a read cycle.

Results
-------

==========  ============  ======  ====================================
Model       States        Time    Result
==========  ============  ======  ====================================
arbiter     2,886,284     71 s    no error, every cover reached
lane        12,239,668    180 s   no error, every cover reached
lane_wheel  110,647       189 s   no error, every cover reached
==========  ============  ======  ====================================

The times were taken with two threads on a machine shared with other jobs.
``runs/2026-12-21-murphi.md`` records the runs of the arbiter and lane
models, the self-test and the runs that shaped them, and
``runs/2026-12-21-lane-schedule.md`` and ``runs/2026-12-22-lane-wheel.md``
those of the bounded-work lane model.
