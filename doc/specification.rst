.. ==========================================================================
.. specification.rst
.. Architecture, floorplan and timing of the RMU
.. ==========================================================================

==============================
Amberjack-RMU Specification
==============================

1 Design
========

The RMU is the redundant-execution matching unit of an automotive zonal
controller on sky130hd. Each of its ``NUM_CHANNELS`` channels pairs a fast
application core on clk_a with a slower checker core on clk_b that reruns the
same task. Both intakes fold the retired stores of each checkpoint interval
into a CRC-64 signature. The signatures cross into clk_fab with their store
count and interval number, and the two records of each interval are compared
there. Stores that the fast core marks external are kept in an SRAM hold
buffer and are written out on a 64-bit AXI4 write master only after both
signatures of their interval have matched. A mismatch drops the channel's
unverified writes and rolls the channel back. An AHB-Lite slave gives setup,
counters and a fault log.

The ports, registers, resets and clock stop as seen from outside are
specified in the Amberjack-RMU Interface (doc/interface.rst), and this
document does not repeat them. The symbols N, P and R are used as there.

The block is one hardened level named ``rmu`` and is implemented flat. Its
main figures are given in the following table. Cell counts and areas are
estimates until the first synthesis.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Channels                        ``NUM_CHANNELS`` = 4, accepted 2 to 5
Clocks                          clk_fab 100 MHz, clk_a 120 MHz, clk_b 60 MHz,
                                mutually asynchronous
Memories                        10 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
Cells (estimate)                92,500 at N = 4, set to about 82,000 by N
Held writes in and out          one each a clk_fab cycle
Verdicts                        one every two clk_fab cycles
Release latency                 5 clk_fab cycles, limit 8
Outstanding AXI4 writes         32
Outline                         L shape, first outline 5.250 mm2
==============================  ==============================================

2 Units
=======

The design consists of the units below. Estimates are synthesized cells on
sky130hd. Per-channel units are instantiated N times in generate loops by
the top module ``rmu``.

====================  ==================  ===========  ========  ==================================================
Unit                  Clock               Per channel  Estimate  Function
====================  ==================  ===========  ========  ==================================================
``rmu_fast_intake``   clk_a               yes          11,000    two stores a beat, 216-bit and 108-bit folds,
                                                                 interval close, beat split, held-write copy
``rmu_check_intake``  clk_b               yes          4,500     one store a beat, 108-bit fold, interval close
``rmu_fast_cdc``      clk_a to clk_fab    yes          2,500     ordered crossing of held writes and fast records
``rmu_check_cdc``     clk_b to clk_fab    yes          1,000     crossing of checker records
``rmu_ring``          clk_fab             no           3,000     record arbitration, two signature rings,
                                                                 valid bits, bypass
``rmu_compare``       clk_fab             no           1,500     verdict pipeline, failed flags, rollback
                                                                 sequencing
``rmu_hold``          clk_fab             no           3,000     hold partitions, write arbitration, drop on
                                                                 rollback
``rmu_release``       clk_fab             no           2,500     release of verified writes, AXI4 write master
``rmu_regs``          ungated clk_fab     no           4,000     AHB-Lite slave, counters, fault log, interrupt
``rmu_clkrst``        all                 no           500       root clock gates, reset synchronizers, stop
                                                                 handshakes
====================  ==================  ===========  ========  ==================================================

The fab side also keeps about 500 cells of state a channel (partition
pointers, counters, epochs). A channel thus comes to about 19,500 cells and
the shared logic to about 14,500, so N channels give 19,500 N + 14,500
cells, 92,500 at N = 4 against the 82,000 planned. The first synthesis counts
the cells per module, and ``NUM_CHANNELS`` is then set, within its range, to
the value nearest 82,000. Note that on these estimates alone the rule would
choose N = 3 (73,000 cells), so the measured counts decide.

SRAMs, clock gates and synchronizers are reached only through the wrappers
``rmu_sram``, ``rmu_clock_gate``, ``rmu_sync`` and ``rmu_reset_sync``.

3 Data Path
===========

3.1 Intakes and signature folds
-------------------------------

A fast beat carries up to two stores and a checker beat one. Each store is
hashed as the 108-bit message of interface section 3.1, so a two-store beat
folds 216 bits and a one-store beat 108 bits. The fast intake therefore has
both a 216-bit and a 108-bit fold, and the checker intake has the 108-bit
fold only.

A fold of k message bits is linear in the state S and the message M, so it is
computed as ``S' = A(k) S ^ B(k) M``. The matrices are evaluated at
elaboration from the ECMA-182 polynomial. The fold is split into two
registered stages:

1. Stage 1 computes the message term ``B(216) M`` and ``B(108) M`` from the
   registered beat and registers both with the beat's store count.
2. Stage 2 computes ``A(k) S`` for the beat's k, adds the registered message
   term and loads the state. On a close the result becomes the record's
   signature and the state loads ``0xFFFFFFFFFFFFFFFF`` in the same edge, so
   the next beat folds from the start value in the next cycle.

Stage 2 is the only loop, and it holds no more than six XOR levels and a
multiplexer, so one beat is folded every clk_a cycle. The pipeline adds one
clk_a cycle to the record, which is outside the release latency.

