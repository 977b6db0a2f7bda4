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
     - Open in the RTL. Every walk read pays for an earlier insertion, so
       the mean load stays within the lane's margin (:doc:`budget`). The
       burst is the fault, and no buffer depth bounds it, because every
       instrument of a lane can be primed this way. Two walks in a row
       already overflow the backlog. :doc:`lane_schedule` specifies the
       fix: a credit of up to 1,600 cycles bounds the wheels of every
       event, a walk takes every free read slot, and record buffers of 512
       records hold the burst. The four walks of S1 finish with no lag. Due
       entries that a cut walk leaves, when more instruments are primed,
       are the window's lag, flagged and counted (rows W1 to W3).
     - ``make sim-s1``, which fails until the RTL follows the fix.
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
       serves one event at a time with all its read slots, walks that take
       every free slot and a Welford unit that takes two removal ops per
       cycle. In the model the three patterns need 11.59, 11.63 and 9.49 cycles per
       event with no record lost and no lag.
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
       run. :doc:`lane_schedule` keeps the exact price sum and sum of
       squares and runs Welford's recurrence on ``n M2`` in integers, so M2
       has no error (rows W12 and W13).
     - ``python3 -m lsws_model drift``, ``tests/test_drift.py``, and for the
       fix ``make model-drift-long`` (ten million events per pattern)
   * - T5
     - medium
     - The formatter drops a frame on overflow. An update of that frame
       still inside a lane, issued after the release pointer has passed
       its slot, is taken for the slot's next lap and the real update of
       that lap is lost.
     - Built with the one lane: the lap bit of
       :doc:`lane_schedule` is carried from steering through the lane, and
       the formatter discards an update whose slot the release pointer has
       passed. Its walk still waits at the slots of a dropped frame beyond
       the lost one, unlike "Drops" in :doc:`ethernet`, so with updates
       issued in slot order no update arrives late.
     - ``make mac-test`` (the slots of ``tests/cases/slot-lap.json``) and
       the model. ``make sim-lap`` fails on the wait of the walk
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

Review of the bounded-work lane schedule
----------------------------------------

The rows below come from a review of the first version of
:doc:`lane_schedule`, which worked event sequences through it cycle by
cycle and recomputed its budgets. The page was then revised. Tests that
need the RTL are not yet written, because the RTL does not follow the page.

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
