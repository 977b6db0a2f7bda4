Bounded-work lane schedule
==========================

This page specifies a change of the ring wheel, the lane schedule and the
statistics arithmetic, and the RTL does not follow it yet. Until it does,
:doc:`lane`, :doc:`ring`, :doc:`latency`, :doc:`budget` and :doc:`statistics`
describe the design as built, and the reference model gives both behaviours
(see "How it was checked").

The four lanes share one SRAM wheel of four core cycles, and the wheel serves
one event at a time in sequence order. An event takes two wheels, and more
only while one of its horizons is still walking and the credit allows. Every
mapped event adds 13 core cycles to the credit and every wheel spends 4, so
no sequence of events can keep the wheel busy for longer than the line
brings events, plus a fixed burst. An event whose walk the credit cuts
leaves its remaining due entries in the window. They are the window's lag,
the update flags it and a counter counts it, and later events of the
instrument retire them. Each wheel has a deselect cycle after its write
slot, so the FPGA never drives the data bus into a read. The mean becomes
the exact price sum divided by the count, and M2 follows Welford's
recurrence from that exact mean, so a window that never empties no longer
drifts. An update slot carries a lap bit from steering to the formatter.

This change fixes review rows S1, T1, T3, T4 and T5 of :doc:`design_review`
together, because all five sit in the schedule, the arithmetic and the wheel.

What changes
------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Document
     - Change
   * - :doc:`ring`
     - The wheel becomes four core cycles with two read slots in cycles 0,
       2 and 3 and a write slot and a deselect in cycle 1 ("Wheel"). It
       starts when an event needs it and belongs to that event, so
       ``wheel_slot`` and the phase finder of the sram side go. The owning
       lane presents up to two requests per core cycle, each answered
       ``SRAM_RT`` = 6 cycles later. A new output ``sram_ce_n`` deselects the
       SRAMs in every cycle without an access. The write-to-read margin
       becomes +6.0 ns.
   * - :doc:`lane`
     - The acceptance rule, the wheel count and the credit replace the
       per-horizon acceptance conditions ("Events on the wheel"). Horizons
       decide in cycles 1, 2, 3 and 5 of the first wheel, walk reads are
       speculative and take any free read slot, results are checked in the
       cycle the response register holds them, and the Welford unit takes
       one op per cycle ("Schedule of one event"). A cut walk leaves lag
       ("Lag"). The mean macros hold the price sum, the M2 macros a 72-bit
       ``Q``, the reciprocal table becomes the table ``rho``, and each window
       keeps seven more timestamp bits of its oldest entry ("State").
       Forwarding and the macro read cycles follow "Forwarding". The update
       record and the snapshot follow "Formats and registers".
   * - :doc:`latency`
     - A lane accepts on any core cycle, and ``L`` follows "Latency". The
       receive term of the pin-to-pin uncertainty falls from 40 ns to one
       core cycle, so the total becomes 28 ns. The formatter's merge
       cadence starts when an update arrives instead of following
       ``wheel_slot``.
   * - :doc:`budget`
     - The SRAM load, the record buffer derivation and the multiplier count
       follow "Budget" and "Cost". The stall list of the record buffer
       gains the credit burst and loses the longest walk.
   * - :doc:`statistics`
     - The window keeps the exact price sum ``S`` instead of ``M``, and the
       Welford steps follow "Arithmetic". The due test compares full ages,
       because an entry may stay in a window past ``H_3``.
   * - :doc:`formats`, :doc:`interface`
     - Bit 31 of a horizon block carries the lag flag. The mean in the
       update is exact. The snapshot shows ``S`` and a 72-bit ``Q``. Counter
       24 counts lagging updates. ``sram_ce_n`` joins the pin table on bank
       1. ``GAP_TIME`` must stay at or below 1,000.
   * - :doc:`arbiter`, :doc:`ethernet`, :doc:`units`
     - Steering records the lane of each event in an order FIFO so that the
       lanes take events in sequence order, and numbers update slots modulo
       512. The lane to formatter interface carries the 9-bit slot, and the
       formatter discards an update whose slot the release pointer has
       passed ("Lap bit").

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

Events on the wheel
-------------------

