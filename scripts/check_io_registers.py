#!/usr/bin/env python3
"""I/O registers of the pins in a packed nextpnr-ecp5 design"""

import argparse
import json
import sys
from collections import Counter

# Pins whose budgets assume the first or last register in the I/O logic.
# Each entry is the port, its width and what must be registered: the input,
# the output and, for a bidirectional pin, the output enable.
REGISTERED = [
    ("RGMII receive", [
        ("a_rxd", 4, "input"), ("a_rx_ctl", 1, "input"),
        ("b_rxd", 4, "input"), ("b_rx_ctl", 1, "input"),
    ]),
    ("RGMII transmit", [
        ("a_txd", 4, "output"), ("a_tx_ctl", 1, "output"), ("a_txc", 1, "output"),
        ("b_txc", 1, "output"),
    ]),
    ("ring SRAMs", [
        ("sram_addr", 20, "output"), ("sram_dq", 72, "input output enable"),
        ("sram_we_n", 1, "output"), ("sram_ce_n", 1, "output"), ("sram_clk", 1, "output"),
    ]),
    ("host FIFO", [
        ("usb_d", 8, "input output enable"), ("usb_rxf_n", 1, "input"), ("usb_txe_n", 1, "input"),
        ("usb_rd_n", 1, "output"), ("usb_wr_n", 1, "output"), ("usb_oe_n", 1, "output"),
    ]),
]

# Outputs tied to a level, which the check confirms: port, width, level, reason
TIED = [
    ("b_txd", 4, "low", "port B sends idle"),
    ("b_tx_ctl", 1, "low", "port B sends idle"),
    ("usb_siwu", 1, "high", "send immediate is not used"),
]

# Pins that carry no I/O register by design
EXEMPT = [
    ("osc_25m", "oscillator, dedicated PLL input"),
    ("a_rxc", "receive clock, PCLK ball to the clock tree"),
    ("b_rxc", "receive clock, PCLK ball to the clock tree"),
    ("usb_clkout", "FIFO clock, PCLK ball to the clock tree"),
    ("mdc", 'fabric register, "MDIO budget" in "Pins and banks"'),
    ("mdio", 'fabric register and synchronizer, "MDIO budget" in "Pins and banks"'),
    ("phy_a_reset_n", "level from the register file, each reset at least 10 ms"),
    ("phy_b_reset_n", "level from the register file, each reset at least 10 ms"),
    ("reset_button_n", "asynchronous, synchronized in the reset block"),
    ("trigger_in", "asynchronous, two-flop synchronizer in the trace capture"),
    ("trigger_out", "core-clock pulse of 160 ns to an instrument, no clock forwarded"),
    ("led", "status lights"),
]

IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")
CONSTANT_NETS = {"$PACKER_GND_NET": "low", "$PACKER_VCC_NET": "high"}
CONSTANT_BITS = {"0": "low", "1": "high"}


class DesignError(Exception):
    pass


def load_design(path):
    """Return the top module of a nextpnr JSON design."""
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise DesignError(f"cannot read {path}: {error}")
    modules = design.get("modules") if isinstance(design, dict) else None
    if not isinstance(modules, dict) or len(modules) != 1:
        raise DesignError(f"{path} does not hold exactly one module")
    top = next(iter(modules.values()))
    for key in ("ports", "cells", "netnames"):
        if not isinstance(top.get(key), dict):
            raise DesignError(f"{path} has no {key} in its module")
    if not any(cell.get("type") == "TRELLIS_IO" for cell in top["cells"].values()):
        raise DesignError(f"{path} has no TRELLIS_IO cell, so it is not a packed design")
    return top


def pin_bits(top):
    """Return pin name -> net bit for every top-level port bit."""
    pins = {}
    for name, port in top["ports"].items():
        bits = port["bits"]
        if len(bits) == 1:
            pins[name] = bits[0]
        else:
            for index, bit in enumerate(bits):
                pins[f"{name}[{index}]"] = bit
    return pins


def expand(port, width):
    return [port] if width == 1 else [f"{port}[{index}]" for index in range(width)]


def connected(cell, port):
    return bool(cell["connections"].get(port))


def net_of(cell, port):
    bits = cell["connections"].get(port) or []
    return bits[0] if bits else None


