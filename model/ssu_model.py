"""Sequential reference model and east-port trace checker of the scatter row store."""

from __future__ import annotations

import random
from dataclasses import dataclass, field

ADDRESS_BITS = 48
UNIT_BITS = ADDRESS_BITS - 6
ROW_BYTES = 64
EAST_CREDITS = 32
FULL_MASK = (1 << 64) - 1


# Addressing

def unit_address(base: int, pitch: int, index: int) -> int:
    """Row address in 64-byte units; bits [5:0] of base and pitch take no part."""
    return ((base >> 6) + index * (pitch >> 6)) % (1 << UNIT_BITS)


def row_address(base: int, pitch: int, index: int) -> int:
    return unit_address(base, pitch, index) << 6


def line_of(address: int) -> int:
    return address >> 7


def half_of(address: int) -> int:
    return (address >> 6) & 1


def popcount(value: int) -> int:
    return bin(value).count("1")


def masked_equal(first: bytes, second: bytes, mask: int) -> bool:
    return all(first[i] == second[i] for i in range(ROW_BYTES) if mask >> i & 1)


# Tiles and rows

@dataclass
class Tile:
    buffer: int
    rows: int
    base: int
    pitch: int
    mask: int
    indices: list[int]
    data: list[bytes] = field(default_factory=list)

    def __post_init__(self) -> None:
        if not 1 <= self.rows <= 32:
            raise ValueError(f"tile row count {self.rows} outside 1 to 32")
        if not 0 <= self.buffer <= 3:
            raise ValueError(f"tile buffer {self.buffer} outside 0 to 3")
        if len(self.indices) < self.rows:
            raise ValueError("fewer indices than rows")
        if not self.data:
            self.data = [pattern_row(self.buffer, row, self.indices[row]) for row in range(self.rows)]
        if len(self.data) < self.rows or any(len(chunk) != ROW_BYTES for chunk in self.data[: self.rows]):
            raise ValueError("every row needs 64 bytes of data")

    def address(self, row: int) -> int:
        return row_address(self.base, self.pitch, self.indices[row])

    @property
    def beat_bytes(self) -> int:
        return popcount(self.mask)


def pattern_row(buffer: int, row: int, index: int) -> bytes:
    """Row data that differs from every other row in every byte lane."""
    seed = (buffer * 32 + row) * 0x9E3779B1 + index * 0x85EBCA77
    return bytes(((seed >> (i % 24)) + i * 7 + row * 131 + buffer * 17) & 0xFF for i in range(ROW_BYTES))


@dataclass(frozen=True)
class RowRef:
    tile: int
    row: int
    line: int
    half: int
    seq: int


def row_sequence(tiles: list[Tile]) -> list[RowRef]:
    refs = []
    for position, tile in enumerate(tiles):
        for row in range(tile.rows):
            address = tile.address(row)
            refs.append(RowRef(position, row, line_of(address), half_of(address), len(refs)))
    return refs


def line_sequences(tiles: list[Tile]) -> dict[int, list[RowRef]]:
    lines: dict[int, list[RowRef]] = {}
    for ref in row_sequence(tiles):
        lines.setdefault(ref.line, []).append(ref)
    return lines


def reference_memory(tiles: list[Tile]) -> dict[int, int]:
    """Byte address to value after writing every row in tile order, then row order."""
    memory: dict[int, int] = {}
    for tile in tiles:
        for row in range(tile.rows):
            address = tile.address(row)
            for lane in range(ROW_BYTES):
                if tile.mask >> lane & 1:
                    memory[address + lane] = tile.data[row][lane]
    return memory


# Legal writes on one line

@dataclass
class Group:
    """Consecutive rows of one line and one tile that share a write."""

    start: int
    end: int
    tile: int
    carried: dict


def group_at(sequence: list[RowRef], start: int, end: int) -> Group:
    carried = {}
    for ref in sequence[start:end]:
        carried[ref.half] = ref
    return Group(start, end, sequence[start].tile, carried)


