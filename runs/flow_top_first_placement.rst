First placement of the top
==========================

The top was taken through the same stages as the partition, with the four partitions as blocks. Their
views come from the placed partition: an abstract LEF and one timing view for each corner, each written
in a session of its own.

Synthesis and floorplan
-----------------------

The first synthesis of the top gave 22,074 cells: the four partitions, the two 64x64 SRAMs, 1,621
buffers from ABC and 3,264 flops. The RTL at the time of the run below gave 21,121 (1,432 buffers, 3,267
flops, 63 clock gates). With every flop at its scan size the top's cells take 366,307 um2, and at 55%
spine utilization the floorplan derives a spine of 314 um across 2,720 um::

    floorplan: 21074 cells (3267 flops at scan size) 366307 um2, SRAMs 100978 um2, spine 2720 x 314 um at 55%
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 2739.840 2128.140 ) um

Findings
--------

- The partition's timing view carried 5.1 ns of clock insertion, the wire delay of its unbuffered clock
  net, and the top read every partition input as required 2.9 ns early (``macro clock tree delay -2.88``).
  The view session now gives each clock net a balanced buffer tree by location before the view is
  written (in that session only), which gives 0.95 ns at the slow corner and 0.41 ns at the fast one.
- Detailed placement failed on 79 port buffers of the register port and scan, which start at their pins
  in the channels, where no cell may stand (``DPL-0036``). The displacement limit now lets them travel the
  channel to the spine.
- Setup repair strung 49 single buffers on one path in ``u_step_control``. Chains of repair buffers are now
  removed and the paths repaired again by sizing (``place: removing 15 chained repair buffers``).
- The floorplan check failed on the channel width, 40.32 um against at most 40 um, because the width
  was rounded up to the site grid. It is now rounded down (39.84 um)::

      MISS channels: 40.319999999999936 um between u_partition0 and u_partition1, the target is at most 40.0 um

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - Scan ports at 3.57 ns, resizer ladders
     - -5.45 (repair stopped, RSZ-0025)
     - not reached
     - ``u_partition0/scan_en``
   * - Scan ports at 0 ns, chained repair buffers
     - -1.28
     - -12.30
     - ``u_step_control/last_index_q[2]``
   * - Partition view with 5.1 ns insertion
     - -0.91
     - -40.13
     - ``u_partition2/rst_n``
   * - Partition view with its clock buffered
     - -1.16
     - -117.60
     - ``u_correction/sum_q[39]``
   * - Channel on the site grid, 22 chained repair buffers removed
     - -0.71
     - -22.26
     - ``u_step_control/deferred``

The third and fourth rows also differ in the top RTL, which changed between them. In the last run every
failing endpoint is in the event pick of ``u_step_control`` (``phase_q`` to ``deferred``,
``picked_index0``, ``picked_index1``, ``step_read_index`` and ``last_index_q``), 0.71 ns over the 7.14 ns
period. The spine is 60.3% full after placement, and the floorplan check passes.

Not checked: hold, the clock tree and routing. The partition's views are estimates from its placed
database.
