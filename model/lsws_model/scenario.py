"""Scenario runner: configuration, traffic and liveness in, expected results out."""

import json

from . import latency
from .arbiter import PORTS, Arbiter, Queued
from .feed import FEED_UDP_PORT, Record, build_feed_frame, parse_feed_frame, saturate
from .instrument_map import Entry as MapEntry
from .instrument_map import InstrumentMap, MapWrite, place_all, set_of
from .resets import Resets
from .stats import Statistics
from .update import Flags, TransmitConfig, update_bytes, update_bytes2, update_frame

COUNTERS = (
    "port_a_frames", "port_a_fcs_errors", "port_a_malformed", "port_a_records",
    "port_a_dropped_full",
    "port_b_frames", "port_b_fcs_errors", "port_b_malformed", "port_b_records",
    "port_b_dropped_full",
    "records_delivered", "duplicates", "gaps", "skipped", "strays", "resyncs",
    "unmapped", "updates_issued", "update_frames", "updates_dropped",
    "saturated", "clamped", "forced_out", "horizons_refused",
)

REGISTER_NAMES = {
    0x0000: "ID", 0x0004: "VERSION", 0x0008: "CONTROL", 0x000C: "STATUS",
    0x0010: "FEED_UDP_PORT", 0x0014: "GAP_TIME", 0x0018: "SCRATCH",
    0x0020: "HORIZON0", 0x0024: "HORIZON1", 0x0028: "HORIZON2",
    0x002C: "HORIZON3", 0x0030: "HORIZON_APPLY", 0x0034: "HORIZON_STATUS",
    0x0040: "TX_DST_MAC_HI", 0x0044: "TX_DST_MAC_LO", 0x0048: "TX_SRC_MAC_HI",
    0x004C: "TX_SRC_MAC_LO", 0x0050: "TX_SRC_IP", 0x0054: "TX_DST_IP",
    0x0058: "TX_PORTS", 0x0080: "MAP_ID", 0x0084: "MAP_VALUE",
    0x0088: "MAP_COMMAND", 0x008C: "MAP_RESULT_ID", 0x0090: "MAP_RESULT_VALUE",
}
ADDRESSES = {name: address for address, name in REGISTER_NAMES.items()}
LAG_COUNTER = "lagging_updates"
COUNTER_BASE = 0x0100

# Order of simultaneous scenario items
WRITE, ARRIVAL, READ = 0, 1, 2


def number(value) -> int:
    """JSON numbers may be integers or strings such as "0x1F"."""
    return value if isinstance(value, int) else int(value, 0)


def address_of(value) -> int:
    if isinstance(value, str) and value in ADDRESSES:
        return ADDRESSES[value]
    return number(value)


