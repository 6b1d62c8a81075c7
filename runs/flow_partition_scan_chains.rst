Partition scan chains
=====================

The chains are stitched by location after global placement (``flow/scan_chains.tcl``). Registers are
grouped by the clock port that reaches them through clock gates, each synchronizer's first stage is kept
directly ahead of its second stage, and the units are cut into vertical strips of equal register count,
one strip a chain.

With two chains per partition the floorplan check failed::

    MISS scan: chain scan_in[0] .. scan_out[0] has 1715 registers, the target is under 1600
    MISS scan: chain scan_in[1] .. scan_out[1] has 1716 registers, the target is under 1600

The partition holds 3,431 flops, and two chains can hold at most 3,198. The RTL now declares three scan
inputs and outputs on the partition (15 chains in all: 12 in the partitions, two on ``clk`` and one on
``clk_csr`` at the top), and the flow's chain counts follow.

.. list-table::
   :header-rows: 1

   * - Chains per partition
     - Longest chain
     - Floorplan check
   * - 2
     - 1,716
     - fails (2 misses)
   * - 3
     - 1,144
     - scan targets met

The check traces every chain from its scan input through buffers to each scan data pin and on to a scan
output, and fails on a split chain, a chain across clocks, a chain of 1,600 or more, a chain that ends on a
synchronizer's first stage, or a scan register outside every chain.

Not checked here: a shift simulation through the chains.
