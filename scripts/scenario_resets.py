#!/usr/bin/env python3
"""Reset of each domain alone in mid-traffic, and an access in the first cycle after it."""

import copy
import functools
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

# Core edges counted from the one that samples the CONTROL write, from
# "Soft reset timing" and "What a reset of one domain alone does" of the
# clocks document
RELEASE_EDGE = 18
OWN_EDGES = 3
LAST_HIGH = {"core": 22, "sram": 38}
SWEEP_END = {"core": 536, "sram": 552}
LIVE_OFF_CORE = (4, 24)
LIVE_OFF_RX = 3
LINK_OFF_RX = 5
LOADER_TX_CYCLES = 240
WHEEL_CYCLES = 4
SRAM_RT = 6
BUTTON_EDGES = {"rst_core": ("core", 3), "rst_sram": ("sram", 3), "rst_tx": ("tx", 3),
                "rst_host": ("host", 3), "por_host": ("host", 3), "por_core": ("core", 4)}
MONITOR_HOLD = 16

# CONTROL bits of each soft reset
BITS = {"core": 0, "sram": 1, "tx": 2, "rx_a": 3, "rx_b": 4, "host": 5}

# A 1-record feed frame with preamble and SFD is 86 byte times long. An rx
# reset lasts about 42 of them, so it comes 64 byte times into such a frame
# and the frame and its gap are over before the release edge.
RX_RESET_INTO_FRAME = 64 * 8

# Host items that start an aimed command leave this long for its first
# bytes to be read
AIM_LEAD_NS = 3000

# Cycles that a reset keeps from either end of the line window of the
# update frame that it must cut
LINE_MARGIN = 20

# Slot of an event that the probe offers to a lane. No frame closes it, and
# steering does not reach it in a case.
OFFERED_SLOT = 250


def progress(text: str) -> None:
    print(f"scenario_resets: {text}", flush=True)