def group_ends(sequence: list[RowRef], start: int, merge_enable: bool) -> list[int]:
    if start >= len(sequence):
        return []
    if not merge_enable:
        return [start + 1]
    ends = []
    end = start + 1
    while end <= len(sequence) and sequence[end - 1].tile == sequence[start].tile:
        ends.append(end)
        end += 1
    return ends


def line_partitions(sequence: list[RowRef], merge_enable: bool = True):
    """Every legal split of one line's rows into writes, in send order."""
    def split(start):
        if start == len(sequence):
            yield []
            return
        for end in group_ends(sequence, start, merge_enable):
            for rest in split(end):
                yield [group_at(sequence, start, end)] + rest
    yield from split(0)


# Trace events

@dataclass(frozen=True)
class Beat:
    id: int
    address: int
    enables: int
    data: bytes
    last: bool


@dataclass(frozen=True)
class Ack:
    id: int
    bytes: int


@dataclass(frozen=True)
class Credit:
    pass


@dataclass(frozen=True)
class Release:
    buffer: int


@dataclass(frozen=True)
class Held:
    """A T2 allocation that waits behind an older write to its line (the event HELD counts)."""


def write_beats(tiles: list[Tile], identifier: int, group: Group) -> list[Beat]:
    tile = tiles[group.tile]
    halves = sorted(group.carried)
    beats = []
    for position, half in enumerate(halves):
        ref = group.carried[half]
        address = (ref.line << 7) | (half << 6)
        beats.append(Beat(identifier, address, tile.mask, tile.data[ref.row], position == len(halves) - 1))
    return beats


# Checker

@dataclass
class InFlight:
    line: int
    candidates: set
    tile: int
    beats: int
    enables: int


@dataclass
class Flags:
    credit_overflow: bool = False
    unknown_ack: bool = False
    zero_mask: bool = False
    byte_mismatch: set = field(default_factory=set)
    held: bool = False

    def status(self) -> int:
        """STATUS as read once every flag has reached pclk."""
        return (int(self.credit_overflow) | int(self.unknown_ack) << 1 | int(self.zero_mask) << 2
                | int(bool(self.byte_mismatch)) << 3 | int(self.held) << 4)


STATUS_FLAGS = ("credit_overflow", "unknown_ack", "zero_mask", "byte_mismatch", "held")


class StickyFlags:
    """STATUS flags in the clk domain, one call of edge() per clock edge.

    A0 has no held flag, so bit 4 stays 0 there. An event in the cycle of a clear wins.
    """

    def __init__(self, a1: bool = False):
        self.a1 = a1
        self.value = 0

    def edge(self, events=(), clear: bool = False, reset: bool = False) -> int:
        raised = 0
        for name in events:
            if name == "held" and not self.a1:
                continue
            raised |= 1 << STATUS_FLAGS.index(name)
        if reset:
            self.value = 0
        else:
            self.value = raised | (0 if clear else self.value)
        return self.value


