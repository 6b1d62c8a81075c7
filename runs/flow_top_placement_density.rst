Top placement: density and the pick
===================================

Two changes were tried on the top after its first placement (WNS -0.71 ns, TNS -22.26 ns), both at the
slow corner with ideal clocks, 5% derates and 0.21 ns of setup uncertainty.

Pipelined event pick
--------------------

The first placement's worst paths were the event pick in ``u_step_control`` (``phase_q`` to
``picked_index0``, ``last_index_q`` and ``deferred``). The pick now rotates the toggles in one cycle and
searches them in the next (8 x 8 groups). After ``make place-top`` the pick paths have at least +1.26 ns,
but the top as a whole got worse::

    worst slack max -2.32
    tns max -409.48

The flow run on the old RTL reproduced -0.71 ns exactly, so the flow is deterministic. Both netlists are
about -8.2 ns before setup repair, and repair stalled at -2.26 ns on the new one after 1,500 iterations,
where it had converged to -0.81 ns on the old one. The new worst paths are inside ``u_correction``.

Spread of the units
-------------------

The placed database shows each top unit spread along the spine, which is 2,720 um long and 314 um high.
At a target density of 0.62 the correction's 12,243 cells ran from x = 1,150 um to 2,725 um (10th to 90th
percentile 1,707 to 2,619 um), and the step control's from 18 to 1,589 um.

Fix: the top's global placement density is raised to 0.80 (``place_density(nsu_top)`` in
``flow/settings.tcl``), which packs each unit into a shorter stretch of the spine. The run was made in a
separate build folder (``make place-top BUILD=build/trial-top``).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - density 0.62, old pick
     - -0.71
     - -22.26
     - ``u_step_control/last_index_q``
   * - density 0.62, pipelined pick
     - -2.32
     - -409.48
     - ``u_correction/partial_carry_q``
   * - density 0.80, pipelined pick
     - -1.23
     - -175.65
     - ``u_correction/divisor_q[23]``
   * - density 0.80, correction pipelined
     - -0.04
     - -0.08
     - ``u_correction/partial_carry_q[39]``

The correction still spans about 900 um at 0.80 (x = 1,702 to 2,582 um between the 10th and 90th
percentiles), which is close to its area divided by the spine height. Its misses were the
normalising shift into the reciprocal's divisor and the wide product sum. The correction now registers
each returned row on arrival, takes the product sum through a carry-save stage with the final add in two
halves, negates |det| in halves and shifts in three stages (bytes, then bits). The step grows from 501 to
510 cycles. The last run was made in a private build folder with the same scripts; three endpoints in the
correction's Booth tree still miss by 0.02 to 0.04 ns, which a register after the third level of the
carry-save tree would remove at about 2 cycles a step. Not yet done: the top's clock tree and routing.
