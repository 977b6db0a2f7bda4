Verification
============

The top-level testbench ``tb_top`` places ``lsws_top`` on a simulated board
and compares everything it sends against the reference model of
:doc:`model`. Both PHYs, the two ring SRAMs, the USB FIFO, the oscillator and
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
preamble length, the clock offset of each PHY, its clock stops and its link
changes.
``scripts/scenario.py stimulus`` runs the model on the case and writes the
files that the testbench reads into ``build/sim/<case>/``.

===============  ============================================================
File             Contents
===============  ============================================================
``port_a.stim``  frames of port A with their start times, clock offset,
                 clock stops and link changes
``port_b.stim``  the same for port B
``host.cmd``     host script: configuration, map writes, map look-ups, the
                 start of traffic, timed register writes and the final
                 counter read, each read with its expected value
``frames.exp``   every update frame that port A must send, byte for byte
``lanes.exp``    every event in acceptance order with its lane, update slot,
                 latency ``L`` and 16-byte update
``model.json``   the full model result, for debugging
===============  ============================================================

Times on the wire count from the start of traffic, which the host script
marks once the configuration and the map are written and the design reports
PLL lock and no sweep. The model counts core cycles from the same point. The
generator places a frame's arrival in the model 600 ns after its last byte
and a register write 1,000 ns after the host issues it. These figures are
estimates, so every case keeps decisions that depend on time (the gap time,
a failover, a reset) well clear of them, as :doc:`model` requires. For the
same reason a case sends nothing on a port for 12 us after its clock returns
or its link comes up, because the time the port needs to become live again
is the design's.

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
                       FCS or send a malformed frame.
``rgmii_sink``         PHY transmit side on port A. It samples both edges of
                       TXC, checks the preamble and FCS of every frame, and
                       compares each frame with the next expected one byte
                       for byte.
``sram_nobl``          One 1M x 36 pipelined no-bus-latency SRAM. Every clock
                       is an access (WE low writes). Write data is taken on
                       the second edge after the address, read data is driven
                       after the next edge. The model checks setup and hold
                       of every input and reports bus contention.
``ring_sram``          two ``sram_nobl`` side by side on one address
``usb_fifo``           FT2232H synchronous 245 FIFO with a 60 MHz CLKOUT. It
                       pauses RXF# and TXE# as USB packets would, checks the
                       strobe protocol and bus contention once the bridge has
                       released the strobes after reset, and plays the host
                       script.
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
figures are those of the interface budget in :doc:`ring`.

======================================  ==============
Figure                                  Value
======================================  ==============
SRAM setup and hold                     1.4 ns, 0.4 ns
SRAM clock to output, output hold       3.0 ns, 1.3 ns
SRAM clock to low, to high impedance    1.3 ns, 3.0 ns
SRAM clock, FPGA pin to SRAM            3.0 ns
SRAM address, WE and data, pin to SRAM  3.3 ns
USB FIFO clock to output                7.0 ns
USB FIFO input setup                    7.5 ns
DELAYG tap                              25 ps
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
updates                 ``lane_monitor`` compares the slot and the 16 bytes of
                        every ``upd_valid`` of each lane
latency                 ``lane_monitor`` counts core cycles from the lane's
                        ``accepted`` to its ``upd_valid`` and compares them
                        with the model's ``L``
registers               ``usb_fifo`` compares every read, map look-up and the
                        24 counters with ``host.cmd``
Gray pointers           ``gray_monitor`` allows one bit of change per rx
                        cycle in each record buffer's published pointer,
                        outside its reset
port B transmit         ``tb_top`` checks that port B sends no frame
SRAM                    ``sram_nobl`` checks setup, hold and bus contention
USB FIFO                ``usb_fifo`` checks the strobes and bus contention
======================  =======================================================

A lane's events are matched in acceptance order, because a lane issues its
updates in the order it accepts them. A check that cannot run fails: a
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
``sim-phases``      the short case with both transmit clocks moved by 0,
                    2.7 and 5.3 ns against the core clock. The three runs
                    must give the same updates, latencies and update frames
                    (finding S4).
``sim-xcheck``      Icarus, four-state: every control output known after
                    reset
``sim-ring``        the ring controller alone against the SRAM pair, with
                    random reads and writes of all four lanes checked after
                    ``SRAM_RT`` core cycles
