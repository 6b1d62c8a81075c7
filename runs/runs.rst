Runs
====

Each row is a run that decided something; its record is named in the last column. Slack is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.21 ns of setup uncertainty; hold is the worst of the slow and
fast corners. Figures before the clock tree use ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 12 9 9 8 8 6 12 14

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - partition, scan enable at 3.57 ns
     - placement
     - -0.35
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - flow_partition_first_placement.rst
   * - partition, balanced trees on high fanout
     - placement
     - -0.09
     - -2.88
     - not run
     - not run
     - not run
     - 57.3% placed
     - flow_partition_first_placement.rst
   * - partition, clock tree and repair
     - clock tree
     - -0.09
     - -0.99
     - 0.05
     - not run
     - not run
     - not kept
     - flow_partition_clock_tree.rst
   * - partition, global and detailed route
     - routing
     - +0.05 (global-route estimate)
     - 0.00
     - 0.06
     - 0
     - 0
     - 64.3%, 36,754 cells
     - flow_partition_routing.rst
   * - partition, first sign-off run
     - sign-off
     - -0.577 (extracted)
     - -12.38
     - 0.056
     - 0
     - 0
     - 568,000 um2 of cells
     - signoff_partition_first.rst
   * - top, first placement
     - placement
     - -0.71
     - -22.26
     - not run
     - not run
     - not run
     - spine 60.3%
     - flow_top_first_placement.rst
   * - top, pipelined pick, density 0.62
     - placement
     - -2.32
     - -409.48
     - not run
     - not run
     - not run
     - not kept
     - flow_top_placement_density.rst
   * - top, pipelined pick, density 0.80
     - placement
     - -1.23
     - -175.65
     - not run
     - not run
     - not run
     - not kept
     - flow_top_placement_density.rst
   * - top, correction pipelined, density 0.80
     - placement
     - -0.04
     - -0.08
     - not run
     - not run
     - not run
     - not kept
     - flow_top_placement_density.rst
   * - partition, corner capacitance, routed repair
     - routing
     - +0.07 (extracted)
     - 0.00
     - +0.08
     - 0
     - 0
     - 64%, 566,238 um2 of cells
     - signoff_partition_second.rst
   * - partition, sign-off at 228f5d5
     - sign-off, PASS
     - +0.074
     - 0.00
     - +0.083
     - 0
     - 0
     - 566,238 um2 of cells
     - signoff_partition_second.rst
   * - top, trials on the previous partition views
     - clock tree and global route
     - -3.00 to -0.38 (after the tree)
     - not kept
     - +0.09
     - 2,431 to 76 (three rounds)
     - not run
     - spine 53% placed, 64% after the tree
     - flow_top_backend.rst
   * - top, signed-off partition views, 228f5d5 and 6add646
     - detailed route, not finished
     - -3.47 (global-route estimate, repaired)
     - -28.44
     - +0.14 / -0.02
     - 69
     - 604 router violations after four rounds
     - spine 63.1% placed
     - flow_top_backend.rst
   * - top, flops shared out ahead of the partition chains, 061a409
     - placement
     - not kept
     - not kept
     - not timed
     - not run
     - not run
     - spine 63.7% placed
     - flow_top_scan_chains.rst
   * - top, first pass, detailed routing resumed from the saved global route
     - detailed route, stopped in round 7
     - not timed
     - not timed
     - not timed
     - 69
     - 434 router violations
     - spine 63.1% placed
     - flow_top_backend.rst
   * - top, shared-out chains, no wire-length repair at global route, 061a409 and 27e2e41
     - global route, stopped by GRT-0232 in an extra setup round
     - -2.06 (global-route estimate, repaired)
     - -11.85
     - +0.16 / +0.03
     - 141
     - not run
     - spine 63.7% placed
     - flow_top_backend.rst
   * - top trial, spine 431 um high (not in the flow), on 89ae783
     - clock tree
     - -0.24 (after the tree, repaired)
     - -0.79
     - +0.16 / +0.05
     - not run
     - not run
     - spine 50.3% placed
     - flow_top_backend.rst
   * - partition rebuilt from an empty folder, sign-off, on f8fc531
     - sign-off, PASS
     - +0.074
     - 0
     - +0.083
     - 0
     - 0
     - 566,238 um2 of cells
     - signoff_partition_second.rst
   * - top, spine 431 um, placed at 0.60, routability-driven, on f8fc531
     - detailed routing (no antenna or routed repair)
     - -0.39 (global route, repaired)
     - -1.15
     - +0.16 / +0.01
     - 0
     - 0 (84 antenna)
     - spine 50.4% placed
     - flow_top_backend.rst
   * - top with antenna and routed repair, on 7233930
     - GDS
     - -0.02 (extracted)
     - -0.02
     - +0.34 / +0.10
     - 0
     - 0
     - 5.47 mm2 of instances with the partitions and SRAMs, 91% of the core
     - flow_top_backend.rst
   * - top sign-off, on 7233930
     - sign-off, FAIL (equiv, rtl, slack, clocks)
     - -0.022
     - -0.022
     - +0.099
     - 0
     - 0 (DRC and LVS pass)
     - 572,790 um2 of cells
     - signoff_top_first.rst
   * - top timing ECO, on d56906a
     - GDS
     - +0.01 (extracted)
     - 0
     - +0.33 / +0.11
     - 0
     - 0
     - 8 clock buffers, 2 resized, 9 hold buffers
     - flow_top_backend.rst
   * - top sign-off after the timing ECO, on d56906a
     - sign-off, OPEN (equiv, rtl on a tool row)
     - +0.009
     - 0
     - +0.099
     - 0
     - 0 (DRC and LVS pass)
     - 573,400 um2 of cells
     - signoff_top_first.rst
   * - partition from an empty folder, make signoff, on 55817c2 (and again on 4d67829, the same DEF)
     - sign-off, PASS
     - +0.090
     - 0
     - +0.093
     - 0
     - 0 (DRC and LVS pass)
     - 572,842 um2 of cells
     - signoff_closure.rst
   * - top from an empty folder, make signoff, on 55817c2
     - sign-off, FAIL (electrical: one SRAM output 67.7 fF of 64)
     - +0.065
     - 0
     - +0.100
     - 0
     - 0 (DRC and LVS pass)
     - 566,960 um2 of cells
     - signoff_closure.rst
   * - write-back ECO on the partition of 55817c2, attempts 1 to 3
     - detailed routing, stopped at 92, 73 and 40 violations
     - not measured (the +0.09 read gave the new nets no parasitics)
     - 0
     - not measured
     - 0
     - not run
     - 651 cells added, 265 removed
     - flow_partition_eco.rst
   * - write-back ECO, attempts 4 to 8 (fill out, antennas on global routes, strap columns blocked)
     - detailed routing, DRT-1231 (pin without access point)
     - not measured (the +0.09 read gave the new nets no parasitics)
     - 0
     - not measured
     - 0
     - not run
     - 651 cells added, 265 removed
     - flow_partition_eco.rst
   * - write-back ECO, ninth trial on attempt 8's database: every signal wire routed again
     - detailed routing, 0 violations (no antennas, fill or extraction)
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 651 cells added, 265 removed
     - flow_partition_eco.rst
   * - write-back ECO, attempt 10: every signal wire routed again, cells started inside the strip
     - extraction
     - -1.97
     - -51.50
     - +0.09
     - 0
     - 0
     - 771,996 um2 design area with the SRAMs (65%)
     - flow_partition_eco.rst
   * - write-back ECO, attempt 11 (5989825): start box of strip and kept registers, one site of padding
     - extraction
     - -0.42
     - -2.59
     - +0.09
     - 0
     - 0
     - 771,136 um2 design area with the SRAMs (65%)
     - flow_partition_eco.rst
   * - write-back ECO, attempt 12 (4c7df4d): placement estimates for every net, fanout trees on new nets
     - extraction (again at e2a41ef, the same figures)
     - +0.01 (new logic +0.63)
     - 0
     - +0.09
     - 0
     - 0
     - 771,318 um2 design area with the SRAMs (65%)
     - flow_partition_eco.rst
   * - partition ECO sign-off on attempt 12, with the frozen vectors by mistake
     - sign-off, FAIL (bench, coverage, mutants, gatesim, power, ir: the bench read the truncated voltages; record: no row yet)
     - +0.030
     - 0
     - +0.092
     - 0
     - 0 (DRC pass)
     - 578,780 um2 of cells
     - flow_partition_eco.rst
   * - release 1.0: partition from an empty folder, make signoff, on c6f9643 (the same DEF as 4d67829)
     - sign-off, PASS
     - +0.090
     - 0
     - +0.093
     - 0
     - 0 (DRC and LVS pass)
     - 572,842 um2 of cells
     - release_1.0.rst
   * - release 1.0: partition after the write-back ECO (the same DEF as attempt 12)
     - sign-off, PASS, frozen 0 changes outside 265 listed cells
     - +0.030
     - 0
     - +0.092
     - 0
     - 0 (DRC and LVS pass)
     - 578,785 um2 of cells
     - release_1.0.rst
   * - release 1.0: top, make signoff, on c6f9643
     - sign-off, PASS
     - +0.064
     - 0
     - +0.098
     - 0
     - 0 (DRC and LVS pass)
     - 566,975 um2 of cells
     - release_1.0.rst
   * - release 1.0: top after the write-back ECO, layout kept
     - sign-off, PASS, frozen 0 changes
     - +0.064
     - 0
     - +0.098
     - 0
     - 0 (DRC and LVS pass)
     - 566,975 um2 of cells
     - release_1.0.rst
   * - write-back ECO, attempt 13: strip (13a) or box (13b) start, fill out only around new cells
     - placement
     - -2.44 / -2.36 (new logic)
     - -62.68 / -64.61
     - +0.06
     - not run
     - not run
     - not kept
     - flow_partition_eco.rst
   * - write-back ECO, attempt 14: each lane held in its start area by a region, kept registers free
     - repair (placement estimates)
     - +0.25 strip, +0.29 box (new logic)
     - 0
     - +0.06
     - not run
     - not run
     - not kept
     - flow_partition_eco.rst
   * - write-back ECO, attempt 15: held nets special, 953 changed nets routed
     - detailed routing, stopped after 8 iterations
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 769
     - not kept
     - flow_partition_eco.rst
   * - write-back ECO, attempt 16: held nets over new cells released (695)
     - detailed routing, 10 iterations
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 129
     - not kept
     - flow_partition_eco.rst
   * - write-back ECO, attempt 18: release ahead of global routing, held nets near violations released by session
     - detailed routing, second session stopped after 12 iterations
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 111, then 99 (2,547 nets routed)
     - not kept
     - flow_partition_eco.rst
   * - write-back ECO, attempt 19: the variant's strip start with every signal wire routed again (script not committed)
     - detailed routing; stopped in fill placement
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 0
     - not kept
     - flow_partition_eco.rst
   * - release 1.1: make signoff from an empty folder on 70b0f5e, all four configurations (the same DEF files as release 1.0)
     - sign-off, PASS at all four; --release PASS at all four
     - +0.090 / +0.030 / +0.064 / +0.064
     - 0
     - +0.093 / +0.092 / +0.098 / +0.098
     - 0
     - 0 (DRC and LVS pass)
     - as release 1.0
     - release_1.1.rst
   * - write-back ECO, attempt 20: the variant's strip start, changed nets routed in place
     - extracted
     - -2.67 (new logic); -0.13 (old)
     - -63.23
     - +0.09
     - 0
     - 0 (router)
     - not kept
     - flow_partition_eco.rst
   * - write-back ECO, attempt 20b: the variant's box start, changed nets routed in place
     - placement, stopped
     - +0.25 (new logic, estimates)
     - 0
     - +0.06
     - not run
     - not run
     - not kept
     - flow_partition_eco.rst
   * - write-back ECO, attempt 21: release 1.0's edit, changed nets routed in place, THREADS=8; make signoff-eco
     - sign-off, PASS (partition ECO 31 checks, top ECO 32)
     - +0.018 (old); +0.64 (new logic)
     - 0
     - +0.09
     - 0
     - 0 (DRC and LVS pass)
     - 1,445 nets rerouted (sign-off: 1,684)
     - flow_partition_eco.rst
   * - write-back ECO, attempt 22: attempt 21 with a plain global route, THREADS=8 (the stage); make signoff-eco
     - sign-off, PASS (partition ECO and top ECO)
     - +0.020 (old); +0.63 (new logic, stage)
     - 0
     - +0.092
     - 0
     - 0 (DRC and LVS pass)
     - 1,378 nets rerouted (sign-off: 1,626, goal met); 578,774 um2 of cells
     - flow_partition_eco.rst
   * - top with design review E1 (c4c7daf), THREADS=8; finish repairing hold to 0.12 ns
     - finish, detailed routing stopped after 47 rounds
     - +0.06 (repaired, estimate)
     - 0
     - +0.12 (repaired, estimate)
     - 0
     - 47 router violations, over the descriptor SRAM
     - 134 hold buffers; 2,326 cells changed
     - flow_top_register_port.rst
   * - top with E1, finish and timing ECO repairing hold to 0.06 ns (ec27115)
     - timing ECO, GDS
     - +0.05
     - 0
     - +0.05
     - 0
     - 0 (router)
     - 3 + 2 hold buffers
     - flow_top_register_port.rst
   * - top with E1, tree stage with 16 leaf-balance rounds (scratch)
     - clock tree
     - +0.16
     - 0
     - +0.06
     - not run
     - not run
     - top registers 3.438 to 3.737 ns (10 rounds: 3.086 to 3.737)
     - flow_top_register_port.rst
   * - make signoff from an empty folder on ec27115
     - sign-off, PASS at all four configurations; make check-clocks 104 of 108
     - +0.05 (top), +0.090 (partition)
     - 0
     - +0.05 (top), +0.093 (partition)
     - 0
     - 0 (DRC and LVS pass)
     - flat clk skew 0.711 ns, clk_csr 0.555 ns (target 0.5)
     - flow_top_register_port.rst
   * - top with E1, tree stage with 16 clk rounds and the leaf balance on clk_csr too (scratch)
     - clock tree
     - +0.10
     - 0
     - +0.06
     - not run
     - not run
     - clk_csr registers 1.233 to 1.472 ns (without: 0.952 to 1.472)
     - flow_top_register_port.rst
   * - make signoff from an empty folder on a3c31a1 (leaf balance on both clocks, 20 rounds), stopped after the timing miss
     - sign-off, partition PASS; top slack 37 of 39
     - -0.021 (top, flat and sign-off)
     - -0.021
     - +0.06 (top, stage)
     - 0
     - 0 (router)
     - flat skew clk 0.392 ns, clk_csr 0.275 ns; make check-clocks 108 of 108
     - flow_top_clock_balance.rst
   * - top timing ECO in rounds (bca8814), on the build folder of the run above
     - timing ECO, round 2
     - +0.06 (stage); flat +0.059
     - 0
     - +0.06 (stage); flat +0.063
     - 0
     - 0 (router)
     - round 2: 1 cell upsized, 21 changed, 29 nets rerouted
     - flow_top_clock_balance.rst
   * - make signoff from an empty folder on bca8814
     - sign-off: partition PASS (29, 30); top FAIL (routing, drc)
     - +0.075 (top), +0.090 (partition)
     - 0
     - +0.061 (top), +0.093 (partition)
     - 0
     - top: 7,607 / 1,530 / 718 minimum-area misses on Metal2 / 3 / 4, the ECO's database written after extraction
     - flat skew clk 0.402 ns, clk_csr 0.272 ns; own checks all pass
     - flow_top_clock_balance.rst
   * - top timing ECO, each round a session (720bfcf), on the build folder of a3c31a1
     - timing ECO, round 2; signoff --only routing,slack
     - +0.061 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - routing 6 of 6
     - round 2: 21 cells changed, 31 nets rerouted
     - flow_top_clock_balance.rst
   * - make signoff from an empty folder on 868457d (flow of 720bfcf)
     - sign-off: PASS at all four (29, 30, 30, 31)
     - +0.061 (top), +0.090 (partition)
     - 0
     - +0.063 (top), +0.093 (partition)
     - 0
     - 0 (DRC and LVS pass at both levels)
     - flat skew clk 0.392 ns, clk_csr 0.275 ns; own checks all pass; top database the same as the row above
     - flow_top_clock_balance.rst