The sizes of the XOR trees follow from the polynomial. The table gives, for
each term, the number of inputs that one state bit is the XOR of, and the
XOR2 count before sharing.

===============================  ===============  ==========  ============
Term                             Inputs per bit   XOR2        XOR2 before
                                 (mean / most)    levels      sharing
===============================  ===============  ==========  ============
single stage, 216 bits           141.8 / 169      8           9,014
single stage, 108 bits           87.2 / 111       7           5,514
stage 1, ``B(216) M``            109.9 / 132      8           6,972
stage 1, ``B(108) M``            54.7 / 68        7           3,438
stage 2, ``A(216) S`` + term     32.9 / 39        6           2,042
stage 2, ``A(108) S`` + term     33.4 / 44        6           2,076
===============================  ===============  ==========  ============

The budget of each stage at the slow corner is shown below. An XOR2 level is
taken as 0.55 ns (``xor2_1`` gives about 0.45 ns at 0.22 ns input slew and
9 fF in the ss_100C_1v60 Liberty, plus wire). All figures are estimates until
placed timing.

==========================  ============  ========  ========
Part (ns)                   Single stage  Stage 1   Stage 2
==========================  ============  ========  ========
clock to Q                  0.80          0.80      0.80
input fan-out buffers       0.50          0.50      0.30
XOR levels                  4.40          4.40      3.30
216 / 108 multiplexer       0.90          --        0.90
setup                       0.20          0.20      0.20
setup uncertainty           0.25          0.25      0.25
total                       7.05          6.15      5.75
with 5% late derate         7.40          6.46      6.04
margin against 8.333        0.93          1.87      2.29
==========================  ============  ========  ========

A single stage would leave less than 1 ns for the wires of a tree that spans
a 350 um band, so both folds use the two stages.

3.2 Close, auto-close and beat split
------------------------------------

An interval closes on a beat's close flag or by itself right after its P-th
external store (interface section 3.2). Both intakes count external stores
and close on exactly the same store, so the two records of an interval always
hold the same stores.

When the P-th external store is in slot 0 of a fast beat whose slot 1 also
holds a store, the intake splits the beat. Slot 0 is folded alone (108 bits)
and closes the interval, and slot 1 is folded alone one cycle later as the
first store of the next interval, which also takes the beat's close flag.
Slot 1 is moved into slot 0 of the beat register for that cycle, so only
slot 0 feeds the 108-bit term, and the intake holds ready low for the cycle. An interval therefore never needs more
than its whole partition, and a fast core whose partition is nearly full
cannot deadlock waiting for room for a two-store beat.

An intake enters a beat only when its crossing has room for all the entries
that the beat can produce. A split beat with its close flag set produces the
most, two held writes and two records, so ready is high only when the crossing
and the intake's own queue have room for four entries, the credit is at least
two and the ring bound allows two closes.

3.3 Crossings
-------------

Every crossing into clk_fab is an asynchronous FIFO with Gray-coded pointers
and two-flop synchronizers (``rmu_sync``). The write side updates its Gray
pointer in the same edge as it writes the entry. The fast side of each channel
has one FIFO that carries held writes and records in program order, so a
record reaches the ring only after every held write of its interval is in the
hold buffer. The checker side has one record FIFO a channel.

The fast crossing entry is 130 bits wide, as shown in the following table.

===========  =================================================
Bits         Field
===========  =================================================
129          epoch
128          kind, 0 for a held write, 1 for a record
127:0        payload, held write or record below
===========  =================================================

The two payloads are laid out as follows. The checker entry is 97 bits, the
epoch in bit 96 above a record payload in bits 95:0.

===========  ========================  ===========  ========================
Held write   Field                     Record       Field
===========  ========================  ===========  ========================
31:0         address                   63:0         signature
95:32        data                      79:64        store count
103:96       strobes                   95:80        interval number
107:104      attributes                127:96       0
111:108      0
127:112      interval number
===========  ========================  ===========  ========================

The fast FIFO has 8 entries and the checker FIFO 4. A pointer takes about
three cycles of the reading clock to cross and three of the writing clock to
return. For the fast FIFO this round trip is 3 x 10 + 3 x 8.333 = 55 ns, in
which clk_fab can take 5.5 entries, so 8 entries sustain one entry a clk_fab
cycle from a single channel. For the checker FIFO the round trip is
3 x 10 + 3 x 16.667 = 80 ns, so 4 entries carry one record every 20 ns a
channel, which is the whole verdict rate of one record every second clk_fab
cycle.

The paths back from clk_fab are listed below. Each is a Gray-coded count that
moves by at most one a clk_fab cycle, a four-phase level, or a payload held
stable while a level is high.

==================  =====  ===============  ==========================================
Signal              Bits   Kind             Use
==================  =====  ===============  ==========================================
``rel_seq``         10     Gray count       hold release sequence, to clk_a
``verified``        16     Gray count       V, to clk_a and clk_b, for the ring bound
``rb_req``          1      level            rollback request, to both intakes
``rb_ack``          1      level            rollback acknowledge, from each intake
``rb_epoch``        1      stable payload   epoch to load
``rb_interval``     16     stable payload   restart interval number
``rb_wseq``         10     stable payload   restart hold write sequence, clk_a only
==================  =====  ===============  ==========================================

