# Murphi models of the arbiter and the lane pipeline

Tools: rumur v2025.02.02-1 (Debian package), gcc 12 with
`cc -O2 -mcx16 -pthread`, two verifier threads, `--deadlock-detection stuck`
and `--pack-state off`. The machine was shared with place-and-route jobs
(load average about 4.5 on 15 cores).

## Arbiter model

The first version of `formal/murphi/arbiter.m` took the arbiter rules of
the architecture, with a jump to the lowest held head after the gap time,
and was then compared with doc/arbiter.rst as it appeared. The early runs
stopped at counterexamples of two kinds. Some came from the model itself:
modular sequence numbers that wrapped, restart numbers too close to the old
ones, strays near the feed's numbers and duplicates that arrived long after
their original. Those were fixed in the model, and doc/formal.rst states
each choice. The others were faults of the rules, listed here with the step
count of the test case that reruns each one with its fix turned off.

1. A lone stray on the only live port was delivered by the gap-time
   resynchronization (`stray record delivered`, 6 steps). Fix: a single
   copy resynchronizes only to a confirmed held head.
2. Restart records seen on one copy won the unsigned "lowest held head"
   against older records above E on the other copy, which were skipped
   (`record skipped while a live copy holds it`, 14 steps). Fix: heads
   above E before heads below E.
3. A forced-down port released before its buffer was drained showed its
   old records again, and a resynchronization delivered them a second time
   (`record delivered twice or out of feed order`, 11 steps). Fix: a
   forced-down port is held flushed.
4. With the gap time ending before the lagging copy had shown its records,
   a resynchronization went back to them (16 steps). Fix: the gap time must
   exceed the skew, which the model now assumes.
5. Strays combined with a restart, or with a whole window lost on both
   copies, could not be resolved from the head and the next sequence
   alone. Two of these are accepted limits, and the stray-with-restart case
   is left out of the model. doc/formal.rst lists them.

doc/arbiter.rst now has fixes 1, 2 and 4. It still drains a port that is
not live one record per decision, so case 3 stays open there.

Each fix is a constant of the model, and `make model-cases` turns each one
off again and keeps the counterexample in `tests/cases/murphi-*.json`.

Final run, `make model-arbiter`:

```
model arbiter: 	No error found.
model arbiter: 	2886284 states, 18195093 rules fired in 71s.
model arbiter: pass in 71 s
```

Every cover is hit, from the first delivery after reset (111,858 times) to
the resynchronization on one copy (20,638 times).

## Lane model

`formal/murphi/lane.m` follows doc/lane.rst cycle by cycle. The first
complete version, with two instruments of full range and a liveness
property, was stopped after 60 s with 6.1 million states explored and the
queue still growing. Four changes brought it under the limit.

| Model | States | Time |
|---|---|---|
| first version, two instruments, stopped | over 6,120,000 | 60 s |
| one instrument only, for scale | 7,341,356 | 104 s |
| every state shifted to head 0 and time 0, one instrument | 465,572 | 8 s |
| shifted, two instruments of full range, stopped | over 19,960,000 | 275 s |
| the second instrument only empties its windows | 12,239,668 | 186 s |
| liveness replaced by a bound of 40 cycles on readiness | 12,239,668 | 202 s |
| `--pack-state off` | 12,239,668 | 173 s |

In runs of the same size the liveness pass proved about 22,000 constraints
a second against more than 6 million open ones, so it alone would have run
past the limit. The bound on the cycles from an acceptance until the lane
is ready again rules out a deadlock more cheaply, and more strictly.

The model finds no counterexample. A copy with covers added showed that
read-during-write of a macro never reaches an event, and that two of the
four acceptance conditions never act alone with two horizons:

```
cover "held back by the unit alone" not hit
cover "held back by a fill alone" not hit
cover "pointer read in its write cycle" hit 2366280 times
cover "window read in its write cycle" hit 29703 times
cover "window read in its write cycle, used" not hit
```

The pointer read in its write cycle is later replaced by the read in the
cycle before the acceptance, so no event uses it. Copies with a mutation
showed which checks depend on which rules:

| Mutation | Result |
|---|---|
| no forwarding | caught in 27 steps, update mean differs from the reference |
| Welford ops two cycles apart | caught in 87,771 states, Welford pipe overflow |
| due test `<=` instead of `<` | caught in 1,942 states, update later than the formula |
| pointer read ignores a same-cycle write | not caught, read-during-write never reaches an event |
| acceptance ignores the unit | not caught, all 12.2 million states explored |
| acceptance allows a fill two cycles later | not caught, all 12.2 million states explored |

Final run, `make model-lane`:

```
model lane: 	No error found.
model lane: 	12239668 states, 18271104 rules fired in 180s.
model lane: pass in 180 s
model: 2 passed, 0 failed
```

## Self-test and test cases

`make model-selftest` plants one bug in a copy of each model, an arbiter
that sets E one too far after a delivery and a lane whose due test is off
by one, and passes only if both are caught:

```
variant arbiter-seeded: caught in 5 steps (0.0 s): record carried by a live copy discarded
variant lane-seeded: caught in 27 steps (0.8 s): update later than the formula
2 passed, 0 failed
```

The same target then runs `formal/murphi/latency_table.py`, which compares
the lane model's latency function with `tb/lane/lane_schedule.py` cut to two
horizons, for all 400 pairs of horizon work of a four-entry ring:

```
latency table: 400 pairs of horizon work from the lane schedule
latency table: model formula equals the lane schedule for every pair
1 passed, 0 failed
```

With `ISSUE` set to 14 in a copy of the model (`--model`), it fails on the
first pair, `latency of ((0, 0, False, False), (0, 0, False, False))`, and
ends with `0 passed, 1 failed`.

`make model-cases` writes nine cases:

```
variant arbiter-hold-flushed: caught in 11 steps (2.7 s): record delivered twice or out of feed order
variant arbiter-confirm: caught in 6 steps (0.0 s): stray record delivered
variant arbiter-forward-first: caught in 14 steps (11.4 s): record skipped while a live copy holds it
variant arbiter-gap-over-skew: caught in 16 steps (30.6 s): record delivered twice or out of feed order
variant arbiter-skew-over-window: caught in 9 steps (0.6 s): record delivered twice or out of feed order
variant arbiter-ambiguous: caught in 12 steps (3.5 s): stray record delivered
variant arbiter-hidden: caught in 14 steps (10.3 s): record skipped while a live copy holds it
variant arbiter-stray-with-restart: caught in 16 steps (62.6 s): record skipped while a live copy holds it
variant lane-no-forwarding: caught in 27 steps (0.8 s): update mean differs from the reference
9 passed, 0 failed
```

The targets were also seen to fail on bad input. `make model-arbiter
RUMUR=no-such-rumur` stops with `model: no-such-rumur not found, install the
Debian package rumur`. `make model-arbiter MURPHI_LIMIT=5` stops with
`model arbiter: FAIL, ran past 5 s`. `make model-arbiter
MURPHI_DIR=build/murphi/seeded`, with the seeded arbiter copied there,
prints the trace and stops with `model arbiter: FAIL, exit status 1`. Each
of these ends with make's `Error 1`.

## Not checked

The lane model leaves out four horizons, rings of 512 entries, the Welford
arithmetic, snapshots, the sweep and resets (see doc/formal.rst). The
arbiter model leaves out cycle timing, strays near the feed's numbers, a
stray and a restart within one window, and restarts between a core reset
and the first delivery. No RTL was run against the test cases here.
