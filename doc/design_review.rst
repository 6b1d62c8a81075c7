Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan.
Each row gives a failing case that they worked through, its severity, the fix that the specification now carries, and the test or run that covers it.
Rows R1 to R12 come from the first review of the plan, and rows S1 to S5 from a second reading of the plan and the requirements.
A run named in the last column is a run of the top-level testbench (``+test=NAME``) unless it says otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The start-up load wrote through the only write port into the shadow bank, so the first step read words that were never written and a sweep overwrote the load.
     - serious
     - LOAD writes the active bank through port B.
     - ``load_first``
   * - R2
     - A strobe dropped during a stalled step left its currents in the FIFO, so every later step used the previous step's currents without any flag.
     - serious
     - Strobes claim blocks of 32 currents in order, and a dropped strobe's block is discarded. Current beats carry their column index, and ``inj_load`` marks inverse entries.
     - ``overrun``
   * - R3
     - Picking the lowest two toggles starved switch 41 while switches 0 and 1 toggled every step, and a disabled switch took an event slot.
     - serious
     - ENABLE masks the toggles, STATE changes only for applied events, the pick rotates, and DEFERRED reports the rest.
     - ``events``
   * - R4
     - A strobe between the two half-word writes of a descriptor applied a mix of old and new fields, and a new r for a switch that was on removed a different conductance than was added.
     - serious
     - The low half is staged and the word is written with the high half. A write to a switch on in STATE is refused.
     - ``csr``
   * - R5
     - Two switches that isolate a node gave det(M) = 0, and the update saturated Z for good. Sweep saturation had no flag.
     - serious
     - The determinant check skips the update and sets SINGULAR. Every saturation sets a lane flag that reaches STATUS.
     - ``singular``, ``saturate``
   * - R6
     - A main reset just before the host sampled a read cleared the acknowledge through the other domain, and a toggle handshake completed a transfer with stale data.
     - moderate
     - Level request and acknowledge. A reset of the clk side also clears the acknowledge's synchroniser on clk_csr, so a transfer that meets ``rst_n`` stays pending and is carried out after it (E1). ``csr_ack`` and ``csr_rdata`` are reset only by ``rst_csr_n``.
     - ``reset_main``, ``reset_csr``
   * - R7
     - M^-1 needs four mantissas and their exponents, which do not fit one 64-bit beat, and M is not symmetric after rounding.
     - moderate
     - INVERSE takes two beats, one column of Q each, with all four entries.
     - ``workload`` (bit-exact with the model over many updates)
   * - R8
     - With one lane, a lane owns eight rows, but the plan fixed a 2-bit row field, a 256-word SRAM and four accumulators.
     - moderate
     - Rows per lane, the SRAM size and the accumulator count follow from 8 / LANES.
     - elaboration and model comparison at LANES = 1
   * - R9
     - The 32 x 24 product in one stage left 0.32 ns at the slow corner, less than the operand delivery.
     - serious
     - Operand registers at the multiplier, and the multiply split at the carry-save outputs.
     - placed and routed timing of the product path, below
   * - R10
     - SRAM input hold of 0.3 to 1.0 ns at the slow corner failed on about 630 pins when the SRAM clock came from the register tree.
     - serious
     - Each SRAM clock pin gets its own early branch, which also gives the read path that time.
     - SRAM pin hold at both corners before repair, below
   * - R11
     - Counting top cells at 16 um2 left 6.4 um2 for each cell beside the 3,150 flops.
     - moderate
     - Top area estimated with flops at their scan size, spine and die derived again after the first synthesis.
     - placed utilisation of the spine, below
   * - R12
     - The cycle budget left out normalisation, multiplier stages and the drain, so its margin was 28 cycles, not 44.
     - moderate
     - A cycle-exact table in the specification, and the testbench measures the step.
     - ``workload`` (``FIGURE step_cycles``)

Not found faulty: the partition outline and SRAM fit at 1.5:1, the pin count on the free pin edge, the register port in the 40 um channel, the top port budgets, the SRAM read path, the IR-drop shares, the scan bypass and chain rules, the first access after each reset, and the ECO's low-density strip.

Runs for R9 to R11
------------------

