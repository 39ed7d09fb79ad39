"""Directed and random cases for the reference model and its trace checker."""

import itertools
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from ssu_model import (  # noqa: E402
    FULL_MASK, Ack, Beat, Credit, Group, Held, Release, StickyFlags, Tile, Tracker, check_trace, group_at,
    half_of, line_of, line_partitions, line_sequences, reference_memory, row_address, row_sequence, simulate,
    write_beats,
)


def tile_of(indices, buffer=0, pitch=64, base=0, mask=FULL_MASK):
    return Tile(buffer=buffer, rows=len(indices), base=base, pitch=pitch, mask=mask, indices=list(indices))


def write_events(tiles, identifier, group, ack=True, ack_bytes=None):
    beats = write_beats(tiles, identifier, group)
    events = []
    for beat in beats:
        events += [beat, Credit()]
    if ack:
        if ack_bytes is None:
            ack_bytes = len(beats) * tiles[group.tile].beat_bytes
        events.append(Ack(identifier, ack_bytes))
    return events


def serial_trace(tiles, groups):
    events = []
    for number, group in enumerate(groups):
        events += write_events(tiles, number % 4, group)
    return events


def releases(tiles):
    return [Release(tile.buffer) for tile in tiles]


def has(checker, text):
    return any(text in violation for violation in checker.violations)


# Addressing

def test_low_bits_of_base_and_pitch_are_ignored():
    assert row_address(0x7F, 0x7F, 3) == 0x100
    assert line_of(0x100) == 2 and half_of(0x100) == 0


def test_address_wraps_at_48_bits():
    address = row_address((1 << 48) - 64, 64, 2)
    assert address == 64
    assert line_of(address) == 0 and half_of(address) == 1


def test_address_matches_byte_arithmetic():
    chooser = random.Random(1)
    for _ in range(500):
        base = chooser.getrandbits(48)
        pitch = chooser.getrandbits(32)
        index = chooser.getrandbits(32)
        expected = ((base & ~0x3F) + index * (pitch & ~0x3F)) % (1 << 48)
        assert row_address(base, pitch, index) == expected


def test_reference_memory_applies_masks_in_order():
    first = tile_of([6], buffer=0, mask=0x0F)
    second = tile_of([6], buffer=1, mask=0x3C)
    memory = reference_memory([first, second])
    assert memory[384] == first.data[0][0]
    assert memory[385] == first.data[0][1]
    assert memory[386] == second.data[0][2]
    assert memory[389] == second.data[0][5]
    assert 390 not in memory


# Merge and replace while the drain picks (pitch 64: index 6 is line 3 half 0, 7 is line 3 half 1, 9 is line 4 half 1)

RACE_CASES = {
    (6, 6, 7): 4,
    (6, 7, 6): 4,
    (6, 9, 7): 2,
}


@pytest.mark.parametrize("indices", list(RACE_CASES))
def test_every_legal_split_is_accepted(indices):
    tiles = [tile_of(indices)]
    lines = line_sequences(tiles)
    per_line = [list(line_partitions(sequence)) for sequence in lines.values()]
    assert len(list(itertools.product(*per_line))) == RACE_CASES[indices]
    for choice in itertools.product(*per_line):
        groups = [group for partition in choice for group in partition]
        checker = check_trace(tiles, serial_trace(tiles, groups) + releases(tiles))
        assert checker.violations == []


@pytest.mark.parametrize("indices", list(RACE_CASES))
def test_merged_split_rejected_when_merging_is_off(indices):
    tiles = [tile_of(indices)]
    lines = line_sequences(tiles)
    single = [group for sequence in lines.values() for group in next(line_partitions(sequence, False))]
    assert check_trace(tiles, serial_trace(tiles, single) + releases(tiles), merge_enable=False).violations == []

    merged = [group_at(sequence, 0, len(sequence)) for sequence in lines.values()]
    checker = check_trace(tiles, serial_trace(tiles, merged) + releases(tiles), merge_enable=False)
    assert checker.violations


def test_lost_merge_after_the_drain_read_is_reported():
    # 6, 6, 7: the write carries r1 alone and r2 is never written
    tiles = [tile_of([6, 6, 7])]
    refs = line_sequences(tiles)[3]
    events = serial_trace(tiles, [Group(-1, -1, 0, {0: refs[1]})]) + releases(tiles)
    checker = check_trace(tiles, events)
    assert has(checker, "release: buffer 0 returned before")
    assert has(checker, "completion: tile 0 has rows never written")
    assert has(checker, "content:")


