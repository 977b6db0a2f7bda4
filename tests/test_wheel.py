# Bounded-work lane schedule (revision 2)

import importlib.util
import json
import random
import struct
import sys

import pytest

from conftest import CASES, ROOT, load_case

from lsws_model import drift, feed, line, scenario, slots, stats, update, wheel

WHEEL_CASES = load_case("wheel-cases.json")
LAP_CASE = load_case("slot-lap.json")
POWER_ON = (1000, 10000, 100000, 1000000)
NARROW = (100, 1000, 4000, 8000)
DELAY_BOUND = ((line.RECORDS - 1) * wheel.ALLOWANCE + wheel.CREDIT_MAX + line.SWEEP + 1000
               + line.ARBITER_DELAY + line.DELIVERY)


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
    return result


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
    for trial in range(3000):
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
            assert plan.insert[h] <= wheel.WHEEL * plan.wheels + wheel.DECIDE[h]
            assert forced or evict_all or plan.removed[h] <= due
            if plan.lag[h]:
                assert plan.wheels == allowed, "lag without a credit cut"
        largest = max(largest, plan.latency)
    most = wheel.wheels_allowed(wheel.CREDIT_MAX)
    print(f"3000 random events: longest L {largest}, bound {wheel.WHEEL * most + 19}")
    assert largest <= wheel.WHEEL * most + 19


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
    assert all(work.lag[3] > 0 for work in works)
    check_line(costs, f"S1 {primed}")
    check_line(costs, f"S1 {primed} after a gap wait and a sweep", sweeps=[1], stalls={0: 1000})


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
    ("narrow", "bunched"): (0, [0, 0, 0, 0]), ("narrow", "burst_sparse"): (175, [0, 0, 36, 44]),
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
                                           ("s1", (53, 19))])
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
    assert window.m2 == 43691
    data = update.update_bytes2(update.Flags(), 3, 9, 1, window, True)
    _, block = struct.unpack(">QQ", data)
    assert block >> 32 == 85
    assert block >> 31 & 1 == 1
    assert block & 0x7FFFFFFF == update.m2_binary32(43691, 16)

    # Inserting 0, 0 and 1 and removing the 1 leaves the mean exactly 0
    window.remove(stats.Entry2(0, 1, 0, 0))
    assert window.mean8 == 0 and window.n == 2


@pytest.mark.parametrize("pattern", sorted(drift.BOUND_PATTERNS))
def test_m2_within_bound_short_run(pattern):
    result = drift.bound_run(pattern, 30_000, seed=3, report=10_000_000)
    assert result["worst"] <= 1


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
