"""Feedback core reference model"""

from collections import deque
from dataclasses import dataclass
from enum import Enum
from typing import NamedTuple

# parameters
TAPS = 8
SWEEP_GUARD = 520
LATENCY_MIN = 14
LATENCY_MAX = 20
LATENCY_RESET = 16
PIPELINE_CYCLES = 14
HARMONIC_MIN = 64
HARMONIC_MAX = 2048
RESET_MIN_CYCLES = 8
CLOCK_MHZ = 120

# sizes
BANKS = 4
GROUP_SIZE = 4
TABLE_ROWS = 2048
LANE_BUNCHES = 512
HISTORY_DEPTH = 8
COEFFICIENT_SETS = 4
SKID_DEPTH = 4
SAMPLE_BITS = 12
KICK_BITS = 14
KICK_MIN = -(1 << (KICK_BITS - 1))
KICK_MAX = (1 << (KICK_BITS - 1)) - 1
COUNTER_MAX = 0xFFFF

# host change windows
CHANGE_WINDOW = 8

# A bucket reaches its lane two edges after its grant decision, so a lane change window is centred there.
LANE_ARRIVAL = 2
LATENCY_CHANGE_CYCLES = 20

# register addresses
ADDRESS_ID = 0x0000
ADDRESS_HARMONIC = 0x0004
ADDRESS_LATENCY = 0x0008
ADDRESS_STATUS = 0x000C
ADDRESS_RELOCKS = 0x0010
ADDRESS_SKID_DROPS = 0x0014
ADDRESS_LATE_KICKS = 0x0018
ADDRESS_LANE_BASE = 0x4000
ADDRESS_LANE_STRIDE = 0x100
ADDRESS_TABLE_BASE = 0x8000
ID_VALUE = 0xBBFB0000

# status bits
STATUS_LOCKED = 1 << 0
STATUS_H_PROGRAMMED = 1 << 1
STATUS_SWEEP_BUSY = 1 << 2
STATUS_SKID_OVERFLOW = 1 << 8
STATUS_LATE_KICK = 1 << 9
STATUS_RELOCK = 1 << 10
STATUS_FILL_OVERLOAD_SHIFT = 12
STATUS_STICKY = 0xF700

# lane register offsets (a)
LANE_GAIN_BASE = 32
LANE_SHIFT = 36


class Response(Enum):
    OKAY = "OKAY"
    SLVERR = "SLVERR"
    WAIT = "WAIT"
    REFUSED = "REFUSED"


class Entry(NamedTuple):
    index: int
    bank: int
    coef_set: int
    drive: int
    reserved: int
    filled: int


@dataclass
class Bucket:
    group_edge: int
    position: int
    sample: int
    entry: Entry


@dataclass
class GroupRecord:
    valid: bool
    row: int
    kicks: list
    defined: bool = True


@dataclass(frozen=True)
class GroupInfo:
    edge: int
    row: int
    eligible: bool
    consistent_marker: bool
    relocking_marker: bool


@dataclass(frozen=True)
class CycleOutput:
    kicks: tuple
    valid: bool
    defined: bool = True
    granted: int = 0

    @property
    def kick_data(self):
        return pack_kicks(self.kicks)


@dataclass(frozen=True)
class FillRuleResult:
    limit: int
    entries_by_bank: tuple
    bunches_by_bank: tuple
    broken_banks: tuple = ()

    @property
    def passed(self):
        return not self.broken_banks


# signed fields
def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_samples(samples):
    data = 0
    for position, sample in enumerate(samples):
        data |= (sample & 0xFFF) << (SAMPLE_BITS * position)
    return data


def unpack_samples(data):
    return [to_signed(data >> (SAMPLE_BITS * position), SAMPLE_BITS) for position in range(GROUP_SIZE)]


def pack_kicks(kicks):
    data = 0
    for position, kick in enumerate(kicks):
        data |= (kick & 0x3FFF) << (KICK_BITS * position)
    return data


def unpack_kicks(data):
    return [to_signed(data >> (KICK_BITS * position), KICK_BITS) for position in range(GROUP_SIZE)]


# table entries
def encode_entry(index, bank, coef_set=0, drive=1, filled=1, reserved=0):
    return (index & 0x1FF) | (bank & 3) << 9 | (coef_set & 3) << 11 | (drive & 1) << 13 | (reserved & 1) << 14 | (filled & 1) << 15


def decode_entry(word):
    return Entry(
        index=word & 0x1FF,
        bank=(word >> 9) & 3,
        coef_set=(word >> 11) & 3,
        drive=(word >> 13) & 1,
        reserved=(word >> 14) & 1,
        filled=(word >> 15) & 1,
    )