class ResetCase:
    """Wire schedule per port, aimed accesses and the probe's checks."""

    def __init__(self, base, name: str, seed: int):
        self.base = base
        self.case = base.Case(name, seed)
        self.rng = self.case.rng
        self.arrivals = {"a": [], "b": []}
        self.wire = {"a": [], "b": []}
        self.probe = []
        self.episode = -1
        self.aims = 0
        self.offered = []
        self.model_reads = []
        self.duplicates = False

    # Wire
    def put(self, port: str, at: int, records: list, preamble: int = 7) -> int:
        """One feed frame on one port from `at` ns. Returns the end of its gap."""
        base = self.base
        frame = self.case.frame_bytes(records)
        last = at + (preamble + 1 + len(frame)) * base.BYTE_NS
        for other in self.wire[port]:
            if other["ns"] < at + base.wire_ns(frame, preamble) and at < other["until"]:
                raise RuntimeError(f"port {port}: frame at {at} ns meets the frame at {other['ns']} ns")
        arrival = {"time": base.core_cycle(last + base.VISIBLE_NS), "frame": frame.hex(),
                   "start": base.core_cycle(at), "end": base.core_cycle(last)}
        self.arrivals[port].append(arrival)
        self.wire[port].append({"ns": at, "preamble": preamble, "item": arrival,
                                "until": at + base.wire_ns(frame, preamble)})
        self.case.end_ns = max(self.case.end_ns, last)
        return at + base.wire_ns(frame, preamble)

    def both(self, at: int, records: list, skew: int = 3000) -> int:
        """The same frame on both ports, B later by the skew. Returns the end on A."""
        end = self.put("a", at if skew >= 0 else at - skew, records)
        self.put("b", at + skew if skew >= 0 else at, records)
        return end

    def records(self, count: int, lanes=None) -> list:
        pool = [i for i in self.case.instruments if lanes is None or i["index"] & 3 in lanes]
        return [self.case.record(self.rng.choice(pool), int(self.rng.expovariate(1 / 250)))
                for _ in range(count)]

    def traffic(self, at: int, frames: int, skew: int = 3000, gap: int = 1500) -> int:
        for _ in range(frames):
            at = self.both(at, self.records(self.rng.choice([1, 2, 4])), skew) + gap
        return at

    def aimed_frame(self, port: str, reference: str, offset: int, records: list,
                    start: int, edge=None, after_ns=None) -> None:
        """A frame that the probe starts on a receive edge chosen against the reset."""
        base = self.base
        frame = self.case.frame_bytes(records)
        length = (8 + len(frame)) * base.BYTE_NS
        aim = {"window": self.episode}
        if edge is not None:
            aim["edge"] = edge
        if after_ns is not None:
            aim["after_ns"] = after_ns
        self.arrivals[port].append({"time": start + base.core_cycle(length + base.VISIBLE_NS),
                                    "frame": frame.hex(), "start": start,
                                    "end": start + base.core_cycle(length), "aim": aim})
        self.probe.append(f"frame {port} {reference} {offset} 7 {len(frame)} {frame.hex()}")

    # Host
    def script(self, at: int, *lines) -> None:
        self.case.host.append({"ns": at, "action": "script", "lines": list(lines)})

    def next_aim(self) -> int:
        self.aims += 1
        return self.aims

    def reset_write(self, at: int, name: str) -> int:
        """CONTROL write that requests one soft reset, its request on the first core edge
        at or after `at` ns. Returns the model cycle of core edge 0."""
        aim = self.next_aim()
        value = 1 << BITS[name]
        self.episode += 1
        self.probe.append(f"episode {name}")
        self.probe.append(f"aim {aim} traffic {at}")
        if name == "host":
            self.script(at - AIM_LEAD_NS, f"note {name}_reset", f"aimlost {aim} 0008 {value:08x}")
        else:
            self.script(at - AIM_LEAD_NS, f"note {name}_reset", f"aimwrite {aim} 0008 {value:08x} 00")
        time = self.base.core_cycle(at)
        self.case.scenario["writes"].append({"time": time, "address": "CONTROL", "value": value})
        return time

    def aimed_read(self, at: int, edge: int, address: int, value, mask: int, status: int,
                   label: str) -> None:
        """Register read whose request the probe times to an edge of the current reset.
        `value` is a number, or a model cycle at which the model reads the register."""
        aim = self.next_aim()
        self.probe.append(f"aim {aim} edge {edge}")
        if isinstance(value, tuple):
            self.model_reads.append({"time": value[1], "address": address})
            text = f"@model:{value[1]}:{address}"
        else:
            text = f"{value:08x}"
        self.script(at, f"aimread {aim} {address:04x} {text} {mask:08x} {status:02x} {label}")

    def waiting_read(self, at: int, signal: str, address: int, value: int, mask: int,
                     status: int, label: str, purge: bool = False) -> None:
        """Register read whose last byte the probe pushes while a reset holds the bridge,
        so that the command waits in the device when the reset ends."""
        aim = self.next_aim()
        self.probe.append(f"aim {aim} during {signal} {int(purge)}")
        self.script(at, f"aimread {aim} {address:04x} {value:08x} {mask:08x} {status:02x} {label}")

    def offer_read(self, edge: int, address: int, busy: int, value: int, mask: int) -> None:
        self.probe.append(f"read {edge} {address:04x} {busy} {value:08x} {mask:08x}")

    def offer_event(self, edge: int, lane: int, reset_time: int) -> None:
        """An event that the probe offers to a lane on an exact core edge, on an
        instrument that no record maps to."""
        used = {i["index"] for i in self.case.instruments}
        index = next(k for k in range(lane, 2048, 4) if k not in used and k > 1024)
        self.case.seq += 1
        event = {"index": index, "horizon": 1, "seq": self.case.seq, "ts": self.case.ts + 5,
                 "price": 101_000, "volume": 17, "flow": -9, "lane": lane, "time": reset_time}
        self.offered.append(event)
        bits = 0
        for value, width in ((index, 11), (1, 2), (event["seq"], 64), (event["ts"], 64),
                             (event["price"], 24), (event["volume"], 12), (event["flow"], 12),
                             (0, 1), (0, 1), (OFFERED_SLOT, 8)):
            bits = (bits << width) | (value & ((1 << width) - 1))
        self.probe.append(f"event {edge} {lane} {bits:050x}")

    # Model
    def model(self, writes=()) -> dict:
        """Revision 2 of the model on the frames placed so far, with extra writes."""
        from lsws_model import scenario as model
        body = copy.deepcopy(self.case.scenario)
        for port in ("a", "b"):
            body["ports"][port] = sorted(copy.deepcopy(self.arrivals[port]), key=lambda item: item["time"])
        body["writes"] += list(writes)
        body["reads"] = []
        return model.run(body, revision=2)

    @staticmethod
    def frame_of(result: dict, seq: int) -> dict:
        return next(f for f in result["update_frames"] if f["first_seq"] <= seq <= f["last_seq"])

    def mark(self) -> tuple:
        return ({port: (len(self.arrivals[port]), len(self.wire[port])) for port in ("a", "b")},
                self.case.end_ns)

    def undo(self, mark: tuple) -> None:
        lengths, self.case.end_ns = mark
        for port, (arrivals, wire) in lengths.items():
            del self.arrivals[port][arrivals:]
            del self.wire[port][wire:]

    # Checks
    def check(self, *words) -> None:
        self.probe.append(" ".join(str(w) for w in words))

    def build(self, drain_ns: int = 60_000) -> dict:
        case = self.case
        for port in ("a", "b"):
            self.arrivals[port].sort(key=lambda item: item["time"])
            case.scenario["ports"][port] = self.arrivals[port]
            for item in self.wire[port]:
                del item["until"]
                arrival = item.pop("item")
                item["arrival"] = self.arrivals[port].index(arrival)
            case.wire[port] = sorted(self.wire[port], key=lambda item: item["ns"])
        case.finish(drain_ns=drain_ns)
        case.scenario["reads"] += self.model_reads
        case.extra = {"resets": {"probe": self.probe, "offered": self.offered,
                                 "duplicates": self.duplicates}}
        return case


