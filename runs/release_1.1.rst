Release 1.1: the same layouts with the new bench checks, from an empty build folder
====================================================================================

Release 1.1 is commit 70b0f5e. In a fresh clone of it, with ``build`` a link to an empty folder, we ran::

    make signoff RECORD=1 THREADS=8

on 15 cores. It rebuilt the partition and the top from RTL to GDS, ran the write-back ECO on the routed
partition as release 1.0 did (every signal wire routed again), took the changed partition into the top, and
ran the four sign-off configurations and the own checks of the final layouts before and after the ECO, two
parts at a time, with ``-k``. The run took 1 hour 48 minutes (20:48 to 22:36 UTC) and ended::

    SIGNOFF PASS nsu_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nsu_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nsu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS nsu_top_eco: 31 passed; not applicable: rebuilt, faults, record
    make signoff: every part passed

Its ``--record`` rows rewrote ``runs/signoff.csv`` with the same content, byte for byte, so the release
commit needs no record commit of its own. On the same clone and build folder, ``signoff run
signoff/NAME.toml --release`` then ran once for each of the four configurations, four at a time with
``-j 3``; their verdicts are in the table below.

What changed since release 1.0
------------------------------

Between c6f9643 and 70b0f5e the design, its constraints, its stage scripts and the ECO stage that ``make
signoff`` runs are unchanged. The changes are:

* two more checks in the testbench's runs ``csr`` and ``reset_csr`` (Surviving mutants of release 1.0);
* ``clock_tree`` in the partition ECO's ``[frozen] keep``;
* ``make eco-partition-held``, a variant of the ECO in a build folder of its own that ``make signoff`` does
  not run (Partition write-back ECO: layout attempts, attempts 13 to 19), and the project's own row
  ``eco_changed_nets_only`` in ``signoff/pending``;
* records and the README.

The DEF files of the partition, of the partition after the ECO and of the top are byte for byte those of
the release 1.0 run, so every sign-off figure of release 1.0 stands for release 1.1 (Release 1.0: both
levels and the write-back ECO from an empty build folder, sign-off figures and the ECO's frozen figures).
The mutant and coverage figures of that table are the sign-off's own at this run: the draw is the same,
and the new checks catch one more of the top's control mutants (below).

Own checks
----------

The same as release 1.0's, with the same figures:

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
     - 82 of 82
     - 82 of 82
   * - clock targets
     - 108 of 108
     - 108 of 108
   * - four-state reset (Icarus)
     - 25 of 25
     - 25 of 25 on the patched RTL

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run --release`` at 70b0f5e
   * - signoff/nsu_partition.toml
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - signoff/nsu_partition_eco.toml
     - SIGNOFF PASS, 31 passed; not applicable: rebuilt, levels, faults
   * - signoff/nsu_top.toml
     - SIGNOFF PASS, 31 passed; not applicable: frozen, rebuilt, faults
   * - signoff/nsu_top_eco.toml
     - SIGNOFF PASS, 32 passed; not applicable: rebuilt, faults

Mutants
-------

As the sign-off's ``mutants`` check counted them in this run:

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants caught
     - Control mutants caught
   * - partition, before and after the ECO
     - 100% (30 of 30)
     - 85% (17 of 20)
   * - top, before and after the ECO
     - 93.3% (28 of 30)
     - 100% (20 of 20; 95% in release 1.0)

What release 1.1 closes and what stays open
-------------------------------------------

Closed:

* The top's control mutant ``nsu_step_control.sv:510`` (``wait_q == 8'd0`` stuck at 0) is caught by the
  run ``csr``.
* The partition ECO's sign-off keeps the clock tree frozen.
* The ECO's cell count: the stage's 744 counts the two antenna diodes, which the sign-off's 742 leaves out
  (Partition write-back ECO: layout attempts).

Open:

* The ECO of release 1.1 routes every signal wire again. The variant that holds every untouched net's
  wiring missed in three attempts (best: 99 router violations), and it stands in ``signoff/pending`` as
  ``eco_changed_nets_only``. No goal on ``nets_rerouted`` is set for this release.
* Five mutants survive; reading the RTL shows that none of them changes a port that the bench sees
  (Surviving mutants of release 1.0).
* The release runs did not run the kit's extra DRC rules (a release of over 10,000 cells); the runs of
  ``make signoff`` before them did, with 0 markers at all four configurations.
