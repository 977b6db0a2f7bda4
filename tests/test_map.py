# Two-choice instrument map

import json
import os
import subprocess
import sys

from conftest import ROOT, load_case

CASE = load_case("map-adversarial.json")
MULTIPLIERS = (0x9E3779B1, 0x85EBCA6B)
MASK = (1 << 32) - 1


def hash_set(hash_number, identifier):
    return ((identifier * MULTIPLIERS[hash_number]) & MASK) >> 22


def ids_in_set(hash_number, set_number, lows):
    inverse = pow(MULTIPLIERS[hash_number], -1, 1 << 32)
    return [(((set_number << 22) | low) * inverse) & MASK for low in lows]


def both_sets(h0, h1, count):
    found, low = [], 0
    inverse = pow(MULTIPLIERS[0], -1, 1 << 32)
    while len(found) < count:
        identifier = (((h0 << 22) | low) * inverse) & MASK
        if hash_set(1, identifier) == h1:
            found.append(identifier)
        low += 1
    return found


def chain_cluster():
    return {name: both_sets(h0, h1, count) for name, (h0, h1, count) in CASE["chain"].items()}


def adversarial_ids():
    cluster = chain_cluster()
    ids = [identifier for name in ("P", "Q", "T", "R") for identifier in cluster[name]]
    ids += ids_in_set(0, CASE["h0_group"]["set"], range(1, CASE["h0_group"]["count"] + 1))
    ids += ids_in_set(1, CASE["h1_group"]["set"], range(1, CASE["h1_group"]["count"] + 1))
    taken = set(ids)
    i = 0
    while len(ids) < CASE["total"]:
        identifier = (CASE["others"]["multiplier"] * i + CASE["others"]["offset"]) & MASK
        if identifier not in taken:
            ids.append(identifier)
            taken.add(identifier)
        i += 1
    return ids


def entries_of(ids):
    return [{"id": identifier, "index": index, "horizon": index % 4}
            for index, identifier in enumerate(ids)]


class ReferenceMap:
    """The map as the specification describes it, fed from the model's writes."""

    def __init__(self):
        self.ways = {}
        self.present = {}

    def write(self, hash_number, set_number, way, entry):
        key = (hash_number, set_number, way)
        old = self.ways.get(key)
        if old is not None:
            self.present[old[0]] -= 1
        self.ways[key] = entry
        if entry is not None:
            self.present[entry[0]] = self.present.get(entry[0], 0) + 1
        return old

    def lookup(self, identifier):
        for hash_number in (0, 1):
            set_number = hash_set(hash_number, identifier)
            for way in range(4):
                entry = self.ways.get((hash_number, set_number, way))
                if entry is not None and entry[0] == identifier:
                    return entry
        return None


def replay(writes):
    reference = ReferenceMap()
    placed, problems = set(), []
    for position, write in enumerate(writes):
        identifier = write["id"]
        if write["set"] != hash_set(write["hash"], identifier):
            problems.append(f"write {position}: set {write['set']} is not h{write['hash']}({identifier})")
        value = write["index"] | write["horizon"] << 12 | int(write["valid"]) << 16
        command = 1 | write["hash"] << 4 | write["way"] << 8
        registers = [(item["address"], item["value"]) for item in write["registers"]]
        if registers != [(0x80, identifier), (0x84, value), (0x88, command)]:
            problems.append(f"write {position}: registers {registers}")
        entry = (identifier, write["index"], write["horizon"]) if write["valid"] else None
        old = reference.write(write["hash"], write["set"], write["way"], entry)
        if old is not None and old[0] in placed and reference.present[old[0]] == 0:
            problems.append(f"write {position}: ID {old[0]} left the map during a relocation")
        placed.add(identifier)
    return reference, problems


def test_adversarial_ids_are_as_derived():
    ids = adversarial_ids()
    assert len(set(ids)) == len(ids) == 2048
    assert sum(hash_set(0, i) == CASE["h0_group"]["set"] for i in ids) >= 300
    assert sum(hash_set(1, i) == CASE["h1_group"]["set"] for i in ids) >= 300
    both = both_sets(CASE["both_group"]["h0"], CASE["both_group"]["h1"], 9)
    assert all(hash_set(0, i) == 33 and hash_set(1, i) == 44 for i in both)


def test_all_placed_and_found(run_scenario):
    ids = adversarial_ids()
    probes = [ids[position] for position in CASE["probe_positions"]]
    records = [{"id": identifier, "seq": seq + 1, "volume": 1, "flow": 0, "price": 0, "ts": seq}
               for seq, identifier in enumerate(probes)]
    result = run_scenario({"map": entries_of(ids),
                           "ports": {"a": [{"time": 100, "records": records}], "b": []}})
    print(f"{len(result['map_writes'])} map writes for {len(ids)} IDs, "
          f"{len(result['map_unplaced'])} unplaced")
    assert result["map_unplaced"] == []

    reference, problems = replay(result["map_writes"])
    missing = []
    for index, identifier in enumerate(ids):
        if reference.lookup(identifier) != (identifier, index, index % 4):
            missing.append((identifier, reference.lookup(identifier)))
    if missing:
        problems.append(f"{len(missing)} IDs not found as placed, first {missing[:3]}")

    for position, event in zip(CASE["probe_positions"], result["events"]):
        if not event["mapped"] or event["index"] != position or event["lane"] != position % 4:
            problems.append(f"record of ID {event['id']}: {event}")
    # Check the relocation chain of R
    cluster = chain_cluster()
    group_of = {identifier: name for name, members in cluster.items() for identifier in members}
    writes = result["map_writes"]
    last_t = max(position for position, write in enumerate(writes) if group_of.get(write["id"]) == "T")
    chain = [[group_of.get(write["id"]), write["hash"], write["set"]]
             for write in writes[last_t + 1:last_t + 4]]
    if chain != CASE["chain_writes"]:
        problems.append(f"chain of R: {chain}, expected {CASE['chain_writes']}")
    print("\n".join(problems) or "2,048 IDs placed, found and delivered to their lanes")
    assert not problems


def test_nine_sharing_both_sets(run_scenario):
    both = both_sets(CASE["both_group"]["h0"], CASE["both_group"]["h1"], CASE["both_group"]["count"])
    result = run_scenario({"map": entries_of(both)})
    print(f"unplaced: {result['map_unplaced']}")
    assert result["map_unplaced"] == [both[-1]]
    reference, problems = replay(result["map_writes"])
    assert not problems
    for index, identifier in enumerate(both[:-1]):
        assert reference.lookup(identifier) == (identifier, index, index % 4)


def test_place_command_reports_unplaceable():
    both = both_sets(CASE["both_group"]["h0"], CASE["both_group"]["h1"], CASE["both_group"]["count"])
    folder = ROOT / "build" / "tests"
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "nine_entries.json"
    path.write_text(json.dumps(entries_of(both)))
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "model"), PYTHONDONTWRITEBYTECODE="1")
    completed = subprocess.run([sys.executable, "-m", "lsws_model", "place", str(path)],
                               capture_output=True, text=True, env=environment, timeout=60)
    print(f"place exit {completed.returncode}, stderr {completed.stderr.strip()}")
    assert completed.returncode == 1
    assert str(both[-1]) in completed.stderr or hex(both[-1]) in completed.stderr.lower()
