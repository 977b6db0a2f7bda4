"""Resets of one domain at the ports: frames lost, port status, busy and update frames."""

from dataclasses import dataclass, field

# Core edges after the one that samples the CONTROL write, from "Soft reset
# timing" of the clocks document. A receive or transmit reset is released
# on the third edge of its own clock after core edge 18, which falls in
# core cycle 19.
RX_ASSERT = 1
RX_RELEASE = 19
LIVE_OFF = 3
LINK_OFF = 5
CORE_ASSERT = 3
CORE_LAST_HIGH = {"core": 22, "sram": 38}
SWEEP_END = {"core": 535, "sram": 551}
LIVE_OFF_CORE = (4, 24)
TX_RELEASE = 19

# Port live again after an rx reset: in_reset falls two core edges after
# the release, the MAC needs two idle receive cycles of in-band status and
# the link crosses in two flops
RX_IN_RESET_TAIL = 3
LINK_RETURN = 4

# A frame sampled 16 ns or more after rst_core falls is received, which is
# core cycle 24 at the earliest
CORE_RECEIVED_FROM = 24

# A frame whose last byte is this close before the reset may still be in
# the receive pipeline, so the model refuses to decide it
END_MARGIN = 60

# Button: resets fall on the third edge of their own clock after the
# release, por_core on the fourth. The clock monitor then counts 64 edges of
# the divided receive clock (4.1 us), the rx domain waits 16 core cycles
# more and leaves reset on its third edge after that.
BUTTON_CORE = 3
MONITOR_CYCLES = 205
BUTTON_RX_RELEASE = 4 + MONITOR_CYCLES + 17 + 1
BUTTON_SWEEP = 513
UNSURE = 3

# Transmit schedule. An update frame reaches the transmit MAC between
# LEAD_MIN + LANE_SPACING x (records per lane - 1) and LEAD_MAX +
# LEAD_PER_LANE_RECORD x (records per lane) core cycles after the model
# delivers its last record, and not before the frame ahead of it. A lane
# accepts at most one event every LANE_SPACING cycles. A frame takes 0.4 core cycles per byte time on the
# line, and after a transmit reset the MAC waits for two passes of its
# address loader (240 tx cycles, 96 core cycles).
LEAD_MIN = 5
LEAD_MAX = 60
LEAD_PER_LANE_RECORD = 14
LANE_SPACING = 8
BYTE_CYCLES = 0.4
LOADER_CYCLES = 96

# Revision 2 serves every event in one lane, in sequence order, so the frame
# follows the lane's acceptances. A record reaches the lane queue between
# ARRIVE_MIN and ARRIVE_MAX core cycles after the model delivers it, plus one
# arbiter decision (ARRIVE_PER_RECORD) for every earlier record of its feed
# frame. The slow path is the steering path of 10 cycles, a gap decision of 8
# and the second row of a record read, 2. The lane accepts it once the
# previous event's wheels are over, in cycle c, and issues it in c + L. The
# frame reaches the transmit MAC HAND_MIN to HAND_MAX cycles after the issue
# of its last update: the merge, the walk past the last slot and the
# descriptor write. HAND_MIN, HAND_MAX and ARRIVE_MIN are estimates that the
# one-lane RTL has not yet confirmed.
ARRIVE_MIN = 5
ARRIVE_MAX = 20
ARRIVE_PER_RECORD = 2
WHEEL_CYCLES = 4
HAND_MIN = 2
HAND_MAX = 16
SWEEP_CYCLES = 512


class ResetError(RuntimeError):
    """A scenario places an item where the documents leave its outcome open."""


@dataclass
class Window:
    kind: str                   # rx, core, sram, tx or power
    time: int                   # core cycle of the CONTROL write or the button
    port: str = ""
    release: int = 0            # rx: cycle of the release, power: of the button release
    again: int = 0              # rx and power: port live again
    ports: dict = field(default_factory=dict)


@dataclass
class Sent:
    """Transmit schedule of one update frame, earliest and latest."""
    frame: dict
    records: int
    handover: tuple
    start: tuple
    end: tuple


