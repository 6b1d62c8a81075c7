Mutants that survived release 1.0
=================================

The sign-off's draw left six mutants alive in release 1.0, the same before and after the write-back ECO
(Release 1.0: both levels and the write-back ECO from an empty build folder). The testbench now has two
more checks, inside its existing runs (twelve at each level). One of the six is caught. For the other five,
reading the RTL shows that they can change no port that the bench sees, and they stay listed.

The runs were made at commit 541f4bb, with the design and the draw unchanged, from the repository's root::

    signoff run signoff/nsu_partition.toml --only design,bench,mutants -j 4 --out OUT/partition_before
    signoff run signoff/nsu_top.toml --only design,bench,mutants -j 4 --out OUT/top_before
    signoff run signoff/nsu_partition.toml --only design,bench,mutants,coverage -j 4 --out OUT/partition_after
    signoff run signoff/nsu_top.toml --only design,bench,mutants,coverage -j 4 --out OUT/top_after
    sh OUT/LEVEL_WHEN/mutants/runs/NUMBER.log.cmd

The ``before`` runs are of 9d245cd's bench. Each mutant's ``.cmd`` was repeated once on each. Every run
ends with exit code 0, because a caught mutant shows in the output, not in the exit code.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 42

   * - Level, number
     - Mutant
     - ``.cmd`` before
     - ``.cmd`` after
   * - top, 106 (control)
     - ``nsu_step_control.sv:510``, the match of ``wait_q == 8'd0`` stuck at 0, in the logic of
       ``step_end``
     - BENCH PASS
     - ``ERROR 204475.320 ns, clk cycle 28638: high write to switch 0 just ahead of the pick of the step
       after an aborted step was held: csr_ack seen 3780.000 ns after the edge that sampled the request,
       expected on the third clk_csr edge``, then ``STATUS REFUSED is 1, expected 0`` and BENCH FAIL
       (run ``csr``): **caught**
   * - top, 22 (all)
     - ``nsu_synchronizer.sv:14``, the register port's acknowledge synchroniser's second stage never reset
     - BENCH PASS
     - BENCH PASS (``csr``; ``reset_csr`` with the mutant also passes)
   * - top, 2 (all)
     - ``nsu_lane.sv:83``, ``result_sweep | access_valid`` stuck at 1, in the logic of
       ``u_partition2`` lane 1's ``b_enable_q``
     - BENCH PASS
     - BENCH PASS
   * - partition, 96 (control)
     - ``nsu_lane.sv:122``, lane 1's ``a_pending_q`` stuck at 1
     - BENCH PASS
     - BENCH PASS
   * - partition, 106 (control)
     - ``nsu_lane.sv:128``, ``b_write_q`` stuck at 0 in ``~b_write_q``, in the logic of lane 1's
       ``b_pending_q``
     - BENCH PASS
     - BENCH PASS
   * - partition, 107 (control)
     - ``nsu_partition_control.sv:614``, ``command_pull`` stuck at 1 in the logic of ``pull_lane_q``
     - BENCH PASS
     - BENCH PASS

Caught after the change: partition 30 of 30 and 17 of 20 control mutants (as before), top 28 of 30 and
20 of 20 control (19 before). Coverage is as before: lines and branches 98.96% and 98.45% at the
partition, 99.31% and 98.22% at the top. The twelve runs take 5.88 s (partition) and 5.78 s (top) of
simulation. CI's bench targets, with the lock, passed at both levels with the same survivors.

The new checks
--------------

* **csr** ends with two rounds. In each, a step is aborted by a load, and the next step picks the aborted
  step's switch again while a high write to that switch arrives, lined up with the register port's two
  synchroniser stages. Arriving just ahead of the pick, the write must be made, acknowledged on the third
  ``clk_csr`` edge, and leave REFUSED clear. Arriving just after it, the write must be held to the last
  voltage beat and then refused. With mutant 106 the aborted step's picks stay valid, so the first write is
  held. The second round's check was seen to fail on a copy of the bench that strobed at the wrong edge.
* **reset_csr** resets the register port alone at every point of a transfer, with an acknowledge in flight
  at some of them and the ``clk`` domain quiet. A request waiting when ``rst_csr_n`` rises must be
  acknowledged on the sixth ``clk_csr`` edge after it. This is the case that the requirements name for the
  synchroniser. It fails (edge 7) on a copy of the RTL whose second stage keeps its value through the reset.

Why five stay alive
-------------------

Each argument was read from the RTL. It was also checked by tracing every top port at every ``clk`` and
``clk_csr`` edge of all twelve runs, on copies of the RTL mutated by hand. For 96, 106 and top 2 the traces
equal the unmutated ones. For 107 they differ only in ``u_partition0``'s ``ret_data`` while its
``ret_valid`` is low.

* **Top 22.** The drawn mutant ORs the select into the flop's reset pin, so the second stage keeps
  clocking through the synchronised reset. That reset lasts at least two ``clk_csr`` edges, so the second
  stage loads the cleared first stage before the port leaves reset. Before that first edge, a stale 1
  can only stop the address, data and direction registers, which have no reset, from loading. They are
  loaded again when the next transfer starts, and are read only while a new request is pending. The
  ``reset_csr`` check above stays in for the named case.
* **Partition 96.** ``a_pending_q`` only clocks ``a_read_q``. The SRAM model's read port changes its
  output only on a read, so after the first read since reset both versions hold the same word in every
  cycle. Before that read only the mutant holds a stale word. Every user of ``a_read_q`` (the gather, the
  solve's operand and the sweep's base) issues its own port-A read three cycles earlier within the same
  reset. The sign-off's proof cuts the macro out, so it cannot see this.
* **Partition 106.** ``b_read_q`` also reloads after a port-B write. A write leaves the port-B output as
  it was, so the reload writes the same word again, except before the first port-B read after a reset.
  ``b_read_q`` is used only by the gather, and every gather step reads port B first.
* **Partition 107.** ``pull_lane_q`` then loads in every cycle. The cycle after a PULL holds the same value
  as before, so ``ret_data`` changes only while ``ret_valid`` is low. The top's return stations load
  ``ret_data`` only on ``ret_valid``, and the merge masks by it. The sign-off counts an output in every
  cycle, but this one is a partition port inside the top. A bench that sees it would need a partition-level
  testbench or an RTL change, and the bench may not reach inside the design.
* **Top 2.** The extra reads are never used. The extra writes fall in the LOAD beats of lane 0 (rows 16
  to 19) and go to lane 1's last address. That address is always in the active bank: the last load
  entry, a gather read, a sweep write into the bank that SWAP then makes active, or 0 after a reset.
  Loads go in row order, so rows 20 to 23 write every lane-1 entry again in the same load. A reset of
  ``clk`` that stops a load in rows 16 to 19 can leave a wrong word, but the specification holds the SRAM
  invalid until the next load.

The new checks also pass at gate level. At commit 6cacb44, ``signoff run CONFIG --only design,bench,gatesim``
passed on the netlists of release 1.0's build folder for all four configurations, 24 of 24 items each
(the ECO's bench is the patched copy that ``make eco-vectors`` writes).
