#!/usr/bin/env python3
"""Lane test sequences with the expected update, slot, latency and wheels of every event."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from lsws_model import wheel  # noqa: E402
from lsws_model.stats import POWER_ON_HORIZONS, Statistics  # noqa: E402
from lsws_model.update import Flags, update_bytes2  # noqa: E402

TICKS_PER_EVENT = 33.5      # full line, in 8 ns ticks
SNAPSHOT_SPREAD = 12        # events either side of a snapshot request


def snapshot_words(instrument) -> list:
    """The 40 words from 0x0220, as the lane's word port gives them."""
    snap = instrument.snapshot() if instrument else None
    words = [0] * 40
    if snap is None:
        return words
    mask = 0xFFFFFFFF
    words[0] = snap["last_seq"] & mask
    words[1] = (snap["last_seq"] >> 32) & mask
    words[2] = snap["last_ts"] & mask
    words[3] = (snap["last_ts"] >> 32) & mask
    words[4] = snap["head"]
    words[5] = snap["forced_out"]
    for h, window in enumerate(snap["horizons"]):
        base = 8 + 8 * h
        words[base] = window["n"]
        words[base + 1] = window["sum_volume"]
        words[base + 2] = window["sum_flow"] & mask
        words[base + 3] = window["sum_price"] & mask
        words[base + 4] = (window["sum_price"] >> 32) & mask
        words[base + 5] = window["sum_square"] & mask
        words[base + 6] = (window["sum_square"] >> 32) & mask
    return words


class Writer:
    """Commands for the testbench and the expected result of every event."""

    def __init__(self, horizons=POWER_ON_HORIZONS, seed=7):
        self.stats = Statistics(revision=2)
        self.stats.horizons = list(horizons)
        self.commands = []
        self.expected = []
        self.hazard_runs = [[]]
        self.seq = 1
        self.slot = 0
        self.rnd = random.Random(seed)
        self.events = 0
        self.lagging = 0
        self.cut = 0
        self.walks = 0
        self.forwarded = 0
        self.snapshots = 0
        self.snapshots_written = 0
        self.last_index = None
        self.history = {}           # index -> [(event number, words)]
        self.pending_snapshots = []
        self.shared = {}            # walking horizons -> events
        self.cut_shared = 0
        self.lag_shared = 0
        self.filler_ts = 0

    def event(self, index, ts, price=None, volume=None, flow=None, horizon=None,
              gap=None, saturated=None):
        rnd = self.rnd
        price = rnd.randint(-8388608, 8388607) if price is None else price
        volume = rnd.randint(0, 4095) if volume is None else volume
        flow = rnd.randint(-2048, 2047) if flow is None else flow
        horizon = rnd.randint(0, 3) if horizon is None else horizon
        gap = rnd.random() < 0.05 if gap is None else gap
        saturated = rnd.random() < 0.05 if saturated is None else saturated
        work = self.stats.event(index, ts, self.seq, price, volume, flow)
        instrument = self.stats.instrument(index)
        window = instrument.windows[horizon]
        lag = work.lag[horizon] > 0
        data = update_bytes2(Flags(gap, work.overflow, work.clamped, saturated),
                             index, self.seq, horizon, window, lag)
        plan = work.plan
        self.commands.append(
            f"E {index:x} {horizon} {self.seq:x} {ts:x} {price & 0xFFFFFF:x} "
            f"{volume:x} {flow & 0xFFF:x} {int(saturated)} {int(gap)} {self.slot:x}")
        self.expected.append(f"{data.hex()} {self.slot:x} {plan.latency} {plan.wheels}")
        self.hazard_runs[-1].append((0, index, horizon, plan))
        self.lagging += lag
        self.cut += any(plan.lag)
        self.walks += any(r >= 2 for r in plan.removed)
        self.forwarded += index == self.last_index
        self.last_index = index
        self.history.setdefault(index, []).append((self.events, snapshot_words(instrument)))
        self.seq += 1
        self.slot = (self.slot + 1) % 512
        self.events += 1
        self.flush_snapshots()
        return work

    def snapshot(self, index):
        """Ask for a snapshot of index after the event just written."""
        before = list(self.history.get(index, []))
        self.pending_snapshots.append((index, self.events, before[-1] if before else None,
                                       len(self.commands)))
        self.commands.append(None)
        self.snapshots += 1

    def flush_snapshots(self, force=False):
        """Write each snapshot once the events that it may include are known."""
        keep = []
        for index, number, last, position in self.pending_snapshots:
            if not force and self.events < number + SNAPSHOT_SPREAD:
                keep.append((index, number, last, position))
                continue
            # Keep the states that the snapshot may show, and the one before them
            states = [(-1, [0] * 40)] + list(self.history.get(index, []))
            older = [s for s in states if s[0] < number - SNAPSHOT_SPREAD]
            states = older[-1:] + [s for s in states if s[0] >= number - SNAPSHOT_SPREAD]
            # Every third snapshot is asked for behind one that it abandons
            abandon = (self.snapshots_written % 3) + 1 if self.snapshots_written % 3 != 2 else 0
            self.snapshots_written += 1
            lines = [f"N {index:x} {len(states)} {abandon}"]
            for event, words in states:
                lines.append(f"V {event} " + " ".join(f"{w:x}" for w in words))
            self.commands[position] = "\n".join(lines)
        self.pending_snapshots = keep

    def sweep(self, horizons):
        self.flush_snapshots(force=True)
        self.stats.shadow = list(horizons)
        assert self.stats.apply_shadow()
        self.commands.append("S " + " ".join(f"{h:x}" for h in horizons))
        self.last_index = None
        self.hazard_runs.append([])
        self.history = {}

    def reset(self, busy=False):
        """Core reset, with events in flight when busy."""
        self.flush_snapshots(force=True)
        self.stats.clear()
        self.commands.append("X" if busy else "R")
        self.last_index = None
        self.hazard_runs.append([])
        self.history = {}

    def throughput(self, name):
        self.commands.append(f"P {name}")

    def end_throughput(self):
        self.commands.append("Q")

    def hazards(self, sum_final=wheel.SUM_FINAL) -> list:
        problems = []
        for run in self.hazard_runs:
            problems += wheel.lane_hazards(run, sum_final=sum_final)
        return problems


