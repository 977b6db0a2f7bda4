Statistics lane
===============

One lane (``stats_lane``) keeps the windows of all 2,048 instruments. It
accepts one event at a time from its queue in sequence order, runs the
bounded-work schedule of :doc:`lane_schedule` with four horizon units side by
side, reads and writes the ring on a wheel of four core cycles that belongs
to the event, and issues one 16-byte update per event. Everything on this
page is in core cycles. Cycle 0 of an event is the cycle after its
acceptance, and its wheels start there.

State
-----

The lane state lives in 13 macros of 2,048 words, each built from four banks
of 512 words. Index bits 1:0 select the bank and bits 10:2 the word.

==============  ============================================  =====  ======
Macro           Fields                                        Bits   EBR
==============  ============================================  =====  ======
pointer         ring head (9), last timestamp (64), last      144    4 x 4
                sequence (64), bits 30:24 of horizon 3's
                oldest timestamp (7)
window ``h``    ``n`` (10), ``sum_volume`` (21),              212    4 x 6
                ``sum_flow`` (21), c0 and c1 (72 each), bits
                30:24 of c0's timestamp (7, horizons 0 to 2)
                or the forced-out count (16, horizon 3)
sum ``h``       ``S`` (34)                                    34     4 x 1
square ``h``    ``T`` (56)                                    56     4 x 2
==============  ============================================  =====  ======

That is 160 EBRs. c0 is the oldest entry of a window and c1 the one after it,
valid when ``n`` is at least 1 and 2. ``S`` and ``T`` are the exact sums of
price and of price squared over the window, so the lane keeps no rounded
state (:doc:`lane_schedule`, "Arithmetic").

Macro behaviour
~~~~~~~~~~~~~~~

Every bank is a ``lane_macro``, a two-port RAM on the core clock with the
behaviour of the ASIC macro.

* A read is synchronous. The address presented in cycle x gives its word in
  cycle x + 1, and the output holds until the next read.
* A write takes effect at the end of its cycle, under byte enables of 9
  bits.
* A read of an address that is written in the same cycle returns the new
  data in the enabled bytes and the old data in the others.

ECP5 leaves a read and a write of one address on the same edge undefined,
so the wrapper clocks the EBR write port on the falling edge. The write
inputs must then settle in half a cycle. Each bank therefore takes its write
address, data and enable from registers of its own (``lane_bank``), kept
apart by ``(* keep *)`` so that the placer puts them beside the bank, and
the lane presents every write one cycle ahead. All four banks of a macro
are read together, and a register of the bank that index bits 1:0 select,
loaded with the read, picks one of the four outputs. The EBR output
register's reset could clear the other banks instead, for one LUT4 a bit,
but nextpnr times that reset against the inverted clock of the write port,
which left the acceptance and snapshot logic half a cycle to reach 160 EBRs
across the die (``runs/2026-12-22-pnr-fifth.md``).

Events on the wheel
-------------------

The lane accepts the event at the head of its queue in cycle

    c = max(q, c_prev + 4 w_prev)

where ``q`` is the first cycle in which the event heads the queue with no
sweep pending or running. ``accepted`` is high in cycle ``c``. An event takes
two wheels, and in the last cycle ``4w - 1`` of each wheel from the second
on it ends or takes one more. It ends when every walking horizon is complete
by the rule of :doc:`lane_schedule` ("End of an event"), or when ``w`` equals
``w_max = floor((B + 13) / 4)``. The credit ``B`` is 1,600 after a reset,
keeps its value through a sweep and becomes ``min(1600, B + 13 - 4w)`` when
an event ends. The next
event may be accepted in the cycle in which the previous one ends.

Schedule of one event
~~~~~~~~~~~~~~~~~~~~~

=========  ==================================================================
Cycle      Step
=========  ==================================================================
-1         Accept. Every macro has been read at the queue head's index in
           this cycle. The words are used unless the previous event had
           the same index.
0          Register the words read, clamp the timestamp and form
           ``t - T``.
