gaida-nsu partition integration notes
=====================================

``nsu_partition`` is the hardened block of gaida-nsu, the switching-network solver, in IHP SG13G2.
It holds eight rows of Z in two lanes, each with its own two-port SRAM, and it is placed four times in ``nsu_top`` (``u_partition0`` to ``u_partition3``).
It runs on ``clk`` at 140 MHz (7.14 ns) in functional mode and at 25 MHz (40 ns) in shift mode.
These notes give what the top and the chip need to place, clock, reset, test and supply it.
The behaviour at its ports is in the interface document (gaida-nsu interface), section Partition ports, and the commands on the broadcast bus are in the specification, section Step schedule.

Figures read from the build tree are from the run of commit 4d67829, and each names the make target that produced it.
The release run of commit c6f9643 (release 1.0, ``runs/release_1.0.rst``) rebuilt the same partition byte for byte and gave the same figures before the write-back ECO.
The figures after the ECO are from the release run and are in section After the write-back ECO.
The top was laid out again for design review E1, with the partition unchanged, and the signed-off top with E1 is that of commit 868457d; where a figure of the top or of the flat design is from that layout, it says so.
Figures that rest on the partition's abstract or Liberty views, or on a typical-only model, are marked as estimates.

Abstract
--------

The abstract (``build/nsu_partition/views/nsu_partition.lef``) and the Liberty views of the slow, typical and fast corners are written from the routed partition by ``make views-partition-final``.
The top reads these views in all its layout stages.

=====================  =========================================================================
Item                   Value
=====================  =========================================================================
Class                  BLOCK
Size                   1,339.68 x 895.86 um
Area                   1,200,165.72 um2, against a goal of at most 1,200,200 um2
Signal pins            159, all on the south edge, Metal2
Supply pins            VDD and VSS, TopMetal1 straps over the full height
Obstruction            Metal1 to TopMetal1, x from 3.84 to 1,335.985 um, over the full height
=====================  =========================================================================

The area is the sign-off figure ``die_area_um2`` of ``make signoff-partition``, and the goal is the one in ``signoff/nsu_partition.limits.toml``.

Signal pins
~~~~~~~~~~~

Every signal pin lies on the south edge, on Metal2, at its west end, with pin centres from 6.24 to 612.96 um.
Each pin shape is 0.2 um wide and reaches 1.0 um into the block, and the pins sit on a pitch of 3.84 um.
The north, east and west edges carry no signal pin.
Within a bus the bits run from bit 0 at the west end upwards.

==============  ====  =====  =========================
Pins            Dir   Width  Pin centres, x (um)
==============  ====  =====  =========================
scan_in         in    3      6.24 to 13.92
scan_en         in    1      17.76
rst_n           in    1      21.60
partition_id    in    2      25.44 to 29.28
bcast_valid     in    1      33.12
bcast_command   in    4      36.96 to 48.48
bcast_index     in    10     52.32 to 86.88
bcast_data      in    64     90.72 to 332.64
clk             in    1      336.48
ret_valid       out   1      340.32
ret_flags       out   4      344.16 to 355.68
ret_data        out   64     359.52 to 601.44
scan_out        out   3      605.28 to 612.96
==============  ====  =====  =========================

The floorplan of the top (``make floorplan-top``) places the four copies as follows, with the pin edge of each facing the spine.

==============  ==========================  ===========  ====================
Instance        Lower-left corner (um)      Orientation  Pin edge faces
==============  ==========================  ===========  ====================
u_partition0    10.080, 1,338.120           R0           south, to the spine
u_partition1    1,389.600, 1,338.120        R0           south, to the spine
u_partition2    10.080, 11.340              MX           north, to the spine
u_partition3    1,389.600, 11.340           MX           north, to the spine
==============  ==========================  ===========  ====================

Supply pins and obstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

VDD and VSS are each 22 straps on TopMetal1, 4 um wide, running over the full height of the block.
The straps of one net repeat every 60 um, with the first VSS strap at x = 31.84 um and the first VDD strap at x = 61.84 um (left edges).
The abstract gives each net 66 pin shapes, which are its 22 straps and a 4 x 1.64 um shape at each end of every strap.

The obstruction covers every layer from Metal1 to TopMetal1 over all of the block except narrow strips at the west and east edges.
The top routes signals on Metal1 to TopMetal1, so no top signal crosses a partition, and only the die's TopMetal2 grid passes over it.

Ports and budgets
-----------------

