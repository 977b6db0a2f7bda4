"""Update slots of the formatter and their lap (revision 2)."""

from dataclasses import dataclass, field

SLOTS = 256
LAPS = 2 * SLOTS


@dataclass
class PayloadSlots:
    """Payload RAM flags against the release pointer.

    With ``lap`` set, an update carries the slot number with its lap bit, as
    steering counts it, and one whose slot the release pointer has passed is
    discarded and counted. Without it the update carries 8 bits and is placed
    in the lap ahead of the release pointer, which is the slot as built.
    """
    lap: bool
    release: int = 0                              # 9-bit release pointer
    stored: dict = field(default_factory=dict)    # 9-bit slot -> update
    dropped: int = 0
    lost: list = field(default_factory=list)      # updates that found the slot taken

    def place(self, slot: int) -> int:
        """9-bit slot that an issued update is written to, or None when stale."""
        if self.lap:
            return slot % LAPS if (slot - self.release) % LAPS < SLOTS else None
        slot8 = slot % SLOTS
        return self.release + (slot8 - self.release) % SLOTS

    def issue(self, slot: int, update) -> None:
        target = self.place(slot)
        if target is None:
            self.dropped += 1
            return
        target %= LAPS
        if target in self.stored:
            self.lost.append(update)
            return
        self.stored[target] = update

    def release_to(self, pointer: int) -> None:
        """Release every slot up to pointer, whether sent or dropped."""
        while self.release != pointer % LAPS:
            self.stored.pop(self.release, None)
            self.release = (self.release + 1) % LAPS
