"""Drift of the fixed-point mean and M2 against exact arithmetic."""

import random
import statistics
import time
from array import array
from fractions import Fraction

from .feed import PRICE_MAX, PRICE_MIN
from .stats import Statistics

# Mean gap in ticks and price behaviour of each instrument profile
PROFILES = (
    ("full ring, slow walk", 2000, "walk"),
    ("wide prices", 50, "wide"),
    ("small prices", 500, "small"),
    ("bursts and long gaps", 20000, "walk"),
)


def next_price(kind: str, price: int, generator: random.Random) -> int:
    if kind == "wide":
        return generator.randint(PRICE_MIN, PRICE_MAX)
    if kind == "small":
        return generator.randint(0, 3)
    return min(max(price + generator.randint(-3, 3), PRICE_MIN), PRICE_MAX)


def main(events: int, instruments: int, seed: int) -> int:
    generator = random.Random(seed)
    stats = Statistics()
    profiles = [PROFILES[i % len(PROFILES)] for i in range(instruments)]
    clock = [1 << 20] * instruments
    price = [100000] * instruments
    prefix = [([0], [0]) for _ in range(instruments)]

    mean_errors = [array("d") for _ in range(instruments)]
    m2_errors = [array("d") for _ in range(instruments)]
    worst_relative = [0.0] * instruments
    worst_mean = [Fraction(0)] * instruments
    worst_m2 = [Fraction(0)] * instruments
    worst_at = [None] * instruments
    block_m2 = [0.0] * instruments
    block_mean = [0.0] * instruments
    started = time.time()
    print(f"drift: {events} events on {instruments} instruments, seed {seed}, "
          f"horizons {stats.horizons}", flush=True)

    for count in range(1, events + 1):
        i = generator.randrange(instruments)
        name, gap, kind = profiles[i]
        if name.startswith("bursts") and generator.random() < 0.9:
            step = generator.randint(0, 3)
        else:
            step = int(generator.expovariate(1 / gap))
        clock[i] += step
        price[i] = next_price(kind, price[i], generator)
        stats.event(i, clock[i], count, price[i], 0, 0)

        # Compare each window with exact sums of the same entries
        sums, squares = prefix[i]
        sums.append(sums[-1] + price[i])
        squares.append(squares[-1] + price[i] * price[i])
        for window in stats.instrument(i).windows:
            n = window.n
            s1 = sums[-1] - sums[-1 - n]
            s2 = squares[-1] - squares[-1 - n]
            exact_m2 = Fraction(n * s2 - s1 * s1, n)
            m2_error = abs(Fraction(window.m2, 256) - exact_m2)
            mean_error = abs(Fraction(window.mean, 1024) - Fraction(s1, n))
            m2_errors[i].append(float(m2_error))
            mean_errors[i].append(float(mean_error))
            block_m2[i] = max(block_m2[i], m2_errors[i][-1])
            block_mean[i] = max(block_mean[i], mean_errors[i][-1])
            if m2_error > worst_m2[i]:
                worst_m2[i], worst_at[i] = m2_error, (count, n, float(exact_m2))
            worst_mean[i] = max(worst_mean[i], mean_error)
            if exact_m2:
                worst_relative[i] = max(worst_relative[i], float(m2_error / exact_m2))
        if count % 100000 == 0:
            print(f"  {count} events, {time.time() - started:.0f} s, largest M2 and mean "
                  f"difference since the last line: "
                  + ", ".join(f"{m:.3g}/{e:.3g}" for m, e in zip(block_m2, block_mean)),
                  flush=True)
            block_m2 = [0.0] * instruments
            block_mean = [0.0] * instruments

    print("instrument profile            samples  M2 max      (n, exact M2)"
          "          M2 median  M2 max rel  mean max  mean median")
    for i, (name, _, _) in enumerate(profiles):
        if not m2_errors[i]:
            continue
        count, n, exact = worst_at[i] or (0, 0, 0.0)
        print(f"{i} {name:26s} {len(m2_errors[i]):8d}  {float(worst_m2[i]):<10.4g}"
              f"  ({n:3d}, {exact:<10.4g})  {statistics.median(m2_errors[i]):<10.4g}"
              f" {worst_relative[i]:<10.3g}  {float(worst_mean[i]):<9.4g}"
              f" {statistics.median(mean_errors[i]):.4g}")
    every_m2 = [e for errors in m2_errors for e in errors]
    every_mean = [e for errors in mean_errors for e in errors]
    print(f"all: M2 max {float(max(worst_m2)):.4g}, median {statistics.median(every_m2):.4g}, "
          f"mean {statistics.fmean(every_m2):.4g}; mean max {float(max(worst_mean)):.4g}, "
          f"median {statistics.median(every_mean):.4g}")
    return 0