Every input and output of the partition is registered at its pins, and no combinational path crosses the boundary.
A path across the edge is therefore a register in one level, the wire across the spine edge and a register input in the other.
The budgets below are those of ``constraints/nsu_partition.func.sdc`` and ``constraints/nsu_partition.shift.sdc``, with which the partition was signed off.
Each counts from the mean clock arrival at the partition's registers (``at_mean_arrival clk``), not from the edge at the clock pin.
A negative minimum input delay means that the input may change that long before the mean arrival, and a negative minimum output delay that the output must hold that long after it.
The derivation of each budget is in the specification, section Partition budgets.

The sign-off bounds are those of the ``[[timing.port]]`` entries in ``signoff/nsu_partition.toml``.
The sign-off checks that each SDC minimum is at most the first bound and each maximum at least the second.

The last two columns give the worst budget margin that ``make check-budgets`` measured over the four placed copies, over the minimum and maximum of the row (section Budgets in the placed copies).

.. list-table::
   :header-rows: 1
   :widths: 22 8 11 11 10 19 19

   * - Ports
     - Mode
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
     - Sign-off bounds (ns)
     - Worst margin at the slow corner (ns)
     - Worst margin at the fast corner (ns)
   * - ``bcast_valid``, ``bcast_command``, ``bcast_index``, ``bcast_data``, ``partition_id``, ``rst_n``
     - func, shift
     - -0.3, 2.5
     -
     - 0, 2.5
     - 0.577 (min) at ``bcast_data[55]`` of u_partition1
     - 0.399 (min) at ``bcast_data[44]`` of u_partition0, and at three other broadcast pins of u_partition0 and u_partition2
   * - ``ret_valid``, ``ret_data``, ``ret_flags``
     - func, shift
     -
     - -0.8, 2.5
     - 0, 2.5
     - 0.721 (min) at ``ret_data[14]`` of u_partition0
     - 0.792 (min) at ``ret_data[61]`` of u_partition0, and at two pins of u_partition3
   * - ``scan_en``
     - func
     - 0, 2.5
     -
     - 0, 2.5
     - held constant, not compared
     - held constant, not compared
   * - ``scan_in``
     - func
     - 0, 5.0
     -
     - 0, 2.5
     - 0.537 (max) at ``scan_in[2]`` of u_partition0
     - 0.397 (min) at ``scan_in[0]`` of u_partition3
   * - ``scan_out``
     - func
     -
     - 0, 5.0
     - 0, 2.5
     - 1.370 (min) at ``scan_out[2]`` of u_partition3
     - 0.569 (min) at ``scan_out[2]`` of u_partition3
   * - ``scan_en``
     - shift
     - 0, 20.0
     -
     - 0, 2.5
     - held constant, not compared
     - held constant, not compared
   * - ``scan_in``
     - shift
     - 0, 20.0
     -
     - 0, 16.0
     - 0.537 (max) at ``scan_in[2]`` of u_partition0
     - 0.397 (min) at ``scan_in[0]`` of u_partition3
   * - ``scan_out``
     - shift
     -
     - 0, 20.0
     - 0, 16.0
     - 1.370 (min) at ``scan_out[2]`` of u_partition3
     - 0.569 (min) at ``scan_out[2]`` of u_partition3

Both modes put a setup uncertainty of 0.21 ns and a hold uncertainty of 0.05 ns on ``clk``, with early and late derates of 0.95 and 1.05 on cells and nets.
Every input is driven by an ``sg13g2_buf_2``, and every output carries 0.02 pF.
``scan_en`` is held by case analysis, at 0 in func and at 1 in shift.
``partition_id`` is tied at the top to the instance number, so its budget binds no path in a placed copy.

Budgets in the placed copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-budgets`` (``scripts/check_budgets.sh`` and ``scripts/check_budgets.tcl``) compares each budget with the time that the top takes outside the copy, in all four placed copies at the slow and fast corners of both modes.
It first writes the partition's budget tables of both modes from the partition's own constraints (``build/flat_timing/budgets/partition_func/budgets.tsv`` and ``build/flat_timing/budgets/partition_shift/budgets.tsv``).
It then times the flat ``nsu_top`` with the partition's routed netlist and parasitics in every copy.

Each budget counts from a reference arrival of ``clk`` in the copy.
The check takes it at the copy's register nearest the mean clock arrival of all the copy's registers in the flat layout, the late arrival for a maximum and the early arrival for a minimum, which is the rule that ``at_mean_arrival`` applies when the partition is timed alone.
The time outside the copy is then found as follows.

- For an input maximum, it is the latest data arrival at the copy's own loads of the pin, less the reference arrival.
- For an input minimum, it is the earliest data arrival at the top's driver of the pin, less the reference arrival.
- For an output maximum, it is the part of the next cycle that the top uses after the copy's driver of the pin. It is the period plus the late reference arrival, less the setup uncertainty of 0.21 ns and less the required time at the copy's driver. That required time is taken at the top's loads and carried back over the wire to the driver.
- For an output minimum, it is the hold requirement at the top's loads after the reference arrival, less the hold uncertainty of 0.05 ns.

