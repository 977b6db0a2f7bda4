Verification
============

The top-level testbench ``tb_top`` places ``lsws_top`` on a simulated board
and compares everything it sends against the reference model of
:doc:`model`, revision 2, which follows :doc:`lane_schedule`. Both PHYs, the two ring SRAMs, the USB FIFO, the oscillator and
the reset button are behavioural models, and the ECP5 primitives that Yosys
models only as black boxes are replaced by simulation models. The testbench
runs in Verilator 5.046 with ``--timing``. A second, short testbench runs in
Icarus Verilog with four-state logic and checks that no control output is
unknown after reset.

Test flow
---------

A test case is a JSON file that ``scripts/scenario.py`` writes from a fixed
recipe and seed. It holds the model scenario of :doc:`model` (map,
register writes, the frames of each port with the core cycle in which they
become visible, liveness events and counter reads) together with what only
the testbench needs: the start of each frame on the wire in nanoseconds, the
preamble length, the clock offset of each PHY, its clock stops, its link
changes and the outages of the loss cases.
``scripts/scenario.py stimulus`` runs the model on the case and writes the
files that the testbench reads into ``build/sim/<case>/``.

The testbench is built for one lane and the ``sram_ce_n`` pin
(``TB_DEFINES=+define+LSWS_SRAM_CE_N``, the default), and the model runs
with ``MODEL_REVISION=2``. You build it for the four lanes of the design as
built with ``TB_DEFINES=+define+LSWS_FOUR_LANES`` and take their expected
results from ``MODEL_REVISION=1``. Give such a run its own ``BUILD`` folder,
because the stimulus files do not record the revision they were written for.

==================  ==========================================================
File                Contents
==================  ==========================================================
``port_a.stim``     frames of port A with their start times, clock offset,
                    clock stops, link changes, halts and cuts
``port_b.stim``     the same for port B
``host.cmd``        host script: configuration, map writes, map look-ups, the
                    start of traffic, timed register accesses, snapshots,
                    trace readouts, trigger pulses and the counter reads,
                    each read with its expected value
``frames.exp``      every update frame that port A must send, byte for byte
``lanes.exp``       every event in acceptance order with its lane, update
                    slot with the lap in bit 8, latency ``L`` and 16-byte
                    update, then the number of updates with the lag flag
``duplicate.stim``  the update that the lap case sends twice, the update
                    that must arrive late and the update of the same slot
                    in its next lap, each with its slot, or ``none``
``snapshots.exp``   the 40 snapshot words from 0x0220 after every event of
                    the instruments that the case watches
``model.json``      the full model result, for debugging
``resets.stim``     the reset cases only: the resets the probe waits for, the
                    accesses it aims at their edges and the checks it makes
==================  ==========================================================

The FIFO model plays the plain register items of ``host.cmd``. The items
that need the testbench's monitors (snapshots, trace readouts, counter reads
while counting, batches of commands sent at once, the trigger pin and the
reset button) are played by ``tb/top/host_player.svh`` in ``tb_top``, which
also reports an item that starts more than 5 us after its time.

Times on the wire count from the start of traffic, which the host script
marks once the configuration and the map are written and the design reports
PLL lock and no sweep. The model counts core cycles from the same point. The
generator places a frame's arrival in the model 600 ns after its last byte
and a register write 1,000 ns after the host issues it. These figures are
estimates, so every case keeps decisions that depend on time (the gap time,
a failover, a reset) well clear of them, as :doc:`model` requires. For the
same reason a case sends nothing on a port for 12 us after its clock returns
or its link comes up, because the time the port needs to become live again
is the design's. Nothing is sent while a receive clock is stopped, and no
frame that ends within 2 us of a stop, because whether it arrived depends on
that timing. A frame that the stop cuts at least 300 ns before its end is
lost.

Board models
------------

=====================  ======================================================
Model                  Behaviour
=====================  ======================================================
``rgmii_source``       PHY receive side. DDR data with RXC delayed by 2 ns so
                       that it is centred on the data (PHY internal delay).
                       Its own clock offset in ppm drifts as a triangle
                       between -100 and +100 ppm. It sends in-band link
                       status between frames and can report the link down.
                       It can stop its clock (the frame in progress is lost,
                       and nothing is sent while the clock is stopped) and
                       sends any frame bytes given, so a case can corrupt the
                       FCS or send a malformed frame. A halt holds RXC high
                       or low from its next edge of that level, with RX_CTL
                       and RXD frozen. A cut drops RX_CTL at the next byte
                       with the clock running and reports the link down or
                       leaves it up. Frames due during a halt or a cut are
                       lost, never sent late.
``rgmii_sink``         PHY transmit side on port A. It samples both edges of
                       TXC, checks the preamble and FCS of every frame, and
                       compares each frame with the next expected one byte
                       for byte. A ``cut`` entry of ``frames.exp`` is a frame
                       that must end with one error byte after a prefix of
                       its bytes. At a reset of the transmit side the probe
                       drops the expected frames up to the next ``mark``.
``sram_nobl``          One 1M x 36 pipelined no-bus-latency SRAM. Every clock
                       is an access (WE low writes). Write data is taken on
                       the second edge after the address, read data is driven
                       after the next edge. The model checks setup and hold
                       of every input and reports bus contention.
``ring_sram``          two ``sram_nobl`` side by side on one address. The
                       design's ``sram_ce_n`` reaches its chip enable through
                       the same board delay as WE#. Until the models have
                       the port, the testbench is built without
                       ``LSWS_SRAM_CE_N`` and the chip enable stays strapped.
``usb_fifo``           FT2232H synchronous 245 FIFO with a 60 MHz CLKOUT. It
                       pauses RXF# and TXE# as USB packets would, checks the
                       strobe protocol and bus contention once the bridge has
                       released the strobes after reset, and plays the host
                       script. An aimed command leaves its last byte to the
                       reset probe, which pushes it at a time of its choice.
``mdio_phy``           Clause 22 PHY, one for each port, at the addresses 1
                       (A) and 2 (B) that the board straps. It holds 32
                       registers with the defaults and writable bits that
                       the case gives, answers a read of its address after
                       each rising edge of MDC (A 300 ns after it, B at the
                       edge itself) and takes the data of a write. While its
                       reset pin is low, and for a recovery time after the
                       pin rises, it ignores the bus and releases the line,
                       and a falling pin returns its registers to their
                       defaults. PHY A also checks every frame on the bus
                       (see "PHY management" below).
``EHXPLLL``            PLL. It measures the reference and derives every
                       output from the dividers and phase settings
                       (``CPHASE`` and ``FPHASE``, relative to the feedback
                       output), then raises LOCK.
``IDDRX1F``            DDR input register
``ODDRX1F``            DDR output register
``DELAYG``             input delay of 25 ps per tap
``DCCA``               gated clock buffer
``BB``, ``FD1S3BX``    tristate pad, and flip-flop with preset that starts
                       high
``PDPW16KD``           512 x 36 pseudo dual-port block RAM with its optional
                       output register, in the 36-bit mode only, cleared at
                       power-up. Any other mode or initial value stops the
                       run.
=====================  ======================================================

The I/O and flip-flop cells of the Yosys ECP5 simulation library map onto
``TRELLIS_IO`` and ``TRELLIS_FF``, whose tristate ports Verilator 5.046
cannot elaborate, so ``BB`` and ``FD1S3BX`` have their own models here. The
other cells that the RTL instantiates have no simulation model in that
library, so the RTL runs do not read it. The netlist run reads its logic
cells (see `Netlist simulation`_).

The data sheet and board figures below are assumed, not measured. The SRAM
figures are those of the interface budget in :doc:`ring`, the USB FIFO
figures those of the interface budget in :doc:`host`.

======================================  ==============
Figure                                  Value
======================================  ==============
SRAM setup and hold                     1.4 ns, 0.4 ns
SRAM clock to output, output hold       3.0 ns, 1.3 ns
SRAM clock to low, to high impedance    1.3 ns, 3.0 ns
SRAM clock, FPGA pin to SRAM            3.0 ns
SRAM address, WE and data, pin to SRAM  3.3 ns
USB FIFO clock to output                7.15 ns
USB FIFO input setup                    8.0 ns
USB FIFO ``OE#`` to data on, to off     7.15 ns, 7.15 ns
DELAYG tap                              25 ps
PHY recovery after its reset pin rises  100 us
======================================  ==============

The SRAM model drives the inverted word from low impedance until the data
is valid and from the output hold time until high impedance. A capture
outside the valid window then reads wrong data, and any other driver in
those windows shows as bus contention.

Checks
------

======================  =======================================================
Check                   Where
======================  =======================================================
update frames           ``rgmii_sink`` compares every frame with
                        ``frames.exp``, byte for byte and in order, and
                        reports frames missing at the end
updates                 ``lane_monitor`` compares the 9-bit slot and the 16
                        bytes of every ``upd_valid`` of the lane
latency                 ``lane_monitor`` counts core cycles from the lane's
                        ``accepted`` to its ``upd_valid`` and compares them
                        with the model's ``L``
lag                     every run prints the updates issued with the lag flag
                        (bit 31 of the horizon block), which must equal the
                        model's count. With ``+lag_none`` the run fails on any
                        lagging update. An offline run counts them from its
                        dump.
