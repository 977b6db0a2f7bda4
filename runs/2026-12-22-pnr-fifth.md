# Fifth full-size place and route: the one-lane design

The one-lane, bounded-work design with every unit (trace capture, snapshot,
MDIO master, 512-record buffers, the event-owned SRAM wheel with `sram_ce_n`)
was synthesized, placed and routed three times with the committed flow
(`nextpnr-ecp5 0.11.1 --85k --package CABGA554 --speed 7 --lpf
constraints/lsws.lpf --pre-place flow/regions.py --placer static --router
router1 --threads 1`, hard blocks fixed to the floorplan, logic free):

| Run | Design | Command | Seeds |
|---|---|---|---|
| first | integration tree with the lane's working copy of that hour, not committed | `make BUILD=<folder> <folder>/flow/seed-1/timing.txt` | 1 |
| second | `d4bd69c` | `make BUILD=<folder> pnr-seeds` | 1 to 4 |
| third | `075234a` (bank select registered) | `make BUILD=<folder> <folder>/flow/seed-{1,2}/timing.txt` | 1, 2 |

Every seed of every run routed. The floorplan gives each horizon unit a
horizontal band with the EBR row of its window, sum and square macros, and
the four record-buffer, formatter and bridge regions beside their pins
(`flow/regions.py`). The density picture is
`2026-12-22-pnr-fifth-units.png` (third run, seed 1: horizon units 0 to 3 in
red, orange, green and blue, the lane top in pink).

## Utilization after packing

| Figure | Fourth run (four lanes) | Second run | Third run |
|---|---|---|---|
| LUT sites (`TRELLIS_COMB`) | 59,277 (70%) | 39,067 (46%) | 41,597 (49%) |
| flip-flops | 54,964 | 23,477 | 23,481 |
| DP16KD | 197 | 195 | 195 |
| MULT18X18D | 96 | 30 | 30 |
| wire length after legalisation, seed 1 | 855,999 | 460,743 | 465,036 |

```
Info:     Total LUT4s:     39599/83640    47%
Info: 	              DP16KD:     195/    208    93%
Info: 	          MULT18X18D:      30/    156    19%
Info: 	        TRELLIS_COMB:   41597/  83640    49%
```

## Clocks, routed

| Run, seed | core (50) | sram (100) | tx (125) | rx_a (125) | rx_b (125) | host (60) | router1 |
|---|---|---|---|---|---|---|---|
| first, 1 | 44.17 | 197.20 | 149.88 | 181.85 | 157.70 | 95.61 | 2,710 s |
| second, 1 | 44.57 | 186.88 | 126.90 | 169.32 | 149.30 | 94.14 | 2,922 s |
| second, 2 | 44.06 | 199.52 | 141.94 | 189.04 | 160.41 | 98.43 | 2,922 s |
| second, 3 | 44.04 | 190.80 | 143.02 | 165.26 | 159.62 | 94.24 | 3,179 s |
| second, 4 | 43.27 | 184.81 | 151.95 | 207.68 | 177.81 | 99.35 | 2,683 s |
| third, 1 | 43.29 | 173.97 | 159.77 | 184.77 | 144.68 | 100.55 | 1,543 s |
| third, 2 | 42.78 | 196.85 | 148.72 | 179.28 | 160.77 | 90.52 | 1,600 s |

Figures are MHz against the target in the header. Every clock but the core
clock meets its target on every seed, the receive clocks with 16 to 66%
to spare. nextpnr reported no hold violation on any seed. The crossing
check of the routed delays against the crossing list of the clock document
(`make check-crossings`) passes all 94 of its checks on second run seed 1
and third run seeds 1 and 2. `ecppack --compress` packs the routed
configuration of third run seed 1 into a bitstream of 1,467,755 bytes;
`make bit` refuses it, because the core clock misses.

## The core clock

In the first run the core critical path ran from the lane's queue count
through the acceptance, snapshot and bank-select logic into the output
reset of a pointer-macro EBR, which nextpnr times against the inverted clock
of the write port, posedge to negedge:

```
Info: Critical path report for clock '$glbnet$clk_core' (posedge -> negedge):
Info:    routing  4.30  10.80 Net lane.snap_read_LUT4_D_Z_LUT4_D_2_Z (63,55) -> (109,22)
Info: 2.02 ns logic, 9.30 ns routing
```

The fix joins the four banks of each macro by a registered select after the
EBR outputs (`rtl/lane/lane_bank.sv`), so no read decision reaches an EBR
pin in half a cycle, and it was run again as the third run. The
half-cycle path is gone there, but the core clock did not improve, because
the next path was already as long. In the second and third runs the core
critical path is a full cycle from a horizon unit's window count through
its walk and read-count carry chains, the lane's read-slot grant and the
ring address adder into the trace capture's ring register:

```
Info: Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source lane.units[0].unit.window_n_TRELLIS_FF_Q_3.Q
Info:    routing  3.22  3.68 Net lane.units[0].unit.evict_q_LUT4_B_Z[0] (88,33) -> (116,54)
Info: 6.90 ns logic, 16.20 ns routing
```

About 16 of the 23 ns are routing between the horizon bands, the lane top
and the ring request. The request enters the ring controller's register in
the same cycle, so moving the trace tap alone would gain under 1 ns. The
next fix is to hold each horizon unit's candidate read addresses in
registers so that the grant only selects among them, or to register the
granted request before the ring, which moves the round trip by one cycle
and needs the schedule, the model and the review first. Neither was made.

## What failed or went unchecked

- The core clock misses 50 MHz on every seed (best 44.57 MHz, second run
  seed 1). No bitstream from `make bit` exists.
- The first run's design was not committed; its lane differs from `d4bd69c`
  in work in progress that hour.
- The receive port's UDP port check was changed after these runs, in the
  commit that follows `075234a`, to keep the receive clocks within the
  logic-level limit of `make mac-levels`; these runs do not include it.
- The lane alone out of context: see the lane run record (45.81 MHz on the
  lane's own registered select, 67 MHz needed).
