#!/usr/bin/env python3
"""Top-level cases of the registers, the snapshot and the trace capture."""

import json
import os
import sys

import scenario
from scenario import WRITE_NS, Case, core_cycle, full_line, progress

COUNTER_NAMES = 24

# Register map of the interface: address, power-on value, the bits that a
# write sets and the bits that must read zero. None marks a register whose
# read value is not specified.
REGISTERS = [
    ("ID", 0x0000, 0x4C535753, 0, 0),
    ("VERSION", 0x0004, 0x00010000, 0, 0),
    ("CONTROL", 0x0008, 0, 0x300, 0x3F),
    ("FEED_UDP_PORT", 0x0010, 30001, 0xFFFF, 0),
    ("GAP_TIME", 0x0014, 1000, 0xFFFFFF, 0),
    ("SCRATCH", 0x0018, 0, 0xFFFFFFFF, 0),
    ("HORIZON0", 0x0020, 1000, 0xFFFFFFFF, 0),
    ("HORIZON1", 0x0024, 10000, 0xFFFFFFFF, 0),
    ("HORIZON2", 0x0028, 100000, 0xFFFFFFFF, 0),
    ("HORIZON3", 0x002C, 1000000, 0xFFFFFFFF, 0),
    ("HORIZON_APPLY", 0x0030, None, 0, 0),
    ("HORIZON_STATUS", 0x0034, 0, 0, 0),
    ("TX_DST_MAC_HI", 0x0040, 0, 0xFFFF, 0),
    ("TX_DST_MAC_LO", 0x0044, 0, 0xFFFFFFFF, 0),
    ("TX_SRC_MAC_HI", 0x0048, 0, 0xFFFF, 0),
    ("TX_SRC_MAC_LO", 0x004C, 0, 0xFFFFFFFF, 0),
    ("TX_SRC_IP", 0x0050, 0, 0xFFFFFFFF, 0),
    ("TX_DST_IP", 0x0054, 0, 0xFFFFFFFF, 0),
    ("TX_PORTS", 0x0058, 0, 0xFFFFFFFF, 0),
    ("MAP_ID", 0x0080, 0, 0xFFFFFFFF, 0),
    ("MAP_VALUE", 0x0084, 0, 0x13FFF, 0),
    ("MAP_COMMAND", 0x0088, None, 0, 0),
    ("MAP_RESULT_ID", 0x008C, 0, 0, 0),
    ("MAP_RESULT_VALUE", 0x0090, 0, 0, 0),
    ("SNAPSHOT_COMMAND", 0x0200, 0, 0, 0xFFFFFFFF),
    ("SNAPSHOT_STATUS", 0x0204, 0, 0, 0),
    ("TRACE_CONTROL", 0x0400, 0, 0, 0x3),
    ("TRACE_CONFIG", 0x0404, 0x02FD0400, 0x02FF07FF, 0x01000000),
    ("TRACE_TRIGGER", 0x0408, 0x08, 0x1F, 0),
    ("TRACE_MATCH_INDEX", 0x040C, 0, 0x7FF, 0),
    ("TRACE_MATCH_SEQ", 0x0410, 0, 0xFFFFFFFF, 0),
    ("TRACE_ERROR_MASK", 0x0414, 0, 0x7FFFFF, 0x800000),
    ("TRACE_STATUS", 0x0418, 0, 0, 0),
    ("TRACE_ENTRIES", 0x041C, 0, 0, 0),
    ("TRACE_POSITION", 0x0420, 0, 0, 0),
    ("TRACE_DROPPED", 0x0424, 0, 0, 0),
    ("TRACE_PAGE", 0x0428, 0, 0x3F, 0),
]
# STATUS once the design is idle with both ports up: PLL lock, both ports
# live, both clocks active and both links up
STATUS_IDLE = 0xFE


# Host items of these cases. Each item gives the lines of the host script.
def lines(case: Case, text, at_ns=None) -> None:
    case.host.append({"ns": at_ns, "action": "lines",
                      "lines": [text] if isinstance(text, str) else list(text)})


def read(address: int, value: int, mask: int, label: str) -> str:
    return f"read {address:04x} {value:08x} {mask:08x} {label}"


