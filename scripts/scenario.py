#!/usr/bin/env python3
"""Scenario generation and testbench stimulus for the top-level testbench."""

import argparse
import json
import os
import random
import struct
import sys
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))


def progress(text: str) -> None:
    print(f"scenario: {text}", flush=True)


def with_fcs(frame: bytes) -> bytes:
    return frame + struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def hex_bytes(data: bytes) -> str:
    return " ".join(f"{b:02x}" for b in data)


# Model self-test stimulus
def models_stimulus(directory: str, seed: int) -> int:
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)
    frames = []
    for k in range(40):
        length = rng.choice([60, 60, 64, 100, 300, 1514]) if k else 60
        frames.append(with_fcs(bytes(rng.randrange(256) for _ in range(length))))

    # Same frames on both ports, B later, each with its own clock offset
    for port, offset, ppm in (("a", 1000, (60.0, -900.0, 100.0)), ("b", 4000, (-90.0, 800.0, 100.0))):
        with open(os.path.join(directory, f"port_{port}.stim"), "w") as f:
            f.write(f"ppm {ppm[0]} {ppm[1] / 1000} {ppm[2]}\n")
            at = offset
            for frame in frames:
                f.write(f"frame {at} 7 {len(frame)} {hex_bytes(frame)}\n")
                at += (len(frame) + 8 + 12) * 8 + rng.choice([0, 0, 8, 400])
            f.write("end\n")
    with open(os.path.join(directory, "frames.exp"), "w") as f:
        for frame in frames:
            f.write(f"frame {len(frame)} {hex_bytes(frame)}\n")
        f.write("end\n")

    # Register traffic through the FIFO, checked against the written values
    with open(os.path.join(directory, "host.cmd"), "w") as f:
        f.write("at 2000\n")
        values = {}
        for k in range(24):
            address = 0x0018 + 4 * rng.randrange(8)
            value = rng.randrange(1 << 32)
            values[address] = value
            f.write(f"write {address:04x} {value:08x} 00\n")
            if k % 3 == 2:
                for address, value in sorted(values.items()):
                    f.write(f"read {address:04x} {value:08x} ffffffff reg{address:04x}\n")
        f.write("raw 1 a5 1 ee\n")
        f.write("end\n")
    progress(f"{len(frames)} frames and a host script in {directory}")
    return 0


# Top-level cases
#
# Times on the wire are in ns from the start of traffic, which the host
# script marks once configuration is done. The model counts core cycles from
# the same point. A frame becomes visible to the arbiter roughly
# VISIBLE_NS after its last byte, and a register write reaches the core
# roughly WRITE_NS after the host issues it. The cases keep every decision
# that depends on time far from these estimates.
CORE_NS = 20
VISIBLE_NS = 600
WRITE_NS = 1000
BYTE_NS = 8
LAG_ADDRESS = 0x0160
SKEW_NS = 3000
IDLE_GAP = 12
RETURN_NS = 12_000

MALFORMED = ("ethertype", "ihl", "fragment", "protocol", "ip_checksum",
             "ip_length", "udp_port", "udp_length", "records_45", "trailing",
             "truncated")


def slot_of(event: dict) -> int:
    """Update slot with its lap in bit 8, as the one lane carries it."""
    return event["slot"] | event.get("lap", 0) << 8


def wire_ns(frame: bytes, preamble: int = 7) -> int:
    return (preamble + 1 + len(frame) + IDLE_GAP) * BYTE_NS


