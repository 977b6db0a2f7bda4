# Update frame timing of the one lane (revision 2) at a reset

import json

import pytest

from conftest import CASES

from lsws_model import resets, scenario

FRAME_TIME = 1000


def four_instruments(reset_at: int) -> dict:
    """One feed frame of four events on indices 0 to 3, which the design as built
    spreads over four lanes, and a transmit reset at reset_at."""
    records = [{"id": 100 + k, "seq": 1 + k, "volume": 1, "flow": 0, "price": 5, "ts": 10 + k}
               for k in range(4)]
    return {"map": [{"id": 100 + k, "index": k, "horizon": 0} for k in range(4)],
            "ports": {"a": [{"time": FRAME_TIME, "records": records}], "b": []},
            "writes": [{"time": reset_at, "address": "CONTROL", "value": 4}]}


def test_lane_window_by_hand():
    # Four events delivered together in cycle 1000 with 2, 3, 2 and 2 wheels.
    # Earliest: 1005, then 1013, 1025 and 1033 as each waits for the wheels
    # before it. Latest: 1020, then 1028, 1040 and 1048, the arrival bound
    # 1020 + 2 k never being the later one after the first. The last issue
    # is 1033 + 27 to 1048 + 27, and the frame is handed over 2 to 16 cycles
    # after it.
    lane = resets.Resets(revision=2)
    for position, (wheels, latency) in enumerate([(2, 25), (3, 30), (2, 22), (2, 27)]):
        lane.accept(FRAME_TIME, position, wheels, latency)
        print(f"event {position}: issue {lane.issued}, lane free {lane.lane_free}")
    assert lane.issued == (1060, 1075)
    assert lane.lane_free == (1041, 1056)
    frame = {"hex": "00" * 106, "count": 4, "time": FRAME_TIME}
    lane.schedule(frame, 0, FRAME_TIME)
    print(f"handover {lane.sent[-1].handover}")
    assert lane.sent[-1].handover == (1062, 1091)


def test_lane_waits_for_the_sweep():
    # A core reset written in cycle 2000 sweeps to core edge 2535, so an event
    # delivered in cycle 2100 is accepted in cycle 2536 at the earliest.
    lane = resets.Resets(revision=2)
    lane.core_reset("core", 2000)
    lane.accept(2100, 0, 2, 20)
    print(f"issue {lane.issued}")
    assert lane.issued == (2556, 2557)


def test_transmit_reset_before_the_one_lane_handover():
    # The lane serves the four events one after another, so the frame
    # reaches the transmit MAC after cycle 1049, past the release of a
    # transmit reset written in cycle 1010. The frame is kept and sent.
    result = scenario.run(four_instruments(FRAME_TIME + 10), revision=2)
    print(f"frames sent {len(result['update_frames'])}, dropped {len(result.get('dropped_frames', []))}")
    assert [frame["count"] for frame in result["update_frames"]] == [4]
    assert not result.get("dropped_frames")


def test_transmit_reset_before_the_four_lane_handover():
    # The design as built takes one event per lane and may hand the frame
    # over 5 cycles after the close, so the same reset leaves it open.
    with pytest.raises(resets.ResetError):
        scenario.run(four_instruments(FRAME_TIME + 10), revision=1)


def test_transmit_reset_meets_the_one_lane_handover():
    # A reset written in cycle 1040 is released in cycle 1059, inside the
    # handover window of the one lane, so the outcome is open.
    with pytest.raises(resets.ResetError):
        scenario.run(four_instruments(FRAME_TIME + 40), revision=2)


# Committed reset cases against the one lane's windows

def committed(name: str) -> dict:
    with open(CASES / name) as handle:
        return json.load(handle)["scenario"]


@pytest.mark.parametrize("name", ["top-reset-core.json", "top-reset-sram.json",
                                  "top-reset-button.json"])
def test_reset_case_cuts_the_frame_on_the_line(name):
    result = scenario.run(committed(name), revision=2)
    cuts = result.get("resets", [])
    print(f"{name}: resets at {[(r['time'], r['kind'], r['on_line']) for r in cuts]}")
    assert cuts and all(r["on_line"] for r in cuts)


def test_transmit_case_cuts_the_frame_and_issues_during_the_reset():
    # One frame cut on the line, the two behind it returned, an update issued
    # while rst_tx is high and the next two frames handed over while the
    # address loader waits
    body = committed("top-reset-tx.json")
    time = next(w["time"] for w in body["writes"] if w["address"] == "CONTROL")
    release = time + resets.TX_RELEASE
    result = scenario.run(body, revision=2)
    dropped = result.get("dropped_frames", [])
    print(f"reset at {time}: dropped {[(f['count'], f['on_line']) for f in dropped]}")
    assert [f["on_line"] for f in dropped] == [True, False, False]
    assert dropped[0]["count"] == 44
    assert any(time + 2 <= e["issue"][0] and e["issue"][1] <= release - 1
               for e in result["events"] if e.get("issue"))
    after = [f for f in result["update_frames"] if f["line"]["handover"][0] > release + 1]
    print(f"handed over after the release: {[f['line']['handover'] for f in after[:2]]}")
    assert all(f["line"]["handover"][1] < release + resets.LOADER_CYCLES for f in after[:2])
