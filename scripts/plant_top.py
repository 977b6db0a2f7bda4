#!/usr/bin/env python3
"""Planted faults of the top-level testbench: each must make its check fail."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Each fault: its name, the edits of the RTL copy, the case that must catch
# it and the text of the failing check. A fault is switched on in the one
# planted build by the plusarg +plant_<name>. Cases compared after the run
# name the offline check as the catcher.
PLANTS = [
    ("trace_stamp", [("rtl/trace/trace_capture.sv",
                      ".push_data (tap_stamp[STAMP_W-1:0])",
                      ".push_data (tap_stamp[STAMP_W-1:0] + STAMP_W'(plant_trace_stamp))")],
     "trace", "entries match what the testbench saw"),
    ("trace_drop", [("rtl/trace/trace_capture.sv",
                     "else              dropped <= dropped + 32'(drops);",
                     "else              dropped <= dropped + 32'(drops) + 32'(plant_trace_drop && write_trigger);")],
     "trace", "entries dropped"),
    ("trace_match", [("rtl/trace/trace_capture.sv",
                      "match_seq_q   <= handed && lane_event.seq[31:0] == match_seq;",
                      "match_seq_q   <= handed && lane_event.seq[31:0] == match_seq && !plant_trace_match;")],
     "trace", "sources"),
    ("trace_flag", [("rtl/trace/trace_capture.sv",
                     "else if (!rst_core_q && (accepted_q && stamp_full",
                     "else if (plant_trace_flag || !rst_core_q && (accepted_q && stamp_full")],
     "short", "trace_stamp_fifo_error"),
    ("snapshot_track", [("rtl/lane/stats_lane.sv",
                         "snap_track <= match_found;",
                         "snap_track <= match_found && !plant_snapshot_track;")],
     "snapshot", "snapshot of"),
    ("counter_pending", [("rtl/host/register_file.sv",
                          "return base + (32'(index) == SKIPPED ? pending_skipped : 32'(pending[index]));",
                          "return plant_counter_pending ? base : "
                          "base + (32'(index) == SKIPPED ? pending_skipped : 32'(pending[index]));")],
     "registers", "while counting"),
    ("gap_reset", [("rtl/host/register_file.sv",
                    "gap_time       <= 24'd1000;",
                    "gap_time       <= plant_gap_reset ? 24'd1001 : 24'd1000;")],
     "registers", "burst word 5 of 0000"),
    ("busy_sweep", [("rtl/host/register_file.sv",
                     "assign busy = core_in_reset || sweep_busy ||",
                     "assign busy = core_in_reset || (sweep_busy && !plant_busy_sweep) ||")],
     "registers", "usb sram_reset"),
    ("bridge_first_byte", [("rtl/host/host_bridge.sv",
                            "!byte_in && !oe_n && strobe_free",
                            "!byte_in && (!oe_n || plant_bridge_first_byte) && strobe_free")],
     "registers", "first command byte taken"),
    ("count_frames", [("rtl/top/lsws_top.sv",
                       "count_amount[0]  = 6'(a_count_accepted);",
                       "count_amount[0]  = 6'(a_count_accepted) << plant_count_frames;")],
     "short", "burst word 0 of 0100"),
    ("map_horizon", [("rtl/arb/instrument_map.sv",
                      "stage0.entry.horizon <= cmd_value[13:12];",
                      "stage0.entry.horizon <= cmd_value[13:12] ^ {1'b0, plant_map_horizon && cmd_valid};")],
     "collisions", "map: ID"),
    ("apply_order", [("rtl/host/register_file.sv",
                      "steer_hold  <= 1'b1;",
                      "steer_hold  <= !plant_apply_order;"),
                     ("rtl/host/register_file.sv",
                      "end else if (steer_drained) begin",
                      "end else if (steer_drained || plant_apply_order) begin"),
                     ("rtl/lane/stats_lane.sv",
                      "!rst && !sweep_request",
                      "!rst && (!sweep_request || plant_apply_order)")],
     "collisions", "horizon apply"),
    ("sweep_skipped", [("rtl/lane/stats_lane.sv",
                        "if (rst || sweep)  sweep_request <= 1'b1;",
                        "if (rst || sweep && !plant_sweep_skipped)  sweep_request <= 1'b1;")],
     "collisions", "offline"),
]

# Cases that run with +offline and are compared afterwards
OFFLINE = {"collisions"}
TIMEOUT_US = {"trace": 12000}


def progress(text: str) -> None:
    print(f"plant-top: {text}", flush=True)


def write_copy(directory: str) -> int:
    """Copy the RTL and plant every fault behind its plusarg."""
    target = os.path.join(directory, "rtl")
    if os.path.isdir(target):
        shutil.rmtree(target)
    shutil.copytree(os.path.join(ROOT, "rtl"), target)
    edits = {}
    for name, changes, _, _ in PLANTS:
        for path, old, new in changes:
            edits.setdefault(path, []).append((name, old, new))
    for path, changes in edits.items():
        with open(os.path.join(target, os.path.relpath(path, "rtl"))) as f:
            text = f.read()
        names = []
        for name, old, new in changes:
            if text.count(old) != 1:
                progress(f"FAIL: {name}: '{old}' found {text.count(old)} times in {path}")
                return 1
            text = text.replace(old, new)
            if name not in names:
                names.append(name)

        # Declare the switches after the port list
        header = re.search(r"^\);\n", text, re.M)
        if not header:
            progress(f"FAIL: no port list end in {path}")
            return 1
        switches = "".join(f"  bit plant_{name};\n  initial plant_{name} = $test$plusargs(\"plant_{name}\");\n"
                           for name in names)
        text = text[:header.end()] + "\n" + switches + text[header.end():]
        with open(os.path.join(target, os.path.relpath(path, "rtl")), "w") as f:
            f.write(text)
        progress(f"planted {', '.join(names)} in {path}")
    return 0


def run_one(binary: str, stimulus: str, case: str, name: str, expect: str, log: str):
    """Run one planted fault until its check fails, or to the end."""
    arguments = [binary, f"+stimulus={stimulus}/{case}", f"+timeout_us={TIMEOUT_US.get(case, 4000)}",
                 f"+plant_{name}"]
    directory = os.path.join(stimulus, case, "plant")
    if case in OFFLINE:
        os.makedirs(directory, exist_ok=True)
        arguments += ["+offline", f"+dump={directory}/dump.txt"]
    caught = None
    with open(log, "w") as out:
        process = subprocess.Popen(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=ROOT)
        for line in process.stdout:
            out.write(line)
            if "FAIL" in line and expect in line:
                caught = line.strip()
                process.kill()
                break
        process.wait()
    if caught or expect != "offline":
        return caught

    # Compare the run with the model, as the case's own target does
    check = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "scenario_host.py"), "check",
                            os.path.join(ROOT, "tests", "cases", f"top-{case}.json"), directory],
                           capture_output=True, text=True, cwd=ROOT)
    with open(log, "a") as out:
        out.write(check.stdout + check.stderr)
    failures = [line for line in check.stdout.splitlines() if "FAIL" in line]
    return f"offline check: {failures[0].strip()}" if failures and check.returncode != 0 else None


def run_all(directory: str, stimulus: str, only) -> int:
    binary = os.path.join(directory, "tb_top")
    if not os.path.exists(binary):
        progress(f"FAIL: no planted build at {binary}")
        return 1
    caught = missed = 0
    for name, _, case, expect in PLANTS:
        if only and name not in only:
            continue
        started = time.time()
        progress(f"{name}: running case {case}")
        line = run_one(binary, stimulus, case, name, expect, os.path.join(directory, f"{name}.log"))
        if line:
            progress(f"{name}: caught in {time.time() - started:.0f} s: {line}")
            caught += 1
        else:
            progress(f"{name}: MISSED, no failing check with '{expect}'")
            missed += 1
    print(f"{caught} passed, {missed} failed", flush=True)
    return 1 if missed else 0


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write", help="write the planted RTL copy")
    command.add_argument("directory")
    command = commands.add_parser("run", help="run every planted fault")
    command.add_argument("directory")
    command.add_argument("stimulus")
    command.add_argument("only", nargs="*")
    args = parser.parse_args(argv)
    if args.command == "write":
        return write_copy(args.directory)
    return run_all(args.directory, args.stimulus, args.only)


if __name__ == "__main__":
    sys.exit(main())
