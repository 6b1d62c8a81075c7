Top: clock leaves balanced on both clocks, and the timing ECO in rounds
=======================================================================

The top laid out for design review E1 at commit ec27115 missed the flat skew target of 0.5 ns at the slow
corner: 0.711 ns on clk and 0.555 ns on clk_csr (Top: layout after the register-port reset change, section
Clock skew). This record follows the two changes that mend it and the timing miss that the new layout then
showed. Every run here used ``THREADS=8`` on 15 cores.

The tree stage (a3c31a1)
------------------------

* ``flow/settings_top.tcl``: ``top_clock_leaf_rounds`` 10 to 20. The balance stops at the first round that
  adds no buffer, so the limit only matters when the balance does not converge.
* ``flow/clock_balance.tcl``: the leaf balance takes the clock's name as an argument. ``flow/cts.tcl`` runs
  it for clk and then for clk_csr; ``flow/cts_partition.tcl`` names clk.

The partition's call behaves as before: in the run below its ``cts.odb`` and ``route.odb`` have the same
MD5 sums as those of the run of ec27115.

In a fresh clone of a3c31a1, with ``build`` a link to an empty folder, ``make signoff RECORD=1 THREADS=8``
started at 17:19 UTC. Its tree stage repeated the scratch tree stage of the earlier record, with the same
timing report:

.. list-table::
   :header-rows: 1

   * - Clock
     - Rounds
     - Leaf buffers
     - Top registers after the balance (slow, estimate)
   * - clk, ec27115 (limit 10)
     - 10, stopped at the limit
     - 2,295
     - 3.064 to 3.737 ns
   * - clk, a3c31a1
     - 15, the last adding none
     - 2,435
     - 3.437 to 3.737 ns
   * - clk_csr, a3c31a1
     - 4, the last adding none
     - 5
     - 1.233 to 1.472 ns (0.952 to 1.472 ns before)

.. list-table::
   :header-rows: 1

   * - Stage of a3c31a1
     - Setup, slow (ns)
     - Hold, slow / fast (ns)
     - Notes
   * - clock tree, repaired
     - +0.10
     - +0.18 / +0.06
     - 203 hold buffers
   * - global route, repaired
     - +0.01
     - +0.22 / +0.04
     - no overflow; 118 buffers, 10 hold buffers
   * - detailed route
     - +0.10
     - +0.03 / -0.01 (1 endpoint)
     - 0 router violations
   * - finish, extracted and repaired
     - -0.27 (2 endpoints), then +0.06
     - +0.24 / +0.06
     - 63 cells changed, 98 nets rerouted; 482, 56, 54, 0 router violations
   * - timing ECO, one round, extracted
     - **-0.02** (1 endpoint)
     - +0.24 / +0.06
     - 1 clock buffer, 1 hold buffer; 91 cells changed, 167 nets rerouted

Results of that run
-------------------

The run was stopped at 19:36 UTC, once the timing miss below was known, while the top's extra DRC decks
were still running. Its ``--record`` rows were not kept. What it had finished:

* ``SIGNOFF PASS nsu_partition`` (29 checks) and ``SIGNOFF PASS nsu_partition_eco`` (30).
* ``make check-clocks`` and ``make check-clocks-eco``: 108 of 108. At the slow corner the flat skew is
  0.392 ns on clk and 0.275 ns on clk_csr.
* ``make check-budgets`` and ``-eco``: 82 of 82.
* ``make check-flat-timing`` and ``-eco``: **26 of 28**. Setup at the slow corner, in func and in shift,
  missed by 0.021 ns at ``u_csr.read_data_q[7]``.
* The sign-off's ``slack`` check of ``nsu_top`` and ``nsu_top_eco``: **37 of 39**, the same path::

      fail setup/func/slow_1p08V_125C: -0.021244 ns (at least 0), desc_access_address[0]$_DFF_P_/Q to u_csr.read_data_q[7]$_DFF_P_/D; 1 of 8193 endpoints miss, by 0.02124 ns in all
      fail setup/shift/slow_1p08V_125C: -0.021338 ns (at least 0), desc_access_address[0]$_DFF_P_/Q to u_csr.read_data_q[7]$_DFF_P_/D; 1 of 8189 endpoints miss, by 0.02134 ns in all

