Release 1.0: both levels and the write-back ECO from an empty build folder
==========================================================================

Release 1.0 is commit c6f9643. In a fresh clone of it, with ``build`` a link to an empty folder, we ran::

    make signoff RECORD=1 THREADS=8

It rebuilt the partition and the top from RTL to GDS. It then ran the write-back ECO on the routed
partition (``make eco-partition``), wrote the changed partition's views, read the top's routed DEF again
over them (``flow/top_eco.tcl``), and merged the top's ECO GDS. It ran the four sign-off configurations
and the own checks of the final layouts before and after the ECO, two parts at a time, with ``-k``. The
run took 2 hours 50 minutes and ended::

    SIGNOFF PASS nsu_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nsu_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nsu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS nsu_top_eco: 31 passed; not applicable: rebuilt, faults, record
    make signoff: every part passed

Its ``--record`` rows are ``runs/signoff.csv`` of commit bfece59, which adds only that file to c6f9643. On
that commit and the same build folder, ``signoff run signoff/NAME.toml --release`` then ran once for each
of the four configurations, four at a time with ``-j 3``; their verdicts are in the table at the end.
While they ran, the clone was moved on to commit f306bdb, which changes only records, adds
``scripts/flat_excerpts.py`` and a picture target, and leaves ``runs/signoff.csv`` as it was.

The partition before the ECO and the partition after it have DEF files byte for byte equal to those of the
runs on the cached build folder of 4d67829 and e2a41ef. The release therefore repeats the closure run's
figures before the ECO (Closure: both levels from an empty build folder) and the figures of attempt 12
after it (Partition write-back ECO: layout attempts).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - nsu_partition
     - nsu_partition_eco
     - nsu_top
     - nsu_top_eco
   * - setup slack, slow (ns)
     - +0.090
     - +0.030
     - +0.064
     - +0.064
   * - hold slack, fast (ns)
     - +0.093
     - +0.092
     - +0.098
     - +0.098
   * - power at the workload (mW)
     - 27.11
     - 27.31
     - 124.52
     - 125.33
   * - static IR drop
     - 0.076%
     - 0.077%
     - 0.059%
     - 0.059%
   * - DRC markers
     - 0
     - 0
     - 0
     - 0
   * - synthesised cells
     - 30,815
     - 30,989
     - 22,753
     - 22,753
   * - placed cells
     - 37,273
     - 37,752
     - 32,498
     - 32,498
   * - cell area (um2)
     - 572,842
     - 578,785
     - 566,975
     - 566,975
   * - step with two events (cycles)
     - 512
     - 512
     - 512
     - 512
   * - mutants caught, all / control
     - 100% / 85%
     - 100% / 85%
     - 93.3% / 95%
     - 93.3% / 95%
   * - line / branch coverage
     - 98.96% / 98.45%
     - 98.96% / 98.45%
     - 99.31% / 98.22%
     - 99.31% / 98.22%

The top's timing reads the partition through its Liberty views, so its slack is an estimate. The flat
checks below are the reference for paths across the edge. The top's power counts each partition copy
with that partition's own run, which is why it rises by 4 x 0.2 mW after the ECO.

The ECO's frozen figures
------------------------

As the sign-off counts them against the start databases (``[frozen]``, goals recorded):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (start: ``build/nsu_partition/final.odb``)
     - Top (start: ``build/nsu_top/eco.odb``)
   * - kept unchanged
     - ports, pins, pin order, outline, placement: 0 changes each
     - ports, netlist, clock tree, placement, pins, pin order, outline: 0 changes each
   * - cells added
     - 742
     - 0
   * - cells removed
     - 265, the cells under ``except``
     - 0
   * - cells moved
     - 0 (goal: at most 0)
     - 0 (goal: at most 0)
   * - cells resized
     - 0 (goal: at most 0)
     - not a goal (0 read)
   * - nets rerouted
     - 16,211
     - 0
   * - setup slack, slow, before / after (ns)
     - +0.090 / +0.030
     - +0.064 / +0.064
   * - hold slack, fast, before / after (ns)
     - +0.093 / +0.092
     - +0.098 / +0.098

