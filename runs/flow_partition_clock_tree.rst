Clock tree of the partition
===========================

The tree was built on the placed partition (``flow/cts_partition.tcl``) with the slow and the fast corner
loaded together, 5% derates, 0.21 ns of setup and 0.05 ns of hold uncertainty, and placement parasitics.
The tree uses clusters of at most eight sinks, a ``sg13g2_buf_16`` root and 100 um between buffers, so
that no clock net exceeds the kit's fanout limit of eight.

Early SRAM branches
-------------------

Both lane SRAMs leave the clock net before the tree is built. Once the register tree stands, the script
measures the mean latency of the 114 registers that drive each SRAM's inputs or take its read data, and
searches the ungated part of the tree (182 buffers between the clock port and the clock gates) for the tap
whose arrival puts the SRAM clock pins about 0.7 ns ahead of them. One ``sg13g2_buf_8`` beside the two
clock pins drives both. A tap behind a clock gate is never taken, since it would stop the SRAM with that
gate's enable::

    cts: gen_lane\[0\].u_lane/u_sram.gen_256.u_macro from gen_lane\[0\].u_lane/delaybuf_1_clk, lead 0.706 ns
    cts: gen_lane\[1\].u_lane/u_sram.gen_256.u_macro from clkbuf_leaf_14_clk, lead 0.681 ns

.. list-table::
   :header-rows: 1

   * - SRAM
     - Corner
     - Registers around it (ns)
     - SRAM clock pins (ns)
     - Lead (ns)
   * - lane 0
     - slow
     - 2.343
     - 1.643
     - 0.699
   * - lane 0
     - fast
     - 1.078
     - 0.802
     - 0.276
   * - lane 1
     - slow
     - 2.286
     - 1.600
     - 0.685
   * - lane 1
     - fast
     - 1.043
     - 0.758
     - 0.285

Hold at the SRAM pins was reported before any hold repair, on all 306 connected inputs of each macro
(``cts_sram_hold.rpt``). No pin failed at either corner, so the hold repair that follows adds no delay
cell in front of an SRAM:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Worst hold slack, slow (ns)
     - Worst hold slack, fast (ns)
     - Failing pins
   * - lane 0
     - 0.180
     - 0.000
     - 0
   * - lane 1
     - 0.080
     - 0.040
     - 0

Clock fanout
------------

The tree builder left the top buffer of two gated branches (``u_control`` inverse registers, 65 sinks
each) with 16 loads. The script splits any clock buffer with more than eight loads by location behind
buffers of its own, which removed both violations.

Setup after the tree
--------------------

The first repair stopped at -0.20 ns. All 20 failing endpoints were lane 0's voltage registers, reached
through a chain of ``sg13g2_buf_1`` fanout buffers and a ``sg13g2_nand2_1`` that drove 0.107 pF with a
1.0 ns edge, which alone cost 0.59 ns of register setup time. ``repair_timing`` did not resize it. Lane 0
sits at the north edge, and its voltages cross the partition to the return pins at the south edge.
``repair_design`` now buffers every wire longer than 300 um before timing repair (1,220 buffers, 2.3% of
cell area), which left the remaining misses in the gathered-row registers of lane 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS slow (ns)
     - Setup TNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Utilisation
   * - Tree, before repair
     - -0.29
     - -41.04
     - 0.01 / -0.06
     - 62%
   * - Repair without wire buffering
     - -0.20
     - -2.93
     - 0.13 / 0.05
     - 62%
   * - Repair with wires over 300 um buffered
     - -0.09
     - -0.99
     - 0.13 / 0.05
     - 63%

Setup at the fast corner has 2.5 ns to spare. Slew, capacitance and fanout are clean at the end of the
stage. The insertion delay is about 2.3 ns at the slow corner, of which the clock gates and the subtrees
behind them take about 0.7 ns.
