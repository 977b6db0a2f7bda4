#!/usr/bin/env python3
"""Write the cases of the update divider testbench with the model's results."""

import argparse
import random
import sys
from collections import Counter
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from lsws_model import stats, update  # noqa: E402

PRICE_MIN = -(1 << 23)
PRICE_MAX = (1 << 23) - 1
LATENCY = 12
CLOSEST = 6
CLOSEST_PAIR = 14


def rounding(g, n):
    """Whether G / n rounds up, is an exact tie, and rounds up to a power of two."""
    if g == 0:
        return False, False, False
    value = Fraction(g, n)
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    scaled = value / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    up = rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1 == 1)
    return up, rest == Fraction(1, 2), up and whole == (1 << 24) - 1


class Cases:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []
        self.kinds = Counter()
        self.previous_gap = 100
        self.ties = Counter()
        self.crossings = 0

    def gap(self):
        """Spacing from the last start, mostly the closest that the contract allows."""
        least = max(CLOSEST, CLOSEST_PAIR - self.previous_gap)
        choice = self.rng.random()
        if choice < 0.8:
            gap = least
        elif choice < 0.9:
            gap = 7 if least <= 7 else least
        else:
            gap = self.rng.randint(least, 40)
        self.previous_gap = gap
        return gap

    def add(self, kind, n, total, square, expected=None):
        g = n * square - total * total
        assert 0 <= n <= stats.RING_DEPTH and 0 <= square <= stats.SQUARE_MAX and g >= 0
        if expected is None:
            mean = stats.exact_mean8(n, total) & 0xFFFFFFFF
            m2 = update.m2_binary32_ratio(g, max(n, 1))
        else:
            mean, m2 = expected
        up, tie, crossing = rounding(g, max(n, 1))
        if tie:
            self.ties["up" if up else "down"] += 1
        self.crossings += crossing
        self.kinds[kind] += 1
        self.lines.append(f"{self.gap()} {n:x} {total & ((1 << 34) - 1):x} {square:x} "
                          f"{mean:x} {m2:x} {kind}")

    def window(self, kind, groups):
        """Case of a window given as (price, count) pairs."""
        n = sum(count for _, count in groups)
        total = sum(price * count for price, count in groups)
        square = sum(price * price * count for price, count in groups)
        assert all(PRICE_MIN <= price <= PRICE_MAX for price, _ in groups)
        self.add(kind, n, total, square)

    def base_for(self, spread):
        return self.rng.randint(PRICE_MIN, PRICE_MAX - spread)


