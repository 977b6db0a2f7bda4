#!/usr/bin/env python3
"""CI steps in parallel groups"""

import argparse
import os
import subprocess
import sys
import threading
import time


def parse_plan(plan, steps):
    groups = [group.split("+") for group in plan.split()]
    planned = [step for group in groups for step in group]
    missing = [step for step in steps if step not in planned]
    extra = [step for step in planned if step not in steps]
    duplicated = sorted({step for step in planned if planned.count(step) > 1})
    if missing or extra or duplicated:
        for name, items in (("not in the plan", missing), ("not a test step", extra),
                            ("planned twice", duplicated)):
            if items:
                print(f"test: {name}: {' '.join(items)}")
        sys.exit(2)
    return groups


def run_make(targets, log_path, jobs=None):
    command = ["make", "--no-print-directory"]
    if jobs:
        command += ["-j", str(jobs)]
    command += targets
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                              stdin=subprocess.DEVNULL).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--prebuild", default="")
    parser.add_argument("--logs", required=True)
    parser.add_argument("steps", nargs="+")
    args = parser.parse_args()

    groups = parse_plan(args.plan, args.steps)
    if args.jobs < 1:
        print("test: --jobs must be at least 1")
        return 2
    os.makedirs(args.logs, exist_ok=True)
    start = time.monotonic()
    lock = threading.Lock()
    results = {}

    # Build the products that several groups share, once
    prebuild = args.prebuild.split()
    if prebuild:
        print(f"test: building {' '.join(prebuild)} with {args.jobs} jobs", flush=True)
        log_path = os.path.join(args.logs, "prebuild.log")
        code = run_make(prebuild, log_path, args.jobs)
        with open(log_path) as log:
            sys.stdout.write(log.read())
        print(f"test: prebuild {'done' if code == 0 else 'FAILED'} "
              f"after {time.monotonic() - start:.0f} s", flush=True)

    # Run the groups side by side, the steps of a group in order
    def run_group(group):
        for step in group:
            began = time.monotonic()
            log_path = os.path.join(args.logs, f"{step}.log")
            code = run_make([step], log_path)
            seconds = time.monotonic() - began
            with lock:
                results[step] = code == 0
                print(f"test: {step}", flush=True)
                with open(log_path) as log:
                    sys.stdout.write(log.read())
                verdict = "passed" if code == 0 else "FAILED"
                print(f"test: {step} {verdict} in {seconds:.0f} s", flush=True)

    pending = list(groups)
    running = []
    while pending or running:
        running = [thread for thread in running if thread.is_alive()]
        while pending and len(running) < args.jobs:
            thread = threading.Thread(target=run_group, args=(pending.pop(0),))
            thread.start()
            running.append(thread)
        time.sleep(0.5)

    # Summary in the order of the step list
    failed = [step for step in args.steps if not results.get(step)]
    passed = len(args.steps) - len(failed)
    if failed:
        print(f"test: failed steps: {' '.join(failed)}")
    print(f"test: wall time {time.monotonic() - start:.0f} s")
    print(f"{passed} passed, {len(failed)} failed")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
