The alignment's saturation of the largest product
==================================================

The mutant
----------

``rtl/nsu_mac.sv``, block ALIGNMENT, the saturated value of ``aligned`` with its top nine bits taken from
product bit 54 in place of the sign bit 55::

    frozen:  aligned = {{9{product_q[55]}}, {47{~product_q[55]}}};
    mutant:  aligned = {{9{product_q[54]}}, {47{~product_q[55]}}};

The two differ only when bits 55 and 54 of the product differ. Operand a has 32 bits and operand b 24, so
the product lies in [-2^31 (2^23 - 1), 2^54], and only +2^54, the product of -2^31 and -2^23, has them
different. That product overflows at every shift k >= 0, so the frozen RTL clamps it to 2^47 - 1 and the
mutant gives -1. The bench's earlier cases never multiplied -2^31 by -2^23 at k >= 0, and every run passed
with the mutant.

Which step can form it
----------------------

Of the three uses of ``align`` in section Arithmetic of the specification, the solve always shifts by -8
and the row scaling's k = eq + 24 is negative for every M that passes the determinant check (lg det >= lg
of the largest entry + 4), or multiplies C[i][1] = 0 in a step with one event. The sweep multiplies
mw[i][l] by C[j][l] at k = sw[i][l] - 10. mw = -2^23 with sw >= 10 comes from a row scaling that clamps at
-2^47 (mantissa -2^23, shift 24, so k = 14), and C = -2^31 from a Z entry of -2^31 in a ground-switch
column, or from a gather that clamps.

The case
--------

``largest_product`` (``model/gen_vectors.py``, written to tests/cases) loads a synthetic Z whose column 16
holds -2^31 in rows 1, 5 and 30 (partition 0 lanes 0 and 1, partition 3 lane 1). Switch 0 is a ground
switch at node 16, closed in BASE, with r = Z[16][16] - 16. Step 0 solves without an event. Step 1 opens
switch 0, so M00 = 16 and Q00 = 1/16: rows 1, 5 and 30 scale to -2^47 and sweep with -2^31 x -2^23 at
k = 14, which sets Z'[i][i] to -2^31 and Z'[i][j] for the other two of those rows too. Step 2 solves the
updated Z again without an event. The generator checks M00, the mantissa, the shift and the column entry
of each of the three rows, and the flags (SATURATED at step 1 only). The bench runs the case after the
limits case in run ``saturate``.

The model test ``test_wrapped_saturation_is_caught`` replays the case with ``align`` changed as the mutant
changes the RTL and needs mismatches, all in voltage beats of steps 1 and 2. It was seen to fail on the
limits case, which has no such product ("assert []").

The runs
--------

On the working tree that became the commit adding the case, from the repository's root, and on a copy of
it with line 348 of ``rtl/nsu_mac.sv`` changed as above (``MUTANT``), each with its own output folder::

    signoff run signoff/nsu_top.toml --only lock,design,bench -j 4 --out OUT/bench-top
    signoff run signoff/nsu_partition.toml --only lock,design,bench -j 4 --out OUT/bench-partition
    cd MUTANT && signoff run signoff/nsu_top.toml --only design,bench -j 4 --out OUT/bench-top
    cd MUTANT && signoff run signoff/nsu_partition.toml --only design,bench -j 4 --out OUT/bench-partition

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Level
     - RTL
     - Result
   * - top
     - frozen
     - bench 16 of 16, PASS
   * - partition
     - frozen
     - bench 15 of 15, PASS
   * - top
     - mutant
     - bench 15 of 16, FAIL in run ``saturate``: six errors, the voltage beats 0, 2 and 15 of steps 1
       and 2 of ``largest_product``, the first
       ``case largest_product step 1 beat 0: volt_data 294498001a32, expected 67672b001a32``
   * - partition
     - mutant
     - bench 14 of 15, FAIL in run ``saturate``, the same first error

The six beats that the mutant changes at the top's ports are the six mismatches that the model test
finds. SATURATED is raised at step 1 with and without the mutant, because ``left_overflow`` is the same, so
the flags cannot show it; the voltages do.

With the case in, ``make ci-bench-top`` and ``make ci-bench-partition`` (lock, design, bench, mutants,
coverage) and ``make eco-bench`` (the same checks on both ECO configurations, with every case written again
by the patched model, which leaves ``largest_product`` as it is) passed. The sign-off's own draw gives the
figures it gave before: top 29 of 30 and 20 of 20 control, partition 30 of 30 and 17 of 20 control, with
the same four survivors as in the record of release 1.0's survivors; line and branch coverage 99.31% and
98.22% at the top, 98.96% and 98.45% at the partition. ``scripts/check_lanes1.sh`` passed 25 of 25 (the
bench's twelve runs at LANES = 1, run ``saturate`` with the new case, and the model replay of every case).
Lines 337 and 338 of ``rtl/nsu_mac.sv`` (the overflow test at k = 48) stay uncovered; no case aligns at
k = 48.
