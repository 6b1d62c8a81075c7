gaida-nsu specification
=======================

gaida-nsu is the switching-network solver of a power-electronics hardware-in-the-loop simulator.
It keeps Z, the inverse of the 32-node conductance matrix of the simulated network, in 32-bit fixed point.
On every step strobe it compares the 64 switch gates with the state that Z represents, applies up to two switch events to Z as a rank-2 update, and then solves v = Z i for the 32 node voltages.
The target is IHP SG13G2 at 140 MHz (7.14 ns), and a step with up to two events must finish within 544 cycles, back to back.

The design has two levels.
``nsu_top`` holds the step control, the register port, the two 64x64 SRAMs and the broadcast spine.
``nsu_partition`` is hardened once and placed four times (``u_partition0`` to ``u_partition3``).
Each partition owns eight rows of Z, split over ``LANES`` lanes (set to 2) with a two-port SRAM each.

Port and register behaviour is given in the interface document (gaida-nsu interface).
The bit-exact model (``model/nsu_model.py``) implements every rule of this document, and where the two disagree the document wins.

Arithmetic
----------

Network update
~~~~~~~~~~~~~~

A switch k joins node a and node b (or ground) with a conductance step g.
Closing it adds g u u^T to the conductance matrix (u = e_a - e_b), and opening it subtracts the same term.
For the events of one step, U = [u0 u1] and D = diag(s0 g0, s1 g1), where s is +1 for a closing and -1 for an opening switch.
The Woodbury identity gives

    Z' = Z - C Q C^T, with C = Z U (32 x 2), M = D^-1 + U^T C (2 x 2) and Q = M^-1.

The descriptor stores r = 1/g, so D^-1 = diag(s0 r0, s1 r1) needs no division.
Z is symmetric in exact arithmetic, so the right factor U^T Z is taken as C^T.
A step with one event uses the same path with the second column of C zero and M = [[M00, 0], [0, 1]].

Number formats
~~~~~~~~~~~~~~

All values are two's complement integers.
The host chooses the scale of Z (ohm per LSB) and of the currents, and r uses the scale of Z.

=============  ======  ===============================================
Quantity       Bits    Notes
=============  ======  ===============================================
Z entry        32      SRAM word
r              32      descriptor, 1 to 2^31 - 1
C entry        32      saturated difference of two Z entries
M entry        32      saturated to the symmetric range +-(2^31 - 1)
det(M)         64      exact
Q entry        24 + 8  mantissa mq and signed exponent eq, Q = mq 2^eq
w entry        24 + 5  mantissa mw and shift sw, w = mw 2^(sw - 24)
current i      24      injection beat bits 23:0
accumulator    48      saturating
voltage        24      saturated
=============  ======  ===============================================

The following helper functions define the rounding exactly.

- ``sat(x, n)`` clamps x to [-2^(n-1), 2^(n-1) - 1] and sets the saturation flag of the unit when it clamps.
- ``ssat32(x)`` clamps x to [-(2^31 - 1), 2^31 - 1] so that its negation fits in 32 bits.
- ``align(p, k)`` is ``sat(p * 2^k, 48)`` for k >= 0 and ``floor(p / 2^-k)`` for k < 0 (an arithmetic right shift).
  The MAC clamps k to [-63, 48], which changes no result because p has 56 bits.
- ``norm(x, n)`` returns the smallest s >= 0 for which ``floor(x / 2^s)`` lies in [-2^(n-1), 2^(n-1) - 1], and that quotient as the mantissa.
- ``lg(x)`` is floor(log2 |x|) for x != 0.

Gather
~~~~~~

For each row i and event k, with b_ground marking an event to ground:

    C[i][k] = sat(Z[i][a_k] - (b_ground_k ? 0 : Z[i][b_k]), 32)

For a step with one event, C[i][1] = 0.

Correction matrix and its inverse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top forms M from the pulled rows of C, with Cr[n][l] the entry of row n and column l:

    M[k][l] = ssat32((k == l ? s_k r_k : 0) + Cr[a_k][l] - (b_ground_k ? 0 : Cr[b_k][l]))    for (k, l) = (0, 0), (0, 1), (1, 1)
    M[1][0] = M[0][1]

Rounding leaves Z slightly unsymmetric, and an unsymmetric M would feed that part back into Z, where it grows from step to step.
M is therefore symmetric, and so is Q (INVERSE still carries Q[1][0], equal to Q[0][1]).
For one event, M[0][1] = M[1][0] = 0 and M[1][1] = 1.
Then, exactly:

    det = M[0][0] M[1][1] - M[0][1] M[1][0]

The determinant check fails, and the step is SINGULAR, when det = 0 or when lg(det) < lg(Mmax) + 4.
Mmax is the entry of M with the largest magnitude for two events and 1 for one event.
The check asks that the smaller singular value of M be at least 16 LSB of Z, because below that the rounding of Z decides the update.
For two events it also keeps every entry of Q below about 2^-3 in magnitude.
For one event Q[0][0] is at most about 2^-4, and Q[1][1] = 1 meets a zero column of C.

The reciprocal works on the normalised magnitude of det:

    L  = lg(det)
    dm = L >= 23 ? floor(|det| / 2^(L - 23)) : |det| * 2^(23 - L)       (2^23 <= dm < 2^24)
    rc = floor((2^47 - 1) / dm)                                          (2^23 <= rc < 2^24)

