#!/usr/bin/env python3
"""Pin-to-pin latency of every event across runs at different clock phases."""

import argparse
import json
import os
import sys


def progress(text: str) -> None:
    print(f"pin_latency: {text}", flush=True)


def read_times(path: str):
    """Receive times per port and transmit times, in ps, by 24-bit sequence number."""
    received = {"a": {}, "b": {}}
    sent = {}
    with open(path) as f:
        for line in f:
            words = line.split()
            if words[0] == "rx":
                received[words[1]].setdefault(int(words[2], 16), int(words[3]))
            elif words[0] == "tx":
                sent.setdefault(int(words[1], 16), int(words[2]))
            else:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
    return received, sent


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", help="stimulus directory with model.json")
    parser.add_argument("runs", nargs="+", help="pin files of the runs, one per phase")
    parser.add_argument("--bound-ns", type=float, required=True,
                        help="synchronizer uncertainty that the spread must stay within")
    args = parser.parse_args(argv)

    with open(os.path.join(args.directory, "model.json")) as f:
        result = json.load(f)
    events = [e for e in result["events"] if e["mapped"]]
    passed = failed = 0

    def verdict(ok: bool, text: str) -> None:
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            progress(f"FAIL: {text}")

    # Latency of each event in each run, from the pins of the port that delivered it
    latencies = {}
    for path in args.runs:
        received, sent = read_times(path)
        found = 0
        for event in events:
            seq = event["seq"] & 0xFFFFFF
            start = received[event["port"]].get(seq)
            end = sent.get(seq)
            if start is None or end is None:
                verdict(False, f"{os.path.basename(path)}: seq {seq:06x} not timed at the "
                               f"{'receive' if start is None else 'transmit'} pins")
                continue
            latencies.setdefault(seq, []).append(end - start)
            found += 1
        values = [latencies[e["seq"] & 0xFFFFFF][-1] for e in events
                  if len(latencies.get(e["seq"] & 0xFFFFFF, [])) == args.runs.index(path) + 1]
        verdict(found == len(events), f"{os.path.basename(path)}: {found} of {len(events)} events timed")
        if values:
            progress(f"{os.path.basename(path)}: {found} events, {min(values) / 1000:.3f} to "
                     f"{max(values) / 1000:.3f} ns")

    # Spread of each event over the runs
    spreads = {seq: max(v) - min(v) for seq, v in latencies.items() if len(v) == len(args.runs)}
    verdict(len(spreads) == len(events), f"{len(spreads)} of {len(events)} events timed in every run")
    if spreads:
        worst = max(spreads, key=spreads.get)
        ports = {e["seq"] & 0xFFFFFF: e["port"] for e in events}
        for port in ("a", "b"):
            own = [s for seq, s in spreads.items() if ports[seq] == port]
            if own:
                progress(f"delivered from {port.upper()}: {len(own)} events, largest spread "
                         f"{max(own) / 1000:.3f} ns")
        progress(f"largest spread {spreads[worst] / 1000:.3f} ns (seq {worst:06x}) over "
                 f"{len(args.runs)} runs, bound {args.bound_ns} ns")
        over = [seq for seq, s in spreads.items() if s > args.bound_ns * 1000]
        verdict(not over, f"{len(over)} events spread by more than {args.bound_ns} ns")
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