The margin is the budget less the time outside for a maximum, the time outside less the budget for an input minimum, and the negated budget less the time outside for an output minimum.
A positive margin therefore means that the top keeps within the budget with which the partition was signed off, and a pin with a negative margin is counted as short and fails the check.
The wire to each pin is counted outside the copy, which can only make a margin smaller.

In the run of commit 4d67829 the check passed 82 of 82, and no pin was short in any copy at either corner of either mode.
On the top of commit 868457d it passed 82 of 82 as well, with the smallest margin 0.389 ns at ``bcast_data[55]`` of ``u_partition3`` (input minimum) at the fast corner, in func and in shift.
It compared 1,224 pin budgets at each corner in func and 1,216 in shift, a budget being one side of one pin in one copy.
Of the budgets that it did not compare, 24 in func and 32 in shift belong to pins held constant in the flat design, which are ``scan_en``, ``partition_id`` and, in shift, ``rst_n``.
The others are those of ``ret_flags[2]`` and ``ret_flags[3]`` in each copy, which drive no load in the top.

The check prints the worst pin of each copy for each direction and side.
The worst margins in the table above are taken instead from its list of every pin (``build/flat_timing/budgets/func_slow/budgets.rpt`` and the same file for the other modes and corners), over the four copies and both sides of each row.
The broadcast and return rows gave the same worst margins in func and in shift.
The smallest margin is 0.397 ns, on the minimum side of ``scan_in[0]`` in u_partition3 at the fast corner.
On the maximum side the smallest is 0.537 ns at ``scan_in[2]`` of u_partition0 at the slow corner, where the top takes 4.463 ns of the 5.0 ns budget in func and 19.463 ns of the 20.0 ns budget in shift.

Flat timing across the edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-flat-timing`` times the flat ``nsu_top`` with the partition's routed netlist and parasitics in every copy, so it does not rest on the partition's views.
Setup, hold, recovery and removal passed at both corners in both modes with no failing endpoint, and in shift no endpoint has a removal check.
For each copy it also reports the worst path that crosses the copy's edge in each direction.
These are slacks of the whole crossing, not margins against the budgets above.

=====  ======  ==============  ===========  ===========  ===========  ===========
Mode   Corner  Copy            Into the     Into the     Out of the   Out of the
                               copy, setup  copy, hold   copy, setup  copy, hold
                               slack (ns)   slack (ns)   slack (ns)   slack (ns)
=====  ======  ==============  ===========  ===========  ===========  ===========
func   slow    u_partition0    1.000        1.374        2.270        2.163
func   slow    u_partition1    2.126        1.373        2.663        2.064
func   slow    u_partition2    1.306        1.361        2.130        2.244
func   slow    u_partition3    2.382        1.377        2.769        1.999
func   fast    u_partition0    4.085        0.517        4.571        0.853
func   fast    u_partition1    4.592        0.526        4.646        0.801
func   fast    u_partition2    4.201        0.519        4.458        0.906
func   fast    u_partition3    4.742        0.525        4.737        0.780
shift  slow    u_partition0    18.860       1.374        20.336       2.163
shift  slow    u_partition1    20.332       1.373        20.523       2.064
shift  slow    u_partition2    19.166       1.361        19.990       2.244
shift  slow    u_partition3    20.745       1.376        20.791       1.999
shift  fast    u_partition0    21.945       0.517        22.431       0.853
shift  fast    u_partition1    22.452       0.526        22.506       0.801
shift  fast    u_partition2    22.061       0.520        22.318       0.906
shift  fast    u_partition3    22.602       0.525        22.597       0.780
=====  ======  ==============  ===========  ===========  ===========  ===========

The tightest setup crossing into a copy is the chain input ``scan_in[2]`` into a lane register of ``u_partition0``, and the tightest hold crossing is the broadcast into ``command_data_q[47]``.
Out of the copies, the tightest crossings end at the top's chain outputs and at the return merge register.

Clock
-----

The partition has one clock, ``clk``, on its south-edge pin.
Its tree was built inside the partition, with an early branch to each lane SRAM's clock pin and its leaves balanced within 0.24 ns.
The top drives each partition clock pin from a buffer beside the pin, at the end of a trunk with matched arms, and feeds its own tree from the trunk at the tap that brings the mean latency of its registers to that of the partitions' registers (specification, section Clocks).

