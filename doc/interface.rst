gaida-nsu interface
===================

This document gives what is seen at the ports and registers of ``nsu_top`` and ``nsu_partition``.
The arithmetic and the step behaviour are in the gaida-nsu specification.

Top ports
---------

==============  ====  =====  =====  ========  ==================================================
Port            Dir   Width  Edge   Clock     Use
==============  ====  =====  =====  ========  ==================================================
clk             in    1      west             main clock, 140 MHz in func, 25 MHz in shift
rst_n           in    1      west             main reset, active low, asynchronous assertion
inj_valid       in    1      west   clk       injection beat valid
inj_load        in    1      west   clk       beat is an inverse entry (1) or a current (0)
inj_data        in    32     west   clk       entry, or current (23:0) with column index (28:24)
inj_ready       out   1      west   clk       beat accepted when valid and ready are both high
gate_state      in    64     west   clk       gate word of the step
gate_strobe     in    1      west   clk       step request, sampled in each cycle
volt_valid      out   1      east   clk       voltage beat valid, no backpressure
volt_data       out   48     east   clk       v[2m] (23:0) and v[2m + 1] (47:24) of beat m
clk_csr         in    1      north            register-port clock, 25 MHz, asynchronous to clk
rst_csr_n       in    1      north            register-port reset, active low
csr_req         in    1      north  clk_csr   request, four-phase handshake
csr_write       in    1      north  clk_csr   write (1) or read (0)
csr_addr        in    8      north  clk_csr   register address
csr_wdata       in    32     north  clk_csr   write data
csr_ack         out   1      north  clk_csr   acknowledge
csr_rdata       out   32     north  clk_csr   read data, valid while csr_ack is high
scan_en         in    1      south            scan shift enable, 0 in func
scan_mode       in    1      south            scan mode, 0 in func
scan_in         in    16     south  clk       chain inputs (15 is on clk_csr)
scan_out        out   16     south  clk       chain outputs (15 is on clk_csr)
==============  ====  =====  =====  ========  ==================================================

Chains 0 to 11 run through the partitions (chains 3p to 3p + 2 through ``u_partition``\ p).
Chains 12 to 14 hold the top's clk flops and chain 15 its clk_csr flops.
Every chain is shorter than 1,600 flops.

Injection stream
~~~~~~~~~~~~~~~~

A beat is transferred on a rising edge of clk where ``inj_valid`` and ``inj_ready`` are both high.
The source must hold a beat until it is transferred.
``inj_ready`` is a register output and does not depend on the beat offered.

A beat with ``inj_load`` clear is a current.
The currents of consecutive steps form blocks of 32 beats, current j of a block carrying j in bits 28:24.
Bits 31:29 are ignored.
The blocks are claimed by strobes in order, as the specification describes, and a block may arrive before or after its strobe.
Up to 34 current beats, one block in the current FIFO and two beats in the input stage, are taken ahead of the strobes that claim them.
``inj_ready`` then stays low until the FIFO has room, and a load behind them waits too.

A beat with ``inj_load`` set is an inverse entry.
A load is 1,024 such beats, entry Z[n][j] in beat 32n + j.
Current beats may come between the beats of a load.
They enter the current FIFO in stream order, and the load goes on.
While the FIFO is full, such a beat waits at the head of the stream and the load waits behind it, until a strobe, which is dropped during the load, claims the block in the FIFO and has it discarded.
The load waits at the head of the stream while a step runs, and beats behind it wait too.

Gate state and strobe
~~~~~~~~~~~~~~~~~~~~~

``gate_state`` is sampled with ``gate_strobe``.
Each cycle in which ``gate_strobe`` is high is one strobe, so a strobe is normally a single-cycle pulse.
A strobe starts a step when CONTROL.RUN is set and no step and no load is running.
Otherwise it is dropped, and its block of currents is discarded.

Voltage stream
~~~~~~~~~~~~~~

A step that solves sends 16 beats, m = 0 to 15 in order, each with ``volt_valid`` high for one cycle.
The beats of one step need not be consecutive.
An aborted step sends none.
The step time is counted from the clock edge that samples the strobe to the edge that samples the last beat, and is at most 544 cycles.
A new strobe is accepted from the cycle after the last beat, so strobes 544 cycles apart are all accepted.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake on clk_csr.

