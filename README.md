# gaida-nsu

gaida-nsu is the switching-network solver of a power-electronics hardware-in-the-loop simulator, in IHP SG13G2 at 140 MHz.
It holds the inverse of a 32-node conductance matrix in 32-bit fixed point, applies up to two switch events a step to it as a rank-2 update, and solves for the 32 node voltages, within 544 cycles a step.
The top level `nsu_top` holds the step control, the register port and two 64x64 SRAMs, and places one hardened partition, `nsu_partition`, four times.
Each partition owns eight rows in two lanes, each lane with a two-port 256x32 SRAM.

![partition layout](runs/nsu_partition_layout.png)

![top layout](runs/nsu_top_layout.png)

**Status: not signed off.** The partition is signed off: `SIGNOFF PASS nsu_partition`, again on its rebuild from an empty build folder at commit f8fc531, byte for byte the layout of 228f5d5 (runs/signoff_partition_second.rst). The top is routed to GDS on the partition's views with no global-routing overflow, no router violations and no antenna violations, and a timing ECO on its routed database leaves +0.01 ns of setup at the slow corner (runs/flow_top_backend.rst). Its first sign-off run (commit 7233930, before the ECO) passed DRC and LVS and failed slack (-0.022 ns), clock slew at the typical corner, and equiv and rtl on the partitions' rewired scan inputs, which the command cannot be told about (a 'tool:' row; runs/signoff_top_first.rst). After the ECO (commit d56906a) the sign-off run reads `SIGNOFF OPEN nsu_top`: 28 checks pass, DRC and LVS included, and only equiv and rtl stay open on that tool row (runs/signoff_top_first.rst). The project's own checks of the final layouts still miss flat reset recovery at the partitions (-0.19 ns), the partition budgets of rst_n, scan_out and ret_data, and the flat clock skew (1.15 ns at the slow corner, 0.52 ns at the fast, which the ECO's clock buffers raised from 0.49); each is a row in signoff/pending. The RTL is frozen at commit f4550b2 (specification, section RTL freeze). The ECO is not started.

## Targets

Each figure names the command that made it and the commit of the flow and RTL that it ran on.

| Item | Target | Measured | Run |
|---|---|---|---|
| Step with two events | at most 544 cycles | 510 cycles | testbench `+test=workload`, `signoff run signoff/nsu_top.toml --only bench` (635a9ad; RTL unchanged since f4550b2) |
| Step with two events at LANES = 1 | 160 + 768 = 928 cycles | 908 cycles | `scripts/check_lanes1.sh` (635a9ad) |
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks (228f5d5); PASS, 28 checks on the rebuild from an empty folder (f8fc531) | `make signoff-partition` |
| Top sign-off | SIGNOFF PASS | FAIL before the ECO: 26 passed; equiv, rtl, slack, clocks failed (7233930). OPEN after the ECO: 28 passed, equiv and rtl open on a tool row (d56906a) | `make signoff-top` |
| Partition setup and hold, extracted, slow and fast corners | met | setup +0.074 ns, hold +0.083 ns | `make signoff-partition` (228f5d5) |
| Main clock, placed, slow corner | WNS no worse than -0.36 ns before the clock tree | partition -0.32 ns (228f5d5), top -0.22 ns (228f5d5) | `make place-partition`, `make place-top` |
| Product path (review R9), slow corner | met when routed | placed -0.317 ns, routed +0.074 ns | `scripts/report_product_path.tcl` (228f5d5) |
| SRAM input hold before repair (review R10) | met at both corners | partition -0.070 ns slow (lane 1, 7 pins), top -0.290 ns slow (58 pins); all closed by repair | `make cts-partition`, `make cts-top` (228f5d5) |
| Spine utilisation, placed (review R11) | at most 70% | 50.4% of a 431 um spine | `make check-floorplan-top` (f8fc531) |
| Partition outline | 1.5 : 1 at 54% | 1,339.68 x 895.86 um | `make floorplan-partition` (228f5d5) |
| Top channels | at most 40 um | 39.84 um | `make check-floorplan-top` (228f5d5) |
| Scan chains | under 1,600 flops | partition 1,143 to 1,144; top clk 1,240 to 1,243 with the partition chains, clk_csr 79 | `make check-floorplan-partition` (228f5d5), `make check-floorplan-top` (061a409, runs/flow_top_scan_chains.rst) |
| Scan shift through every chain | each chain passes | partition 3 of 3 (228f5d5 layout, scripts of 27e2e41); top 15 of 15, longest 1,243 registers, on the layout after finish (7233930) and after the ECO (d56906a) | `make check-scan-partition`, `scripts/check_scan.sh --level top` |
| Partition DRC and LVS | clean | 0 markers, LVS pass | `make signoff-partition` (228f5d5) |
| Partition static IR drop | at most 1.5% | 0.04% (fed at the TopMetal1 pins) | `make signoff-partition` (228f5d5) |
| Partition power at the workload | | 27.4 mW | `make signoff-partition` (228f5d5) |
| No control output unknown after reset (Icarus) | every check | 25 of 25 | `make check-reset-x` (225c9dd) |
| Top setup and hold, extracted, slow and fast corners | met | after finish -0.022 ns (sign-off, 7233930); after the timing ECO +0.01 ns, hold +0.33 / +0.11 ns | `make signoff-top`, `make eco-top` (d56906a) |
| Top global routing and detailed routing | no overflow, no violations | overflow 0, 0 router and 0 antenna violations | `make route-top`, `make final-top`, `make eco-top` (f8fc531 to d56906a) |
| Top DRC and LVS | clean | pass (partitions and SRAMs as black boxes, each passed on its own) | `signoff run signoff/nsu_top.toml` (7233930) |
| Flat timing, budgets in four contexts, clock targets | met | missed: flat recovery -0.19 ns (574 partition reset pins) and setup -0.006 ns at the slow corner; 31 budget misses (rst_n, scan_out, ret_data hold); clk skew 1.15 ns flat at the slow corner and 0.52 ns at the fast (at most 0.5; 1.02 and 0.49 ns before the ECO), 0.42 ns in each partition (at most 0.35) | `make check-flat-timing`, `make check-budgets`, `make check-clocks` (d56906a) |
| Mutants caught (partition) | 85% of 30, 70% of 20 control | 100%, 85% | `make signoff-partition` (228f5d5) |
| Mutants caught (top) | 85% of 30, 70% of 20 control | 93.3%, 95% | `signoff run signoff/nsu_top.toml --only mutants,coverage` (635a9ad) |
| Line and branch coverage | 90% | partition 98.96% / 98.45%, top 99.26% / 98.18% | `make ci` (635a9ad) |
| Partition cells | planned 30,816 (first synthesis; the requirements' 17,000 is an estimate) | 30,815 | `make synth-partition` (228f5d5) |
| Top cells (own logic) | planned 21,121 (first synthesis) | 23,056 after pipelining the pick and correction | `make synth-top` (228f5d5) |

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
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and the project's own checks of the final layouts; fails if any part fails (hours; outside CI) |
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
| doc/ | specification, interface, design review |
| runs/ | run records and layout pictures |
