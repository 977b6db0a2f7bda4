#!/usr/bin/env python3
"""Planted faults: draw them into tests/mutants.tsv, then show the checks catch each."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants.tsv")
COLUMNS = ["id", "file", "occurrence", "operator", "check", "status", "line"]

# Operators, in a fixed order; each is (name, applies, apply)
def _swap(a, b):
    def applies(line):
        return a in line or b in line

    def apply(line):
        ia, ib = line.find(a), line.find(b)
        if ia >= 0 and (ib < 0 or ia <= ib):
            return line[:ia] + b + line[ia + len(a):]
        return line[:ib] + a + line[ib + len(b):]

    return applies, apply


def _off_by_one():
    pattern = re.compile(r"(?<![\w'.])(\d+)(?![\w'.])")

    def applies(line):
        return bool(pattern.search(line))

    def apply(line):
        m = pattern.search(line)
        return line[:m.start()] + str(int(m.group(1)) + 1) + line[m.end():]

    return applies, apply


def _negate_if():
    pattern = re.compile(r"\bif\s*\((.*)\)\s*(begin)?\s*$")

    def applies(line):
        return bool(pattern.search(line))

    def apply(line):
        m = pattern.search(line)
        tail = " begin" if m.group(2) else ""
        return line[:m.start()] + "if (!(" + m.group(1) + "))" + tail

    return applies, apply


def _other_bank_site():
    pattern = re.compile(r'(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([A-Z]+\d+)(")')

    def applies(line):
        return bool(pattern.search(line))

    def apply(line):
        m = pattern.search(line)
        ball = "A2" if m.group(2) != "A2" else "C2"
        return line[:m.start(2)] + ball + line[m.end(2):]

    return applies, apply


def _half_frequency():
    pattern = re.compile(r"(FREQUENCY\s+(?:PORT|NET)\s+\S+\s+)([\d.]+)(\s*MHZ)", re.I)

    def applies(line):
        return bool(pattern.search(line))

    def apply(line):
        m = pattern.search(line)
        value = float(m.group(2)) / 2
        return line[:m.start(2)] + f"{value:g}" + line[m.end(2):]

    return applies, apply


RTL_OPERATORS = [
    ("equality", *_swap("==", "!=")),
    ("plus-minus", *_swap(" + ", " - ")),
    ("and-or", *_swap("&&", "||")),
    ("bit-constant", *_swap("1'b0", "1'b1")),
    ("off-by-one", *_off_by_one()),
    ("negate-if", *_negate_if()),
]

CONSTRAINT_OPERATORS = [
    ("site", *_other_bank_site()),
    ("io-voltage", *_swap("LVCMOS33", "LVCMOS25")),
    ("frequency", *_half_frequency()),
]

# Check that must catch a fault, by the folder of the mutated file
CHECKS = {
    "rtl/lane": "make lane-test-unit",
    "rtl/arb": "make arb-test",
    "rtl/host": "make arb-test-host",
    "rtl/mac": "make mac-test",
    "rtl/fmt": "make mac-test",
    "rtl/sram": "make sim-short",
    "rtl/top": "make sim-short",
    "constraints": "make check-pins",
}


def operators_for(path):
    return CONSTRAINT_OPERATORS if path.startswith("constraints/") else RTL_OPERATORS


def code_lines(path):
    with open(os.path.join(ROOT, path)) as f:
        lines = f.read().split("\n")
    result = []
    for number, text in enumerate(lines):
        stripped = text.strip()
        if not stripped or stripped.startswith(("//", "#")):
            continue
        # Pass over declarations: a changed width or bound there is nearly
        # always an equivalent fault
        if re.match(r"(logic|wire|reg|input|output|inout|localparam|parameter|typedef)\b", stripped):
            continue
        result.append((number, text))
    return lines, result


def read_table():
    if not os.path.exists(TABLE):
        return []
    rows = []
    with open(TABLE) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"mutants: {TABLE} has an unexpected header")
        for line in f:
            if line.strip():
                rows.append(dict(zip(COLUMNS, line.rstrip("\n").split("\t"))))
    return rows


def write_table(rows):
    with open(TABLE, "w") as f:
        f.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            f.write("\t".join(row[c] for c in COLUMNS) + "\n")


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    next_id = max([int(r["id"]) for r in rows], default=0) + 1
    for path in args.files:
        lines, candidates = code_lines(path)
        operators = operators_for(path)
        rng.shuffle(candidates)
        for number, text in candidates:
            usable = [op for op in operators if op[1](text)]
            if not usable:
                continue
            name = rng.choice(usable)[0]
            occurrence = sum(1 for t in lines[:number] if t == text)
            check = next(c for d, c in CHECKS.items() if path.startswith(d))
            rows.append({
                "id": str(next_id), "file": path, "occurrence": str(occurrence),
                "operator": name, "check": check, "status": "drawn",
                "line": text.strip(),
            })
            print(f"mutants: drew {next_id}: {path}:{number + 1} {name}")
            next_id += 1
            break
        else:
            sys.exit(f"mutants: no line of {path} takes an operator")
    write_table(rows)
    return 0


def mutate(row, text):
    lines = text.split("\n")
    seen = 0
    for number, line in enumerate(lines):
        if line.strip() == row["line"]:
            if seen == int(row["occurrence"]):
                operator = dict((op[0], op[2]) for op in RTL_OPERATORS + CONSTRAINT_OPERATORS)
                changed = operator[row["operator"]](line)
                if changed == line:
                    raise RuntimeError("the operator left the line unchanged")
                lines[number] = changed
                return "\n".join(lines), number + 1, changed.strip()
            seen += 1
    raise RuntimeError(f"line not found: {row['line']!r}")


def copy_tree(destination):
    files = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True,
                           capture_output=True).stdout.decode().split("\0")
    for name in filter(None, files):
        source = os.path.join(ROOT, name)
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.islink(source) or not os.path.isfile(source):
            continue
        shutil.copy2(source, target)


def run(args):
    rows = read_table()
    if not rows:
        print("mutants: the table is empty")
        return 1
    work = os.path.abspath(args.work)
    caught = missed = failed = listed = 0
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        if row["status"].startswith("equivalent"):
            print(f"mutants: {row['id']} listed as {row['status']}, not run")
            listed += 1
            continue
        tree = os.path.join(work, f"mutant-{row['id']}")
        shutil.rmtree(tree, ignore_errors=True)
        copy_tree(tree)
        path = os.path.join(tree, row["file"])
        try:
            with open(path) as f:
                text = f.read()
            text, number, changed = mutate(row, text)
        except (OSError, RuntimeError) as error:
            print(f"mutants: {row['id']} cannot be applied: {error}")
            failed += 1
            continue
        with open(path, "w") as f:
            f.write(text)
        print(f"mutants: {row['id']} {row['file']}:{number} {row['operator']}: {changed}")
        print(f"mutants: {row['id']} running '{row['check']}'")
        start = time.time()
        log = os.path.join(work, f"mutant-{row['id']}.log")
        # Give the build folder on the command line too, because a BUILD
        # given to the calling make reaches this one through MAKEFLAGS and
        # would override the environment
        build = os.path.join(tree, "build")
        env = dict(os.environ, BUILD=build)
        command = row["check"].split()
        if command[0] == "make":
            command.append(f"BUILD={build}")
        with open(log, "w") as out:
            try:
                result = subprocess.run(command, cwd=tree, env=env,
                                        stdout=out, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = None
        seconds = time.time() - start
        if code is None:
            print(f"mutants: {row['id']} timed out after {seconds:.0f} s, counted as missed")
            missed += 1
        elif code != 0:
            print(f"mutants: {row['id']} caught ({seconds:.0f} s)")
            caught += 1
        else:
            print(f"mutants: {row['id']} MISSED: the check passed on the fault ({seconds:.0f} s)")
            missed += 1
    print(f"mutants: {caught} caught, {missed} missed, {failed} not applied, "
          f"{listed} equivalent")
    print(f"{caught} passed, {missed + failed} failed")
    return 0 if missed == 0 and failed == 0 and caught > 0 else 1


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw", help="append one drawn fault per file to the table")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("files", nargs="+")
    r = sub.add_parser("run", help="apply each fault to a copy and run its check")
    r.add_argument("--work", default=os.path.join(ROOT, "build", "mutants"))
    r.add_argument("--timeout", type=int, default=900)
    r.add_argument("--only", nargs="*")
    args = parser.parse_args(argv)
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