Note that V moves by more than one only when a RESTART value is captured
(section 3.6). Every entry that the intakes send from that point until the end
of the rollback is discarded, so a sample of ``verified`` taken during the jump
does no harm.

Each channel counts its held writes modulo 1024. The intake's write sequence
``wseq`` is the number of held writes it has issued and the release sequence
``rel_seq`` the number released. The intake's credit is

    credit = P - ((wseq - rel_seq) mod 1024)

The modulus 1024 is at least 2P for every N (2P = 512 at N = 2), so the
occupancy is never ambiguous. For example, at P = 128 with ``wseq`` = 20 and
``rel_seq`` = 1000 the occupancy is (20 - 1000) mod 1024 = 44 and the credit
84. The intake sees ``rel_seq`` two or three clk_a cycles late, which only
understates the credit. A drop on rollback never moves ``rel_seq``. The
restart ``wseq`` travels with the request instead, and the intake loads it.

3.4 Rings, compare and release
------------------------------

Each side has a ring of three SRAMs (96 bits by 512), split into N
partitions of R slots. A slot counter per channel and side wraps at R, and
the rollback sets both counters of the channel to the slot after that of the
last verified interval, so the two records of an interval meet at one slot.
Valid bits are flip-flops (1,024 in all). Interval numbers are compared only
as ``(a - b) mod 65536``. An intake may close interval n only while
``(n - V) mod 65536`` is less than R, so no more than R - 1 unverified
intervals of a channel are in a ring.

The arbiter takes one record a cycle from the eight FIFOs by round robin and,
in the same cycle, one held write from another fast FIFO. The first record of
an interval is written to its ring on port 0. The second reads its partner
from the other ring on port 1 and is compared with it. The SRAM gives read
data after the falling edge, and the data is registered at the next rising
edge. A bypass of the last two records written covers a partner written in one
of the two previous cycles. Two records make one verdict, so the rate is one
verdict every two cycles.

The pipeline of an interval whose second record is granted in cycle 0 is given
in the following table. Each row is the work of its cycle, and what it
registers is loaded at the rising edge that ends the cycle.

=====  =================================================================
Cycle  Stage
=====  =================================================================
0      second record granted into the ring stage, partner address on
       port 1
1      partner data registered, or taken from the bypass
2      compare registered, verdict and V updated, failed flag set on a
       mismatch
3      verdict trace registered, release arbiter selects the channel,
       hold read issued on port 1
4      hold data registered into the AXI4 output registers
5      ``axi_awvalid`` and ``axi_wvalid`` high at the ports
=====  =================================================================

The release latency without contention is therefore 5 cycles against the
limit of 8, a margin of 3 cycles. The verdict trace shows the verdict in
cycle 4 (one cycle after the compare registers). The testbench takes the
latency as the cycle of the first ``axi_awvalid`` of the interval's writes
less the cycle of its verdict on the trace, plus 4.

A verdict is a match when both records agree and the number is V + 1, and a
match sets V. A mismatch sets the channel's failed flag in the edge that
registers the compare. While the flag is set every record of the channel in
cycles 0 to 2 is cancelled (no ring write, valid bit, verdict or V update),
and the release arbiter does not select the channel. The flag is loaded by
the same edge as the verdict, so no release selection ever acts on a
mismatched interval, and release of the channel is blocked from the cycle in
which its compare registers. Writes already selected before that edge belong
to earlier matched intervals and complete.

3.5 Hold buffer and AXI4
------------------------

The hold buffer is four SRAMs (128 bits by 512) split into N partitions of P
entries. Held writes enter on port 0 and leave on port 1, one each a cycle.
The partition sizes are given in the following table.

===  =========  =========  ==============  ================
N    P = R      Unused     2P (at most     Cells, estimate
                slots      1024)
===  =========  =========  ==============  ================
2    256        0          512             53,500
3    170        2          340             73,000
4    128        0          256             92,500
5    102        2          204             112,000
===  =========  =========  ==============  ================

The release logic never reads an SRAM word to learn an entry's interval. A
flip-flop per hold entry (512 in all) marks the last held write of its
interval and is set when the fast record arrives behind it. Each channel
counts its matched intervals whose writes are not yet all released, and it
releases while that count is nonzero, so an unverified write is never read.
Writes of a channel leave in order. Writes of different channels are chosen
by round robin.

Each released write is one single-beat INCR burst with AW and W presented
together and ``axi_awid`` set to the channel. A write takes an outstanding
slot when it is selected in cycle 3. With the B latency L counted in clk_fab
cycles from the AW handshake (cycle 5 without backpressure) to the B handshake,
the response is registered at the port in cycle 5 + L and frees the slot at
the end of cycle 6 + L, so a slot is held for L + 4 cycles. One write a cycle
therefore needs L + 4 slots, and 32 slots keep the full rate up to L = 28
cycles. A longer latency lowers the rate and is not an error. The assumption
is stated in the integration notes.

