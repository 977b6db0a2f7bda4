# Bounded-work lane schedule (revision 2)

import importlib.util
import json
import random
import struct
import sys
from fractions import Fraction

import pytest

from conftest import CASES, ROOT, load_case

from lsws_model import drift, feed, line, scenario, slots, stats, update, wheel

WHEEL_CASES = load_case("wheel-cases.json")
LAP_CASE = load_case("slot-lap.json")
POWER_ON = (1000, 10000, 100000, 1000000)
NARROW = (100, 1000, 4000, 8000)
DELAY_BOUND = line.delay_bound()
RECORDS_BOUND = line.records_bound()


def generator_module():
    """scripts/scenario.py, which writes the top-level cases from the model."""
    spec = importlib.util.spec_from_file_location("case_generator", ROOT / "scripts" / "scenario.py")
    module = importlib.util.module_from_spec(spec)
    sys.modules[spec.name] = module
    spec.loader.exec_module(module)
    return module


def records_of(case) -> list:
    """Feed records of a generated case, in sequence order, from port A."""
    records = {}
    for arrival in case.scenario["ports"]["a"]:
        for record in feed.parse_feed_frame(bytes.fromhex(arrival["frame"])).records:
            records[record.seq] = record
    return [records[seq] for seq in sorted(records)]


def run_events(statistics, events):
    """Apply (index, record) pairs; return the lane cycles and the works."""
    costs, works = [], []
    for index, record in events:
        values = feed.saturate(record)
        work = statistics.event(index, record.ts, record.seq, values.price,
                                values.volume, values.flow)
        costs.append(wheel.WHEEL * work.plan.wheels)
        works.append(work)
    return costs, works


def with_horizons(horizons):
    statistics = stats.Statistics(revision=2)
    for h, value in enumerate(horizons):
        statistics.write_shadow(h, value)
    assert statistics.apply_shadow()
    return statistics


def prime(instrument, base, horizon=1_000_000):
    """511 entries a tick apart and one just inside H_3, built without events."""
    for k, ts in enumerate([base + k for k in range(511)] + [base + horizon - 1000]):
        entry = stats.Entry2(ts, 100_000 + k % 7 - 3, 5, -2)
        instrument.ring[instrument.head] = entry
        instrument.head = (instrument.head + 1) % stats.RING_DEPTH
        for window in instrument.windows:
            window.insert(entry)
    instrument.last_ts = base + horizon - 1000


def check_line(costs, label, **stalls):
    result = line.simulate(costs, **stalls)
    print(f"{label}: {result.records} records, largest buffer {result.occupancy} of "
          f"{line.BUFFER}, largest delay {result.delay} of {DELAY_BOUND} cycles")
    assert not result.lost
    assert result.delay <= DELAY_BOUND
    assert result.occupancy <= RECORDS_BOUND
    return result


GAP_AND_SWEEP = {"sweeps": [1], "stalls": {0: line.GAP_TIME_MAX}}


# Hand-worked events

@pytest.mark.parametrize("case", WHEEL_CASES["cases"], ids=lambda case: case["name"])
def test_wheel_case(case):
    plan = wheel.plan_of([tuple(w) for w in case["works"]], case["allowed"])
    print(f"{case['name']}: wheels {plan.wheels}, removed {plan.removed}, lag {plan.lag}, "
          f"L {plan.latency}")
    assert plan.wheels == case["wheels"]
    assert plan.removed == case["removed"]
    assert plan.lag == case["lag"]
    assert plan.latency == case["latency"]
    if "window" in case:
        assert plan.window == case["window"]


# Work of any one event

