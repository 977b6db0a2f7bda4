Statistics lane
===============

A lane (``stats_lane``) keeps the windows of 512 instruments, the indices
whose bits 1:0 equal its ``LANE`` parameter, at local index ``index[10:2]``.
It takes one event at a time from its input queue, applies the event
sequence of :doc:`statistics` with four horizon units working side by side,
writes the new ring entry and reads the entries it needs on its own wheel
slots, and issues one 16-byte update per event. Everything in this page is
in core cycles. Cycle numbers are counted from the cycle in which the event
is accepted, which is always a ``wheel_slot`` cycle, so every even cycle
number is one of the lane's slots.

State
-----

The lane state lives in 13 macros of 512 words, one word per local index.

==============  ==========================================  =====  =====
Macro           Fields                                      Bits   EBR
==============  ==========================================  =====  =====
pointer         ring head (9), last timestamp (64), last    137    4
                sequence (64)
window ``h``    ``n`` (10), ``sum_volume`` (21),            196    6
                ``sum_flow`` (21), cache entries c0 and c1
                (72 each), and in horizon 3 only the
                forced-out count (16)                       (212)
mean ``h``      ``M`` (34)                                  34     1
M2 ``h``        ``Q`` (64)                                  64     2
==============  ==========================================  =====  =====

With four horizons this is 4 + 4 x 9 = 40 EBRs per lane. Two more EBRs hold
the reciprocal table, each read by two horizon units, for 42 in all. The
table stores ``m(k)`` only, and ``e(k)`` is formed from ``k``. The cache entries
are ring words in the format of :doc:`formats`. c0 is the oldest entry of
the window and c1 the one after it, valid when ``n`` is at least 1 and 2.
The horizons split their state into three macros because each part becomes
final at a different cycle of the event (see below), and a macro has one
write port.

Macro behaviour
~~~~~~~~~~~~~~~

Every macro is a two-port RAM with one read port and one write port on the
core clock. The wrapper ``lane_macro`` gives the same behaviour on EBR as
the ASIC macro.

* A read is synchronous. The address presented in cycle x gives its word in
  cycle x + 1, and the output holds until the next read.
* A write takes effect at the end of its cycle, under byte enables of 9
  bits (the last byte may be narrower).
* A read of an address that is written in the same cycle returns the new
  data in the enabled bytes and the old data in the others.

ECP5 leaves a read and a write of one address on the same clock edge
undefined. The wrapper therefore clocks the EBR write port on the falling
edge, half a cycle before the read of the same cycle is sampled on the rising
edge. The EBR then returns the new data in the enabled bytes and the old data
in the others by itself, and no bypass register or merge is needed. The
price is that the write inputs must settle in half a cycle (7.46 ns at the
67 MHz target). nextpnr times these paths from the rising to the falling
edge, and every unit drives its write ports from flip-flops through at most
one LUT. The lane writes whole words. The byte enables exist for the ASIC
macro and are tested in the wrapper's testbench, which changes its inputs
just after the rising edge.

Read ports and snapshot cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ==============================================
Macro       Read by events in
==========  ==============================================
pointer     every cycle before a ``wheel_slot`` cycle, while
            the queue holds an event
window 0    the same cycles as the pointer macro
window h    cycle 2h - 1 of each event (h = 1, 2, 3)
mean h      the same cycles as window macro ``h``
M2 h        cycle 7 + 2h
==========  ==============================================

Every event read falls between wheel slots, so a snapshot can read all 13
macros of an instrument in any ``wheel_slot`` cycle. The words of an
instrument are complete when no accepted event on that instrument is still
waiting for its update.

Pipeline
--------

Each horizon ``h`` makes its decision in cycle ``d_h = 1 + 2h``. The stagger
lets the refill read of the previous event for the same horizon return
before the next event decides, while the four units still share one stream
of slots.

=========  ==================================================================
Cycle      Step
=========  ==================================================================
-1         The pointer macro and window and mean macros 0 are read at the
           queue head's index, in every cycle before a wheel slot.
0          Accept. Compare the timestamp with the last one, form the
           clamped timestamp ``t``, the elapsed time ``t - T`` and
           ``t[23:0] - H_h`` for every horizon. Register window word 0.
1          Write the pointer macro (head + 1, ``t``, sequence). Request
           the ring write of the new entry at position ``head``.
           Horizon 0 decides.
