Routing of the partition
========================

The partition was routed from the clock-tree database (``flow/route_partition.tcl``) with signals on
Metal2 to Metal5 (Metal1 for pin access only), the floorplan's tracks at 0.48 um and 0.42 um, and
global-route adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. TopMetal1 carries only the
supply straps, which are the partition's supply pins.

Before routing, an ``sg13g2_antennanp`` was placed beside each of the 88 gates behind an input port,
because the top sees the partition through an abstract without antenna values.

Global route
------------

Global routing ended with no overflow on any layer after four extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           81128         55736           68.70%             0 /  0 /  0
    Metal3          155981        107826           69.13%             0 /  0 /  0
    Metal4          198368         50073           25.24%             0 /  0 /  0
    Metal5          266773         59539           22.32%             0 /  0 /  0
    Total           702250        273174           38.90%             0 /  0 /  0

Setup read 0.64 ns worse on the global-route estimate than after the tree, as expected on this kit.
Repair at global route (133 long wires buffered, 115 cells resized, 50 buffers, 14 hold buffers) brought
both corners to positive slack before detailed routing:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS slow (ns)
     - Setup TNS slow (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
   * - Global route, before repair
     - -0.73
     - -167.37
     - 0.10
     - 0.05
   * - Global route, after repair
     - 0.05
     - 0.00
     - 0.11
     - 0.06

Antennas and detailed route
---------------------------

Antenna repair at global route inserted 4 jumpers and 5 diodes. Detailed routing went from 10,458
violations after the first pass to 0, with 2.0 mm of wire (Metal3 766 mm, Metal2 452 mm, Metal5 428 mm,
Metal4 353 mm) and 265,331 vias. ``check_antennas`` then found two nets, which took 5 diodes and a second
detailed route, again with 0 violations and no antenna violation left.

Finish
------

On the routed database the input-port registers missed hold by 0.03 to 0.04 ns on extracted
parasitics, mostly from the port diodes' load. The finish stage repairs hold once more with a margin of
0.12 ns, reroutes (0 violations, one more antenna round), places plain fill and writes ``final.odb``.
Sign-off then read hold at +0.056 ns (fast corner) and setup at -0.577 ns (slow corner, maximum RC),
where the global-route estimate had shown +0.05 ns. The setup miss is followed up in the record of the
first sign-off run.

Unchecked: the flow's own extracted figures in ``final_timing.rpt`` disagree with sign-off, because
extraction in a session with two corners loaded annotated them inconsistently. Sign-off's figures are
the ones to use.
