#!/usr/bin/env python3
"""Timing figures of a nextpnr-ecp5 run: Fmax per clock, hold, crossings."""

import argparse
import json
import re
import sys

# Clock nets by the name the design gives them
CLOCKS = ["clk_core", "clk_sram", "clk_tx90", "clk_tx", "clk_rx_a", "clk_rx_b", "clk_host"]

# Crossings between the related core and sram clocks. The window is the
# time from the launching edge to the capturing edge the design uses.
RELATED = {
    ("posedge clk_core", "posedge clk_sram"): 1.0,
    ("posedge clk_core", "negedge clk_sram"): 0.5,
    ("posedge clk_sram", "posedge clk_core"): 1.0,
}


def clock_name(raw):
    """Map a nextpnr clock name ('posedge $glbnet$clk_core') to the design's name."""
    edge = ""
    match = re.match(r"(posedge|negedge)\s+(.*)", raw)
    if match:
        edge, raw = match.group(1) + " ", match.group(2)
    for name in CLOCKS:
        if re.search(r"(^|[$.])" + re.escape(name) + r"($|[$.])", raw):
            return edge + name
    return edge + raw


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--sram-period", type=float, default=10.0,
                        help="sram clock period in ns for the crossing windows")
    parser.add_argument("--skew", type=float, default=1.0,
                        help="assumed skew between the two PLL outputs, ns")
    parser.add_argument("--out", help="also write the tables to this file")
    args = parser.parse_args()

    lines = []
    failures = []

    def emit(text=""):
        print(text)
        lines.append(text)

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log) as handle:
            log = handle.read()
    except (OSError, json.JSONDecodeError) as error:
        print(f"timing_summary: cannot read the run: {error}")
        return 1

    if "fmax" not in report or "critical_paths" not in report:
        print("timing_summary: report has no fmax or critical_paths, was the design routed?")
        return 1
    if "Critical path report" not in log:
        print("timing_summary: log has no timing analysis")
        return 1

    # Fmax per clock
    emit("Clock        Target MHz  Achieved MHz  Result")
    for raw, figures in sorted(report["fmax"].items(), key=lambda item: clock_name(item[0])):
        name = clock_name(raw)
        target, achieved = figures["constraint"], figures["achieved"]
        result = "pass" if achieved >= target else "FAIL"
        if result == "FAIL":
            failures.append(f"{name} reaches {achieved:.2f} MHz against {target:.2f} MHz")
        emit(f"{name:<12} {target:>10.2f}  {achieved:>12.2f}  {result}")

    # Hold, which nextpnr reports only when it finds violations
    hold = re.findall(r"^.*Hold/min time violation.*$", log, flags=re.MULTILINE)
    count = re.search(r"(\d+) Hold/min time violations", log)
    emit()
    if count or hold:
        total = int(count.group(1)) if count else len(hold)
        failures.append(f"{total} hold violations")
        emit(f"Hold: {total} violations")
        for line in hold[:10]:
            emit("  " + line.strip())
    else:
        emit("Hold: no violation reported")

    # Every path between two clocks
    emit()
    emit("From                    To                      Delay ns  Window ns  Result")
    seen = set()
    for path in report["critical_paths"]:
        source, target = clock_name(path["from"]), clock_name(path["to"])
        if source == target:
            continue
        delay = sum(step["delay"] for step in path["path"])
        key = (source, target)
        seen.add(key)
        if key in RELATED:
            window = RELATED[key] * args.sram_period - args.skew
            result = "pass" if delay <= window else "FAIL"
            if result == "FAIL":
                failures.append(f"{source} -> {target} takes {delay:.2f} ns against {window:.2f} ns")
            emit(f"{source:<23} {target:<23} {delay:>8.2f}  {window:>9.2f}  {result}")
        elif "<async>" in (source, target):
            emit(f"{source:<23} {target:<23} {delay:>8.2f}  {'-':>9}  pin, not timed")
        else:
            emit(f"{source:<23} {target:<23} {delay:>8.2f}  {'-':>9}  asynchronous crossing")

    # A related crossing that the report lacks was never timed
    for key in RELATED:
        if key not in seen and any(key[0].split()[1] in clock_name(k) for k in report["fmax"]) \
                and any(key[1].split()[1] in clock_name(k) for k in report["fmax"]):
            failures.append(f"{key[0]} -> {key[1]} is missing from the report")
            emit(f"{key[0]:<23} {key[1]:<23} {'-':>8}  {'-':>9}  MISSING")

    emit()
    for failure in failures:
        emit("FAIL: " + failure)
    emit(f"{0 if failures else 1} passed, {1 if failures else 0} failed")

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
