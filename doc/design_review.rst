Design review
=============

The architecture was reviewed before any design work. The reviews worked
concrete cases through it step by step (rates, buffer depths, clock
crossings, resources and pins), recomputed its budgets and kept only faults
that they could show with a failing case. The architecture was then fixed.
Rows R1 to R10 come from the first review and rows S1 to S5 from a second
review of the fixed architecture. Any later change to the architecture is
reviewed the same way and adds rows here. Rows W1 to W23 come from a review
of the bounded-work lane schedule (:doc:`lane_schedule`) against the
requirements and the specification.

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
     - Built. Every walk read pays for an earlier insertion, so the mean
       load stays within the margin (:doc:`budget`). The burst is the fault,
       and no buffer depth bounds it, because every instrument can be
       primed this way. :doc:`lane_schedule` bounds the work of every
       event with a credit of up to 1,600 cycles, a walk takes the free
       read slots, and record buffers of 512 records hold the burst. The four walks of S1 finish with no lag. Due
       entries that a cut walk leaves, when more instruments are primed,
       are the window's lag, flagged and counted (rows W1 to W3).
     - ``make sim-s1``, ``make sim-s1-stated``, ``make sim-s1-16``, ``make
       sim-s1-512``, ``make sim-silent`` (see :doc:`verification` for the
       runs), ``make lane-test-unit`` (16 instruments of one bank walked
       back to back until the credit cuts them).
       ``tests/test_wheel.py`` runs S1 as stated and with 16 and 512 primed
       instruments through the model of the fix and its record buffers
       (``test_s1_as_stated_has_no_lag``, ``test_long_cases_lag``).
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
     - Built. No timing of the output enable closes it at the assumed
       figures: the SRAM leaves a 0.9 ns window (tCLZ - tH) against 0.5 ns
       of output spread plus the trace terms. The wheel of four core cycles
       of :doc:`lane_schedule` puts a deselect after every write, with the
       new chip enable pin ``sram_ce_n``, and the write-to-read margin
       becomes +6.0 ns (:doc:`ring`).
     - ``make ring-unit`` and ``make ring-plant`` (no contention at the
       balls, a planted read after a write caught), ``make sim-ring``, and
       every top-level case, where contention is a plain check. The board
       model delays the FPGA's drive of the data lines like its other
       outputs, so that a turnaround compares the drivers as the budget
       does.
   * - T2
     - high
     - The first full-size synthesis needed 134% of the device's LUT
       sites. One lane took about 17,000 LUT sites out of context against
       an estimate of 8,000, in its forwarded window registers, the
       collision bypass of its state macros and its Welford pipelines.
     - Open. One lane of 2,048 instruments replaces the four and takes
       29,250 LUT sites out of context, against 8,000 for each of the four
       lanes of the estimate; the whole design packs to 49% of the
       device. See :doc:`lane` and the run records.
     - ``make lane-ooc``, ``make pnr``
   * - T3
     - medium
     - With horizons of 100, 1,000, 4,000 and 8,000 ticks, one instrument
       carrying the full line needs 13.8 (Poisson), 14.6 (paired) and 15.3
       (burst then sparse) core cycles per event against 13.4, because a
       walk advances at the Welford op rate of four cycles per entry.
     - Built. The wheel of :doc:`lane_schedule` serves one event at a
       time with all its read slots, walks take the free slots and a
       horizon unit takes two removal ops per cycle. The lane needs 11.76
       cycles per event or fewer on the four patterns at both horizon sets
       (``make lane-test-throughput``), and the model 11.25, 11.63 and 9.49
       on the three of this row, with no record lost and no lag.
     - ``make lane-test-throughput``, ``make sim-r1-narrow`` and
       ``tests/test_wheel.py``
   * - T4
     - medium
     - Long runs of the model in a window that never empties, such as a
       full ring of slowly moving prices. The rounding of the mean and
       the 17-bit reciprocal accumulate like a random walk, and M2 reached
       three times its exact value over one million events.
     - Built. A 25-bit reciprocal with 20 fraction bits of the mean cut the
       error in one such run from 7,908 to 11, but its error still grew
       with the run. The lane keeps the exact price sum and sum of squares
       and runs Welford's recurrence on ``n M2`` in integers, so M2 has no
       error, and the update divider rounds it once (:doc:`statistics`,
       rows W12 and W13).
     - ``make model-drift-long`` (ten million events per pattern),
       ``make lane-divider-test`` (the divider against the model, bit for
       bit), ``make lane-test`` (every update against the model)
   * - T5
     - medium
     - The formatter drops a frame on overflow. An update of that frame
       still inside a lane, issued after the release pointer has passed
       its slot, is taken for the slot's next lap and the real update of
       that lap is lost.
     - Built: the lap bit of :doc:`lane_schedule` is carried from steering
       through the lane, and the formatter discards an update whose slot
       the release pointer has passed. The top-level case found that the
       formatter's walk waited at the slots of a dropped frame beyond the
       lost one, unlike "Drops" in :doc:`ethernet`, so the late update was
       stored and dropped with its frame instead of being discarded; the
       walk now passes every slot of a frame that is being dropped.
     - ``make mac-test`` (the slots of ``tests/cases/slot-lap.json``),
       ``make sim-lap`` (the late update discarded after the release
       pointer passed its slot, the next lap of the slot sent once), the
       model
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
       resets-plant``, ``make sim-reset-core``.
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
   * - T15
     - high
     - The one lane reaches 47.1 MHz when placed and routed alone against
       the 67 MHz that a unit needs, and the whole design's core clock
       misses 50 MHz. The lane's logic must reach 160 EBRs spread over
       every EBR row of the die: the paths into the falling-edge write
       ports have half a cycle, and the macro read data cross the die into
       the lane. The EBR output reset first used to join the four banks is
       timed against the inverted write clock, which made the read
       decision a half-cycle path too.
     - Open. The bank select became a register after the EBR outputs, each
       bank takes its write from registers of its own, and the floorplan
       gives each horizon unit the EBR row of its macros. Reading the
       macros at the queue head one cycle before acceptance, into
       registers beside each bank, is the next step.
     - ``make lane-ooc``, ``make pnr-seeds`` (``runs/2026-12-22-pnr-fifth.md``)