so that 1/|det| is close to rc 2^-(L + 24).
``nsu_reciprocal`` forms rc by restoring division, one quotient bit per cycle.
With adj = [[M11, -M01], [-M10, M00]] and sd the sign of det, each entry of Q is

    P[k][l]   = sd adj[k][l] rc                     (56 bits, exact)
    s, mq     = norm(P[k][l], 24)
    eq[k][l]  = s - L - 24

Row scaling
~~~~~~~~~~~

Each lane forms the scaled row w[i] = C[i] Q of each of its rows, in the 48-bit accumulator with 24 fraction bits:

    acc      = sat(align(C[i][0] mq[0][l], eq[0][l] + 24) + align(C[i][1] mq[1][l], eq[1][l] + 24), 48)
    sw, mw   = norm(acc, 24)                        (0 <= sw <= 24)

so that w[i][l] = mw 2^(sw - 24).
Each w value keeps its own shift, so a small correction is not rounded away next to a large one in the same step.

Sweep
~~~~~

The sweep keeps Z with 14 extra fraction bits in the accumulator, which leaves two guard bits above the 32-bit range.
An intermediate value outside the range of Z therefore does not clamp between the two subtractions.
For each entry of a lane's rows:

    acc   = sat(Z[i][j] 2^14 - align(mw[i][0] C[j][0], sw[i][0] - 10), 48)
    acc   = sat(acc - align(mw[i][1] C[j][1], sw[i][1] - 10), 48)
    Z'    = sat(floor(acc / 2^14), 32)

The write-back truncates.
Z' goes to the shadow copy, and SWAP makes the shadow copy active in every lane at once.

Solve
~~~~~

The solve runs in column order.
For j = 0 to 31, current i_j is broadcast once, and every lane adds the product for each of its rows:

    acc[i] = sat(acc[i] + align(Z[i][j] i_j, -8), 48)           (acc[i] starts at 0 for j = 0)

When the last product has been added, each accumulator is scaled by the SCALE shift sh (0 to 31) with rounding half up:

    v[i] = sat(sh == 0 ? acc[i] : floor((acc[i] + 2^(sh - 1)) / 2^sh), 24)

The rounding sum needs 49 bits, because it must not wrap for the largest accumulator.

Saturation flags
~~~~~~~~~~~~~~~~

Every ``sat`` in a lane (gather, row scaling, sweep, write-back, solve, voltage scaling) sets the lane's saturation flag.
The partition reports the flag with every PULL and clears it when reporting, so each event is passed to the top once.
``ssat32`` in the top sets the same STATUS bit (SATURATED).
A flag raised by the row scaling or the sweep of an aborted step is reported by the first PULL of the next step, and so counts as that step's flag.

Accuracy
~~~~~~~~

We compare the model with a double-precision reference (``model/reference.py``) on random 32-node networks.
Every node has 10 to 100 ohm to ground, and a spanning tree with 16 further branches of 1 to 10 ohm joins the nodes.
The 64 switches have r of 0.5 to 5 ohm, and 16 of them go to ground.
The LSB of Z is set so that the largest r plus twice the largest entry of Z with every switch open is 90 % of 2^31.
Each step toggles zero to three random gates and injects currents uniform in +-2^20.
The reference inverts the conductance matrix of STATE with the r that the descriptors hold.
A float64 Woodbury update run alongside stays within 0.004 LSB of that inversion.
The relative voltage error is the largest node error of a step divided by the largest node voltage of that step.

Five runs of 2,000 steps (``python3 model/reference.py --steps 2000 --seeds 1 2 3 4 5``, about 20 s per seed) gave the following worst figures.

==================  ======================  ==========================
After               max abs(Z - Z_exact)    max relative voltage error
==================  ======================  ==========================
the first update    15 LSB
200 steps           18,142 LSB              5.7e-5
2,000 steps         135,124 LSB             5.7e-4
==================  ======================  ==========================

The error grows about linearly with the number of updates since the last load, so the host must reload Z often enough for the accuracy it needs.
It comes mainly from the 24 fraction bits of w and the 24-bit mantissas of Q, which leave up to about 2^7 LSB of error in a large correction.
A switch with a small r between nodes of high impedance then magnifies that error.
With four separately formed entries of M, the same runs reached 4.8e6 LSB and 1.6e-2 (seeds 1 to 3), because the unsymmetric part of Z fed back through M.

Two cases check the per-value shifts and the guard bits, with an LSB of 2^-21 ohm (full scale 1,024 ohm).
Both are in the vector case ``precision`` and in ``model/test_model.py``.

- Two uncoupled 10-ohm ports each have a 0.1-ohm switch to ground. Switch 0 opens in the step in which switch 1 closes, and switch 1 opens later. The ports come back at 10.0019 ohm and 10.0165 ohm. Opening a 0.1-ohm switch in front of 10 ohm multiplies the error of the closed state by about (1 + 10 / 0.1)^2, so 1 LSB there becomes about 5 mohm.
- Node p has 600 ohm and node q 400 ohm to ground, and m joins n through 300 ohm. Switch n-p (0.1 ohm, on) opens while switch n-q (0.1 ohm) closes. Z[m][m] comes out at 700.1004 ohm against 700.1. A sweep that clamped to 32 bits between its two subtractions would give 423.9 ohm.

In the second case each switch alone would leave m and n floating, and the smaller singular value of M is only about 20 LSB.
Such a pair is computed well only while the error of Z is a few LSB, which holds right after a load.
The same pair reversed in the next step gives Z[m][m] = 533 ohm against 900.1, with no flag.