def test_event_work_is_bounded():
    generator = random.Random(7)
    largest = 0
    for trial in range(1000):
        credit = generator.randint(0, wheel.CREDIT_MAX)
        works = []
        for h in range(4):
            n = generator.choice([0, 1, 2, 3, 5, 40, 200, 512])
            kind = generator.random()
            if kind < 0.2 and n:
                works.append((n, 0, False, True))
            elif kind < 0.3 and n == 512:
                works.append((n, 0, True, False))
            else:
                works.append((n, generator.randint(0, n), False, False))
        allowed = wheel.wheels_allowed(credit)
        plan = wheel.plan_of(works, allowed)
        assert wheel.MIN_WHEELS <= plan.wheels <= allowed
        assert wheel.WHEEL * plan.wheels <= credit + wheel.ALLOWANCE
        for h, (n, due, forced, evict_all) in enumerate(works):
            # The next event finds every register final and the unit free
            assert plan.window[h] <= wheel.WHEEL * plan.wheels + wheel.DECIDE[h]
            assert plan.insert[h] <= wheel.WHEEL * plan.wheels
            assert forced or evict_all or plan.removed[h] <= due
            if plan.lag[h]:
                assert plan.wheels == allowed, "lag without a credit cut"
        assert plan.latency <= wheel.WHEEL * plan.wheels + 14
        largest = max(largest, plan.latency)
    most = wheel.wheels_allowed(wheel.CREDIT_MAX)
    print(f"1000 random events: longest L {largest}, bound {wheel.WHEEL * most + 14}")
    assert largest <= wheel.WHEEL * most + 14


def test_credit_bounds_every_run_of_events():
    statistics = stats.Statistics(revision=2, instruments=64)
    base = 10_000_000
    for index in range(0, 64, 4):
        prime(statistics.instrument(index), base)
    events = [(4 * (k % 16), feed.Record(1, k, 1, 0, 100_000, base + 1_000_000 + 600 + k))
              for k in range(200)]
    costs, _ = run_events(statistics, events)
    balance = wheel.CREDIT_MAX
    for cost in costs:
        balance = min(wheel.CREDIT_MAX, balance + wheel.ALLOWANCE - cost)
        assert balance >= 0
    for first in range(len(costs)):
        total = 0
        for last in range(first, len(costs)):
            total += costs[last]
            assert total <= wheel.ALLOWANCE * (last - first + 1) + wheel.CREDIT_MAX


# S1 and a feed that falls silent

def prime_h3(instrument, base, horizon=1_000_000):
    """The state that the priming events of S1 leave: 512 entries in horizon 3,
    the newest one alone in the other horizons."""
    prime(instrument, base, horizon)
    for h, window in enumerate(instrument.windows[:3]):
        while window.n > 1:
            window.remove(instrument.entry(h, 0))


def test_s1_as_stated_has_no_lag():
    statistics = stats.Statistics(revision=2)
    base = 10_000_000
    indices = [0, 4, 8, 12]
    for index in indices:
        prime_h3(statistics.instrument(index), base)
    events = [(index, feed.Record(1, k, 1, 0, 100_000, base + 1_000_600 + k))
              for k, index in enumerate(indices)]
    events += [(4 * (k % 64) + 1, feed.Record(1, 4 + k, 1, 0, 100_000, base + 1_000_700 + 30 * k))
               for k in range(40 * line.RECORDS)]
    costs, works = run_events(statistics, events)
    print(f"S1 as stated: walks of {[w.removals[3] for w in works[:4]]} entries in "
          f"{[c // wheel.WHEEL for c in costs[:4]]} wheels, "
          f"{sum(1 for w in works if any(w.lag))} events lag")
    assert [w.removals[3] for w in works[:4]] == [511] * 4
    assert not any(any(w.lag) for w in works)
    check_line(costs, "S1 as stated")
    check_line(costs, "S1 as stated after a gap wait and a sweep", **GAP_AND_SWEEP)


def test_duplicates_of_a_lagging_copy():
    """B one frame behind A: as built its 44 duplicates take 88 cycles ahead of
    the first delivery of each frame, after a gap wait, a sweep and S1."""
    statistics = stats.Statistics(revision=2)
    base = 10_000_000
    for index in (0, 4, 8, 12):
        prime_h3(statistics.instrument(index), base)
    events = [(index, feed.Record(1, k, 1, 0, 100_000, base + 1_000_600 + k))
              for k, index in enumerate((0, 4, 8, 12))]
    events += [(4 * (k % 64) + 1, feed.Record(1, 4 + k, 1, 0, 100_000, base + 1_000_700 + 30 * k))
               for k in range(20 * line.RECORDS)]
    costs, _ = run_events(statistics, events)
    duplicates = {k: 2 * line.RECORDS for k in range(0, len(costs), line.RECORDS)}
    duplicates[0] += line.GAP_TIME_MAX
    fixed = check_line(costs, "duplicates popped with deliveries", **GAP_AND_SWEEP)
    as_built = line.simulate(costs, sweeps=[1], stalls=duplicates)
    print(f"duplicates popped first: largest buffer {as_built.occupancy}, "
          f"largest delay {as_built.delay} of {DELAY_BOUND + 2 * line.RECORDS} cycles")
    assert not as_built.lost and as_built.delay <= DELAY_BOUND + 2 * line.RECORDS
    assert as_built.delay > fixed.delay


