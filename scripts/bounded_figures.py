#!/usr/bin/env python3
"""Lag and record buffer figures of the top-level cases on the reference model (revision 2)."""

import argparse
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scenario as generator  # noqa: E402
from lsws_model import feed, line, scenario as model, stats  # noqa: E402

# Figures of the table "Lag in the review cases": events, events that lag,
# cycles per event (R1 patterns), largest buffer, and with a gap wait and a
# sweep the largest buffer and delay
R1_POWER_ON = {"poisson": 9.58, "paired": 9.95, "bunched": 8.56, "burst_sparse": 8.68}
R1_NARROW = {"poisson": 11.25, "paired": 11.63, "bunched": 9.16, "burst_sparse": 9.49}
TABLE = {
    "s1-stated": {"events": 1764, "lag": 0, "buffer": 162, "gap_buffer": 426, "gap_delay": 5082},
    "silent": {"events": 512, "lag": 504, "buffer": 197},
    "s1-16": {"events": 32, "lag": 30, "buffer": 76},
    "s1-512": {"events": 1024, "lag": 1022, "buffer": 197, "gap_buffer": 447, "gap_delay": 5518},
}
# The table primes horizons 1 to 3 with 511 due entries each, which no event
# sequence reaches at the power-on horizons (H_3 >= 4 H_1), so the cases
# prime horizon 3 alone, as S1 does. Their lag is given here.
REACHABLE_LAG = {"s1-16": 24, "s1-512": 1016}
SHORT_TOTAL = 11_174


def progress(text: str) -> None:
    print(f"bounded_figures: {text}", flush=True)


