import argparse
import sys
import time
from dataclasses import dataclass, field

import numpy as np

from nsu_model import NODES, SATURATED, SWITCHES, NsuModel, encode_descriptor

Z_LIMIT = (1 << 31) - 1


# NETWORKS

@dataclass
class Network:
    lsb: float                                      # ohm per LSB of Z
    resistors: list = field(default_factory=list)  # (a, b or None for ground, ohm)
    switches: list = field(default_factory=list)   # (a, b or None for ground, ohm), index = switch number

    def switch_r(self):
        return [min(max(round(ohm / self.lsb), 1), Z_LIMIT) for _, _, ohm in self.switches]

    def descriptors(self):
        words = []
        for r, (a, b, _) in zip(self.switch_r(), self.switches):
            words.append(encode_descriptor(r, a, 0 if b is None else b, b is None))

        # Unused descriptors hold a harmless valid word, so that writing them is never refused.
        while len(words) < SWITCHES:
            words.append(encode_descriptor(Z_LIMIT, 0, 0, True))
        return words

    def conductance(self, state, nominal=False):
        matrix = np.zeros((NODES, NODES))
        for a, b, ohm in self.resistors:
            stamp(matrix, a, b, 1.0 / ohm)
        for index, (r, (a, b, ohm)) in enumerate(zip(self.switch_r(), self.switches)):
            if state >> index & 1:
                stamp(matrix, a, b, 1.0 / ohm if nominal else 1.0 / (r * self.lsb))
        return matrix

    def exact_z(self, state):
        return np.linalg.inv(self.conductance(state)) / self.lsb

    def mask(self):
        return (1 << len(self.switches)) - 1


def stamp(matrix, a, b, g):
    matrix[a, a] += g
    if b is not None:
        matrix[b, b] += g
        matrix[a, b] -= g
        matrix[b, a] -= g


def quantise(z):
    rounded = np.rint(z)
    if np.abs(rounded).max() > Z_LIMIT:
        raise ValueError("Z does not fit the chosen scale")
    return [int(value) & 0xFFFFFFFF for value in rounded.astype(np.int64).ravel()]


def random_state(rng, mask):
    return (int(rng.integers(0, 1 << 32)) << 32 | int(rng.integers(0, 1 << 32))) & mask


def log_uniform(rng, low, high):
    return float(np.exp(rng.uniform(np.log(low), np.log(high))))


