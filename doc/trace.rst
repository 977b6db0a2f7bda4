Trace capture
=============

The trace capture (``trace_capture``) records what happens in the core clock
around a trigger, so that you can read the latency of every event on the
board and see the gaps, failovers and resets among the events. It keeps
2,048 entries of 72 bits in eight EBRs (2048 x 9 each). An entry is made for
every issued event, and one for every duplicate, stray, gap, resync,
change of the live ports, domain reset, trigger and time mark. The ring
requests of the lane can be recorded as well, in one entry for each core
cycle in which the lane asks for the ring.

Entries wait in holders and a short queue, and a merge writes one entry per
core cycle into the array. The capture keeps the last entries before the
trigger, up to a share that you set, then the trigger entry, then the entries
that follow until the buffer is full. The buffer is then frozen until you arm
it again, and you read it over the register bus.

The capture sits in the core clock and is reset by the core power-on reset
only. A soft reset of any domain, the core too, leaves its configuration,
its state and the buffer as they are, and the reset itself is recorded.

Stamps
------

A 48-bit stamp counter is zero in the first core cycle after the power-on
reset and counts every core cycle. No soft reset touches it. An entry holds
bits 19:0 of the counter in the cycle of the event that made it (2^20 cycles
are 21 ms). For an issued event these are two cycles: the cycle in which the
lane's ``accepted`` output was high, and the cycle in which its
``upd_valid`` was high. The event's latency is

  L = (issue stamp - acceptance stamp) mod 2^20,

which is the L of :doc:`latency` as long as L is below 2^20 cycles. The
longest event, 403 wheels under the full credit, takes 4 x 403 + 14 = 1,626
cycles.

A time mark entry is made whenever bits 19:0 of the counter are zero, about
48 times a second, and carries bits 47:20. To find the full stamp of any
entry, take the value with the entry's 20 bits that lies within 2^19 cycles
of the last time mark written before it. This holds because an entry is
written well within 10 ms of its event. Disable time marks (kind 9) when you
do not need absolute stamps.

Acceptance and issue
~~~~~~~~~~~~~~~~~~~~

The lane issues its events in acceptance order. An event of ``w`` wheels
accepted in cycle ``c`` issues in ``c + L`` with ``20 <= L <= 4 w + 14``,
and the next event is accepted in ``c + 4 w`` at the earliest, so its update
comes at least six cycles after this one. The capture therefore keeps one
FIFO of acceptance stamps. The lane's ``accepted`` pushes the stamp and its
``upd_valid`` pops the oldest, which is the stamp of the event issued.

The FIFO holds 16 stamps, and at most three events are in flight at once.
An event still in flight in cycle ``t`` was followed by an acceptance after
``t - 14``, and acceptances lie at least eight cycles apart, so only the
last three events accepted by cycle ``t`` can still be in flight.

Core reset
~~~~~~~~~~

A core reset empties the lane, and an event accepted before it is never
issued. The capture empties the stamp FIFO in every cycle in which
``rst_core`` is high and ignores ``accepted`` and ``upd_valid`` in those
cycles, so the lane's first event after the reset finds an empty FIFO, as
the lane itself does. The stamp counter runs on, so every L stays the
difference of two cycles of one count. An sram reset resets the core with it
and behaves the same. The stamp FIFO runs in every state of the capture and
whatever kinds are enabled, and arming never touches it.

``TRACE_STATUS`` bit 4 is set if an ``accepted`` ever finds its FIFO full or
an ``upd_valid`` finds it empty, outside a core reset. Neither can happen
with the lane, so a testbench of the whole design must see the bit
clear, and a testbench of the capture alone sets it by driving more than 16
acceptances ahead of their issues, or an issue without an acceptance.

Entry formats
-------------

Bit 71 tells an event entry from the others.

Event entry
~~~~~~~~~~~

=======  ==================================================================
Bits     Field
=======  ==================================================================
71       1
70:69    zero
68:58    instrument index
57:40    sequence number, bits 17:0
39:20    acceptance stamp
19:0     issue stamp
=======  ==================================================================

