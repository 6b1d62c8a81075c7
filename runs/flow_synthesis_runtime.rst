Partition synthesis runtime
===========================

The first synthesis of the partition ran for over 30 minutes and never reached technology mapping.
The log stopped in the fine stage of ``synth``::

    10.6.2. Extracting gate netlist of module `\nsu_mac$nsu_partition.gen_lane[1].u_lane.u_mac' to `<abc-temp-dir>/input.blif'..

The fine stage of ``synth`` runs its own ``abc -fast`` on the generic gates. On the Booth-encoded
32 x 24 multiplier that call took about ten minutes for each of the two MAC instances, and its result is
thrown away by the later mapping to the kit. The same module, saved before mapping and run through the
delay-oriented ABC script with the slow-corner Liberty, mapped in 6 seconds.

Fix
---

``flow/synth.tcl`` passes ``-noabc`` to the coarse and fine runs of ``synth``, so ABC runs once, with the
kit's Liberty. ``rename -wire`` is called as ``yosys rename`` because Tcl's own ``rename`` shadows it.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis time
     - Cells
   * - ``synth`` with its internal ABC
     - over 30 min, stopped
     - not reached
   * - ``synth -noabc``, one mapping ABC run
     - 49 s (stand-in), 44 s (partition RTL)
     - 20,696 (stand-in), 30,816 (partition RTL)

Not checked: whether the internal ABC pass would have changed the final netlist.