def test_lost_replace_after_the_drain_read_is_reported():
    # 6, 7, 6: the write carries r0 and r1, so the line keeps r0 where r2 belongs
    tiles = [tile_of([6, 7, 6])]
    refs = line_sequences(tiles)[3]
    events = serial_trace(tiles, [Group(-1, -1, 0, {0: refs[0], 1: refs[1]})]) + releases(tiles)
    checker = check_trace(tiles, events)
    assert has(checker, "content: byte 0x180")
    assert has(checker, "release:")


def test_lost_merge_on_a_second_line_is_reported():
    tiles = [tile_of([6, 9, 7])]
    lines = line_sequences(tiles)
    groups = [Group(-1, -1, 0, {0: lines[3][0]}), group_at(lines[4], 0, 1)]
    checker = check_trace(tiles, serial_trace(tiles, groups) + releases(tiles))
    assert has(checker, "completion: tile 0 has rows never written")


# Line order

def test_wrong_order_is_reported():
    tiles = [tile_of([6, 9, 6])]
    lines = line_sequences(tiles)
    late, early = group_at(lines[3], 1, 2), group_at(lines[3], 0, 1)
    events = serial_trace(tiles, [late, group_at(lines[4], 0, 1), early]) + releases(tiles)

    checker = check_trace(tiles, events, merge_enable=False)
    assert has(checker, "line order: write 0 to line 0x3 carries tile 0 row 2, ahead of")

    # with merging the first write is a legal merge of r0 and r2, and r0 then comes too late
    checker = check_trace(tiles, events, merge_enable=True)
    assert has(checker, "line order: write 2 to line 0x3 carries tile 0 row 0, behind")


def test_second_write_in_flight_to_one_line_is_reported():
    tiles = [tile_of([6, 6])]
    sequence = line_sequences(tiles)[3]
    events = write_events(tiles, 0, group_at(sequence, 0, 1), ack=False)
    events += write_events(tiles, 1, group_at(sequence, 1, 2))
    events += [Ack(0, 64)] + releases(tiles)
    checker = check_trace(tiles, events)
    assert has(checker, "line order: write 1 to line 0x3 sent while write 0")


def test_interleaved_beats_are_reported():
    tiles = [tile_of([6, 7, 8, 9])]
    lines = line_sequences(tiles)
    first = write_beats(tiles, 0, group_at(lines[3], 0, 2))
    second = write_beats(tiles, 1, group_at(lines[4], 0, 2))
    events = [first[0], second[0], second[1], first[1]]
    checker = check_trace(tiles, events)
    assert has(checker, "starts before write 0 sent its last beat")


# Tile completion and byte sums

def test_zero_mask_tile_completes_on_rows():
    tiles = [tile_of([6, 9, 6, 12], mask=0)]
    events = simulate(tiles, seed=3)
    checker = check_trace(tiles, events)
    assert checker.violations == []
    assert checker.flags.zero_mask
    assert checker.flags.byte_mismatch == set()
    assert checker.memory == {}


def test_zero_mask_release_before_acknowledge_is_reported():
    tiles = [tile_of([6, 9], mask=0)]
    lines = line_sequences(tiles)
    events = write_events(tiles, 0, group_at(lines[3], 0, 1), ack=False)
    events += write_events(tiles, 1, group_at(lines[4], 0, 1), ack=False)
    events += [Release(0), Ack(0, 0), Ack(1, 0)]
    checker = check_trace(tiles, events)
    assert has(checker, "release: buffer 0 returned before")


@pytest.mark.parametrize("error", [+1, -1, +64, -64])
def test_wrong_ack_bytes_flag_the_tile_and_keep_row_completion(error):
    tiles = [tile_of([6, 9, 12], buffer=0), tile_of([14, 16], buffer=1)]
    events = simulate(tiles, seed=5, byte_error={0: error})
    first_write = next(event for event in events if isinstance(event, Beat) and event.last)
    tile = 0 if line_of(first_write.address) in (3, 4, 6) else 1
    checker = check_trace(tiles, events)
    assert checker.violations == []
    assert checker.flags.byte_mismatch == {tile}


def test_high_ack_bytes_cannot_release_early():
    # the first acknowledge alone covers the tile's byte total, but a row is still unwritten
    tiles = [tile_of([6, 9])]
    lines = line_sequences(tiles)
    events = write_events(tiles, 0, group_at(lines[3], 0, 1), ack_bytes=128)
    events += [Release(0)] + write_events(tiles, 1, group_at(lines[4], 0, 1))
    checker = check_trace(tiles, events)
    assert has(checker, "release: buffer 0 returned before")