def write(address: int, value: int, status: int = 0) -> str:
    return f"write {address:04x} {value:08x} {status:02x}"


def burst(address: int, words) -> str:
    return f"burst {address:04x} {len(words)} " + " ".join(f"{v:08x} {m:08x}" for v, m in words)


def batch(label: str, domain: str, mode: str, items) -> list:
    return [f"batch {label} {domain} {mode} {len(items)}", *items]


def model_write(case: Case, name: str, value: int, at_ns: int) -> None:
    case.scenario["writes"].append({"time": core_cycle(at_ns + WRITE_NS), "address": name,
                                    "value": value})


def counters_at(case: Case, at_ns: int) -> None:
    """Every counter against the model's count at this time."""
    case.host.append({"ns": at_ns, "action": "counters"})
    case.scenario["reads"] += [{"time": core_cycle(at_ns), "address": 0x0100 + 4 * k}
                               for k in range(COUNTER_NAMES)]


def words_of(base: int, count: int, values: dict) -> list:
    """Expected (value, mask) of consecutive words, unspecified ones masked out."""
    result = []
    for address in range(base, base + 4 * count, 4):
        result.append(values.get(address, (0, 0xFFFFFFFF)))
    return result


def power_on_values(status_mask: int = 0xFF) -> dict:
    values = {}
    for name, address, power_on, writable, zero in REGISTERS:
        values[address] = (0, 0) if power_on is None else (power_on, 0xFFFFFFFF)
    values[0x000C] = (STATUS_IDLE, status_mask)
    return values


def power_on_reads(label: str) -> list:
    """Every register at its power-on value, in bursts over the register map."""
    values = power_on_values()
    return [
        f"note {label}_registers",
        burst(0x0000, words_of(0x0000, 24, values)),
        burst(0x0080, words_of(0x0080, 6, values)),
        burst(0x0100, words_of(0x0100, COUNTER_NAMES + 2, values)),
        burst(0x0200, words_of(0x0200, 64, values)),
        burst(0x0400, words_of(0x0400, 16, values)),
        burst(0x0600, words_of(0x0600, 128, values)),
    ]


def write_read_back() -> list:
    """Every writable field written with three patterns and read back."""
    text = ["note write_and_read_back"]
    for name, address, power_on, writable, zero in REGISTERS:
        if not writable:
            continue
        for pattern in (0xFFFFFFFF, 0x5A5A5A5A, 0xA5A5A5A5):
            value = pattern & writable if name == "CONTROL" else pattern
            text.append(write(address, value))
            text.append(read(address, value & writable, writable | zero, name))
        text.append(write(address, power_on))
        text.append(read(address, power_on, writable | zero, name))
    return text


def finish_with_button(case: Case, at_ns: int) -> None:
    """Press the reset button with reads queued, then every power-on value again."""
    values = power_on_values()
    queued = []
    for address in (0x0000, 0x0004, 0x0008, 0x0010, 0x0014, 0x0018, 0x0020, 0x0404):
        value, mask = values[address]
        queued.append(f"r {address:04x} {value:08x} {mask:08x} xx")
    lines(case, ["note reset_button", f"button 2000 {len(queued)}", *queued,
                 "poll 000c 00000002 00000003 100000 idle_after_button",
                 *power_on_reads("after_button")], at_ns)