def bank(k: int, b: int = 1) -> int:
    """Instrument k of bank b."""
    return (k << 2) | b


def decisions(w: Writer):
    """Every row of the decision table on one instrument."""
    w.sweep((100, 1000, 10000, 100000))
    i = bank(1)
    t = 1 << 30
    w.event(i, t)                              # empty windows
    w.event(i, t + 10)                         # c0 not due
    w.event(i, t + 20)
    w.event(i, t + 105)                        # c0 due in horizon 0, c1 not
    w.event(i, t + 230)                        # c0 and c1 due with two entries
    for k in range(6):
        w.event(i, t + 240 + k)
    w.event(i, t + 400)                        # walk in horizon 0
    w.event(i, t + 3000)                       # emptied at once in horizon 0
    w.event(i, t + 3000)                       # same timestamp
    w.event(i, t + 2000)                       # clamped


def walks(w: Writer, lengths):
    """Walks of the given lengths in horizon 1, credit ample."""
    w.sweep((50, 100000, 200000, 400000))
    for length in lengths:
        i = bank(2 + length % 7, 2)
        t = (1 << 32) + length * 100000
        for k in range(length + 2):
            w.event(i, t + k, horizon=1)
        w.event(i, t + 100000 + length, horizon=1)   # removes length entries of horizon 1
        w.event(bank(100, 3), t + 5, horizon=0)      # spacer on another bank


def cut_walks(w: Writer, primed: int):
    """Instruments of one bank, each with 511 due entries in one horizon, walked back to back."""
    horizons = (64, 1024, 16384, 4194303)
    w.sweep(horizons)
    walk_ts = {}
    for p in range(primed):
        i = bank(200 + p, 0)
        h = 1 + p % 3
        t0 = (1 << 33) + p * (1 << 23)
        for k in range(511):
            w.event(i, t0 + k, horizon=h)
        last = t0 + 510 + horizons[h] - 600
        w.event(i, last, horizon=h)
        walk_ts[p] = t0 + 510 + horizons[h] + 10
    for rounds in range(3):
        for p in range(primed):
            w.event(bank(200 + p, 0), walk_ts[p] + rounds, horizon=(1 + p % 3 + rounds) % 4)
    for k in range(40):
        w.event(bank(300 + k % 5, 3), (1 << 36) + 30 * k)


SHARED_HORIZONS = (1000, 20000, 400000, 4000000)

