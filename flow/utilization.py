#!/usr/bin/env python3
"""Device utilization from a nextpnr-ecp5 report."""

import json
import sys

ROWS = [
    ("LUT4", ["TRELLIS_COMB"]),
    ("FF", ["TRELLIS_FF"]),
    ("EBR", ["DP16KD"]),
    ("MULT18", ["MULT18X18D"]),
    ("I/O", ["TRELLIS_IO"]),
    ("I/O logic", ["IOLOGIC", "SIOLOGIC"]),
    ("PLL", ["EHXPLLL"]),
    ("Global buffer", ["DCCA"]),
]


def main():
    if len(sys.argv) != 2:
        print("usage: utilization.py report.json")
        return 1
    try:
        with open(sys.argv[1]) as handle:
            used = json.load(handle)["utilization"]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        print(f"utilization: cannot read {sys.argv[1]}: {error}")
        return 1
    print("Resource       Used  Available  Share")
    for name, kinds in ROWS:
        count = sum(used[kind]["used"] for kind in kinds if kind in used)
        total = sum(used[kind]["available"] for kind in kinds if kind in used)
        share = 100.0 * count / total if total else 0.0
        print(f"{name:<13} {count:>5}  {total:>9}  {share:5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
