#!/usr/bin/env python3
"""MDIO master and PHY reset case."""

import functools
import os

# Registers of PHY management
CONTROL, STATUS = 0x0008, 0x000C
MDIO_COMMAND, MDIO_STATUS, PHY_CONTROL = 0x0060, 0x0064, 0x0068
BUSY, DONE, REFUSED, NO_ANSWER = 1 << 16, 1 << 17, 1 << 18, 1 << 19
COMMAND_FIELDS = 0xDF1FFFFF
WRITE, READ = 1, 2

# Frame and reset pin figures of the specification, in ns of the 20 ns core
# clock: MDC period and halves, MDIO stable before and after each rising
# edge, the idle bit and the low half of the next bit from the last rising
# edge of a frame, an access from its request to done, and the pin release
BIT_NS = 480
HALF_NS = 240
SETUP_NS = 240
HOLD_NS = 240
IDLE_NS = 960
ACCESS_NS = 1562 * 20
RELEASE_NS = 500_002 * 20
MIN_RESET_NS = 10_000_000

# PHY model, assumed: time after its reset pin rises before it answers
RECOVERY_NS = 100_000

# Host timing, estimated: a register access through the bridge, and the
# margin that every planned decision keeps from a pin edge
REQUEST_NS = 1_000
TRANSACTION_NS = 1_500
MARGIN_NS = 20_000

PHYS = {1: "A", 2: "B"}
UNFITTED = 5


def progress(text: str) -> None:
    print(f"scenario_mdio: {text}", flush=True)


def register_layout(address: int) -> dict:
    """Default and writable bits of each PHY register in the model."""
    layout = {k: (0x0000, 0xFFFF) for k in range(32)}
    layout.update({0: (0x1140, 0xFFFF), 1: (0x796D, 0x0000), 2: (0x0022, 0x0000),
                   3: (0x1620 | address, 0x0000), 4: (0x01E1, 0xFFFF), 9: (0x0300, 0xFFFF)})
    return layout


class Phy:
    """Reset pin and register file of one PHY along the planned host times."""

    def __init__(self, address: int):
        self.address = address
        self.layout = register_layout(address)
        self.values = {k: default for k, (default, _) in self.layout.items()}
        self.low = True
        self.held = True
        self.rise = None
        self.ready = None
        self.pulses = 0

    def update(self, now: int) -> None:
        if self.rise is not None and now >= self.rise:
            self.low = False
            self.pulses += 1
            self.ready = self.rise + RECOVERY_NS
            self.rise = None

    def set_hold(self, now: int) -> None:
        self.update(now)
        if not self.low:
            self.low = True
            self.values = {k: default for k, (default, _) in self.layout.items()}
        self.held = True
        self.rise = None

    def clear_hold(self, now: int) -> None:
        self.update(now)
        if self.held:
            self.held = False
            if self.low:
                self.rise = now + RELEASE_NS

    def keep_clear(self, start: int, end: int, recovery: bool = True) -> None:
        edges = [self.rise]
        if recovery:
            edges.append(self.ready)
            if self.rise is not None:
                edges.append(self.rise + RECOVERY_NS)
        for edge in edges:
            if edge is not None and start - MARGIN_NS < edge < end + MARGIN_NS:
                raise RuntimeError(f"PHY {self.address}: pin edge at {edge} ns too close to "
                                   f"an access from {start} to {end} ns")

    def pin_low(self, now: int) -> bool:
        self.keep_clear(now, now, recovery=False)
        return self.low and not (self.rise is not None and now >= self.rise)

    def answers(self, start: int, end: int) -> bool:
        self.keep_clear(start, end)
        if self.rise is not None and start >= self.rise:
            return start >= self.rise + RECOVERY_NS
        return not self.low and start >= self.ready

    def write(self, register: int, value: int) -> None:
        mask = self.layout[register][1]
        self.values[register] = (self.values[register] & ~mask) | (value & mask)


class Master:
    """MDIO_COMMAND and MDIO_STATUS as the master keeps them."""

    def __init__(self):
        self.command = 0
        self.busy = self.done = self.refused = self.no_answer = False
        self.data = 0
        self.data_mask = 0xFFFF

    def status(self) -> int:
        return (self.data | self.busy << 16 | self.done << 17 | self.refused << 18
                | self.no_answer << 19)