# (n, due) per horizon of the event that walks, at least two horizons walking
SHARED_AMPLE = [
    [(6, 4), (55, 5), (57, 0), (57, 0)],
    [(5, 3), (55, 6), (55, 0), (55, 0)],
    [(3, 2), (10, 3), (11, 0), (11, 0)],
    [(20, 19), (40, 2), (41, 0), (41, 0)],
    [(8, 5), (9, 1), (40, 6), (41, 0)],
    [(1, 0), (2, 0), (30, 12), (90, 7)],
    [(2, 1), (25, 9), (26, 1), (70, 30)],
    [(100, 60), (200, 80), (201, 0), (201, 0)],
    [(6, 4), (20, 5), (50, 7), (51, 0)],
    [(10, 9), (30, 3), (60, 20), (61, 1)],
    [(2, 0), (12, 4), (40, 10), (90, 30)],
    [(4, 2), (9, 2), (14, 2), (15, 0)],
    [(7, 3), (15, 4), (30, 5), (31, 0)],
    [(6, 4), (20, 5), (50, 7), (120, 9)],
    [(3, 2), (8, 3), (20, 12), (60, 30)],
    [(30, 20), (60, 25), (100, 30), (200, 90)],
    [(5, 4), (12, 6), (30, 17), (511, 400)],
    [(10, 5), (30, 8), (100, 20), (512, 0)],
]

# The same kind of event with the credit balance it meets, low enough to cut it
SHARED_CUT = [
    ([(6, 4), (55, 5), (57, 0), (57, 0)], 0),
    ([(12, 8), (30, 10), (31, 0), (31, 0)], 0),
    ([(6, 4), (20, 5), (50, 7), (120, 9)], 8),
    ([(3, 2), (8, 3), (20, 12), (60, 30)], 15),
    ([(10, 7), (40, 20), (90, 30), (91, 0)], 20),
    ([(20, 15), (60, 30), (120, 50), (250, 100)], 60),
]

SHARED_DELTAS = (500, 1, 999, 37, 250, 998)


