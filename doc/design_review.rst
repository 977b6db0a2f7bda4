Design review
=============

The architecture was reviewed before any design work. The reviews worked
concrete cases through it step by step (rates, buffer depths, clock
crossings, resources and pins), recomputed its budgets and kept only faults
that they could show with a failing case. The architecture was then fixed.
Rows R1 to R10 come from the first review and rows S1 to S5 from a second
review of the fixed architecture. Any later change to the architecture is
reviewed the same way and adds rows here.

A row names the tests or runs that cover it once they exist, and says "not
yet written" for any part that no test covers yet. The outcome of each run
is recorded in :doc:`verification` and :doc:`formal`.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A fixed schedule of five SRAM slots per event charges walk reads on
       top of refill slots that mostly go unused. With every event on one
       instrument at the full line, paired timestamps need 14 core cycles
       per event, a burst followed by sparse events 17.7 and frames stamped
       alike 17.8, against 13.4 available, so both record buffers overflow.
     - A lane spends its slots on demand, one slot per access actually
       made. An event costs at most five accesses on average, and L includes
       the round trip of a walk's last read. Partly open: the lane schedule
       needs 10.8 to 12.4 cycles per event at the power-on horizons, but up
       to 15.3 with horizons of 100 to 8,000 ticks, because a walk advances
       at the Welford op rate of four cycles per entry (:doc:`lane`).
     - ``make sim-r1``, ``make lane-test-throughput``. A full-line run
       with narrow horizons is not yet written.
   * - R2
     - high
     - One fixed hash of 2,048 IDs into 1,024 four-way sets loads each set
       with about Poisson(2) IDs. About 77 IDs find no way, and a random
       set of 2,048 IDs fits with a probability near 1e-24.
     - Two-choice map. Two hashes select two four-way sets that are read at
       once from the same EBRs. The host places each entry and relocates
       entries when both sets are full.
     - ``make arb-test-map`` (2,048 IDs, many of them sharing a set),
       ``tests/test_map.py``
   * - R3
     - high
     - The record buffer's Gray write pointer jumped by a whole frame at the
       FCS commit (100 to 144 changes four bits), so the core could capture
       a torn pointer and read records of a frame still arriving. A depth of
       288 records also wrapped with three bits changing.
     - The published pointer steps one record per rx cycle up to the
       committed count. The depth is 256 records.
     - ``make mac-test``, ``make sim-r3`` (a one-bit step asserted on every
       published pointer). The routed skew check is not yet written.
   * - R4
     - high
     - M2 was derived from exact sums, which is not the Welford M2 that the
       requirements name and leaves the multipliers out of the loop that the
       prototype has to close. Inserting 0, 0 and 1 and then removing the 1
       gives a mean of exactly 0 from the sums but -1/1024 from the
       fixed-point Welford steps.
     - Welford insertion and removal in fixed point inside the
       read-modify-write loop, count and sums exact. Rounding, the clamp at
       zero and the clear at n = 0 are fixed in :doc:`statistics` and
       shared by the model.
     - ``tests/test_stats.py``, ``tests/test_drift.py``, ``make sim-r4``,
       and the comparison of every update in every top-level case
   * - R5
     - high
     - Narrowing all four horizons in traffic (0.5M to 4M ticks down to
       1,000 to 8,000) makes each busy instrument walk about 2,014 entries
       (80 us) on its next event. About 300 records arrive per port against
       a backlog of 244, so both copies lose records.
     - Horizons load from a shadow set at one event boundary. A change
       clears every window by the reset sweep while events wait in the
       record buffers.
     - ``make sim-r5``
   * - R6
     - high
     - A feed restart at sequence 1 stalls delivery until the old expected
       sequence E is passed again. One record with a stray far sequence on
       copy A blocks A's queue, and a later gap on B then makes the arbiter
       skip 44 events that A carried.
     - Only heads within one buffer span above E take part. Other heads are
       held and counted, and E moves to them only when both live copies
       agree or after the gap time (completed by S2).
     - ``make model-arbiter``, ``make arb-test-arbiter``,
       ``make sim-arbiter``
   * - R7
     - high
     - A host reset returns the host toggle to 0 while the core
       acknowledge stays 1, so the core runs a phantom access (a counter
       clear, a map write or a core soft reset, again and again). An access
       right after the reset can be taken as done without running.
     - Each side reloads its toggle from the other side at reset, and the
       core side sits outside the core reset (replaced by the fix of S3).
     - ``make arb-test-host`` (host reset after odd and even access
       counts, in mid-traffic and before an access), ``make sim-resets``
   * - R8
     - medium
     - An 8-byte horizon block cannot hold the count (10 bits), the mean
       (24 integer bits) and M2 (up to 2^55) at their ranges. Fixed point
       either saturates large windows or zeroes small ones.
     - The count moves to the header. The mean travels as s24.8 and M2 as
       binary32 with the rounding fixed once in :doc:`formats`.
     - ``tests/test_update.py``, ``make sim-r4`` (prices at both ends of
       the range, horizons from 4 ticks)
   * - R9
     - medium
     - Four busy lanes offer about 2.8 trace transactions per core cycle
       against one write per cycle, so most entries around a trigger are
       lost.
     - One entry per event carries both cycle stamps. Ring accesses are
       traced for one selected lane only. A FIFO with a drop counter sits in
       front of the array.
     - ``make trace-test``: the full-line case with all four lanes busy drops
       no entry, and two overload cases see ``TRACE_DROPPED`` count exactly
       the entries not held, with no event entry lost.
   * - R10
     - low
     - Bank 4 sits on the bottom edge at the right corner, and banks 2, 3
       and 4 have exactly 94 balls (32, 48 and 14) for the 94 SRAM signals,
       so none is spare.
     - The pin plan states the corner and the strapped SRAM controls. Bank
       1, at the same voltage, takes any further SRAM control line.
     - ``make check-pins``, and ``make check-pins-selftest`` on four
       wrong pin plans
   * - S1
     - high
     - Four instruments of one lane each hold 511 entries that come due at
       once (511 events close together, one event a little under H_3 later,
       then an event that makes the first 511 due). Their events arrive back
       to back, and each walks out 511 entries. The review put a walk at
       30 us and the four at 120 us. At the lane's rate of one removal per
       four cycles a walk takes 40.9 us and the four 164 us. Steering stalls
       the arbiter meanwhile, and the record buffers hold only 57 us of
       backlog, so records are lost on both copies.
     - Open in the RTL. Every walk read pays for an earlier insertion, so
       the mean load stays within the lane's margin (:doc:`budget`). The
       burst is the fault, and no buffer depth bounds it, because every
       instrument of a lane can be primed this way. Two walks in a row
       already overflow the backlog. :doc:`lane_schedule` specifies the
       fix: a credit bounds the wheels of every event, and due entries
       that a cut walk leaves are the window's lag, flagged and counted.
     - ``make sim-s1``, which fails until the RTL follows the fix.
       ``tests/test_wheel.py`` runs S1 with 4, 16 and 512 primed
       instruments through the model of the fix and its record buffers.
   * - S2
     - high
     - The arbiter holds an out-of-window head forever. Port A is live but
       empty while B jumps 264 records ahead of E, beyond the 256-record
       window. The copies never agree and B is not the only live copy, so
       delivery stops. In a second case a stray head on A blocks A's queue,
       then B fails, and no port has an in-window head again.
     - A held head whose next record on the same port is inside the window
       is a stray and is discarded (counted). When both live ports hold
       heads with the same sequence, E jumps there. When no live port has
       had an in-window head for the gap time and a head is held, E jumps
       to the lowest held head (resynchronization, counted). The arbiter
       model refined the last rule: a single copy resynchronizes only to a
       confirmed held head, and held heads above E come first (see
       :doc:`formal`).
     - ``make model-arbiter``, ``make sim-arbiter`` (both cases)
   * - S3
     - high
     - The host resets while a write is in flight. The core has taken the
       request and flipped its acknowledge, but the synchronized
       acknowledge has not reached the host side yet, so the host reloads
       its request toggle from the old value. The core sees the toggles
       differ again and performs a second access with whatever address and
       data the reset left.
     - The request toggle, the address and the write data sit outside the
       host soft reset and are cleared only at power-on. After a host reset
       the bridge sends no new request until acknowledge equals request,
       and it discards the old response.
     - ``make arb-test-host`` (host reset at every phase of a write in
       flight)
   * - S4
     - high
     - The transmit MAC started a frame with every update waiting when it
       became idle. An update that reached the tx domain one cycle after a
       frame started waited for the next frame. Behind a one-update frame
       (84 byte times) it left 544 ns later than as the second update of
       that frame, so the synchronizer phase, not the event sequence,
       decided the pin-to-pin latency.
     - One update frame per feed frame. Steering emits a close token after
       the last record of each feed frame, and the transmit MAC starts a
       frame only when every update of it has been issued.
     - ``make sim-phases`` (tx clocks moved by 0, 2.7 and 5.3 ns)
   * - S5
     - high
     - A lane owns every other core cycle of the SRAM wheel. An event
       accepted on the cycle before the lane's slot made its first access
       one cycle sooner than an event accepted on the slot, so L changed
       with the wheel phase at acceptance, which reset and receive timing
       decide.
     - A lane accepts events only on cycles where ``wheel_slot`` is high.
     - The latency check of every event in every top-level case, across
       the soft resets of ``make sim-resets``