class MdioCase:
    """Host steps of the case with the outcome that the master and both PHYs give."""

    def __init__(self, base, case):
        self.base = base
        self.case = case
        self.phys = {address: Phy(address) for address in PHYS}
        self.master = Master()
        self.hold = 0b11
        self.frames = []
        self.accesses = []
        self.step_at = None
        self.clock = 0
        self.lines = []

    # Host steps, each from a planned time
    def at(self, ns: int) -> None:
        if ns < self.clock:
            raise RuntimeError(f"step at {ns} ns starts before the last one ends ({self.clock} ns)")
        self.flush()
        self.step_at = ns
        self.clock = ns

    def flush(self) -> None:
        if self.lines:
            self.case.host.append({"ns": self.step_at, "action": "lines", "lines": self.lines})
        self.lines = []

    def write(self, address: int, value: int, status: int = 0) -> None:
        self.lines.append(f"write {address:04x} {value:08x} {status:02x}")
        self.clock += TRANSACTION_NS

    def read(self, address: int, value: int, label: str, mask: int = 0xFFFFFFFF) -> None:
        self.lines.append(f"read {address:04x} {value:08x} {mask:08x} {label}")
        self.clock += TRANSACTION_NS

    def note(self, label: str) -> None:
        self.lines.append(f"note {label}")

    def read_status(self, label: str) -> None:
        self.read(MDIO_STATUS, self.master.status(), f"MDIO_STATUS_{label}",
                  0xFFFF0000 | self.master.data_mask)

    def read_command(self, label: str) -> None:
        self.read(MDIO_COMMAND, self.master.command, f"MDIO_COMMAND_{label}")

    def read_pins(self, label: str) -> None:
        value = self.hold
        for bit, address in enumerate(PHYS):
            value |= self.phys[address].pin_low(self.clock + REQUEST_NS) << (8 + bit)
        self.read(PHY_CONTROL, value, f"PHY_CONTROL_{label}")

    def phy_control(self, value: int) -> None:
        self.write(PHY_CONTROL, value)
        arrive = self.clock - TRANSACTION_NS + REQUEST_NS
        for bit, address in enumerate(PHYS):
            if value >> bit & 1:
                self.phys[address].set_hold(arrive)
            else:
                self.phys[address].clear_hold(arrive)
        self.hold = value & 3

    def soft_reset(self, bit: int, label: str) -> None:
        self.note(label)
        self.write(CONTROL, 1 << bit)
        self.case.scenario["writes"].append({"time": self.base.core_cycle(self.clock),
                                             "address": "CONTROL", "value": 1 << bit})

    # MDIO commands
    def command(self, op: int, phy: int, register: int, data: int = 0, raw: bool = False):
        """Write MDIO_COMMAND. Returns the accepted access, or None when it is dropped."""
        word = op << 30 | phy << 24 | register << 16 | data
        if raw:
            self.lines.append("raw 7 57 00 60 " + " ".join(f"{b:02x}" for b in word.to_bytes(4, "big"))
                              + " 0")
            self.clock += TRANSACTION_NS
        else:
            self.write(MDIO_COMMAND, word)
        if op not in (READ, WRITE):
            return None
        if self.master.busy:
            self.master.refused = True
            return None
        start = self.clock - TRANSACTION_NS + REQUEST_NS
        self.master.command = word & COMMAND_FIELDS
        self.master.busy = True
        self.master.done = self.master.refused = self.master.no_answer = False
        return {"op": op, "phy": phy, "register": register, "data": data, "start": start}

    def finish(self, access: dict, cut_mask: int = 0) -> None:
        """Run an accepted access to its end: the bus, the PHY and the master."""
        op, phy, register, start = access["op"], access["phy"], access["register"], access["start"]
        end = start + ACCESS_NS
        target = self.phys.get(phy)
        answers = target is not None and target.answers(start, end)
        outcome = "answered" if answers else "reset"
        mask = 0xFFFF
        if op == WRITE:
            value = access["data"]
            if answers:
                target.write(register, value)
        elif cut_mask:
            # Reset in the data bits: the PHY's bits, then the pull-up
            value, mask, outcome = access["cut_value"], cut_mask, "cut"
        else:
            value = target.values[register] if answers else 0xFFFF
        self.frames.append((op, phy, register, value, mask, outcome))
        if target is not None:
            self.accesses.append((op, phy, register, value, mask, outcome))
        self.master.busy = False
        self.master.done = True
        if op == READ:
            self.master.data = value
            self.master.data_mask = mask
            self.master.no_answer = not answers and not cut_mask
        self.clock = max(self.clock, end + REQUEST_NS)

    def wait_done(self) -> None:
        self.lines.append(f"poll {MDIO_STATUS:04x} {DONE:08x} {BUSY | DONE:08x} 100000 MDIO_done")
        self.clock += TRANSACTION_NS

    def access(self, op: int, phy: int, register: int, data: int = 0) -> None:
        """One whole access: command, busy seen, done, status checked."""
        name = f"{'read' if op == READ else 'write'}_phy{phy}_reg{register}"
        self.note(name)
        pending = self.command(op, phy, register, data)
        self.read_status("busy")
        self.finish(pending)
        self.wait_done()
        self.read_status(name)

    def expectations(self, end: int) -> dict:
        for phy in self.phys.values():
            phy.update(end)
        return {"frames": [list(f) for f in self.frames],
                "accesses": [list(a) for a in self.accesses],
                "final": {str(a): [phy.values[k] for k in range(32)] for a, phy in self.phys.items()},
                "pulses": {str(a): [phy.pulses, int(not phy.low)] for a, phy in self.phys.items()}}