Acceptance
~~~~~~~~~~

Steering pushes events into the lane queues in sequence order and records
the lane of each in a 16-entry order FIFO. The wheel sequencer takes the
event that heads that FIFO from its lane's queue. It accepts the event in
cycle

    c = max(q, c_prev + 4 w_prev)

where ``q`` is the first cycle in which the event heads its lane's queue with
no sweep pending or running, ``c_prev`` is the acceptance cycle of the
previous event and ``w_prev`` its number of wheels. The event's first wheel
starts in cycle ``c + 1``, which this page calls cycle 0 of the event. The
lanes work on events one at a time, and the end rule below leaves every
register, unit and macro word ready for an event that starts ``4 w``
cycles later, so no other condition is needed. A lane raises ``accepted`` in cycle
``c``.

Wheel count and credit
~~~~~~~~~~~~~~~~~~~~~~

An event takes at least two wheels. In the last cycle of each wheel from
the second on, it either ends or takes one more wheel (see "End of an
event"). The number of wheels it may take comes from a credit balance ``B``
of core cycles, kept by the sequencer:

    w_max = floor((B + 13) / 4),    B' = min(240, B + 13 - 4 w)

``B`` is 240 after a core reset or a sweep. ``B'`` is never negative because
``w <= w_max``, and with ``B = 0`` an event still gets three wheels. The
largest ``w`` is 63, when ``B`` is 240. Over any run of consecutive mapped
events the wheels therefore take at most 13 cycles per event plus 240 in
all, which "Budget" turns into the record buffer bound.

Schedule of one event
---------------------

Cycles in this section count from cycle 0 of the event's first wheel,
which is one cycle after its acceptance.

=========  ==================================================================
Cycle      Step
=========  ==================================================================
-1         Accept. The pointer, window and sum macros are read at the index.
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
from d+1   Ops issue one per cycle per horizon, removals oldest first and
           the insertion last.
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
Slots left over go to walk reads, lowest horizon first and at most one per
horizon per cycle. A walking horizon reads offsets 4, 5 and on in order,
once offsets 2 and 3 are read, without waiting for results, until a result
shows an entry that is not due or the window ends. The reads beyond the end
are wasted. When the first entry that is not due, at offset ``E``, is
known, offset ``E + 1`` is asked for unless it has been read.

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
the same horizon. An event that is not complete takes wheel ``w + 1`` if
``w + 1 <= w_max``. Otherwise the credit cuts it: each horizon that is still
walking removes the longest prefix of entries known due that leaves the two
entries after it read by the deadline, and keeps those two as ``c0`` and
``c1``. The due entries it keeps are its lag.

The end rule looks only backwards, so an event whose walk ends early in a
wheel may still take that wheel and end in the next one. A walk that has
requested every entry of its window does not hold the event for its
results, because they arrive within the last wheel.

Ops and issue
~~~~~~~~~~~~~

A removal op issues when its entry's result is in the registers, or one
cycle after the decision for ``c0`` and ``c1``, one per cycle and in offset
order. The insertion issues one cycle after the horizon's removals are
known: the decision, the check that found the end, or the end of the event
for a cut walk. Every insertion issues by cycle ``4w + d_h``, before the
next event's first op in that unit. The update is issued 13 cycles after the
latest insertion of the four horizons.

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
lags keeps its entries in ``n``, the sums and ``M2`` until then, and so does
its snapshot.

An entry may stay in a window past ``H_3`` while it lags, so the 24-bit age
test of :doc:`statistics` no longer suffices. Every entry of a window is
less than ``511 H_h < 2^31`` ticks older than the instrument's last
timestamp, because consecutive entries of a window are less than ``H_h``
apart, so 31 bits of an age are exact. Each window keeps bits 30:24 of its
oldest entry's timestamp (horizons 0 to 2 in their window macro, horizon 3
in the seven free bits of the pointer macro), and a walk extends each entry
it reads from the one before it. The due test is
``(t - ts) mod 2^31 >= H_h``.

Forwarding
----------

