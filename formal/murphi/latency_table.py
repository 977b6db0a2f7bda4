#!/usr/bin/env python3
# Latency formula of the lane model against the lane schedule

import argparse
import itertools
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tb", "lane"))

# Keep the import from writing a cache into the source tree
sys.dont_write_bytecode = True

import lane_schedule  # noqa: E402

HORIZONS = 2
RING = 4


def say(text):
    print(text, flush=True)


def horizon_works():
    """Every per-horizon work that a ring of four entries allows."""
    works = []
    for n in range(RING + 1):
        for r in range(n + 1):
            works.append((n, r, False, False))
        if n > 0:
            works.append((n, 0, False, True))
        if n == RING:
            works.append((n, 0, True, False))
    return works


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "murphi"))
    parser.add_argument("--model", default=os.path.join(HERE, "lane.m"))
    args = parser.parse_args()

    # Schedule of tb/lane/lane_schedule.py, cut to the model's two horizons
    lane_schedule.HORIZONS = HORIZONS
    cases = []
    for pair in itertools.product(horizon_works(), repeat=HORIZONS):
        works = [lane_schedule.HorizonWork(*w) for w in pair]
        cases.append((pair, lane_schedule.latency(works)))
    say("latency table: %d pairs of horizon work from the lane schedule" % len(cases))

    # Keep the model's declarations and functions, drop its rules
    with open(args.model) as handle:
        source = handle.read()
    source = source[:source.index("-- Lane helpers")]

    lines = [source, "startstate \"table\"", "var w : work_t;", "begin"]
    for pair, expected in cases:
        for h, (n, r, forced, emptied) in enumerate(pair):
            lines.append("  w.n[%d] := %d; w.r[%d] := %d;" % (h, n, h, r))
            lines.append("  w.forced[%d] := %s; w.emptied[%d] := %s;"
                         % (h, str(forced).lower(), h, str(emptied).lower()))
        lines.append("  assert expected_latency(w) = %d \"latency of %s\";"
                     % (expected, pair))
    lines += ["  undefine lane;", "end;", "", "rule \"stop\" false ==> begin end;", ""]

    work = os.path.join(args.build, "latency")
    os.makedirs(work, exist_ok=True)
    model = os.path.join(work, "latency.m")
    with open(model, "w") as handle:
        handle.write("\n".join(lines))
    subprocess.run(["rumur", "--threads", "1", "--deadlock-detection", "off",
                    "--output", model[:-2] + ".c", model], check=True,
                   stdout=subprocess.DEVNULL)
    subprocess.run(["cc", "-O2", "-mcx16", "-pthread", "-o", model[:-2],
                    model[:-2] + ".c"], check=True)
    result = subprocess.run([model[:-2]], capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or "No error found" not in result.stdout:
        for line in result.stdout.splitlines():
            if "latency of" in line or "rror" in line:
                say(line.strip())
        say("latency table: 0 passed, 1 failed")
        return 1
    say("latency table: model formula equals the lane schedule for every pair")
    say("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
