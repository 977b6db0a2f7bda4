# Scenario schema and command line

import json
import os
import subprocess
import sys

import pytest

from conftest import ROOT, load_case

BUILD = ROOT / "build" / "tests"


def model_command(*arguments):
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "model"), PYTHONDONTWRITEBYTECODE="1")
    return subprocess.run([sys.executable, "-m", "lsws_model", *arguments], capture_output=True,
                          text=True, env=environment, timeout=120)


def write_input(name, text):
    BUILD.mkdir(parents=True, exist_ok=True)
    path = BUILD / name
    path.write_text(text)
    return path


def test_numbers_as_strings(run_scenario):
    case = load_case("scenario-numbers.json")
    reference = run_scenario(case["as_integers"])
    assert reference["events"] and reference["events"][0]["index"] == 16
    result = run_scenario(case["as_strings"])
    print("string and integer forms give the same result")
    assert result == reference


@pytest.mark.parametrize("name,text", [
    ("malformed.json", "{\"ports\": "),
    ("unknown_key.json", json.dumps({"portz": {}})),
])
def test_run_refuses_bad_scenario(name, text):
    completed = model_command("run", str(write_input(name, text)))
    print(f"{name}: exit {completed.returncode}, {completed.stderr.strip()[:120]}")
    assert completed.returncode == 2


def test_run_refuses_missing_file():
    completed = model_command("run", str(BUILD / "no_such_scenario.json"))
    print(f"missing file: exit {completed.returncode}")
    assert completed.returncode == 2


def test_run_writes_result_file():
    scenario = {"map": [{"id": 1, "index": 0, "horizon": 0}],
                "ports": {"a": [{"time": 10, "records": [
                    {"id": 1, "seq": 1, "volume": 1, "flow": 0, "price": 0, "ts": 1}]}], "b": []}}
    path = write_input("one_event.json", json.dumps(scenario))
    output = BUILD / "one_event_result.json"
    completed = model_command("run", str(path), "-o", str(output))
    assert completed.returncode == 0, completed.stderr
    result = json.loads(output.read_text())
    print(f"result keys: {sorted(result)}")
    for key in ("feed_frames", "map_writes", "map_unplaced", "events", "drops", "update_frames",
                "open_updates", "snapshots", "reads", "counters", "notes"):
        assert key in result, key
    assert len(result["counters"]) == 24
    assert result["events"][0]["latency"] == 21


def test_selfcheck_summary_line():
    completed = model_command("selfcheck")
    last = completed.stdout.strip().splitlines()[-1]
    print(f"selfcheck: {last}")
    assert completed.returncode == 0
    assert last.endswith(" failed") and " passed, " in last


def test_core_reset(run_scenario):
    case = load_case("control-core-reset.json")
    expect = case["expect"]
    result = run_scenario(case["scenario"])
    problems = []
    events = [[event["seq"], event.get("slot"), event["work"]["n_after"][0]]
              for event in result["events"]]
    if events != expect["events"]:
        problems.append(f"events (seq, slot, n): {events}, expected {expect['events']}")
    elif result["events"][-1]["update"] != expect["last_update"]:
        problems.append(f"last update {result['events'][-1]['update']}")
    frames = [[frame["ident"], frame["count"]] for frame in result["update_frames"]]
    if frames != expect["frames"]:
        problems.append(f"update frames (ident, count): {frames}, expected {expect['frames']}")
    snapshot = result["snapshots"][0]
    got = {"last_seq": snapshot["last_seq"], "last_ts": snapshot["last_ts"], "head": snapshot["head"],
           "n": [horizon["n"] for horizon in snapshot["horizons"]]}
    if got != expect["snapshot"]:
        problems.append(f"snapshot {got}, expected {expect['snapshot']}")
    for name, value in expect["counters"].items():
        if result["counters"][name] != value:
            problems.append(f"counter {name}: expected {value}, got {result['counters'][name]}")
    print("\n".join(problems) or "core reset: state, slot, identification and counters restart")
    assert not problems


def test_registers_and_map_port(run_scenario):
    case = load_case("registers.json")
    expect = case["expect"]
    result = run_scenario(case["scenario"])
    values = [read["value"] for read in result["reads"]]
    problems = []
    for read, got, want in zip(case["scenario"]["reads"], values, expect["reads"]):
        if got != want:
            problems.append(f"read {read['address']} at {read['time']}: {got:#x}, expected {want:#x}")
    if (values[-1] >> 17) & 1 != expect["unmapped_lookup_bit17"]:
        problems.append(f"look-up of an unmapped ID reads {values[-1]:#x}")
    events = [[event["seq"], event["mapped"], event.get("index"), event.get("lane"),
               event.get("horizon")] for event in result["events"]]
    if events != expect["events"]:
        problems.append(f"events {events}, expected {expect['events']}")
    for name, value in expect["counters"].items():
        if result["counters"][name] != value:
            problems.append(f"counter {name}: expected {value}, got {result['counters'][name]}")
    print("\n".join(problems) or "registers and map port as derived")
    assert not problems
