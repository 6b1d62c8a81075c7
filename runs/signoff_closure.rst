Closure: both levels from an empty build folder
===============================================

The fixes of the first top sign-off (runs/signoff_top_first.rst) landed as five classes, each at its
cause (design review, D1 to D6): the partition chains on their own top scan ports, a designed top clock
distribution, a reset register at each partition pin, the partition budgets derived again for four
contexts, and a tree-shaped leading-one detector with a registered return merge. We then ran
``make signoff RECORD=1 THREADS=8`` twice, each time in a fresh clone with an empty build folder.

First run (55817c2)
-------------------

Everything was rebuilt, from synthesis to both GDS files, in about 100 minutes, with the partition's
sign-off run beside the top's layout (``make signoff`` now runs two parts at a time)::

    SIGNOFF PASS nsu_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL nsu_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Equiv and rtl passed at the top with ``[[inserted]]`` naming ports only, so the two 'tool:' rows went.
Two parts failed:

* Top electrical, one item: the column SRAM's ``A_DOUT[8]`` carried 67.7 fF at the slow corner against
  its 64 fF limit (60.9 fF typical, 54.2 fF fast), on a long wire to its one load. The flow saw the pin
  too, but the timing ECO ran no electrical repair, and in a trial ``repair_design`` inserted nothing on an
  SRAM output. The ECO stage now gives each SRAM output over 90% of its limit a buffer 5 um from the pin
  (4d67829). On the new layout the net reads 10.7 fF.
* ``check-budgets`` ended without a verdict. The budget reader took the partition's new negative
  ``-min`` delays for flags, and at the fast corner it read a stitched SPEF that ``check-clocks`` was
  writing at the same time. The reader now keeps negative numbers as values, and each flat check writes
  its own folder (0bb3340). On the layouts of 55817c2 it then passed 82 of 82.

Every other own check passed on the first run: floorplan checks of both levels, scan shift through 3
partition chains and 16 top chains, flat timing 28 of 28, clock targets 108 of 108, four-state reset
25 of 25.

Second run (4d67829)
--------------------

The same command at 4d67829 rebuilt the partition byte for byte (the DEF and netlist equal those of the
first run) and the top with the extra SRAM output buffer.

The whole run took about 135 minutes, with the write-back ECO's trials running beside it::

    SIGNOFF PASS nsu_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nsu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    make signoff: every part passed

The top reads setup +0.064 ns at the slow corner and hold +0.098 ns at the fast corner, electrical
passes 19 of 19 items (the worst capacitance is now 59.97 fF at the descriptor SRAM's ``A_DOUT[19]``), DRC
passes in 1,363 s, IR drop is 0.059%, power 124.5 mW, and 22,753 cells are synthesised. Both runs wrote
their figures to runs/signoff.csv (``--record``).

.. list-table:: Second run, own checks
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan-partition``, ``check-floorplan-top``
     - pass; the top's 16 chains are 3 x 1,144 per partition copy, 1,248, 1,249, 1,249 on ``clk`` and 79 on
       ``clk_csr``
   * - ``check-scan-partition``, ``check-scan-top``
     - 3 of 3 and 16 of 16 chains shift through, longest 1,249 registers
   * - ``check-flat-timing``
     - 28 of 28: func slow setup +0.064 ns, hold +0.300 ns, recovery +1.508 ns, removal +0.586 ns; func fast
       hold +0.093 ns, removal +0.172 ns; shift mode passes at both corners
   * - ``check-budgets``
     - 82 of 82: every budget of both modes in all four copies at both corners; the smallest margin is
       0.397 ns (``scan_in[0]`` of ``u_partition3``, input hold, fast)
   * - ``check-clocks``
     - 108 of 108: flat ``clk`` skew 0.385 ns slow and 0.161 ns fast, each copy 0.326 to 0.328 ns slow,
       mean latency 3.275 ns; lane SRAMs 0.678 to 0.685 ns ahead of their registers
   * - ``check-reset-x``
     - 25 of 25

Before and after by class
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Class
     - Before (d56906a, runs/signoff_top_first.rst)
     - After (second run, 4d67829)
   * - 1 partition scan inputs
     - equiv and rtl open on two 'tool:' rows, 12 ``u_partition*/scan_in`` pins differ
     - equiv 6 of 6, rtl 6 of 6; no tool row
   * - 2 top clock tree, slow corner
     - top registers at 3.7 to 4.7 ns behind 21 delay buffers, partition pins at 2.2 to 2.5 ns; flat skew
       1.15 ns slow and 0.52 ns fast; each copy 0.42 ns in context
     - top registers 3.316 to 3.615 ns (mean 3.388) and partition pins 1.523 to 1.535 ns at the tree stage;
       flat skew 0.385 ns slow and 0.161 ns fast; each copy 0.326 to 0.328 ns; the timing ECO still adds
       three clock buffers (below)
   * - 3 reset distribution
     - flat recovery -0.19 ns at 574 partition reset pins; ``rst_n`` 0.85 to 0.99 ns past its budget
     - flat recovery +1.508 ns slow; ``rst_n`` within its budget in all four copies
   * - 4 partition budgets
     - 31 misses (``rst_n``, ``scan_out``, ``ret_data`` hold)
     - 82 of 82 pass, both modes, four copies, both corners
   * - 5 top setup margin
     - -0.022 ns before the timing ECO, +0.009 ns after it, -0.006 ns flat; 510 cycles a step
     - +0.07 ns before the timing ECO (extracted), +0.064 ns at sign-off, +0.064 ns flat; 512 cycles a step
       of 544
   * - 6 clean run
     - none
     - this record

The latency distribution before class 2 is that of runs/flow_top_backend.rst (last trial tree); after it,
the tree stage's ``cts_latency.rpt``:

.. code-block:: text

    group                          corner         min      mean       max  count
    top registers                  slow      3.316 ns  3.388 ns  3.615 ns   3746
    partition clock pins           slow      1.523 ns  1.529 ns  1.535 ns      4
    top registers                  typical   2.141 ns  2.194 ns  2.356 ns   3746
    partition clock pins           typical   0.997 ns  1.003 ns  1.008 ns      4
    top registers                  fast      1.480 ns  1.526 ns  1.652 ns   3746
    partition clock pins           fast      0.700 ns  0.705 ns  0.710 ns      4

Weaknesses and what was not checked
-----------------------------------

* The tree stage does not yet meet the typical corner's clock slew everywhere: the timing ECO still adds
  three clock buffers, on two clock-gate outputs and one SRAM clock branch whose pins read over 145 ps at
  the typical corner. Class 2 asked for a tree that needs no such ECO, so this part stays open.
* The top's tree uses 1,453 leaf delay buffers to bring its registers to the partitions' latency.
* The ``clk_csr`` root buffer's input sees 0.853 ns of slew at the slow corner (0.314 ns fast), on the wire
  from the port. The SDC sets no clock-path slew limit, so ``check-clocks`` only reports it, and the
  sign-off's clock slew check at the typical corner passes.
* The timing ECO's last report reads the typical corner with the parasitics of finish, since it extracts
  only the slow and fast corners again; it listed ``A_DOUT[8]`` as over its limit after the buffer had
  taken the load. The sign-off extracts every corner itself.
* The write-back ECO is not part of ``make signoff`` yet (runs/flow_partition_eco.rst).
