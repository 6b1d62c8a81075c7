Partition power grid
====================

The first partition grid had Metal1 rails, Metal5 straps over the whole core and TopMetal1 straps, with
connections from Metal1 to Metal5 and from Metal5 to TopMetal1. pdngen stopped::

    [WARNING PDN-0178] Remaining channel (3.8400, 154.7600) - (1102.0800, 170.3200) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Metal1 and Metal5 are both horizontal on this kit, so a Metal5 strap crosses no rail and joins only the
rails that it happens to overlap. pdngen then found bands of VSS rails between the Metal5 straps with no
connection upward.

Fix
---

The rails are joined to the TopMetal1 straps directly (a via stack at every crossing), and the Metal5
straps are kept where they serve, in the macro grid over each SRAM, where they cross the SRAM's upright
Metal4 pins VDD!, VDDARRAY! and VSS! and reach TopMetal1. The grid check after pdngen found every supply
pin on its net and both nets connected.

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - Metal5 core straps, Metal1 to Metal5 vias
     - PDN-0179, stopped
   * - Metal1 to TopMetal1, Metal5 in the SRAM grid only
     - built, ``check_power_grid`` clean on VDD and VSS

Not checked yet: static IR drop, which needs the routed partition and the workload's activity.
