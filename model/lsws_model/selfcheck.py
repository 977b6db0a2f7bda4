"""Quick self-check on hand-worked values."""

import random
import struct
from fractions import Fraction

from .feed import (Record, build_feed_frame, crc32, ipv4_checksum, parse_feed_frame,
                   parse_wire_frame, saturate)
from .instrument_map import Entry, InstrumentMap, colliding_ids, place_all, set_of
from .latency import cycles
from .recip import mantissa
from .scenario import run
from .stats import Entry as RingEntry
from .stats import Statistics, Window, Work
from .update import TransmitConfig, m2_binary32, round_mean, update_frame


def binary32_value(bits: int) -> Fraction:
    exponent = (bits >> 23) & 0xFF
    return Fraction((bits & 0x7FFFFF) | (1 << 23)) * Fraction(2) ** (exponent - 150)


def nearest_even(q: int, bits: int) -> bool:
    """True when bits is the binary32 nearest to q / 256, ties to even."""
    target = Fraction(q, 256)
    value = binary32_value(bits)
    below, above = binary32_value(bits - 1), binary32_value(bits + 1)
    error = abs(value - target)
    if error > abs(below - target) or error > abs(above - target):
        return False
    tie = error == abs(below - target) or error == abs(above - target)
    return not tie or bits & 1 == 0


