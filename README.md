# lamongan-sws

lamongan-sws is the pre-silicon FPGA prototype of the sliding-window statistics
subsystem of a tick-to-trade ASIC, on an LFE5U-85F (speed grade 7, CABGA554).
Two RGMII gigabit ports take the A and B copies of one event feed. The design
merges them in sequence order, keeps count, sums, mean and Welford M2 over four
horizons for 2,048 instruments with a 512-entry ring per instrument in two
external 1M x 36 SRAMs, and sends a 16-byte update per event on port A's
transmit side. One statistics lane serves every instrument on an SRAM wheel
that belongs to one event at a time, with the work of each event bounded by
a credit (`doc/lane_schedule.rst`). A USB FIFO bridge gives the host a
register bus.

The specification starts at [doc/index.rst](doc/index.rst). The bit-exact
reference model is in `model/`, the RTL in `rtl/`, testbenches in `tb/`, the
Murphi models in `formal/murphi/`, the constraints in `constraints/` and the
FPGA flow in `flow/` and `mk/flow.mk`. Run records are in `runs/`.

## Test command

```
make test
```

`make test` runs the model tests, Verilator and Yosys lint, the board-model
self-checks, the top-level testbench cases against the reference model (the
short, arbiter, reset and saturated-record cases, feed and clock loss, each
domain's reset in mid-traffic, registers, snapshot, trace capture, request
collisions, MDIO and the late update of a dropped frame), the lane,
update divider, ring controller, receive and transmit MAC, trace, resets
and multiplier-model unit testbenches with their planted faults, the host
unit testbench with the USB FIFO pin timing, synthesis of the whole design,
nextpnr packing, the pin, I/O register, crossing and logic-level checks and
the planted faults of `tests/mutants.tsv`. The steps run in parallel groups
(`TEST_JOBS`, 6 by default) after the shared testbenches are built. Each
step prints its log and time, and the run ends with `N passed, N failed`.
`.ci/run` installs what the checks use, checks that the FPGA tools are on
`PATH` and calls it.

Other targets, run outside CI:

| Target | What it runs |
|---|---|
| `make model` | the three Murphi models (needs the Debian package rumur) |
| `make model-drift-long` | M2 of the bounded-work lane against exact arithmetic, ten million events on each of five patterns (about 26 minutes) |
| `make sim-top-long` | the long top-level cases for findings R1, R3, R4, R5 and S1 |
| `make sim-bounded-long` | S1 as stated, with 16 and 512 primed instruments, the silent feed, R1 with narrow horizons and the pin-to-pin latency over nine clock phases |
| `make sim-coverage`, `make sim-xcheck`, `make sim-phases` | line coverage over every CI case, the four-state Icarus run, the transmit phase test |
| `make sim-netlist` | the short case on the synthesized netlist (about 25 minutes to build) |
| `make sim-loss-plant`, `make sim-reset-plant`, `make sim-mdio-plant`, `make sim-top-plant` | planted faults of the loss, reset, MDIO and host cases |
| `make lane-all`, `make mac-test`, `make arb-all`, `make ring-plant` | unit testbenches and their planted faults |
| `make lane-ooc`, `make lane-divider-ooc`, `make ring-alone` | a unit placed and routed alone |
| `make pnr`, `make pnr-seeds`, `make bit` | full-size place and route, four seeds, bitstream |
| `make doc-check` | renders every document and checks the port table |

`build/` holds every product. Each stage rebuilds when the content of its
inputs changes.

## Status

Figures below name the run that made them and the commit it ran on. The
RTL of `276844e` is the RTL of this tree. Commits from `e27d1cc` to
`2c80dd2` are of the same one-lane, bounded-work design, but without the
reset, receive MAC, transmit loader, counter 20 and host pin changes that
follow them.

