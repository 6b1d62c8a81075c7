# gaida-nsu

gaida-nsu is the switching-network solver of a power-electronics hardware-in-the-loop simulator, in IHP SG13G2 at 140 MHz.
It holds the inverse of a 32-node conductance matrix in 32-bit fixed point, applies up to two switch events a step to it as a rank-2 update, and solves for the 32 node voltages, within 544 cycles a step.
The top level `nsu_top` holds the step control, the register port and two 64x64 SRAMs, and places one hardened partition, `nsu_partition`, four times.
Each partition owns eight rows in two lanes, each lane with a two-port 256x32 SRAM.

![partition layout](runs/nsu_partition_layout.png)

**Status: not signed off.** The partition runs to GDS, and its first sign-off run passes 26 of 29 checks (DRC and LVS clean); setup at the slow corner, two scan-out port buffers and the run record are open. The top runs through placement only, and the ECO is not started. Open items are listed in signoff/pending and runs/runs.rst.

## Targets

The partition's layout and sign-off figures were measured at commit a9ba818, and every other figure at commit 635a9ad (the partition's RTL is the same in both).

| Item | Target | Measured | Run |
|---|---|---|---|
| Step with two events | at most 544 cycles | 510 cycles | testbench `+test=workload`, `signoff run signoff/nsu_top.toml --only bench` |
| Step with two events at LANES = 1 | 160 + 768 = 928 cycles | 908 cycles | `scripts/check_lanes1.sh` |
| Main clock, placed, slow corner | WNS no worse than -0.36 ns before the clock tree | partition -0.09 ns, top -0.04 ns | `make place-partition`, `make place-top` (runs/flow_top_placement_density.rst) |
| Main clock, routed partition, slow corner | setup and hold met with extracted parasitics | setup -0.577 ns (missed), hold +0.056 ns | `make signoff-partition` (runs/signoff_partition_first.rst) |
| SRAM input hold before repair (review R10) | met at both corners | worst +0.000 ns fast, +0.080 ns slow | `make cts-partition` (runs/flow_partition_clock_tree.rst) |
| Partition DRC and LVS | clean | 0 markers, LVS pass | `make signoff-partition` |
| Partition static IR drop | at most 1.5% | 0.04% (fed at the TopMetal1 pins) | `make signoff-partition` |
| Partition power at the workload | | 27.6 mW | `make signoff-partition` |
| Mutants caught (partition) | 85% of 30, 70% of 20 control | 100%, 85% | `signoff run signoff/nsu_partition.toml --only mutants,coverage` |
| Mutants caught (top) | 85% of 30, 70% of 20 control | 93.3%, 95% | `signoff run signoff/nsu_top.toml --only mutants,coverage` |
| Line and branch coverage | 90% | partition 98.96% / 98.45%, top 99.26% / 98.18% | as above |
| Partition cells (first synthesis) | planned 17,000 | 30,816 (2,300 of them ABC buffers) | `make synth-partition` |
| Top cells (first synthesis, own logic) | planned 14,000 | 21,121 | `make synth-top` |

## Using it

The project needs the installed tools of the machine: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, GNU make, jq, and the sign-off command `signoff`, whose verdict is the project's sign-off.
The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the flow's platform files from `$FLOW_HOME/platforms/ihp-sg13g2`.

The test command is `make -j 4 ci`, which CI runs through `.ci/run`.

| Command | What it does |
|---|---|
| `make -j 4 ci` | model tests, sign-off of the testbench, mutants and coverage at both levels, the partition flow through placement with its floorplan check, early sign-off of both levels, and the own checks (about 12 minutes) |
| `make vectors` | regenerates tests/cases from the bit-exact model |
| `make place-partition`, `make place-top` | the flow through placement |
| `make signoff` | every level from a clean checkout to GDS and the sign-off runs (hours; outside CI) |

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
