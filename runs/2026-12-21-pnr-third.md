# Third full-size place and route: floorplan of the lane blocks

The design of `33b388d` (without the trace capture and the snapshot) is
placed and routed with the flow of `f4c5ca6` on two seeds. Router1 routes it
in 2,555 s on the committed seed 1 and in 2,216 s on seed 2. The core clock
reaches 62.36 and 59.54 MHz against 50, every clock but one receive clock
meets its target (rx_a 123.5 MHz on seed 1, rx_b 115.0 MHz on seed 2,
against 125), all 86 crossing checks pass on both and both bitstreams pack.
The rest of this record shows how the floorplan got there.

The second run placed on every seed but router2 stalled at 30,000 to 45,000
overused wires. This run found the cause in the placement, fixed it with
`flow/regions.py`, and compared the region variants on the netlist of the
second run (RTL of `33b388d`, 55,272 LUT sites). Every run used
nextpnr-ecp5 0.11.1 with `--85k --package CABGA554 --speed 7 --lpf
constraints/lsws.lpf --placer static --threads 1` and the region script
before placement, run by hand side by side with the seeds named below.

## Cause

With `--router2-heatmap` the overuse after the fourth iteration sat mostly
on nets inside the horizon units (34,655 of 61,683 overuse counts) and was
spread over the whole die. The placement showed why: the static placer had
put the window RAMs of one unit near the right edge and its mean and M2
RAMs near the left edge, so the 10th to 90th percentile of one unit's cells
spanned columns 11 to 119. Each unit's datapath then crossed the die.

## Fixes and their effect

`flow/regions.py` fixes the 9 EBRs and 4 multipliers of every horizon unit
to sites inside a rectangle per unit, the lanes' own blocks inside their
band and the map's EBRs near the arbiter (see the floorplan document). Two
faults of the first version were found on the way. Synthesis merges equal
logic across the units of a lane, so a carry chain or a LUT with its
flip-flop can hold cells of two units, and such a cluster split across two
disjoint regions can never be legalised. The static placer then spun in
"Strict legalising" and the heap placer stopped with "Unable to find legal
placement for cell 'lanes[2].lane.units[0].unit.accept_same_LUT4_Z'". The
lane's own blocks also took the last multiplier sites of a unit. Clusters
now take the lane's region, and the unit blocks are fixed first.

| Variant | Seed | Wire length after placement | Best router2 overuse (iteration) | Then |
|---|---|---|---|---|
| no regions | 3 | 684,358 | 29,615 (8) | 53,685 at 17 in the second run |
| every lane cell in its lane | 1 | 671,860 | 35,399 (5) | stopped |
| every unit cell in its unit, blocks fixed | 1 | 602,647 | 17,267 (11) | 20,313 at 15 |
| the same, register file in the lower left | 4 | 616,423 | 13,559 (11) | 13,853 at 14 |
| blocks fixed, logic free | 1 | 550,695 | 6,150 (19) | 7,817 at 23 |
| blocks fixed, logic free | 2 | 550,968 | 5,669 (19) | 6,586 at 23 |
| blocks fixed, logic free | 3 | 557,095 | 9,367 (15) | 10,182 at 17 |
| blocks fixed, logic free | 4 | 553,022 | 6,862 (17) | 9,293 at 22 |

Fixing the blocks and leaving the logic free routes best: the walls of the
unit regions crowd the logic that the placer would otherwise spread. This
is the default of `make pnr` from `33b388d` on. Router2 still does not
converge: after about 18 iterations the overuse grows again. With the
blocks fixed, the remaining overuse sat at the right of the die between
columns 72 and 111, where the ring controller, its response registers
(`sram_rsp_data`, `ring.load`) and the right-hand units of every lane
meet.

The wire length is nextpnr's estimate at the end of placement. The heap
placer with the logic free reached 47,256 overused wires at its
third router2 iteration and was stopped. The simulated-annealing placer was
stopped after 50 iterations at a wire length of 4.1 million.

## Router1

Router1 (`--router router1`) converges slowly but keeps going where
router2 stalls. With every unit cell in its unit and the blocks fixed
(`REGION_LEVEL=unit`, seed 3) it routed all 257,432 arcs in 8,541 s. This is
the first routed run of the whole design. It reproduces with
`make pnr FLOW_SEED=3 FLOW_ROUTER=router1 FLOW_REGIONS=unit` on `1376f59`
with `rtl/` taken from `33b388d`.

