# Statistics arithmetic and event sequence

import random

import pytest

from conftest import load_case, number

from lsws_model import stats


# Restate the Welford steps independently
def exponent(k):
    return k.bit_length() - 1


def reciprocal(k):
    return ((1 << (17 + exponent(k))) + k) // (2 * k)


def sat34(value):
    return max(-(1 << 33), min((1 << 33) - 1, value))


def clamp64(value):
    return max(0, min((1 << 64) - 1, value))


def spec_step(sign, k, mean, m2, price):
    scaled = price << 10
    d = scaled - mean
    e = exponent(k)
    delta = (d * reciprocal(k) + (1 << (15 + e))) >> (16 + e)
    new_mean = sat34(mean + sign * delta)
    term = (d * (scaled - new_mean) + (1 << 11)) >> 12
    return new_mean, clamp64(m2 + sign * term)


def spec_insert(n, mean, m2, price):
    return spec_step(1, n + 1, mean, m2, price)


def spec_remove(n, mean, m2, price):
    if n == 1:
        return 0, 0
    return spec_step(-1, n - 1, mean, m2, price)


def subset_mismatches(expected, actual, path=""):
    """List every field of expected that differs in actual."""
    if isinstance(expected, dict):
        found = []
        for key, value in expected.items():
            if key not in actual:
                found.append(f"{path}{key} missing")
            else:
                found += subset_mismatches(value, actual[key], f"{path}{key}.")
        return found
    return [] if expected == actual else [f"{path[:-1]}: expected {expected}, got {actual}"]


def events_by_seq(result):
    return {event["seq"]: event for event in result["events"]}


# Step functions
@pytest.mark.parametrize("sequence", load_case("stats-welford-steps.json")["sequences"],
                         ids=lambda sequence: sequence["name"])
def test_welford_steps(sequence):
    mean = m2 = 0
    for position, step in enumerate(sequence["steps"]):
        function = stats.insert_step if step["op"] == "insert" else stats.remove_step
        mean, m2 = function(step["n"], mean, m2, step["price"])
        print(f"{sequence['name']} step {position}: {step['op']} {step['price']} "
              f"into n={step['n']} gives M={mean} Q={m2}")
        assert (mean, m2) == (step["mean"], step["m2"]), f"step {position}"


def test_steps_follow_rules_on_random_input():
    generator = random.Random(7)
    price_range = (-(1 << 23), (1 << 23) - 1)
    mismatches = []
    for trial in range(20000):
        n = generator.randrange(0, 512) if trial % 2 else generator.randrange(1, 513)
        price = generator.choice([generator.randint(*price_range), generator.randint(-4, 4),
                                  price_range[0], price_range[1]])
        mean = generator.choice([generator.randint(-(1 << 33), (1 << 33) - 1),
                                 price << 10, (price << 10) + generator.randint(-2000, 2000)])
        mean = sat34(mean)
        m2 = generator.choice([generator.randrange(0, 1 << 64), generator.randrange(0, 1 << 20),
                               (1 << 64) - 1 - generator.randrange(0, 1 << 40), 0])
        if trial % 2:
            got, want = stats.insert_step(n, mean, m2, price), spec_insert(n, mean, m2, price)
        else:
            got, want = stats.remove_step(n, mean, m2, price), spec_remove(n, mean, m2, price)
        if tuple(got) != want:
            mismatches.append((trial, n, mean, m2, price, got, want))
    print(f"20000 random steps, {len(mismatches)} mismatches")
    assert not mismatches, mismatches[:5]


def test_horizon_validity():
    cases = [
        ((1, 2, 4, 8), True),
        ((1000, 10000, 100000, 1000000), True),
        ((4, 8, 16, (1 << 22) - 1), True),
        ((0, 8, 16, 32), False),
        ((5, 8, 16, 32), False),
        ((4, 8, 15, 32), False),
        ((4, 8, 16, 31), False),
        ((4, 8, 16, 1 << 22), False),
        (((1 << 20), (1 << 21), (1 << 22) - 2, (1 << 22) - 1), False),
    ]
    for horizons, valid in cases:
        print(f"horizons {horizons}: expected {'valid' if valid else 'refused'}")
        assert stats.valid_horizons(horizons) == valid, horizons


# Event sequence through the scenario runner
def check_events(result, expected_events):
    events = events_by_seq(result)
    problems = []
    for expected in expected_events:
        event = events.get(expected["seq"])
        if event is None:
            problems.append(f"seq {expected['seq']} not delivered")
            continue
        for key in ("latency", "update"):
            if key in expected and event.get(key) != expected[key]:
                problems.append(f"seq {expected['seq']} {key}: expected {expected[key]}, "
                                f"got {event.get(key)}")
        for key in ("work", "schedule"):
            if key in expected:
                problems += [f"seq {expected['seq']} {key} {text}"
                             for text in subset_mismatches(expected[key], event.get(key, {}))]
    return problems