pin-to-pin latency      ``pin_monitor`` records, at the balls, the RXC edge
                        that samples byte 0 of every record on each port and
                        the TXC edge of byte 0 of every update, as
                        :doc:`latency` defines them, into the file named by
                        ``+pins``. ``scripts/pin_latency.py`` takes the port
                        that the model delivers from, and checks that every
                        event is timed in every run and that its latency
                        varies over the runs by no more than the bound.
registers               ``usb_fifo`` compares every read, map look-up and the
                        25 counters, counter 24 (lagging updates) included,
                        with ``host.cmd``. The counters are read
resets                  ``reset_probe`` checks the edges and outcomes of the
                        reset table of :doc:`clocks` (see "Resets of one
                        domain" below)
                        at the end of each case and before each core or sram
                        reset, and ``TRACE_STATUS`` bit 4 (stamp FIFO error)
                        must be clear at the end.
live counter reads      ``bus_monitor`` counts the updates issued before each
                        register request since the last core reset. A read of
                        counter 17 must return exactly that count, and at
                        least one read of a case must come within 24 cycles
                        of an update.
accesses during resets  a batch of commands is sent at once behind a
                        ``CONTROL`` reset write. Each reply must give the
                        outcome of :doc:`interface` ("Resets"), and
                        ``bus_monitor`` shows which requests met the reset.
                        After a host reset or the reset button, no command
                        byte may move while the host domain is in reset and
                        the first one must move on the third host edge after
                        it.
trace entries           ``trace_monitor`` keeps its own copy of the stamp
                        counter and records, cycle by cycle, every event's
                        acceptance and issue at the lanes, every ring
                        request, the arbiter's duplicate, stray, gap and
                        resync pulses with the head popped the cycle before,
                        each change of the live ports and each reset. Every
                        entry read through the window must match one of
                        these (lane, index, sequence bits and both stamps of
                        an event), in its source's order, stamped after the
                        arming write. No expected entry may be missing
                        between the first and the last 40 cycles of the
                        entries read, and ``TRACE_DROPPED`` must equal the
                        missing count. ``TRACE_ENTRIES``, ``TRACE_POSITION``
                        and ``TRACE_STATUS`` must fit P, and a second read of
                        page 0 must be the same.
trigger                 ``trace_monitor`` checks that the trigger entry sits
                        at ``TRACE_POSITION``, is stamped with the first
                        cycle after arming in which an enabled source fired,
                        and names exactly the sources that fired then. The
                        pin fires in the second or third cycle after its
                        rise. ``trigger_out`` must rise once per capture, two
                        cycles after the trigger cycle, stay high for eight
                        cycles, and rise 60 to 100 ns after the pin.
snapshots               ``snapshot_monitor`` finds the start cycle from the
                        ``SNAPSHOT_COMMAND`` request and the wheel slots, and
                        the last event of the instrument that the lane
                        accepted before it. The done flag must rise in the
                        cycle that :doc:`lane` gives, and all 40 words must
                        equal the model's state after that event
                        (``snapshots.exp``), or zero without one.
map writes              ``bus_monitor`` checks that a record that enters the
                        map in the cycle of a map write or later sees the new
                        entry, and an earlier one the old entry
horizon apply           ``bus_monitor`` checks that every event issued before
                        the sweep ended precedes the first event under the
                        new set, and that every record delivered after the
                        apply's acknowledge follows it
Gray pointers           ``gray_monitor`` allows one bit of change per rx
                        cycle in each record buffer's published pointer,
                        outside its reset
port B transmit         ``tb_top`` checks that port B sends no frame
SRAM                    ``sram_nobl`` checks setup, hold and bus contention.
                        Contention fails the run like any other check.
USB FIFO                ``usb_fifo`` checks the strobes and bus contention
MDIO bus                ``mdio_phy`` A checks the frame, MDC and MDIO
                        timing and the line release of every frame and
                        compares each frame with ``mdio.exp``
PHYs                    each ``mdio_phy`` compares the accesses to its
                        address, its reset pulses and its registers with
                        ``mdio.exp``
======================  =======================================================

A lane's events are matched in acceptance order, because a lane issues its
updates in the order it accepts them. A ``cut`` line of ``lanes.exp`` marks
a core reset in mid-traffic. When ``rst_core`` rises there, the lane drops
the events expected before the cut that it has not issued, because the reset
loses them. A check that cannot run fails: a
missing file, a latency that the model does not give, an event left over at
the end or a timeout each count as a failure. Every run ends with the line
``N passed, N failed`` and exits non-zero on any failure.

Tests
-----

==================  =========================================================
Target              What it covers
==================  =========================================================
``sim-short``       every read-write register read back, a refused horizon
                    set, map entries in their second set and ways read back
                    through the map port, short frames of one to four
                    records, the eleven malformed classes and bad FCS on one
                    copy, a frame missing on B, short preambles, saturated
                    prices, volumes and flows, clamped timestamps, unmapped
                    IDs (also as the last record of a frame), a stall (13
                    full frames for two instruments of one lane, with walks
                    and ring overflow), one frame lost on both copies (gap),
                    a failover from A to B (A's clock stops for 40 us), a
                    core reset between frames with traffic again 14 us
                    later, extreme prices, drifting clocks on both ports
``sim-arbiter``     feed restart on both copies, a stray far sequence on A,
                    a jump beyond the window on both copies, A live but
                    empty while B jumps 264 records (resync after the gap
                    time), a frame lost on both copies with only A showing
                    the next one (gap after the gap time), A's link down
                    for 50 us while B carries the feed, a stray on A
                    followed by B losing its clock
``sim-resets``      each soft reset alone (rx_b and rx_a while the other
                    port carries the feed, then tx, sram and core between
                    frames), each followed at once by a register access
                    that must get a reply and by a poll until the design is
                    idle again, then a host reset while both ports carry
                    the feed, with the FIFO purged and a write and read of
                    ``SCRATCH`` after it
``sim-saturated``   one record of an unmapped ID with price 0x7FFFFFFF on
                    both copies (counters 16, 17 and 20 read 1, 0 and 0),
                    then a saturated and an unsaturated record of mapped
                    IDs (1, 2 and 1), with every counter also read against
                    the model at both points
``sim-loss-clock``  full line on both ports. Each port in turn has its
                    receive clock held high in mid-frame for 21 us while
                    the other carries the feed, then each port in turn has
                    it held low (see "Feed and clock loss" below)
``sim-loss-link``   the same with the link lost while the clock runs, then
                    with the feed stopped and the link up
``sim-loss-both``   both ports lost together and restored: clocks held
                    (176 records lost, a gap), links lost (308 records, a
                    resynchronization) and feeds stopped (132 records, a
                    gap)
``sim-reset-*``     each domain's reset alone in mid-traffic and an access in
                    the first cycle after it, one case per domain and the
                    reset button (see "Resets of one domain" below)
``sim-registers``   the power-on value of every register of :doc:`interface`
                    in bursts over the whole map (the snapshot words, the
                    trace registers and window and the unused addresses
                    included), every writable field written with three
                    patterns and read back, counter 17 read ten times while
                    a frame's events are issued, an access while port A's
                    receive clock is stopped (rx_a held in reset), each soft
                    reset alone with a batch of accesses sent behind its
                    ``CONTROL`` write, a host reset with a read queued behind
                    it while both ports carry the feed, and the reset button
                    with reads queued during it, then every power-on value
                    again
``sim-snapshot``    a snapshot of an instrument without events, snapshots
                    every 21 us while full frames of one instrument (or two
                    of one lane) arrive back to back, two commands sent at
                    once, the words read twice, a snapshot commanded at once
                    before a ``HORIZON_APPLY`` (its words stay readable, the
                    next snapshot reads zero), snapshots under the new
                    horizons, a core reset with ``SNAPSHOT_STATUS`` read
                    with bit 0 clear and ``SNAPSHOT_COMMAND`` refused during
                    its sweep, and the cleared words after it
``sim-trace``       full line on both ports over 21 instruments of all four
                    lanes, and three captures. The first records the ring
                    accesses of lane 2 and the events of the others with
                    P = 2047 and is triggered by an instrument match and a
                    sequence match on one event, so it ends at the trigger.
                    The second records events only with P = 1024, is
                    triggered by a ``TRACE_CONTROL`` write and ignores a
                    second write and two pin pulses. The third is armed by a
                    write that also sets the host trigger (ignored), records
                    events, duplicates, resets and live-port changes with
                    P = 1024, is triggered by ``trigger_in`` and sees port
                    B's receive domain reset while A carries the feed. Both
                    full buffers (2,048 entries) are read out, each in about
                    3.5 ms, with both receive clocks stopped to shorten the
                    run.
``sim-collisions``  full line, a map write that moves an ID carrying 40 % of
                    the records to another lane, index and horizon, then a
                    horizon change. ``scripts/scenario_host.py check`` takes
                    both boundaries from the updates, as ``sim-r5`` does for
                    the horizon change, and compares every update, latency
                    and update frame with the model.
``sim-top-plant``   the planted faults of ``scripts/plant_top.py`` (see
                    Results)
``sim-mdio``        PHY reset pins from power-on to their release, reads
                    and writes of both PHYs, a refused and an ignored
                    command, reads that no PHY answers, and a host reset,
                    a core reset, a receive reset and a PHY reset during an
                    access (see "PHY management" below)
``sim-mdio-long``   the same, then the end of a short reset pulse of PHY B
                    and its registers back at their defaults
``sim-r1``          one instrument carries the whole line, 30 full frames
                    each with Poisson, paired, frame-bunched and
                    burst-then-sparse timestamps. ``scripts/scenario.py
                    load`` reports the lane load of each pattern, as core
                    cycles between acceptances, from the run's dump.
``sim-r3``          full line on both ports while the PHY clocks drift at
                    up to 500 ppm per ms, with single-record frames among the
                    full ones
``sim-r4``          horizons of 4, 64, 1,024 and 65,536 ticks, walks,
                    evict-all at every horizon, prices at both ends of the
                    range
``sim-r5``          a horizon change while the line runs full (see below)
``sim-s1``          four primed instruments of one lane walk out 511 entries
                    back to back at the full line
``sim-s1-stated``   finding S1 as the review states it, at the full line
                    (see "Bounded-work cases" below)
``sim-s1-16``       S1 with 16 primed instruments of one bank
``sim-s1-512``      S1 with 512 primed instruments of one bank
``sim-silent``      the feed silent for most of ``H_3``, then the full line to
                    256 primed instruments
``sim-r1-narrow``   the four patterns of ``sim-r1`` at horizons of 100, 1,000,
                    4,000 and 8,000 ticks
``sim-lap``         finding T5: a dropped update frame whose late update
                    arrives after the release pointer has passed its slot
``sim-pins``        the pin-to-pin latency of every event over nine runs at
                    three receive and three transmit clock phases, with two
                    core resets and a failover
``sim-phases``      the short case with both transmit clocks moved by 0,
                    2.7 and 5.3 ns against the core clock. The three runs
                    must give the same updates, latencies and update frames
                    (finding S4).
``sim-xcheck``      Icarus, four-state: every control output known after
                    reset
``sim-ring``        the ring controller alone against the SRAM pair, with
                    random reads and writes of all four lanes checked after
                    ``SRAM_RT`` core cycles
``sim-coverage``    line coverage of the RTL over every top-level case that
                    CI runs, with the testbench and the cell library
                    excluded (``tb/top/coverage.vlt``)
``sim-models``      the board models on their own: PLL periods and phases,
                    RGMII from source to sink and through IDDRX1F and
                    ODDRX1F, the SRAM pair behind a small controller, the
                    USB FIFO against a small responder
``lint``            Verilator ``--lint-only -Wall`` and Yosys ``read_slang``
                    of the whole RTL
==================  =========================================================

``make sim-top`` runs ``sim-short``, ``sim-arbiter``, ``sim-resets``,
``sim-saturated``, ``sim-registers``, ``sim-snapshot``, ``sim-trace`` and
``sim-collisions``,
``make sim-loss`` runs the three loss cases, ``make sim-reset`` the seven
reset cases, ``make sim-top-long`` the long cases and ``make
sim-bounded-long`` the long cases of the bounded-work schedule. The committed cases are ``tests/cases/top-short.json``,
``top-arbiter.json``, ``top-resets.json``, ``top-saturated.json``,
``top-registers.json``,
``top-snapshot.json``, ``top-trace.json``, ``top-collisions.json``,
``top-loss-clock.json``, ``top-loss-link.json``, ``top-loss-both.json`` and
``top-reset-*.json``, ``top-mdio.json`` and ``top-lap.json``, and ``make
cases`` writes them again. The recipes of the register, snapshot, trace
and collision cases are in ``scripts/scenario_host.py``, and those of the
bounded-work cases in ``scripts/scenario_bounded.py``. The long cases and ``mdio-long`` are generated into
``build/sim/`` from their recipe and seed.

Bounded-work cases
~~~~~~~~~~~~~~~~~~

These cases check the bounded-work lane schedule of :doc:`lane_schedule` at
the pins. ``scripts/scenario_bounded.py`` writes them. Every case compares
each update frame, update, latency and counter, counter 24 included, with
the model. No record may be lost on either copy, which the counters of
frames dropped full (4 and 9) and of records delivered show, together with
the update frames.

=================  =========================================================  ==============
Case               Traffic                                                    Lag
=================  =========================================================  ==============
``s1-stated``      instruments 0, 4, 8 and 12 primed, then a full frame that  none
                   starts with their four walks and 40 full frames of 64
                   instruments of bank 1, 30 ticks apart
``s1-16``          16 instruments of bank 0 primed, then each of them twice,  as the model
                   30 ticks apart, in full frames
``s1-512``         the same with all 512 instruments of bank 0                as the model
``silent``         256 instruments of bank 0 primed, a pause of 50 us on the  as the model
                   wire while the timestamps jump by 900,000 ticks, then
                   each of them twice
``r1``             one instrument, 30 full frames of each timestamp           none
                   pattern, power-on horizons
``r1-narrow``      the same at horizons of 100, 1,000, 4,000 and 8,000 ticks  none
``r5``             the horizon change of finding R5 at the full line          none
``lap``            the lap case of finding T5, below                          none
``pins``           frames that find the design idle, below                    as the model
=================  =========================================================  ==============

All frames of these cases are full and back to back on both ports, B 3 us
behind A, except in ``lap`` and ``pins``. Priming gives an instrument 511
entries a tick apart and one entry 999,000 ticks later. That last event
empties horizons 0 to 2, so horizon 3 holds 512 entries, the newest alone
in the others, as in finding S1. The silent feed uses the timestamps
instead of a silence on the wire, because the design reads time only from
the records.

The table "Lag in the review cases" of :doc:`lane_schedule` primes
horizons 1 to 3 with 511 due entries each in its cases of 16 and 512
instruments. No event sequence reaches that state at the power-on
horizons, because ``H_3 >= 4 H_1``: an event that finds 511 entries due in
horizon 1 either removes them or, arriving ``H_1`` or more after the
previous one, empties the window at once. The cases therefore prime
horizon 3 alone, and the model gives 24 lagging events of 32 and 1,016 of
1,024, where the table gives 30 and 1,022 for its state. The silent feed
reaches the state of the table, because its first events empty horizons 0
to 2 in both.

``make model-bounded`` runs every case through the model and compares its
figures with the table, the R1 patterns each from cleared windows as the
table does and the other cases from their first walk on. It takes about a
minute. ``make model-bounded-plant`` changes one figure of the table and
must fail.

==============================  ======  ===========  ========  ==================
Case                            Events  Lag          Largest   With a gap wait
                                        (events)     buffer    and a sweep
==============================  ======  ===========  ========  ==================
``s1-stated``, from the walks   1,764   0            162       426, 5,082 cycles
``s1-16``, from the walks       32      24           76        76, 5,362 cycles
``s1-512``, from the walks      1,024   1,016        197       447, 5,518 cycles
``silent``, after the pause     512     504          197       447, 5,518 cycles
``r1``, four patterns           1,320   0            88
``r1-narrow``, four patterns    1,320   0            88
``r5``                          3,520   0            90
R1, R3, R4 and the short cases  11,174  0
``s1``                          3,372   0
==============================  ======  ===========  ========  ==================

The R1 patterns need 9.79, 9.95, 8.56 and 8.68 cycles per event at the
power-on horizons and 11.59, 11.63, 9.31 and 9.49 at the narrow ones, as
the table gives. Run one after the other, as the case runs them, the last
three start with the entries of the pattern before and need 0.2 to 0.3
cycles more. The records delivered are 3,812, 8,224, 263,168 and 131,584 in
the four primed cases, so ``sim-s1-512`` carries 70 ms of traffic and
``sim-silent`` 35 ms, and both run for a long time.

Lap case
~~~~~~~~

No sequence of feed frames loses an update or a close in the formatter of
the one lane. Updates are issued at least six cycles apart, and only as
many frames are open as events wait in the lane queue, far fewer than the
32 closes that the close FIFO holds. The lap case therefore makes the loss
itself. ``lap_injector`` sends the update of a cheap event a second time on
the lane output, two cycles after the lane issued it, by forcing
``upd_valid``, ``upd_slot`` and ``upd_data``. The formatter finds the slot
flagged and loses the copy, and it drops the frame that holds it, whose
second event walks 511 entries. That walk issues its update 366 cycles
after its acceptance, about 350 cycles after the loss.

The generator removes the dropped frame from ``frames.exp``, moves the IP
identification of every later frame down by one and expects counter 17
one higher, counter 18 one lower and counter 19 higher by the frame's
updates and the lost copy. The forced update is an issue without an
acceptance, so the trace capture must report a stamp FIFO error. The
testbench checks that the late update arrives when
``(slot - slot_release) mod 512`` is 256 or more. 330 updates follow, and
the testbench checks at port A that the late update (slot 1) is in no
frame sent and that the update of slot 257, the next lap of slot 1, is
sent exactly once. The transmit sink counts the sequence number of every
update in every good frame for these two checks.

The lap case passes only if the walk passes every slot of a dropped frame
without waiting, as "Drops" in :doc:`ethernet` states. The frame compare
and the counters cannot tell a late update that the merge discards from
one that it stores and drops with its frame, because both give the same
frames and the same count, so only the check of the release pointer at
the late update's issue sees that difference.

Pin-to-pin latency
~~~~~~~~~~~~~~~~~~

``sim-pins`` runs the ``pins`` case nine times: both receive clocks, and
every frame with them, moved by 0, 7.3 and 13.9 ns (``+rx_phase_ps``),
each with the transmit clocks moved by 0, 2.7 and 5.3 ns (``+pll_shift_ps``).
Each frame of one to eight records follows the previous one by 25 us, so
it finds the record buffer empty, the lane idle and the transmit MAC idle.
The case has two core resets in pauses and a failover, in which port A's
clock stops for 150 us while B carries the feed.
``scripts/pin_latency.py`` then requires every event to spread by no more
than ``PIN_BOUND_NS``, 28 ns from :doc:`lane_schedule` ("Latency"). Run
with ``PIN_BOUND_NS=48`` for the design as built. ``make sim-pins-plant``
adds a run whose transmit times are 40 ns late and then sets a bound of
1 ns, and the check must fail on each.

Feed and clock loss
~~~~~~~~~~~~~~~~~~~

The loss cases check that losing either feed or its receive clock loses no
event that the other copy carried. Both ports carry 44-record frames back
to back (one every 11.79 us, B 3 us behind A) for 24 instruments on all
four lanes. ``scripts/scenario_loss.py`` writes them. An outage begins
10 us into a frame of the port, so the frame in progress is cut. It ends
16 us before the start of the port's first frame that is sent again, so
that frame comes more than 12 us after the clock or the link returns. Every
other outage edge stays at least 1 us from a frame start.

=============  ===========================  =======================  =======================
Outage         Source                       Model                    ``STATUS`` of the port
=============  ===========================  =======================  =======================
clock high     ``halt``, RXC held at 1      clock stop, then clock   not live, clock not
                                            start 6 us after the     active, link down
                                            clock returns
clock low      ``halt``, RXC held at 0      as clock high            as clock high
link lost      ``cut``, link reported down  link down, then link up  not live, clock active,
                                                                     link down
feed stopped   ``cut``, link left up        no liveness event        live, clock active,
                                                                     link up
=============  ===========================  =======================  =======================

A halted clock leaves no frame outcome, because the port's receive domain
is reset before the clock returns. A cut ends the frame in progress early,
so the model receives its bytes up to the cut and counts an FCS error, as
the receive MAC must. The host reads ``STATUS`` 4 us after each outage
begins and 10 us after it ends, and compares bits 7:2 with the table above.

The model delivers a record as soon as its frame is visible and does not
know the backlog of the record buffers. A record still in a buffer when its
port is lost would be delivered by the other copy, and the duplicate
counter would then differ from the model. The cut comes 9.4 us after the
frame before it became visible on that port, and in the runs below no
record reached its lane more than 276 core cycles (5.5 us) after the model
delivers it, so the buffers are empty when the port is lost.

After the testbench run, ``scripts/scenario_loss.py check`` works out the
outcome from the case alone and holds the model and the run to it.

* Every record that a copy received whole is delivered once and in sequence
  order, and the records that neither copy received form exactly the runs
  that the case declares. Each port-alone case declares none.
* A run of up to 255 records counts one gap and skips the run, and a longer
  run counts one resynchronization, as the arbiter's classes of
  :doc:`arbiter` give for a window of 256. No stray is discarded, and the
  first record after each run carries the gap flag.
* No record reaches its lane more than 500 core cycles later than the model
  delivers it, measured from the smallest difference of the run. The
  backlog of a full frame stays below 280 cycles, and a wait for the gap
  time (1,000 cycles) exceeds the bound. This is how a gap or a
  resynchronization that :doc:`arbiter` gives "at once" or "at the first
  agreement" is told apart from one taken after the gap time, which
  delivers the same records.

The testbench meanwhile compares every update, latency and update frame with
the model and the 25 counters at the end, among them the gaps, the records
skipped, the resynchronizations, the duplicates and the FCS errors of the
cut frames.

``make sim-loss-plant`` runs the loss cases against three planted faults,
each in a copy of one RTL file in ``build/sim/plant-*``, and passes only
when each fault fails a case. It then gives the check two bad inputs (a
delivered record removed from the model result, and the outcomes worked out
for a window of 512) and passes only when each is reported. It takes about
7 minutes and runs outside CI.

The horizon change of ``sim-r5`` takes effect at an event boundary that
only the hardware decides, so the model cannot place it in advance. The
testbench therefore writes every update, with a mark for the events that
a lane accepted after the clearing sweep, and every update frame to
``build/sim/r5/dump.txt``. ``scripts/scenario.py check`` then takes the first
marked event as the boundary, splits port A's feed frame there, applies the
new horizons between the two halves, runs the model and compares every
update and its latency lane by lane. The update frames are rebuilt from the
model's updates grouped by the original feed frames, so the split frame is
compared whole.

Icarus cannot parse the RTL's SystemVerilog, so ``sim-xcheck`` runs the
design as Yosys elaborates it (``read_slang``, ``proc``) and written back
as Verilog, with the same primitive models. It samples every output for
80 us after reset, where the SRAM data bus may also float but never be
unknown.

``make sim-models-faults`` plants four faults in the model self-test (a
second driver on the SRAM bus, an address change inside the SRAM hold time,
a missing expected frame and a wrong register value) and passes only when
each one is reported. This is how the model checks were seen to fail.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

The reset cases check the table "What a reset of one domain alone does" of
:doc:`clocks` at the ports and registers. Each case resets one domain while
that domain is busy and then makes the access that the table gives for the
first cycle after the reset. ``scripts/scenario_resets.py`` writes the
cases, and ``reset_probe`` in ``tb_top`` times the accesses against the
reset and checks the edges and levels of the table through the paths of
``tb/top/reset_paths.svh``.

================  ==========================================  ===========================================
Case              Traffic at the reset                        First access after it, and its outcome
================  ==========================================  ===========================================
``reset-rx-a``    port A 64 byte times into a 1-record frame  a frame on the release edge (received), in
                  and 26 records of a frame for one lane in   a second reset a frame on the edge before
                  its buffer, port B 3 us behind with the     it (skipped), a ``STATUS`` read at core
                  same feed                                   edge 40
``reset-rx-b``    the same on port B, which leads by 3 us     the same on port B
``reset-tx``      a 44-update frame on the line, two frames   a frame that waits is taken 240 tx cycles
                  queued, updates issued by the lane          after the reset, with identification 0
``reset-sram``    events in the lane with ring reads and      an event offered to the lane and a register
                  writes, records in both buffers, an update  read at core edge 39, the first ring read
                  frame on the line, a frame in progress on   after the sweep, a read at edge 552, frames
                  both ports                                  on the last rx edge with ``rst_core`` high
                                                              and 16 ns after it falls
``reset-core``    the same                                    the same at core edges 23 and 536
``reset-host``    the ``CONTROL`` write of the reset in the   a read waiting in the device, read from the
                  core, both ports carrying the feed          third host edge
``reset-button``  all of the above for 2 us, and a command    commands waiting, answered busy until the
                  being read                                  sweep ends, a frame on the release edge of
                                                              port A after its clock monitor, every
                                                              configuration register read back
================  ==========================================  ===========================================

The probe counts core edges from the one that samples the request of the
``CONTROL`` write, edge 0 of "Soft reset timing". An aimed command leaves its
last byte to the probe, which pushes it seven host edges before the request
toggle must flip, so that the request reaches the register file on the core
edge chosen. Every aimed request is checked to land on its edge. A frame is
aimed the same way at a receive edge: the edge that releases an rx reset or
the edge before it, the last edge that samples ``rst_core`` high, or the
first edge 16 ns after it falls. The probe checks each of these edges
against the reset it meets, and that the line was idle when it queued the
frame.

Two accesses of the table cannot come from the pins. After a core or sram
reset the host bridge makes its next request at core edge 29 at the earliest,
because it first sends the reply of the ``CONTROL`` write, and no record
reaches a lane before a new frame has been received. The probe therefore
drives these two itself: a register read on the register bus behind the host
crossing, and an event on the lane input of the steering, with update slot
250 on an instrument that no ID maps to. The generator adds that event's
update and ``L`` to ``lanes.exp`` from the model. In the transmit case the
lanes issue updates during the reset and the first one after it two core
cycles after the reset ends, not in the first cycle.

The probe checks, each on the edges of the table:

* the last edge that samples each reset high, in its own clock, after the
  request or the button, and for the rx domains after the button 16 core
  cycles after the clock monitor reports the clock again,
* the ``STATUS`` levels during the reset (port live, link, clock active,
  busy), port live and link of an rx reset down until the edge that samples
  the second idle byte after the frame aimed at the release, the lane's
  ``upd_valid`` and ring requests while the sweep runs,
  and that the lane holds an event in flight when the core reset comes
  (every lane in the build with four lanes),
* the acceptance edge of the offered event, the first record popped from a
  port after its reset, and that a port is live when its first record after
  the reset reaches the arbiter,
* the error byte at the first tx edge of a transmit reset and TX_EN low
  afterwards, the tx edge on which the waiting frame is taken, and that
  updates are issued while the transmit side is in reset,
* WE# high, CE# high in the build with ``sram_ce_n``, and the address pins
  held through an sram reset, the wheel found
  within four core cycles and the round trip of the first ring read after
  the sweep,
* OE#, RD# and WR# high and D released through a host reset, and OE# low on
  the first host edge after it, RD# on the second and the first byte moved
  on the third,
* the duplicates counter of the rx cases, which is the model's less the
  records that the reset emptied from the buffer, because the model does
  not know the backlog.

The reference model predicts the rest from the documents. A frame in a reset
case carries the core cycles of its first and last byte, or for an aimed
frame the edge it is aimed at, and the model drops the frames that an rx,
core or sram reset or the button drops. It keeps a port not live, and its
link down, for the ``STATUS`` reads and the arbiter while a reset holds it.
A transmit reset returns the update frames on the line and queued, with
their updates in counter 19, and the first frame sent after it takes
identification 0. The button returns the registers to their power-on values.
Where a frame or a read falls where the documents leave the outcome open,
or where the model's estimate of the transmit schedule cannot tell, the
model stops with an error, so the generator keeps its items clear of those
times. The generator takes the reset times from the same model. It runs the
model on the frames placed so far and reads the window in which each update
frame can be on the line and the window in which each event can be issued.
The core, sram and button resets are written midway through the line window
of the 44-update frame, so that frame is on the line at the reset whatever
the one lane's schedule within the model's estimates. The transmit reset is
written 20 core cycles after the latest start of that frame, and later if
needed, so that it is released 20 core cycles after the latest handover of
the two frames behind it. The four records that follow are moved one core
cycle at a time until the model has the first update issued at core edges 2
to 18 and the next two frames handed over before the address loader is
done. Because the times come from revision 2, revision 1 refuses the core,
sram, button and transmit cases with an error, because its four lanes send
the frames earlier and the resets then meet other frames where the outcome
is open.
The six committed cases of the other tests give the same model result as
before, byte for byte.

``make sim-reset-plant`` runs every case once with every expectation of the
probe made wrong (``+reset_plant``) and requires that none of its checks
passes. It then builds six faulty copies of the RTL in
``build/sim/plant-*`` and requires each to fail the cases named. It takes
about 9 minutes and runs outside CI.

=====================================  ===================  ===============================================
Planted fault                          Cases                First failures
=====================================  ===================  ===============================================
rx reset does not flush the core side  rx-a, rx-b           updates after the reset differ (gap flag), then
of the record buffer                                        update frames
host bridge drives OE# low in reset    host                 replies to the configuration, then the probe
no error byte at a transmit reset      tx, core, button     the probe's error byte, and the cut frame in
                                                            ``rgmii_sink``
core released with the sram side       sram                 ``rst_core`` last high at core edge 22, not 38
core reset does not reset the write    core, sram           first record popped from port B after the
side of the record buffer                                   reset, then updates
clock monitor reset by the core reset  core                 link and clock bits of ``STATUS`` from core
                                                            edge 4
=====================================  ===================  ===============================================

PHY management
~~~~~~~~~~~~~~

Two ``mdio_phy`` models sit on ``mdc``, ``mdio`` and the two reset pins
beside the board pull-up. ``scripts/scenario_mdio.py`` writes the case and,
from a model of the master and of both PHYs along the planned host times,
what the PHY models must see into ``mdio.exp``: every frame on the bus in
order, every access to each PHY with its outcome (answered, ignored in
reset, or cut by the PHY's own reset), the number of reset pulses that end
in the run, the pin level at the end and every register at the end. It
refuses to write a case in which an access or a ``PHY_CONTROL`` read comes
within 20 us of a pin edge or of the end of the recovery time. Every other
case gets an ``mdio.exp`` in which the bus stays idle and both PHYs stay in
reset, and the models hold those cases to it. The host script checks
``MDIO_COMMAND``, ``MDIO_STATUS`` (busy right after each command, and its
final value) and ``PHY_CONTROL`` with the values that the same model gives.

The checks and their figures come from "PHY management" in
:doc:`interface`.

========================  ====================================================
Check                     Rule
========================  ====================================================
preamble and start        32 ones, then 01
op code                   01 or 10, never 00 or 11
frame                     op code, PHY and register address and the 16 data
                          bits that the line carried, against the next frame
                          of ``mdio.exp``
write turnaround          1, then 0
read turnaround           the line released in bit 46, 0 from the PHY in
                          bit 47
idle bit                  the line released in bit 64, and at least 960 ns
                          from the last rising edge of MDC in a frame to the
                          first of the next
MDC                       period 480 ns, high and low 240 ns within a frame
MDIO setup and hold       in every bit that the master drives, no change for
                          240 ns before and after the rising edge of MDC
cut frame                 no gap of more than two bit times inside a frame
PHY accesses              each frame to the PHY's address against its next
                          access in ``mdio.exp``, outcome included, so a PHY
                          is accessed in reset only where the case means it
PHY drive                 while the PHY drives 0, the line reads 0
reset pin                 low at power-on, every low pulse that ends lasts
                          at least 10 ms, the number of pulses and the level
                          at the end
registers                 all 32 of each PHY at the end
========================  ====================================================

Verilator has two states and resolves a line that two drivers pull apart as
1, so a released line cannot be told from one driven high by its level. PHY
A therefore reads the line 107 ns into bit 46 of a read and into the idle
bit, where it must be high, and then pulls it low for 2 ns, where the line
must follow. The pull lies between two core clock edges, so the master's
synchronizer never samples it, and the master takes no bit there. A PHY that
drives 0 while the master drives 1 shows in the "PHY drive" check.

The pins have no board delay in the testbench, so the budget of :doc:`pins`
is not simulated. The PHYs answer at both ends of the clause 22 output
window instead, A 300 ns after the rising edge of MDC and B at the edge.

The case runs eight short feed frames while the first accesses are made,
and the update frames, updates and counters are checked as in every case.
Times count from the start of traffic.

==========  ================================================  ==================================================
Time        Host                                              Outcome checked
==========  ================================================  ==================================================
0 to 0.2    power-on values, a read of A and a write of B     ``PHY_CONTROL`` 0x303, the MDIO registers 0, no
ms          while both are held, op codes 00 and 11, a read   answer (bit 19, data 0xFFFF), no frame and no bit
            of address 5 and a write of address 31            changed by the bad op codes, nothing taken by B
0.2 ms      both hold bits cleared, A's set again 100 us      ``PHY_CONTROL`` 40 us before and after each rise:
            later and cleared 50 us after that                B rises 10 ms after its clear and A 10 ms after its
                                                              second clear
10.5 ms     reads of registers 2, 3 and 4 of both, writes of  every value, B's register 4 still at its default
            registers 0, 4, 9, 16 and 31, reads back
            a read of A, then a command with op code 11 and   op code 11 changes no bit, the write is refused
            a write of B while it runs                        (bit 18) and never sent, ``MDIO_COMMAND`` and the
                                                              read unchanged, bit 18 kept after the read and
                                                              cleared by the next command
            a write of A sent without waiting for its         ``MDIO_COMMAND`` shows it, it completes once, A
            reply, then a host reset                          takes it
            a read of B, then a core soft reset and, during   the three refused (status 0x01, zero data), the
            the sweep, writes of ``MDIO_COMMAND`` and         read completes with its data, the pins unchanged
            ``PHY_CONTROL`` and a read of ``MDIO_STATUS``
            a write of A, then an rx_a soft reset             the write completes
11.5 ms     B put in reset 27 us into a read of its           data bits 15:10 from B and 3:0 ones from the
            register 9 (0x0000), its bit cleared at once      pull-up, bit 19 clear, B's pin still low 60 us
                                                              later, B's registers back at their defaults
==========  ================================================  ==================================================

The release wait of the design (500,000 core cycles) is simulated in full,
so the case runs for 11.6 ms of simulated time. ``sim-mdio-long`` waits
another 10 ms for B's short pulse to end, reads ``PHY_CONTROL`` 40 us
before and after its expected rise, and reads B's registers 0, 4, 9 and 16
at their defaults.

``make sim-mdio-plant`` plants faults in copies of ``mdio_master.sv`` and
``register_file.sv`` in ``build/sim/plant-mdio-*`` and gives the PHY models
wrong expectations in copies of ``mdio.exp``, and passes only when each is
reported with its own message (table in "Results" below). It runs outside
CI.

Results
-------

The rows of ``sim-ring``, ``sim-r1``, ``sim-r3``, ``sim-r4``, ``sim-r5``,
``sim-s1``, ``sim-phases`` and ``sim-coverage`` come from ``make
sim-top-long`` and the runs named with them on the one-lane design of
``e27d1cc``, against revision 2 of the model. On ``276844e``, ``make
sim-top-long`` passes the same cases with 12 more checks each (the reset
edge monitors), ``sim-phases`` passes and ``sim-coverage`` gives 93.0 %
(2,439 of 2,614 lines, on ``998296e``). The other rows give the
outcome when each testbench was written, on the four-lane design; CI runs
those cases on every commit, and their present figures are in the logs of
``make test``. Every update that the testbench compares carries its latency
check.

=================  ============================================================
Run                Outcome
=================  ============================================================
sim-models         169 passed, 0 failed
sim-models-faults  each of the four planted faults reported
sim-ring           3 passed, 0 failed: more than 1,000 reads of random
                   four-cycle wheels with writes in wheel cycle 1 return
                   their data after ``SRAM_RT`` cycles, no setup or hold
                   error and no bus contention at the SRAM balls
sim-short          every register read, map look-up and map read, 112 of 112
                   update frames and all 789 updates match. Fails on bus
                   contention and on counters 3, 8 and 21.
sim-arbiter        59 of 59 update frames and all 101 updates match. Fails
                   on bus contention and on counters 3, 8 and 21.
sim-resets         82 of 82 update frames and all updates match across the
                   six soft resets, and every access after a reset gets its
                   reply. Fails on bus contention and on counters 3 and 8.
sim-loss-clock     31 of 31 update frames and all 1,364 updates and latencies
                   match, with every ``STATUS`` read and counter (2,966
                   checks). No record lost, largest lag 242 core cycles
                   (10 checks). Reports the bus contention as a known miss.
sim-loss-link      the same figures, largest lag 276 core cycles, and the
                   four cut frames counted as FCS errors
sim-loss-both      12 of 12 update frames and all 528 updates match (1,273
                   checks). 616 records lost on both copies in runs of 176,
                   308 and 132, with 2 gaps skipping 308 records and 1
                   resynchronization, the record after each run 2 to 4
                   core cycles behind the model (10 checks)
sim-loss-plant     every planted fault fails a case, and both bad inputs to
                   the check are reported (table below)
sim-mdio           33 of 33 frames and 31 of 31 PHY accesses match, with
                   every register, reset pin and status read and 56 release
                   probes (9,242 checks). Fails on the refused command,
                   which stretches a bit of the running frame (below), and
                   reports the bus contention as a known miss.
sim-mdio-long      37 of 37 frames and 35 of 35 accesses match, and B's
                   short pulse lasts 10,000.72 us (10,329 checks). Fails on
                   the refused command as ``sim-mdio`` does.
sim-mdio-plant     every planted fault and wrong expectation is reported
                   with its own message (table below)
sim-r1             16,021 passed, 0 failed, and 4 checks after the run: all
                   5,280 updates and every update frame match and no record
                   is lost, no lag, 13.37 cycles per event from the first
                   acceptance to the last issue, latency 20 to 76 cycles
sim-r3             8,686 passed, 0 failed: all 2,715 updates match, 2,715
                   Gray steps on each port, none of more than one bit
sim-r4             6,519 passed, 0 failed: all 2,076 updates match, no lag
sim-r5             3,880 passed in the run and 7,125 after it, 0 failed: all
                   3,520 updates match with the change where the model has
                   it, no record lost, no lag
sim-s1             10,453 passed, 0 failed: the four walks of 511 entries
                   finish with no lag and no record lost, latency up to 366
                   cycles
sim-phases         passes on ``e27d1cc``: the three runs give the same updates
                   with their latencies and the same 112 update frames
sim-xcheck         38,000 checks over 2,000 samples on ``c1f7f3f``, no unknown
                   output. With ``+fault`` a forced
                   unknown on ``trigger_out`` is reported
                   (``vvp -n build/sim/xcheck/tb_xcheck +fault +samples=5``).
sim-coverage       93.0 % of the RTL's lines (2,434 of 2,609) over the committed,
                   loss, reset and MDIO cases on ``e27d1cc``. On the four-lane
                   design it was 94.0 % (2,278 of 2,401) on ``d54064d``
lint-yosys         passes
lint-verilator     passes with the waivers of ``tb/top/lint.vlt``
sim-reset-rx-a     647 checks pass, 27 of 27 in the probe. Each of the two
                   resets emptied 26 records from port A's buffer.
sim-reset-rx-b     602 checks pass, 27 of 27 in the probe. The resets
                   emptied 7 and 9 records from port B's buffer.
sim-reset-tx       444 checks pass, 14 of 14 in the probe
sim-reset-sram     506 checks pass, 26 of 26 in the probe. Each buffer
                   emptied 2 records.
sim-reset-core     501 checks pass, 21 of 21 in the probe. Each buffer
                   emptied 2 records.
sim-reset-host     373 checks pass, 10 of 10 in the probe
sim-reset-button   505 checks pass, 24 of 24 in the probe
sim-reset-plant    no probe check passes with wrong expectations, and each of
                   the six planted faults fails its cases
=================  ============================================================

The reset rows come from ``make sim-reset`` and ``make sim-reset-plant`` on
the RTL of ``998296e`` and again, with the same counts, in ``make test`` on
``276844e``, with every CI step passing.

The loss rows come from ``make sim-loss`` and ``make sim-loss-plant`` on the
RTL of ``0e207df``, with the three short cases passing again in the same
tree. ``make sim-loss`` took 50 and 56 s in two runs after the testbench was
built. The planted faults failed these cases.

====================  ==================================  ===================================
Planted fault         File                                Failing cases and first failure
====================  ==================================  ===================================
port B reset with a   ``lsws_resets.sv``                  ``sim-loss-clock`` (1,440 failed
lost clock on A                                           checks): ``STATUS`` during the halt
                                                          on A shows B down, then updates,
                                                          frames, counters and the loss
                                                          check fail
port A live with its  ``ab_arbiter.sv``                   ``sim-loss-link`` and
link down                                                 ``sim-loss-both``: the ``STATUS``
                                                          read during the link loss
no resynchronization  ``ab_arbiter.sv``                   ``sim-loss-both``: the records after
on agreement                                              the 308-record run lag by 852 to
                                                          1,024 core cycles against a bound
                                                          of 500
====================  ==================================  ===================================

The third fault delivers the same records with the same updates and
latencies, because the resynchronization still happens after the gap
time, so only the lag check catches it.

The MDIO rows come from ``make sim-mdio``, ``make sim-mdio-long`` and
``make sim-mdio-plant`` on the RTL of ``faf1e52``. ``sim-mdio`` took 3 min
47 s and ``sim-mdio-long`` 6 min 2 s on a machine shared with other runs,
about 20 s per simulated millisecond, because both wait out the 10 ms
release of the reset pins. Each planted fault of ``sim-mdio-plant`` sits in
a copy of the RTL file or of ``mdio.exp`` that the table names. A fault
that shows in the first frames runs for 400 us, the others to the end of
the case. The target passes only when every message listed for a fault is
reported.

==================================  ====================  ==================================================
Planted fault                       File                  Reported
==================================  ====================  ==================================================
start bits 00                       ``mdio_master.sv``    start bits 01 missing
start bit sent three bits late      ``mdio_master.sv``    preamble of 35 ones
write turnaround 11                 ``mdio_master.sv``    second turnaround bit of a write not 0
write that drives the idle bit      ``mdio_master.sv``    line driven low in the idle bit
MDC rising one cycle early          ``mdio_master.sv``    setup 220 ns, MDC high for 260 ns
MDC rising one cycle late           ``mdio_master.sv``    hold 220 ns, MDC low for 260 ns
bit of 26 core cycles               ``mdio_master.sv``    MDC period 520 ns
PHY and register address swapped    ``mdio_master.sv``    first frame phy 2 register 1 instead of phy 1
                                                          register 2, and the wrong access at PHY B
op codes 00 and 11 accepted         ``mdio_master.sv``    op code 00 on the bus, ``MDIO_COMMAND`` read back
no-answer bit never set             ``mdio_master.sv``    ``MDIO_STATUS`` after the read of the held PHY A
reset pins high during power-on     ``mdio_master.sv``    reset pin high at power-on, both PHYs
master driving the whole read       ``mdio_master.sv``    line driven high in the first turnaround bit, and
                                                          PHY A's 0 overdriven in a data bit
refused bit never set               ``mdio_master.sv``    ``MDIO_STATUS`` after the refused command
release of 490,000 cycles           ``mdio_master.sv``    ``PHY_CONTROL`` read 40 us before B's rise
master reset by a core soft reset   ``register_file.sv``  frame cut, PHY A still in reset at the end
access in reset not listed          ``mdio.exp``          PHY A's first access, ignored in reset
idle time of 40 us                  ``mdio.exp``          33 us between two frames
A's register 4 as 0x0DE2            ``mdio.exp``          register 4 holds 0x0DE1 at the end
two pulses of B                     ``mdio.exp``          one reset pulse of B ended
minimum pulse of 10.3 ms            ``mdio.exp``          B's power-on pulse of 10,236 us
==================================  ====================  ==================================================

The lane load of ``sim-r1`` is the mean number of core cycles between two
acceptances of the one lane, against 13.4 at the full line.

==================  ======  ================  ===========
Timestamps          Events  Cycles per event  Latency max
==================  ======  ================  ===========
Poisson             1,320   13.34             71
paired              1,320   13.32             43
frame-bunched       1,320   13.35             193
burst-then-sparse   1,320   13.63             329
==================  ======  ================  ===========

The cases of the registers, the snapshot and the trace capture were run
with ``make sim-registers sim-snapshot sim-trace sim-collisions`` on the
design of ``0e207df``, one after the other on a machine that ran other jobs
as well (a load of about 10 on 15 cores). Each also reports the bus contention as a known miss.

==============  ======  ======  =============================================
Run             Checks  Time    Outcome
==============  ======  ======  =============================================
sim-registers   2,838   27 s    every power-on value, read-back, counter read
                                and reset outcome as specified. All ten
                                counter reads came within 24 cycles of an
                                update.
sim-snapshot    3,659   20 s    20 snapshots done, 5 of them waiting for an
                                event in flight (at most 23 cycles after the
                                request), every done cycle and every word as
                                the model gives
sim-trace       11,556  145 s   captures of 108, 2,048 and 2,048 entries, no
                                entry dropped or missing, every trigger and
                                ``trigger_out`` pulse as specified
sim-collisions  2,397   13 s    965 checks in the run and 1,432 after it. The
                                nearest record of the moved ID entered the
                                map 25 cycles from the write.
==============  ======  ======  =============================================

Together they add about 3 minutes 25 seconds to ``make test``. The two
readouts of 2,048 entries make most of it: at the bridge's rate a burst of
128 words takes about 54 us, so a whole buffer takes 3.5 ms of simulated
time, which runs at about 60 us a second with the receive clocks stopped.

The counter read before the core reset of ``sim-short`` found a fault of the
case generator. Frames that it scheduled while port A's receive clock was
stopped were sent once the clock ran again, and the port counted frames
that the model never saw. The core reset cleared the counters before the
only read, so the old end check missed it. The generator now sends nothing
while a clock is stopped and no frame that ends within 2 us of a stop.

``make sim-top-plant`` builds one copy of the RTL with the faults of
``scripts/plant_top.py``, each switched on by its own plusarg, and runs each
until its check fails. All 13 were caught.

==================  ====================================================  ==========
Fault               Caught by                                             Case
==================  ====================================================  ==========
trace_stamp         acceptance stamps one cycle late, so event entries    trace
                    differ from the lanes
trace_drop          one drop counted at the trigger entry, so             trace
                    ``TRACE_DROPPED`` differs from the missing count
trace_match         the sequence match never fires, so the sources read   trace
                    01, not 03
trace_flag          the stamp FIFO error is set, so the end check of      short
                    ``TRACE_STATUS`` fails
snapshot_track      an event in flight is not tracked, so no snapshot is  snapshot
                    done when :doc:`lane` says
counter_pending     reads leave out the pending count, so counter 17      registers
                    reads 2 with 3 issued
gap_reset           ``GAP_TIME`` powers on at 1,001, caught by the        registers
                    power-on burst
busy_sweep          accesses are served during a sweep, so the sram       registers
                    reset batch gets status 00, not 01
bridge_first_byte   RD# falls together with OE#, so the first byte after  registers
                    a host reset moves one edge early
count_frames        port A frames are counted twice, caught by the        short
                    counters before the core reset
map_horizon         map writes store a wrong horizon, caught by the map   collisions
                    write check
apply_order         the steering is not held and the lanes accept before  collisions
                    the sweep, caught by the horizon apply check
sweep_skipped       no sweep after a horizon apply, caught by the         collisions
                    comparison after the run
==================  ====================================================  ==========

These failures come from the design and stay in the tests until it is
fixed.

* Bus contention (finding T1). In the design as built, after every SRAM
  write followed by a read in the next slot, the FPGA drives the data lines
  until the rising edge after the data phase while the SRAMs have turned
  their outputs on. :doc:`ring` derives the same overlap (up to 3.9 ns).
  The wheel of :doc:`lane_schedule` puts a deselect after every write, so
  the check is a plain one, and every top-level case fails on it until that
  wheel is built.
* Findings S1 and T3 are open in the design as built. ``sim-s1``,
  ``sim-s1-stated`` and ``sim-r1-narrow`` lose records on both copies and
  fail as they should until the one lane lands.
* The walk of the formatter as built passes without waiting only the slots
  up to the furthest lost one, and not every slot of a dropped frame as
  "Drops" in :doc:`ethernet` states. In ``sim-lap`` the copy of slot 0 is
  lost and frame 0 to 1 is marked for a drop, but the walk waits at slot 1
  for 349 cycles until the update of the walking event arrives, stores it
  and then drops the frame with both updates. The release pointer stays at
  slot 0 until then, so the late update of finding T5 never occurs, and
  ``sim-lap`` fails on its late-update check with every frame and counter
  matching.
  Because the lane issues updates in slot order, no slot beyond a lost
  update or copy is ever late in the formatter as built, and a fault in
  the lap rule of the merge goes unseen at the top level (see "Runs of the
  bounded-work cases").
* The snapshot monitor, the ring-access entries of the trace monitor and
  the first ring read of the reset probe still follow the wheel slot and
  four lanes of the design as built. In the one-lane build the wheel slot
  reads as always high, so these checks need the rules of :doc:`lane` and
  :doc:`ring` for the one lane before they can pass there.
* A refused ``MDIO_COMMAND`` write stretches the bit in progress of the
  running frame by one core cycle. ``mdio_master`` takes the refusal in a
  branch of its if-chain that skips the frame sequencer for that cycle, so
  in ``sim-mdio`` MDC stays high for 260 ns and the bit lasts 500 ns,
  against 240 ns and 480 ns in "Frame" of :doc:`interface`, and done comes
  a cycle late. The frame still meets clause 22 (160 ns high, 400 ns
  period). ``sim-mdio`` and ``sim-mdio-long`` fail on it until the RTL is
  fixed.

Runs of the bounded-work cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases below ran on the one-lane design of ``e27d1cc``, each
against revision 2 of the model, with every update frame, update, latency,
acceptance and counter compared, bus contention and the lag count as plain
checks. Times are wall-clock on a machine running four place-and-route jobs
at the same time.

=======================  ===============================  ====================================
Run                      Checks                           Outcome
=======================  ===============================  ====================================
``sim-short``            2,849 passed, 0 failed           no lagging update, latency 20 to 41
``sim-s1``               10,453 passed, 0 failed          no lag, 13.36 cycles per event
``sim-s1-stated``        11,999 passed, 0 failed          no lag, latency up to 366 cycles,
                                                          88 frames on each port, none lost
``sim-s1-16``            25,022 passed, 0 failed          24 lagging updates, as the model
``sim-s1-512``           798,624 passed, 0 failed         1,016 lagging updates, as the model,
                                                          263,168 events, 1,847 s
``sim-silent``           399,345 passed, 0 failed         504 lagging updates, as the model,
                                                          909 s
``sim-r1``               16,021 passed, and 4 after it    no lag, 13.37 cycles per event
``sim-r1-narrow``        16,029 passed, and 4 after it    no lag, 13.40 cycles per event,
                                                          latency up to 98 cycles
``sim-r3``, ``sim-r4``   8,686 and 6,519 passed           no lag
``sim-r5``               3,880 passed, and 7,125 after    no lag
``sim-lap``              2,738 passed, 0 failed           late update discarded with the
                                                          release pointer past its slot, next
                                                          lap sent once
``sim-pins``             9 runs of 947 passed, and 11     largest spread 21 ns against the
                         after them                       bound of 28 ns, 377 s
=======================  ===============================  ====================================

``sim-lap`` first failed on the one lane: the formatter's walk waited at the
slots of a dropped frame beyond the lost one, unlike "Drops" in
:doc:`ethernet`, so the late update was stored and dropped with its frame
instead of being discarded. The walk now passes every slot of a frame that
is being dropped, and ``make sim-bounded-plant`` reports the case's two
wrong expectations (a sent update named as the late one, and the late
update named as the next lap of its slot).

Netlist simulation
------------------

``make sim-netlist`` runs the short case on the netlist that ``make synth``
writes, in place of the RTL. Yosys writes ``build/flow/lsws_top.json`` back
as Verilog, and Verilator builds it with the cell models below and the board
models of the RTL testbench. No hierarchy is left in the netlist, so its
testbench ``tb/netlist/tb_netlist.sv`` checks only what the pins show:

* every update frame on port A's transmit side, byte for byte against
  ``frames.exp``,
* the status of every register write and the value of every read, poll,
  map look-up and counter read of ``host.cmd``,
* port B idle, SRAM setup and hold, SRAM bus contention, a chip enable
  that each SRAM half sees high at least once, and the USB FIFO protocol.

The same testbench then runs on the RTL, and the target fails unless the
two runs send the same update frames, each starting at the same picosecond
on port A. ``make sim-netlist-selftest`` shows that this comparison fails
when one of the runs has both transmit clocks moved by 2.7 ns.

========================  ======================================  =========
Netlist cell              Model                                   Instances
========================  ======================================  =========
``LUT4``                  Yosys ECP5 library, ``common_sim.vh``   30,365
``TRELLIS_FF``            Yosys ECP5 library, ``common_sim.vh``   23,588
``TRELLIS_DPR16X4``       Yosys ECP5 library, ``common_sim.vh``   221
``CCU2C``                 Yosys ECP5 library, ``ccu2c_sim.vh``    3,969
``TRELLIS_IO``            ``tb/netlist/ecp5_trellis_io.sv``       81
``DP16KD``                ``tb/netlist/ecp5_dp16kd.sv``           193
``MULT18X18D``            ``tb/models/ecp5_mult18x18d.sv``        30
``ODDRX1F``               ``tb/models``, as in the RTL runs       110
``IDDRX1F``               ``tb/models``, as in the RTL runs       92
``DCCA``                  ``tb/models``, as in the RTL runs       3
``DELAYG``                ``tb/models``, as in the RTL runs       10
``PDPW16KD``              ``tb/models``, as in the RTL runs       2
``EHXPLLL``               ``tb/models``, as in the RTL runs       1
========================  ======================================  =========

The library is read in place from ``yosys-config --datdir``, and the
target fails when it is missing. Its ``TRELLIS_IO`` compares the T input
with z, which Verilator refuses as a tristate on an input, so the project's
model is read first and Verilator keeps it. The library holds ``DP16KD``
only as a black box. The model here covers the modes that ``synth_ecp5``
writes: 9 and 18 bits on both ports, and 36 bits with port A writing and
port B reading, each without the output register and its reset, and with
chip select 0. It lays out the 36-bit halves and ``INITVAL`` as the Yosys
memory mapping does. A read and a write of one address on the two ports in
the same edge return the old data. Any other setting stops the run.

Multiplier model
~~~~~~~~~~~~~~~~

Every ``MULT18X18D`` in the netlist has all its parameters at their
defaults, so all five register stages are bypassed and the multiplier is
combinational. In 18 of them ``SIGNEDA`` and ``SIGNEDB`` are tied high, in
12 tied low, ``SOURCEA`` and ``SOURCEB`` are tied low, and only the product
``P`` is used. The model describes exactly this set. ``P`` is the 36-bit
product of A and B, each extended by its own sign input. Any other parameter value,
or a shift input driven high, stops the run with ``$fatal``, and the cascade
and shift outputs are driven unknown.

``make mult-test`` compares the model with an integer multiply. It applies
every pair of 16 corner operands (0 to 3, both ends of each range and the
values around the sign bit) and 20,000 random pairs, a quarter of them of
small magnitude, in each of the four signedness combinations, and checks
that the product follows the operands without a clock and holds through
clock edges. ``make mult-plant`` builds three faulty copies of the model (B
taken as unsigned, A extended by ``SIGNEDB``, the top product bit lost),
each of which must fail the test, and checks that a clocked output stage
and a driven shift input each stop the run.

Outcome of the netlist runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``mult`` runs used the design of ``0e207df``. ``sim-netlist`` ran on
the design of ``e20252f``, with both receive clocks 2.45 ns behind the PHY models as in
the RTL testbench. All runs used Verilator 5.046, on a machine that was
running other jobs at the same time.

========================  ===================================================
Run                       Outcome
========================  ===================================================
``mult-test``             81,027 passed, 0 failed
``mult-plant``            each planted fault caught (20,211, 20,208 and
                          34,189 failing checks), and both settings refused
``sim-netlist``           462 passed, 0 failed, with 3,116 overlaps of the
                          known SRAM bus contention as in the RTL run. The
                          112 frames and their start times equal those of
                          the RTL run.
``sim-netlist-selftest``  the comparison reports the frames 2.7 ns late
========================  ===================================================

On the one-lane design, ``sim-netlist`` on the RTL of ``276844e`` (with
the netlist testbench of ``2cf19d9``) passes 466 checks on the netlist and
466 on the RTL, and the 112 update frames and their start times of the two
runs are equal. The instance counts above are from this synthesis. The
netlist build took 468 s and the run 50 s.

In the ``sim-netlist`` run the Verilator build of the netlist testbench
took 1,370 s after the 8 minutes of ``make synth``, and the short case took
93 s on the netlist against 17 s on the RTL. Because of the build,
``sim-netlist`` runs outside CI.

The netlist run leaves these unchecked:

* The latency ``L`` and the update of each event at its lane, because the
  lane monitors probe ports inside the core. A wrong update still shows in
  its frame, and a change of latency shows wherever it moves a frame on
  port A.
* The Gray steps of the record buffers' published pointers.
* Timing. The netlist runs without the library's delays and before
  placement, so the run checks the logic that synthesis wrote, and timing
  is left to nextpnr.
* The arbiter, reset and long cases, which run on the RTL only.

The ``DP16KD`` and ``TRELLIS_IO`` models have no unit test of their own.
The netlist run is the only test that exercises them.

What is not covered
-------------------

* The 24-byte update format is not built, so no test covers it.
* Of the MDIO requests that meet, ``sim-mdio`` leaves out a command written
  just as an access ends (its outcome is free), the reset button or a PLL
  out of lock during a frame (the host script cannot press the button), an
  sram reset, a horizon apply with its clearing sweep and a tx reset during an
  access, and a ``PHY_CONTROL`` write that sets a hold bit during an access
  to the other PHY. The release of a reset pin is bracketed by reads 40 us
  before and after it, not timed to the core cycle, and the fall of a pin
  two cycles after the request is not timed. The PHY models answer no
  broadcast address, and only eight short feed frames run beside the
  accesses.
* The loss cases lose a port only when its record buffer is empty and
  restore it only 12 us before its next frame, because the model knows
  neither the buffer backlog nor the time the port needs to become live
  again. A loss in mid-backlog, a clock that stops for less than the
  monitor's 320 ns, a clock that returns with a frame already under way and
  two different kinds of loss on the two ports at once are not tested. The
  time a port needs to become live again is not measured, only that it is
  live 10 us after its clock or link returns.
* In ``sim-registers`` a host access cannot meet a soft reset of tx, rx_a
  or rx_b, which lasts about 16 core cycles. The first access of a batch
  sent behind the ``CONTROL`` write reaches the core 160 to 180 ns after
  such a reset has ended, and the case reports that gap. The reset cases
  aim their accesses at the first cycle instead (see "Resets of one
  domain"). On the host side the first byte after a host reset and after
  the reset button is checked to the edge.
* A host reset in every cycle of an access (findings R7 and S3) is left to
  the unit testbenches. A host soft reset always comes while its own
  ``CONTROL`` write is in the core, so ``sim-reset-host`` cannot reach a
  host reset while command bytes are read or a reply is sent. The reset
  button reaches the first of these.
* The PLL out of lock is not exercised, only the reset button, which gives
  the same power-on reset.
* No capture holds a stray, gap, resync or time mark entry (time marks come
  every 2^20 cycles, 21 ms), the error-class trigger is not used, and no
  ``TRACE_CONFIG`` write falls inside a capture.
* The read values of the write-only ``HORIZON_APPLY`` and ``MAP_COMMAND``
  are not specified and not checked.
* A map write and a record of the same ID never met in one cycle. The
  nearest record in ``sim-collisions`` entered the map 25 cycles from the
  write, so the same cycle is left to the map's unit testbench.
* Of the two snapshot commands that ``sim-snapshot`` sends at once, only
  the outcome of the second is checked. Whether the first was still waiting
  for an event when it was abandoned is not recorded.
* The cases map at most 64 IDs. In ``sim-short`` six of them share both
  candidate sets, so two land in their second set. Finding R2 (2,048 IDs with adversarial collisions) is
  left to the map's unit testbench.
* A window never empties by Welford removal steps in a whole event, because
  the newest entry always stays in every window unless the whole window is
  evicted at once. Removal to empty is therefore reached only through
  evict-all here.
* The reset cases make the first access after a core or sram reset at the
  register bus and the lane input (see "Resets of one domain"), and they
  issue the first update after a transmit reset two core cycles after it.
  A PLL out of lock is not tested, only the reset button. The model knows
  a frame's time on the wire only in the reset cases, so ``sim-short``
  still sends nothing in the 14 us after its core reset.
* The pin-to-pin latency is measured only in ``sim-pins``, where every
  frame finds the design idle. Queueing behind earlier frames, for which
  :doc:`latency` states no bound, is not measured.
* On the synthesized netlist only the short case runs, and it compares
  what the pins show (see `Netlist simulation`_).
* The top-level and netlist runs clock the host bridge on the FIFO model's
  CLKOUT itself, with no clock insertion or board delay. Only
  ``arb-test-host`` runs the bridge against the delays of the interface
  budget in :doc:`host`.
* The long cases take one to three minutes each and run outside CI, as do
  ``sim-xcheck`` (about 15 minutes, most of it Icarus compiling the
  elaborated design) and ``sim-ring``.

Lint
----

``make lint`` runs Verilator with ``-Wall`` over every file in ``rtl/`` with
``lsws_top`` as top, and Yosys ``read_slang`` of the same files with the ECP5
cell library, as the synthesis script reads them. Waivers live only in
``tb/top/lint.vlt``, each with its reason. They cover the primitive models
(vendor names, unused vendor parameters and ports) and the power-up values
of registers, which FPGA configuration loads.

The Verilator warnings that remain belong to the RTL and are not waived.

=====================  ==============================================
Warning                Files
=====================  ==============================================
``UNUSEDSIGNAL``       27 in ``arb``, ``fmt``, ``host``, ``lane``,
                       ``sram`` and ``top``
``PINCONNECTEMPTY``    unused PLL and pad outputs in ``lsws_clocks.sv``
                       and ``lsws_top.sv``
``WIDTHEXPAND``        one in ``update_formatter.sv``
``SYNCASYNCNET``       ``rst_core`` in ``lsws_top.sv``
``DECLFILENAME``       ``reset_synchronizer`` in ``lsws_resets.sv``
``UNUSEDPARAM``        ``LANE`` in ``stats_lane.sv``
=====================  ==============================================

Continuous integration
----------------------

``.ci/run`` installs the Debian packages the flow uses and pytest, checks that
``yosys``, ``nextpnr-ecp5``, ``ecppack``, ``verilator`` and ``iverilog`` are
on the path, and runs ``make test``. That target runs every step of
``TEST_STEPS`` in ``mk/sim.mk``, also after a failure, so that one run shows
them all, and then fails if any step failed. The steps are the model tests
(``pytest tests/``, where no tests collected is a failure), doc and pin
checks, ``lint-verilator``, ``lint-yosys``, the board-model checks, the 23
top-level cases of the tables above (``sim-saturated`` the newest), the wrong
expectations of ``sim-bounded-plant``, ``model-bounded`` and its planted
figure, the unit testbenches of the receive
and transmit MACs, the trace capture, the snapshot, the resets and the
multiplier model with their planted faults, ``synth``, ``pack``, the
I/O register check of the packed design and its probe, the netlist crossing
and logic-level checks and ``mutants``. ``sim-lap``
and ``sim-bounded-plant`` share the group of ``sim-short``, whose stimulus
the plants copy.

``scripts/run_tests.py`` first builds the top-level and board-model
testbenches, then runs the steps in the groups of ``TEST_PLAN`` side by
side, ``TEST_JOBS`` (6) at a time. Steps that write the same products share
a group and run in order in it. The script fails when the plan leaves out a
step or names one twice. Synthesis, packing and the netlist checks form the
longest group, about 7 minutes in a clean-clone run of ``fc07539``, and
``sim-mdio`` (5 minutes there) and ``sim-trace`` run in groups of their own.