Review of the bounded-work lane schedule
----------------------------------------

The rows below come from a review of the first version of
:doc:`lane_schedule`, which worked event sequences through it cycle by
cycle and recomputed its budgets. The page was then revised, and the RTL
now follows it. Where a row below says that an RTL test is not yet
written, the cases of :doc:`verification` for the bounded-work design and
the lane testbench may cover it in part; the row has not been rechecked
against them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - high
     - Lag in cases that must have none. With a credit cap of 240 cycles a
       walk gets 63 wheels and one read per read cycle, 3 a wheel. S1
       retires 183 of 511 entries, then 2, 2 and 6, and 53 events lag. One
       instrument at the full line with bursts of 128 events a tick apart
       and 128 events 66 ticks apart lags on 36 of 1,320 events at the
       power-on horizons, and the R1 burst pattern lags on 175 at 100 to
       8,000 ticks.
     - A walking horizon takes every free read slot (6 a wheel) and its
       unit two removal ops per cycle, so a walk of 511 entries takes 88
       wheels. The cap becomes 1,600 cycles, which four such walks in a row
       need 1,356 of. Record buffers of 512 records hold the larger burst
       (W2).
     - ``tests/test_wheel.py``: ``test_s1_as_stated_has_no_lag``,
       ``test_long_cases_lag`` (sim-s1 case, no lag),
       ``test_burst_then_sparse_any_length`` (bursts of 44 to 511 at both
       horizon sets), ``test_r1_patterns``. ``make sim-s1`` and ``make
       lane-test-throughput`` on the RTL, not yet written.
   * - W2
     - high
     - With 256-record buffers the record buffer bound allows a cap of at
       most 2,358.4 - 569 - 1,512 = 277 cycles, while S1 without lag needs
       about 2,700 at one walk read per read cycle. No cap meets both.
     - Record buffers of 512 records (six EBRs a port, 195 EBRs in the
       design). With the cap of 1,600 the bound is 2,199 + ``GAP_TIME`` +
       512, 5,551 cycles at a gap time of 2,840, so at most 484 records
       are held.
     - ``line.delay_bound`` and ``line.records_bound``, checked by every
       ``check_line`` of ``tests/test_wheel.py``, with a gap wait of 2,840
       cycles and a sweep in the S1 cases.
   * - W3
     - high
     - The same conflict counted with both read slots for a walk: a cap of
       about 2,000 gives ``c - v`` of 2,569 cycles even with no stall,
       above the 2,358.4 that 256 records allow, and 264 records.
     - As W1 and W2. The EBRs come from the reciprocal table that the
       exact arithmetic removes (W16), 8 in all, against 6 for the deeper
       buffers.
     - As W1 and W2.
   * - W4
     - high
     - An event on the same index as the lane's last event read its Q
       macro in cycle ``d_h + 6``. After the cut of 66 due entries of 100
       in horizon 0 (three wheels, insertion in cycle 12) Q was written in
       cycle 20 and read in the writer's 19, so the follower continued
       from the Q of the event before.
     - An event on the same index continues from the unit's own ``S`` and
       ``T`` and reads no macro word. ``T`` changes by an adder and is final
       one cycle after the insertion, by ``4w + 1``, before the follower's
       first op in the writer's ``4w + d_h + 1``.
     - ``test_forwarding_and_dividers`` (both cut cases followed by the
       same index), ``test_forwarding_check_sees_the_old_rules`` (the old
       timing is flagged), the wheel cases ``cut-66`` and ``h1-cut-w3``.
       An assertion in the lane testbench, not yet written.
   * - W5
     - medium
     - Horizon 3's epoch bits sat in the pointer word, written in cycle 1
       with the epoch from before the event. With ``H_3`` = 1,000,000, an
       event that removes ``c0`` across a 2^24 boundary left epoch 0 for a
       ``c0`` of epoch 1, and a later event on the index after another one
       found an entry 599,900 ticks old due.
     - The pointer word is written with horizon 3's window word in cycle
       ``4w + 6``, with the epoch of the oldest entry after the event. The
       snapshot boundary counts an event as written after its cycle
       ``4w + 6``.
     - ``test_epoch_written_with_the_window_word``. The lane testbench
       case across a 2^24 boundary, not yet written.
   * - W6
     - low
     - The two mean dividers were argued from acceptance spacing, but each
       division started when ``S`` became final, which varies with the
       event. With a horizon 3 cut on one index followed by two events on
       another, the first divider was needed again while still busy.
     - Every division starts 12 cycles before the issue. Insertions come
       by ``4w``, so ``L <= 4w + 14``, and events of a lane with one event
       of the lane between them issue at least 14 cycles apart, above the
       11 cycles of a divider.
     - ``test_forwarding_and_dividers`` (this case),
       ``test_forwarding_check_sees_the_old_rules``,
       ``test_event_work_is_bounded`` (``I <= 4w``). A divider occupancy
       assertion in the lane testbench, not yet written.
   * - W7
     - low
     - The same with a horizon 0 cut of three wheels followed by two
       events with empty windows on other indices: the third division
       started on the divider of the first one cycle early.
     - As W6.
     - As W6, case "h0 cut, then two idle events".
   * - W8
     - low
     - "End of an event" required registered results and also said that a
       walk that has requested every entry does not hold the event. For 7
       due entries of 8 in horizon 0 the second reading ends the event
       after two wheels, and the insertion comes after ``4w + d_0``.
     - The sentence is replaced: a walk is complete only once its results
       are registered. The case takes three wheels and ``L`` = 26.
     - Wheel case ``walk-7-of-8-h0``.
   * - W9
     - high
     - Removing ``wheel_slot`` removed the phase finder of the sram side. An
       sram reset released on the sram edge that coincides with a core edge
       leaves 0 ns for every crossing register, against 1 ns of assumed
       skew, so requests and responses can shift by a cycle.
     - The toggle behind ``wheel_slot`` stays, set at configuration and
       never reset, with its falling-edge sampler. Only the four-slot count
       goes. Nothing crosses after an sram reset until the phase has been
       seen twice.
     - ``make ring-unit`` with the sram reset released on each sram edge of
       a core period, not yet written. The "core rise to sram fall" check
       of the timing summary stays.
   * - W10
     - medium
     - The same fault counted on the crossing margins: -1.0 ns against
       +9.0 ns on the coincident phase.
     - As W9.
     - As W9.
   * - W11
     - medium
     - ``sram_ce_n`` in an sram reset was not specified. Held low after a
       write slot, it turns the following deselect into a read, and the
       SRAMs drive the bus against the write's data phase for 4.0 ns.
     - An sram reset and configuration hold ``sram_ce_n`` high, stated with
       ``sram_we_n`` in the reset table of :doc:`clocks`.
     - ``make ring-unit`` and ``make sim-resets`` with an sram reset after
       each write slot, not yet written.
   * - W12
     - high
     - M2 at extreme prices. Inserting 8,388,607 into {-8,388,608,
       8,388,607} with a 34-bit reciprocal gave M2 off by 2,730.8 tick
       squared against ``n / 16`` = 0.19, and a 16-entry window at both ends
       of the range reached 25,394 over 1,000 events.
     - The lane keeps the exact sum of squares ``T`` beside ``S`` and runs
       Welford's recurrence on ``G = n M2`` in integers, where both
       divisions are exact. M2 has no error, and R4's Welford recurrence
       still holds step by step.
     - ``test_m2_exact_at_both_ends_of_the_range`` (both cases),
       ``test_m2_exact_short_run``, ``make model-drift-long`` (pattern
       ``extreme``).
   * - W13
     - high
     - The ``n / 16`` bound rested on independent roundings. Bid-ask pairs
       67 ticks apart with prices ``p`` and ``p +- 14`` round the same way
       in every period, and M2 grows 0.5 unit per event: 72 times ``n / 16``
       after ten million events.
     - As W12. The bound is 0 for every sequence and run length.
     - ``test_m2_exact_on_paired_prices``, ``make model-drift-long``
       (pattern ``paired``), ``test_m2_check_sees_a_wrong_m2`` (the check
       fails on a step one unit off).
   * - W14
     - low
     - ``n x`` was counted as one MULT18X18D, but a 24-bit price needs two,
       which makes 160 multipliers of 156.
     - The exact arithmetic needs no ``n x``. A unit has two squarers of
       three MULT18X18D each, and the update path seven per lane: 124 in
       the design.
     - ``make lane-ooc`` multiplier count, not yet written for this RTL.
   * - W15
     - high
     - The multiplier total with ``n x`` in two MULT18X18D: 10 per unit,
       160 in the design.
     - As W14.
     - As W14.
   * - W16
     - low
     - The 33-bit ``rho`` table needs four EBRs a lane, not two: 205 of 208
       EBRs.
     - No reciprocal table: 40 EBRs a lane and 195 in the design with the
       deeper record buffers.
     - ``make pnr`` EBR total, once the RTL exists.
   * - W17
     - medium
     - The normalizing and placing shifters of the Welford term cost about
       +520 LUT4 per unit, not +120, about 90% of the device in all.
     - The exact arithmetic has no such shifters. The estimate is -340 per
       unit and +730 for the update path of a lane, +410 a lane in all,
       and the Welford unit and the update path are synthesized alone
       before their RTL is adopted.
     - ``synth_ecp5 -nowidelut`` of the Welford unit and the update path,
       then ``make lane-ooc``, not yet run.
   * - W18
     - medium
     - ``GAP_TIME`` at or below 1,000 cut the skew between the copies that
       the design tolerates to 74 records. B lagging A by 1,500 cycles
       with a frame lost on A lost 44 events that B carried.
     - The 512-record buffers keep the limit of 2,840 cycles (about 212
       records) with the cap of 1,600.
     - ``check_line`` with a gap wait of 2,840 cycles in
       ``tests/test_wheel.py``. ``make sim-arbiter`` with a skew just below
       the gap time and a lost frame, not yet written.
   * - W19
     - low
     - The same cut counted at 949 cycles: B lagging by 1,200 cycles with
       ``GAP_TIME`` 1,300 loses 44 events.
     - As W18.
     - As W18.
   * - W20
     - medium
     - The bound left out the arbiter's duplicate pops, which come before
       deliveries: a copy one frame behind adds 88 cycles, and with
       256-record buffers 264 records were held.
     - A duplicate is popped in the same decision as a delivery. With the
       512-record buffers the 88 cycles would also fit the 345 cycles to
       spare.
     - ``test_duplicates_of_a_lagging_copy`` (a copy one frame behind,
       with the pops of the design as built and with the fix). ``make
       sim-arbiter`` with a lagging copy at the full line, not yet written.
   * - W21
     - high
     - Rule 2 pops a duplicate before rule 4 delivers, and a decision is
       skipped when the other port's head changes. With A's first 14
       records unmapped and B's copy about 560 ns behind, A's record 14 is
       delivered 28 cycles later when B's first head is seen one cycle
       earlier, so the pin-to-pin latency varies by 560 ns with the
       synchronizer phases. This holds for the design as built too.
     - A delivery and a pop of rules 1 to 3 on the other port share one
       decision, and a decision is skipped only for a change on the port
       it delivers from (:doc:`lane_schedule`, "Arbiter decisions"). The
       outcomes stay those of the arbiter model.
     - ``make sim-phases`` with B delayed 0.3 to 2 us and unmapped records
       ahead of mapped ones, not yet written.
   * - W22
     - low
     - Forwarding across a sweep: the last event before a horizon change
       and the first after it on the same index decided from the old
       registers and reported a count of 301 where the model gives 1.
     - A sweep and a core reset void the forwarded registers.
     - ``make model`` (the sweep rule of ``lane_wheel.m``) and ``make
       model-selftest`` (variant ``lane-wheel-sweep``). ``make sim-r5`` with
       the same index on both sides of the apply, not yet written.
   * - W23
     - low
     - Counter 24 had no place in the counter bank, which moves 24
       counters in a round of 24 cycles, so it read 0 or added to
       counter 0.
     - The round becomes 25 cycles and ``count_amount`` 25 fields, and
       :doc:`lane_schedule` lists :doc:`host` and :doc:`units`.
     - ``make arb-test-host`` counter reads after a case with lagging
       updates, not yet written. ``test_long_cases_lag`` checks counter 24
       in the model.

