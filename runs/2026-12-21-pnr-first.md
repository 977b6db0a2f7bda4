# First full-size place and route

The whole design was synthesized and placed twice on the same day with
nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --lpf
constraints/lsws.lpf --placer static --seed 1 --threads 1`). The first
netlist did not fit the device: the four lanes needed 134% of the LUT sites.
After the lanes were reduced, the second netlist packed to 94% and was
placed, with every clock but the host clock short of its target in the
estimates after placement. Its routing did not finish in the time
available. Nothing was run on other seeds and no bitstream was made.

## Synthesis

`make synth` (yosys 0.69, `read_slang`, `synth_ecp5 -nowidelut`) took 867 s
wall time for the first netlist, 415 s of it in `abc9`, and 420 s for the
second, while other jobs shared the machine. Cells per top-level instance,
counted from the netlists:

| Instance | LUT4 first | LUT4 second | CCU2C second | FF second | EBR | MULT18 |
|---|---|---|---|---|---|---|
| each of the four lanes | 19,280 to 19,457 | 11,861 to 11,901 | 1,842 to 1,862 | 12,366 | 43, then 41 | 24 |
| instrument map | 1,365 | 1,106 | 149 | 1,645 | 12 | 0 |
| register file | 305 | 1,035 | 144 | 858 | 0 | 0 |
| A/B arbiter | 1,197 | 989 | 253 | 540 | 0 | 0 |
| update formatter | 845 | 894 | 196 | 686 | 2 | 0 |
| record buffer A, B | 288, 1,050 | 702, 721 | 40, 41 | 1,157 each | 3 each | 0 |
| transmit MAC A | 738 | 715 | 79 | 1,796 | 0 | 0 |
| ring controller | 454 | 442 | 60 | 1,782 | 0 | 0 |
| receive MAC A, B | 340, 361 | 344, 313 | 85, 84 | 735 each | 0 | 0 |
| host bridge | 235 | 240 | 26 | 259 | 1 | 0 |
| whole design | 85,387 | 55,159 | 8,593 | 61,318 | 193, then 185 | 96 |

## First netlist: does not fit

```
Info:     Total LUT4s:     108613/83640   129%
Info: 	        TRELLIS_COMB:  112287/  83640   134%
Info: 	              DP16KD:     193/    208    92%
Info: 	          MULT18X18D:      96/    156    61%
```

nextpnr does not refuse a design above 100% before placing it. The static
placer ran 870 iterations in 22 minutes. Its overlap of combinational sites
fell from 99.9% to 26% and then stayed there while its density penalty grew,
which is the excess that cannot fit:

```
Info: overlap: COMB=99.9%, FF=99.7%, RAM=99.0%, MUL=99.0%      (iteration 5)
Info: overlap: COMB=25.9%, FF=2.7%, RAM=0.0%, MUL=0.0%         (iteration 870)
```

The run was stopped there (exit status 143). The default heap placer, run on
the same netlist to confirm it, stops at once:

```
ERROR: Unable to place cell 'arbiter.quiet_LUT4_B_1_Z_LUT4_D_Z_LUT4_Z_70', no BELs remaining to implement cell type 'TRELLIS_COMB'
```

The lanes were then reduced by their owner. Nothing at the top level could
have absorbed a factor of 2.7 over the lane budget of 8,000 LUTs.

## Second netlist

`make pack` on the second netlist passed the pin check, its self-test and
the timing self-test, and packed to:

```
Info:     Total LUT4s:     75687/83640    90%
Info: 	        TRELLIS_COMB:   78937/  83640    94%
Info: 	          TRELLIS_FF:   61246/  83640    73%
Info: 	              DP16KD:     185/    208    88%
Info: 	          MULT18X18D:      96/    156    61%
Info: 	          TRELLIS_IO:     149/    365    40%
Info: placed PLL 'clocks.pll' at bel 'X1/Y4/EHXPLL_UL'
```

The static placer took 19 minutes to place it, most of it in its simulated
annealing refinement (`SA placement time 1145.67s`). Its estimates after
placement already miss every Ethernet clock, the core clock and, narrowly,
the sram clock:

```
Info: Max frequency for clock '$glbnet$clk_sram': 98.15 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock   '$glbnet$clk_tx': 79.90 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock         'clk_host': 87.37 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock         'clk_rx_b': 103.36 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$clk_core': 36.11 MHz (FAIL at 50.00 MHz)
Info: Max frequency for clock         'clk_rx_a': 113.28 MHz (FAIL at 125.00 MHz)
Info: Max delay posedge $glbnet$clk_core -> posedge $glbnet$clk_sram: 5.34 ns
Info: Max delay posedge $glbnet$clk_core -> negedge $glbnet$clk_sram: 3.58 ns
Info: Max delay posedge $glbnet$clk_sram -> posedge $glbnet$clk_core: 2.52 ns
```

The default router (router1) then made no headway on 344,416 arcs: after 17
minutes and 53,000 iterations 309,862 arcs remained, as many as after the
first minute, so the run was stopped (exit status 143 after 50 minutes in
all). A second run with `--router router2` placed the design identically
and then stalled as well: the overused wires fell from 139,494 to 76,118 in
five iterations and rose again to 77,988 at the sixth, about two minutes per
iteration, and it was stopped after that.

```
Info:     iter=1 wires=1568921 overused=139494 overuse=168946 archfail=NA
Info:     iter=5 wires=1705960 overused=76118 overuse=79026 archfail=NA
Info:     iter=6 wires=1725153 overused=77988 overuse=80894 archfail=NA
```

The picture beside this record (`2026-12-21-pnr-first-placement.png`, made
by `flow/placement_png.py` from the placed design of a run with the same
seed) colours each tile by the unit that uses it most: lanes 0 to 3 in red,
orange, green and blue, the ring controller black, port A purple, port B
pink, arbiter, map and steering cyan, formatter and transmit MAC brown, host
side grey. Each lane forms a band across the die as planned, and the ring
controller's cells sit at the right edge but are strung out over half its
height between the lanes. The logic of both ports sits at the top left,
although port B's PHY bank 6 is on the lower left.

| Figure | Target | Second netlist |
|---|---|---|
| LUT sites (`TRELLIS_COMB`) | at most 83,640 | 78,937 (94%) |
| FF | at most 83,640 | 61,246 (73%) |
| EBR | at most 208 | 185 (88%) |
| MULT18 | at most 156 | 96 (61%) |
| I/O | 149 ports | 149 of 365 (41%) |
| clk_core | 50 MHz | 36.11 MHz after placement |
| clk_sram | 100 MHz | 98.15 MHz after placement |
| clk_tx | 125 MHz | 79.90 MHz after placement |
| clk_rx_a, clk_rx_b | 125 MHz | 113.28, 103.36 MHz after placement |
| clk_host | 60 MHz | 87.37 MHz after placement |
| core to sram rise, fall | 9.0, 4.0 ns | 5.34, 3.58 ns after placement |
| sram to core | 9.0 ns | 2.52 ns after placement |
| hold | no violation | not known, not routed |

## What nextpnr times across domains

nextpnr 0.11.1 does not relate the outputs of one PLL. For every ordered
pair of clock edges it prints the longest path and a critical path report,
and checks none of them against a constraint, with or without
`--ignore-rel-clk`. A two-clock test design with the core and sram clocks of
the PLL and a 27 ns core-to-sram path ended with exit status 0:

```
Info: Max frequency for clock '$glbnet$clk_core': 162.97 MHz (PASS at 50.00 MHz)
Info: Max delay posedge $glbnet$clk_core -> posedge $glbnet$clk_sram: 27.03 ns
```

`flow/timing_summary.py` reads the report JSON and the log. It fails on any
clock below target, on any hold violation that nextpnr prints, and on the
three core and sram pairs beyond their windows (10 ns, 5 ns and 10 ns, less
1 ns of assumed PLL skew), and lists every other pair as an asynchronous
crossing. On the test design it fails with `posedge clk_core -> posedge
clk_sram takes 27.03 ns against 9.00 ns` (kept as
`tests/cases/timing-long-crossing`, run by `make timing-selftest`). nextpnr
prints hold violations only when it finds some. No run printed any, and
whether its ECP5 analysis covers hold at all was not shown.

A shake-down run of the flow before the lanes had landed, with a placeholder
lane that was never part of the repository, placed and routed 12,353 LUTs
in 5 minutes. Its figures say nothing about the lanes, and its Ethernet
figures are from an earlier MAC:

| Clock or pair | Target | Shake-down |
|---|---|---|
| clk_core | 50 MHz | 53.98 MHz |
| clk_sram | 100 MHz | 184.60 MHz |
| clk_rx_a, clk_rx_b | 125 MHz | 96.07, 91.84 MHz, fail |
| clk_tx | 125 MHz | 118.25 MHz, fail |
| clk_host | 60 MHz | 95.12 MHz |
| core to sram rise, fall | 9.0, 4.0 ns | 2.42, 1.08 ns |
| sram to core | 9.0 ns | 1.36 ns |

## Fixes that follow

- The design must leave the placer and router more room than 94% of the LUT
  sites. The lanes use about 15,600 LUT sites each (LUT4 plus two per carry
  cell) against a budget of 8,000, and they are the only unit far over.
- The core clock is estimated at 36 MHz and the Ethernet clocks at 80 to
  113 MHz after placement. Their critical paths are reported only after
  routing, which did not finish, so they are not yet attributed.
- The sram clock is estimated at 98 MHz. Alone, the ring controller reaches
  187 MHz. In the full design its sram-side cells are strung out along the
  right edge between the lanes, so the first fixes are a placement region
  next to banks 2 to 4 and registered, duplicated slot enables in place of
  the decode of the 2-bit phase counter.
- The receive logic of port B must move next to bank 6, and regions for the
  lanes and the MACs go in once the design has room (see the floorplan
  document).
- Synthesis takes 7 to 15 minutes depending on the load of the machine, most
  of it in `abc9` on the lanes, which leaves little of the 20-minute CI
  budget for packing and the tests.
- The place-and-route rule now uses router2, which at least reduced its
  overuse for five iterations where router1 made no progress. Neither router
  can route the design at 94% of the LUT sites in the time a run should take.

Not run: a finished routing of the real design, the four-seed run and the
bitstream. Hold and the routed crossing delays of the real design are
therefore not known.