d_h - 1    Square the new price for horizon ``h``.
d_h        Horizon ``h`` decides (``d_h`` = 1, 2, 3, 5). Square c0 and c1.
d_h + 1    The insertion enters the sums of horizon ``h``.
d_h + 2    The removals of c0 and c1 enter the sums. A horizon that does
           not walk takes its new c0 and c1.
5          Write the new entry at ``head`` (slot 0 of wheel cycle 1).
s + 6      The word read in slot ``s`` arrives, is extended to 31 bits and
           checked, and extends the walk prefix.
s + 7      The result is in the horizon's registers (known). A removal's
           square is formed.
s + 8      The removal enters the sums.
4w - 1     End check, or the cut of a walk that is not complete.
4w         A cut takes effect.
I + 1      The update division starts, ``I`` being the latest insertion.
I + 13     Update issued: ``L = 1 + I + 13`` after ``accepted``.
=========  ==================================================================

Read slots
~~~~~~~~~~

Wheel cycles 0, 2 and 3 have two read slots. In each, slot 0 goes to the
first of the requests in the order below, and slot 1 to its second read or
to the next request:

#. the entries asked for at decisions and at walk ends (offsets 2 and 3 of a
   walk, the refill at offset 2, the entry after a walk's end), horizons 0
   to 3 in turn;
#. speculative walk reads, horizons 0 to 3 in turn.

A horizon's reads are always consecutive offsets from ``next_read``, so one
counter per horizon describes them. The ring address is
``{index, (head - n_h + offset) mod 512}``.

Decision
~~~~~~~~

The decision table of :doc:`lane_schedule` ("Decision") applies. Ages are 31
bits: a window keeps bits 30:24 of c0's timestamp, c1 and every walk entry
take theirs from the entry before them, and the due test is
``(t - ts) mod 2^31 >= H_h``.

Walk and cut
~~~~~~~~~~~~

The results of a response cycle are counted in that cycle and registered,
so in the cycle in which they are known the walk prefix ``P`` (entries known
due) and the first entry known not due (``E``) are registers. The end check
and the cut then depend on registers only. Each horizon keeps the read count
at its deadline ``4w + d_h - 7`` for the current wheel (a short history of
the count) and for the last wheel that the credit allows.

A cut walk keeps ``m = P`` entries when every entry of the window has been
read by the deadline, and ``m = min(P, R - 2)`` otherwise, ``R`` being the
reads made by the deadline. The cut takes effect in cycle ``4w``: removals
at offsets ``m`` and above that are still in the op stage are masked, and
those already made (at most two, kept with their squares) are added back.
Every insertion cycle is then known by ``4w``, and the sums are final by
``4w + 1``.

Sums
~~~~

Each horizon unit has two squarers of three MULT18X18D, which form ``x^2``
from the signed top 12 bits and the unsigned low 12 bits of the price. An op
adds or subtracts ``n``, ``sum_volume``, ``sum_flow``, ``S`` and ``T``, two
ops per cycle, in one stage. The insertion enters in ``d_h + 1``, before the
removals of c0 and c1, because the sums are exact and their order does not
matter. Every sum of an event is final one cycle after its insertion cycle.

Insertion cycle and update
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each horizon reports when its insertion cycle ``I_h`` is known: at the
decision for a horizon that does not walk, when its walk is settled for good
(the entry after ``E`` read by the deadline of the last wheel that the
credit allows, or every entry known due), or at a cut. The lane keeps a
tracker per event (four, by a 2-bit event tag), which starts the division in
the cycle after the latest ``I_h`` and issues the update 12 cycles later. A
simulation assertion checks that no insertion cycle becomes known too late.
The division is ``update_divider`` (:doc:`statistics`).