The index and the sequence bits are those of the update header (see
:doc:`formats`). One entry is made per issued update, in the issue cycle,
while the capture runs and events are enabled.

Other entries
~~~~~~~~~~~~~

=======  ==================================================================
Bits     Field
=======  ==================================================================
71       0
70:67    kind
66:47    stamp
46:0     payload, by kind, unused bits zero
=======  ==================================================================

=====  ==============  ====================================================
Kind   Entry           Payload
=====  ==============  ====================================================
1      ring access     [43] slot 1 requested, [42] slot 1 write, [41:22]
                       slot 1 SRAM address, [21] slot 0 requested, [20]
                       slot 0 write, [19:0] slot 0 SRAM address, the
                       fields of a slot without a request zero
2      duplicate       [24] port (0 A, 1 B), [23:0] sequence number of the
                       dropped head, bits 23:0
3      stray           as duplicate, for the discarded stray head
4      gap             [23:0] sequence numbers skipped
5      resync          none
6      failover        [3:2] ``port_live`` before, [1:0] after, bit 0 of
                       each pair is port A
7      reset           [5:0] domains whose reset began, bits as in
                       ``CONTROL``: 0 core, 1 sram, 2 tx, 3 rx_a, 4 rx_b,
                       5 host
8      trigger         [4:0] enabled sources that fired in the trigger
                       cycle, bits as in ``TRACE_TRIGGER``
9      time mark       [27:0] stamp counter bits 47:20 (the stamp field is
                       zero)
=====  ==============  ====================================================

Kinds 0 and 10 to 15 are never written. The stamp is the cycle below.

===========================  ==============================================
Entry                        Stamp cycle
===========================  ==============================================
ring access                  either bit of the lane's ``sram_req_valid`` is
                             high
kinds 2 to 5                 the arbiter's ``count_duplicate``,
                             ``count_stray``, ``count_gap`` or
                             ``count_resync`` pulse. The port and sequence
                             number are those of the head popped in the
                             cycle before.
failover                     the first cycle with the new ``port_live``
reset                        the first cycle in which the reset is seen in
                             the core: ``rst_core`` itself, the others after
                             a two-flop synchronizer. Several domains seen in
                             one cycle make one entry.
trigger                      the cycle in which the trigger fired (see below)
time mark                    bits 19:0 of the counter are zero
===========================  ==============================================

A duplicate entry is made for every record that the arbiter drops below the
expected sequence number. With both copies of the feed live that is one per
delivered record, so disable kind 2 when you want the buffer to hold only
events.

Capture
-------

States
~~~~~~

=====  ==========  =======================================================
Value  State       What the capture does
=====  ==========  =======================================================
0      idle        nothing is written, the buffer is frozen (power-on)
1      armed       entries are written, the last P are kept, a trigger is
                   awaited
2      triggered   a trigger was taken, the trigger entry and the
                   post-trigger entries are written
3      done        nothing is written, the buffer is frozen
=====  ==========  =======================================================

A write of ``TRACE_CONTROL`` with bit 0 set arms the capture in any state.
The capture then holds no entry and the dropped count is zero. Entries whose
event falls in the cycle after the arming write or later are recorded, and
entries of earlier events still waiting in the holders and the queue are
discarded.

While armed, the capture holds the last P entries written, where P is
``TRACE_CONFIG`` bits 10:0 at the arming write. A trigger taken while armed
makes the trigger entry, which the merge writes in the first cycle, from the
second after the trigger fired, in which the event holder is empty. With q
entries held at that moment (q = P, or fewer if fewer have been written since
arming), the capture holds

* entries 0 to q - 1, written before the trigger entry,
* entry q, the trigger entry,
* entries q + 1 to q + 2047 - P, written after it.

It then holds q + 2048 - P entries, 2,048 when q = P, and goes to done.
Entries still waiting at that moment are discarded. With P = 2047 the
trigger entry is the last one.

