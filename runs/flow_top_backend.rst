Top: clock tree, routing and GDS
================================

The top's stages after placement (``flow/cts.tcl``, ``route.tcl``, ``extract.tcl``, ``finish.tcl`` and
``gds.py``) were first tried on the previous routed partition's views, in a folder of their own, while the
partition was rebuilt. Every figure is at the slow corner with the corner's wire capacitance, 5% derates
and 0.21 ns of setup uncertainty.

Trials on the previous partition views
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed WNS
     - After the clock tree and repair
     - Finding
   * - density 0.80, SRAMs on the spine's centre line
     - -0.64 ns (``inj_ready``)
     - -3.00 ns
     - An ``sg13g2_o21ai_1`` drove 105 fF with a 1.57 ns edge at placement. After the tree, legalising
       2,583 repair and 583 hold buffers moved the correction's adder cells by up to 134 um, which doubled
       their loads.
   * - density 0.70, wires over 300 um buffered at placement
     - -0.06 ns
     - -2.58 ns
     - Three hold buffers of 0.7 ns each sat on a setup path, which missed by 0.47 ns without them.
       Global routing overflowed by 2,431 after three rounds (1,678 on Metal4), in the band of the
       spine's centre line where the SRAMs lie: each 64x64 SRAM is 785 um wide and blocks Metal2 to
       Metal4, and the wires between the spine's upper and lower halves crossed it.
   * - SRAMs against the spine's north edge, clear of the pin groups, and a second setup repair after
       hold repair
     - -0.09 ns
     - -0.38 ns (7 endpoints)
     - Overflow after three rounds fell to 76, at the north channel's mouth beside the descriptor SRAM.

The descriptor SRAM was then moved against the south edge, so that the register port comes down the
north channel beside no SRAM.

Run on the routed partition's views
-----------------------------------

``make gds-top`` at the commits named below, with the views of the signed-off partition.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS (slow / fast)
     - Note
   * - placement (228f5d5)
     - -0.22 ns, TNS -0.87
     - not timed
     - spine 63.1% placed
   * - clock tree, repaired (228f5d5)
     - -0.52 ns (14 endpoints)
     - +0.09 / +0.04 ns
     - on the last trial tree, registers at 3.7 to 4.7 ns of latency and partition clock pins at 2.2 to 2.5 ns
   * - global route, before repair (6add646)
     - -2.47 ns (255 endpoints)
     - -0.45 / -0.31 ns
     - overflow 69 after 15 rounds
   * - global route, repaired (6add646)
     - -3.47 ns (37 endpoints)
     - +0.14 / -0.02 ns
     - legalisation moved every cell by 9.2 um on average and added 7% of wire length
   * - detailed route (6add646)
     - not timed
     - not timed
     - 20,021 violations after the first round (14 minutes), 6,918, 820 and 604 after the next three;
       still converging when this pass ended, so no routed database, GDS or sign-off run

Global routing
--------------

With the partition's layer adjustments the top overflowed by 1,470 after three rounds, mostly on Metal3 and
Metal5 at x = 550 to 650 um, where the injection buffer's entries pass the descriptor SRAM. With lower
adjustments (Metal2 0.5, Metal3 0.35, Metal4 and Metal5 0.1, TopMetal1 0) it was 94, but 100 rip-up
rounds did not clear it. The router also gave up the clock nets' double-spacing rules one net at a time,
with a full set of rounds for each (16 sets in 20 minutes), so the top's 179 clock nets are routed with
default spacing, and detailed routing starts after 15 rounds with the overflow left (69).
Antenna repair then searched congested nets in its incremental global routing for over 20 minutes after
its first 63 diodes, so the top is routed without antenna repair.

Detailed routing resumed
------------------------

The route stage of commit 6add646 was stopped in its fifth round of detailed routing. Its saved
global-route database was routed again in a session of its own, with the stage's own ``detailed_route``
arguments and 8 threads, to see whether the router converges. It repeated the first rounds exactly and
went on slowly, about 10 minutes a round:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Router violations
     - 20,021
     - 6,918
     - 6,320
     - 1,737
     - 604
     - 490
     - 455
     - 434 at 90%

It was stopped there, since at that rate the 64 rounds of the stage would not end within the pass. The
violations left lie where global routing overflows, so the overflow must go before detailed routing.

Global routing on the shared-out scan chains
--------------------------------------------