class Checker:
    """Feed it the east beats, acknowledges, credits and releases in the order seen."""

    def __init__(self, tiles: list[Tile], merge_enable: bool = True, slots: int = 48, a1: bool = False):
        self.tiles = tiles
        self.merge_enable = merge_enable
        self.slots = slots
        self.a1 = a1
        self.held = 0
        self.lines = line_sequences(tiles)
        self.sent_points = {line: {0} for line in self.lines}
        self.acked_points = {line: {0} for line in self.lines}
        self.busy: dict[int, int] = {}
        self.in_flight: dict[int, InFlight] = {}
        self.receiving: list[Beat] = []
        self.credits = EAST_CREDITS
        self.memory: dict[int, int] = {}
        self.tracked_bytes = [0] * len(tiles)
        self.acked_bytes = [0] * len(tiles)
        self.complete = [False] * len(tiles)
        self.released = [False] * len(tiles)
        self.flags = Flags(zero_mask=any(tile.mask == 0 for tile in tiles))
        self.violations: list[str] = []

    def violation(self, text: str) -> None:
        self.violations.append(text)

    # east beats

    def beat(self, beat: Beat) -> None:
        if self.credits == 0:
            self.violation(f"credit: beat of write {beat.id} sent with no east credit")
        else:
            self.credits -= 1
        if beat.address & 0x3F or beat.address >> ADDRESS_BITS:
            self.violation(f"beat: write {beat.id} address {beat.address:#x} is not a 64-byte unit")

        if self.receiving:
            first = self.receiving[0]
            if beat.id != first.id:
                self.violation(f"beat: write {beat.id} starts before write {first.id} sent its last beat")
                self.receiving = []
            elif line_of(beat.address) != line_of(first.address) or half_of(beat.address) <= half_of(first.address):
                self.violation(f"beat: second beat of write {beat.id} is not half 1 of the same line")
        if not self.receiving:
            self.start_write(beat)
        self.receiving.append(beat)

        for lane in range(ROW_BYTES):
            if beat.enables >> lane & 1:
                self.memory[beat.address + lane] = beat.data[lane]

        if beat.last:
            self.end_write(self.receiving)
            self.receiving = []
        elif len(self.receiving) == 2:
            self.violation(f"beat: write {beat.id} has a second beat without last")

    def start_write(self, beat: Beat) -> None:
        if not 0 <= beat.id < self.slots:
            self.violation(f"beat: write ID {beat.id} outside the {self.slots} slots")
        if beat.id in self.in_flight:
            self.violation(f"beat: write ID {beat.id} reused before its acknowledge")
        line = line_of(beat.address)
        if line in self.busy:
            self.violation(
                f"line order: write {beat.id} to line {line:#x} sent while write {self.busy[line]} "
                "to that line is unacknowledged")

    def end_write(self, beats: list[Beat]) -> None:
        identifier = beats[0].id
        line = line_of(beats[0].address)
        sequence = self.lines.get(line)
        if sequence is None:
            self.violation(f"content: write {identifier} goes to line {line:#x}, where no row belongs")
            return
        observed = {half_of(beat.address): beat for beat in beats}

        candidates = set()
        for start in self.sent_points[line]:
            for end in group_ends(sequence, start, self.merge_enable):
                if self.group_matches(group_at(sequence, start, end), observed):
                    candidates.add((start, end))
        if not candidates:
            self.violation(self.mismatch_text(identifier, line, sequence, observed))
            return

        start, end = min(candidates)
        tile = sequence[start].tile
        self.sent_points[line] = {end for _, end in candidates}
        self.busy[line] = identifier
        self.in_flight[identifier] = InFlight(line, candidates, tile, len(beats), beats[0].enables)
        self.tracked_bytes[tile] += len(beats) * popcount(beats[0].enables)

    def group_matches(self, group: Group, observed: dict) -> bool:
        if set(observed) != set(group.carried):
            return False
        tile = self.tiles[group.tile]
        for half, beat in observed.items():
            if beat.enables != tile.mask:
                return False
            if not masked_equal(beat.data, tile.data[group.carried[half].row], tile.mask):
                return False
        return True

    def mismatch_text(self, identifier, line, sequence, observed) -> str:
        expected = min(self.sent_points[line])
        for half, beat in observed.items():
            for index, ref in enumerate(sequence):
                tile = self.tiles[ref.tile]
                if ref.half == half and tile.mask and beat.enables == tile.mask \
                        and masked_equal(beat.data, tile.data[ref.row], tile.mask):
                    where = "ahead of" if index >= expected else "behind"
                    return (f"line order: write {identifier} to line {line:#x} carries tile {ref.tile} "
                            f"row {ref.row}, {where} the next row in order")
        return f"content: write {identifier} to line {line:#x} matches no legal group of the next rows"

    # acknowledges, credits, releases

    def ack(self, ack: Ack) -> None:
        write = self.in_flight.pop(ack.id, None)
        if write is None:
            self.flags.unknown_ack = True
            return
        if self.busy.get(write.line) == ack.id:
            del self.busy[write.line]
        self.acked_points[write.line] = {end for _, end in write.candidates}
        self.acked_bytes[write.tile] += ack.bytes
        self.update_completion()

    def credit(self) -> None:
        if self.credits == EAST_CREDITS:
            self.flags.credit_overflow = True
        else:
            self.credits += 1

    def held_event(self) -> None:
        self.held += 1
        if self.a1:
            self.flags.held = True

    def release(self, release: Release) -> None:
        waiting = [position for position, tile in enumerate(self.tiles)
                   if tile.buffer == release.buffer and not self.released[position]]
        if not waiting:
            self.violation(f"release: buffer {release.buffer} returned but it holds no tile")
            return
        position = waiting[0]
        if not self.tile_done(position):
            self.violation(f"release: buffer {release.buffer} returned before every row of tile "
                           f"{position} was written and acknowledged")
        self.released[position] = True

    def tile_done(self, position: int) -> bool:
        # A zero mask can leave more than one split of a line that fits the beats, so a tile counts as
        # done when any of them has written and acknowledged all of its rows.
        for line, sequence in self.lines.items():
            rows = [index for index, ref in enumerate(sequence) if ref.tile == position]
            if rows and max(self.acked_points[line]) <= rows[-1]:
                return False
        return True

    def update_completion(self) -> None:
        for position in range(len(self.tiles)):
            if not self.complete[position] and self.tile_done(position):
                self.complete[position] = True
                if self.acked_bytes[position] != self.tracked_bytes[position]:
                    self.flags.byte_mismatch.add(position)

    # whole trace

    def feed(self, events) -> "Checker":
        handlers = {Beat: self.beat, Ack: self.ack, Credit: lambda _: self.credit(), Release: self.release,
                    Held: lambda _: self.held_event()}
        for event in events:
            handlers[type(event)](event)
        return self

    def finish(self) -> list[str]:
        if self.receiving:
            self.violation(f"beat: write {self.receiving[0].id} never sent its last beat")
        for identifier in sorted(self.in_flight):
            self.violation(f"completion: write {identifier} never acknowledged")
        for position in range(len(self.tiles)):
            if not self.tile_done(position):
                self.violation(f"completion: tile {position} has rows never written and acknowledged")
            elif not self.released[position]:
                self.violation(f"completion: tile {position} complete but buffer "
                               f"{self.tiles[position].buffer} never returned")
        expected = reference_memory(self.tiles)
        for address in sorted(set(expected) | set(self.memory)):
            if expected.get(address) != self.memory.get(address):
                self.violation(f"content: byte {address:#x} holds {self.memory.get(address)} "
                               f"where sequential order gives {expected.get(address)}")
                break
        return self.violations