@pytest.mark.parametrize("primed", [16, 512])
def test_s1_primed_lane(primed):
    statistics = stats.Statistics(revision=2)
    base = 10_000_000
    indices = [4 * k for k in range(primed)]
    for index in indices:
        prime(statistics.instrument(index), base)
    events = []
    ts = base + 1_000_000 + 600
    for _ in range(2):
        for index in indices:
            events.append((index, feed.Record(1, len(events), 1, 0, 100_000, ts)))
            ts += 30
    costs, works = run_events(statistics, events)
    lagging = sum(1 for work in works if work.lag[3])
    print(f"S1 with {primed} primed instruments: {lagging} of {len(works)} events leave "
          f"horizon 3 lagging, largest lag {max(work.lag[3] for work in works)}")
    assert sum(1 for work in works if work.lag[3]) >= len(works) - 8
    check_line(costs, f"S1 {primed}")
    check_line(costs, f"S1 {primed} after a gap wait and a sweep", **GAP_AND_SWEEP)


def test_feed_silent_for_most_of_h3():
    statistics = stats.Statistics(revision=2)
    base = 10_000_000
    indices = list(range(0, 2048, 8))
    for index in indices:
        prime(statistics.instrument(index), base)
    quiet = base + 1_000_000 - 1000 + 900_000
    events = [(index, feed.Record(1, k, 1, 0, 100_000, quiet + k))
              for k, index in enumerate(indices * 2)]
    costs, works = run_events(statistics, events)
    first = works[:len(indices)]
    assert all(work.evict_all[:3] == [True] * 3 for work in first)
    assert all(work.due[3] == 511 for work in first)
    print(f"silent feed: {len(indices)} instruments, {sum(any(w.lag) for w in works)} of "
          f"{len(works)} events lag")
    check_line(costs, "silent feed")


# Bursts then sparse events of any length, one instrument at the full line

@pytest.mark.parametrize("horizons", ["power-on", "narrow"])
def test_burst_then_sparse_any_length(horizons):
    for length in (44, 100, 128, 200, 256, 511):
        statistics = with_horizons(POWER_ON if horizons == "power-on" else NARROW)
        ts = 2000
        events = []
        for k in range(4 * length + 2 * line.RECORDS):
            ts += 1 if k % (2 * length) < length else 66
            events.append((5, feed.Record(1, k, 1, 0, 100_000 + k % 7, ts)))
        costs, works = run_events(statistics, events)
        lagging = sum(1 for work in works if any(work.lag))
        print(f"bursts of {length}, {horizons} horizons: {sum(costs) / len(costs):.2f} "
              f"cycles per event, {lagging} events lag")
        assert lagging == 0
        check_line(costs, f"bursts of {length} {horizons}")


# R1, R5 and the committed and long cases

@pytest.fixture(scope="module")
def r1_segments():
    case = generator_module().case_r1(1)
    records = {record.seq: record for record in records_of(case)}
    return [(item["name"], [records[s] for s in range(item["first_seq"], item["last_seq"] + 1)])
            for item in case.offline["segments"]]


# Events that lag, and the largest lag of each horizon
EXPECTED_R1_LAG = {
    ("power-on", "poisson"): (0, [0, 0, 0, 0]), ("power-on", "paired"): (0, [0, 0, 0, 0]),
    ("power-on", "bunched"): (0, [0, 0, 0, 0]), ("power-on", "burst_sparse"): (0, [0, 0, 0, 0]),
    ("narrow", "poisson"): (0, [0, 0, 0, 0]), ("narrow", "paired"): (0, [0, 0, 0, 0]),
    ("narrow", "bunched"): (0, [0, 0, 0, 0]), ("narrow", "burst_sparse"): (0, [0, 0, 0, 0]),
}


