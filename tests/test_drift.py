# Drift of the fixed-point statistics against exact arithmetic

import random
from fractions import Fraction

import pytest

from conftest import load_case

from lsws_model import stats

CASE = load_case("stats-drift.json")
RING = 512


class ExactWindows:
    """Windows of one instrument with exact sums, kept from the event rules."""

    def __init__(self, horizons):
        self.horizons = horizons
        self.entries = []
        self.start = [0] * 4
        self.sums = [[0, 0, 0, 0] for _ in range(4)]

    def event(self, ts, price, volume, flow):
        self.entries.append((ts, price, volume, flow))
        for h in range(4):
            self.sums[h][0] += price
            self.sums[h][1] += price * price
            self.sums[h][2] += volume
            self.sums[h][3] += flow
            oldest = max(0, len(self.entries) - RING)
            while self.start[h] < oldest or ts - self.entries[self.start[h]][0] >= self.horizons[h]:
                _, old_price, old_volume, old_flow = self.entries[self.start[h]]
                self.sums[h][0] -= old_price
                self.sums[h][1] -= old_price * old_price
                self.sums[h][2] -= old_volume
                self.sums[h][3] -= old_flow
                self.start[h] += 1

    def window(self, h):
        n = len(self.entries) - self.start[h]
        s1, s2, volume, flow = self.sums[h]
        return n, Fraction(s1, n), Fraction(s2) - Fraction(s1 * s1, n), volume, flow


def events_of(profile, generator):
    ts, price = 1000, profile.get("start", 0)
    for _ in range(CASE["events_per_profile"]):
        if profile["gap"] == "bursts":
            gap = (round(generator.expovariate(1 / profile["gap_mean"]))
                   if generator.random() < 0.1 else generator.randint(0, 3))
        else:
            gap = round(generator.expovariate(1 / profile["gap_mean"]))
        ts += gap
        if profile["price"] == "walk":
            price += generator.randint(-3, 3)
        else:
            price = generator.randint(profile["low"], profile["high"])
        yield ts, price, generator.randint(0, 4095), generator.randint(-2048, 2047)


@pytest.mark.parametrize("profile_number", range(len(CASE["profiles"])),
                         ids=[profile["name"] for profile in CASE["profiles"]])
def test_drift_within_stated_figures(profile_number):
    profile = CASE["profiles"][profile_number]
    generator = random.Random(CASE["seed"] + profile_number)
    horizons = CASE["horizons"]
    model = stats.Statistics(instruments=1)
    for h, value in enumerate(horizons):
        model.write_shadow(h, value)
    assert model.apply_shadow()
    exact = ExactWindows(horizons)
    worst_m2 = worst_mean = Fraction(0)
    problems = []
    for seq, (ts, price, volume, flow) in enumerate(events_of(profile, generator), start=1):
        model.event(0, ts, seq, price, volume, flow)
        exact.event(ts, price, volume, flow)
        snapshot = model.snapshot(0)
        for h in range(4):
            got = snapshot["horizons"][h]
            n, mean, m2, sum_volume, sum_flow = exact.window(h)
            if (got["n"], got["sum_volume"], got["sum_flow"]) != (n, sum_volume, sum_flow):
                problems.append(f"seq {seq} horizon {h}: n/sums {got['n']}, {got['sum_volume']}, "
                                f"{got['sum_flow']}, exact {n}, {sum_volume}, {sum_flow}")
            worst_m2 = max(worst_m2, abs(Fraction(got["m2"], 256) - m2))
            worst_mean = max(worst_mean, abs(Fraction(got["mean"], 1024) - mean))
        if len(problems) > 5:
            break
    print(f"{profile['name']}: {seq} events, M2 max difference {float(worst_m2):.4g} "
          f"(figure {profile['m2_bound']:.4g}), mean max difference {float(worst_mean):.4g} "
          f"(figure {profile['mean_bound']})")
    assert not problems, "\n".join(problems)
    assert worst_m2 <= Fraction(profile["m2_bound"])
    assert worst_mean <= Fraction(profile["mean_bound"])
