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

What the ECO does not meet
--------------------------

* **Routing only the touched nets.** Every signal wire is routed again, so the ECO's metal differs from
  the start's everywhere, and the old paths moved: the start's slow setup of +0.09 ns is +0.01 ns after
  the ECO, at an old endpoint. Cells stay where they were (``cells_moved`` 0), which is what the frozen
  placement asks. The variant that holds the untouched wiring missed in three attempts, with 99
  violations at best (attempts 13 to 19). No goal on ``nets_rerouted`` is set, because the stage routes
  every net again: the sign-off counts 16,211.
* **The strip.** Of the 651 new cells, 19 lie in the strips: 45 and 178 more in the box of each lane's
  strip and kept registers, and 409 elsewhere, input buffers beside the drivers of the lane's results
  among them. The strips lie under the SRAMs' write ports, but the write-back's registers and its inputs
  do not, and the strips are half full. Started in the strip, with the repair still blind, the new
  logic missed setup by 1.97 ns (attempt 10). With attempt 12's repair and a region per lane, the new
  logic started in the strip meets setup at placement (+0.25 ns, attempt 14). That placement has not
  been routed clean, because it belongs to the variant whose routing misses.
* **Cells added.** The stage counts 744 cells added where the sign-off counts 742. 651 come from the new
  netlist, with 30 fanout-tree buffers and 61 repair buffers, which makes 742. The other two are the
  antenna diodes ``ANTENNA_8`` and ``ANTENNA_9``, inserted by the stage's antenna repair on the global
  routes and after detailed routing. Both appear in the sign-off's layout listing, which leaves them out
  of ``cells_added``. The variant's report gives both figures.
* The removed cells are listed under ``[frozen] except`` of ``signoff/nsu_partition_eco.toml``, written
  by ``scripts/frozen_except.py`` from the stage's ``eco_removed.txt``.

The ECO's sign-off runs and the own checks on the ECO'd top are in the release record (Release 1.0: both
levels and the write-back ECO from an empty build folder): SIGNOFF PASS at both levels, with the partition's
DEF after the ECO byte for byte that of attempt 12.