class Netlist:
    """Drivers and sinks of the nets at the pads."""

    def __init__(self, top):
        self.cells = top["cells"]
        self.names = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                self.names.setdefault(bit, name)
        self.pads = {}
        wanted = set()
        for name, cell in self.cells.items():
            if cell.get("type") != "TRELLIS_IO":
                continue
            pad_bit = net_of(cell, "B")
            if pad_bit is not None:
                self.pads.setdefault(pad_bit, []).append(name)
            for port in ("O", "I", "T", "IOLDO", "IOLTO"):
                bit = net_of(cell, port)
                if bit is not None:
                    wanted.add(bit)
        self.drivers, self.sinks = {}, {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if bit not in wanted:
                        continue
                    if directions.get(port) == "output":
                        self.drivers.setdefault(bit, []).append((name, port))
                    elif directions.get(port) == "input":
                        self.sinks.setdefault(bit, []).append((name, port))

    def level(self, bit):
        if isinstance(bit, str):
            return CONSTANT_BITS.get(bit)
        return CONSTANT_NETS.get(self.names.get(bit))

    def describe(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        return self.names.get(bit, f"net {bit}")

    def driver(self, bit):
        drivers = self.drivers.get(bit, [])
        return drivers[0] if len(drivers) == 1 else (None, None)

    def cell_text(self, name):
        return f"{self.cells[name]['type']} {name}"


# A DELAYG alone also becomes an IOLOGIC cell on its pad, so the cell proves
# nothing. The register shows in the parameters and the pins in use: INFF with
# FF.INREGMODE, OUTREG.OUTREGMODE or TSREG.OUTREGMODE for single rate, and
# RXDATA or both TXDATA pins for double rate. The mode IDDRX1_ODDRX1 names
# both halves even when one is used, so the pins decide.
def input_register(cell):
    """Return the kind of input register that the I/O logic holds, or None."""
    params = cell.get("parameters", {})
    if params.get("FF.INREGMODE") == "FF" and connected(cell, "INFF"):
        return "single rate"
    ddr = "IDDR" in params.get("MODE", "") or params.get("IDDRXN.MODE", "NONE") != "NONE"
    if ddr and any(connected(cell, f"RXDATA{k}") for k in range(8)):
        return "double rate"
    return None


def output_register(cell):
    """Return the kind of output register that the I/O logic holds, or None."""
    params = cell.get("parameters", {})
    if params.get("OUTREG.OUTREGMODE") == "FF" and connected(cell, "TXDATA0"):
        return "single rate"
    ddr = "ODDR" in params.get("MODE", "") or params.get("ODDRXN.MODE", "NONE") != "NONE"
    if ddr and connected(cell, "TXDATA0") and connected(cell, "TXDATA1"):
        return "double rate"
    return None


def enable_register(cell):
    params = cell.get("parameters", {})
    if params.get("TSREG.OUTREGMODE") == "FF" and connected(cell, "TSDATA0"):
        return "single rate"
    return None


def clocked(netlist, cell):
    bit = net_of(cell, "CLK")
    if bit is None or netlist.level(bit):
        return None
    return netlist.describe(bit).replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def check_input(netlist, pin, pad):
    cell = netlist.cells[pad]
    bit = net_of(cell, "O")
    if bit is None:
        return None, f"E-INPUT {pin}: pad {pad} has no input path"
    sinks = [sink for sink in netlist.sinks.get(bit, []) if sink[0] != pad]
    fabric = [sink for sink in sinks
              if netlist.cells[sink[0]]["type"] not in IOLOGIC_TYPES or sink[1] != "PADDI"]
    if fabric:
        name, port = fabric[0]
        more = f" and {len(fabric) - 1} more" if len(fabric) > 1 else ""
        return None, (f"E-INPUT {pin}: pad feeds {netlist.cell_text(name)} (pin {port}){more} "
                      f"in the fabric, not an input register in its I/O logic")
    if not sinks:
        return None, f"E-INPUT {pin}: pad input {netlist.describe(bit)} feeds nothing"
    logic = netlist.cells[sinks[0][0]]
    kind = input_register(logic)
    if kind is None:
        return None, (f"E-INPUT {pin}: pad feeds {netlist.cell_text(sinks[0][0])}, which holds no "
                      f"input register (mode {logic.get('parameters', {}).get('MODE', 'none')})")
    clock = clocked(netlist, logic)
    if clock is None:
        return None, f"E-INPUT {pin}: input register in {sinks[0][0]} has no clock"
    return (f"input {kind}", clock), None


def check_output(netlist, pin, pad, role="output"):
    cell = netlist.cells[pad]
    code = "E-OUTPUT" if role == "output" else "E-ENABLE"
    fabric_port, logic_port = ("I", "IOLDO") if role == "output" else ("T", "IOLTO")
    register = output_register if role == "output" else enable_register
    bit = net_of(cell, fabric_port)
    if bit is not None:
        level = netlist.level(bit)
        if level:
            return None, f"{code} {pin}: pad {role} is tied {level}, not registered"
        name, _ = netlist.driver(bit)
        source = netlist.cell_text(name) if name else netlist.describe(bit)
        return None, (f"{code} {pin}: pad {role} comes from {source} in the fabric, "
                      f"not from a register in its I/O logic")
    bit = net_of(cell, logic_port)
    if bit is None:
        return None, f"{code} {pin}: pad {pad} has no {role} path"
    name, port = netlist.driver(bit)
    if name is None or netlist.cells[name]["type"] not in IOLOGIC_TYPES or port != logic_port:
        return None, f"{code} {pin}: pad {role} {netlist.describe(bit)} has no single I/O logic driver"
    logic = netlist.cells[name]
    kind = register(logic)
    if kind is None:
        return None, (f"{code} {pin}: {netlist.cell_text(name)} drives the pad {role} without a "
                      f"register (mode {logic.get('parameters', {}).get('MODE', 'none')}, "
                      f"output delay {logic.get('parameters', {}).get('DELAY.OUTDEL', 'none')})")
    clock = clocked(netlist, logic)
    if clock is None:
        return None, f"{code} {pin}: {role} register in {name} has no clock"
    return (f"{role} {kind}", clock), None


def check_tied(netlist, pin, pad, level):
    cell = netlist.cells[pad]
    bit = net_of(cell, "I")
    others = [port for port in ("IOLDO", "T", "IOLTO") if connected(cell, port)]
    if bit is None or others:
        return f"E-TIED {pin}: listed as tied {level}, but the pad is driven through {others or 'nothing'}"
    found = netlist.level(bit)
    if found != level:
        name, _ = netlist.driver(bit)
        source = f"tied {found}" if found else (netlist.cell_text(name) if name else netlist.describe(bit))
        return f"E-TIED {pin}: listed as tied {level}, but driven by {source}"
    return None


def check(path):
    """Return the report lines and the error lines of one design."""
    top = load_design(path)
    pins = pin_bits(top)
    netlist = Netlist(top)
    print(f"check_io_registers: {path}: {len(pins)} pin bits, {len(netlist.pads)} pads")

    errors, passed = [], 0
    listed = set()

    def pad_of(pin):
        pads = netlist.pads.get(pins[pin], [])
        if len(pads) != 1:
            errors.append(f"E-PAD {pin}: {len(pads)} I/O buffer cells on the pin, expected one")
            return None
        return pads[0]

    # Registered pins, group by group
    for group, entries in REGISTERED:
        kinds, clocks, failed = Counter(), Counter(), 0
        for port, width, needs in entries:
            for pin in expand(port, width):
                listed.add(pin)
                if pin not in pins:
                    errors.append(f"E-MISSING {pin}: listed for an I/O register but not in the design")
                    failed += 1
                    continue
                pad = pad_of(pin)
                if pad is None:
                    failed += 1
                    continue
                results = []
                for role in needs.split():
                    if role == "input":
                        results.append(check_input(netlist, pin, pad))
                    else:
                        results.append(check_output(netlist, pin, pad, role))
                pin_errors = [error for _, error in results if error]
                errors.extend(pin_errors)
                if pin_errors:
                    failed += 1
                    continue
                for (kind, clock), _ in results:
                    kinds[kind] += 1
                    clocks[clock] += 1
        total = sum(width for _, width, _ in entries)
        passed += total - failed
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none"
        print(f"check_io_registers: {group}: {total - failed} of {total} pins registered in "
              f"the pin ({summary}; clocks {', '.join(sorted(clocks)) or 'none'})")

    # Tied outputs
    for port, width, level, reason in TIED:
        for pin in expand(port, width):
            listed.add(pin)
            if pin not in pins:
                errors.append(f"E-MISSING {pin}: listed as tied {level} but not in the design")
                continue
            pad = pad_of(pin)
            if pad is None:
                continue
            error = check_tied(netlist, pin, pad, level)
            if error:
                errors.append(error)
            else:
                passed += 1
        print(f"check_io_registers: tied {level}: {port} ({reason})")

    # Exempt pins and every other port
    for port, reason in EXEMPT:
        bits = [pin for pin in pins if pin == port or pin.startswith(port + "[")]
        if not bits:
            errors.append(f"E-MISSING {port}: listed as exempt but not in the design")
        listed.update(bits)
        print(f"check_io_registers: exempt {port}: {reason}")
    for pin in sorted(pins):
        if pin not in listed:
            errors.append(f"E-UNLISTED {pin}: neither checked nor exempt")
    return passed, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True,
                        help="packed or routed design written by nextpnr-ecp5 --write")
    args = parser.parse_args()

    try:
        passed, errors = check(args.design)
    except DesignError as error:
        print(f"E-JSON {error}")
        print("0 passed, 1 failed")
        return 1
    for error in errors:
        print(error)
    failed = {error.split()[1].rstrip(":") for error in errors}
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