def check_trace(tiles: list[Tile], events, merge_enable: bool = True, slots: int = 48,
                a1: bool = False) -> Checker:
    checker = Checker(tiles, merge_enable, slots, a1).feed(events)
    checker.finish()
    return checker


# Untimed tracker that makes legal traces

@dataclass
class Slot:
    line: int
    tile: int
    carried: dict
    sent: bool = False
    waiting: bool = False
    wait_id: int = -1
    tail: bool = True


class Tracker:
    """Slot table with the tracker's merge, wait and stall rules but no timing.

    With a1 set, a row that must allocate and is not its tile's last row also stalls while only one slot
    is free, so that slot is kept for a last row.
    """

    def __init__(self, tiles: list[Tile], merge_enable: bool = True, slots: int = 4, a1: bool = False):
        self.tiles = tiles
        self.merge_enable = merge_enable
        self.slots = slots
        self.a1 = a1
        self.table: dict[int, Slot] = {}
        self.ready: list[int] = []
        self.rows_done = [0] * len(tiles)
        self.held = 0

    def free_count(self) -> int:
        return self.slots - len(self.table)

    def is_last(self, ref: RowRef) -> bool:
        return ref.row == self.tiles[ref.tile].rows - 1

    def hit(self, ref: RowRef):
        return next((i for i, slot in self.table.items() if slot.tail and slot.line == ref.line), None)

    def merges(self, ref: RowRef) -> bool:
        hit = self.hit(ref)
        if hit is None or not self.merge_enable:
            return False
        target = self.table[hit]
        return not target.sent and target.tile == ref.tile

    def stalls(self, ref: RowRef) -> bool:
        if self.merges(ref):
            return False
        free = self.free_count()
        return free == 0 or (self.a1 and free == 1 and not self.is_last(ref))

    def track(self, ref: RowRef) -> bool:
        """Pass the row through T2, or leave everything as it was and return False on a stall."""
        if self.stalls(ref):
            return False
        hit = self.hit(ref)
        if self.merges(ref):
            target = self.table[hit]
            if ref.half in target.carried:
                self.rows_done[ref.tile] += 1
            target.carried[ref.half] = ref
            return True
        identifier = next(i for i in range(self.slots) if i not in self.table)
        self.table[identifier] = Slot(ref.line, ref.tile, {ref.half: ref})
        if hit is None:
            self.ready.append(identifier)
        else:
            self.table[hit].tail = False
            self.table[identifier].waiting = True
            self.table[identifier].wait_id = hit
            self.held += 1
        return True

    def pick(self) -> int:
        identifier = self.ready.pop(0)
        self.table[identifier].sent = True
        return identifier

    def ack(self, identifier: int) -> Slot:
        slot = self.table.pop(identifier)
        self.rows_done[slot.tile] += len(slot.carried)
        for other_id, other in self.table.items():
            if other.waiting and other.wait_id == identifier:
                other.waiting = False
                self.ready.append(other_id)
        return slot


