Top: layout after the register-port reset change
================================================

Design review E1 adds a reset synchroniser on clk_csr for ``rst_n`` and an AND gate in front of the
register port's acknowledge synchroniser (commit c4c7daf). The top was laid out again from RTL by the
unchanged flow of release 1.1, in a build folder that started empty, with ``THREADS=8``. The partition,
its views and the write-back ECO are unchanged: their stages were rebuilt from the same inputs and the ECO
stage gave the same count as before (1,378 nets rerouted, 742 new, 124 old, 512 moved by the router).

Synthesis gives 22,750 top cells. The scan chains of the placed top are 1,248, 1,249 and 1,249 flops on
clk and 81 on clk_csr (two more, the new synchroniser's stages).

Stages up to routing
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Notes
   * - placement (estimates)
     - -0.17
     - not timed
     -
   * - clock tree, repaired
     - +0.15
     - +0.06
     - 204 hold buffers
   * - global route, repaired
     - +0.04
     - +0.06
     - 15 hold buffers, no overflow
   * - detailed route
     - +0.22
     - +0.02
     - 0 router violations
   * - extracted
     - -0.18 (1 endpoint)
     - +0.04
     -

Finish: the first run did not converge
--------------------------------------

The finish stage repairs the routed design once more with extracted parasitics, then routes the changes.
Its hold repair worked to 0.12 ns at the fast corner, twice the margin of the tree and global routing, and
found 469 endpoints under it although none missed::

    [INFO RSZ-0046] Found 469 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 134 hold buffers.
    max displacement          114.2 u
    eco: 2326 instances new, moved or resized; wires of 3019 nets destroyed

Most of the new buffers sit on scan paths (Q to SCD) between ``u_injection_buffer.entry_data`` flops in
the band north of the descriptor SRAM, x = 500 to 1,100 um, which is the top's known crowded spot (Top:
clock tree, routing and GDS). Detailed routing fell to 47 violations and then moved between 27 and 91 for
47 rounds, one to four minutes a round, and the run was stopped. A scratch copy of the stage, stopped after
12 rounds with a report every 3, put every violation in x = 648 to 686 um, y = 924 to 989 um, over the
SRAM's west end: shorts with VDD and VSS on Metal4, and spacing on Metal5 and TopMetal1. The nets are the
return data of partition 2 (``ret_data[178]`` to ``[191]``), whose pins lie under the SRAM and whose
return merge registers lie north of it, and injection buffer entries.

The routed hold repair of the top now works to ``hold_margin`` (0.06 ns), in ``flow/finish.tcl`` and in
the timing ECO ``flow/eco_top.tcl``. The partition's scripts are unchanged.

.. list-table::
   :header-rows: 1

   * - Finish
     - Hold buffers
     - Cells changed, nets rerouted
     - Router violations by round
     - Final setup / hold (ns)
   * - margin 0.12 ns
     - 134
     - 2,326, 3,019
     - 6,324, 1,614, 1,418, 166, ... 47 after 47 rounds, stopped
     - not reached
   * - margin 0.06 ns (scratch, then the stage)
     - 3
     - 50, 87
     - 475, 39, 43, 22, 22, 6, 6, 0
     - +0.05 / +0.05

The stage at commit ec27115 repeated the scratch run round for round. The timing ECO then added one
clock buffer (``u_correction/u_inverse_gate`` drove two tree buffers over 145 ps at the typical corner)
and 2 hold buffers, changed 42 cells and rerouted 90 nets with 339, 34, 24, 0 violations, and ended at
setup +0.05 ns and hold +0.05 ns extracted.

Own checks of the new top
-------------------------

On the build folder of this run (its top DEF is byte for byte that of the run from an empty folder below):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-flat-timing``
     - 28 of 28: setup +0.049 ns, hold +0.039 ns, recovery +2.007 ns, removal +0.105 ns
   * - ``make check-budgets``
     - 82 of 82, smallest margin 0.136 ns (``scan_in[2]`` of ``u_partition0`` in func)
   * - ``make check-clocks``
     - 104 of 108: flat skew at the slow corner 0.711 ns on clk and 0.555 ns on clk_csr, target 0.5 ns
   * - ``make check-scan-top``
     - 16 chains pass (run from an empty folder)

Clock skew
----------

The check's own report of the slow corner::

    clock    registers          count     mean      min      max     skew from pin
    clk      top                 3746    3.366    2.914    3.625    0.711        -
    clk_csr  top                   81    1.582    1.099    1.654    0.555        -

