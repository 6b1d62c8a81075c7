# gaida-nsu

gaida-nsu is the switching-network solver of a power-electronics hardware-in-the-loop simulator, in IHP SG13G2 at 140 MHz.
It holds the inverse of a 32-node conductance matrix in 32-bit fixed point, applies up to two switch events a step to it as a rank-2 update, and solves for the 32 node voltages, within 544 cycles a step.
The top level `nsu_top` holds the step control, the register port and two 64x64 SRAMs, and places one hardened partition, `nsu_partition`, four times.
Each partition owns eight rows in two lanes, each lane with a two-port 256x32 SRAM.

![top layout at 868457d](runs/nsu_top_e1_layout.png)

The picture is the top at commit 868457d, with design review E1, before the write-back ECO. `flow/picture.py` drew it with the arguments of `make pictures` from the GDS of that layout (run record "Top: clock leaves balanced on both clocks, and the timing ECO in rounds", section "Sign-off from an empty build folder at 868457d"). Release 1.1's top after the ECO is in [runs/nsu_top_eco_layout.png](runs/nsu_top_eco_layout.png) and before it in [runs/nsu_top_layout.png](runs/nsu_top_layout.png). The partition, which E1 does not change, is in [runs/nsu_partition_layout.png](runs/nsu_partition_layout.png), and after the in-place ECO in [runs/nsu_partition_eco_inplace_layout.png](runs/nsu_partition_eco_inplace_layout.png).

**Status: release 1.2 is commit 868457d. It carries design review E1, is signed off at both levels and on the write-back ECO, and meets the targets of the table below except two of the write-back ECO's: it moves 512 untouched nets beside the changed ones (signoff/pending, `eco_changed_nets_only`), and most of its new cells lie beside the strips planned for them rather than in them.** E1 (commit c4c7daf) mends a register-port fault: a transfer met by `rst_n` while the clk side's acknowledge was crossing back to clk_csr was acknowledged during the reset, so a write was undone by the reset and a read returned data from before it. `rst_n` now also clears the acknowledge synchroniser through a third reset synchroniser on clk_csr, and the testbench run `reset_main` resets `rst_n` at its minimum length in each clk cycle of a write and of a read. That run fails on the RTL of release 1.1 and passes on the new RTL, at LANES = 2 and 1.

In a fresh clone of 868457d, with `build` a link to an empty folder, `make signoff RECORD=1 THREADS=8` on 15 cores ran every level from RTL to GDS, before and after the write-back ECO, and gave `SIGNOFF PASS nsu_partition` (29 checks), `SIGNOFF PASS nsu_partition_eco` (30), `SIGNOFF PASS nsu_top` (30) and `SIGNOFF PASS nsu_top_eco` (31). Every own check passed, among them `make check-clocks` with 108 of 108: the flat skew at the slow corner is 0.392 ns on clk and 0.275 ns on clk_csr, against 0.5 ns. On the same clone and build folder, `signoff run signoff/NAME.toml --release` then passed at all four configurations (30, 31, 31 and 32 checks), and `make handoff` built its four folders, 11 files each. A release run does not run the kit's extra DRC rules on a layout of over 10,000 cells; the runs of `make signoff` did, with 0 markers at all four configurations. The figures are in the table below, each with its run.

The top's tree stage balances the leaves of both clocks (specification, section Clocks). Its timing ECO on the routed top repeats repair, routing and extraction, each round a session of its own that writes the database before it extracts, until the extracted setup and hold meet; at 868457d the first round read −0.02 ns on one register-port read path and the second met at +0.06 ns. Its routed hold repair works to the 0.06 ns margin of the tree and global routing. The earlier tops with E1, among them the signed-off top of ec27115 that missed the skew target (0.711 ns on clk), are in the same run record and in runs/flow_top_register_port.rst.

Two runs of the same inputs at the same thread count are not always identical here: the top's tree stage of a run at bca8814 mirrored 15,706 cells where the runs of a3c31a1 and 868457d mirrored 15,707, from the same placement. The runs of a3c31a1 (with the ECO stage of 720bfcf) and 868457d gave the same top database byte for byte.

