Partition closed on the sign-off's parasitics
=============================================

The first sign-off run missed setup by 0.577 ns on the lane MACs (runs/signoff_partition_first.rst). We
found the cause in the SPEF files that sign-off writes: the slow corner's reads ``*C_UNIT 1.12 PF`` and the
fast corner's ``*C_UNIT 0.88 PF``, so every extracted capacitance is raised or lowered by 12%. The flow had
estimated and extracted at nominal. On the same routed database, our nominal extraction read -0.20 ns and
the sign-off's SPEF -0.58 ns, in a session of our own with the same libraries and SDC.

Fixes
-----

* ``set_flow_rc`` scales each corner's wire capacitance by 1.12 (slow) and 0.88 (fast) through
  ``set_layer_rc -corner``, and the flow's own extraction writes one SPEF a corner with the same unit.
* Repair at global routing keeps a setup margin of 0.15 ns, since the global-route estimate still read
  0.2 ns short of the extraction.
* The routed design is extracted in a stage of its own (``flow/extract.tcl``), because extraction drops the
  router's patches and the router then stops on non-orthogonal wires (DRT-1010, seen once in this run
  when both ran in one session). The finish stage reads those SPEF files, repairs slew, setup and hold on
  them, destroys the wires of every net whose pins moved or changed, and reroutes incrementally.
* Placement buffers every wire over 300 um, as the clock-tree stage already did.
* A scan output that the RTL ties low gets a port buffer after the chains are stitched.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage (slow corner unless named)
     - Setup WNS
     - Hold WNS (slow / fast)
     - Note
   * - placement (``make place-partition``)
     - -0.32 ns, TNS -6.77
     - not timed
     - ideal clocks, 59% utilisation
   * - clock tree, repaired
     - +0.13 ns
     - +0.16 / +0.05 ns
     - SRAM pin hold before repair: lane 0 +0.180 / 0.000 ns, lane 1 -0.070 / -0.020 ns (7 and 6 pins)
   * - global route, before and after repair
     - -0.56 ns, then -0.24 ns (1 endpoint)
     - +0.12 / +0.06 ns
     - estimate with the corner's capacitance
   * - routed, extracted before repair
     - -0.15 ns (1 endpoint)
     - +0.03 / -0.01 ns
     - 1,402 cells moved or resized by repair, 1,721 nets rerouted
   * - final, extracted
     - +0.07 ns
     - +0.30 / +0.08 ns
     - 0 router violations, 0 antenna violations, 64% utilisation
   * - sign-off (``make signoff-partition RECORD=1``)
     - +0.074 ns
     - +0.083 ns
     - 27.4 mW, 566,238 um2 of cells, 2.0 m of wire

The sign-off run at commit 228f5d5 passed every check that it judged, DRC (27 minutes) and LVS included.
Its verdict was still FAIL, because the three pending rows for setup, the port buffers and the run record
no longer matched a miss, and a pending row that matches nothing fails. The rows were removed, and the run
wrote ``runs/signoff.csv``. A second whole run on the same layout (``make signoff-partition``, 35 minutes,
31 of them in DRC) gave::

    SIGNOFF PASS nsu_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Rebuilt from an empty build folder
----------------------------------

Commit f8fc531 moved the top's settings into their own file, which changed the partition's stamps but not
one partition setting. The partition was rebuilt from an empty build folder at 8 threads
(``make build/nsu_partition/views/nsu_partition.lef build/nsu_partition/final.gds``, about 70 minutes).
Its synthesised netlist, placement DEF, final DEF, abstract and slow and fast timing views are byte for
byte those of 228f5d5 (compared by SHA-256); the GDS differs only in the dates of its library and
structure records (1,830 bytes, same length). The whole sign-off run on the rebuilt layout
(``signoff run signoff/nsu_partition.toml -j 8 --record``, 30 minutes, DRC the last to finish at 1,792 s)
gave::

    SIGNOFF PASS nsu_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

and wrote the same 13 figures to ``runs/signoff.csv``.

Left open
---------

* The lane 1 SRAM pins missed hold by up to 0.07 ns at the slow corner before repair, where the first run
  met it. Hold repair fixed them. The lead was 0.69 to 0.70 ns at the slow corner but only 0.28 to
  0.29 ns at the fast one.
* Placement now reads -0.32 ns, close to the -0.36 ns bar, because it is timed with the slow corner's
  capacitance.