Events
------

The previous-state register (STATE) holds the gate state that Z represents.
Only applied events change it, and a load sets it to the base state.

At an accepted strobe the top computes the toggle vector (gate_state XOR STATE) AND ENABLE.
The pick scans the toggle vector upward from the switch after the last picked index, wrapping from 63 to 0, and takes the first two toggles found as event 0 and event 1.
The last picked index then moves to the last event taken, whether or not the step applies it.
Because of that rule, a pair of events that fails the determinant check does not block the other toggles, and it is picked again only after every other pending toggle has had its turn.
The last picked index is 63 after reset, so the first scan starts at switch 0, and a load does not change it.
When more than two toggles are found, the rest stay pending for later steps and DEFERRED is set.

An event is a closing (s = +1) when the new gate bit is 1, and an opening (s = -1) otherwise.
A step with no event skips the update and goes straight to the solve.
A step whose determinant check fails sends no INVERSE and skips the row scaling, the sweep and SWAP.
It leaves STATE unchanged, sets SINGULAR and still solves with the old Z.
Otherwise SWAP applies both events, and STATE takes the new gate bits of the picked switches.

Step schedule
-------------

The partitions run in lockstep under commands that the top sends on the broadcast bus.
The top sends every command to all four partitions in the same cycle through one register station opposite each partition.

Partition commands
~~~~~~~~~~~~~~~~~~

==  =========  ====================================  ============================================================  =====================================
Op  Command    bcast_index                           bcast_data                                                    Action
==  =========  ====================================  ============================================================  =====================================
1   LOAD       row (9:5), column (4:0)               entry (31:0)                                                  the owning lane writes its active bank
2   GATHER     second event present (0)              a0 (4:0), b0 (9:5), ground0 (10), a1 (20:16), b1 (25:21),     every lane gathers C for its rows
                                                     ground1 (26)
3   PULL       voltage (9), row (4:0) or pair (3:0)  none                                                          the owning partition returns one beat
4   INVERSE    beat (0)                              column l of Q: eq[0][l] (7:0), mq[0][l] (31:8),               beat 1 starts the row scaling
                                                     eq[1][l] (39:32), mq[1][l] (63:40)
5   COLUMN     column (4:0)                          C[j][0] (31:0), C[j][1] (63:32)                               every lane sweeps column j
6   CURRENT    column (4:0)                          current (23:0)                                                every lane accumulates column j
7   SWAP       none                                  none                                                          every lane swaps its banks
8   SCALE      none                                  shift (4:0)                                                   every lane scales its accumulators
==  =========  ====================================  ============================================================  =====================================

Other op codes are ignored.
Global row n belongs to partition n[4:3], lane n[2] and lane row n[1:0] (with one lane, lane row n[2:0]).
A PULL of a row returns C[n][0] in bits 31:0 and C[n][1] in bits 63:32.
A PULL of voltage pair m returns v[2m] in bits 23:0 and v[2m + 1] in bits 47:24, with bits 63:48 zero.
``ret_flags`` carries the lane saturation flags in bits 1:0 and the partition's own ``partition_id`` in bits 3:2.

The partition answers a PULL a fixed number of cycles after the command reaches its pins, and keeps no busy state.
The top must keep the minimum spacing between commands that the partition's pipeline needs, listed below for two lanes.

===================================================  ===============================
Command followed by                                  Minimum spacing (cycles)
===================================================  ===============================
GATHER then PULL of a row                            gather length (partition table)
INVERSE beat 1 then the first COLUMN                 row scaling length
COLUMN then COLUMN                                   8 (4 rows x 2 products)
last COLUMN then SWAP                                sweep drain
SWAP then the first CURRENT                          1
CURRENT then CURRENT                                 4 (4 rows)
last CURRENT then SCALE                              solve drain
SCALE then PULL of a voltage pair                    scaling length
===================================================  ===============================

The RTL states each of these lengths as a named constant, and the cycle table of a step below counts them.

Phases of a step
~~~~~~~~~~~~~~~~

A step with one or two events runs these phases in order, on a fixed schedule.

#. The strobe register and the toggle register sample their pins at the same edge.
   The toggle register takes (gate_state XOR STATE) AND ENABLE as they stand in the cycle of the strobe.
#. The pick takes event 0 and then event 1, one per cycle, and reads each descriptor as soon as it is picked.
#. GATHER, and the gather in every lane.
#. PULLs of rows a0, b0, a1 and b1, which are pulled for one event and for a ground node too, then PULLs of rows 0 to 31 for the column SRAM.
#. M is summed as its rows return, and det = M00 M11 + (-M01) M01 accumulates in the three-stage 32 x 32 multiplier.
#. The magnitude and normalisation of det, the check, the 24-cycle reciprocal, and the products of Q00, Q01 and Q11 with their normalisation (Q10 is Q01).
#. INVERSE in two beats, and the row scaling in every lane.
#. The sweep, one COLUMN every 8 cycles, each read from the column SRAM four cycles ahead.
#. SWAP, which also sets STATE.
#. The solve, one CURRENT every 4 cycles.
   It starts only when the step's 32 currents are in the FIFO.
   When the 32nd current is transferred after edge 350 of the cycle table below (630 at LANES = 1), the step ends 162 cycles after the edge that transfers it (290 at LANES = 1).