def test_two_tiles_completing_together_both_return():
    tiles = [tile_of([6], buffer=0), tile_of([9], buffer=1)]
    lines = line_sequences(tiles)
    events = write_events(tiles, 0, group_at(lines[3], 0, 1), ack=False)
    events += write_events(tiles, 1, group_at(lines[4], 0, 1), ack=False)
    events += [Ack(1, 64), Ack(0, 64)]
    assert check_trace(tiles, events + [Release(1), Release(0)]).violations == []

    checker = check_trace(tiles, events + [Release(1)])
    assert has(checker, "completion: tile 0 complete but buffer 0 never returned")


def test_release_of_an_idle_buffer_is_reported():
    tiles = [tile_of([6])]
    events = serial_trace(tiles, [group_at(line_sequences(tiles)[3], 0, 1)]) + [Release(0), Release(2)]
    assert has(check_trace(tiles, events), "buffer 2 returned but it holds no tile")


# Credits and acknowledges

def test_beat_without_credit_is_reported():
    # 32 rows on 32 lines use every credit, and the store path returns none
    tiles = [tile_of(list(range(0, 64, 2)))]
    lines = line_sequences(tiles)
    events = []
    for identifier, sequence in enumerate(lines.values()):
        events += write_beats(tiles, identifier, group_at(sequence, 0, 1))
    assert len(events) == 32
    assert not has(check_trace(tiles, events), "credit:")
    extra = write_beats(tiles, 40, Group(-1, -1, 0, {0: lines[0][0]}))
    checker = check_trace(tiles, events + extra)
    assert has(checker, "credit: beat of write 40 sent with no east credit")


def test_extra_credit_is_dropped_and_flagged():
    tiles = [tile_of([6])]
    events = [Credit()] + serial_trace(tiles, [group_at(line_sequences(tiles)[3], 0, 1)]) + releases(tiles)
    checker = check_trace(tiles, events)
    assert checker.violations == []
    assert checker.flags.credit_overflow
    assert checker.credits == 32


def test_unknown_ack_is_flagged_and_ignored():
    tiles = [tile_of([6, 6])]
    sequence = line_sequences(tiles)[3]
    events = write_events(tiles, 0, group_at(sequence, 0, 1), ack=False)
    events += [Ack(5, 64)]
    events += write_events(tiles, 1, group_at(sequence, 1, 2))
    checker = check_trace(tiles, events + [Ack(0, 64), Release(0)])
    assert checker.flags.unknown_ack
    assert has(checker, "line order: write 1 to line 0x3 sent while write 0")


# Random traces from the untimed tracker

def random_tiles(chooser):
    tiles = []
    for buffer in range(chooser.randint(1, 4)):
        rows = chooser.randint(1, 12)
        mask = chooser.choice([FULL_MASK, 0, 0xFF, chooser.getrandbits(64)])
        pitch = chooser.choice([64, 128, 64 * 3 + 17])
        indices = [chooser.randrange(10) for _ in range(rows)]
        tiles.append(Tile(buffer, rows, chooser.choice([0, 0x1000 + 0x2A]), pitch, mask, indices))
    return tiles


@pytest.mark.parametrize("seed", range(150))
def test_random_legal_traces_pass(seed):
    chooser = random.Random(seed)
    tiles = random_tiles(chooser)
    merge = chooser.random() < 0.7
    events = simulate(tiles, merge, slots=chooser.randint(1, 6), seed=seed, credits=chooser.randint(1, 4))
    checker = check_trace(tiles, events, merge)
    assert checker.violations == []
    assert checker.memory == reference_memory(tiles)
    assert checker.flags.byte_mismatch == set()


@pytest.mark.parametrize("seed", range(40))
def test_swapped_writes_on_one_line_fail(seed):
    chooser = random.Random(1000 + seed)
    tiles = [Tile(0, 8, 0, 64, FULL_MASK, [chooser.randrange(4) for _ in range(8)])]
    events = simulate(tiles, merge_enable=False, slots=3, seed=seed)
    beats = [event for event in events if isinstance(event, Beat)]
    by_line = {}
    for position, beat in enumerate(beats):
        by_line.setdefault(line_of(beat.address), []).append(position)
    line = max(by_line, key=lambda key: len(by_line[key]))
    if len(by_line[line]) < 2:
        pytest.skip("no line with two writes")
    first, second = by_line[line][0], by_line[line][1]
    if beats[first].data == beats[second].data:
        pytest.skip("both writes carry equal data")
    swapped = list(events)
    where_first, where_second = swapped.index(beats[first]), swapped.index(beats[second])
    swapped[where_first], swapped[where_second] = beats[second], beats[first]
    assert has(check_trace(tiles, swapped, merge_enable=False), "line order")


# A1 stall rule (pitch 64: index 2k is half 0 of line k)

def tracker_for(indices, slots, a1, merge_enable=True):
    tiles = [tile_of(indices)]
    return Tracker(tiles, merge_enable, slots, a1), row_sequence(tiles)


