First sign-off run of the partition
===================================

The first routed partition (``final.odb`` and ``final.gds`` from the clock-tree, routing and finish
stages) was run through every check with ``signoff run signoff/nsu_partition.toml -j 8``. It took about
28 minutes, most of it in DRC::

    SIGNOFF FAIL nsu_partition (not signed off): 26 passed; failed: slack, electrical, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, size, structure, crossings, equiv, rtl
     - pass
     - 30,815 synthesised cells, 3,431 registers
   * - bench, coverage, mutants, gatesim
     - pass
     - 501 cycles a step, 99% of lines, 100% of mutants
   * - placement, macros, grid, antenna, routing
     - pass
     - 36,754 cells, 64.3% utilisation, 0 router violations, 2.0 m of wire
   * - power, ir
     - pass
     - 27.6 mW, 0.04% drop with the supplies ideal at the TopMetal1 pins
   * - drc, lvs
     - pass
     - 0 markers
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
     - latency 2.29 ns, skew 0.29 ns, port skew 0.15 ns, clock slew 92 ps
   * - slack
     - fail
     - setup -0.577 ns at the slow corner, 86 of 7,041 endpoints, -12.38 ns in all
   * - electrical
     - fail
     - ``scan_out[0]`` and ``scan_out[1]`` have no buffer at the port
   * - record
     - fail
     - ``runs/signoff.csv`` has no row for the partition yet

Hold passed at every corner and mode (worst 0.056 ns, fast corner). Setup at the fast corner has 3.0 ns.

Setup
-----

The worst path runs from a Booth row register through the partial-product tree of lane 1 into
``partial_sum_q``. Its last ``sg13g2_xor2_1`` drives 73 fF with a 0.95 ns edge. The flow had judged the
design on the global-route estimate (+0.05 ns), and our own extraction with the nominal rules read
-0.20 ns on the same database. Sign-off extracts the slow corner with 12% more capacitance, which costs
another 0.38 ns on these long nets with weak drivers.

A repair on our own extraction was tried in the finish stage: the routed wires read at both corners
(-0.20 ns), sizing and pin swaps with a setup margin of 0.45 ns, which reached +0.29 ns on nominal
parasitics, then a reroute of the 624 nets of moved or resized cells. It did not finish. Buffering and
buffer removal stop on extracted parasitics (RSZ-0074, and signal 11 in ``stitchTrees``), extraction in
the same session leaves non-orthogonal wires that stop the router (DRT-1010), and with the parasitics
read from a file written after routing the reroute broke off on a connectivity error (``ret_data[4]``).
The stage is left as it was for this run, and setup stays open.

Port buffers
------------

The scan chains are stitched after placement, and two chains end on a register whose output net also
feeds functional logic, so the port hangs on that net. Stitching the chains ahead of port buffering in
global placement, or a buffer on each such output after stitching, removes it.
