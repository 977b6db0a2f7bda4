A/B arbiter, instrument map and steering
========================================

The A and B ports carry two copies of one feed. The arbiter (``ab_arbiter``)
merges the heads of the two record buffers into one stream of strictly rising
sequence numbers, the instrument map (``instrument_map``) turns each
instrument ID into an instrument index and a chosen horizon, and the steering
(``lane_steer``) hands every mapped record to the queue of the statistics lane
with its update slot. All three units run in the core clock. The record buffer
interface and the types are those of :doc:`units`.

Arbiter
-------

Expected sequence and delivery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter keeps one 64-bit expected sequence number ``E``, the sequence of
the next record it will deliver. After a core reset ``E`` is undefined. The
first time any live port shows a head, ``E`` takes that head's sequence, or
the lower of the two when both live ports show heads in the same cycle. From
then on a record is delivered only when its sequence equals ``E``, and every
delivery increments ``E`` by one. When both ports show ``E`` at once, port A's
copy is delivered and port B's copy is dropped as a duplicate in a later
decision.

Each head on a live port falls in one of four classes, where ``d = s - E``
modulo 2^64 for a head of sequence ``s`` and the window ``W`` is 256 records,
half a record buffer.

==============  =========================  ==================================
Class           Condition                  Treatment
==============  =========================  ==================================
current         ``s = E``                  delivered
ahead           ``1 <= d <= W - 1``        waits, can cause a gap
duplicate       ``E - W <= s <= E - 1``    popped and dropped
held            any other ``s``            kept at the head, not popped
==============  =========================  ==================================

Together the current, ahead and duplicate classes form the window
``[E - W, E + W - 1]``. A head is "in the window" when it is in one of those
three classes.

Liveness
~~~~~~~~

A port is live while all of these hold: its ``clock_active`` is high, its
``link_up`` is high, its ``in_reset`` is low and the host has not forced it
down (``CONTROL`` bits 8 and 9). Only live ports take part in the rules
below.