def check_counters(result, expected):
    return [f"counter {name}: expected {value}, got {result['counters'].get(name)}"
            for name, value in expected.items() if result["counters"].get(name) != value]


def test_evict_all(run_scenario):
    case = load_case("stats-evict-all.json")
    result = run_scenario(case["scenario"])
    problems = check_events(result, case["expect"]["events"])
    for position, expected in enumerate(case["expect"]["snapshots"]):
        problems += [f"snapshot {position} {text}"
                     for text in subset_mismatches(expected, result["snapshots"][position])]
    print("\n".join(problems) or "evict-all: every event and snapshot as derived")
    assert not problems


def test_timestamp_clamp(run_scenario):
    case = load_case("stats-clamp.json")
    result = run_scenario(case["scenario"])
    problems = check_events(result, case["expect"]["events"])
    for position, expected in enumerate(case["expect"]["snapshots"]):
        problems += [f"snapshot {position} {text}"
                     for text in subset_mismatches(expected, result["snapshots"][position])]
    problems += check_counters(result, case["expect"]["counters"])
    print("\n".join(problems) or "clamp: every event, snapshot and counter as derived")
    assert not problems


def test_horizon_change(run_scenario):
    case = load_case("stats-horizon-change.json")
    result = run_scenario(case["scenario"])
    expect = case["expect"]
    problems = []
    values = [read["value"] for read in result["reads"]]
    if values != expect["reads"]:
        problems.append(f"reads: expected {expect['reads']}, got {values}")
    for position, expected in enumerate(expect["snapshots"]):
        snapshot = result["snapshots"][position]
        for key in ("last_seq", "last_ts", "head", "forced_out"):
            if key in expected and snapshot[key] != expected[key]:
                problems.append(f"snapshot {position} {key}: expected {expected[key]}, "
                                f"got {snapshot[key]}")
        counts = [horizon["n"] for horizon in snapshot["horizons"]]
        if counts != expected["n"]:
            problems.append(f"snapshot {position} n: expected {expected['n']}, got {counts}")
        if expected.get("zero"):
            for h, horizon in enumerate(snapshot["horizons"]):
                if any(horizon[key] for key in ("n", "sum_volume", "sum_flow", "mean", "m2")):
                    problems.append(f"snapshot {position} horizon {h} not cleared: {horizon}")
    problems += check_events(result, expect["events"])
    problems += check_counters(result, expect["counters"])
    print("\n".join(problems) or "horizon change: refusals, apply and clear as derived")
    assert not problems


def test_walk(run_scenario):
    case = load_case("stats-walk.json")
    result = run_scenario(case["scenario"])
    problems = check_events(result, case["expect"]["events"])
    problems += [f"snapshot {text}"
                 for text in subset_mismatches(case["expect"]["snapshot"], result["snapshots"][0])]
    print("\n".join(problems) or "walk: removals, latency and windows as derived")
    assert not problems


def ring_overflow_scenario(case):
    identifier = number(case["id"])
    records = []
    for i in range(1, case["events"] + 1):
        records.append({"id": identifier, "seq": i, "volume": i,
                        "flow": i if i % 2 == 0 else -i, "price": 1000, "ts": 10 * i})
    size = case["records_per_frame"]
    frames = [{"time": 100 + 1000 * f, "records": records[start:start + size]}
              for f, start in enumerate(range(0, len(records), size))]
    last_time = frames[-1]["time"]
    return {"map": [{"id": identifier, "index": case["index"], "horizon": case["horizon"]}],
            "ports": {"a": frames, "b": []},
            "snapshots": [{"time": last_time + 100, "index": case["index"]}]}


def test_ring_overflow(run_scenario):
    case = load_case("stats-ring-overflow.json")
    expect = case["expect"]
    result = run_scenario(ring_overflow_scenario(case))
    events = events_by_seq(result)
    problems = []
    for seq, expected in ((513, expect["last"]), (512, expect["event_512"])):
        event = events.get(seq, {})
        problems += [f"seq {seq} {text}" for text in subset_mismatches(expected, event)]
    if events.get(1, {}).get("update") != expect["event_1_update"]:
        problems.append(f"seq 1 update {events.get(1, {}).get('update')}")
    others = [seq for seq in range(1, 513) if events.get(seq, {}).get("latency") != expect["latency_others"]]
    if others:
        problems.append(f"latency not {expect['latency_others']} for seq {others[:10]}")
    for seq, slot in expect["slots"].items():
        if events.get(int(seq), {}).get("slot") != slot:
            problems.append(f"seq {seq} slot {events.get(int(seq), {}).get('slot')}, expected {slot}")
    flagged = [seq for seq, event in events.items() if event["work"]["overflow"] and seq != 513]
    if flagged:
        problems.append(f"overflow flagged on {flagged[:10]}")
    problems += [f"snapshot {text}" for text in subset_mismatches(expect["snapshot"], result["snapshots"][0])]
    problems += check_counters(result, expect["counters"])
    print("\n".join(problems) or "ring overflow: forced out once, windows as derived")
    assert not problems
