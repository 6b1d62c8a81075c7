import argparse
import sys
from pathlib import Path

import numpy as np

from case_files import KIND_ABORTED, KIND_DROPPED, Case, fill_expected, replay, write_case
from nsu_model import (ABORTED, DEFERRED, INDEX, NODES, OVERRUN, SATURATED, SINGULAR, SWITCHES, NsuModel, align,
                       encode_descriptor, flag_text, sat, signed)
from reference import (Network, current_beats, full_scale_lsb, quantise, random_network, random_resistors,
                       random_state, random_switch)

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
CURRENT_BITS = 20
VOLTAGE_LIMIT = (1 << 23) - 1


# CASE ASSEMBLY

def random_blocks(rng, count, bits=CURRENT_BITS):
    return [current_beats(rng.integers(-(1 << bits), 1 << bits, NODES)) for _ in range(count)]


def flip(word, *switches):
    for switch in switches:
        word ^= 1 << switch
    return word


def fitting_shift(case, steps=None, limit=VOLTAGE_LIMIT):
    # Accumulators do not depend on SCALE, so one run at shift 0 sets the smallest shift that fits every voltage.
    trial = Case(**{**case.__dict__, "scale": 0})
    largest = 0
    for s, record in enumerate(replay(trial, NsuModel()).records):
        if record.accumulators and (steps is None or s in steps):
            largest = max(largest, max(abs(acc) for acc in record.accumulators))
    shift = 0
    while (largest + (1 << shift >> 1)) >> shift > limit:
        shift += 1
    return shift


def assemble(name, network, base, enable, gates, blocks, kinds=None, shift_steps=None, expected=None):
    case = Case(
        name=name,
        descriptors=network.descriptors(),
        inverse=quantise(network.exact_z(base)),
        enable=enable,
        base=base,
        scale=0,
        steps=list(gates),
        kinds=list(kinds or [0] * len(gates)),
        currents=[beat for block in blocks for beat in block],
    )
    case.scale = fitting_shift(case, shift_steps)
    fill_expected(case, replay(case, NsuModel()))
    if expected is not None:
        for s, (found, wanted) in enumerate(zip(case.flags, expected)):
            if found != wanted:
                raise AssertionError(f"{name} step {s}: flags {flag_text(found)}, planned {flag_text(wanted)}")
    return case


def walk_toggles(rng, state, count, switches):
    gates = []
    for _ in range(count):
        chosen = rng.choice(switches, 2, replace=False)
        state = flip(state, *(int(switch) for switch in chosen))
        gates.append(state)
    return gates


# WORKLOAD

def workload():
    rng = np.random.default_rng(101)
    network = random_network(rng)
    base = random_state(rng, network.mask())
    gates = walk_toggles(rng, base, 24, 64)
    return assemble("workload", network, base, network.mask(), gates, random_blocks(rng, 24), expected=[0] * 24)


# EVENTS

def events():
    rng = np.random.default_rng(202)
    network = random_network(rng)
    base = random_state(rng, network.mask())
    disabled = (7, 40)
    enable = flip(network.mask(), *disabled)

    gates = [base]
    plan = [0]
    steps = [
        ((3,), 0),                      # one event to ground
        ((30,), 0),                     # one event between nodes
        ((20, 5, 50), DEFERRED),        # from 31 upward: 50, then 5 after the wrap, 20 stays pending
        ((), 0),                        # picks the pending 20 alone
        ((7,), 0),                      # disabled switch only
        ((12, 44), 0),                  # two enabled toggles next to the disabled one
        ((62, 63, 0, 1), DEFERRED),     # from 13 upward: 62 and 63, then 0 and 1 wait
        ((), 0),                        # picks 0 and 1 after the wrap
        ((40, 2), 0),                   # disabled 40 and one event
        ((9, 18, 27, 36, 45), DEFERRED),
        ((), DEFERRED),
        ((), 0),
        ((), 0),
        ((15, 16), 0),
        ((16, 15, 33), DEFERRED),
    ]
    gate = base
    for switches, flags in steps:
        gate = flip(gate, *switches)
        gates.append(gate)
        plan.append(flags)
    return assemble("events", network, base, enable, gates, random_blocks(rng, len(gates)), expected=plan)


