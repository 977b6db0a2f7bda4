# Counterexamples of the bounded-work lane model through the reference schedule

import pytest

from conftest import CASES, load_case

from lsws_model import wheel

CASE_NAMES = sorted(path.name for path in CASES.glob("murphi-lane-wheel-*.json"))
EMPTY = (0, 0, False, False)


def events_of(case):
    return [item for item in case["stimulus"] if "instrument" in item]


def plan_of(event):
    """The model's two horizons are horizons 0 and 1 of the lane, the others empty."""
    works = [tuple(work) for work in event["works"]]
    works += [EMPTY] * (wheel.HORIZONS - len(works))
    return wheel.plan_of(works, event["wheels_allowed"])


def test_lane_wheel_cases_exist():
    assert CASE_NAMES, "no counterexample of the bounded-work lane model in tests/cases"


@pytest.mark.parametrize("name", CASE_NAMES)
def test_model_and_reference_spend_the_same_credit(name):
    """Each event before the violation leaves the balance in the reference that
    it leaves in the model, with the model's cap."""
    case = load_case(name)
    cap = case["sizes"]["CAP"]
    events = events_of(case)
    assert len(events) >= 2
    for k, event in enumerate(events[:-1]):
        plan = plan_of(event)
        credit = min(cap, event["credit"] + wheel.ALLOWANCE - wheel.WHEEL * plan.wheels)
        print(f"{name} event {k}: works {event['works']}, wheels {plan.wheels}, "
              f"credit {event['credit']} to {credit}, model {event['credit_after']}")
        assert plan.wheels <= event["wheels_allowed"]
        assert credit == event["credit_after"]


def test_walking_horizons_share_a_read_cycle():
    """The last event of the case walks both horizons at once, and the reference
    gives each of them one of the two slots of a read cycle."""
    case = load_case("murphi-lane-wheel-lowest-first.json")
    assert case["violation"] == "walk reads not shared in passes"
    plan = plan_of(events_of(case)[-1])
    walks = {}
    for cycle, h, offset, checked in plan.reads:
        if checked and offset >= 4:
            walks.setdefault(cycle, []).append(h)
    shared = sorted(cycle for cycle, horizons in walks.items() if sorted(horizons) == [0, 1])
    print(f"walk reads by cycle {walks}, shared in cycles {shared}")
    assert shared