def core_cycle(ns: float) -> int:
    return -(-int(ns) // CORE_NS)


class Case:
    """Builder of one top-level case: wire schedule, host actions, model input."""

    def __init__(self, name: str, seed: int):
        from lsws_model import feed
        self.feed = feed
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.instruments = []
        self.unmapped = []
        self.seq = 1_000_000
        self.ts = 5_000_000
        self.last_ts = {}
        self.scenario = {"map": [], "writes": [], "ports": {"a": [], "b": []},
                         "liveness": [], "reads": []}
        self.wire = {"a": [], "b": []}
        self.ppm = {"a": [0.0, 0.0, 100.0], "b": [0.0, 0.0, 100.0]}
        self.host = []
        self.stops = {"a": [], "b": []}
        self.downs = {"a": [], "b": []}
        self.end_ns = 0
        self.offline = None
        self.extra = {}

    # Configuration
    def add_instruments(self, count: int, lanes=(0, 1, 2, 3)) -> None:
        used = {i["index"] for i in self.instruments}
        for _ in range(count):
            while True:
                index = self.rng.randrange(512) * 4 + self.rng.choice(lanes)
                if index not in used:
                    break
            used.add(index)
            item = {"id": self.rng.randrange(1, 1 << 32), "index": index,
                    "horizon": self.rng.randrange(4)}
            self.instruments.append(item)
            self.scenario["map"].append(dict(item))

    def read(self, name: str, expected: int, mask: int = 0xFFFFFFFF, at_ns=None) -> None:
        """A register read checked against a value known without the model."""
        self.host.append({"ns": at_ns, "action": "read", "address": name,
                          "value": expected, "mask": mask})

    def add_colliding(self, count: int) -> None:
        """IDs that share both candidate sets, so some land in their second set."""
        from lsws_model.instrument_map import colliding_ids
        used = {i["index"] for i in self.instruments}
        first, second = self.rng.randrange(1024), self.rng.randrange(1024)
        for instrument_id in colliding_ids(first, second, count):
            index = next(k for k in range(4 * self.rng.randrange(512), 2048) if k not in used)
            used.add(index)
            item = {"id": instrument_id, "index": index, "horizon": self.rng.randrange(4)}
            self.instruments.append(item)
            self.scenario["map"].append(dict(item))

    def write(self, name: str, value: int, at_ns=None) -> None:
        """A register write, in configuration when at_ns is None."""
        time = 0 if at_ns is None else core_cycle(at_ns + WRITE_NS)
        self.scenario["writes"].append({"time": time, "address": name, "value": value})
        self.host.append({"ns": at_ns, "action": "write", "address": name, "value": value})

    # Records
    def record(self, instrument: dict, step: int, **fields) -> dict:
        self.seq += 1
        self.ts += step
        ts = fields.pop("ts", self.ts)
        item = {"id": instrument["id"], "seq": self.seq,
                "volume": fields.get("volume", self.rng.randrange(1, 4000)),
                "flow": fields.get("flow", self.rng.randrange(-2000, 2000)),
                "price": fields.get("price", 100_000 + self.rng.randrange(-5000, 5000)),
                "ts": ts}
        self.last_ts[instrument["id"]] = max(ts, self.last_ts.get(instrument["id"], 0))
        return item

    def mixed_records(self, count: int, hot=None) -> list:
        records = []
        for _ in range(count):
            choice = self.rng.random()
            if choice < 0.05 and self.unmapped:
                instrument = {"id": self.rng.choice(self.unmapped)}
            elif hot and choice < 0.6:
                instrument = self.rng.choice(hot)
            else:
                instrument = self.rng.choice(self.instruments)
            step = int(self.rng.expovariate(1 / 250))
            fields = {}
            special = self.rng.random()
            if special < 0.03:
                fields["price"] = self.rng.choice([1 << 24, -(1 << 24) - 5, 9_000_000])
            elif special < 0.05:
                fields["volume"] = 5000 + self.rng.randrange(100000)
            elif special < 0.07:
                fields["flow"] = self.rng.choice([-3000, 2100, -(1 << 20)])
            elif special < 0.09 and instrument["id"] in self.last_ts:
                fields["ts"] = self.last_ts[instrument["id"]] - self.rng.randrange(1, 500)
            records.append(self.record(instrument, step, **fields))
        return records

    # Frames
    def malformed(self, records: list, kind: str) -> bytes:
        feed = self.feed
        if kind == "records_45":
            records = records + [dict(records[-1], seq=records[-1]["seq"])] * (45 - len(records))
        frame = bytearray(feed.build_feed_frame([feed.Record.from_json(r) for r in records])[:-4])

        def fix_checksum():
            frame[24:26] = b"\x00\x00"
            frame[24:26] = struct.pack(">H", feed.ipv4_checksum(bytes(frame[14:34])))

        if kind == "ethertype":
            frame[12:14] = b"\x86\xdd"
        elif kind == "ihl":
            frame[14] = 0x46
            fix_checksum()
        elif kind == "fragment":
            frame[20:22] = b"\x20\x00"
            fix_checksum()
        elif kind == "protocol":
            frame[23] = 6
            fix_checksum()
        elif kind == "ip_checksum":
            frame[25] ^= 0x5A
        elif kind == "ip_length":
            frame[16:18] = struct.pack(">H", struct.unpack(">H", frame[16:18])[0] + 32)
            fix_checksum()
        elif kind == "udp_port":
            frame[36:38] = struct.pack(">H", 30002)
        elif kind == "udp_length":
            frame[38:40] = struct.pack(">H", struct.unpack(">H", frame[38:40])[0] - 32)
        elif kind == "trailing":
            frame += bytes(8)
        elif kind == "truncated":
            frame = frame[:30]
        frame = feed.append_fcs(bytes(frame))
        verdict = feed.parse_feed_frame(frame)
        if verdict.drop != "malformed":
            raise RuntimeError(f"malformed frame of kind {kind} passes the model's checks")
        return frame

    def frame_bytes(self, records: list, fault=None) -> bytes:
        feed = self.feed
        if fault in MALFORMED:
            return self.malformed(records, fault)
        frame = feed.build_feed_frame([feed.Record.from_json(r) for r in records])
        if fault == "fcs":
            frame = frame[:-1] + bytes([frame[-1] ^ 0xFF])
        return frame

    def send(self, at_ns: int, records: list, faults=None, ports=("a", "b"),
             skew_ns: int = SKEW_NS, preamble: int = 7) -> int:
        """Send one feed frame on each port, B later by the skew. Returns its wire time."""
        faults = faults or {}
        length = 0
        for port in ports:
            start = at_ns + (skew_ns if port == "b" else 0)
            frame = self.frame_bytes(records, faults.get(port))
            length = max(length, wire_ns(frame, preamble))
            # A frame that a clock stop cuts at least 300 ns before its end is
            # lost. None is sent while the clock is stopped or the port comes
            # back, nor one that ends too close to the stop to say whether it
            # arrived.
            own = wire_ns(frame, preamble)
            if any(s <= start < s + d + RETURN_NS or start + own - 300 <= s < start + own + 2000
                   for s, d in self.stops[port]):
                continue
            if any(s - length - 2000 < start < s + d + RETURN_NS for s, d in self.downs[port]):
                continue
            stopped = any(start < s < start + own - 300 for s, d in self.stops[port])
            item = {"ns": start, "preamble": preamble}
            if stopped:
                item["frame"] = frame.hex()
            else:
                visible = start + length + VISIBLE_NS
                item["arrival"] = len(self.scenario["ports"][port])
                self.scenario["ports"][port].append({"time": core_cycle(visible),
                                                     "frame": frame.hex()})
            self.wire[port].append(item)
            self.end_ns = max(self.end_ns, start + length)
        return length

    def stop_clock(self, port: str, at_ns: int, duration_ns: int) -> None:
        self.stops[port].append((at_ns, duration_ns))
        self.scenario["liveness"].append({"time": core_cycle(at_ns), "port": port,
                                          "event": "clock_stop"})
        self.scenario["liveness"].append({"time": core_cycle(at_ns + duration_ns + RETURN_NS // 2),
                                          "port": port, "event": "clock_start"})

    def link_down(self, port: str, at_ns: int, duration_ns: int) -> None:
        self.downs[port].append((at_ns, duration_ns))
        self.scenario["liveness"].append({"time": core_cycle(at_ns), "port": port,
                                          "event": "link_down"})
        self.scenario["liveness"].append({"time": core_cycle(at_ns + duration_ns),
                                          "port": port, "event": "link_up"})

    def core_reset(self, at_ns: int) -> None:
        self.scenario["writes"].append({"time": core_cycle(at_ns + WRITE_NS),
                                        "address": "CONTROL", "value": 1})
        self.host.append({"ns": at_ns, "action": "core_reset"})

    def finish(self, drain_ns: int = 150_000) -> None:
        at = self.end_ns + drain_ns
        self.host.append({"ns": at, "action": "counters"})
        self.scenario["reads"] = [{"time": core_cycle(at), "address": 0x0100 + 4 * k}
                                  for k in range(24)]

    def to_json(self, command: str) -> dict:
        for port in ("a", "b"):
            arrivals = self.scenario["ports"][port]
            if any(a["time"] > b["time"] for a, b in zip(arrivals, arrivals[1:])):
                raise RuntimeError(f"port {port}: frames overlap on the wire")
        extra = {"offline": self.offline} if self.offline else {}
        extra.update(self.extra)
        return {"generated": f"Generated by {command}, do not edit",
                "case": self.name, "seed": self.seed, "ppm": self.ppm, **extra,
                "stops": {p: [list(s) for s in v] for p, v in self.stops.items()},
                "downs": {p: [list(s) for s in v] for p, v in self.downs.items()},
                "host": self.host, "wire": self.wire, "scenario": self.scenario}


def case_short(seed: int) -> Case:
    """Short frames, stalls, errors, one core reset and one failover."""
    case = Case("short", seed)
    rng = case.rng
    case.ppm = {"a": [80.0, -200.0, 100.0], "b": [-70.0, 220.0, 100.0]}
    case.add_instruments(2, lanes=(1,))
    case.add_instruments(32)
    case.add_colliding(6)
    case.unmapped = [rng.randrange(1, 1 << 32) for _ in range(3)]
    burst = case.instruments[:2]
    extreme = case.instruments[2]
    case.write("TX_DST_MAC_HI", 0x0200)
    case.write("TX_DST_MAC_LO", 0x00000B01)
    case.write("TX_SRC_MAC_HI", 0x0200)
    case.write("TX_SRC_MAC_LO", 0x00000A02)
    case.write("TX_SRC_IP", 0x0A000002)
    case.write("TX_DST_IP", 0x0A000063)
    case.write("TX_PORTS", (40000 << 16) | 40001)

    # Every read-write register back, a refused horizon set and a valid one
    case.write("SCRATCH", 0xA55A_0FF0)
    case.write("FEED_UDP_PORT", 30001)
    case.write("GAP_TIME", 1000)
    case.write("HORIZON0", 6000)
    case.write("HORIZON_APPLY", 1)
    case.read("HORIZON_STATUS", 1)
    case.write("HORIZON0", 1000)
    case.write("HORIZON_APPLY", 1)
    case.read("HORIZON_STATUS", 0)
    for name, value in (("SCRATCH", 0xA55A_0FF0), ("FEED_UDP_PORT", 30001), ("GAP_TIME", 1000),
                        ("HORIZON0", 1000), ("HORIZON1", 10000), ("HORIZON2", 100000),
                        ("HORIZON3", 1000000), ("TX_DST_MAC_HI", 0x0200),
                        ("TX_DST_MAC_LO", 0x00000B01), ("TX_SRC_MAC_HI", 0x0200),
                        ("TX_SRC_MAC_LO", 0x00000A02), ("TX_SRC_IP", 0x0A000002),
                        ("TX_DST_IP", 0x0A000063), ("TX_PORTS", (40000 << 16) | 40001),
                        ("CONTROL", 0)):
        case.read(name, value)

    # Short frames with errors on one copy
    t = 2000
    faults = [None] * 30 + [("a", k) for k in MALFORMED] + [("a", "fcs"), ("b", "fcs"),
                                                            ("b", "ihl"), ("b", "drop")]
    rng.shuffle(faults)
    for number, fault in enumerate(faults):
        records = case.mixed_records(rng.choice([1, 1, 2, 3, 4]), hot=case.instruments[3:7])
        if number % 7 == 3:
            records.append(case.record({"id": case.unmapped[0]}, 40))
        if fault and fault[1] == "drop":
            length = case.send(t, records, ports=("a",))
        else:
            length = case.send(t, records, faults=dict([fault]) if fault else None,
                               preamble=rng.choice([7, 7, 7, 3, 1]))
        t += length + rng.choice([0, 0, 500, 2000])

    # Stall: full frames for two instruments of one lane, with walks and overflow
    t += 20_000
    for frame_number in range(13):
        records = []
        for k in range(44):
            instrument = burst[k % 2]
            step = 3 if k % 11 else 990
            records.append(case.record(instrument, step))
        t += case.send(t, records)

    # Lost on both copies, then a gap
    t += 40_000
    t += case.send(t, case.mixed_records(3), faults={"a": "fcs", "b": "fcs"}) + 1000
    for _ in range(5):
        t += case.send(t, case.mixed_records(2)) + 1000

    # Failover: port A loses its clock while B carries the feed
    t += 30_000
    case.stop_clock("a", t + 5_000, 40_000)
    for _ in range(30):
        t += case.send(t, case.mixed_records(rng.choice([1, 2, 4]))) + 1500
    t += 40_000

    # Core reset in a pause. Both receive ports go through a reset of their
    # own after it, so traffic resumes once they are live again.
    reset_at = t + 60_000
    case.core_reset(reset_at)
    t = reset_at + 14_000
    for _ in range(20):
        records = case.mixed_records(rng.choice([1, 3]))
        if rng.random() < 0.3:
            records.append(case.record(extreme, 7, price=rng.choice([-(1 << 23), (1 << 23) - 1])))
        t += case.send(t, records) + rng.choice([0, 800])
    case.finish()
    return case


def full_line(case: Case, t: int, frames: int, make_records) -> int:
    """Back-to-back full frames on both ports from t. Returns the end time."""
    for number in range(frames):
        t += case.send(t, make_records(number))
    return t


def case_r1(seed: int) -> Case:
    """One instrument carries the whole line with four timestamp patterns."""
    case = Case("r1", seed)
    rng = case.rng
    case.ppm = {"a": [30.0, -40.0, 100.0], "b": [-30.0, 40.0, 100.0]}
    case.add_instruments(1, lanes=(2,))
    only = case.instruments[0]
    t = 2000

    def poisson(_):
        return [case.record(only, int(rng.expovariate(1 / 33.5))) for _ in range(44)]

    def paired(_):
        return [case.record(only, 67 if k % 2 == 0 else 0) for k in range(44)]

    def bunched(_):
        return [case.record(only, 1474 if k == 0 else 0) for k in range(44)]

    def burst_sparse(number):
        records = []
        for k in range(44):
            burst = (number * 44 + k) % 200 < 100
            records.append(case.record(only, 1 if burst else 66))
        return records

    segments = []
    for pattern in (poisson, paired, bunched, burst_sparse):
        first = case.seq + 1
        t = full_line(case, t, 30, pattern)
        segments.append({"name": pattern.__name__, "first_seq": first, "last_seq": case.seq})
    case.offline = {"segments": segments}
    case.finish(drain_ns=300_000)
    return case


def case_r3(seed: int) -> Case:
    """Record buffer crossing at full line under fast drifting clocks."""
    case = Case("r3", seed)
    rng = case.rng
    case.ppm = {"a": [100.0, -500.0, 100.0], "b": [-100.0, 450.0, 100.0]}
    case.add_instruments(64)
    t = 2000
    for number in range(90):
        count = 44 if number % 3 else rng.choice([1, 1, 2, 5])
        records = [case.record(rng.choice(case.instruments), int(rng.expovariate(1 / 40)))
                   for _ in range(count)]
        t += case.send(t, records)
    case.finish()
    return case


def case_r4(seed: int) -> Case:
    """Small and large windows, walks, evict-all and extreme prices."""
    case = Case("r4", seed)
    rng = case.rng
    case.ppm = {"a": [10.0, 5.0, 100.0], "b": [-10.0, -5.0, 100.0]}
    for h, value in enumerate((4, 64, 1024, 65536)):
        case.write(f"HORIZON{h}", value)
    case.write("HORIZON_APPLY", 1)
    case.add_instruments(16)
    t = 2000
    for _ in range(120):
        records = []
        for _ in range(rng.choice([1, 4, 16, 44])):
            step = rng.choice([0, 0, 1, 2, 3, 5, 30, 70, 700, 3000, 70000])
            price = rng.choice([100_000 + rng.randrange(-50, 50), (1 << 23) - 1, -(1 << 23),
                                rng.randrange(-(1 << 23), 1 << 23)])
            records.append(case.record(rng.choice(case.instruments[:6] if rng.random() < 0.7
                                                  else case.instruments), step, price=price))
        t += case.send(t, records) + rng.choice([0, 0, 2000])
    case.finish()
    return case


def case_r5(seed: int) -> Case:
    """A horizon change while the line runs full."""
    case = Case("r5", seed)
    rng = case.rng
    case.ppm = {"a": [20.0, 10.0, 100.0], "b": [-20.0, -10.0, 100.0]}
    case.add_instruments(48)
    t = 2000

    def mixed(_):
        return [case.record(rng.choice(case.instruments), int(rng.expovariate(1 / 33.5)))
                for _ in range(44)]

    t = full_line(case, t, 40, mixed)
    change_at = t
    horizons = (1000, 8000, 64000, 512000)
    for h, value in enumerate(horizons):
        case.host.append({"ns": change_at + 200 * h, "action": "write",
                          "address": f"HORIZON{h}", "value": value})
    case.host.append({"ns": change_at + 1000, "action": "write",
                      "address": "HORIZON_APPLY", "value": 1})
    case.offline = {"horizons": list(horizons)}
    t = full_line(case, t, 40, mixed)
    case.finish()
    return case


def case_arbiter(seed: int) -> Case:
    """Restart, stray, jump and the two held-head cases of the arbiter."""
    case = Case("arbiter", seed)
    rng = case.rng
    case.ppm = {"a": [40.0, -60.0, 100.0], "b": [-40.0, 60.0, 100.0]}
    case.add_instruments(12)
    t = 2000

    def traffic(frames, ports=("a", "b")):
        nonlocal t
        for _ in range(frames):
            t += case.send(t, case.mixed_records(rng.choice([1, 2, 3])), ports=ports) + 1000

    traffic(10)

    # Feed restart at sequence 1 on both copies
    t += 40_000
    case.seq = 0
    traffic(6)

    # One stray far sequence on copy A, alone in its frame
    t += 40_000
    stray = case.record(case.instruments[0], 5)
    stray["seq"] = case.seq + 100_000
    case.seq -= 1
    t += case.send(t, [stray], ports=("a",)) + 1000
    traffic(6)

    # Jump beyond the window on both copies
    t += 40_000
    case.seq += 5000
    traffic(6)

    # A live but empty while B jumps beyond the window: resync after the gap time
    t += 40_000
    case.seq += 264
    traffic(3, ports=("b",))
    t += 60_000
    traffic(4)

    # Lost on both copies, then only A shows the next record: gap on the gap time
    t += 40_000
    t += case.send(t, case.mixed_records(2), faults={"a": "fcs", "b": "fcs"}) + 1000
    t += case.send(t, case.mixed_records(2), ports=("a",)) + 1000
    t += 60_000
    traffic(3)

    # Link down on A while B carries the feed
    t += 40_000
    case.link_down("a", t + 1000, 50_000)
    for _ in range(8):
        t += case.send(t, case.mixed_records(rng.choice([1, 2]))) + 4000
    t += 50_000
    traffic(3)

    # Stray on A, then B loses its clock: the stray goes once A's next record comes
    t += 40_000
    stray = case.record(case.instruments[1], 5)
    stray["seq"] = case.seq + 70_000
    case.seq -= 1
    t += case.send(t, [stray], ports=("a",)) + 1000
    case.stop_clock("b", t + 1000, 60_000)
    t += 5_000
    traffic(5, ports=("a",))
    t += 60_000
    traffic(4)
    case.finish()
    return case


def case_s1(seed: int) -> Case:
    """Four primed instruments of one lane walk out 511 entries back to back."""
    case = Case("s1", seed)
    rng = case.rng
    case.add_instruments(4, lanes=(0,))
    case.add_instruments(28)
    primed = case.instruments[:4]
    horizon = 1_000_000
    base = 10_000_000
    t = 2000

    # Prime each instrument with 511 entries a tick apart and one just inside H_3
    records = []
    for instrument in primed:
        for k in range(511):
            records.append(case.record(instrument, 0, ts=base + k))
        records.append(case.record(instrument, 0, ts=base + horizon - 1000))
    for first in range(0, len(records), 44):
        t += case.send(t, records[first:first + 44])

    # One frame makes all four walk, then the line runs full
    t += case.send(t, [case.record(instrument, 0, ts=base + horizon + 600)
                       for instrument in primed])
    case.ts = base + horizon + 1000
    for _ in range(30):
        t += case.send(t, [case.record(rng.choice(case.instruments), 30) for _ in range(44)])
    case.finish()
    return case


def case_resets(seed: int) -> Case:
    """Each soft reset alone, with a register access straight after it."""
    case = Case("resets", seed)
    rng = case.rng
    case.ppm = {"a": [-50.0, 80.0, 100.0], "b": [50.0, -80.0, 100.0]}
    case.add_instruments(16)
    t = 2000

    def traffic(frames, ports=("a", "b")):
        nonlocal t
        for _ in range(frames):
            t += case.send(t, case.mixed_records(rng.choice([1, 2, 4])), ports=ports) + 1500

    def soft_reset(bit: int, name: str, quiet_ports=("a", "b")) -> None:
        """Reset one domain between frames of the ports it affects."""
        nonlocal t
        at = t + 20_000
        case.scenario["writes"].append({"time": core_cycle(at + WRITE_NS),
                                        "address": "CONTROL", "value": 1 << bit})
        case.host.append({"ns": at, "action": "soft_reset", "bit": bit, "name": name})
        t = at
        live = tuple(p for p in ("a", "b") if p not in quiet_ports)
        if live:
            traffic(10, ports=live)
        t = max(t, at + 14_000)

    traffic(10)
    soft_reset(4, "rx_b", quiet_ports=("b",))
    traffic(8)
    soft_reset(3, "rx_a", quiet_ports=("a",))
    traffic(8)
    soft_reset(2, "tx")
    traffic(8)
    soft_reset(1, "sram")
    traffic(8)
    soft_reset(0, "core")
    traffic(8)

    # Host reset while both ports carry the feed, which it must not disturb
    case.host.append({"ns": t + 3000, "action": "host_reset"})
    traffic(12)
    case.finish()
    return case


def case_saturated(seed: int) -> Case:
    """A saturated record of an unmapped ID, then saturated records of mapped IDs."""
    case = Case("saturated", seed)
    rng = case.rng
    case.add_instruments(4)
    mapped = {i["id"] for i in case.instruments}
    unmapped = {"id": rng.randrange(1, 1 << 32)}
    while unmapped["id"] in mapped:
        unmapped["id"] = rng.randrange(1, 1 << 32)
    saturated = 0x7FFFFFFF

    def counters(at: int, unmapped_count: int, issued: int, saturated_count: int) -> None:
        case.host.append({"ns": at, "action": "lines", "lines": [
            "note saturated_counters",
            f"read 0140 {unmapped_count:08x} ffffffff counter_16_unmapped",
            f"read 0144 {issued:08x} ffffffff counter_17_updates_issued",
            f"read 0150 {saturated_count:08x} ffffffff counter_20_saturated"]})

    # The unmapped record alone on both copies, counted as unmapped only
    t = 2000
    t += case.send(t, [case.record(unmapped, 10, price=saturated)]) + SKEW_NS + 20_000
    middle = t
    counters(middle, 1, 0, 0)

    # A saturated record of a mapped ID, then an unsaturated one
    t += 5000
    t += case.send(t, [case.record(case.instruments[0], 10, price=saturated),
                       case.record(case.instruments[1], 10)])
    case.finish(drain_ns=30_000)
    counters(case.end_ns + 30_000, 1, 2, 1)

    # The reads of the end replace every read before them, so the middle ones come after
    scenario_host.counters_at(case, middle)
    return case


CASES = {"short": case_short, "arbiter": case_arbiter, "resets": case_resets, "saturated": case_saturated, "s1": case_s1, "r1": case_r1, "r3": case_r3, "r4": case_r4, "r5": case_r5}

# Feed and receive clock loss cases
import scenario_loss  # noqa: E402

CASES.update(scenario_loss.cases(sys.modules[__name__]))

# Cases of the registers, the snapshot and the trace capture
sys.modules.setdefault("scenario", sys.modules[__name__])
import scenario_host  # noqa: E402

CASES.update(scenario_host.CASES)

# Each domain's reset in mid-traffic
import scenario_resets  # noqa: E402

CASES.update(scenario_resets.cases(sys.modules[__name__]))

# MDIO master and PHY reset case
import scenario_mdio  # noqa: E402

CASES.update(scenario_mdio.cases(sys.modules[__name__]))

# Cases of the bounded-work lane schedule
import scenario_bounded  # noqa: E402

CASES.update(scenario_bounded.cases(sys.modules[__name__]))


def generate(name: str, seed: int, path: str) -> int:
    case = CASES[name](seed)
    command = f"scripts/scenario.py generate {name} --seed {seed}"
    with open(path, "w") as f:
        json.dump(case.to_json(command), f, indent=1)
        f.write("\n")
    frames = sum(len(case.wire[p]) for p in case.wire)
    progress(f"{name}: {frames} frames on the wire, traffic ends at "
             f"{case.end_ns / 1000:.1f} us -> {path}")
    return 0


# Stimulus and expected results of one case
def host_lines(case: dict, result: dict) -> list:
    from lsws_model.scenario import ADDRESSES
    lines = ["note configuration", "poll 000c 00000002 00000003 100000 pll_locked_and_idle",
             "raw 1 a5 1 ee", "read 0000 4c535753 ffffffff ID", "read 0004 00010000 ffffffff VERSION"]
    for item in case["host"]:
        if item["ns"] is None and item["action"] == "write":
            lines.append(f"write {ADDRESSES[item['address']]:04x} {item['value']:08x} 00")
            if item["address"] == "HORIZON_APPLY":
                lines.append("poll 000c 00000000 00000001 100000 sweep_done")
        elif item["ns"] is None and item["action"] == "read":
            lines.append(f"read {ADDRESSES[item['address']]:04x} {item['value']:08x} "
                         f"{item['mask']:08x} {item['address']}")
        elif item["ns"] is None:
            lines += scenario_host.host_item(item, result)
    for write in result["map_writes"]:
        for register in write["registers"]:
            lines.append(f"write {register['address']:04x} {register['value']:08x} 00")

    # Read a few ways back through the map port
    for write in [w for w in result["map_writes"] if w["valid"]][:4]:
        value = (write["index"] & 0x7FF) | ((write["horizon"] & 3) << 12) | (1 << 16)
        lines.append(f"write 0080 {write['id']:08x} 00")
        lines.append(f"write 0088 {2 | (write['hash'] << 4) | (write['way'] << 8):08x} 00")
        lines.append(f"read 008c {write['id']:08x} ffffffff map_read_id")
        lines.append(f"read 0090 {value:08x} 00033fff map_read_value")

    # Look every mapped ID up through the map port
    for entry in case["scenario"]["map"]:
        value = (entry["index"] & 0x7FF) | ((entry["horizon"] & 3) << 12) | (1 << 16) | (1 << 17)
        lines.append(f"write 0080 {entry['id']:08x} 00")
        lines.append("write 0088 00000003 00")
        lines.append(f"read 0090 {value:08x} 00033fff map_lookup")
    lines.append("poll 000c 00000002 00000003 100000 idle_before_traffic")
    lines.append("start")

    for item in sorted((i for i in case["host"] if i["ns"] is not None), key=lambda i: i["ns"]):
        lines.append(f"at {item['ns']}")
        if item["action"] == "write":
            lines.append(f"write {ADDRESSES[item['address']]:04x} {item['value']:08x} 00")
            if item["address"] == "HORIZON_APPLY":
                lines.append("poll 000c 00000000 00000001 100000 sweep_done")
        elif item["action"] == "read":
            lines.append(f"read {ADDRESSES[item['address']]:04x} {item['value']:08x} "
                         f"{item['mask']:08x} {item.get('label', item['address'])}")
        elif item["action"] == "core_reset":
            lines.append("note core_reset")
            lines.append("write 0008 00000001 00")
            lines.append("poll 000c 00000000 00000001 100000 sweep_done")
        elif item["action"] == "host_reset":
            lines.append("note host_reset")
            lines.append("hostreset 3000")
            lines.append("write 0018 5a5aa5a5 00")
            lines.append("read 0018 5a5aa5a5 ffffffff SCRATCH")
        elif item["action"] == "soft_reset":
            lines.append(f"note {item['name']}_reset")
            lines.append(f"write 0008 {1 << item['bit']:08x} 00")
            lines.append("poll 0018 00000000 00000000 100000 first_access_after_reset")
            lines.append("poll 000c 00000002 00000003 100000 idle_after_reset")
        elif item["action"] == "lines":
            lines.extend(item["lines"])
        elif item["action"] == "counters":
            reads = [r for r in result["reads"] if r["time"] == core_cycle(item["ns"])]
            words = [r["value"] for r in sorted(reads, key=lambda r: r["address"])]
            lines.append("note counters")
            lines.append(f"burst 0100 {len(words)} " + " ".join(f"{w:08x} ffffffff" for w in words))
            # A forced duplicate is an issue without an acceptance, which the
            # trace capture flags as a stamp FIFO error
            error = 0x10 if "duplicate" in case else 0
            lines.append(f"read 0418 {error:08x} 00000010 trace_stamp_fifo_error")
        else:
            lines += scenario_host.host_item(item, result)
    lines.append("end")
    return lines


def counter_reads(scenario: dict) -> None:
    """Read counter 24 (lagging updates) wherever the 24 counters before it are read."""
    last = 0x0100 + 4 * 23
    times = {r["time"] for r in scenario["reads"] if r["address"] == last}
    times -= {r["time"] for r in scenario["reads"] if r["address"] == LAG_ADDRESS}
    scenario["reads"] += [{"time": t, "address": LAG_ADDRESS} for t in sorted(times)]


def lagging(update: bytes) -> bool:
    """Lag flag, bit 31 of the horizon block."""
    return bool(update[12] & 0x80)


def stimulus(path: str, directory: str, revision: int = 2) -> int:
    from lsws_model import scenario as model
    with open(path) as f:
        case = json.load(f)
    os.makedirs(directory, exist_ok=True)
    progress(f"running the reference model, revision {revision}, on {path}")
    options = scenario_host.prepare(case)
    counter_reads(case["scenario"])
    result = model.run(case["scenario"], revision=revision, **options)
    if "duplicate" in case:
        duplicate_outcome(result, case["duplicate"])
    with open(os.path.join(directory, "model.json"), "w") as f:
        json.dump(result, f)
    if result["map_unplaced"]:
        progress(f"FAIL: {len(result['map_unplaced'])} IDs could not be placed")
        return 1

    for port in ("a", "b"):
        with open(os.path.join(directory, f"port_{port}.stim"), "w") as f:
            # The case gives the drift per millisecond, the model takes it per microsecond
            ppm = case["ppm"][port]
            f.write(f"ppm {ppm[0]} {ppm[1] / 1000} {ppm[2]}\n")
            items = [(i["ns"], "frame", i) for i in case["wire"][port]]
            items += [(s[0], "stop", s) for s in case["stops"][port]]
            for at, duration in case.get("downs", {}).get(port, []):
                items += [(at, "link", 0), (at + duration, "link", 1)]
            items += [(c[0], "control", c) for c in case.get("controls", {}).get(port, [])]
            for at, kind, item in sorted(items, key=lambda x: x[0]):
                if kind == "stop":
                    f.write(f"stop {at} {item[1]}\n")
                elif kind == "control":
                    f.write(f"{item[1]} {at} " + " ".join(str(v) for v in item[2:]) + "\n")
                elif kind == "link":
                    f.write(f"link {at} {item}\n")
                else:
                    frame = bytes.fromhex(item["frame"] if "frame" in item else
                                          case["scenario"]["ports"][port][item["arrival"]]["frame"])
                    f.write(f"frame {at} {item['preamble']} {len(frame)} {hex_bytes(frame)}\n")
            f.write("end\n")

    with open(os.path.join(directory, "frames.exp"), "w") as f:
        for frame in result["update_frames"]:
            data = bytes.fromhex(frame["hex"])
            f.write(f"frame {len(data)} {hex_bytes(data)}\n")
        f.write("end\n")

    # Per lane, in acceptance order: slot, latency, sequence and update, then
    # the number of updates with the lag flag
    missing = 0
    flagged = 0
    with open(os.path.join(directory, "lanes.exp"), "w") as f:
        for event in result["events"]:
            if not event["mapped"]:
                continue
            latency = event["latency"]
            if latency is None:
                missing += 1
                latency = -1
            flagged += lagging(bytes.fromhex(event["update"]))
            f.write(f"event {event['lane']} {slot_of(event)} {latency} {event['seq'] & 0xFFFFFF:06x} "
                    f"{event['update']}\n")
        f.write(f"lagging {flagged}\n")
        f.write("end\n")
    with open(os.path.join(directory, "duplicate.stim"), "w") as f:
        if "duplicate" in case:
            events = [e for e in result["events"] if e["mapped"]]
            position = next(k for k, e in enumerate(events) if e["seq"] == case["late"])
            late = events[position]
            # The real update of the same payload slot one lap on
            following = (slot_of(late) + 256) % 512
            lap = next((e for e in events[position:] if slot_of(e) == following), None)
            if lap is None:
                raise RuntimeError(f"lap case: no event takes slot {following} after the late update")
            f.write(f"duplicate {case['duplicate'] & 0xFFFFFF:06x} late {case['late'] & 0xFFFFFF:06x} "
                    f"{slot_of(late)} next {lap['seq'] & 0xFFFFFF:06x} {slot_of(lap)}\n")
        else:
            f.write("none\n")

    # Reset cases write their own host script below
    if "resets" not in case:
        with open(os.path.join(directory, "host.cmd"), "w") as f:
            f.write("\n".join(host_lines(case, result)) + "\n")
    scenario_host.write_files(result, directory)

    # Reset cases rework these files and add the items of the reset probe
    case["model_revision"] = revision
    if "resets" in case and scenario_resets.stimulus(sys.modules[__name__], case, result, directory):
        return 1

    scenario_mdio.write_expectations(case, directory)

    updates = sum(e["mapped"] for e in result["events"])
    progress(f"{len(result['events'])} records delivered, {updates} updates, "
             f"{len(result['update_frames'])} update frames, {len(result['drops'])} drops, "
             f"{flagged} updates with the lag flag")
    for note in result["notes"]:
        progress(f"model note at cycle {note['time']}: {note['note']}")
    if missing:
        progress(f"the model gives no latency for {missing} events, their checks will fail")
    return 0


# Offline comparison of a run whose horizon change lands at an event
# boundary that only the hardware decides
def read_dump(path: str):
    updates, frames = [], []
    with open(path) as f:
        for line in f:
            words = line.split()
            if words and words[0] == "update":
                lane, slot, latency, epoch = (int(w) for w in words[1:5])
                updates.append({"lane": lane, "slot": slot, "latency": latency,
                                "epoch": epoch, "data": bytes.fromhex(words[5]),
                                "accepted": int(words[6]) if len(words) > 6 else None})
            elif words and words[0] == "frame":
                frames.append(bytes.fromhex(words[2]))
    return updates, frames


def split_at(scenario: dict, boundary: int, horizons) -> int:
    """Split port A's frame holding sequence `boundary` and apply the horizons there."""
    from lsws_model import feed
    for arrival in scenario["ports"]["a"]:
        records = feed.parse_feed_frame(bytes.fromhex(arrival["frame"])).records
        positions = [k for k, r in enumerate(records) if r.seq & 0xFFFFFF == boundary]
        if not positions:
            continue
        time = arrival["time"]
        first, rest = records[:positions[0]], records[positions[0]:]
        writes = [{"time": time + 1, "address": f"HORIZON{h}", "value": v}
                  for h, v in enumerate(horizons)]
        writes.append({"time": time + 1, "address": "HORIZON_APPLY", "value": 1})
        scenario["writes"] += writes
        later = dict(arrival, time=time + 1, frame=feed.build_feed_frame(rest).hex())
        index = scenario["ports"]["a"].index(arrival)
        if first:
            arrival["frame"] = feed.build_feed_frame(first).hex()
            scenario["ports"]["a"].insert(index + 1, later)
        else:
            scenario["ports"]["a"][index] = later
        return len(first)
    raise RuntimeError(f"no frame on port A holds sequence {boundary:06x}")


def compare_updates(events: list, updates: list, revision: int, verdict) -> None:
    """Every update and latency in acceptance order, per lane as built or in the one lane."""
    lanes = range(4) if revision == 1 else [None]
    for lane in lanes:
        name = f"lane {lane}" if lane is not None else "lane"
        want = [e for e in events if lane is None or e["lane"] == lane]
        got = [u for u in updates if lane is None or u["lane"] == lane]
        verdict(len(want) == len(got), f"{name}: {len(got)} updates, expected {len(want)}")
        for event, update in zip(want, got):
            verdict(update["data"].hex() == event["update"] and update["slot"] == slot_of(event),
                    f"{name}: seq {event['seq'] & 0xFFFFFF:06x} update {update['data'].hex()} "
                    f"slot {update['slot']}, expected {event['update']} slot {slot_of(event)}")
            verdict(event["latency"] is not None and update["latency"] == event["latency"],
                    f"{name}: seq {event['seq'] & 0xFFFFFF:06x} latency {update['latency']}, "
                    f"expected {event['latency']}")
    issued = sum(lagging(u["data"]) for u in updates)
    progress(f"lagging updates: {issued} issued with the lag flag, "
             f"{sum(lagging(bytes.fromhex(e['update'])) for e in events)} in the model")


def duplicate_outcome(result: dict, seq: int) -> None:
    """The update of seq sent twice: the formatter loses the copy and drops the
    frame that holds it, with every update of it, and sends the rest."""
    from lsws_model.update import TransmitConfig, update_frame
    frame = next(f for f in result["update_frames"] if f["first_seq"] <= seq <= f["last_seq"])
    position = result["update_frames"].index(frame)
    result["update_frames"].remove(frame)

    # The IP identification is taken as a frame is sent, so the later frames move down by one
    for later in result["update_frames"][position:]:
        data = bytes.fromhex(later["hex"])
        config = TransmitConfig(
            dst_mac=int.from_bytes(data[0:6], "big"), src_mac=int.from_bytes(data[6:12], "big"),
            src_ip=int.from_bytes(data[26:30], "big"), dst_ip=int.from_bytes(data[30:34], "big"),
            src_port=int.from_bytes(data[34:36], "big"), dst_port=int.from_bytes(data[36:38], "big"))
        updates = data[42:42 + 16 * later["count"]]
        later["ident"] = (later["ident"] - 1) & 0xFFFF
        later["hex"] = update_frame([updates[16 * k:16 * k + 16] for k in range(later["count"])],
                                    config, later["ident"]).hex()
    amounts = {17: 1, 18: -1, 19: frame["count"] + 1}
    for read in result["reads"]:
        k = (read["address"] - 0x0100) // 4
        if read["time"] > frame["time"] and read["address"] & 3 == 0 and k in amounts:
            read["value"] = (read["value"] + amounts[k]) & 0xFFFFFFFF
    progress(f"update of seq {seq & 0xFFFFFF:06x} sent twice: update frame {frame['ident']} "
             f"of {frame['count']} updates dropped")


def check_offline(path: str, directory: str, revision: int = 2, lag_none: bool = False) -> int:
    from lsws_model import scenario as model
    from lsws_model.update import TransmitConfig, update_frame
    with open(path) as f:
        case = json.load(f)
    updates, frames = read_dump(os.path.join(directory, "dump.txt"))
    passed = failed = 0

    def verdict(ok: bool, text: str) -> None:
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            progress(f"FAIL: {text}")

    # The first event accepted after the sweep marks the boundary
    after = [u for u in updates if u["epoch"] > 0]
    before = [u for u in updates if u["epoch"] == 0]
    verdict(bool(after), "updates after the horizon change")
    if not after:
        progress(f"{passed} passed, {failed} failed")
        return 1
    boundary = min(int.from_bytes(u["data"][5:8], "big") for u in after)
    latest = max((int.from_bytes(u["data"][5:8], "big") for u in before), default=-1)
    verdict(latest < boundary, f"events before the change end at {latest:06x}, "
                               f"the first after it is {boundary:06x}")
    progress(f"horizon change after sequence {boundary - 1:06x}")

    scenario = json.loads(json.dumps(case["scenario"]))
    split = split_at(scenario, boundary, case["offline"]["horizons"])
    result = model.run(scenario, revision=revision)

    # Updates in acceptance order, then the lag of the run
    events = [e for e in result["events"] if e["mapped"]]
    compare_updates(events, updates, revision, verdict)
    if lag_none:
        verdict(not any(lagging(u["data"]) for u in updates), "lagging updates: none allowed in this case")

    # Frames per feed frame, the split one joined again
    groups = []
    for frame in result["update_frames"]:
        members = [e for e in events if frame["first_seq"] <= e["seq"] <= frame["last_seq"]]
        groups.append(members)
    if split:
        for k, group in enumerate(groups):
            if group and group[0]["seq"] & 0xFFFFFF == boundary and k > 0:
                groups[k - 1] += group
                del groups[k]
                break
    registers = {w["address"]: int(w["value"]) for w in scenario["writes"]}
    config = TransmitConfig(
        dst_mac=registers.get("TX_DST_MAC_HI", 0) << 32 | registers.get("TX_DST_MAC_LO", 0),
        src_mac=registers.get("TX_SRC_MAC_HI", 0) << 32 | registers.get("TX_SRC_MAC_LO", 0),
        src_ip=registers.get("TX_SRC_IP", 0), dst_ip=registers.get("TX_DST_IP", 0),
        src_port=registers.get("TX_PORTS", 0) >> 16, dst_port=registers.get("TX_PORTS", 0) & 0xFFFF)
    expected = [update_frame([bytes.fromhex(e["update"]) for e in group], config, ident)
                for ident, group in enumerate(groups)]
    verdict(len(frames) == len(expected), f"{len(frames)} update frames, expected {len(expected)}")
    for k, (got, want) in enumerate(zip(frames, expected)):
        verdict(got == want, f"update frame {k} differs")
    progress(f"{len(updates)} updates and {len(frames)} frames compared")
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


def lane_load(path: str, directory: str) -> int:
    """Cycles between acceptances and latency of each timestamp pattern."""
    with open(path) as f:
        case = json.load(f)
    updates, _ = read_dump(os.path.join(directory, "dump.txt"))
    failed = 0
    print(f"{'pattern':14} {'events':>7} {'cycles per event':>17} {'latency max':>12}")
    for segment in case["offline"]["segments"]:
        low, high = segment["first_seq"] & 0xFFFFFF, segment["last_seq"] & 0xFFFFFF
        members = [u for u in updates if low <= int.from_bytes(u["data"][5:8], "big") <= high]
        expected = segment["last_seq"] - segment["first_seq"] + 1
        if len(members) != expected or any(u["accepted"] is None for u in members):
            progress(f"FAIL: {segment['name']}: {len(members)} of {expected} events in the dump")
            failed += 1
            continue
        accepted = sorted(u["accepted"] for u in members)
        interval = (accepted[-1] - accepted[0]) / (len(accepted) - 1)
        latency = max(u["latency"] for u in members)
        print(f"{segment['name']:14} {len(members):7} {interval:17.2f} {latency:12}")
    print(f"{len(case['offline']['segments']) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("models", help="stimulus of the model self-test")
    command.add_argument("directory")
    command.add_argument("--seed", type=int, default=1)

    command = commands.add_parser("generate", help="write a top-level case")
    command.add_argument("case", choices=sorted(CASES))
    command.add_argument("output")
    command.add_argument("--seed", type=int, default=1)

    command = commands.add_parser("stimulus", help="run the model on a case, write testbench files")
    command.add_argument("case")
    command.add_argument("directory")
    command.add_argument("--revision", type=int, choices=(1, 2), default=2,
                         help="model revision, 1 for the lanes as built")

    command = commands.add_parser("check", help="compare an offline run with the model")
    command.add_argument("case")
    command.add_argument("directory")
    command.add_argument("--revision", type=int, choices=(1, 2), default=2)
    command.add_argument("--lag-none", action="store_true", help="fail on any lagging update")

    command = commands.add_parser("load", help="lane load of each timestamp pattern")
    command.add_argument("case")
    command.add_argument("directory")

    args = parser.parse_args(argv)
    if args.command == "load":
        return lane_load(args.case, args.directory)
    if args.command == "check":
        return check_offline(args.case, args.directory, args.revision, args.lag_none)
    if args.command == "models":
        return models_stimulus(args.directory, args.seed)
    if args.command == "generate":
        return generate(args.case, args.seed, args.output)
    return stimulus(args.case, args.directory, args.revision)


if __name__ == "__main__":
    sys.exit(main())
