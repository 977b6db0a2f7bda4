#!/usr/bin/env python3
"""Clock-domain crossing check"""

import argparse
import fnmatch
import json
import os
import re
import sys
import time
from collections import defaultdict

CONSTANTS = {"0", "1", "x", "z"}

# Structures of the crossing list and what each one needs
STRUCTURES = {
    "sync":    {"evidence": False, "classes": {"data"}},
    "gray":    {"evidence": True,  "classes": {"data"}},
    "held":    {"evidence": True,  "classes": {"data"}},
    "static":  {"evidence": False, "classes": {"data"}},
    "memory":  {"evidence": True,  "classes": {"memory", "data"}},
    "related": {"evidence": False, "classes": {"data", "memory"}},
    "reset":   {"evidence": False, "classes": {"reset"}},
}

# Widest cone searched for the names of crossing sources
CONE_LIMIT = 4000

# Clock names of a unit timed alone, mapped to the design's names
ALIASES = {}


# Net names that synthesis derives from cell names
MADE_UP = re.compile(r"_(LUT4|CCU2C|TRELLIS|PFUMX|L6MUX21|MULT18X18D|DP16KD|PDPW16KD)_|_DO(_\d+)?$|\$")


def name_rank(name):
    """Order of preference among the names of one register: deepest, then shortest, then first."""
    return (-name.count("."), len(name), name)


class CheckError(Exception):
    pass


def progress(text):
    print(f"check_crossings: {text}", flush=True)


# Crossing list

def simple_tables(lines):
    """Yield (header, rows) for every reStructuredText simple table."""
    border = re.compile(r"^=+( +=+)+\s*$")
    index = 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[index])]

        def cut(text):
            cells = []
            for number, (start, end) in enumerate(spans):
                stop = len(text) if number == len(spans) - 1 else spans[number + 1][0]
                cells.append(re.sub(r"\\(.)", r"\1", text[start:stop].strip()))
            return cells

        header = cut(lines[index + 1])
        if index + 2 >= len(lines) or not border.match(lines[index + 2]):
            index += 1
            continue
        rows = []
        index += 3
        while index < len(lines) and not border.match(lines[index]):
            if lines[index].strip():
                cells = cut(lines[index])
                if not cells[0] and rows:
                    rows[-1] = [f"{a} {b}".strip() for a, b in zip(rows[-1], cells)]
                else:
                    rows.append(cells)
            index += 1
        index += 1
        yield header, rows


