Flow and floorplan checks
=========================

The flow through global placement stops with a non-zero exit on four faults. Each was shown once on the
partition, from copies of its constraints and databases outside the repository.

.. list-table::
   :header-rows: 1

   * - Fault
     - Input
     - Tool lines
   * - Constraint that matches nothing
     - ``bcast_*`` mistyped as ``bcast_dta*`` in the functional SDC
     - ``[WARNING STA-0366] port 'bcast_dta*' not found.``
       ``Error: floorplan_partition.tcl, 6 constraints: 1 warnings while reading ...``
   * - Unconstrained endpoint
     - output delays of ``ret_*`` removed
     - ``Warning: There are 69 unconstrained endpoints.``
       ``Error: floorplan_partition.tcl, 7 check_setup: constraints are incomplete``
   * - Illegal macro
     - lane 1 SRAM moved onto lane 0, 1 nm off the grid
     - ``... is off the manufacturing grid``, ``... overlaps ...``,
       ``Error: macro.tcl, 10 macros: 2 illegal placements``
   * - Unconnected supply pin
     - VDDARRAY! of a lane SRAM disconnected after the grid
     - ``... u_macro/VDDARRAY! is not on a POWER net``,
       ``Error: supply.tcl, 6 supplies: 1 supply pins unconnected``

The SDC check turns every STA warning while reading the constraints into an error, and ``check_setup``
must report nothing, except a missing input delay on an input that the constraints bound by
``set_max_delay`` alone (the top's asynchronous resets).

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds the placed database and the flow's settings to the floorplan and
scan targets. Its test input is ``tests/cases/check_floorplan/bad_settings.tcl``, a settings file that
takes signals to TopMetal1, sets the aspect to 2.0, asks for one chain and allows chains of 4,000::

    SETTINGS=tests/cases/check_floorplan/bad_settings.tcl make check-floorplan-partition

    MISS settings: signals end on TopMetal1, the target is Metal5
    MISS settings: chains may reach 4000 registers, the target is under 1600
    MISS settings: chains clk 1, the target is clk 3
    MISS settings: starting utilization 0.54 and aspect 2.0, the targets are 0.54 and 1.5
    check_floorplan: nsu_partition FAILED, 4 misses

Make exits with status 2. On real databases the check found the two-chain partition's chains of 1,716
registers and the top's channels of 40.32 um, both since fixed. With the flow's own settings both levels
now pass.