# Receive reset of one port while the other carries the same feed
def case_rx(base, port: str, seed: int):
    other = "b" if port == "a" else "a"
    name = f"rx_{port}"
    reset = ResetCase(base, f"reset-rx-{port}", seed)
    case = reset.case
    case.ppm = {"a": [-40.0, 60.0, 100.0], "b": [40.0, -60.0, 100.0]}
    case.add_instruments(4, lanes=(0,))
    case.add_instruments(16)
    backlog = case.instruments[:4]
    skew = 3000 if port == "a" else -3000
    t = reset.traffic(2000, 6, skew)

    for offset in (0, -1):
        # A full frame for one lane leaves most of its records in the record
        # buffer, then a 1-record frame is cut by the reset
        t += 20_000
        first = [case.record(backlog[k % 4], 3) for k in range(44)]
        t = reset.both(t, first, skew) + 1000
        cut = reset.records(1, lanes=(1,))
        reset.put(port, t, cut)
        reset.put(other, t + 3000, cut)
        at = t + RX_RESET_INTO_FRAME - 40
        time = reset.reset_write(at, name)

        # A frame on the release edge, or on the edge before, then its copy
        aimed = reset.records(1, lanes=(2,))
        release = time + RELEASE_EDGE + 1
        reset.aimed_frame(port, "release", offset, aimed, release, edge=offset)
        reset.put(other, at + 3400, aimed)
        following = reset.records(2)
        t = at + 8000
        reset.both(t, following, skew)

        # Port, link and clock bits through the reset, and the first pops.
        # The port comes back only after two idle cycles that follow the
        # aimed frame, whether it is received or skipped.
        reset.check("last_high", f"rst_{name}", name, "edge", RELEASE_EDGE, OWN_EDGES)
        reset.check("down_through_frame", f"live_{port}", LIVE_OFF_RX)
        reset.check("down_through_frame", f"link_{port}", LINK_OFF_RX)
        reset.check("level", f"clock_{port}", 0, 200, 1)
        for bit in ("live", "link", "clock"):
            reset.check("level", f"{bit}_{other}", 0, 200, 1)
        reset.check("level", "busy", 0, 200, 0)
        reset.check("live_before_head", port)
        seq = (aimed if offset == 0 else following)[0]["seq"] & 0xFFFFFF
        reset.check("first_pop", port, f"{seq:06x}")
        reset.aimed_read(at + 100, 40, 0x000C, ("model", time + 40), 0xFF, 0, "STATUS_in_reset")
        t += 10_000

    t = reset.traffic(t + 20_000, 6, skew)
    reset.duplicates = True
    return reset.build()


def configure_transmit(case) -> None:
    case.write("TX_DST_MAC_HI", 0x0200)
    case.write("TX_DST_MAC_LO", 0x00000B01)
    case.write("TX_SRC_MAC_HI", 0x0200)
    case.write("TX_SRC_MAC_LO", 0x00000A02)
    case.write("TX_SRC_IP", 0x0A000002)
    case.write("TX_DST_IP", 0x0A000063)
    case.write("TX_PORTS", (40000 << 16) | 40001)