Each horizon keeps its window registers (``n``, the sums, ``c0`` and ``c1``)
from the last event of its lane. An event on the same index as that event
decides from these registers, because the end rule makes them final by its
decision cycle. Any other event reads the macros in its acceptance cycle.
The window and sum words of an index are written by cycle ``4w + 6`` of the
event that last changed them. An event that reads them from the macros
follows at least one other event of the lane, which takes two wheels, so it
is accepted in cycle ``4w + 7`` or later and finds them written.
``Q`` is final seven cycles after the insertion, so each horizon reads its
``Q`` macro in cycle ``d_h + 6``, just before its first op needs it. The
writer's last insertion comes by cycle ``4w + 5`` and its ``Q`` is written
by cycle ``4w + 13``, while a reader that follows another event reads ``Q``
in cycle ``4w + 15`` or later.

A snapshot reads all macros of an instrument in a cycle in which no event
reads a macro (an acceptance cycle or a ``Q`` read cycle), and the event
boundary rule of :doc:`lane` ("Snapshots") stays.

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
6 due entries of 8 in horizon 1, credit ample            4        28
=======================================================  =======  =====

Every insertion comes by cycle ``4w + 5``, so ``L <= 4w + 19``. The longest
event takes 63 wheels, and its ``L`` is at most 271. The update is issued
exactly ``L`` cycles after the acceptance, and no wheel phase enters ``L``,
because the wheel starts with the event.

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
its work. The formatter's merge, which takes an update every two cycles,
must therefore start its cadence when an update arrives, since an update
can now be issued on either phase of a free-running cadence.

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
``Q``              unsigned 72               M2 of price times 2^16
=================  ========================  ====================================

``S`` replaces ``M`` in the mean macros at the same width, and ``Q`` fills the
72 bits of the two M2 EBRs. The mean of a window is ``S / n``, exactly.

Welford steps
~~~~~~~~~~~~~

With the mean exact, Welford's term ``(x - mean)(x - mean')`` of an insertion
into ``n`` entries equals ``V^2 / (n (n + 1))``, and that of a removal from ``n``
entries equals ``V^2 / ((n - 1) n)``, where ``V = n x - S`` is exact and ``S``
is the sum before the step. Both are ``term(V, k) = V^2 / (k (k + 1))`` with
``k = n`` or ``k = n - 1``.

* Insertion: ``Q' = min(Q + term(V, n), 2^72 - 1)``, or 0 into an empty
  window. ``S' = S + x``.
* Removal: ``Q' = max(Q - term(V, n - 1), 0)``, or 0 when the window is left
  with one entry or none, which has no spread. ``S' = S - x``.

``term`` is formed as follows. For ``k = 1`` it is ``V^2 2^15`` exactly.
Otherwise ``P = V^2`` is exact (``|V| < 2^34``), ``P`` is cut to its leading 34
bits, ``P_t = floor(P / 2^s)``, and multiplied by the table value
``rho(k) = round(2^(2e + 33) / (k (k + 1)))`` with ``e = floor(log2 k)``, a
34-bit number. The term is ``P_t rho(k) 2^(s + 16 - 2e - 33)``, rounded half up
to an integer. ``model/lsws_model/stats.py`` (``welford_term``) gives it bit
for bit, and ``recip.py`` will write ``rho`` in place of ``m(k)``.

The step has no loop through a multiplier: ``S`` and ``n`` change by adders,
and ``Q`` by one adder after the products. The unit therefore takes one op per
cycle, and a walk runs at the rate of its reads. Its products are
``n x`` (one MULT18X18D), ``V^2`` (four) and ``P_t rho`` (four).

The mean in an update is ``S / n`` in s24.8, rounded half up, which is
``floor((512 S + n) / (2 n))``, and 0 for an empty window. It is exact, so
the case of review row R4 (insert 0, 0 and 1, remove the 1) now gives a mean
of 0.
Each lane divides it with two 11-cycle dividers used in turn, since events
of one lane are at least eight cycles apart.

Bound on the error of M2
~~~~~~~~~~~~~~~~~~~~~~~~