Each figure is at the slow corner (1.08 V, 125 C) unless a corner is named, from the layouts of commit 228f5d5.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - #
     - Measured
     - Figure
     - Run
   * - R9
     - Worst setup slack into the carry-save stage (``partial_sum_q``, ``partial_carry_q``) and the product register (``product_q``) of the lane MACs, placed with ideal clocks and routed with extracted parasitics.
     - placed -0.317, -0.105 and +1.672 ns; routed +0.074, +0.086 and +1.554 ns
     - ``scripts/report_product_path.tcl`` on ``place.odb`` and ``final.odb`` of the partition
   * - R10
     - Worst hold slack at the SRAM data, address and control pins after the clock tree and its early SRAM branches, before hold repair, slow and fast corners.
     - partition lane 0 +0.180 and 0.000 ns; lane 1 -0.070 and -0.020 ns (7 and 6 pins); top column SRAM -0.290 and -0.130 ns (58 and 59 pins); top descriptor SRAM -0.160 and -0.030 ns (31 and 21 pins). Hold repair closed all of them.
     - ``cts_sram_hold.rpt`` of ``make cts-partition`` and ``make cts-top``
   * - R11
     - Placed utilisation of the spine: cells at their placed size and both SRAMs over the spine's area.
     - 63.1% of a 340 um spine, against at most 70%
     - ``make check-floorplan-top`` on the placed top

On the top of commit f8fc531 (``flow/floorplan_top.tcl`` sizes the spine for the tree and repair
buffers), R11 reads 50.4% of a 431 um spine placed (``make check-floorplan-top``), and the routed top
has no global-routing overflow; the spine of 340 um overflowed once those buffers were in.

R9 and R11 hold. R10 holds for lane 0 and is missed by up to 0.07 ns on lane 1 and by up to 0.29 ns on the top's SRAMs, where the lead of 0.60 to 0.70 ns at the slow corner falls to 0.24 to 0.29 ns at the fast corner; hold repair buffers those pins.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One switch opens as another closes on two uncoupled 10 ohm ports with r = 0.1 ohm. A shared exponent for Q rounds the small entry to 0.098999, so the port is stored as 0.1001 ohm and later becomes about -102 ohm.
     - serious
     - Every entry of Q and every w value has its own exponent, and products are aligned before accumulation.
     - ``precision``, model test against double precision
   * - S2
     - Z[m][m] = 900.1 with a full scale of 1024 needs 1300.2 between the two subtractions of the sweep, clamps, and ends at 423.9 instead of 700.1.
     - serious
     - The sweep keeps 14 extra fraction bits in the 48-bit accumulator, which leaves two guard bits.
     - ``precision``, model test against double precision
   * - S3
     - In an H-bridge, opening both high-side switches isolates the load. The pair fails the check, the pick starts again from the last applied index, and the well-conditioned low-side pair is never applied.
     - serious
     - The pick rotates from the last picked index, applied or not.
     - ``singular``
   * - S4
     - A load that reaches the stream one cycle after a strobe stands in front of that step's currents. The step waits for its currents and the load waits for the step.
     - serious
     - A step that reaches the solve without its currents while a load waits at the head of the stream ends without voltages, sets ABORTED, and its currents are discarded.
     - ``abort``
   * - S5
     - A descriptor write to a switch that the running step is turning on is accepted, because STATE changes only at SWAP. The switch is later removed with a different r.
     - moderate
     - A write to a switch picked by the running step is held until the step ends and is then checked against the new STATE.
     - ``csr``

Changes after the first synthesis
---------------------------------

These changes to the plan were worked through in the same way before they were made.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The first synthesis holds 3,431 flops per partition, so the planned two chains per partition would be 1,716 flops long, over the limit of 1,600.
     - moderate
     - Three chains per partition, 15 in all. The partition has three scan ports and the top fifteen.
     - chain report of the placed partition and top
   * - C2
     - Forming all four entries of M from the pulled rows lets the unsymmetric part of Z feed back through M. Over 2,000 random steps the error of Z reached 4.8e6 LSB and the relative voltage error 1.6e-2.
     - serious
     - M[1][0] is taken equal to M[0][1]. The INVERSE format is unchanged, so finding R7 still holds for its beat count.
     - model accuracy run (section Accuracy of the specification), ``workload``
   * - C3
     - The plan sized the partition for 17,000 cells and the top for 14,000. The first synthesis gives 30,817 partition cells (about 18,300 with the delay-mapping script before buffering) and 21,121 top cells, so the planned outlines are too small at 54% utilisation.
     - moderate
     - The specification takes the synthesised sizes as the planned ones, and the outlines are derived from the synthesised area.
     - floorplan stage of both levels, utilisation check