def run_case(name: str, path=None):
    if path:
        with open(path) as f:
            case = json.load(f)
    else:
        case = generator.CASES[name](1).to_json("bounded_figures")
    generator.counter_reads(case["scenario"])
    return case, model.run(case["scenario"], revision=2)


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plant", action="store_true", help="expect one wrong figure")
    parser.add_argument("--quick", action="store_true", help="leave out the cases of 512 primed instruments")
    args = parser.parse_args(argv)
    table = json.loads(json.dumps(TABLE))
    if args.plant:
        table["s1-stated"]["buffer"] += 1
    passed = failed = 0

    def verdict(ok: bool, text: str) -> None:
        nonlocal passed, failed
        if ok:
            passed += 1
            progress(text)
        else:
            failed += 1
            progress(f"FAIL: {text}")

    def lag_of(events):
        return (sum(1 for e in events if any(e["work"]["lag"])),
                sum(1 for e in events if generator.lagging(bytes.fromhex(e["update"]))))

    # R1 at both horizon sets. The table runs each pattern from cleared
    # windows, and the case runs them one after the other.
    for name, figures, horizons in (("r1", R1_POWER_ON, stats.POWER_ON_HORIZONS),
                                    ("r1-narrow", R1_NARROW, (100, 1000, 4000, 8000))):
        case, result = run_case(name)
        events = [e for e in result["events"] if e["mapped"]]
        records = {}
        for arrival in case["scenario"]["ports"]["a"]:
            for record in feed.parse_feed_frame(bytes.fromhex(arrival["frame"])).records:
                records[record.seq] = record
        for segment in case["offline"]["segments"]:
            statistics = stats.Statistics(revision=2)
            for h, value in enumerate(horizons):
                statistics.write_shadow(h, value)
            statistics.apply_shadow()
            costs = []
            for seq in range(segment["first_seq"], segment["last_seq"] + 1):
                values = feed.saturate(records[seq])
                work = statistics.event(0, records[seq].ts, seq, values.price, values.volume, values.flow)
                costs.append(4 * work.plan.wheels)
            load = line.simulate(costs)
            cycles = sum(costs) / len(costs)
            part = [e for e in events if segment["first_seq"] <= e["seq"] <= segment["last_seq"]]
            in_case = sum(4 * e["schedule"]["wheels"] for e in part) / len(part)
            lagging, flagged = lag_of(part)
            verdict(lagging == 0 and abs(cycles - figures[segment["name"]]) < 0.005 and load.occupancy == 88
                    and line.simulate([4 * e["schedule"]["wheels"] for e in part]).occupancy <= 512,
                    f"{name} {segment['name']}: {len(part)} events, {lagging} lag, {cycles:.2f} cycles "
                    f"each (table {figures[segment['name']]}), {in_case:.2f} after the pattern before "
                    f"it, largest buffer {load.occupancy} (table 88)")

    # R5: the change after 40 frames, with its sweep
    case, result = run_case("r5")
    records = sorted(e["seq"] for e in result["events"])
    change = records[40 * 44]
    scenario = json.loads(json.dumps(case["scenario"]))
    generator.split_at(scenario, change & 0xFFFFFF, case["offline"]["horizons"])
    result = model.run(scenario, revision=2)
    events = [e for e in result["events"] if e["mapped"]]
    costs = [4 * e["schedule"]["wheels"] for e in events]
    load = line.simulate(costs, sweeps=[40 * 44])
    lagging, flagged = lag_of(events)
    verdict(len(events) == 3520 and lagging == 0 and load.occupancy == 90,
            f"r5: {len(events)} events, {lagging} lag, largest buffer {load.occupancy} (table 3,520, 0, 90)")

    # R1, R3, R4 and the short cases, then the sim-s1 case
    total = lagging_total = 0
    for name in ("r1", "r3", "r4", "short", "arbiter", "resets"):
        path = os.path.join(ROOT, "tests", "cases", f"top-{name}.json")
        _, result = run_case(name, path if os.path.exists(path) else None)
        events = [e for e in result["events"] if e["mapped"]]
        lagging, flagged = lag_of(events)
        verdict(lagging == 0 and flagged == result["counters"]["lagging_updates"],
                f"{name}: {len(events)} updates, {lagging} lag, counter 24 reads "
                f"{result['counters']['lagging_updates']}")
        total += len(events)
        lagging_total += lagging
    verdict(total == SHORT_TOTAL and lagging_total == 0,
            f"R1, R3, R4 and the short cases: {total} events, {lagging_total} lag (table {SHORT_TOTAL:,}, 0)")
    _, result = run_case("s1")
    events = [e for e in result["events"] if e["mapped"]]
    lagging, _ = lag_of(events)
    verdict(len(events) == 3372 and lagging == 0, f"s1: {len(events)} events, {lagging} lag (table 3,372, 0)")

    # Primed instruments and the silent feed, measured from the walks on
    for name in ("s1-stated", "s1-16", "silent", "s1-512"):
        if args.quick and name == "s1-512":
            continue
        want = table[name]
        case, result = run_case(name)
        measured = case["measured"]
        part = [e for e in result["events"] if measured["first_seq"] <= e["seq"] <= measured["last_seq"]]
        costs = [4 * e["schedule"]["wheels"] if e["mapped"] else 0 for e in part]
        load = line.simulate(costs)
        stalled = line.simulate(costs, sweeps=[1], stalls={0: line.GAP_TIME_MAX})
        lagging, flagged = lag_of([e for e in part if e["mapped"]])
        counters = result["counters"]
        lost = counters["port_a_dropped_full"] + counters["port_b_dropped_full"]
        lag_want = REACHABLE_LAG.get(name, want["lag"])
        text = (f"{name}: {len(part)} events, {lagging} lag (table {want['lag']}"
                + (f", {lag_want} as primed here" if name in REACHABLE_LAG else "")
                + f"), {flagged} updates flagged, counter 24 reads {counters['lagging_updates']}, "
                f"largest buffer {load.occupancy} (table {want['buffer']}), delay {load.delay}, "
                f"with a gap wait and a sweep {stalled.occupancy} and {stalled.delay}, "
                f"{len(result['events'])} records delivered, {lost} dropped full")
        ok = (len(part) == want["events"] and lagging == lag_want and load.occupancy == want["buffer"]
              and flagged == counters["lagging_updates"] and lost == 0 and not load.lost
              and stalled.delay <= line.delay_bound() and stalled.occupancy <= line.records_bound())
        if "gap_buffer" in want:
            ok = ok and (stalled.occupancy, stalled.delay) == (want["gap_buffer"], want["gap_delay"])
        verdict(ok, text)

    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