def read_list(path):
    """Crossing rows and bound rows from the Crossing check section of the clock document."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read the crossing list: {error}")

    match = re.search(r"^Crossing check\n-+\n", text, flags=re.MULTILINE)
    if not match:
        raise CheckError(f"{path} has no section 'Crossing check'")
    section = text[match.end():]
    following = re.search(r"^\S.*\n-+\n", section, flags=re.MULTILINE)
    if following:
        section = section[:following.start()]

    # Names of the crossings in the list of the Crossings section
    listed = set(re.findall(r"^   \* - (.+)$", text[:match.start()], flags=re.MULTILINE))

    crossings, bounds, sources = [], [], []
    for header, rows in simple_tables(section.splitlines()):
        names = [name.lower() for name in header]
        if names[:3] == ["source clock", "source", "destination"]:
            for row in rows:
                if len(row) < 3 or not all(row[:3]):
                    raise CheckError(f"asynchronous source row {row} lacks a clock, source or destination")
                sources.append({"clock": row[0], "source": row[1], "destination": row[2]})
        elif names[:4] == ["source", "destination", "register", "structure"]:
            for row in rows:
                entry = dict(zip(["source", "destination", "register", "structure",
                                  "evidence", "listed"], row))
                if entry["structure"] not in STRUCTURES:
                    raise CheckError(f"unknown structure '{entry['structure']}' in {row}")
                entry["used"] = 0
                crossings.append(entry)
        elif names[:3] == ["source", "destination", "bound ns"]:
            for row in rows:
                try:
                    bound = float(row[2])
                except ValueError:
                    raise CheckError(f"bound '{row[2]}' is not a number in {row}")
                bounds.append({"source": row[0], "destination": row[1], "bound": bound,
                               "reason": row[3] if len(row) > 3 else ""})
    if not crossings or not bounds:
        raise CheckError(f"{path}: the Crossing check section lacks its crossing or bound table")
    return crossings, bounds, listed, sources


def clock_matches(pattern, edge, name):
    """Match 'sram', 'negedge sram' or 'rx_?' against a clock and its edge."""
    parts = pattern.split()
    if len(parts) == 2:
        if parts[0] != edge:
            return False
        parts = parts[1:]
    return fnmatch.fnmatchcase(name, parts[0])


def find_bound(bounds, source_edge, source, target_edge, target):
    for row in bounds:
        if clock_matches(row["source"], source_edge, source) and \
                clock_matches(row["destination"], target_edge, target):
            return row
    return None


def short_clock(name):
    """Design name of a clock: '$glbnet$clk_core$TRELLIS_IO_IN', 'clocks.clk_core' and 'core_clk' give 'core'."""
    name = name.replace("$glbnet$", "")
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    name = name.split(".")[-1]
    name = ALIASES.get(name, name)
    return re.sub(r"^clk_|_clk$", "", name)


# Netlist model

def parameter(cell, name, default):
    value = cell.get("parameters", {}).get(name, default)
    return value.strip() if isinstance(value, str) else value


def pins(cell, prefix_pattern):
    return [port for port in cell["connections"] if re.fullmatch(prefix_pattern, port)]


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, json.JSONDecodeError) as error:
            raise CheckError(f"cannot read the netlist: {error}")
        modules = design.get("modules", {})
        if top is None:
            tops = [name for name, module in modules.items()
                    if module.get("attributes", {}).get("top")]
            if len(tops) != 1:
                raise CheckError(f"cannot tell the top module among {len(modules)}, give --top")
            top = tops[0]
        if top not in modules:
            raise CheckError(f"netlist has no module {top}")
        module = modules[top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = module["netnames"]

        # Stop on a cell without a model, such as a hierarchical instance
        unknown = sorted({cell["type"] for cell in self.cells.values()
                          if cell["type"] not in MODELS})
        if unknown:
            raise CheckError(f"cell types without a model: {', '.join(unknown)}")

        # Drivers and loads of every bit
        self.driver = {}
        self.loads = defaultdict(list)
        for name, port in self.ports.items():
            for bit in port["bits"]:
                if bit in CONSTANTS:
                    continue
                if port["direction"] in ("input", "inout"):
                    self.driver[bit] = ("<port>", name)
                if port["direction"] in ("output", "inout"):
                    self.loads[bit].append(("<port>", name))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if bit in CONSTANTS:
                        continue
                    if directions.get(port) in ("output", "inout") and \
                            not (cell["type"] == "TRELLIS_IO" and port == "B"):
                        self.driver[bit] = (name, port)
                    if directions.get(port) in ("input", "inout"):
                        self.loads[bit].append((name, port))

        # Every name that the source gives a bit, without the names synthesis made up
        self.aliases = defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name", 0) or MADE_UP.search(name):
                continue
            for bit in net["bits"]:
                if bit not in CONSTANTS:
                    self.aliases[bit].append(name)

    def name_of(self, bit):
        names = self.aliases.get(bit)
        return min(names, key=name_rank) if names else f"net{bit}"

    def bits(self, cell_name, port):
        return self.cells[cell_name]["connections"].get(port, [])


# Cell models. Each gives the clocked ports (clock pin, its pins and
# outputs) and the combinational arcs (input pins to output pins).

def model_ff(cell):
    inputs = [("DI", "data")]
    if parameter(cell, "CEMUX", "1") in ("CE", "INV"):
        inputs.append(("CE", "data"))
    if parameter(cell, "LSRMUX", "LSR") in ("LSR", "INV"):
        mode = parameter(cell, "SRMODE", "LSR_OVER_CE")
        inputs.append(("LSR", "reset" if mode == "ASYNC" else "data"))
    edge = "negedge" if parameter(cell, "CLKMUX", "CLK") == "INV" else "posedge"
    return [{"clock": "CLK", "edge": edge, "inputs": inputs, "outputs": ["Q"]}], []


def model_iddr(cell):
    return [{"clock": "SCLK", "edge": "posedge", "inputs": [("D", "data"), ("RST", "reset")],
             "outputs": ["Q0", "Q1"]}], []


def model_oddr(cell):
    return [{"clock": "SCLK", "edge": "posedge",
             "inputs": [("D0", "data"), ("D1", "data"), ("RST", "reset")], "outputs": []}], []


def width(cell, name):
    value = str(parameter(cell, name, "18"))
    return int(value, 2) if re.fullmatch(r"[01]{8,}", value) else int(value)


def model_dp16kd(cell):
    # In 36-bit mode port A writes through both data inputs and port B reads
    # through both data outputs
    wide_write, wide_read = width(cell, "DATA_WIDTH_A") == 36, width(cell, "DATA_WIDTH_B") == 36
    ports = []
    for side in "AB":
        edge = "negedge" if parameter(cell, f"CLK{side}MUX", f"CLK{side}") == "INV" else "posedge"
        names = pins(cell, rf"(AD{side}\d+|CE{side}|OCE{side}|WE{side}|CS{side}\d|RST{side})")
        writes = any(bit != "0" for bit in cell["connections"].get(f"WE{side}", ["0"]))
        if side == "A" or not wide_write:
            data = [n for n in pins(cell, r"DI[AB]\d+") if n[2] == side or (wide_write and side == "A")]
            names += data if writes else []
        outputs = [n for n in pins(cell, r"DO[AB]\d+") if n[2] == side or (wide_read and side == "B")]
        if side == "A" and wide_read:
            outputs = []
        ports.append({"clock": f"CLK{side}", "edge": edge, "inputs": [(n, "data") for n in names],
                      "outputs": outputs, "write": f"WE{side}" if writes else None})
    return ports, []


def model_pdpw16kd(cell):
    write = pins(cell, r"(DI\d+|ADW\d+|BE\d|CEW|CSW\d)")
    read = pins(cell, r"(ADR\d+|CER|OCER|CSR\d|RST)")
    return [{"clock": "CLKW", "edge": "posedge", "inputs": [(n, "data") for n in write],
             "outputs": [], "write": "CEW"},
            {"clock": "CLKR", "edge": "posedge", "inputs": [(n, "data") for n in read],
             "outputs": pins(cell, r"DO\d+")}], []


def model_dpr16x4(cell):
    # The stored words count as registers of the write clock; the read is combinational
    write = pins(cell, r"(DI\d*|WAD\d*|WRE)")
    return [{"clock": "WCK", "edge": "posedge", "inputs": [(n, "data") for n in write],
             "outputs": ["DO"], "write": "WRE", "transparent": ["RAD"]}], []


def model_mult(cell):
    for name, value in cell.get("parameters", {}).items():
        if name.startswith("REG_") and name.endswith("_CLK") and str(value).strip() != "NONE":
            raise CheckError(f"{cell['type']} with registers ({name}) has no model")
    directions = cell["port_directions"]
    inputs = [p for p, d in directions.items() if d == "input"]
    outputs = [p for p, d in directions.items() if d == "output"]
    return [], [(inputs, outputs)]


def model_combinational(inputs, outputs):
    def model(cell):
        return [], [(inputs, outputs)]
    return model


def model_all_arcs(cell):
    directions = cell["port_directions"]
    inputs = [p for p, d in directions.items() if d == "input"]
    outputs = [p for p, d in directions.items() if d == "output"]
    return [], [(inputs, outputs)]


def model_none(cell):
    return [], []


MODELS = {
    "TRELLIS_FF": model_ff,
    "IDDRX1F": model_iddr,
    "ODDRX1F": model_oddr,
    "DP16KD": model_dp16kd,
    "PDPW16KD": model_pdpw16kd,
    "TRELLIS_DPR16X4": model_dpr16x4,
    "MULT18X18D": model_mult,
    "LUT4": model_combinational(["A", "B", "C", "D"], ["Z"]),
    "CCU2C": model_all_arcs,
    "PFUMX": model_combinational(["ALUT", "BLUT", "C0"], ["Z"]),
    "L6MUX21": model_combinational(["D0", "D1", "SD"], ["Z"]),
    "$_TBUF_": model_combinational(["A", "E"], ["Y"]),
    "TRELLIS_IO": model_combinational(["I", "T"], []),
    "DCCA": model_combinational(["CLKI", "CE"], ["CLKO"]),
    "DELAYF": model_combinational(["A"], ["Z"]),
    "DELAYG": model_combinational(["A"], ["Z"]),
    "EHXPLLL": model_none,
    "$scopeinfo": model_none,
}


class Crossings:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_of = {}          # (cell, clock pin) to domain
        self.start_memo = {}        # bit to the registers and pins that reach it
        self.root_names = defaultdict(lambda: defaultdict(int))
        self.roots = {}             # root to kind
        self.source_of = {}         # (cell, output pin) to (domain, group)
        self.arcs = {}              # (cell, output pin) to input pins
        self.endpoints = []         # (cell, pin, class, domain, edge, register)
        self.memories = []
        self.aliases_of = {}        # register to all its names
        self.forward = {}           # (cell, input pin) to output pins
        self.build()
        self.endpoint_of = {(name, pin): (kind, group)
                            for name, pin, kind, _, _, group in self.endpoints}

    # Clock roots, traced through buffers to a PLL output or a pin
    def clock_root(self, bit, where):
        netlist = self.netlist
        for _ in range(16):
            if bit in CONSTANTS:
                return None
            driver = netlist.driver.get(bit)
            if driver is None:
                raise CheckError(f"clock of {where} has no driver")
            cell_name, port = driver
            if cell_name == "<port>":
                self.roots[("pin", port)] = "pin"
                return ("pin", port)
            cell = netlist.cells[cell_name]
            if cell["type"] == "DCCA":
                bit = cell["connections"]["CLKI"][0]
            elif cell["type"] == "TRELLIS_IO":
                bit = cell["connections"]["B"][0]
                pad = [name for name, p in netlist.ports.items() if bit in p["bits"]]
                if not pad:
                    raise CheckError(f"clock of {where} comes from an I/O cell without a port")
                self.roots[("pin", pad[0])] = "pin"
                return ("pin", pad[0])
            elif cell["type"] == "EHXPLLL":
                self.roots[("pll", cell_name, port)] = "pll"
                return ("pll", cell_name, port)
            else:
                raise CheckError(f"clock of {where} is made by logic ({cell['type']} {cell_name})")
        raise CheckError(f"clock of {where} passes more than 16 buffers")

    def build(self):
        netlist = self.netlist
        for name, cell in netlist.cells.items():
            clocked, arcs = MODELS[cell["type"]](cell)
            for inputs, outputs in arcs:
                for output in outputs:
                    self.arcs[(name, output)] = inputs
                for pin in inputs:
                    self.forward[(name, pin)] = self.forward.get((name, pin), []) + list(outputs)
            if cell["type"] == "EHXPLLL":
                self.source_of[(name, "LOCK")] = ("lock", name)
            for port in clocked:
                bits = cell["connections"].get(port["clock"], ["0"])
                root = self.clock_root(bits[0], f"{name}.{port['clock']}")
                if root is None:
                    continue
                self.root_names[root][bits[0]] += 1
                self.clock_of[(name, port["clock"])] = (root, port["edge"])
                group, aliases = self.group_of(name, cell, port)
                self.aliases_of[group] = self.aliases_of.get(group, frozenset()) | aliases
                for output in port["outputs"]:
                    self.source_of[(name, output)] = (root, group)
                for transparent in port.get("transparent", []):
                    self.arcs[(name, "DO")] = [transparent]
                    self.forward[(name, transparent)] = ["DO"]
                for pin, kind in port["inputs"]:
                    self.endpoints.append((name, pin, kind, root, port["edge"], group))
                if port.get("write"):
                    self.memories.append((name, port, root))

        # Name each clock by the shortest top-level name of the net at most of its clock pins
        wanted = {}
        for root, counts in self.root_names.items():
            wanted[max(counts.items(), key=lambda item: item[1])[0]] = root
        best = {}
        for name, net in netlist.names.items():
            if net.get("hide_name", 0) or len(net["bits"]) != 1 or net["bits"][0] not in wanted:
                continue
            root = wanted[net["bits"][0]]
            rank = (name.count("."), len(name))
            if root not in best or rank < best[root][0]:
                best[root] = (rank, name)
        self.domain_name = {}
        for bit, root in wanted.items():
            self.domain_name[root] = short_clock(best[root][1]) if root in best else f"net{bit}"
        if len(set(self.domain_name.values())) != len(self.domain_name):
            raise CheckError(f"two clocks share one name: {sorted(self.domain_name.values())}")
        self.domain_name["lock"] = "pll_lock"
        self.domain_name["pin"] = "pin"

    def group_of(self, name, cell, port):
        """Register name of a cell and every other name of it."""
        if cell["type"] == "TRELLIS_FF":
            # Synthesis merges equal registers and names the cell after one of
            # their nets, so the list is matched against every name of the net
            base = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name)
            bits = cell["connections"].get("Q", [])
            names = self.netlist.aliases.get(bits[0], []) if bits else []
            if names:
                return (base if base in names else min(names, key=name_rank)), frozenset(names)
            scope = base.rsplit(".", 1)[0] + "." if "." in base else ""
            line = cell.get("attributes", {}).get("src", "?").split("|")[0]
            base = scope + "(" + os.path.basename(re.sub(r"\.\d+-.*$", "", line)) + ")"
            return base, frozenset({base})
        if cell["type"] in ("DP16KD", "PDPW16KD", "TRELLIS_DPR16X4"):
            base = re.sub(r"(\.\d+)+$", "", name)
        else:
            base = re.sub(r"\[\d+\]$", "", name)
        return base, frozenset({base})

    # Domains that reach each bit through combinational cells
    def domains(self, start):
        memo = self.memo
        if start in memo:
            return memo[start]
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            inputs = self.fanin(bit)
            if inputs is None:
                memo[bit] = self.leaf(bit)
                stack.pop()
                continue
            pending = [b for b in inputs if b not in memo and b not in CONSTANTS]
            if pending:
                for b in pending:
                    if b in self.on_stack:
                        raise CheckError(f"combinational loop through {self.netlist.name_of(b)}")
                self.on_stack.add(bit)
                stack.extend(pending)
                continue
            result = set()
            for b in inputs:
                if b not in CONSTANTS:
                    result |= memo[b]
            driver = self.netlist.driver.get(bit)
            if driver in self.source_of:
                result.add(self.source_of[driver][0])
            memo[bit] = frozenset(result)
            self.on_stack.discard(bit)
            stack.pop()
        return memo[start]

    def fanin(self, bit):
        """Input bits of the combinational cell driving bit, or None at a start point."""
        driver = self.netlist.driver.get(bit)
        if driver is None or driver[0] == "<port>":
            return None
        name, port = driver
        cell = self.netlist.cells[name]
        if cell["type"] == "TRELLIS_IO" and port == "O":
            return None
        inputs = self.arcs.get((name, port))
        if inputs is None:
            return None
        result = []
        for pin in inputs:
            result.extend(cell["connections"].get(pin, []))
        return result

    def leaf(self, bit):
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return frozenset()
        if driver[0] == "<port>":
            return frozenset({"pin"})
        name, port = driver
        cell = self.netlist.cells[name]
        if cell["type"] == "TRELLIS_IO":
            return frozenset({"pin"})
        source = self.source_of.get((name, port))
        if source is None:
            return frozenset()
        return frozenset({source[0]})

    def sources(self, bit, foreign):
        """Register names and cell types of the sources of one pin on the foreign clock."""
        seen, stack, found, types = set(), [bit], set(), set()
        while stack:
            current = stack.pop()
            if current in seen or current in CONSTANTS:
                continue
            seen.add(current)
            if len(seen) > CONE_LIMIT:
                found.add("(cone too wide to list)")
                types.add("?")
                break
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] == "<port>":
                continue
            source = self.source_of.get(driver)
            if source is not None and source[0] == foreign:
                found.add(source[1])
                types.add(self.netlist.cells[driver[0]]["type"])
            inputs = self.fanin(current)
            if inputs:
                stack.extend(b for b in inputs if b not in CONSTANTS and foreign in self.domains(b))
        return found, types

    def analyse(self):
        self.memo, self.on_stack = {}, set()

        groups = {}
        pin_fed = 0
        for name, pin, kind, root, edge, group_name in self.endpoints:
            for bit in self.netlist.bits(name, pin):
                if bit in CONSTANTS:
                    continue
                reach = self.domains(bit)
                if "pin" in reach:
                    pin_fed += 1
                for foreign in reach - {root, "pin"}:
                    key = (foreign, root, group_name, kind)
                    group = groups.setdefault(key, {"endpoints": [], "edges": set(), "sources": set()})
                    group["endpoints"].append((name, pin, bit))
                    group["edges"].add(edge)

        # Memory written on one clock and read on another
        for name, port, write_root in self.memories:
            cell = self.netlist.cells[name]
            enable = cell["connections"].get(port["write"], ["0"])
            if all(bit == "0" for bit in enable):
                continue
            clocked, _ = MODELS[cell["type"]](cell)
            for other in clocked:
                if other["clock"] == port["clock"]:
                    continue
                read = self.clock_of.get((name, other["clock"]))
                if read is None or read[0] == write_root:
                    continue
                outputs = other["outputs"]
                if not any(self.netlist.loads.get(b) for o in outputs for b in self.netlist.bits(name, o)):
                    continue
                key = (write_root, read[0], self.group_of(name, cell, other)[0], "memory")
                group = groups.setdefault(key, {"endpoints": [], "edges": set(), "sources": set()})
                group["endpoints"].append((name, other["clock"], None))
                group["edges"].add(read[1])
                group["sources"].add("write port")
        return groups, pin_fed

    # Structure checks
    def synchronizer(self, group, foreign):
        """Problems that keep each endpoint from being a two-flop synchronizer."""
        netlist = self.netlist
        problems = []
        for name, pin, bit in group["endpoints"]:
            cell = netlist.cells[name]
            if cell["type"] != "TRELLIS_FF" or pin != "DI":
                problems.append(f"{name}: crossing enters pin {pin}, not the data input of a flip-flop")
                continue
            driver = netlist.driver.get(bit)
            source = self.source_of.get(driver) if driver else None
            if source is None or source[0] != foreign or netlist.cells[driver[0]]["type"] != "TRELLIS_FF":
                problems.append(f"{name}: logic between the source and the first stage")
                continue
            stage = cell["connections"]["Q"][0]
            loads = netlist.loads.get(stage, [])
            clock = self.clock_of.get((name, "CLK"))
            if len(loads) != 1:
                problems.append(f"{name}: first stage drives {len(loads)} loads, not one second stage")
                continue
            load_name, load_pin = loads[0]
            if load_name == "<port>":
                problems.append(f"{name}: first stage drives the pin {load_pin}, not a second stage")
                continue
            load = netlist.cells[load_name]
            if load["type"] != "TRELLIS_FF" or load_pin != "DI" or \
                    self.clock_of.get((load_name, "CLK")) != clock:
                problems.append(f"{name}: first stage feeds {load['type']} {load_name}.{load_pin}, "
                                "not a second flip-flop on its clock")
        return problems

    def reset_chain(self, group):
        """Problems that keep each endpoint from being a stage of a reset synchronizer."""
        netlist = self.netlist
        problems = []
        for name, pin, bit in group["endpoints"]:
            cell = netlist.cells[name]
            if cell["type"] != "TRELLIS_FF" or pin != "LSR":
                problems.append(f"{name}: asynchronous reset into {cell['type']} pin {pin}")
                continue
            data = cell["connections"]["DI"][0]
            if data in CONSTANTS or self.synchronous_stage(name, data):
                continue
            problems.append(f"{name}: reset from another clock on a flip-flop that is not "
                            "a stage of a reset synchronizer")
        return problems

    def synchronous_stage(self, name, data):
        """Whether a reset synchronizer stage takes, besides its asynchronous set, only the
        previous stage, a request straight from a flip-flop of another clock (a crossing
        that the synchronizer rule checks on its own), or logic of flip-flops on its own
        clock (a synchronous set)."""
        netlist = self.netlist
        clock = self.clock_of.get((name, "CLK"))
        driver = netlist.driver.get(data)
        if driver is None or driver[0] == "<port>":
            return False
        previous = netlist.cells[driver[0]]
        if previous["type"] == "TRELLIS_FF" and driver[1] == "Q":
            if self.clock_of.get((driver[0], "CLK")) != clock:
                return True
            if previous["connections"].get("LSR") == netlist.cells[name]["connections"]["LSR"]:
                return True
        starts = self.start_points(data)
        return bool(starts) and all(
            start is not None and netlist.cells[start]["type"] == "TRELLIS_FF" and
            self.clock_of.get((start, "CLK")) == clock for _, _, start in starts)

    # Asynchronous set and clear
    def start_points(self, bit):
        """Registers, pins and PLL lock outputs that reach a bit through combinational cells."""
        memo = self.start_memo
        if bit in memo:
            return memo[bit]
        seen, stack, found = set(), [bit], set()
        while stack:
            current = stack.pop()
            if current in seen or current in CONSTANTS:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None:
                continue
            if driver[0] == "<port>":
                found.add(("pin", driver[1], None))
                continue
            cell = self.netlist.cells[driver[0]]
            if cell["type"] == "TRELLIS_IO" and driver[1] == "O":
                pad = cell["connections"].get("B", ["0"])[0]
                ports = [name for name, port in self.netlist.ports.items() if pad in port["bits"]]
                found.add(("pin", ports[0] if ports else driver[0], None))
                continue
            source = self.source_of.get(driver)
            if source is not None:
                found.add((source[0], source[1], driver[0]))
                continue
            inputs = self.fanin(current)
            if inputs:
                stack.extend(inputs)
        memo[bit] = frozenset(found)
        return memo[bit]

    def reset_stage(self, cell_name):
        """A stage of a reset synchronizer: a chain of flip-flops on one clock and one set or
        clear that starts from a constant."""
        netlist = self.netlist
        for _ in range(16):
            cell = netlist.cells[cell_name]
            if cell["type"] != "TRELLIS_FF":
                return False
            data = cell["connections"]["DI"][0]
            if data in CONSTANTS:
                return True
            driver = netlist.driver.get(data)
            previous = netlist.cells.get(driver[0]) if driver and driver[0] != "<port>" else None
            if previous is None or previous["type"] != "TRELLIS_FF" or driver[1] != "Q" or \
                    previous["connections"].get("LSR") != cell["connections"].get("LSR") or \
                    self.clock_of.get((driver[0], "CLK")) != self.clock_of.get((cell_name, "CLK")):
                return False
            cell_name = driver[0]
        return False

    def other_loads(self, cell_name):
        """Inputs other than asynchronous set and clear that the output of a flip-flop reaches."""
        netlist = self.netlist
        cell = netlist.cells[cell_name]
        reset = cell["connections"].get("LSR")
        clock = self.clock_of.get((cell_name, "CLK"))
        found = []
        start = cell["connections"].get("Q", ["0"])[0]
        seen, stack = set(), [start]
        while stack:
            current = stack.pop()
            if current in seen or current in CONSTANTS:
                continue
            seen.add(current)
            for load, pin in netlist.loads.get(current, []):
                if load == "<port>":
                    found.append(f"pin {pin}")
                    continue
                target = netlist.cells[load]
                endpoint = self.endpoint_of.get((load, pin))
                if endpoint is not None:
                    if endpoint[0] == "reset":
                        continue
                    # The next stage of the same synchronizer is set with it
                    if current == start and pin == "DI" and target["type"] == "TRELLIS_FF" and \
                            target["connections"].get("LSR") == reset and \
                            self.clock_of.get((load, "CLK")) == clock:
                        continue
                    found.append(f"{endpoint[1]}.{pin}")
                    continue
                outputs = self.forward.get((load, pin), [])
                if not outputs:
                    found.append(f"{target['type']} {load}.{pin}")
                for name in outputs:
                    stack.extend(target["connections"].get(name, []))
        return found


def listed_source(sources, clock, names, destination):
    """First row of the asynchronous source table that allows a source to set or clear a clock."""
    for row in sources:
        if fnmatch.fnmatchcase(clock, row["clock"]) and \
                any(fnmatch.fnmatchcase(name, row["source"]) for name in names) and \
                fnmatch.fnmatchcase(destination, row["destination"]):
            return row
    return None


def check_asynchronous(analysis, sources, passed, failures, notes):
    """Asynchronous set and clear only from the own clock or a listed source, and a reset
    asserted asynchronously from another clock only into set and clear pins."""
    netlist = analysis.netlist
    names = analysis.domain_name
    analysis.start_memo = {}
    if not sources:
        notes.append("the Crossing check section lists no asynchronous sources, so only registers "
                     "of the own clock may set or clear a flip-flop")

    # Sources of every asynchronous set and clear pin, by register
    groups = {}
    for name, pin, kind, root, edge, group_name in analysis.endpoints:
        if kind != "reset":
            continue
        bits = [bit for bit in netlist.bits(name, pin) if bit not in CONSTANTS]
        if not bits:
            continue
        group = groups.setdefault((root, group_name), {"cells": set(), "pins": 0, "sources": set()})
        group["cells"].add(name)
        group["pins"] += len(bits)
        for bit in bits:
            group["sources"] |= analysis.start_points(bit)

    # Names of a source in the report and in the table
    def label(source):
        domain, register, _ = source
        if domain == "pin":
            return f"pin {register}"
        if domain == "lock":
            return "pll_lock"
        return f"{names[domain]} {register}"

    def source_names(source):
        domain, register, cell = source
        if domain == "pin":
            return {register}
        if domain == "lock":
            bits = netlist.cells[cell]["connections"].get("LOCK", [])
            return {cell} | set(netlist.aliases.get(bits[0], [])) if bits else {cell}
        return analysis.aliases_of.get(register, frozenset({register}))

    # Flip-flops set or cleared from a register of another clock that no row lists
    foreign_cells = set()
    for (root, register), group in groups.items():
        target = names[root]
        group["unlisted"] = []
        for source in sorted(group["sources"], key=label):
            domain = source[0]
            if domain == root:
                continue
            if listed_source(sources, names[domain], source_names(source), target) is None:
                group["unlisted"].append(source)
                if domain not in ("pin", "lock"):
                    foreign_cells |= group["cells"]

    # A reset synchronizer set or cleared from one of them changes asynchronously too
    changed = True
    while changed:
        changed = False
        for group in groups.values():
            if group["cells"] <= foreign_cells:
                continue
            if any(source[2] in foreign_cells for source in group["sources"]):
                stages = {cell for cell in group["cells"] if analysis.reset_stage(cell)}
                if stages - foreign_cells:
                    foreign_cells |= stages
                    changed = True

    # Print the registers with their sources
    print(f"{'Clock':<9} {'Register':<52} {'Pins':>5}  {'Sources':<40} Result")
    count = 0
    for key in sorted(groups, key=lambda k: (names[k[0]], k[1])):
        root, register = key
        group = groups[key]
        target = names[root]
        problems = []
        for source in group["unlisted"]:
            problems.append(f"set or cleared from {label(source)}, which is neither of clock {target} "
                            "nor a listed asynchronous source")

        # The output of a reset synchronizer that changes asynchronously feeds only set and clear pins
        loads = []
        for cell in sorted(group["cells"] & foreign_cells):
            if analysis.reset_stage(cell):
                loads += analysis.other_loads(cell)
        if loads:
            shown = ", ".join(sorted(set(loads))[:4]) + (" ..." if len(set(loads)) > 4 else "")
            plural = "s" if len(loads) != 1 else ""
            problems.insert(0, f"reset asserted asynchronously to clock {target} from another clock feeds "
                            f"{len(loads)} input{plural} other than asynchronous set or clear: {shown}")
        shown = ", ".join(sorted({label(source) for source in group["sources"]}))
        if len(shown) > 40:
            shown = shown[:37] + "..."
        result = "pass" if not problems else "FAIL"
        print(f"{target:<9} {register:<52} {group['pins']:>5}  {shown:<40} {result}")
        for problem in problems[:4]:
            print(f"{'':<20}{problem}")
        if len(problems) > 4:
            print(f"{'':<20}and {len(problems) - 4} more")
        if problems:
            failures.append(f"asynchronous set or clear of {target} {register}: {problems[0]}")
        else:
            passed.append(("asynchronous",) + key)
        count += 1
    print()
    progress(f"{count} registers with an asynchronous set or clear, "
             f"{len(foreign_cells)} flip-flops set or cleared asynchronously from another clock")


def evidence_found(root, evidence):
    """An evidence entry 'file:marker' names a testbench file that contains the marker."""
    if evidence == "-":
        return False, "no testbench assertion is named"
    if ":" not in evidence:
        return False, f"evidence '{evidence}' is not file:marker"
    path, marker = evidence.split(":", 1)
    try:
        with open(os.path.join(root, path)) as handle:
            if marker in handle.read():
                return True, ""
    except OSError:
        return False, f"evidence file {path} is missing"
    return False, f"evidence file {path} does not contain '{marker}'"


def check_netlist(args, crossings, bounds, listed, sources, passed, failures, notes):
    started = time.time()
    progress(f"reading {args.netlist}")
    netlist = Netlist(args.netlist, args.top)
    progress(f"{len(netlist.cells)} cells read in {time.time() - started:.1f} s")
    analysis = Crossings(netlist)
    names = analysis.domain_name
    clocks = sorted(name for root, name in names.items() if isinstance(root, tuple))
    progress(f"clocks: {', '.join(clocks)}")

    groups, pin_fed = analysis.analyse()
    progress(f"{len(analysis.endpoints)} register inputs traced in {time.time() - started:.1f} s, "
             f"{len(groups)} crossing groups")
    notes.append(f"{pin_fed} register input bits are reached from device pins, which the I/O budgets time")

    results = []
    pairs = set()
    for key in sorted(groups, key=lambda k: (names[k[0]], names[k[1]], k[2])):
        foreign, root, register, kind = key
        group = groups[key]
        source, target = names[foreign], names[root]
        group["types"] = set()
        if kind != "memory":
            for _, _, bit in group["endpoints"]:
                found, types = analysis.sources(bit, foreign)
                group["sources"] |= found
                group["types"] |= types
        aliases = analysis.aliases_of.get(register, frozenset({register}))
        row = None
        for entry in crossings:
            if fnmatch.fnmatchcase(source, entry["source"]) and \
                    fnmatch.fnmatchcase(target, entry["destination"]) and \
                    any(fnmatch.fnmatchcase(alias, entry["register"]) for alias in aliases) and \
                    kind in STRUCTURES[entry["structure"]]["classes"]:
                row = entry
                break
        problems = []
        if row is None:
            problems.append("not in the crossing list")
        else:
            row["used"] += 1
            if row["listed"] not in listed:
                problems.append(f"its row refers to '{row['listed']}', which the Crossings list lacks")
            structure = row["structure"]
            if structure in ("sync", "gray"):
                problems += analysis.synchronizer(group, foreign)
            elif structure == "reset":
                problems += analysis.reset_chain(group)
            elif structure == "memory" and kind != "memory":
                # A register may read a LUT RAM of the other clock, and nothing else of it
                other = group["types"] - {"TRELLIS_DPR16X4"}
                if other:
                    problems.append(f"memory crossing also reached from {', '.join(sorted(other))}")
            elif structure == "related":
                declared = {source, target} <= set(args.related.split(",")) if args.related else False
                one_pll = analysis.roots.get(foreign) == "pll" and analysis.roots.get(root) == "pll" \
                    and foreign[1] == root[1]
                if not declared and not one_pll:
                    problems.append("related crossing between clocks that are not outputs of one PLL")
            if STRUCTURES[structure]["evidence"]:
                ok, reason = evidence_found(args.root, row["evidence"])
                if not ok:
                    problems.append(reason)
            if structure != "reset" and analysis.roots.get(foreign):
                for edge in sorted(group["edges"]):
                    if find_bound(bounds, "posedge", source, edge, target) is None and \
                            find_bound(bounds, "negedge", source, edge, target) is None:
                        problems.append(f"no routed-delay bound for {source} to {edge} {target}")
                pairs.add((source, target))
        results.append((source, target, register, kind, len(group["endpoints"]),
                        row["structure"] if row else "-", problems, sorted(group["sources"])))

    # Print the groups
    print()
    print(f"{'From':<9} {'To':<9} {'Register':<52} {'Pins':>5}  {'Structure':<9}  Result")
    for source, target, register, kind, count, structure, problems, found in results:
        label = register + (" (reset)" if kind == "reset" else "")
        result = "pass" if not problems else "FAIL"
        print(f"{source:<9} {target:<9} {label:<52} {count:>5}  {structure:<9}  {result}")
        if args.verbose or problems:
            shown = ", ".join(found[:4]) + (" ..." if len(found) > 4 else "")
            if shown:
                print(f"{'':<20}from {shown}")
        for problem in problems[:4]:
            print(f"{'':<20}{problem}")
        if len(problems) > 4:
            print(f"{'':<20}and {len(problems) - 4} more")
        if problems:
            failures.append(f"{source} to {target} {register}: {problems[0]}")
        else:
            passed.append(key)
    print()
    check_asynchronous(analysis, sources, passed, failures, notes)

    unused = [f"{e['source']} to {e['destination']} {e['register']}" for e in crossings if not e["used"]]
    if unused:
        notes.append(f"{len(unused)} list rows match no crossing of this netlist"
                     + (": " + ", ".join(unused) if args.verbose else ""))
    progress(f"netlist check done in {time.time() - started:.1f} s")
    return pairs


# Routed delays

LOG_DELAY = re.compile(r"^Info: Max delay (?:(posedge|negedge) (\S+)|(<async>))\s+-> "
                       r"(?:(posedge|negedge) (\S+)|(<async>))\s*: ([0-9.]+) ns\s*$")


def check_routed(args, bounds, passed, failures):
    progress(f"reading {args.report} and {args.log}")
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log) as handle:
            log = handle.read().splitlines()
    except (OSError, json.JSONDecodeError) as error:
        raise CheckError(f"cannot read the routed run: {error}")
    if "critical_paths" not in report or "fmax" not in report:
        raise CheckError("report has no critical_paths or fmax, was the design routed?")

    # Pairs from the report
    delays = {}
    for path in report["critical_paths"]:
        if path["from"] == path["to"]:
            continue
        if "<async>" in (path["from"], path["to"]):
            continue
        try:
            (source_edge, source), (target_edge, target) = (p.split(None, 1) for p in (path["from"], path["to"]))
            delay = sum(step["delay"] for step in path["path"])
        except (ValueError, KeyError, TypeError):
            raise CheckError(f"cannot parse the critical path {path.get('from')} -> {path.get('to')}")
        endpoint = path["path"][-1].get("to", {}) if path["path"] else {}
        key = (source_edge, short_clock(source), target_edge, short_clock(target))
        delays[key] = (delay, f"{endpoint.get('cell', '?')}.{endpoint.get('port', '?')}")

    # The same pairs from the last timing analysis in the log
    logged = {}
    for line in log:
        if line.startswith("Info: Max delay"):
            match = LOG_DELAY.match(line)
            if not match:
                raise CheckError(f"unparsed log line: {line.strip()}")
            if match.group(3) or match.group(6):
                continue
            key = (match.group(1), short_clock(match.group(2)), match.group(4), short_clock(match.group(5)))
            logged[key] = float(match.group(7))
    if not any("Critical path report" in line for line in log):
        raise CheckError("log has no timing analysis")
    for key in sorted(set(delays) | set(logged)):
        if key not in delays or key not in logged or abs(delays[key][0] - logged[key]) > 0.02:
            failures.append(f"report and log disagree on {' '.join(key)}: "
                            f"{delays.get(key, ('-',))[0]} and {logged.get(key, '-')}")

    print()
    print(f"{'From':<17} {'To':<17} {'Delay ns':>8}  {'Bound ns':>8}  {'Endpoint':<44} Result")
    for key in sorted(delays):
        delay, endpoint = delays[key]
        source_edge, source, target_edge, target = key
        row = find_bound(bounds, source_edge, source, target_edge, target)
        if row is None:
            result = "FAIL"
            failures.append(f"{source_edge} {source} to {target_edge} {target} is not in the bound table")
            bound = "-"
        else:
            bound = f"{row['bound']:.2f}"
            result = "pass" if delay <= row["bound"] else "FAIL"
            if result == "pass":
                passed.append(key)
            else:
                failures.append(f"{source_edge} {source} to {target_edge} {target} takes "
                                f"{delay:.2f} ns against {row['bound']:.2f} ns")
        print(f"{source_edge + ' ' + source:<17} {target_edge + ' ' + target:<17} {delay:>8.2f}  "
              f"{bound:>8}  {endpoint:<44} {result}")
    print()
    return {(k[1], k[3]) for k in delays}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="clock document with the Crossing check section")
    parser.add_argument("--netlist", help="yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", help="top module of the netlist")
    parser.add_argument("--report", help="nextpnr --report JSON of the routed run")
    parser.add_argument("--log", help="nextpnr log of the routed run")
    parser.add_argument("--root", default=".", help="repository root for evidence files")
    parser.add_argument("--related", help="two input-pin clocks of a unit timed alone that a PLL "
                        "relates in the design, e.g. core,sram")
    parser.add_argument("--alias", default="",
                        help="clock names of a unit timed alone, e.g. rx_clk=rx_a,clk=core")
    parser.add_argument("--verbose", action="store_true", help="print the sources of every group")
    args = parser.parse_args()

    if not args.netlist and not args.report:
        parser.error("give --netlist, --report and --log, or both")
    if bool(args.report) != bool(args.log):
        parser.error("--report and --log go together")

    for pair in filter(None, args.alias.split(",")):
        if "=" not in pair:
            parser.error(f"alias '{pair}' is not NAME=CLOCK")
        name, clock = pair.split("=", 1)
        ALIASES[name] = clock

    passed, failures, notes = [], [], []
    status = 0
    try:
        crossings, bounds, listed, sources = read_list(args.list)
        progress(f"{len(crossings)} listed crossings, {len(bounds)} bounds and {len(sources)} "
                 f"asynchronous sources from {args.list}")
        netlist_pairs = None
        if args.netlist:
            netlist_pairs = check_netlist(args, crossings, bounds, listed, sources, passed, failures, notes)
        if args.report:
            routed_pairs = check_routed(args, bounds, passed, failures)
            if netlist_pairs is not None:
                for pair in sorted(netlist_pairs - routed_pairs):
                    failures.append(f"{pair[0]} to {pair[1]} crosses in the netlist "
                                    "but has no routed delay in the report")
    except CheckError as error:
        print(f"check_crossings: ERROR: {error}")
        failures.append(f"ERROR: {error}")
        status = 2

    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{len(passed)} passed, {len(failures)} failed")
    return status or (1 if failures else 0)


if __name__ == "__main__":
    sys.exit(main())