@pytest.mark.parametrize("horizons", ["power-on", "narrow"])
def test_r1_patterns(r1_segments, horizons):
    for name, records in r1_segments:
        statistics = with_horizons(POWER_ON if horizons == "power-on" else NARROW)
        costs, works = run_events(statistics, [(5, record) for record in records])
        lagging = sum(1 for work in works if any(work.lag))
        largest = [max(work.lag[h] for work in works) for h in range(4)]
        print(f"R1 {name}, {horizons} horizons: {len(works)} events, "
              f"{sum(costs) / len(costs):.2f} cycles each, {lagging} lag, largest {largest}")
        check_line(costs, f"R1 {name} {horizons}")
        assert (lagging, largest) == EXPECTED_R1_LAG[(horizons, name)]


def test_r5_horizon_change_at_full_line():
    case = generator_module().case_r5(1)
    records = records_of(case)
    index_of = {item["id"]: item["index"] for item in case.instruments}
    statistics = stats.Statistics(revision=2)
    change = 40 * line.RECORDS
    costs, works = run_events(statistics, [(index_of[r.id], r) for r in records[:change]])
    for h, value in enumerate(case.offline["horizons"]):
        statistics.write_shadow(h, value)
    assert statistics.apply_shadow()
    more, works_after = run_events(statistics, [(index_of[r.id], r) for r in records[change:]])
    lagging = sum(1 for work in works + works_after if any(work.lag))
    print(f"R5: {len(records)} events, change after {change}, {lagging} lag")
    assert lagging == 0
    check_line(costs + more, "R5", sweeps=[change])


def device_lag(body) -> tuple:
    result = scenario.run(json.loads(json.dumps(body)), revision=2)
    mapped = [e for e in result["events"] if e["mapped"]]
    flagged = sum(1 for e in mapped if e["work"]["lag"][e["horizon"]] > 0)
    assert result["counters"]["lagging_updates"] == flagged
    return len(mapped), sum(1 for e in mapped if any(e["work"]["lag"])), flagged


@pytest.mark.parametrize("name", ["top-short", "top-arbiter", "top-resets"])
def test_committed_cases_do_not_lag(name):
    with open(CASES / f"{name}.json") as handle:
        body = json.load(handle)["scenario"]
    updates, lagging, flagged = device_lag(body)
    print(f"{name}: {updates} updates, {lagging} events lag")
    assert lagging == 0


@pytest.mark.parametrize("name,expected", [("r1", (0, 0)), ("r3", (0, 0)), ("r4", (0, 0)),
                                           ("s1", (0, 0))])
def test_long_cases_lag(name, expected):
    case = generator_module().CASES[name](1)
    updates, lagging, flagged = device_lag(case.to_json("test")["scenario"])
    print(f"{name}: {updates} updates, {lagging} events lag, {flagged} updates flagged")
    assert (lagging, flagged) == expected


# Update format and arithmetic

def test_update_carries_exact_mean_and_lag_flag():
    window = stats.Window2()
    for price in (0, 0, 1):
        window.insert(stats.Entry2(0, price, 0, 0))
    assert window.mean8 == 85
    assert (window.g, window.sum_square, window.m2) == (2, 1, Fraction(2, 3))
    data = update.update_bytes2(update.Flags(), 3, 9, 1, window, True)
    _, block = struct.unpack(">QQ", data)
    assert block >> 32 == 85
    assert block >> 31 & 1 == 1
    assert block & 0x7FFFFFFF == struct.unpack(">I", struct.pack(">f", 2 / 3))[0]

    # Inserting 0, 0 and 1 and removing the 1 leaves the mean exactly 0
    window.remove(stats.Entry2(0, 1, 0, 0))
    assert window.mean8 == 0 and window.n == 2


@pytest.mark.parametrize("pattern", sorted(drift.BOUND_PATTERNS))
def test_m2_exact_short_run(pattern):
    result = drift.bound_run(pattern, 20_000, seed=3, report=10_000_000)
    assert result["worst"] == 0


def test_m2_check_sees_a_wrong_m2(monkeypatch):
    """The drift check fails on a removal step that is one unit of G high."""
    def insert(n, total, g, price):
        return g + (g + (n * price - total) ** 2) // n if n else 0

    def remove(n, total, g, price):
        return g - (g + (n * price - total) ** 2) // n + 1 if n > 1 else 0

    monkeypatch.setattr(stats, "insert_g", insert)
    monkeypatch.setattr(stats, "remove_g", remove)
    monkeypatch.setattr(stats.Window2, "check", lambda self: None)
    result = drift.bound_run("middle", 2000, seed=3, report=10_000_000)
    print(f"planted: largest error {float(result['worst']):.3g}, "
          f"{float(result['ratio']):.3g} of n/16")
    assert result["ratio"] > 1