The targets come from the specification, sections Clocks and Partition budgets.
``make check-clocks`` judges the first five on the flat layout at every corner and mode, with the limits in ``signoff/nsu_partition.clocks.toml`` and ``signoff/nsu_top.clocks.toml``.

========================================================================  =============
Target on ``clk``                                                         Limit
========================================================================  =============
skew over the registers of one copy                                       0.35 ns
mean latency in a copy, from its clock pin                                2.0 ns
skew over all registers of both levels                                    0.5 ns
mean latency of all registers, from the clock port                        4.0 ns
lane SRAM clock pins ahead of their registers, slow corner                0.5 to 0.9 ns
top registers opposite a pin group, from the copy's mean arrival          within 0.3 ns
========================================================================  =============

Partition alone
~~~~~~~~~~~~~~~

The partition's sign-off (``make signoff-partition``) times the block alone, with its clock port driven by an ``sg13g2_buf_2``.
The Liberty views (``make views-partition-final``) carry the clock tree path that the top sees behind the pin, without that driving cell.
The clock pin has 0.1295 pF of input capacitance in the slow view.

=================================================================  ========  ========  ========
Figure (ns)                                                        Slow      Typical   Fast
=================================================================  ========  ========  ========
mean clock arrival at the registers, from the port (sign-off)      2.283     1.430     0.953
clock tree path in the Liberty view, minimum                       1.189     0.769     0.540
clock tree path in the Liberty view, maximum                       2.046     1.301     0.899
=================================================================  ========  ========  ========

The sign-off gives a clock skew of 0.337 ns over the partition's registers, a skew of 0.192 ns over its port registers at the slow corner (limit 0.5 ns in func and 1.2 ns in shift) and a worst clock slew of 101 ps at the typical corner (limit 150 ps).
Its ``clock_latency_ns`` of 2.283 ns is the slow arrival counted from the port and its driving cell.
The 2.0 ns target counts from the cells behind the clock pin, and it is judged on the flat layout below.

Top at the clock tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree stage (``make cts-top``) writes ``build/nsu_top/cts_latency.rpt``.
Its figures are estimates, because they are taken with parasitics estimated from placement, before repair and routing, and because the partitions' register latency comes from the Liberty view.

======================  ========  =========  =========  =========  =====
Group                   Corner    Min (ns)   Mean (ns)  Max (ns)   Count
======================  ========  =========  =========  =========  =====
partition clock pins    slow      1.523      1.529      1.535      4
top registers           slow      3.316      3.388      3.615      3746
partition clock pins    typical   0.997      1.003      1.008      4
top registers           typical   2.141      2.194      2.356      3746
partition clock pins    fast      0.700      0.705      0.710      4
top registers           fast      1.480      1.526      1.652      3746
======================  ========  =========  =========  =========  =====

The top's tree is fed through four buffers from the trunk.
With that feed the top registers' mean of 3.388 ns at the slow corner lies 0.058 ns ahead of the partitions' estimated register mean of 3.446 ns, which is the pin latency plus the Liberty view's maximum clock tree path less half of the 0.26 ns partition skew that ``flow/settings_top.tcl`` assumes.

Flat layout
~~~~~~~~~~~

``make check-clocks`` measures each register's latency on the flat layout, with the partition's routed netlist and parasitics in every copy.
Every target passed at both corners, and func and shift gave the same figures.

==============  =====  ======  =========  =========  =========  =========  ================
Registers       Count  Corner  Mean (ns)  Min (ns)   Max (ns)   Skew (ns)  Mean from clock
                                                                           pin (ns)
==============  =====  ======  =========  =========  =========  =========  ================
all             17470  slow    3.275      3.124      3.510      0.385
top             3746   slow    3.279      3.162      3.510      0.347
u_partition0    3431   slow    3.273      3.130      3.456      0.326      1.914
u_partition1    3431   slow    3.277      3.134      3.460      0.327      1.914
u_partition2    3431   slow    3.268      3.124      3.452      0.328      1.912
u_partition3    3431   slow    3.278      3.134      3.461      0.326      1.915
all             17470  fast    1.419      1.350      1.511      0.161
top             3746   fast    1.406      1.358      1.511      0.153
u_partition0    3431   fast    1.422      1.356      1.493      0.137      0.837
u_partition1    3431   fast    1.426      1.359      1.496      0.137      0.837
u_partition2    3431   fast    1.416      1.350      1.486      0.137      0.835
u_partition3    3431   fast    1.426      1.359      1.496      0.137      0.837
==============  =====  ======  =========  =========  =========  =========  ================