class Resets:
    """What each reset leaves behind, for the scenario runner."""

    def __init__(self, arrivals=None, revision: int = 1):
        self.arrivals = arrivals or {}
        self.revision = revision
        self.timed = False
        self.windows = []
        self.sent = []
        self.loader_until = None
        self.lane_free = (0, 0)         # earliest and latest end of the lane's last event
        self.issued = None              # earliest and latest issue of its update

    # Frames on the wire
    def fate(self, port: str, item: dict, arrival: int):
        """Reason a frame is lost to a reset, or None when it is received."""
        if "start" not in item and "aim" not in item:
            return None
        aim = item.get("aim")
        for window in self.windows:
            if aim is not None and aim.get("window") == self.windows.index(window):
                if window.kind == "rx" and window.port == port or window.kind == "power":
                    return None if aim["edge"] >= 0 else "rx_reset"
                if window.kind in ("core", "sram"):
                    if "after_ns" in aim:
                        if aim["after_ns"] < 16:
                            raise ResetError("a frame less than 16 ns after rst_core falls")
                        return None
                    return "core_reset" if aim["edge"] <= 0 else None
                raise ResetError(f"aim at a {window.kind} reset")
            reason = self.window_fate(window, port, item, arrival)
            if reason:
                return reason
        return None

    def window_fate(self, window: Window, port: str, item: dict, arrival: int):
        if "start" not in item:
            return None
        start, end = int(item["start"]), int(item["end"])
        if window.kind == "rx":
            if window.port != port:
                return None
            first, last = window.time + RX_ASSERT, window.time + RX_RELEASE - 1
            received_from = window.time + RX_RELEASE + 2
        elif window.kind in ("core", "sram"):
            first = window.time + CORE_ASSERT
            last = window.time + CORE_LAST_HIGH[window.kind]
            received_from = last + CORE_RECEIVED_FROM - CORE_LAST_HIGH["core"]
        elif window.kind == "power":
            first = window.time
            last = window.ports[port] - UNSURE
            received_from = window.ports[port] + UNSURE
        else:
            return None
        if end < first - END_MARGIN or start >= received_from:
            return None
        if end >= first and start <= last:
            return f"{window.kind}_reset"
        raise ResetError(f"frame on port {port} from cycle {start} to {end} meets the "
                         f"{window.kind} reset at {window.time} where its outcome is open")

    # Port status
    def blocked(self, port: str, now: int) -> bool:
        """Port not live because of a reset."""
        for window in self.windows:
            if window.kind == "rx" and window.port == port:
                if window.time + LIVE_OFF <= now < window.again:
                    return True
            elif window.kind in ("core", "sram"):
                if window.time + LIVE_OFF_CORE[0] <= now <= window.time + LIVE_OFF_CORE[1]:
                    return True
            elif window.kind == "power" and window.time <= now < window.ports[port + "_live"]:
                return True
        return False

    def status(self, port: str, now: int, live: int, clock: int, link: int):
        """STATUS bits of a port at a read, or an error where they are open."""
        for window in self.windows:
            if window.kind == "rx" and window.port == port:
                if window.time + LIVE_OFF <= now < window.again - UNSURE:
                    if window.time + RX_ASSERT < now < window.time + LINK_OFF:
                        raise ResetError(f"STATUS read at {now}: link bit of port {port} open")
                    live = 0
                    link = 0 if now >= window.time + LINK_OFF else link
                elif window.again - UNSURE <= now < window.again + UNSURE:
                    raise ResetError(f"STATUS read at {now}: port {port} comes back then")
            elif window.kind in ("core", "sram"):
                low, high = LIVE_OFF_CORE
                if window.time + low <= now <= window.time + high:
                    live = 0
            elif window.kind == "power" and now >= window.time:
                clock_at = window.ports[port + "_clock"]
                live_at = window.ports[port + "_live"]
                for edge in (clock_at, live_at):
                    if edge - UNSURE <= now < edge + UNSURE:
                        raise ResetError(f"STATUS read at {now}: port {port} comes back then")
                if now < clock_at:
                    live, clock, link = 0, 0, 0
                elif now < live_at:
                    live, link = 0, 0
        return live, clock, link

    def busy(self, now: int) -> int:
        for window in self.windows:
            if window.kind in ("core", "sram"):
                low, high = window.time + 3, window.time + SWEEP_END[window.kind]
            elif window.kind == "power":
                low, high = window.time, window.release + BUTTON_CORE + BUTTON_SWEEP
            else:
                continue
            if low - 1 <= now < low or high <= now <= high + 1:
                raise ResetError(f"read at {now} on the edge of the busy time")
            if low <= now < high:
                return 1
        return 0

    def changes(self, now: int):
        """Next cycle after now at which a port comes back."""
        times = []
        for window in self.windows:
            if window.kind == "rx":
                times.append(window.again)
            elif window.kind in ("core", "sram"):
                times.append(window.time + LIVE_OFF_CORE[1] + 1)
            elif window.kind == "power":
                times += [window.ports["a_live"], window.ports["b_live"]]
        later = [t for t in times if t > now]
        return min(later) if later else None

    # Resets
    def rx_reset(self, port: str, now: int) -> None:
        """Port live again once the frame on the line at the release has ended."""
        release = now + RX_RELEASE
        again = release
        for item in self.arrivals.get(port, []):
            if "start" in item and int(item["start"]) <= release < int(item["end"]):
                again = max(again, int(item["end"]))
            aim = item.get("aim")
            if aim is not None and aim.get("window") == len(self.windows):
                again = max(again, int(item["end"]))
        again = max(release + RX_IN_RESET_TAIL, again + LINK_RETURN)
        self.windows.append(Window("rx", now, port=port, release=release, again=again))

    def core_reset(self, kind: str, now: int) -> None:
        self.windows.append(Window(kind, now))
        sweep_end = now + SWEEP_END[kind]
        self.lane_free = (sweep_end + 1, sweep_end + 2)
        self.issued = None

    def power_on(self, now: int, release: int) -> None:
        rx_release = release + BUTTON_RX_RELEASE
        ports = {"a": rx_release, "b": rx_release,
                 "a_clock": release + 4 + MONITOR_CYCLES,
                 "b_clock": release + 4 + MONITOR_CYCLES,
                 "a_live": rx_release + RX_IN_RESET_TAIL + LINK_RETURN,
                 "b_live": rx_release + RX_IN_RESET_TAIL + LINK_RETURN}
        self.windows.append(Window("power", now, release=release, ports=ports))
        sweep_end = release + BUTTON_CORE + BUTTON_SWEEP
        self.lane_free = (sweep_end, sweep_end + UNSURE)
        self.issued = None

    # One lane, revision 2
    def accept(self, delivered: int, position: int, wheels: int, latency: int) -> None:
        """Acceptance and issue window of the next event of the one lane. `position`
        counts the earlier records of its feed frame."""
        earliest = max(delivered + ARRIVE_MIN, self.lane_free[0])
        latest = max(delivered + ARRIVE_MAX + ARRIVE_PER_RECORD * position, self.lane_free[1])
        self.lane_free = (earliest + WHEEL_CYCLES * wheels, latest + WHEEL_CYCLES * wheels)
        self.issued = (earliest + latency, latest + latency)

    def apply(self, now: int) -> None:
        """A horizon apply holds the steering until every event has issued, then sweeps."""
        drained = (now, now) if self.issued is None else \
            (max(now, self.issued[0]), max(now, self.issued[1] + WHEEL_CYCLES))
        self.lane_free = (max(self.lane_free[0], drained[0] + SWEEP_CYCLES),
                          max(self.lane_free[1], drained[1] + SWEEP_CYCLES + 2 * WHEEL_CYCLES))

    # Update frames
    def schedule(self, frame: dict, records_per_lane: int, close: int, handover=None) -> None:
        """Earliest and latest handover, start and end of a closed frame on the line.
        Revision 2 takes the handover from the issue of the frame's last update."""
        wire = (8 + len(frame["hex"]) // 2 + 12) * BYTE_CYCLES
        if handover is None and self.revision == 2:
            if self.issued is None:
                raise ResetError(f"update frame closed at {close} without an accepted event")
            handover = [self.issued[0] + HAND_MIN, self.issued[1] + HAND_MAX]
        elif handover is None:
            handover = [close + LEAD_MIN + LANE_SPACING * (records_per_lane - 1),
                        close + LEAD_MAX + LEAD_PER_LANE_RECORD * records_per_lane]
        if self.sent:
            handover = [max(handover[0], self.sent[-1].handover[0]),
                        max(handover[1], self.sent[-1].handover[1] + LEAD_MIN)]
        for window in self.windows:
            if window.kind == "tx" and window.time <= close and handover[0] <= window.release + 1:
                raise ResetError(f"update frame closed at {close} may reach the transmit MAC "
                                 f"during the transmit reset at {window.time}")
        start = list(handover)
        if self.sent:
            start = [max(start[k], self.sent[-1].end[k]) for k in range(2)]
        if self.loader_until is not None:
            start = [max(s, self.loader_until) for s in start]
        end = [s + wire for s in start]
        self.sent.append(Sent(frame, frame["count"], tuple(handover), tuple(start), tuple(end)))
        frame["line"] = {"handover": list(handover), "start": start, "end": end}

    def tx_reset(self, now: int) -> tuple:
        """Frames on the line, queued or handed over during the reset are dropped. Frames
        handed over later are sent after it. Returns both lists."""
        dropped, kept = [], []
        first, release = now + 1, now + TX_RELEASE
        for sent in self.sent:
            if sent.end[1] < first:
                continue
            if sent.handover[0] > release + 1:
                kept.append(sent)
                continue
            if sent.handover[1] > release or sent.end[0] <= first:
                raise ResetError(f"update frame closed at {sent.frame['time']} meets the "
                                 f"transmit reset at {now} where its outcome is open")
            if sent.start[0] < first <= sent.start[1]:
                raise ResetError(f"update frame closed at {sent.frame['time']}: "
                                 f"on the line or queued at the transmit reset {now}")
            sent.frame["on_line"] = sent.start[1] < first
            dropped.append(sent.frame)
        self.sent = []
        self.loader_until = release + LOADER_CYCLES
        self.windows.append(Window("tx", now, release=release))
        for sent in kept:
            self.schedule(sent.frame, 0, 0, handover=sent.handover)
        return dropped, [sent.frame for sent in kept]

    def on_line(self, now: int) -> bool:
        """Whether an update frame is surely on the line at a reset, for the cut it leaves."""
        for sent in self.sent:
            if sent.start[1] < now < sent.end[0]:
                return True
            if sent.start[0] <= now <= sent.end[1]:
                raise ResetError(f"update frame closed at {sent.frame['time']} may or may "
                                 f"not be on the line at the reset at {now}")
        return False

    def flush_transmit(self, now: int) -> None:
        """A core reset flushes the transmit side, which then loads its addresses again."""
        self.sent = []
        self.loader_until = now + CORE_LAST_HIGH["core"] + LOADER_CYCLES
