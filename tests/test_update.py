# Update bytes and update frames

import random
import struct
import zlib
from types import SimpleNamespace

import pytest

from conftest import load_case

from lsws_model import stats, update

CASE = load_case("update-bytes.json")


def flags_of(names):
    return update.Flags(**{name: True for name in names})


def nearest_binary32(q):
    """Bits of the binary32 nearest to q / 256, ties to even, by integer arithmetic."""
    if q == 0:
        return 0
    shift = q.bit_length() - 24
    if shift <= 0:
        mantissa = q << -shift
    else:
        mantissa = q >> shift
        rest = q - (mantissa << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and mantissa & 1):
            mantissa += 1
        if mantissa == 1 << 24:
            mantissa >>= 1
            shift += 1
    biased = 23 + shift - 8 + 127
    return (biased << 23) | (mantissa & 0x7FFFFF)


def window(count=0, mean=0, m2=0):
    return SimpleNamespace(n=count, mean=mean, m2=m2)


# Header layout
@pytest.mark.parametrize("row", CASE["headers"], ids=lambda row: row["header"])
def test_header_bits(row):
    data = update.update_bytes(flags_of(row["flags"]), row["index"], row["seq"],
                               row["horizon"], window(row["count"]))
    print(f"flags {row['flags']} index {row['index']} horizon {row['horizon']} "
          f"count {row['count']}: {data[:8].hex()}")
    assert len(data) == 16
    assert data[:8].hex() == row["header"]


def test_sixteen_byte_layout():
    data = update.update_bytes(flags_of([]), 3, 77, 2, window(9, -1024, 512))
    header, mean, m2 = struct.unpack(">QiI", data)
    print(f"layout: header {header:016x} mean {mean} m2 {m2:08x}")
    assert header == (3 << 48) | (2 << 46) | (9 << 36) | 77
    assert mean == -256
    assert m2 == 0x40000000


# Mean rounding
@pytest.mark.parametrize("pair", CASE["means"], ids=lambda pair: str(pair[0]))
def test_mean_rounding(pair):
    mean, field = pair
    print(f"M = {mean}: expected {field}, got {update.round_mean(mean)}")
    assert update.round_mean(mean) == field


@pytest.mark.parametrize("pair", CASE["mean_fields"], ids=lambda pair: str(pair[0]))
def test_mean_field_bytes(pair):
    mean, field = pair
    data = update.update_bytes(flags_of([]), 0, 0, 0, window(1, mean, 0))
    assert data[8:12].hex() == field


def test_mean_after_insertion_fits_signed_32():
    extreme = CASE["mean_extreme"]
    top, bottom, span = extreme["top_price"], extreme["bottom_price"], extreme["span"]
    outside = []
    for k in range(1, 513):
        for offset in range(span):
            mean, _ = stats.insert_step(k - 1, (1 << 33) - 1 - offset, 0, top)
            if update.round_mean(mean) > (1 << 31) - 1:
                outside.append((k, (1 << 33) - 1 - offset, mean))
            mean, _ = stats.insert_step(k - 1, -(1 << 33) + offset, 0, bottom)
            if update.round_mean(mean) < -(1 << 31):
                outside.append((k, -(1 << 33) + offset, mean))
    print(f"{512 * span * 2} insertions at the ends of the mean range, {len(outside)} outside signed 32")
    assert not outside, outside[:5]


# M2 rounding
@pytest.mark.parametrize("pair", CASE["m2"], ids=lambda pair: str(pair[0]))
def test_m2_binary32(pair):
    q, bits = pair
    got = update.m2_binary32(q)
    print(f"Q = {q}: expected {bits}, got {got:08x}")
    assert f"{got:08x}" == bits
    assert nearest_binary32(q) == int(bits, 16)
    if q < 1 << 53:
        assert struct.pack(">f", q / 256).hex() == bits


def test_m2_random_against_struct_and_integer_rounding():
    generator = random.Random(3)
    mismatches = []
    for trial in range(20000):
        width = generator.randint(1, 64)
        q = generator.getrandbits(width)
        if trial % 4 == 0 and width > 25:
            # Force an exact tie below the 24 kept bits
            shift = width - 24
            q = (q >> shift << shift) | (1 << (shift - 1))
        want = nearest_binary32(q)
        if q < 1 << 53:
            assert struct.unpack(">I", struct.pack(">f", q / 256))[0] == want, q
        if update.m2_binary32(q) != want:
            mismatches.append(q)
    print(f"20000 random Q, {len(mismatches)} mismatches")
    assert not mismatches, mismatches[:5]


# Update frames
def test_update_frames(run_scenario):
    case = load_case("update-frame.json")
    result = run_scenario(case["scenario"])
    frames = result["update_frames"]
    expected = case["expect"]["frames"]
    print(f"{len(frames)} update frames, {len(expected)} expected")
    assert len(frames) == len(expected)
    problems = []
    for position, (frame, want) in enumerate(zip(frames, expected)):
        data = bytes.fromhex(frame["hex"])
        body = bytes.fromhex(want["bytes"].replace(" ", ""))
        if (frame["ident"], frame["count"]) != (want["ident"], want["count"]):
            problems.append(f"frame {position}: ident/count {frame['ident']}/{frame['count']}")
        if len(data) != want["length"]:
            problems.append(f"frame {position}: {len(data)} bytes, expected {want['length']}")
        if data[:-4] != body:
            problems.append(f"frame {position}: bytes\n  got      {data[:-4].hex()}\n  expected {body.hex()}")
        fcs = struct.pack("<I", zlib.crc32(data[:-4]))
        if data[-4:] != fcs:
            problems.append(f"frame {position}: FCS {data[-4:].hex()}, CRC-32 gives {fcs.hex()}")
        if zlib.crc32(data) != 0x2144DF1C:
            problems.append(f"frame {position}: CRC over the frame and FCS is not the residue")
        header = data[14:34]
        words = sum(struct.unpack(">10H", header))
        while words >> 16:
            words = (words & 0xFFFF) + (words >> 16)
        if words != 0xFFFF:
            problems.append(f"frame {position}: IPv4 header checksum does not sum to 0xFFFF")
        count = want["count"]
        if struct.unpack(">H", data[16:18])[0] != 28 + 16 * count:
            problems.append(f"frame {position}: IPv4 total length")
        if struct.unpack(">H", data[38:40])[0] != 8 + 16 * count:
            problems.append(f"frame {position}: UDP length")
        if any(data[42 + 16 * count:-4]):
            problems.append(f"frame {position}: padding not zero")
        print(f"frame {position}: ident {frame['ident']}, {frame['count']} updates, {len(data)} bytes")
    for name, value in case["expect"]["counters"].items():
        if result["counters"][name] != value:
            problems.append(f"counter {name}: expected {value}, got {result['counters'][name]}")
    print("\n".join(problems) or "update frames as derived")
    assert not problems


def test_update_frame_closed_before_gap(run_scenario):
    case = load_case("update-frame.json")["early_close"]
    result = run_scenario(case["scenario"])
    got = [{key: frame[key] for key in ("ident", "count", "first_seq", "last_seq")}
           for frame in result["update_frames"]]
    print(f"frames {got}")
    assert got == case["frames"]
    for name, value in case["counters"].items():
        assert result["counters"][name] == value, name


def test_wide_update_layout():
    wide = CASE["wide"]
    data = update.wide_update_bytes(flags_of([]), wide["index"], wide["seq"], wide["horizon_a"],
                                    window(*wide["window_a"]), wide["horizon_b"],
                                    window(*wide["window_b"]))
    print(f"24-byte update {data.hex()}")
    assert data.hex() == wide["bytes"]
