First sign-off run of the top
=============================

The first routed top (``build/nsu_top/final.odb`` and ``final.gds`` of commit 7233930, on the partition
rebuilt at f8fc531) was run through every check with ``signoff run signoff/nsu_top.toml -j 8 --record``.
It took 45 minutes, all but 15 of them in DRC::

    SIGNOFF FAIL nsu_top (not signed off): 26 passed; failed: equiv, rtl, slack, clocks; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, size, structure, crossings, bench, coverage, mutants, gatesim
     - pass
     - 23,050 synthesised cells; 510 cycles a step
   * - placement, macros, grid, antenna, routing, levels
     - pass
     - 572,790 um2 of cells in a 6.04 mm2 core, 2.59 m of wire
   * - power, ir
     - pass
     - 123.7 mW (each partition at the 27.38 mW of its own run)
   * - drc, lvs
     - pass
     - DRC 2,722 s; the partitions and the kit's SRAM are black boxes in both, the partition passed on its
       own
   * - parasitics, corners, electrical, sdc, constrained, exceptions
     - pass
     - hold +0.099 ns
   * - slack
     - fail
     - setup -0.022 ns at the slow corner in mode func, 1 of 8,046 endpoints,
       ``u_return_merge.gen_station[0].station_valid_q`` to ``u_correction/addend_q[21]``
   * - clocks
     - fail
     - clock slew 208 ps at the typical corner (at most 150) at ``volt_valid``'s clock pin, 6 of 3,752
       pins, both modes
   * - equiv, rtl
     - fail
     - 12 of 912 partition inputs differ: ``u_partition*/scan_in[*]``

Diagnosis
---------

* Slack: the routed repair of finish left -0.02 ns at the slow corner (``final_timing.rpt``); sign-off
  agrees within 2 ps.
* Clock slew: one clock net of the top's register tree, driven by a wire buffer (``wire19397``), runs
  1 mm along the spine to two registers and a leaf buffer at its east end (231 fF of wire). The flow
  repairs and checks the slow and fast corners only, and at the slow corner the same pin reads 257 ps.
  Other clock nets of the same kind (the column store's write-address registers, the SRAM clock branch)
  sit near the limit.
* equiv and rtl: the top's scan stitching shares the top's registers out ahead of each partition chain,
  so each partition's ``scan_in`` pin is now driven by the last top register of its chain in place of a
  scan-in port. The partition reads ``scan_in`` only through its scan multiplexers, which
  ``scan_en = 0`` turns off, but the top-level comparison holds the partition as a black box and
  compares every input. ``[[inserted]] ports`` takes only ports (``u_partition*/scan_in*`` was refused:
  "matches no port of the final netlist"), so the rewiring cannot be declared. This stays a pending row
  whose reason starts with 'tool:'; the top's scan shift simulation through all 15 chains (below) and the
  partition's own equivalence run, which compares it with ``scan_in`` as an inserted port, stand in.

The project's own checks on the same layout
-------------------------------------------

Run with the scripts of the next commit (flat timing now reads one stitched SPEF, see below):

* Scan shift simulation, top: 15 chains pass, 0 miss, longest 1,243 registers, 2,550 shift cycles
  (``scripts/check_scan.sh --level top``).
* Flat timing (all four partition copies, stitched extracted parasitics): 26 passed, 2 failed. Func/slow
  setup -0.038 ns (the same path); func/slow recovery -0.204 ns, 581 endpoints, at the partition
  registers' reset pins, from the top's reset synchroniser through the spine and the partition's reset
  tree (3.0 ns inside the partition). Shift mode and the fast corner pass.
* Budgets in the four contexts: 51 passed, 31 failed. At the slow corner ``rst_n`` reaches every
  partition 0.85 to 0.99 ns after its 2.5 ns input budget; ``scan_out`` leaves partitions 0 to 2 up to
  0.72 ns late in func and up to 2.2 ns beyond its 16 ns shift budget; ``ret_data`` outputs miss their
  0 ns hold budget by up to 0.44 ns (8 to 48 pins a partition), at both corners.
* Clock targets: 98 passed, 10 failed. At the slow corner the flat skew of ``clk`` over all 17,397
  registers is 1.023 ns (at most 0.5) and each partition's skew reads 0.415 to 0.418 ns (at most 0.35,
  where its own run read 0.29 ns); latency 3.93 ns (at most 4.0). The fast corner passes.

Flat timing before the stitched parasitics
------------------------------------------

The first flat-timing run read the partition's SPEF on each copy and then the top's, and failed its own
annotation gate: 624 drivers partly annotated, such as ``bcast_command[0]``'s register, whose loads in
``u_partition0`` had no wire. Read one after the other, a net that crosses a partition edge stays two
networks, and the timer keeps only the half that holds its driver. ``scripts/stitch_spef.py`` now joins
them (628 crossing nets; 204 MB a corner, about 80 s), and the same gate reads 0 loaded drivers not fully
annotated. The development run, which reads the partition's SPEF alone, is unchanged.

After the timing ECO (d56906a)
------------------------------

The same command on the layout after the timing ECO (``eco.odb`` and its GDS, with signoff/pending of
988fb2d), 56 minutes, DRC the last to finish at 3,379 s::

    SIGNOFF OPEN nsu_top (not signed off): 28 passed; open: equiv, rtl; not applicable: frozen, rebuilt, faults, record

Slack and clocks pass (setup +0.009 ns, hold +0.099 ns, no clock pin over 150 ps at the typical corner),
DRC and LVS pass again, and only the two 'tool:' rows for the partitions' rewired scan inputs stay open.
The own checks on this layout: scan shift 15 of 15 chains; flat timing 26 passed, 2 failed (setup
-0.006 ns at one endpoint, recovery -0.194 ns at 574 partition reset pins, slow corner, func); budgets
51 passed, 31 failed (the same pins as before); clock targets 96 passed, 12 failed (flat clk skew 1.153 ns
slow and 0.521 ns fast, partition skew 0.415 to 0.418 ns slow).

Left open
---------

* The reset distribution to the partitions (flat recovery and the ``rst_n`` budget) and the flat clock
  skew need the top's reset tree and clock balancing looked at; the partition's views do not show either.
* The ``ret_data`` hold budget of 0 ns at the partition outputs is not met in any context.
