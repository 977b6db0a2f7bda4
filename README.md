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
self-checks, the three short top-level testbench cases against the reference
model, synthesis of the whole design and nextpnr packing for the device. It
prints each step and ends with `N passed, N failed`. `.ci/run` installs what
the checks use, checks that the FPGA tools are on `PATH` and calls it.

Other targets, run outside CI:

| Target | What it runs |
|---|---|
| `make model` | the three Murphi models (needs the Debian package rumur) |
| `make model-drift-long` | M2 of the bounded-work lane against exact arithmetic, ten million events on each of five patterns (about 26 minutes) |
| `make sim-top-long` | the long top-level cases for findings R1, R3, R4, R5 and S1 |
| `make sim-coverage`, `make sim-xcheck`, `make sim-phases` | line coverage, the four-state Icarus run, the transmit phase test |
| `make lane-all`, `make mac-test`, `make arb-all` | unit testbenches and their planted faults |
| `make pnr`, `make pnr-seeds`, `make bit` | full-size place and route, four seeds, bitstream |
| `make doc-check` | renders every document and checks the port table |
| `make mutants` | the planted faults of `tests/mutants.tsv` (also in `make test`) |

`build/` holds every product. Each stage rebuilds when the content of its
inputs changes.

## Status

Figures below name the run that made them and the commit it ran on. The
design with the trace capture and the snapshot passed `make test` on clean
clones of `aff2e06`, `f4c5ca6` and `f9abf2a` in 26 to 28 minutes, on a
machine that was running place-and-route jobs and other test runs at the
same time.

Met:

- The whole event path is built at full size: both RGMII ports with their
  MACs and 256-record buffers, the A/B arbiter, the two-choice map of 4,096
  entries, steering, four statistics lanes of 512 instruments with four
  horizons and 512-entry rings, the ring SRAM controller with the 72-bit
  bus, the update formatter and the transmit MAC, the host bridge and the
  register file.
- The trace capture (2,048 entries of 72 bits around a trigger, with both
  cycle stamps of every event) and the four-horizon instrument snapshot
  are built (`doc/trace.rst`, `doc/lane.rst`). Their unit testbenches,
  written from the documents by another engineer than the RTL, pass:
  `make trace-test` 573 checks, `make snap-test` 12,443 checks, with four
  and six planted faults caught (`make trace-plant`, `make snap-plant`).
- The three short top-level cases (`make sim-short sim-arbiter sim-resets`)
  match the reference model on every update frame, every update and every
  event's latency, through drifting clocks, bad and malformed frames, a
  failover and each domain's soft reset (2,020, 388 and 676 checks, also
  with the trace capture and the snapshot in the design).
- The long cases for R1, R3, R4 and R5 match every update and latency with
  no record lost (`make sim-top-long`, run by the testbench author before
  the last lane change; see `doc/verification.rst`).
- Model tests: 175 passed (`make model-test`), 45 of them for the
  bounded-work lane schedule that the RTL does not follow yet. Lane unit test: 3,656 updates
  and latencies bit-exact (`make lane-all`). Arbiter, map, steering and host
  unit tests: 81 passed (`make arb-all`). Receive and transmit: 200 and 92
  passed (`make mac-test`), and every planted fault of `make mac-plant` is
  caught.
- Murphi: the arbitration model (2.9 million states, 71 s) and the lane
  pipeline model (12.2 million states, 180 s) find no error
  (`runs/2026-12-21-murphi.md`), and neither does the model of the
  bounded-work lane schedule (109,217 states, 127 s,
  `runs/2026-12-21-lane-schedule.md`).
- Planted faults: the three drawn faults of `tests/mutants.tsv` are caught,
  one of them in the constraints, and two drawn faults are listed as
  equivalent with their reasons (`make mutants`).
- Every crossing group of the synthesized netlist (80) matches the
  crossing list of `doc/clocks.rst`, and each Gray, held and memory
  crossing names a testbench assertion that was seen to fail on a planted
  fault (`make check-crossings-netlist`, `make xassert-plant`).
- Every port has its pin and I/O standard on the planned banks, checked
  against the Trellis package data (`make check-pins`).
- Out of context, every unit is at least a third faster than its clock: lane
  76.4 and 73.9 MHz with the snapshot (seeds 1, 2) against 67, trace capture
  111 MHz, arbiter and map 92.2 MHz, register file 94.5 MHz, receive 170 to
  189 MHz, transmit 192 to 200 MHz, ring controller 178 MHz core and
  187 MHz sram.