#. SCALE, 16 voltage PULLs and the east output register.

A step without events goes from the pick straight to the solve.
A step that fails the check goes to the solve when the correction is done, with no INVERSE, sweep or SWAP.
Every step ends at the edge that samples its last voltage beat, so a strobe sampled by that edge starts the next step.
The cycle table below counts every register station and multiplier stage, and the testbench measures the result.

Cycle table
~~~~~~~~~~~

Edges are counted from the edge that samples the strobe (edge 0) for a step with two events and the pipeline lengths that ``nsu_pkg`` sets.
A command is listed at the edge that loads it into the step control's command register, and at the partitions it is sampled ``BROADCAST_LATENCY`` (2) edges later.
The beat that answers a PULL leaves the return merge ``RETURN_LATENCY`` (6) edges after the PULL's command register: the broadcast, ``PULL_LATENCY`` in the partition, the return station and the merge register.

==============================  ==================================================  ======  =====
Phase                           Counted as                                          Cycles  Edge
==============================  ==================================================  ======  =====
Strobe and toggles              port registers                                           0      0
Rotation                        rotated toggle register                                  1      1
Events 0 and 1                  search, then the index of event 1                        2      3
Descriptors                     read register, capture (read latency 2)                  2      5
GATHER                          command register                                         1      6
Broadcast                       station, partition input register                        2      8
Gather in the lanes             ``GATHER_CYCLES``                                       11     19
Rows a0, b0, a1, b1             one PULL per cycle                                       3     22
Row b1 back                     ``RETURN_LATENCY`` - ``BROADCAST_LATENCY``               4     26
Row input                       correction input register                                1     27
M                               last sum, then its registered copy                       2     29
det                             second product accumulated into the first                6     35
Check and dm                    magnitude, leading one, two shift stages, check          5     40
Reciprocal                      ``RECIPROCAL_CYCLES``                                   24     64
Q00, Q01, Q11                   three products, one per cycle                            6     70
Entries of Q                    entry register, shift, then mantissa and exponent        3     73
INVERSE                         two beats                                                2     75
Broadcast                       station, partition input register                        2     77
Row scaling                     ``SCALING_CYCLES``                                      16     93
Sweep                           31 x ``COLUMN_SPACING``                                248    341
Sweep drain                     ``SWEEP_DRAIN``                                         12    353
SWAP to the first CURRENT       ``SWAP_CYCLES``                                          1    354
Solve                           31 x ``CURRENT_SPACING``                               124    478
Solve drain                     ``SOLVE_DRAIN``                                          8    486
Voltage scaling                 ``SCALE_CYCLES``                                         5    491
Voltage PULLs                   15 more, one per cycle                                  15    506
Last pair back                  ``RETURN_LATENCY`` - ``BROADCAST_LATENCY``               4    510
East output register            ``volt_valid``, ``volt_data``                            1    511
Receiver                        edge that samples the last beat                          1    512
==============================  ==================================================  ======  =====

The step takes 512 cycles against 544, a margin of 32.
The merge register after the four return stations was added after RTL freeze (design review D5): without it the merged beat ran from the farthest station across the spine and through the correction's operand select in one cycle, the top's worst path after its first routing.
The row PULLs for the column SRAM leave at edges 21 to 52 and their rows are in the column SRAM by edge 60, long before the sweep reads them.
A step with one event takes the same 512 cycles, and a step without events takes 163.
Another register station would cost 4 cycles on the broadcast path (GATHER, the row PULLs, INVERSE and the voltage PULLs) and 2 on the return path.
The testbench's workload run prints ``FIGURE step_cycles 512``.

Errors and special cases
------------------------

Every error sets a sticky bit in STATUS, which the host clears by writing 1 to it.
A bit that is set and cleared in the same cycle stays set.

- DEFERRED: a step found more than two enabled toggles.
- OVERRUN: a strobe arrived while a step or a load was running. The strobe is dropped and its 32 currents are discarded.
- INDEX: a current beat carried a column index (bits 28:24) other than its position in its block of 32. The beat is used as it is. The index is checked as the beat enters the current FIFO, also for a beat of a discarded block.
- SINGULAR: the determinant check failed.
- SATURATED: a saturation in a lane or in the top.
- REFUSED: a descriptor write was refused.
- ABORTED: a step was ended without voltages so that a waiting load could start.

Currents and strobes
~~~~~~~~~~~~~~~~~~~~

Every strobe that the top samples claims the next block of 32 current beats that no earlier strobe has claimed.
A strobe that starts a step takes its block for the solve.
A strobe that is dropped (a step or a load running, or CONTROL.RUN clear) has its block discarded as the beats arrive or from the FIFO.
Only the dropped strobes of a running step or load set OVERRUN.
The count of blocks still to be discarded saturates at 255, so a source that stops sending currents while more than 255 strobes are dropped loses the alignment of its blocks until the next reset.

Load
~~~~

The inverse is loaded through the injection stream with ``inj_load`` set, 1,024 entries in row-major order.
A load starts only between steps, writes the active bank of every lane, and on its last beat copies the base state (BASE) into STATE.
A load starts at the edge after the one that transfers its first beat, or, when it waits for a step (or an earlier load), at the edge after that one ends.
In either case it starts one edge later if the edge before sampled a strobe that was dropped (CONTROL.RUN clear).
A strobe sampled by the edge before the load's start wins, and the load waits for that step to end.
A strobe sampled from the load's start up to the edge after the one that transfers the last load beat is dropped with OVERRUN, because its toggles were formed before STATE took the base state.
These edges come later while a current beat ahead of the load beat waits for room in the full FIFO.

