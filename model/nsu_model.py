import argparse
import sys
from dataclasses import dataclass, field

NODES = 32
SWITCHES = 64
PARTITIONS = 4
ROWS_PER_PARTITION = 8

DEFERRED = 1 << 0
OVERRUN = 1 << 1
INDEX = 1 << 2
SINGULAR = 1 << 3
SATURATED = 1 << 4
REFUSED = 1 << 5
ABORTED = 1 << 6
FLAG_NAMES = ["DEFERRED", "OVERRUN", "INDEX", "SINGULAR", "SATURATED", "REFUSED", "ABORTED"]

MASK64 = (1 << 64) - 1
RECIPROCAL_NUMERATOR = (1 << 47) - 1


# HELPER FUNCTIONS

def sat(x, n):
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    if x > high:
        return high, True
    if x < low:
        return low, True
    return x, False


def ssat32(x):
    limit = (1 << 31) - 1
    if x > limit:
        return limit, True
    if x < -limit:
        return -limit, True
    return x, False


def align(p, k):
    k = max(-63, min(48, k))
    if k >= 0:
        return sat(p << k, 48)
    return p >> -k, False


def norm(x, n):
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    s = 0
    while not low <= (x >> s) <= high:
        s += 1
    return s, x >> s


def lg(x):
    return abs(x).bit_length() - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def flag_text(flags):
    names = [name for bit, name in enumerate(FLAG_NAMES) if flags >> bit & 1]
    return " ".join(names) if names else "-"


# EVENTS

@dataclass
class Event:
    index: int
    sign: int
    r: int
    a: int
    b: int
    ground: bool


def decode_descriptor(word):
    high = word >> 32
    return {
        "r": signed(word, 32),
        "a": high & 0x1F,
        "b": (high >> 5) & 0x1F,
        "ground": bool((high >> 10) & 1),
    }


def encode_descriptor(r, a, b=0, ground=False):
    high = (a & 0x1F) | (b & 0x1F) << 5 | int(ground) << 10
    return high << 32 | (r & 0xFFFFFFFF)


def pick_events(toggles, last_index):
    found = []
    for offset in range(1, SWITCHES + 1):
        index = (last_index + offset) % SWITCHES
        if toggles >> index & 1:
            found.append(index)
    return found[:2], len(found) > 2


# GATHER

def gather_row(row, events):
    saturated = False
    entries = []
    for event in events:
        other = 0 if event.ground else row[event.b]
        value, clamped = sat(row[event.a] - other, 32)
        entries.append(value)
        saturated |= clamped
    if len(entries) == 1:
        entries.append(0)
    return entries, saturated


# CORRECTION MATRIX

def correction_matrix(pulled, events):
    saturated = False
    if len(events) == 1:
        event = events[0]
        other = 0 if event.ground else pulled[event.b][0]
        m00, saturated = ssat32(event.sign * event.r + pulled[event.a][0] - other)
        return [[m00, 0], [0, 1]], saturated

    # M[1][0] repeats M[0][1], so that Q is symmetric and rounding cannot build up an unsymmetric part of Z.
    matrix = [[0, 0], [0, 0]]
    for k, l in ((0, 0), (0, 1), (1, 1)):
        event = events[k]
        diagonal = event.sign * event.r if k == l else 0
        other = 0 if event.ground else pulled[event.b][l]
        matrix[k][l], clamped = ssat32(diagonal + pulled[event.a][l] - other)
        saturated |= clamped
    matrix[1][0] = matrix[0][1]
    return matrix, saturated


def determinant(matrix):
    return matrix[0][0] * matrix[1][1] - matrix[0][1] * matrix[1][0]


def determinant_check(det, matrix, event_count):
    if det == 0:
        return False
    if event_count == 1:
        largest = 1
    else:
        largest = max(abs(entry) for row in matrix for entry in row)
    return lg(det) >= lg(largest) + 4


# RECIPROCAL

def normalise_determinant(det):
    magnitude = abs(det)
    exponent = lg(magnitude)
    if exponent >= 23:
        mantissa = magnitude >> (exponent - 23)
    else:
        mantissa = magnitude << (23 - exponent)
    return exponent, mantissa


def restoring_division(divisor):
    # The partial remainder starts at the numerator's top 23 bits, which lie below any normalised divisor.
    remainder = RECIPROCAL_NUMERATOR >> 24
    quotient = 0
    for bit in range(23, -1, -1):
        remainder = remainder << 1 | (RECIPROCAL_NUMERATOR >> bit & 1)
        quotient <<= 1
        if remainder >= divisor:
            remainder -= divisor
            quotient |= 1
    return quotient