The earliest clk registers are six of ``u_correction`` (``count_q``, ``ready``, ``saturated``) at 2.914 ns,
then the column SRAM's write registers and the return merge's tags from 2.96 ns. The tree stage had already
left them apart. Its leaf balance adds one buffer a round to each leaf net that arrives more than 0.30 ns
ahead of the latest register, and it stopped at its limit of 10 rounds::

    round 1: registers from 2.125 to 3.737 ns, median 3.176 ns, window from 3.437 ns
    round 10: registers from 2.970 to 3.737 ns, median 3.475 ns, window from 3.437 ns
    after: registers from 3.064 to 3.737 ns, median 3.475 ns

A scratch tree stage from the same placement with 16 rounds converged in 15::

    round 15: registers from 3.437 to 3.737 ns, median 3.483 ns, window from 3.437 ns
    top registers                  slow      3.438 ns  3.517 ns  3.737 ns   3746

and its repair ended at setup +0.16 ns and hold +0.06 ns. It was not routed.

On clk_csr the earliest registers are the two stages of both clk_csr reset synchronisers and the first
stage of the acknowledge synchroniser at 1.099 ns, and ``request_q``, ``csr_ack`` and ``acknowledge_sync``
at 1.21 ns. The registers behind the clk_csr clock gates (``csr_rdata``, the held request) arrive from 1.604
ns. The leaf balance treats clk only.

A second scratch tree stage ran the leaf balance for clk_csr too, with the clock's name made a parameter of
``flow/clock_balance.tcl`` (in the scratch copy only), 16 rounds on clk and at most 8 on clk_csr. It
buffered 5 clk_csr leaf nets and ended after 4 rounds::

    round 1: registers from 0.952 to 1.472 ns, median 1.450 ns, window from 1.172 ns
    after: registers from 1.233 to 1.472 ns, median 1.450 ns

Its repair ended at setup +0.10 ns and hold +0.06 ns. Both figures are tree-stage estimates.

At ec27115 neither change had been routed or committed, and the top stayed at 0.711 and 0.555 ns. Both
changes landed in a3c31a1; their layouts are in the record "Top: clock leaves balanced on both clocks, and
the timing ECO in rounds".

Sign-off from an empty build folder
-----------------------------------

In a fresh clone of commit ec27115, with ``build`` a link to an empty folder, ``make signoff RECORD=1
THREADS=8`` ran on 15 cores.

It took 2 hours 12 minutes (14:37 to 16:49 UTC) and ended::

    SIGNOFF PASS nsu_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nsu_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nsu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS nsu_top_eco: 31 passed; not applicable: rebuilt, faults, record
    make[1]: *** [Makefile:169: check-clocks] Error 1
    make[1]: *** [flow/eco.mk:134: check-clocks-eco] Error 1
    make signoff: a part failed (the errors above name it)

Its ``--record`` rows are in ``runs/signoff.csv``. The partition's rows are unchanged. The partition ECO's
rows now come from the in-place stage, and the top's from the new layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (70b0f5e)
     - ec27115
   * - top setup / hold, sign-off
     - +0.064 / +0.098 ns
     - +0.049 / +0.039 ns
   * - top power at the workload (estimate)
     - 124.5 mW
     - 127.3 mW
   * - top cells, synthesised / placed
     - 22,753 / 32,498
     - 22,744 / 33,708
   * - top mutants, all / control
     - 93.3% / 100%
     - 96.7% (29 of 30) / 100%
   * - partition ECO nets rerouted (sign-off)
     - 16,211
     - 1,626
   * - partition ECO setup / hold
     - +0.030 / +0.092 ns
     - +0.020 / +0.092 ns
   * - flat setup / hold, after the ECO
     - +0.031 / +0.093 ns
     - +0.021 / +0.039 ns
   * - flat clk skew, slow
     - 0.385 ns
     - 0.711 ns (target 0.5 ns)

The own checks of that run: floorplans pass; scan 3 and 16 chains before and after the ECO; flat timing
28 of 28 before and after; budgets 82 of 82 before and after; four-state reset 25 of 25 on the RTL and on
the patched RTL; clocks 104 of 108 before and after, the four misses being the clk and clk_csr skews of
func and shift at the slow corner.

Not checked here
----------------

* The finish at 0.12 ns was not run to its end, so its final violation count is not known.
* Whether the layout of release 1.1 would have met the same trouble with this margin was not tried.
* ``signoff run --release`` was not run on this layout.
