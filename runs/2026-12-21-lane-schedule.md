# Bounded-work lane schedule: model and Murphi runs

These runs shaped `doc/lane_schedule.rst`. They use the reference model of
this worktree with `revision=2` and rumur v2025.02.02-1 with two threads on
a machine shared with other jobs. Nothing here touches the RTL.

## Wheel length

The first schedule used a wheel of eight core cycles with one event per
wheel and walks that continued into further wheels. Run on R1 at the full
line (one instrument, credit of 13 cycles per event up to 256), the Poisson
pattern at the power-on horizons lagged in 35 of 1,320 events. Every event
whose `c1` was due took two wheels (16 cycles), because the results of
offsets 2 and 3 came back after the point where the wheel count had to be
known, and the pattern averaged 12.1 cycles per event against an allowance
of 12.

Fix: a wheel of four cycles, an end rule in the last cycle of each wheel that
uses only results already registered, and decisions staggered to cycles 1,
2, 3 and 5 so that each horizon's cache entries arrive just before the next
event's decision of that horizon. Such an event now takes three wheels (12
cycles), and the same run has no lag:

| R1 pattern, power-on | cycles per event, 8-cycle wheel | 4-cycle wheel |
|---|---|---|
| Poisson | 12.08 (35 events lag) | 9.61 |
| paired | 12.10 | 9.95 |
| frame-bunched | 9.25 | 9.05 |
| burst then sparse | 9.46 | 9.21 |

The 4-cycle figures are those of `pytest tests/test_wheel.py -s` on the final
model.

## Credit

An allowance of 13.4 cycles per event, the full line rate, was tried and
dropped: a sender 100 ppm fast against a core clock 100 ppm slow brings
events slightly faster than that, and the bound of the record buffer would
then grow without limit over a long run. The allowance is 13, and the
largest balance is 240 so that one gap time, one sweep and the processing of
a frame still fit four frames of delay.

## Arithmetic

A throwaway script (not kept) ran the Welford steps of
`model/lsws_model/stats.py` with the reciprocal width R and the mean's
fraction F as parameters, on one full ring of 512 entries with the price
walking by -3 to +3 ticks per event, and compared M2 with exact sums every
seven events. The bound for that window is n/16 = 32 tick squared.

| R, F | 200,000 events | 2,000,000 events |
|---|---|---|
| 17, 10 (as built) | 1,414 | |
| 25, 20 | 8.3 | 45.7 (near 100,000), 51.8 (near the top) |
| 25, 24 | | 312 |
| 32, 28 | | 1.2 |

The error grows about as fast as the run, because the mean's rounding error
wanders and M2's error follows it to first order. 25 and 20 would not meet
the bound at ten million events, and 32 and 28 needs 53-bit products.
Keeping the exact price sum removes the mean's error altogether, and the
term `V^2 / (k (k + 1))` needs nine multipliers per horizon unit.
`make model-drift-long` on the final arithmetic:

```
model-drift-long: drift bound: middle: largest |M2 - exact| is 0.03286 of n/16 (event, horizon, n = (5470227, 0, 9)), smallest n per horizon after the first 1,000 events [9, 210, 512, 512], 724 s
model-drift-long: drift bound: top: largest |M2 - exact| is 0.01995 of n/16 (event, horizon, n = (3168667, 0, 9)), smallest n per horizon after the first 1,000 events [9, 210, 512, 512], 717 s
model-drift-long: drift bound: bottom: largest |M2 - exact| is 0.027 of n/16 (event, horizon, n = (5470227, 0, 9)), smallest n per horizon after the first 1,000 events [9, 210, 512, 512], 717 s
model-drift-long: 725 s
3 passed, 0 failed
```

An earlier run of the same code, before the smallest counts were reported
after the first 1,000 events, gave the same largest errors in 689 s.

## Murphi model of the schedule

The first run of `formal/murphi/lane_wheel.m` stopped after 19 states with
`window count differs from the reference`: the model never wrote the macro
words back, so a second instrument read stale words. Fixed in the model.

With a ring of six entries and two read slots per cycle, the model passed,
and so did two planted faults: no speculative read was ever late enough to
matter. The model now has a ring of eight entries and one read slot per read
cycle, which is the design's two slots for four horizons scaled to two
horizons. Then three of four planted faults are caught:

| Planted fault | Result |
|---|---|
| due test one tick early | `lag flag differs from the reference`, 1 state |
| cut keeps entries not yet read | `forwarded window not final at the decision`, 150 states |
| decisions not staggered | `forwarded window not final at the decision`, 1,398 states |
| completion deadline one cycle late | not caught, 109,217 states |

The fourth is listed as a weakness in `doc/formal.rst`. The first three are
the planted faults of `make model-selftest`:

```
variant lane-wheel-due: caught in 2 steps (0.0 s): lag flag differs from the reference
variant lane-wheel-retention: caught in 7 steps (0.2 s): forwarded window not final at the decision
variant lane-wheel-stagger: caught in 11 steps (2.1 s): forwarded window not final at the decision
```

Final runs of the model, `make model-lane_wheel` and then `make model` with
the other two models:

```
model lane_wheel: 	109217 states, 2621208 rules fired in 151s.
model lane_wheel: 	109217 states, 2621208 rules fired in 135s.
model: 3 passed, 0 failed
```

## Review of the schedule and revision