A rollback drops every entry of the channel above the verified interval. The
hold write pointer of the channel is set back to the restart sequence, and
entries still in the crossing arrive with the old epoch and are discarded.
Verified entries stay and are released after the rollback.

3.6 Rollback
------------

A rollback of a channel has one of three causes: a mismatch, a RESTART write,
or a reset of any one domain, which rolls back every channel. It runs in the
following steps.

1. The cause sets the channel's failed flag. A mismatch sets it in the edge
   that registers the compare, a RESTART write when the write is taken, and a
   clk_a or clk_b reset in each cycle in which clk_fab sees
   ``a_rst_in_fab_n`` or ``b_rst_in_fab_n`` low. The flag cancels
   every record of the channel in the pipeline and stops its release. After
   ``rst_fab_n`` every failed flag is set from the first cycle after release.
2. Once the pipeline holds no record of the channel (at most three cycles, and
   for a reset cause not before the report has risen), the restart values are
   captured: the epoch is toggled, the restart interval is V + 1 or the
   RESTART value, and the restart ``wseq`` is the sequence just after the last
   held write of interval V. A RESTART value X sets V to X - 1, so the next
   match is X. Because no record remains, V cannot move after the capture.
3. The channel's ring entries and hold entries above V are invalidated, and
   its slot counters and hold write pointer are set to the restart values.
4. ``rb_req`` rises with the captured values held stable.
5. Each intake clears its signature and count, loads the values, writes its
   last entry and raises ``rb_ack``. The fab side keeps popping the channel's
   crossings and discards every entry while the flag is set.
6. When both acknowledgements are high and each crossing has shown no entry for
   two cycles after its acknowledge rose, ``rb_req`` falls and the failed flag
   clears. The intakes lower their rollback outputs and resume at the restart
   interval.

A reset cause that arrives during a rollback joins it. The side of the
crossing that was reset lowers its acknowledge, and step 6 waits for a new one.
An intake leaves its own reset in the rollback state and waits for a request,
so its interval number and epoch always come from clk_fab. After
``rst_fab_n`` the epoch is 0 and V is 65535, so the first rollback loads epoch
1 and interval 0.

Every cause must set the failed flag, a reset as much as a mismatch. Suppose
V = 10, the fast
record of 11 is in its ring and the checker record of 11 is in cycle 1 when
clk_fab sees a clk_a reset. If the reset did not set the failed flag, 11 would
match in cycle 2, V would become 11 and its writes would be released, while the
captured restart interval 11 makes both cores rerun 11. Interval 11 would get a
second verdict, and the restart ``wseq`` would lie behind ``rel_seq``. The
pipeline model checks this ordering (section 9.3).

4 Memories
==========

All ten memories are ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind
``rmu_sram``, clocked by gated clk_fab on both ports. Port 0 only writes and
port 1 only reads. Each is 683.1 by 416.54 um, which is 0.2845 mm2, so the ten
take 2.845 mm2. The kit has a typical Liberty view only, so every figure that
rests on the SRAM timing or power is an estimate.

The memory groups are shown below.

==============  =====  ================  =================  ================
Group           Count  Organization      Port 0             Port 1
==============  =====  ================  =================  ================
fast ring       3      96 bits by 512    first record       partner read
checker ring    3      96 bits by 512    first record       partner read
hold buffer     4      128 bits by 512   held write         release read
==============  =====  ================  =================  ================

The pin sides of the macro in R0, read from its LEF, are given in the
following table.

==========  ==================================================  ===============
Edge        Pins                                                Layer
==========  ==================================================  ===============
south       ``din0``, ``wmask0``, ``addr0[1:0]``, ``dout0``,    met4
            ``addr1[8:7]``
west        ``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``        met3
north       ``dout1``, ``addr1[1:0]``, ``clk1``                 met4
east        ``csb1``, ``addr1[6:2]``                            met3
==========  ==================================================  ===============

Note that port 1 has pins on three edges. Its clock and two address bits sit on
the north edge near the east end, and two address bits on the south edge near
the east end, so the channel at the east short edge must reach both long edges.

The supplies are met4 stripes along both short edges and met3 stripes along
both long edges, and met1 to met4 are obstructed over the whole macro. Every
SRAM is therefore placed unrotated, in R0 or MX, where the horizontal met5
straps cross its met4 stripes. A rotated SRAM would have its stripes parallel
to met5 and lose its supply connection. MX swaps the two long edges, which lets
the read ports of two rows face one logic row.

5 Clocking, Reset and Clock Stop
================================

5.1 Clocks
----------

The three clocks are mutually asynchronous. They are shown in the following
table.

===========  ==========  ============  ================================================
Clock        Period      Scan shift    Domain
===========  ==========  ============  ================================================
clk_fab      10.000 ns   40.000 ns     rings, compare, hold, release, AXI4, AHB-Lite,
                                       all ten SRAMs
clk_a        8.333 ns    40.000 ns     fast intakes, write sides of the fast crossings
clk_b        16.667 ns   40.000 ns     checker intakes, write sides of the checker
                                       crossings
===========  ==========  ============  ================================================