def case_mdio(base, seed: int, long: bool = False):
    """PHY reset pins, accesses to both PHYs, collisions and resets in flight."""
    case = base.Case("mdio-long" if long else "mdio", seed)
    rng = case.rng
    case.ppm = {"a": [25.0, -30.0, 100.0], "b": [-25.0, 30.0, 100.0]}
    case.add_instruments(8)
    mdio = MdioCase(base, case)

    # A little traffic while the first accesses run
    t = 2000
    for _ in range(8):
        t += case.send(t, case.mixed_records(rng.choice([1, 2, 4]))) + 1500

    # Power-on values, both PHYs held in reset
    mdio.at(1_000)
    mdio.note("power_on")
    mdio.read_pins("power_on")
    mdio.read_command("power_on")
    mdio.read_status("power_on")

    # A PHY held in reset does not answer, a write to it has no effect
    mdio.at(10_000)
    mdio.access(READ, 1, 2)
    mdio.access(WRITE, 2, 4, 0x1234)

    # Op codes 00 and 11 are ignored
    mdio.note("invalid_op_codes")
    mdio.command(0, 2, 4, 0x5555)
    mdio.command(3, 2, 4, 0x5555)
    mdio.read_command("after_invalid")
    mdio.read_status("after_invalid")

    # No PHY at the address
    mdio.access(READ, UNFITTED, 1)
    mdio.access(WRITE, 31, 0, 0xFFFF)

    # Release both, then hold A again while its pin waits to rise
    release = mdio.clock + 10_000
    mdio.at(release)
    mdio.note("release_both")
    mdio.phy_control(0b00)
    mdio.read_pins("released")
    mdio.at(release + 100_000)
    mdio.note("hold_a_again")
    mdio.phy_control(0b01)
    mdio.read_pins("a_held_again")
    mdio.at(release + 150_000)
    mdio.phy_control(0b00)
    mdio.read_pins("a_released_again")

    # Pins just before and after each rise
    for offset, label in ((RELEASE_NS - 40_000, "before_b_rises"), (RELEASE_NS + 40_000, "after_b_rises"),
                          (RELEASE_NS + 110_000, "before_a_rises"), (RELEASE_NS + 190_000, "after_a_rises")):
        mdio.at(release + offset)
        mdio.read_pins(label)

    # Reads and writes of both PHYs at several registers
    mdio.at(release + RELEASE_NS + 300_000)
    for phy, register in ((2, 2), (2, 3), (2, 4), (1, 2), (1, 3), (1, 4)):
        mdio.access(READ, phy, register)
    for phy, register, value in ((1, 4, 0x0DE1), (2, 4, 0x05E1), (1, 31, 0xA5C3), (2, 16, 0x3C5A),
                                 (1, 0, 0x0140), (2, 9, 0x0000)):
        mdio.access(WRITE, phy, register, value)
    for phy, register in ((1, 4), (2, 4), (1, 31), (2, 16), (1, 0), (2, 9), (1, 16)):
        mdio.access(READ, phy, register)

    # A command while one runs is refused, an invalid one is ignored
    mdio.note("back_to_back")
    running = mdio.command(READ, 1, 4, 0xBEEF)
    mdio.command(3, 2, 16, 0x1111)
    mdio.read_status("busy_after_invalid")
    mdio.command(WRITE, 2, 16, 0x1111)
    mdio.read_status("refused")
    mdio.read_command("refused")
    mdio.finish(running)
    mdio.wait_done()
    mdio.read_status("refused_after_end")
    mdio.access(READ, 2, 16)

    # Host reset while an access runs, its reply lost
    mdio.note("host_reset")
    running = mdio.command(WRITE, 1, 9, 0x0200, raw=True)
    mdio.lines.append("hostreset 3000")
    mdio.clock += 3000
    mdio.read_command("after_host_reset")
    mdio.finish(running)
    mdio.wait_done()
    mdio.read_status("after_host_reset")
    mdio.access(READ, 1, 9)

    # Core reset while an access runs: it runs on, the registers are refused
    running = mdio.command(READ, 2, 4)
    mdio.soft_reset(0, "core_reset")
    mdio.write(MDIO_COMMAND, WRITE << 30 | 1 << 24 | 16 << 16 | 0x7777, status=1)
    mdio.write(PHY_CONTROL, 0b11, status=1)
    mdio.lines.append("raw 3 52 00 64 6 72 01 00 00 00 00")
    mdio.lines.append("poll 000c 00000000 00000001 100000 sweep_done")
    mdio.finish(running)
    mdio.wait_done()
    mdio.read_status("after_core_reset")
    mdio.read_command("after_core_reset")
    mdio.read_pins("after_core_reset")
    mdio.access(READ, 1, 16)

    # Receive reset while an access runs: no effect on the master or the PHY
    running = mdio.command(WRITE, 1, 16, 0x4242)
    mdio.soft_reset(3, "rx_a_reset")
    mdio.finish(running)
    mdio.wait_done()
    mdio.read_status("after_rx_a_reset")
    mdio.access(READ, 1, 16)

    # B reset in the data bits of a read, and its bit cleared at once
    mdio.at(mdio.clock + 5_000)
    mdio.note("reset_b_during_read")
    running = mdio.command(READ, 2, 9)
    running["cut_value"] = 0x000F
    mdio.at(mdio.step_at + 27_200)
    mdio.phy_control(0b10)
    mdio.phy_control(0b00)
    cleared = mdio.clock
    mdio.read_pins("b_reset_in_read")
    mdio.finish(running, cut_mask=0xFC0F)
    mdio.wait_done()
    mdio.read_status("b_reset_in_read")
    mdio.access(READ, 1, 31)
    mdio.read_pins("b_still_low")

    # The short pulse lasts the whole release time too
    if long:
        for offset, label in ((RELEASE_NS - 40_000, "before_b_rises_again"),
                              (RELEASE_NS + 40_000, "after_b_rises_again")):
            mdio.at(cleared + offset)
            mdio.read_pins(label)
        mdio.at(cleared + RELEASE_NS + 200_000)
        for register in (0, 4, 9, 16):
            mdio.access(READ, 2, register)

    mdio.flush()
    end = mdio.clock + 10_000
    case.extra = {"mdio": mdio.expectations(end)}
    case.end_ns = end
    case.finish(drain_ns=5_000)
    return case