``sim-coverage``    line coverage of the RTL over the committed cases, with
                    the testbench and the cell library excluded
                    (``tb/top/coverage.vlt``)
``sim-models``      the board models on their own: PLL periods and phases,
                    RGMII from source to sink and through IDDRX1F and
                    ODDRX1F, the SRAM pair behind a small controller, the
                    USB FIFO against a small responder
``lint``            Verilator ``--lint-only -Wall`` and Yosys ``read_slang``
                    of the whole RTL
==================  =========================================================

``make sim-top`` runs ``sim-short``, ``sim-arbiter`` and ``sim-resets``, and
``make sim-top-long`` runs the long cases. The committed cases are
``tests/cases/top-short.json``, ``top-arbiter.json`` and ``top-resets.json``,
and ``make cases`` writes them again. The long cases are generated into
``build/sim/`` from their recipe and seed.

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

Results
-------

The table gives the outcome of each run when the testbench was written,
with the model latency of :doc:`lane`. Every update that the testbench
compares carries its latency check. The counter failures it lists were
fixed afterwards, when the register file started to take a per-cycle
amount for each counter. In CI the short cases (``sim-short``,
``sim-arbiter``, ``sim-resets``) now pass with 2,020, 388 and 676 checks
and report the bus contention as a known miss. The long cases have not been
rerun since.

=================  ============================================================
Run                Outcome
=================  ============================================================
sim-models         169 passed, 0 failed
sim-models-faults  each of the four planted faults reported
sim-ring           every read returns its data after ``SRAM_RT`` cycles.
                   Fails on bus contention.
sim-short          every register read, map look-up and map read, 112 of 112
                   update frames and all 789 updates match. Fails on bus
                   contention and on counters 3, 8 and 21.
sim-arbiter        59 of 59 update frames and all 101 updates match. Fails
                   on bus contention and on counters 3, 8 and 21.
sim-resets         82 of 82 update frames and all updates match across the
                   six soft resets, and every access after a reset gets its
                   reply. Fails on bus contention and on counters 3 and 8.
sim-r1             120 of 120 update frames and all 5,280 updates match and
                   no record is lost. Fails on bus contention and on
                   counters 3, 8 and 22. Lane load in the table below.
sim-r3             90 of 90 update frames and all 2,715 updates match, 2,715
                   Gray steps on each port, none of more than one bit.
                   Fails on bus contention and on counters 3, 8 and 17.
sim-r4             120 of 120 update frames and all 2,076 updates match.
                   Fails on bus contention and on counters 3, 8 and 17.
sim-r5             the change took effect after the 1,760th event. All 3,520
                   updates and 80 update frames match the model with the
                   change there (7,127 checks), and no record is lost. The
                   run fails on bus contention and on counters 3, 8 and 17.
sim-s1             fails as the design review expects: 8 frames dropped full
                   on each port, a resynchronization, and the updates from
                   there on differ. The walking events take up to 2,065
                   cycles.
sim-phases         passes: the three runs give the same updates with their
                   latencies and the same 112 update frames
sim-xcheck         36,000 samples, no unknown output. With ``+fault`` a forced
                   unknown on ``trigger_out`` is reported
                   (``vvp -n build/sim/xcheck/tb_xcheck +fault +samples=5``).
sim-coverage       85 % of the RTL's lines (1,953 of 2,293) over
                   ``sim-short``, ``sim-arbiter`` and ``sim-resets``, below
                   the 90 % target because these cases do not reach the
                   trace capture and the snapshot (92 %, 1,759 of 1,898,
                   before those were added)
lint-yosys         passes
lint-verilator     passes with the waivers of ``tb/top/lint.vlt``
=================  ============================================================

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

These failures come from the design and stay in the tests until it is
fixed.

* Bus contention. After every SRAM write followed by a read in the next
  slot, the FPGA drives the data lines until the rising edge after the data
  phase while the SRAMs have turned their outputs on. :doc:`ring` derives the
  same overlap (up to 3.9 ns) and leaves it open.
* Finding S1 is open, and ``sim-s1`` fails as it should until a fix lands.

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
* port B idle, SRAM setup and hold and the USB FIFO protocol, with the SRAM
  bus contention as a known miss, as in the RTL runs.

