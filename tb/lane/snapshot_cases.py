#!/usr/bin/env python3
"""Lane snapshot test sequences and the expected snapshot after every event."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lane_cases  # noqa: E402
from lane_cases import Writer, directed, extremes, forced_out, mixed  # noqa: E402
from lsws_model.stats import POWER_ON_HORIZONS, RING_DEPTH  # noqa: E402

WORDS = 64
FLAG_WALK, FLAG_EVICT_ALL, FLAG_FORCED = 1, 2, 4


def snapshot_words(snapshot: dict) -> list:
    """Word port layout of the snapshot: byte offset from 0x0200 over four."""
    words = [0] * WORDS

    def split(address, value):
        words[address] = value & 0xFFFFFFFF
        words[address + 1] = (value >> 32) & 0xFFFFFFFF

    split(8, snapshot["last_seq"])
    split(10, snapshot["last_ts"])
    words[12] = snapshot["head"]
    words[13] = snapshot["forced_out"]
    for h, window in enumerate(snapshot["horizons"]):
        base = 16 + 8 * h
        words[base] = window["n"]
        words[base + 1] = window["sum_volume"]
        words[base + 2] = window["sum_flow"] & 0xFFFFFFFF
        split(base + 3, window["mean"])
        split(base + 5, window["m2"])
    return words


def work_flags(works) -> int:
    flags = 0
    for w in works:
        if w.evict_all and w.n > 0:
            flags |= FLAG_EVICT_ALL
        elif w.removals >= 2 and w.n >= 3:
            flags |= FLAG_WALK
        if w.forced:
            flags |= FLAG_FORCED
    return flags


class SnapshotWriter(Writer):
    """Lane commands with the instrument's snapshot after each event."""

    def __init__(self, horizons):
        super().__init__(horizons)
        self.rows = []

    def event(self, local, ts, **fields):
        super().event(local, ts, **fields)
        words = snapshot_words(self.stats.snapshot(local))
        packed = 0
        for address in reversed(range(WORDS)):
            packed = (packed << 32) | words[address]
        flags = work_flags(self.segment[-1])
        self.rows.append(f"{self.expected[-1]} {flags:x} {packed:0512x}")


def wide_sequence(w: SnapshotWriter, count: int):
    """Sequence numbers above 2^32 on two instruments, back to back."""
    w.seq = 0x0123456789AB0000
    t = 50000
    for k in range(count):
        t += (0, 1, 2, 40)[k % 4]
        w.event(k % 2, t)
        w.event(5, t + 3)


def spread(w: SnapshotWriter, count: int, locals_used):
    """A few instruments across the whole local index range."""
    rnd = random.Random(23)
    ts = {local: 200000 for local in locals_used}
    for _ in range(count):
        local = rnd.choice(locals_used)
        ts[local] += rnd.choice([0, 0, 1, 5, 30, 120, 900, 5000])
        w.event(local, ts[local])


def unit_suite(w: SnapshotWriter, events: int):
    directed(w)
    forced_out(w)
    wide_sequence(w, 60)
    w.reset(busy=True)
    mixed(w, events)
    w.reset()
    mixed(w, 300, sweep=False)
    for k in range(12):
        w.event(6, 20000 + 3 * k)
    w.reset(busy=True)
    mixed(w, 200, sweep=False)
    extremes(w)


def full_suite(w: SnapshotWriter, events: int):
    last = (1 << lane_cases.LOCAL_W) - 1
    w.sweep((20, 100, 1000, 4000))
    spread(w, events, [0, 1, 137, 255, 300, last])
    w.reset(busy=True)
    spread(w, events // 2, [2, 200, last - 1, last])
    w.reset(busy=True)
    spread(w, events // 4, [3, 4, 5, last])
    w.sweep((3, 7, 15, RING_DEPTH * 1000))
    spread(w, events // 2, [0, 137, last])


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--suite", choices=("unit", "full"), default="unit")
    parser.add_argument("--local-w", type=int, default=lane_cases.LOCAL_W)
    parser.add_argument("--events", type=int, default=1500)
    args = parser.parse_args(argv)

    # The writer sizes its model from the lane_cases width
    lane_cases.LOCAL_W = args.local_w
    w = SnapshotWriter(POWER_ON_HORIZONS)
    if args.suite == "unit":
        unit_suite(w, args.events)
    else:
        full_suite(w, args.events)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{args.suite}_commands.txt").write_text("\n".join(w.commands) + "\n")
    (out / f"{args.suite}_expected.txt").write_text("\n".join(w.rows) + "\n")
    print(f"snapshot_cases: {w.events} events, {len(w.commands)} commands, "
          f"LOCAL_W {args.local_w} -> {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