Every entry other than an event that precedes the trigger entry was made in
the trigger cycle or earlier. Entries made in the cycles just before the
trigger can still wait in the queue when the trigger entry is written, so
they follow it. Because event entries are written first, the entry of an
event issued in the cycle after the trigger can precede the trigger entry.
The stamps show where every entry belongs.

Triggers
~~~~~~~~

====  ===================  ==================================================
Bit   Source               Fires in the cycle in which
====  ===================  ==================================================
0     instrument match     the steering hands an event whose index equals
                           ``TRACE_MATCH_INDEX`` to the lane (``lane_valid``
                           and ``lane_ready`` both high)
1     sequence match       the same, for sequence bits 31:0 equal to
                           ``TRACE_MATCH_SEQ``
2     error class          counter k of :doc:`interface` counts, for any k
                           set in ``TRACE_ERROR_MASK``
3     host command         ``TRACE_CONTROL`` is written with bit 1 set
4     ``trigger_in``       the second synchronizer flop of the pin first
                           shows a high level
====  ===================  ==================================================

A source counts only while its bit in ``TRACE_TRIGGER`` is set. A trigger is
taken when an enabled source fires while the capture is armed, except in the
cycle of an arming write. A write that sets both bits 0 and 1 of
``TRACE_CONTROL`` therefore arms without a trigger. ``TRACE_ERROR_MASK``
has a bit for each of the 25 counters. Counter 23 is counted inside the
register file, so its bit reads as zero and ``count_amount`` field 23 never
fires bit 2.

``trigger_out`` goes high two core cycles after the cycle in which the
trigger fired and stays high for eight core cycles (160 ns). A trigger that is
not taken leaves it low. ``trigger_in`` is asynchronous and is sampled by two
flip-flops in the core clock, and its rising edge is the source. Hold it high
for at least two core cycles (40 ns), and low for two before the next rise.
From a rise at the ball to the rise of ``trigger_out`` at its ball it takes
three to five core cycles (60 to 100 ns) plus the pad delays, the last cycle
only when the first flop resolves late.

Queues and drops
~~~~~~~~~~~~~~~~

The event entry waits in a holder of its own, and the other entries pass
through one queue of 16 entries in distributed RAM. The merge writes one
entry per cycle, from the first of these that holds one:

#. the event holder,
#. the trigger holder,
#. the queue.

Ring entries enter the queue directly. The arbiter's entry and the reset,
failover and time mark entries each wait in a holder of their own and enter
the queue, in that order, in a cycle without a ring entry. An entry is
dropped and counted in ``TRACE_DROPPED`` when it finds its holder still
full, or the queue full for a ring entry. Entries of one source are written
in the order of their events.

No event entry is dropped. The merge serves the event holder first, so the
holder is empty again in the cycle after every entry, and the lane issues at
most once every six cycles.

The queue gets the cycles that events leave. At the full line the capture
receives about 0.15 entries a cycle (an event and a duplicate every 13.4
cycles), and inside a feed frame, where the arbiter decides every other
cycle, below 0.4. That is below the one write per cycle, so without ring
entries the queue only absorbs bursts.

Ring entries come in up to seven cycles of every eight while the wheel runs
(cycles 0, 2 and 3 of each wheel and the write in cycle 1 of the second). An
arbiter entry that waits behind two or more of them in a row can find its
holder full when the next one comes, and inside a feed frame the ring and
duplicate entries together exceed one a cycle. Disable kinds 2 to 5 when you
trace the ring at the full line. An event of ``w`` wheels makes at most
``3 w + 1`` ring entries and one event entry in its ``4 w`` cycles, so ring
entries and events alone stay below one entry a cycle over every event.

Reading the buffer
~~~~~~~~~~~~~~~~~~

The host reads the capture through a window of 32 entries at 0x0600 to
0x07FF. Entry i of the capture is at page i / 32 (``TRACE_PAGE``) and at
0x0600 + 16 (i mod 32), in four words.

====  ==================================
Word  Contents
====  ==================================
0     entry bits 31:0
1     entry bits 63:32
2     [7:0] entry bits 71:64
3     zero
====  ==================================