A load beat at the head of the stream can block the currents of the running step, since they are behind it in the same ordered stream.
When the running step reaches the solve without its 32 currents and the head of the stream is a load beat, the step ends without voltages and sets ABORTED, the load starts, and the step's block of currents is discarded when it arrives.
The update of an aborted step has already been applied by then, and the load overwrites it.

Descriptor writes
~~~~~~~~~~~~~~~~~

A descriptor is written as two half-words through the register port.
The low half (r) is held in one staging register, and the high half writes the whole 64-bit word.
A write of the high half is refused, and sets REFUSED, when the switch is on in STATE or the staged r is not positive.
A write of the high half to a switch that the running step has picked is held, with no acknowledge, until the step ends, and is then checked against the new STATE.
This stops a change of r between the turn-on and the turn-off of one switch, which would leave part of its conductance in Z.

Resets
------

Both resets are active low and asserted asynchronously.
Each domain releases its own reset through a two-stage reset synchroniser.
A third one releases rst_n on clk_csr, and its output clears the register port's acknowledge synchroniser together with rst_csr_n.
In the clk domain the synchronised reset clears the top's registers and four reset registers, one beside each partition's ``rst_n`` pin.
A reset register is cleared asynchronously with the top and released at the next clk edge, and it drives the partition's own reset tree.
A partition therefore leaves reset one cycle after the top's registers, and the reset crosses the spine as a signal with a whole cycle of its own instead of ahead of the partition's tree.
The top sends its first broadcast no earlier than the cycle in which it leaves reset, and a broadcast reaches a partition's input registers two edges later, so a partition never misses a command to its reset.
In scan mode the synchronisers and the reset registers are bypassed and the resets are held inactive, so shift never resets a flop.

=============  ==========================================================  ================================================================
Reset          Clears                                                      Minimum assertion
=============  ==========================================================  ================================================================
rst_n          every control register in the clk domain, both levels,      at least 4 rising edges of clk and 3 of clk_csr while it is low
               and the register port's acknowledge synchroniser
rst_csr_n      the register port's clk_csr side (csr_ack, csr_rdata)       at least 4 rising edges of clk_csr and 3 of clk while it is low
=============  ==========================================================  ================================================================

With the nominal clocks the design itself needs none of these edges.
Every register that a reset clears is cleared asynchronously.
Because rst_n also clears the acknowledge synchroniser, a transfer that meets rst_n stays pending whatever the length of rst_n.
After rst_csr_n falls, the clk side takes three clk edges to see the request fall and lower its acknowledge, and the port samples the acknowledge again only from the third clk_csr edge after rst_csr_n rises, which comes later however short rst_csr_n is.

A reset of the clk domain alone stops any step or load, empties the current FIFO, and clears STATUS, CONTROL, SCALE, BASE, ENABLE, STATE and the partitions' bank selects.
The SRAM contents are kept but are not valid until the next load.
Data registers that are always written before they are read have no reset: the injection input stage, the current FIFO entries and the held read data of the register port and of the descriptor store.
``inj_ready`` and ``volt_valid`` are low during the reset and for the two cycles of the reset synchroniser after it.
The third clk edge after rst_n rises is the first that samples ``gate_strobe``.
A register-port request that meets this reset is not acknowledged until the reset has ended, and is then carried out.

A reset of the clk_csr domain alone abandons the register transfer in flight and clears ``csr_ack`` and ``csr_rdata``.
The clk domain is not disturbed, steps go on, and the access of an abandoned transfer may or may not have been made.
The port starts a new transfer only once the clk side has returned to idle.

Floorplan and clocking
----------------------

Sizes
~~~~~

The plan estimated 17,000 cells for the partition and 14,000 for the top.
The first synthesis gave 30,816 partition cells (2,300 of them buffers from ABC, 3,431 flops) and 21,121 top cells (3,267 flops, 63 clock gates).
These synthesised counts replace the plan's estimates as the planned sizes.
The multiplier of each MAC alone is about 9,900 cells, and the correction of the top about 12,000.
Pipelining the event pick and the correction then brought the top to 23,056 cells and 3,752 flops.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit f4550b2.
A later RTL change needs a reason from a report, a review finding or a failing test, and is named in the design review.
The outlines below are derived from the frozen netlists, with every flop at its scan size (``flow/floorplan_partition.tcl`` and ``flow/floorplan_top.tcl`` print the derivation). The spine's cell area is raised by the 34% that the clock tree and repair added on the first routed top (commit 061a409), so that those buffers find room; sized from the synthesised area alone (340 um) the spine's global routing overflowed (run record "Top: clock tree, routing and GDS", section "Second pass: the spine sized for its buffers").

==========================  ===========================================================================
Level                       Outline
==========================  ===========================================================================
partition                   1,339.68 x 895.86 um (1.5 : 1) at 54% starting utilisation, 29,018 cells and 446,161 um2 after netlist cleanup
top                         die 2,739.36 x 2,245.32 um, spine 2,719 x 431 um at 55% (22,796 cells, 405,451 um2 raised 1.34 times for the tree and repair buffers, and both SRAMs), channels 39.84 um
==========================  ===========================================================================

Partition
~~~~~~~~~