def inverse_entries(matrix, det, exponent, reciprocal):
    sign = 1 if det > 0 else -1
    adjugate = [[matrix[1][1], -matrix[0][1]], [-matrix[1][0], matrix[0][0]]]
    mantissa = [[0, 0], [0, 0]]
    shift = [[0, 0], [0, 0]]
    for k in range(2):
        for l in range(2):
            product = sign * adjugate[k][l] * reciprocal
            s, mantissa[k][l] = norm(product, 24)
            shift[k][l] = s - exponent - 24
    return mantissa, shift


# ROW SCALING

def row_scaling(c_row, mq, eq):
    saturated = False
    mw = [0, 0]
    sw = [0, 0]
    for l in range(2):
        first, clamped0 = align(c_row[0] * mq[0][l], eq[0][l] + 24)
        second, clamped1 = align(c_row[1] * mq[1][l], eq[1][l] + 24)
        acc, clamped2 = sat(first + second, 48)
        saturated |= clamped0 or clamped1 or clamped2
        sw[l], mw[l] = norm(acc, 24)
    return mw, sw, saturated


# SWEEP

def sweep_row(z_row, mw, sw, columns):
    saturated = False
    shift0 = sw[0] - 10
    shift1 = sw[1] - 10
    updated = []
    for j, z in enumerate(z_row):
        product0, clamped0 = align(mw[0] * columns[j][0], shift0)
        acc, clamped1 = sat((z << 14) - product0, 48)
        product1, clamped2 = align(mw[1] * columns[j][1], shift1)
        acc, clamped3 = sat(acc - product1, 48)
        value, clamped4 = sat(acc >> 14, 32)
        saturated |= clamped0 or clamped1 or clamped2 or clamped3 or clamped4
        updated.append(value)
    return updated, saturated


# SOLVE

def solve_row(z_row, currents):
    saturated = False
    acc = 0
    for z, current in zip(z_row, currents):
        product, _ = align(z * current, -8)
        acc, clamped = sat(acc + product, 48)
        saturated |= clamped
    return acc, saturated


def voltage_scaling(acc, shift):
    if shift == 0:
        return sat(acc, 24)
    return sat((acc + (1 << (shift - 1))) >> shift, 24)


# STEP RECORD