Place and route of the whole design (`runs/2026-12-23-pnr-sixth.md`, on
`276844e`, seeds 1 to 4): it packs to 41,623 LUT sites (49%), 23,505
flip-flops, 195 of 208 EBRs and 30 of 156 multipliers. The sram, tx, both
rx and host clocks meet their targets on every seed (tx at 139.0 to 147.8
MHz, rx at 149.9 to 202.8 against 125, host at 66.5 to 72.8 against 60),
nextpnr reports no hold violation, the crossing check of the routed delays
passes all 167 of its checks on seeds 1 and 2, and every RGMII, SRAM and
USB FIFO pin has its register in the I/O logic. The core clock misses:
42.5 to 46.3 MHz against 50 on every seed, on a path from a horizon unit's
walk logic through the read-slot grant and the ring address into the
request registers, 16 of its 22 to 24 ns routing. `make bit` therefore
refuses the run; `ecppack` packs the routed configuration.

Met:

- The whole event path is built at full size: both RGMII ports with their
  MACs and 512-record buffers, the A/B arbiter with shared decisions, the
  two-choice map of 4,096 entries, steering with update slots numbered
  modulo 512, one statistics lane of 2,048 instruments with four horizon
  units, 512-entry rings and the update divider, the ring SRAM controller
  with its four-cycle wheel, deselects and the chip enable `sram_ce_n`, the
  update formatter and the transmit MAC, the trace capture, the
  four-horizon instrument snapshot, the host bridge, the register file with
  25 counters and the clause 22 MDIO master.
- `.ci/run` passed on a clean clone of `3d8fd9b` with an empty home in
  6 min 27 s (59 steps).
- Every soft reset rises and falls on an edge of its own clock, and only
  the reset button, a PLL out of lock and a lost receive clock preset a
  reset synchronizer. The reset block testbench and every top-level case
  check the edges, and the netlist crossing check allows an asynchronous
  set or clear only from its own clock or a listed source.
- The receive MAC checks the UDP port against one value across a
  `FEED_UDP_PORT` change, skips a frame sampled before the rx reset's
  releasing edge and keeps the link down through a frame that starts on
  it; the transmit MAC never mixes two `TX_*` sets in a frame; counter 20
  counts issued saturated updates (`make mac-test`, `make sim-reset`,
  `make sim-saturated`, all on `276844e`).
- The USB FIFO interface has its timing budget (`doc/host.rst`) and meets
  it at the assumed figures, with every registered pin in its I/O cell.
- The review rows S1, T1, T3, T4 and T5 are fixed in the RTL and checked at
  the top level on `e27d1cc`, every update, latency and counter against the
  model's revision 2 (`doc/verification.rst`): S1 as stated (11,999 checks,
  no lag), S1 with 16 primed instruments (24 lagging updates, as the model),
  a feed silent for most of H_3 and then at the full line to 256 primed
  instruments (504 lagging updates, as the model, 399,345 checks), S1 with
  512 primed instruments (263,168 events, 1,016 lagging updates as the
  model, 798,624 checks), R1's four patterns at the power-on horizons and at
  100 to 8,000 ticks (no lag, 13.37 and 13.40 cycles per event from first
  acceptance to last issue), R3, R4, R5 and the `sim-s1` case, with no
  record lost on either copy. Bus contention is a plain check in every case
  and none occurs at the assumed SRAM figures (`make ring-unit`, `make
  sim-ring`). The late update of a dropped frame is discarded and the next
  lap of its slot sent (`make sim-lap`). `make sim-bounded-long` passes
  again on `276844e`, with the same lag counts and 12 more checks in each
  case (the reset edge monitors).
- Pin-to-pin latency, receive pins to transmit pins, over three receive and
  three transmit clock phases with a failover: largest spread 21 ns against
  the stated synchronizer uncertainty of 28 ns (`make sim-pins`, 9 runs of
  223 events, on `276844e`, and the same on `e27d1cc`).
- The netlist smoke test passes: `make sim-netlist` runs the short case on
  the synthesized netlist (466 checks) and on the RTL, and the 112 update
  frames and their start times are equal (RTL of `276844e`, testbench of
  `2cf19d9`).