# Registers, counters and the host accesses that meet each reset
def case_registers(seed: int) -> Case:
    case = Case("registers", seed)
    rng = case.rng
    case.ppm = {"a": [60.0, -120.0, 100.0], "b": [-60.0, 120.0, 100.0]}
    case.add_instruments(24)
    case.unmapped = [rng.randrange(1, 1 << 32) for _ in range(2)]

    # Power-on values, then every writable field
    lines(case, power_on_reads("power_on"))
    lines(case, write_read_back())
    configure_transmit(case)

    def traffic(t, frames, ports=("a", "b"), full=False, gap=1500):
        for _ in range(frames):
            records = ([case.record(rng.choice(case.instruments), int(rng.expovariate(1 / 40)))
                        for _ in range(44)] if full
                       else case.mixed_records(rng.choice([1, 2, 4])))
            t += case.send(t, records, ports=ports) + (0 if full else gap)
        return t

    # Counter 17 read while the line runs full, each read in the few
    # microseconds in which a frame's events are issued
    t = 2000
    for k in range(10):
        t = traffic(t, 1, full=True)
        lines(case, "live 0144", t + 600 + 150 * k)
    t += 20_000

    # An access while port A's receive clock is stopped, which holds rx_a in reset
    case.stop_clock("a", t + 2_000, 40_000)
    lines(case, batch("rx_a_clock_stopped", "rx_a", "must",
                      [f"r 0018 {0:08x} ffffffff 00", served_burst()]), t + 20_000)
    t = traffic(t, 10)
    t += 40_000
    t = traffic(t, 6)

    # Each soft reset alone with accesses queued behind the CONTROL write
    def soft_reset(bit, name, quiet=("a", "b")):
        nonlocal t
        at = t + 20_000
        if bit in (0, 1):
            counters_at(case, at - 10_000)
            items = [f"w 0008 {1 << bit:08x} 00", "w 0018 5a5aa5a5 01", refused_burst()]
            lines(case, [f"note {name}_reset", *batch(f"{name}_reset", name, "must", items),
                         "poll 000c 00000000 00000001 100000 sweep_done",
                         read(0x0018, 0, 0xFFFFFFFF, "refused_write_has_no_effect"),
                         "read 0204 00000000 00000001 snapshot_not_done"], at)
        else:
            items = [f"w 0008 {1 << bit:08x} 00", served_burst()]
            lines(case, [f"note {name}_reset", *batch(f"{name}_reset", name, "report", items),
                         "poll 000c 00000002 00000003 100000 idle_after_reset"], at)
        model_write(case, "CONTROL", 1 << bit, at)
        t = at
        live = tuple(p for p in ("a", "b") if p not in quiet)
        if live:
            t = traffic(t, 5, ports=live)
        t = max(t, at + 14_000)
        t = traffic(t, 4)

    soft_reset(4, "rx_b", quiet=("b",))
    soft_reset(3, "rx_a", quiet=("a",))
    soft_reset(2, "tx")
    soft_reset(1, "sram")
    soft_reset(0, "core")

    # Host reset with a read queued behind its CONTROL write, while both
    # ports carry the feed
    lines(case, ["note host_reset", "hostresetread"], t + 3000)
    t = traffic(t, 10)
    case.finish()
    finish_with_button(case, case.host[-1]["ns"] + 60_000)
    return case


def served_burst() -> str:
    """The first 16 registers as served during a reset that leaves the core alone."""
    values = power_on_values(status_mask=0x02)
    values[0x0030] = (0, 0)
    return "b 0000 16 00 " + " ".join(f"{v:08x} {m:08x}" for v, m in words_of(0x0000, 16, values))


def refused_burst() -> str:
    """The first 16 registers during a core reset or sweep: only ID, VERSION,
    CONTROL and STATUS are served, every other word is refused and zero."""
    values = {0x0000: (0x4C535753, 0xFFFFFFFF), 0x0004: (0x00010000, 0xFFFFFFFF),
              0x0008: (0, 0xFFFFFFFF), 0x000C: (0x3, 0x3)}
    return "b 0000 16 01 " + " ".join(f"{v:08x} {m:08x}" for v, m in words_of(0x0000, 16, values))


def configure_transmit(case: Case) -> None:
    case.write("TX_DST_MAC_HI", 0x0200)
    case.write("TX_DST_MAC_LO", 0x00000B01)
    case.write("TX_SRC_MAC_HI", 0x0200)
    case.write("TX_SRC_MAC_LO", 0x00000A02)
    case.write("TX_SRC_IP", 0x0A000002)
    case.write("TX_DST_IP", 0x0A000063)
    case.write("TX_PORTS", (40000 << 16) | 40001)


# Snapshots while events on the same instrument arrive back to back
SNAPSHOT_NS = 21_000


