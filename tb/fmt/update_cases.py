#!/usr/bin/env python3
"""Write the stimulus and the expected update frames for the transmit testbench."""

import json
import random
import struct
import sys
import zlib
from pathlib import Path

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"

# Destination MAC, source MAC, source IP, destination IP, source and destination port
FIRST_CONFIG = (0x01005E7F0102, 0x020000000A01, 0x0A000001, 0xEF7F0102, 30100, 30200)
SECOND_CONFIG = (0x01005E2A0C05, 0x020000000A02, 0x0A000102, 0xEF2A0C05, 30111, 30222)

# Two sets that differ in every byte, so that whichever byte the loader
# writes first on a change is a changed one
SWEEP_CONFIGS = ((0x3A5C96E1D247, 0xB70E74B55517, 0xC0A80A0B, 0xE1020304, 40001, 40002),
                 (0x01D2A4C5E6F8, 0xFB1C29D383B9, 0x0B0C0D0E, 0xEF1F2F3F, 50123, 50234))

MIN_BODY = 60
PREAMBLE = 8
GAP = 12
CORE_NS = 20
TX_NS = 8
SLOTS = 512


def ip_checksum(header):
    total = sum(struct.unpack("!10H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def update_frame(updates, ident, config):
    dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port = config
    count = len(updates)
    total_length = 28 + 16 * count
    ip = struct.pack("!BBHHHBBH4s4s", 0x45, 0, total_length, ident, 0x4000, 64, 17, 0,
                     src_ip.to_bytes(4, "big"), dst_ip.to_bytes(4, "big"))
    ip = ip[:10] + struct.pack("!H", ip_checksum(ip)) + ip[12:]
    udp = struct.pack("!HHHH", src_port, dst_port, 8 + 16 * count, 0)
    body = (dst_mac.to_bytes(6, "big") + src_mac.to_bytes(6, "big") + b"\x08\x00" +
            ip + udp + b"".join(updates))
    body += bytes(max(0, MIN_BODY - len(body)))
    return body + struct.pack("<I", zlib.crc32(body))


def config_bytes(config):
    dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port = config
    return (dst_mac.to_bytes(6, "big") + src_mac.to_bytes(6, "big") + src_ip.to_bytes(4, "big") +
            dst_ip.to_bytes(4, "big") + src_port.to_bytes(2, "big") + dst_port.to_bytes(2, "big"))


def config_words(config):
    dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port = config
    return (f"{dst_mac:012x} {src_mac:012x} {src_ip:08x} {dst_ip:08x} "
            f"{src_port:04x} {dst_port:04x}")


class Scenario:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.events = []
        self.expected = []
        self.slot = 0
        self.ident = 0
        self.now = 0
        self.sent = 0
        self.dropped = 0
        self.config = FIRST_CONFIG
        self.old_config = FIRST_CONFIG
        self.either = 0
        self.alternatives = {}

    def line_cycles(self, count):
        return ((66 + 16 * max(count, 3)) * TX_NS + CORE_NS - 1) // CORE_NS

    def frame(self, count, step=2, keep=True, spread=3, late=0, advance=None,
              close_after=None, skip=()):
        """Issue one frame's updates in slot order and close it.

        Updates come at least step cycles apart on average, later by up to
        4 spread cycles each. The update at position count // 2 comes late
        cycles later than its turn, and the positions in skip are not issued.
        """
        rng = self.rng
        updates = [rng.randbytes(16) for _ in range(count)]
        slots = [(self.slot + k) % SLOTS for k in range(count)]
        if close_after is None:
            close_after = rng.randrange(0, 2 * count + 2)
        close_at = self.now + close_after
        free = self.now
        for k in range(count):
            at = max(free, self.now + step * k + rng.randrange(0, spread * 4 + 1))
            free = at + 1
            if late and k == count // 2:
                at += late
            if k not in skip:
                self.events.append((at, f"update {slots[k]} {updates[k].hex()}"))
        self.events.append((close_at, f"close {slots[-1]} {count}"))
        self.slot = (self.slot + count) % SLOTS
        if keep:
            if self.either:
                self.either -= 1
                self.alternatives[len(self.expected)] = update_frame(updates, self.ident,
                                                                     self.old_config)
            self.expected.append(update_frame(updates, self.ident, self.config))
            self.ident = (self.ident + 1) % 65536
            self.sent += 1
        else:
            self.dropped += count
        self.now += self.line_cycles(count) + 40 if advance is None else advance

    def slot_lap(self, case):
        """Play the slots of a lap case: the late update of a dropped frame
        after the release pointer has passed its slot, then the real update
        of the same slot on its next lap.

        Frame A starts at the first slot issued and takes 10 slots. Only the
        updates issued before the release step come in time. Frame B fills
        the slots up to the release pointer of the case, and one of its
        updates is issued twice, so the second one is lost and both frames
        are dropped. The release pointer then stands where the case puts it.
        """
        steps = case["steps"]
        at_release = next(k for k, step in enumerate(steps) if step["do"] == "release")
        early = [step["slot"] for step in steps[:at_release]]
        release = steps[at_release]["to"]
        late, real = (step["slot"] for step in steps[at_release + 1:])
        while self.slot != early[0]:
            self.frame(min(44, (early[0] - self.slot) % SLOTS))
        self.frame(10, keep=False, advance=40, close_after=30,
                   skip=range(len(early), 10))
        self.dropped -= 10 - len(early) - 1
        repeat = (self.slot + 5) % SLOTS
        self.frame(release - self.slot, keep=False, advance=60, close_after=25)
        self.events.append((self.now - 5, f"update {repeat} {self.rng.randbytes(16).hex()}"))
        self.dropped += 1
        self.now += 300
        self.marker(f"release {release}", advance=0)
        self.events.append((self.now, f"update {late} {self.rng.randbytes(16).hex()}"))
        self.now += 100
        while (self.slot - release) % SLOTS <= (real - release) % SLOTS:
            self.frame(40)
        return late, real

    def reconfigure(self, config, either):
        """Write new addresses; the next frames may still go out with the old ones."""
        self.events.append((self.now, "txconfig " + config_words(config)))
        self.old_config = self.config
        self.config = config
        self.either = either

    def swap_in_frame(self, config, delay, at):
        """Change every address delay tx cycles after the first line byte of
        the next frame from core cycle at, which the testbench times on the
        tx clock. The frame queued behind that one may carry either set."""
        self.events.append((at, f"txswap {delay} " + config_words(config)))
        self.old_config = self.config
        self.config = config
        self.either = 1

    def marker(self, word, advance=200):
        self.events.append((self.now, word))
        self.now += advance

    def checkpoint(self):
        self.now += 1500
        self.events.append((self.now, f"expect {self.sent} {self.dropped}"))
        self.now += 100

    def write(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        with open(directory / "stimulus.txt", "w") as out:
            out.write(f"config {config_words(FIRST_CONFIG)}\n")
            order = sorted(range(len(self.events)), key=lambda i: (self.events[i][0], i))
            for i in order:
                out.write(f"{self.events[i][0]} {self.events[i][1]}\n")
            out.write(f"{self.now + 1500} expect {self.sent} {self.dropped}\n")
        with open(directory / "expected.txt", "w") as out:
            for number, frame in enumerate(self.expected):
                out.write(f"frame {len(frame)} " + " ".join(f"{b:02x}" for b in frame) + "\n")
                if number in self.alternatives:
                    other = self.alternatives[number]
                    out.write(f"either {len(other)} " + " ".join(f"{b:02x}" for b in other) + "\n")
            out.write("end\n")


def main():
    directory = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/mac/fmt")
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 20261221
    scenario = Scenario(seed=seed)

    print("update_cases: single updates, full frames and the sizes around the pad")
    for count in (1, 2, 3, 44, 1, 4, 43):
        scenario.frame(count)

    print("update_cases: random frames, updates at random intervals")
    for _ in range(30):
        scenario.frame(scenario.rng.randrange(1, 45))

    print("update_cases: updates in consecutive cycles, up to 28 in a row")
    for _ in range(6):
        scenario.frame(scenario.rng.randrange(8, 29), step=1, spread=0)

    print("update_cases: a late update holds back 190 later slots")
    scenario.frame(10, late=3000)
    for _ in range(5):
        scenario.frame(38)
    scenario.now += 2000

    print("update_cases: updates in every cycle flood the issue FIFO, the frame is dropped")
    scenario.frame(44, step=1, spread=0, keep=False)
    scenario.frame(5)
    scenario.frame(20)

    print("update_cases: nine short frames complete while a long one is sent, "
          "the descriptor FIFO takes seven of them")
    scenario.now += 1000
    scenario.frame(44, advance=150, close_after=90)
    for k in range(9):
        scenario.frame(1, keep=k < 7, spread=0, advance=4, close_after=1)
    scenario.now += 2000

    print("update_cases: new addresses written while frames wait, each frame uses one set")
    scenario.reconfigure(SECOND_CONFIG, either=4)
    for _ in range(6):
        scenario.frame(1, spread=0, advance=6, close_after=1)
    scenario.now += 1500

    print("update_cases: transmit reset in mid-frame")
    scenario.now += 1000
    scenario.marker("txreset 200 10")
    scenario.frame(44, keep=False)
    scenario.ident = 0
    scenario.frame(3)
    scenario.frame(12)

    print("update_cases: transmit reset with five more frames queued behind the one on the line")
    scenario.now += 1000
    scenario.marker("txreset 40 200", advance=0)
    scenario.frame(5, keep=False, late=600)
    for _ in range(5):
        scenario.frame(5, keep=False)
    scenario.now += 1000
    scenario.ident = 0
    scenario.frame(3)
    scenario.checkpoint()

    print("update_cases: core reset while a frame is on the line, an update in the first cycle after it")
    scenario.frame(44, keep=False)
    scenario.now -= scenario.line_cycles(44) + 40 - 100
    scenario.marker("corereset", advance=0)
    scenario.slot = 0
    scenario.ident = 0
    scenario.sent = 0
    scenario.dropped = 0
    scenario.frame(7)
    scenario.now += 300
    scenario.frame(44)
    scenario.frame(1)

    print("update_cases: 33 frames closed while the flags are cleared after a core reset, "
          "the close FIFO loses the last close and every frame up to it is dropped")
    scenario.frame(44, keep=False)
    scenario.now -= scenario.line_cycles(44) + 40 - 100
    scenario.marker("corereset", advance=0)
    scenario.slot = 0
    scenario.ident = 0
    scenario.sent = 0
    scenario.dropped = 0
    for k in range(33):
        scenario.frame(1, keep=False, spread=0, advance=3, close_after=1)
    scenario.now += 600
    scenario.frame(5)
    scenario.frame(30)

    print("update_cases: the slots of tests/cases/slot-lap.json, the late update of a dropped "
          "frame after the release pointer has passed its slot and the next lap of the slot")
    case = json.loads((CASES / "slot-lap.json").read_text())
    scenario.now += 2000
    scenario.marker("late -1", advance=0)
    late, real = scenario.slot_lap(case)
    scenario.marker(f"late {case['with_lap']['dropped']}", advance=0)
    scenario.frame(6)
    print(f"update_cases: late update of slot {late} discarded, slot {real} sent")

    print("update_cases: every address changes at each tx cycle from 0.5 us before the end of a "
          "44-update frame to the start of the 1-update frame queued behind it")
    first, second = SWEEP_CONFIGS
    if any(a == b for a, b in zip(config_bytes(first), config_bytes(second))):
        raise RuntimeError("the two address sets of the sweep share a byte")
    scenario.now += 1000
    scenario.reconfigure(first, either=0)
    scenario.now += 1000

    # Change from 63 tx cycles (504 ns) before the last byte of the long
    # frame to a few cycles after the queued frame is taken. The loader
    # writes a byte every five tx cycles from the end of a header, so the
    # length of the long frame sets the loader's step at the take. Frames of
    # 40 to 43 updates put it at the other four steps, around the take only.
    changes = 0
    for count in (44, 40, 41, 42, 43):
        line = PREAMBLE + len(update_frame([bytes(16)] * count, 0, first))
        delays = range(line - (63 if count == 44 else 8), line + GAP + 8)
        for delay in delays:
            changes += 1
            start = scenario.now
            scenario.frame(count, advance=150, close_after=90)
            scenario.swap_in_frame(SWEEP_CONFIGS[changes % 2], delay, start)
            scenario.frame(1, spread=0, advance=4, close_after=1)
            scenario.now += scenario.line_cycles(count) + 200
        print(f"update_cases: {count}-update frame of {line} line bytes, {len(delays)} changes "
              f"from {delays[0]} to {delays[-1]} tx cycles after its first byte")

    scenario.write(directory)
    print(f"update_cases: {len(scenario.expected)} frames expected, "
          f"{scenario.dropped} updates to be dropped, written to {directory}")


if __name__ == "__main__":
    main()