# LOAD FIRST

def load_first():
    rng = np.random.default_rng(303)
    network = random_network(rng)
    base = random_state(rng, network.mask())
    gates = [base] + walk_toggles(rng, base, 5, 64)
    return assemble("load_first", network, base, network.mask(), gates, random_blocks(rng, 6), expected=[0] * 6)


# SINGULAR AND H-BRIDGE

def bridge_network():
    rng = np.random.default_rng(404)
    supply, left, right, island = 27, 28, 29, 30
    grid = [n for n in range(NODES) if n not in (supply, left, right, island)]
    network = Network(lsb=1.0, resistors=random_resistors(rng, grid))
    network.resistors += [(supply, None, 2.0), (supply, grid[0], 5.0), (left, right, 8.0)]

    # H-bridge 0 and 1 high side, 3 and 4 low side, then an island joined only through 62 and 63
    network.switches = [(supply, left, 0.5), (supply, right, 0.5), random_switch(rng, grid, False),
                        (left, None, 0.5), (right, None, 0.5)]
    for index in range(5, 62):
        network.switches.append(random_switch(rng, grid, index < 16))
    network.switches += [(island, grid[3], 1.0), (island, None, 1.5)]

    base = random_state(rng, (1 << 62) - 1) & ~0b11111 | flip(0, 0, 1, 62, 63)
    bridge_states = [flip(base, 3, 4), flip(base, 0, 1, 3, 4)]
    network.lsb = full_scale_lsb(network, [base] + bridge_states)
    return network, base, rng


def singular():
    network, base, rng = bridge_network()
    gates = [base]
    gates.append(flip(base, 10, 20))
    gates.append(flip(gates[-1], 62, 63))           # isolates the island
    gates.append(flip(gates[-1], 62, 63))           # back to STATE, no event
    bridge = flip(gates[-1], 0, 1, 3, 4)            # high side off, low side on
    gates += [bridge, bridge, bridge]
    gates.append(flip(bridge, 11, 21))
    plan = [0, 0, SINGULAR, 0, SINGULAR | DEFERRED, DEFERRED, 0, 0]
    return assemble("singular", network, base, network.mask(), gates, random_blocks(rng, len(gates)), expected=plan)


# SATURATION

def saturate():
    rng = np.random.default_rng(505)
    weak = 31
    grid = list(range(weak))
    network = Network(lsb=1.0, resistors=random_resistors(rng, grid))
    network.resistors += [(weak, None, 2000.0), (weak, grid[0], 2500.0)]
    network.switches = [(weak, None, 1.0), (grid[1], grid[2], 1.0)]
    for index in range(2, 64):
        network.switches.append(random_switch(rng, grid, index < 16))
    base = random_state(rng, network.mask()) & ~0b10 | 1

    # The scale fits the weak node only while switch 0 holds it, so opening switch 0 overflows Z.
    # Switch 1 then takes the largest r, so that closing it saturates M.
    network.lsb = full_scale_lsb(network, [base], usage=0.6)
    network.switches[1] = (grid[1], grid[2], ((1 << 31) - 1) * network.lsb)

    gates = [base, base, flip(base, 0), flip(base, 0), flip(base, 1), flip(base, 1, 20, 30)]
    blocks = random_blocks(rng, len(gates))
    blocks[1] = current_beats([(1 << 23) - 1] * NODES)
    case = assemble("saturate", network, base, network.mask(), gates, blocks, shift_steps=[0])
    for s in (1, 2, 4):
        if not case.flags[s] & SATURATED:
            raise AssertionError(f"saturate step {s}: no saturation")
    return case


# LIMITS

# A synthetic Z, not the inverse of a network, that places each saturation in chosen lanes. Rows 0 to 3 are lane 0
# of partition 0, rows 4 to 7 its lane 1 and rows 28 to 31 lane 1 of partition 3.
LIMIT_GROUND, LIMIT_P, LIMIT_N = 16, 20, 24
LIMIT_SWEEP_ROWS = range(8, 16)
LIMIT_LAST_ROWS = range(3, NODES, 4)
LIMIT_CURRENT = (1 << 23) - 1