def simulate(tiles: list[Tile], merge_enable: bool = True, slots: int = 4, seed: int = 0,
             credits: int = EAST_CREDITS, byte_error: dict | None = None, a1: bool = False) -> list:
    """Run the tracker's rules with random timing and return the east trace, with a Held event for each
    allocation that waits.

    byte_error maps a write's send number to an amount added to its ak_bytes.
    """
    chooser = random.Random(seed)
    byte_error = byte_error or {}
    sequence = row_sequence(tiles)
    tracker = Tracker(tiles, merge_enable, slots, a1)
    draining: list[Beat] = []
    waiting_ack: dict[int, int] = {}
    owed_credits = 0
    last_tracked = [False] * len(tiles)
    returned = [False] * len(tiles)
    next_row = 0
    writes_sent = 0
    events: list = []

    while True:
        actions = []
        if next_row < len(sequence):
            actions.append("track")
        if tracker.ready and not draining:
            actions.append("pick")
        if draining and credits > 0:
            actions.append("beat")
        if owed_credits:
            actions.append("credit")
        if waiting_ack:
            actions.append("ack")
        completed = [t for t in range(len(tiles))
                     if last_tracked[t] and tracker.rows_done[t] == tiles[t].rows and not returned[t]]
        if completed:
            actions.append("release")
        if not actions:
            break
        if actions == ["track"] and tracker.stalls(sequence[next_row]):
            raise RuntimeError("untimed tracker stalled with no write outstanding")
        action = chooser.choice(actions)

        if action == "track":
            ref = sequence[next_row]
            held_before = tracker.held
            if tracker.track(ref):
                if tracker.held != held_before:
                    events.append(Held())
                if tracker.is_last(ref):
                    last_tracked[ref.tile] = True
                next_row += 1
        elif action == "pick":
            identifier = tracker.pick()
            draining = write_beats(tiles, identifier, group_of(tracker.table[identifier]))
        elif action == "beat":
            beat = draining.pop(0)
            credits -= 1
            owed_credits += 1
            events.append(beat)
            if beat.last:
                slot = tracker.table[beat.id]
                nbytes = len(slot.carried) * tiles[slot.tile].beat_bytes + byte_error.get(writes_sent, 0)
                waiting_ack[beat.id] = max(nbytes, 0) & 0xFF
                writes_sent += 1
        elif action == "credit":
            owed_credits -= 1
            credits += 1
            events.append(Credit())
        elif action == "ack":
            identifier = chooser.choice(sorted(waiting_ack))
            events.append(Ack(identifier, waiting_ack.pop(identifier)))
            tracker.ack(identifier)
        else:
            position = chooser.choice(completed)
            returned[position] = True
            events.append(Release(tiles[position].buffer))

    if next_row < len(sequence) or tracker.table:
        raise RuntimeError("untimed tracker stopped with rows or slots outstanding")
    return events


def group_of(slot: Slot) -> Group:
    refs = sorted(slot.carried.values(), key=lambda ref: ref.seq)
    return Group(-1, -1, slot.tile, {ref.half: ref for ref in refs})
