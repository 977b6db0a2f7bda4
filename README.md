# lamongan-sws

lamongan-sws is the pre-silicon FPGA prototype of the sliding-window statistics
subsystem of a tick-to-trade ASIC, on an LFE5U-85F (speed grade 7, CABGA554).
Two RGMII gigabit ports take the A and B copies of one event feed. The design
merges them in sequence order, keeps count, sums, mean and Welford M2 over four
horizons for 2,048 instruments with a 512-entry ring per instrument in two
external 1M x 36 SRAMs, and sends a 16-byte update per event on port A's
transmit side. A USB FIFO bridge gives the host a register bus.

The specification starts at [doc/index.rst](doc/index.rst). The bit-exact
reference model is in `model/`, the RTL in `rtl/`, testbenches in `tb/`, the
Murphi models in `formal/murphi/`, the constraints in `constraints/` and the
FPGA flow in `flow/` and `mk/flow.mk`. Run records are in `runs/`.

## Test command

```
make test
```

`make test` runs the model tests, Verilator and Yosys lint, the board-model
self-checks, 21 top-level testbench cases against the reference model (the
short, arbiter and reset cases, feed and clock loss, each domain's reset in
mid-traffic, registers, snapshot, trace capture, request collisions and
MDIO), the unit testbenches of the receive and transmit MACs, trace capture,
snapshot, resets and multiplier model with their planted faults, synthesis
of the whole design, nextpnr packing, the pin, crossing and logic-level
checks and the planted faults of `tests/mutants.tsv`. The steps run in
parallel groups (`TEST_JOBS`, 6 by default) after the shared testbenches are
built. Each step prints its log and time, and the run ends with
`N passed, N failed`. `.ci/run` installs what the checks use, checks that
the FPGA tools are on `PATH` and calls it.

Other targets, run outside CI:

| Target | What it runs |
|---|---|
| `make model` | the three Murphi models (needs the Debian package rumur) |
| `make model-drift-long` | M2 of the bounded-work lane against exact arithmetic, ten million events on each of five patterns (about 26 minutes) |
| `make sim-top-long` | the long top-level cases for findings R1, R3, R4, R5 and S1 |
| `make sim-coverage`, `make sim-xcheck`, `make sim-phases` | line coverage over every CI case, the four-state Icarus run, the transmit phase test |
| `make sim-netlist` | the short case on the synthesized netlist (about 25 minutes to build) |
| `make sim-loss-plant`, `make sim-reset-plant`, `make sim-mdio-plant`, `make sim-top-plant` | planted faults of the loss, reset, MDIO and host cases |
| `make lane-all`, `make mac-test`, `make arb-all` | unit testbenches and their planted faults |
| `make pnr`, `make pnr-seeds`, `make bit` | full-size place and route, four seeds, bitstream |
| `make doc-check` | renders every document and checks the port table |

`build/` holds every product. Each stage rebuilds when the content of its
inputs changes.

## Status

Figures below name the run that made them and the commit it ran on.

Place and route of the design with every unit (`e20252f`, flow of
`651e607`, `runs/2026-12-21-pnr-fourth.md`) is open: it packs to 59,277 LUT
sites (70%), 54,964 flip-flops, 197 of 208 EBRs and 96 of 156 multipliers
and places on four seeds, but router1 had not finished any seed when the runs
were stopped (84,000 to 91,000 of 287,310 arcs left after about
3,000 s on each seed). No routed timing, hold figure, routed crossing
check or bitstream exists for it. The last routed run is of `33b388d`,
without the trace capture and the snapshot (`runs/2026-12-21-pnr-third.md`):
core 62.4 and 59.5 MHz against 50, sram, tx and host met, one receive clock
short of 125 MHz on each seed (123.5 and 115.0), every crossing check
passing and both bitstreams packed. The receive paths that failed there
are now pipelined.

Met:

- The whole event path is built at full size: both RGMII ports with their
  MACs and 256-record buffers, the A/B arbiter, the two-choice map of 4,096
  entries, steering, four statistics lanes of 512 instruments with four
  horizons and 512-entry rings, the ring SRAM controller with the 72-bit
  bus, the update formatter and the transmit MAC, the trace capture, the
  four-horizon instrument snapshot, the host bridge, the register file and
  the clause 22 MDIO master with the PHY reset pins.
- `.ci/run` passed on a clean clone of `4b8c03c` with an empty home in
  6 min 59 s (41 steps, 412 s of them in `make test` after the package
  installs), on a machine that was running five place-and-route jobs at
  the same time.
- The top-level testbench compares every update frame, update, event
  latency and counter with the reference model in 21 cases: the short,
  arbiter and reset cases (2,847, 500 and 950 checks); feed and clock loss
  on each port in turn and on both (clock held high and low in mid-frame,
  link lost, feed stopped), where no event that the other copy carried is
  lost; each domain's reset alone in mid-traffic with an access in the
  first cycle after it (seven cases); every register's reset value,
  read-back and counters, snapshots against back-to-back events, three
  trace captures read out in full through the USB bridge, the request
  collisions of `doc/interface.rst`, and MDIO against two clause 22 PHY
  models. Line coverage over these cases is 94.0% (2,278 of 2,401 lines,
  `make sim-coverage` on `d54064d`). Every new check was seen to fail on
  planted faults or wrong expectations (`doc/verification.rst`).