The long south edge is the pin edge.
The lane 0 SRAM sits against the north edge at the west end in R0, and the lane 1 SRAM against the south edge at the east end in MX, so both pin rows face the logic band between them.
All signal pins use the 628 um of the south edge left free at the west end, with the partition control behind them.
Each lane's logic sits along its SRAM's pin row, and a strip beside each lane's write-back registers is held at low density for the later ECO.
Signals use Metal1 to Metal5.
The power grid has Metal1 rails, Metal5 straps over the SRAMs' Metal4 supply pins, and TopMetal1 straps that are the partition's supply pins.

Top
~~~

A horizontal spine runs from the west edge to the east edge and holds all top logic and both 64x64 SRAMs.
Each SRAM is 785 um wide and blocks Metal2 to Metal4, so it lies against an edge of the spine with its pins facing the logic and clear of the partitions' pin groups.
The descriptor SRAM sits against the south edge next to the channels, and the column SRAM against the north edge at the east end.
Partitions 0 and 1 sit above it in R0 with their pin edges facing down, and partitions 2 and 3 below it in MX with their pin edges facing up.
The channels between partitions 0 and 1 and between 2 and 3 carry only the register port (north) and scan (south) to the spine.
The west inputs enter at the west end of the spine, the broadcast and return stations sit opposite each partition's pin group, and the voltage stream leaves at the east end.
Signals use Metal1 to TopMetal1, and TopMetal2 carries the die grid, joined to the partitions' TopMetal1 straps.
The static IR-drop limit of 3% of 1.2 V is shared as 1.5% to each level.

Clocks
~~~~~~

``clk`` enters on the west edge at the south end of the spine, as the first pin of the west row, and ``clk_csr`` on the north edge.
Inside the partition each lane SRAM's clock pin is driven from its own early branch ahead of the registers around it, which meets the macros' input hold and gives the read path that time.
The top's SRAMs get such branches too.

The top's tree is built in two parts.
A trunk of clock buffers runs from the ``clk`` pin along the middle of the spine to a point halfway between the two columns of partition clock pins, and splits there into equal west and east arms.
Each arm ends between a pair of facing partitions and feeds a buffer beside each of their clock pins, so the four pins are reached through matched wire and buffers.
The buffer beside a pin drives only that pin, so the edge that reaches the partition's tree does not depend on the trunk's wires or on the partition's place.
Each clock gate is first moved to the centre of the registers that it clocks, since the placer puts it beside its enable logic.
The top's registers and clock gates are then shared out into eight bands of the spine by x, each 340 um long.
A binary tree of matched branches along the middle of the spine, rooted at its centre, drives one buffer in the middle of each band.
Under each band buffer, each clock gate and the ``clk_csr`` pin, a tree of buffers splits the loads by location into groups of at most eight, the kit's fanout limit, with a buffer at the centre of each group.
The tree builder was not used for these trees: given the band and gate nets to build, it stopped with a segmentation fault while balancing their latencies.
The band tree's root is fed from the middle of the trunk through as many buffers as bring the mean latency of the top's registers to that of the partitions' registers, the partition clock pin's latency plus the partition's own mean insertion delay.
A gated register arrives up to 1.3 ns after a free one in the same band, so every leaf net that arrives more than 0.3 ns ahead of the latest register of its clock is then given buffers in front of its registers, one more in each round, until a round adds none.
This is done on ``clk`` and on ``clk_csr``, where the registers behind the clock gates arrive 0.5 ns after the reset and acknowledge synchronisers.
Each buffer adds about 0.09 ns. The balance ends at its 15th round of the 20 allowed on ``clk`` and at its 4th on ``clk_csr`` (tree stage of ``make signoff RECORD=1`` at a3c31a1 and at 868457d), and the flat skew of the signed-off top at 868457d is 0.392 ns on ``clk`` and 0.275 ns on ``clk_csr`` at the slow corner (``make check-clocks``).
The partition's tree comes from the tree builder, and the partition balances its leaves in the same way with a window of 0.24 ns.
The SRAM branches take their taps from the trunk and the top's tree as before.
The tree stage measures the clock slew of every tree pin at the typical corner, where the sign-off judges it against 150 ps, and mends a net over the limit before the balance.

The sign-off command judges skew only at port registers, so the flat layout is held to these targets at every corner and mode:

=====================================================  ==========
Clock target (``clk``)                                 Limit
=====================================================  ==========
skew over one partition copy's registers               0.35 ns
mean latency in a partition, from its clock pin         2.0 ns
skew over all registers of both levels                 0.5 ns
mean latency of all registers, from the clock port      4.0 ns
SRAM clock pins ahead of their registers, slow corner  0.5 to 0.9 ns
=====================================================  ==========

The SDC sets no limit on clock-path slew, so clock slew is reported by the project's clock check and judged by the sign-off.
Clock gates come only from ``nsu_clock_gate``, with their test enable on ``scan_en``.

Partition budgets
~~~~~~~~~~~~~~~~~