The mean has no error, so only the terms do. ``P`` is exact while
``|V| < 2^17`` and otherwise ``P_t`` is low by less than ``2^-33`` of ``P``,
``rho`` is within ``2^-32`` of its exact value, and the final rounding is
within ``2^-17`` tick squared. One step therefore adds at most
``2^-31 T + 2^-17`` tick squared, where ``T`` is the exact term, and none for
``k = 1``. If the prices of a window lie within ``D`` ticks of each other,
``|x - mean| <= D`` and ``T <= 2 D^2``.

``Q`` is exact while a window holds one entry or none. After ``N`` steps since
then, the error is at most ``N (2^-17 + 2^-30 D^2)``, if every step errs by
its full bound in the same direction. They do not. The final roundings are
independent with zero mean, and the error of ``rho`` cancels to first order,
because an insertion into ``n`` entries is always followed, before the next
one, by a removal that brings the window back to ``n`` entries with the same
``rho(n)``. Taking every step's error as independent with zero mean, the
error after ``N`` steps has a standard deviation of at most
``sqrt(N / 3) (2^-17 + 2^-30 D^2)``. For ten million events,
``N = 2 x 10^7`` (an insertion and a removal per event) and
``sqrt(N / 3) = 2,582``, so six standard deviations stay within ``n / 16``
tick squared when

    D^2 <= 4,330 n - 8,190

that is ``D <= 21`` ticks for ``n = 2``, ``D <= 247`` for ``n = 16`` and
``D <= 1,486`` for ``n = 512``. Slowly moving prices meet this at any level of
the price range, because the error depends on ``V`` and not on the price
itself. A window whose prices spread over a large part of the range does
not: with ``D`` near ``2^24`` one step may add ``2^17`` tick squared, which is
still below ``10^-6`` of M2 but far above ``n / 16``.

The model meets the bound with a wide margin on the worst patterns, ten
million events each, with windows that never empty (``make
model-drift-long``, :doc:`model`):

====================  ===================================  ===============
Prices                Largest ``|M2 - exact| / (n / 16)``   Run time
====================  ===================================  ===============
walk near 100,000     0.033                                 725 s, the
walk near 8,388,407   0.020                                 three side by
walk near -8,388,408  0.027                                 side
====================  ===================================  ===============

The runs use horizons of 64, 1,024, 16,384 and 4,194,303 ticks and events 0
to 8 ticks apart, and every price moves by -3 to +3 ticks per event. After
the first 1,000 events horizon 0 always holds 9 entries or more, horizon 1
210 or more, and horizons 2 and 3 hold 512.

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
30:0     M2 of price as IEEE 754 binary32 of ``Q / 2^16``, without its sign
         bit, which is always 0
=======  =================================================================

Snapshot words of horizon ``h``, replacing the mean and M2 words:

==============  ==================  ==============================  ===========
Address         Name                Contents                        Model key
==============  ==================  ==============================  ===========
0x024C + 32 h   ``SNAP_SUM_LO``     ``S``, 31:0                     ``sum_price``
0x0250 + 32 h   ``SNAP_SUM_HI``     ``S``, 63:32, sign-extended     ``sum_price``
0x0254 + 32 h   ``SNAP_M2_LO``      ``Q`` (M2 times 2^16), 31:0     ``m2``
0x0258 + 32 h   ``SNAP_M2_HI``      ``Q``, 63:32                    ``m2``
0x025C + 32 h   ``SNAP_M2_TOP``     [7:0] ``Q``, 71:64              ``m2``
==============  ==================  ==============================  ===========

New counter:

==  ==============================================================
k   Counter
==  ==============================================================
24  lagging updates, at 0x0160: issued updates with the lag flag set
==  ==============================================================

New pin: ``sram_ce_n``, output, LVCMOS33, bank 1, launched like ``sram_we_n``
by an ODDRX1F with ``D0 = D1``, low for every read and write slot.

Budget
------

Record buffer
~~~~~~~~~~~~~

This bound holds for every event sequence at the full line, with 44-record
frames back to back on both ports and 256-record buffers. A full frame
occupies 589.6 core cycles on the wire, and its records become visible
together once it has passed its FCS. Write ``v_i`` for the cycle in which
record ``i`` becomes visible and ``c_i`` for its acceptance. A record reaches
its lane queue at most ``delta = 10`` cycles after it becomes visible when
the arbiter and the map are idle (two for the arbiter's decision, five for
the map, three for steering and the queue), and the RTL must keep it so.