- The short case passes on the synthesized netlist with a MULT18X18D model
  that is checked against a plain multiply (`make sim-netlist`, design of
  `e20252f`, 462 checks; its 112 update frames and their start times equal
  the RTL run's).
- The receive header checks are pipelined: no receive-clock path of the
  synthesized netlist has more than five LUT levels (`make mac-levels`,
  in CI), and the receive port alone reaches 199.5 to 221.4 MHz out of
  context. Both receive MACs get the 98-tap input delay of the receive
  budget, which the top-level testbench now needs to receive at all.
- The snapshot reads the lane state through the macro read ports into
  per-word registers: 511 LUT4 per lane instead of 1,565, with the lane
  at 70.1 and 68.6 MHz out of context on seeds 1 and 2 against 67
  (`make lane-ooc` on `753868c`, before the lane reset moved to the reset
  block). Each lane takes its reset from a synchronizer of its
  own, kept apart in synthesis, with the timing of the core reset.
- A core reset no longer resets the receive domains; the documents state
  every domain's reset outcome in mid-traffic and that records arriving
  during a core reset are discarded (`doc/clocks.rst`).
- Model tests: 175 passed (`make model-test`). Lane unit test: 3,655
  updates and latencies bit-exact, inputs now driven on the falling edge
  (`make lane-all`). Receive and transmit: 229 and 92 passed
  (`make mac-test`).
- Murphi: the arbitration model (2.9 million states, 69 s), the lane
  pipeline model (12.2 million states, 176 s) and the model of the
  bounded-work lane schedule (109,217 states, 127 s) find no error
  (`runs/2026-12-21-murphi.md`, `runs/2026-12-21-lane-schedule.md`).
- The crossing check of the synthesized netlist against the crossing list
  of `doc/clocks.rst` passes all 88 of its checks (`make
  check-crossings-netlist`, in CI), and each Gray,
  held and memory crossing names a testbench assertion that was seen to
  fail on a planted fault (`make xassert-plant`).
- Every port has its pin and I/O standard on the planned banks, checked
  against the Trellis package data (`make check-pins`).

Open (known issues):

- The fix of review rows S1, T1, T3, T4 and T5 is specified in
  `doc/lane_schedule.rst` (bounded-work lane schedule), reviewed, revised
  after the review (rows W1 to W23 of `doc/design_review.rst`), and built
  into the reference model as revision 2 and into a Murphi model. The
  revision has not been reviewed again, and the RTL does not follow it
  yet, so the items below stay open: SRAM turnaround contention (T1,
  reported by every top-level case as a known miss), consecutive long
  walks overflowing both record buffers (S1, `make sim-s1` fails), narrow
  horizons needing 15.3 core cycles per event against 13.4 (T3, three
  failing patterns of `make lane-test-throughput`), Welford drift in a
  window that never empties (T4) and a late update of a dropped frame
  taken for its slot's next lap (T5). The change adds `sram_ce_n`, doubles
  the record buffers to 512 records (195 of 208 EBRs), needs 124 of the 156
  multipliers and is estimated at about 410 more LUT sites per lane; none of
  it is synthesized. The pin-to-pin latency has not been measured, and its
  synchronizer uncertainty is 48 ns (a 40 ns acceptance grid and one
  transmit cycle), not the 28 ns of the architecture (review row T10). A
  duplicate that the arbiter pops ahead of a delivery can move that
  delivery by tens of core cycles, depending on when the other copy arrives
  (review row W21).
- Two receive-reset outcomes differ from `doc/clocks.rst` and run as listed
  known misses of `make sim-reset`: a port is live again two core cycles
  after an rx reset even when a frame starts on the release edge, and a
  frame whose first byte is sampled one edge before the release is
  received.
- The lane's sweep after a core or sram reset ends one core edge later than
  `doc/clocks.rst` gives: `STATUS` bit 0 still reads 1 at core edge 536
  (552 after an sram request), and a read at that edge is answered busy.
  The lane keeps `sweep_busy` for the cycle in which the last sweep word is
  written. `make sim-reset-core` and `make sim-reset-sram` fail these two
  checks, and `make sim-reset-plant` stops at reset-sram, whose busy check
  at edge 552 passes with its expectation made wrong.
- The long top-level cases (`make sim-top-long`) have not been rerun since
  the last lane change.
- LUT use is above the estimates: lane about 11,250 LUT sites against
  8,000, formatter and transmit MAC 3,370 against 1,500, arbiter and map
  3,423 against 3,000, host side about 2,400 against 1,600.
- Not built: the 24-byte update format.
- The receive input delay of 98 taps rests on an assumed 2.5 ns clock
  insertion delay, and the MDIO pin budget on assumed fabric and board
  delays (`doc/pins.rst`).