A port budget counts from the mean clock arrival at the partition's registers.
Every partition input and output is registered at its pins, and the top's registers opposite the pin group are clocked within 0.3 ns of that arrival (section Clocks).
A path across the boundary is then one register, the wire across the spine edge and one register input, about 1 ns in the farthest of the four placements.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 14 42

   * - Ports
     - Mode
     - Input (min, max)
     - Output (min, max)
     - Derivation
   * - ``bcast_*``, ``partition_id``, ``rst_n``
     - both
     - -0.3, 2.5 ns
     -
     - the top launches up to 0.3 ns early, and 2.5 ns leaves the rest of the period inside
   * - ``ret_*``
     - both
     -
     - -0.8, 2.5 ns
     - the top captures up to 0.3 ns late, and the derates put 0.4 ns between the early and the late arrival of 4 ns of latency, so each output holds for 0.8 ns with the hold uncertainty
   * - ``scan_en``
     - func
     - 0, 2.5 ns
     -
     - held at 0 in func, so no path is timed from it
   * - ``scan_in``
     - func
     - 0, 5 ns
     -
     - static in func, 1 ns outside the die and up to 4 ns across the spine
   * - ``scan_out``
     - func
     -
     - 0, 5 ns
     - as ``scan_in``, in the other direction
   * - ``scan_in``
     - shift
     - 0, 20 ns
     -
     - 16 ns outside the die and up to 4 ns across the spine, of the 40 ns cycle
   * - ``scan_out``
     - shift
     -
     - 0, 20 ns
     - as ``scan_in``, in the other direction

A negative minimum input delay means that the input may change that long before the partition's mean clock arrival, and a negative minimum output delay that the output must hold that long after it.
``rst_n`` comes from the reset register beside the pin (section Resets), so its recovery at the partition's registers has the partition's 3 ns reset tree and a whole cycle.
``scripts/check_budgets.sh`` times each budget in all four placed contexts at both corners and modes.

Scan
~~~~

Every flop is a scan flop.
Each partition has three chains of 1,143 to 1,144 flops, and each of the twelve partition chains has a top scan port of its own (``scan_in`` and ``scan_out`` 0 to 11), wired straight to the partition's pins.
The top's 3,746 flops on ``clk`` are stitched into three chains of 1,248 to 1,249 flops (ports 12 to 14), and its 81 flops on ``clk_csr`` into one (port 15), 16 chains in all.
Nothing is stitched ahead of a partition chain, so the partition's scan pins in the top's netlist are exactly those of its RTL.
No chain crosses a clock domain or ends on a synchroniser's first stage.
``scan_mode`` holds every reset synchroniser released, and ``scan_en`` opens every clock gate.

Verification
------------

The bit-exact model comes first, and the RTL and the testbench were written from this document in parallel.
The testbench (``tb/nsu_tb.sv``) drives only the top's ports and compares every voltage beat, STATUS, STATE and STEPS with vectors that the model writes into tests/cases.
The partition is tested where it stands, through all four copies.

==============  ======================================================================================
Run             Covers
==============  ======================================================================================
workload        24 back-to-back steps with two events, strobes as close as allowed, ``FIGURE step_cycles``
events          single, zero and three or more toggles, rotation, a disabled switch that toggles
load_first      a load, then a first step without and with events
singular        an isolating pair (SINGULAR, Z kept), then the H-bridge order of picks
saturate        saturation in the solve, then the limits case (each saturation in a chosen lane), then the
                largest_product case (a sweep that multiplies C = -2^31 by mw = -2^23 at k = 14, the one
                product that needs all 56 bits, which align must clamp to 2^47 - 1)
overrun         a stalled current source that forces an overrun, and a wrong column index
precision       the two cases of section Accuracy
abort           a load right after a strobe, in front of the step's currents
csr             register traffic during steps, staged, held and refused descriptor writes, STATUS clears, and
                a high write to the switch of an aborted step arriving just before and just after the next
                step picks it again
reset_main      rst_n alone during a step, a load and random traffic, at its minimum length in each clk cycle
                of a register write and of a register read, and between a lane's saturating sweep and the
                voltage PULLs that report it
reset_csr       rst_csr_n alone in every phase of a transfer and in random traffic, with a request waiting at
                its end that must be acknowledged on the sixth clk_csr edge after rst_csr_n rises, both
                resets together at their own minimum lengths in every phase of a transfer and from random
                traffic
strobes         zero-event steps back to back, strobes during a load, RUN cleared during a step
==============  ======================================================================================

Each run reads the vectors, checks every beat at the cycle it is sampled, and ends in BENCH PASS.
Every run also checks that ``inj_ready``, ``volt_valid`` and ``csr_ack`` are low while their domain is in reset.
The power-up reset holds both resets for their minimum lengths from a random start state, and after every reset of the clk domain a load is offered in the first cycle after it and a strobe is held over the second and third edges, of which only the third is sampled.
The partitions' release one cycle after the top cannot be seen at the ports, since the first broadcast reaches a partition three edges after it leaves reset, so a lost or stuck partition reset is caught but a release one cycle late is not.

The project's own checks are ``scripts/check_lanes1.sh`` (the whole top at LANES = 1 against the same vectors, step bound 928 cycles) and ``scripts/check_reset_x.sh`` (a four-state Icarus simulation in which no control output is unknown after either reset).
Each was seen to fail on its planted fault in tests/cases.
Gate-level simulation, equivalence, crossings and timing are judged by the sign-off runs.

Write-back ECO
--------------

After the first complete sign-off, the write-back into the shadow copy changes from truncation to round to nearest.
Only ``nsu_writeback`` changes.
Its ports, its one-cycle write data register and its clock gate stay as they are, and so do the partition's outline, its pins, the top floorplan and the step bound.

Rule
~~~~

The last line of the sweep (section Sweep) becomes

    Z' = sat(floor((acc + 2^13) / 2^14), 32)

