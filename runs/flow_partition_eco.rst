Partition write-back ECO: layout attempts
=========================================

The write-back ECO (specification, section Write-back ECO) is a stage on the signed-off routed partition,
``flow/eco_partition.tcl``, run by ``make eco-partition``. It synthesises the changed write-back alone from
the patched RTL (``flow/eco_synth.tcl``: 288 cells a lane, 32 of them the write-data registers and one the
clock gate), keeps each lane's registers and clock gate in place, removes the old logic between the lane's
result and its SRAM write port, places the new logic near the strip that the floorplan keeps at half
density beside that port, and repairs only the new cells. Attempts 1 to 8 ran on
``build/nsu_partition/final.odb`` of the closure run of commit 55817c2, at 4 threads; attempts 10 to 12 on
that of the closure run of 4d67829 (the partition is byte for byte the same), at 8 threads.

Every attempt made the same edit::

    eco: the new netlist has 288 cells; the saturation output reads 36 inputs
    eco: lane 0: 325 cells added, strip 13.17 729.99 697.34 745.11
    eco: lane 1: 326 cells added, strip 641.97 150.75 1326.14 165.87
    eco: 651 cells added, 265 removed, 68 pins joined to the new logic

Attempts 1 to 8 reported the start's slack after repair (setup +0.09 ns slow, hold +0.09 ns fast). That
figure was wrong: the stage read the start's SPEF over the placement estimate, which left the new nets
with no parasitics at all, so repair and the report saw the new logic as if it had no wires (attempt 11
below). None of attempts 1 to 8 reached a routed database.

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

Attempt 9, a trial in a session of its own outside the stage, took the same database, destroyed the
wires of every signal net (37,744) with the global routes kept, and routed them all again at 8 threads:
11,321, 2,791, 2,343, 52 and then 0 violations, in about 20 minutes, with no pin short of an access point.
The sign-off command's notes on closing (``signoff help closing``) report the same for an ECO on a routed
block. The stage took that route from attempt 10 on.