- The lane matches the model cycle for cycle: `make lane-all` (18,926 unit,
  10,980 random and 16,008 throughput checks, hazards, six planted faults
  caught), and the update divider bit for bit (`make lane-divider-test`,
  12,588 cases; 103.8 to 106.0 MHz alone out of context). One instrument
  at the full line needs at most 11.76 core cycles per event against 13.4.
- M2 is exact: the lane keeps the exact price sum and sum of squares and
  runs Welford's recurrence on `n M2` in integers; the update rounds once
  (`make model-drift-long`: error 0 over ten million events on five
  patterns, run on the model).
- Murphi: the arbitration model (2.9 million states) and the model of the
  bounded-work lane with two read slots, shared walk slots and the credit
  (110,647 states, 199 s) find no error (`runs/2026-12-22-lane-wheel.md`).
- Every port has its pin and I/O standard on the planned banks, `sram_ce_n`
  on C22 of bank 1, checked against the Trellis package data (`make
  check-pins`). The crossing check of the synthesized netlist passes in CI.
- Line coverage by the top-level testbench is 93.0% (2,439 of 2,614 lines)
  over the committed, loss, reset and MDIO cases (`make sim-coverage` on
  `998296e`); the transmit phase test `sim-phases` and the long cases
  `sim-top-long` (R1, R3, R4, R5, S1) pass on `276844e`, and the four-state
  Icarus run shows no unknown output after reset (`make sim-xcheck`, 38,000
  checks, on `998296e`).

Open (known issues):

- Timing of the core clock (review row T15): the whole design reaches 42.5
  to 46.3 MHz against 50 on the four seeds of `276844e` (42.8 to 44.6 on
  the six routed seeds of the fifth run), and the lane alone 47.13 MHz
  against the 67 MHz a unit needs (`make lane-ooc`, seed 1, on `075234a`).
  Three changes were made and routed: the horizon unit's walk checks
  restructured, per-bank write registers kept beside each bank, and the
  bank select registered after the EBR outputs (the last removed a
  half-cycle path into the EBR output reset, `runs/2026-12-22-pnr-fifth.md`).
  The remaining path is a full cycle from a horizon unit's walk logic
  through the read-slot grant and the ring address adder, most of it
  routing between the horizon bands. Holding each unit's candidate read
  addresses in registers, or registering the granted request before the
  ring, is the next step; the second changes the round trip and needs the
  schedule and its review first.
- The lane is large: 29,250 LUT sites and 12,454 flip-flops out of context
  (`make lane-ooc` on `075234a`), against about 14,300 in the schedule's
  estimate and 8,000 in the requirements' estimate for each of four lanes.
  The whole design packs to 49% of the device.
- Starting the update division one cycle after the last insertion relies
  on every walk's insertion cycle being settled by then. An RTL assertion
  checks it, and it never fired in about 75,000 lane events, but the
  schedule document does not prove it.
- The rows of the first review of the bounded-work schedule (W1 to W23 of
  `doc/design_review.rst`) that name RTL tests "not yet written" have not
  been rechecked against the tests that now exist.
- The reference model's frame handover and arrival figures for the one
  lane (`model/lsws_model/resets.py`) are estimates that the reset cases
  use to place their resets; the RTL has not confirmed them.
- Not built: the 24-byte update format.
- The receive input delay of 98 taps rests on an assumed 2.5 ns clock
  insertion delay, the SRAM budget and the chip enable's cross-bank spread
  on assumed figures, and the MDIO pin budget on assumed fabric and board
  delays (`doc/pins.rst`, `doc/ring.rst`). The USB FIFO budget rests on
  assumed FT2232H, I/O cell and board figures and on the same insertion
  delay. It is met, but the output setup at the FIFO by 0.27 ns only, and
  the input hold only because the inputs are taken on the falling edge
  (`doc/host.rst`).