The top was built again from global placement with its flops shared out ahead of the partition chains
(commit 061a409, runs/flow_top_scan_chains.rst). The repair at global routing left out the wire-length
rule: the first pass had found 505 long wires there, all detours around the crowded west end, and
legalising their 841 buffers moved every cell by 9.2 um on average.

.. list-table::
   :header-rows: 1

   * - Stage
     - First pass (228f5d5, 6add646)
     - Shared-out chains (061a409, 27e2e41)
   * - clock tree, repaired, setup
     - -0.52 ns (14 endpoints)
     - -0.62 ns (10 endpoints)
   * - clock tree, repaired, hold slow / fast
     - +0.09 / +0.04 ns
     - +0.12 / +0.05 ns
   * - global route overflow after 15 rounds
     - 69
     - 141
   * - global route, before repair, setup
     - -2.47 ns (255 endpoints)
     - -1.32 ns (178 endpoints)
   * - global route, before repair, hold slow / fast
     - -0.45 / -0.31 ns
     - -0.05 / -0.04 ns
   * - global route, repaired, setup
     - -3.47 ns (37 endpoints)
     - -2.06 ns (24 endpoints)
   * - average / largest legalisation displacement
     - 9.2 / 831 um
     - 0.6 / 102 um

The worst path in both is the correction's shift count (``u_correction/entry_q`` to ``entry_shift_q``),
about 30 cells deep. In the first pass its cells drove up to 67 fF of wire after legalisation. A further round of setup repair after
legalisation was tried in the same run: it changed nothing, and its incremental global routing then stopped
with ``[ERROR GRT-0232] Routing congestion too high``, so it is not in the flow, and this run has no
routed database. The overflow rose with the new placement, before any repair.

The cell density of the placement after the tree shows the cause of the overflow and of the displacement.
Global placement spreads the spine's cells evenly (the placer raised the target from 0.70 to 0.71 for
the free area), and the tree, the buffers for long wires (3,506) and for fanout, and the hold buffers
then add 34% of cell area (407,000 to 546,000 um2). Bins of 50 x 50 um beside the descriptor SRAM's west
end and in the correction reach 95 to 111% of their area (cells counted in the bin of their origin), and
the injection buffer's entries cross there. These figures come from the clock-tree database of the first
pass.

Trial with a taller spine
-------------------------

To test that cause, one trial sized the spine for the cells after the tree and repair: in
``flow/floorplan_top.tcl`` the synthesised cell area was raised by 34% before the spine utilisation was
applied, which gives a spine 431 um high in place of 340 (the die grows by 91 um). This change is not in the
flow. The trial ran ``make cts-top`` on 89ae783 with that one line changed, at 6 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Spine 340 um (061a409)
     - Spine 431 um (trial)
   * - placement, setup
     - -0.22 ns (228f5d5)
     - -0.08 ns, TNS -0.76
   * - spine placed
     - 63.7%
     - 50.3%
   * - clock tree, before repair, setup / hold slow / hold fast
     - -1.66 / -0.64 / -0.39 ns
     - -1.49 / -0.41 / -0.31 ns
   * - clock tree, repaired, setup
     - -0.62 ns (10 endpoints)
     - -0.24 ns (7 endpoints)
   * - 50 um bins over 80% after the tree
     - not counted
     - 64, the fullest at 102%

The placer's density target (0.70) stays as it was, so it still packs the units at that density and leaves
the extra rows mostly empty, and the fullest bins are as full as before. A taller spine needs a lower
target too. The trial stopped at the tree, so its global routing is not known.

Second pass: the spine sized for its buffers (f8fc531 and 7233930)
------------------------------------------------------------------

Commit f8fc531 put the fixes of the trial into the flow together: the spine sized for 1.34 times the
synthesised cell area (431 um high), the top placed at a density target of 0.60 in place of 0.70, and
routability-driven global placement with the router's own layer adjustments. The top's settings moved
to ``flow/settings_top.tcl`` at the same time. The run used 6 threads up to routing and 8 after.

