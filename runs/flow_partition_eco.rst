Partition write-back ECO: first layout attempts
===============================================

The write-back ECO (specification, section Write-back ECO) is a stage on the signed-off routed partition,
``flow/eco_partition.tcl``, run by ``make eco-partition``. It synthesises the changed write-back alone from
the patched RTL (``flow/eco_synth.tcl``: 288 cells a lane, 32 of them the write-data registers and one the
clock gate), keeps each lane's registers and clock gate in place, removes the old logic between the lane's
result and its SRAM write port, places the new logic in the strip that the floorplan keeps at half density
beside that port, repairs only the new cells, and routes only the touched nets. All attempts below ran on
``build/nsu_partition/final.odb`` of the closure run of commit 55817c2 (the partition is byte for byte the
same at 4d67829), at 4 threads.

Every attempt made the same edit::

    eco: the new netlist has 288 cells; the saturation output reads 36 inputs
    eco: lane 0: 325 cells added, strip 13.17 729.99 697.34 745.11
    eco: lane 1: 326 cells added, strip 641.97 150.75 1326.14 165.87
    eco: 651 cells added, 265 removed, 68 pins joined to the new logic

Repair of the new cells left the start's slack as it was (setup +0.09 ns slow, hold +0.09 ns fast, on
the start's extracted parasitics and placement estimates for the new nets). None of the attempts reached
a routed database, so the ECO has no sign-off run yet.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Attempt
     - Change
     - Result
   * - 1
     - the stage as first written: detailed routing to 64 iterations
     - 4,877 violations after the first pass, 92 from the sixth iteration on, each stubborn-tile iteration
       7 minutes on one thread; stopped
   * - 2
     - routing ends after 8 iterations; nets with violations lose their wires and are routed again, up to
       three rounds
     - 18 violations after 8 iterations, all in lane 0 at x = 530 to 552 um, y = 730 to 741 um, shorts and
       spacing on Metal2 between new nets and beside VDD; the first round of rerouting 13 nets went to 89,
       56 and 73; stopped
   * - 3
     - three sites of padding on each new cell while it is legalised, to spread them along the strip
     - 0 violations after 8 iterations; the antenna repair after routing then inserted 14 diodes on 13
       nets, its detailed route reran the first passes and stayed at 40 violations; stopped
   * - 4
     - fill taken out before the edit (the start holds 44,857 fill cells, which the first three attempts
       left in place), antennas repaired on the global routes before detailed routing
     - 3 antenna violations, 3 diodes; detailed routing stopped with DRT-1231, no access point at
       ``gen_lane[1].u_lane/u_writeback.eco_397/Y``
   * - 5
     - antenna repair with one iteration, as the router asks when the nets are already routed
     - the same DRT-1231
   * - 6
     - the database before detailed routing kept (``eco_placed.odb``)
     - the same DRT-1231; the database shows the cause below
   * - 7
     - padding set on the database objects (``dpl::set_padding_inst``), and the TopMetal1 strap columns
       blocked, 1 um wider on each side, while new cells are legalised
     - largest move 113 um (514 um before); DRT-1231 at an old cell beside the new ones,
       ``gen_lane[0].u_lane/u_mac/_10817_/A2``
   * - 8
     - on DRT-1231 the net of the pin loses its wires and the route starts again, up to four times
     - the route restarted with the wires of ``gen_lane[0].u_lane/result[34]`` destroyed, read 60,661
       violations after its first pass and stayed at 49,175 for three iterations; stopped

Cause of the last stop
----------------------

In ``eco_placed.odb`` the failing cell, an ``sg13g2_nand2_1`` at (905.76, 162.54) um, abuts two other new
cells in the same row (``eco_362`` and ``eco_512``), so the padding of attempt 3 was not in effect for the
cells that the legaliser placed with the fill taken out. The cell's left edge meets a VDD via stack of
the TopMetal1 strap at x = 901.84 to 905.84 um (the straps repeat every 60 um), which covers the pin.
Attempt 3 routed clean with the same padding call, so whether its cells were spread is not known either.

Attempts 4 to 8, with the fill taken out, start detailed routing at 42,000 to 61,000 violations, where
attempts 1 to 3, with the fill in place, started at 4,400 to 4,900. Taking the fill out is what the ECO
needs (a new cell may not sit on fill), so the cause of that jump is the first thing to find.

On attempt 8's ``eco_placed.odb`` the stop repeats in under two minutes without running the edit again,
which makes trials cheap:

* With fill placed again ahead of detailed routing, the same pin has no access point.
* With the wires of the 20 nets around the pin destroyed as well, the router stops at three other pins:
  the scan inputs of ``issue_b[19]`` and of ``gen_lane[0].u_lane/u_mac/accumulator[127]``, and the output
  of the new cell ``gen_lane[1].u_lane/u_writeback.eco_383``.

So the cause is not crowding at one place. ``_10817_`` is an old cell on a touched net
(``gen_lane[0].u_lane/result[34]``, an input of the new write-back), 1.1 um from the via stack of a VSS strap.

A ninth trial, in a session of its own outside the stage (its few commands are not in the repository; the
stage will take them), took the same database, destroyed the wires of every signal net (37,744)
with the global routes kept, and routed them all again at 8 threads: 11,321, 2,791, 2,343, 52 and then 0
violations, in about 20 minutes, with no pin short of an access point. The sign-off command's notes
on closing (``signoff help closing``) report the same for an ECO on a routed block. Antennas, fill,
extraction and timing of that database were not run.

Next
----

* Route the ECO as the ninth trial did: every signal wire destroyed and routed again on the kept global
  routes, then antennas, fill and extraction. ``nets_rerouted`` then counts every net, which the
  configuration records without a bound; placement stays frozen.
* Keep the padding on the database objects, the strap columns blocked and the antenna repair on the
  global routes, as in attempt 7.
* Then ``signoff/nsu_partition_eco.toml``, whose ``except`` list is still empty: it takes the 265 removed
  cells from ``eco_removed.txt`` once a run completes.

The top's ECO configuration (``signoff/nsu_top_eco.toml``), ``make signoff-eco``, the own checks on the
ECO'd copies and ``make handoff`` are written and have not been run.
