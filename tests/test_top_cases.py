# Committed top-level cases on the model of the one lane

import json

import pytest

from conftest import CASES

from lsws_model import scenario

TOP_CASES = sorted(path.name for path in CASES.glob("top-*.json"))


@pytest.mark.parametrize("name", TOP_CASES)
def test_case_runs_on_revision_2(name):
    with open(CASES / name) as handle:
        body = json.load(handle)["scenario"]
    result = scenario.run(body, revision=2)
    mapped = [e for e in result["events"] if e["mapped"]]
    flagged = sum(1 for e in mapped if bytes.fromhex(e["update"])[12] & 0x80)
    print(f"{name}: {len(mapped)} updates, {flagged} with the lag flag")
    assert all(e["latency"] is not None and 0 <= e["slot"] < 256 and e["lap"] in (0, 1)
               for e in mapped)
    assert result["counters"]["lagging_updates"] == flagged


def test_power_on_keeps_the_revision():
    """The button must leave the one lane's statistics in place, not those of the lanes as built."""
    device = scenario.Device(revision=2)
    device.power_on(0, 100)
    assert device.stats.revision == 2


def test_saturated_record_of_an_unmapped_id():
    """The saturated counter counts mapped events only, once per update."""
    with open(CASES / "top-saturated.json") as handle:
        body = json.load(handle)["scenario"]
    result = scenario.run(body, revision=2)
    reads = {(read["time"], read["address"]): read["value"] for read in result["reads"]}
    middle, end = sorted({time for time, _ in reads})
    counted = [tuple(reads[(time, 0x0100 + 4 * k)] for k in (16, 17, 20)) for time in (middle, end)]
    print(f"unmapped, issued and saturated counters: {counted[0]} after the unmapped record, "
          f"{counted[1]} at the end")
    assert counted == [(1, 0, 0), (1, 2, 1)]