2h - 1     Read window and mean macros ``h`` (h = 1, 2, 3).
2h         Register window word ``h``.
1 + 2h     Horizon ``h`` decides from the registered word. Its removals
           from the cache are enqueued as Welford ops and its reads are
           requested. The sums follow in the next cycle, and so do the
           sums of every walk check.
2 + 2h     First Welford op of horizon ``h``.
even       Slots. Each slot goes to the lowest horizon that has an
           eligible read request, lowest ring offset first. A request made
           in cycle x is eligible from x + 1. The ring write takes the
           first slot that no read takes.
s + 6      Read data of slot ``s`` returns and is captured.
s + 7      A walk entry read in slot ``s`` is checked.
I_h        Insertion op of horizon ``h``.
I_h + 4    Mean final, mean macro written.
I_h + 9    ``Q`` final, M2 macro written.
I + 13     Update issued, where ``I`` is the largest ``I_h``.
=========  ==================================================================

Decision
~~~~~~~~

Offsets count ring positions from the oldest entry of the window before the
event, so c0 is offset 0 and c1 offset 1. An entry is due when
``(t - ts) mod 2^24 >= H_h``. The lane tests bit 23 of
``(t[23:0] - H_h - ts) mod 2^24``, which is 0 exactly when the entry is due
because every compared difference is below 2^23.

================================  =====================  =====================
Case                              Removal ops            Reads
================================  =====================  =====================
``n > 0`` and ``t - T >= H_h``    none, window cleared   none
c0 not due, ``n < 512``           none                   none
c0 not due, ``n = 512`` (forced)  c0                     offset 2 (refill)
c0 due, c1 not due or ``n = 1``   c0                     offset 2 if ``n >= 3``
c0 and c1 due, ``n = 2``          c0, c1                 none
c0 and c1 due, ``n >= 3``         c0, c1, then the walk  walk
================================  =====================  =====================

The new entry takes any cache place that the window leaves free, so a
window of two or fewer entries never reads the ring.

Walk
~~~~

A walk requests offsets 2 and 3 (3 only if ``n >= 4``) in its decision
cycle. Each walk entry is checked in the cycle after its data returned. A
due entry at offset ``j`` is removed and offset ``j + 2`` is requested if it
is below ``n``, so at most two reads of a horizon are in flight. The walk
ends at the first entry that is not due, which becomes c0 while the read
already requested for the next offset fills c1. It also ends when the entry
at offset ``n - 1`` was due, and the new entry then becomes c0. The reads of
a walk of ``r`` removals are the offsets 2 to ``min(r + 1, n - 1)``, none
wasted.

Welford unit
~~~~~~~~~~~~

Each horizon has one unit that takes an op (removal or insertion) every
four cycles. Ops of one event issue in order, removals oldest first and the
insertion last. Every op issues on an even cycle.

=========  ==================================================================
Cycle      Stage
=========  ==================================================================
i          ``D = X - M``, reciprocal ROM read for ``k``
i + 1      ``D * m(k)`` in two MULT18X18D
i + 2      product summed and shifted, ``q = (D m) >>> (15 + e)``, then
           ``q >>> 1`` (inverted for a removal) and ``q[0]`` registered
i + 3      ``M' = sat34(M +/- ((q + 1) >>> 1))`` in one adder with ``q[0]``
           as its carry, or 0 for a removal to ``k = 0``
i + 4      ``E = X - M'``
i + 5      ``D * E`` in four MULT18X18D
i + 6      the two middle products summed
i + 7      ``(D E + 2^11) >>> 12`` in one adder (see below)
i + 8      ``Q' = clamp(Q +/- term)``, or 0 for a removal to ``k = 0``
=========  ==================================================================

``(q + 1) >>> 1`` equals the rounded ``Delta`` of :doc:`statistics`, and it
equals ``(q >>> 1) + q[0]``. With ``D E = HH 2^34 + MID 2^17 + LL`` for the
high product ``HH``, the sum ``MID`` of the middle products and the low
product ``LL`` (below ``2^34``), only ``LL`` reaches below bit 12, so
``(D E + 2^11) >>> 12 = HH 2^22 + MID 2^5 + (LL >> 12) + LL[11]``, with
``LL[11]`` as the carry. The mean loop (stages ``i`` to ``i + 3``) is why
ops are four cycles apart.
``n`` changes exactly in the decision or check cycle of each removal, and
the sums one cycle later.

