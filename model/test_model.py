import random
from pathlib import Path

import numpy as np
import pytest

import gen_vectors
import nsu_model
from case_files import compare, read_case, replay
from nsu_model import (ABORTED, DEFERRED, INDEX, NODES, OVERRUN, REFUSED, SATURATED, SINGULAR, NsuModel,
                       encode_descriptor, pick_events, restoring_division)
from reference import Network, accuracy_run, current_beats, quantise, random_network, random_resistors

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# HELPERS

def loaded_model(network, base, enable, lanes=2, shift=16):
    model = NsuModel(lanes=lanes)
    for switch, word in enumerate(network.descriptors()):
        model.write_descriptor(switch, word)
    model.write_base(base)
    model.write_enable(enable)
    model.write_register(0x82, shift)
    model.write_register(0x80, 1)
    model.load(quantise(network.exact_z(base)))
    return model


def ohm(model, network, row, column):
    return model.active_row(row)[column] * network.lsb


def exact_ohm(model, network, row, column):
    return network.exact_z(model.state)[row, column] * network.lsb


def zero_currents():
    return current_beats([0] * NODES)


def truncating_scaling(acc, shift):
    return nsu_model.sat(acc >> shift, 24)


def clamping_sweep_row(z_row, mw, sw, columns):
    updated = []
    for j, z in enumerate(z_row):
        product0, _ = nsu_model.align(mw[0] * columns[j][0], sw[0] - 10)
        acc, _ = nsu_model.sat((z << 14) - product0, 46)
        product1, _ = nsu_model.align(mw[1] * columns[j][1], sw[1] - 10)
        acc, _ = nsu_model.sat(acc - product1, 48)
        updated.append(nsu_model.sat(acc >> 14, 32)[0])
    return updated, False


# The alignment with the top nine bits of its saturated value taken from product bit 54, not the sign bit 55. The
# two differ only for +2^54, the product of -2^31 and -2^23.
def wrapping_align(align):
    def variant(p, k):
        value, clamped = align(p, k)
        if clamped and k >= 0:
            word = p & ((1 << 56) - 1)
            high = ((1 << 9) - 1) << 47 if word >> 54 & 1 else 0
            low = 0 if word >> 55 & 1 else (1 << 47) - 1
            value = nsu_model.signed(high | low, 56)
        return value, clamped
    return variant


def replay_variant(monkeypatch, case, scaling="half up", lanes=2, saturation="sign"):
    if scaling == "truncate":
        monkeypatch.setattr(nsu_model, "voltage_scaling", truncating_scaling)
    if saturation == "bit 54":
        monkeypatch.setattr(nsu_model, "align", wrapping_align(nsu_model.align))
    return compare(case, replay(case, NsuModel(lanes=lanes)))


# NUMERIC CASES

def test_ports_keep_small_correction():
    network = gen_vectors.precision_network()
    one, two = gen_vectors.PORT_ONE, gen_vectors.PORT_TWO
    model = loaded_model(network, gen_vectors.PRECISION_BASE, 0b1111)

    # switch 0 opens while switch 1 closes
    record = model.strobe(0b0110, zero_currents())
    assert record.applied and record.flags == 0
    assert abs(record.eq[0][0] - record.eq[1][1]) > 8
    assert ohm(model, network, one, one) == pytest.approx(10.0, abs=0.005)
    assert ohm(model, network, two, two) == pytest.approx(exact_ohm(model, network, two, two), abs=2e-6)
    assert ohm(model, network, two, two) == pytest.approx(10.0 * 0.1 / 10.1, abs=2e-6)

    # switch 1 opens later
    model.strobe(0b1010, zero_currents())
    record = model.strobe(0b1000, zero_currents())
    assert record.applied and record.flags == 0
    assert ohm(model, network, two, two) == pytest.approx(10.0, abs=0.025)
    assert ohm(model, network, one, one) == pytest.approx(10.0, abs=0.005)


def test_guard_bits_hold_intermediate(monkeypatch):
    network = gen_vectors.precision_network()
    m = gen_vectors.NODE_M
    model = loaded_model(network, gen_vectors.PRECISION_BASE, 0b1111)
    assert ohm(model, network, m, m) == pytest.approx(900.1, abs=1e-5)

    model.strobe(0b0110, zero_currents())
    record = model.strobe(0b1010, zero_currents())
    assert [event.index for event in record.events] == [2, 3]
    assert record.applied and record.flags == 0
    assert ohm(model, network, m, m) == pytest.approx(700.1, abs=0.002)
    assert ohm(model, network, m, m) == pytest.approx(exact_ohm(model, network, m, m), abs=0.002)

    # the same step with the sweep clamped to the range of Z between the subtractions
    monkeypatch.setattr(nsu_model, "sweep_row", clamping_sweep_row)
    clamped = loaded_model(network, gen_vectors.PRECISION_BASE, 0b1111)
    clamped.strobe(0b0110, zero_currents())
    clamped.strobe(0b1010, zero_currents())
    assert abs(ohm(clamped, network, m, m) - 700.1) > 100


