import argparse
import sys
import time
from pathlib import Path

import numpy as np


def load_model(folder):
    sys.path.insert(0, str(Path(folder).resolve()))
    import nsu_model
    import reference
    return nsu_model, reference


# The random draws follow reference.accuracy_run in the same order, so the largest error matches its figure.
def drift_run(nsu_model, reference, seed, steps, current_bits=20):
    rng = np.random.default_rng(seed)
    network = reference.random_network(rng)
    base = reference.random_state(rng, network.mask())

    model = nsu_model.NsuModel()
    for switch, word in enumerate(network.descriptors()):
        model.write_descriptor(switch, word)
    model.write_base(base)
    model.write_enable(network.mask())
    blocks = [rng.integers(-(1 << current_bits), 1 << current_bits, reference.NODES) for _ in range(steps)]
    shift = reference.voltage_shift(network, [0, base], blocks[:2], headroom=4.0)
    model.write_register(0x82, shift)
    model.write_register(0x80, 1)
    model.load(reference.quantise(network.exact_z(base)))

    # ties of the write-back, where the model has a write-back rule of its own
    ties = {"writes": 0, "ties": 0}
    if hasattr(nsu_model, "write_back"):
        rule = nsu_model.write_back

        def counted(acc):
            ties["writes"] += 1
            ties["ties"] += acc % (1 << 14) == 1 << 13
            return rule(acc)

        nsu_model.write_back = counted

    largest = 0.0
    voltage_error = 0.0
    history = []
    gate = base
    for step in range(steps):
        for index in rng.choice(len(network.switches), int(rng.choice([0, 1, 2, 2, 2, 3])), replace=False):
            gate ^= 1 << int(index)
        record = model.strobe(gate, reference.current_beats(blocks[step]))

        z_exact = network.exact_z(model.state)
        error = np.array(model.active_matrix(), dtype=float) - z_exact
        largest = max(largest, float(np.abs(error).max()))

        v_exact = z_exact @ blocks[step].astype(float)
        v_fixed = np.array(record.voltages, dtype=float) * 2.0 ** (8 + shift)
        voltage_error = max(voltage_error, float(np.abs(v_fixed - v_exact).max() / np.abs(v_exact).max()))

        if (step + 1) % max(steps // 10, 1) == 0:
            history.append((step + 1, float(error.mean()), float(np.abs(error).mean()), largest, voltage_error))
    if hasattr(nsu_model, "write_back"):
        nsu_model.write_back = rule
    return history, ties


def main():
    parser = argparse.ArgumentParser(description="Drift of Z against a double-precision inversion.")
    parser.add_argument("--model", default="model", help="folder of the model, for example build/eco/src/model")
    parser.add_argument("--steps", type=int, default=2000)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    arguments = parser.parse_args()

    nsu_model, reference = load_model(arguments.model)
    print(f"model {arguments.model}")
    print("seed  steps  mean(Z - Z_exact)  mean abs(Z - Z_exact)  max abs(Z - Z_exact)  max relative voltage error")
    for seed in arguments.seeds:
        start = time.time()
        history, ties = drift_run(nsu_model, reference, seed, arguments.steps)
        for step, mean, mean_abs, largest, voltage_error in history:
            print(f"{seed:4d}  {step:5d}  {mean:13.1f} LSB  {mean_abs:17.1f} LSB  {largest:16.0f} LSB  {voltage_error:10.2e}")
        if ties["writes"]:
            print(f"seed {seed}: {ties['ties']} ties in {ties['writes']} write-backs")
        print(f"seed {seed}: {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