Changes after the first routed sign-off
---------------------------------------

These changes come from the top's first sign-off and the project's own checks of its final layout (run record "Top: first sign-off"), and were read against the requirements before their RTL and scripts were written.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The top's scan stitching drove each partition's ``scan_in`` from the last top register of a chain to avoid a new port. The sign-off's equivalence and RTL comparison then found the twelve partition scan pins driven differently from the RTL, and a macro pin cannot be named as inserted.
     - moderate
     - Each partition chain keeps its own top scan port. The top's clk flops take three chains of their own and its clk_csr flops one, so ``scan_in`` and ``scan_out`` are 16 bits wide.
     - sign-off ``equiv`` and ``rtl`` of the top, ``make check-scan-top``, ``make check-floorplan-top``
   * - D2
     - The tree builder balanced the top's registers against the partitions' insertion delay with chains of delay buffers, which left them at 3.7 to 4.7 ns of latency against 2.2 to 2.5 ns at the partition pins. The flat skew was 1.15 ns (limit 0.5), and ``ret_data`` missed its hold budget.
     - serious
     - A trunk with matched arms to the four partition clock pins, a buffer beside each pin, and the top's own tree fed from the trunk at the tap that matches the partitions' register latency (specification, section Clocks).
     - ``make check-clocks``, ``make check-budgets``
   * - D3
     - ``rst_n`` reached each partition 0.85 to 0.99 ns after its 2.5 ns budget, and flat recovery failed by 0.19 ns at 574 partition registers, because the released reset crossed the spine and the partition's 3 ns reset tree in one cycle.
     - serious
     - A reset register beside each partition's ``rst_n`` pin, released one cycle after the top (specification, section Resets).
     - ``reset_main``, ``reset_csr``, ``scripts/check_reset_x.sh``, ``make check-flat-timing``
   * - D4
     - The partition's hold budgets were 0 ns on both sides, so any top register clocked after the partition's registers broke ``ret_data`` hold, and the budgets of 2.5 ns (func) and 16 ns (shift) on the partition's chain ends left nothing for the top's wire to its scan ports, so ``scan_out`` missed them by up to 0.71 ns in func.
     - moderate
     - The budgets are derived by mode in the specification, section Partition budgets, with 0.3 ns of input hold and 0.8 ns of output hold, and 5 ns in func and 20 ns in shift for the chain ends.
     - partition sign-off, ``make check-budgets``
   * - D5
     - The top's worst setup paths after routing were the correction's shift count (``entry_q`` to ``entry_shift_q``, about 30 levels in a chain of halvings) and the merged return beat from the farthest station through the correction's operand select into ``addend_q``; the timing ECO left +0.009 ns.
     - moderate
     - The leading one of a Q entry is found by a tree of equal depth in every bit, with the same latency. The return merge registers the merged beat, which costs one cycle on each return and brings the step to 512 cycles of 544.
     - ``workload`` (``FIGURE step_cycles``), top setup at the clock tree and routing stages
   * - D6
     - Each partition's register skew read 0.42 ns in context, and its own sign-off read the same 0.42 ns (limit 0.35). The tree builder left a few leaf nets up to 0.2 ns ahead of the rest, while 98% of the registers lay within 0.26 ns.
     - moderate
     - After the tree, each leaf net that arrives more than 0.24 ns ahead of the latest register gets a buffer in front of its loads (``flow/clock_balance.tcl``), at both levels.
     - ``cts_leaves.rpt`` of the tree stage, ``make check-clocks``

Changes after the release
-------------------------

This change comes from a failing case of the released RTL and was read against the requirements before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``rst_n`` fell while the clk side's acknowledge of a SCALE write was inside the register port's acknowledge synchroniser, which only ``rst_csr_n`` cleared. The acknowledge still ended the transfer during the reset, so the write was undone by the reset with no flag, and a read met in the same place returned the value from before the reset. The window is two clk_csr cycles of every transfer, at both LANES settings.
     - serious
     - A third reset synchroniser releases ``rst_n`` on clk_csr, and its output clears the acknowledge synchroniser together with ``rst_csr_n``. The request then stays pending through the reset, and the clk side makes the access after it (specification, section Resets).
     - ``reset_main`` (``rst_n`` at its minimum length in each clk cycle of a write and of a read), ``scripts/check_reset_x.sh``, top sign-off ``crossings``
