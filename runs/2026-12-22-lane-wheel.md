# Bounded-work lane model: two read slots, shared walks and the credit

These runs bring `formal/murphi/lane_wheel.m` up to the one-lane schedule
of `doc/lane_schedule.rst`, after its credit and walk-slot rules changed.
They use rumur v2025.02.02-1 (Debian package), `cc -O2 -mcx16 -pthread`
and two verifier threads, on a machine shared with other jobs (load
average about 6 on 15 cores). Nothing here touches the RTL.

## Cause

The model had one read slot per read cycle and horizons of 1 and 2 ticks.
With one slot, passes of one walk read per walking horizon grant exactly
what the former lowest-first rule grants, so the model could not tell the
two rules apart. It had no credit balance, only a wheel count from 2 to 5
chosen per event, so it could not state that a sweep keeps the balance. It
also wrote the macro words as soon as the registers were final, and it did
not drive the SRAM cycles, so the deselect after the write was outside it.

## Fix

The model now has two read slots per read cycle, taken from a table of the
eight SRAM cycles of a wheel (reads, the write, its deselect, reads). The
leftover slots of a read cycle go to walk reads in passes, one per walking
horizon, lowest first, and an assertion checks the grants of each read
cycle against that rule (`walk reads not shared in passes`). The bus check
fails on any read or write in the SRAM cycle after a write. The credit is
the balance `B` of the page, with the allowance of 13 cycles and a cap of 7
instead of 1,600, so `w_max` runs from 3 to 5. A sweep keeps `B`, and a new
core reset rule refills it. A ghost keeps the largest excess of wheel
cycles over 13 per event on any run of events since the core reset, and it
must stay within the cap. Macro words are written in cycle `4w + d_h + 1`,
and every insertion must come by cycle `4w`.

The first run with these changes found no error in 28,275 states and 21 s,
but four covers were not hit:

```
cover "walking horizons share a read cycle" not hit
cover "credit cuts a walk" not hit
cover "a window lags" not hit
cover "credit down to three wheels" not hit
```

With a horizon of 1 tick and lags of whole ticks, horizon 0 has due entries
only when it already lagged, so it never walks alongside horizon 1. With two
slots a ring of eight entries never needs more wheels than the credit
allows, so no walk is cut and nothing lags. The horizons became 2 and 3
ticks, and an event may be cut at any wheel count from 3 up to `w_max`,
which stands for the credit that long walks of other instruments leave in
the design. Then every cover is hit.

A copy with one slot per read cycle, which makes two horizons compete for
slots as four do with two, took 202,250 states and 358 s, past the limit of
300 s, and its sharing cover cannot be hit. It is not run.

## Results

`make model`:

```
model lane_wheel: 	cover "credit down to three wheels" hit 16350 times
model lane_wheel: 	cover "walking horizons share a read cycle" hit 58720 times
model lane_wheel: 	cover "credit cuts a walk" hit 28384 times
model lane_wheel: 	cover "walk over three wheels" hit 821072 times
model lane_wheel: 	cover "a window lags" hit 9376 times
model lane_wheel: 	cover "back-to-back events forwarded" hit 1005426 times
model lane_wheel: 	cover "sweep with credit spent" hit 8406 times
model lane_wheel: 	No error found.
model lane_wheel: 	110647 states, 2939989 rules fired in 199s.
model: 3 passed, 0 failed
```

The arbiter model took 57 s and the lane model 134 s in the same run. An
earlier run of the final bounded-work model alone took 189 s.

`make model-selftest`:

```
variant lane-wheel-due: caught in 3 steps (0.0 s): lag flag differs from the reference
variant lane-wheel-sweep: caught in 4 steps (0.0 s): window count differs from the reference
variant lane-wheel-lowest-first: caught in 10 steps (4.2 s): walk reads not shared in passes
variant lane-wheel-accept-early: caught in 6 steps (0.2 s): forwarded window not final at the decision
variant lane-wheel-no-deselect: caught in 9 steps (2.0 s): no deselect after the write
7 passed, 0 failed
latency table: model formula equals the lane schedule for every pair
```