A review of `doc/lane_schedule.rst` against the requirements and the
specification reported 23 findings, each with a worked case (rows W1 to
W23 of `doc/design_review.rst`). The causes sat in five places.

The credit cap of 240 cycles could not hold S1: with one walk read per read
cycle a walk of 511 entries needs about 172 wheels and got 63, so the
`sim-s1` case lagged on 53 events, and R1 burst then sparse on 175. No cap
fits 256-record buffers, which allow about 277 cycles once a gap wait and a
sweep are counted. Fix: a walking horizon takes every free read slot, its
unit retires two entries per cycle, the cap is 1,600 cycles and the record
buffers hold 512 records. Four walks of 511 entries now take 88 wheels each
and need 1,356 cycles of credit.

The Welford term formed from a 34-bit reciprocal erred by up to 2^-31 of
itself per step. Extreme prices (W12) and a periodic bid-ask pattern
(W13) broke the `n / 16` bound, which rested on independent roundings. Fix:
the lane keeps the exact sum of squares `T` beside `S`, and the model runs
Welford's recurrence on `G = n M2` with exact divisions and checks
`G = n T - S^2` after every step. This also removed the `n x` product that
pushed the multipliers to 160 of 156 and the reciprocal table that would
have needed four EBRs a lane.

The forwarding and divider timing took `Q` from its macro on the same
index and started divisions at the insertion (W4, W6, W7). Fix: a same-index
event continues from the unit's `S` and `T`, and every division starts 12
cycles before the issue. The pointer word moved to the write cycle of
horizon 3's words (W5). The phase finder of the sram side, the chip enable
in a reset, the sweep, counter 24 and the self-contradicting end rule were
specified (W8 to W11, W22, W23). The arbiter's duplicate pops, which moved
deliveries by the other copy's phase in the design as built too (W21), now
share a decision with a delivery.

| Figure | Before the review | After |
|---|---|---|
| credit cap | 240 cycles | 1,600 cycles |
| walk reads of a lone walking horizon | 3 a wheel | 6 a wheel |
| removal ops of a unit | 1 a cycle | 2 a cycle |
| `sim-s1` case, events that lag | 53 | 0 |
| R1 burst then sparse, 100 to 8,000 ticks, events that lag | 175 | 0 |
| record buffer | 256 records, 3 EBRs | 512 records, 6 EBRs |
| delay bound | 2,321 of 2,358.4 cycles, `GAP_TIME` <= 1,000 | 5,551 of 5,896 cycles, `GAP_TIME` <= 2,840 |
| `L` | <= 4w + 19 | <= 4w + 14 |
| M2 | `Q` with rounded terms | exact |
| multipliers in the design | 144 stated, 160 counted | 124 |
| EBRs in the design | 197 stated, 205 counted | 195 |
| LUT sites per lane, estimate | +1,350 | +410 |

Runs on the code of this worktree, in order:

```
pytest tests/test_wheel.py -s: 1 failed, 44 passed in 26.20s (the failure is described below)
make model-drift-long
model-drift-long: drift bound: middle: largest |M2 - exact| is 0 tick squared ..., 764 s
model-drift-long: drift bound: paired: largest |M2 - exact| is 0 tick squared ..., smallest n per horizon after the first 1,000 events [17, 127, 511, 512], 0 of n/16, 716 s
model-drift-long: drift bound: extreme: largest |M2 - exact| is 0 tick squared ..., largest M2 3.603e+16, ..., 773 s
model-drift-long: 1545 s
5 passed, 0 failed
make model-selftest
variant lane-wheel-sweep: caught in 4 steps (0.0 s): window count differs from the reference
6 passed, 0 failed
```

The first version of `test_duplicates_of_a_lagging_copy` failed: it put
the 88 cycles of duplicate pops only on frames after the first, where the
wheel, not the arbiter, held the records back, so the delay did not grow.
The case of the review puts them at the start of the busy period, and the
test now does so (largest delay 5,170 cycles as built, 5,082 with the
fix). The drift check is seen to fail on a removal step one unit of `G`
high (`test_m2_check_sees_a_wrong_m2`, 178 times `n / 16` after 2,000
events).

The Murphi model of the schedule gained the sweep and two removal ops per
cycle. With one read slot per read cycle a walk still takes one read a
cycle, so the two-slot walk is not exercised there. A copy with two slots
per read cycle (`READS` = 2, one thread) found no error in 53,089 states
and 123 s, but it caught neither the retention nor the stagger fault
(53,089 and 52,273 states, no error), so the committed model keeps one
slot. `make model-selftest` and `make model` on the committed model:

```
variant lane-wheel-retention: caught in 7 steps (0.2 s): forwarded window not final at the decision
variant lane-wheel-stagger: caught in 11 steps (1.7 s): forwarded window not final at the decision
variant lane-wheel-sweep: caught in 4 steps (0.0 s): window count differs from the reference
model lane_wheel: 	109217 states, 2730425 rules fired in 127s.
model: 3 passed, 0 failed
```

The state count equals that of the model before the revision. The sweep
leads back to the start state, and the removal pairs added no state at
these sizes.

`make test-model`: 175 passed in 39 s. `make model-test-planted`: 14
passed, 0 failed. `make doc-check`: 21 passed, after a blank line was
added after a table of `doc/verification.rst` that failed it before this
work.

Not run: anything on the RTL, which does not follow the page, and a
synthesis of the Welford unit and the update path. The RTL tests that rows
W1 to W23 name are not yet written.
