"""Reference model tests"""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import (  # noqa: E402
    ADDRESS_HARMONIC,
    ADDRESS_ID,
    ADDRESS_LANE_BASE,
    ADDRESS_LANE_STRIDE,
    ADDRESS_LATE_KICKS,
    ADDRESS_LATENCY,
    ADDRESS_RELOCKS,
    ADDRESS_SKID_DROPS,
    ADDRESS_STATUS,
    ADDRESS_TABLE_BASE,
    KICK_MAX,
    KICK_MIN,
    STATUS_H_PROGRAMMED,
    STATUS_LATE_KICK,
    STATUS_LOCKED,
    STATUS_RELOCK,
    STATUS_SKID_OVERFLOW,
    STATUS_SWEEP_BUSY,
    SWEEP_GUARD,
    Bucket,
    BunchFeedbackModel,
    Lane,
    Response,
    build_table,
    decode_entry,
    encode_entry,
    fill_rule_check,
    msample_per_second,
    pack_kicks,
    pack_samples,
    round_shift,
    saturate,
    schedule,
    unpack_kicks,
    unpack_samples,
)


def report(message):
    print(f"  {message}", flush=True)


class Ring:
    def __init__(self, harmonic, first_bucket=0, seed=7):
        self.harmonic = harmonic
        self.bucket = first_bucket
        self.random = random.Random(seed)

    def group(self):
        buckets = [(self.bucket + k) % self.harmonic for k in range(4)]
        self.bucket = (self.bucket + 4) % self.harmonic

        # keep samples nonzero so every history write shows
        samples = [self.random.randint(1, 2047) * self.random.choice((1, -1)) for _ in buckets]
        return samples, buckets[0] == 0


