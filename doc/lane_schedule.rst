Bounded-work lane schedule
==========================

This page derives the lane schedule, the ring wheel, the statistics
arithmetic, the record buffer depth and the arbiter's decisions of the
design, and the RTL follows it. :doc:`lane`, :doc:`ring`, :doc:`latency`,
:doc:`statistics`, :doc:`arbiter` and :doc:`ethernet` describe the units as
built, and the reference model gives the schedule cycle by cycle (see "How
it was checked").

One statistics lane serves all 2,048 instruments. Its SRAM wheel of four core
cycles serves one event at a time in sequence order. An event takes two wheels, and more
only while one of its horizons is still walking and the credit allows. A
walking horizon takes every read slot that no other request needs, and its
Welford unit retires two entries per cycle. Every mapped event adds 13 core
cycles to the credit and every wheel spends 4, up to a balance of 1,600
cycles, so no sequence of events can keep the wheel busy for longer than the
line brings events, plus a fixed burst. The burst is large enough for four
walks of 511 entries in a row, and the record buffers grow to 512 records to
hold it. An event whose walk the credit still cuts leaves its remaining due
entries in the window. They are the window's lag, the update flags it and a
counter counts it, and later events of the instrument retire them.

Each wheel has a deselect cycle after its write slot, so the FPGA never
drives the data bus into a read. The lane keeps the exact sum of squares
of the price beside the exact price sum, so the state behind the mean and
M2 carries no rounding error, and M2 still follows Welford's recurrence,
carried out in integers. Only the update rounds, once, to its fields. An update slot carries a lap bit from steering to the
formatter, and a delivery and the pop of a duplicate share one arbiter
decision.

This change fixes review rows S1, T1, T3, T4 and T5 of :doc:`design_review`
together, because all five sit in the schedule, the arithmetic and the wheel.
Rows W1 to W23 of the same table come from a review of an earlier version
of this page, and this version answers them.

One lane
--------

An event holds the wheel from its acceptance to its end, so the wheel works
on one event at a time, and four lanes would each be idle at least three
quarters of the time. One lane therefore replaces the four lanes of
:doc:`lane`. Its pointer, window, sum and M2 macros each hold 2,048 words in
four banks of 512. Index bits 1:0 select the bank (the lane of the design as
built) and bits 10:2 the word, so the macros keep their EBRs and widths. An
event reads one word of every macro in its acceptance cycle, and the bank of
the index selects the read data in the next cycle. Only one event writes at
a time, so a macro sees at most one write per cycle. A sweep writes the same
word of all four banks in each cycle, so it still takes 512 cycles and the
record buffer bound keeps its sweep stall.

The design then holds one set of four horizon units, Welford units, update
dividers and forwarding registers instead of four: 31 multipliers instead of
124, and about 30,000 fewer LUT sites (see "Cost"). Steering hands every
mapped event to the one lane queue in sequence order, so no order FIFO is
needed, and the trace capture and the snapshot see one lane. The schedule,
the credit, the latency and every update are those of the rest of this page,
and the reference model gives them unchanged, since none of them depends on
how the state is split between lanes. Forwarding now refers to the previous
event of the whole feed: an event continues from the horizon registers only
when its index equals that event's index ("Forwarding").

Changes from the four-lane design
---------------------------------

The table lists, document by document, what this schedule changed in the
design of four lanes that came before it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Document
     - Change
   * - :doc:`ring`
     - The wheel becomes four core cycles with two read slots in cycles 0,
       2 and 3 and a write slot and a deselect in cycle 1 ("Wheel"). It
       starts when an event needs it and belongs to that event, so
       ``wheel_slot`` leaves the lane interface. The toggle behind it stays,
       set at configuration and never reset, together with its falling-edge
       sampler on the sram side, because the sram side still needs the 2:1
       phase of every crossing ("Phase of the sram side"). The owning lane
       presents up to two requests per core cycle, each answered
       ``SRAM_RT`` = 6 cycles later. A new output ``sram_ce_n`` deselects the
       SRAMs in every cycle without an access. The write-to-read margin
       becomes +6.0 ns.
   * - :doc:`lane`
     - One lane of 2,048 instruments in four macro banks replaces the four
       lanes ("One lane"). The acceptance rule, the wheel count and the credit replace the
       per-horizon acceptance conditions ("Events on the wheel"). Horizons
       decide in cycles 1, 2, 3 and 5 of the first wheel, walk reads are
       speculative and take every free read slot, results are checked in
       the cycle the response register holds them, and the Welford unit
       takes two removal ops per cycle ("Schedule of one event"). A cut walk
       leaves lag ("Lag"). The mean macros hold the price sum ``S``, the M2
       macros the sum of squares ``T``, the reciprocal table goes, and each
       window keeps seven more timestamp bits of its oldest entry ("State").
       Forwarding, the macro write cycles and the sweep follow
       "Forwarding". The update record and the snapshot follow "Formats and
       registers".
   * - :doc:`latency`
     - A lane accepts on any core cycle, and ``L`` follows "Latency". The
       receive term of the pin-to-pin uncertainty falls from 40 ns to one
       core cycle, so the total becomes 28 ns, once the arbiter follows
       "Arbiter decisions". The formatter's merge cadence starts when an
       update arrives instead of following ``wheel_slot``.
   * - :doc:`budget`
     - The SRAM load, the record buffer derivation, the EBR and the
       multiplier counts follow "Budget" and "Cost". The stall list of the
       record buffer gains the credit burst and loses the longest walk.
   * - :doc:`statistics`
     - The window keeps ``S`` and ``T`` instead of ``M`` and ``Q``, and
       Welford's steps follow "Arithmetic". The due test compares full ages,
       because an entry may stay in a window past ``H_3``.
   * - :doc:`formats`, :doc:`interface`
     - Bit 31 of a horizon block carries the lag flag. The mean and M2 in
       the update are exact before their final rounding. The snapshot shows
       ``S`` and ``T``. Counter 24 counts lagging updates. ``sram_ce_n`` joins
       the pin table on bank 1. ``GAP_TIME`` keeps its limit of 2,840 cycles.
   * - :doc:`arbiter`
     - A delivery and a pop that delivers nothing share one decision, and a
       decision is skipped only for a change on a port that it pops
       ("Arbiter decisions"). Steering hands every mapped event to the one
       lane queue and numbers update slots modulo 512. The window ``W`` stays 256 records.
   * - :doc:`ethernet`, :doc:`units`
     - Each record buffer holds 512 records in six EBRs. The lane to
       formatter interface carries the 9-bit slot, and the formatter
       discards an update whose slot the release pointer has passed ("Lap
       bit").
   * - :doc:`host`, :doc:`units`
     - The counter bank takes 25 counters, so its round is 25 cycles and
       ``count_amount`` has 25 fields.
   * - :doc:`clocks`
     - An sram reset and configuration hold ``sram_ce_n`` high.

Wheel
-----

The ring controller runs wheels of four core cycles, which is eight SRAM
cycles. Core cycle ``k`` of a wheel holds SRAM cycles ``2k`` and ``2k + 1``.

==========  ===========================  ===================================
Core cycle  SRAM cycles                  Use
==========  ===========================  ===================================
0           0, 1                         two reads
1           2, 3                         write or deselect, then deselect
2           4, 5                         two reads
3           6, 7                         two reads
==========  ===========================  ===================================

A wheel belongs to one event, and wheels run back to back while events
follow each other. The controller starts a wheel in the cycle after an event
is accepted, so a wheel can begin on any core cycle. When no wheel runs,
every SRAM cycle is a deselect. Only the second wheel of an event writes.
Every read slot that the event does not use is a deselect as well.

With the deselect after every write, the SRAMs turn their outputs on 10 ns
later than in the write-to-read row of the interface budget in :doc:`ring`,
so that row becomes 1.3 + 0.2 + 10 - 5 - 0.5 = +6.0 ns. A read still
precedes the write in the next SRAM cycle, with the read-to-write margin of
+1.1 ns that the wheel has today. A deselect needs the chip enable, which
the board straps today, so the change adds ``sram_ce_n`` (one ball on bank
1, which :doc:`pins` keeps for further SRAM controls).

==================================  ===================  ====================
Figure                              Value                Derivation
==================================  ===================  ====================
reads per wheel                     6                    cycles 0, 2, 3
read rate while a wheel runs        75 M/s               6 per 80 ns
events per second, at most          6.25 M               two wheels each
events per second at the full line  3.73 M               :doc:`budget`
==================================  ===================  ====================

Phase of the sram side
~~~~~~~~~~~~~~~~~~~~~~

Every crossing register of the ring controller loads at phase 0, the sram
edge midway between two core edges (:doc:`ring`, "Round trip"). The wheel
no longer needs ``wheel_slot``, but the sram side still needs to know which
of its two edges is phase 0, because an sram reset or a configuration
releases it on either edge. The toggle that drives ``wheel_slot`` today
therefore stays, set at configuration and never reset, and so does its
sampler on the falling sram edge (the "core rise to sram fall" path of
5 ns). The sram side counts phase from the sampled toggle instead of four
slots, and the rule of :doc:`ring` that nothing crosses after an sram
reset until the phase has been seen twice stays as it is.

An sram reset and configuration hold ``sram_ce_n`` high, like ``sram_we_n``.
A chip enable held low through a reset would turn the deselect after a
write into a read, and the SRAMs would drive the bus while the write's data
phase finishes.

Events on the wheel
-------------------

Acceptance
~~~~~~~~~~

Steering pushes mapped events into the lane queue in sequence order. The
wheel sequencer accepts the event that heads the queue in cycle

    c = max(q, c_prev + 4 w_prev)

where ``q`` is the first cycle in which the event heads the queue with
no sweep pending or running, ``c_prev`` is the acceptance cycle of the
previous event and ``w_prev`` its number of wheels. The event's first wheel
starts in cycle ``c + 1``, which this page calls cycle 0 of the event. The
end rule below leaves every
register, unit and macro word ready for an event that starts ``4 w``
cycles later, so no other condition is needed. The lane raises ``accepted`` in cycle
``c``.

Wheel count and credit
~~~~~~~~~~~~~~~~~~~~~~

An event takes at least two wheels. In the last cycle of each wheel from
the second on, it either ends or takes one more wheel (see "End of an
event"). The number of wheels it may take comes from a credit balance ``B``
of core cycles, kept by the sequencer:

    w_max = floor((B + 13) / 4),    B' = min(1600, B + 13 - 4 w)

``B`` is 1,600 after a core reset, and a sweep leaves it as it is, because a
refill there would let one busy period spend the cap twice. ``B'`` is never negative
because ``w <= w_max``, and with ``B = 0`` an event still gets three wheels.
The largest ``w`` is 403, when ``B`` is 1,600. Over any run of consecutive
mapped events the wheels therefore take at most 13 cycles per event plus
1,600 in all, which "Budget" turns into the record buffer bound.

The cap is set by S1 as the review states it. A walk of 511 entries takes
88 wheels (352 cycles), which an event gets while ``B >= 352 - 13 = 339``.
Each walk lowers ``B`` by 339, so the fourth walk in a row still gets its
wheels when the cap is at least ``3 x 339 + 339 = 1,356``. The cap of 1,600
leaves 244 cycles for other long walks among them.

Schedule of one event
---------------------

Cycles in this section count from cycle 0 of the event's first wheel,
which is one cycle after its acceptance.

=========  ==================================================================
Cycle      Step
=========  ==================================================================
-1         Accept. The pointer, window, sum and M2 macros are read at the
           index, unless the previous event had the same index.
0          Compare the timestamp with the last one and form the clamped
           ``t`` and the ages of the cached entries.
1, 2, 3,   Horizon 0, 1, 2, 3 decides from its cached entries ``c0`` and
5          ``c1`` and asks for the entries it needs.
next read  The entries asked for at a decision are read, two slots in one
cycle      cycle: cycles 2, 3, 4 and 6.
5          The second wheel's write slot writes the new entry at ``head``.
s + 6      The response register holds the word read in slot ``s``. A walk
           entry is checked in this cycle.
s + 7      The word, or the check result, is in the horizon's registers.
from d+1   Removal ops issue, up to two per cycle per horizon, oldest first,
           and the insertion in a later cycle.
4w - 1     The event ends or takes one more wheel.
I + 13     Update issued, where ``I`` is the latest insertion op.
=========  ==================================================================

Decision
~~~~~~~~

The decision table of :doc:`lane` ("Decision") stays. A horizon that
removes only ``c0``, by time or forced out of a full ring, reads offset 2 for
its cache. When ``c0`` and ``c1`` are both due and ``n >= 3``, it removes both,
reads offsets 2 and 3 and walks, with the walk reads of "Read slots" in
place of two reads in flight. Offsets count from the oldest entry before
the event.

Read slots
~~~~~~~~~~

In each read cycle of the event's wheels, the two slots go first to the
entries asked for at decisions and at walk ends, lowest horizon and lowest
offset first, a request made in cycle ``x`` being eligible from ``x + 1``.
Slots left over go to walk reads, one to each walking horizon in a pass,
lowest horizon first, so two walking horizons take one slot each and a
horizon that walks alone takes both slots of a read cycle. A walking horizon reads
offsets 4, 5 and on in order, once offsets 2 and 3 are read, without
waiting for results, until a result shows an entry that is not due or the
window ends. The reads beyond the end are wasted. When the first entry that
is not due, at offset ``E``, is known, offset ``E + 1`` is asked for unless
it has been read, and that request is eligible in the cycle in which the end
becomes known. A walk that runs alone reads 6 entries a wheel, so 511
entries take 88 wheels.

End of an event
~~~~~~~~~~~~~~~

In the last cycle ``4w - 1`` of wheel ``w - 1`` (``w >= 2``), the event ends
if every walking horizon is complete, using only results registered by that
cycle:

* the first entry not due is known at offset ``E``, and offset ``E + 1`` was
  read by the deadline slot ``4w + d_h - 7`` or lies beyond the window, or
* every entry of the window is known due.

Here ``d_h`` is the horizon's decision cycle. The deadline puts every word
that the next event uses in its registers by the next event's decision of
the same horizon. A walk that has requested every entry of its window is
not complete until the results are registered, so it may still take a
wheel for them. An event that is not complete takes wheel ``w + 1`` if
``w + 1 <= w_max``. Otherwise the credit cuts it: each horizon that is still
walking removes the longest prefix of entries known due that leaves the two
entries after it read by the deadline, and keeps those two as ``c0`` and
``c1``. The due entries it keeps are its lag.

The end rule looks only backwards, so an event whose walk ends early in a
wheel may still take that wheel and end in the next one.

Ops and issue
~~~~~~~~~~~~~

A removal op issues when its entry's result is in the registers, or one
cycle after the decision for ``c0`` and ``c1``, up to two per cycle and in
offset order. The insertion issues in the cycle after the horizon's last
removal, and no earlier than one cycle after the removals are known: the
decision, the check that found the end, or the end of the event for a cut
walk. The update is issued 13 cycles after the latest insertion of the four
horizons.

Every insertion comes by cycle ``4w``. Results reach a horizon at most two
per cycle, because a read cycle has two slots, so its removal ops never
queue and each issues in the cycle its result is registered, by ``4w - 1``
at the latest. The removals of ``c0`` and ``c1`` issue together in
``d_h + 1``. The end of a walk is known by ``4w - 1``, so the insertion
follows by ``4w``, and a horizon that only decides inserts by
``d_h + 2 <= 7``.

Lag
---

The lag of a window is the number of its entries that are due at the
instrument's last timestamp but still in the window. Due entries form a
prefix of the window because clamped timestamps never fall, so a window
lags exactly when its oldest entry is due. The reference model defines the
lag bit for bit as the count of due entries after each event (``work.lag``).

The lane flags the chosen horizon's lag in the update (bit 31 of the
horizon block, see "Formats and registers"), and counter 24 counts the
updates so flagged. A later event of the instrument finds the lagging
entries due and retires them first, under its own credit. A window that
lags keeps its entries in ``n``, the sums and ``T`` until then, and so does
its snapshot.

An entry may stay in a window past ``H_3`` while it lags, so the 24-bit age
test of :doc:`statistics` no longer suffices. Every entry of a window is
less than ``511 H_h < 2^31`` ticks older than the instrument's last
timestamp, because consecutive entries of a window are less than ``H_h``
apart, so 31 bits of an age are exact. Each window keeps bits 30:24 of its
oldest entry's timestamp (horizons 0 to 2 in their window macro, horizon 3
in the seven free bits of the pointer macro), and a walk extends each entry
it reads from the one before it. The due test is
``(t - ts) mod 2^31 >= H_h``. The epoch bits must be those of the oldest
entry after the event, so the pointer word is written with horizon 3's
window word ("Forwarding"). With the epoch of the entry that the event
removed, an entry 599,900 ticks old across a 2^24 boundary would test as
``2^24 + 599,900`` ticks old, due against a horizon of 1,000,000.

Forwarding
----------

Each horizon keeps its registers (``n``, the sums, ``S``, ``T``, ``c0``,
``c1`` and the epoch bits) from the previous event. An event on the
same index as that event continues from these registers and reads none of
the index's macro words. It decides horizon ``h`` in cycle ``d_h``, the
writer's ``4w + d_h``, by which the deadline of "End of an event" has made
``c0`` and ``c1`` final. Its first op comes in cycle ``d_h + 1``, the
writer's ``4w + d_h + 1`` or later, and ``S`` and ``T`` are final one cycle
after the writer's insertion, by ``4w + 1``. The Welford unit therefore
continues from its own ``S`` and ``T`` as the lane as built continues from
its own mean and M2.

Any other event reads the macros in its acceptance cycle. Each event writes
the window, sum and M2 words of horizon ``h`` in cycle ``4w + d_h + 1``
(``4w + 2``, ``4w + 3``, ``4w + 4`` and ``4w + 6``), and the pointer word,
with horizon 3's epoch bits, in cycle ``4w + 6`` with horizon 3's words.
Two events end at least eight cycles apart, so a macro sees at most one
write per cycle. An event that reads the words of its index from the macros
after an event on the same index follows at least one other event, which
takes two wheels, so it is accepted in cycle ``4w + 7`` or later of the
writer and finds them written. A read in the cycle after a write returns the
new word, as :doc:`lane` states for the macros.

A sweep and a core reset void the forwarded registers, so the first event
after either reads the cleared macros even when its index equals that of
the last event before. A snapshot reads all macros of an instrument in a
cycle that is not an acceptance cycle, and the event boundary rule of
:doc:`lane` ("Snapshots") stays, with an event's last macro write in its
cycle ``4w + 6``.

Latency
-------

``L`` counts core cycles from the acceptance cycle to the cycle in which
``upd_valid`` is high:

    L = 1 + max(I_0, I_1, I_2, I_3) + 13

with ``I_h`` counted from cycle 0 as above. ``I_h`` depends on the event's own
work and on the wheels that the credit allows, both of which the event
sequence decides. Some values, each worked in ``tests/cases/wheel-cases.json``:

=======================================================  =======  =====
Event                                                    Wheels   L
=======================================================  =======  =====
no window holds an entry                                 2        20
``c0`` leaves every window                               2        21
``c0`` and ``c1`` leave horizon 0, offset 2 not due      3        23
66 due entries of 100 in horizon 0, three wheels         3        26
66 due entries of 100 in horizon 1, three wheels         3        26
7 due entries of 8 in horizon 0, credit ample            3        26
6 due entries of 8 in horizon 1, credit ample            4        27
=======================================================  =======  =====

Every insertion comes by cycle ``4w``, so ``L <= 4w + 14``. The longest
event takes 403 wheels, and its ``L`` is at most 1,626. The update is
issued exactly ``L`` cycles after the acceptance, and no wheel phase enters
``L``, because the wheel starts with the event.

The wheel starts on the cycle after the acceptance, so no wait for a
wheel phase lies between the receive synchronizer and the acceptance. The
synchronizer uncertainty of :doc:`latency` becomes:

==========================  ========  =======================================
Crossing                    Bound     Cause
==========================  ========  =======================================
receive, rx to core         20 ns     synchronizer
transmit, core to tx        8 ns      synchronizer into the tx clock
total                       28 ns
==========================  ========  =======================================

This holds only if every cadence between the two synchronizers starts with
its work, and if nothing that the other copy does moves a delivery. The
formatter's merge, which takes an update every two cycles, must therefore
start its cadence when an update arrives, since an update can now be issued
on either phase of a free-running cadence. The arbiter must deliver as in
"Arbiter decisions". As built, a duplicate popped ahead of a delivery can
move it by tens of cycles, depending only on when the other copy's head
became visible (review row W21), and the 48 ns of :doc:`latency` does not
hold either in that case.

Arbiter decisions
-----------------

The decisions of :doc:`arbiter` ("Decisions") keep their rules and their
order, with two changes.

* When rule 4 delivers a record, the same decision also pops one head of
  the other port if rule 1, 2 or 3 applies to it. Rules 1 to 3 take a
  decision of their own only when no record can be delivered.
* A decision is skipped when ``head_valid``, ``next_valid``, ``in_reset`` or
  the liveness changed between the two cycles on a port whose head it
  delivers. A change on the other port only takes that port's pop out of
  the decision.

The cycle in which a record is delivered then depends on its own port's
records, ``E`` and the lane queues, never on the arrival of the other copy.
The records delivered, dropped and counted are the same as today: a head
that rule 1, 2 or 3 pops together with a delivery is popped by the same rule
one decision earlier today, and the delivery of the other port's current
head does not change which rule applies to it. The arbiter's Murphi model
fires each pop as a step of its own, so a combined decision is the same
pair of steps in the order that the rules give today. Duplicates no longer
take decisions ahead of deliveries, which removes them from the record
buffer bound as well.

Arithmetic
----------

State
~~~~~

=================  ========================  ====================================
Name               Width                     Meaning
=================  ========================  ====================================
``n``              unsigned 10               count, 0 to 512
``sum_volume``     unsigned 21               sum of volume over the window
``sum_flow``       signed 21                 sum of flow over the window
``S``              signed 34                 sum of price over the window
``T``              unsigned 56               sum of price squared over the window
=================  ========================  ====================================

``S`` replaces ``M`` in the mean macros at the same width, and ``T`` replaces
``Q`` in the M2 macros. ``|S| <= 512 x 2^23 = 2^32`` and
``T <= 512 x 2^46 = 2^55``. The reciprocal table goes, because no step
divides.

Welford steps
~~~~~~~~~~~~~

Write ``G = n M2``, which is the integer ``n T - S^2``. With ``V = n x - S``,
where ``S`` and ``n`` are taken before the step, Welford's recurrence
becomes, in integers:

* Insertion into ``n >= 1`` entries: ``G' = G + (G + V^2) / n``, and ``G' = 0``
  into an empty window.
* Removal from ``n >= 2`` entries: ``G' = G - (G + V^2) / n``, and ``G' = 0``
  when one entry or none is left.

Both divisions are exact, because ``G + V^2 = n (T + n x^2 - 2 x S)``, and
the quotient is the change of ``n T - S^2`` that ``T' = T +- x^2`` and
``S' = S +- x`` give. The lane therefore runs the recurrence as those two
additions, with no rounding and no division in the loop, and forms
``G = n T - S^2`` only for the update. M2 of a window is ``G / n``
exactly. ``model/lsws_model/stats.py`` runs the recurrence on ``G`` with its
exact divisions and checks after every step that ``G`` equals ``n T - S^2``.

The step has no loop through a multiplier: ``S``, ``T`` and ``n`` change by
adders. Each removal or insertion needs ``x^2``, which is formed from
``|x|`` split into 12-bit halves in three MULT18X18D, and a horizon unit has
two such squarers so that it takes two removal ops per cycle. The insertion
uses one of them in its own cycle.

The mean in an update is ``S / n`` in s24.8, rounded half up, which is
``floor((512 S + n) / (2 n))``, and 0 for an empty window. The M2 field is
the binary32 value nearest to ``G / n``, ties to even, and 0 for a window of
one entry or none. The case of review row R4 (insert 0, 0 and 1, remove the
1) gives a mean of 0 and an M2 of 0.

For the update the lane forms ``G = n T - S^2`` in seven MULT18X18D (three
for ``S^2`` from ``|S|`` in halves of 17 and 16 bits, four for ``n T``),
normalizes ``G`` and divides it by ``n`` to 26 bits and a sticky bit.
The lane has two mean dividers of 11 cycles (radix 8) and two M2 dividers
(radix 16, 7 cycles behind two cycles of products and one of
normalization), and uses each pair in turn. Every division starts 12 cycles
before the issue, when ``S`` and ``T`` of the last insertion are final.
Two events with one event between them issue at least
14 cycles apart: the later one is accepted at least ``4w + 8`` cycles after
the earlier one, and ``20 <= L <= 4w + 14``. A divider is therefore free
again 3 cycles before its next division starts. Divisions that start at an
insertion instead can meet, because the insertion cycle varies with the
event (``tests/test_wheel.py``, ``test_forwarding_check_sees_the_old_rules``).

Bound on the error of M2
~~~~~~~~~~~~~~~~~~~~~~~~

``G`` is exact after every step, so M2 as the lane keeps it and as the
snapshot shows it (``S``, ``T`` and ``n``) equals the exact M2 of the
window's entries:

    ``|M2 - exact| = 0 <= n / 16`` tick squared

for every window, every event sequence and every run length. Nothing
accumulates, so the bound needs no assumption on the prices, the spread or
the length of the run. The update then rounds ``G / n`` once to binary32,
within ``2^-24`` of M2 relative, by the rule of :doc:`formats`, and that
rounding does not carry into the next event.

The model meets this on the worst patterns, ten million events each, with
windows that never empty (``make model-drift-long``, :doc:`model`, run on
the code of this page):

====================  ==========================  =============
Prices                Largest ``|M2 - exact|``    Run time
====================  ==========================  =============
walk near 100,000     0                           764 s
walk near 8,388,407   0                           772 s
walk near -8,388,408  0                           775 s
bid-ask pairs         0                           716 s
both ends of range    0                           773 s
====================  ==========================  =============

The five patterns ran three at a time and took 1,545 s in all. The
largest exact M2 was 3.6 x 10^16 tick squared, at both ends of the range.

The walks use horizons of 64, 1,024, 16,384 and 4,194,303 ticks and events
0 to 8 ticks apart, and every price moves by -3 to +3 ticks per event. The
bid-ask pairs come 67 ticks apart with prices ``p`` and ``p`` +14 or -14 in
turn, and horizons of 600, 4,288, 17,152 and 4,194,303 ticks, so horizon 0
holds 17 and 18 entries in turn. The last pattern draws every price from
within 3 ticks of -8,388,608 or 8,388,607. After the first 1,000 events no
window holds fewer than 9 entries. The three walks give the same M2,
because M2 does not depend on the price level, but they reach the largest
``S`` and ``T`` at the top and the bottom of the range.

Lap bit
-------

Steering counts update slots modulo 512, the low 8 bits being the slot and
bit 8 its lap, the same count as the formatter's ``slot_release``. The event
carries the 9-bit slot through the lane to ``upd_slot``. The formatter
stores an update of slot ``n`` only while ``(n - slot_release) mod 512`` is
below 256. An update whose slot the release pointer has already passed, the
late update of a dropped frame, is discarded and counted in counter 19
(updates dropped). The real update of that slot's next lap then finds the
slot free. ``tests/cases/slot-lap.json`` works the case of review row T5
both ways.

Formats and registers
---------------------

Horizon block of an update:

=======  =================================================================
Bits     Field
=======  =================================================================
63:32    mean of price, s24.8, ``floor((512 S + n) / (2 n))``
31       lag: the horizon's window still holds a due entry
30:0     M2 of price as IEEE 754 binary32 nearest to ``G / n``, ties to
         even, without its sign bit, which is always 0
=======  =================================================================

Snapshot words of horizon ``h``, replacing the mean and M2 words:

==============  ==================  ==============================  ==============
Address         Name                Contents                        Model key
==============  ==================  ==============================  ==============
0x024C + 32 h   ``SNAP_SUM_LO``     ``S``, 31:0                     ``sum_price``
0x0250 + 32 h   ``SNAP_SUM_HI``     ``S``, 63:32, sign-extended     ``sum_price``
0x0254 + 32 h   ``SNAP_SQ_LO``      ``T``, 31:0                     ``sum_square``
0x0258 + 32 h   ``SNAP_SQ_HI``      ``T``, 55:32, zero-extended     ``sum_square``
0x025C + 32 h                       0
==============  ==================  ==============================  ==============

You get M2 from a snapshot as ``T - S^2 / n``, exactly.

New counter:

==  ==============================================================
k   Counter
==  ==============================================================
24  lagging updates, at 0x0160: issued updates with the lag flag set
==  ==============================================================

The counter bank of :doc:`host` then moves 25 counters, one per cycle, so
each counter reaches the bank once every 25 cycles, and ``count_amount``
carries 25 fields of 6 bits.

New pin: ``sram_ce_n``, output, LVCMOS33, bank 1, launched like ``sram_we_n``
by an ODDRX1F with ``D0 = D1``, low for every read and write slot, and high
from configuration and during an sram reset.

Budget
------

Record buffer
~~~~~~~~~~~~~

Each port's record buffer holds 512 records, in 1,024 rows of 108 bits at
1,024 x 18, which is six EBRs, three more than today. The depth stays a
power of two, so the Gray pointer still changes one bit at the wrap.

This bound holds for every event sequence at the full line, with 44-record
frames back to back on both ports. A full frame occupies 589.6 core cycles
on the wire, and its records become visible together once it has passed its
FCS. Write ``v_i`` for the cycle in which record ``i`` becomes visible and
``c_i`` for its acceptance. A record reaches its lane queue at most
``delta = 10`` cycles after it becomes visible when the arbiter and the map
are idle (two for the arbiter's decision, five for the map, three for
steering and the queue), and the RTL must keep it so.

Take the latest record ``j <= k`` at or before which the wheel was idle. The
wheel has been busy since, so

    c_k <= v_j + delta + A + G + sum over i = j .. k-1 of 4 w_i

where ``G`` is every stall in between: arbiter waits for a late copy, at most
``GAP_TIME``, and the clearing sweep of a horizon change, 512 cycles.
``A = 30`` cycles covers what the line model does not simulate: the drain
of the last update before a sweep (at most 14 cycles after the last wheel,
from ``L <= 4w + 14``, and 6 for the handshake), the gap decision (8) and the
second row of a record read (2). The credit bounds the sum by
``13 (k - j) + 1600``. Records ``j`` and ``k`` lie in frames ``f_j <= f_k``, so
``k - j <= 44 (f_k - f_j) + 43`` and ``v_k - v_j >= 589.6 (f_k - f_j)``. Then

    c_k - v_k <= delta + A + G + 1600 + 13 x 43 + (13 x 44 - 589.6)(f_k - f_j)
             <= 10 + 30 + G + 1600 + 559 = 2,199 + G

With one gap time of 2,840 cycles and one sweep, ``c_k - v_k <= 5,551``. A
buffer holds the frame it is receiving (44 records) and the visible records
that have not yet been accepted, which became visible in the last 5,551
cycles and so belong to at most ten frames, 440 records. That is 484
records, below 512, with 345 cycles to spare on the delay (10 x 589.6 =
5,896). ``GAP_TIME`` therefore keeps its limit of 2,840 cycles, and the skew
between the copies that the design tolerates stays about 212 records.

Duplicates of the other copy take no decision of their own while a record
can be delivered ("Arbiter decisions"). As built they would add up to 44
decisions, 88 cycles, for the frame of a copy that lags by one frame time,
which the 345 cycles would still cover. Unmapped records take the arbiter
two cycles each and no wheel, which the 13 cycles per record cover.
``model/lsws_model/line.py`` runs the same steps record by record, and the
tests below check the largest buffer and the largest delay against these
figures (``line.delay_bound`` and ``line.records_bound``).

The window ``W`` of the arbiter stays 256 records. It bounds how far a head
may lie from ``E``, which is the skew between the copies plus any gap, and
not the backlog, because both copies wait behind the same ``E``.

Lag in the review cases
~~~~~~~~~~~~~~~~~~~~~~~

Lag is zero in every case below except those that prime more instruments
than S1 does. The figures come from ``pytest tests/test_wheel.py
-s`` on the model of this page.

================================  =========  ===========  ===========  ========
Case                              Events     Lag          Cycles per   Largest
                                             (events)     event        buffer
================================  =========  ===========  ===========  ========
R1 Poisson, power-on              1,320      0            9.58         88
R1 paired, power-on               1,320      0            9.95         88
R1 frame-bunched, power-on        1,320      0            8.56         88
R1 burst then sparse, power-on    1,320      0            8.68         88
R1 Poisson, 100 to 8,000          1,320      0            11.25        88
R1 paired, 100 to 8,000           1,320      0            11.63        88
R1 frame-bunched, 100 to 8,000    1,320      0            9.16         88
R1 burst, sparse, 100 to 8,000    1,320      0            9.49         88
bursts, power-on                  264 to     0            8.43 to      88 to 95
                                  2,132                   8.67
bursts, 100 to 8,000              264 to     0            9.01 to      88 to 108
                                  2,132                   9.22
R5, change at full line           3,520      0                         90
R1, R3, R4, short cases           11,174     0
S1 (``make sim-s1`` case)         3,372      0
S1 as stated                      1,764      0                         162
S1 as stated, gap wait, sweep     1,764      0                         426
S1, 16 primed in one bank         32         30                        76
S1, 512 primed in one bank        1,024      1,022                     197
S1, 512 primed, gap wait, sweep   1,024      1,022                     447
silent feed, 256 primed           512        504                       197
================================  =========  ===========  ===========  ========

The cycles per event are the wheel cycles divided by the events, against
13.4 at the full line. The R1 cases run one instrument at the full line.
The short cases are ``top-short``, ``top-arbiter`` and ``top-resets``, run
through the whole model with revision 2. "Bursts" are one instrument at the
full line with bursts of 44, 100, 128, 200, 256 and 511 events one tick
apart, each followed by as many events 66 ticks apart, at both horizon
sets. "S1 as stated" primes four instruments of one bank (index bits 1:0
equal) as the ``sim-s1`` case does, walks them back to back and then runs 40 frames of other
instruments. A gap wait of 2,840 cycles and a sweep placed before the first
walk give the largest delays: 5,082 cycles for S1 as stated and 5,518 for
512 primed instruments, inside the bound of 5,551.

The rows of 16 and 512 primed instruments fill horizons 1 to 3 with 511 due
entries each, a state that no event sequence reaches at the power-on
horizons, because ``H_3`` is at least four times ``H_1``. The top-level cases
(``make sim-s1-16``, ``make sim-s1-512``) prime horizon 3 alone, as S1 does,
and then 24 of 32 and 1,016 of 1,024 events lag (``make model-bounded``).

Where lag is not zero, the feed carries more primed instruments than the
credit can serve in a row: S1 with 16 or 512 primed instruments whose horizons 1
to 3 all hold 511 due entries, and a feed that falls silent for most of
``H_3`` and then carries the full line to 256 primed instruments with all
but their newest entries due. The first events walk their windows out, and
once the credit is spent every event leaves horizon 3 lagging, by up to
509 entries. No record is lost.

Device resources
~~~~~~~~~~~~~~~~

A horizon unit takes six MULT18X18D (two squarers) and the update divider
six, so the lane takes 30 of 156. The macros keep their 160 EBRs, the four
reciprocal tables (8 EBRs) go, and the record buffers gain six, so the design
takes 197 - 8 + 6 = 195 EBRs of 208 with the trace capture and the snapshot,
and 197 with the 24-byte update.

Cost
----

The figures below are the estimates made before the RTL, from the block
figures of the four-lane design and the logic that the change adds and
removes. The lane as built is about twice as large: 29,250 LUT sites and
12,454 flip-flops out of context (:doc:`lane`, "Resources and timing"),
each horizon unit about 5,100 LUT sites, and the update divider 1,817.

==================  =======  ===========  ========  ==========================
Resource            Budget   One lane as  Change    Where
                             built
==================  =======  ===========  ========  ==========================
LUT sites           8,000    11,246       +3,060    see below
FFs                          9,867        +700      op pipelines, speculative
                                                    walk, dividers
EBR                 40 + 2   42           +118      the macros of all four
                                                    banks, no reciprocal table
MULT18X18D          24       24           +7        squarers and ``G``
==================  =======  ===========  ========  ==========================

==========================================  ======  ============================
Block                                       Change  Reason
==========================================  ======  ============================
Welford unit (each of four, 740 today)      -340    two squarers' adders and the
                                                    ``S`` and ``T`` adders
                                                    replace the mean loop and
                                                    its products
horizon unit (each of four, 1,730 today)    +200    walk scoreboard of up to 16
                                                    reads, end rule, 31-bit ages
lane top (2,280 today)                      +240    two requests per cycle,
                                                    credit and wheel count,
                                                    lag flag, lap bit
bank select of the macro read data          +2,650  1,325 bits, two LUT4 each
mean dividers                               +200    two radix-8 dividers
M2 path, replacing ``m2_float`` (270)       +730    ``G`` adders, normalizer, two
                                                    radix-16 dividers, rounding
old walk and slot bookkeeping               -200    removed
==========================================  ======  ============================

The lane's budget of the requirements is per lane of four. Against the four
lanes of the design with the trace capture and the snapshot (59,277 LUT
sites, ``runs/2026-12-21-pnr-fourth.md``, 11,246 per lane) one lane of
about 14,300 LUT sites leaves the design at about 29,600 sites, 35% of the
device. The Welford unit and the M2 path are synthesized alone
(``synth_ecp5 -nowidelut``) before their RTL is adopted, and the lane's
figure is measured as soon as it exists. The ring controller loses its
four-lane wheel and gains the lane's request path, which is taken as no
change. The floorplan gives each horizon unit six multipliers, as today,
and the update path seven.

How it was checked
------------------

The reference model gives the schedule. ``Statistics``, ``Device`` and
``scenario.run`` take ``revision=2`` for this page, which the top-level
cases compare with the RTL, and ``revision=1`` for the four-lane design
that came before it. ``model/lsws_model/wheel.py`` gives the schedule of
one event cycle by cycle (``plan``), the credit and the timing of
forwarding, macro words and dividers over a run of events
(``lane_hazards``), ``line.py`` the record buffer at the full line and
``slots.py`` the update slots with and without the lap bit.
``tests/test_wheel.py`` holds the tests that this page cites, and ``make
test-model`` runs them with the others. ``make model-test-planted`` changes
one expected value at a time in the case files and sees each caught.

``formal/murphi/lane_wheel.m`` checks the schedule in Murphi
(:doc:`formal`, "Bounded-work lane model") with two read slots per read
cycle, walk slots shared in passes, the credit kept through a sweep with
its cap scaled to 7, forwarding from the previous event and the deselect
after the write. It explores 110,647 states in 199 s with no error (``make
model``, ``runs/2026-12-22-lane-wheel.md``), and ``make model-selftest``
sees it catch five planted faults. Three faults (decisions not staggered, a
cut that keeps unread entries, a sweep that refills the credit) cannot be
seen at its sizes (``make model-equivalent``), and the reference model's
tests cover the last of them.

The RTL follows this page. The lane testbench compares every update, slot,
latency and acceptance cycle of the lane with the model (``make
lane-all``), the update divider is compared bit for bit (``make
lane-divider-test``), the ring controller is checked at the SRAM balls
(``make ring-unit``), and the top-level cases compare every update frame,
update, latency and counter with the model's revision 2 (:doc:`verification`).
The whole design is placed and routed in ``runs/``. Nothing has run on a
board.