def test_a1_keeps_the_last_free_slot_for_a_last_row():
    tracker, rows = tracker_for([0, 2, 4, 6], slots=3, a1=True)
    assert tracker.track(rows[0]) and tracker.track(rows[1])
    assert tracker.free_count() == 1
    assert not tracker.track(rows[2])
    assert tracker.free_count() == 1 and len(tracker.ready) == 2

    tracker, rows = tracker_for([0, 2, 4], slots=3, a1=True)
    assert tracker.track(rows[0]) and tracker.track(rows[1])
    assert tracker.track(rows[2])
    assert tracker.free_count() == 0


def test_a0_gives_the_last_free_slot_to_any_row():
    tracker, rows = tracker_for([0, 2, 4, 6], slots=3, a1=False)
    assert all(tracker.track(row) for row in rows[:3])
    assert tracker.free_count() == 0
    assert not tracker.track(rows[3])


def test_a1_stall_ends_when_a_slot_frees():
    tracker, rows = tracker_for([0, 2, 4, 6], slots=3, a1=True)
    tracker.track(rows[0])
    tracker.track(rows[1])
    assert not tracker.track(rows[2])
    tracker.ack(tracker.pick())
    assert tracker.track(rows[2])
    assert tracker.free_count() == 1
    assert tracker.track(rows[3])


def test_a1_merge_passes_with_one_slot_free():
    # r2 joins r0's open write in half 1 and needs no slot
    tracker, rows = tracker_for([0, 2, 1, 4, 6], slots=3, a1=True)
    tracker.track(rows[0])
    tracker.track(rows[1])
    assert tracker.track(rows[2])
    assert tracker.free_count() == 1
    assert not tracker.track(rows[3])


def test_a1_held_row_stalls_on_the_last_free_slot():
    # with merging off r1 must allocate a write waiting on r0's, and it is not the last row
    tracker, rows = tracker_for([0, 0, 2], slots=2, a1=True, merge_enable=False)
    tracker.track(rows[0])
    assert not tracker.track(rows[1])
    assert tracker.held == 0
    tracker, rows = tracker_for([0, 0], slots=2, a1=True, merge_enable=False)
    tracker.track(rows[0])
    assert tracker.track(rows[1])
    assert tracker.held == 1


def test_a1_needs_two_slots_for_a_tile_of_two_rows():
    tiles = [tile_of([0, 2])]
    assert simulate(tiles, slots=1, seed=0)
    with pytest.raises(RuntimeError, match="stalled with no write outstanding"):
        simulate(tiles, slots=1, seed=0, a1=True)


@pytest.mark.parametrize("seed", range(60))
def test_random_a1_traces_pass(seed):
    chooser = random.Random(seed)
    tiles = random_tiles(chooser)
    merge = chooser.random() < 0.7
    events = simulate(tiles, merge, slots=chooser.randint(2, 6), seed=seed, credits=chooser.randint(1, 4), a1=True)
    checker = check_trace(tiles, events, merge, a1=True)
    assert checker.violations == []
    assert checker.memory == reference_memory(tiles)
    held = sum(isinstance(event, Held) for event in events)
    assert checker.held == held
    assert checker.flags.held == (held > 0)
    assert checker.flags.status() >> 4 == int(held > 0)


# A1 held flag (STATUS bit 4)

def test_held_event_sets_status_bit_4_in_a1_only():
    tiles = [tile_of([0, 0])]
    events = simulate(tiles, merge_enable=False, slots=2, seed=0)
    assert any(isinstance(event, Held) for event in events)
    assert check_trace(tiles, events, merge_enable=False, a1=True).flags.status() == 0x10
    a0 = check_trace(tiles, events, merge_enable=False)
    assert a0.held == 1
    assert a0.flags.status() == 0


def test_held_flag_is_sticky_and_cleared():
    flags = StickyFlags(a1=True)
    assert flags.edge() == 0
    assert flags.edge({"held"}) == 0x10
    assert flags.edge() == 0x10
    assert flags.edge(clear=True) == 0
    assert flags.edge() == 0


def test_held_event_wins_over_a_clear_in_the_same_cycle():
    flags = StickyFlags(a1=True)
    flags.edge({"held", "unknown_ack"})
    assert flags.edge({"held"}, clear=True) == 0x10
    assert flags.edge() == 0x10
    assert flags.edge(clear=True) == 0


def test_held_flag_cleared_by_core_reset():
    flags = StickyFlags(a1=True)
    flags.edge({"held"})
    assert flags.edge({"held"}, reset=True) == 0


def test_a0_status_bit_4_reads_0():
    flags = StickyFlags(a1=False)
    assert flags.edge({"held", "zero_mask"}) == 0x04
    assert flags.edge({"held"}, clear=True) == 0