def case_snapshot(seed: int) -> Case:
    case = Case("snapshot", seed)
    rng = case.rng
    case.ppm = {"a": [20.0, 50.0, 100.0], "b": [-20.0, -50.0, 100.0]}
    case.add_instruments(2, lanes=(1,))
    case.add_instruments(1, lanes=(2,))
    case.add_instruments(1, lanes=(3,))
    case.add_instruments(20)
    hot, neighbour, other, empty = case.instruments[:4]
    case.host.append({"ns": None, "action": "watch",
                      "indexes": [hot["index"], neighbour["index"], other["index"], empty["index"]]})
    configure_transmit(case)

    # An instrument without events reads zero
    lines(case, f"snapshot {empty['index']:03x}")

    def frame(kind):
        if kind == "hot":
            return [case.record(hot, int(rng.expovariate(1 / 30))) for _ in range(44)]
        if kind == "pair":
            return [case.record(hot if k % 3 else neighbour, int(rng.expovariate(1 / 30)))
                    for k in range(44)]
        return [case.record(rng.choice([hot, other, other] + case.instruments[4:]),
                            int(rng.expovariate(1 / 30))) for _ in range(44)]

    # Back-to-back events on the hot instrument, and a snapshot every 21 us,
    # which is about what one command, its polls and the 40-word burst take
    t = 2000
    start = t
    kinds = ["hot", "pair", "hot", "mixed", "pair", "hot", "hot", "mixed", "pair", "hot",
             "hot", "pair", "mixed", "hot", "hot", "pair", "hot", "mixed", "hot", "hot"]
    t = full_line(case, t, len(kinds), lambda number: frame(kinds[number]))
    targets = [hot, hot, neighbour, hot, other, hot, neighbour, hot, hot, other, hot]
    for k, target in enumerate(targets):
        lines(case, f"snapshot {target['index']:03x}", start + 6_000 + SNAPSHOT_NS * k)
    lines(case, [f"snapshot2 {other['index']:03x} {hot['index']:03x}",
                 f"snapagain {hot['index']:03x}"], start + 6_000 + SNAPSHOT_NS * len(targets))
    t = max(t, start + 6_000 + SNAPSHOT_NS * (len(targets) + 2)) + 40_000

    # A snapshot commanded just before a horizon change keeps the old state
    new_horizons = (800, 4000, 40000, 400000)
    for h, value in enumerate(new_horizons):
        case.write(f"HORIZON{h}", value, at_ns=t + 1000 * h)
    t += 10_000
    length = case.send(t, [case.record(hot, 20) for _ in range(4)], ports=("a",))
    apply_at = t + length + 1300
    lines(case, [f"snapapply {hot['index']:03x}", f"snapagain {hot['index']:03x}",
                 f"snapshot {hot['index']:03x}"], apply_at)
    model_write(case, "HORIZON_APPLY", 1, apply_at)
    t = apply_at + 3 * SNAPSHOT_NS + 20_000

    # Events under the new horizons
    t = full_line(case, t, 3, lambda number: frame(["hot", "pair", "mixed"][number]))
    lines(case, [f"snapshot {hot['index']:03x}", f"snapshot {neighbour['index']:03x}"], t - 20_000)
    t += 2 * SNAPSHOT_NS + 20_000

    # A core reset clears the done flag and the words, and refuses a new command.
    # The read queued behind the reset write reaches the core after the reset
    # and during the sweep, so it is served with the last index and bit 0 clear.
    reset_at = t
    counters_at(case, reset_at - 10_000)
    lines(case, ["note core_reset",
                 *batch("snapshot_core_reset", "core", "must",
                        ["w 0008 00000001 00", f"r 0204 {neighbour['index'] << 16:08x} ffffffff 00",
                         f"w 0200 {hot['index']:08x} 01"]),
                 "poll 000c 00000000 00000001 100000 sweep_done", "snapcleared"], reset_at)
    model_write(case, "CONTROL", 1, reset_at)
    t = reset_at + 14_000
    t = full_line(case, t, 2, lambda number: frame("pair"))
    lines(case, [f"snapshot {hot['index']:03x}", f"snapshot {neighbour['index']:03x}"], t + 10_000)
    case.finish()
    return case


# Trace capture at the full line on all four lanes. One readout of the
# whole buffer takes about 3.5 ms.
READOUT_NS = 3_560_000
MATCH_READOUT_NS = 360_000


def stop_receive_clocks(case: Case, start: int, end: int) -> None:
    """Stop both receive clocks while the host reads the buffer, which
    leaves the simulation less to do. Nothing is sent meanwhile."""
    for port in ("a", "b"):
        case.stop_clock(port, start, end - start)