An entry at or beyond ``TRACE_ENTRIES`` reads as zero. One page is one burst
read of 128 words (see :doc:`host`), so the whole buffer takes 64 writes of
``TRACE_PAGE`` and 64 bursts. The buffer is frozen in done and idle, so no
read then sees an entry change. While the capture runs, the window shows the
entries held at the moment of each read, and they can move between reads.

Registers
---------

The registers sit at 0x0400 to 0x07FF. Configuration registers are set at
power-on only. A read of an address that holds no register returns zero and
a write to it has no effect. The register file serves these accesses while
the core is busy too (a core reset or a sweep), because the capture runs on
the power-on reset only (see :doc:`interface`).

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 14 44

   * - Address
     - Name
     - Access
     - Power-on
     - Fields
   * - 0x0400
     - ``TRACE_CONTROL``
     - WO
     - 
     - [0] arm, [1] host trigger (write 1, reads 0)
   * - 0x0404
     - ``TRACE_CONFIG``
     - RW
     - 0x02FD0400
     - [10:0] P, pre-trigger entries; [25:16] kinds enabled, bit 16 + k
       for kind k and bit 16 for events (bit 24 reads 0, because the
       trigger entry is always made)
   * - 0x0408
     - ``TRACE_TRIGGER``
     - RW
     - 0x00000008
     - [4:0] sources enabled
   * - 0x040C
     - ``TRACE_MATCH_INDEX``
     - RW
     - 0
     - [10:0] instrument index
   * - 0x0410
     - ``TRACE_MATCH_SEQ``
     - RW
     - 0
     - [31:0] sequence number bits 31:0
   * - 0x0414
     - ``TRACE_ERROR_MASK``
     - RW
     - 0
     - [24:0] counter k, bit 23 reads 0
   * - 0x0418
     - ``TRACE_STATUS``
     - RO
     - 0
     - [1:0] state, [4] stamp FIFO error, [12:8] sources of the trigger taken
   * - 0x041C
     - ``TRACE_ENTRIES``
     - RO
     - 0
     - [11:0] entries held
   * - 0x0420
     - ``TRACE_POSITION``
     - RO
     - 0
     - [11:0] position q of the trigger entry
   * - 0x0424
     - ``TRACE_DROPPED``
     - RO
     - 0
     - [31:0] entries dropped, wraps
   * - 0x0428
     - ``TRACE_PAGE``
     - RW
     - 0
     - [5:0] window page
   * - 0x0600
     - window
     - RO
     - 
     - 32 entries of four words

``TRACE_STATUS`` bits 12:8, ``TRACE_POSITION`` and bit 4 are cleared
by arming. ``TRACE_POSITION`` is valid from the trigger on. Set kind 1
(bit 17 of ``TRACE_CONFIG``) to record the ring requests of the lane. A
write of ``TRACE_CONFIG``, ``TRACE_TRIGGER``,
``TRACE_MATCH_INDEX``, ``TRACE_MATCH_SEQ`` or ``TRACE_ERROR_MASK`` applies
to events from the cycle after the write, except P, which the capture takes
when it is armed.

A read of ``TRACE_DROPPED``, ``TRACE_ENTRIES`` or ``TRACE_STATUS`` returns
the value before the cycle of the request, as the counters of
:doc:`interface` do.

Requests that meet
------------------

The outcomes of :doc:`interface` hold as below, with the cases that only the
trace capture has.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - a trigger while armed with fewer than P entries held
     - taken, and q is the number of entries held
   * - a trigger while triggered, done or idle
     - ignored, and ``trigger_out`` stays low
   * - several enabled sources fire in one cycle
     - one trigger, and the trigger entry and ``TRACE_STATUS`` bits 12:8 show
       every enabled source that fired in that cycle
   * - a trigger in the cycle of an arming write
     - ignored, including the host trigger of the same write
   * - an arming write while a capture runs
     - the capture starts again, and entries still queued are discarded
   * - a read of the window while a capture runs
     - returns an entry held at that moment, which can move or be overwritten
       before the next read
   * - a core or sram reset while a capture runs
     - the capture runs on and records the reset, and events accepted before
       the reset make no entry, see `Core reset`_
   * - a write of ``TRACE_CONFIG`` while a capture runs
     - kinds apply to events from the cycle after the write, and a new P
       from the next arming
   * - an entry while its holder or the queue is full
     - dropped and counted, see `Queues and drops`_