Each domain has one root clock gate, a ``sky130_fd_sc_hd__sdlclkp_4`` in
``rmu_clock_gate``, with its test enable tied to ``test_mode``. The AHB-Lite
front end of ``rmu_regs`` and the stop logic run on the ungated clk_fab, so
the slave answers while clk_fab is stopped.

5.2 Reset synchronizers
-----------------------

Each reset asserts asynchronously. Its release passes a two-flop
``rmu_reset_sync`` on the gated clock of its domain and then a buffered reset
tree, and it must meet recovery and removal at every reset pin so that release
reaches the whole domain in one cycle. Only control registers take the
asynchronous reset, and datapath registers are qualified by valid bits, to keep
the reset trees small.

A reset is reported to another domain by a ``rmu_reset_sync`` clocked in that
domain whose clear is the raw reset port. Assertion therefore clears the report
at once, without a clock. clk_a and clk_b share no crossing, so each of them
sees only the clk_fab reset, and a reset of either reaches the other through
the rollback. The reset synchronizers are listed below.

====================  ==============  ===================================================
Output                Clock           Resets
====================  ==============  ===================================================
``fab_rst_n``         gated clk_fab   fab units
``fab_root_rst_n``    clk_fab         AHB-Lite front end, clk_fab stop logic
``a_rst_n``           gated clk_a     fast intakes and fast crossing write sides, with
                                      ``fab_rst_in_a_n``
``b_rst_n``           gated clk_b     checker intakes and checker crossing write sides,
                                      with ``fab_rst_in_b_n``
``a_rst_in_fab_n``    gated clk_fab   fab sides of the fast crossings, with ``fab_rst_n``,
                                      and the rollback of every channel
``b_rst_in_fab_n``    gated clk_fab   fab sides of the checker crossings, with
                                      ``fab_rst_n``, and the rollback of every channel
``fab_rst_in_a_n``    gated clk_a     fast intakes and write sides, with ``a_rst_n``
``fab_rst_in_b_n``    gated clk_b     checker intakes and write sides, with ``b_rst_n``
====================  ==============  ===================================================

The stop logic of clk_a and clk_b has a reset synchronizer of its own on the
ungated clock. The minimum reset lengths and what each reset does at the ports
are given in interface section 4. Two periods of the domain's clock cover the
release of its synchronizer, which is all that must run after assertion.

5.3 Clock stop
--------------

Each domain runs a stop handshake on its ungated clock. The synchronized
request moves the domain from run to drain. While draining the domain accepts
no new transfer and finishes what it has accepted, and when it is idle the
gate closes and the acknowledge rises. When the request falls the gate opens,
the acknowledge falls and the domain runs. A reset returns the stop logic to
run with the gate open at once. The idle conditions are given in the
following table.

==========  ================================================================
Domain      Idle when
==========  ================================================================
clk_a       no accepted store, write or record is still to be written to the
            crossing, and no rollback request is seen but not acknowledged
clk_b       the same for the checker intakes
clk_fab     no record, write or release is in a pipeline and no AW or W is
            valid on AXI4
==========  ================================================================

Draining never waits on another clock, because an intake accepts a beat only
when its crossing has room for all of it. Any combination of stopped domains
is therefore legal. The port behaviour is given in interface section 5.

5.4 Scan
--------

Eight chains are stitched after placement, chains 0 to 3 on clk_fab, 4 to 6 on
clk_a and 7 on clk_b. Each chain stays in one domain, and no chain ends on the
first flop of a synchronizer. In shift mode ``test_mode`` opens the clock gates
and holds every synchronized reset inactive, and all three clock ports run at
25 MHz. Chain lengths follow from the netlist at stitching.

6 Floorplan
===========

6.1 Outline
-----------

The outline is an L, the bounding box less its top-right quarter, where the
clock and reset controller sits at the inner corner. The origin is the
bounding box's lower-left corner. Utilization is the standard-cell area (taps,
fill and decap aside) over the L's core area less the macro area, and the
target is 55%.

With 1.05 mm2 of final cells (estimate, 92,500 cells at about 11.4 um2
including buffers and clock trees), 55% gives

    L = 1.05 / 0.55 + 2.845 = 1.909 + 2.845 = 4.754 mm2,

in which the SRAMs take 60% of the core.

The first outline is the smallest data-flow packing below of unrotated SRAMs
with 40 um channels (w = 683.1 um, h = 416.54 um, c = 40 um). The floorplan
script computes it from the SRAM LEF and these settings, and the figures below
follow.

=====================  ===================================  ===========
Size                   Arithmetic                           Value
=====================  ===================================  ===========
fast band              setting                              350.0 um
checker band           setting                              150.0 um
ring block width       2w + 3c                              1,486.2 um
ring block height      3h + 4c                              1,409.6 um
hold block width       2w + 3c                              1,486.2 um
hold block height      2h + 3c                              953.1 um
west leg width         350 + 1,486.2                        1,836.2 um
lower leg height       hold block height                    953.1 um
bounding box           2 x 1,836.2 by 2 x 953.1             3,672.4 x 1,906.2 um
bounding box area      3.6724 x 1.9062                      7.000 mm2
L area                 0.75 x 7.000                         5.250 mm2
core less macros       5.250 - 2.845                        2.405 mm2
utilization            1.05 / 2.405                         43.7%
=====================  ===================================  ===========

