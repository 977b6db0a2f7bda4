# Two-slot ring controller with the chip enable

The ring controller of the four-lane wheel drove the data bus into the next
read after every write: the SRAM model reported contention on each such
pair, and `make ring-unit` failed with a smallest write-to-read gap of
-3.4 ns. The controller now takes two slots per core cycle from one lane,
never reads in the SRAM cycle after a write, and deselects the SRAMs with
the new `sram_ce_n` pin (ball C22, bank 1) in every cycle without a
request. The SRAM models honour the chip enable, and their contention
check now fails a run.

## Unit testbench

`make ring-unit` (Verilator 5.046, 0.9 s of simulation) drives the lane's
wheel: events of two to four wheels back to back and with idle gaps, a fill
with one write per core cycle, free slot patterns, four core resets and
eight sram resets in mid-traffic.

```
[392200000] wheels 3582 in 1312 events, 550 back to back, 680 idle gaps
[392200000] core cycles: 1461 write then read, 1450 read then write
[392200000] SRAM cycles at the balls: 39218, 18257 deselects
[392200000] sram resets: 8, dropping 24 accesses not yet launched
[392200000] 1448 read to write turnarounds, smallest gap 1.700 ns
[392200000] 1453 write to read turnarounds, smallest gap 6.600 ns
[392200000] sram model: 0 timing errors, 0 contention errors, 18258 deselects
18987 passed, 0 failed
```

`make ring-plant` builds the testbench on four faulty copies, and each
fails on its named check: the chip enable held low through an sram reset
and a read in the cycle after a write (both SRAM model contention), crossing
registers loaded before the phase is seen (load timing), and a slot-1 read
offered beside a write (the controller's assertion).

## Timing alone

`make ring-alone`, nextpnr-ecp5 0.11.1, `--placer static --threads 1`, core
at 67 MHz and sram at 133 MHz, a third above the targets of 50 and
100 MHz. Seeds 2 to 4 were run by hand with the same options.

```
Info: Max frequency for clock '$glbnet$clk_sram$TRELLIS_IO_IN': 180.90 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock '$glbnet$clk_core$TRELLIS_IO_IN': 148.37 MHz (PASS at 67.00 MHz)
Info: Max delay posedge $glbnet$clk_core$TRELLIS_IO_IN -> posedge $glbnet$clk_sram$TRELLIS_IO_IN: 1.42 ns
Info: Max delay posedge $glbnet$clk_core$TRELLIS_IO_IN -> negedge $glbnet$clk_sram$TRELLIS_IO_IN: 1.08 ns
Info: Max delay posedge $glbnet$clk_sram$TRELLIS_IO_IN -> posedge $glbnet$clk_core$TRELLIS_IO_IN: 1.31 ns
```

| Figure | Four-lane controller | Two-slot controller, seed 1 | Seeds 2, 3, 4 |
|---|---|---|---|
| core Fmax (67 MHz target) | 178.0 MHz | 148.4 MHz | 156.1 to 188.8 MHz |
| sram Fmax (133 MHz target) | 187.2 MHz | 180.9 MHz | 185.9 to 189.2 MHz |
| core to sram rise (6.5 ns) | 3.27 ns | 1.42 ns | 1.43 to 1.57 ns |
| core to sram fall (2.75 ns) | 1.72 ns | 1.08 ns | 0.90 to 1.06 ns |
| sram to core (6.5 ns) | 1.41 ns | 1.31 ns | 1.29 to 1.33 ns |
| LUT4, FF with the wrapper | 410, 2,131 | 92, 1,055 | |
| smallest write-to-read gap in `ring-unit` | -3.4 ns | 6.6 ns | |

`check_crossings.py --related core,sram` on the same run finds eight
crossing groups, all related, and passes the three routed pairs.

## Not run

The whole design was not placed and routed with this controller, and no
top-level testbench ran with it, because the four lanes of the top level
cannot share two slots. The testbench uses equal output delays only, not
the worst-case spread of the interface budget, and was not run in Icarus,
which cannot compile its associative arrays of structures.
