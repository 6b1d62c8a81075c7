# gaida-nsu

gaida-nsu is the switching-network solver of a power-electronics hardware-in-the-loop simulator, in IHP SG13G2 at 140 MHz.
It holds the inverse of a 32-node conductance matrix in 32-bit fixed point, applies up to two switch events a step to it as a rank-2 update, and solves for the 32 node voltages, within 544 cycles a step.
The top level `nsu_top` holds the step control, the register port and two 64x64 SRAMs, and places one hardened partition, `nsu_partition`, four times.
Each partition owns eight rows in two lanes, each lane with a two-port 256x32 SRAM.

![partition layout](runs/nsu_partition_layout.png)

![top layout](runs/nsu_top_layout.png)

**Status: signed off before the ECO.** From an empty build folder at commit 4d67829, one `make signoff RECORD=1` rebuilt both levels to GDS and gave `SIGNOFF PASS nsu_partition` (29 checks) and `SIGNOFF PASS nsu_top` (30 checks), and every own check of the final layouts passed: floorplans, scan shift through 3 and 16 chains, flat timing with stitched parasitics at both corners and modes (28 of 28), the partition budgets in all four placed copies (82 of 82), the clock targets (108 of 108) and the four-state reset check (25 of 25) (runs/signoff_closure.rst). The RTL was frozen at commit f4550b2 and has changed since only by the design review's D1, D3 and D5 (commit 2193ae9; specification, section RTL freeze). The write-back ECO's function is in eco/ and passes its bench runs; its layout stage has not yet routed clean (runs/flow_partition_eco.rst), so the ECO has no sign-off run, no hand-off views and no release.

## Targets

Each figure names the command that made it and the commit of the flow and RTL that it ran on.