def corners(cases):
    rng = cases.rng

    # Empty window and one entry
    cases.window("empty", [])
    for price in (PRICE_MIN, PRICE_MAX, 0, -1, 1, 255, -256):
        cases.window("single", [(price, 1)])
    for _ in range(40):
        cases.window("single", [(rng.randint(PRICE_MIN, PRICE_MAX), 1)])

    # Both ends of the price range, T at its largest
    for n in (1, 2, 3, 255, 256, 511, 512):
        cases.window("range-ends", [(PRICE_MIN, n)])
        cases.window("range-ends", [(PRICE_MAX, n)])
        cases.window("range-ends", [(PRICE_MIN, n - n // 2), (PRICE_MAX, n // 2)])
        cases.window("range-ends", [(PRICE_MIN, n // 2), (PRICE_MAX, n - n // 2)])
        cases.window("range-ends", [(PRICE_MIN, n - 1), (PRICE_MAX, 1)])
        cases.window("range-ends", [(PRICE_MAX, n - 1), (PRICE_MIN, 1)])

    # G = 0
    for n in (1, 2, 3, 4, 100, 511, 512):
        for price in (PRICE_MIN, PRICE_MAX, 0, -1, rng.randint(PRICE_MIN, PRICE_MAX)):
            cases.window("g-zero", [(price, n)])

    # Smallest G / n, far from the binary32 denormals
    for n in (2, 3, 4, 5, 255, 256, 511, 512):
        cases.window("small", [(0, n - 1), (1, 1)])
        cases.window("small", [(PRICE_MIN, n - 1), (PRICE_MIN + 1, 1)])
        cases.window("small", [(PRICE_MAX, 1), (PRICE_MAX - 1, n - 1)])

    # Mean halves, rounded up on both signs
    for n in (2, 4, 512):
        for total in (-3, -1, 1, 3):
            if abs(total) < n:
                    cases.window("mean-half", [(0, n - abs(total)), (1 if total > 0 else -1, abs(total))])


def ties(cases):
    rng = cases.rng

    # Pairs of levels in a window of 2^p entries: G / n = n d^2 / 4 with d odd
    # and d^2 of 25 bits, a tie whose lower neighbour is even
    for _ in range(150):
        n = 1 << rng.randint(1, 9)
        d = rng.randrange(4097, 5792, 2) << rng.randint(0, 11)
        low = cases.base_for(d)
        cases.window("tie-even", [(low, n // 2), (low + d, n // 2)])

    # One entry apart: G / n = (n - 1) d^2 / n, a tie whose lower neighbour is odd
    for _ in range(150):
        n, first, last = rng.choice([(4, 2365, 3345), (512, 183, 256)])
        d = rng.randrange(first | 1, last, 2) << rng.randint(0, 12 if n == 4 else 15)
        if d > PRICE_MAX - PRICE_MIN:
            continue
        low = cases.base_for(d)
        cases.window("tie-odd", [(low, n - 1), (low + d, 1)])


def near_ties(cases, wanted=60):
    """G / n just above a tie, inexact only 12 or more bits below the rounding bit."""
    rng = cases.rng
    shapes = [(2, 1), (4, 3), (3, 2), (100, 99), (509, 508), (512, 511)]
    found = Counter()
    for _ in range(400000):
        if sum(found.values()) >= wanted:
            break
        n, alike = rng.choice(shapes)
        d = rng.randint(1 << 12, PRICE_MAX - PRICE_MIN)
        g = alike * d * d
        k = 24 - (g.bit_length() - n.bit_length())
        while True:
            scaled = (g << k) // n if k >= 0 else g // (n << -k)
            if scaled >= 1 << 25:
                k -= 1
            elif scaled < 1 << 24:
                k += 1
            else:
                break
        extended, rest = divmod(g << (k + 12), n) if k + 12 >= 0 else divmod(g, n << -(k + 12))
        if extended & 0x1FFF != 0x1000 or rest == 0:
            continue
        parity = "even" if extended & 0x2000 == 0 else "odd"
        if found[parity] >= wanted // 2:
            continue
        found[parity] += 1
        low = cases.base_for(d)
        cases.window("near-tie", [(low, alike), (low + d, n - alike)])


def crossings(cases):
    """Windows of two levels whose G / n lies within half an ulp below a power of two."""
    rng = cases.rng
    found = Counter()
    for exponent in range(16, 56):
        bound = Fraction(2) ** exponent
        lowest = bound * (1 - Fraction(1, 1 << 25))
        for n in list(range(2, 64)) + rng.sample(range(64, 513), 120):
            if found[exponent] >= 3:
                break
            for a in range(1, n // 2 + 1):
                b = n - a
                # G / n = a b d^2 / n
                target = lowest * n / (a * b)
                d = int(target ** 0.5) - 2
                while d * d < target:
                    d += 1
                if d > PRICE_MAX - PRICE_MIN or Fraction(a * b * d * d, n) >= bound:
                    continue
                low = cases.base_for(d)
                cases.window("binade", [(low, a), (low + d, b)])
                found[exponent] += 1
                break
    return found


def random_windows(cases, count):
    rng = cases.rng
    for _ in range(count):
        n = rng.choice([rng.randint(2, 16), rng.randint(2, 512), rng.randint(480, 512)])
        spread = rng.choice([3, 255, 1 << 12, 1 << 20, PRICE_MAX - PRICE_MIN])
        low = cases.base_for(spread)
        prices = Counter(rng.randint(low, low + spread) for _ in range(n))
        cases.window("random", list(prices.items()))


def walks(cases, steps):
    """Sliding windows run through the model's Window2, results from its update block."""
    rng = cases.rng
    window = stats.Window2()
    entries = []
    level = 0
    for step in range(steps):
        if step % 1000 == 0:
            level = rng.randint(PRICE_MIN + 4096, PRICE_MAX - 4096)
        if entries and (len(entries) == stats.RING_DEPTH or rng.random() < 0.45):
            window.remove(entries.pop(0))
        else:
            price = min(max(level + rng.randint(-3000, 3000), PRICE_MIN), PRICE_MAX)
            entry = stats.Entry2(step, price, 0, 0)
            window.insert(entry)
            entries.append(entry)
        block = update.block2(window, False)
        cases.add("walk", window.n, window.sum_price, window.sum_square,
                  ((block >> 32) & 0xFFFFFFFF, block & 0x7FFFFFFF))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=6000)
    parser.add_argument("--walk", type=int, default=6000)
    args = parser.parse_args()

    cases = Cases(args.seed)
    corners(cases)
    ties(cases)
    near_ties(cases)
    found = crossings(cases)
    random_windows(cases, args.random)
    walks(cases, args.walk)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(cases.lines) + "\n")
    print(f"divider_cases: {len(cases.lines)} cases in {args.out}")
    print("divider_cases: " + ", ".join(f"{kind} {count}" for kind, count in cases.kinds.items()))
    print(f"divider_cases: ties rounded up {cases.ties['up']}, down {cases.ties['down']}, "
          f"rounded up to a power of two {cases.crossings}, binades "
          f"2^{min(found)} to 2^{max(found)}" if found else "divider_cases: no binade case found")
    if not (cases.ties["up"] and cases.ties["down"] and cases.crossings):
        print("divider_cases: FAIL, a rounding corner has no case")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