def limits_inverse(rng):
    z = np.diag(rng.integers(1 << 23, 1 << 24, NODES))
    coupling = np.triu(rng.integers(-(1 << 16), 1 << 16, (NODES, NODES)), 1)
    z += coupling + coupling.T
    z[:, LIMIT_GROUND] = 0
    z[LIMIT_GROUND, :] = 0

    # blocks that the solve saturates
    z[0:4, 0:4] = rng.integers(1_850_000_000, 1_950_000_000, (4, 4))
    z[28:32, 28:32] = rng.integers(1_850_000_000, 1_950_000_000, (4, 4))

    # ground switch column and entries of the other sign, which overflow the first subtraction of the sweep
    z[LIMIT_GROUND, LIMIT_GROUND] = (1 << 30) + 12345
    for i in range(4):
        z[i, LIMIT_GROUND] = 1 << 29
        for j in LIMIT_SWEEP_ROWS:
            z[i, j] = -(1 << 28)
    for j in LIMIT_SWEEP_ROWS:
        z[j, LIMIT_GROUND] = 1 << 28

    # entries of opposite sign in rows 4 to 7, so that the gather of a P-N event overflows
    for i in range(4, 8):
        z[i, LIMIT_P] = 1_500_000_000
        z[i, LIMIT_N] = -1_500_000_000
    z[LIMIT_P, LIMIT_N] = 0

    # large last products of the solve in the last row of every lane
    for i in LIMIT_LAST_ROWS[:-1]:
        z[i, 31] = (1 << 30) + 777 * i

    upper = np.triu(z)
    z = upper + np.triu(upper, 1).T
    return [int(value) & 0xFFFFFFFF for value in z.ravel()]


class TracingModel(NsuModel):
    def __init__(self):
        super().__init__()
        self.before = []
        self.rows = []

    def strobe(self, gate, beats, running=False, abort=False):
        self.before.append(self.active_matrix())
        self.rows.append(set())
        return super().strobe(gate, beats, running, abort)

    def raise_lane_flag(self, n):
        self.rows[-1].add(n)
        super().raise_lane_flag(n)


def limits():
    rng = np.random.default_rng(909)
    inverse = limits_inverse(rng)
    # Opening the ground switch leaves M00 = 4096, so its correction of the rows of lane 0 is far outside Z.
    ground_r = signed(inverse[NODES * LIMIT_GROUND + LIMIT_GROUND], 32) - 4096
    descriptors = [encode_descriptor(ground_r, LIMIT_GROUND, 0, True), encode_descriptor(1 << 20, LIMIT_P, LIMIT_N)]
    descriptors += [encode_descriptor((1 << 31) - 1, 0, 0, True)] * (SWITCHES - 2)

    # A solve that saturates in lane 0 alone, large last products without saturation, a solve that saturates
    # negative, the sweep, the gather, and a quiet step.
    base = 0b01
    gates = [base] * 4 + [flip(base, 0), flip(base, 0, 1), flip(base, 0, 1)]
    blocks = random_blocks(rng, len(gates))
    currents = [[signed(beat, 24) for beat in block] for block in blocks]
    blocks[1] = current_beats([LIMIT_CURRENT] * 4 + currents[1][4:])
    blocks[2] = current_beats(currents[2][:31] + [LIMIT_CURRENT])
    blocks[3] = current_beats(currents[3][:28] + [-LIMIT_CURRENT] * 4)
    blocks[6] = current_beats([0] * NODES)
    case = Case(name="limits", descriptors=descriptors, inverse=inverse, enable=0b11, base=base, scale=0,
                steps=gates, kinds=[0] * len(gates), currents=[beat for block in blocks for beat in block])
    case.scale = fitting_shift(case)
    model = TracingModel()
    result = replay(case, model)
    fill_expected(case, result)

    planned = [0, SATURATED, 0, SATURATED, SATURATED, SATURATED, 0]
    for s, (found, wanted) in enumerate(zip(case.flags, planned)):
        if found != wanted:
            raise AssertionError(f"limits step {s}: flags {flag_text(found)}, planned {flag_text(wanted)}")
    if not model.rows[1] or not model.rows[1] <= set(range(4)):
        raise AssertionError(f"limits step 1: saturation in rows {sorted(model.rows[1])}, not only in lane 0")
    for i in LIMIT_LAST_ROWS:
        if abs(model.before[2][i][31] * LIMIT_CURRENT >> 8) < 1 << 44:
            raise AssertionError(f"limits step 2: the last product of row {i} is small")
    if not all(result.records[3].accumulators[i] == -(1 << 47) for i in range(28, 32)):
        raise AssertionError("limits step 3: the solve of lane 1 in partition 3 does not end saturated")
    if not any(first_sweep_overflow(model.before[4][i], result.records[4], i) for i in range(4)):
        raise AssertionError("limits step 4: no sweep overflows its first subtraction in lane 0")
    row = model.before[5][4]
    if -(1 << 31) <= row[LIMIT_P] - row[LIMIT_N] < 1 << 31 or not result.records[5].applied:
        raise AssertionError("limits step 5: the gather of row 4 does not overflow in an applied step")
    return case