Forwarding
~~~~~~~~~~

When an event has the same index as the event accepted just before it in
the lane, each horizon takes ``n``, the sums and the cache from its own
registers, and its first op continues from the unit's ``M`` and ``Q``
registers. Otherwise it takes the macro words read in cycles ``2h - 1``
(before acceptance for horizon 0) and ``7 + 2h``. The window and mean words
are registered before use. The M2 word is loaded into the unit's ``Q``
register in cycle ``9 + 2h``, after the previous event's last ``Q`` update
(at most ``6 + 2h``) and before this event's first (at least ``10 + 2h``).
An emptied window starts from zero in both. The acceptance rule below makes
both sources final by the time they are read, for every spacing of events,
so the choice of source never changes a cycle count.

A horizon writes its window word back one cycle after its registers are
final, from a register, because the write port works in half a cycle. An
event that reads this word without forwarding is at least two events later.
It is accepted at least eight cycles after the event between them, so it
reads the word at least five cycles after the write.

Update records
~~~~~~~~~~~~~~

The lane keeps a record for each of up to four events in flight. The header
fields are written at acceptance. The count, mean and M2 of the chosen
horizon are written when that horizon inserts, four cycles later and nine
cycles later, into one of two stores in distributed RAM: horizons 0 and 1
share one and horizons 2 and 3 the other. By the acceptance rule the
insertion of an event on horizon ``h`` comes at the latest in cycle
``2h - 2`` of the next event, counted from that event's acceptance, and the
next event inserts on horizon ``h'`` from cycle ``2 + 2h'`` on. Events
further apart never meet, because acceptances are at least eight cycles
apart. Two insertions therefore fall in one cycle only when
``h >= h' + 2``, and each store has one writer per cycle. A simulation
assertion in the lane checks it.

Acceptance
----------

The lane accepts its next event in a ``wheel_slot`` cycle ``c`` when the
queue holds an event, no sweep is pending or running, and the previous
event (accepted in cycle ``b``) has reached all of the following.

* Every horizon has made its final decision, including the end of any walk.
* Every read and the ring write have been issued, the last one at ``c`` at
  the latest.
* For every ``h``, the window registers are final by ``c + 1 + 2h``. They are
  final one cycle after the decision, or one cycle after the data of the
  horizon's last read returned.
* For every ``h``, the unit can take a first op in ``c + 2 + 2h``, which is
  four cycles after the previous event's insertion op.

The third point has not decided a single acceptance in the runs of this
page, because the ring write and the decision stagger already hold the next
event back as long, but it is the point that makes the forwarded cache
final. The rule looks only at the previous event, because each of these
points also holds for that event against the one before it. It makes the
slots, the ops and the forwarding of the new event start from an idle lane,
which is why its latency depends on its own data alone. ``accepted`` is high
in cycle ``c``.

Latency
-------

The latency ``L`` of an event is the number of core cycles from the cycle
in which ``accepted`` is high to the cycle in which its ``upd_valid`` is
high. With ``I_h`` the cycle of the insertion op of horizon ``h``,

    L = max(I_0, I_1, I_2, I_3) + 13

For every horizon, write ``n`` for its entries before the event, ``r`` for
its removals by time, ``f`` for a forced-out entry and ``a`` for a window
emptied at once (the reference model reports all four per horizon), and
``R = r + f``.

When no horizon walks (``R <= 1``, or ``R = n = 2``, for every horizon), the
latency follows directly:

    I_h = 2 + 2h + 4 R_h, so L = 15 + max over h of (2h + 4 R_h)

with ``R_h = 0`` for an emptied window. An event with no removals has
``L = 21``, and one with one removal in every horizon ``L = 25``.

When a horizon walks (``r >= 2`` and ``n >= 3``), run the slots cycle by
cycle from cycle 0 with the rules of the pipeline table:

1. In cycle ``1 + 2h`` horizon ``h`` requests its reads of the decision
   table (refill offset 2, or walk offsets 2 and 3). Removal ops of c0 and
   c1 are ready in cycle ``2 + 2h``.
