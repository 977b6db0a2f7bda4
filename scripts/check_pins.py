#!/usr/bin/env python3
"""Check the LPF against the Trellis package data and the top-level ports."""

import argparse
import json
import os
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

VCCIO = {"LVCMOS33": 3.3, "LVTTL33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8,
         "LVCMOS15": 1.5, "LVCMOS12": 1.2, "SSTL135_I": 1.35, "SSTL15_I": 1.5,
         "LVDS": 2.5}

# Bank rules by port name, first match wins
GROUPS = [
    ("ring SRAM controls", r"^sram_ce_n$", {1}),
    ("ring SRAMs", r"^sram_", {2, 3, 4}),
    ("PHY A", r"^(a_|phy_a_|mdc$|mdio$)", {7}),
    ("PHY B", r"^(b_|phy_b_)", {6}),
    ("host and board", r".*", {0}),
]

# Clock inputs and the ball function each must sit on
CLOCK_PINS = {
    "osc_25m": r"^ULC_GPLL1T_IN$",
    "a_rxc": r"^PCLKT7_\d$",
    "b_rxc": r"^PCLKT6_\d$",
    "usb_clkout": r"^PCLKT0_\d$",
}

SRAM_BALLS = 94


def parse_lpf(path):
    """Return locations, I/O settings and FREQUENCY ports of an LPF."""
    locate, settings, clocks = {}, {}, []
    errors = []
    with open(path) as handle:
        text = handle.read()
    for number, statement in enumerate(text.split(";")):
        statement = re.sub(r"#.*", "", statement).strip()
        if not statement:
            continue
        match = re.match(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$', statement)
        if match:
            port, ball = match.groups()
            if port in locate:
                errors.append(f"E-PORT-TWICE {port} is located twice")
            locate[port] = ball
            continue
        match = re.match(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*)$', statement, flags=re.S)
        if match:
            port, rest = match.groups()
            settings[port] = dict(re.findall(r"(\w+)=(\S+)", rest))
            continue
        match = re.match(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ$', statement)
        if match:
            if match.group(1) == "PORT":
                clocks.append(match.group(2))
            continue
        errors.append(f"E-SYNTAX cannot parse statement: {statement[:60]}")
    return locate, settings, clocks, errors


def load_balls(iodb_path):
    """Return ball -> (bank, function) for the package."""
    with open(iodb_path) as handle:
        iodb = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    balls = {}
    for ball, place in iodb["packages"][PACKAGE].items():
        meta = metadata[(place["row"], place["col"], place["pio"])]
        balls[ball] = (meta["bank"], meta.get("function", ""))
    return balls


def top_ports(netlist_path, top):
    """Return bit-level port name -> direction for the top module of a yosys JSON netlist."""
    with open(netlist_path) as handle:
        netlist = json.load(handle)
    module = netlist["modules"][top]
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1 and not port.get("upto") and "offset" not in port:
            ports[name] = port["direction"]
        else:
            offset = port.get("offset", 0)
            for k in range(width):
                ports[f"{name}[{offset + k}]"] = port["direction"]
    return ports


def check(lpf_path, iodb_path, netlist_path, top):
    """Run every check, return the list of error lines."""
    locate, settings, clocks, errors = parse_lpf(lpf_path)
    balls = load_balls(iodb_path)
    print(f"check_pins: {len(locate)} located ports, {len(balls)} balls in {PACKAGE}")

    # Ball exists and is used once
    owner = {}
    for port, ball in sorted(locate.items()):
        if ball not in balls:
            errors.append(f"E-NO-BALL {port} on {ball}, which {PACKAGE} does not have")
            continue
        if ball in owner:
            errors.append(f"E-BALL-TWICE {ball} carries {owner[ball]} and {port}")
        owner[ball] = port

    # Bank per group
    sram_count = 0
    for port, ball in sorted(locate.items()):
        if ball not in balls:
            continue
        bank = balls[ball][0]
        for name, pattern, banks in GROUPS:
            if re.search(pattern, port):
                if bank not in banks:
                    errors.append(f"E-BANK {port} on {ball} in bank {bank}, group {name} "
                                  f"belongs on banks {sorted(banks)}")
                if name == "ring SRAMs":
                    sram_count += 1
                break
    if sram_count != SRAM_BALLS:
        errors.append(f"E-SRAM-COUNT {sram_count} SRAM ports, the group has {SRAM_BALLS}")

    # One VCCIO per bank
    bank_voltage = {}
    for port, ball in sorted(locate.items()):
        if ball not in balls:
            continue
        io_type = settings.get(port, {}).get("IO_TYPE")
        if io_type is None:
            errors.append(f"E-NO-IOTYPE {port} has no IO_TYPE")
            continue
        if io_type not in VCCIO:
            errors.append(f"E-IOTYPE {port} has unknown IO_TYPE {io_type}")
            continue
        bank = balls[ball][0]
        voltage = VCCIO[io_type]
        if bank in bank_voltage and bank_voltage[bank][0] != voltage:
            errors.append(f"E-VCCIO bank {bank} needs {bank_voltage[bank][0]} V for "
                          f"{bank_voltage[bank][1]} and {voltage} V for {port}")
        bank_voltage.setdefault(bank, (voltage, port))

    # Clock inputs on clock-capable balls
    for port, pattern in CLOCK_PINS.items():
        ball = locate.get(port)
        if ball is None or ball not in balls:
            errors.append(f"E-CLOCK {port} is not located on a ball")
            continue
        function = balls[ball][1]
        if not re.search(pattern, function):
            errors.append(f"E-CLOCK {port} on {ball} ({function or 'no clock function'}) "
                          f"needs a ball matching {pattern}")
    for port in clocks:
        if port not in CLOCK_PINS:
            errors.append(f"E-CLOCK {port} has a FREQUENCY but no clock-ball rule")

    # Every top-level port constrained, nothing else
    ports = top_ports(netlist_path, top)
    for port, direction in sorted(ports.items()):
        if port not in locate:
            errors.append(f"E-UNCONSTRAINED port {port} has no LOCATE")
        if port not in settings:
            errors.append(f"E-UNCONSTRAINED port {port} has no IOBUF")
        elif direction != "input" and "DRIVE" not in settings[port]:
            errors.append(f"E-NO-DRIVE {direction} port {port} has no DRIVE")
    for port in sorted(locate):
        if port not in ports:
            errors.append(f"E-STALE {port} is located but {top} has no such port")
    print(f"check_pins: {len(ports)} top-level port bits, "
          f"banks in use {sorted(bank_voltage)} at "
          f"{', '.join(f'{b}:{v[0]} V' for b, v in sorted(bank_voltage.items()))}")
    return errors


def write_table(lpf_path, iodb_path, doc_path):
    """Write the pin table into the document between its markers."""
    locate, settings, _, _ = parse_lpf(lpf_path)
    balls = load_balls(iodb_path)
    rows = []
    for port, ball in locate.items():
        bank, function = balls[ball]
        rows.append((bank, port, ball, settings[port].get("IO_TYPE", ""), function))

    def natural(row):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", row[1])]

    rows.sort(key=lambda row: (row[0], natural(row)))
    widths = [max(len(str(row[k])) for row in rows + [("Bank", "Port", "Ball", "I/O type",
                                                           "Ball function")]) for k in range(5)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(title.ljust(width) for title, width in
                             zip(("Bank", "Port", "Ball", "I/O type", "Ball function"), widths)),
             rule]
    for row in rows:
        table.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    table.append(rule)

    begin = ".. Pin table, generated by scripts/check_pins.py --table from the LPF"
    end = ".. End of the pin table"
    with open(doc_path) as handle:
        text = handle.read()
    if begin not in text or end not in text:
        print(f"check_pins: {doc_path} lacks the table markers")
        return 1
    head, rest = text.split(begin, 1)
    _, tail = rest.split(end, 1)
    with open(doc_path, "w") as handle:
        handle.write(head + begin + "\n\n" + "\n".join(table) + "\n\n" + end + tail)
    print(f"check_pins: wrote {len(rows)} rows to {doc_path}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default="constraints/lsws.lpf")
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--netlist", help="yosys JSON netlist holding the top module")
    parser.add_argument("--top", default="lsws_top")
    parser.add_argument("--table", help="write the pin table into this document instead")
    args = parser.parse_args()

    for path in [args.lpf, args.iodb] + ([args.netlist] if args.netlist else []):
        if not os.path.isfile(path):
            print(f"check_pins: missing input {path}")
            print("0 passed, 1 failed")
            return 1
    if args.table:
        return write_table(args.lpf, args.iodb, args.table)
    if not args.netlist:
        print("check_pins: --netlist is needed to check the top-level ports")
        print("0 passed, 1 failed")
        return 1

    errors = check(args.lpf, args.iodb, args.netlist, args.top)
    for error in errors:
        print(error)
    print(f"{0 if errors else 1} passed, {1 if errors else 0} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