Attempts 10 to 12: every wire routed again
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Attempt
     - Change
     - Result
   * - 10 (the routing of 5989825 on the placement of f885539)
     - every signal wire destroyed after the antenna repair on the global routes and routed again, 64
       iterations; padding of three sites, new cells started inside the strip
     - 0 violations, no antenna violation; extracted slow setup **-1.97 ns** at 59 endpoints, all write
       data. The lane's cells lay over a disc of about 120 um around the strip's end: the strip ends at
       x = 697 um in lane 0 and the kept write-data registers lie at x = 722 to 816 um, so every cell
       started at the strip's end, and legalising the padded cells moved them by up to 113 um. Nets of
       150 to 315 um, with an ``sg13g2_nand2_1`` driving 0.133 pF at 1.24 ns of slew.
   * - 11 (5989825)
     - new cells start inside the box of the strip and the kept registers, one site of padding; three
       rounds of setup repair, each followed by legalisation
     - 0 violations; slow setup **-0.42 ns** at 10 endpoints. The worst path (lane 0, ``result[34]`` to
       ``b_write_data[30]``) spends 2.05 ns in a ladder of five ``sg13g2_buf_1`` that the resizer built
       on the rounding's select net (35 loads), and its ``nand2_1`` and ``nor2_1`` cells were not sized.
       Repair saw nothing to do: after the start's SPEF was read, the new nets carried no parasitics, and
       the write data read +2.63 ns where placement estimates gave +0.03 ns. Its stop test read the same
       blind figure and ended the rounds after the first.
   * - 12 (4c7df4d)
     - every net estimated from placement while the new logic is repaired, and the new logic's 68
       endpoints (write data and saturation flags) reported on their own; a new net over the fanout limit
       gets a balanced tree of ``sg13g2_buf_4`` by location (30 buffers)
     - 0 violations, no antenna violation, 0 cells moved or resized; extracted slow setup **+0.01 ns**
       (an old clock gate's scan enable, ``gen_lane[0].u_lane/u_mac/u_aligned_gate.u_cell/SCE``), the new
       logic +0.63 ns; hold +0.09 ns fast, +0.33 ns slow

Attempt 12 ran the stage of commit 4c7df4d without that commit's last line, which only names the stage's
report again after the supply check (the supply check had taken over the variable, so the report's last
part went to ``power_grid_VSS.rpt``). The figures of attempt 12, from the stage's log::

    placed       slow  setup WNS    0.39 ns  TNS      0.00 ns  failing     0  (the new logic's 68 endpoints)
    repaired     slow  setup WNS    0.39 ns  TNS      0.00 ns  failing     0  (the new logic's 68 endpoints)
    global route slow  setup WNS    1.52 ns  TNS      0.00 ns  failing     0  (the new logic's 68 endpoints)
    eco          slow  setup WNS    0.01 ns  TNS      0.00 ns  failing     0
    eco          slow  hold  WNS    0.33 ns  TNS      0.00 ns  failing     0
    eco          fast  setup WNS    1.32 ns  TNS      0.00 ns  failing     0
    eco          fast  hold  WNS    0.09 ns  TNS      0.00 ns  failing     0
    eco          slow  setup WNS    0.63 ns  TNS      0.00 ns  failing     0  (the new logic's 68 endpoints)
    cells added      744 (fill: 44857 cells taken out, 46420 placed)
    cells removed    265 (eco_removed.txt)
    cells moved      0
    cells resized    0
    new cells placed lane 0 elsewhere 261, lane 0 start box 45, lane 0 strip 19, lane 1 elsewhere 148, lane 1 start box 178
    nets rerouted    37824, every routed signal net (124 of them touched by the edit); 742 new nets routed

Attempts 13 to 19: only the changed nets routed again
------------------------------------------------------

These attempts try to keep every untouched net's wires and vias and to route only the nets that the edit
changed. They run as a variant of the stage in a folder of its own, ``make eco-partition-held``, in four
steps:

* ``flow/eco_held_partition.tcl`` edits, places and repairs as the stage does, then destroys the wires of
  the nets whose pins changed and writes ``eco_placed.def`` with the list of nets to route.
* ``flow/eco_held_route.tcl`` reads that DEF in a session of its own. Every held net becomes a special net,
  with its wires and vias as special shapes, which the router keeps as fixed obstructions, and the router
  routes the rest.
* ``flow/eco_held_splice.py`` takes the routed nets' wiring, and any new antenna diode, into the edited DEF.
  It checks each held net's wiring against the start's DEF, byte for byte.
* ``flow/eco_held_finish.tcl`` reads the result, places fill in the holes, and checks and extracts it.

The special shapes were checked against the real wires once. We converted all 37,229 routed signal nets of
the start's DEF and streamed both DEFs. KLayout's XOR of every layer was then empty (0 shapes on Metal1 to
TopMetal2 and on every via layer). The edit session ran at 4 threads and the routing sessions at 8, on the
start of 4d67829 (``build/nsu_partition/final.odb``).

**The cause of the jump in attempts 4 to 8.** We read the router's report on attempt 12's
``eco_placed.odb``, which holds the database as it was before detailed routing. 648 of the 651 new nets
already had wires there. Their points lie at the centres of the global-routing cells, 7.2 um apart, for
example ``eco_net_580_Y`` on Metal3 at y = 313.2 um from x = 687.6 to 752.4 um. Some points lie off the
track grid, such as x = 686.867 um. These wires are what ``repair_antennas`` builds from the global routes
to check them, and it leaves them in place. The router then reads them as real wiring. One pass on that
database went from 0 to 30,665 violations between 20% and 30% of its progress, and then stopped with
DRT-1231 at two new cells (``eco_489/A2``, ``eco_340/Y``). Attempt 8's breakdown shows these wires: 18,591
shorts on Metal2 and 1,994 off-grid markers on Metal1 to Metal3.

Attempt 4 moved the antenna repair onto the global routes, which causes the jump. The fill does not: it
was taken out in the same attempt, but the partition's own routing ran with no fill in place. From attempt
9 on every wire was destroyed after the repair, which removed these wires as well. The variant repairs
antennas on the detailed wires only. It locks every cell while the repair legalises a diode, because in
its first run the legaliser was free to move start cells.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Attempt
     - Change
     - Result
   * - 13
     - New cells started in the strip (13a) or in the box of strip and kept registers (13b). Fill taken out
       only in windows of 20 um by five rows around each new cell and in the start area, ahead of each
       legalisation.
     - Placed slow setup of the new logic: **-2.44 ns** (13a) and **-2.36 ns** (13b). The cells piled at the
       edge of their area, and the legaliser took the nearest free sites outside it. It moved 282 and 194
       cells by more than 50 um, the largest by 195 and 211 um. Repair then stopped on ODB-0362/0372: the
       fill that was to be taken out was held, and so were its supply nets.
   * - 14
     - Each lane's cells held in their start area by a region while they are legalised (``dbRegion`` and
       ``dbGroup``). Fanout-tree and repair buffers join the region they start in. The kept registers and
       clock gates are no longer held, because ``repair_design`` stopped with RSZ-3006 on a held load. A
       kept cell that repair resizes gets its master back (none was resized).
     - Placed slow setup of the new logic after repair (placement estimates): **+0.25 ns** from the
       strip, **+0.29 ns** from the box. Each lane's logic stays in its strip, so the strips can take
       it, and we kept the strip start. 953 nets to route (124 old nets touched, 829 new).
   * - 15
     - ``flow/eco_held_route.tcl`` as first written. The held nets become special, and only the 953
       changed nets are routed globally and in detail.
     - 6,101 violations after the first pass, 769 after 8 iterations. Of the 673 read, 639 were Metal2
       shorts between a held net and a routed one, 0.2 by 0.29 um: a new cell's pin via under a held wire
       that runs over the cell.
   * - 16
     - A held net with Metal1 or Metal2 shapes over a new cell (its footprint widened by 0.3 um) is
       released and routed with the changed nets (695 nets).
     - 129 violations after 10 iterations: 100 Metal2 spacing markers and 9 shorts between a held net
       and a released one.
   * - 17
     - Release rounds inside the routing session: the nets of each remaining violation lose their wires
       and are routed again, with a second global route, and then with none. Global routing run before
       the release instead of after it.
     - The second global route left the released nets without guides (DRT-0218). Run before the release,
       global routing gave no guides to the nets that still had wires, and the router left all 695 of them
       unrouted without a message. The 7 violations it reported were therefore not a result. An
       incremental global route with each net's pin taken off and put back stopped the router with
       DRT-0053.
   * - 18
     - The release ahead of global routing, so that every released net gets guides. Where violations
       remain, every held net within 2 um of one is written to a release list, and the make recipe starts
       the routing session again, four times at most.
     - First session: 1,648 nets routed, 111 violations after 16 iterations, and 222 after the route
       that follows the antenna repair's one diode (121 of them distinct); 899 held nets released for the
       next session. Second session: 2,547 nets routed, **99 violations** after 12 iterations. We stopped
       it there: each session takes about 15 minutes at 8 threads, and the count had fallen by 12.

A last trial (attempt 19) took the variant's edit and placement and followed them with the stage's own
routing, which destroys every signal wire and routes it again. It ran from a scratch copy of
``flow/eco_partition.tcl`` made of the two committed parts, which is not committed itself. Started in the
strips, the new logic routed clean: 11,784 violations after the first pass, 63 after the fourth iteration,
and 0 after the fifth. One antenna diode then took one more route to 0. The run stopped in
``filler_placement -prefix ECO_FILL_``, which spent more than 15 minutes on one thread in
``dbInst::create``'s name lookup and was ended there. A second run with the default prefix stopped in the
same place after more than 20 minutes. In release 1.0 the stage took every fill cell out first, and fill
placement then took no noticeable time, so filling holes among the 39,869 fill cells that were kept (44,857 less 4,988 taken out) is what is slow.
The strip start has no extracted figure yet. The variant's last step places fill with the same call, so
it needs the same change (all fill out and placed again, or holes filled by the stage itself).

The variant therefore misses routing only the changed nets in three different attempts (15, 16 and 18).
Its best figure is 99 violations with 2,547 of 37,793 nets routed (attempt 18, second session). The
first session's report holds 206 Metal2 spacing markers of a via pad's size among its 222, and 16 shorts
on Metal2 and Metal4. 108 of its 121 distinct places lie on an old cell and none on a new one, and in 212
of the 222 markers the two nets share a cell. So the markers sit between two pins of one old cell, one on
a net that is routed again and one on a held net. The router picks a new access via for the first pin,
and that via does not fit beside the held net's via on the second. Each net that is released to clear one
marker brings such pins at its other cells, which is why the count falls so slowly. Keeping a routed
net's old pin vias, or releasing whole cells, are the next things to try. The stage (``make
eco-partition``) stays as in release 1.0 and routes every signal wire again.

Attempts 20 to 22: the changed nets routed in place
---------------------------------------------------

With the cause of the jump in attempts 4 to 8 known, these attempts go back to the stock method of an ECO
on a routed block: the untouched nets keep their wires and global routes in the database itself, only
the new nets and the nets whose pins changed lose their wires, global routing routes those, and the
detailed router routes them against the rest. Antennas are repaired on the detailed wires only, with
every cell locked while a diode is placed. The router is free to move an untouched net where it must, so
a new script, ``flow/eco_rerouted.py``, counts every net whose entry in the DEF differs from the start's,
text for text (the same count on the DEF files that the sign-off writes, once their escaping of ``/`` in
the clock nets' names is made equal). It stops with an error on a DEF without a complete NETS section, as
it did on a copy of attempt 20's DEF cut short at 20 MB, and on a changed net without wiring.

A trial on the held-wiring variant's ``eco_placed.odb`` (the strip start, fill taken out only around the
new cells) routed the 953 changed nets against the rest in 5 minutes at 6 threads: 4,270 violations after
the first pass and 0 after the fourth iteration, with 561 untouched nets moved.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Attempt
     - Change
     - Result
   * - 20
     - The variant's edit (strip start, a region per lane, fill out only around the new cells), then the
       changed nets routed in place, antennas repaired on the detailed wires (3 diodes), and fill placed
       again at the end. 4 threads.
     - 0 violations (4,312, 1,506, 1,593, 11, 0). 1,506 nets rerouted: 829 new, 124 old nets whose pins
       changed, 553 untouched nets that the router moved. Extracted slow setup of the new logic **-2.67 ns**
       (34 of 68 endpoints), where placement estimates gave +0.25 ns. The strip is 15 um high and 684 um
       long beside the SRAM's write port; the lane's cells lie along 300 um of it, and its nets run there
       at 2.2 times their half-perimeter (``eco_166`` to ``eco_167``, 217 um apart, 471 um of wire), so
       ``sg13g2_nand2_1`` and ``nor2_1`` cells drive 0.1 pF at 1.2 to 1.6 ns of slew. One old path lost
       0.22 ns to a net that the router moved: ``gathered[88]`` at -0.13 ns through
       ``gathered_value[24]``. The fill placement at the end placed only 6,732 cells, since the placer
       still held the sites of the fill taken out after its last legalisation.
   * - 20b
     - The same with the new cells started in the box of strip and kept registers.
     - Stopped after placement: each lane's cells started at the box's corner, where fill had been taken
       out only around their start, and the legaliser moved them by about 210 um into the strip. The
       placement and its slack were those of attempt 20 (+0.25 ns on the estimates).
   * - 21
     - Release 1.0's edit (every fill cell out first, the box start, no region), the changed nets routed
       in place, antennas repaired on the detailed wires, every fill cell placed again at the end. 4
       threads, then again at 8 (the stage as committed).
     - 4 threads: 0 violations (3,021, 1,338, 1,349, 130, 0), one diode, 46,422 fill cells. 1,445 nets
       rerouted: 742 new, 184 old nets that the stage routed, 519 untouched nets that the router moved.
       Extracted slow setup +0.02 ns (old endpoint ``gen_lane[1].u_lane/u_mac/partial_sum_q[4]``), the new
       logic +0.64 ns; fast hold +0.09 ns. 8 threads: the same routing passes (3,021 to 0, then 21, 3 and 0 after the diode) and the same
       figures, 1,445 nets rerouted. The sign-off reads 1,684 nets rerouted on that database
       (``signoff run --only frozen``). The worst old path is now
       ``gen_lane[1].u_lane/u_mac/partial_sum_q[4]`` at +0.018 ns, against +0.090 ns for the start's worst
       (``gen_lane[0].u_lane/u_mac/partial_sum_q[31]``); one net on it, ``u_mac/_08735_``, is among those
       that the router moved. Release 1.0's stage, which routed every wire again, left +0.030 ns.
       ``make signoff-eco THREADS=8`` on that database: SIGNOFF PASS ``nsu_partition_eco`` (31 checks) and
       ``nsu_top_eco`` (32), and every own check after the ECO passing: scan shift 3 of 3 and 16 of 16
       chains, flat timing 28 of 28 (setup +0.019 ns, hold +0.093 ns), budgets 82 of 82, clock targets
       108 of 108, four-state reset 25 of 25.
   * - 22
     - Attempt 21 without the incremental global route that release 1.0's stage opened before the edit:
       after the stage takes the wires of the nets whose pins changed, a plain global route routes only the
       nets without wires and keeps the start's guides of the rest. 3 threads, then 8 (the stage as
       committed).
     - 3 threads: 866 nets to route (124 old, 742 new) where attempt 21 had 937; 0 violations (2,903,
       1,397, 1,392, 60, 0), no antenna violation and no diode, 46,422 fill cells. 1,378 nets rerouted: 742
       new, 124 old nets that the stage routed, 512 untouched nets that the router moved. Extracted slow
       setup +0.02 ns (the same old endpoint), the new logic +0.63 ns; fast hold +0.09 ns. 8 threads:
       the same routing passes and figures, 1,378 nets rerouted; the sign-off reads 1,626 (``signoff run
       --only frozen``). ``make signoff-eco THREADS=8`` on that database: SIGNOFF PASS
       ``nsu_partition_eco`` (31 checks; setup +0.020 ns, hold +0.092 ns, ``nets_rerouted`` 1,626 within
       its goal, 742 cells added, 265 removed, 0 moved or resized) and ``nsu_top_eco`` (32 checks; setup
       +0.064 ns, hold +0.098 ns, 0 cells added, removed or moved, 0 nets rerouted); every own check after
       the ECO passing: scan shift 3 of 3 and 16 of 16 chains, flat timing 28 of 28 (setup +0.021 ns, hold
       +0.092 ns, recovery +1.531 ns, removal +0.172 ns), budgets 82 of 82, clock targets 108 of 108,
       four-state reset 25 of 25.

**The old nets that the stage routes.** In attempt 21, 195 old nets have no wires when the stage lists the
nets to route. 124 of them are the nets whose pins changed, whose wires the stage takes itself. The other
71 end with the start's pins, among them ``access_valid[0]``, ``access_valid[1]``, ``access_write`` and lane
results such as ``gen_lane[0].u_lane/result[13]``, inputs of the new write-back; 60 of them came back with
wiring different from the start's, and they are counted among the 184 old nets that the stage routed. A
copy of the stage with a probe after each step found these nets' wires still in place just before the
stage takes its own 124, and that step leaves a net with unchanged pins and no new or moved cell alone. So
the incremental global route that release 1.0's stage opened before the edit and closes after that step
took them: the edit connected and disconnected pins on them while it was open. Attempt 22 routes globally
without the incremental mode, and its list of nets to route holds only the 124 and the new nets.

**The fill placement and the database's name table.** Attempt 19's stop in fill placement was not slowness.
In a session that reads a database saved by the stage (attempt 20's ``eco_placed.odb``), a plain
``odb::dbInst_create`` loop stopped for good at its 2,332nd cell, inside the database's name table
(``dbHashTable::hasMember``), as the placer's fill placement did. The same loop on the same design read
from DEF made 7,000 cells in 60 ms, and fill placement from DEF placed 6,730 cells in 0.24 s. The stage of
attempt 21 takes every fill cell out before its edit, as release 1.0 did, and places fill in the same
session; it did not meet the stop. The held-wiring variant's last step reads DEF.

**The strip.** The floorplan put a strip under each SRAM's write port because the write data ends there,
and kept it at half density for this change. The write-back's logic does not sit there: its inputs are
the lane's result registers and its outputs the write-data registers, which lie up to 120 um beyond the
strip's end in lane 0, and a thin strip under a macro spreads a lane's 325 cells along hundreds of
microns. A spare region for such a change belongs beside those registers, as a block of rows at half
density, not as a sliver under the macro. The stage therefore starts the new cells in the box of strip and
kept registers (19 of 651 cells end in the strips).

What the ECO does not meet
--------------------------

* **Every untouched net keeps its wires.** The stage routes only the new nets and the nets whose pins
  changed, but the router moves 512 untouched nets beside them to clear its violations (attempt 22), and
  one of those sits on the partition's worst old path after the ECO: +0.02 ns on the stage's extraction,
  where the start's worst is +0.090 ns. The variant that holds the untouched wiring as fixed shapes missed
  in three attempts, with 99 violations at best (attempts 13 to 19). The miss stands in
  ``signoff/pending`` as ``eco_changed_nets_only``.
* **The count of rerouted nets.** ``flow/eco_rerouted.py`` counts 1,378 nets whose wiring differs from the
  start's; the sign-off reads 1,626 on the same database by its own measure, which this project does not
  reproduce (in attempt 21 the text count on the DEF files that the sign-off writes equalled the stage's).
  The goal on ``nets_rerouted`` in ``signoff/nsu_partition_eco.toml`` is set at the sign-off's reading,
  not at the stage's count.
* **The strip.** Started in the strips, the new logic misses setup by 2.67 ns once routed (attempt 20), so
  the stage starts it in the box of strip and kept registers, where it meets setup by 0.64 ns. Of the 651
  new cells, 19 lie in the strips, 45 and 178 more in the box of each lane, and 409 elsewhere, input
  buffers beside the drivers of the lane's results among them.
* **Cells added.** 742: 651 from the new netlist, 30 fanout-tree buffers and 61 repair buffers. Attempt 22
  needed no antenna diode, so the stage and the sign-off now give the same count; release 1.0's 744 held
  two diodes, which the sign-off leaves out of ``cells_added``.
* The removed cells are listed under ``[frozen] except`` of ``signoff/nsu_partition_eco.toml``, written
  by ``scripts/frozen_except.py`` from the stage's ``eco_removed.txt``; the in-place stage removes the same
  265 cells.

The sign-off runs and own checks of release 1.0's and release 1.1's ECO, which routes every wire again,
are in the release records (Release 1.0: both levels and the write-back ECO from an empty build folder;
Release 1.1): SIGNOFF PASS at both levels, with the partition's DEF after the ECO byte for byte that of
attempt 12. The in-place stage (attempt 22) has passed ``make signoff-eco`` on the cached build folder,
but no release run from an empty build folder.
