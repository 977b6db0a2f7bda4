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