def random_resistors(rng, nodes, resistor_range=(1.0, 10.0), ground_range=(10.0, 100.0)):
    resistors = [(n, None, log_uniform(rng, *ground_range)) for n in nodes]
    order = [nodes[k] for k in rng.permutation(len(nodes))]
    for position in range(1, len(order)):
        resistors.append((order[position], order[int(rng.integers(0, position))], log_uniform(rng, *resistor_range)))
    for _ in range(len(nodes) // 2):
        a, b = (nodes[k] for k in rng.choice(len(nodes), 2, replace=False))
        resistors.append((a, b, log_uniform(rng, *resistor_range)))
    return resistors


def random_switch(rng, nodes, to_ground, switch_range=(0.5, 5.0)):
    ohm = log_uniform(rng, *switch_range)
    if to_ground:
        return (nodes[int(rng.integers(0, len(nodes)))], None, ohm)
    a, b = (nodes[k] for k in rng.choice(len(nodes), 2, replace=False))
    return (a, b, ohm)


def random_network(rng, switches=SWITCHES, ground_switches=16, **ranges):
    nodes = list(range(NODES))
    switch_range = ranges.pop("switch_range", (0.5, 5.0))
    network = Network(lsb=1.0, resistors=random_resistors(rng, nodes, **ranges))
    for index in range(switches):
        network.switches.append(random_switch(rng, nodes, index < ground_switches, switch_range))
    network.lsb = full_scale_lsb(network)
    return network


def full_scale_lsb(network, states=(0,), usage=0.9):
    # An entry of M can reach r plus twice the largest entry of Z, and every switch open gives the largest Z.
    largest_z = max(float(np.abs(np.linalg.inv(network.conductance(state, nominal=True))).max()) for state in states)
    largest_r = max(ohm for _, _, ohm in network.switches)
    return (2 * largest_z + largest_r) / (usage * 2 ** 31)


def woodbury(z, network, events):
    r = network.switch_r()
    columns = []
    signs = []
    for index, sign in events:
        a, b, _ = network.switches[index]
        columns.append(z[:, a] - (0 if b is None else z[:, b]))
        signs.append(sign * r[index])
    c = np.array(columns).T
    u = np.zeros((NODES, len(events)))
    for k, (index, _) in enumerate(events):
        a, b, _ = network.switches[index]
        u[a, k] = 1
        if b is not None:
            u[b, k] = -1
    m = np.diag(signs) + u.T @ c
    return z - c @ np.linalg.solve(m, c.T)


# CURRENTS AND SCALE

def current_beats(currents, wrong_index=None):
    beats = []
    for j, current in enumerate(currents):
        index = j if j != wrong_index else (j + 1) % NODES
        beats.append(index << 24 | (int(current) & 0xFFFFFF))
    return beats


def voltage_shift(network, states, currents, headroom=2.0):
    largest = 0.0
    for state, block in zip(states, currents):
        v = network.exact_z(state) @ np.asarray(block, dtype=float) / 256
        largest = max(largest, float(np.abs(v).max()))
    shift = 0
    while largest * headroom / 2 ** shift >= 2 ** 23:
        shift += 1
    return min(shift, 31)


# ACCURACY RUN

def accuracy_run(seed=1, steps=2000, lanes=2, current_bits=20):
    rng = np.random.default_rng(seed)
    network = random_network(rng)
    base = random_state(rng, network.mask())

    model = NsuModel(lanes=lanes)
    for switch, word in enumerate(network.descriptors()):
        model.write_descriptor(switch, word)
    model.write_base(base)
    model.write_enable(network.mask())
    blocks = [rng.integers(-(1 << current_bits), 1 << current_bits, NODES) for _ in range(steps)]
    shift = voltage_shift(network, [0, base], blocks[:2], headroom=4.0)
    model.write_register(0x82, shift)
    model.write_register(0x80, 1)
    z_start = network.exact_z(base)
    model.load(quantise(z_start))

    figures = {"seed": seed, "steps": steps, "lsb": network.lsb, "shift": shift, "z_error": 0.0,
               "z_error_first": None, "smw_error": 0.0, "voltage_error": 0.0, "events": 0, "singular": 0,
               "saturated": 0, "history": []}
    smw = z_start.copy()
    gate = base
    for step in range(steps):
        for index in rng.choice(len(network.switches), int(rng.choice([0, 1, 2, 2, 2, 3])), replace=False):
            gate ^= 1 << int(index)
        record = model.strobe(gate, current_beats(blocks[step]))
        if record.applied:
            smw = woodbury(smw, network, [(event.index, event.sign) for event in record.events])
            figures["events"] += len(record.events)
        figures["singular"] += not record.check if record.check is not None else 0
        figures["saturated"] += bool(record.flags & SATURATED)

        z_exact = network.exact_z(model.state)
        z_fixed = np.array(model.active_matrix(), dtype=float)
        z_error = float(np.abs(z_fixed - z_exact).max())
        figures["z_error"] = max(figures["z_error"], z_error)
        if figures["z_error_first"] is None and record.applied:
            figures["z_error_first"] = z_error
        figures["smw_error"] = max(figures["smw_error"], float(np.abs(smw - z_exact).max()))

        v_exact = z_exact @ blocks[step].astype(float)
        v_fixed = np.array(record.voltages, dtype=float) * 2.0 ** (8 + shift)
        relative = float(np.abs(v_fixed - v_exact).max() / np.abs(v_exact).max())
        figures["voltage_error"] = max(figures["voltage_error"], relative)

        if (step + 1) % max(steps // 10, 1) == 0:
            figures["history"].append((step + 1, figures["z_error"], figures["voltage_error"]))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Fixed-point model against a double-precision reference.")
    parser.add_argument("--steps", type=int, default=2000)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--lanes", type=int, default=2)
    arguments = parser.parse_args()

    worst_z = 0.0
    worst_v = 0.0
    for seed in arguments.seeds:
        start = time.time()
        figures = accuracy_run(seed=seed, steps=arguments.steps, lanes=arguments.lanes)
        worst_z = max(worst_z, figures["z_error"])
        worst_v = max(worst_v, figures["voltage_error"])
        print(f"seed {seed}: {figures['steps']} steps, {figures['events']} events applied, "
              f"{figures['singular']} singular, {figures['saturated']} saturated, "
              f"LSB {figures['lsb']:.3e} ohm, SCALE {figures['shift']}, {time.time() - start:.0f} s")
        for step, z_error, voltage_error in figures["history"]:
            print(f"  after {step:5d} steps: max |Z - Z exact| {z_error:8.1f} LSB, "
                  f"max relative voltage error {voltage_error:.2e}")
        print(f"  first update {figures['z_error_first']:.1f} LSB, "
              f"float64 Woodbury against inversion {figures['smw_error']:.2e} LSB")
    print(f"worst: max |Z - Z exact| {worst_z:.1f} LSB, max relative voltage error {worst_v:.2e}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