def full_bunches(harmonic, limit_to_rule=False):
    bunches = {}
    counts = [0] * 4
    for bucket in range(harmonic):
        bank = bucket % 4
        if limit_to_rule and counts[bank] >= harmonic // 4:
            continue
        counts[bank] += 1
        bunches[bucket] = encode_entry(bucket // 4, bank)
    return bunches


def load_table(model, table):
    for row, entries in enumerate(table):
        assert model.write(ADDRESS_TABLE_BASE + 8 * row, entries[0] | entries[1] << 16) is Response.OKAY
        assert model.write(ADDRESS_TABLE_BASE + 8 * row + 4, entries[2] | entries[3] << 16) is Response.OKAY


def lane_address(lane, offset):
    return ADDRESS_LANE_BASE + ADDRESS_LANE_STRIDE * lane + 4 * offset


def set_identity(model):
    for lane in range(4):
        for coef_set in range(4):
            assert model.write(lane_address(lane, 8 * coef_set), 1) is Response.OKAY
            assert model.write(lane_address(lane, 32 + coef_set), 1) is Response.OKAY


def started(harmonic, latency=16, table=None):
    model = BunchFeedbackModel()
    model.set_config_reset(False)
    model.set_datapath_reset(False)

    # pass edges R and R+1, so the next step is R+2 with row 0
    model.idle(2)
    assert model.write(ADDRESS_HARMONIC, harmonic) is Response.OKAY
    assert model.write(ADDRESS_LATENCY, latency) is Response.OKAY
    set_identity(model)
    if table is not None:
        load_table(model, table)
    return model


def run(model, ring, cycles, sent, outputs, markers=True, valid=True):
    for _ in range(cycles):
        samples, marker = ring.group()
        edge = model.edge
        sent[edge] = (samples, valid)
        outputs[edge] = model.step(samples, valid, marker and markers)


def step_into(model, outputs, samples, rev):
    edge = model.edge
    outputs[edge] = model.step(samples, True, rev)
    return edge


def read(model, address):
    response, value = model.read(address)
    assert response is Response.OKAY
    return value


def all_histories_zero(model):
    return all(word == [0] * 8 for lane in model.lanes for word in lane.history)


# arithmetic
def test_rounding():
    report("round half up by arithmetic shift")
    assert round_shift(7, 0) == 7
    assert round_shift(-7, 0) == -7
    assert round_shift(5, 1) == 3
    assert round_shift(-5, 1) == -2
    assert round_shift(6, 2) == 2
    assert round_shift(-6, 2) == -1
    assert round_shift(-10, 2) == -2
    assert round_shift(-11, 2) == -3
    assert round_shift(1 << 40, 31) == 512


def test_saturation_and_drive():
    report("saturate at 8191 and -8192")
    assert saturate(8191) == KICK_MAX == 8191
    assert saturate(8192) == 8191
    assert saturate(-8192) == KICK_MIN == -8192
    assert saturate(-8193) == -8192

    # drive the largest products through a lane
    lane = Lane()
    lane.coefficients[0] = [32767] * 8
    lane.gains[0] = 32767
    for _ in range(8):
        assert lane.process(3, 2047, 0, 1) == 8191
    assert lane.process(3, -2048, 0, 1) == 8191
    lane.coefficients[1] = [-32768] * 8
    lane.gains[1] = 32767
    assert lane.process(3, 2047, 1, 1) == -8192

    # largest product is 2^44: shift 31 rounds it to 8192, then saturation
    lane = Lane()
    lane.coefficients[3] = [-32768] * 8
    lane.gains[3] = 32767
    lane.shift = 31
    for _ in range(8):
        kick = lane.process(9, -2048, 3, 1)
    assert kick == 8191
    lane.gains[3] = -32768
    assert lane.process(9, -2048, 3, 1) == -8192
    lane.shift = 30
    assert lane.process(9, -2048, 3, 1) == -8192

    report("drive 0 gives zero and still shifts the history")
    lane = Lane()
    lane.coefficients[2] = [1, 2, 3, 4, 5, 6, 7, 8]
    lane.gains[2] = 3
    lane.shift = 2
    assert lane.process(5, 10, 2, 1) == 8
    assert lane.process(5, -20, 2, 0) == 0
    assert lane.history[5][:3] == [-20, 10, 0]
    assert lane.process(5, 30, 2, 1) == 15
    assert lane.history[5] == [30, -20, 10, 0, 0, 0, 0, 0]


def test_lane_registers_end_to_end():
    report("coefficients, gain and shift through the register map")
    harmonic = 64
    bunches = {bucket: encode_entry(bucket // 4, bucket % 4, coef_set=1) for bucket in range(harmonic)}
    model = started(harmonic, table=build_table(harmonic, bunches))
    for tap, value in enumerate([1, -2, 3, -4, 5, -6, 7, -8]):
        assert model.write(lane_address(2, 8 + tap), value & 0xFFFF) is Response.OKAY
    assert model.write(lane_address(2, 33), 0xFFFFFFFD) is Response.OKAY
    assert model.write(lane_address(2, 36), 1) is Response.OKAY
    assert read(model, lane_address(2, 33)) == 0xFFFD
    assert read(model, lane_address(2, 15)) == 0xFFF8

    # lock, then wait for the guard to end on a turn boundary
    model.step([0] * 4, True, True)
    first = model.last_group.edge
    while model.edge < first + SWEEP_GUARD or model.next_row % 16:
        model.step([0] * 4, True, model.next_row % 16 == 0)

    # send bucket 2 a sample on each of three turns
    outputs = {}
    for sample in (100, -50, 7):
        for row in range(16):
            samples = [0, 0, sample if row == 0 else 0, 0]
            edge = step_into(model, outputs, samples, row == 0)
    last = edge
    for _ in range(20):
        step_into(model, outputs, [0] * 4, model.next_row % 16 == 0)

    # expect q = -150, 375, then acc = 407, p = -1221, q = (-1221 + 1) >> 1 = -610
    kicks = [outputs[last - 15 - 16 * turn + 16].kicks[2] for turn in (2, 1, 0)]
    report(f"bucket 2 kicks {kicks}")
    assert kicks == [-150, 375, -610]
    assert model.lanes[2].history[0] == [0, 0, 7, -50, 100, 0, 0, 0]


def test_release_and_kick_values():
    report("kicks of edge E appear after E+L with kick_valid from smp_valid")
    harmonic = 64
    for latency in (14, 17, 20):
        model = started(harmonic, latency, build_table(harmonic, full_bunches(harmonic)))
        ring = Ring(harmonic)
        sent, outputs = {}, {}
        run(model, ring, SWEEP_GUARD + 40, sent, outputs)
        for cycle in range(60):
            run(model, ring, 1, sent, outputs, valid=cycle % 3 != 0)
        first_eligible = min(sent) + SWEEP_GUARD
        checked = 0
        for edge, output in outputs.items():
            group = edge - latency
            if group < min(sent):
                assert output.kicks == (0, 0, 0, 0) and not output.valid
                continue
            samples, valid = sent[group]
            assert output.valid == valid
            if group >= first_eligible and valid:
                assert list(output.kicks) == samples
                checked += 1
            else:
                assert output.kicks == (0, 0, 0, 0)
        report(f"L = {latency}: {checked} groups matched")
        assert checked > 60


# fill rule
@pytest.mark.parametrize(
    "harmonic, broken",
    [(64, ()), (65, (0,)), (66, (0, 1)), (1001, (0,)), (2046, (0, 1)), (2048, ())],
)
def test_fill_rule(harmonic, broken):
    full = fill_rule_check(build_table(harmonic, full_bunches(harmonic)), harmonic)
    report(f"h = {harmonic}: limit {full.limit}, bunches {full.bunches_by_bank}, broken {full.broken_banks}")
    assert full.broken_banks == broken
    assert sum(full.entries_by_bank) == 4 * harmonic

    # keep each bank within floor(h/4)
    legal = fill_rule_check(build_table(harmonic, full_bunches(harmonic, limit_to_rule=True)), harmonic)
    assert legal.passed
    assert max(legal.bunches_by_bank) == harmonic // 4


def test_fill_overload_flag_h65():
    report("h = 65 fully filled: bank 0 overloaded, drops or late kicks")
    harmonic = 65
    model = started(harmonic, table=build_table(harmonic, full_bunches(harmonic)))
    ring = Ring(harmonic)
    sent, outputs = {}, {}
    run(model, ring, harmonic - 1, sent, outputs)
    assert read(model, ADDRESS_STATUS) >> 12 == 0
    run(model, ring, 1, sent, outputs)
    assert read(model, ADDRESS_STATUS) >> 12 == 0b0001

    # clear, then let a HARMONIC write cut the next pass
    assert model.write(ADDRESS_STATUS, 0xF000) is Response.OKAY
    run(model, ring, 30, sent, outputs)
    assert model.write(ADDRESS_HARMONIC, harmonic) is Response.OKAY
    run(model, ring, harmonic - 30, sent, outputs)
    assert read(model, ADDRESS_STATUS) >> 12 == 0
    run(model, ring, harmonic, sent, outputs)
    assert read(model, ADDRESS_STATUS) >> 12 == 0b0001

    # measure the loss once locked and past the guard
    run(model, ring, SWEEP_GUARD + 20 * harmonic, sent, outputs)
    drops = read(model, ADDRESS_SKID_DROPS)
    late = read(model, ADDRESS_LATE_KICKS)
    report(f"h = 65: {drops} skid drops, {late} late kicks")
    assert drops + late > 0

    report("h = 66 and h = 64 fully filled")
    for harmonic, expected in ((66, 0b0011), (64, 0)):
        model = started(harmonic, table=build_table(harmonic, full_bunches(harmonic)))
        run(model, Ring(harmonic), 2 * harmonic, {}, {})
        assert read(model, ADDRESS_STATUS) >> 12 == expected


# scheduler
def bucket(group_edge, position, bank, index=0):
    return Bucket(group_edge, position, position + 1, decode_entry(encode_entry(index, bank)))


def test_schedule_conflicts():
    report("two buckets in one bank: lower sample first")
    grants, skid, dropped = schedule([], [bucket(5, 0, 1), bucket(5, 1, 1), bucket(5, 2, 2)])
    assert grants[1].position == 0 and grants[2].position == 2
    assert [entry.position for entry in skid] == [1] and dropped == []

    report("skid entry beats a new bucket")
    grants, skid, dropped = schedule(skid, [bucket(6, 0, 1), bucket(6, 1, 3)])
    assert grants[1].group_edge == 5 and grants[3].group_edge == 6
    assert [(entry.group_edge, entry.position) for entry in skid] == [(6, 0)]

    report("more than four left over: newest dropped")
    old = [bucket(1, position, 0) for position in range(3)]
    grants, skid, dropped = schedule(old, [bucket(2, position, 0) for position in range(4)])
    assert (grants[0].group_edge, grants[0].position) == (1, 0)
    assert [(entry.group_edge, entry.position) for entry in skid] == [(1, 1), (1, 2), (2, 0), (2, 1)]
    assert [(entry.group_edge, entry.position) for entry in dropped] == [(2, 2), (2, 3)]


def conflict_table(harmonic):
    table = [[0] * 4 for _ in range(harmonic)]
    table[10] = [encode_entry(1 + position, 0) for position in range(4)]
    table[11] = [encode_entry(5 + position, 0) for position in range(4)]
    return table


def conflict_run(latency):
    harmonic = 64
    model = started(harmonic, latency, conflict_table(harmonic))
    ring = Ring(harmonic)
    sent, outputs = {}, {}
    run(model, ring, SWEEP_GUARD, sent, outputs)

    # clear what the partial pass counted, then run one pass from row 0
    while model.next_row != 0:
        run(model, ring, 1, sent, outputs)
    for address in (ADDRESS_STATUS, ADDRESS_SKID_DROPS, ADDRESS_LATE_KICKS):
        assert model.write(address, 0xFFFFFFFF) is Response.OKAY
    start = model.edge
    run(model, ring, harmonic + 5, sent, outputs)
    row10 = start + 10
    return model, sent, outputs, row10


def test_skid_overflow_and_counters():
    report("rows 10 and 11 all in bank 0 at L = 20")
    model, sent, outputs, row10 = conflict_run(20)
    assert read(model, ADDRESS_SKID_DROPS) == 2
    assert read(model, ADDRESS_LATE_KICKS) == 0
    assert read(model, ADDRESS_STATUS) & STATUS_SKID_OVERFLOW
    assert list(outputs[row10 + 20].kicks) == sent[row10][0]
    assert list(outputs[row10 + 21].kicks) == sent[row10 + 1][0][:2] + [0, 0]

    report("write-1-to-clear and counter clear")
    assert model.write(ADDRESS_STATUS, STATUS_LATE_KICK) is Response.OKAY
    assert read(model, ADDRESS_STATUS) & STATUS_SKID_OVERFLOW
    assert model.write(ADDRESS_STATUS, STATUS_SKID_OVERFLOW) is Response.OKAY
    assert not read(model, ADDRESS_STATUS) & STATUS_SKID_OVERFLOW
    assert model.write(ADDRESS_SKID_DROPS, 0) is Response.OKAY
    assert read(model, ADDRESS_SKID_DROPS) == 0

    report("counters saturate at 0xFFFF")
    model.skid_drops = 0xFFFE
    run(model, Ring(64, model.next_row * 4 % 64), 64, {}, {})
    assert read(model, ADDRESS_SKID_DROPS) == 0xFFFF


@pytest.mark.parametrize("latency", range(14, 21))
def test_late_kicks(latency):
    model, sent, outputs, row10 = conflict_run(latency)

    # waits in cycles: row 10 gets 0 1 2 3, row 11 kept samples get 3 4
    late_row10 = [wait > latency - 14 for wait in (0, 1, 2, 3)]
    late_row11 = [wait > latency - 14 for wait in (3, 4)]
    expected = sum(late_row10) + sum(late_row11)
    report(f"L = {latency}: {expected} late kicks expected")
    assert read(model, ADDRESS_LATE_KICKS) == expected
    assert bool(read(model, ADDRESS_STATUS) & STATUS_LATE_KICK) == (expected > 0)

    # zero kick for a late bucket, history written all the same
    kicks = outputs[row10 + latency].kicks
    samples = sent[row10][0]
    assert list(kicks) == [0 if late else sample for late, sample in zip(late_row10, samples)]
    for position in range(4):
        assert model.lanes[0].history[1 + position][0] == samples[position]
    kicks = outputs[row10 + 1 + latency].kicks
    samples = sent[row10 + 1][0]
    assert list(kicks) == [0 if late else sample for late, sample in zip(late_row11, samples[:2])] + [0, 0]


# lock and relock
def test_lock_relock_h1001():
    harmonic = 1001
    table = build_table(harmonic, full_bunches(harmonic, limit_to_rule=True))
    model = started(harmonic, table=table)

    # start the capture so the first marker is off row 0
    ring = Ring(harmonic, first_bucket=400)
    sent, outputs = {}, {}
    relocks = []
    locks = []
    for _ in range(3 * harmonic):
        run(model, ring, 1, sent, outputs)
        if model.last_group.relocking_marker:
            relocks.append(model.last_group.edge)
        if model.last_group.consistent_marker:
            locks.append(model.last_group.edge)
    start = min(sent)
    report(f"relock at group {relocks[0] - start}, consistent markers at {[edge - start for edge in locks]}")
    assert relocks == [start + 901]
    assert locks == [start + 901 + harmonic, start + 901 + 2 * harmonic]
    assert read(model, ADDRESS_RELOCKS) == 1
    assert read(model, ADDRESS_STATUS) & (STATUS_LOCKED | STATUS_RELOCK) == STATUS_LOCKED | STATUS_RELOCK

    # kicks only from the group after the lock, then every filled bucket
    lock_edge = locks[0]
    for edge, output in outputs.items():
        group = edge - 16
        if group < start:
            continue
        if group <= lock_edge:
            assert output.kicks == (0, 0, 0, 0)
            continue
        buckets = [(400 + 4 * (group - start) + k) % harmonic for k in range(4)]
        expected = [0 if bucket == 1000 else sample for bucket, sample in zip(buckets, sent[group][0])]
        assert list(output.kicks) == expected
    assert read(model, ADDRESS_SKID_DROPS) == 0 and read(model, ADDRESS_LATE_KICKS) == 0

    report("misplaced marker relocks and the next real markers lock again")
    samples, _ = ring.group()
    model.step(samples, True, True)
    assert model.last_group.relocking_marker and not model.locked
    assert read(model, ADDRESS_RELOCKS) == 2
    markers = []
    for _ in range(2 * harmonic):
        run(model, ring, 1, sent, outputs)
        if model.last_group.relocking_marker or model.last_group.consistent_marker:
            markers.append(model.last_group.consistent_marker)
    assert markers == [False, True]
    assert model.locked and read(model, ADDRESS_RELOCKS) == 3


def test_lock_h2046_second_row():
    report("h = 2046: relock, then consistent marker on row 1023")
    harmonic = 2046
    model = started(harmonic, table=build_table(harmonic, full_bunches(harmonic, limit_to_rule=True)))
    ring = Ring(harmonic, first_bucket=2)
    markers = []
    for _ in range(1600):
        run(model, ring, 1, {}, {})
        if model.last_group.relocking_marker or model.last_group.consistent_marker:
            markers.append((model.last_group.row, model.last_group.consistent_marker))
    assert markers == [(0, False), (1023, True)]
    assert model.locked


def test_unprogrammed_harmonic_relocks():
    report("markers relock while HARMONIC is not programmed")
    model = BunchFeedbackModel()
    model.set_config_reset(False)
    model.set_datapath_reset(False)
    model.idle(2)
    assert not read(model, ADDRESS_STATUS) & STATUS_H_PROGRAMMED
    model.step([0] * 4, True, True)
    assert model.last_group.relocking_marker
    assert read(model, ADDRESS_RELOCKS) == 1


def test_r1_datapath_reset_mid_traffic():
    report("h = 1001 locked traffic, then a datapath reset")
    harmonic = 1001
    model = started(harmonic, table=build_table(harmonic, full_bunches(harmonic, limit_to_rule=True)))
    ring = Ring(harmonic)
    sent, outputs = {}, {}
    run(model, ring, SWEEP_GUARD + 300, sent, outputs)
    assert model.locked and not all_histories_zero(model)

    # hold the reset input low for 8 edges
    model.set_datapath_reset(True)
    assert_edge = model.edge
    run(model, ring, 8, sent, outputs)
    assert outputs[assert_edge].defined and not outputs[assert_edge + 1].defined
    model.set_datapath_reset(False)
    release_edge = model.edge
    first_taken = release_edge + 2
    assert ring.bucket != 0
    report(f"reset input low before edge {assert_edge}, high before edge {release_edge}")

    # step to the consistent marker and look at the histories there
    lock_edge = None
    while lock_edge is None:
        run(model, ring, 1, sent, outputs)
        if model.last_group is not None and model.last_group.consistent_marker:
            lock_edge = model.last_group.edge
            assert all_histories_zero(model)
    assert read(model, ADDRESS_RELOCKS) == 1
    report(f"locked by group {lock_edge - first_taken} after the reset, no history written before")
    run(model, ring, 100, sent, outputs)

    # zero and invalid until R+2+L, then zero kicks with kick_valid up to the lock
    for edge in range(assert_edge + 2, first_taken + 16):
        assert outputs[edge].kicks == (0, 0, 0, 0) and not outputs[edge].valid
    for group in range(first_taken, lock_edge + 1):
        assert outputs[group + 16].kicks == (0, 0, 0, 0) and outputs[group + 16].valid
    assert any(outputs[lock_edge + 1 + 16].kicks)
    assert not all_histories_zero(model)


def test_sweep_guard_and_reset_release():
    report("first group at R+2 gets row 0, guard of 520 groups")
    harmonic = 64
    model = BunchFeedbackModel()
    model.set_config_reset(False)
    model.set_datapath_reset(False)
    ring = Ring(harmonic, first_bucket=56)
    sent, outputs = {}, {}
    run(model, ring, 2, sent, outputs)
    assert model.write(ADDRESS_HARMONIC, harmonic) is Response.OKAY
    set_identity(model)
    load_table(model, build_table(harmonic, full_bunches(harmonic)))
    assert read(model, ADDRESS_STATUS) & STATUS_SWEEP_BUSY
    run(model, ring, 1, sent, outputs)
    first_taken = model.last_group.edge
    assert first_taken == 2 and model.last_group.row == 0
    run(model, ring, SWEEP_GUARD + 200, sent, outputs)
    assert not read(model, ADDRESS_STATUS) & STATUS_SWEEP_BUSY

    # groups at R and R+1 ignored, then zero until the guard ends
    assert not outputs[0 + 16].valid and not outputs[1 + 16].valid
    assert outputs[2 + 16].valid
    nonzero = [edge - 16 for edge, output in outputs.items() if any(output.kicks)]
    assert min(nonzero) == first_taken + SWEEP_GUARD

    report("reset shorter than 8 cycles is refused")
    model.set_datapath_reset(True)
    model.idle(7)
    with pytest.raises(ValueError):
        model.set_datapath_reset(False)
    model.idle(1)
    model.set_datapath_reset(False)


def test_harmonic_write_unlocks():
    harmonic = 64
    model, sent, outputs, row10 = conflict_run(20)
    assert model.locked

    report("refused values change nothing")
    for value in (0, 63, 2049, 4095):
        assert model.write(ADDRESS_HARMONIC, value) is Response.SLVERR
    assert model.locked and read(model, ADDRESS_HARMONIC) == harmonic

    report("write right after row 10 empties the skid without counting")
    ring = Ring(harmonic, model.next_row * 4 % harmonic)
    while model.next_row != 10:
        run(model, ring, 1, sent, outputs)
    drops = read(model, ADDRESS_SKID_DROPS)
    run(model, ring, 1, sent, outputs)
    row10 = model.last_group.edge
    assert len(model.skid) == 3
    assert model.write(ADDRESS_HARMONIC, harmonic) is Response.OKAY
    assert not read(model, ADDRESS_STATUS) & STATUS_LOCKED
    run(model, ring, 30, sent, outputs)
    assert read(model, ADDRESS_SKID_DROPS) == drops
    assert list(outputs[row10 + 20].kicks) == [sent[row10][0][0], 0, 0, 0]

    # relocked by the marker at row 16
    assert model.locked
    lock_edge = row10 + 6
    assert all(outputs[edge + 20].kicks == (0, 0, 0, 0) for edge in range(row10 + 1, lock_edge + 1))

    report("smaller h restarts the row at 0")
    model.write(ADDRESS_HARMONIC, 2048)
    run(model, Ring(2048), 100, {}, {})
    assert model.next_row >= 64
    model.write(ADDRESS_HARMONIC, 64)
    assert model.next_row == 0


# throughput
def test_throughput():
    harmonic = 2048
    model = started(harmonic, table=build_table(harmonic, full_bunches(harmonic)))
    ring = Ring(harmonic)
    outputs = {}
    run(model, ring, SWEEP_GUARD + 10, {}, outputs)
    window = {}
    run(model, ring, harmonic, {}, window)
    granted = sum(output.granted for output in window.values())
    rate = msample_per_second(granted, len(window))
    report(f"conflict-free h = 2048: {rate:.1f} Msample/s")
    assert rate == 480.0
    assert read(model, ADDRESS_SKID_DROPS) == 0 and read(model, ADDRESS_LATE_KICKS) == 0

    # one bank only gives a quarter
    harmonic = 64
    table = [[encode_entry(4 * row + position, 0) for position in range(4)] for row in range(harmonic)]
    model = started(harmonic, 20, table)
    ring = Ring(harmonic)
    run(model, ring, SWEEP_GUARD + 10, {}, {})
    window = {}
    run(model, ring, 256, {}, window)
    rate = msample_per_second(sum(output.granted for output in window.values()), len(window))
    report(f"every bucket in bank 0: {rate:.1f} Msample/s")
    assert rate == 120.0


# registers
def test_register_map():
    model = started(64)
    report("ID, unmapped and refused addresses")
    assert read(model, ADDRESS_ID) == 0xBBFB0008
    for address in (0x001C, 0x3FFC, lane_address(0, 37), lane_address(3, 63), 0x4400, 0xC000, 0xFFFC):
        assert model.read(address) == (Response.SLVERR, 0)
        assert model.write(address, 1) is Response.SLVERR
    for value in (13, 21, 0):
        assert model.write(ADDRESS_LATENCY, value) is Response.SLVERR
    assert read(model, ADDRESS_LATENCY) == 16

    report("fill table byte strobes and reserved bit")
    address = ADDRESS_TABLE_BASE + 8 * 2047 + 4
    assert model.write(address, 0x12345678) is Response.OKAY
    assert model.write(address, 0xAABBCCDD, strobe=0b0101) is Response.OKAY
    assert read(model, address) == 0x12BB56DD
    assert model.table[2047][2:] == [0x56DD, 0x12BB]
    assert decode_entry(0x4000).reserved == 1

    report("lane registers sign and shift width")
    assert model.write(lane_address(1, 7), 0xFFFF8000) is Response.OKAY
    assert model.lanes[1].coefficients[0][7] == -32768
    assert read(model, lane_address(1, 7)) == 0x8000
    assert model.write(lane_address(1, 36), 0xFF) is Response.OKAY
    assert read(model, lane_address(1, 36)) == 31

    report("host access during each reset")
    model.set_datapath_reset(True)
    model.idle(2)
    assert model.read(ADDRESS_STATUS)[0] is Response.WAIT
    assert model.write(ADDRESS_TABLE_BASE, 1) is Response.WAIT
    assert model.write(ADDRESS_LATENCY, 18) is Response.OKAY
    model.idle(6)
    model.set_datapath_reset(False)
    model.idle(2)
    assert read(model, ADDRESS_STATUS) & STATUS_H_PROGRAMMED
    assert model.lanes[1].coefficients[0][7] == -32768
    model.set_config_reset(True)
    model.idle(2)
    assert model.read(ADDRESS_ID)[0] is Response.REFUSED
    model.idle(6)
    model.set_config_reset(False)
    model.idle(2)
    assert read(model, ADDRESS_HARMONIC) == 2048 and read(model, ADDRESS_LATENCY) == 16
    assert not read(model, ADDRESS_STATUS) & STATUS_H_PROGRAMMED
    assert model.lanes[1].coefficients[0][7] == 0 and model.lanes[1].shift == 0
    assert model.table[2047][2:] == [0x56DD, 0x12BB]


def test_packing():
    report("sample and kick bit fields")
    assert unpack_samples(pack_samples([-1, 2047, -2048, 5])) == [-1, 2047, -2048, 5]
    assert pack_samples([1, 0, 0, 0xFFF]) == 1 | 0xFFF << 36
    assert unpack_kicks(pack_kicks([-8192, 8191, -1, 0])) == [-8192, 8191, -1, 0]
    assert pack_kicks([0, 1, 0, 0]) == 1 << 14


def test_latency_change_undefined():
    report("LATENCY change marks 20 outputs undefined")
    model = started(64)
    model.idle(30)
    assert model.write(ADDRESS_LATENCY, 18) is Response.OKAY
    outputs = model.idle(25)
    assert [output.defined for output in outputs] == [False] * 20 + [True] * 5


def test_change_windows_and_config_reset():
    harmonic = 64
    model = started(harmonic, table=build_table(harmonic, full_bunches(harmonic)))
    ring = Ring(harmonic)
    sent, outputs = {}, {}
    run(model, ring, SWEEP_GUARD + 40, sent, outputs)

    report("gain write marks the groups within 8 cycles of the lane")
    write_edge = model.edge
    assert model.write(lane_address(1, 32), 2) is Response.OKAY
    run(model, ring, 60, sent, outputs)
    undefined = [edge - 16 - write_edge for edge, output in outputs.items() if not output.defined and edge > write_edge - 30]
    assert undefined == list(range(-10, 7))
    after = outputs[write_edge + 20 + 16]
    assert after.kicks[1] == 2 * sent[write_edge + 20][0][1]

    report("configuration reset in mid-traffic unlocks and zeroes every kick")
    model.set_config_reset(True)
    assert_edge = model.edge
    run(model, ring, 8, sent, outputs)
    model.set_config_reset(False)
    run(model, ring, 40, sent, outputs)
    assert not model.locked and not model.h_programmed
    assert read(model, ADDRESS_RELOCKS) > 0
    for group in range(assert_edge + 2, model.edge - 16):
        assert outputs[group + 16].kicks == (0, 0, 0, 0) and outputs[group + 16].valid
    assert any(any(model.lanes[lane].history[index]) for lane in range(4) for index in range(16))


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-v", "-s"]))
