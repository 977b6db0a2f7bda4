# Feed frame checks and saturation

import struct
import zlib

import pytest

from conftest import load_case

from lsws_model import feed

CASE = load_case("feed-checks.json")
FEED_UDP_PORT = 30001


def pack_record(record):
    return struct.pack(">IQIiiQ", record["id"], record["seq"], record["volume"],
                       record["flow"], record["price"], record["ts"])


def checksum(header):
    total = sum(struct.unpack(f">{len(header) // 2}H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def build(records, ethertype=0x0800, version_ihl=0x45, total_delta=0, fragment=0,
          protocol=17, checksum_xor=0, udp_port=FEED_UDP_PORT, udp_delta=0,
          udp_checksum=0, dst_mac=bytes.fromhex("01005e000001"), extra=b"",
          cut=0, fcs_xor=0):
    payload = b"".join(pack_record(record) for record in records)
    ip = bytearray(struct.pack(">BBHHHBBH4s4s", version_ihl, 0, 28 + len(payload) + total_delta,
                               0, fragment, 64, protocol, 0, bytes([10, 0, 0, 1]),
                               bytes([239, 0, 0, 1])))
    struct.pack_into(">H", ip, 10, checksum(bytes(ip)) ^ checksum_xor)
    udp = struct.pack(">HHHH", 30000, udp_port, 8 + len(payload) + udp_delta, udp_checksum)
    frame = dst_mac + bytes.fromhex("020000000a01") + struct.pack(">H", ethertype)
    frame += bytes(ip) + udp + payload + extra
    if cut:
        frame = frame[:-cut]
    fcs = zlib.crc32(frame) ^ fcs_xor
    return frame + struct.pack("<I", fcs)


def records_for(count, first_seq):
    return [{"id": 21, "seq": first_seq + i, "volume": 1, "flow": 0, "price": 10, "ts": 100 + i}
            for i in range(count)]


MUTATIONS = {
    "good": {},
    "fcs": {"fcs_xor": 0xFF000000},
    "ethertype 0x86DD": {"ethertype": 0x86DD},
    "version 6": {"version_ihl": 0x65},
    "IHL 6": {"version_ihl": 0x46},
    "more fragments": {"fragment": 0x2000},
    "fragment offset 1": {"fragment": 0x0001},
    "dont fragment": {"fragment": 0x4000},
    "protocol 6": {"protocol": 6},
    "header checksum": {"checksum_xor": 0x0001},
    "total length + 32": {"total_delta": 32},
    "total length - 1": {"total_delta": -1},
    "UDP port 30002": {"udp_port": 30002},
    "UDP length + 32": {"udp_delta": 32},
    "UDP checksum set": {"udp_checksum": 0x1234},
    "unicast destination": {"dst_mac": bytes.fromhex("020000000b02")},
    "byte after payload": {"extra": b"\x00"},
    "payload one byte short": {"cut": 1},
    "ethertype and FCS": {"ethertype": 0x86DD, "fcs_xor": 1},
}
RECORD_COUNTS = {"no records": 0, "45 records": 45, "44 records": 44}


def mutated_frame(name, first_seq):
    count = RECORD_COUNTS.get(name, 2)
    return build(records_for(count, first_seq), **MUTATIONS.get(name, {})), count


def test_base_frame_is_as_derived():
    frame, _ = mutated_frame("good", 1)
    print(f"base frame {len(frame)} bytes")
    assert len(frame) == 110
    assert struct.unpack(">H", frame[16:18])[0] == 92
    assert struct.unpack(">H", frame[38:40])[0] == 72
    assert len(mutated_frame("44 records", 1)[0]) == 1454


def test_frame_checks(run_scenario):
    arrivals, expected = [], []
    for position, mutation in enumerate(CASE["mutations"]):
        frame, count = mutated_frame(mutation["name"], 100 * position + 1)
        arrivals.append({"time": 100 + 100 * position, "frame": frame.hex()})
        expected.append((mutation["name"], mutation["status"], count))
    result = run_scenario({"ports": {"a": arrivals, "b": []}})
    seen = result["feed_frames"]["a"]
    assert len(seen) == len(expected)
    problems = []
    for (name, status, count), arrival in zip(expected, seen):
        print(f"{name}: expected {status}, got {arrival['status']} {arrival.get('reason', '')}")
        if arrival["status"] != status:
            problems.append(f"{name}: expected {status}, got {arrival['status']}")
        elif status == "ok" and arrival["records"] != count:
            problems.append(f"{name}: {arrival['records']} records, expected {count}")
    counters = result["counters"]
    want = {"port_a_frames": sum(status == "ok" for _, status, _ in expected),
            "port_a_fcs_errors": sum(status == "fcs" for _, status, _ in expected),
            "port_a_malformed": sum(status == "malformed" for _, status, _ in expected),
            "port_a_records": sum(count for _, status, count in expected if status == "ok")}
    for name, value in want.items():
        if counters[name] != value:
            problems.append(f"counter {name}: expected {value}, got {counters[name]}")
    delivered = len(result["events"])
    if delivered != want["port_a_records"]:
        problems.append(f"{delivered} records delivered, expected {want['port_a_records']}")
    assert not problems, "\n".join(problems)


@pytest.mark.parametrize("row", CASE["preambles"], ids=lambda row: row["name"])
def test_preamble(row):
    frame, _ = mutated_frame("good", 1)
    parsed = feed.parse_wire_frame(bytes.fromhex(row["bytes"]) + frame)
    status = parsed.drop or "ok"
    print(f"{row['name']}: expected {row['status']}, got {status}")
    assert status == row["status"]


@pytest.mark.parametrize("row", CASE["saturation"],
                         ids=lambda row: f"{row['price']}/{row['volume']}/{row['flow']}")
def test_saturation(row):
    record = feed.Record(21, 1, row["volume"], row["flow"], row["price"], 0)
    kept = feed.saturate(record)
    got = [kept.price, kept.volume, kept.flow, kept.saturated]
    print(f"price {row['price']} volume {row['volume']} flow {row['flow']}: {got}")
    assert got == row["expect"]


def test_saturation_end_to_end(run_scenario):
    case = CASE["end_to_end"]
    frame = build([case["record"]])
    result = run_scenario({"map": case["map"],
                           "ports": {"a": [{"time": 100, "frame": frame.hex()}], "b": []},
                           "snapshots": [{"time": 200, "index": case["map"][0]["index"]}]})
    event = result["events"][0]
    horizon = result["snapshots"][0]["horizons"][0]
    print(f"update {event.get('update')}, sum_volume {horizon['sum_volume']}, mean {horizon['mean']}")
    assert event.get("update") == case["update"]
    assert horizon["sum_volume"] == case["sum_volume"]
    assert horizon["mean"] == case["mean"]
    for name, value in case["counters"].items():
        assert result["counters"][name] == value, name


def test_model_built_frames_pass_the_checks(run_scenario):
    records = records_for(3, 1)
    result = run_scenario({
        "writes": [{"time": 50, "address": "FEED_UDP_PORT", "value": 31000}],
        "ports": {"a": [{"time": 100, "records": records},
                        {"time": 200, "records": records_for(1, 4), "fcs_error": True}],
                  "b": []}})
    good, bad = (bytes.fromhex(arrival["hex"]) for arrival in result["feed_frames"]["a"])
    print(f"built frame {len(good)} bytes, status {result['feed_frames']['a'][0]['status']}")
    assert good[12:14] == b"\x08\x00"
    assert checksum(good[14:34]) == 0
    assert good[14] == 0x45 and good[23] == 17 and struct.unpack(">H", good[20:22])[0] & 0x3FFF == 0
    assert struct.unpack(">H", good[16:18])[0] == 28 + 96
    assert struct.unpack(">HH", good[36:40]) == (31000, 8 + 96)
    assert good[42:-4] == b"".join(pack_record(record) for record in records)
    assert good[-4:] == struct.pack("<I", zlib.crc32(good[:-4]))
    assert result["feed_frames"]["a"][0]["status"] == "ok"
    assert result["feed_frames"]["a"][1]["status"] == "fcs"
    assert bad[-4:] != struct.pack("<I", zlib.crc32(bad[:-4]))
    assert [event["seq"] for event in result["events"]] == [1, 2, 3]