Take the latest record ``j <= k`` at or before which the wheel was idle. The
wheel has been busy since, so

    c_k <= v_j + delta + G + sum over i = j .. k-1 of 4 w_i

where ``G`` is every stall in between: arbiter waits for a late copy, at most
``GAP_TIME``, and the clearing sweep of a horizon change, 512 cycles. The
credit bounds the sum by ``13 (k - j) + 240``. Records ``j`` and ``k`` lie in
frames ``f_j <= f_k``, so ``k - j <= 44 (f_k - f_j) + 43`` and
``v_k - v_j >= 589.6 (f_k - f_j)``. Then

    c_k - v_k <= delta + G + 240 + 13 x 43 + (13 x 44 - 589.6)(f_k - f_j)
             <= 10 + G + 240 + 559 = 809 + G

With one gap time of 1,000 cycles and one sweep, ``c_k - v_k <= 2,321``. A
buffer holds the frame it is receiving (44 records) and the visible records
that have not yet been accepted, which became visible in the last 2,321
cycles and so belong to at most four frames, 176 records. That is 220
records, below 256, with 37 cycles to spare on the delay (4 x 589.6 =
2,358.4). ``GAP_TIME`` must therefore stay at or below 1,000 cycles, the
power-on value, where the budget has so far allowed 2,840.

The earlier record buffer budget counted the 212 records of backlog as
2,840 cycles of stall. That leaves out the processing of the frame that has
just become visible, which takes up to ``13 x 43`` cycles even with no stall,
so this bound replaces it.

Unmapped records and the duplicates of the other copy take the arbiter two
cycles each and no wheel, which the 13 cycles per record cover.
``model/lsws_model/line.py`` runs the same steps record by record, and the
tests below check the largest buffer and the largest delay against these
figures.

Lag in the review cases
~~~~~~~~~~~~~~~~~~~~~~~

Lag is zero in every case below except S1 and one pattern of R1 with narrow
horizons. The figures come from ``pytest tests/test_wheel.py -s`` on the model
of this change.

================================  =========  ===========  ===========  ========
Case                              Events     Lag          Cycles per   Largest
                                             (events)     event        buffer
================================  =========  ===========  ===========  ========
R1 Poisson, power-on              1,320      0            9.61         88
R1 paired, power-on               1,320      0            9.95         88
R1 frame-bunched, power-on        1,320      0            9.05         88
R1 burst then sparse, power-on    1,320      0            9.21         88
R1 Poisson, 100 to 8,000          1,320      0            11.26        88
R1 paired, 100 to 8,000           1,320      0            11.63        88
R1 frame-bunched, 100 to 8,000    1,320      0            9.23         88
R1 burst, sparse, 100 to 8,000    1,320      175          10.80        95
R5, change at full line           3,520      0                         90
R3, R4, short cases               5,894      0
S1 (``make sim-s1`` case)         3,372      53
S1, 16 primed in one lane         32         32                        76
S1, 512 primed in one lane        1,024      1,024                     95
silent feed, 256 primed           512        512                       95
================================  =========  ===========  ===========  ========

The cycles per event are the wheel cycles divided by the events, against
13.4 at the full line. The R1 cases run one instrument at the full line.
The short cases are ``top-short``, ``top-arbiter`` and ``top-resets``, run
through the whole model with revision 2. With a gap wait of 1,000 cycles
and a sweep placed before the first walk, the largest buffer of the 512
primed instruments becomes 209 and the largest delay 2,318 cycles, inside
the bound of 2,321.

Where lag is not zero:

* R1 burst then sparse with horizons of 100, 1,000, 4,000 and 8,000 ticks.
  In each cycle of 200 events after the first, horizon 3 lags for 24 or 25
  events from the 19th sparse event on, by at most 44 entries, and horizon
  2 for 9 or 10 events from the 61st, by at most 36. At the 19th sparse
  event horizon 3 walks out the burst three events after horizon 1 has, and
  the two walks together need more wheels than 240 cycles of credit give.
