#!/usr/bin/env python3
"""Feed and receive clock loss cases."""

import argparse
import functools
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

# Outage placement in a port's frames, ns. An outage ends 16 us before the
# first frame that its port sends again, so the frame before that one falls
# in the 12 us after the return in which nothing is sent, and both ports
# resume with the same frame when both are lost.
RECORDS = 44
PREAMBLE_NS = 8 * 8
CUT_NS = 10_000
RESUME_NS = 16_000
MARGIN_NS = 1_000

# STATUS bits 7:2, read during and after each outage
STATUS_MASK = 0x000000FC
READ_DURING_NS = 4_000
READ_AFTER_NS = 10_000

# Arbiter window in records, and the largest lag behind the model in core
# cycles, half the power-on gap time
WINDOW = 256
LAG_BOUND = 500

# Source command, its argument, and the port's STATUS bits while the outage
# lasts: live, clock active, link up
KINDS = {
    "clock_high": ("halt", 1, (0, 0, 0)),
    "clock_low": ("halt", 0, (0, 0, 0)),
    "link": ("cut", 0, (0, 1, 0)),
    "feed": ("cut", 1, (1, 1, 1)),
}


def progress(text: str) -> None:
    print(f"scenario_loss: {text}", flush=True)


class LossCase:
    """Full line on both ports, with outages placed inside chosen frames."""

    def __init__(self, base, name: str, seed: int):
        self.base = base
        self.case = base.Case(name, seed)
        self.case.ppm = {"a": [30.0, -50.0, 100.0], "b": [-30.0, 50.0, 100.0]}
        self.case.add_instruments(24)
        self.first_ns = 2000
        self.period = None
        self.frames = []
        self.outages = []
        self.lost = []

    def start(self, number: int, port: str) -> int:
        if self.period is None:
            self.period = self.base.wire_ns(self.case.frame_bytes(self.frames[0]))
        skew = self.base.SKEW_NS if port == "b" else 0
        return self.first_ns + number * self.period + skew

    def traffic(self, count: int) -> None:
        rng = self.case.rng
        for _ in range(count):
            self.frames.append([self.case.record(rng.choice(self.case.instruments),
                                                 int(rng.expovariate(1 / 33.5)))
                                for _ in range(RECORDS)])

    def lose(self, ports, kinds, frames: int) -> None:
        """Cut the next frame of the first port CUT_NS in and resume `frames` later."""
        first = len(self.frames)
        self.traffic(frames)
        at = self.start(first, ports[0]) + CUT_NS
        end = self.start(first + frames, ports[0]) - RESUME_NS
        for port, kind in zip(ports, kinds):
            self.outages.append({"port": port, "kind": kind, "at": at, "end": end})
        if len(ports) == 2:
            seq = self.frames[first][0]["seq"]
            self.lost.append({"first": seq, "count": frames * RECORDS})

    # Fate of one frame on one port
    def fate(self, port: str, start: int, body_end: int):
        fates = []
        for outage in (o for o in self.outages if o["port"] == port):
            at, end = outage["at"], outage["end"]
            quiet = end + self.base.RETURN_NS
            for edge in (at, end, quiet):
                if abs(start - edge) < MARGIN_NS:
                    raise RuntimeError(f"port {port}: frame at {start} ns too close to {edge} ns")
            if start < at < body_end:
                if not start + PREAMBLE_NS + MARGIN_NS <= at <= body_end - MARGIN_NS:
                    raise RuntimeError(f"port {port}: cut at {at} ns too close to a frame edge")
                fates.append(("cut", outage))
            elif at <= start < end:
                fates.append(("lost", outage))
            elif end <= start < quiet:
                fates.append(("quiet", outage))
        if len(fates) > 1:
            raise RuntimeError(f"port {port}: frame at {start} ns meets two outages")
        return fates[0] if fates else ("whole", None)

    def build(self):
        base, case, feed = self.base, self.case, self.case.feed
        for number, records in enumerate(self.frames):
            for port in ("a", "b"):
                start = self.start(number, port)
                frame = case.frame_bytes(records)
                body_end = start + PREAMBLE_NS + 8 * len(frame)
                fate, outage = self.fate(port, start, body_end)
                if fate == "whole":
                    visible = start + base.wire_ns(frame) + base.VISIBLE_NS
                    case.wire[port].append({"ns": start, "preamble": 7,
                                            "arrival": len(case.scenario["ports"][port])})
                    case.scenario["ports"][port].append({"time": base.core_cycle(visible),
                                                         "frame": frame.hex()})
                elif fate in ("cut", "lost"):
                    case.wire[port].append({"ns": start, "preamble": 7, "frame": frame.hex()})

                # RX_CTL falls with the clock running, so the frame ends early
                # on an FCS error. A stopped clock leaves no outcome at all.
                if fate == "cut" and KINDS[outage["kind"]][0] == "cut":
                    sent = frame[:(outage["at"] - start) // 8 - 8]
                    if feed.parse_feed_frame(sent).drop != "fcs":
                        raise RuntimeError(f"port {port}: cut frame at {start} ns is not an FCS error")
                    case.scenario["ports"][port].append({
                        "time": base.core_cycle(outage["at"] + base.VISIBLE_NS),
                        "frame": sent.hex()})
                case.end_ns = max(case.end_ns, start + base.wire_ns(frame))

        for outage in self.outages:
            self.apply(outage)
        for at in sorted({o["at"] + READ_DURING_NS for o in self.outages}
                         | {o["end"] + READ_AFTER_NS for o in self.outages}):
            self.read_status(at)
        case.extra = {
            "controls": {p: [[o["at"], KINDS[o["kind"]][0], o["end"] - o["at"], KINDS[o["kind"]][1]]
                             for o in self.outages if o["port"] == p] for p in ("a", "b")},
            "expect": {"feed": [self.frames[0][0]["seq"], self.frames[-1][-1]["seq"]],
                       "lost": self.lost},
        }
        case.finish()
        return case

    def apply(self, outage: dict) -> None:
        base, port, kind = self.base, outage["port"], outage["kind"]
        events = []
        if kind in ("clock_high", "clock_low"):
            events = [("clock_stop", outage["at"]),
                      ("clock_start", outage["end"] + base.RETURN_NS // 2)]
        elif kind == "link":
            events = [("link_down", outage["at"]), ("link_up", outage["end"])]
        for event, at in events:
            self.case.scenario["liveness"].append({"time": base.core_cycle(at), "port": port,
                                                   "event": event})

    def read_status(self, at: int) -> None:
        """STATUS bits 7:2 as the outages in force at `at` leave them."""
        value = 0
        labels = []
        for number, port in enumerate(("a", "b")):
            live, clock, link = 1, 1, 1
            for outage in self.outages:
                if outage["port"] == port and outage["at"] <= at < outage["end"]:
                    live, clock, link = KINDS[outage["kind"]][2]
                    labels.append(f"{outage['kind']}_{port}")
            value |= live << (2 + number) | clock << (4 + number) | link << (6 + number)
        label = "STATUS_" + ("during_" + "_".join(labels) if labels else "all_live")
        self.case.host.append({"ns": at, "action": "read", "address": "STATUS",
                               "value": value, "mask": STATUS_MASK, "label": label})


def case_clock(base, seed: int):
    """Receive clock held high, then low, in mid-frame on each port in turn."""
    loss = LossCase(base, "loss-clock", seed)
    loss.traffic(3)
    for kind in ("clock_high", "clock_low"):
        for port in ("a", "b"):
            loss.lose((port,), (kind,), 4)
            loss.traffic(3)
    return loss.build()


def case_link(base, seed: int):
    """Link lost, then the feed stopped with the link up, on each port in turn."""
    loss = LossCase(base, "loss-link", seed)
    loss.traffic(3)
    for kind in ("link", "feed"):
        for port in ("a", "b"):
            loss.lose((port,), (kind,), 4)
            loss.traffic(3)
    return loss.build()


def case_both(base, seed: int):
    """Both ports lost together: clocks, links and feeds."""
    loss = LossCase(base, "loss-both", seed)
    loss.traffic(3)
    loss.lose(("a", "b"), ("clock_high", "clock_low"), 4)
    loss.traffic(3)
    loss.lose(("a", "b"), ("link", "link"), 7)
    loss.traffic(3)
    loss.lose(("a", "b"), ("feed", "feed"), 3)
    loss.traffic(3)
    return loss.build()


def cases(base) -> dict:
    """Case builders for the generator, given its module."""
    return {"loss-clock": functools.partial(case_clock, base),
            "loss-link": functools.partial(case_link, base),
            "loss-both": functools.partial(case_both, base)}


# Outcome from the case alone, the model held to it, and the run's waits
def check(path: str, directory: str, plant: str = "") -> int:
    from lsws_model.feed import parse_feed_frame
    with open(path) as f:
        case = json.load(f)
    with open(os.path.join(directory, "model.json")) as f:
        result = json.load(f)
    passed = failed = 0

    def verdict(ok: bool, text: str) -> None:
        nonlocal passed, failed
        if ok:
            passed += 1
            progress(f"pass: {text}")
        else:
            failed += 1
            progress(f"FAIL: {text}")

    window = WINDOW
    if plant == "missing_event":
        del result["events"][len(result["events"]) // 2]
        progress("planted: one delivered record removed from the model result")
    elif plant == "wrong_window":
        window = 2 * WINDOW
        progress(f"planted: expected outcomes worked out with a window of {window}")
    elif plant:
        progress(f"FAIL: unknown plant {plant}")
        return 1

    # Records that reached either port whole and in time
    carried = set()
    for port in ("a", "b"):
        for arrival in case["scenario"]["ports"][port]:
            parsed = parse_feed_frame(bytes.fromhex(arrival["frame"]))
            if parsed.drop is None:
                carried.update(record.seq for record in parsed.records)
    first, last = case["expect"]["feed"]
    runs = []
    for seq in range(first, last + 1):
        if seq in carried:
            continue
        if runs and runs[-1][0] + runs[-1][1] == seq:
            runs[-1][1] += 1
        else:
            runs.append([seq, 1])
    declared = [[run["first"], run["count"]] for run in case["expect"]["lost"]]
    verdict(runs == declared, f"{last - first + 1} records sent, {len(carried)} carried by a "
                              f"copy, lost on both copies {runs}, declared {declared}")

    # Every carried record delivered once, in order
    delivered = [event["seq"] for event in result["events"]]
    missing = sorted(carried - set(delivered))
    verdict(not missing, f"no carried record lost ({len(missing)} missing"
                         + (f", first {missing[0]}" if missing else "") + ")")
    verdict(len(delivered) == len(set(delivered)) and set(delivered) <= carried,
            f"no record delivered twice or from nowhere ({len(delivered)} delivered)")
    verdict(delivered == sorted(delivered), "delivered in sequence order")

    # A run below the window is skipped as a gap, a longer one resynchronizes
    gaps = [count for _, count in runs if count <= window - 1]
    resyncs = [count for _, count in runs if count > window - 1]
    counters = result["counters"]
    verdict(counters["gaps"] == len(gaps) and counters["skipped"] == sum(gaps),
            f"{counters['gaps']} gaps skipping {counters['skipped']}, expected {len(gaps)} "
            f"skipping {sum(gaps)}")
    verdict(counters["resyncs"] == len(resyncs),
            f"{counters['resyncs']} resynchronizations, expected {len(resyncs)}")
    verdict(counters["strays"] == 0, f"{counters['strays']} stray heads discarded, expected 0")
    flagged = {event["seq"] for event in result["events"] if event["gap"]}
    after = {seq + count for seq, count in runs if first <= seq + count <= last}
    verdict(after <= flagged, f"gap flag on the first record after each lost run {sorted(after)}")

    # The model delivers a record as soon as the rules allow. The run may
    # lag it by its record buffer backlog, never by a gap time.
    accepted = {}
    dump = os.path.join(directory, "dump.txt")
    if os.path.exists(dump):
        with open(dump) as f:
            for line in f:
                words = line.split()
                if words and words[0] == "update" and len(words) > 6:
                    accepted[int.from_bytes(bytes.fromhex(words[5])[5:8], "big")] = int(words[6])
    times = {event["seq"] & 0xFFFFFF: event["time"] for event in result["events"]}
    verdict(set(accepted) == set(times), f"{len(accepted)} accepted events in {dump}, "
                                         f"{len(times)} in the model")
    lags = {seq: accepted[seq] - times[seq] for seq in times if seq in accepted}
    if lags:
        base = min(lags.values())
        worst = max(lags, key=lags.get)
        verdict(lags[worst] - base < LAG_BOUND,
                f"largest lag behind the model {lags[worst] - base} core cycles (seq {worst:06x}), "
                f"bound {LAG_BOUND}")
        for seq in sorted(after):
            progress(f"record {seq & 0xFFFFFF:06x} after a lost run lags by "
                     f"{lags.get(seq & 0xFFFFFF, 0) - base} core cycles")
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("check", help="hold the model and the run to the loss outcome")
    command.add_argument("case")
    command.add_argument("directory")
    command.add_argument("--plant", default="", choices=("", "missing_event", "wrong_window"))
    args = parser.parse_args(argv)
    return check(args.case, args.directory, args.plant)


if __name__ == "__main__":
    sys.exit(main())