At the slow corner each copy's registers arrive at 3.268 to 3.278 ns on average, and every top register on ``clk`` arrives between 3.162 and 3.510 ns.
Every top register, those opposite the pin groups among them, is therefore clocked within 0.3 ns of each copy's mean arrival, as the budgets assume.
The same holds at the fast corner, with copy means of 1.416 to 1.426 ns and top registers between 1.358 and 1.511 ns.
The check does not single out the registers opposite each pin group.

The lane SRAMs' clock pins are clocked 0.678 to 0.685 ns ahead of their registers at the slow corner in every copy, inside the window of 0.5 to 0.9 ns, and 0.290 to 0.294 ns ahead at the fast corner, where the figure is reported and not judged.
The worst slew in the ``clk`` network is 0.176 ns at the slow corner and 0.101 ns at the fast corner.
The SDC sets no slew limit on clock paths, so this slew is reported only, and the sign-off judges clock slew at the typical corner.

Reset sequence
--------------

The partition has one reset, ``rst_n``, active low.
It clears the partition's control registers asynchronously through the partition's own reset tree, and the partition has no synchroniser of its own.
Each copy's ``rst_n`` comes from a reset register in the top beside its pin (``gen_partition_reset[p].u_reset_register``), as the specification, section Resets, describes.

=============================================  ===========  =================================================
Register                                       Clock        Release
=============================================  ===========  =================================================
``u_reset_synchronizer`` (two stages)          clk          releases the top's clk registers
``gen_partition_reset[p].u_reset_register``    clk          one clk edge after the top's registers
registers of ``u_partition``\ p                clk          with the reset register of copy p
=============================================  ===========  =================================================

The sequence is as follows.

#. ``rst_n`` at the top port falls. The top's clk registers, the four reset registers and, through them, all four copies are cleared asynchronously.
#. ``rst_n`` rises. The top's two-stage synchroniser releases the top's registers.
#. At the next clk edge each reset register releases its copy, so every partition leaves reset one cycle after the top's registers.
#. The top sends its first broadcast no earlier than the cycle in which it leaves reset. A broadcast reaches a partition's input registers two edges after it leaves the top (``BROADCAST_LATENCY``), so no partition misses a command to its reset.

