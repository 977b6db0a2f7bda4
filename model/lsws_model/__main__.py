"""Command line of the reference model."""

import argparse
import json
import sys

from . import drift, recip, scenario, selfcheck
from .instrument_map import Entry, place_all


def run_command(args) -> int:
    result = scenario.run_file(args.scenario, args.revision)
    text = json.dumps(result, indent=1 if args.pretty else None)
    if args.output:
        with open(args.output, "w") as f:
            f.write(text + "\n")
        events = result["events"]
        print(f"{len(events)} records delivered, "
              f"{sum(e['mapped'] for e in events)} updates, "
              f"{len(result['update_frames'])} update frames, "
              f"{len(result['map_unplaced'])} IDs unplaced -> {args.output}")
    else:
        print(text)
    for instrument_id in result["map_unplaced"]:
        print(f"unplaced: ID {instrument_id:#010x}, both candidate sets full",
              file=sys.stderr)
    return 1 if result["map_unplaced"] else 0


def place_command(args) -> int:
    with open(args.entries) as f:
        items = json.load(f)
    entries = [Entry(scenario.number(e["id"]), scenario.number(e["index"]),
                     scenario.number(e.get("horizon", 0))) for e in items]
    _, writes, unplaced = place_all(entries)
    print(json.dumps({"map_writes": [w.to_json() for w in writes],
                      "map_unplaced": unplaced}))
    for instrument_id in unplaced:
        print(f"unplaced: ID {instrument_id:#010x}, both candidate sets full",
              file=sys.stderr)
    return 1 if unplaced else 0


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(prog="lsws_model",
                                     description="lamongan-sws reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("recip", help="write the reciprocal ROM")
    command.add_argument("--rom", required=True, help="hex file for $readmemh")

    command = commands.add_parser("run", help="run a scenario JSON")
    command.add_argument("scenario")
    command.add_argument("-o", "--output", help="result JSON (default stdout)")
    command.add_argument("--pretty", action="store_true")
    command.add_argument("--revision", type=int, choices=(1, 2), default=1,
                         help="lane schedule and arithmetic, 2 for the bounded-work lane")

    command = commands.add_parser("place", help="place map entries from a JSON list")
    command.add_argument("entries")

    command = commands.add_parser("drift", help="M2 and mean drift against exact arithmetic")
    command.add_argument("--events", type=int, default=1_000_000)
    command.add_argument("--instruments", type=int, default=4)
    command.add_argument("--seed", type=int, default=1)

    command = commands.add_parser("drift-bound",
                                  help="revision 2 M2 against exact arithmetic, bound n/16")
    command.add_argument("--events", type=int, default=10_000_000)
    command.add_argument("--pattern", action="append", choices=sorted(drift.BOUND_PATTERNS),
                         help="price pattern, repeatable (default all)")
    command.add_argument("--seed", type=int, default=1)

    commands.add_parser("selfcheck", help="hand-worked values")

    args = parser.parse_args(argv)
    if args.command == "recip":
        return recip.main(["--rom", args.rom])
    try:
        if args.command == "run":
            return run_command(args)
        if args.command == "place":
            return place_command(args)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"lsws_model {args.command}: {type(error).__name__}: {error}",
              file=sys.stderr)
        return 2
    if args.command == "drift":
        return drift.main(args.events, args.instruments, args.seed)
    if args.command == "drift-bound":
        return drift.bound_main(args.pattern or sorted(drift.BOUND_PATTERNS),
                                args.events, args.seed)
    return selfcheck.main()


if __name__ == "__main__":
    sys.exit(main())
