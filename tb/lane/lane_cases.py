#!/usr/bin/env python3
"""Lane test sequences and their expected updates, latencies and slots."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from lsws_model.stats import POWER_ON_HORIZONS, Statistics  # noqa: E402
from lsws_model.update import Flags, update_bytes  # noqa: E402

import lane_schedule  # noqa: E402

LANE = 1
LOCAL_W = 3
TICKS_PER_EVENT = 33.5      # full line, in 8 ns ticks


def index_of(local: int) -> int:
    return (local << 2) | LANE


class Writer:
    """Commands for the testbench and the expected result of every event."""

    def __init__(self, horizons):
        self.stats = Statistics(instruments=1 << LOCAL_W)
        self.stats.horizons = list(horizons)
        self.commands = []
        self.expected = []
        self.segment = []       # works of the events of a throughput run
        self.seq = 1
        self.slot = 0
        self.rnd = random.Random(7)
        self.events = 0

    def event(self, local, ts, price=None, volume=None, flow=None, horizon=None,
              gap=None, saturated=None):
        rnd = self.rnd
        index = index_of(local)
        price = rnd.randint(-8388608, 8388607) if price is None else price
        volume = rnd.randint(0, 4095) if volume is None else volume
        flow = rnd.randint(-2048, 2047) if flow is None else flow
        horizon = rnd.randint(0, 3) if horizon is None else horizon
        gap = rnd.random() < 0.05 if gap is None else gap
        saturated = rnd.random() < 0.05 if saturated is None else saturated
        work = self.stats.event(local, ts, self.seq, price, volume, flow)
        window = self.stats.instrument(local).windows[horizon]
        data = update_bytes(Flags(gap, work.overflow, work.clamped, saturated),
                            index, self.seq, horizon, window)
        works = lane_schedule.horizon_works(work)
        self.segment.append(works)
        self.commands.append(
            f"E {index:x} {horizon} {self.seq:x} {ts:x} {price & 0xFFFFFF:x} "
            f"{volume:x} {flow & 0xFFF:x} {int(saturated)} {int(gap)} {self.slot:x}")
        self.expected.append(f"{data.hex()} {self.slot:x} {lane_schedule.latency(works)}")
        self.seq += 1
        self.slot = (self.slot + 1) % 256
        self.events += 1

    def sweep(self, horizons):
        self.stats.shadow = list(horizons)
        assert self.stats.apply_shadow()
        self.commands.append("S " + " ".join(f"{h:x}" for h in horizons))

    def reset(self, busy=False):
        """Core reset, with events in flight when busy."""
        self.stats.clear()
        self.commands.append("X" if busy else "R")

    def throughput(self, name):
        """Mark the start of a run whose acceptance rate is measured."""
        self.segment = []
        self.commands.append(f"P {name}")

    def end_throughput(self):
        runs = lane_schedule.run([(0, w) for w in self.segment])
        span = runs[-1].accept - runs[0].accept
        self.commands.append(f"Q {span:x}")


def directed(w: Writer):
    """Single instrument: refills, walks, emptied windows, clamps, two-entry cases."""
    w.sweep((10, 40, 200, 1000))
    t = 1000
    for _ in range(6):                        # grow every window
        t += 3
        w.event(0, t)
    t += 5
    w.event(0, t)                             # one removal in horizon 0
    w.event(0, t)                             # same timestamp
    w.event(0, t - 50)                        # clamped
    for _ in range(40):                       # steady single removals
        t += 4
        w.event(0, t)
    t += 2000
    w.event(0, t)                             # every window emptied at once
    for _ in range(30):                       # burst on one timestamp
        w.event(0, t)
    t += 39
    w.event(0, t)                             # walk in horizon 1, evict-all in 0
    t += 150
    w.event(0, t)
    t += 190
    w.event(0, t)                             # walk in horizon 2
    w.event(0, t + 1)
    for n in range(3):                        # two-entry windows
        t += 11
        w.event(0, t)
    t += 9
    w.event(0, t)
    t += 11
    w.event(0, t)


def forced_out(w: Writer):
    """Full ring: forced out entries in every horizon that covers the ring."""
    w.sweep((100, 1000, 2000000, 4000000))
    t = 5000
    for k in range(530):
        t += 1
        w.event(1, t, horizon=3)
    for k in range(20):
        t += 30
        w.event(1, t, horizon=2)
    t += 900
    w.event(1, t)                             # walk of about 500 in horizon 1
    for k in range(10):
        t += 5
        w.event(1, t)


def mixed(w: Writer, count: int, sweep=True):
    """Random instruments and timestamps with bursts, clamps and gaps."""
    if sweep:
        w.sweep((20, 100, 1000, 4000))
    rnd = random.Random(11)
    ts = {local: 10000 for local in range(1 << LOCAL_W)}
    for _ in range(count):
        local = rnd.choice([0, 0, 1, 2, 3, 5, 7])
        step = rnd.choice([0, 0, 1, 3, 8, 20, 60, 150, 700, 3000])
        if rnd.random() < 0.03:
            step = -rnd.randint(1, 50)
        ts[local] = max(0, ts[local] + step)
        w.event(local, ts[local])


def extremes(w: Writer):
    """Large prices and M2 near its range, and narrow windows."""
    w.sweep((1, 2, 4, 4194303))
    t = 1 << 40
    for k in range(600):
        t += 1 if k % 3 else 0
        price = 8388607 if k % 2 else -8388608
        w.event(2, t, price=price)
    w.sweep((3, 7, 15, 31))
    t = (1 << 64) - 5000
    for k in range(200):
        t += k % 4
        w.event(2, t)
        w.event(3, t + 1)


def patterns(w: Writer, count: int, horizons, tag: str):
    """The four timestamp patterns of one instrument at the full line."""
    rnd = random.Random(5)
    for name in ("poisson", "paired", "frame", "burst"):
        w.sweep(horizons)
        w.throughput(f"{tag}-{name}")
        t = 100000
        for k in range(count):
            if name == "poisson":
                t += int(rnd.expovariate(1 / TICKS_PER_EVENT))
            elif name == "paired":
                t += 67 if k % 2 == 0 else 0
            elif name == "frame":
                t += 1474 if k % 44 == 0 else 0
            else:
                t += 1 if k % 88 < 44 else 66
            w.event(4, t)
        w.end_throughput()


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--suite", choices=("unit", "throughput"), default="unit")
    parser.add_argument("--events", type=int, default=2000)
    args = parser.parse_args(argv)

    w = Writer(POWER_ON_HORIZONS)
    if args.suite == "unit":
        directed(w)
        forced_out(w)
        mixed(w, args.events)
        w.reset()
        mixed(w, 300, sweep=False)
        for k in range(12):
            w.event(6, 20000 + 3 * k)
        w.reset(busy=True)
        mixed(w, 200, sweep=False)
        extremes(w)
    else:
        patterns(w, args.events, POWER_ON_HORIZONS, "power-on")
        patterns(w, args.events, (100, 1000, 4000, 8000), "narrow")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{args.suite}_commands.txt").write_text("\n".join(w.commands) + "\n")
    (out / f"{args.suite}_expected.txt").write_text("\n".join(w.expected) + "\n")
    print(f"lane_cases: {w.events} events, {len(w.commands)} commands -> {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