# Revision 2: M2 against exact sums on the worst patterns

BOUND_HORIZONS = (64, 1024, 16384, 4194303)
PAIRED_HORIZONS = (600, 4288, 17152, 4194303)
BOUND_PATTERNS = {
    "middle": 100_000,
    "top": PRICE_MAX - 200,
    "bottom": PRICE_MIN + 200,
    "paired": 100_000,
    "extreme": 0,
}


def _step(pattern: str, count: int, price: int, generator: random.Random) -> tuple:
    """Gap in ticks and price of the next event of a pattern."""
    if pattern == "paired":
        # Bid-ask pairs 67 ticks apart, the second price 14 above or below
        first = count % 2 == 1
        spread = 14 if count % 4 == 0 else -14
        return (67 if first else 0), (BOUND_PATTERNS["paired"] if first
                                      else BOUND_PATTERNS["paired"] + spread)
    if pattern == "extreme":
        end = generator.choice((PRICE_MIN, PRICE_MAX))
        return generator.randint(0, 8), end - generator.randint(0, 3) * (1 if end > 0 else -1)
    return (generator.randint(0, 8),
            min(max(price + generator.randint(-3, 3), PRICE_MIN), PRICE_MAX))


def bound_run(pattern: str, events: int, seed: int, report: int = 1_000_000) -> dict:
    """Windows that never empty, checked against exact sums after every event.

    With the gaps of each pattern no window ever empties after the first
    events, and horizon 3 is held to 512 by the ring. The error is
    |G / n - exact M2| in tick squared.
    """
    from collections import deque
    from .stats import RING_DEPTH, Window2

    generator = random.Random(seed)
    horizons = PAIRED_HORIZONS if pattern == "paired" else BOUND_HORIZONS
    price = BOUND_PATTERNS[pattern]
    windows = [Window2() for _ in range(4)]
    entries = [deque() for _ in range(4)]       # (ts, price) oldest first
    sums = [0, 0, 0, 0]
    squares = [0, 0, 0, 0]
    worst = Fraction(0)
    worst_at = None
    ratio = Fraction(0)                         # largest |M2 - exact| / (n / 16)
    smallest = [RING_DEPTH] * 4
    largest_g = Fraction(0)                     # largest exact M2
    clock = 0
    started = time.time()
    print(f"drift bound: {pattern} prices, {events} events, seed {seed}, "
          f"horizons {list(horizons)}", flush=True)
    for count in range(1, events + 1):
        gap, price = _step(pattern, count, price, generator)
        clock += gap
        for h in range(4):
            window, queue = windows[h], entries[h]
            while queue and (clock - queue[0][0] >= horizons[h] or len(queue) == RING_DEPTH):
                _, old = queue.popleft()
                window.remove(_entry(old))
                sums[h] -= old
                squares[h] -= old * old
            window.insert(_entry(price))
            sums[h] += price
            squares[h] += price * price
            queue.append((clock, price))

            # Exact n M2 from sums kept here, against Welford's G
            n = window.n
            exact = n * squares[h] - sums[h] * sums[h]
            if exact != window.g or worst_at is None:
                error = Fraction(abs(window.g - exact), n)
                if error > worst or worst_at is None:
                    worst, worst_at = error, (count, h, n)
                ratio = max(ratio, error * 16 / n)
            if count > 1000 and n < smallest[h]:
                smallest[h] = n
            if exact > largest_g * n:
                largest_g = Fraction(exact, n)
        if count % report == 0:
            print(f"  {count} events, {time.time() - started:.0f} s, largest |M2 - exact| "
                  f"{float(worst):.3g} tick squared", flush=True)
    seconds = time.time() - started
    print(f"drift bound: {pattern}: largest |M2 - exact| is {float(worst):.4g} tick squared "
          f"(event, horizon, n = {worst_at}), largest M2 {float(largest_g):.4g}, smallest n per "
          f"horizon after the first 1,000 events {smallest}, {float(ratio):.4g} of n/16, "
          f"{seconds:.0f} s", flush=True)
    return {"pattern": pattern, "events": events, "worst": worst, "worst_at": worst_at,
            "ratio": ratio,
            "smallest_n": smallest, "largest_m2": float(largest_g), "seconds": seconds}


def _entry(price: int):
    from .stats import Entry2
    return Entry2(0, price, 0, 0)


def bound_main(patterns, events: int, seed: int) -> int:
    failed = 0
    for pattern in patterns:
        result = bound_run(pattern, events, seed)
        if result["ratio"] > 1:
            failed += 1
            print(f"drift bound: FAIL, {pattern} exceeds n/16", flush=True)
    print(f"{len(patterns) - failed} passed, {failed} failed")
    return 1 if failed else 0
