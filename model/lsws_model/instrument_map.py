"""Two-choice instrument map and the host's placement procedure."""

from collections import deque
from dataclasses import dataclass

SETS = 1024
WAYS = 4
HASH_MULTIPLIERS = (0x9E3779B1, 0x85EBCA6B)


def set_of(hash_number: int, instrument_id: int) -> int:
    return ((instrument_id * HASH_MULTIPLIERS[hash_number]) & 0xFFFFFFFF) >> 22


@dataclass(frozen=True)
class Entry:
    id: int
    index: int
    horizon: int

    def value(self) -> int:
        """MAP_VALUE word of a valid entry."""
        return (self.index & 0x7FF) | ((self.horizon & 3) << 12) | (1 << 16)


@dataclass(frozen=True)
class MapWrite:
    hash: int
    set: int
    way: int
    entry: Entry | None      # None writes an invalid way

    def registers(self) -> list:
        """(address, value) writes to MAP_ID, MAP_VALUE and MAP_COMMAND."""
        entry_id = self.entry.id if self.entry else 0
        value = self.entry.value() if self.entry else 0
        return [(0x0080, entry_id), (0x0084, value),
                (0x0088, 1 | (self.hash << 4) | (self.way << 8))]

    def to_json(self) -> dict:
        item = {"hash": self.hash, "set": self.set, "way": self.way,
                "valid": self.entry is not None}
        if self.entry:
            item.update(id=self.entry.id, index=self.entry.index,
                        horizon=self.entry.horizon)
        return item


class InstrumentMap:
    """1,024 sets of four ways, each ID in one of its two candidate sets."""

    def __init__(self):
        self.ways = [[None] * WAYS for _ in range(SETS)]

    def apply(self, write: MapWrite) -> None:
        self.ways[write.set][write.way] = write.entry

    def lookup(self, instrument_id: int) -> Entry | None:
        """Search set h0 then set h1, lowest way first."""
        for hash_number in (0, 1):
            for entry in self.ways[set_of(hash_number, instrument_id)]:
                if entry and entry.id == instrument_id:
                    return entry
        return None

    def find(self, instrument_id: int):
        for hash_number in (0, 1):
            s = set_of(hash_number, instrument_id)
            for way, entry in enumerate(self.ways[s]):
                if entry and entry.id == instrument_id:
                    return s, way
        return None

    def place(self, entry: Entry) -> list | None:
        """Host placement of one entry. Returns its map writes, or None."""
        where = self.find(entry.id)
        if where:
            s, way = where
            write = MapWrite(self.hash_for(entry.id, s), s, way, entry)
            self.apply(write)
            return [write]

        path = self.relocation_path(entry.id)
        if path is None:
            return None

        # Issue the moves from the far end so that every moved entry is
        # written to its new way before its old way is overwritten, which
        # keeps it visible to lookups throughout.
        writes = []
        moving = [entry] + [self.ways[s][way] for s, way in path[:-1]]
        for (s, way), item in reversed(list(zip(path, moving))):
            write = MapWrite(self.hash_for(item.id, s), s, way, item)
            self.apply(write)
            writes.append(write)
        return writes

    def hash_for(self, instrument_id: int, s: int) -> int:
        return 0 if set_of(0, instrument_id) == s else 1

    def relocation_path(self, instrument_id: int):
        """Breadth-first search for the shortest chain of moves.

        Returns the list of (set, way) slots that the new ID and the moved
        entries take, in order, the last one free. Each set is visited once,
        so the search is bounded by the 1,024 sets, and no path exists
        exactly when the IDs already placed plus this one do not fit.
        """
        start = [set_of(0, instrument_id), set_of(1, instrument_id)]
        parent = {}
        queue = deque()
        for s in dict.fromkeys(start):
            parent[s] = None
            queue.append(s)
        while queue:
            s = queue.popleft()
            for way, entry in enumerate(self.ways[s]):
                if entry is None:
                    return self.unwind(parent, s, way)
            for way, entry in enumerate(self.ways[s]):
                other = set_of(1 - self.hash_for(entry.id, s), entry.id)
                if other not in parent:
                    parent[other] = (s, way)
                    queue.append(other)
        return None

    @staticmethod
    def unwind(parent, s, way):
        path = [(s, way)]
        while parent[s] is not None:
            s, way = parent[s]
            path.append((s, way))
        path.reverse()
        return path


def colliding_ids(set0: int, set1: int, count: int, start: int = 0) -> list:
    """The first count IDs with h0(id) = set0 and h1(id) = set1.

    Multiplying by an odd constant is invertible modulo 2^32, so the IDs
    with h0 = set0 are walked directly and about one in 1,024 also has
    h1 = set1.
    """
    inverse = pow(HASH_MULTIPLIERS[0], -1, 1 << 32)
    found = []
    for low in range(start, 1 << 22):
        instrument_id = (((set0 << 22) | low) * inverse) & 0xFFFFFFFF
        if set_of(1, instrument_id) == set1:
            found.append(instrument_id)
            if len(found) == count:
                break
    return found


def place_all(entries, instrument_map: InstrumentMap | None = None):
    """Place entries in order. Returns (map, writes, unplaced IDs)."""
    instrument_map = instrument_map or InstrumentMap()
    writes, unplaced = [], []
    for entry in entries:
        result = instrument_map.place(entry)
        if result is None:
            unplaced.append(entry.id)
        else:
            writes.extend(result)
    return instrument_map, writes, unplaced
