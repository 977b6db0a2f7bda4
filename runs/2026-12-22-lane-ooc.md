# One-lane statistics lane: first out-of-context runs

These runs place the one-lane, bounded-work lane alone with Yosys 0.69
(`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 (`--85k --package CABGA554
--speed 7 --out-of-context --freq 67 --threads 1`), seed 1, on a machine
shared with other jobs. The lane passed its testbench against the reference
model (revision 2) at every step below.

## Size

The first complete lane took 36,000 TRELLIS_COMB, three times the schedule's
estimate. A horizon unit alone took 4,556 LUT4 and 549 CCU2C. Yosys counted
37 multiplexers of 72 bits in it: the cache entries c0 and c1 took their
words from eleven sources, and a shift register of the last four responses
was loaded from four.

Fix: the cache takes its two entries at offsets `b` and `b + 1` through one
path for every case (decision, walk end, cut), the responses are kept in four
places by offset bits 1:0, and the sweep writes registers presented as
zeros instead of multiplexing every write port. The four banks of a macro
were joined for a while by an OR of outputs that the EBR output reset
clears, which the routed run below undid.

| Figure | first lane | banks joined by OR | final, registered bank select |
|---|---|---|---|
| TRELLIS_COMB | 35,998 | 26,670 | 29,213 |
| LUT4 (Yosys) | 28,906 | 19,632 | 22,181 |
| CCU2C (Yosys) | 2,723 | 2,710 | 2,709 |
| TRELLIS_FF | 10,246 | 12,450 | 12,452 |
| DP16KD | 160 | 160 | 160 |
| MULT18X18D | 30 | 30 | 30 |

## Timing

nextpnr's estimate after placing stayed between 20.8 and 36.4 MHz for every
version. The walk bookkeeping was moved into the response cycle, the cut
into the cycle after the end check, the slot grant and the update start
lost their carry chains, the cycle decode became registered, and every bank
got write registers of its own. None of these moved the estimate by more
than a few MHz.

    Info: Max frequency for clock 'clk': 32.55 MHz (FAIL at 67.00 MHz)

A horizon unit routed alone reaches 70.42 MHz:

    Info: Max frequency for clock 'clk': 70.42 MHz (PASS at 67.00 MHz)

The lane top with register stubs for the four horizon units is estimated at
30.98 MHz. With the 13 macros replaced by register stubs as well, the same
top routes at 67.23 MHz, its critical path running from a horizon's end
check through the acceptance into the slot grant (14.87 ns). The shortfall
therefore lies between the lane and the 160 EBRs, which fill every EBR row:

    Info: Max frequency for clock 'clk': 67.23 MHz (PASS at 67.00 MHz)

Four more placements of the stubbed top, each changing one thing for the
experiment only, locate it (estimates after placing, seed 1):

| Change to the stubbed top | Fmax estimate |
|---|---|
| none | 30.98 MHz |
| bank outputs registered beside each bank | 33.80 MHz |
| EBR write port on the rising edge | 49.60 MHz |
| rising-edge write and registered read address | 50.94 MHz |
| rising-edge write and registered bank outputs | 64.21 MHz |
| macros replaced by register stubs | 64.21 MHz (67.23 MHz routed) |

The half-cycle paths into the EBR write ports and the paths from the EBR
read outputs through the bank OR into the lane each hold the lane far below
67 MHz. The wrapper must keep its falling-edge write (it gives the macro's
read-during-write behaviour), so the write registers must sit beside their
EBRs, and the read needs a register beside each bank, which the lane can
absorb by reading at the queue head one cycle before the acceptance.

Routing converges slowly: router2 on the full lane
still had 7,393 overused wires after twelve iterations, and on the stubbed
top 4,613 after fourteen.

## Routed

`make lane-ooc` on the final netlist routed with router1 in 2,020 s and fails:

    ERROR: Max frequency for clock 'clk': 42.08 MHz (FAIL at 67.00 MHz)

    Info: Critical path report for clock 'clk' (posedge -> negedge):
    Info:   clk-to-q  0.46  0.46 Source sweep_request_TRELLIS_FF_Q.Q
    Info:    routing  3.04  6.79 Net snap_read_LUT4_D_Z[2] (64,5) -> (64,47)
    Info:    routing  4.36 11.36 Net snap_read_LUT4_D_Z_LUT4_D_3_Z (64,47) -> (19,82)
    Info:                          Sink macros[2].window_macro.banks[2].macro.mem.0.4.RSTB
    Info: 2.23 ns logic, 9.65 ns routing

The output reset that joins the banks by an OR (`rd_clear`) is timed against
the falling-edge write clock of the macro, so the read select became a
half-cycle path across the die. The final lane goes back to a 4 to 1 select from the
bank registered with the read, which costs 2,549 LUT4 and keeps the read
select on full cycles:

    ERROR: Max frequency for clock 'clk': 45.81 MHz (FAIL at 67.00 MHz)

Router1 took 1,480 s. The critical path (21.83 ns, 5.76 ns logic and
15.61 ns routing) now runs from the lane's register of slot tags (`track`)
through the response select into the walk check of horizon 2
(`end_insert`). The logic of that path fits a cycle when the unit is placed
alone (70.42 MHz), so the distance between the lane top and units spread
around the EBR rows is what remains.

## Not done

Router2 on an earlier netlist still had 9,973 overused wires after 21
iterations when it was stopped. No second seed, no floorplan for the macro
banks, and none of the fixes above is built.