def first_sweep_overflow(z_row, record, i):
    mw, sw = record.mw[i], record.sw[i]
    for z, column in zip(z_row, record.columns):
        product, _ = align(mw[0] * column[0], sw[0] - 10)
        if sat((z << 14) - product, 48)[1]:
            return True
    return False


# LARGEST PRODUCT

# A synthetic Z whose ground-switch column holds -2^31 in rows 1, 5 and 30 (lanes 0 and 1 of partition 0 and
# lane 1 of partition 3). Opening the switch leaves M00 = 16, so the row scaling of those rows saturates at
# -2^47: w's mantissa is -2^23 and its shift 24. The sweep of each of those rows then multiplies -2^23 by a
# column entry of -2^31 at a left shift of 14. That product, +2^54, is the only one of the 32 x 24 multiplier
# that needs all 56 bits, and the alignment must saturate it to 2^47 - 1. The quiet step after it solves the
# updated rows again.
PRODUCT_GROUND = 16
PRODUCT_ROWS = (1, 5, 30)
PRODUCT_M00 = 16


def largest_product_inverse(rng):
    z = np.diag(rng.integers(1 << 23, 1 << 24, NODES))
    coupling = np.triu(rng.integers(-(1 << 16), 1 << 16, (NODES, NODES)), 1)
    z += coupling + coupling.T
    z[:, PRODUCT_GROUND] = 0
    z[PRODUCT_GROUND, :] = 0
    z[PRODUCT_GROUND, PRODUCT_GROUND] = (1 << 30) + 4321
    for i in PRODUCT_ROWS:
        z[i, PRODUCT_GROUND] = z[PRODUCT_GROUND, i] = -(1 << 31)
    return [int(value) & 0xFFFFFFFF for value in z.ravel()]


def largest_product():
    rng = np.random.default_rng(1010)
    inverse = largest_product_inverse(rng)
    ground_r = signed(inverse[NODES * PRODUCT_GROUND + PRODUCT_GROUND], 32) - PRODUCT_M00
    descriptors = [encode_descriptor(ground_r, PRODUCT_GROUND, 0, True)]
    descriptors += [encode_descriptor((1 << 31) - 1, 0, 0, True)] * (SWITCHES - 1)
    base = 0b1
    gates = [base, flip(base, 0), flip(base, 0)]
    blocks = random_blocks(rng, len(gates))
    case = Case(name="largest_product", descriptors=descriptors, inverse=inverse, enable=0b1, base=base, scale=0,
                steps=gates, kinds=[0] * len(gates), currents=[beat for block in blocks for beat in block])
    case.scale = fitting_shift(case)
    result = replay(case, NsuModel())
    fill_expected(case, result)

    planned = [0, SATURATED, 0]
    for s, (found, wanted) in enumerate(zip(case.flags, planned)):
        if found != wanted:
            raise AssertionError(f"largest_product step {s}: flags {flag_text(found)}, planned {flag_text(wanted)}")
    record = result.records[1]
    if record.matrix[0][0] != PRODUCT_M00:
        raise AssertionError(f"largest_product step 1: M00 is {record.matrix[0][0]}, not {PRODUCT_M00}")
    for i in PRODUCT_ROWS:
        if record.mw[i][0] != -(1 << 23) or record.sw[i][0] != 24 or record.columns[i][0] != -(1 << 31):
            raise AssertionError(f"largest_product step 1: row {i} does not multiply -2^31 by -2^23 at shift 14")
    return case