# Transmit reset with an update frame on the line and two more queued
def case_tx(base, seed: int):
    reset = ResetCase(base, "reset-tx", seed)
    case = reset.case
    case.ppm = {"a": [30.0, -70.0, 100.0], "b": [-30.0, 70.0, 100.0]}
    configure_transmit(case)
    for lane in range(4):
        case.add_instruments(4, lanes=(lane,))
    lanes = {lane: [i for i in case.instruments if i["index"] & 3 == lane] for lane in range(4)}
    t = reset.traffic(2000, 6)

    # A frame of 44 records on all lanes, whose update frame is on the line
    # at the reset, and two 1-record frames whose update frames queue behind it
    t += 20_000
    first = [case.record(lanes[k % 4][k // 4 % len(lanes[k % 4])], 30) for k in range(44)]
    end = reset.both(t, first)
    queued = []
    for _ in range(2):
        queued += reset.records(1)
        end = reset.both(end, queued[-1:])

    # Write the reset once the frame has surely started and the queued frames
    # are surely handed over, with the release well inside the frame
    from lsws_model import resets
    result = reset.model()
    line = reset.frame_of(result, first[-1]["seq"])["line"]
    handed = max(reset.frame_of(result, record["seq"])["line"]["handover"][1] for record in queued)
    time = max(int(line["start"][1]) + LINE_MARGIN, int(handed) - resets.TX_RELEASE + LINE_MARGIN)
    release = time + resets.TX_RELEASE
    if release + LINE_MARGIN > line["end"][0]:
        raise RuntimeError(f"update frame on the line from {line['start']} to {line['end']} "
                           f"ends before the transmit reset at {time} is released")
    progress(f"update frame on the line from cycle {line['start'][1]} to {line['end'][0]:.0f}, "
             f"queued frames handed over by {handed}, reset written in cycle {time}")

    # Four records whose first update is issued while the reset lasts and
    # whose frame is handed over after it, and two that complete a frame
    # while the address loader waits. Move them a cycle at a time until the
    # model's windows say so.
    during = [case.record(lanes[k][0], 40) for k in range(4)]
    waiting = [case.record(lanes[k][1], 40) for k in range(2)]
    length = (8 + len(case.frame_bytes(during))) * base.BYTE_NS
    write = {"time": time, "address": "CONTROL", "value": 1 << BITS["tx"]}
    loader = release + resets.LOADER_CYCLES
    for lead in range(200):
        mark = reset.mark()
        end = reset.both((time - lead) * base.CORE_NS - length, during)
        reset.both(end, waiting)
        try:
            result = reset.model([write])
        except resets.ResetError:
            reset.undo(mark)
            continue
        issue = next(e["issue"] for e in result["events"] if e["seq"] == during[0]["seq"])
        later = [reset.frame_of(result, records[-1]["seq"]) for records in (during, waiting)]
        if time + 2 <= issue[0] and issue[1] <= release - 1 and \
                all(f in result["update_frames"] and f["line"]["handover"][1] + 4 <= loader for f in later):
            break
        reset.undo(mark)
    else:
        raise RuntimeError(f"no placement issues an update during the transmit reset at {time}")
    progress(f"first update issued in cycles {issue[0]} to {issue[1]}, release in cycle {release}, "
             f"frames handed over by {max(f['line']['handover'][1] for f in later)}, loader done in cycle {loader}")
    at = time * base.CORE_NS
    assert reset.reset_write(at, "tx") == time

    reset.check("last_high", "rst_tx", "tx", "edge", RELEASE_EDGE, OWN_EDGES)
    reset.check("tx_cut", 1, 0)
    reset.check("loader", LOADER_TX_CYCLES, 0)
    reset.check("update_during")
    reset.offer_read(10, 0x0044, 0, 0x00000B01, 0xFFFFFFFF)
    for bit in ("live", "link", "clock"):
        for port in ("a", "b"):
            reset.check("level", f"{bit}_{port}", 0, 200, 1)
    reset.check("level", "busy", 0, 200, 0)
    reset.aimed_read(at + 100, 40, 0x0058, (40000 << 16) | 40001, 0xFFFFFFFF, 0, "TX_PORTS")

    reset.traffic(at + 20_000, 8)
    return reset.build()


def busy_core(reset: ResetCase, lanes: dict, at: int) -> int:
    """A full frame from `at` ns whose update frame is on the line at the reset,
    twenty records whose events are then in the lane and in both record buffers,
    and a 1-record frame in progress on both ports. B leads by 300 ns. Returns
    the core cycle of the reset."""
    base, case = reset.base, reset.case

    def on_both(end_cycle: int, records: list, skew: int = 300) -> None:
        frame = case.frame_bytes(records)
        start = end_cycle * base.CORE_NS - (8 + len(frame)) * base.BYTE_NS
        reset.put("a", start, records)
        reset.put("b", start - skew, records)

    # Place the reset midway through the line window that the model gives
    # the full frame's update frame, which it judges two cycles after the write
    full = [case.record(lanes[k % 4][k // 4 % 4], 30) for k in range(44)]
    reset.put("a", at, full)
    reset.put("b", at - 300, full)
    line = reset.frame_of(reset.model(), full[-1]["seq"])["line"]
    cycle = int(line["start"][1] + line["end"][0]) // 2 - 2
    if not line["start"][1] + LINE_MARGIN <= cycle + 2 <= line["end"][0] - LINE_MARGIN:
        raise RuntimeError(f"update frame on the line from {line['start']} to {line['end']} "
                           f"leaves no room for the reset")
    progress(f"update frame on the line from cycle {line['start'][1]} to {line['end'][0]:.0f}, "
             f"reset written in cycle {cycle}")

    on_both(cycle - 62, [case.record(lanes[k % 4][k // 4 % 4], 30) for k in range(20)])
    cut = reset.records(1)
    reset.put("a", (cycle - 25) * base.CORE_NS, cut)
    reset.put("b", (cycle - 25) * base.CORE_NS, cut)
    return cycle


# Core or sram reset with events in the lane, records in both buffers,
# an update frame on the line and a frame in progress on each port
def case_core(base, kind: str, seed: int):
    reset = ResetCase(base, f"reset-{kind}", seed)
    case = reset.case
    case.ppm = {"a": [-20.0, 50.0, 100.0], "b": [20.0, -50.0, 100.0]}
    configure_transmit(case)
    case.write("SCRATCH", 0x5EED_0000 + seed)
    for lane in range(4):
        case.add_instruments(4, lanes=(lane,))
    lanes = {lane: [i for i in case.instruments if i["index"] & 3 == lane] for lane in range(4)}
    t = reset.traffic(2000, 6)
    last, sweep = LAST_HIGH[kind], SWEEP_END[kind]

    # A map look-up leaves its result in the result registers
    t += 10_000
    case.write("MAP_ID", case.instruments[5]["id"], at_ns=t)
    case.write("MAP_COMMAND", 3, at_ns=t + 1000)
    cycle = busy_core(reset, lanes, t + 20_000)
    at = cycle * base.CORE_NS
    time = reset.reset_write(at, kind)

    # The same frame on the last receive edge that samples rst_core high on
    # port A and 16 ns after it falls on port B
    first = reset.records(1)
    reset.aimed_frame("a", "core_high", last, first, time + last, edge=0)
    reset.aimed_frame("b", "core_after", last, first, time + last + 2, after_ns=16)

    reset.check("last_high", "rst_core", "core", "edge", 0, last)
    if kind == "sram":
        reset.check("last_high", "rst_sram", "sram", "edge", RELEASE_EDGE, OWN_EDGES)
        reset.check("sram_quiet")
        reset.check("wheel", WHEEL_CYCLES, 0)
        reset.check("round_trip", SRAM_RT, sweep)
        reset.check("level", "sram_request", LIVE_OFF_CORE[0] + 1, sweep, 0)
    reset.check("in_flight", 4)
    reset.check("tx_cut", f"@online:{time}", 1)
    reset.check("level", "busy", LIVE_OFF_CORE[0], sweep, 1)
    reset.check("level", "busy", sweep + 1, sweep + 1, 0)
    reset.check("level", "update", LIVE_OFF_CORE[0], sweep, 0)
    for port in ("a", "b"):
        reset.check("level", f"live_{port}", LIVE_OFF_CORE[0], last + 2, 0)
        reset.check("level", f"live_{port}", last + 3, last + 8, 1)
        reset.check("level", f"link_{port}", 0, sweep + 100, 1)
        reset.check("level", f"clock_{port}", 0, sweep + 100, 1)
    reset.check("first_pop", "b", f"{first[0]['seq'] & 0xFFFFFF:06x}")

    # An event offered to a lane and a register read in the first cycle
    # after the reset, a read as the sweep ends and the first one served
    reset.offer_event(last + 1, 1, time)
    reset.check("accept", 1, sweep + 1, sweep + 2, last)
    reset.offer_read(last + 1, 0x0018, 1, 0, 0xFFFFFFFF)
    reset.aimed_read(at + 100, sweep + 1, 0x0090, ("model", time + sweep + 1), 0xFFFFFFFF, 0,
                     "MAP_RESULT_VALUE")
    case.read("SCRATCH", 0x5EED_0000 + seed, at_ns=at + 20_000)
    case.read("CONTROL", 0, at_ns=at + 21_000)

    # One instrument often enough that its events read the ring
    t = reset.both(at + 30_000, [case.record(lanes[2][0], 400) for _ in range(10)]) + 2000
    t = reset.traffic(t, 8)
    return reset.build()


# Host reset while the CONTROL write that requests it is in flight
def case_host(base, seed: int):
    reset = ResetCase(base, "reset-host", seed)
    case = reset.case
    case.ppm = {"a": [60.0, -30.0, 100.0], "b": [-60.0, 30.0, 100.0]}
    case.write("SCRATCH", 0x0BAD_F00D)
    case.add_instruments(16)
    t = reset.traffic(2000, 12)
    at = t - 9000
    reset.reset_write(at, "host")

    # A read whose bytes wait in the device when the reset ends. The reply
    # of the CONTROL write never comes, so the first reply is this one's.
    reset.waiting_read(at + 200, "rst_host", 0x0018, 0x0BAD_F00D, 0xFFFFFFFF, 0, "SCRATCH")
    reset.check("last_high", "rst_host", "host", "edge", RELEASE_EDGE, OWN_EDGES)
    reset.check("host_pins")
    reset.check("level", "busy", 0, 200, 0)
    for bit in ("live", "link", "clock"):
        for port in ("a", "b"):
            reset.check("level", f"{bit}_{port}", 0, 200, 1)
    case.read("SCRATCH", 0x0BAD_F00D, at_ns=at + 5000)
    reset.traffic(t, 10)
    return reset.build()


# Reset button in mid-traffic: every domain at once, the configuration back
# to its power-on values, commands that wait served as busy until the sweep
# ends and each port back after its clock monitor
BUTTON_NS = 2000
POWER_ON = (("0018", 0, 0xFFFFFFFF, "SCRATCH"), ("0014", 1000, 0xFFFFFFFF, "GAP_TIME"),
            ("0024", 10000, 0xFFFFFFFF, "HORIZON1"), ("0044", 0, 0xFFFFFFFF, "TX_DST_MAC_LO"),
            ("0058", 0, 0xFFFFFFFF, "TX_PORTS"), ("0008", 0, 0xFFFFFFFF, "CONTROL"),
            ("0010", 30001, 0xFFFFFFFF, "FEED_UDP_PORT"), ("0404", 0x02FD0400, 0xFFFFFFFF, "TRACE_CONFIG"),
            ("0204", 0, 0x07FF0000, "SNAPSHOT_STATUS"), ("0068", 0x303, 0x303, "PHY_CONTROL"))


def case_button(base, seed: int):
    reset = ResetCase(base, "reset-button", seed)
    case = reset.case
    case.ppm = {"a": [-70.0, 40.0, 100.0], "b": [70.0, -40.0, 100.0]}
    configure_transmit(case)
    for lane in range(4):
        case.add_instruments(4, lanes=(lane,))
    lanes = {lane: [i for i in case.instruments if i["index"] & 3 == lane] for lane in range(4)}
    case.write("SCRATCH", 0xC0FF_EE00)
    case.write("GAP_TIME", 1200)
    case.write("HORIZON1", 20000)
    snapshot = case.instruments[0]["index"]
    t = reset.traffic(2000, 6)

    # Values that the button must return to their power-on state
    reset.script(t, "write 0404 02fd0100 00", f"write 0200 {snapshot:08x} 00",
                 f"read 0204 {snapshot << 16:08x} 07ff0000 SNAPSHOT_STATUS",
                 "read 0404 02fd0100 ffffffff TRACE_CONFIG")

    # Press in mid-traffic while a command is being read
    cycle = busy_core(reset, lanes, t + 10_000)
    at = cycle * base.CORE_NS
    reset.episode += 1
    reset.probe += ["episode button", f"button {at} {BUTTON_NS}"]
    release = base.core_cycle(at + BUTTON_NS)
    case.scenario["power_on"] = [{"time": cycle, "release": release}]
    reset.script(at - 150, "note button", f"lostwrite 0018 {0x1234_5678:08x}")
    reset.script(at + 500, "purge")
    reset.waiting_read(at + 600, "rst_host", 0x0018, 0, 0xFFFFFFFF, 1, "SCRATCH_busy", purge=True)

    # A frame on the release edge of port A after its clock monitor
    aimed = reset.records(1)
    from lsws_model import resets
    rx_release = release + resets.BUTTON_RX_RELEASE
    reset.aimed_frame("a", "release", 0, aimed, rx_release, edge=0)
    reset.put("b", rx_release * base.CORE_NS + 3000, aimed)

    for signal, (clock, edges) in BUTTON_EDGES.items():
        reset.check("last_high", signal, clock, "button", 0, edges)
    for port in ("a", "b"):
        reset.check("last_high", f"rst_rx_{port}", f"rx_{port}", f"clock_{port}", MONITOR_HOLD, OWN_EDGES)
        reset.check("level", f"clock_{port}", 2, 95, 0)
    for signal in ("rst_core", "rst_sram", "rst_tx", "rst_host", "rst_rx_a", "rst_rx_b",
                   "por_core", "por_host"):
        reset.check("level", signal, 1, 95, 1)
    reset.check("in_flight", 4)
    reset.check("tx_cut", f"@online:{cycle}", 1)
    reset.check("host_pins")
    reset.check("live_before_head", "a")
    reset.check("first_pop", "a", f"{aimed[0]['seq'] & 0xFFFFFF:06x}")

    # Configuration after the sweep
    after = at + 20_000
    reset.script(after, "poll 000c 00000002 00000003 100000 sweep_done_after_button",
                 *(f"read {address} {value:08x} {mask:08x} {label}"
                   for address, value, mask, label in POWER_ON))
    reset.traffic(at + 25_000, 10)
    return reset.build()


def cases(base) -> dict:
    """Case builders for the generator, given its module."""
    return {"reset-rx-a": functools.partial(case_rx, base, "a"),
            "reset-rx-b": functools.partial(case_rx, base, "b"),
            "reset-tx": functools.partial(case_tx, base),
            "reset-core": functools.partial(case_core, base, "core"),
            "reset-sram": functools.partial(case_core, base, "sram"),
            "reset-host": functools.partial(case_host, base),
            "reset-button": functools.partial(case_button, base)}


# Stimulus of a reset case, after the generic files are written
def stimulus(base, case: dict, result: dict, directory: str) -> int:
    from lsws_model import latency
    from lsws_model.feed import Record, saturate
    from lsws_model.stats import Statistics
    from lsws_model.scenario import ADDRESSES
    from lsws_model.update import Flags, update_bytes, update_bytes2
    extra = case["resets"]
    revision = case.get("model_revision", 1)
    failed = 0

    # Events offered to a lane by the probe: each is the first event on its
    # instrument after a core reset
    offered = {}
    for event in extra["offered"]:
        stats = Statistics(revision=revision)
        values = saturate(Record(0, event["seq"], event["volume"], event["flow"],
                                 event["price"], event["ts"]))
        work = stats.event(event["index"], event["ts"], event["seq"], values.price,
                           values.volume, values.flow)
        window = stats.instrument(event["index"]).windows[1]
        flags = Flags(False, work.overflow, work.clamped, values.saturated)
        if revision == 1:
            data = update_bytes(flags, event["index"], event["seq"], 1, window)
            cycles = latency.schedule(work).latency
        else:
            data = update_bytes2(flags, event["index"], event["seq"], 1, window, work.lag[1] > 0)
            cycles = work.plan.latency
        offered.setdefault(event["time"], []).append(
            f"event {event['lane']} {OFFERED_SLOT} {cycles} "
            f"{event['seq'] & 0xFFFFFF:06x} {data.hex()}")

    # Lanes: a cut at each core reset, then the offered events
    cuts = sorted(r["time"] for r in result.get("resets", []))
    lines, pending = [], list(cuts)
    for event in result["events"]:
        while pending and event["time"] >= pending[0]:
            lines += ["cut"] + offered.get(pending.pop(0), [])
        if event["mapped"]:
            lines.append(f"event {event['lane']} {base.slot_of(event)} {event['latency']} "
                         f"{event['seq'] & 0xFFFFFF:06x} {event['update']}")
    for time in pending:
        lines += ["cut"] + offered.get(time, [])
    flagged = sum(base.lagging(bytes.fromhex(line.split()[5])) for line in lines if line.startswith("event"))
    with open(os.path.join(directory, "lanes.exp"), "w") as f:
        f.write("\n".join(lines + [f"lagging {flagged}", "end"]) + "\n")

    # Update frames: a mark at each core reset, and the frame that a
    # transmit reset cuts on the line
    frames = [(f["time"], "frame", f) for f in result["update_frames"]]
    frames += [(f["time"], "cut", f) for f in result.get("dropped_frames", []) if f["on_line"]]
    frames += [(time, "mark", None) for time in cuts]
    with open(os.path.join(directory, "frames.exp"), "w") as f:
        for _, kind, frame in sorted(frames, key=lambda item: (item[0], item[1] != "mark")):
            if kind == "mark":
                f.write("mark\n")
            else:
                data = bytes.fromhex(frame["hex"])
                f.write(f"{kind} {len(data)} {base.hex_bytes(data)}\n")
        f.write("end\n")

    # Host script, with the model's values where a read asks for them
    reads = {(r["time"], r["address"]): r["value"] for r in result["reads"]}
    counters = [r["value"] for r in sorted((r for r in result["reads"]
                                            if 0x100 <= r["address"] < 0x160),
                                           key=lambda r: r["address"])]
    counters[17] += len(extra["offered"])
    untimed = dict(case, host=[item for item in case["host"] if item["ns"] is None])
    lines = base.host_lines(untimed, result)[:-1]
    for item in sorted((i for i in case["host"] if i["ns"] is not None), key=lambda i: i["ns"]):
        lines.append(f"at {item['ns']}")
        if item["action"] == "script":
            for line in item["lines"]:
                words = line.split()
                for k, word in enumerate(words):
                    if word.startswith("@model:"):
                        _, time, address = word.split(":")
                        words[k] = f"{reads[(int(time), int(address))]:08x}"
                lines.append(" ".join(words))
        elif item["action"] == "write":
            lines.append(f"write {ADDRESSES[item['address']]:04x} {item['value']:08x} 00")
        elif item["action"] == "read":
            lines.append(f"read {ADDRESSES[item['address']]:04x} {item['value']:08x} "
                         f"{item['mask']:08x} {item.get('label', item['address'])}")
        elif item["action"] == "counters":
            masks = [0 if k == 11 and extra["duplicates"] else 0xFFFFFFFF for k in range(len(counters))]
            lines.append("note counters")
            lines.append(f"burst 0100 {len(counters)} " +
                         " ".join(f"{w:08x} {m:08x}" for w, m in zip(counters, masks)))
    lines.append("end")
    with open(os.path.join(directory, "host.cmd"), "w") as f:
        f.write("\n".join(lines) + "\n")

    # Checks of the probe, with what the model gives them
    probe = []
    for line in extra["probe"]:
        words = line.split()
        for k, word in enumerate(words):
            if word.startswith("@model:"):
                _, time, address = word.split(":")
                words[k] = f"{reads[(int(time), int(address))]:08x}"
            if word.startswith("@online:"):
                words[k] = str(int(next(r["on_line"] for r in result["resets"]
                                        if r["time"] == int(word.split(":")[1]))))
        # The one lane carries the lap in a ninth slot bit, the last field of the event
        if words[0] == "event" and revision == 2:
            bits = int(words[3], 16)
            words[3] = f"{(bits >> 8) << 9 | (bits & 0xFF):050x}"

        # Take every lane of a check as the one lane
        if words[0] == "accept" and revision == 2:
            words[1] = "0"
        if words[0] == "in_flight" and revision == 2:
            words[1] = "1"
        probe.append(" ".join(words))
    if extra["duplicates"]:
        probe.append(f"duplicates {result['counters']['duplicates']}")
    with open(os.path.join(directory, "resets.stim"), "w") as f:
        f.write("\n".join(probe + ["end"]) + "\n")
    progress(f"{len(extra['offered'])} offered events, {len(cuts)} cuts, "
             f"{len(result.get('dropped_frames', []))} update frames dropped, "
             f"{sum(1 for line in probe if line.startswith('episode'))} resets")
    return failed