2. In every even cycle from 2, the lowest horizon with a request made
   before this cycle takes the slot, lowest offset first. If no read takes
   the slot and the ring write has not gone, the ring write takes it.
3. A walk read in slot ``s`` is checked in cycle ``s + 7``. If its offset
   ``j`` is below ``r``, its removal op is ready in ``s + 8`` and offset
   ``j + 2`` is requested in ``s + 7`` when ``j + 2 < n``. The check of
   offset ``min(r, n - 1)`` is the final decision.
4. Each op issues at its ready cycle, rounded up to an even cycle, but at
   least four cycles after the previous op of the same horizon. The
   insertion is ready one cycle after the final decision (``2 + 2h`` for a
   horizon that does not walk).

``tb/lane/lane_schedule.py`` implements these rules, and the lane
testbench checks the measured latency of every event against it.

Throughput
----------

The lane owns one slot every two cycles and spends it only on an access
that the event needs: the ring write, one refill per cached entry that
leaves, and one read per walked entry. Every entry is read at most once per
horizon, so at full line an event costs at most four reads and one write on
average, 10 cycles, against the 13.4 cycles per event of the full line. The
rest of the budget goes to the wait for the previous event's refills and
walk checks, which the acceptance rule adds.

The table gives the cycles per event with every event on one instrument and
the queue never empty, for the power-on horizons (1,000, 10,000, 100,000 and
1,000,000 ticks). Each pattern runs 2,000 events at a mean spacing of 33.5
ticks, the full line. The lane testbench measures them on the RTL
(``make lane-test-throughput``), and every acceptance falls on the cycle
that the schedule of this page predicts.

====================================================  ===============
Timestamps                                            Cycles per event
====================================================  ===============
Poisson                                               11.2
paired, two events per timestamp                      10.8
frame-bunched, 44 events per timestamp                11.4
burst then sparse, 44 events 1 tick apart, 44 at 66   12.4
====================================================  ===============

Narrow horizons cost more, because more events remove two or more entries
from a window. Such an event walks, and the next event waits until the
check of the walk's first read, seven cycles after its slot, has ended the
walk. A walk also takes four cycles per entry (the Welford op rate) against
two for its reads. With
horizons of 100, 1,000, 4,000 and 8,000 ticks the same patterns need 13.8,
14.6, 11.8 and 15.3 cycles per event, so a single instrument cannot carry
the full line there and the record buffers fill. The throughput test fails
on these three runs.

Resources and timing
--------------------

One lane at full size (``LOCAL_W = 9``) is placed and routed alone with
``make lane-ooc``: Yosys ``synth_ecp5 -nowidelut`` and nextpnr-ecp5 with
``--out-of-context --85k --package CABGA554 --speed 7 --freq 67 --seed 1``.
``make lane-ooc LANE_SEED=2`` routes the same netlist with seed 2. The target
is 67 MHz, a third above the 50 MHz core clock.

==================  ==============  ==========================================
Figure              Result          Note
==================  ==============  ==========================================
Fmax                70.14 MHz       passes 67 MHz, seed 1 (68.64 MHz
                                    with seed 2)
TRELLIS_COMB        11,246          against the 8,000 LUTs of the estimate
TRELLIS_FF          10,683
TRELLIS_RAMW        146             input queue, update records, op queues
DP16KD              42              the pointer macro holds the last
                                    sequence in its fourth EBR
MULT18X18D          24              six per horizon unit
==================  ==============  ==========================================

Yosys maps the lane to 6,956 LUT4, 1,428 CCU2C, 146 DPR16X4 and 10,683
flip-flops. The snapshot takes 511 LUT4, 1,654 flip-flops, two DPR16X4 and
one DP16KD of this, the difference to the same synthesis with
``snap_valid`` tied low inside the lane, where every snapshot register and
select falls away. A
holding register that selects between the read and the written words and is
read through a 40-word multiplexer costs 1,565 LUT4 by the same measure,
and the lane with it 12,309 TRELLIS_COMB at 69.44 and 70.45 MHz on seeds 1
and 2. All of these figures come from ``make lane-ooc`` with Yosys 0.69 and
nextpnr-ecp5 0.11.1.