A port that the host forces down has its record buffer held in reset until
it is released, like a port reset. Draining it one record per decision was
not enough: a port forced down and released before the drain had finished
brought old records back, and they were delivered a second time (the Murphi
arbiter model's counterexample, see :doc:`formal`).

A port that is not live for any other reason but is out of reset and shows a
head has that head popped and discarded, one record per decision, with no
counter. This keeps records that sat in a link-down port from returning
later as held heads far below ``E``. A port in reset is never popped,
because its buffer flushes itself.

Decisions
~~~~~~~~~

The arbiter classifies the heads in one cycle and registers the result, the
view, and decides in the next cycle from the view, ``E`` and the liveness of
the cycle before. The view of a port is steady when the port's
``head_valid``, ``next_valid``, ``in_reset`` and liveness are the same in
both cycles, the port was not popped in the cycle before and ``E`` did not
move then. A port is thus never popped after it has emptied or while its
buffer presents a new head.

The rules are these.

1. Discard the head of a port that is not live (see above).
2. Drop a duplicate head of a live port.
3. Discard a stray. A held head of a live port whose next record
   (``next_valid`` with ``next_seq``) is in the window is a stray and is
   popped and counted.
4. Deliver the current head when the output register is free. The record
   carries the gap flag if ``E`` jumped since the last delivery.
5. Skip a gap. When every live port shows an ahead head, ``E`` jumps to the
   lowest of them. The gap counter counts one and the skipped counter adds
   the difference between the new and the old ``E``.
6. Resynchronize on agreement. When both ports are live and both show held
   heads with the same sequence, ``E`` jumps to that sequence and the
   resynchronization counter counts one.
7. Act on the gap time (see below). If any live port shows an ahead head,
   ``E`` jumps to the lowest ahead head as in rule 5. Otherwise ``E`` jumps
   to the best held head of the live ports as in rule 6, provided that head
   is confirmed.

A decision delivers at most one record and pops at most one head of each
port. It is the first of these that applies.

* While ``E`` is undefined after a core reset, rule 1 pops a head of a port
  with a steady view. Otherwise, with both views steady and a head shown,
  the decision sets ``E`` as described above.
* When a live port shows the current head and the output register is free,
  the decision delivers it by rule 4, port A's copy first, if that port's
  view is steady, and is skipped otherwise. If rule 1, 2 or 3 applies to the
  other port's head and that port's view is steady too, the same decision
  pops it by that rule.
* The delivery waits, however, while rule 1, 2 or 3 applies to the other
  port's head and that head or its next record lies exactly ``W`` below or
  ``W`` above ``E``. It also waits after such a view until a steady view of
  that port shows none.
* When no record can be delivered, rules 1 to 3 pop the head of a port with
  a steady view, rule 1 first and port A first within each rule.
* When no live port shows the current head and both views are steady,
  rules 5 to 7 apply in their order.

A popped port's view is not steady in the next cycle, and after a decision
that moves ``E`` neither view is. A record is therefore delivered at most
every two cycles, against one record every 13.4 cycles on a saturated feed,
and each port is popped at most every two cycles, as :doc:`units` requires.
A pop alone leaves the other port's view steady, so the two ports can be
popped in consecutive cycles.

Apart from the window edge, a delivery waits only for the delivering port's
view to be steady and for the output register. A duplicate or any other change on the other
port cannot delay it, because a duplicate takes no decision of its own while
a record can be delivered and a change on the other port only takes that
port's pop out. When the other copy trails the delivering one by less than
the window, the cycle of every delivery is therefore the one that the
delivering copy alone would give. When both copies show the current record
in the same view, port A's copy is delivered at the cycle that A's view
gives.

A head of the other port that is popped after a delivery, or that comes up
behind a head popped with it, is classified against the new ``E``. This
changes the outcome only for a record exactly ``W`` below or above the old
``E``, which crosses the edge of the window. Below ``E`` a duplicate becomes
a held head, and a copy that repeats it would show it confirmed, so that
after the gap time a resynchronization would deliver the records from there
a second time. Above ``E`` a stray becomes an ahead head, and after the gap
time ``E`` would jump to it over records that the other copy still carries.
The wait at the window edges pops these heads first, so the records
delivered, dropped and counted are those of one decision per pop in the
order of the rules. It can delay a delivery only while the other copy shows
a record a whole window away from ``E``, which is beyond the skew that
``GAP_TIME`` allows (see "Outcomes" below) or a stray.

The best held head is the lower of the held heads above ``E``, or the lower
of those below ``E`` when no held head lies above it. A head lies above
``E`` when ``d`` is below 2^63, and two heads in the same group are compared
as unsigned numbers. A held head is confirmed when its port shows a next
record behind it, or when the other port holds a head 1 to ``W`` above it.
The next record is then outside the window, because otherwise rule 3 would
have discarded the head as a stray. A best held head that is not confirmed
waits, past the gap time if need be, until its next record arrives. The
preference for heads above ``E`` keeps a feed restart seen on one copy from
overtaking a record above ``E`` that the other copy still holds.

Rules 5 to 7 never apply while a live port shows the current head, so a
stalled output cannot make ``E`` move away from a record that is ready.

Gap time
~~~~~~~~

The wait counter measures how long the arbiter has been waiting for a live
port. It is cleared in every cycle where the registered classification shows
no head on a live port or the current head on a live port, and in every
cycle where a decision pops a record or moves ``E``. In every other cycle it
counts up by one and saturates. Rule 7
applies when the counter has reached ``GAP_TIME`` (the register, in core
cycles, 1,000 at power-on). A ``GAP_TIME`` of 0 makes rule 7 apply at the
first decision.

The gap time therefore covers three cases with one counter. A live port
that is empty while the other shows an ahead head is waited for. A single
live port that shows a confirmed held head (a feed restart seen on one copy,
or a port that stayed empty while the other jumped beyond the window) is
followed after the gap time. A stray whose next record has not yet arrived
is not confirmed, so it is held however long the feed pauses, and rule 3
discards it as soon as its next record arrives.

``GAP_TIME`` must be longer than the skew between the two copies, which
:doc:`interface` defines with the register. With a shorter gap time, a
record lost on the leading copy is skipped as a gap before the lagging copy
shows it, and the lagging copy's record is then dropped as a duplicate.

Resets
~~~~~~

A core reset clears ``E`` to undefined, the wait counter, the pending gap
flag and the output register. Setting ``E`` from the first head is no jump,
so that record carries no gap flag. The record buffers are flushed by the
same reset. A reset of one port takes that port out of the live set until
its ``in_reset`` falls and its clock and link are up again. ``E`` is kept, so
the other copy continues without a break, and the returning port's first
heads are classified against ``E`` like any other.

Outcomes
~~~~~~~~

The table gives the result of the rules for the cases that the testbench
drives.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - B lags A by up to 256 records
     - B's heads are duplicates and dropped
   * - E lost on both copies
     - gap to the lowest ahead head at once
   * - E lost on A only, B still to show it
     - A waits up to the gap time for B
   * - feed restart seen on both copies
     - resync at the first agreement
   * - jump beyond the window on both
     - resync at the first agreement
   * - stray far sequence on one copy
     - discarded once its next record arrives
   * - lone stray, feed paused past the gap time
     - held, never taken by a resync
   * - restart on A while B holds a record beyond the window above ``E``
     - the record above ``E`` is delivered first, then the restart is followed
   * - port down while the other is live
     - no record of the live copy is lost
   * - live but empty port while the other jumps beyond the window
     - resync to the other port's head after the gap time

Two limits follow from the window. A restart to a sequence from ``E - 256``
to ``E - 1`` is taken for duplicates, so the feed is followed again only once
it reaches ``E``. A copy that lags the other by more than 256 records shows
held heads, which stay at the head of that port until the other port stops
showing heads in the window for the gap time. It then causes a
resynchronization back to its own head, and the records from there on are
delivered a second time. ``GAP_TIME`` must exceed the skew and is limited to
2,840 core cycles (:doc:`budget`), so the tolerated skew between the copies
is about 212 records at the full line rate in any case.

Two further cases are accepted as they are, because no rule that sees only
the heads and the next records can tell them apart.

* Two held records at the head of one port that do not follow each other can
  be a stray ahead of real records or real records ahead of a stray. A
  resynchronization takes the head, so such a stray can be delivered.
* A stray that sits in front of the first record after more than a window
  lost on both copies hides that record, and a resynchronization to a later
  head skips it.

The protocol model leaves out a stray and a feed restart that come close
together.

Ports
~~~~~

================  ===  ==============  =======================================
Signal            Dir  Type            Meaning
================  ===  ==============  =======================================
``a_*``, ``b_*``  in   see units       record buffer interface of each port
``force_down``    in   [1:0]           host forces port B (1) or A (0) down
``gap_time``      in   [23:0]          ``GAP_TIME`` in core cycles
``out_valid``     out  logic           a record is delivered
``out_record``    out  record_t        the record
``out_gap``       out  logic           ``E`` jumped before this record
``out_ready``     in   logic           the map takes the record
``live``          out  [1:0]           port B (1) and A (0) are live
``count_*``       out  logic           one-cycle counter pulses, see below
``skipped``       out  [31:0]          with ``count_gap``, the jump distance
``count_port``    out  logic           with ``count_duplicate`` or
                                       ``count_stray``, the port popped (1 B)
================  ===  ==============  =======================================

A delivery and a pop of the other port in one decision raise ``a_pop`` and
``b_pop`` together, and their counter pulses come in the same cycle.

Counters
~~~~~~~~

=====  =========================  ==========================================
Index  Counter                    Counts
=====  =========================  ==========================================
10     records delivered          every record passed to the map
11     duplicates dropped         rule 2 pops
12     gaps                       rule 5 and the gap case of rule 7
13     sequence numbers skipped   the jump distance of every gap (1 to 255)
14     stray heads discarded      rule 3 pops
15     resynchronizations         rule 6 and the resync case of rule 7
=====  =========================  ==========================================

Instrument map
--------------

The map holds 4,096 entries as 1,024 sets of four ways. Every ID has two
candidate sets given by two fixed multiplicative hashes, with ``*`` the
unsigned 32-bit product.

* ``h0(id) = ((id * 0x9E3779B1) mod 2^32) >> 22``
* ``h1(id) = ((id * 0x85EBCA6B) mod 2^32) >> 22``

An entry holds the 32-bit ID, the instrument index (11 bits, 0 to 2,047), the
chosen horizon (2 bits) and a valid bit, 46 bits in all. Each way is one
1,024 x 46 true dual-port RAM of three EBRs in 1,024 x 18 mode, so the map
takes 12 EBRs. Port A of every way reads set ``h0`` while port B reads set
``h1``, so one look-up reads all eight candidate entries in the same cycle.
The RAMs power on with every entry invalid and keep their contents through
every soft reset.

Look-up
~~~~~~~

A look-up compares the ID with the eight candidates. The first valid match in
the order ``h0`` way 0 to 3, then ``h1`` way 0 to 3, gives the index and the
horizon. A record with no match is passed on with ``found`` low and is dropped
by the steering. The map takes at most one record per cycle and gives its
result exactly five core cycles after it takes it: two cycles for the hash
products, one for the RAM read, one for the comparison and one for the
selection of the first match. The map output
goes through a queue of four, and the map takes a record only while the queue
and the pipeline together hold fewer than four, so the pipeline itself never
stalls.

Host access
~~~~~~~~~~~

The host reaches the map through ``MAP_ID``, ``MAP_VALUE``, ``MAP_COMMAND``
and the two result registers (see :doc:`interface`). A command enters the
same pipeline as the records and computes the hashes of ``MAP_ID`` the same
way.

========  =====================================================================
Command   Effect
========  =====================================================================
write     ``MAP_ID`` and ``MAP_VALUE`` are written into the given way of set
          ``h0(MAP_ID)`` or ``h1(MAP_ID)``, as the hash bit selects
read      the given way of that set is returned in the result registers
look-up   both sets are searched as for a record, and the result has bit 17
          set when the ID is found
========  =====================================================================

The register write of ``MAP_COMMAND`` is acknowledged only when the command
has left the pipeline, so a read of the result registers that follows it
always sees its result. A command does not need room in the output queue, so
map writes proceed while the lane stalls the steering.

When a host command and a record arrive at the map in the same cycle, the
command enters first and the record one cycle later. A record therefore sees
every map write whose register access completed before the record entered
the map, and also a write that arrives in the same cycle. The pipeline keeps
its order, so a record that entered before a write always sees the old
entry.

Ports
~~~~~

=====================  ===  ===========  ======================================
Signal                 Dir  Type         Meaning
=====================  ===  ===========  ======================================
``in_valid``,          in   logic,       record and gap flag from the arbiter
``in_record``,              record_t,
``in_gap``                  logic
``in_ready``           out  logic        the map takes the record
``out_valid``          out  logic        a looked-up record is offered
``out_record``,        out  record_t,    the record and its gap flag
``out_gap``                 logic
``out_found``          out  logic        the ID is mapped
``out_index``,         out  index_t,     instrument index and chosen horizon
``out_horizon``             horizon_t
``out_ready``          in   logic        the steering takes the record
``cmd_valid``          in   logic        one-cycle host command
``cmd_op``             in   [1:0]        1 write, 2 read, 3 look-up
``cmd_hash``,          in   logic,       hash and way of a write or read
``cmd_way``                 [1:0]
``cmd_id``,            in   [31:0],      ``MAP_ID`` and ``MAP_VALUE``
``cmd_value``               [31:0]
``cmd_done``           out  logic        the command has completed
``result_id``,         out  [31:0],      ``MAP_RESULT_ID`` and
``result_value``            [31:0]       ``MAP_RESULT_VALUE``, cleared by a
                                         core reset
=====================  ===  ===========  ======================================

Placement
~~~~~~~~~

The host places the entries and keeps its own copy of the table. To add an
ID, it takes a free way in set ``h0``, else a free way in set ``h1``. When both
sets are full it relocates. It searches breadth first for a chain of entries,
each of which can move to its own other set, that ends in a set with a free
way. It then carries out the chain from its far end: every entry is first
written into its new way and only then is its old way overwritten by the
next entry of the chain, or by the new ID at the start. An ID is thus present
in at least one of its sets at every moment, and a record never misses a
mapped instrument during a relocation. With 2,048 IDs in 4,096 ways the
search is short, and it fails only when some group of IDs shares fewer ways
than it has members (for example nine IDs with the same ``h0`` and the same
``h1``).

To remove an ID, the host writes its way with ``MAP_VALUE`` bit 16 clear.

Steering
--------

The steering takes the map output in order. A record with ``found`` low is
dropped and counted as unmapped. A mapped record becomes an ``event_t`` with
the next update slot and is offered to the lane's input queue. The event
waits in the steering's output register until the lane's ``in_ready`` is
high, and the map output stalls meanwhile, then the map's input and finally
the arbiter. Records wait in the record buffers while the arbiter is
stalled. Every mapped event goes to the one lane queue in sequence order, so
no order has to be restored behind the lane.

Update slots count modulo 512 from 0 after a core reset. Bits 7:0 are the
formatter's slot and bit 8 is its lap, counted the same way as the
formatter's release pointer ``slot_release``. The lane returns the 9-bit slot
with the update (``upd_slot``). The steering takes no mapped record while
its next slot ``n`` has ``(n - slot_release) mod 512`` at 256 or above, so it
never gives out a slot that the formatter still holds. The formatter uses
the lap to discard the late update of a dropped frame (:doc:`ethernet`,
"Late updates").

Update frames
~~~~~~~~~~~~~

The steering groups the mapped events into update frames and closes each
frame with a close token (``close_valid``, ``close_last``, ``close_count``).
A frame is closed in these cases.

* The record is the last of its feed frame (``frame_last``). The close comes
  in the cycle after the steering takes the record from the map, whether the
  record is mapped or dropped as unmapped. The event itself can still wait
  for the lane then. A frame with no mapped event is not closed.
* A mapped record carries the gap flag and the open frame holds events. The
  open frame is closed first, in a cycle of its own, because the last record
  of the previous feed frame may have been lost.
* A mapped record would be the 45th event of the open frame. The open frame
  is closed first, in a cycle of its own. This happens only when a
  ``frame_last`` record was lost without a gap, for example as a stray.

``close_last`` is the 9-bit slot of the frame's last event and
``close_count`` is its number of events, 1 to 44. The membership of a frame depends only on the
delivered sequence, never on timing. The two copies carry the same frames and
a frame is lost whole, so a gap normally begins right after a ``frame_last``
record and the two early closes act only when a frame end was lost.

Horizon changes
~~~~~~~~~~~~~~~

The steering has a ``hold`` input from the register file. While ``hold`` is
high the steering takes no record from the map, and an event already in its
output register still goes to the lane. ``drained`` is high while ``hold`` is
high, no event waits in the output register and every event pushed so far
has been issued by the lane (one ``upd_valid`` per event, taken on the
``lane_issued`` input). The register file
uses this to change the horizons at one event boundary (see :doc:`host`).

Ports
~~~~~

=====================  ===  ===========  ======================================
Signal                 Dir  Type         Meaning
=====================  ===  ===========  ======================================
``in_*``               in   see map      the map output, with ``in_ready`` out
``lane_valid``         out  logic        an event is offered to the lane
``lane_event``         out  event_t      the event, with its 9-bit slot
``lane_ready``         in   logic        the lane's ``in_ready``
``lane_issued``        in   logic        the lane's ``upd_valid``
``close_*``            out  see units    close token of :doc:`units`
``slot_release``       in   slot_t       formatter's release pointer, with lap
``hold``               in   logic        take no record from the map
``drained``            out  logic        held, and every pushed event issued
``count_unmapped``     out  logic        one-cycle counter pulse
=====================  ===  ===========  ======================================

Counters
~~~~~~~~

=====  =========================  ==========================================
Index  Counter                    Counts
=====  =========================  ==========================================
16     unmapped records           records dropped because their ID is not
                                  mapped
=====  =========================  ==========================================