def cases(base) -> dict:
    """Case builders for the generator, given its module."""
    return {"mdio": functools.partial(case_mdio, base),
            "mdio-long": functools.partial(case_mdio, base, long=True)}


def write_expectations(case: dict, directory: str) -> None:
    """Bus frames, PHY accesses, reset pulses and registers for the PHY models."""
    expected = case.get("mdio", {"frames": [], "accesses": [], "final": {},
                                 "pulses": {str(a): [0, 0] for a in PHYS}})
    lines = [f"timing {BIT_NS} {HALF_NS} {SETUP_NS} {HOLD_NS} {IDLE_NS} {MIN_RESET_NS} {RECOVERY_NS}"]
    for address in PHYS:
        for register, (default, writable) in register_layout(address).items():
            lines.append(f"register {address} {register} {default:04x} {writable:04x}")
    for op, phy, register, value, mask, outcome in expected["frames"]:
        lines.append(f"frame {op} {phy} {register} {value:04x} {mask:04x} {outcome}")
    for op, phy, register, value, mask, outcome in expected["accesses"]:
        lines.append(f"access {op} {phy} {register} {value:04x} {mask:04x} {outcome}")
    for address, values in expected["final"].items():
        for register, value in enumerate(values):
            lines.append(f"final {address} {register} {value:04x}")
    for address, (pulses, level) in expected["pulses"].items():
        lines.append(f"pulses {address} {pulses} {level}")
    lines.append("end")
    with open(os.path.join(directory, "mdio.exp"), "w") as f:
        f.write("\n".join(lines) + "\n")
    progress(f"{len(expected['frames'])} MDIO frames and {len(expected['accesses'])} PHY accesses "
             f"expected -> {os.path.join(directory, 'mdio.exp')}")