Findings of tests and models
----------------------------

The rows below were found after the two reviews, by the unit and top-level
testbenches, the Murphi models, the reference model, the timing runs and a
reading of the RTL against the reset table of :doc:`clocks`, each with the
case that showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - A write followed by a read in the next slot of the wheel. The
       output enable of the data pins switches only on a clock edge, so
       the FPGA drives the bus for a whole 10 ns cycle, while a clean
       turnaround leaves at most 10 - tCHZ + tCLZ = 8.3 ns at the assumed
       SRAM figures. The FPGA and the SRAMs drive together for up to
       4.0 ns.
     - Open in the RTL. No timing of the output enable closes it at the
       assumed figures: the SRAM leaves a 0.9 ns window (tCLZ - tH)
       against 0.5 ns of output spread plus the trace terms. The best
       mitigation, a delayed forwarded clock, leaves 1.45 ns.
       :doc:`lane_schedule` specifies the fix: a wheel of four core cycles
       with a deselect after every write, which needs the chip enable
       pin.
     - ``make ring-unit`` and ``make sim-ring`` fail on it. Every
       top-level case reports it as a known miss and fails once it is gone.
   * - T2
     - high
     - The first full-size synthesis needed 134% of the device's LUT
       sites. One lane took about 17,000 LUT sites out of context against
       an estimate of 8,000, in its forwarded window registers, the
       collision bypass of its state macros and its Welford pipelines.
     - Open. See :doc:`lane` and the run records.
     - ``make lane-ooc``, ``make pnr``
   * - T3
     - medium
     - With horizons of 100, 1,000, 4,000 and 8,000 ticks, one instrument
       carrying the full line needs 13.8 (Poisson), 14.6 (paired) and 15.3
       (burst then sparse) core cycles per event against 13.4, because a
       walk advances at the Welford op rate of four cycles per entry.
     - Open in the RTL. :doc:`lane_schedule` specifies a wheel that
       serves one event at a time with all its read slots and a Welford
       unit that takes one op per cycle. In the model the three patterns
       need 11.26, 11.63 and 10.80 cycles per event with no record lost,
       and only burst then sparse lags (175 of 1,320 events).
     - ``make lane-test-throughput``, which fails on these three.
       ``tests/test_wheel.py`` for the model of the fix.
   * - T4
     - medium
     - Long runs of the model in a window that never empties, such as a
       full ring of slowly moving prices. The rounding of the mean and
       the 17-bit reciprocal accumulate like a random walk, and M2 reached
       three times its exact value over one million events.
     - Open in the RTL. A 25-bit reciprocal with 20 fraction bits of the
       mean cut the error in one such run from 7,908 to 11, at the cost of
       wider products (:doc:`model`), but its error still grows with the
       run. :doc:`lane_schedule` keeps the exact price sum instead of the
       mean and forms Welford's term from it, with a stated bound of
       ``n / 16``.
     - ``python3 -m lsws_model drift``, ``tests/test_drift.py``, and for the
       fix ``make model-drift-long`` (ten million events per pattern)
   * - T5
     - medium
     - The formatter drops a frame on overflow. An update of that frame
       still inside a lane, issued after the release pointer has passed
       its slot, is taken for the slot's next lap and the real update of
       that lap is lost.
     - Partly fixed: the release pointer waits for updates queued in the
       issue FIFOs. :doc:`lane_schedule` specifies the lap bit carried from
       steering through the lane, not built.
     - ``make mac-test`` (close FIFO overflow case). The lap rule is in the
       model (``tests/cases/slot-lap.json``), the lane part in the RTL is
       not yet written
   * - T6
     - medium
     - The formatter's merge phase toggled from the core reset while the
       SRAM wheel runs free, so after a core reset an update reached the
       payload RAM one core cycle later and its frame left 20 ns later.
     - The merge phase is taken from ``wheel_slot``.
     - Not yet written: a comparison of frame start times across core
       resets
   * - T7
     - high
     - A port forced down and released before its record buffer had
       drained brought old records back, and the arbiter delivered them a
       second time.
     - A forced-down port's record buffer is held in reset until release.
     - ``make model-arbiter``, ``tests/cases/murphi-arbiter-hold-flushed.json``
   * - T8
     - medium
     - Two events of one kind in one cycle (records of one port, updates of
       several lanes) were counted once.
     - Every counter adds the number of its events in a cycle. The clamped
       and forced-out counters count the flags of issued updates.
     - Counter reads of ``make sim-short``, ``make arb-test-host``
   * - T9
     - medium
     - A core held in reset refused every register access as busy, so the
       host could neither watch it nor reset it again.
     - ``ID``, ``VERSION``, ``CONTROL`` and ``STATUS`` are always served.
     - ``make arb-test-host``
   * - T10
     - low
     - Accepting only on the wheel slot puts acceptance on a 40 ns grid,
       so the receive synchronizer uncertainty is 40 ns, not one core
       cycle, and with the transmit crossing the pin-to-pin uncertainty is
       48 ns, not the 28 ns of the architecture.
     - The 48 ns figure is stated in :doc:`latency`.
     - Not yet written: a pin-to-pin latency measurement
   * - T11
     - high
     - A core reset also reset the receive clock monitors, so both
       ports reported their clocks lost and both rx domains went through a
       reset of 4.1 us: frames on both copies were lost well after the
       core reset ended. A forced-down port reported its clock lost too.
     - The monitors run on the core power-on reset only. Records that
       arrive during the core reset itself are discarded, with the reason
       in :doc:`clocks`.
     - ``make mac-test`` (clock still active after a core reset), ``make
       resets-plant``. A top-level mid-traffic core reset is not yet
       written.
   * - T12
     - medium
     - The register file refused the trace registers as busy during a core
       reset or sweep while the capture ran on. A snapshot word read whose
       three-cycle wait met the start of a core reset came back with status
       0x00 and either zero or the old word.
     - The trace range is always served. Snapshot reads are refused only in
       a core reset, and a word read is refused when the reset starts before
       its acknowledge (:doc:`interface`).
     - ``make resets-unit`` (register file testbench), ``make
       resets-plant``
   * - T13
     - low
     - After a power-on reset each rx reset was released for up to one
       core cycle, between the end of ``por_core`` and the clock monitor's
       report, because the request counters are held clear by ``por_core``.
     - The rx resets are held by ``por_core`` and ``rx_clock_lost``
       directly.
     - ``make resets-unit``, ``make resets-plant``
   * - T14
     - medium
     - The record buffer's write side left an rx reset two rx edges after
       ``rst_rx``, so a frame that began in the first two rx cycles after
       the reset was skipped.
     - The rx reset resets the write side directly. A core reset still
       passes through the synchronizer.
     - ``make mac-test`` (a frame on the release edge is received, one a
       cycle earlier is not), ``make resets-plant``

Figures found sound
-------------------

The reviews recomputed the following and found no fault: the line rate and
the record rate, the SRAM access rate against the slots of one lane, the
widths of the sums, the 24-bit modular timestamp comparison across horizon
changes, the disjoint eviction bands under the doubling rule, the block RAM
total, the clock pins of RXC, the oscillator and the USB FIFO clock, the PLL
dividers and the capacity of the transmit link. The rates, depths and
capacities are derived in :doc:`budget`, the widths and the timestamp
comparison in :doc:`statistics`, and the clocks in :doc:`clocks` and
:doc:`pins`.