# lane arithmetic
def round_shift(product, shift):
    if shift == 0:
        return product
    return (product + (1 << (shift - 1))) >> shift


def saturate(value):
    return max(KICK_MIN, min(KICK_MAX, value))


def shift_history(history, sample):
    return [sample] + list(history[: HISTORY_DEPTH - 1])


def filter_kick(history, coefficients, gain, shift, drive, taps=TAPS):
    accumulator = sum(coefficients[k] * history[k] for k in range(taps))
    product = accumulator * gain
    kick = saturate(round_shift(product, shift))
    return kick if drive else 0


# fill rule
def build_table(harmonic, bunches):
    """Rows 0 to h-1 with every bucket's entry programmed in each of its rows"""
    table = [[0] * GROUP_SIZE for _ in range(harmonic)]
    for row in range(harmonic):
        for position in range(GROUP_SIZE):
            bucket = (GROUP_SIZE * row + position) % harmonic
            table[row][position] = bunches.get(bucket, 0)
    return table


def fill_rule_check(table, harmonic):
    limit = harmonic // GROUP_SIZE
    entries = [0] * BANKS
    bunches = [set() for _ in range(BANKS)]

    # count one pass of rows 0 to h-1
    for row in range(harmonic):
        for word in table[row]:
            entry = decode_entry(word)
            if entry.filled:
                entries[entry.bank] += 1
                bunches[entry.bank].add(entry.index)

    counts = tuple(len(names) for names in bunches)
    broken = tuple(bank for bank in range(BANKS) if entries[bank] > GROUP_SIZE * limit or counts[bank] > limit)
    return FillRuleResult(limit, tuple(entries), counts, broken)


# scheduler
def schedule(skid, new_buckets):
    candidates = list(skid) + list(new_buckets)
    grants = {}
    leftover = []

    # give each bank its oldest candidate
    for bucket in candidates:
        bank = bucket.entry.bank
        if bank in grants:
            leftover.append(bucket)
        else:
            grants[bank] = bucket

    return grants, leftover[:SKID_DEPTH], leftover[SKID_DEPTH:]


def is_late(wait, latency):
    return wait > latency - PIPELINE_CYCLES


def msample_per_second(granted, cycles):
    return granted * CLOCK_MHZ / cycles


class Lane:
    def __init__(self, taps=TAPS):
        self.taps = taps
        self.history = [[0] * HISTORY_DEPTH for _ in range(LANE_BUNCHES)]
        self.clear_config()

    def clear_config(self):
        self.coefficients = [[0] * HISTORY_DEPTH for _ in range(COEFFICIENT_SETS)]
        self.gains = [0] * COEFFICIENT_SETS
        self.shift = 0

    def clear_history(self):
        self.history = [[0] * HISTORY_DEPTH for _ in range(LANE_BUNCHES)]

    def process(self, index, sample, coef_set, drive):
        history = shift_history(self.history[index], sample)
        self.history[index] = history
        return filter_kick(history, self.coefficients[coef_set], self.gains[coef_set], self.shift, drive, self.taps)

    def read_register(self, offset):
        if offset < LANE_GAIN_BASE:
            coef_set, tap = divmod(offset, HISTORY_DEPTH)
            if tap >= self.taps:
                return 0
            return self.coefficients[coef_set][tap] & 0xFFFF
        if offset < LANE_SHIFT:
            return self.gains[offset - LANE_GAIN_BASE] & 0xFFFF
        return self.shift

    def write_register(self, offset, data):
        """Returns the coefficient sets whose result may change"""
        if offset < LANE_GAIN_BASE:
            coef_set, tap = divmod(offset, HISTORY_DEPTH)
            value = to_signed(data, 16)
            if tap >= self.taps or self.coefficients[coef_set][tap] == value:
                return ()
            self.coefficients[coef_set][tap] = value
            return (coef_set,)
        if offset < LANE_SHIFT:
            coef_set = offset - LANE_GAIN_BASE
            value = to_signed(data, 16)
            if self.gains[coef_set] == value:
                return ()
            self.gains[coef_set] = value
            return (coef_set,)
        value = data & 0x1F
        if self.shift == value:
            return ()
        self.shift = value
        return tuple(range(COEFFICIENT_SETS))


