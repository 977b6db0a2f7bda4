# Model test fixtures

import json
import sys
from pathlib import Path

import pytest

sys.dont_write_bytecode = True

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

sys.path.insert(0, str(ROOT / "model"))


def load_case(name: str) -> dict:
    """Read one hand-worked case. A missing or broken file fails the test."""
    path = CASES / name
    with open(path, encoding="utf-8") as handle:
        case = json.load(handle)
    assert case.get("derivation"), f"{name} has no derivation"
    return case


def number(value) -> int:
    return int(value, 0) if isinstance(value, str) else int(value)


@pytest.fixture
def run_scenario():
    from lsws_model import scenario

    def run(body: dict) -> dict:
        return scenario.run(json.loads(json.dumps(body)))

    return run


def pytest_terminal_summary(terminalreporter):
    passed = len(terminalreporter.stats.get("passed", []))
    failed = (len(terminalreporter.stats.get("failed", []))
              + len(terminalreporter.stats.get("error", [])))
    terminalreporter.write_line(f"{passed} passed, {failed} failed")