Unit interface
--------------

The register file forwards the range 0x0400 to 0x07FF to the capture's own
register port and passes ``reg_rdata`` back one cycle later than it does
for its own registers.

.. list-table::
   :header-rows: 1
   :widths: 34 8 18 40

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``por``
     - in
     - 1
     - core power-on reset
   * - ``reg_sel``
     - in
     - 1
     - one-cycle access to the range, only when the register file accepts it
   * - ``reg_write``
     - in
     - 1
     - write when high
   * - ``reg_addr``
     - in
     - 10
     - byte address within the range
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid in the cycle after ``reg_sel`` and held until the
       next read
   * - ``trigger_in``
     - in
     - 1
     - the ball, asynchronous
   * - ``trigger_out``
     - out
     - 1
     - to the ball, registered
   * - ``lane_valid``, ``lane_ready``
     - in
     - 1 each
     - steering hand-off
   * - ``lane_event``
     - in
     - event_t
     - the event handed off
   * - ``lane_accepted``
     - in
     - 1
     - the lane's ``accepted``
   * - ``upd_valid``, ``upd_data``
     - in
     - 1, 128
     - the lane's update as issued
   * - ``sram_req_valid``, ``sram_req``
     - in
     - 2, 2 x sram_req_t
     - the lane's ring requests, slot 0 and slot 1
   * - ``a_pop``, ``b_pop``, ``a_head``, ``b_head``
     - in
     - 1, 1, record_t, record_t
     - the arbiter's pops and the heads popped
   * - ``count_duplicate``, ``count_stray``, ``count_gap``, ``count_resync``
     - in
     - 1 each
     - the arbiter's counter pulses
   * - ``skipped``
     - in
     - 32
     - sequence numbers skipped, with ``count_gap``
   * - ``port_live``
     - in
     - 2
     - live ports
   * - ``count_amount``
     - in
     - 25 x 6
     - counter increments of :doc:`interface`
   * - ``rst_core``
     - in
     - 1
     - core reset, in the core clock
   * - ``rst_sram``, ``rst_tx``, ``rst_rx_a``, ``rst_rx_b``, ``rst_host``
     - in
     - 1 each
     - the other domain resets, each in its own clock

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Signal
     - Structure
     - Bound
   * - ``trigger_in`` to core
     - two flip-flops
     - none, a level held for two core cycles
   * - ``rst_sram``, ``rst_tx``, ``rst_rx_a``, ``rst_rx_b``, ``rst_host`` to
       core
     - two flip-flops each
     - none, every soft reset lasts 16 core cycles or more

Each is a single bit whose level is sampled, so no bus skew applies, and an
entry's stamp is uncertain by one core cycle for the resets of other
domains.

Resources
---------

The array holds 2,048 x 72 = 147,456 bits, exactly eight EBRs of 18,432 bits
in 2048 x 9 mode. The queue and the stamp FIFO sit in distributed RAM, and
the holders in registers. ``make trace-timing`` lints the unit,
synthesizes it alone, places and routes it out of context at 67 MHz (a third
above the core clock) and fails when the unit needs more than 1,800 LUTs or
eight EBRs, the budget of :doc:`budget`.

===============================  ===========================
Figure, unit alone               Seed 1
===============================  ===========================
LUTs, logic and RAM              1,202
of which distributed RAM         132, in 22 blocks of 16 x 4
flip-flops                       1,005
EBRs                             8
highest clock frequency          129 MHz
===============================  ===========================

Seeds 2 and 3 reach 123 and 133 MHz. ``make trace-test`` runs the unit
testbench ``tb/trace/tb_trace.sv``, and ``make trace-plant`` four planted
faults that it must catch.