The path is the register port's read of the descriptor staging address, from a clk_csr register to the
clk-side read data register. It crosses the clocks under the constraints' ``set_max_delay 7.14
-ignore_clock_latency``, so the clock tree's change does not enter it. It has 6.79 ns of data: seven
buffers of the address's fanout tree, the address decode and read multiplexer, and a ``sg13g2_nand4_1`` of 1.09 ns into a
``sg13g2_buf_4`` at the register.

The timing ECO (``flow/eco_top.tcl``) read it at +0.06 ns on the parasitics of finish, so its repair, with a
setup margin of 0.05 ns, left it. After the round's routing (167 nets routed again around one clock buffer,
one hold buffer and the cells that detailed placement moved for them), the extraction read the path at
-0.02 ns. Which of the rerouted wires cost the 0.08 ns was not traced. The stage made one round and did not
look again.

The timing ECO in rounds (bca8814)
----------------------------------

The stage now repairs, routes and extracts in rounds, each round's repair reading the extraction of the round
before, and stops at the first round whose extracted setup and hold meet at every corner, or after three
rounds. On the build folder of the run above (a copy of its partition and top folders), ``make eco-top
THREADS=8`` reran only that stage::

    eco 1        slow  setup WNS   -0.02 ns  TNS     -0.02 ns  failing     1
    repaired 2   slow  setup WNS    0.06 ns  TNS      0.00 ns  failing     0
    eco 2        slow  setup WNS    0.06 ns  TNS      0.00 ns  failing     0
    eco 2        slow  hold  WNS    0.24 ns  TNS      0.00 ns  failing     0
    eco 2        fast  hold  WNS    0.06 ns  TNS      0.00 ns  failing     0
    eco: round 2 meets setup and hold at the extracted parasitics

Round 2 upsized one cell, changed 21 instances in all, and routed 29 nets again. The own checks of that
database:

* ``make check-flat-timing``: 28 of 28; setup +0.059 ns and hold +0.236 ns at the slow corner, setup
  +2.492 ns and hold +0.063 ns at the fast corner, in func; the same in shift.
* ``make check-clocks``: 108 of 108; flat skew 0.392 / 0.158 ns on clk and 0.276 / 0.118 ns on clk_csr
  (slow / fast).

Sign-off from an empty build folder at bca8814
----------------------------------------------

