#!/usr/bin/env python3
# Murphi variant runner

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
TIMEOUT = 300

# Rule fixes turned off one at a time. Each must give a counterexample, which
# becomes a test case. The arbiter cases use a window of two so that the
# arbiter RTL can replay them with WINDOW = 2.
CASES = [
    ("arbiter-hold-flushed", "arbiter",
     {"QUEUE_DEPTH": "2", "HOLD_FLUSHED": "false"},
     "record delivered twice or out of feed order"),
    ("arbiter-confirm", "arbiter",
     {"QUEUE_DEPTH": "2", "CONFIRM": "false"},
     "stray record delivered"),
    ("arbiter-forward-first", "arbiter",
     {"QUEUE_DEPTH": "2", "FORWARD_FIRST": "false"},
     "record skipped while a live copy holds it"),
    ("arbiter-gap-over-skew", "arbiter",
     {"QUEUE_DEPTH": "2", "GAP_OVER_SKEW": "false"},
     "record delivered twice or out of feed order"),
    ("arbiter-skew-over-window", "arbiter",
     {"QUEUE_DEPTH": "2", "SKEW": "WINDOW + 1"},
     "record delivered twice or out of feed order"),
    ("arbiter-ambiguous", "arbiter",
     {"QUEUE_DEPTH": "2", "ACCEPT_AMBIGUOUS": "false"},
     "stray record delivered"),
    ("arbiter-hidden", "arbiter",
     {"QUEUE_DEPTH": "2", "ACCEPT_HIDDEN": "false"},
     "record skipped while a live copy holds it"),
    ("arbiter-stray-with-restart", "arbiter",
     {"QUEUE_DEPTH": "2", "STRAY_WITH_RESTART": "true"},
     "record skipped while a live copy holds it"),
]

# Lane rules taken out one at a time. The lane model finds no counterexample
# against the full rules, so these traces show the event sequences that need
# each rule, for the lane testbench to replay.
LANE_CASES = [
    ("lane-no-forwarding", "lane",
     [("      if b.current.forward then\n        u.win := b.unit[h].win;",
       "      if false then\n        u.win := b.unit[h].win;"),
      ("    lane.current.forward := !isundefined(b.last_inst) & b.last_inst = i;",
       "    lane.current.forward := false;")],
     ""),
    ("lane-wheel-lowest-first", "lane_wheel",
     [("            if granted < slots(c) & walks(u[h], c) then",
       "            while granted < slots(c) & walks(u[h], c) do")],
     "walk reads not shared in passes"),
]

# Deliberate bugs planted in copies of the models. Each must be caught.
SEEDED = [
    ("arbiter-seeded", "arbiter",
     [("  expect := taken.seq + 1;", "  expect := taken.seq + 2;")],
     ""),
    ("lane-seeded", "lane",
     [("  return (t - horizon(h) - e.ts + 2 * TS_MOD) % TS_MOD < TS_MOD / 2;",
       "  return (t - horizon(h) - e.ts + 2 * TS_MOD) % TS_MOD <= TS_MOD / 2;")],
     ""),
    ("lane-wheel-due", "lane_wheel",
     [("  return e.age >= horizon(h);", "  return e.age + 1 >= horizon(h);")],
     "lag flag differs from the reference"),
    ("lane-wheel-sweep", "lane_wheel",
     [("==>\nbegin\n  undefine owner;\n  undefine reg;\n",
       "==>\nbegin\n")],
     "window count differs from the reference"),
    ("lane-wheel-lowest-first", "lane_wheel",
     [("            if granted < slots(c) & walks(u[h], c) then",
       "            while granted < slots(c) & walks(u[h], c) do")],
     "walk reads not shared in passes"),
    ("lane-wheel-accept-early", "lane_wheel",
     [("    start := WHEEL * wheels;", "    start := WHEEL * wheels - 1;")],
     "forwarded window not final at the decision"),
    ("lane-wheel-no-deselect", "lane_wheel",
     [("  elsif s = 2 * WRITE_AT + 1 then\n    return IDLE;",
       "  elsif s = 2 * WRITE_AT + 1 then\n    return READ;")],
     "no deselect after the write"),
]

