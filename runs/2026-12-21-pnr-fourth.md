# Fourth full-size place and route: the design with every unit

The design of `e20252f` holds every unit: the trace capture, the snapshot
with its per-word registers, the MDIO master, the pipelined receive header
checks, a reset synchronizer per lane and the receive input delay. It was
synthesized and placed on four seeds side by side with the flow of
`651e607` (`make BUILD=<folder> pnr-seeds`: nextpnr-ecp5 0.11.1, `--85k
--package CABGA554 --speed 7 --lpf constraints/lsws.lpf --pre-place
flow/regions.py --placer static --router router1 --threads 1`, hard blocks
fixed, logic free). Every seed placed, but router1 had not routed any of
them when the runs were stopped (see "Routing"), so this run gives no routed
timing, hold figure, routed crossing check or bitstream.

## Utilization after packing (seed 1)

```
Info:     Total LUT4s:     56291/83640    67%
Info:      Total DFFs:     55036/83640    65%
Info: 	          TRELLIS_IO:     149/    365    40%
Info: 	              DP16KD:     197/    208    94%
Info: 	          MULT18X18D:      96/    156    61%
Info: 	        TRELLIS_COMB:   59277/  83640    70%
Info: 	        TRELLIS_RAMW:     855/  10455     8%
```

| Figure | Third run (`33b388d`) | Trace and old snapshot | This run |
|---|---|---|---|
| LUT sites (`TRELLIS_COMB`) | 55,272 (66%) | 63,422 (75%) | 59,277 (70%) |
| flip-flops | 44,925 | 51,381 | 54,964 |
| EBR | 185 | 197 | 197 |
| MULT18X18D | 96 | 96 | 96 |

Against the design with the old snapshot, this one has 4,145 fewer LUT
sites and 3,583 more flip-flops, most of both from the snapshot's per-word
registers.

## The receive region stalled legalisation

The first attempt kept the logic of both receive MACs in columns 2 to 22
beside the PHY pins (`PIN_LOGIC_RECTS` in `flow/regions.py`), because in the
third run routing took 10 of the 11.3 ns of the receive critical path. A
placement of the design of that morning with the region legalised. On the
design with every unit, the static placer's strict legalisation did not
finish on any run:

| Netlist | Region | Seeds | Strict legalisation |
|---|---|---|---|
| `753868c` (per-lane reset register in the lane) | receive cells pinned | 1 to 4 | over 24 minutes, stopped |
| `e20252f` | receive cells pinned | 1 to 4 | over 11 minutes, stopped |
| `e20252f` | every cluster with a receive cell pinned whole (88 cells of other units) | 1 | over 10 minutes, stopped |
| `e20252f` | none | 1 to 4 | finished |

The region is therefore off by default (`RECEIVE_REGION=1` turns it on), and
the receive clocks rely on the pipelined header checks, which keep every
receive path of the netlist at five LUT levels or fewer.

## Placement

The figures below are nextpnr's estimates after placement, before any
wire is routed. They are not routed timing and decide nothing on their own.

| Seed | Wire length after legalisation | core | sram | tx | rx_a | rx_b | host |
|---|---|---|---|---|---|---|---|
| 1 | 855,999 | 38.2 | 87.3 | 89.6 | 122.1 | 157.5 | 96.3 |
| 2 | 868,227 | 39.9 | 108.8 | 78.5 | 132.6 | 125.4 | 85.8 |
| 3 | 871,681 | 40.1 | 131.3 | 117.0 | 122.3 | 116.1 | 97.0 |
| 4 | 854,800 | 40.8 | 139.7 | 125.4 | 152.3 | 100.3 | 101.1 |

Legalisation added 187,000 to 206,000 to the placer's wire length on every
seed. The third run's design reached about 550,000 after placement. The
density picture (`2026-12-21-pnr-fourth-density.png`, seed 1) shows the
logic spread evenly over the whole die.

## Routing

Router1 started on 287,310 arcs on every seed. The arcs still queued:

| Seed | 600 s | 1,200 s | 1,800 s | 2,400 s | last reading |
|---|---|---|---|---|---|
| 1 | 195,062 | 132,470 | 112,467 | 96,349 | 85,820 at 3,036 s |
| 2 | 242,768 | 149,630 | 118,174 | 102,177 | 91,034 at 2,916 s |
| 3 | 179,975 | 126,391 | 104,656 | 90,763 | 83,842 at 2,946 s |
| 4 | 196,352 | 137,263 | 109,741 | 97,411 | 84,406 at 3,047 s |

The queue shrank by about 100 arcs a second in the first 20 minutes and by
about 20 a second after 40 minutes. The runs were stopped while still
routing. The third run's design
routed its 257,432 arcs in 2,216 to 2,555 s.

A router2 run of seed 1 on the same netlist and flow (`--router router2
--router2-heatmap`, started by hand for its congestion maps) had 111,086
overused wires after its first iteration and 47,837 after its fifth, against
13,364 at the seventh for the third run's design. Its congestion after the
first iteration is spread evenly over the die: no block of 16 by 12 tiles
holds more than 2.6% of it. By net, the four lanes and their horizon units
carry 71.8%, the map 3.1%, the SRAM request bus 2.8% and the trace capture
2.2%. With the wire length 55% above the third run's for 7% more LUT sites,
the next step is to find why the placement got longer: the snapshot's
per-word registers (816 more flip-flops per lane) and the `(* keep *)`
copies of `ev_same` are the lane changes since the third run, and the trace
capture's eight EBRs are not fixed by the floorplan.

## What failed or went unchecked

- No seed routed, so there is no routed Fmax, hold figure, routed crossing
  check or bitstream for the design with every unit. The last routed
  figures are those of the third run, on `33b388d`.
- The receive region that was meant to hold the receive logic beside its
  pins stalled legalisation, for a reason that was not found.