In a fresh clone of bca8814, with ``build`` a link to an empty folder, ``make signoff RECORD=1 THREADS=8``
ran from 19:36 to 22:09 UTC (2 h 33 min) and ended ``make signoff: a part failed``::

    SIGNOFF PASS nsu_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nsu_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL nsu_top (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL nsu_top_eco (not signed off): 29 passed; failed: routing, drc; not applicable: rebuilt, faults, record

The top's tree stage was not byte for byte that of a3c31a1 from the same placement: its detailed placement
mirrored 15,706 cells where the run of a3c31a1 mirrored 15,707, and the layouts part from there. Runs of the
same inputs at the same thread count are therefore not always identical here. In this run finish read
-0.14 ns (4 endpoints) extracted and repaired to +0.12 ns, and the ECO's first round met at +0.07 ns, so the
stage made one round.

The sign-off's failures are all in the wiring of the ECO's output::

    fail rules/Metal_Spacing/Metal2: 2 ... u_correction/_03142_ at 1808.645 958.222 um
    fail rules/Min_Area/Metal2: 7607 ...
    fail rules/Min_Area/Metal3: 1530 ...
    fail rules/Min_Area/Metal4: 718 ...
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    fail rule/M2.a: 2 ... at (1268.38, 986.62) in nsu_top, (594.46, 986.62) in nsu_top
    fail rule/M2.b: 3 ... at (594.40, 986.41) in nsu_top, (1268.32, 986.41) in nsu_top, (1808.55, 958.22) in nsu_top
    fail rule/M2.d: 26425 of 'Min. Metal2 area (µm²) = 0.144' ...
    fail rule/M3.d: 5028 ...
    fail rule/M4.d: 2262 ...

bca8814 had moved the extraction ahead of writing ``eco.odb`` and ``eco.def``, so that a round could judge
itself before the next. Extraction drops the router's patches from the database in memory, and the layout
was written without them. The stage at 720bfcf runs each round as a session of its own, writes the database
and DEF before extracting, and starts a later round from the written database (section below).

Everything else of the run passed:

.. list-table::
   :header-rows: 1

   * - Check
     - bca8814 (before / after the write-back ECO)
   * - ``make check-clocks``
     - 108 of 108 / 108 of 108; flat skew at the slow corner clk 0.402 / 0.386 ns, clk_csr 0.272 ns; fast
       corner clk 0.162 / 0.156 ns, clk_csr 0.113 ns
   * - ``make check-flat-timing``
     - 28 of 28 / 28 of 28
   * - ``make check-budgets``
     - 82 of 82 / 82 of 82
   * - four-state reset
     - 25 of 25 / 25 of 25
   * - top sign-off, every check but routing and drc
     - 28 and 29 passed; setup +0.075 ns, hold +0.061 ns; power 129.1 mW (129.95 mW with the changed
       partition); IR drop 0.067%; 33,837 placed cells; mutants 96.7% and 100%

Its ``--record`` rows were not committed, since the top was not signed off; ``runs/signoff.csv`` keeps the
rows of ec27115.

The ECO in sessions (720bfcf)
-----------------------------

On the build folder of the run of a3c31a1 (the same folder as in section "The timing ECO in rounds"), ``make
eco-top THREADS=8`` ran the stage of 720bfcf::

    eco 1        slow  setup WNS   -0.02 ns  TNS     -0.02 ns  failing     1
    eco: round 1 misses setup or hold at the extracted parasitics
    eco-top: round 2
    eco: 21 instances new, moved or resized; wires of 31 nets destroyed
    eco 2        slow  setup WNS    0.06 ns  TNS      0.00 ns  failing     0
    eco 2        fast  hold  WNS    0.06 ns  TNS      0.00 ns  failing     0
    eco: round 2 meets setup and hold at the extracted parasitics

with 0 router violations in round 2. ``signoff run signoff/nsu_top.toml --only routing,slack`` on that
database::

    PASS  slack        39 of 39 items passed, 44 s
    PASS  routing      6 of 6 items passed, 114 s
    figures: wire_length_um=2.425e+06 period_ns=7.14 setup_slack_ns=0.060575 hold_slack_ns=0.06292

A second run, ``signoff run signoff/nsu_top.toml --only drc,lvs,antenna,routing,slack`` on the same
database with the GDS written from it, passed antenna, slack and routing again. Its lvs check reported an
ERROR, ``inside/nsu_partition: nothing shows that this macro is clean``: a run with ``--only`` and its own
``--out`` does not find the partition's own sign-off, which the full run supplies. Its DRC decks had not
ended when that run was stopped (one of the extra decks, 0 markers). The run of 868457d below built the same
top database byte for byte, and its DRC of that layout has 0 markers.

Sign-off from an empty build folder at 868457d
----------------------------------------------

Commit 868457d carries the flow of 720bfcf unchanged; it differs from it only in records and in the
interface document. In a fresh clone of it, with ``build`` a link to an empty folder, ``make signoff
RECORD=1 THREADS=8`` ran from 00:02 to 03:00 UTC (2 h 58 min; for its first 68 minutes a scratch
``signoff run --only drc -j 4`` on the database of the section above ran beside it, and was stopped by its
time-out before the kit's main deck) and ended::

    SIGNOFF PASS nsu_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nsu_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nsu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS nsu_top_eco: 31 passed; not applicable: rebuilt, faults, record
    make signoff: every part passed

The partition's figures in ``runs/signoff.csv`` are unchanged from ec27115. The top's tree stage mirrored
15,707 cells, as in the run of a3c31a1, and ``place.odb``, ``cts.odb``, ``route.odb``, ``final.odb`` and
``eco.odb`` of the top have the same MD5 sums as the build folder of a3c31a1 after the ECO of 720bfcf (section
"The ECO in sessions"). The tree's balance ended at round 15 on clk and round 4 on clk_csr. The timing ECO
made two rounds (``build/nsu_top/eco_top_1.log`` and ``eco_top_2.log``)::

    final        slow  setup WNS    0.06 ns  TNS      0.00 ns  failing     0
    eco 1        slow  setup WNS   -0.02 ns  TNS     -0.02 ns  failing     1
    eco: 91 instances new, moved or resized; wires of 167 nets destroyed       (round 1)
    repaired 2   slow  setup WNS    0.06 ns  TNS      0.00 ns  failing     0
    eco: 21 instances new, moved or resized; wires of 31 nets destroyed        (round 2)
    eco 2        slow  setup WNS    0.06 ns  TNS      0.00 ns  failing     0
    eco 2        slow  hold  WNS    0.24 ns  TNS      0.00 ns  failing     0
    eco 2        fast  hold  WNS    0.06 ns  TNS      0.00 ns  failing     0

.. list-table::
   :header-rows: 1

   * - Check
     - 868457d, before / after the write-back ECO
   * - top sign-off
     - 30 and 31 passed; setup +0.061 ns (``desc_access_address[1]`` to the descriptor SRAM's ``A_MEN``,
       slow corner), hold +0.063 ns (fast corner); routing 0 violations, 34,375 nets; DRC 0 markers (862
       rules); LVS pass (78,037 instances, 34,377 nets); antenna 0; power 129.1 / 130 mW; IR drop 0.067%
       (VDD) and 0.057% (VSS); 33,838 placed cells; mutants 96.7% and 100%; coverage 99.31% / 98.22%
   * - ``make check-clocks``
     - 108 of 108 / 108 of 108; flat skew, slow corner: clk 0.392 / 0.376 ns, clk_csr 0.275 / 0.275 ns;
       fast corner: clk 0.158 / 0.153 ns, clk_csr 0.114 / 0.114 ns; mean clk latency 3.367 / 3.372 ns
       (latest register 3.594 ns)
   * - ``make check-flat-timing``
     - 28 of 28 / 28 of 28; setup +0.061 / +0.021 ns, hold +0.063 / +0.063 ns, recovery +1.658 /
       +1.680 ns, removal +0.223 / +0.223 ns
   * - ``make check-budgets``
     - 82 of 82 / 82 of 82; smallest margin 0.389 / 0.386 ns (``bcast_data[55]`` of ``u_partition3``,
       input minimum, fast corner)
   * - scan shift
     - partition 3 chains, top 16 chains, before and after
   * - four-state reset
     - 25 of 25 / 25 of 25

The sign-off's DRC of this layout has no M2.a or M2.b marker. The layout of the run of bca8814, which had
them, differs from this one from the tree stage on, so this run does not show whether they came from the
missing patches.

Release 1.2
-----------

Commit 868457d is release 1.2. On the same clone and build folder, after the run above, ``signoff run
signoff/NAME.toml --release -j 3 --out build/release/NAME`` ran once for each configuration, four at a time
(03:04 to 03:31 UTC), and ``make handoff THREADS=2`` beside them built ``build/handoff`` with 11 files in each
of its four folders.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run --release`` at 868457d
   * - signoff/nsu_partition.toml
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - signoff/nsu_partition_eco.toml
     - SIGNOFF PASS, 31 passed; not applicable: rebuilt, levels, faults
   * - signoff/nsu_top.toml
     - SIGNOFF PASS, 31 passed; not applicable: frozen, rebuilt, faults
   * - signoff/nsu_top_eco.toml
     - SIGNOFF PASS, 32 passed; not applicable: rebuilt, faults

The release runs ran 590 of the kit's rules and not its extra rules, which the sign-off leaves out of a
release of over 10,000 cells; the runs of ``make signoff`` above ran all 862, with 0 markers at all four
configurations. Their ``record`` check compared the figures with ``runs/signoff.csv`` of the clone, which
held the rows that the run above had written and that are committed after 868457d.

Open in release 1.2: the write-back ECO moves 512 untouched nets beside the changed ones
(``signoff/pending``, ``eco_changed_nets_only``), and one mutant of the top and three control mutants of the
partition survive (caught: top 96.7% and 100%, partition 100% and 85%, above the bars of 85% and 70%).

Noticed in this run and left as it is: the last lines of each ECO round (``eco N`` and the path reports after
it) went to ``build/nsu_top/power_grid_VSS.rpt``, not to ``eco_timing.rpt``. ``flow/check_supplies.tcl``,
which the stage sources, sets the variable ``report`` that the stage writes to. The stage's decision reads
``eco_round.txt``, which it writes under another name, so the rounds were counted correctly; the log of each
round has every line.