# Planted faults that the bounded-work lane model cannot tell from the rule
# at its sizes. A full run of each finds no error, and --equivalent repeats it.
EQUIVALENT = [
    ("lane-wheel-retention", "lane_wheel",
     [("              while m > 0 & !(on_chip(u[h], m, limit) & on_chip(u[h], m + 1, limit)) do",
       "              while false & m > 0 & !(on_chip(u[h], m, limit) & on_chip(u[h], m + 1, limit)) do")],
     "a cut walk never has its kept entries read after the deadline"),
    ("lane-wheel-stagger", "lane_wheel",
     [("  return h + 1;", "  return 1;")],
     "the reads asked at two decisions fit cycles 2 and 3 either way"),
    ("lane-wheel-sweep-refill", "lane_wheel",
     [("  cover credit < CAP \"sweep with credit spent\";\n",
       "  cover credit < CAP \"sweep with credit spent\";\n  credit := CAP;\n")],
     "the credit has recovered before the emptied windows can walk again"),
]


def say(text):
    print(text, flush=True)


def set_constants(source, constants):
    for name, value in constants.items():
        pattern = re.compile(r"^(\s*%s\s*:\s*)[^;]+;" % re.escape(name), re.M)
        source, count = pattern.subn(lambda m: m.group(1) + value + ";", source)
        if count != 1:
            raise SystemExit("constant %s not found exactly once" % name)
    return source


def apply_edits(source, edits):
    for old, new in edits:
        if source.count(old) != 1:
            raise SystemExit("edit target not found exactly once: %r" % old)
        source = source.replace(old, new)
    return source