- A tie is an accumulator whose bits 13:0 are exactly 2^13. It rounds up, towards plus infinity, for either sign, so 6.5 LSB becomes 7 and -5.5 LSB becomes -5.
- We chose round half up because it is a single carry into the integer part, taken from fraction bit 13.
  Round half away from zero would also need the sign in the increment and a zero test of bits 12:0, and round half to even would need that zero test and bit 14.
  The voltage scaling already rounds half up, so the block keeps one rule.
- Half up is biased only at ties.
  In the accuracy runs below, 104 to 117 of about 1.8 million write-backs per run were ties, close to 2^-14, so the bias is about 3e-5 LSB per write-back against -0.5 LSB for truncation.

Bits and saturation
~~~~~~~~~~~~~~~~~~~

- The rounding sum has 35 bits: bits 47:14 of acc, extended by one sign bit, plus bit 13.
  The largest accumulator, 2^47 - 1, rounds to 2^33, which 34 bits would wrap to the negative limit.
- The sum saturates to [-2^31, 2^31 - 1] as before.
  The write-back sets the lane's saturation flag when it clamps the rounded value, so each limit moves by half an LSB.

===========================  ================  ================
acc                          Truncated         Rounded
===========================  ================  ================
(2^31 - 1) 2^14 + 2^13 - 1   2^31 - 1          2^31 - 1
(2^31 - 1) 2^14 + 2^13       2^31 - 1          2^31 - 1, flag
-2^45 - 2^13                 -2^31, flag       -2^31
-2^45 - 2^13 - 1             -2^31, flag       -2^31, flag
2^47 - 1                     2^31 - 1, flag    2^31 - 1, flag
===========================  ================  ================

The project's synthesis script maps the frozen write-back to 150 cells (2,887 um2) and the rounding one to 328 cells (4,422 um2), so each partition gains 356 cells in its two write-backs.

Verification of the ECO
~~~~~~~~~~~~~~~~~~~~~~~

The frozen sources stay as they are.
``make eco-rtl`` copies them to ``build/eco/src`` and applies the patches in ``eco/``, and ``make eco-vectors`` writes every vector case again in the copy, because rounding also moves the expected voltages of the frozen cases.
Two cases of the ECO's own are kept in ``tests/cases/eco_writeback``.
Each step of these cases closes ground switches on a synthetic Z, and only the observed column carries a current, so each row's voltage follows one entry and 1 LSB in a tie entry moves its voltage by 4 LSB.

=======  ====  ===================================================================  ==============
Case     Step  Entries                                                              Outcome
=======  ====  ===================================================================  ==============
ties     0     ties of both signs with even and odd integer parts, and fractions    voltages
               2^13 - 1 and 2^13 + 1 of both signs, one event
ties     1     ties of both signs formed from the products of two events            voltages
limits   0     (2^31 - 1) 2^14 + 2^13 - 1                                           no flag
limits   1     (2^31 - 1) 2^14 + 2^13                                               SATURATED
limits   2     -2^45 - 2^13                                                         no flag
limits   3     -2^45 - 2^13 - 1                                                     SATURATED
limits   4     2^47 - 1                                                             SATURATED, +2^31 - 1
=======  ====  ===================================================================  ==============

The generator checks each case against the other rules: truncation changes the voltage of every entry that rounds up, half away from zero changes the voltage of the negative ties, truncation moves SATURATED from step 1 of limits to step 2, and a 34-bit rounding sum flips the sign of step 4.
The bench run ``rounding`` runs the precision case and both ECO cases, in place of run ``precision`` in the ECO's design files.
With the frozen write-back, the ECO bench fails all 12 runs, and its run ``rounding`` misses the eight tie rows that round up and the flags of limits steps 1 and 2.

Accuracy of the ECO
~~~~~~~~~~~~~~~~~~~

We measured as in section Accuracy, with five seeds of 2,000 steps, using ``model/reference.py --steps 2000 --seeds 1 2 3 4 5`` for truncation and the same script in ``build/eco/src/model`` for rounding.

==============  ======================  ======================  ========================  ========================
After           max abs(Z - Z_exact)    max abs(Z - Z_exact)    max relative voltage      max relative voltage
                truncated               rounded                 error, truncated          error, rounded
==============  ======================  ======================  ========================  ========================
first update    15 LSB                  15 LSB
200 steps       18,142 LSB              11,983 LSB              5.7e-5                    4.6e-5
2,000 steps     135,124 LSB             123,477 LSB             5.7e-4                    5.1e-4
==============  ======================  ======================  ========================  ========================

Rounding lowers the worst error of Z by 34% after 200 steps and by 9% after 2,000 steps, and the worst relative voltage error from 5.7e-4 to 5.1e-4.
The mean error does not improve (``eco/accuracy.py`` with ``--model model`` and ``--model build/eco/src/model``, 2,000 steps, seeds 1 to 5).
With truncation the mean of Z - Z_exact changes sign between seeds and stays within 810 LSB, and with rounding it is positive in every seed and reaches 9,388 LSB.
The -0.5 LSB of each truncating write-back had offset a positive bias from the rest of the update, where the mantissas of Q and w (``norm``) and the row scaling (``align``) are formed towards minus infinity.
Two model tests fail on the ECO's model and are kept as misses: ``test_ports_keep_small_correction`` (port two 4.4 LSB from exact, against about 4.2 LSB) and ``test_long_run_error_bound`` (12,350 LSB after 300 steps, against 12,000).