| Item | Target | Measured | Run |
|---|---|---|---|
| Step with two events | at most 544 cycles | 512 cycles | testbench `+test=workload` in the sign-off bench of both levels, `make signoff RECORD=1` (4d67829) |
| Step with two events at LANES = 1 | 160 + 768 = 928 cycles | 908 cycles | `scripts/check_lanes1.sh` (635a9ad; before the return merge register of D5) |
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks | `make signoff RECORD=1` (4d67829) |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks | `make signoff RECORD=1` (4d67829) |
| Partition setup and hold, extracted, slow and fast corners | met | setup +0.090 ns, hold +0.093 ns | `make signoff RECORD=1` (4d67829) |
| Top setup and hold, extracted, slow and fast corners | met | setup +0.064 ns, hold +0.098 ns; +0.07 ns at the slow corner before the timing ECO | `make signoff RECORD=1` (4d67829) |
| Flat timing across both levels, stitched parasitics, both corners and modes | met | 28 of 28: setup +0.064 ns, hold +0.093 ns, recovery +1.508 ns, removal +0.172 ns | `make check-flat-timing`, `make signoff RECORD=1` (4d67829) |
| Partition budgets in the four placed copies, both corners and modes | met | 82 of 82, smallest margin 0.397 ns | `make check-budgets`, `make signoff RECORD=1` (4d67829) |
| Flat clk skew, slow / fast | at most 0.5 ns | 0.385 / 0.161 ns | `make check-clocks`, `make signoff RECORD=1` (4d67829) |
| Partition skew in context, slow / fast | at most 0.35 ns | 0.326 to 0.328 / 0.137 ns | `make check-clocks`, `make signoff RECORD=1` (4d67829) |
| Mean clk latency | at most 4.0 ns | 3.275 ns (latest register 3.510 ns) | `make check-clocks`, `make signoff RECORD=1` (4d67829) |
| Partition clock skew alone | | 0.337 ns | `make signoff RECORD=1` (4d67829) |
| Spine utilisation, placed (review R11) | at most 70% | 50.3% of a 431 um spine | `make check-floorplan-top`, `make signoff RECORD=1` (4d67829) |
| Partition outline | 1.5 : 1 at 54%, die at most 1,200,200 um2 | 1,339.68 x 895.86 um, 1,200,166 um2 | `make signoff RECORD=1` (4d67829) |
| Top die | at most 6,150,800 um2 | 2,739.36 x 2,245.32 um, 6,150,740 um2 | `make signoff RECORD=1` (4d67829) |
| Top channels | at most 40 um | 39.84 um | `make check-floorplan-top` (228f5d5) |
| Scan chains | under 1,600 flops | partition 1,143 to 1,144; top clk 1,248 to 1,249, clk_csr 79; 16 ports | `make check-floorplan-partition`, `make check-floorplan-top`, `make signoff RECORD=1` (4d67829) |
| Scan shift through every chain | each chain passes | partition 3 of 3, top 16 of 16 | `make check-scan-partition`, `make check-scan-top`, `make signoff RECORD=1` (4d67829) |
| No control output unknown after reset (Icarus) | every check | 25 of 25 | `make check-reset-x`, `make signoff RECORD=1` (4d67829) |
| Partition DRC and LVS | clean | 0 markers, LVS pass | `make signoff RECORD=1` (4d67829) |
| Top DRC and LVS | clean | 0 markers, LVS pass (partitions and SRAMs as black boxes, each passed on its own) | `make signoff RECORD=1` (4d67829) |
| Static IR drop, each level | at most 1.5% | partition 0.076%; top 0.059% | `make signoff RECORD=1` (4d67829) |
| Power at the workload | | partition 27.1 mW; top 124.5 mW | `make signoff RECORD=1` (4d67829) |
| Mutants caught (partition) | 85% of 30, 70% of 20 control | 100%, 85% | `make signoff RECORD=1` (4d67829) |
| Mutants caught (top) | 85% of 30, 70% of 20 control | 93.3%, 95% | `make signoff RECORD=1` (4d67829) |
| Line and branch coverage | 90% | partition 98.96% / 98.45%; top 99.31% / 98.22% | `make signoff RECORD=1` (4d67829) |
| Partition cells | planned 30,816 (first synthesis; the requirements' 17,000 is an estimate) | 30,815 synthesised, 37,273 placed | `make signoff RECORD=1` (4d67829) |
| Top cells (own logic) | planned 21,121 (first synthesis) | 22,753 synthesised, 32,498 placed | `make signoff RECORD=1` (4d67829) |
| Write-back ECO | SIGNOFF PASS on the frozen limits, no cell moved outside the changed logic | not routed: eight attempts stopped at router violations or DRT-1231 | `make eco-partition` (runs/flow_partition_eco.rst) |

## Using it

The project needs the installed tools of the machine: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, GNU make, jq, and the sign-off command `signoff`, whose verdict is the project's sign-off.
The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the flow's platform files from `$FLOW_HOME/platforms/ihp-sg13g2`.

The test command is `make -j 4 ci`, which CI runs through `.ci/run`.

| Command | What it does |
|---|---|
| `make -j 4 ci` | model tests, sign-off of the testbench, mutants and coverage at both levels, the partition flow through placement with its floorplan check, early sign-off of both levels, and the own checks (about 12 minutes) |
| `make vectors` | regenerates tests/cases from the bit-exact model |
| `make place-partition`, `make place-top` | the flow through placement |
| `make final-partition`, `make eco-top`, `make gds-top` | the flow to the routed database, the top's timing ECO and GDS |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and the project's own checks of the final layouts, two parts at a time; fails if any part fails (about 2 h 15 min at THREADS=8; outside CI) |
| `make eco-partition`, `make signoff-eco` | the write-back ECO on the routed partition, its sign-off at both levels and the own checks on the ECO'd copies (the ECO stage does not route clean yet, runs/flow_partition_eco.rst) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, before and after the ECO, in build/handoff (the two folders before the ECO built on the layouts of 4d67829; the ECO's wait for its layout) |
| `make signoff-partition RECORD=1`, `make signoff-top RECORD=1` | a level's sign-off run, writing its figures to runs/signoff.csv |
| `make check-scan-top`, `make check-flat-timing`, `make check-budgets`, `make check-clocks` | own checks of the final layouts; `FAULT=NAME` plants the fault that each must catch |
| `make pictures` | the layout pictures in runs/ |

The sign-off command does not trace scan chains, time the two levels flat, compare the levels' budgets or judge skew away from port registers, so the project's own scripts do: `scripts/check_scan.sh`, `scripts/check_flat_timing.sh`, `scripts/check_budgets.sh` and `scripts/check_clocks.sh` (targets in signoff/nsu_top.clocks.toml and signoff/nsu_partition.clocks.toml, from the specification's Clocks section).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact model, its double-precision reference and the vector generator |
| tests/ | vectors (tests/cases), the project's own benches and simulation models |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and the list of open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run records and layout pictures |