```
Info: Routing 257432 arcs.
Info: Routing complete.
Info: Router1 time 8540.75s
Info: Max frequency for clock '$glbnet$clk_sram': 168.12 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock   '$glbnet$clk_tx': 122.90 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock         'clk_host': 89.33 MHz (PASS at 60.00 MHz)
ERROR: Max frequency for clock         'clk_rx_b': 91.27 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock         'clk_rx_a': 88.33 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock '$glbnet$clk_core': 49.72 MHz (FAIL at 50.00 MHz)
```

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT sites (`TRELLIS_COMB`) | 55,272 | 83,640 | 66.1% |
| FF | 44,925 | 83,640 | 53.7% |
| EBR | 185 | 208 | 88.9% |
| MULT18 | 96 | 156 | 61.5% |
| I/O | 149 | 365 | 40.8% |

`flow/timing_summary.py` and the crossing check (`scripts/check_crossings.py`
on the netlist and this run, 85 passed, 1 failed) read the routed delays
between clocks:

| From | To | Routed ns | Bound ns | Result |
|---|---|---|---|---|
| core | sram, rising | 5.63 | 9.0 | pass |
| core | sram, falling | 4.89 | 4.0 | fail |
| sram | core | 1.58 | 9.0 | pass |
| core | tx | 4.21 | 8.0 | pass |
| tx | core | 1.29 | 8.0 | pass |
| core | rx_a, rx_b | 7.23, 6.60 | 20.0 | pass |
| rx_a, rx_b | core | 2.19, 1.94 | 8.0 | pass |
| host | core, core to host | 1.85, 1.99 | 40.0, 33.0 | pass |

The failing crossing ends at `ring.marker_fall`, the flip-flop that samples
the wheel phase on the falling sram edge, 0.89 ns beyond its window.
nextpnr printed no hold violation; it prints a "Hold/min time violation"
line for each of the worst paths when its analysis finds any.

The routed critical paths show what to fix next:

- core, 20.11 ns: from the core reset flip-flop (`arbiter.rst`, net
  `led[1]`) through a LUT that synthesis shares between lanes 3 and 0,
  4.94 ns and 6.49 ns of routing across the die, into lane 0's acceptance
  (`pointer_read`, `accept`) and on to unit 3. The lanes need their own
  registered copy of the reset, kept apart in synthesis, so that no gate
  is shared between lanes.
- rx_a and rx_b, 11.3 and 11.0 ns: receive logic placed from column 2 to
  column 80, because nothing held it beside its pins; 10 of the 11.3 ns are
  routing.
- tx, 8.14 ns: transmit logic spread from column 78 to column 112.
- sram passes at 168 MHz; its longest path is the load enable of the
  response registers (`ring.load`, 3.67 ns of routing).