The west leg is 1,836.2 um wide and 1,906.2 um tall, and the lower leg
3,672.4 um wide and 953.1 um tall. The first outline misses 55%. An L of
4.754 mm2 with the same proportions would have legs 1,747 um wide, less than
the 1,836.2 um that the fast band and two ring columns need. The 55% outline
for the measured cell area becomes a goal at RTL freeze, and closure works
toward it with denser arrangements (logic in wide channels, narrower bands,
macro blocks shared between legs). This is the floorplan's main risk.

6.2 Bands and macro groups
--------------------------

The floorplan follows the data flow. The regions of the first outline and
the cells planned for them are given in the following table.

=========================  ===================================  ==========  ===========
Region                     Place (um)                           Free area   Cells,
                                                                (mm2)       estimate
=========================  ===================================  ==========  ===========
fast band                  x 0 to 350, full height              0.667       54,000
checker band               x 350 to 1,836.2, y 0 to 150         0.223       22,000
ring block rows            x 350 to 1,836.2, y 150 to 1,906.2   0.903       7,000
hold block channels        x 1,836.2 to 3,322.4, lower leg      0.278       3,000
east band                  x 3,322.4 to 3,672.4, lower leg      0.334       6,500
=========================  ===================================  ==========  ===========

The six ring SRAMs form two columns of three in the west leg, the fast ring
next to the fast band and the checker ring next to the notch edge. The rows
alternate R0, MX and R0 from the south, so the first two rows share one read
row and the third reads into the row at the top edge. The 346.5 um of height
that the block leaves in the leg goes to the two read rows, which hold the
arbiter, the bypass and the compare stage between the two rings.

The hold block is two by two next to the AXI4 edge, with its lower row in R0
and its upper row in MX. The two read ports face the middle channel toward
the release logic in the east band, and the write ports face the outer
channels.

Note that the bands are narrower than their logic. At 55% the fast band holds
about 0.37 mm2 of cells against about 0.62 mm2 for the fast intakes and the
write sides of their crossings, and the checker band about 0.12 mm2 against
0.25 mm2. The rest of both is placed in the ring block rows next to them,
which at 55% hold 0.50 mm2 against about 0.45 mm2 planned there in all.

6.3 Pins
--------

Port names begin with the prefix of their interface, and the locked limits
match these prefixes. The pins of each edge at N = 4 are shown below. Pins on
the west and east edges are on met3, and pins on the south edge on met4.

=====================  =====================  =======  ===========  ===========
Prefix                 Edge                   Pins     Edge length  Mean pitch
=====================  =====================  =======  ===========  ===========
``fast_``              west                   888      1,906.2 um   2.15 um
``chk_``               south, x 350 to        452      1,486.2 um   3.29 um
                       1,836.2
``axi_``, ``ahb_``,    east of the lower leg  273      953.1 um     3.49 um
``fab_``
``clk_``, ``rst_``,    notch edges, within    12       --           --
``stop_``              100 um of the corner
``scan_``,             notch edges            18       --           --
``test_mode``
=====================  =====================  =======  ===========  ===========

Each fast channel has 222 pins and takes one quarter of the west edge, with
channel 0 at the south, and each checker channel 113 pins of the south edge,
with channel 0 at the west. The clk_a group enters on the vertical notch edge
and the clk_fab and clk_b groups on the horizontal one.

6.4 Clock and reset trunks
--------------------------

Every clock and reset root starts at the inner corner (1,836.2, 953.1). The
far corners of both legs are 1,836.2 + 953.1 = 2,789 um away in Manhattan
distance, the fast band 2,614 um and the checker band 2,364 um. Each domain
therefore gets a designed trunk of placed buffers on met4 and met5 with a
non-default rule (double width and spacing), running along the centre line of
each leg that it serves, and the tree builder works below the trunk taps. The
clk_a reset tree shares the west band with the fold trees and follows the clk_a
trunk. The insertion estimates are given in section 7.5.

7 Timing
========

7.1 Corners and derates
-----------------------

Setup is timed at ss_100C_1v60 with maximum RC and hold at ff_n40C_1v95 with
minimum RC. tt_025C_1v80 with nominal RC is the typical corner and is used for
power. Every corner takes 5% OCV on cells and nets, early and late, and 10% on
the SRAMs, whose only view is typical.

7.2 Clocks
----------

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps, as the
following table shows. Skew is held to 0.6 ns within each domain, and the
insertion delay to the caps below at the slow corner.

===========  =====  ==========  =================  ===========  =========
Clock        Mode   Period      Setup uncertainty  Hold         Insertion
                                                   uncertainty  cap
===========  =====  ==========  =================  ===========  =========
clk_fab      func   10.000 ns   0.30 ns            0.05 ns      4.5 ns
clk_a        func   8.333 ns    0.25 ns            0.05 ns      4.0 ns
clk_b        func   16.667 ns   0.50 ns            0.05 ns      4.0 ns
all three    shift  40.000 ns   1.20 ns            0.05 ns      as func
===========  =====  ==========  =================  ===========  =========