Forwarding and macro writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An event whose index equals that of the previous event continues from the
horizon registers and the pointer registers, and reads no macro. Any other
event uses the words read at its acceptance, loaded in cycle 0. Each event
writes the window, sum and square words of horizon ``h`` in cycle
``4w + d_h + 1`` and the pointer word, with horizon 3's epoch bits, in cycle
``4w + 6``. The words are presented from the unit and pointer registers one
cycle earlier. A horizon changes its registers for the next event only from
the end of that event's ``d_h`` on, so the writes always take the writer's
final words.

Update
~~~~~~

``upd_data`` holds the header in bits 127:64 and the horizon block in bits
63:0, in the format of :doc:`formats`, with the mean and M2 of the chosen
horizon from the division and bit 31 set when that horizon's window still
holds a due entry after the event (lag). ``upd_slot`` is the event's 9-bit
slot.

Sweep
-----

A core reset or a ``sweep`` pulse requests the sweep. The lane waits until no
event runs, every macro write is done and every update is issued, samples
``horizons`` and then writes zeros to word ``i`` of every bank of every
macro, 512 words in all. ``sweep_busy`` is high from the request until the
last write, and no event is accepted meanwhile. The sweep voids forwarding
and leaves the credit as it is.

Snapshots
---------

A snapshot copies the state of one instrument into holding registers, from
which the register file reads one 32-bit word at a time.

==================  ===  ==============  ======================================
Signal              Dir  Type            Meaning
==================  ===  ==============  ======================================
``snap_valid``      in   logic           one-cycle request for ``snap_index``
``snap_index``      in   ``index_t``     instrument index
``snap_done``       out  logic           every word is held
``snap_word_addr``  in   [5:0]           word address, the byte offset from
                                         0x0200 divided by four
``snap_word``       out  [31:0]          the word at the address presented two
                                         cycles earlier, zero while
                                         ``snap_done`` is low
==================  ===  ==============  ======================================

The word layout is given in :doc:`interface` ("Snapshot"). The lane registers
the request and reads every macro at the index in the first cycle ``s`` after
it in which no event can be accepted and no sweep is pending or running. An
event can be accepted when the queue holds one and either no event runs or
the cycle is the last of a wheel from the second on. The lane reads the
macros at the queue head's index in every other cycle in which the queue
holds an event, so the read address never waits for the acceptance. It
loads the snapshot's words in ``s + 1``.

The snapshot includes every event on the instrument accepted before ``s`` and
no later one. When the running event, or the ended event whose macro writes
are still to come, has the snapshot's index, the lane also loads each of
that event's writes after ``s`` from the write data as it happens, and
``snap_done`` rises after its pointer write in ``4w + 6``. Otherwise
``snap_done`` rises in ``s + 2``. A new request abandons the snapshot in
progress and clears ``snap_done`` in the next cycle, and ``rst`` clears it.

Resources and timing
--------------------

``make lane-ooc`` synthesizes the lane alone (Yosys 0.69, ``synth_ecp5
-nowidelut``) and places and routes it out of context with nextpnr-ecp5
0.11.1 (``--85k --package CABGA554 --speed 7 --freq 67 --seed 1 --threads
1``). ``make lane-ooc LANE_SEED=2`` routes the same netlist with seed 2. The
target is 67 MHz, a third above the 50 MHz core clock. The figures below are
those of the lane as described on this page, with ``update_divider`` of
:doc:`statistics`.

==================  ==============  ==========================================
Figure              Result          Note
==================  ==============  ==========================================
TRELLIS_COMB        29,250          27,940 LUT4 in all
TRELLIS_FF          12,454
DP16KD              160             13 macros in four banks
MULT18X18D          30              six per horizon unit, six in the divider
Fmax after placing  40.63 MHz       nextpnr estimate before routing, seed 1
Fmax routed         47.13 MHz       seed 1, fails 67 MHz
==================  ==============  ==========================================