def test_long_run_error_bound():
    figures = accuracy_run(seed=1, steps=300)
    assert figures["singular"] == 0 and figures["saturated"] == 0
    assert figures["z_error_first"] < 16
    assert figures["z_error"] < 12000
    assert figures["voltage_error"] < 5e-5
    assert figures["smw_error"] < 1


# UNITS

def test_reciprocal_is_floor_division():
    generator = random.Random(5)
    divisors = [1 << 23, (1 << 23) + 1, (1 << 24) - 1] + [generator.randrange(1 << 23, 1 << 24) for _ in range(2000)]
    for divisor in divisors:
        quotient = restoring_division(divisor)
        assert quotient == ((1 << 47) - 1) // divisor
        assert 1 << 23 <= quotient < 1 << 24


def test_norm_and_align():
    assert nsu_model.norm(0, 24) == (0, 0)
    assert nsu_model.norm((1 << 23) - 1, 24) == (0, (1 << 23) - 1)
    assert nsu_model.norm(1 << 23, 24) == (1, 1 << 22)
    assert nsu_model.norm(-(1 << 23), 24) == (0, -(1 << 23))
    assert nsu_model.norm(-(1 << 23) - 1, 24) == (1, -(1 << 22) - 1)
    assert nsu_model.align(-5, -1) == (-3, False)
    assert nsu_model.align(1 << 46, 1) == ((1 << 47) - 1, True)
    assert nsu_model.voltage_scaling(-3, 1) == (-1, False)
    assert nsu_model.voltage_scaling(3, 1) == (2, False)
    assert nsu_model.ssat32(-(1 << 31)) == (-(1 << 31) + 1, True)


def test_pick_rotation():
    assert pick_events(0b11, 63) == ([0, 1], False)
    assert pick_events(1 << 2 | 1 << 5 | 1 << 40, 5) == ([40, 2], True)
    assert pick_events(1 << 63 | 1, 62) == ([63, 0], False)
    assert pick_events(1 << 7, 7) == ([7], False)
    assert pick_events(0, 12) == ([], False)

    # switches 0 and 1 toggle every step, and a toggle of 41 still gets its turn
    network = random_network(np.random.default_rng(11))
    model = loaded_model(network, 0, network.mask())
    gate = 0b11
    record = model.strobe(gate, zero_currents())
    assert [event.index for event in record.events] == [0, 1]
    gate ^= 0b11 | 1 << 41
    record = model.strobe(gate, zero_currents())
    assert [event.index for event in record.events] == [41, 0] and record.flags & DEFERRED
    gate ^= 0b11
    record = model.strobe(gate, zero_currents())
    assert [event.index for event in record.events] == [0]
    assert model.last_picked == 0 and model.state == 0b11 | 1 << 41


def test_disabled_switch_takes_no_slot():
    network = random_network(np.random.default_rng(12))
    model = loaded_model(network, 0, network.mask() & ~(1 << 4))
    record = model.strobe(1 << 4 | 1 << 9 | 1 << 30, zero_currents())
    assert [event.index for event in record.events] == [9, 30]
    assert record.flags == 0
    assert model.state == 1 << 9 | 1 << 30


def island_network():
    rng = np.random.default_rng(13)
    island = 31
    network = Network(lsb=1.0, resistors=random_resistors(rng, list(range(island))))
    network.switches = [(island, 4, 1.0), (island, None, 2.0), (3, 8, 1.0)]
    network.lsb = 2 ** -22
    return network, island


def test_isolating_pair_is_singular():
    network, island = island_network()
    model = loaded_model(network, 0b011, 0b111)
    before = model.active_matrix()
    currents = current_beats(list(range(-16 << 10, 16 << 10, 1 << 10)))
    reference = model.strobe(0b011, currents)

    record = model.strobe(0b100, currents)
    assert [event.index for event in record.events] == [0, 1]
    assert record.flags == SINGULAR | DEFERRED
    assert record.det == 0 or nsu_model.lg(record.det) < nsu_model.lg(max(map(abs, sum(record.matrix, [])))) + 4
    assert model.active_matrix() == before
    assert model.state == 0b011
    assert model.last_picked == 1
    assert record.voltages == reference.voltages

    # the rotation lets the third toggle go first in the next step
    record = model.strobe(0b100, currents)
    assert [event.index for event in record.events] == [2, 0]
    assert record.applied