The ECO stage itself reports 744 cells added (the two counts were not reconciled) and 37,824 nets
rerouted: it destroys every signal wire and routes it again. The sign-off counts 16,211 nets
whose wires differ from the start's. The new logic's 68 endpoints read +0.63 ns of setup at the slow
corner on the stage's own extraction. The partition's worst setup path after the ECO is an old one, the
scan enable of a clock gate in lane 0 (``u_mac/u_aligned_gate``): old paths moved because their wires
were routed again.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Before the ECO
     - After the ECO
   * - floorplan, partition and top
     - pass
     - not run again (the floorplans are frozen)
   * - scan shift
     - partition 3 of 3, top 16 of 16 chains
     - partition 3 of 3, top 16 of 16 chains
   * - flat timing, both corners and modes
     - 28 of 28: setup +0.064 ns, hold +0.093 ns, recovery +1.508 ns, removal +0.172 ns
     - 28 of 28: setup +0.031 ns, hold +0.093 ns, recovery +1.440 ns, removal +0.172 ns
   * - partition budgets in the four copies
     - 82 of 82, smallest margin 0.397 ns
     - 82 of 82, smallest margin 0.392 ns
   * - clock targets
     - 108 of 108: flat skew 0.385 / 0.161 ns, mean latency 3.275 ns, copies 0.326 to 0.328 / 0.137 ns
     - 108 of 108: flat skew 0.369 / 0.153 ns, mean latency 3.282 ns, copies 0.313 to 0.315 / 0.124 ns
   * - four-state reset (Icarus)
     - 25 of 25
     - 25 of 25 on the patched RTL

Flat figures are at the slow corner for setup and recovery, and at the fast corner for hold and removal.
Skew is given as slow / fast.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run --release`` at bfece59
   * - signoff/nsu_partition.toml
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - signoff/nsu_partition_eco.toml
     - SIGNOFF PASS, 31 passed; not applicable: rebuilt, levels, faults
   * - signoff/nsu_top.toml
     - SIGNOFF PASS, 31 passed; not applicable: frozen, rebuilt, faults
   * - signoff/nsu_top_eco.toml
     - SIGNOFF PASS, 32 passed; not applicable: rebuilt, faults

Hand-off and pictures
---------------------

``make handoff THREADS=4`` on the same build folder built all four folders of ``build/handoff``, 11 files
each (226 MB ``nsu_partition``, 230 MB ``nsu_partition_eco``, 246 MB ``nsu_top``, 230 MB ``nsu_top_eco``).
The pictures ``runs/nsu_partition_eco_layout.png`` and ``runs/nsu_top_eco_layout.png`` were drawn from the
release's ECO GDS files by ``flow/picture.py`` with the arguments of ``make pictures-eco``, which was added
after the release commit.

What stays open
---------------

* The release runs did not run the kit's extra DRC rules ("the kit's extra rules were not run: this is a
  release of over 10,000 cells"); the runs of ``make signoff`` before them did, with 0 markers at all four
  configurations.
* Six mutants survive, the same before and after the ECO, and no better test was written for them in
  this release. Partition, control mutants (85% caught against a bar of 70%): ``nsu_lane.sv:122``
  ``a_pending_q`` stuck at 1, ``nsu_lane.sv:128`` ``b_write_q`` stuck at 0 in the logic of ``b_pending_q``,
  ``nsu_partition_control.sv:614`` ``command_pull`` stuck at 1 in the logic of ``pull_lane_q``. Top:
  ``nsu_lane.sv:83`` ``result_sweep | access_valid`` stuck at 1 (all mutants), ``nsu_synchronizer.sv:14``
  the CSR acknowledge synchroniser's second stage never reset (all mutants), and ``nsu_step_control.sv:510``
  the match of ``wait_q == 8'd0`` stuck at 0 (control mutants).

* The ECO routes every signal wire again, where the ECO's plan was to route only the touched nets. 19 of
  its 651 new cells lie in the strips held for it, and the rest lie beside them and beside the inputs'
  drivers (Partition write-back ECO: layout attempts).
* The top's timing ECO adds three clock buffers for typical-corner slew above 145 ps, and the top tree
  uses 1,453 leaf delay buffers (Closure: both levels from an empty build folder).
* Two model tests fail on the ECO's model and are kept as misses (specification, section Accuracy of the
  ECO).
