Top scan chains
===============

Pipelining the pick and the correction raised the top's ``clk`` flops to 3,673, and the floorplan check
failed on the top's two own ``clk`` chains::

    MISS scan: chain scan_in[12] .. scan_out[12] on clk, 1836 registers, the target is under 1600
    MISS scan: chain scan_in[13] .. scan_out[13] on clk, 1837 registers, the target is under 1600

The twelve chains through the partitions hold only 1,143 or 1,144 flops each, so there was room on them.
After the chains are stitched at global placement, ``flow/scan_prefixes.tcl`` shares the top's ``clk``
flops out again. The common length L solves 2 L + 12 (L - 1,144) = 3,673, and the flops nearest to each
partition scan input, about 100, are stitched ahead of it, so that the segment ends beside the pin. The
top's own chains take the rest, split by location as before. No port is added. The top flops ahead of each
partition are listed in ``scan_chains_prefixes.rpt``.

The floorplan check now counts the partition's own flops on a chain through it, from the partition's chain
report, and the scan flush compares the top flops met ahead of each partition with the prefix report.

.. list-table::
   :header-rows: 1

   * - Layout
     - Longest clk chain
     - ``check_floorplan.tcl`` on the top
     - Scan flush
   * - placement of commit 228f5d5
     - 1,837
     - fails (2 misses)
     - not run
   * - global placement of commit 061a409
     - 1,243 (100 top and 1,143 partition flops)
     - not run
     - 15 chains pass; fault ``wrong_prefix`` fails as intended
   * - placement of commit 061a409
     - 1,243
     - passes, spine 63.7% placed
     - not run

The flush of the global-placement database ran through ``scripts/check_scan.sh --level top`` with the
database as its netlist. The top's routed layout of this pass was stitched before the change (see
runs/flow_top_backend.rst), so its final netlist still holds the long chains.