# STROBES

def test_dropped_and_aborted_strobes():
    network = random_network(np.random.default_rng(14))
    model = loaded_model(network, 0, network.mask())
    loaded = model.active_matrix()
    beats = current_beats([1000] * NODES, wrong_index=3)

    record = model.strobe(0b11, beats, running=True)
    assert record.kind == "dropped" and record.voltages is None
    assert record.flags == OVERRUN | INDEX
    assert model.state == 0 and model.read_register(0x89) == 0 and model.last_picked == 63

    model.write_register(0x80, 0)
    record = model.strobe(0b11, current_beats([1000] * NODES))
    assert record.kind == "dropped" and record.flags == 0
    model.write_register(0x80, 1)

    record = model.strobe(0b11, current_beats([1000] * NODES), abort=True)
    assert record.kind == "aborted" and record.applied and record.voltages is None
    assert record.flags == ABORTED
    assert model.state == 0b11 and model.read_register(0x89) == 1
    assert model.active_matrix() != loaded

    model.write_base(0b100)
    model.load(quantise(network.exact_z(0)))
    assert model.active_matrix() == loaded and model.state == 0b100
    assert model.last_picked == 1
    assert model.read_register(0x81) == OVERRUN | INDEX | ABORTED


def test_register_port():
    model = NsuModel()
    model.write_register(0x06, 100)
    model.write_register(0x07, 2 | 5 << 5)
    assert model.descriptors[3] == encode_descriptor(100, 2, 5)
    assert model.read_register(0x06) == 100 and model.read_register(0x07) == 2 | 5 << 5

    model.write_register(0x08, 0)
    model.write_register(0x09, 1)
    assert model.status == REFUSED and model.descriptors[4] == 0
    model.write_register(0x81, REFUSED)
    assert model.status == 0

    model.state = 1 << 3
    model.write_register(0x06, 7)
    model.write_register(0x07, 9)
    assert model.status == REFUSED and model.descriptors[3] == encode_descriptor(100, 2, 5)

    model.write_register(0x83, 0x1234)
    assert model.base == 0
    model.write_register(0x84, 0x5678)
    assert model.read_register(0x83) == 0x1234 and model.read_register(0x84) == 0x5678


def test_row_ownership():
    two = NsuModel(lanes=2)
    one = NsuModel(lanes=1)
    assert two.owner(13) == (1, 1, 1)
    assert one.owner(13) == (1, 0, 5)
    assert two.owner(31) == (3, 1, 3)
    assert one.owner(31) == (3, 0, 7)


# VECTORS

@pytest.mark.parametrize("name", list(gen_vectors.BUILDERS))
def test_committed_case_is_current(name):
    committed = read_case(CASES / name)
    generated = gen_vectors.BUILDERS[name]()
    for field in ("descriptors", "inverse", "enable", "base", "scale", "steps", "kinds", "currents",
                  "voltages", "flags", "states", "end_flags", "end_state"):
        assert getattr(committed, field) == getattr(generated, field), field


@pytest.mark.parametrize("name", list(gen_vectors.BUILDERS))
@pytest.mark.parametrize("lanes", [1, 2])
def test_case_replays(monkeypatch, name, lanes):
    assert replay_variant(monkeypatch, read_case(CASES / name), lanes=lanes) == []


def test_wrong_rounding_is_caught(monkeypatch):
    mismatches = replay_variant(monkeypatch, read_case(CASES / "workload"), scaling="truncate")
    assert mismatches
    assert all("beat" in line for line in mismatches)


def test_wrapped_saturation_is_caught(monkeypatch):
    mismatches = replay_variant(monkeypatch, read_case(CASES / "largest_product"), saturation="bit 54")
    assert mismatches
    assert all(line.startswith(("step 1 beat", "step 2 beat")) for line in mismatches)


def test_precision_case_against_double():
    case = read_case(CASES / "precision")
    network = gen_vectors.precision_network()
    model = NsuModel()
    result = replay(case, model)
    assert not any(record.flags & (SINGULAR | SATURATED) for record in result.records)
    z_exact = network.exact_z(model.state)
    z_fixed = np.array(model.active_matrix(), dtype=float)
    assert np.abs(z_fixed - z_exact).max() * network.lsb < 0.025
