# A/B arbiter outcomes

import pytest

from conftest import load_case

CASE = load_case("arbiter-outcomes.json")
INSTRUMENT = 7


def expand(sequences):
    if isinstance(sequences, dict):
        return list(range(sequences["from"], sequences["to"] + 1))
    if isinstance(sequences, list):
        return sequences
    return [sequences]


def scenario_of(case):
    ports = {"a": [], "b": []}
    for port, time, sequences in case["frames"]:
        records = [{"id": INSTRUMENT, "seq": seq, "volume": 1, "flow": 0, "price": 1,
                    "ts": time + position}
                   for position, seq in enumerate(expand(sequences))]
        ports[port].append({"time": time, "records": records})
    for port in ports:
        ports[port].sort(key=lambda arrival: arrival["time"])
    body = {"map": [{"id": INSTRUMENT, "index": 0, "horizon": 0}], "ports": ports}
    if "liveness" in case:
        body["liveness"] = [{"time": time, "port": port, "event": event}
                            for time, port, event in case["liveness"]]
    return body


def expected_events(case):
    rows = []
    for sequences, port, gap in case["events"]:
        for position, seq in enumerate(expand(sequences)):
            rows.append((seq, port, gap if position == 0 or gap is None else False))
    return rows


@pytest.mark.parametrize("case", CASE["cases"], ids=lambda case: case["name"])
def test_outcome(case, run_scenario):
    result = run_scenario(scenario_of(case))
    problems = []

    # Compare the delivered stream
    want = expected_events(case)
    got = [(event["seq"], event["port"], event["gap"]) for event in result["events"]]
    print(f"{case['name']}: {len(got)} delivered, {len(want)} expected")
    if [row[:2] for row in got] != [row[:2] for row in want]:
        problems.append(f"delivered {got}, expected {want}")
    else:
        for (seq, _, gap), (_, _, wanted) in zip(got, want):
            if wanted is not None and gap != wanted:
                problems.append(f"seq {seq}: gap flag {gap}, expected {wanted}")

    # Check the gap bit of each update against the event's flag
    for event in result["events"]:
        if event.get("mapped"):
            bit = (int(event["update"][:16], 16) >> 62) & 1
            if bit != int(event["gap"]):
                problems.append(f"seq {event['seq']}: update gap bit {bit}, event gap {event['gap']}")

    # Compare the drops as a multiset
    want_drops = sorted((port, seq, reason) for port, sequences, reason in case["drops"]
                        for seq in expand(sequences))
    got_drops = sorted((drop["port"], drop["seq"], drop["reason"]) for drop in result["drops"])
    if got_drops != want_drops:
        problems.append(f"drops {got_drops}, expected {want_drops}")

    times = {event["seq"]: event["time"] for event in result["events"]}
    for seq, time in case.get("times", []):
        if times.get(seq) != time:
            problems.append(f"seq {seq} delivered at {times.get(seq)}, expected {time}")
    for seq, first, last in case.get("time_ranges", []):
        if not (times.get(seq) is not None and first <= times[seq] <= last):
            problems.append(f"seq {seq} delivered at {times.get(seq)}, expected {first} to {last}")

    for name, value in case["counters"].items():
        if result["counters"].get(name) != value:
            problems.append(f"counter {name}: expected {value}, got {result['counters'].get(name)}")
    print("\n".join(problems) or f"{case['name']}: as derived")
    assert not problems