7.3 Port budgets
----------------

Every port is registered at the block edge. A budget is the part of the
period that is used outside the block, counted from the mean clock arrival at
the port registers, and the same figure applies to inputs and outputs. The
block's share is the period less the budget and the setup uncertainty, as
given below.

===================================  =========  ========  ===========
Ports                                Clock      Budget    Block share
===================================  =========  ========  ===========
``fast_``                            clk_a      3.75 ns   4.33 ns
``chk_``                             clk_b      6.7 ns    9.47 ns
``axi_``, ``ahb_``, ``fab_``         clk_fab    5.0 ns    4.70 ns
``scan_in``, ``scan_out``            shift      10.0 ns   28.8 ns
===================================  =========  ========  ===========

The fast share must hold the pin wire, at most one level of qualifying logic
and the setup of a register in the fast band, which is short because the band
lies along its pins. ``test_mode`` and ``scan_en`` are held at 0 by case
analysis in func mode and ``test_mode`` at 1 in shift mode.

7.4 Crossings and asynchronous inputs
-------------------------------------

No clock group and no blanket false path is used. Every path between two
clocks has a ``set_max_delay -ignore_clock_latency`` and a
``set_false_path -hold``. The bound is the shorter of the two periods, 8.333
ns between clk_a and clk_fab and 10.0 ns between clk_b and clk_fab, in both
modes. It keeps the bits of a Gray count within one period of its source, and
the data of a FIFO entry ahead of the pointer that announces it. The resets
and stop requests are asynchronous inputs, bounded in the same way to the
first flop that samples them by one period of its clock. A multicycle or false
path inside one clock needs a proof or a testbench assertion, and every
exception has its reason written beside it.

7.5 Internal budgets
--------------------

The internal budgets that the design rests on are worked below at the slow
corner. All are estimates until placed and routed timing gives them.

The SRAM read data is due 0.53 ns after the falling edge in the typical view,
0.58 ns with the 10% derate, so it arrives about 5.6 ns into the 10 ns cycle
and leaves about 3.9 ns for the wire, the bypass multiplexer, setup and
uncertainty. This figure rests on the typical-only SRAM model.

The clk_a reset release must reach every reset pin of the domain within one
cycle, as shown in the following table.

==================================  =========
Part                                ns
==================================  =========
period                              8.333
setup uncertainty                   -0.25
skew                                -0.60
synchronizer clock to Q             -0.70
recovery at the reset pin           -1.00
left for the reset tree             5.78
reset tree, as the clk_a trunk      3.0
margin                              2.8
==================================  =========

The clock insertion is estimated as the gate (0.35 ns), the trunk at about
0.25 ns a stage every 400 um, and four levels below the taps at 0.25 ns. For
clk_a this gives 0.35 + 7 x 0.25 + 1.0 = 3.1 ns against 4.0, and for clk_fab,
with the SRAM clock pins and the longer legs, about 3.4 ns against 4.5. The
project measures the insertion and skew of each domain after clock tree
synthesis.

8 Power
=======

The supplies are vccd1 and vssd1. The grid has met1 rails, vertical met4
straps between the macros and horizontal met5 straps across the whole block,
and met5 crosses the SRAMs to reach their met4 stripes. The met4 straps stop
at the SRAM keep-outs because met4 is obstructed over the macros. The met5
straps are the block's supply pins, and the chip grid joins them at the block
edge. The met4 stripes of an SRAM are 407 um long, so a met5 pitch of at
most 200 um for each supply puts at least two of its straps across them
wherever the SRAM lies. The pitch used is set by the drop limit.

The static IR drop is at most 3% on each rail, 54 mV at 1.80 V at the typical
corner, with each SRAM taken at 10 mW (100 mW for the ten) and the logic at
the power of the sustained workload. The SRAM figure is an estimate. The
logic power and the drop are planned figures of the first routed run.

9 Verification
==============

9.1 Testbench and reference model
---------------------------------

The top-level testbench (``tb/rmu_tb.sv``, top ``rmu_tb``) is self-checking
and is written from this specification and the interface, independently of
the RTL. The reference model ``model/rmu_model.py`` is written
from the same documents and gives the expected signatures, verdicts and
released writes of the generated cases, which are kept in ``tests/cases``.
The bench checks at the ports only, with a watchdog in every run, and every
run ends with ``BENCH PASS`` or ``BENCH FAIL``. The whole set of runs stays
under 40 seconds. The testbench judges no output before reset has acted,
because gate-level runs start from random and all-ones states.

The bench checks these rules in every run:

* no verdict is lost or repeated on the trace, and V on the trace only
  advances by one on a match,
* every AXI4 write is a verified store of its channel, in order, and no write
  of an interval at or after a mismatch leaves before the rollback,
* HELD never exceeds P and returns to 0 when the channel is idle,
* no port accepts a transfer while the logic behind it is in reset or stopped.

9.2 Test plan
-------------

