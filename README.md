# gaida-nsu

gaida-nsu is the switching-network solver of a power-electronics hardware-in-the-loop simulator, in IHP SG13G2 at 140 MHz.
It holds the inverse of a 32-node conductance matrix in 32-bit fixed point, applies up to two switch events a step to it as a rank-2 update, and solves for the 32 node voltages, within 544 cycles a step.
The top level `nsu_top` holds the step control, the register port and two 64x64 SRAMs, and places one hardened partition, `nsu_partition`, four times.
Each partition owns eight rows in two lanes, each lane with a two-port 256x32 SRAM.

![top layout at ec27115](runs/nsu_top_e1_layout.png)

The picture is the top at commit ec27115, with design review E1, before the write-back ECO. `flow/picture.py` drew it with the arguments of `make pictures` from the GDS of that layout (run record "Top: layout after the register-port reset change"). Release 1.1's top after the ECO is in [runs/nsu_top_eco_layout.png](runs/nsu_top_eco_layout.png) and before it in [runs/nsu_top_layout.png](runs/nsu_top_layout.png). The partition, which E1 does not change, is in [runs/nsu_partition_layout.png](runs/nsu_partition_layout.png), and after the in-place ECO in [runs/nsu_partition_eco_inplace_layout.png](runs/nsu_partition_eco_inplace_layout.png).

**Status: the RTL carries design review E1, which release 1.1 lacks. No layout with E1 is a release yet: the one signed off misses the flat clock skew target, and the one that meets it failed sign-off through a flow fault that is mended but not yet rerun from an empty folder.** E1 (commit c4c7daf) mends a register-port fault: a transfer met by `rst_n` while the clk side's acknowledge was crossing back to clk_csr was acknowledged during the reset, so a write was undone by the reset and a read returned data from before it. `rst_n` now also clears the acknowledge synchroniser through a third reset synchroniser on clk_csr, and the testbench run `reset_main` resets `rst_n` at its minimum length in each clk cycle of a write and of a read. That run fails on the RTL of release 1.1 and passes on the new RTL, at LANES = 2 and 1.

Three layouts of the top with E1 have run, each from an empty build folder in a fresh clone with `make signoff RECORD=1 THREADS=8` on 15 cores. The partition and its write-back ECO passed in all three: `SIGNOFF PASS nsu_partition` (29 checks) and `SIGNOFF PASS nsu_partition_eco` (30), with 1,626 nets rerouted by the sign-off's count, setup +0.020 ns and hold +0.092 ns after the ECO.
- **ec27115** (runs/flow_top_register_port.rst): `SIGNOFF PASS nsu_top` (30 checks) and `SIGNOFF PASS nsu_top_eco` (31), setup +0.049 ns and hold +0.039 ns, 0 DRC markers, LVS passing. Every own check passed but `make check-clocks`, 104 of 108: the flat skew at the slow corner is 0.711 ns on clk and 0.555 ns on clk_csr, against 0.5 ns. The tree stage's leaf balance had stopped at its limit of 10 rounds on clk and did not treat clk_csr.
- **a3c31a1** balances the leaves of both clocks, with up to 20 rounds (clk needs 15). In its run, stopped at 19:36 UTC once the result below was known, the flat skew was 0.392 ns on clk and 0.275 ns on clk_csr (108 of 108), but the top's timing ECO left one register-port read path 0.021 ns short, and the sign-off's slack check failed (37 of 39) (runs/flow_top_clock_balance.rst).
- **bca8814** lets the timing ECO repeat its repair and routing until the extracted timing meets. Its run gave flat skew 0.402 ns on clk and 0.272 ns on clk_csr, passed every own check (clocks 108 of 108, flat timing 28 of 28, budgets 82 of 82, reset 25 of 25) and the top's slack check (setup +0.075 ns, hold +0.061 ns), but `SIGNOFF FAIL nsu_top` and `nsu_top_eco` on routing and drc: the ECO wrote the top's database after its extraction, which drops the router's patches, and the layout came out with 9,855 minimum-area misses.
- **720bfcf** runs each ECO round as a session of its own and writes the database before extracting. On the database of a3c31a1 its second round met, and `signoff run --only routing,slack` passed (routing 6 of 6; slack 39 of 39, setup +0.061 ns, hold +0.063 ns); its DRC on that database had not ended when this was written. It has not run from an empty folder, so no top with E1 both meets the skew target and has `SIGNOFF PASS`. This stays in signoff/pending as `top_clock_skew`. `signoff run --release` and `make handoff` were not run on any of these commits.

The runs also showed that two runs of the same inputs at the same thread count can differ: the top's tree stage mirrored 15,707 cells in one run and 15,706 in the other, from the same placement.

