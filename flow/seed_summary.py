#!/usr/bin/env python3
"""Compare the place-and-route runs of several seeds."""

import os
import subprocess
import sys


def main():
    runs = sys.argv[1:]
    if len(runs) < 2:
        print("usage: seed_summary.py committed-seed-dir other-seed-dir ...")
        return 1
    here = os.path.dirname(os.path.abspath(__file__))
    results = []
    for run in runs:
        report = os.path.join(run, "report.json")
        log = os.path.join(run, "pnr.log")
        if not os.path.isfile(report) or not os.path.isfile(log):
            print(f"seed_summary: {run} has no finished run")
            results.append((run, False))
            continue
        print(f"seed_summary: {run}")
        check = subprocess.run([sys.executable, os.path.join(here, "timing_summary.py"),
                                "--report", report, "--log", log],
                               capture_output=True, text=True)
        for line in check.stdout.splitlines():
            if line.startswith(("clk_", "FAIL", "Hold", "posedge", "negedge")):
                print("  " + line)
        results.append((run, check.returncode == 0))

    print()
    for run, good in results:
        print(f"{os.path.basename(run):<12} {'meets timing' if good else 'FAILS'}")
    committed = results[0][1]
    others = sum(1 for _, good in results[1:] if good)
    met = committed and others >= 1
    print(f"committed seed {'meets' if committed else 'misses'} timing, "
          f"{others} of {len(results) - 1} other seeds meet it")
    print(f"{1 if met else 0} passed, {0 if met else 1} failed")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