def spread(low: int, high: int, count: int) -> list:
    """count ages from low to high - 1, the first at low."""
    return [low + (high - 1 - low) * k // max(count - 1, 1) for k in range(count)]


def prime_shape(w: Writer, index: int, shape, delta: int, t0: int) -> int:
    """Fill one instrument so that an event delta ticks after its last has the given windows.

    Window h holds the entries younger than H_h at the last timestamp, and the
    due ones are those of age H_h - delta or more. Returns the event's timestamp.
    """
    ages = []
    inner = 0
    for h, (n, due) in enumerate(shape):
        low = 0 if h == 0 else SHARED_HORIZONS[h - 1]
        ages += spread(low, SHARED_HORIZONS[h] - delta, n - due - inner)
        ages += spread(SHARED_HORIZONS[h] - delta, SHARED_HORIZONS[h], due)
        inner = n
    oldest = max(ages)
    for age in sorted(ages, reverse=True):
        w.event(index, t0 + oldest - age)
    return t0 + oldest + delta


def shared_event(w: Writer, index: int, ts: int, shape, horizon: int):
    """The event of a shape, checked against the windows that it was built for."""
    work = w.event(index, ts, horizon=horizon)
    got = [(work.n_before[h], work.due[h]) for h in range(4)]
    if got != [tuple(s) for s in shape] or any(work.evict_all):
        raise SystemExit(f"lane_cases: shared walk built {got}, wanted {shape}")
    walkers = sum(due >= 2 and n >= 3 for n, due in shape)
    if walkers < 2:
        raise SystemExit(f"lane_cases: shared walk {shape} has {walkers} walking horizons")
    w.shared[walkers] = w.shared.get(walkers, 0) + 1
    return work


def filler(w: Writer):
    """An event that empties every window of its instrument, two wheels."""
    w.filler_ts += 5000000
    w.event(bank(400, 0), w.filler_ts, horizon=0)


def drain(w: Writer, starts, count: int = 480):
    """Fill one instrument per start, then walk count - 1 entries out of each horizon in turn."""
    for k in range(count):
        for index, t0 in starts:
            w.event(index, t0 + k)
    for h in range(4):
        for index, t0 in starts:
            w.event(index, t0 + count - 2 + SHARED_HORIZONS[h], horizon=h)


def shared_walks(w: Writer):
    """Two, three and four horizons walking at once, with ample and with cut credit."""
    w.sweep(SHARED_HORIZONS)
    w.filler_ts = 1 << 44

    # Credit ample: every walk ends within the event
    for k, shape in enumerate(SHARED_AMPLE):
        index = bank(420 + k, k % 4)
        delta = SHARED_DELTAS[k % len(SHARED_DELTAS)]
        ts = prime_shape(w, index, shape, delta, (1 << 40) + k * (1 << 24))
        if k % 2:
            filler(w)
        work = shared_event(w, index, ts, shape, k % 4)
        if work.plan.wheels >= wheel.wheels_allowed(work.credit):
            raise SystemExit(f"lane_cases: shared walk {shape} cut with credit {work.credit}")
        w.snapshot(index)
        w.event(index, ts + 1, horizon=(k + 1) % 4)

    # Credit cut: prime every instrument, spend the balance on long walks,
    # then raise it with short events to each case's figure. Each cut event
    # leaves less than four cycles, so the cases go in order of credit.
    starts = []
    for k, (shape, _) in enumerate(SHARED_CUT):
        index = bank(460 + k, k % 4)
        delta = SHARED_DELTAS[k % len(SHARED_DELTAS)]
        starts.append((index, prime_shape(w, index, shape, delta, (1 << 42) + k * (1 << 24))))
    drain(w, [(bank(480, 1), 1 << 43), (bank(481, 2), (1 << 43) + (1 << 24))])
    for k, (shape, credit) in enumerate(SHARED_CUT):
        while w.stats.credit < credit:
            filler(w)
        index, ts = starts[k]
        work = shared_event(w, index, ts, shape, k % 4)
        ample = wheel.plan_of([(n, due, False, False) for n, due in shape],
                              wheel.wheels_allowed(wheel.CREDIT_MAX))
        if ample.wheels <= wheel.wheels_allowed(work.credit):
            raise SystemExit(f"lane_cases: shared walk {shape} not cut with credit {work.credit}")
        w.cut_shared += 1
        w.lag_shared += any(work.plan.lag)
        w.snapshot(index)

    # Retire the lag that the cut walks left
    for k, (index, ts) in enumerate(starts):
        w.event(index, ts + 1, horizon=(k + 2) % 4)
        w.event(index, ts + 2, horizon=(k + 3) % 4)


def forced_out(w: Writer):
    """Full ring: entries forced out in every horizon that covers the ring."""
    w.sweep((100, 1000, 2000000, 4000000))
    i = bank(5, 3)
    t = 5000
    for k in range(530):
        t += 1
        w.event(i, t, horizon=3)
    for k in range(20):
        t += 30
        w.event(i, t, horizon=2)
    t += 900
    w.event(i, t)
    for k in range(10):
        t += 5
        w.event(i, t)


def epochs(w: Writer):
    """Timestamps across multiples of 2^24 with long horizons."""
    w.sweep((1000, 100000, 1000000, 4194303))
    i = bank(9, 1)
    t = (1 << 24) * 37 - 600000
    for k in range(400):
        t += 3000 + (k % 7) * 100
        w.event(i, t)
    t += 599900
    w.event(i, t)
    for k in range(50):
        t += 40000
        w.event(i, t)


def same_bank(w: Writer, count: int):
    """Back-to-back events on one instrument and on different instruments of one bank."""
    w.sweep((20, 100, 1000, 4000))
    rnd = random.Random(3)
    ts = {}
    for _ in range(count):
        i = bank(rnd.choice([40, 40, 41, 42, 43]), 2)
        ts[i] = ts.get(i, 10000) + rnd.choice([0, 0, 1, 3, 8, 20, 60, 150, 700])
        w.event(i, ts[i])


def mixed(w: Writer, count: int, seed: int, snapshots: bool, sweep=True):
    """Random instruments and timestamps with bursts, clamps, gaps and snapshots."""
    if sweep:
        w.sweep((20, 100, 1000, 4000))
    rnd = random.Random(seed)
    pool = [bank(k, b) for k in (0, 1, 2, 3, 64, 511) for b in range(4)]
    ts = {}
    for _ in range(count):
        i = rnd.choice(pool[:4] * 3 + pool)
        step = rnd.choice([0, 0, 1, 3, 8, 20, 60, 150, 700, 3000])
        if rnd.random() < 0.03:
            step = -rnd.randint(1, 50)
        ts[i] = max(0, ts.get(i, 10000) + step)
        w.event(i, ts[i])
        if snapshots and rnd.random() < 0.04:
            w.snapshot(rnd.choice([i, i, rnd.choice(pool)]))


def random_round(w: Writer, count: int, seed: int):
    """Random horizons, instruments and timestamps, long walks back to back and snapshots."""
    rnd = random.Random(seed)
    h0 = rnd.choice([1, 5, 20, 64, 300])
    horizons = [h0]
    for _ in range(3):
        horizons.append(min(4194303, horizons[-1] * rnd.choice([2, 3, 8, 20])))
    w.sweep(horizons)
    pool = [bank(rnd.randrange(512), rnd.randrange(4)) for _ in range(10)]
    ts = {i: rnd.randrange(1 << 40) for i in pool}
    done = 0
    burst_done = False
    while done < count:
        i = rnd.choice(pool)
        if not burst_done and done >= count // 3:
            # Fill windows densely, then walk them back to back until the
            # credit cuts the walks
            burst_done = True
            walkers = rnd.sample(pool, rnd.randint(5, 8))
            h = min([k for k in (1, 2, 3) if horizons[k] >= 600] + [3])
            for j in walkers:
                for _ in range(rnd.randint(300, 511)):
                    ts[j] += rnd.choice([0, 1])
                    w.event(j, ts[j])
                    done += 1
            for _ in range(2):
                for j in walkers:
                    ts[j] += horizons[h] - rnd.randint(1, 3)
                    w.event(j, ts[j])
                    done += 1
                    if rnd.random() < 0.3:
                        w.snapshot(j)
            continue
        step = rnd.choice([0, 0, 1, 2, 5, h0, 2 * h0, horizons[1], horizons[2], 3000])
        if rnd.random() < 0.03:
            step = -rnd.randint(1, 50)
        ts[i] = max(0, ts[i] + step)
        w.event(i, ts[i])
        done += 1
        if rnd.random() < 0.05:
            w.snapshot(rnd.choice([i, i, rnd.choice(pool)]))


def extremes(w: Writer):
    """Prices at both ends of the range and narrow windows."""
    w.sweep((1, 2, 4, 4194303))
    i = bank(20, 0)
    t = 1 << 40
    for k in range(600):
        t += 1 if k % 3 else 0
        w.event(i, t, price=8388607 if k % 2 else -8388608)
    w.sweep((3, 7, 15, 31))
    t = (1 << 64) - 5000
    for k in range(200):
        t += k % 4
        w.event(bank(21, 0), t)
        w.event(bank(22, 1), t + 1)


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
            w.event(bank(4, 1), t)
        w.end_throughput()


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--suite", choices=("unit", "throughput", "random"), default="unit")
    parser.add_argument("--events", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant-hazard", action="store_true",
                        help="check with S and T final three cycles after the insertion")
    args = parser.parse_args(argv)

    w = Writer(seed=args.seed)
    if args.suite == "unit":
        decisions(w)
        walks(w, [1, 2, 3, 4, 5, 6, 7, 8, 9, 15, 16, 17, 31, 64, 100, 255, 400, 510, 511])
        forced_out(w)
        epochs(w)
        same_bank(w, 600)
        cut_walks(w, 16)
        shared_walks(w)
        mixed(w, args.events, 11, snapshots=True)
        w.reset()
        mixed(w, 300, 12, snapshots=True, sweep=False)
        for k in range(12):
            w.event(bank(6, 2), 20000 + 3 * k)
        w.reset(busy=True)
        mixed(w, 200, 13, snapshots=False, sweep=False)
        extremes(w)
    elif args.suite == "random":
        for round_ in range(4):
            random_round(w, args.events // 4, args.seed * 100 + round_)
    else:
        patterns(w, args.events, POWER_ON_HORIZONS, "power-on")
        patterns(w, args.events, (100, 1000, 4000, 8000), "narrow")
    w.flush_snapshots(force=True)

    problems = w.hazards(3 if args.plant_hazard else wheel.SUM_FINAL)
    for problem in problems[:20]:
        print(f"lane_cases: hazard: {problem}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{args.suite}_commands.txt").write_text("\n".join(w.commands) + "\n")
    (out / f"{args.suite}_expected.txt").write_text("\n".join(w.expected) + "\n")
    print(f"lane_cases: suite {args.suite}, {w.events} events, {w.walks} with walks, "
          f"{w.cut} cut, {w.lagging} lagging updates, {w.forwarded} forwarded, "
          f"{w.snapshots} snapshots, {len(problems)} hazards -> {out}")
    if w.shared:
        print("lane_cases: shared walks, " + ", ".join(
            f"{count} with {walkers} horizons" for walkers, count in sorted(w.shared.items()))
            + f", {w.cut_shared} of them cut, {w.lag_shared} leaving lag")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