The routed critical paths (14.3 ns on seed 1, 14.6 ns on seed 2, three
quarters of each routing) run from the update records into the M2
normalizer and from ``ev_same`` through a horizon's decision into its
window registers, and no snapshot signal lies on them. The copies of
``ev_same`` in the four horizon units, and the two registers of each unit
that take the entry count at the decision, carry ``(* keep *)``, because
Yosys merges equal registers and the merged register sits near none of its
loads. The half-cycle paths into the EBR write ports (see "Macro
behaviour") are timed from the rising to the falling edge and meet the same
Fmax.

A hierarchical synthesis (``synth_ecp5 -nowidelut -noflatten``) shows where
the logic goes, counting a LUT4 as one, a CCU2C as two and a DPR16X4 as six.
nextpnr adds about four per carry chain on top.

====================================  ========
Block                                 Logic
====================================  ========
horizon unit alone (each of four)     1,730
Welford unit (each of four)           740
lane top: queue, records, slots       2,280
``m2_float``                          270
13 macro wrappers                     150
====================================  ========

The table was made with the holding register and its multiplexer, which
accounted for 270 of each horizon unit and 480 of the lane top, and it has
not been repeated since. The flat figures above give the snapshot as it is.

In a horizon unit about 400 of it is the next state of the two cache
entries, which take one of five sources (the forwarded ``c1``, the read
``c0`` and ``c1``, the new entry and a walk entry).

Sweep
-----

A core reset or a ``sweep`` pulse starts the sweep. The lane waits until
its last accepted event has issued its update, samples ``horizons``, and
then writes zeros to word ``i`` of every macro in cycle ``i``, 512 cycles in
all. ``sweep_busy`` is high from the request until the last write, and the
lane accepts no event meanwhile. The input queue keeps taking events, so
events wait in the queue and behind it in the record buffers. The horizons
that the lane uses change only at a sweep, so a horizon change always comes
with cleared windows.

Snapshots
---------

A snapshot copies the state of one instrument into holding registers of
the lane, from which the register file reads it one 32-bit word at a time.
Each horizon unit holds the words of its own macros, and the lane top holds
the pointer words. The holding registers load only from the macro read
ports, and only the request, the done flag and a word port leave the lane,
so no wide bus crosses the die.

==================  ===  ==============  ======================================
Signal              Dir  Type            Meaning
==================  ===  ==============  ======================================
``snap_valid``      in   logic           one-cycle request for the instrument
                                         at ``snap_local``
``snap_local``      in   [LOCAL_W-1:0]   local index, ``index[10:2]``
``snap_done``       out  logic           every word is held
``snap_word_addr``  in   [5:0]           word address, the byte offset from
                                         0x0200 divided by four
``snap_word``       out  [31:0]          the word at the address presented two
                                         cycles earlier, zero while
                                         ``snap_done`` is low (see "Word
                                         port")
==================  ===  ==============  ======================================

The word layout is the one that the host sees, given in :doc:`interface`
("Snapshot"). The lane returns zero for word addresses 0 to 7 and 48 to 63,
which it does not hold.

Start cycle
~~~~~~~~~~~

The lane registers the request and starts the snapshot in the first
``wheel_slot`` cycle ``s`` after it in which no sweep is pending or running,
which for a request in cycle ``r`` is ``r + 1`` or ``r + 2``. In ``s`` it
reads all 13 macros at the local index, and in ``s + 1`` it loads their
words into the holding registers. The read port of every macro
is free in ``s`` (see "Read ports and snapshot cycles"), and nothing that an
event does depends on the snapshot, so the snapshot never changes an event
or its latency ``L``.

A macro output holds its word until the next read, and a snapshot read
replaces it. The window words were already registered in the cycle after
their read. The mean and M2 words are registered the same way before a
horizon unit uses them, because a snapshot read in cycle ``2h`` of an event
would otherwise replace the mean word before horizon ``h`` takes it in cycle
``1 + 2h``, and one in cycle ``8 + 2h`` the M2 word before cycle ``9 + 2h``.

Event boundary
~~~~~~~~~~~~~~

The snapshot includes every event on the instrument that the lane accepted
before cycle ``s`` and no event accepted in ``s`` or later. Its words all
belong to the state after the last included event, and ``last_seq`` is that
event's sequence number.

The read in ``s`` alone does not give this state while an included event is
still in flight, because an event writes its macro words at different
cycles: the pointer in cycle 1, each window word once its registers are
final, each mean word in ``I_h + 4`` and each M2 word in ``I_h + 9``. The
lane therefore keeps, for each of its four update records, the local index
of the event and a busy flag that is set at acceptance and cleared when the
update is issued. In ``s`` it takes the newest busy record whose local index
matches, which is the last included event.

* If no record matches, the words read in ``s`` are final and ``snap_done``
  is high from ``s + 2``.
* Otherwise, each window, mean and M2 word that this record's event writes
  from ``s + 1`` on is read again in the first ``wheel_slot`` cycle from its
  write on, and loaded in the cycle after that read. ``snap_done`` is high
  from the cycle after the event's ``upd_valid``.

This is exact because every event writes each macro word of its index once,
in the order of acceptance, and every write lands before the event's update
is issued. A write in ``s`` is seen by the read, because the macros write
on the falling edge, and a write in the cycle of a second read is seen by
that read for the same reason. A wheel slot falls in the write cycle or the
next one, and a later event on the instrument writes the same word no
sooner than two cycles after the tracked event for a window word and four
cycles for a mean or M2 word, so the second read always comes first. The
window write of the later event waits for its sums, which follow its
decision by a cycle, and the ops of one horizon are four cycles apart. The
last write of the tracked event, an M2 word in ``I_h + 9``, is read again by
``I_h + 10`` and loaded by ``I_h + 11``, before its update in ``I + 13``. The
pointer word of the last included event is always written by ``s``, so the
pointer is read once. A tag is not reused while its record is busy, because
at most four events are in flight (the lane testbench checks this).
``snap_done`` is therefore high at the latest ``L + 1`` cycles after the
last included event was accepted.

Two simulation assertions in the lane guard the second reads: a word that
waits for its second read is not written again, and no second read is
waiting or loading when the snapshot finishes. ``make lane-plant`` plants a
fault against each and sees the snapshot testbench stop on it.

Word port
~~~~~~~~~

In the cycle in which ``snap_word_addr`` presents an address, the lane
copies the holding registers of that word into registers of their own and
clears those of every other word. ``snap_word`` is the OR of these selected
registers, registered, so a word arrives two cycles after its address
without a 32-bit multiplexer over the 40 words. Each horizon unit ORs its
own selected words, and the lane extends the signed words (``SNAP_FLOW`` and
``SNAP_MEAN_HI``) once for all four horizons.

No word is selected in cycle ``s + 1``, in which the holding registers load,
so an address presented in that cycle reads zero even when ``snap_done``
rises in ``s + 2``. The register window never shows this, because the
register file presents a word address only for a host read, and a host
read reaches the core several cycles after the ``SNAPSHOT_COMMAND`` write
has been acknowledged.

Reset, sweep and a second request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst`` clears the request, the capture and ``snap_done``, so the words read
zero until the next snapshot is done. These flags and the word register
take ``rst``, so ``snap_done`` is low from the cycle after ``rst`` rises. A request that
arrives while a sweep is pending or running waits for its end and then
shows the cleared state. A sweep cannot start while a snapshot waits for an
event, because the sweep first waits until every accepted event has issued
its update, so a snapshot that started before a horizon change is done
before the sweep with the old state. The sweep leaves the holding registers
alone. A new request abandons the snapshot in progress and clears
``snap_done`` in the next cycle.

Ports
-----

The ports are those of :doc:`units` ("Lane input", "Lane to ring
controller", "Lane to formatter" and "Lane configuration") and the
snapshot port above, with ``clk`` and ``rst`` (synchronous, active high).
The parameters are ``LANE`` (0 to 3) and ``LOCAL_W`` (9, the local index
width, smaller in unit testbenches). The input queue holds four events, and
``in_ready`` is low while ``rst`` is high.

Reset
~~~~~

Each lane takes its ``rst`` from a reset synchronizer of its own in the
reset block, with exactly the timing of ``rst_core``. The synchronizers
carry ``(* keep *)``, because Yosys would otherwise merge the four equal
copies into one. The core reset then reaches each lane through its own
flip-flop, and no gate on the reset path is shared between lanes, where a
shared gate would put a net across the die into the acceptance of every
lane. ``in_ready`` is low while ``rst`` is high, ``upd_valid`` is low from
the cycle after ``rst`` rises, and the reset sweep starts in the cycle after
``rst`` falls.