def checks():
    # Reciprocal table
    yield "m(3) = 43691", mantissa(3) == 43691
    yield "m(511) = 32832", mantissa(511) == 32832
    yield "m(512) = 65536", mantissa(512) == 65536

    # Insert 0, 0, 1 then remove the 1
    window = Window()
    entries = [RingEntry(0, price, 0, 0) for price in (0, 0, 1)]
    for entry in entries:
        window.insert(entry)
    yield "insert 0, 0, 1 gives M = 341, Q = 171", (window.mean, window.m2) == (341, 171)
    window.remove(entries[2])
    yield "removing the 1 leaves M = -1, Q = 0", (window.n, window.mean, window.m2) == (2, -1, 0)
    window.remove(entries[1])
    window.remove(entries[0])
    yield "removal to empty clears M and Q", (window.n, window.mean, window.m2) == (0, 0, 0)

    # Insertion into an empty window is exact
    window = Window()
    window.insert(RingEntry(0, -8388608, 0, 0))
    yield "first insertion gives M = X", (window.mean, window.m2) == (-8388608 << 10, 0)

    # Event sequence: clamp, walk, evict-all, force out
    stats = Statistics()
    stats.horizons = [10, 20, 40, 80]
    work = stats.event(0, 100, 1, 5, 1, 1)
    work = stats.event(0, 90, 2, 7, 1, 1)
    yield "older timestamp is clamped", work.clamped and stats.instrument(0).last_ts == 100
    stats.event(0, 105, 3, 9, 1, 1)
    work = stats.event(0, 112, 4, 9, 1, 1)
    yield "walk removes two from horizon 0", (work.removals == [2, 0, 0, 0]
                                              and not any(work.evict_all))
    work = stats.event(0, 200, 5, 9, 1, 1)
    yield "gap of 85 ticks evicts all four", work.evict_all == [True] * 4
    for seq in range(513):
        work = stats.event(1, 1000 + seq // 16, seq, seq & 7, 4095, -2048)
    instrument = stats.instrument(1)
    yield "full ring forces out the oldest", (work.overflow and work.forced[3]
                                              and instrument.forced_out == 1
                                              and instrument.windows[3].n == 512
                                              and instrument.windows[3].sum_flow == -2048 * 512)

    # Latency
    def work(n, r, forced=False):
        return Work(n_before=[n] * 4, removals=list(r), forced=[forced] * 4)
    yield "no removal gives L = 21", cycles(work(5, [0, 0, 0, 0])) == 21
    yield "one removal per horizon gives L = 25", cycles(work(5, [1, 1, 1, 1])) == 25
    yield "forced out of four full windows gives L = 25", cycles(work(512, [0] * 4, True)) == 25
    yield "walk of ten in horizon 0 gives L = 55", cycles(work(100, [10, 0, 0, 0])) == 55

    # Saturation
    values = saturate(Record(1, 1, 5000, -3000, 1 << 30, 0))
    yield "saturation to 24, 12 and 12 bits", (values.price, values.volume, values.flow,
                                                values.saturated) == (8388607, 4095, -2048, True)

    # Update rounding
    yield "mean rounds half up", [round_mean(m) for m in (-3, -2, 2, 5)] == [-1, 0, 1, 1]
    yield "M2 of Q = 256 is 1.0", m2_binary32(256) == 0x3F800000
    yield "M2 of Q = 1 is 2^-8", m2_binary32(1) == 0x3B800000
    yield "M2 tie rounds to even", m2_binary32((1 << 24) + 1) == 0x47800000
    yield "M2 above a tie rounds up", m2_binary32((1 << 63) + (1 << 39) + 1) == 0x5B000001

    # Agreement with struct where a double holds Q exactly, exact check elsewhere
    generator = random.Random(7)
    agree = True
    for _ in range(20000):
        q = generator.getrandbits(generator.randint(1, 53))
        agree &= struct.unpack(">I", struct.pack(">f", q / 256))[0] == m2_binary32(q)
    yield "M2 matches struct for 20,000 values below 2^53", agree
    nearest = all(nearest_even(q, m2_binary32(q)) for q in
                  [generator.getrandbits(64) | 1 for _ in range(2000)]
                  + [(generator.getrandbits(40) << 24) | (1 << 23) for _ in range(500)])
    yield "M2 nearest, ties even, for 2,500 values up to 2^64", nearest

    # Hashes and map
    yield "h0(1) = 632, h1(1) = 535", (set_of(0, 1), set_of(1, 1)) == (632, 535)
    crowd = colliding_ids(17, 401, 9)
    _, _, unplaced = place_all([Entry(i, k, 0) for k, i in enumerate(crowd)])
    yield "nine IDs sharing both sets leave one unplaced", (
        len(crowd) == 9 and all(set_of(0, i) == 17 and set_of(1, i) == 401 for i in crowd)
        and unplaced == crowd[8:])
    crowd = colliding_ids(17, 17, 8) + colliding_ids(401, 401, 8)
    placed_map, writes, unplaced = place_all([Entry(i, k, 0) for k, i in enumerate(crowd)])
    crowd = colliding_ids(17, 401, 1)
    placed_map, writes, unplaced = place_all([Entry(crowd[0], 99, 1)], placed_map)
    yield "ID whose both sets are full of fixed IDs is unplaced", unplaced == crowd
    chain = (colliding_ids(10, 30, 4) + colliding_ids(20, 40, 4) + colliding_ids(10, 20, 4)
             + colliding_ids(30, 40, 4))
    placed_map, writes, unplaced = place_all([Entry(i, k, 0) for k, i in enumerate(chain)])
    yield "relocation chains place 16 IDs in four sets", (
        not unplaced and len(writes) > len(chain)
        and all(placed_map.lookup(i).index == k for k, i in enumerate(chain)))
    ids = random.Random(3).sample(range(1 << 32), 2048)
    found_map, _, unplaced = place_all([Entry(i, k, k & 3) for k, i in enumerate(ids)])
    yield "2,048 random IDs all placed and found", (not unplaced and all(
        found_map.lookup(i).index == k for k, i in enumerate(ids)))
    yield "unknown ID is not found", InstrumentMap().lookup(5) is None

    # Feed frame
    records = [Record(7, 100 + i, 10, -5, 1234, 99999) for i in range(3)]
    frame = build_feed_frame(records)
    parsed = parse_feed_frame(frame)
    yield "feed frame round trip", parsed.drop is None and parsed.records == records
    bad = bytearray(frame)
    bad[50] ^= 1
    yield "corrupted byte is an FCS error", parse_feed_frame(bytes(bad)).drop == "fcs"
    yield "wrong UDP port is malformed", parse_feed_frame(frame, 1).drop == "malformed"
    yield "one-byte preamble is accepted", parse_wire_frame(b"\x55\xd5" + frame).drop is None
    yield "missing SFD is malformed", parse_wire_frame(b"\x55" * 7 + frame).drop == "malformed"
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    yield "IPv4 checksum of a known header", ipv4_checksum(header) == 0xB861

    # Update frame of one update
    frame = update_frame([bytes(range(16))], TransmitConfig(1, 2, 3, 4, 5, 6), 9)
    yield "one-update frame is 64 bytes with lengths 44 and 24", (
        len(frame) == 64 and frame[16:18] == b"\x00\x2c" and frame[38:40] == b"\x00\x18"
        and frame[18:20] == b"\x00\x09" and frame[20:22] == b"\x40\x00"
        and ipv4_checksum(frame[14:34]) == 0 and frame[42:58] == bytes(range(16))
        and frame[58:60] == bytes(2) and crc32(frame[:-4]).to_bytes(4, "little") == frame[-4:])

    # Scenarios: restart on both copies, and failover
    def records(seqs):
        return [{"id": 7, "seq": s, "price": s, "ts": 100 + s} for s in seqs]
    result = run({"map": [{"id": 7, "index": 2, "horizon": 1}], "ports": {
        "a": [{"time": 10, "records": records(range(1000, 1004))},
              {"time": 50, "records": records([1, 2])}],
        "b": [{"time": 12, "records": records(range(1000, 1004))},
              {"time": 55, "records": records([1, 2])}]}})
    yield "restart on both copies resyncs once at agreement", (
        [e["seq"] for e in result["events"]] == [1000, 1001, 1002, 1003, 1, 2]
        and result["events"][4]["gap"] and result["events"][4]["time"] == 55
        and result["counters"]["resyncs"] == 1 and len(result["update_frames"]) == 2)
    result = run({"map": [{"id": 7, "index": 2, "horizon": 1}], "ports": {
        "a": [{"time": 10, "records": records([1, 2])}, {"time": 40, "records": records([3, 4])}],
        "b": [{"time": 11, "records": records([1, 2])}, {"time": 45, "records": records([3, 4])},
              {"time": 60, "records": records([5, 6])}]},
        "liveness": [{"time": 50, "port": "a", "event": "clock_stop"}]})
    yield "failover to B loses nothing", (
        [(e["port"], e["seq"]) for e in result["events"]]
        == [("a", 1), ("a", 2), ("a", 3), ("a", 4), ("b", 5), ("b", 6)]
        and not any(e["gap"] for e in result["events"]))
    result = run({"map": [{"id": 7, "index": 2, "horizon": 1}], "ports": {
        "a": [{"time": 10, "records": records([1, 2])}, {"time": 20, "records": records([999999])},
              {"time": 5000, "records": records([3, 4])}]},
        "liveness": [{"time": 0, "port": "b", "event": "link_down"}]})
    yield "lone stray past the gap time is discarded, not taken", (
        [e["seq"] for e in result["events"]] == [1, 2, 3, 4]
        and result["counters"]["strays"] == 1 and result["counters"]["resyncs"] == 0)


def main() -> int:
    passed = failed = 0
    for name, result in checks():
        print(f"{'pass' if result else 'FAIL'}  {name}", flush=True)
        if result:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0
