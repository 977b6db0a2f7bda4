"""Feed records and frames."""

import struct
import zlib
from dataclasses import dataclass

RECORD_BYTES = 32
MAX_RECORDS = 44
HEADER_BYTES = 14 + 20 + 8
FEED_UDP_PORT = 30001

PRICE_MIN, PRICE_MAX = -(1 << 23), (1 << 23) - 1
VOLUME_MAX = (1 << 12) - 1
FLOW_MIN, FLOW_MAX = -(1 << 11), (1 << 11) - 1


@dataclass(frozen=True)
class Record:
    """One feed record as it travels on the wire (32-bit fields, unsaturated)."""
    id: int
    seq: int
    volume: int
    flow: int
    price: int
    ts: int

    def pack(self) -> bytes:
        return struct.pack(">IQIiiQ", self.id, self.seq, self.volume,
                           self.flow, self.price, self.ts)

    @classmethod
    def unpack(cls, data: bytes) -> "Record":
        rid, seq, volume, flow, price, ts = struct.unpack(">IQIiiQ", data)
        return cls(rid, seq, volume, flow, price, ts)

    @classmethod
    def from_json(cls, item: dict) -> "Record":
        def number(key):
            value = item.get(key, 0) if key in ("volume", "flow", "price") else item[key]
            return value if isinstance(value, int) else int(value, 0)
        return cls(number("id"), number("seq"), number("volume"), number("flow"),
                   number("price"), number("ts"))

    def to_json(self) -> dict:
        return {"id": self.id, "seq": self.seq, "volume": self.volume,
                "flow": self.flow, "price": self.price, "ts": self.ts}


@dataclass(frozen=True)
class Saturated:
    """Price, volume and flow as the ring and the statistics keep them."""
    price: int
    volume: int
    flow: int
    saturated: bool


def saturate(record: Record) -> Saturated:
    price = min(max(record.price, PRICE_MIN), PRICE_MAX)
    volume = min(record.volume, VOLUME_MAX)
    flow = min(max(record.flow, FLOW_MIN), FLOW_MAX)
    changed = (price, volume, flow) != (record.price, record.volume, record.flow)
    return Saturated(price, volume, flow, changed)


def crc32(data: bytes) -> int:
    return zlib.crc32(data) & 0xFFFFFFFF


def append_fcs(frame: bytes) -> bytes:
    # FCS goes on the wire least significant byte first
    return frame + struct.pack("<I", crc32(frame))


def ipv4_checksum(header: bytes) -> int:
    total = sum(struct.unpack(f">{len(header) // 2}H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ipv4_header(payload_length: int, ident: int, source: int, destination: int,
                dont_fragment: bool = True, ttl: int = 64) -> bytes:
    flags = 0x4000 if dont_fragment else 0
    header = struct.pack(">BBHHHBBHII", 0x45, 0, 20 + payload_length,
                         ident & 0xFFFF, flags, ttl, 17, 0, source, destination)
    return header[:10] + struct.pack(">H", ipv4_checksum(header)) + header[12:]


def udp_frame(payload: bytes, dst_mac: int, src_mac: int, src_ip: int,
              dst_ip: int, src_port: int, dst_port: int, ident: int,
              dont_fragment: bool = True) -> bytes:
    """Ethernet II, IPv4 and UDP with a zero checksum, padded, FCS appended."""
    udp = struct.pack(">HHHH", src_port, dst_port, 8 + len(payload), 0) + payload
    ip = ipv4_header(len(udp), ident, src_ip, dst_ip, dont_fragment)
    eth = dst_mac.to_bytes(6, "big") + src_mac.to_bytes(6, "big") + b"\x08\x00"
    frame = eth + ip + udp

    # Pad to the 64-byte minimum including the FCS
    frame += bytes(max(0, 60 - len(frame)))
    return append_fcs(frame)


def build_feed_frame(records, dst_port: int = FEED_UDP_PORT,
                     src_port: int = 30000, ident: int = 0,
                     dst_mac: int = 0x01005E000001, src_mac: int = 0x020000000A01,
                     src_ip: int = 0x0A000001, dst_ip: int = 0xEF000001) -> bytes:
    """Feed frame without preamble and SFD, from destination MAC to FCS."""
    payload = b"".join(record.pack() for record in records)
    return udp_frame(payload, dst_mac, src_mac, src_ip, dst_ip, src_port,
                     dst_port, ident, dont_fragment=False)


@dataclass
class ParsedFrame:
    records: list
    drop: str | None        # None, "fcs" or "malformed"
    reason: str = ""


def strip_preamble(data: bytes) -> bytes | None:
    """Frame after one to seven 0x55 bytes and the SFD, or None."""
    start = len(data) - len(data.lstrip(b"\x55"))
    if not 1 <= start <= 7 or data[start:start + 1] != b"\xd5":
        return None
    return data[start + 1:]


def parse_wire_frame(data: bytes, udp_port: int = FEED_UDP_PORT) -> ParsedFrame:
    """Check a frame as it comes off the wire, preamble and SFD included."""
    frame = strip_preamble(data)
    if frame is None:
        return ParsedFrame([], "malformed", "preamble or SFD")
    return parse_feed_frame(frame, udp_port)


def parse_feed_frame(frame: bytes, udp_port: int = FEED_UDP_PORT) -> ParsedFrame:
    """Check a feed frame as the receive MAC does (no preamble, FCS included)."""
    if len(frame) < 5:
        return ParsedFrame([], "malformed", "shorter than an FCS")
    if struct.unpack("<I", frame[-4:])[0] != crc32(frame[:-4]):
        return ParsedFrame([], "fcs", "FCS mismatch")

    def malformed(reason):
        return ParsedFrame([], "malformed", reason)

    body = frame[:-4]
    if len(body) < HEADER_BYTES + RECORD_BYTES:
        return malformed("too short for one record")
    if body[12:14] != b"\x08\x00":
        return malformed("EtherType is not IPv4")

    ip = body[14:34]
    version_ihl, _, total_length, _, fragment, _, protocol = struct.unpack(
        ">BBHHHBB", ip[:10])
    if version_ihl != 0x45:
        return malformed("not IPv4 with IHL 5")
    if fragment & 0x3FFF:
        return malformed("fragment")
    if protocol != 17:
        return malformed("not UDP")
    if ipv4_checksum(ip) != 0:
        return malformed("IPv4 header checksum")

    count, extra = divmod(len(body) - HEADER_BYTES, RECORD_BYTES)
    if extra or not 1 <= count <= MAX_RECORDS:
        return malformed("payload is not 1 to 44 records")
    if total_length != 28 + RECORD_BYTES * count:
        return malformed("IPv4 total length")

    _, dst_port, udp_length, _ = struct.unpack(">HHHH", body[34:42])
    if dst_port != udp_port:
        return malformed("UDP destination port")
    if udp_length != 8 + RECORD_BYTES * count:
        return malformed("UDP length")

    records = [Record.unpack(body[HEADER_BYTES + RECORD_BYTES * i:
                                  HEADER_BYTES + RECORD_BYTES * (i + 1)])
               for i in range(count)]
    return ParsedFrame(records, None)