#. The host raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` valid, and holds them.
#. The port makes the access in the clk domain and raises ``csr_ack``. For a read, ``csr_rdata`` is valid while ``csr_ack`` is high.
#. The host lowers ``csr_req``.
#. The port lowers ``csr_ack``. The host may then raise the next request.

The port takes a request only when its previous handshake has returned to idle on both sides.
An access takes a few cycles of each clock, and a descriptor access can wait for the step's own reads of the descriptor SRAM.
With the nominal clocks, ``csr_ack`` rises on the third clk_csr edge after the edge that samples ``csr_req`` (later for a descriptor access that waits, and on the fourth for a request that the first clk_csr edge after ``rst_n`` rises samples), and it falls on the first edge that samples ``csr_req`` low.
A held descriptor write (section Descriptor) keeps ``csr_ack`` low until the step ends.
``csr_rdata`` is not defined for a write.

Registers
---------

Addresses are word addresses.
Every register is 32 bits wide, and undefined bits read as 0.

=========  ===========  ======  =====================================================================
Address    Name         Access  Contents
=========  ===========  ======  =====================================================================
0x00-0x7F  DESCRIPTOR   rw      descriptor d = address 6:1, half = address 0 (0 low, 1 high)
0x80       CONTROL      rw      RUN (0)
0x81       STATUS       rw1c    sticky flags (6:0), BUSY (8), LOADING (9)
0x82       SCALE        rw      voltage shift (4:0)
0x83       BASE_LO      rw      base gate state, bits 31:0 (staged)
0x84       BASE_HI      rw      base gate state, bits 63:32 (commits both halves)
0x85       ENABLE_LO    rw      switch enables 31:0
0x86       ENABLE_HI    rw      switch enables 63:32
0x87       STATE_LO     ro      gate state that Z represents, bits 31:0
0x88       STATE_HI     ro      gate state that Z represents, bits 63:32
0x89       STEPS        ro      number of steps started, modulo 2^32
=========  ===========  ======  =====================================================================

Other addresses read as 0 and ignore writes.
Every register resets to 0.
A write of BASE_LO goes to a staging register, and a write of BASE_HI sets the base state to the new high half and the staged low half together.
A read of BASE_LO or BASE_HI returns the committed base state, not the staging register, so a BASE_LO write is not seen in a read until BASE_HI has been written.
The staged half is kept after the commit.

Descriptor
~~~~~~~~~~

======  =======  ================================================
Half    Bits     Field
======  =======  ================================================
low     31:0     r, reciprocal conductance step, 1 to 2^31 - 1
high    4:0      node a
high    9:5      node b
high    10       b is ground
high    31:11    kept as written, unused
======  =======  ================================================

A write of the low half goes to a single staging register.
A write of the high half writes the staged low half and the new high half together, unless it is refused (specification, section Descriptor writes).
A read returns the half of the stored word, not the staging register.
The descriptor SRAM is not reset, so a descriptor must be written before its switch is enabled.

The staging register is shared by all 64 descriptors, resets to 0 and is kept after a high write.
A high write therefore needs a low write after every reset of the clk domain, or it is refused because the staged r is 0.
A refused write is acknowledged like any other write.
Only a high write can be held, and ENABLE accesses never wait.

STATUS
~~~~~~

=====  ==========  =====================================================
Bit    Name        Set when
=====  ==========  =====================================================
0      DEFERRED    a step found more than two enabled toggles
1      OVERRUN     a strobe arrived while a step or a load was running
2      INDEX       a current beat carried the wrong column index
3      SINGULAR    the determinant check of a step failed
4      SATURATED   a value saturated in a lane or in the top
5      REFUSED     a descriptor write was refused
6      ABORTED     a step ended without voltages because of a waiting load
8      BUSY        a step is running (read only)
9      LOADING     a load is running (read only)
=====  ==========  =====================================================