def case_trace(seed: int) -> Case:
    case = Case("trace", seed)
    rng = case.rng
    case.ppm = {"a": [30.0, -60.0, 100.0], "b": [-30.0, 60.0, 100.0]}
    case.add_instruments(1, lanes=(0,))
    case.add_instruments(20)
    match, spread = case.instruments[0], case.instruments[1:]
    configure_transmit(case)

    def mixed(_):
        return [case.record(rng.choice(spread), int(rng.expovariate(1 / 33.5))) for _ in range(44)]

    # Capture 1: the ring accesses of lane 2 in place of its events, P = 2047,
    # and an instrument match and a sequence match on one event in one cycle,
    # so the capture ends at the trigger with fewer than P entries
    trigger_frame = 2
    lines(case, [write(0x0404, (0x003 << 16) | (2 << 12) | 2047),
                 write(0x040C, match["index"]), write(0x0408, 0x03)])
    lines(case, ["note arm_match_capture", write(0x0400, 1)], 1000)

    def with_match(number):
        if number != trigger_frame:
            return mixed(number)
        records = [case.record(match if k == 20 else rng.choice(spread),
                               int(rng.expovariate(1 / 33.5))) for k in range(44)]
        lines(case, write(0x0410, records[20]["seq"] & 0xFFFFFFFF))
        return records

    t = full_line(case, 2000, 5, with_match)
    lines(case, "trace match 03 0", t + 20_000)
    t += MATCH_READOUT_NS

    # Capture 2: host trigger after P = 1024 events, events only
    lines(case, [write(0x0404, (0x001 << 16) | 1024), write(0x0408, 0x18),
                 "note arm_host_capture", write(0x0400, 1)], t - 20_000)
    start = t
    t = full_line(case, t, 51, mixed)
    lines(case, ["note host_trigger", write(0x0400, 2)], start + 300_000)
    lines(case, ["note host_trigger_ignored", write(0x0400, 2)], start + 330_000)
    lines(case, ["note pin_ignored_after_trigger", "pin 100"], start + 350_000)
    readout = t + 20_000
    lines(case, ["note pin_ignored_when_done", "pin 100", "trace host 08 64"], readout)
    stop_receive_clocks(case, readout + 5_000, readout + READOUT_NS - 30_000)

    # Capture 3: the trigger pin after P = 1024 entries, events, duplicates,
    # resets and live-port changes, armed by a write that also fires the host
    # trigger, which must be ignored
    t = readout + READOUT_NS
    lines(case, [write(0x0404, (0x2FD << 16) | 1024), "note arm_pin_capture", write(0x0400, 3),
                 read(0x0418, 0x01, 0x1F1F, "armed_without_trigger")], t - 20_000)
    pin_at = t + 170_000
    t = full_line(case, t, 22, mixed)
    lines(case, ["note pin_trigger", "pin 100"], pin_at)

    # Port B quiet while its receive domain is reset
    at = t + 20_000
    model_write(case, "CONTROL", 1 << 4, at)
    lines(case, ["note rx_b_reset", write(0x0008, 1 << 4)], at)
    end = at + 14_000
    while t < end:
        t += case.send(t, mixed(0), ports=("a",))
    t = full_line(case, t, 4, mixed)
    readout = t + 20_000
    lines(case, ["note triggers_ignored_when_done", "pin 100", write(0x0400, 2),
                 "trace pin 10 64"], readout)
    stop_receive_clocks(case, readout + 5_000, readout + READOUT_NS - 30_000)
    case.end_ns = readout + READOUT_NS
    case.finish(drain_ns=20_000)
    return case


