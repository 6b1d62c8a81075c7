First placement of the partition
================================

The partition RTL was taken through synthesis, floorplan, scan replacement, power grid, global placement
with chain stitching, and detailed placement, at the slow corner with 5% derates and 0.21 ns of setup
uncertainty, clocks ideal.

Synthesis and floorplan
-----------------------

Yosys mapped the partition to 30,816 cells, of which 2,300 are buffers from the delay-oriented ABC script
and 2 are lane SRAMs. Without the buffers (removed at the floorplan) and with 508 tie cells for the flops
that have no reset, 29,017 cells remain, 3,431 of them flops. The cell area with every flop at its scan
size is 446,154 um2, against 272,000 um2 in the plan, so the outline derived at 54% utilization is
1,339.68 x 895.86 um (the plan's estimate was 1,140 x 760 um)::

    floorplan: 29017 cells (3431 flops at scan size) 446154 um2, macros 192533 um2, core 1182754 um2 at 54%

Scan enable
-----------

The first placement missed by 0.35 ns, and every failing endpoint was a scan-enable pin::

    command_data_q[60]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)    6.50    6.85   -0.35 (VIOLATED)

Two causes were found. The scan enable had a half-period input budget (3.57 ns), and the resizer buffered
its 3,439 loads as a ladder of single-drive buffers, each driving the next, eight levels and about 4 ns
deep. The budget was set to the broadcast's 2.5 ns, since the scan enable is static in both sign-off
modes, and ``flow/fanout_trees.tcl`` now builds a balanced tree by location (eight loads a buffer) on
every non-clock net of 64 loads or more before ``repair_design``.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
     - Utilization
   * - Scan enable at 3.57 ns, resizer ladder
     - -0.35
     - -28.46
     - scan enable
     - 57%
   * - Scan enable at 2.5 ns, resizer ladder
     - -0.26
     - -4.01
     - scan enable
     - 57%
   * - Scan enable at 2.5 ns, balanced tree
     - -0.04
     - -0.18
     - accumulate-and-saturate loop
     - 57%
   * - Three chains, placer's repair discarded, trees on the reset and scan enable
     - -0.09
     - -2.88
     - ``u_mac/booth_rows`` into ``partial_carry_q``
     - 57%

In the third run the worst paths ran from ``u_mac/from_result_q`` through the saturation select into the
48-bit accumulators of lane 0, and passed four buffers on the select's fanout. In the last run, with the
later RTL, they run through the Booth rows of lane 1 and the voltage scaler of lane 0, within 0.1 ns.

Open
----

- With two chains each chain held 1,715 or 1,716 registers, over the limit of 1,600. The RTL now has
  three chains per partition (1,143 to 1,144 registers each).
- Hold, the clock tree and routing are not run yet; the figures above use ideal clocks and placement
  parasitics.