Bits 6:0 are sticky and are cleared by writing 1 to them.
A bit set and cleared in the same cycle stays set.
Writes to BUSY and LOADING are ignored, and bit 7 and bits 31:10 read as 0.

The clk side makes a register access at the third clk edge after the clk_csr edge that samples ``csr_req``, or later for a descriptor access that waits (section Register port).
A write takes effect at that edge, and a read returns the values from before it.
STATUS, STATE and STEPS change at the edges below, counted as in the specification's cycle table from the edge that samples the strobe (edge 0) of a step with one or two events.
The load's start and the end of a step are defined in the specification (sections Load and Phases of a step).

==========  ==========================================================================================
Value       Changes at
==========  ==========================================================================================
BUSY        edge 1 (rises) and the edge that ends the step (falls)
LOADING     the load's start (rises) and the second edge after the one that transfers the last load
            beat (falls)
STATE       edge 351 of a step that applies its events, as SWAP is sent, and the edge after the one
            that transfers the last load beat
STEPS       edge 2
DEFERRED    edge 3
OVERRUN     two edges after the edge that samples the dropped strobe
INDEX       two edges after the edge that transfers the beat, or later while the current FIFO is full
SINGULAR    edge 75
SATURATED   edge 30 for a clamp of M in the top. A lane's flag comes with the next beat that its
            partition returns and is set at an edge from 24 to 52 for the gather, and otherwise at
            edge 496 + 4p for partition p, where ``volt_valid`` rises with pair 4p.
REFUSED     the edge at which the clk side makes the write, or for a held write the edge after the step
            ends
ABORTED     the edge after the aborted step ends, edge 353 at the earliest
==========  ==========================================================================================

Accesses that meet
~~~~~~~~~~~~~~~~~~

==================================================================  ===========================================================
Meeting                                                             Outcome
==================================================================  ===========================================================
Descriptor access and the step's descriptor reads                   the step reads first, the access waits
Descriptor high write and a running step's pick                     held until the step ends, then checked against STATE
Held descriptor write and a strobe sampled by its step's last edge  the write is checked and made first, and the new step reads
                                                                    the new word (the old one if the write is refused)
Descriptor high write and a switch on in STATE                      refused, REFUSED set, word unchanged
ENABLE write and a strobe                                           the strobe uses the value before the write's clk cycle
SCALE write and a step                                              the step uses the value at its strobe
BASE_HI write and a load                                            the load's last beat copies the value at that cycle
CONTROL.RUN cleared during a step                                   the step finishes, later strobes are dropped
STATUS clear and a new flag in one cycle                            the flag stays set
Strobe and the first beat of a load                                 the strobe wins if the edge before the load's start samples
                                                                    it, and the load waits for the step to end (specification,
                                                                    section Load)
Strobe during a load                                                dropped, OVERRUN set, from the load's start to the edge after
                                                                    the one that transfers the last load beat (specification,
                                                                    section Load)
Load beat at the stream head while a step needs currents            the step is aborted without voltages, ABORTED set, the load
                                                                    starts
==================================================================  ===========================================================

Resets
~~~~~~

No port accepts a transfer while the logic behind it is in reset.
``inj_ready``, ``volt_valid`` and ``csr_ack`` are low during their domain's reset.
The effect of each reset alone and the minimum reset lengths are in the specification, section Resets.

Partition ports
---------------

==============  ====  =====  ===================================================
Port            Dir   Width  Use
==============  ====  =====  ===================================================
clk             in    1      main clock
rst_n           in    1      reset from the top's reset register beside the pin, active low
partition_id    in    2      tied at the top to the instance number
bcast_valid     in    1      command valid
bcast_command   in    4      op code (specification, section Partition commands)
bcast_index     in    10     command index
bcast_data      in    64     command data
ret_valid       out   1      return beat valid
ret_data        out   64     row of C or voltage pair
ret_flags       out   4      lane saturation flags (1:0), partition_id (3:2)
scan_en         in    1      scan shift enable
scan_in         in    3      chain inputs
scan_out        out   3      chain outputs
==============  ====  =====  ===================================================

Every input and output is registered at the partition's pins.
No combinational path crosses the boundary.