The same testbench then runs on the RTL, and the target fails unless the
two runs send the same update frames, each starting at the same picosecond
on port A. ``make sim-netlist-selftest`` shows that this comparison fails
when one of the runs has both transmit clocks moved by 2.7 ns.

========================  ======================================  =========
Netlist cell              Model                                   Instances
========================  ======================================  =========
``LUT4``                  Yosys ECP5 library, ``common_sim.vh``   41,034
``TRELLIS_FF``            Yosys ECP5 library, ``common_sim.vh``   51,452
``TRELLIS_DPR16X4``       Yosys ECP5 library, ``common_sim.vh``   855
``CCU2C``                 Yosys ECP5 library, ``ccu2c_sim.vh``    7,041
``$_TBUF_`` (USB data)    Yosys ``simcells.v``                    8
``TRELLIS_IO``            ``tb/netlist/ecp5_trellis_io.sv``       73
``DP16KD``                ``tb/netlist/ecp5_dp16kd.sv``           195
``MULT18X18D``            ``tb/models/ecp5_mult18x18d.sv``        96
``ODDRX1F``               ``tb/models``, as in the RTL runs       101
``IDDRX1F``               ``tb/models``, as in the RTL runs       82
``DCCA``                  ``tb/models``, as in the RTL runs       3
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
combinational. In 64 of them ``SIGNEDA`` and ``SIGNEDB`` are tied high, in
32 tied low, ``SOURCEA`` and ``SOURCEB`` are tied low, and only the product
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

The runs below used the design of ``0e207df`` and Verilator 5.046, on a
machine that was running other jobs at the same time.

========================  ===================================================
Run                       Outcome
========================  ===================================================
``mult-test``             81,027 passed, 0 failed
``mult-plant``            each planted fault caught (20,211, 20,208 and
                          34,189 failing checks), and both settings refused
``sim-netlist``           436 passed, 0 failed: 112 of 112 update frames,
                          320 register checks and 4 final checks, with 3,100
                          overlaps of the known SRAM bus contention as in the
                          RTL run. The 112 frames and their start times
                          equal those of the RTL run.
``sim-netlist-selftest``  the comparison reports the frames 2.7 ns late
========================  ===================================================

In the ``sim-netlist`` run the Verilator build of the netlist testbench
took 25 minutes (6.5 in Verilator, 18 in the C++ compiler on two jobs),
after the 8 minutes of ``make synth``, and the short case took 76 s on the
netlist against 14 s on the RTL. An earlier build of the same
netlist, on a busier machine, ran the case in 156 s. Because of the build,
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

* The MDIO master and the 24-byte update format are not built, so no test
  covers them.
* The trace capture and the snapshot are tested in their unit testbenches
  (``make trace-test``, ``make snap-test``), not yet in the top-level
  testbench.
* A host access in the very first cycle after each reset, and a host reset
  in every cycle of an access (findings R7 and S3), are left to the unit
  testbenches. The accesses of ``sim-resets`` follow each reset within a
  few host cycles.
* The cases map at most 64 IDs. In ``sim-short`` six of them share both
  candidate sets, so two land in their second set. Finding R2 (2,048 IDs with adversarial collisions) is
  left to the map's unit testbench.
* A window never empties by Welford removal steps in a whole event, because
  the newest entry always stays in every window unless the whole window is
  evicted at once. Removal to empty is therefore reached only through
  evict-all here.
* A core reset also takes both receive ports through a reset of about
  8 us (:doc:`clocks`), and frames that arrive then are lost on both copies.
  The model does not predict that loss, so ``sim-short`` sends nothing in
  the 14 us after its core reset, and no test arrives during the clearing
  sweep of a core reset. ``sim-r5`` covers events that wait out a sweep.
* The pin-to-pin latency is not measured, only ``L``.
* On the synthesized netlist only the short case runs, and it compares
  what the pins show (see `Netlist simulation`_).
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
on the path, and runs ``make test``. That target runs every step below, also
after a failure, so that one run shows them all, and then fails if any step
failed. The steps are the model tests (``pytest tests/``, where no tests
collected is a failure), ``lint-verilator``, ``lint-yosys``, ``sim-models``,
``sim-models-faults``, ``sim-short``, ``sim-arbiter``, ``sim-resets``, and
``synth`` and ``pack`` of the FPGA flow. Synthesis takes about 15 minutes of the run.