.. list-table::
   :header-rows: 1

   * - Stage
     - First pass (061a409 / 27e2e41)
     - Second pass (f8fc531, 7233930)
   * - spine
     - 2,719 x 340 um, 63.7% placed
     - 2,719 x 431 um, 50.4% placed (``check_floorplan.tcl``: 24 of 24 pass)
   * - placement, setup
     - -0.22 ns
     - -0.16 ns, TNS -1.05 ns (routability: weighted congestion 1.07, target not reached)
   * - clock tree, repaired, setup / hold slow / hold fast
     - -0.62 ns (10 endpoints) / +0.12 / +0.05 ns
     - -0.14 ns (5 endpoints) / +0.14 / +0.04 ns
   * - 50 um bins over 80% after the tree
     - not counted
     - 30, the fullest at 108% (x 550-600 um, beside the descriptor SRAM's west end)
   * - global route overflow
     - 141 after 15 rounds
     - 0 after 10 rounds (1 minute)
   * - global route, before repair, setup
     - -1.32 ns (178 endpoints)
     - -0.66 ns (148 endpoints)
   * - global route, repaired, setup / hold slow / hold fast
     - -2.06 ns (24 endpoints)
     - -0.39 ns (11 endpoints) / +0.16 / +0.01 ns
   * - legalisation displacement, average / largest
     - 0.6 / 102 um
     - 0.3 / 54 um
   * - detailed routing
     - 434 violations in round 8, stopped
     - 12,157, 3,312, 2,998, 53, 0 in five rounds (about 22 minutes)
   * - antennas
     - not repaired
     - 84 without repair; with it 33 diodes at global routing, then 14, 2 and 0 nets after detailed
       routing (24 more diodes)
   * - routed, extracted, setup / hold slow / hold fast
     - none
     - -0.21 ns (2 endpoints) / +0.17 / 0.00 ns
   * - after the routed repair and its reroute, extracted
     - none
     - -0.02 ns (1 endpoint) / +0.34 / +0.10 ns; 0 router violations, 0 antenna violations

The first route of this pass (f8fc531) still ran without antenna repair or routed repair, which the first
pass had left out because of its overflow and its 3 ns setup miss; it reached 0 router violations and
84 antenna violations at -0.39 ns, so commit 7233930 turned both on. Its first finish stopped in the
routed repair: buffering by length added 540 buffers on 322 nets (-0.21 to -0.84 ns on their estimated
wires), and the removal of a fanout tree's buffer then stopped incremental global routing with
``[ERROR GRT-0013] Net fanout_tree_net_480 is not present in FastRouteCore structures when trying to merge
with net net19418``. The top's routed repair now only sizes and adds buffers. The GDS followed, and
the sign-off run on it is recorded in ``runs/signoff_top_first.rst``.

Timing ECO on the routed top (d56906a)
--------------------------------------

``flow/eco_top.tcl`` (``make eco-top``, 8 threads, about 20 minutes) opened finish's routed and filled
database with its extracted parasitics at the slow, typical (nominal wire capacitance) and fast corners.
It put one ``sg13g2_buf_16`` halfway between the driver and the far pins of each clock net with register
or buffer pins over 145 ps at the typical corner, 5 ps under sign-off's 150 ps limit; a partition's clock
pin was left alone, since the top's tree is balanced with its insertion delay. Eight nets qualified:
the two wire buffers of the register tree that run 1 mm east along the spine (``wire19397``,
``wire19398``, with ``volt_valid`` and the column store's ``read_issued_q``), the column store's
write-address registers on their gated clock (three nets), two register-tree nets at the west end and
the column SRAM's clock branch. Setup and hold repair then resized 2 cells and added 9 hold buffers.
158 instances were new, moved or resized, and the wires of 262 nets were routed again: 1,245, 190, 167,
2, 0 router violations in five rounds (6 minutes), 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - Extracted, slow corner
     - finish (7233930)
     - ECO (d56906a)
   * - setup
     - -0.02 ns (1 endpoint)
     - +0.01 ns
   * - hold slow / fast
     - +0.34 / +0.10 ns
     - +0.33 / +0.11 ns
   * - flat, stitched parasitics: setup / recovery, slow, func
     - -0.038 ns / -0.204 ns (581 endpoints)
     - -0.006 ns / -0.194 ns (574 endpoints)
   * - flat clk skew over all registers, slow / fast
     - 1.023 / 0.487 ns
     - 1.153 / 0.521 ns

The ECO's clock buffers raised the flat skew over the limit of 0.5 ns at the fast corner too: a buffer
placed halfway along a branch delays only that branch. The figures of the flat checks come from
``scripts/check_flat_timing.sh`` and ``scripts/check_clocks.sh`` on each layout.

Left open
---------

* The correction's shift count (``entry_q`` to ``entry_shift_q``) is still among the worst paths; a
  shallower circuit or a pipeline stage would give it margin.
* The first-pass items above (tree spread over 1 ns, the hold buffers that it needs) stand: the flat
  clock skew of the top is 1.02 ns at the slow corner (``runs/signoff_top_first.rst``).