def exact_m2(prices):
    n, total = len(prices), sum(prices)
    return Fraction(n * sum(p * p for p in prices) - total * total, n)


def test_m2_exact_at_both_ends_of_the_range():
    low, high = feed.PRICE_MIN, feed.PRICE_MAX
    window = stats.Window2()
    for price in (low, high, high):
        window.insert(stats.Entry2(0, price, 0, 0))
    print(f"{{{low}, {high}, {high}}}: M2 {float(window.m2)}")
    assert window.m2 == exact_m2([low, high, high])

    # A 16-entry window of saturated prices over 1,000 events
    generator = random.Random(5)
    window, held = stats.Window2(), []
    for _ in range(1000):
        price = generator.choice((low, high)) - generator.randint(0, 2) * generator.choice((1, -1))
        price = min(max(price, low), high)
        if len(held) == 16:
            window.remove(stats.Entry2(0, held.pop(0), 0, 0))
        window.insert(stats.Entry2(0, price, 0, 0))
        held.append(price)
        assert window.m2 == exact_m2(held)
    assert window.sum_square < 1 << 56 and abs(window.sum_price) <= 1 << 32


def test_m2_exact_on_paired_prices():
    """Bid-ask pairs 67 ticks apart with prices p and p +- 14, horizon 0 of 600 ticks."""
    result = drift.bound_run("paired", 40_000, seed=1, report=10_000_000)
    assert result["smallest_n"][0] == 17
    assert result["worst"] == 0


# Timing of forwarding, macro words and dividers

IDLE = (0, 0, False, False)


def case_plan(works, allowed):
    return wheel.plan_of([tuple(w) for w in works], allowed)


@pytest.mark.parametrize("name,sequence", [
    ("h0 cut, same index next", [(0, 5, 0, [(100, 66, False, False), IDLE, IDLE, IDLE], 3),
                                 (0, 5, 0, [IDLE] * 4, 3)]),
    ("h1 cut, same index next", [(0, 5, 1, [IDLE, (100, 66, False, False), IDLE, IDLE], 3),
                                 (0, 5, 1, [IDLE] * 4, 3)]),
    ("h3 cut, then two events on another index", [
        (0, 1, 3, [IDLE, IDLE, IDLE, (100, 66, False, False)], 4),
        (0, 2, 0, [IDLE] * 4, 3), (0, 2, 0, [IDLE] * 4, 3)]),
    ("h0 cut, then two idle events", [(0, 1, 0, [(100, 66, False, False), IDLE, IDLE, IDLE], 3),
                                      (0, 2, 0, [IDLE] * 4, 3), (0, 3, 0, [IDLE] * 4, 3)]),
])
def test_forwarding_and_dividers(name, sequence):
    events = [(lane, index, chosen, case_plan(works, allowed))
              for lane, index, chosen, works, allowed in sequence]
    problems = wheel.lane_hazards(events)
    print(f"{name}: {problems or 'no hazard'}")
    assert problems == []


def test_forwarding_check_sees_the_old_rules():
    """Q final 7 cycles after the insertion and read from its macro, divides from the insertion."""
    cut = case_plan([(100, 66, False, False), IDLE, IDLE, IDLE], 3)
    idle = case_plan([IDLE] * 4, 3)
    old_q = wheel.lane_hazards([(0, 5, 0, cut), (0, 5, 0, idle)], sum_final=7, forward=False)
    old_divide = wheel.lane_hazards([(0, 1, 0, cut), (0, 2, 0, idle), (0, 3, 0, idle)],
                                    divide_at="insert")
    print(f"old Q timing: {old_q}; dividers from the insertion: {old_divide}")
    assert "event 1 horizon 0: M2 macro read before its write" in old_q
    assert "event 2: divider 0 of lane 0 busy or late" in old_divide


