--- a/model/nsu_model.py
+++ b/model/nsu_model.py
@@ -225,12 +225,19 @@
         acc, clamped1 = sat((z << 14) - product0, 48)
         product1, clamped2 = align(mw[1] * columns[j][1], shift1)
         acc, clamped3 = sat(acc - product1, 48)
-        value, clamped4 = sat(acc >> 14, 32)
+        value, clamped4 = write_back(acc)
         saturated |= clamped0 or clamped1 or clamped2 or clamped3 or clamped4
         updated.append(value)
     return updated, saturated
 
 
+# WRITE-BACK
+
+# Round half up, so that a tie goes towards plus infinity whatever the sign.
+def write_back(acc):
+    return sat((acc + (1 << 13)) >> 14, 32)
+
+
 # SOLVE
 
 def solve_row(z_row, currents):
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -1,12 +1,15 @@
 import argparse
 import sys
+from dataclasses import dataclass
 from pathlib import Path
 
 import numpy as np
 
+import nsu_model
 from case_files import KIND_ABORTED, KIND_DROPPED, Case, fill_expected, replay, write_case
 from nsu_model import (ABORTED, DEFERRED, INDEX, NODES, OVERRUN, SATURATED, SINGULAR, SWITCHES, NsuModel, align,
-                       encode_descriptor, flag_text, sat, signed)
+                       determinant, encode_descriptor, flag_text, inverse_entries, normalise_determinant,
+                       restoring_division, row_scaling, sat, signed)
 from reference import (Network, current_beats, full_scale_lsb, quantise, random_network, random_resistors,
                        random_state, random_switch)
 
@@ -363,6 +366,207 @@
                     kinds=kinds, expected=plan)
 
 
