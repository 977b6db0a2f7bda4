# Lane latency

import pytest

from conftest import load_case

from lsws_model import latency, stats

CASE = load_case("latency-cases.json")


def work_of(case):
    after = [1 if case["a"][h] else case["n"][h] - case["r"][h] - case["f"][h] + 1
             for h in range(4)]
    return stats.Work(clamped=False, overflow=any(case["f"]),
                      n_before=list(case["n"]), evict_all=[bool(a) for a in case["a"]],
                      removals=list(case["r"]), forced=[bool(f) for f in case["f"]],
                      n_after=after)


@pytest.mark.parametrize("case", CASE["cases"], ids=lambda case: case["name"])
def test_latency(case):
    got = latency.cycles(work_of(case))
    print(f"{case['name']}: expected L = {case['L']}, got {got}")
    assert got == case["L"]