Open (known issues):

- The fix of review rows S1, T1, T3, T4 and T5 is specified in
  `doc/lane_schedule.rst` (bounded-work lane schedule), revised after its
  review (rows W1 to W23), and is in the reference model as revision 2 and
  in a Murphi model. The RTL does not follow it yet, so the turnaround,
  walk, throughput, drift and lap items below stay open, and so does the
  48 ns uncertainty, which the change brings to 28 ns. It adds one pin
  (`sram_ce_n`), doubles the record buffers to 512 records (195 of 208
  EBRs), needs 124 of the 156 multipliers and is estimated at about 410
  more LUT sites per lane. Nothing of it has been synthesized.

- Full-size place and route, design of `33b388d` (without the trace
  capture and the snapshot), flow of `f4c5ca6`, router1
  (`runs/2026-12-21-pnr-third.md`): it fits in 66% of the LUT sites, 185 of
  208 EBRs and 96 of 156 multipliers and routes in 2,555 s on the committed
  seed 1 and 2,216 s on seed 2. Routed on seeds 1 and 2: core 62.4 and
  59.5 MHz against 50, sram 196.6 and 189.2 against 100, tx 151.7 and
  173.2 against 125, host 88.1 and 88.5 against 60, all met; rx_a 123.5
  (not met) and 129.6, rx_b 133.9 and 115.0 (not met) against 125. The
  receive misses run through 11 to 15 LUT levels of the header checks, so
  one receive clock misses on each seed. All 86 crossing checks pass in the
  routed delays on both seeds, nextpnr reported no hold violation and both
  bitstreams pack. Seeds 3 and 4 of this flow were not run. Router2
  converges on no seed or region level (best about 5,700 overused wires),
  so `make pnr` uses router1.
- With the trace capture and the snapshot the design packs to 63,422 LUT
  sites (75%), 197 of 208 EBRs and 96 multipliers, and routes worse: router2
  had 36,596 overused wires at its seventh iteration against 13,364 for the
  design without them (`runs/2026-12-21-pnr-third.md`). The snapshot's
  holding registers cost about 1,560 LUTs per lane.
- The ring SRAM's write-to-read turnaround drives the data bus against the
  SRAMs for up to 4.0 ns at the assumed datasheet figures. No output-enable
  timing removes it; the fix is a wheel with turnaround cycles, which
  changes the lane schedule. Every top-level case reports it as a known
  miss (`doc/ring.rst`, review row T1).
- Consecutive long eviction walks overflow both record buffers (review row
  S1): four walks of 511 entries take 164 us against 57 us of backlog.
  `make sim-s1` fails until the RTL follows the fix.
- One instrument carrying the full line with narrow horizons (100 to 8,000
  ticks) needs up to 15.3 core cycles per event against 13.4
  (`make lane-test-throughput`, three failing patterns, review row T3).
- Welford drift in a window that never empties reaches three times the
  exact M2 over one million events of slowly moving prices (review row T4).
  The fix keeps M2 exact.
- An update still inside a lane when its frame is dropped on overflow can
  be taken for its slot's next lap (review row T5).
- LUT use is above the estimates: lane 12,302 LUT sites with the snapshot
  against 8,000, formatter and transmit MAC 3,370 against 1,500, arbiter
  and map 3,423 against 3,000, host side about 2,400 against 1,600.
- Not built: the MDIO master and the 24-byte update format.
- The trace capture and the snapshot are not yet exercised by the
  top-level testbench, only by their unit testbenches. Line coverage of the RTL by the three
  short cases fell to 85.0% (1,953 of 2,293 lines, `make sim-coverage`)
  against the 90% target, because their lines are not reached there.
- Not run: the smoke test on the synthesized netlist (no simulation model
  of MULT18X18D), a pin-to-pin latency measurement, a routed crossing check
  of the full design. The receive input delay of 98 taps rests on an
  assumed 2.5 ns clock insertion delay.
- The synchronizer uncertainty of the pin-to-pin latency is 48 ns (a
  40 ns acceptance grid and one transmit cycle), not the 28 ns of the
  architecture (review row T10). A duplicate that the arbiter pops ahead of
  a delivery can also move that delivery by tens of core cycles, depending
  on when the other copy arrives (review row W21). The arbiter change of
  `doc/lane_schedule.rst` removes this, and is not built.