Review of the one-lane change
-----------------------------

The rows below come from a second review of :doc:`lane_schedule`, after its
section "One lane" replaced the four lanes. Two reviewers who had no part in
the change worked event sequences through the reference model's line and
wheel simulations and recomputed the page's budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - X1
     - high
     - A sweep refilled the credit. After a gap wait of 2,840 cycles, S1 as
       stated brings ``B`` to 244, a horizon change sweeps and sets it to
       1,600, and one instrument at the full line with four events per
       timestamp every 134 ticks spends it again: the largest delay is
       6,415 cycles against the bound of 5,551, and the buffer needs 513
       records.
     - A sweep keeps ``B``. Only a core reset sets it to 1,600, and a core
       reset also flushes the record buffers. The same sequence then peaks
       at 426 records and 5,106 cycles.
     - ``tests/test_wheel.py`` (``test_sweep_keeps_the_credit``, seen to
       fail with the refill)
   * - X2
     - medium
     - Walks in several horizons ran one after another, because the lowest
       walking horizon took every free read slot until its first result
       came back. At horizons of 536, 1,072, 2,144 and 4,288 ticks, one
       instrument with four events per timestamp every 134 ticks spends the
       credit by event 636, and 1,341 of 6,000 updates lag without end.
     - The walk slots go one to each walking horizon in a pass, lowest
       first. The event with four due entries in every horizon takes 6
       wheels instead of 10, and the feed runs at 11.97 cycles per event
       with no lag.
     - ``tests/test_wheel.py`` (``test_walking_horizons_share_the_slots``,
       seen to fail with the old rule). The Murphi model has one read slot
       per read cycle, where both rules give the same grants.
   * - X3
     - high
     - The other copy's arrival still moved a delivery by one cycle. With A
       half a frame ahead of B, B's duplicates are popped alone every other
       cycle, and the first record of A's next frame goes out one cycle
       earlier or later with B's phase, so the pin-to-pin spread is 48 ns,
       not 28 ns.
     - The quiet cycle after a pop holds only the port that popped, so a
       pop of the other copy's duplicate never delays a delivery.
     - ``make arb-test-arbiter`` (one copy leading the other by 0 to 120
       cycles either way: every delivery cycle equals that of the leading
       copy alone, where the arbiter before this fix moved 88 of 121),
       planted fault ``decide``
   * - X4
     - medium
     - The trace capture could not record the ring accesses of one lane.
       A walk of 511 entries makes up to two accesses a cycle, the merge
       writes one entry a cycle, and 156 access entries of one walk are
       dropped.
     - One ring entry per core cycle carries both request slots (slot 0
       in bits 21:0, slot 1 in bits 43:22), and the ring-lane field goes
       (:doc:`trace`). Ring requests now come in up to seven of eight
       cycles, so with ring tracing on an arbiter, reset or failover entry
       can find its holder full and is dropped and counted, and the
       document says to disable those kinds while tracing the ring.
     - ``make trace-test`` (ring entries of a wheel pattern, both slots),
       ``make trace-plant`` (the slots swapped)
   * - X5
     - medium
     - The cost of the bank select was too low: the words that an event
       reads hold 1,325 bits, and a 4 to 1 select takes two LUT4 a bit,
       not the 600 LUT sites counted.
     - The lane joins the banks by an OR of outputs that the EBR's read
       clear sets to zero, one LUT4 a bit, and the cost table counts the
       select. Macros of 2,048 x 9 would need no select, but their sweep
       would take 2,048 cycles, which the record buffer bound cannot absorb.
     - ``make lane-ooc`` (29,250 LUT sites for the whole lane, see
       :doc:`lane`)
   * - X6
     - low
     - A snapshot read could replace the macro read data of an event that
       did not forward, before its horizons decided from it (up to cycle 5
       of the event).
     - The lane loads every word read at acceptance into registers of its
       own in cycle 0, and a snapshot reads only in cycles in which no event
       can be accepted.
     - ``make lane-test-unit`` and ``make lane-test-random`` (snapshots in
       mid-traffic against the model), ``make sim-snapshot``
   * - X7
     - low
     - The snapshot's event boundary rule read the pointer word once, but
       the pointer word is now written in cycle ``4w + 6``, so a snapshot
       could show the previous event's sequence number beside the new
       window words.
     - A snapshot of the index of the running event, or of an ended event
       whose writes are still to come, takes each of that event's macro
       writes after its read, the pointer word included, and is done after
       the pointer write in ``4w + 6``.
     - ``make lane-test-unit`` (snapshots of the instrument of the running
       event), ``make lane-plant`` (``abandon``)
   * - X8
     - low
     - The interface budget of ``sram_ce_n`` used an output spread that
       holds only within one bank, but the pin is on bank 1 and the SRAM
       clock on bank 3.
     - The budget of :doc:`ring` marks the output spread between bank 1
       and bank 3 and the setup and hold of chip enable as assumed figures.
     - ``make ring-unit`` (chip enable checked at the balls in every SRAM
       cycle); no board timing run

   * - X9
     - high
     - Shared decisions at the edges of the window. A delivery that pops
       the other copy's head in the same decision can push a duplicate out
       of the window when that copy trails by exactly 256 records; if the
       copy repeats the record, it becomes a confirmed held head and a
       resynchronization after the gap time delivers records twice. A
       stray exactly 256 above ``E`` becomes an ahead head, and ``E``
       jumps to it after the gap time, skipping 255 records. Found by the
       arbiter's Murphi model with the shared decisions, and by the unit
       testbench.
     - A delivery waits while the other port owes a pop and its head or
       next record lies exactly 256 below or 256 above ``E``, and that
       record is popped first. The wait can only delay a delivery when the
       other copy shows a record a whole window from ``E``, beyond the skew
       that ``GAP_TIME`` allows, or a stray.
     - ``make arb-test-arbiter`` (both edges, heads at once and a cycle
       late), planted faults ``edge``, ``upper`` and ``hold``; the Murphi
       model with shared decisions and the wait finds no error (2,904,018
       states), but it is not the committed model

A reviewer also noted that ``wheel.plan`` can return removal counts in which
a higher horizon retires more ring positions than a lower one (works
``(20, 13)`` in horizon 2 and ``(20, 3)`` in horizon 3 with four wheels
allowed remove 2 and 3), which would break the nesting that :doc:`statistics`
states. No event sequence through the whole model reached such a state in
3,000 random runs, and none was shown to reach it, so it is not a row.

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