A second router1 run fixed the blocks only and left the logic free, with
the lane rectangles shifted left so that columns 117 to 124 stayed free for
the ring controller (lanes 0 and 1 in columns 2-116, lane 2 in 2-59, lane 3
in 60-116, the map's EBRs in columns 2-59 of rows 22 and 46; seed 1). This
layout was not kept, because router2 did worse on it (10,268 overused wires
at iteration 12 against 7,744), and is not in `flow/regions.py`. Router1
routed it in 3,245 s, and every one of the 86 crossing checks passed:

```
Info: Router1 time 3244.52s
Info: Max frequency for clock '$glbnet$clk_sram': 180.15 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock   '$glbnet$clk_tx': 106.04 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock         'clk_host': 89.56 MHz (PASS at 60.00 MHz)
ERROR: Max frequency for clock         'clk_rx_b': 95.11 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock         'clk_rx_a': 112.13 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock '$glbnet$clk_core': 49.16 MHz (FAIL at 50.00 MHz)
```

Core to the falling sram edge took 1.93 ns here. The core critical path
(20.34 ns) ran from port A's clock monitor at column 6 through the
arbiter, which the placer had put at column 100, and back to the record
buffer's queue at column 53: 17.8 ns of it is routing. `ecppack
--compress` packed its text configuration into a 1.7 MB bitstream.

## The committed flow

The flow of `f4c5ca6` fixes the blocks only, puts the RAMs of the record
buffers, the formatter and the host bridge beside their pins, and routes
with router1. The runs reproduce with `make pnr` and `make pnr FLOW_SEED=2`
on `f4c5ca6` with `rtl/` taken from `33b388d`.

| Clock, MHz | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| core | 50 | 62.36 | 59.54 |
| sram | 100 | 196.58 | 189.21 |
| tx | 125 | 151.72 | 173.16 |
| rx_a | 125 | 123.52 (fail) | 129.57 |
| rx_b | 125 | 133.94 | 114.96 (fail) |
| host | 60 | 88.13 | 88.54 |
| router1 time, s | | 2,555 | 2,216 |

Seed 2 in detail, with its placement pictured in `2026-12-21-pnr-third-units.png` (lanes 0 to 3
red, orange, green and blue, ring controller black, port A purple, port B
pink, arbiter, map and steering cyan, formatter and transmit MAC brown, host
side grey).

```
Info: Router1 time 2215.80s
Info: Max frequency for clock '$glbnet$clk_sram': 189.21 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock   '$glbnet$clk_tx': 173.16 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock         'clk_host': 88.54 MHz (PASS at 60.00 MHz)
ERROR: Max frequency for clock         'clk_rx_b': 114.96 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock         'clk_rx_a': 129.57 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$clk_core': 59.54 MHz (PASS at 50.00 MHz)
```

| From | To | Routed ns | Bound ns | Result |
|---|---|---|---|---|
| core | sram, rising | 4.42 | 9.0 | pass |
| core | sram, falling | 1.94 | 4.0 | pass |
| sram | core | 1.58 | 9.0 | pass |
| core | tx | 5.05 | 8.0 | pass |
| tx | core | 1.29 | 8.0 | pass |
| core | rx_a, rx_b | 5.79, 3.61 | 20.0 | pass |
| rx_a, rx_b | core | 2.54, 3.21 | 8.0 | pass |
| host | core, core to host | 2.21, 2.09 | 40.0, 33.0 | pass |

The crossing check on the netlist and this run gives 86 passed, 0 failed.
nextpnr printed no hold violation. `ecppack --compress` packed the text
configuration that the run wrote into a 1.7 MB bitstream. The utilization is
that of the seed 3 run above.

The core critical path (16.80 ns) now stays at the left edge: from port B's
clock monitor through the arbiter's liveness and view logic into the CE of
record buffer A's queue, 2.96 ns of logic and 13.84 ns of routing over 15
LUTs. rx_b misses by 0.7 ns on a path of 15 LUT levels through the header
checks of `receive_b` into `buffer_b`, placed in columns 2 to 4 and rows 64
to 76. The receive unit alone reached 170 to 189 MHz, so the fix is to keep
that logic together beside its pins or to register the header check once
more. On seed 1 the rx_a path is of the same kind (`receive_a.status` to
`receive_a.header_bad`, 8.10 ns over 11 LUTs), and the core path (16.04 ns)
starts at a unit's `ev_same` register in lane 1. Every crossing passes there
as well (core to the falling sram edge 1.91 ns), and its bitstream packs.
Seeds 3 and 4 of this flow were not run.

## After placement

nextpnr's estimates after placement, MHz, not routed figures:

| Variant, seed | core | sram | tx | rx_a | rx_b | host |
|---|---|---|---|---|---|---|
| no regions, 3 | 39.0 | 116.9 | 127.6 | 133.7 | 95.0 | 106.5 |
| unit cells in units, 1 | 41.9 | 131.1 | 90.1 | 87.8 | 107.2 | 87.4 |
| blocks fixed, 1 | 37.2 | 95.5 | 105.6 | 60.4 | 74.8 | 78.1 |
| blocks fixed, 2 | 38.1 | 115.0 | 84.7 | 71.8 | 77.2 | 91.3 |

The receive and transmit clocks lose most when the blocks are fixed, because
the units take the EBR sites beside the PHY pins (rows 38 to 53 of the left
edge) and the record buffers and the formatter's payload RAM are placed
further in. Fixing the RAMs of the record buffers and the formatter beside
the pins and the host bridge's under the host pins (the layout of
`flow/regions.py` from this record on) moves the estimates of seed 1 to:

| Variant, seed | core | sram | tx | rx_a | rx_b | host |
|---|---|---|---|---|---|---|
| blocks fixed, pin blocks beside the pins, 1 | 43.2 | 138.9 | 122.2 | 130.5 | 127.8 | 97.0 |

With router2 that placement reached 5,886 overused wires at iteration 18
and then rose again, like the others. Router1 routed it (see "The committed
flow" above).

## Lane alone

The lane with the snapshot, placed and routed alone (`make lane-ooc`,
`--out-of-context --freq 67`), reaches 76.39 MHz on seed 1 and 73.90 MHz on
seed 2 against 67 MHz, a third above the core clock, with 12,302 LUT sites,
9,867 flip-flops, 42 EBRs and 24 multipliers (`doc/lane.rst`).

## With the trace capture and the snapshot

The design of `aff2e06` adds the trace capture and the instrument snapshot
and packs to 63,422 LUT sites (75%), 51,381 flip-flops, 197 of 208 EBRs and
96 multipliers. With the blocks fixed, router2 had 36,596 overused wires at
its seventh iteration on seed 1, against 13,364 for the smaller design,
and was stopped. A router1 run of it (seed 1, with the discarded layout
that leaves columns 117 to 124 free) was stopped with 55,093 arcs still to
route after 4,797 s, where the smaller design on the same layout had
finished in 3,245 s.

## Not run

A routed run of the design with the trace capture and the snapshot, and
seeds 3 and 4 of the committed flow, so `make pnr-seeds` has no four-seed
summary yet. The seed 3 run wrote no text configuration, so its
bitstream was not packed. Loading its routed JSON again to write one packs
the design anew and moves the PLL to another site, so that configuration
would not be the routed design.