@dataclass
class StepRecord:
    number: int
    gate: int
    kind: str = "accepted"
    events: list = field(default_factory=list)
    deferred: bool = False
    columns: list = None
    matrix: list = None
    det: int = None
    check: bool = None
    exponent: int = None
    mantissa: int = None
    reciprocal: int = None
    mq: list = None
    eq: list = None
    mw: list = None
    sw: list = None
    applied: bool = False
    accumulators: list = None
    voltages: list = None
    flags: int = 0
    state: int = 0

    def voltage_words(self):
        if self.voltages is None:
            return [0] * (NODES // 2)
        words = []
        for m in range(NODES // 2):
            low = self.voltages[2 * m] & 0xFFFFFF
            high = self.voltages[2 * m + 1] & 0xFFFFFF
            words.append(high << 24 | low)
        return words


# TRANSACTION MODEL

class NsuModel:
    def __init__(self, lanes=2, dump=None):
        if lanes not in (1, 2):
            raise ValueError("LANES must be 1 or 2")
        self.lanes = lanes
        self.rows_per_lane = ROWS_PER_PARTITION // lanes
        self.dump = dump
        self.banks = [[[[[0] * NODES for _ in range(self.rows_per_lane)] for _ in range(2)]
                       for _ in range(self.lanes)] for _ in range(PARTITIONS)]
        self.descriptors = [0] * SWITCHES
        self.reset()

    # The SRAMs keep their contents through a reset, so only the flops start again.
    def reset(self):
        self.select = [[0] * self.lanes for _ in range(PARTITIONS)]
        self.lane_flags = [[False] * self.lanes for _ in range(PARTITIONS)]
        self.staged_r = 0
        self.run = False
        self.status = 0
        self.scale = 0
        self.base = 0
        self.base_staged = 0
        self.enable = 0
        self.state = 0
        self.steps = 0
        self.last_picked = SWITCHES - 1
        self.step_number = 0

    # row ownership

    def owner(self, n):
        partition = n >> 3
        if self.lanes == 2:
            return partition, n >> 2 & 1, n & 3
        return partition, 0, n & 7

    def active_row(self, n):
        partition, lane, row = self.owner(n)
        return self.banks[partition][lane][self.select[partition][lane]][row]

    def shadow_row(self, n):
        partition, lane, row = self.owner(n)
        return self.banks[partition][lane][1 - self.select[partition][lane]][row]

    def active_matrix(self):
        return [list(self.active_row(n)) for n in range(NODES)]

    def raise_lane_flag(self, n):
        partition, lane, _ = self.owner(n)
        self.lane_flags[partition][lane] = True

    def report_lane_flags(self):
        raised = any(any(lanes) for lanes in self.lane_flags)
        self.lane_flags = [[False] * self.lanes for _ in range(PARTITIONS)]
        return SATURATED if raised else 0

    def swap(self):
        for partition in range(PARTITIONS):
            for lane in range(self.lanes):
                self.select[partition][lane] ^= 1

    # register port

    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address < 0x80:
            switch = address >> 1
            if address & 1 == 0:
                self.staged_r = data
                return
            if self.state >> switch & 1 or signed(self.staged_r, 32) <= 0:
                self.status |= REFUSED
                return
            self.descriptors[switch] = data << 32 | self.staged_r
        elif address == 0x80:
            self.run = bool(data & 1)
        elif address == 0x81:
            self.status &= ~(data & 0x7F)
        elif address == 0x82:
            self.scale = data & 0x1F
        elif address == 0x83:
            self.base_staged = data
        elif address == 0x84:
            self.base = data << 32 | self.base_staged
        elif address == 0x85:
            self.enable = (self.enable & ~0xFFFFFFFF) | data
        elif address == 0x86:
            self.enable = (self.enable & 0xFFFFFFFF) | data << 32

    def read_register(self, address):
        if address < 0x80:
            word = self.descriptors[address >> 1]
            return word >> 32 if address & 1 else word & 0xFFFFFFFF
        values = {
            0x80: int(self.run),
            0x81: self.status,
            0x82: self.scale,
            0x83: self.base & 0xFFFFFFFF,
            0x84: self.base >> 32,
            0x85: self.enable & 0xFFFFFFFF,
            0x86: self.enable >> 32,
            0x87: self.state & 0xFFFFFFFF,
            0x88: self.state >> 32,
            0x89: self.steps & 0xFFFFFFFF,
        }
        return values.get(address, 0)

    def write_descriptor(self, switch, word):
        self.write_register(2 * switch, word & 0xFFFFFFFF)
        self.write_register(2 * switch + 1, word >> 32)

    def write_base(self, value):
        self.write_register(0x83, value & 0xFFFFFFFF)
        self.write_register(0x84, value >> 32)

    def write_enable(self, value):
        self.write_register(0x85, value & 0xFFFFFFFF)
        self.write_register(0x86, value >> 32)

    # load

    def load(self, entries):
        if len(entries) != NODES * NODES:
            raise ValueError("a load is 1024 entries")
        for n in range(NODES):
            row = self.active_row(n)
            for j in range(NODES):
                row[j] = signed(entries[NODES * n + j], 32)
        self.state = self.base

    # step

    def strobe(self, gate, beats, running=False, abort=False):
        record = StepRecord(number=self.step_number, gate=gate & MASK64)
        self.step_number += 1

        # current block
        for j, beat in enumerate(beats):
            if beat >> 24 & 0x1F != j:
                record.flags |= INDEX
        currents = [signed(beat, 24) for beat in beats]

        if running or not self.run:
            record.kind = "dropped"
            if running:
                record.flags |= OVERRUN
            return self.finish(record)

        record.kind = "aborted" if abort else "accepted"
        self.steps += 1
        scale = self.scale

        # pick
        toggles = (record.gate ^ self.state) & self.enable
        picked, record.deferred = pick_events(toggles, self.last_picked)
        if record.deferred:
            record.flags |= DEFERRED
        if picked:
            self.last_picked = picked[-1]
        for index in picked:
            fields = decode_descriptor(self.descriptors[index])
            sign = 1 if record.gate >> index & 1 else -1
            record.events.append(Event(index=index, sign=sign, **fields))

        if record.events:
            record.flags |= self.update(record)

        # solve
        if abort:
            record.flags |= ABORTED
            return self.finish(record)
        record.accumulators = []
        record.voltages = []
        for n in range(NODES):
            acc, clamped = solve_row(self.active_row(n), currents)
            voltage, clamped_scale = voltage_scaling(acc, scale)
            if clamped or clamped_scale:
                self.raise_lane_flag(n)
            record.accumulators.append(acc)
            record.voltages.append(voltage)
        record.flags |= self.report_lane_flags()
        return self.finish(record)

    def update(self, record):
        flags = 0
        events = record.events

        # gather
        record.columns = []
        for n in range(NODES):
            entries, clamped = gather_row(self.active_row(n), events)
            if clamped:
                self.raise_lane_flag(n)
            record.columns.append(entries)
        flags |= self.report_lane_flags()

        # correction
        record.matrix, clamped = correction_matrix(record.columns, events)
        if clamped:
            flags |= SATURATED
        record.det = determinant(record.matrix)
        record.check = determinant_check(record.det, record.matrix, len(events))
        if not record.check:
            return flags | SINGULAR

        # reciprocal and Q
        record.exponent, record.mantissa = normalise_determinant(record.det)
        record.reciprocal = restoring_division(record.mantissa)
        record.mq, record.eq = inverse_entries(record.matrix, record.det, record.exponent, record.reciprocal)

        # row scaling
        record.mw = []
        record.sw = []
        for n in range(NODES):
            mw, sw, clamped = row_scaling(record.columns[n], record.mq, record.eq)
            if clamped:
                self.raise_lane_flag(n)
            record.mw.append(mw)
            record.sw.append(sw)

        # sweep and swap
        for n in range(NODES):
            updated, clamped = sweep_row(self.active_row(n), record.mw[n], record.sw[n], record.columns)
            if clamped:
                self.raise_lane_flag(n)
            self.shadow_row(n)[:] = updated
        self.swap()
        record.applied = True
        for event in events:
            bit = 1 << event.index
            self.state = (self.state & ~bit) | (record.gate & bit)
        return flags

    def finish(self, record):
        self.status |= record.flags
        record.state = self.state
        if self.dump:
            dump_record(record, self.dump)
        return record


# DEBUG DUMP

def dump_record(record, out):
    write = out.write
    write(f"step {record.number} {record.kind} gate {record.gate:016x} flags {flag_text(record.flags)}\n")
    if record.kind == "dropped":
        return
    for event in record.events:
        far = "ground" if event.ground else f"b {event.b}"
        write(f"  event switch {event.index} s {event.sign:+d} r {event.r} a {event.a} {far}\n")
    if record.columns is not None:
        for n, (c0, c1) in enumerate(record.columns):
            write(f"  C[{n:2d}] {c0 & 0xFFFFFFFF:08x} {c1 & 0xFFFFFFFF:08x}  ({c0}, {c1})\n")
        m = record.matrix
        write(f"  M {m[0][0]} {m[0][1]} / {m[1][0]} {m[1][1]}\n")
        write(f"  det {record.det} check {'pass' if record.check else 'fail'}\n")
    if record.reciprocal is not None:
        write(f"  L {record.exponent} dm {record.mantissa:06x} rc {record.reciprocal:06x}\n")
        for k in range(2):
            for l in range(2):
                write(f"  Q[{k}][{l}] mq {record.mq[k][l] & 0xFFFFFF:06x} ({record.mq[k][l]}) eq {record.eq[k][l]}\n")
        for n in range(NODES):
            mw, sw = record.mw[n], record.sw[n]
            write(f"  w[{n:2d}] mw {mw[0] & 0xFFFFFF:06x} sw {sw[0]:2d}  mw {mw[1] & 0xFFFFFF:06x} sw {sw[1]:2d}\n")
    if record.voltages is not None:
        for n in range(NODES):
            write(f"  acc[{n:2d}] {record.accumulators[n] & (1 << 48) - 1:012x} v {record.voltages[n] & 0xFFFFFF:06x}\n")
    write(f"  state {record.state:016x}\n")


def main():
    from case_files import read_case, replay, compare

    parser = argparse.ArgumentParser(description="Replay a vector case through the model.")
    parser.add_argument("case", help="case folder, for example tests/cases/workload")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--dump", action="store_true", help="print the intermediate values of every step")
    arguments = parser.parse_args()

    case = read_case(arguments.case)
    model = NsuModel(lanes=arguments.lanes, dump=sys.stdout if arguments.dump else None)
    result = replay(case, model)
    mismatches = compare(case, result)
    for line in mismatches[:20]:
        print(line)
    print(f"{arguments.case}: {len(case.steps)} steps, {len(mismatches)} mismatches")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