class BunchFeedbackModel:
    """Starts at power-up with both resets asserted and in effect"""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.edge = 0
        self.table = [[0] * GROUP_SIZE for _ in range(TABLE_ROWS)]
        self.lanes = [Lane(taps) for _ in range(BANKS)]

        # reset inputs and synchronizers (1 = released)
        self.datapath_input = 0
        self.config_input = 0
        self.datapath_sync = [0, 0]
        self.config_sync = [0, 0]
        self.datapath_low_edges = RESET_MIN_CYCLES
        self.config_low_edges = RESET_MIN_CYCLES

        # configuration
        self.harmonic = HARMONIC_MAX
        self.h_programmed = False
        self.latency = LATENCY_RESET
        self.undefined_until = 0

        # host change windows
        self.lane_change_edge = [[None] * COEFFICIENT_SETS for _ in range(BANKS)]
        self.row_change_edge = {}
        self.recent_grants = deque()

        self.granted_total = 0
        self.clear_datapath()

    # reset inputs
    def set_datapath_reset(self, asserted):
        if not asserted and not self.datapath_input and self.datapath_low_edges < RESET_MIN_CYCLES:
            raise ValueError(f"datapath reset low for {self.datapath_low_edges} cycles, below {RESET_MIN_CYCLES}")
        if asserted and self.datapath_input:
            self.datapath_low_edges = 0
        self.datapath_input = 0 if asserted else 1

    def set_config_reset(self, asserted):
        if not asserted and not self.config_input and self.config_low_edges < RESET_MIN_CYCLES:
            raise ValueError(f"configuration reset low for {self.config_low_edges} cycles, below {RESET_MIN_CYCLES}")
        if asserted and self.config_input:
            self.config_low_edges = 0
        self.config_input = 0 if asserted else 1

    @property
    def datapath_in_reset(self):
        return not self.datapath_sync[1]

    @property
    def config_in_reset(self):
        return not self.config_sync[1]

    def clear_datapath(self):
        self.next_row = 0
        self.locked = False
        self.skid = []
        self.records = {}
        self.first_active_edge = None
        self.last_group = None
        self.pass_counts = [0] * BANKS
        self.pass_valid = False
        self.skid_overflow = False
        self.late_kick = False
        self.relock = False
        self.fill_overload = 0
        self.relocks = 0
        self.skid_drops = 0
        self.late_kicks = 0
        for lane in self.lanes:
            lane.clear_history()

    def clear_config(self):
        self.pass_valid = False
        self.harmonic = HARMONIC_MAX
        self.h_programmed = False
        self.locked = False
        self.change_latency(LATENCY_RESET)
        for number, lane in enumerate(self.lanes):
            before = (lane.coefficients, lane.gains, lane.shift)
            lane.clear_config()
            if before != (lane.coefficients, lane.gains, lane.shift):
                for coef_set in range(COEFFICIENT_SETS):
                    self.mark_lane_change(number, coef_set)

    # one CLK_S rising edge
    def step(self, samples, valid=True, rev=False):
        if isinstance(samples, int):
            samples = unpack_samples(samples)
        samples = list(samples)
        if len(samples) != GROUP_SIZE or any(not -2048 <= sample <= 2047 for sample in samples):
            raise ValueError(f"four signed 12-bit samples expected, got {samples}")
        edge = self.edge

        # apply the configuration reset
        if self.config_in_reset:
            self.clear_config()

        # run or clear the datapath
        if self.datapath_in_reset:
            self.clear_datapath()
            output = CycleOutput((0, 0, 0, 0), False)
        else:
            if self.first_active_edge is None:
                self.first_active_edge = edge
            output = self.cycle(edge, samples, bool(valid), bool(rev))

            # flag the last edge before the reset acts
            if not self.datapath_sync[0]:
                output = CycleOutput(output.kicks, output.valid, False, output.granted)

        # advance the synchronizers
        self.datapath_sync = [self.datapath_input, self.datapath_sync[0]]
        self.config_sync = [self.config_input, self.config_sync[0]]
        if not self.datapath_input:
            self.datapath_low_edges += 1
        if not self.config_input:
            self.config_low_edges += 1
        self.edge += 1
        return output

    def idle(self, cycles):
        return [self.step([0] * GROUP_SIZE, False, False) for _ in range(cycles)]

    def cycle(self, edge, samples, valid, rev):
        harmonic = self.harmonic
        locked_before = self.locked
        row = self.next_row

        # check the marker
        consistent = False
        relocking = False
        if valid and rev:
            if self.h_programmed and (GROUP_SIZE * row) % harmonic == 0:
                consistent = True
            else:
                relocking = True
                row = 0
                self.pass_valid = False

        # count fill per pass
        entries = [decode_entry(word) for word in self.table[row]]
        if row == 0 and not relocking:
            self.pass_counts = [0] * BANKS
            self.pass_valid = True
        for entry in entries:
            if entry.filled:
                self.pass_counts[entry.bank] += 1
        if row == harmonic - 1 and self.pass_valid:
            limit = GROUP_SIZE * (harmonic // GROUP_SIZE)
            for bank in range(BANKS):
                if self.pass_counts[bank] > limit:
                    self.fill_overload |= 1 << bank
            self.pass_valid = False

        # decide eligibility
        guarded = edge < self.first_active_edge + SWEEP_GUARD
        eligible = locked_before and not relocking and valid and not guarded
        if not locked_before or relocking:
            self.skid = []

        # record the group for release
        record = GroupRecord(valid, row, [0] * GROUP_SIZE)
        self.records[edge] = record
        changed = self.row_change_edge.get(row)
        if changed is not None and abs(edge - changed) <= CHANGE_WINDOW:
            record.defined = False

        # schedule
        new_buckets = []
        if eligible:
            new_buckets = [Bucket(edge, position, samples[position], entry) for position, entry in enumerate(entries) if entry.filled]
        grants, self.skid, dropped = schedule(self.skid, new_buckets)
        for bucket in dropped:
            self.skid_drops = min(COUNTER_MAX, self.skid_drops + 1)
            self.skid_overflow = True

        # process the granted buckets
        for bank in sorted(grants):
            bucket = grants[bank]
            entry = bucket.entry
            kick = self.lanes[bank].process(entry.index, bucket.sample, entry.coef_set, entry.drive)
            self.granted_total += 1
            owner = self.records.get(bucket.group_edge)
            if is_late(edge - bucket.group_edge, self.latency):
                self.late_kicks = min(COUNTER_MAX, self.late_kicks + 1)
                self.late_kick = True
            elif owner is not None:
                owner.kicks[bucket.position] = kick
                changed = self.lane_change_edge[bank][entry.coef_set]
                if changed is not None and abs(edge + LANE_ARRIVAL - changed) <= CHANGE_WINDOW:
                    owner.defined = False
            self.recent_grants.append((edge, bank, entry.coef_set, bucket.group_edge))
        while self.recent_grants and self.recent_grants[0][0] < edge - CHANGE_WINDOW - LANE_ARRIVAL:
            self.recent_grants.popleft()

        # update the lock and the row
        if consistent:
            self.locked = True
        if relocking:
            self.locked = False
            self.relock = True
            self.relocks = min(COUNTER_MAX, self.relocks + 1)
        self.next_row = (row + 1) % harmonic
        self.last_group = GroupInfo(edge, row, eligible, consistent, relocking)

        # release the group sampled L edges ago
        released = self.records.pop(edge - self.latency, None)
        for old in [key for key in self.records if key < edge - LATENCY_MAX - 1]:
            del self.records[old]
        if released is None:
            return CycleOutput((0, 0, 0, 0), False, edge >= self.undefined_until, len(grants))
        defined = released.defined and edge >= self.undefined_until
        return CycleOutput(tuple(released.kicks), released.valid, defined, len(grants))

    # host changes
    def mark_lane_change(self, lane, coef_set):
        self.lane_change_edge[lane][coef_set] = self.edge
        for granted_edge, bank, grant_set, group_edge in self.recent_grants:
            if bank == lane and grant_set == coef_set and abs(granted_edge + LANE_ARRIVAL - self.edge) <= CHANGE_WINDOW:
                owner = self.records.get(group_edge)
                if owner is not None:
                    owner.defined = False

    def change_latency(self, latency):
        if latency != self.latency and not self.datapath_in_reset:
            self.undefined_until = self.edge + LATENCY_CHANGE_CYCLES
        self.latency = latency

    def change_harmonic(self, harmonic):
        self.harmonic = harmonic
        self.h_programmed = True
        self.locked = False
        self.pass_valid = False
        if self.next_row >= harmonic:
            self.next_row = 0

    def write_table(self, row, word_select, data, strobe):
        old = self.table[row][2 * word_select] | self.table[row][2 * word_select + 1] << 16
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        new = (old & ~mask) | (data & mask)
        self.table[row][2 * word_select] = new & 0xFFFF
        self.table[row][2 * word_select + 1] = new >> 16
        if new != old:
            self.row_change_edge[row] = self.edge
            for key, record in self.records.items():
                if key >= self.edge - CHANGE_WINDOW and record.row == row:
                    record.defined = False

    def status(self):
        value = 0
        if self.locked:
            value |= STATUS_LOCKED
        if self.h_programmed:
            value |= STATUS_H_PROGRAMMED
        if self.sweep_busy:
            value |= STATUS_SWEEP_BUSY
        if self.skid_overflow:
            value |= STATUS_SKID_OVERFLOW
        if self.late_kick:
            value |= STATUS_LATE_KICK
        if self.relock:
            value |= STATUS_RELOCK
        value |= self.fill_overload << STATUS_FILL_OVERLOAD_SHIFT
        return value

    @property
    def sweep_busy(self):
        if self.datapath_in_reset or self.first_active_edge is None:
            return True
        return self.edge - 1 < self.first_active_edge + LANE_BUNCHES - 1

    # register map
    def decode(self, address):
        """Returns (name, domain, detail) or None for an unmapped address"""
        address &= ~3
        fixed = {
            ADDRESS_ID: ("ID", "cfg"),
            ADDRESS_HARMONIC: ("HARMONIC", "cfg"),
            ADDRESS_LATENCY: ("LATENCY", "cfg"),
            ADDRESS_STATUS: ("STATUS", "s"),
            ADDRESS_RELOCKS: ("RELOCKS", "s"),
            ADDRESS_SKID_DROPS: ("SKID_DROPS", "s"),
            ADDRESS_LATE_KICKS: ("LATE_KICKS", "s"),
        }
        if address in fixed:
            name, domain = fixed[address]
            return name, domain, None
        if ADDRESS_LANE_BASE <= address < ADDRESS_LANE_BASE + BANKS * ADDRESS_LANE_STRIDE:
            lane, offset = divmod(address - ADDRESS_LANE_BASE, ADDRESS_LANE_STRIDE)
            offset >>= 2
            if offset > LANE_SHIFT:
                return None
            return "LANE", "s", (lane, offset)
        if ADDRESS_TABLE_BASE <= address < ADDRESS_TABLE_BASE + 8 * TABLE_ROWS:
            row, word_select = divmod((address - ADDRESS_TABLE_BASE) >> 2, 2)
            return "TABLE", "s", (row, word_select)
        return None

    def access_blocked(self, target):
        if self.config_in_reset:
            return Response.REFUSED
        if target is not None and target[1] == "s" and self.datapath_in_reset:
            return Response.WAIT
        return None

    def write(self, address, data, strobe=0xF):
        target = self.decode(address)
        blocked = self.access_blocked(target)
        if blocked is not None:
            return blocked
        if target is None:
            return Response.SLVERR
        name, _, detail = target
        data &= 0xFFFFFFFF

        if name == "HARMONIC":
            harmonic = data & 0xFFF
            if not HARMONIC_MIN <= harmonic <= HARMONIC_MAX:
                return Response.SLVERR
            self.change_harmonic(harmonic)
        elif name == "LATENCY":
            latency = data & 0x1F
            if not LATENCY_MIN <= latency <= LATENCY_MAX:
                return Response.SLVERR
            self.change_latency(latency)
        elif name == "STATUS":
            if data & STATUS_SKID_OVERFLOW:
                self.skid_overflow = False
            if data & STATUS_LATE_KICK:
                self.late_kick = False
            if data & STATUS_RELOCK:
                self.relock = False
            self.fill_overload &= ~(data >> STATUS_FILL_OVERLOAD_SHIFT) & 0xF
        elif name == "RELOCKS":
            self.relocks = 0
        elif name == "SKID_DROPS":
            self.skid_drops = 0
        elif name == "LATE_KICKS":
            self.late_kicks = 0
        elif name == "LANE":
            lane, offset = detail
            for coef_set in self.lanes[lane].write_register(offset, data):
                self.mark_lane_change(lane, coef_set)
        elif name == "TABLE":
            row, word_select = detail
            self.write_table(row, word_select, data, strobe)
        return Response.OKAY

    def read(self, address):
        target = self.decode(address)
        blocked = self.access_blocked(target)
        if blocked is not None:
            return blocked, 0
        if target is None:
            return Response.SLVERR, 0
        name, _, detail = target
        values = {
            "ID": lambda: ID_VALUE | self.taps,
            "HARMONIC": lambda: self.harmonic,
            "LATENCY": lambda: self.latency,
            "STATUS": self.status,
            "RELOCKS": lambda: self.relocks,
            "SKID_DROPS": lambda: self.skid_drops,
            "LATE_KICKS": lambda: self.late_kicks,
        }
        if name in values:
            return Response.OKAY, values[name]()
        if name == "LANE":
            lane, offset = detail
            return Response.OKAY, self.lanes[lane].read_register(offset)
        row, word_select = detail
        return Response.OKAY, self.table[row][2 * word_select] | self.table[row][2 * word_select + 1] << 16