| Figure | Before | After |
|---|---|---|
| read slots per read cycle | 1 | 2 |
| horizons | 1 and 2 ticks | 2 and 3 ticks |
| walk reads | lowest walking horizon first | one per walking horizon in a pass |
| credit | none, 2 to 5 wheels per event | `B` with a cap of 7, kept by a sweep, cut from 3 wheels to `w_max` |
| SRAM cycles | not modelled | read, write or deselect, deselect after the write checked |
| states | 109,217 | 110,647 |
| time, `make model` | 114 s | 199 s |
| covers | 4 | 7 |
| planted faults caught | 4 | 5 |

## Planted faults that are not caught

Three faults, each run single-threaded in the self-test, ran past 300 s
without a counterexample. Runs of each to the end, with one thread:

| Fault | States | Time | Result |
|---|---|---|---|
| cut keeps entries not read by the deadline | 110,647 | 396 s | no error |
| decisions not staggered | 102,820 | 372 s | no error, covers of lag and of three wheels not hit |
| sweep refills the credit | 110,648 | 390 s | no error |

The retention fault leaves the state space as it is: in every reachable
state the two entries after a cut prefix are read by the deadline. With two
horizons the reads asked at both decisions fit cycles 2 and 3 whatever the
decision cycles, so the stagger is not needed at this size, and without it
the walks end sooner, nothing lags and the balance never drops to three
wheels. A sweep empties every window, and the two-wheel events that fill a
window again before it can walk restore the balance, so a refill changes
nothing here. The three stay listed in `formal/murphi/variants.py`
(`EQUIVALENT`), and `make model-equivalent` runs them to the end:

```
variant lane-wheel-retention: no error in 110647 states (208.5 s), a cut walk never has its kept entries read after the deadline
variant lane-wheel-stagger: no error in 102820 states (193.1 s), the reads asked at two decisions fit cycles 2 and 3 either way
variant lane-wheel-sweep-refill: no error in 110648 states (215.1 s), the credit has recovered before the emptied windows can walk again
3 passed, 0 failed
```

The covers are taken out of these copies, because a fault may change which
states are reached. The target fails when a listed fault is caught. That
was seen with the due fault added to the list in a copy of the script:
`caught after all (0.0 s): lag flag differs from the reference`, `0
passed, 1 failed`, exit status 1.

The credit rule at full size is checked on the reference model by
`test_sweep_keeps_the_credit` in `tests/test_wheel.py`.

## Test case

`python3 formal/murphi/variants.py --cases --only lane-wheel-lowest-first`,
the new case of `make model-cases`, turns the pass rule back to lowest first
and writes the counterexample to
`tests/cases/murphi-lane-wheel-lowest-first.json` (10 steps, 4.1 s): nine
events on instrument 0, the last with 6 entries in horizon 0 (5 due) and 8
in horizon 1 (2 due). `tests/test_murphi_wheel.py` runs every event through
`wheel.plan` and checks the balance that each leaves against the model, and
that the last event gives horizons 0 and 1 one walk read each in cycles 4
and 6. Against the reference model before the change (lowest first), the
last check fails, with walk reads `{4: [0, 0], 6: [1, 1], 7: [1, 1]}`. The
balance check fails when one `credit_after` of a copy of the case is
changed from 7 to 6. In this case the balance stays at 7, so the balance
check compares little.

`make test-model`: 180 passed in 26 s. `make doc-check`: 21 passed, after
the table of planted faults in `doc/formal.rst` was made a list table
(a continuation line was read as a row).

## Not checked

Decisions of more than two horizons competing for the slots, the
completion deadline one cycle late (not tried on this model), the latency
formula, the record buffers, snapshots and the epoch bits. The one-slot
copy is not run. Nothing was run on the RTL, which does not follow the
page yet.