These figures are from the run of ``075234a``, whose bank select is a
register and an AND-OR after the EBR outputs. An earlier version with a
registered 4 to 1 select reached 45.81 MHz with 29,213 LUT sites, its
routed critical path (21.83 ns, 15.61 ns of it routing) running from the
response register of the slots through the response select into the walk
check of horizon 2. The lane does not meet 67 MHz. A horizon unit placed and
routed alone reaches
70.42 MHz (4,014 LUT4, 537 CCU2C, 1,751 flip-flops, six MULT18X18D), its
critical path being the check of a walk response. The lane top with register
stubs for the horizon units and the macros routes at 67.23 MHz. With the
real macros the shortfall lies in the paths between the lane and its 160
EBRs, which fill every EBR row of the device: the half-cycle paths into the
falling-edge write ports and the paths from the EBR outputs into the lane.
An earlier version joined the four banks by an OR of outputs cleared through
the EBR output reset. It routed at 42.08 MHz, with its critical path running
from the read select into that reset pin, which nextpnr times against the
falling-edge write clock (11.88 ns against 7.46 ns), so the lane now selects
the bank from a register after the read. The run record "One-lane statistics
lane: first out-of-context runs" gives the figures and the experiments.

The lane is about twice the 13,300 LUT sites that :doc:`lane_schedule`
("Cost") estimates. Each horizon unit holds two squarers, the walk
bookkeeping, four held responses, two removals kept for a cut and the
sources of c0 and c1, about 5,100 LUT sites in all.

Ports
-----

The ports are fixed by the lane interface of the design: the event queue
(``in_valid``, ``in_event``, ``in_ready``, ``accepted``), two ring request
slots per cycle (``sram_req_valid``, ``sram_req``, ``sram_rsp_valid``,
``sram_rsp_data``, each response ``SRAM_RT`` = 6 cycles after its request),
the update (``upd_valid``, ``upd_slot``, ``upd_data``), the configuration
(``horizons``, ``sweep``, ``sweep_busy``) and the snapshot port above, with
``clk`` and ``rst`` (synchronous, active high). The input queue holds four
events, and ``in_ready`` is low while ``rst`` is high. ``upd_valid`` is low
while ``rst`` is high, and the reset sweep starts in the cycle after ``rst``
falls. The ring write takes slot 0 of wheel cycle 1 with slot 1 idle, and
every read slot that the event does not use carries no request.

Verification
------------

``make lane-test`` runs the lane testbench (``tb/lane/tb_stats_lane.sv``)
against the reference model with revision 2 (``Statistics(revision=2)`` and
``wheel.plan``), with ``tb/lane/lane_cases.py`` writing the events and the
expected results. The ring model answers every read six cycles after its
request, and the testbench drives its inputs on the falling edge. For every
event it compares the 16-byte update, ``upd_slot`` and the latency from
``accepted`` to ``upd_valid`` with the model, and it checks every acceptance
cycle against ``c = max(p + 1, c_prev + 4 w_prev)``, ``p`` being the cycle in
which the event entered the queue. Each snapshot is read word by word and
compared with the model's state after the last event accepted before the
snapshot began.

==========================  =====================================================
Suite                       Content
==========================  =====================================================
``lane-test-unit``          every decision row, walks of 1 to 511 entries, full
                            rings with forced-out entries, timestamps across
                            multiples of 2^24, back-to-back events on one
                            instrument and on instruments of one bank, 16
                            instruments of one bank walked back to back until
                            the credit cuts them, events in which two, three
                            or four horizons walk at once with the credit
                            ample or cut, random traffic with snapshots (two
                            in three asked for behind one that
                            they abandon), resets idle and in mid-traffic,
                            prices at both ends of the range, sweeps
``lane-test-random``        four rounds of random horizons, instruments and
                            timestamps, each with dense windows walked back to
                            back and snapshots (``LANE_RANDOM_SEED`` draws
                            another run)
``lane-test-throughput``    the four timestamp patterns of one instrument at
                            the full line with the power-on and the narrow
                            horizons
``lane-hazards``            the model's ``lane_hazards`` over every suite, and
                            a planted rule that it must reject
``lane-plant``              planted faults of ``tb/lane/lane_plants.txt``
==========================  =====================================================
