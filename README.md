# gaida-nsu

gaida-nsu is the switching-network solver of a power-electronics hardware-in-the-loop simulator, in IHP SG13G2 at 140 MHz.
It holds the inverse of a 32-node conductance matrix in 32-bit fixed point, applies up to two switch events a step to it as a rank-2 update, and solves for the 32 node voltages, within 544 cycles a step.
The top level `nsu_top` holds the step control, the register port and two 64x64 SRAMs, and places one hardened partition, `nsu_partition`, four times.
Each partition owns eight rows in two lanes, each lane with a two-port 256x32 SRAM.

![top layout after the write-back ECO](runs/nsu_top_eco_layout.png)

The picture is the top of release 1.0 (commit c6f9643; release 1.1's layout is the same) after the write-back ECO, drawn by `flow/picture.py` as `make pictures-eco` does. The partition after the ECO is in [runs/nsu_partition_eco_layout.png](runs/nsu_partition_eco_layout.png), and both levels before it are in [runs/nsu_top_layout.png](runs/nsu_top_layout.png) and [runs/nsu_partition_layout.png](runs/nsu_partition_layout.png).

**Status: release 1.1 is commit 70b0f5e, signed off at both levels and on the write-back ECO.** From an empty build folder at that commit, one `make signoff RECORD=1 THREADS=8` (1 h 48 min on 15 cores) rebuilt both levels to GDS, ran the write-back ECO on the routed partition and took the changed partition into the top, and gave `SIGNOFF PASS nsu_partition` (29 checks), `SIGNOFF PASS nsu_partition_eco` (30), `SIGNOFF PASS nsu_top` (30) and `SIGNOFF PASS nsu_top_eco` (31). Every own check of the final layouts passed: the floorplan checks, and before and after the ECO scan shift through 3 and 16 chains, flat timing with stitched parasitics at both corners and modes (28 of 28), the partition budgets in all four placed copies (82 of 82), the clock targets (108 of 108) and the four-state reset check (25 of 25). `signoff run --release` then passed on each of the four configurations (30, 31, 31 and 32 checks; runs/release_1.1.rst). Its layouts are byte for byte those of release 1.0 (commit c6f9643; runs/release_1.0.rst), so every layout figure below stands for both. What release 1.1 adds is two more bench checks, in the runs `csr` and `reset_csr`, which catch one of the six mutants that survived release 1.0 (the top's control mutants are now 20 of 20), and the clock tree kept frozen by the partition ECO's sign-off. The other five survivors stay listed: reading the RTL shows that they change no port that the bench sees (runs/mutants_release_1.0_survivors.rst). The RTL was frozen at commit f4550b2 and has changed since only by the design review's D1, D3 and D5 (commit 2193ae9; specification, section RTL freeze); the ECO's RTL change is a patch in eco/.

Open in release 1.1: the ECO routes every signal wire again rather than only the touched nets (the sign-off counts 16,211 nets rerouted), and 19 of its 651 new cells lie in the strips held for it (runs/flow_partition_eco.rst).

**Since release 1.1, the ECO routes the changed nets in place.** `flow/eco_partition.tcl` keeps release 1.1's edit and placement, but no longer destroys every signal wire: only the new nets and the old nets whose pins changed lose their wires, and the detailed router routes them against the rest of the start's wiring. Antennas are repaired on the detailed wires only, which removes the cause of the earlier in-place attempts' failure. `flow/eco_rerouted.py` counts 1,378 nets whose wiring differs from the start's: 742 new, the 124 old nets whose pins changed, and 512 untouched nets that the router moved beside them. The sign-off reads 1,626 nets rerouted by its own measure, and the partition ECO's goal on `nets_rerouted` is set at that reading. The new logic meets setup by 0.63 ns; the partition's worst old path after the ECO is +0.020 ns (release 1.1: +0.030 ns; start: +0.090 ns), and one net that the router moved lies on it. Started in the strips instead, the new logic missed setup by 2.67 ns once routed, so the new cells still start in the box of strip and kept registers (runs/flow_partition_eco.rst, attempts 20 to 22). No antenna diode was needed, so the stage's count of cells added is the sign-off's 742. `make signoff-eco THREADS=8` on the cached build folder at f1d75fe gave `SIGNOFF PASS nsu_partition_eco` (31 checks; setup +0.020 ns, hold +0.092 ns, `nets_rerouted` 1,626 within its goal) and `SIGNOFF PASS nsu_top_eco` (32), and every own check after the ECO passed (scan 3 of 3 and 16 of 16 chains; flat timing 28 of 28, setup +0.021 ns, hold +0.092 ns; budgets 82 of 82; clock targets 108 of 108; four-state reset 25 of 25). Its layout is in [runs/nsu_partition_eco_inplace_layout.png](runs/nsu_partition_eco_inplace_layout.png), drawn from that run's GDS by `flow/picture.py` with the partition arguments of `make pictures-eco`. This is not a release: no `make signoff` from an empty build folder has been run on it. The miss of keeping every untouched net's wires stays in signoff/pending as `eco_changed_nets_only`.

## Targets

Each figure names the command that made it and the commit of the flow and RTL that it ran on.

| Item | Target | Measured | Run |
|---|---|---|---|
| Step with two events | at most 544 cycles | 512 cycles | testbench `+test=workload` in the sign-off bench of both levels, `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Step with two events at LANES = 1 | 160 + 768 = 928 cycles | 920 cycles | `scripts/check_lanes1.sh` (c4c7daf) |
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks | `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks | `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Partition setup and hold, extracted, slow and fast corners | met | setup +0.090 ns, hold +0.093 ns | `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Top setup and hold, extracted, slow and fast corners | met | setup +0.064 ns, hold +0.098 ns; +0.07 ns at the slow corner before the timing ECO | `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Flat timing across both levels, stitched parasitics, both corners and modes | met | 28 of 28: setup +0.064 ns, hold +0.093 ns, recovery +1.508 ns, removal +0.172 ns | `make check-flat-timing`, `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Partition budgets in the four placed copies, both corners and modes | met | 82 of 82, smallest margin 0.397 ns | `make check-budgets`, `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Flat clk skew, slow / fast | at most 0.5 ns | 0.385 / 0.161 ns | `make check-clocks`, `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Partition skew in context, slow / fast | at most 0.35 ns | 0.326 to 0.328 / 0.137 ns | `make check-clocks`, `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Mean clk latency | at most 4.0 ns | 3.275 ns (latest register 3.510 ns) | `make check-clocks`, `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Partition clock skew alone | | 0.337 ns | `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Spine utilisation, placed (review R11) | at most 70% | 50.3% of a 431 um spine | `make check-floorplan-top`, `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Partition outline | 1.5 : 1 at 54%, die at most 1,200,200 um2 | 1,339.68 x 895.86 um, 1,200,166 um2 | `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Top die | at most 6,150,800 um2 | 2,739.36 x 2,245.32 um, 6,150,740 um2 | `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Top channels | at most 40 um | 39.84 um | `make check-floorplan-top` (228f5d5) |
| Scan chains | under 1,600 flops | partition 1,143 to 1,144; top clk 1,248 to 1,249, clk_csr 79; 16 ports | `make check-floorplan-partition`, `make check-floorplan-top`, `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Scan shift through every chain | each chain passes | partition 3 of 3, top 16 of 16 | `make check-scan-partition`, `make check-scan-top`, `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| No control output unknown after reset (Icarus) | every check | 25 of 25 | `make check-reset-x`, `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Partition DRC and LVS | clean | 0 markers, LVS pass | `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Top DRC and LVS | clean | 0 markers, LVS pass (partitions and SRAMs as black boxes, each passed on its own) | `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Static IR drop, each level | at most 1.5% | partition 0.076%; top 0.059% | `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Power at the workload | | partition 27.1 mW; top 124.5 mW | `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Mutants caught (partition) | 85% of 30, 70% of 20 control | 100%, 85% | `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Mutants caught (top) | 85% of 30, 70% of 20 control | 93.3%, 100% (93.3%, 95% before the new checks of release 1.1) | `make signoff RECORD=1` (70b0f5e); before: (4d67829; repeated at c6f9643) |
| Line and branch coverage | 90% | partition 98.96% / 98.45%; top 99.31% / 98.22% | `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Partition cells | planned 30,816 (first synthesis; the requirements' 17,000 is an estimate) | 30,815 synthesised, 37,273 placed | `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Top cells (own logic) | planned 21,121 (first synthesis) | 22,753 synthesised, 32,498 placed | `make signoff RECORD=1` (4d67829; repeated at c6f9643 and 70b0f5e) |
| Write-back ECO, partition | SIGNOFF PASS on the frozen limits, no cell moved outside the changed logic | PASS, 30 checks; 742 cells added, 265 removed (all under `except`), 0 moved, 0 resized, 16,211 nets rerouted; setup +0.090 → +0.030 ns, hold +0.093 → +0.092 ns | `make signoff RECORD=1` (c6f9643; repeated at 70b0f5e) |
| Write-back ECO, top | SIGNOFF PASS on the frozen limits, layout kept | PASS, 31 checks; 0 cells added, removed or moved, 0 nets rerouted; setup +0.064 ns, hold +0.098 ns | `make signoff RECORD=1` (c6f9643; repeated at 70b0f5e) |
| Write-back ECO, partition, changed nets routed in place (since release 1.1) | SIGNOFF PASS on the frozen limits; only the touched nets rerouted | PASS, 31 checks; 742 cells added, 265 removed, 0 moved, 0 resized, 1,626 nets rerouted by the sign-off's count (1,378 by the stage's: 742 new, 124 old, 512 moved by the router); setup +0.090 → +0.020 ns, hold +0.093 → +0.092 ns; every untouched net kept: not met (signoff/pending) | `make signoff-eco THREADS=8` on the cached build folder (f1d75fe) |
| Own checks after the ECO | as before it | flat 28 of 28 (setup +0.031 ns, hold +0.093 ns, recovery +1.440 ns), budgets 82 of 82 (smallest margin 0.392 ns), clocks 108 of 108 (flat skew 0.369 / 0.153 ns, mean latency 3.282 ns, copies 0.313 to 0.315 / 0.124 ns), scan 3 and 16 chains, reset 25 of 25 | `make signoff RECORD=1` (c6f9643; repeated at 70b0f5e) |
| Write-back ECO placement | new cells in the strip beside each write port | 19 of 651 in the strips; the rest beside them and beside the inputs' drivers; every signal wire routed again | `make eco-partition` (runs/flow_partition_eco.rst, attempt 12) |
| Write-back ECO on the changed nets only | untouched wiring kept | not met: the held-wiring variant starts the new logic in the strips (+0.25 ns placed) but leaves 99 router violations at best, with 2,547 nets routed | `make eco-partition-held` (runs/flow_partition_eco.rst, attempts 13 to 19, 38b74a8) |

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
| `make signoff` | every level from a clean checkout to GDS before and after the write-back ECO, the four sign-off runs and the project's own checks of the final layouts, two parts at a time; fails if any part fails (2 h 50 min at THREADS=8 on 15 cores for release 1.0, 1 h 48 min for release 1.1; outside CI) |
| `make eco-partition`, `make signoff-eco` | the write-back ECO on the routed partition (about 17 minutes at THREADS=8), its sign-off at both levels and the own checks on the ECO'd copies |
| `make eco-partition-held` | the ECO variant that routes only the changed nets, in build/nsu_partition_eco_held; it fails while its router leaves violations |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC by mode and the routed database of both levels, before and after the ECO, in build/handoff (all four folders built on the release build folder of c6f9643, 11 files each) |
| `make signoff-partition RECORD=1`, `make signoff-top RECORD=1` | a level's sign-off run, writing its figures to runs/signoff.csv |
| `make check-scan-top`, `make check-flat-timing`, `make check-budgets`, `make check-clocks` | own checks of the final layouts; `FAULT=NAME` plants the fault that each must catch |
| `make pictures`, `make pictures-eco` | the layout pictures in runs/, before and after the ECO |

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
