# Lap case on the one lane

`make sim-lap` on the one lane failed one check, and the runs below traced it
to the formatter. All runs use the testbench of `mk/sim.mk` (Verilator 5.046)
and the committed case `tests/cases/top-lap.json` against revision 2 of the
model.

## Cause

The case forces a copy of the update of slot 0 onto the lane output two
cycles after the original. The formatter loses the copy and marks frame 0
to 1 for a drop, and the walk event of slot 1 issues its update about 350
cycles later. The case expects the release pointer to have passed slot 1 by
then, as "Drops" and "Late updates" of the Ethernet paths state: the walk
passes the slots of a dropped frame without waiting.

    [282440.000 ns] lane 0: duplicate of slot 0 forced on the lane output
    [289460.000 ns] lane 0: update of slot 1 (seq 0f4442) issued with the release pointer at 0
    [614958.000 ns] FAIL: lap case: the late update came before the release pointer had passed its slot
    2735 passed, 1 failed

A probe bound into `update_formatter` in the build folder showed the walk.
The drop region is set four cycles after the loss and ends at slot 0, the
furthest lost slot. `check_slot_ready` passes a slot without its flag only
inside that region, so the walk stops at slot 1 of the dropped frame for 349
cycles. The update of slot 1 is then merged as a normal one (not late, not
stale, stored), the walk passes it and the frame is dropped with its two
updates. The frames and counter 19 come out the same as the model gives,
which is why only the late-update check fails.

The case is built as the Ethernet paths describe, and the formatter as built
differs from them. The RTL was not changed.

## Experiment

A copy of the formatter in the build folder had one more term in
`check_slot_ready`, so that the walk also passes every slot of a frame whose
first slot lies in the drop region. A second pair of copies had the merge
place an update by its 8-bit slot, the fault of `make mac-plant`. All four
runs include the checks of the last section.

| Formatter | Result | Late update issued with release pointer at |
|---|---|---|
| as built | 2,737 passed, 1 failed | 0 |
| as built, 8-bit slot | 2,737 passed, 1 failed | 0 |
| walk as in "Drops" | 2,738 passed, 0 failed | 2 |
| walk as in "Drops", 8-bit slot | 2,730 passed, 7 failed | 2 |

With the walk as documented the late update is merged late, discarded and
counted, and the update of slot 257 reaches frame 24. With the 8-bit fault
added, the late update takes slot 257, the real one is lost and frame 24 is
dropped:

    FAIL: usb: burst word 19 of 0100 = 00000016, expected 00000003
    FAIL: lap case: the update of slot 257 (seq 0f4542), the next lap of slot 1, is sent once

## Checks added

The testbench now checks at port A that the late update is in no frame sent
and that the update of the next lap of its slot is sent once, from a `next`
item in `duplicate.stim`. `make sim-bounded-plant` gained two wrong
expectations, both caught:

    sim-bounded-plant-lap_late: FAIL: lap case: the late update of slot 1 (seq 0f4542) is not sent
    sim-bounded-plant-lap_next: FAIL: lap case: the update of slot 257 (seq 0f4442), the next lap of slot 1, is sent once
    sim-bounded-plant: 6 wrong expectations caught

## Not done

`sim-lap` stays a listed miss until the formatter or the Ethernet paths
change. On the formatter as built the 8-bit fault is not seen by any
top-level case, so the lap rule of the merge is covered only by
`make mac-test`. The changed formatter copies were not synthesized, and
the other top-level cases were not run on them.

## Fix that followed

The formatter's walk now passes every slot of a frame whose first slot lies
in the drop region, as "Drops" in the Ethernet paths document states
(`e736084`). On that commit `make sim-lap` passes with 2,738 checks, the
late update coming with the release pointer past its slot, and `make
mac-test-tx` and `make mac-plant` pass as before.
