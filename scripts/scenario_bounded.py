"""Top-level cases of the bounded-work lane schedule."""

import functools

HORIZON_3 = 1_000_000
BASE_TS = 10_000_000
NARROW = (100, 1000, 4000, 8000)


def indexed(case, indices, horizon=None) -> list:
    """Map one random ID to each index, with the horizon given or a random one."""
    items = []
    for index in indices:
        item = {"id": case.rng.randrange(1, 1 << 32), "index": index,
                "horizon": case.rng.randrange(4) if horizon is None else horizon}
        case.instruments.append(item)
        case.scenario["map"].append(dict(item))
        items.append(item)
    return items


def send_records(base, case, t: int, records: list) -> int:
    """Send records in 44-record frames back to back on both ports."""
    for first in range(0, len(records), 44):
        t += case.send(t, records[first:first + 44])
    return t


def prime(case, instruments: list) -> list:
    """511 entries a tick apart and one just inside H_3 for each instrument.
    The last one empties horizons 0 to 2, so horizon 3 holds 512 entries."""
    records = []
    for instrument in instruments:
        for k in range(511):
            records.append(case.record(instrument, 0, ts=BASE_TS + k))
        records.append(case.record(instrument, 0, ts=BASE_TS + HORIZON_3 - 1000))
    return records


def case_s1_stated(base, seed: int):
    """S1 as the review states it: four primed instruments of one bank walk
    out 511 entries back to back at the full line, then 40 frames of others."""
    case = base.Case("s1-stated", seed)
    case.ppm = {"a": [25.0, -30.0, 100.0], "b": [-25.0, 30.0, 100.0]}
    primed = indexed(case, [0, 4, 8, 12], horizon=3)
    others = indexed(case, [4 * k + 1 for k in range(64)])
    t = send_records(base, case, 2000, prime(case, primed))

    # The walks head a full frame, and the line stays full behind them
    records = [case.record(instrument, 0, ts=BASE_TS + HORIZON_3 + 600 + k)
               for k, instrument in enumerate(primed)]
    records += [case.record(others[k % 64], 0, ts=BASE_TS + HORIZON_3 + 700 + 30 * k)
                for k in range(40 * 44)]
    first = case.seq - len(records) + 1
    send_records(base, case, t, records)
    case.extra["measured"] = {"first_seq": first, "last_seq": case.seq}
    case.finish(drain_ns=300_000)
    return case


def case_s1_primed(base, count: int, seed: int):
    """S1 with count primed instruments of one bank, each event twice."""
    case = base.Case(f"s1-{count}", seed)
    case.ppm = {"a": [25.0, -30.0, 100.0], "b": [-25.0, 30.0, 100.0]}
    primed = indexed(case, [4 * k for k in range(count)], horizon=3)
    t = send_records(base, case, 2000, prime(case, primed))
    ts = BASE_TS + HORIZON_3 + 600
    records = []
    for _ in range(2):
        for instrument in primed:
            records.append(case.record(instrument, 0, ts=ts))
            ts += 30
    first = case.seq - len(records) + 1
    send_records(base, case, t, records)
    case.extra["measured"] = {"first_seq": first, "last_seq": case.seq}
    case.finish(drain_ns=300_000)
    return case


def case_silent(base, seed: int):
    """The feed falls silent for most of H_3, then carries the full line to
    256 primed instruments with all but their newest entries due. The
    timestamps carry the silence. The pause on the wire is short, because
    the design reads time only from the records."""
    case = base.Case("silent", seed)
    case.ppm = {"a": [25.0, -30.0, 100.0], "b": [-25.0, 30.0, 100.0]}
    primed = indexed(case, list(range(0, 2048, 8)), horizon=3)
    t = send_records(base, case, 2000, prime(case, primed)) + 50_000
    quiet = BASE_TS + HORIZON_3 - 1000 + 900_000
    records = [case.record(instrument, 0, ts=quiet + k)
               for k, instrument in enumerate(primed * 2)]
    first = case.seq - len(records) + 1
    send_records(base, case, t, records)
    case.extra["measured"] = {"first_seq": first, "last_seq": case.seq}
    case.finish(drain_ns=300_000)
    return case


def case_r1_narrow(base, seed: int):
    """R1's four timestamp patterns with horizons of 100 to 8,000 ticks."""
    case = base.case_r1(seed)
    case.name = "r1-narrow"
    for h, value in enumerate(NARROW):
        case.write(f"HORIZON{h}", value)
    case.write("HORIZON_APPLY", 1)
    return case


def case_lap(base, seed: int):
    """Review row T5. The update of a cheap event is sent twice, so the
    formatter loses the copy and drops its frame. The walk of the next event
    issues after the release pointer has passed its slot, and the update of
    that slot's next lap must still be delivered."""
    case = base.Case("lap", seed)
    case.ppm = {"a": [15.0, 20.0, 100.0], "b": [-15.0, -20.0, 100.0]}
    primed = indexed(case, [0], horizon=3)[0]
    cheap = indexed(case, [5], horizon=0)[0]
    others = indexed(case, case.rng.sample(range(8, 2048), 16))
    t = send_records(base, case, 2000, prime(case, [primed])) + 30_000

    # Frame of the cheap event and the walk, alone on the line
    records = [case.record(cheap, 0, ts=BASE_TS + HORIZON_3 + 500),
               case.record(primed, 0, ts=BASE_TS + HORIZON_3 + 600)]
    case.extra["duplicate"] = records[0]["seq"]
    case.extra["late"] = records[1]["seq"]
    t += case.send(t, records) + 30_000

    # 330 updates more, past the next lap of both slots
    case.ts = BASE_TS + HORIZON_3 + 1000
    for _ in range(15):
        t += case.send(t, [case.record(case.rng.choice(others), 40) for _ in range(22)]) + 3000
    case.finish()
    return case


def case_pins(base, seed: int):
    """Frames that find the design idle, two core resets and a failover, for
    the pin-to-pin latency at several clock phases."""
    case = base.Case("pins", seed)
    rng = case.rng
    case.ppm = {"a": [20.0, 5.0, 100.0], "b": [-20.0, -5.0, 100.0]}
    case.add_instruments(16)
    t = 2000

    def frames(count, ports=("a", "b")):
        nonlocal t
        for _ in range(count):
            records = [case.record(rng.choice(case.instruments), int(rng.expovariate(1 / 200)))
                       for _ in range(rng.choice([1, 2, 4, 8]))]
            t += case.send(t, records, ports=ports) + 25_000

    frames(16)
    for _ in range(2):
        reset_at = t + 20_000
        case.core_reset(reset_at)
        t = reset_at + 14_000
        frames(12)

    # Failover: A loses its clock while B carries the feed
    case.stop_clock("a", t + 5_000, 150_000)
    frames(12)
    t += 30_000
    frames(8)
    case.finish()
    return case


def cases(base) -> dict:
    return {"s1-stated": functools.partial(case_s1_stated, base),
            "s1-16": functools.partial(case_s1_primed, base, 16),
            "s1-512": functools.partial(case_s1_primed, base, 512),
            "silent": functools.partial(case_silent, base),
            "r1-narrow": functools.partial(case_r1_narrow, base),
            "lap": functools.partial(case_lap, base),
            "pins": functools.partial(case_pins, base)}