+# WRITE-BACK ROUNDING
+
+# A synthetic Z in which each step closes ground switches whose nodes hold no entry of their own, so that M is
+# diagonal and only the rows with an entry in those columns are swept. Each target row gets its own Z[i][a],
+# found by search so that the sweep leaves a chosen accumulator in the observed column j. Only column j carries
+# a current, so each row's voltage follows its entry in that column.
+FRACTION = 1 << 14
+HALF = 1 << 13
+ENTRY_HIGH = (1 << 31) - 1
+ENTRY_LOW = -(1 << 31)
+ACCUMULATOR_HIGH = (1 << 47) - 1
+
+
+@dataclass
+class SweepPlan:
+    nodes: list                                     # ground switch nodes, one per event
+    r: list                                         # their descriptors' r, which is M on the diagonal
+    column: int                                     # observed column j
+    column_c: list                                  # Z[j][a] for each event
+    targets: list                                   # (row, accumulator wanted) for entries Z[row][j]
+    current: int
+    fixed: tuple = None                             # Z[i][a] and Z[i][j] of a target, in place of the search
+
+
+def inverse_factors(matrix):
+    det = determinant(matrix)
+    exponent, mantissa = normalise_determinant(det)
+    return inverse_entries(matrix, det, exponent, restoring_division(mantissa))
+
+
+def sweep_products(c_row, c_column, mq, eq):
+    mw, sw, _ = row_scaling(c_row, mq, eq)
+    return sum(align(mw[l] * c_column[l], sw[l] - 10)[0] for l in range(2))
+
+
+def place_entry(plan, wanted, start, mq, eq):
+    c_column = plan.column_c + [0] * (2 - len(plan.column_c))
+    second = start if len(plan.nodes) == 2 else 0
+    for c in range(start, start + (1 << 22)):
+        c_row = [c, second]
+        total = wanted + sweep_products(c_row, c_column, mq, eq)
+        if total % FRACTION == 0 and ENTRY_LOW <= total // FRACTION <= ENTRY_HIGH:
+            return c_row, total // FRACTION
+    raise AssertionError(f"no Z[i][a] from {start} leaves the accumulator {wanted}")
+
+
+def rounding_case(name, plans, seed):
+    rng = np.random.default_rng(seed)
+    z = [[0] * NODES for _ in range(NODES)]
+    descriptors = []
+    for plan in plans:
+        if len(plan.nodes) == 1:
+            matrix = [[plan.r[0], 0], [0, 1]]
+        else:
+            matrix = [[plan.r[0], 0], [0, plan.r[1]]]
+        mq, eq = inverse_factors(matrix)
+        for k, node in enumerate(plan.nodes):
+            descriptors.append(encode_descriptor(plan.r[k], node, 0, True))
+            z[plan.column][node] = plan.column_c[k]
+        for row, wanted in plan.targets:
+            if plan.fixed:
+                c_row, z[row][plan.column] = [plan.fixed[0], 0], plan.fixed[1]
+            else:
+                start = int(rng.integers(1 << 16, 1 << 17))
+                c_row, z[row][plan.column] = place_entry(plan, wanted, start, mq, eq)
+            for k, node in enumerate(plan.nodes):
+                z[row][node] = c_row[k]
+    used = len(descriptors)
+    descriptors += [encode_descriptor(ENTRY_HIGH, 0, 0, True)] * (SWITCHES - used)
+
+    # each step closes the next switches
+    gates = []
+    blocks = []
+    gate = 0
+    switch = 0
+    for plan in plans:
+        for _ in plan.nodes:
+            gate |= 1 << switch
+            switch += 1
+        gates.append(gate)
+        currents = [0] * NODES
+        currents[plan.column] = plan.current
+        blocks.append(current_beats(currents))
+    case = Case(name=name, descriptors=descriptors, inverse=[value & 0xFFFFFFFF for row in z for value in row],
+                enable=(1 << used) - 1, base=0, scale=0, steps=gates, kinds=[0] * len(gates),
+                currents=[beat for block in blocks for beat in block])
+    case.scale = fitting_shift(case)
+    model = TracingModel()
+    result = replay(case, model)
+    fill_expected(case, result)
+
+    for t, plan in enumerate(plans):
+        record = result.records[t]
+        if not record.applied:
+            raise AssertionError(f"{name} step {t}: the update is not applied")
+        for row, wanted in plan.targets:
+            found = sweep_accumulator(model.before[t][row][plan.column], record, row, plan.column)
+            if found != wanted:
+                raise AssertionError(f"{name} step {t} row {row}: accumulator {found}, planned {wanted}")
+    return case, result
+
+
+def sweep_accumulator(z, record, i, j):
+    acc = z << 14
+    for l in range(2):
+        product, _ = align(record.mw[i][l] * record.columns[j][l], record.sw[i][l] - 10)
+        acc, _ = sat(acc - product, 48)
+    return acc
+
+
+def replay_with_write_back(case, rule):
+    kept = nsu_model.write_back
+    nsu_model.write_back = rule
+    try:
+        return replay(case, NsuModel())
+    finally:
+        nsu_model.write_back = kept
+
+
+def truncating_write_back(acc):
+    return sat(acc >> 14, 32)
+
+
+def away_from_zero_write_back(acc):
+    magnitude = (abs(acc) + HALF) >> 14
+    return sat(magnitude if acc >= 0 else -magnitude, 32)
+
+
+def wrapping_write_back(acc):
+    return sat(signed((acc >> 14) + (acc >> 13 & 1), 34), 32)
+
+
+def step_voltages(result, s):
+    return result.voltages[NODES // 2 * s:NODES // 2 * (s + 1)]
+
+
+def row_voltage(result, s, row):
+    beat, half = divmod(row, 2)
+    return step_voltages(result, s)[beat] >> 24 * half & 0xFFFFFF
+
+
+def tie(integer):
+    return integer * FRACTION + HALF
+
+
+# Ties of both signs with an even and an odd integer part, and the fractions on either side of a tie. The second
+# step forms each entry from the two products of a two-event step.
+def eco_ties():
+    single = SweepPlan(nodes=[31], r=[(1 << 20) + 4321], column=30, column_c=[95_001], current=(1 << 23) - 1,
+                       targets=[(0, tie(1_048_576)), (1, tie(-1_048_578)), (4, tie(1_050_001)), (5, tie(-1_050_003)),
+                                (9, 1_049_000 * FRACTION + HALF - 1), (14, 1_049_000 * FRACTION + HALF + 1),
+                                (19, -1_049_000 * FRACTION + HALF - 1), (26, -1_049_000 * FRACTION + HALF + 1)])
+    double = SweepPlan(nodes=[29, 27], r=[(1 << 20) + 777, (1 << 21) + 1], column=25, column_c=[-88_123, 70_117],
+                       current=-(1 << 23) + 1,
+                       targets=[(2, tie(1_048_600)), (6, tie(-1_048_600)), (10, tie(1_048_601)),
+                                (22, tie(-1_048_601))])
+    case, result = rounding_case("eco_writeback/ties", [single, double], 1001)
+    if any(case.flags):
+        raise AssertionError(f"{case.name}: flags {[flag_text(flags) for flags in case.flags]}, planned none")
+
+    # every entry that rounds up must move its voltage, and a half away from zero must miss the negative ties
+    truncated = replay_with_write_back(case, truncating_write_back)
+    away = replay_with_write_back(case, away_from_zero_write_back)
+    for s, plan in enumerate([single, double]):
+        for row, wanted in plan.targets:
+            rounded = row_voltage(result, s, row)
+            if wanted % FRACTION >= HALF and rounded == row_voltage(truncated, s, row):
+                raise AssertionError(f"{case.name} step {s} row {row}: truncation gives the same voltage")
+            if wanted < 0 and wanted % FRACTION == HALF and rounded == row_voltage(away, s, row):
+                raise AssertionError(f"{case.name} step {s} row {row}: half away from zero gives the same voltage")
+    return case
+
+
+# Entries just inside and just outside each 32-bit limit, one step each so that SATURATED belongs to one entry,
+# and an accumulator saturated at its 48-bit top, where the rounding sum must not wrap.
+def eco_limits():
+    plans = [
+        SweepPlan(nodes=[8], r=[(1 << 20) + 11], column=9, column_c=[-91_003], current=1 << 12,
+                  targets=[(0, ENTRY_HIGH * FRACTION + HALF - 1)]),
+        SweepPlan(nodes=[10], r=[(1 << 20) + 13], column=11, column_c=[-92_009], current=1 << 12,
+                  targets=[(1, ENTRY_HIGH * FRACTION + HALF)]),
+        SweepPlan(nodes=[12], r=[(1 << 20) + 17], column=13, column_c=[93_001], current=-(1 << 12),
+                  targets=[(4, (ENTRY_LOW - 1) * FRACTION + HALF)]),
+        SweepPlan(nodes=[14], r=[(1 << 20) + 19], column=15, column_c=[94_007], current=-(1 << 12),
+                  targets=[(5, (ENTRY_LOW - 1) * FRACTION + HALF - 1)]),
+        SweepPlan(nodes=[16], r=[64], column=17, column_c=[-(1 << 20)], current=1 << 12,
+                  targets=[(2, ACCUMULATOR_HIGH)], fixed=(1 << 20, 1 << 30)),
+    ]
+    case, result = rounding_case("eco_writeback/limits", plans, 1002)
+    planned = [0, SATURATED, 0, SATURATED, SATURATED]
+    truncation = [0, 0, SATURATED, SATURATED, SATURATED]
+    if case.flags != planned:
+        raise AssertionError(f"{case.name}: flags {[flag_text(flags) for flags in case.flags]}, planned "
+                             f"{[flag_text(flags) for flags in planned]}")
+    if replay_with_write_back(case, truncating_write_back).flags != truncation:
+        raise AssertionError(f"{case.name}: truncation does not move SATURATED to steps 2 and 3")
+    if step_voltages(replay_with_write_back(case, wrapping_write_back), 4) == step_voltages(result, 4):
+        raise AssertionError(f"{case.name} step 4: a rounding sum that wraps gives the same voltages")
+    return case
+
+
 BUILDERS = {
     "workload": workload,
     "events": events,
@@ -373,6 +577,8 @@
     "overrun": overrun,
     "precision": precision,
     "abort": abort,
+    "eco_writeback/ties": eco_ties,
+    "eco_writeback/limits": eco_limits,
 }
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -138,6 +138,20 @@
     assert nsu_model.ssat32(-(1 << 31)) == (-(1 << 31) + 1, True)
 
 
+def test_write_back_rounds_half_up():
+    half = 1 << 13
+    high = (1 << 31) - 1
+    assert nsu_model.write_back((6 << 14) + half) == (7, False)
+    assert nsu_model.write_back((-6 << 14) + half) == (-5, False)
+    assert nsu_model.write_back((6 << 14) + half - 1) == (6, False)
+    assert nsu_model.write_back((-6 << 14) + half - 1) == (-6, False)
+    assert nsu_model.write_back((high << 14) + half - 1) == (high, False)
+    assert nsu_model.write_back((high << 14) + half) == (high, True)
+    assert nsu_model.write_back(-(1 << 45) - half) == (-(1 << 31), False)
+    assert nsu_model.write_back(-(1 << 45) - half - 1) == (-(1 << 31), True)
+    assert nsu_model.write_back((1 << 47) - 1) == (high, True)
+
+
 def test_pick_rotation():
     assert pick_events(0b11, 63) == ([0, 1], False)
     assert pick_events(1 << 2 | 1 << 5 | 1 << 40, 5) == ([40, 2], True)