def test_forwarding_over_bursts():
    statistics = with_horizons(NARROW)
    ts, sequence = 2000, []
    for k in range(2000):
        ts += 1 if k % 256 < 128 else 66
        work = statistics.event(5, ts, k, 100_000, 1, 0)
        sequence.append((1, 5, 3, work.plan))
    problems = wheel.lane_hazards(sequence)
    print(f"one instrument, bursts of 128, narrow horizons: {len(problems)} hazards")
    assert problems == []


# Epoch bits of a window that lags

def test_epoch_written_with_the_window_word():
    """Horizon 3 of 1,000,000 ticks, c0 removed across a 2^24 boundary."""
    horizon = 1_000_000
    new_c0 = (1 << 24) + 100
    t = (1 << 24) + 600_000
    stale, current = 0, new_c0 >> 24 & 0x7F
    ts = new_c0 & 0xFFFFFF
    print(f"age with the epoch of the old c0 {(t - (stale << 24 | ts)) % (1 << 31)}, "
          f"with its own {(t - (current << 24 | ts)) % (1 << 31)}")
    assert stats.due31(t, ts, stale, horizon)
    assert not stats.due31(t, ts, current, horizon)


# Lap bit of the update slot

@pytest.mark.parametrize("lap", [False, True], ids=["as built", "with lap bit"])
def test_late_update_of_a_dropped_frame(lap):
    case = LAP_CASE
    payload = slots.PayloadSlots(lap=lap)
    for step in case["steps"]:
        if step["do"] == "issue":
            payload.issue(step["slot"], step["update"])
        else:
            payload.release_to(step["to"])
    expected = case["with_lap" if lap else "as_built"]
    print(f"lap {lap}: stored {payload.stored}, dropped {payload.dropped}, lost {payload.lost}")
    assert payload.stored == {int(k): v for k, v in expected["stored"].items()}
    assert payload.dropped == expected["dropped"]
    assert payload.lost == expected["lost"]


# Review of the one-lane change

def test_sweep_keeps_the_credit():
    """A gap wait, S1 as stated and a horizon change, then one instrument that
    spends credit: a refill at the sweep would let the busy period spend the
    cap twice and overflow the buffer."""
    statistics = stats.Statistics(revision=2)
    base = 10_000_000
    costs = []
    for k in range(4):
        instrument = statistics.instrument(4 * k)
        prime(instrument, base)
        for h, window in enumerate(instrument.windows[:3]):
            while window.n > 1:
                window.remove(instrument.entry(h, 0))
    for k in range(4):
        work = statistics.event(4 * k, base + 1_000_600 + k, k, 100_000, 1, 0)
        costs.append(wheel.WHEEL * work.plan.wheels)
    before = statistics.credit
    for h, value in enumerate((536, 1072, 2144, 4288)):
        statistics.write_shadow(h, value)
    assert statistics.apply_shadow()
    assert statistics.credit == before
    sweep = len(costs)
    ts = base + 2_000_000
    for k in range(2000):
        if k % 4 == 0:
            ts += 134
        work = statistics.event(5, ts, 4 + k, 100_000 + k % 7, 1, 0)
        costs.append(wheel.WHEEL * work.plan.wheels)
    check_line(costs, "S1 as stated, sweep, then one instrument at the line",
               sweeps=[sweep], stalls={0: line.GAP_TIME_MAX})


def test_walking_horizons_share_the_slots():
    """Four due entries in every horizon: shared walk slots end the event in six
    wheels, and one instrument at the full line with such groups never lags."""
    plan = wheel.plan_of([(16, 4, False, False), (32, 4, False, False),
                          (64, 4, False, False), (128, 4, False, False)], 403)
    print(f"four walks: wheels {plan.wheels}, L {plan.latency}")
    assert plan.wheels == 6
    assert plan.latency == 35
    statistics = with_horizons((536, 1072, 2144, 4288))
    ts, lagging, cycles = 10_000, 0, 0
    for k in range(6000):
        if k % 4 == 0:
            ts += 134
        work = statistics.event(5, ts, k, 100_000 + k % 7, 1, 0)
        lagging += any(work.lag)
        cycles += wheel.WHEEL * work.plan.wheels
    print(f"groups of four every 134 ticks: {cycles / 6000:.2f} cycles per event, "
          f"{lagging} lagging updates")
    assert lagging == 0
    assert cycles / 6000 < 13.4