* S1 as the review states it, in the ``sim-s1`` case: the first walking
  event retires 183 of its 511 due entries with the full credit, the next
  three retire 2, 2 and 6, and the four instruments lag until their later
  events have retired the rest, 653 events after the first walk. 53 events
  leave a window lagging and 19 updates carry the flag (the others report a
  horizon that does not lag).
* S1 with 16 or 512 primed instruments in one lane, and a feed that falls
  silent for most of ``H_3`` and then carries the full line to 256 primed
  instruments with all but their newest entries due: every event leaves
  horizon 3 lagging, by up to 509 entries, and no record is lost.

Device resources
~~~~~~~~~~~~~~~~

The multipliers of a horizon unit go from 6 to 9, so a lane takes 36 and the
design 144 of 156. The EBRs stay at 42 per lane and 197 in the design with
the trace capture and the snapshot (see "Cost").

Cost
----

The figures below are estimates per lane, made from the block figures of
:doc:`lane` ("Resources and timing") and the logic the change adds and
removes. Nothing of this change has been synthesized.

==================  =======  ===========  ========  ==========================
Resource            Budget   Lane as      Change    Where
                             built
==================  =======  ===========  ========  ==========================
LUT sites           8,000    12,302       +1,350    see below
FFs                          9,867        +600      op pipelines, speculative
                                                    walk, dividers
EBR                 40 + 2   42           0         ``S`` and ``Q`` fit the mean
                                                    and M2 macros, the epochs
                                                    fit free bits, ``rho``
                                                    replaces ``m(k)``
MULT18X18D          24       24           +12       three per horizon unit
==================  =======  ===========  ========  ==========================

==========================================  ======  ============================
Block                                       Change  Reason
==========================================  ======  ============================
Welford unit (each of four, 740 today)      +120    two shifters to normalize
                                                    ``P`` and place the term,
                                                    in place of the mean loop
horizon unit (each of four, 1,730 today)    +150    walk scoreboard of up to
                                                    eight reads, end rule,
                                                    31-bit ages
lane top (2,280 today)                      +240    two requests per cycle,
                                                    credit and wheel count,
                                                    lag flag, lap bit
mean dividers                               +200    two radix-8 dividers
``m2_float`` (270 today)                    +30     72-bit ``Q``
old walk and slot bookkeeping               -200    removed
==========================================  ======  ============================

At four lanes this adds about 5,400 LUT sites to the 63,422 of the design
with the trace capture and the snapshot, about 82% of the device, or about
77% once the planned cut of about 1,000 sites per lane lands. The design
already routes worse at 75% than without the trace capture and the snapshot
(``runs/2026-12-21-pnr-third.md``), so the lane's LUT figure must
be measured as soon as the RTL exists, and the two dividers are the first
to trade for the Welford unit's multipliers if it is too high. The ring
controller loses its four-lane wheel and phase finder and gains the
sequencer's request path, which is taken as no change. The floorplan must
give each horizon unit nine multipliers instead of six.

How it was checked
------------------

The reference model gives both behaviours. ``Statistics``, ``Device`` and
``scenario.run`` take ``revision=1`` (the default, the design as built, which
the top-level cases compare with today's RTL) or ``revision=2`` (this page),
and ``python3 -m lsws_model run --revision 2`` runs a scenario with it.
``model/lsws_model/wheel.py`` gives the schedule of one event cycle by cycle
(``plan``) and the credit, ``line.py`` the record buffer at the full line
and ``slots.py`` the update slots with and without the lap bit.
``tests/test_wheel.py`` holds the tests that this page cites, and ``make
test-model`` runs them with the others: 157 passed in 52 s, against 130 in
18 s before this change. ``make model-test-planted`` changes one expected
value at a time in the case files, two of them new for this page, and all
14 are caught.

``formal/murphi/lane_wheel.m`` checks the schedule in Murphi beside the
model of the lane as built (:doc:`formal`, "Bounded-work lane model"). It
explores 109,217 states in 151 s with no error (``make model-lane_wheel``),
and ``make model-selftest`` sees it catch three planted faults.

Not done: RTL, simulation against the RTL, synthesis, timing, and a board.
The review of this page against the requirements is still to come, and
:doc:`design_review` keeps rows S1, T1, T3, T4 and T5 open until the RTL
follows it.