def run_model(name, source, work, threads=1):
    os.makedirs(work, exist_ok=True)
    model = os.path.join(work, name + ".m")
    csource = os.path.join(work, name + ".c")
    binary = os.path.join(work, name)
    with open(model, "w") as handle:
        handle.write(source)
    subprocess.run(["rumur", "--threads", str(threads), "--deadlock-detection", "stuck",
                    "--output-format", "machine-readable",
                    "--counterexample-trace", "full",
                    "--output", csource, model], check=True,
                   stdout=subprocess.DEVNULL)
    subprocess.run(["cc", "-O2", "-mcx16", "-pthread", "-o", binary, csource],
                   check=True)
    start = time.time()
    try:
        result = subprocess.run([binary], capture_output=True, text=True,
                                timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise SystemExit("%s ran past %d s" % (name, TIMEOUT))
    with open(os.path.join(work, name + ".xml"), "w") as handle:
        handle.write(result.stdout)
    return result.stdout, time.time() - start


def parse_trace(text):
    root = ET.fromstring(text)
    error = root.find("error")
    if error is None:
        return None, []
    message = error.findtext("message", "").strip()
    steps = []
    transition = None
    for node in error:
        if node.tag == "transition":
            transition = {
                "rule": re.sub(r'^(Rule|Startstate) "?|"$', "",
                               (node.text or "").strip()).strip('"'),
                "params": {p.get("name"): p.text for p in node.findall("parameter")},
            }
        elif node.tag == "state" and transition is not None:
            state = {c.get("name"): c.get("value")
                     for c in node.findall("state_component")}
            steps.append((transition, state))
            transition = None
    return message, steps


def value(text):
    if text is None or text == "Undefined":
        return None
    if re.fullmatch(r"-?\d+", text):
        return int(text)
    if text in ("true", "false"):
        return text == "true"
    return text


PORTS = {"0": "A", "1": "B"}


def arbiter_stimulus(steps):
    """Records entering each port, port events and arbiter steps."""
    out = []
    before = {}
    for transition, state in steps:
        rule, params = transition["rule"], transition["params"]
        if rule in ("send", "stray"):
            port = params["p"]
            old = int(before.get("buffer[%s].count" % port, "0"))
            new = int(state["buffer[%s].count" % port])
            pushed = []
            for k in range(old, new):
                seq = int(state["buffer[%s].entries[%d].seq" % (port, k)])
                gid = int(state["buffer[%s].entries[%d].gid" % (port, k)])
                pushed.append({"seq": seq, "stray": True} if rule == "stray"
                              else {"seq": seq, "feed_index": gid})
            item = {"port": PORTS[port], "records": pushed}
            if rule == "send":
                item["feed_index"] = int(state["sent[%s]" % port]) - 1
                item["copies_sent"] = int(params["copies"])
            out.append(item)
        elif rule == "restart":
            out.append({"feed": "restart to sequence 0",
                        "from_feed_index": int(state["restart_at"])})
        elif rule in ("fail", "recover", "force_down", "release"):
            out.append({"port": PORTS[params["p"]], "event": rule})
        elif rule == "decide":
            out.append({"arbiter": "decision"})
        elif rule in ("gap_timeout", "resync_timeout"):
            out.append({"arbiter": "gap time expires", "port": PORTS[params["p"]]})
        before = state
    return out


def lane_stimulus(steps):
    """Events offered to the lane queue, by core cycle."""
    out = []
    cycle = 0
    for transition, _ in steps:
        rule, params = transition["rule"], transition["params"]
        if rule == "clock":
            cycle += 1
        elif rule == "arrive":
            out.append({"cycle": cycle, "instrument": int(params["i"]),
                        "lag": int(params["lag"])})
    out.append({"cycle": cycle, "end": "violation in this cycle"})
    return out


def model_constants(model):
    """Numeric constants of a model, with names resolved once."""
    with open(os.path.join(HERE, model + ".m")) as handle:
        text = handle.read()
    values = {}
    for name, expression in re.findall(r"^\s*([A-Z][A-Z0-9_]*)\s*:\s*([^;]+);", text, re.M):
        expression = re.sub(r"--.*", "", expression).strip()
        try:
            values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
        except (NameError, SyntaxError):
            pass
    return values


def window_work(state, i, h, lag, sizes):
    """Window n, due entries, forced and emptied of horizon h before an event."""
    horizons = [sizes["H0"], sizes["H1"]]
    top = len(horizons) - 1
    n = int(state["ref[%d].n[%d]" % (i, h)])
    n_top = int(state["ref[%d].n[%d]" % (i, top)])
    head = int(state["ref[%d].head" % i])
    emptied = n > 0 and lag >= horizons[h]
    due = 0
    if not emptied:
        while due < n:
            position = (head - n + due) % sizes["RING"]
            age = min(sizes["AGE_CAP"], int(state["ref[%d].ring[%d].age" % (i, position)]) + lag)
            if age < horizons[h]:
                break
            due += 1
    forced = not emptied and n_top == sizes["RING"] and n == sizes["RING"] and due == 0
    return [n, due, forced, emptied]


def lane_wheel_stimulus(steps):
    """Events, sweeps and core resets, with each event's windows and credit."""
    sizes = model_constants("lane_wheel")
    out = []
    before = None
    for transition, state in steps:
        rule, params = transition["rule"], transition["params"]
        if rule == "event":
            i, lag = int(params["i"]), int(params["lag"])
            if out and "credit_after" not in out[-1] and "instrument" in out[-1]:
                out[-1]["credit_after"] = int(before["credit"])
            out.append({"instrument": i, "lag": lag, "gap": int(params["gap"]),
                        "wheels_allowed": int(params["most"]),
                        "credit": int(before["credit"]),
                        "works": [window_work(before, i, h, lag, sizes) for h in range(2)]})
        elif rule in ("sweep", "core reset"):
            if out and "instrument" in out[-1]:
                out[-1]["credit_after"] = int(before["credit"])
            out.append({"lane": rule})
        before = state
    return out


def to_case(case, model, constants, message, steps):
    previous = {}
    records = []
    for index, (transition, state) in enumerate(steps):
        changes = {key: value(val) for key, val in state.items()
                   if previous.get(key) != val}
        params = {key: value(val) for key, val in transition["params"].items()}
        records.append({"step": index, "rule": transition["rule"],
                        "params": params, "changes": changes})
        previous = state
    data = {
        "generated_by": "formal/murphi/variants.py --cases from formal/murphi/%s.m; "
                        "do not edit" % model,
        "case": "murphi-" + case,
        "model": model,
        "constants": constants,
        "violation": message.rsplit(": ", 1)[-1],
        "stimulus": {"arbiter": arbiter_stimulus, "lane": lane_stimulus,
                     "lane_wheel": lane_wheel_stimulus}[model](steps),
        "steps": records,
    }
    if model == "lane_wheel":
        sizes = model_constants(model)
        data["sizes"] = {name: sizes[name] for name in
                         ("H0", "H1", "RING", "AGE_CAP", "READS", "WHEEL", "ALLOWANCE", "CAP")}
        data["derivation"] = ("counterexample of the model with the edits above; each event's "
                              "works are its windows before the event, aged by its lag")
    return data


def write_case(case, data):
    path = os.path.join(ROOT, "tests", "cases", "murphi-%s.json" % case)
    with open(path, "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")
    say("variant %s: wrote %s" % (case, os.path.relpath(path, ROOT)))


def check_variant(name, model, source, expected, work):
    say("variant %s: running" % name)
    text, seconds = run_model(name.replace("-", "_"), source, work)
    message, steps = parse_trace(text)
    if message is None:
        say("variant %s: FAIL, no counterexample (%.1f s)" % (name, seconds))
        return None
    if expected not in message:
        say("variant %s: FAIL, unexpected error: %s" % (name, message))
        return None
    say("variant %s: caught in %d steps (%.1f s): %s"
        % (name, len(steps), seconds, message.rsplit(": ", 1)[-1]))
    return message, steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", action="store_true",
                        help="turn each rule fix off and write the test cases")
    parser.add_argument("--selftest", action="store_true",
                        help="plant each seeded bug and check that it is caught")
    parser.add_argument("--equivalent", action="store_true",
                        help="run each fault listed as equivalent to the end")
    parser.add_argument("--only", help="run only the variant of this name")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "murphi"))
    args = parser.parse_args()
    if not (args.cases or args.selftest or args.equivalent):
        parser.error("give --cases, --selftest or --equivalent")
    if shutil.which("rumur") is None:
        raise SystemExit("rumur not found: install the Debian package rumur")

    work = os.path.join(args.build, "variants")
    passed = failed = 0

    if args.cases:
        for case, model, constants, expected in CASES:
            if args.only and case != args.only:
                continue
            with open(os.path.join(HERE, model + ".m")) as handle:
                source = set_constants(handle.read(), constants)
            result = check_variant(case, model, source, expected, work)
            if result is None:
                failed += 1
                continue
            data = to_case(case, model, constants, result[0], result[1])
            write_case(case, data)
            passed += 1
        for case, model, edits, expected in LANE_CASES:
            if args.only and case != args.only:
                continue
            with open(os.path.join(HERE, model + ".m")) as handle:
                source = apply_edits(handle.read(), edits)
            result = check_variant(case, model, source, expected, work)
            if result is None:
                failed += 1
                continue
            data = to_case(case, model, {"edits": [new for _, new in edits]},
                           result[0], result[1])
            write_case(case, data)
            passed += 1

    if args.selftest:
        for name, model, edits, expected in SEEDED:
            if args.only and name != args.only:
                continue
            with open(os.path.join(HERE, model + ".m")) as handle:
                source = apply_edits(handle.read(), edits)
            if check_variant(name, model, source, expected, work) is None:
                failed += 1
            else:
                passed += 1

    if args.equivalent:
        for name, model, edits, reason in EQUIVALENT:
            if args.only and name != args.only:
                continue
            with open(os.path.join(HERE, model + ".m")) as handle:
                source = apply_edits(handle.read(), edits)

            # Drop the covers, because a fault may change which states are reached
            source = re.sub(r"^\s*cover .*;\n", "", source, flags=re.M)
            say("variant %s: running to the end, two threads" % name)
            text, seconds = run_model(name.replace("-", "_"), source, work, threads=2)
            message, _ = parse_trace(text)
            summary = ET.fromstring(text).find("summary")
            states = summary.get("states") if summary is not None else "?"
            if message is not None:
                say("variant %s: caught after all (%.1f s): %s"
                    % (name, seconds, message.rsplit(": ", 1)[-1]))
                failed += 1
            elif summary is None:
                say("variant %s: FAIL, no summary in the verifier output" % name)
                failed += 1
            else:
                say("variant %s: no error in %s states (%.1f s), %s"
                    % (name, states, seconds, reason))
                passed += 1

    say("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