``rst_n`` must be held low for at least 4 rising edges of clk and 3 of clk_csr.
A second synchroniser on clk_csr (``u_reset_synchronizer_main_csr``) releases ``rst_n`` to the register port's acknowledge synchroniser, so a register transfer that meets ``rst_n`` is carried out after it; it does not reach the partition.
In scan mode the reset registers are bypassed and hold the partitions out of reset (``scan_mode`` forces the register's output high), so shift never resets a flop.

The released reset crosses the spine in a cycle of its own and then has a whole cycle for the partition's reset tree.
At the partition's pin it has the budget of the broadcast ports.
The partition's sign-off (``make signoff-partition``) gives a recovery slack of 0.822 ns and a removal slack of 0.973 ns from ``rst_n`` at the slow corner in func.
On the flat layout (``make check-flat-timing``) the worst recovery slack over all 16,578 reset endpoints of both levels is 1.508 ns at the slow corner and 4.830 ns at the fast corner in func, and the worst removal slack is 0.586 ns and 0.172 ns.
On the top of commit 868457d (16,580 reset endpoints) they are 1.658 and 4.884 ns for recovery and 0.716 and 0.223 ns for removal.
The four-state simulation of the RTL (``make check-reset-x``) passed all 25 of its checks.

The testbench catches a lost or stuck partition reset, but a release one cycle late cannot be seen at the top's ports, because the first broadcast reaches a partition three edges after it leaves reset.

Scan
----

Every flop of the partition is a scan flop, on three chains stitched after placement.
Each chain end is wired straight to a top scan port of its own, and nothing is stitched ahead of a partition chain.
``scan_en`` is shared by the four copies and comes from the top's ``scan_en`` port.
It selects the chains at every scan register and opens every clock gate of the partition.
``scan_mode`` does not enter the partition.
Shift runs at 40 ns.

The chain lengths come from the placement stages (``make global-place-partition`` and ``make global-place-top``), and the flush tests of the final netlists (``make check-scan-partition`` and ``make check-scan-top``) measured the same lengths on every chain.

=========  ============================  =====  ===============================================
Chain      Partition pins                Flops  Top ports in u_partition0, 1, 2, 3
=========  ============================  =====  ===============================================
0          scan_in[0], scan_out[0]       1,143  0, 3, 6, 9
1          scan_in[1], scan_out[1]       1,144  1, 4, 7, 10
2          scan_in[2], scan_out[2]       1,144  2, 5, 8, 11
=========  ============================  =====  ===============================================

The top's own chains are ports 12 to 14 on clk (1,248, 1,249 and 1,249 flops) and port 15 on clk_csr (81 flops), 16 chains in all.
Every chain is shorter than the limit of 1,600 flops.

Supply connection and IR drop
-----------------------------

The partition's grid (``flow/pdn_partition.tcl``) has Metal1 rails along the rows and the TopMetal1 straps that are its supply pins, joined to the rails by vias.
Metal5 straps run only over the lane SRAMs, where they cross the SRAMs' Metal4 supply pins and join TopMetal1.

The top's grid (``flow/pdn_top.tcl``) repeats the rails and TopMetal1 straps in the spine and adds TopMetal2 straps, 6 um wide on a 60 um pitch, over the whole die as the top's supply pins.
Over each copy the top adds only vias from its TopMetal2 straps down to the partition's TopMetal1 straps, so each copy is fed wherever the die straps cross its own.
The chip connects to the top's TopMetal2 straps.
The top's grid stage (``make pdn-top``) found every supply pin on its net and both grids connected.

The static IR-drop limit is 3% of 1.2 V on each rail for both levels together, shared as 1.5% to each level (specification, section Floorplan and clocking).
``signoff/nsu_partition.limits.toml`` and ``signoff/nsu_top.limits.toml`` each set 1.5%.

=========  ====  =====  ======================  ======================================  ========================
Level      Rail  Limit  Drop                    Worst point                             Target
=========  ====  =====  ======================  ======================================  ========================
partition  VDD   1.5%   0.0758% (0.91 mV)       ``port_diode_87`` (14.16, 22.68)        ``make signoff-partition``
partition  VSS   1.5%   0.0667% (0.80 mV)       ``clkbuf_leaf_16_clk`` (786.677,        ``make signoff-partition``
                                                238.442)
top        VDD   1.5%   0.0525% (0.63 mV)       ``clock_leaf_delay_1447`` (1067.96,     ``make signoff-top``
                                                1262.07)
top        VSS   1.5%   0.0586% (0.703 mV)      ``clock_leaf_delay_1445`` (1199.96,     ``make signoff-top``
                                                1122.96)
=========  ====  =====  ======================  ======================================  ========================

All four figures are estimates.
They are static drops at the power of the typical corner on the workload run, with ideal supplies at the pins of the level.
The partition's run takes 27.11 mW and feeds each net at its 66 TopMetal1 pin shapes, so the drop in the top's grid down to those straps is not in it.
The top's run takes 124.5 mW, in which each copy counts with the 27.11 mW of the partition's own run, and feeds each net at its 111 TopMetal2 pin shapes.
Each level stays far inside its share of 1.5%.

After the write-back ECO
------------------------

The write-back ECO (specification, section Write-back ECO) changes logic inside both lanes of the partition and nothing at its edge.
The sign-off of the changed partition (``signoff/nsu_partition_eco.toml``) holds its ports, pins, pin order, outline and placement to those of the signed-off partition, with 0 changes in each, so the abstract above stands: ``build/nsu_partition_eco/views/nsu_partition.lef`` has the same size, pins and supply pins.
From release 1.1 on it also holds the clock tree (its cells, places and sinks), which the ECO keeps; release 1.1's ECO sign-off passes that check.
In release 1.1 the changed partition removes 265 cells (listed under ``[frozen] except``), adds 742 logic cells and two antenna diodes, moves and resizes none, and routes every signal wire again, of which the sign-off counts 16,211 nets whose wires differ.
Since release 1.1 the stage routes only the new nets and the old nets whose pins changed, against the start's wiring: the same 265 cells removed and 742 logic cells added, no antenna diode, and 1,378 nets whose wiring differs from the start's (742 new, 124 old nets whose pins changed, 512 untouched nets that the router moved), where the sign-off reads 1,626 (``runs/flow_partition_eco.rst``, attempt 22).
A chip team that needs every untouched net's metal kept should note that the router still moves some: the variant that holds them all has not routed clean (attempts 13 to 19).
The top keeps its layout: its ECO database is its routed DEF read over the changed partition's abstract, with 0 changes in netlist, clock tree, placement, pins and outline.

The figures below are from the release run of commit c6f9643 (repeated, equal, by release 1.1 at 70b0f5e), on the changed partition's netlist and parasitics in all four copies.

==============================================  ==========================  ==========================
Figure                                          Before the ECO              After the ECO
==============================================  ==========================  ==========================
Partition setup / hold slack, alone             +0.090 / +0.093 ns          +0.030 / +0.092 ns
Flat setup / hold slack, both levels            +0.064 / +0.093 ns          +0.031 / +0.093 ns
Flat recovery / removal slack                   +1.508 / +0.172 ns          +1.440 / +0.172 ns
Budgets in the four copies                      82 of 82, margin 0.397 ns   82 of 82, margin 0.392 ns
Flat clk skew, slow / fast                      0.385 / 0.161 ns            0.369 / 0.153 ns
Partition skew in context, slow / fast          0.326 to 0.328 / 0.137 ns   0.313 to 0.315 / 0.124 ns
Mean clk latency, slow                          3.275 ns                    3.282 ns
Top setup / hold slack (estimate)               +0.064 / +0.098 ns          +0.064 / +0.098 ns
Partition power at the workload (estimate)      27.11 mW                    27.31 mW
Top power at the workload (estimate)            124.52 mW                   125.33 mW
Partition / top static IR drop (estimate)       0.076% / 0.059%             0.077% / 0.059%
==============================================  ==========================  ==========================

Flat slacks, budgets and skews come from ``make check-flat-timing-eco``, ``make check-budgets-eco`` and ``make check-clocks-eco``, the partition's and the top's from ``make signoff-partition-eco`` and ``make signoff-top-eco``.
The partition's worst setup path after the ECO is an old one (the scan enable of a clock gate in lane 0), whose wires were routed again; the new write-back logic has 0.63 ns of setup slack at the slow corner in the ECO stage's own extraction.
The reset sequence, the scan chains (3 in each copy, 1,143 to 1,144 registers, checked by ``make check-scan-partition-eco`` and ``make check-scan-top-eco``) and the supply connection are as before the ECO.

Hand-off views
--------------

``make handoff`` (``flow/handoff.mk``) copies the views of each level, before and after the write-back ECO, from the layouts into ``build/handoff``.
None of it is committed, and the target rebuilds the layouts that it depends on when they are out of date.
It ends by printing the number of files in each folder.

All four folders were built with ``make handoff THREADS=4`` on the build folder of the release run of commit c6f9643, 11 files each: 226 MB for ``nsu_partition``, 230 MB for ``nsu_partition_eco``, 246 MB for ``nsu_top`` and 230 MB for ``nsu_top_eco``.
The top's slow timing view has 264 pin entries and 427 timing groups before and after the ECO.
The top's database after the ECO is smaller (42 MB against 59 MB), because it is read from the DEF and so holds no global routes and no parasitics.

==================  =====================================================  ======================================================
Folder              Taken from                                             Contents
==================  =====================================================  ======================================================
nsu_partition       the routed partition                                   GDS, final netlist, SPEF at slow, typical and fast,
                                                                           routed database, LEF, Liberty at slow, typical and
                                                                           fast, SDC of both modes
nsu_top             the top after its timing ECO                           GDS merged with the partition's GDS, netlist, SPEF at
                                                                           the three corners, routed database, LEF and Liberty
                                                                           written with the partition's views, SDC of both modes
nsu_partition_eco   the partition after the write-back ECO                 the same set as nsu_partition
nsu_top_eco         the same top layout                                    GDS merged with the changed partition's GDS, Liberty
                                                                           and LEF written again with the changed partition's
                                                                           views, database read over the changed partition's
                                                                           abstract, netlist and SPEF as in nsu_top
==================  =====================================================  ======================================================

Files are named after the cell (``nsu_partition.gds``, ``nsu_partition_slow.spef``, ``nsu_partition_typ.lib`` and so on).
The typical SPEF is the extraction with nominal RC.
Each folder's ``sdc`` holds the case-analysis and constraint files of func and shift.
Every Liberty view is written with one corner loaded, so that the fast view keeps its own clock-to-output, and without the clock port's driving cell, which would otherwise be counted into every arc.

``make signoff`` runs every level from RTL to GDS before and after the write-back ECO, the four sign-off runs and the project's own checks of the final layouts, two parts at a time with ``-k``, and fails if any part failed.
Its parts are ``signoff-partition``, ``signoff-top``, ``check-floorplan-partition``, ``check-floorplan-top``, ``check-scan-partition``, ``check-scan-top``, ``check-flat-timing``, ``check-budgets``, ``check-clocks`` and ``check-reset-x``, then the ECO's parts ``signoff-partition-eco``, ``signoff-top-eco``, ``check-scan-partition-eco``, ``check-scan-top-eco``, ``check-flat-timing-eco``, ``check-budgets-eco``, ``check-clocks-eco`` and ``check-reset-x-eco``.
Each top sign-off waits for its partition's, because the top's LVS takes the block as clean only once the block has passed.
With ``RECORD=1`` the sign-off runs also record their figures in ``runs/signoff.csv``.
``make signoff-eco`` runs the ECO's parts alone.
The results go to ``build/signoff/``, ``build/flat_timing``, ``build/flat_timing_eco``, ``build/scan_check``, ``build/scan_check_eco`` and ``build/reset_x``.

What was run and what was not
-----------------------------

================================  ==========================================================================
Target                            Result in the release run of commit c6f9643
================================  ==========================================================================
make signoff-partition            PASS, 29 checks, with no check left unrun
make signoff-top                  PASS, 30 checks, with no check left unrun
make check-floorplan-partition    passed
make check-floorplan-top          passed
make check-scan-partition         3 chains pass
make check-scan-top               16 chains pass
make check-flat-timing            28 of 28 passed at both corners in both modes
make check-clocks                 108 of 108 passed at both corners in both modes
make check-budgets                82 of 82 passed at both corners in both modes, no pin short
make check-reset-x                25 checks passed
make signoff-partition-eco        PASS, 30 checks, with no check left unrun
make signoff-top-eco              PASS, 31 checks, with no check left unrun
make check-scan-partition-eco     3 chains pass
make check-scan-top-eco           16 chains pass
make check-flat-timing-eco        28 of 28 passed
make check-clocks-eco             108 of 108 passed
make check-budgets-eco            82 of 82 passed, no pin short
make check-reset-x-eco            25 checks passed on the patched RTL
signoff run --release             PASS at all four configurations (at bfece59, the record committed)
make handoff                      all four folders built, 11 files each
================================  ==========================================================================

``make signoff`` ran the first eighteen of these targets and ended with every part passed.

On commit 868457d, with the top laid out again for design review E1 and the write-back ECO routing the changed nets in place, ``make signoff RECORD=1 THREADS=8`` from an empty build folder gave ``SIGNOFF PASS`` for the partition (29 checks) and for the partition after the ECO (30), and for the top (30) and the top with the changed partition (31), with the top's sign-off timing at setup +0.061 ns and hold +0.063 ns.
Every own check passed before and after the ECO: flat timing 28 of 28 (setup +0.061 and +0.021 ns, hold +0.063 ns), the budgets 82 of 82 (smallest margin 0.389 and 0.386 ns), the clocks 108 of 108 (flat skew at the slow corner 0.392 and 0.376 ns on clk, 0.275 ns on clk_csr), scan 3 and 16 chains, and reset 25 of 25.
The top's tree stage balances the leaves of ``clk`` and ``clk_csr``, and its timing ECO runs in rounds until its extracted timing meets (two rounds at 868457d).
On the same clone and build folder ``signoff run --release`` passed at all four configurations and ``make handoff`` built its four folders, 11 files each; this is release 1.2.
The earlier layouts with E1, among them the signed-off top of ec27115 whose flat skew of 0.711 ns on clk missed the target, are in ``runs/flow_top_register_port.rst`` and ``runs/flow_top_clock_balance.rst``.

In the release run of commit c6f9643, the top's sign-off passed all 30 of the checks that apply to it, and its ECO configuration all 31.
Its electrical check passed all 19 items, and no pin is over its capacitance limit at any corner.
The top's timing ECO (``flow/eco_top.tcl``) put one buffer on the data output ``A_DOUT[8]`` of the column SRAM (``u_column_store.u_sram.u_macro``), and the worst pin of the capacitance check is now ``A_DOUT[19]`` of the descriptor SRAM (``u_descriptor_store.u_sram.u_macro``), with 59.97 fF against the limit of 64 fF at the slow corner.
The top's timing passed, with a worst setup slack of 0.064 ns at the slow corner and a worst hold slack of 0.098 ns at the fast corner, before and after the write-back ECO.
These slacks are estimates, because the top is timed with the partition's Liberty views.
Its static IR drop is 0.0525% (0.63 mV) on VDD and 0.0586% (0.703 mV) on VSS, against a limit of 1.5% each (section Supply connection and IR drop).

On the top of commit 868457d the electrical check also passed all 19 items; its worst capacitance is ``A_DOUT[18]`` of the descriptor SRAM, 58.74 fF against 64 fF at the slow corner, and the static IR drop is 0.0668% (0.802 mV) on VDD and 0.0574% (0.689 mV) on VSS.

The following figures are estimates.

- The top's clock figures at the tree stage, which rest on the partition's Liberty view and on parasitics estimated from placement.
- The top's own sign-off timing, which reads the partition's Liberty views as given and so leaves out the paths inside the copies. The flat checks are the reference for every path across the edge.
- The power and IR drop of both levels, which rest on the typical corner alone, with ideal supplies at each level's pins.
- Clock slew, which the sign-off judges at the typical corner only.