**Release 1.1 is commit 70b0f5e**, signed off at both levels and on the write-back ECO, without E1. From an empty build folder it gave `SIGNOFF PASS` at all four configurations (29, 30, 30 and 31 checks), passed every own check, and passed `signoff run --release` on each configuration (runs/release_1.1.rst). Its layouts are byte for byte those of release 1.0 (commit c6f9643). Its ECO routes every signal wire again (16,211 nets rerouted by the sign-off's count). Since f1d75fe the ECO routes only the changed nets in place. Besides the new nets and the 124 old nets whose pins changed, the router moves 512 untouched nets. That miss stays in signoff/pending as `eco_changed_nets_only`. The RTL was frozen at commit f4550b2 and has changed since only by the design review's D1, D3 and D5 (commit 2193ae9) and E1 (commit c4c7daf). The ECO's RTL change is a patch in eco/.

## Targets

Each figure names the command that made it and the commit of the flow and RTL that it ran on.

| Item | Target | Measured | Run |
|---|---|---|---|
| Step with two events | at most 544 cycles | 512 cycles | testbench `+test=workload` in the sign-off bench of both levels, `make signoff RECORD=1` (868457d; the same at 4d67829, c6f9643, 70b0f5e and ec27115) |
| Step with two events at LANES = 1 | 160 + 768 = 928 cycles | 920 cycles | `scripts/check_lanes1.sh` (c4c7daf) |
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks | `make signoff RECORD=1` (868457d; the same at 4d67829, c6f9643, 70b0f5e and ec27115) |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks | `make signoff RECORD=1` (868457d); also 4d67829, c6f9643 and 70b0f5e for the layout of release 1.1 |
| Partition setup and hold, extracted, slow and fast corners | met | setup +0.090 ns, hold +0.093 ns | `make signoff RECORD=1` (868457d; the same at 4d67829, c6f9643, 70b0f5e and ec27115) |
| Top setup and hold, extracted, slow and fast corners | met | setup +0.061 ns, hold +0.063 ns; +0.06 ns and +0.06 ns in the timing ECO's own extraction (release 1.1: +0.064 ns, +0.098 ns) | `make signoff RECORD=1` (868457d) |
| Flat timing across both levels, stitched parasitics, both corners and modes | met | 28 of 28: setup +0.061 ns, hold +0.063 ns, recovery +1.658 ns, removal +0.223 ns (release 1.1: setup +0.064 ns, hold +0.093 ns) | `make check-flat-timing`, `make signoff RECORD=1` (868457d; release 1.1 at 70b0f5e) |
| Partition budgets in the four placed copies, both corners and modes | met | 82 of 82, smallest margin 0.389 ns (release 1.1: 0.397 ns) | `make check-budgets`, `make signoff RECORD=1` (868457d; release 1.1 at 70b0f5e) |
| Flat clock skew, slow / fast | at most 0.5 ns | clk 0.392 / 0.158 ns, clk_csr 0.275 / 0.114 ns (release 1.1: clk 0.385 / 0.161 ns) | `make check-clocks`, `make signoff RECORD=1` (868457d; release 1.1 at 70b0f5e) |
| Partition skew in context, slow / fast | at most 0.35 ns | 0.326 to 0.328 / 0.137 ns | `make check-clocks`, `make signoff RECORD=1` (868457d; the same at ec27115 and 70b0f5e) |
| Mean clk latency | at most 4.0 ns | 3.367 ns (latest register 3.594 ns) | `make check-clocks`, `make signoff RECORD=1` (868457d) |
| Partition clock skew alone | | 0.337 ns | `make signoff RECORD=1` (868457d; the same at 4d67829, c6f9643, 70b0f5e and ec27115) |
| Spine utilisation, placed (review R11) | at most 70% | 50.3% of a 431 um spine | `make check-floorplan-top`, `make signoff RECORD=1` (868457d; the same at 4d67829, c6f9643, 70b0f5e and ec27115) |
| Partition outline | 1.5 : 1 at 54%, die at most 1,200,200 um2 | 1,339.68 x 895.86 um, 1,200,166 um2 | `make signoff RECORD=1` (868457d; the same at 4d67829, c6f9643, 70b0f5e and ec27115) |
| Top die | at most 6,150,800 um2 | 2,739.36 x 2,245.32 um, 6,150,740 um2 | `make signoff RECORD=1` (868457d) |
| Top channels | at most 40 um | 39.84 um | `make check-floorplan-top` (228f5d5) |
| Scan chains | under 1,600 flops | partition 1,143 to 1,144; top clk 1,248 to 1,249, clk_csr 81; 16 ports | `make check-floorplan-partition`, `make check-floorplan-top`, `make signoff RECORD=1` (868457d) |
| Scan shift through every chain | each chain passes | partition 3 of 3, top 16 of 16 | `make check-scan-partition`, `make check-scan-top`, `make signoff RECORD=1` (868457d) |
| No control output unknown after reset (Icarus) | every check | 25 of 25 | `make check-reset-x`, `make signoff RECORD=1` (868457d) |
| Partition DRC and LVS | clean | 0 markers, LVS pass | `make signoff RECORD=1` (868457d; the same at 4d67829, c6f9643, 70b0f5e and ec27115) |
| Top DRC and LVS | clean | 0 markers, LVS pass (partitions and SRAMs as black boxes, each passed on its own) | `make signoff RECORD=1` (868457d) |
| Static IR drop, each level | at most 1.5% | partition 0.076%; top 0.067% | `make signoff RECORD=1` (868457d) |
| Power at the workload | | partition 27.1 mW; top 129.1 mW (release 1.1: 124.5 mW) | `make signoff RECORD=1` (868457d) |
| Mutants caught (partition) | 85% of 30, 70% of 20 control | 100%, 85% | `make signoff RECORD=1` (868457d); the same at 4d67829, c6f9643, 70b0f5e and ec27115 |
| Mutants caught (top) | 85% of 30, 70% of 20 control | 96.7% (29 of 30), 100% (the draw follows the RTL; release 1.1: 93.3%, 100%) | `make signoff RECORD=1` (868457d) |
| Line and branch coverage | 90% | partition 98.96% / 98.45%; top 99.31% / 98.22% | `make signoff RECORD=1` (868457d) |
| Partition cells | planned 30,816 (first synthesis; the requirements' 17,000 is an estimate) | 30,815 synthesised, 37,273 placed | `make signoff RECORD=1` (868457d; the same at 4d67829, c6f9643, 70b0f5e and ec27115) |
| Top cells (own logic) | planned 21,121 (first synthesis) | 22,744 synthesised, 33,838 placed (release 1.1: 22,753 and 32,498) | `make signoff RECORD=1` (868457d) |
| Write-back ECO, partition | SIGNOFF PASS on the frozen limits, no cell moved outside the changed logic | PASS, 30 checks; 742 cells added, 265 removed (all under `except`), 0 moved, 0 resized, 1,626 nets rerouted by the sign-off's count; setup +0.090 → +0.020 ns, hold +0.093 → +0.092 ns (release 1.1, every wire routed again: 16,211 nets, +0.030 ns) | `make signoff RECORD=1` (868457d; the same at ec27115); release 1.1 at 70b0f5e |
| Write-back ECO, top | SIGNOFF PASS on the frozen limits, layout kept | PASS, 31 checks; 0 cells added, removed or moved, 0 nets rerouted; setup +0.061 ns, hold +0.063 ns | `make signoff RECORD=1` (868457d) |
| Write-back ECO, partition, changed nets routed in place | SIGNOFF PASS on the frozen limits; only the touched nets rerouted | 1,626 nets rerouted by the sign-off's count (1,378 by the stage's: 742 new, 124 old, 512 moved by the router); every untouched net kept: not met (signoff/pending) | `make signoff RECORD=1` (868457d; the same at ec27115); first at f1d75fe with `make signoff-eco THREADS=8` |
| Own checks after the ECO | as before it | flat 28 of 28 (setup +0.021 ns, hold +0.063 ns, recovery +1.680 ns), budgets 82 of 82 (smallest margin 0.386 ns), clocks 108 of 108 (flat skew 0.376 / 0.153 ns on clk and 0.275 / 0.114 ns on clk_csr; copies 0.312 to 0.313 / 0.131 to 0.132 ns), scan 3 and 16 chains, reset 25 of 25 | `make signoff RECORD=1` (868457d) |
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
| `make signoff` | every level from a clean checkout to GDS before and after the write-back ECO, the four sign-off runs and the project's own checks of the final layouts, two parts at a time; fails if any part fails (1 h 48 min at THREADS=8 on 15 cores for release 1.1; 2 h 58 min at 868457d, whose top needs more tree and ECO work, with a four-core DRC run beside it for its first 68 minutes; outside CI) |
| `make eco-partition`, `make signoff-eco` | the write-back ECO on the routed partition (about 17 minutes at THREADS=8), its sign-off at both levels and the own checks on the ECO'd copies |
| `make eco-partition-held` | the ECO variant that routes only the changed nets, in build/nsu_partition_eco_held; it fails while its router leaves violations |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC by mode and the routed database of both levels, before and after the ECO, in build/handoff (all four folders built on the build folder of release 1.2, commit 868457d, 11 files each) |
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