# OVERRUN AND INDEX

def overrun():
    rng = np.random.default_rng(606)
    network = random_network(rng)
    base = random_state(rng, network.mask())
    gates = walk_toggles(rng, base, 3, 64)
    gates.append(gates[-1])
    gates += walk_toggles(rng, gates[-1], 3, 64)
    gates.append(gates[-1])
    kinds = [0, 0, KIND_DROPPED, 0, 0, 0, KIND_DROPPED, 0]
    blocks = random_blocks(rng, len(gates))
    blocks[4] = current_beats([beat & 0xFFFFFF for beat in blocks[4]], wrong_index=17)
    blocks[5] = [beat | int(rng.integers(0, 8)) << 29 for beat in blocks[5]]
    plan = [0, 0, OVERRUN, 0, INDEX, 0, OVERRUN, 0]
    return assemble("overrun", network, base, network.mask(), gates, blocks, kinds=kinds, expected=plan)


# PRECISION

PORT_ONE, PORT_TWO = 0, 1
NODE_M, NODE_N, NODE_P, NODE_Q = 2, 3, 4, 5


def precision_network():
    rng = np.random.default_rng(707)
    network = Network(lsb=2.0 ** -21)                # full scale 1024 ohm
    network.resistors = [(PORT_ONE, None, 10.0), (PORT_TWO, None, 10.0),
                         (NODE_M, NODE_N, 300.0), (NODE_P, None, 600.0), (NODE_Q, None, 400.0)]
    network.resistors += random_resistors(rng, list(range(6, NODES)), ground_range=(20.0, 200.0))
    network.switches = [(PORT_ONE, None, 0.1), (PORT_TWO, None, 0.1), (NODE_N, NODE_P, 0.1), (NODE_N, NODE_Q, 0.1)]
    return network


PRECISION_BASE = 0b0101
PRECISION_GATES = [0b0110, 0b1010, 0b1000, 0b1000, 0b1001, 0b1000]


def precision():
    rng = np.random.default_rng(708)
    network = precision_network()
    blocks = random_blocks(rng, len(PRECISION_GATES))
    return assemble("precision", network, PRECISION_BASE, 0b1111, PRECISION_GATES, blocks,
                    expected=[0] * len(PRECISION_GATES))


# ABORT

def abort():
    rng = np.random.default_rng(808)
    network = random_network(rng)
    base = random_state(rng, network.mask())
    gates = walk_toggles(rng, base, 3, 64)
    gates += walk_toggles(rng, base, 4, 64)
    kinds = [0, 0, KIND_ABORTED, 0, 0, 0, 0]
    plan = [0, 0, ABORTED, 0, 0, 0, 0]
    return assemble("abort", network, base, network.mask(), gates, random_blocks(rng, len(gates)),
                    kinds=kinds, expected=plan)


BUILDERS = {
    "workload": workload,
    "events": events,
    "load_first": load_first,
    "singular": singular,
    "saturate": saturate,
    "limits": limits,
    "largest_product": largest_product,
    "overrun": overrun,
    "precision": precision,
    "abort": abort,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test-vector cases.")
    parser.add_argument("--out", default=str(CASES_FOLDER))
    parser.add_argument("cases", nargs="*", default=list(BUILDERS))
    arguments = parser.parse_args()

    for name in arguments.cases:
        case = BUILDERS[name]()
        write_case(Path(arguments.out) / name, case)
        raised = flag_text(case.end_flags)
        print(f"{name}: {len(case.steps)} steps, SCALE {case.scale}, flags {raised}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
