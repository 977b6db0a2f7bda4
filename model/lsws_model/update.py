"""Update words and update frames."""

import struct
from dataclasses import dataclass

from .feed import udp_frame

UPDATE_BYTES = 16
WIDE_UPDATE_BYTES = 24


def round_mean(mean: int) -> int:
    """s24.10 mean to the s24.8 field, half up."""
    return (mean + 2) >> 2


def m2_binary32(q: int, fraction: int = 8) -> int:
    """Bits of the binary32 value nearest to q / 2^fraction, ties to even."""
    if q == 0:
        return 0
    shift = q.bit_length() - 24
    if shift <= 0:
        significand = q << -shift
    else:
        significand = q >> shift
        rest = q & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and significand & 1):
            significand += 1
        if significand == 1 << 24:
            significand >>= 1
            shift += 1

    # The value is significand * 2^(shift - fraction) with the leading one at bit 23
    biased = shift + 23 - fraction + 127
    return (biased << 23) | (significand & 0x7FFFFF)


@dataclass(frozen=True)
class Flags:
    gap: bool = False
    overflow: bool = False
    clamped: bool = False
    saturated: bool = False


def header(flags: Flags, index: int, seq: int, horizon_a: int, count_a: int,
           horizon_b: int = 0, count_b: int = 0, two_horizons: bool = False) -> int:
    return ((two_horizons << 63) | (flags.gap << 62) | (flags.overflow << 61)
            | (flags.clamped << 60) | (flags.saturated << 59)
            | ((index & 0x7FF) << 48) | ((horizon_a & 3) << 46)
            | ((count_a & 0x3FF) << 36) | ((horizon_b & 3) << 34)
            | ((count_b & 0x3FF) << 24) | (seq & 0xFFFFFF))


def block(mean: int, m2: int) -> int:
    return ((round_mean(mean) & 0xFFFFFFFF) << 32) | m2_binary32(m2)


def update_bytes(flags: Flags, index: int, seq: int, horizon: int, window) -> bytes:
    """16-byte update for one horizon of a window state (n, mean, m2)."""
    word = header(flags, index, seq, horizon, window.n)
    return struct.pack(">QQ", word, block(window.mean, window.m2))


def wide_update_bytes(flags: Flags, index: int, seq: int, horizon_a: int,
                      window_a, horizon_b: int, window_b) -> bytes:
    """24-byte update carrying two horizons."""
    word = header(flags, index, seq, horizon_a, window_a.n, horizon_b,
                  window_b.n, two_horizons=True)
    return struct.pack(">QQQ", word, block(window_a.mean, window_a.m2),
                       block(window_b.mean, window_b.m2))


def m2_binary32_ratio(g: int, n: int) -> int:
    """Bits of the binary32 value nearest to g / n, ties to even."""
    if g == 0:
        return 0
    k = 24 - (g.bit_length() - n.bit_length())
    while True:
        numerator, divisor = (g << k, n) if k >= 0 else (g, n << -k)
        if numerator >= divisor << 24:
            k -= 1
        elif numerator < divisor << 23:
            k += 1
        else:
            break
    significand, rest = divmod(numerator, divisor)
    if 2 * rest > divisor or (2 * rest == divisor and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        k -= 1
    return ((23 - k + 127) << 23) | (significand & 0x7FFFFF)


def block2(window, lag: bool) -> int:
    """Revision 2 horizon block: exact mean, lag flag in place of the M2 sign."""
    return (((window.mean8 & 0xFFFFFFFF) << 32) | (lag << 31)
            | m2_binary32_ratio(window.g, max(window.n, 1)))


def update_bytes2(flags: Flags, index: int, seq: int, horizon: int, window,
                  lag: bool) -> bytes:
    """Revision 2 16-byte update."""
    word = header(flags, index, seq, horizon, window.n)
    return struct.pack(">QQ", word, block2(window, lag))


@dataclass
class TransmitConfig:
    dst_mac: int = 0
    src_mac: int = 0
    src_ip: int = 0
    dst_ip: int = 0
    src_port: int = 0
    dst_port: int = 0


def update_frame(updates, config: TransmitConfig, ident: int) -> bytes:
    """One UDP update frame from destination MAC to FCS."""
    return udp_frame(b"".join(updates), config.dst_mac, config.src_mac,
                     config.src_ip, config.dst_ip, config.src_port,
                     config.dst_port, ident)