# Offline case: a map write and a horizon change while the line runs full
def case_collisions(seed: int) -> Case:
    from lsws_model.instrument_map import Entry, place_all
    case = Case("collisions", seed)
    rng = case.rng
    case.ppm = {"a": [15.0, 20.0, 100.0], "b": [-15.0, -20.0, 100.0]}
    case.add_instruments(1, lanes=(0,))
    case.add_instruments(31)
    moved = case.instruments[0]
    configure_transmit(case)

    # Move the hot ID to another index and horizon in its own way
    _, writes, _ = place_all([Entry(i["id"], i["index"], i["horizon"]) for i in case.instruments])
    way = [w for w in writes if w.entry and w.entry.id == moved["id"]][-1]
    target = next(k for k in range(3, 2048, 4) if k not in {i["index"] for i in case.instruments})
    value = Entry(moved["id"], target, (moved["horizon"] + 1) % 4).value()
    registers = [(0x0080, moved["id"]), (0x0084, value), (0x0088, 1 | (way.hash << 4) | (way.way << 8))]

    def mixed(_):
        return [case.record(moved if rng.random() < 0.4 else rng.choice(case.instruments[1:]),
                            int(rng.expovariate(1 / 33.5))) for _ in range(44)]

    t = full_line(case, 2000, 8, mixed)
    lines(case, ["note map_write"] + [write(a, v) for a, v in registers], 2000 + 45_000)

    horizons = (2000, 8000, 64000, 512000)
    change_at = t
    for h, horizon in enumerate(horizons):
        case.host.append({"ns": change_at + 200 * h, "action": "write",
                          "address": f"HORIZON{h}", "value": horizon})
    case.host.append({"ns": change_at + 1000, "action": "write", "address": "HORIZON_APPLY",
                      "value": 1})
    t = full_line(case, t, 8, mixed)
    case.offline = {"horizons": list(horizons), "map_id": moved["id"], "map_index": target,
                    "map_registers": [[a, v] for a, v in registers]}
    case.finish()
    return case


CASES = {"registers": case_registers, "snapshot": case_snapshot, "trace": case_trace,
         "collisions": case_collisions}


# Stimulus of these cases and the checks added to every case
def prepare(case: dict) -> dict:
    """Read every counter before each core or sram reset of the older cases."""
    extra = []
    for item in case["host"]:
        if item["action"] == "core_reset" or (item["action"] == "soft_reset" and item["bit"] in (0, 1)):
            at = item["ns"] - 10_000
            extra.append({"ns": at, "action": "counters"})
            case["scenario"]["reads"] += [{"time": core_cycle(at), "address": 0x0100 + 4 * k}
                                          for k in range(COUNTER_NAMES)]
    case["host"] += extra
    return {"watch": [index for item in case["host"] if item["action"] == "watch"
                      for index in item["indexes"]]}


def host_item(item: dict, result: dict) -> list:
    if item["action"] == "lines":
        return list(item["lines"])
    if item["action"] == "watch":
        return []
    raise ValueError(f"unknown host action {item['action']!r}")


def snapshot_words(state: dict) -> list:
    """The 40 words from 0x0220 of a model snapshot."""
    words = [0] * 40

    def pair(position, value):
        words[position] = value & 0xFFFFFFFF
        words[position + 1] = (value >> 32) & 0xFFFFFFFF

    pair(0, state["last_seq"])
    pair(2, state["last_ts"])
    words[4] = state["head"]
    words[5] = state["forced_out"]
    for h, window in enumerate(state["horizons"]):
        base = 8 + 8 * h
        words[base] = window["n"]
        words[base + 1] = window["sum_volume"]
        words[base + 2] = window["sum_flow"] & 0xFFFFFFFF
        if "sum_price" in window:
            # The one lane shows the exact S and T in place of the mean and M2
            pair(base + 3, window["sum_price"])
            pair(base + 5, window["sum_square"])
        else:
            pair(base + 3, window["mean"])
            pair(base + 5, window["m2"])
    return words


def write_files(result: dict, directory: str) -> None:
    with open(os.path.join(directory, "snapshots.exp"), "w") as f:
        for state in result.get("watched", []):
            words = snapshot_words(state)
            f.write(f"snap {state['index']} {state['seq']:x} " + " ".join(f"{w:08x}" for w in words) + "\n")
        f.write("end\n")
    if result.get("watched"):
        progress(f"{len(result['watched'])} snapshot states of the watched instruments")