class Device:
    """Register file, arbiter, map, lanes and transmit path of the whole design."""

    def __init__(self, revision: int = 1):
        self.revision = revision
        self.counter_names = COUNTERS + ((LAG_COUNTER,) if revision == 2 else ())
        self.registers = {name: 0 for name in ADDRESSES}
        self.registers.update(ID=0x4C535753, VERSION=0x00010000,
                              FEED_UDP_PORT=FEED_UDP_PORT, GAP_TIME=1000,
                              HORIZON0=1000, HORIZON1=10000, HORIZON2=100000,
                              HORIZON3=1000000)
        self.stats = Statistics(revision=revision)
        self.map = InstrumentMap()
        self.arbiter = Arbiter()
        self.counters = [0] * len(self.counter_names)
        self.ident = 0
        self.slot = 0
        self.lap = 0
        self.frame_numbers = {p: 0 for p in PORTS}
        self.open_updates = []
        self.open_sequences = []
        self.watch = set()
        self.open_lanes = []
        self.frame_position = 0
        self.resets = Resets(revision=revision)
        self.out = dict(feed_frames={p: [] for p in PORTS}, events=[], drops=[],
                        update_frames=[], snapshots=[], reads=[], notes=[])

    def counter_values(self) -> list:
        """Counters as the register file shows them, the arbiter's included."""
        values = list(self.counters)
        for name, value in self.arbiter.counters.items():
            if name in self.counter_names:
                values[self.counter_names.index(name)] = value & 0xFFFFFFFF
        return values

    def count(self, name: str, amount: int = 1) -> None:
        k = self.counter_names.index(name)
        self.counters[k] = (self.counters[k] + amount) & 0xFFFFFFFF

    def transmit_config(self) -> TransmitConfig:
        r = self.registers
        return TransmitConfig(
            dst_mac=(r["TX_DST_MAC_HI"] & 0xFFFF) << 32 | r["TX_DST_MAC_LO"],
            src_mac=(r["TX_SRC_MAC_HI"] & 0xFFFF) << 32 | r["TX_SRC_MAC_LO"],
            src_ip=r["TX_SRC_IP"], dst_ip=r["TX_DST_IP"],
            src_port=r["TX_PORTS"] >> 16, dst_port=r["TX_PORTS"] & 0xFFFF)

    # Register writes
    def write(self, address: int, value: int, now: int) -> None:
        value &= 0xFFFFFFFF
        name = REGISTER_NAMES.get(address)
        if name == "CONTROL":
            self.registers["CONTROL"] = value & 0x300
            self.arbiter.ports["a"].forced_down = bool(value & 0x100)
            self.arbiter.ports["b"].forced_down = bool(value & 0x200)
            if value & 0x3:
                self.transmit_cut(now, "sram" if value & 0x2 else "core")
                self.core_reset(now)
                self.resets.core_reset("sram" if value & 0x2 else "core", now)
                self.resets.flush_transmit(now)
            if value & 0x4:
                self.ident = 0
                self.transmit_reset(now)
            for bit, port in ((0x8, "a"), (0x10, "b")):
                if value & bit:
                    self.drop_all(self.arbiter.flush(port, now))
                    self.resets.rx_reset(port, now)
        elif name == "HORIZON_APPLY":
            if self.stats.apply_shadow():
                self.registers["HORIZON_STATUS"] = 0
                self.resets.apply(now)
            else:
                self.registers["HORIZON_STATUS"] = 1
                self.count("horizons_refused")
        elif name in ("HORIZON0", "HORIZON1", "HORIZON2", "HORIZON3"):
            self.stats.write_shadow(int(name[-1]), value)
            self.registers[name] = value
        elif name == "MAP_COMMAND":
            self.map_command(value)
        elif name == "GAP_TIME":
            self.registers[name] = value & 0xFFFFFF
            self.arbiter.gap_time = value & 0xFFFFFF
        elif name == "FEED_UDP_PORT":
            self.registers[name] = value & 0xFFFF
        elif name in ("TX_DST_MAC_HI", "TX_SRC_MAC_HI"):
            self.registers[name] = value & 0xFFFF
        elif name in ("SCRATCH", "TX_DST_MAC_LO", "TX_SRC_MAC_LO", "TX_SRC_IP",
                      "TX_DST_IP", "TX_PORTS", "MAP_ID"):
            self.registers[name] = value
        elif name == "MAP_VALUE":
            self.registers[name] = value & 0x13FFF

    def map_command(self, value: int) -> None:
        operation, hash_number, way = value & 3, (value >> 4) & 1, (value >> 8) & 3
        instrument_id = self.registers["MAP_ID"]
        s = set_of(hash_number, instrument_id)
        if operation == 1:
            word = self.registers["MAP_VALUE"]
            entry = (MapEntry(instrument_id, word & 0x7FF, (word >> 12) & 3)
                     if word & (1 << 16) else None)
            self.map.apply(MapWrite(hash_number, s, way, entry))
        elif operation == 2:
            entry = self.map.ways[s][way]
            self.registers["MAP_RESULT_ID"] = entry.id if entry else 0
            self.registers["MAP_RESULT_VALUE"] = entry.value() if entry else 0
        elif operation == 3:
            entry = self.map.lookup(instrument_id)
            self.registers["MAP_RESULT_ID"] = instrument_id
            self.registers["MAP_RESULT_VALUE"] = (entry.value() | (1 << 17)
                                                  if entry else 0)

    def read(self, address: int, now=None) -> int:
        if COUNTER_BASE <= address < COUNTER_BASE + 4 * len(self.counter_names):
            return self.counter_values()[(address - COUNTER_BASE) // 4]
        name = REGISTER_NAMES.get(address)
        if name == "STATUS" and now is not None and self.resets.windows:
            value = 2 | self.resets.busy(now)
            for k, port in enumerate(PORTS):
                state = self.arbiter.ports[port]
                live, clock, link = self.resets.status(
                    port, now, int(state.live), int(state.clock_active), int(state.link_up))
                value |= (live << (2 + k)) | (clock << (4 + k)) | (link << (6 + k))
            return value
        if name == "STATUS":
            live = [self.arbiter.ports[p] for p in PORTS]
            return ((live[0].live << 2) | (live[1].live << 3)
                    | (live[0].clock_active << 4) | (live[1].clock_active << 5)
                    | (live[0].link_up << 6) | (live[1].link_up << 7) | 2)
        if name in (None, "HORIZON_APPLY", "MAP_COMMAND"):
            return 0
        return self.registers[name]

    # Resets and liveness
    def core_reset(self, now: int) -> None:
        self.stats.reset()
        self.arbiter.reset()
        for port in PORTS:
            self.drop_all(self.arbiter.flush(port, now))
        self.counters = [0] * len(self.counter_names)
        self.arbiter.counters = dict.fromkeys(self.arbiter.counters, 0)
        self.slot = 0
        self.lap = 0
        self.ident = 0
        self.registers.update(MAP_RESULT_ID=0, MAP_RESULT_VALUE=0)
        if self.open_updates:
            self.note(now, f"core reset discards an open update frame of "
                           f"{len(self.open_updates)} updates")
        self.open_updates, self.open_sequences, self.open_lanes = [], [], []

    def transmit_reset(self, now: int) -> None:
        """Update frames on the line or queued are returned not sent. The IP
        identification is taken as a frame is sent, so it restarts at 0 with the
        first frame sent after the reset."""
        dropped, kept = self.resets.tx_reset(now)
        for frame in dropped:
            self.out["update_frames"].remove(frame)
            self.out.setdefault("dropped_frames", []).append(frame)
            self.count("update_frames", -1)
            self.count("updates_dropped", frame["count"])
        for ident, frame in enumerate(kept):
            data = bytes.fromhex(frame["hex"])
            config = TransmitConfig(
                dst_mac=int.from_bytes(data[0:6], "big"), src_mac=int.from_bytes(data[6:12], "big"),
                src_ip=int.from_bytes(data[26:30], "big"), dst_ip=int.from_bytes(data[30:34], "big"),
                src_port=int.from_bytes(data[34:36], "big"), dst_port=int.from_bytes(data[36:38], "big"))
            updates = data[42:42 + 16 * frame["count"]]
            frame["ident"] = ident
            frame["hex"] = update_frame([updates[16 * k:16 * k + 16] for k in range(frame["count"])],
                                        config, ident).hex()
        self.ident = len(kept)

    def transmit_cut(self, now: int, kind: str) -> None:
        """Whether the reset cuts an update frame on the line, for cases with wire timing."""
        if self.resets.timed:
            self.out.setdefault("resets", []).append(
                {"time": now, "kind": kind, "on_line": self.resets.on_line(now + 2)})

    def power_on(self, now: int, release: int) -> None:
        """Button: every domain resets and the registers return to their power-on values."""
        self.transmit_cut(now, "power")
        registers = Device().registers
        self.core_reset(now)
        self.registers = registers
        horizons = self.stats.horizons
        self.stats = Statistics(revision=self.revision)
        if horizons != self.stats.horizons:
            self.note(now, "power-on restores the power-on horizons")
        for port in PORTS:
            self.arbiter.ports[port].forced_down = False
        self.arbiter.gap_time = self.registers["GAP_TIME"]
        self.resets.power_on(now, release)
        self.resets.flush_transmit(now)

    def liveness(self, port: str, event: str, now: int) -> None:
        state = self.arbiter.ports[port]
        if event == "link_down":
            state.link_up = False
        elif event == "link_up":
            state.link_up = True
        elif event == "clock_stop":
            state.clock_active = False
        elif event == "clock_start":
            # A returning clock puts the rx domain through a reset
            state.clock_active = True
            self.drop_all(self.arbiter.flush(port, now))
        elif event == "reset":
            self.drop_all(self.arbiter.flush(port, now))
        else:
            raise ValueError(f"unknown liveness event {event!r}")

    def note(self, now: int, text: str) -> None:
        self.out["notes"].append({"time": now, "note": text})

    def drop_all(self, drops) -> None:
        for drop in drops:
            self.out["drops"].append({
                "time": drop.time, "port": drop.item.port,
                "seq": drop.item.record.seq, "reason": drop.reason})

    # Traffic
    def arrive(self, port: str, frame: bytes, now: int, records=None, timing=None) -> None:
        parsed = parse_feed_frame(frame, self.registers["FEED_UDP_PORT"])
        lost = self.resets.fate(port, timing, now) if timing else None
        if lost:
            self.out["feed_frames"][port].append({"time": now, "hex": frame.hex(),
                                                  "status": lost, "records": 0})
            return
        item = {"time": now, "hex": frame.hex(), "status": parsed.drop or "ok",
                "records": len(parsed.records)}
        if parsed.drop:
            item["reason"] = parsed.reason
        self.out["feed_frames"][port].append(item)
        if parsed.drop == "fcs":
            self.count(f"port_{port}_fcs_errors")
            return
        if parsed.drop:
            self.count(f"port_{port}_malformed")
            return
        self.count(f"port_{port}_frames")
        self.count(f"port_{port}_records", len(parsed.records))
        number = self.frame_numbers[port]
        self.frame_numbers[port] += 1
        for i, record in enumerate(parsed.records):
            self.arbiter.push(Queued(record, port, number,
                                     i == len(parsed.records) - 1, now))

    def deliver(self, delivery) -> None:
        item, record = delivery.item, delivery.item.record
        position = self.frame_position
        self.frame_position = 0 if item.last else position + 1
        self.count("records_delivered")
        event = {"time": delivery.time, "port": item.port, "seq": record.seq,
                 "id": record.id, "gap": delivery.gap, "frame_last": item.last}
        self.out["events"].append(event)

        entry = self.map.lookup(record.id)
        event["mapped"] = entry is not None
        if entry is None:
            self.count("unmapped")
        else:
            # Close the open frame early after a jump or at 44 events
            if self.open_updates and (delivery.gap or len(self.open_updates) == 44):
                self.close_frame(delivery.time)
            self.accept(event, entry, record, delivery, position)
        if item.last and self.open_updates:
            self.close_frame(delivery.time)

    def accept(self, event: dict, entry: MapEntry, record, delivery, position: int = 0) -> None:
        values = saturate(record)
        work = self.stats.event(entry.index, record.ts, record.seq, values.price,
                                values.volume, values.flow)
        window = self.stats.instrument(entry.index).windows[entry.horizon]
        flags = Flags(delivery.gap, work.overflow, work.clamped, values.saturated)
        if self.revision == 1:
            data = update_bytes(flags, entry.index, record.seq, entry.horizon, window)
            timing = latency.schedule(work)
            schedule = {"insert": timing.insert, "reads": len(timing.reads),
                        "ring_write": timing.ring_write}
        else:
            lagging = work.lag[entry.horizon] > 0
            data = update_bytes2(flags, entry.index, record.seq, entry.horizon,
                                 window, lagging)
            timing = work.plan
            schedule = timing.to_json()
            self.count(LAG_COUNTER, lagging)
            self.resets.accept(delivery.time, position, timing.wheels, timing.latency)

        self.count("updates_issued")
        self.count("saturated", values.saturated)
        self.count("clamped", work.clamped)
        self.count("forced_out", work.overflow)
        self.open_updates.append(data)
        self.open_sequences.append(record.seq)
        if entry.index in self.watch:
            self.out["watched"].append({"index": entry.index, "seq": record.seq,
                                        **self.stats.snapshot(entry.index)})
        self.open_lanes.append(entry.index & 3 if self.revision == 1 else 0)
        event.update(index=entry.index, lane=entry.index & 3 if self.revision == 1 else 0,
                     horizon=entry.horizon, slot=self.slot, update=data.hex(),
                     latency=timing.latency, work=work.to_json(), schedule=schedule)
        if self.revision == 2:
            event["lap"] = self.lap
            event["issue"] = list(self.resets.issued)
        self.slot = (self.slot + 1) & 0xFF
        if self.slot == 0:
            self.lap ^= 1

    def close_frame(self, now: int) -> None:
        frame = update_frame(self.open_updates, self.transmit_config(), self.ident)
        self.out["update_frames"].append({
            "time": now, "ident": self.ident, "count": len(self.open_updates),
            "first_seq": self.open_sequences[0], "last_seq": self.open_sequences[-1],
            "hex": frame.hex()})
        self.resets.schedule(self.out["update_frames"][-1],
                             max(self.open_lanes.count(lane) for lane in range(4)), now)
        self.ident = (self.ident + 1) & 0xFFFF
        self.count("update_frames")
        self.open_updates, self.open_sequences, self.open_lanes = [], [], []

    def settle(self, now: int) -> None:
        for port in PORTS:
            self.arbiter.ports[port].blocked = self.resets.blocked(port, now)
        deliveries, drops = self.arbiter.settle(now)
        self.drop_all(drops)
        for delivery in deliveries:
            self.deliver(delivery)

    def snapshot(self, index: int, now: int) -> None:
        self.out["snapshots"].append({"time": now, "index": index,
                                      **self.stats.snapshot(index)})


def frame_of(item: dict, registers: dict) -> bytes:
    """Feed frame bytes of one arrival, built from records unless given."""
    if "frame" in item:
        return bytes.fromhex(item["frame"])
    records = [Record.from_json(r) for r in item["records"]]
    frame = build_feed_frame(records, dst_port=registers["FEED_UDP_PORT"])
    if item.get("fcs_error"):
        frame = frame[:-1] + bytes([frame[-1] ^ 0xFF])
    return frame


SCENARIO_KEYS = {"map", "writes", "ports", "liveness", "snapshots", "reads", "power_on"}


def run(scenario: dict, revision: int = 1, watch=()) -> dict:
    """Run a scenario. For each index in `watch` the result also lists the
    snapshot after every event of that instrument, under "watched"."""
    unknown = set(scenario) - SCENARIO_KEYS
    if unknown:
        raise ValueError(f"unknown scenario keys: {sorted(unknown)}")
    unknown = set(scenario.get("ports", {})) - set(PORTS)
    if unknown:
        raise ValueError(f"unknown ports: {sorted(unknown)}")
    device = Device(revision)
    if watch:
        device.watch = set(watch)
        device.out["watched"] = []
    device.resets.arrivals = scenario.get("ports", {})
    device.resets.timed = any("start" in item or "aim" in item
                              for items in device.resets.arrivals.values() for item in items)

    # Host placement of the map entries, issued before any traffic
    entries = [MapEntry(number(e["id"]), number(e["index"]), number(e.get("horizon", 0)))
               for e in scenario.get("map", [])]
    _, writes, unplaced = place_all(entries, device.map)
    device.out["map_writes"] = [dict(w.to_json(), registers=[
        {"address": a, "value": v} for a, v in w.registers()]) for w in writes]
    device.out["map_unplaced"] = unplaced

    timeline = []
    for item in scenario.get("writes", []):
        timeline.append((number(item.get("time", 0)), WRITE, len(timeline), "write", item))
    for item in scenario.get("liveness", []):
        timeline.append((number(item["time"]), WRITE, len(timeline), "liveness", item))
    for item in scenario.get("power_on", []):
        timeline.append((number(item["time"]), WRITE, len(timeline), "power_on", item))
    for port in PORTS:
        for item in scenario.get("ports", {}).get(port, []):
            timeline.append((number(item["time"]), ARRIVAL, len(timeline),
                             "arrival", dict(item, port=port)))
    for item in scenario.get("snapshots", []):
        timeline.append((number(item["time"]), READ, len(timeline), "snapshot", item))
    for item in scenario.get("reads", []):
        timeline.append((number(item["time"]), READ, len(timeline), "read", item))
    timeline.sort(key=lambda entry: entry[:3])

    position = 0
    now = 0
    while True:
        upcoming = timeline[position][0] if position < len(timeline) else None
        candidates = [t for t in (device.arbiter.deadline(), upcoming,
                                  device.resets.changes(now)) if t is not None]
        if not candidates:
            break
        now = max(now, min(candidates))

        # Apply writes, liveness and arrivals, then decide, then read
        while position < len(timeline) and timeline[position][0] <= now \
                and timeline[position][1] < READ:
            _, _, _, kind, item = timeline[position]
            position += 1
            if kind == "write":
                device.write(address_of(item["address"]), number(item["value"]), now)
            elif kind == "liveness":
                device.liveness(item["port"], item["event"], now)
            elif kind == "power_on":
                device.power_on(now, number(item["release"]))
            else:
                frame = frame_of(item, device.registers)
                device.arrive(item["port"], frame, now, timing=item)
        device.settle(now)
        deadline = device.arbiter.deadline()
        if deadline is not None and deadline <= now:
            raise RuntimeError(f"arbiter timer stuck at cycle {now}")
        while position < len(timeline) and timeline[position][0] <= now:
            _, _, _, kind, item = timeline[position]
            position += 1
            if kind == "snapshot":
                device.snapshot(number(item["index"]), now)
            else:
                address = address_of(item["address"])
                device.out["reads"].append({"time": now, "address": address,
                                            "value": device.read(address, now)})

    # Whatever is still queued at the end
    for port in PORTS:
        for item in device.arbiter.ports[port].queue:
            device.out["drops"].append({"time": now, "port": port,
                                        "seq": item.record.seq,
                                        "reason": "undelivered"})
    if device.open_updates:
        device.note(now, f"{len(device.open_updates)} updates wait for a close "
                         f"at the end of the scenario")
    device.out["open_updates"] = [u.hex() for u in device.open_updates]
    device.out["counters"] = dict(zip(device.counter_names, device.counter_values()))
    device.out["arbiter"] = {"expected": device.arbiter.expected}
    return device.out


def run_file(path: str, revision: int = 1) -> dict:
    with open(path) as f:
        return run(json.load(f), revision)