The runs of the testbench and the findings of the design review that each
covers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it does
     - Covers
   * - ``test=workload``
     - Sustained traffic on every channel with B latencies from 1 to 28
       cycles, including a phase in which one channel releases alone. Prints
       ``FIGURE hold_in_permille``, ``hold_out_permille``,
       ``verdict_permille`` and ``release_latency_cycles``, and gives the
       activity for power.
     - DR-6, DR-7
   * - ``test=mismatch``
     - Back-to-back checker records n and n + 1 with a corrupted fast n,
       mismatches under AXI4 backpressure, the fault log and its interrupt.
     - DR-2, DR-5
   * - ``test=wrap``
     - A RESTART near 65535 and intervals that cross the wrap, with a
       mismatch on the first interval after it.
     - DR-1
   * - ``test=autoclose``
     - Intervals that cross P at odd offsets with internal and external
       slot 1 stores, split beats with and without close, a watchdog on
       ready.
     - DR-3
   * - ``test=reset_a``
     - rst_a_n alone in mid-traffic after an odd number of mismatches, with
       a full partition, and a beat offered in the first cycle after release.
     - DR-4, DR-5
   * - ``test=reset_b``
     - rst_b_n alone in mid-traffic after an odd number of mismatches, a beat
       in the first cycle after release.
     - DR-4
   * - ``test=reset_fab``
     - rst_fab_n alone in mid-traffic, an AHB-Lite access in the first cycle
       after release, restart of every channel at interval 0.
     - DR-4
   * - ``test=reset_race``
     - A clk_a reset, and then a clk_b reset, timed against each cycle of the
       compare pipeline of interval V + 1, the records in every order.
     - DR-11
   * - ``test=reset_sweep``
     - Each reset at its minimum length, alone and together, from a random
       start, stepped through every cycle of a transfer between clocks.
     - DR-4, DR-5
   * - ``test=stop``
     - Stop and restart of clk_a and clk_b mid-workload, with and without
       reset, every combination of stopped domains, and AHB-Lite ERROR
       responses while clk_fab is stopped.
     - stop and restart result
   * - ``test=registers``
     - The register map, the requests that meet on one register
       (interface section 6.3), RESTART during a rollback, and AXI4 error
       responses.
     - registers

The bench cannot override parameters, so the project's own regression
(``make regress``) repeats ``test=autoclose``, ``test=mismatch`` and
``test=workload`` at ``NUM_CHANNELS`` 3 and 5 (DR-3). The release rule is
also held by an assertion in ``rmu_release`` that no released write belongs
to an interval past V in serial order (DR-1, DR-6).

9.3 Protocol models
-------------------

The crossing and rollback protocol is model-checked before its RTL is written,
in two Murphi models that ``make model`` runs outside CI:

* ``model/rmu_messages.m`` holds the intakes, crossings, the rollback request
  and acknowledge, and resets and stops as events. A message that a state does
  not expect is an error. It covers DR-4 and DR-5.
* ``model/rmu_pipeline.m`` follows the ring, bypass, compare and release
  pipeline of section 3.4 cycle by cycle, with its tables and only the stalls
  and bypasses stated here, and a reset report or RESTART as an event in any
  cycle. It covers DR-2 and DR-11.

Both check ownership, data, order and deadlock at the smallest size at which
requests collide. Their sizes, what they leave out, what their writer had to
decide and what they find are given in the Amberjack-RMU Protocol Models
(doc/protocol_models.rst). Each counterexample becomes a testbench case.

9.4 Mutants and coverage
------------------------

Mutant runs start with the first landing whose testbench passes, and every
survivor is answered with a better test. Line and branch coverage is held
from RTL freeze on. Both are measured by the sign-off command.

9.5 Checks of the project
-------------------------

The project's own scripts cover what the sign-off command does not measure:

* a scan shift simulation through every chain,
* a four-state simulation in which no control output is unknown after reset,
* utilization, skew and insertion delay of each domain,
* the placed-design rules (pin sides, macro orientation R0 or MX, keep-outs,
  chains and routing layers met1 to met5).

Recovery and removal at every reset pin, which give the reset release
result, are checked by the sign-off timing. The design is flat, so no timing
across a hierarchy is needed. The covering runs of each finding and their
status are kept in the runs records.

10 Sign-off
===========

Sign-off is the installed ``signoff`` command. Its configuration
``signoff/rmu.toml`` includes the locked ``signoff/rmu.limits.toml``, which
holds the corners, the clock and port limits, the drop limit and the
workload goals, and which the project does not edit. The modes are ``func``
(``constraints/rmu_func.sdc``) and ``shift`` (``constraints/rmu_shift.sdc``),
and the corners ss_100C_1v60 (slow), tt_025C_1v80 (typical) and ff_n40C_1v95
(fast).

CI runs ``signoff run signoff/rmu.toml --only lock,design,bench`` on every
landing, with mutants from the first landing whose testbench passes and
coverage from RTL freeze, and ``signoff run signoff/rmu.toml --early`` on the
placed database. ``make signoff`` rebuilds the block from a clean checkout to
GDS and runs the whole command and the checks of section 9.5. The design is
signed off when that run gives SIGNOFF PASS and those checks pass. Until then
each miss stands in ``signoff/pending`` with its figure.