# Offline comparison of the collisions case
def split_frame(scenario_items: dict, boundary: int, writes: list) -> bool:
    """Split port A's frame at sequence `boundary` and apply `writes` between the halves."""
    from lsws_model import feed
    for arrival in scenario_items["ports"]["a"]:
        records = feed.parse_feed_frame(bytes.fromhex(arrival["frame"])).records
        positions = [k for k, r in enumerate(records) if r.seq & 0xFFFFFF == boundary]
        if not positions:
            continue
        time = arrival["time"]
        first, rest = records[:positions[0]], records[positions[0]:]
        scenario_items["writes"] += [{"time": time + 1, "address": a, "value": v} for a, v in writes]
        later = dict(arrival, time=time + 1, frame=feed.build_feed_frame(rest).hex())
        index = scenario_items["ports"]["a"].index(arrival)
        if first:
            arrival["frame"] = feed.build_feed_frame(first).hex()
            scenario_items["ports"]["a"].insert(index + 1, later)
        else:
            scenario_items["ports"]["a"][index] = later
        return bool(first)
    raise RuntimeError(f"no frame on port A holds sequence {boundary:06x}")


def check_collisions(path: str, directory: str, revision: int = 2) -> int:
    from lsws_model import feed
    from lsws_model import scenario as model
    from lsws_model.update import TransmitConfig, update_frame
    with open(path) as f:
        case = json.load(f)
    updates, frames = scenario.read_dump(os.path.join(directory, "dump.txt"))
    offline = case["offline"]
    passed = failed = 0

    def verdict(ok: bool, text: str) -> None:
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            progress(f"FAIL: {text}")

    def seq_of(update):
        return int.from_bytes(update["data"][5:8], "big")

    # Both boundaries as the hardware placed them
    after = [u for u in updates if u["epoch"] > 0]
    verdict(bool(after), "updates after the horizon change")
    moved_seqs = set()
    for arrival in case["scenario"]["ports"]["a"]:
        for record in feed.parse_feed_frame(bytes.fromhex(arrival["frame"])).records:
            if record.id == offline["map_id"]:
                moved_seqs.add(record.seq & 0xFFFFFF)
    moved = sorted((u for u in updates if seq_of(u) in moved_seqs), key=seq_of)
    new = [u for u in moved if (int.from_bytes(u["data"][0:8], "big") >> 48) & 0x7FF == offline["map_index"]]
    verdict(bool(new), "updates of the moved ID at its new index")
    if not after or not new:
        print(f"{passed} passed, {failed} failed", flush=True)
        return 1
    horizon_boundary = min(seq_of(u) for u in after)
    map_boundary = seq_of(new[0])
    verdict(all(seq_of(u) >= map_boundary for u in new) and
            all(u in new for u in moved if seq_of(u) >= map_boundary),
            "the moved ID switches to its new entry once")
    progress(f"map write after sequence {map_boundary - 1:06x}, "
             f"horizon change after sequence {horizon_boundary - 1:06x}")

    # Run the model with both changes at those boundaries
    scenario_items = json.loads(json.dumps(case["scenario"]))
    original = {}
    for number, arrival in enumerate(scenario_items["ports"]["a"]):
        for record in feed.parse_feed_frame(bytes.fromhex(arrival["frame"])).records:
            original[record.seq] = number
    split_frame(scenario_items, map_boundary, [tuple(r) for r in offline["map_registers"]])
    split_frame(scenario_items, horizon_boundary,
                [(f"HORIZON{h}", v) for h, v in enumerate(offline["horizons"])]
                + [("HORIZON_APPLY", 1)])
    result = model.run(scenario_items, revision=revision)

    events = [e for e in result["events"] if e["mapped"]]
    scenario.compare_updates(events, updates, revision, verdict)

    # Update frames per original feed frame, so a split frame is compared whole
    groups = []
    for frame in result["update_frames"]:
        members = [e for e in events if frame["first_seq"] <= e["seq"] <= frame["last_seq"]]
        if groups and members and groups[-1] and \
                original[groups[-1][-1]["seq"]] == original[members[0]["seq"]]:
            groups[-1] += members
        else:
            groups.append(members)
    registers = {w["address"]: int(w["value"]) for w in case["scenario"]["writes"]}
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


def main(argv=None) -> int:
    import argparse
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("check", help="compare the offline collisions run with the model")
    command.add_argument("case")
    command.add_argument("directory")
    command.add_argument("--revision", type=int, choices=(1, 2), default=2)
    args = parser.parse_args(argv)
    return check_collisions(args.case, args.directory, args.revision)


if __name__ == "__main__":
    sys.exit(main())