The top of ec27115 also needed a change in its finish stage. The routed hold repair now works to the 0.06 ns margin of the tree and global routing. At 0.12 ns it added 134 hold buffers north of the descriptor SRAM, and detailed routing did not converge there.

**Release 1.1 is commit 70b0f5e**, signed off at both levels and on the write-back ECO, without E1. From an empty build folder it gave `SIGNOFF PASS` at all four configurations (29, 30, 30 and 31 checks), passed every own check, and passed `signoff run --release` on each configuration (runs/release_1.1.rst). Its layouts are byte for byte those of release 1.0 (commit c6f9643). Its ECO routes every signal wire again (16,211 nets rerouted by the sign-off's count). Since f1d75fe the ECO routes only the changed nets in place. Besides the new nets and the 124 old nets whose pins changed, the router moves 512 untouched nets. That miss stays in signoff/pending as `eco_changed_nets_only`. The RTL was frozen at commit f4550b2 and has changed since only by the design review's D1, D3 and D5 (commit 2193ae9) and E1 (commit c4c7daf). The ECO's RTL change is a patch in eco/.

## Targets

Each figure names the command that made it and the commit of the flow and RTL that it ran on.

| Item | Target | Measured | Run |
|---|---|---|---|
| Step with two events | at most 544 cycles | 512 cycles | testbench `+test=workload` in the sign-off bench of both levels, `make signoff RECORD=1` (4d67829; repeated at c6f9643, 70b0f5e and ec27115) |
| Step with two events at LANES = 1 | 160 + 768 = 928 cycles | 920 cycles | `scripts/check_lanes1.sh` (c4c7daf) |
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks | `make signoff RECORD=1` (4d67829; repeated at c6f9643, 70b0f5e and ec27115) |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks | `make signoff RECORD=1` (ec27115); also 4d67829, c6f9643 and 70b0f5e for the layout of release 1.1 |
| Partition setup and hold, extracted, slow and fast corners | met | setup +0.090 ns, hold +0.093 ns | `make signoff RECORD=1` (4d67829; repeated at c6f9643, 70b0f5e and ec27115) |
| Top setup and hold, extracted, slow and fast corners | met | setup +0.049 ns, hold +0.039 ns; +0.05 ns and +0.05 ns in the stage's own extraction (release 1.1: +0.064 ns, +0.098 ns) | `make signoff RECORD=1` (ec27115) |
| Flat timing across both levels, stitched parasitics, both corners and modes | met | 28 of 28: setup +0.049 ns, hold +0.039 ns, recovery +2.007 ns, removal +0.105 ns (release 1.1: setup +0.064 ns, hold +0.093 ns) | `make check-flat-timing`, `make signoff RECORD=1` (ec27115; release 1.1 at 70b0f5e) |
| Partition budgets in the four placed copies, both corners and modes | met | 82 of 82, smallest margin 0.136 ns (release 1.1: 0.397 ns) | `make check-budgets`, `make signoff RECORD=1` (ec27115; release 1.1 at 70b0f5e) |
| Flat clock skew, slow / fast | at most 0.5 ns | **not met by a signed-off top**: ec27115, signed off, clk 0.711 / 0.286 ns, clk_csr 0.555 / 0.233 ns; bca8814, whose top failed sign-off on routing and drc, clk 0.402 / 0.162 ns, clk_csr 0.272 / 0.113 ns (release 1.1: clk 0.385 / 0.161 ns); signoff/pending `top_clock_skew` | `make check-clocks`, `make signoff RECORD=1` (ec27115 and bca8814; release 1.1 at 70b0f5e) |
| Partition skew in context, slow / fast | at most 0.35 ns | 0.326 to 0.328 / 0.137 ns | `make check-clocks`, `make signoff RECORD=1` (ec27115; the same at 70b0f5e) |
| Mean clk latency | at most 4.0 ns | 3.300 ns (latest register 3.625 ns) at ec27115; 3.366 ns (latest 3.604 ns) at bca8814 | `make check-clocks`, `make signoff RECORD=1` (ec27115, bca8814) |
| Partition clock skew alone | | 0.337 ns | `make signoff RECORD=1` (4d67829; repeated at c6f9643, 70b0f5e and ec27115) |
| Spine utilisation, placed (review R11) | at most 70% | 50.3% of a 431 um spine | `make check-floorplan-top`, `make signoff RECORD=1` (ec27115; the same at 4d67829, c6f9643 and 70b0f5e) |
| Partition outline | 1.5 : 1 at 54%, die at most 1,200,200 um2 | 1,339.68 x 895.86 um, 1,200,166 um2 | `make signoff RECORD=1` (4d67829; repeated at c6f9643, 70b0f5e and ec27115) |
| Top die | at most 6,150,800 um2 | 2,739.36 x 2,245.32 um, 6,150,740 um2 | `make signoff RECORD=1` (ec27115) |
| Top channels | at most 40 um | 39.84 um | `make check-floorplan-top` (228f5d5) |
| Scan chains | under 1,600 flops | partition 1,143 to 1,144; top clk 1,248 to 1,249, clk_csr 81; 16 ports | `make check-floorplan-partition`, `make check-floorplan-top`, `make signoff RECORD=1` (ec27115) |
| Scan shift through every chain | each chain passes | partition 3 of 3, top 16 of 16 | `make check-scan-partition`, `make check-scan-top`, `make signoff RECORD=1` (ec27115) |
| No control output unknown after reset (Icarus) | every check | 25 of 25 | `make check-reset-x`, `make signoff RECORD=1` (ec27115) |
| Partition DRC and LVS | clean | 0 markers, LVS pass | `make signoff RECORD=1` (4d67829; repeated at c6f9643, 70b0f5e and ec27115) |
| Top DRC and LVS | clean | 0 markers, LVS pass (partitions and SRAMs as black boxes, each passed on its own) | `make signoff RECORD=1` (ec27115) |
| Static IR drop, each level | at most 1.5% | partition 0.076%; top 0.057% | `make signoff RECORD=1` (ec27115) |
| Power at the workload | | partition 27.1 mW; top 127.3 mW (release 1.1: 124.5 mW) | `make signoff RECORD=1` (ec27115) |
| Mutants caught (partition) | 85% of 30, 70% of 20 control | 100%, 85% | `make signoff RECORD=1` (ec27115); the same at 4d67829, c6f9643 and 70b0f5e |
| Mutants caught (top) | 85% of 30, 70% of 20 control | 96.7% (29 of 30), 100% (the draw follows the RTL; release 1.1: 93.3%, 100%) | `make signoff RECORD=1` (ec27115) |
| Line and branch coverage | 90% | partition 98.96% / 98.45%; top 99.31% / 98.22% | `make signoff RECORD=1` (ec27115) |
| Partition cells | planned 30,816 (first synthesis; the requirements' 17,000 is an estimate) | 30,815 synthesised, 37,273 placed | `make signoff RECORD=1` (4d67829; repeated at c6f9643, 70b0f5e and ec27115) |
| Top cells (own logic) | planned 21,121 (first synthesis) | 22,744 synthesised, 33,708 placed (release 1.1: 22,753 and 32,498) | `make signoff RECORD=1` (ec27115) |
| Write-back ECO, partition | SIGNOFF PASS on the frozen limits, no cell moved outside the changed logic | PASS, 30 checks; 742 cells added, 265 removed (all under `except`), 0 moved, 0 resized, 1,626 nets rerouted by the sign-off's count; setup +0.090 → +0.020 ns, hold +0.093 → +0.092 ns (release 1.1, every wire routed again: 16,211 nets, +0.030 ns) | `make signoff RECORD=1` (ec27115); release 1.1 at 70b0f5e |
| Write-back ECO, top | SIGNOFF PASS on the frozen limits, layout kept | PASS, 31 checks; 0 cells added, removed or moved, 0 nets rerouted; setup +0.049 ns, hold +0.039 ns | `make signoff RECORD=1` (ec27115) |
| Write-back ECO, partition, changed nets routed in place | SIGNOFF PASS on the frozen limits; only the touched nets rerouted | 1,626 nets rerouted by the sign-off's count (1,378 by the stage's: 742 new, 124 old, 512 moved by the router); every untouched net kept: not met (signoff/pending) | `make signoff RECORD=1` (ec27115); first at f1d75fe with `make signoff-eco THREADS=8` |
| Own checks after the ECO | as before it | flat 28 of 28 (setup +0.021 ns, hold +0.039 ns, recovery +2.029 ns), budgets 82 of 82 (smallest margin 0.143 ns), clocks 104 of 108 (flat skew 0.711 / 0.286 ns on clk and 0.555 ns on clk_csr at the slow corner, over the target; copies 0.312 to 0.313 / 0.132 ns), scan 3 and 16 chains, reset 25 of 25 | `make signoff RECORD=1` (ec27115) |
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
| `make signoff` | every level from a clean checkout to GDS before and after the write-back ECO, the four sign-off runs and the project's own checks of the final layouts, two parts at a time; fails if any part fails (2 h 50 min at THREADS=8 on 15 cores for release 1.0, 1 h 48 min for release 1.1, 2 h 12 min at ec27115; outside CI) |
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
