# Sixth full-size place and route: reset assertion, receive and transmit MAC mends, host pins in their I/O cells

The design was laid out again after six changes: every soft reset asserted
on its own clock, the receive port check holding the low byte of the value
used for the high byte, the receive MAC held one and three cycles past an
rx reset, the transmit take held while the address loader changes a byte,
counter 20 counted from issued updates, and every USB FIFO pin registered
in its I/O cell. The flow is the committed one (`nextpnr-ecp5 0.11.1 --85k
--package CABGA554 --speed 7 --lpf constraints/lsws.lpf --pre-place
flow/regions.py --placer static --router router1 --threads 1`):

| Run | Design | Command | Seeds |
|---|---|---|---|
| first | `6ad67e6`: reset, receive, transmit and counter mends, host pins still in the fabric | `make BUILD=<folder> <folder>/flow/seed-{1,2}/timing.txt` | 1, 2 |
| second | `998296e`: the host pins in their I/O cells | `make BUILD=<folder> pnr-seeds` | 1 to 4 |
| third | `276844e`: the transmit take held instead of the loader write | `make BUILD=<folder> pnr-seeds` | 1 to 4 |

The RTL of `276844e` is the RTL of the landed tree. Every seed routed,
router1 taking 1,481 to 1,547 s per seed in the third run. The picture
`2026-12-23-pnr-sixth-units.png` is the third run, seed 1.

## Utilization after packing (third run)

```
Info:     Total LUT4s:     39629/83640    47%
Info: 	              DP16KD:     195/    208    93%
Info: 	          MULT18X18D:      30/    156    19%
Info: 	          TRELLIS_FF:   23505/  83640    28%
Info: 	        TRELLIS_COMB:   41623/  83640    49%
```

`flow/utilization.py` counts 125 I/O logic cells in use, 13 of them the
USB FIFO pins.

## Clocks, routed

| Run, seed | core (50) | sram (100) | tx (125) | rx_a (125) | rx_b (125) | host (60) |
|---|---|---|---|---|---|---|
| first, 1 | 42.04 | 190.44 | 136.97 | 190.48 | 169.43 | 95.49 |
| first, 2 | 44.37 | 190.48 | 129.60 | 191.28 | 154.25 | 96.74 |
| second, 1 | 43.56 | 214.82 | **114.64** | 181.39 | 156.52 | 74.86 |
| second, 2 | 45.74 | 197.16 | 128.25 | 180.38 | 164.42 | 75.18 |
| second, 3 | 44.44 | 198.18 | **120.25** | 184.13 | 151.47 | 72.77 |
| second, 4 | 42.45 | 155.76 | **124.15** | 180.77 | 147.30 | 73.69 |
| third, 1 | 42.48 | 201.49 | 139.04 | 195.08 | 159.29 | 67.60 |
| third, 2 | 45.42 | 195.01 | 147.82 | 202.80 | 155.74 | 66.46 |
| third, 3 | 46.30 | 192.60 | 145.99 | 195.85 | 149.86 | 72.76 |
| third, 4 | 44.29 | 190.15 | 147.54 | 184.67 | 150.65 | 71.33 |

Figures are MHz against the target in the header. nextpnr reported no hold
violation on any seed. In the third run every clock but the core clock
meets its target on all four seeds.

## The transmit clock in the second run

The first mend of the transmit address loader blocked the loader's write in
the cycle that takes a frame. That put the take, which depends on the
formatter's descriptor state, into the loader's write enable, and the
placer pulled the write-enable LUT between the formatter and the loader:

```
Info: Critical path report for clock '$glbnet$clk_tx' (posedge -> posedge):
Info:    routing  1.93  4.38 Net desc_take (14,30) -> (35,35)
Info:    routing  2.23  6.82 Net transmit_a.load_differs_LUT4_B_C[2] (35,35) -> (12,24)
Info:      setup  0.00  8.32 Source transmit_a.ip_bytes[1]_TRELLIS_FF_Q_3.CE
Info: 1.50 ns logic, 6.82 ns routing
```

The fix holds the take instead, in the cycle in which the loader writes a
changed byte, from loader registers alone (`rtl/fmt/rgmii_tx.sv`). The
transmit sweep of `make mac-test-tx` still finds no mixed frame, and the
third run gives 139.0 to 147.8 MHz.

## The host clock

With its pins in the I/O cells, the host clock's critical path now runs
from one I/O register to another, which nextpnr times, instead of from
fabric flip-flops beside the pins:

```
Info: Critical path report for clock 'clk_host' (posedge -> posedge):
Info:   clk-to-q  0.50  0.50 Source usb_txe_n$tr_io$IOL.RXDATA1
Info:      setup  0.10  14.79 Source usb_pad[0].pad$IOL.TXDATA0
Info: 4.05 ns logic, 10.74 ns routing
```

It meets 60 MHz by 11 to 21%. The pin timing itself is the budget of the
host page, which nextpnr does not check.

## The core clock

The core critical path is the one of the fifth run: a horizon unit's window
count through its walk and read-count carry chains, the lane's read-slot
grant and the ring address into the trace capture's ring register or the
ring controller's held request, about 16 of its 22 to 24 ns routing:

```
Info: Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source lane.units[0].unit.window_n_TRELLIS_FF_Q_5.Q
Info:      setup  0.00  23.54 Source trace.ring_payload_q_TRELLIS_FF_Q_32.M
Info: 7.48 ns logic, 16.06 ns routing
```

None of the changes of this run touches that path, and the figures (42.0
to 46.3 MHz) stay within the spread of the fifth run's seeds.

## Checks on the routed run

- `make check-crossings` with the third run's seeds 1 and 2: 167 passed,
  0 failed each, including the asynchronous set and clear rule and every
  routed pair of clocks within its bound.
- `scripts/check_io_registers.py` on the routed design of the third run,
  seed 1: 131 passed, 0 failed; every RGMII, SRAM and USB FIFO pin has its
  register in the I/O logic.
- `ecppack --compress` packs the third run's seed 1 configuration into a
  bitstream of 1,469,935 bytes. `make bit` refuses it, because the core
  clock misses.

## What failed or went unchecked

- The core clock misses 50 MHz on every seed of every run (best 46.30 MHz,
  third run seed 3).
- The second run's transmit misses, found and fixed as above.
- The pin timing of the host, RGMII and SRAM interfaces rests on the
  budgets' assumed figures; nextpnr times no path to or from a pin.
