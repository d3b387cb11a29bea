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
specified in the Amberjack-RMU Interface, and this document does not repeat
them. The symbols N, P and R are used as there.

The block is one hardened level named ``rmu`` and is implemented flat. Its
main figures are given in the following table, with the run that measured
each. Figures that rest on the SRAM's typical-only model are estimates.

==============================  ============================================  ====================
Item                            Value                                         Source
==============================  ============================================  ====================
Channels                        ``NUM_CHANNELS`` = 3 (P = R = 170),           first synthesis
                                accepted 2 to 5
Clocks                          clk_fab 100 MHz, clk_a 120 MHz, clk_b 60      --
                                MHz, mutually asynchronous
Memories                        10 x ``sky130_sram_2kbyte_1rw1r_32x512_8``    --
Cells                           84,952 at the first synthesis, 90,475 in      synthesis
                                the latest netlist (commit 20eeb7f)
Held writes in and out          1000 and 1000 per 1,000 clk_fab cycles        testbench, workload
Verdicts                        500 per 1,000 clk_fab cycles                  testbench, workload
Release latency                 6 cycles, limit 8                             testbench, workload
Outstanding AXI4 writes         32                                            --
Outline                         L, box 4,122.52 x 1,893.12 um, 7.804 mm2      floorplan
Utilization                     35.5% (route-04), goal 55%                    routed layout
==============================  ============================================  ====================

2 Units
=======

The design consists of the units below. Per-channel units are instantiated N
times in generate loops by the top module ``rmu``. The following table gives
the plan's estimate of each unit against the count of the first synthesis,
which was run at N = 4 (runs/synth_cells.rst). Both are synthesized cells per
instance on sky130hd, and the SRAMs are counted inside the ring and the hold
buffer.

====================  ==================  =======  ========  ==========  ==================================================
Unit                  Clock               Per      Plan      First       Function
                                          channel  estimate  synthesis
====================  ==================  =======  ========  ==========  ==================================================
``rmu_fast_intake``   clk_a               yes      11,000    15,415      two stores a beat, 216-bit and 108-bit folds,
                                                                         interval close, beat split, held-write copy
``rmu_check_intake``  clk_b               yes      4,500     4,023       one store a beat, 108-bit fold, interval close
``rmu_fast_cdc``      clk_a to clk_fab    yes      2,500     1,330       ordered crossing of held writes and fast records
``rmu_check_cdc``     clk_b to clk_fab    yes      1,000     554         crossing of checker records
``rmu_ring``          clk_fab             no       3,000     10,523      record arbitration, two signature rings,
                                                                         validity windows, bypass
``rmu_compare``       clk_fab             no       1,500     1,785       verdict pipeline, failed flags, rollback
                                                                         sequencing
``rmu_hold``          clk_fab             no       3,000     9,516       hold partitions, release boundary, drop on
                                                                         rollback
``rmu_release``       clk_fab             no       2,500     1,138       release arbiter, AXI4 write master
``rmu_regs``          ungated clk_fab     no       4,000     3,611       AHB-Lite slave, counters, fault log, interrupt
``rmu_clkrst``        all                 no       500       163         root clock gates, reset synchronizers, stop
                                                                         handshakes
``rmu``               --                  no       --        915         own logic of the top module
====================  ==================  =======  ========  ==========  ==================================================

At N = 4 the first synthesis gave 112,938 cells against the 92,500 estimated
and the 82,000 planned. The fast intake is 40% over its estimate, and the ring
and the hold buffer are about three times theirs. ``NUM_CHANNELS`` is set to
the accepted value whose total comes nearest 82,000. The totals of the same
RTL and script at each value are given below.

=================  ===========  ===========
``NUM_CHANNELS``   Cells        Registers
=================  ===========  ===========
2                  61,408       11,710
3                  84,952       15,903
4                  112,938      20,092
5                  139,551      24,283
=================  ===========  ===========

Three channels give P = R = floor(512 / 3) = 170, which leaves two slots of
each 512-entry SRAM group unused. The timing changes made to the RTL since then
have brought the latest netlist at three channels (commit 20eeb7f) to 90,475
cells and 17,380 registers. No per-module count of that netlist is recorded.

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
the fast band, so both folds use the two stages.

3.2 Intake pipeline, close and beat split
-----------------------------------------

An accepted beat reaches its crossing three cycles of its own clock later,
through the two fold stages and a staging FIFO (8 entries on the fast side).
The staging FIFO holds the entries of a beat in program order: slot 0 write,
record of a split, slot 1 write, record.

An interval closes on a beat's close flag or by itself right after its P-th
external store (interface section 3.2). Both intakes count external stores
and close on exactly the same store, so the two records of an interval always
hold the same stores. Stage 1 finds the store that closes an interval by
itself, and the auto-close marker of its slot is registered from the stage 1
flags in the same edge that moves the beat into stage 2. The marker therefore
rises one cycle after the transfer and is held low for a beat that a rollback
drops.

When the P-th external store is in slot 0 of a fast beat whose slot 1 also
holds a store, the intake splits the beat in the same cycle. Slot 0 is folded
alone (108 bits) and closes the interval. Slot 1 becomes the first store of
the next interval, which also takes the beat's close flag. Its signature is
formed from the start value with the 216-bit message term in which slot 0 is
zeroed, which equals the 108-bit term of slot 1, so no extra cycle or matrix
is needed. An interval therefore never needs more than its whole partition.

Ready is a register decided a cycle ahead, so it reserves room for two beats,
the one that may be taken at this edge and the next. Crossing room is counted
exactly. Hold credit and the ring bound are registered from the counters of
the cycle before, so they reserve one beat more. This is why ready may fall
early, by the margins that interface sections 3.2 and 3.3 give.

The credit rule has one exception. While every write that the partition holds
belongs to the open interval (``rel_seq`` equals the sequence at which that
interval opened), beats are accepted whatever the credit, because the interval
will close at its P-th external store. Without the exception an open interval
with P - 1 writes could never close. A write beyond the partition can then
only be the slot 1 write of a split beat. It is parked at the head of the
staging FIFO, behind the record that closed the previous interval, until a
release frees a slot. A parked write waits on a release and never on the
crossing, so it does not hold off a clock stop.

3.3 Crossings
-------------

Every crossing into clk_fab is an asynchronous FIFO with Gray-coded pointers
and two-flop synchronizers (``rmu_sync``). The write side updates its Gray
pointer in the same edge as it writes the entry. The write pointer takes a
third register in clk_fab, for the reset case given in section 5.2. The read side holds its head entry in a
register, so the arbiters behind it start from flops, and a slot is freed when
its entry moves into the head. The fast side of each channel has
one FIFO that carries held writes and records in program order, so a record
reaches the ring only after every held write of its interval is in the hold
buffer. The checker side has one record FIFO a channel.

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

The fast FIFO has 8 entries and the checker FIFO 4. The write pointer takes
about four clk_fab cycles to cross and the read pointer three cycles of the
writing clock to return, and the head register adds one clk_fab cycle. For the
fast FIFO the round trip is 5 x 10 + 3 x 8.333 = 75 ns, in which clk_fab can
take 7.5 entries, so 8 entries sustain one entry a clk_fab cycle from a single
channel. For the checker FIFO it is 5 x 10 + 3 x 16.667 = 100 ns, so 4
entries carry one record every 25 ns a channel. The verdict rate needs one checker
record every 20 ns over all channels, which three channels cover. The
workload run measured the full rates (section 9.2).

The paths back from clk_fab are listed below. Each is a Gray-coded count that
moves by at most one a clk_fab cycle, a four-phase level, or a payload held
stable while a level is high. The Gray registers of ``verified`` reset to the
code of 0xFFFF, the reset value of V. The clk_a side decodes ``verified`` in
two registered bytes, and the extra cycle of lag only makes the ring bound
more conservative.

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
occupancy is never ambiguous. For example, at P = 170 with ``wseq`` = 20 and
``rel_seq`` = 1000 the occupancy is (20 - 1000) mod 1024 = 44 and the credit
126. The intake sees ``rel_seq`` three or four clk_a cycles late, which only
understates the credit. The last of these cycles is a register at the intake's
input, which ends the wire from the crossing before the credit compare. It
delays the credit that a release returns by one clk_a cycle and leaves the
release rate that the credit follows unchanged, so the workload run still
measures ``hold_in_permille`` 1000 (section 9.2). A drop on rollback never moves ``rel_seq``. The
restart ``wseq`` travels with the request instead, and the intake loads it.

3.4 Rings and compare
---------------------

Each side has a ring of three SRAMs (96 bits by 512), split into N partitions
of R slots. Each channel keeps a fast and a checker slot counter, which wrap
at R, and a signed count of the fast records ahead of the checker records.
There are no valid bits. A record whose side is behind, by the sign of the
count, is the second of its interval, and reads its partner from the other
ring at its own slot counter. Any other record is the first and is written to
its own ring at its slot counter. The valid slots of a partition are therefore
the window that starts at the lagging side's counter and is as long as the
count, in the leading side's ring.

The counters and the count move at the edge that pops the record from its
crossing. A rollback empties the window by setting both counters to the base
of the partition and the count to 0, since every record left in the ring then
belongs to a verified or a dropped interval. One flip-flop per fast slot (512
in all) records whether the interval had held writes, because the 96-bit ring
word is full.

Interval numbers are compared only as ``(a - b) mod 65536``. An intake may
close interval n only while ``(n - V) mod 65536`` is less than R, so at most
R - 1 intervals of a channel are closed and unverified. The count therefore
never exceeds R - 1, and the leading side never writes the slot that the
lagging side will read next.

The arbiter takes one record a cycle from the six crossing heads by round
robin and, in the same cycle, one held write from another fast crossing.
Entries of a channel in rollback are popped and discarded in parallel,
outside the arbiters. The SRAM gives read data after the falling edge. A
bypass of the last two ring writes covers a partner written in one of the two
previous cycles. Two records make one verdict, so the rate is one verdict
every two cycles.

The pipeline of an interval whose second record is popped at edge E is given
in the following table. Cycle 0 is the cycle after E, and what a cycle
registers is loaded at the rising edge that ends it.

=====  =================================================================
Cycle  Stage
=====  =================================================================
0      ring stage: partner address on port 1 and bypass compare (a first
       record is written on port 0 instead), fast record marks the last
       held write of its interval
1      partner data from the SRAM or the bypass registered
2      compare, verdict, V and failed flag registered
3      release arbiter selects the channel, hold read address registered,
       verdict trace and fault port registered
4      hold read on port 1
5      hold data registered
6      write taken into the AW and W output registers
=====  =================================================================

``axi_awvalid`` and ``axi_wvalid`` thus rise at the seventh edge after E.
The ring takes the second record at the first of these edges, the one that
ends cycle 0, so the latency from the record entering its ring to AWVALID is
six cycles, against the limit of 8. The testbench measures this latency at
the ports, as the cycle of the interval's first AW handshake less the cycle
of its verdict on the trace, plus 3. The trace verdict is registered at the
fourth edge after E, and both events are seen one edge after they rise.

Cycle 4 was added after the RTL freeze. In signoff-07 the selection of
cycle 3 drove the hold SRAMs' read address over 2 mm of wire in the same
cycle, and the registered address moves that wire into a cycle of its own
(section 6.2). The selection itself is unchanged and still reads the failed
flags, so the blocking rule below holds as before.

A verdict is a match when both records agree and the number is V + 1, and a
match sets V. A mismatch sets the channel's failed flag in the edge that
registers the compare. While the flag is set every record of the channel in
cycles 0 to 2 is cancelled (no ring write, mark, verdict or V update), and the
release arbiter does not select the channel. The flag is loaded by the same
edge as the verdict, so release of the channel is blocked from the cycle in
which its compare registers. Writes already selected before that edge belong
to earlier matched intervals and complete through cycles 4 to 6, which only
carry a selection already made. An assertion in
``rtl/rmu_release_select_checks.sv`` holds that no channel is selected in a
cycle in which its failed flag is set, and every testbench run carries it.

The ``fab_fault`` port is driven from a copy of the failed flags registered
one cycle later, next to its pin. Driven from the flags themselves, the port
budget pulled them to the east edge, and the compare path from the ring
records crossed the die twice (-3.29 ns in signoff-03). Nothing inside the
block reads the copy.

3.5 Hold buffer and release
---------------------------

The hold buffer is four SRAMs (128 bits by 512) split into N partitions of P
entries. Held writes enter on port 0 and leave on port 1, one each a cycle.
Each partition has a write, a boundary and a release pointer, each a
sequence number modulo 1024 with its entry address.

The release logic never reads an SRAM word to learn an entry's interval, and
it compares no interval numbers. A flip-flop per hold entry (512 in all) marks
the last held write of its interval. It is cleared when the entry is written
and set when the interval's fast record passes cycle 0. A match of an
interval with held writes adds one to the channel's matched count. While the
count is nonzero, or a match arrives, the boundary walks one entry a cycle,
and the count falls by one as it passes each marked entry. The boundary thus
stops just after the last held write of V. The mark of the entry at the
boundary is kept in a register, looked up one entry ahead with the cycle's
mark writes forwarded, so the walk never waits on the lookup. An assertion in
``rmu_hold`` holds that register to the mark it copies.

The walk term, matched count nonzero or a match arriving, is formed from two
registers. The hold block keeps "count nonzero" in a flag of its own, loaded
from the count's next value, and an assertion holds the flag to the count.
The compare stage ORs the flag with its own match register when it waits for
the walk to stop before a capture (section 3.6). In signoff-07 the capture
waited on the count itself, formed 2.1 mm away from the compare stage by the
hold pointers, and that loop was the worst path (-3.237 ns).

A channel may release while its failed flag is clear and either its release
pointer differs from the boundary or a walk is under way, in which case the
entry at the boundary belongs to a matched interval. Writes of a channel leave
in order, and writes of different channels are chosen by round robin. An
interval without held writes sets no mark and is not counted.

A selected write's entry address is registered in the hold block, and the
SRAMs read it in the next cycle. The release pointer moves at the selection,
so the credit that ``rel_seq`` returns counts the write as left from then on.
The entry is read two edges after it is freed, and it cannot be written
again sooner than the credit takes to cross to clk_a and a new held write to
cross back, about nine clk_fab cycles. The pipeline model
(``model/rmu_pipeline.m``) frees the entry at the data register and has no
read address stage, so it does not check this margin.

The released writes pass a four-entry output queue and a two-entry skid in
front of the AW and W output registers. A write is taken only while the skid
has room, which is known from registers, so ``axi_awready`` and
``axi_wready`` reach only the output registers and the skid. The arbiter
selects only while fewer than four writes are selected and not yet taken,
counting the skid, so at most five writes are out of the partitions and not
yet accepted on AW, one of them in the output registers. A write is counted
from its selection to its take, three cycles at full rate, so one write a
cycle is kept. The queue slot of a write taken in the last cycle is free
again, and a write read from the hold buffer always finds a free slot, which
an assertion in ``rtl/rmu_release_queue_checks.sv`` holds. Each released
write is one single-beat INCR burst with AW and W loaded together,
``axi_awid`` set to the channel and ``axi_awcache`` captured with the write.
A write counts as outstanding from its take in cycle 6 to the cycle after its
registered B response. With the B latency L counted in clk_fab cycles from the
AW handshake to the B handshake, a slot is held for L + 2 cycles after the
take. A write is taken only while fewer than 32 slots are held, so one write a
cycle is kept up to L = 29. A longer latency lowers the rate and is
not an error. A B response with nothing outstanding belongs to a write issued
before a reset and is ignored without counting an error. ``axi_bready`` falls
only after a clock stop has emptied AW and W.

A rollback moves the channel's write pointer back to the boundary, which drops
every entry above V. Entries still in the crossing carry the old epoch and are
discarded. Verified entries between the release pointer and the boundary stay
and are released after the rollback.

3.6 Rollback
------------

A rollback of a channel has one of three causes: a mismatch, a RESTART write,
or a reset of any one domain, which rolls back every channel. Each channel's
sequencer has the states RUN, FLUSH, REQUEST and RELEASE, and the failed flag
is set in every state but RUN (it equals STATUS bit 8 + c). A rollback runs in
the following steps.

1. The cause moves the channel from RUN to FLUSH and sets the failed flag. A
   mismatch does so in the edge that registers the compare and a RESTART write
   when the write is taken. A clk_a or clk_b reset report is resampled by an
   ``rmu_sync`` in clk_fab. While it is seen every channel leaves RUN, and no
   compare is judged. The flag cancels every record of the channel in the
   pipeline and stops its release. Entries of the channel at the crossing
   heads are popped and discarded in FLUSH and REQUEST.
2. FLUSH captures the restart values once no record or held write of the
   channel is in the ring stages, the boundary walk has stopped, no intake
   reset report is seen and both acknowledges are low. Capture toggles the
   epoch and takes the restart interval (V + 1, or the RESTART value X, which
   sets V to X - 1) and the restart ``wseq``, which is the boundary. Because
   no record remains, V cannot move after the capture. The walk can delay the
   capture by up to P cycles after a large matched interval.
3. In the edge of the capture the ring window is emptied and the hold write
   pointer is set to the boundary.
4. ``rb_req`` rises one cycle after the capture with the captured values held
   stable (REQUEST).
5. Each intake clears its signature and count, loads the values, writes its
   last entry and raises ``rb_ack``. In the edge of the load it also copies
   the restart interval into the register behind its restart port, which
   holds it until the next request.
6. When both acknowledges are high and each crossing has shown no entry for
   four cycles after its acknowledge rose, the channel moves to RELEASE and
   ``rb_req`` falls. The fourth cycle covers the write pointer's third
   register and the head register, which shows a late entry one cycle after
   its pointer arrives. Between the fall of the
   request and the fall of both acknowledges the channel's crossings are
   neither popped nor discarded.
7. When both acknowledges are low the channel returns to RUN, the failed flag
   clears and the intakes resume at the restart interval.

A reset report seen in REQUEST or RELEASE lets the handshake complete and then
sends the channel from RELEASE back to FLUSH for a further round. An intake
leaves its own reset in the rollback state and waits for a request, so its
interval number and epoch always come from clk_fab. After ``rst_fab_n`` every
sequencer starts in FLUSH with epoch 0 and V = 65535, and the failed flag is
set from the first edge after release, so the first rollback loads epoch 1
and interval 0.

Every cause must set the failed flag, a reset as much as a mismatch. Suppose
V = 10, the fast record of 11 is in its ring and the checker record of 11 is
in cycle 1 when clk_fab sees a clk_a reset. If the reset did not set the
failed flag, 11 would match in cycle 2, V would become 11 and its writes would
be released, while the captured restart interval 11 makes both cores rerun
11. Interval 11 would get a second verdict, and the restart ``wseq`` would lie
behind ``rel_seq``. The pipeline model checks this ordering, and the
reset_pipeline run sweeps the reset over the record's cycles (section 9).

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
SRAM is therefore placed unrotated, in R0, MX or MY, where the horizontal
met5 straps cross its met4 stripes. A rotated SRAM would have its stripes
parallel to met5 and lose its supply connection. MX swaps the two long edges,
which lets the write ports of the two hold rows face one channel, and MY swaps
the two short edges, which turns the checker ring's read port to the compare
gap (section 6.2).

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
``a_rst_in_fab_n``    gated clk_fab   only the second synchronizer below
``b_rst_in_fab_n``    gated clk_fab   only the second synchronizer below
``fab_rst_in_a_n``    gated clk_a     fast intakes and write sides, with ``a_rst_n``
``fab_rst_in_b_n``    gated clk_b     checker intakes and write sides, with ``b_rst_n``
====================  ==============  ===================================================

No clk_fab register is cleared by ``a_rst_in_fab_n`` or ``b_rst_in_fab_n``
directly. The record arbiter forms every channel's pop from all the crossing
heads, so a head cleared in the middle of a cycle would change, in that edge,
the pointers of other crossings, the ring, the hold buffer and the compare
state. Each report therefore passes a second two-flop synchronizer
(``u_other_in_fab_sync``) on the gated clk_fab, reset by ``fab_rst_n``. Its
outputs clear the read side of the channel's crossings (read pointer, Gray
pointer and head valid) synchronously and hold it clear until the report is
released, and they are the compare's view of the other domain's reset. The
read side is cleared at the third or fourth clk_fab edge after assertion, or
once clk_fab runs again when it is stopped.

The write side of a crossing can leave reset before that clear, while clk_fab
is stopped, and its synchronizer would then take a read pointer from before
the reset. Each crossing therefore runs a four-phase clear handshake of its
own, listed below. The write side counts no free entry (``wr_free`` 0) from
its reset until the handshake ends, so it never takes a read pointer that the
clear has not reached, and the intake cannot write into the crossing until
clk_fab has run again.

=====  ==========  ==========================================================
Step   Clock       Action
=====  ==========  ==========================================================
1      write       reset sets ``clear_request``
2      clk_fab     the synchronized request clears the read side while it is
                   high
3      clk_fab     ``clear_ack`` rises in the edge that clears the read
                   pointer
4      write       the synchronized acknowledge drops the request
5      clk_fab     the read side leaves its clear, and the acknowledge falls
6      write       the synchronized acknowledge is low, ``clear_done`` rises
                   and ``wr_free`` follows the read pointer
=====  ==========  ==========================================================

Waiting for the acknowledge to fall also lets an acknowledge left from an
earlier request run out before the write side trusts the pointer.

The intake's reset clears its crossing write pointer at the assertion, so the
synchronizer can take the pointer apart in that cycle. The write pointer
therefore passes a third register in clk_fab before the read side uses it.
A pointer taken apart at the first or second edge after the assertion reaches
the read side no earlier than the edge at which the clear holds, provided that
the assertion reaches the report's first stage less than one clk_fab period
after it reaches the write pointer. The compare's count of quiet cycles
after the rollback acknowledge allows for this register (section 3.6, step
6).

The clk_fab registers that send ``rel_seq`` and V to the intakes in Gray code
are reset by ``fab_rst_n`` alone, like the values they carry. Held at their
reset value through an intake reset, they would jump by many bits at its
release, in the same cycles as the rollback request reaches the intake.

Every register that a reset does not clear must take no value that the
reset's assertion changes within the cycle. The check ``make
reset-crossings`` lists each path from a register of one reset set into a
register, memory or macro input outside it, and passes only those that end
at the first stage of ``rmu_sync`` or ``rmu_reset_sync`` (section 9.5).

The stop logic of clk_a and clk_b has a reset synchronizer of its own on the
ungated clock. The minimum reset lengths and what each reset does at the ports
are given in interface section 4. Two periods of the domain's clock cover the
release of its synchronizer, which is all that must run after assertion.

5.3 Clock stop
--------------

Each domain runs a stop handshake on its ungated clock with the states RUN,
DRAIN, CLOSING, STOPPED and OPENING. The synchronized request moves the domain
to DRAIN and raises its ``stopping`` signal, after which the domain accepts no
new transfer and finishes what it has accepted. The gate stays open for at
least three cycles in DRAIN (five in clk_a and clk_b), which covers a beat or
a RESTART pulse that was already under way, and then closes once the domain
is idle. The acknowledge
rises one edge after the gate enable falls, so the gate latch holds the
closed state before the source clock may stop. When the request falls the
gate opens, and one edge later the acknowledge and ``stopping`` fall together.
A reset returns the stop logic to RUN with the gate open at once. The idle
conditions are given in the following table.

==========  ================================================================
Domain      Idle when
==========  ================================================================
clk_a       no accepted store, write or record is still to be written to the
            crossing, except a parked write (section 3.2), and no rollback
            request is seen but not acknowledged or about to be seen
clk_b       the same for the checker intakes
clk_fab     no record, write or release is in a pipeline, the output queue
            and skid are empty, no AW or W is valid on AXI4 and no channel
            captures its restart values in the cycle
==========  ================================================================

The intake domains' idle is cleared by a clk_fab reset, which their stop
logic does not take, so that logic samples it through a two-flop synchronizer
and sees it two cycles late. This is why they stay two cycles longer in
DRAIN. The fast intake registers its idle flag a cycle ahead, and a request
that its crossing will show at the next edge clears the flag. Once an intake
has shown idle while its domain is stopping, its crossing holds back the
rising or falling rollback request (``request_hold``) until ``stopping``
falls, so the intake stays idle up to the closing edge and the request waits
as for a stopped clock. A parked write whose slot is freed in the last cycle
before the gate closes can still go into the crossing at that edge, whole.

The compare's rollback event is a register on the gated clock, which the
register block counts on the ungated one. A capture in the last edge before
the gate closed would hold the event high through the stop and count it in
every cycle, so the clk_fab domain is not idle in a cycle in which a channel
captures.

Draining never waits on another clock, because an intake accepts a beat only
when its crossing has room for all of it, and a parked write waits on a
release only. Any combination of stopped domains is therefore legal. While
clk_fab is stopped, the AHB-Lite front end decides an ERROR response at the
address phase. The port behaviour is given in interface section 5.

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

The outline is an L: a bounding box less a notch at its top right, where the
clock and reset controller sits at the inner corner. The origin is the
bounding box's lower-left corner. The bounding box may cover at most 7.49 mm2,
the box that 55% utilization gives for the cell area of the first routed
layout. Utilization is the standard-cell area (taps, fill and decap aside)
over the L's core area less the macro area, and the goal is 55%.

The floorplan script derives the outline from the SRAM size and the band
settings of ``flow/config.mk``, as the following sums show (um, core margins
of 4.60 and 5.44 um included).

=================  ==================================================  ========
Dimension          Sum                                                 Value
=================  ==================================================  ========
box width          fast band 480 + fast column 683.10 + compare gap    4,122.52
                   240 + checker column 683.10 + crossing area 400 +
                   two hold SRAMs and their 60 um gap 1,426.20 +
                   release strip 200
box height         corridor 310 + three ring SRAMs and two 130 um      1,893.12
                   gaps (on the 6.9 um grid) + top margin 50
west leg width     up to the checker column + channel 140              2,236.06
lower leg height   two hold SRAMs and their 60 um gap + strips of      1,253.92
                   170 um to the south edge and to the notch
=================  ==================================================  ========

The box is 4,122.52 x 1,893.12 um (7.804 mm2), 4.2% over the bound, and the
L die 6.445 mm2 (core 6.383 mm2). The macros take 2.845 mm2, so the rows
offer 3.537 mm2, and utilization is 1.435 mm2 / 3.537 mm2 = 40.6% after
placement in run route-22, 1.527 mm2 / 3.537 mm2 = 43.2% routed in
route-29, 1.537 mm2 / 3.537 mm2 = 43.5% routed in route-34 and 1.538 mm2 /
3.537 mm2 = 43.5% routed in route-40 and route-43. With hold strips of 170 um
the L die is 6.599 mm2 (core 6.536 mm2), the rows offer 3.691 mm2, and
route-57 routed 1.628 mm2 of cells, 44.1%, and route-61 1.674 mm2, 45.4%. ``runs/place_outline.rst`` gives the
outlines that were tried within the bound. The narrowest, 4,032.36 x 1,852.32 um
(7.469 mm2), placed with global routing short by 2,573 tracks, but detailed
routing either stalled between 1,268 and 14,376 violations or, in route-16,
left 11 shorts that the router could not mend. The widths above took the
trial route at placement to 146 tracks of overflow, and detailed routing
converged to a few hundred violations, but neither route-21 nor route-22
ended clean. With repair buffers kept where repair put them and met5 open to
signals, route-28, route-29, route-33 to route-40 and route-43 routed clean in this box
(``runs/route_fences.rst``). A later floorplan held the clk_fab decision logic in
one region between ring columns set side by side (``runs/place_fabric.rst``).
Its global routes read clk_fab 0.69 ns short, against 3.52 ns on this floorplan
(grt-15), but
overflowed by 816 tracks, and none of four builds routed clean (route-46 to
route-49).
The following table gives why the goal of 55% is not reached.

=====================  ==========================================================
Limit                  Cause
=====================  ==========================================================
west leg >= 2,236 um   The fast band, two unrotated ring columns of 683 um, the
                       compare gap and the channel beside the checker column.
                       Narrower gaps overflowed global routing (place-24 to
                       place-30) or did not route in detail.
lower leg >= 1,254 um  Two hold SRAM rows of 416.54 um with strips on both
                       long sides, where their read data and the buses to the
                       east edge run. Strips of 30 um overflowed by 20,899
                       tracks (place-24), and strips of 130 um by up to 1,183
                       at the south strip's west end (grt-16, route-54).
notch                  At most (4,123 - 2,236) x (1,893 - 1,254) = 1.21 mm2
=====================  ==========================================================

At 55% the 1.435 mm2 of placed cells would need a core of 5.45 mm2, which
within this box means a notch of about 2.4 mm2, and within the bound of
7.49 mm2 one of about 2.0 mm2; the legs above leave room for neither. The
cell area is 47% more than synthesis gives (0.976 mm2): timing-driven
placement adds 37% as buffers and larger cells for the slew and load limits
on the long wires between the legs.

6.2 Bands and macro groups
--------------------------

The floorplan follows the data flow. The bands and channels are given in the
following table.

=============================  ============  ==============================================
Region                         Size          Place
=============================  ============  ==============================================
fast band                      480 um        along the west edge, with one fence a channel
                                             (400 um wide) beside that channel's pins
corridor under the rings       310 um        west leg, below the ring columns, with the
                                             checker band along the south edge; its top
                                             100 um is kept free in global placement
compare gap                    240 um        between the ring columns, with the compare
                                             region in its lower 900 um
channel east of the rings      140 um        between the checker column and the notch edge
crossing area                  400 um        between the checker column and the hold block
release strip                  200 um        between the hold block and the east edge
ring, hold spacing             130, 60 um    between SRAMs of a column and of the hold block
hold strips                    170 um        south and north of the hold block
=============================  ============  ==============================================

Each fast fence holds the intake of its channel and the clk_a registers of the
channel's crossings other than the FIFO words (the synchronizers and the
registers that decode them). Left free, those registers were placed by the
clk_fab logic in the lower leg, 2 mm from the intake that reads them. The
FIFO words stay outside the fences, because with them inside every entry bit
left the band on its own wire and the band's edge overflowed.

The six ring SRAMs form two columns of three that hang from the top of the
west leg, the fast ring next to the fast band and the checker ring beyond the
compare gap. The checker column is mirrored (MY), so that the read port of
both columns faces the gap: port 1's address pins lie on one short edge, and
in R0 the checker column turned them to the notch, whose mouth then
overflowed (place-28). The ring pipeline itself is left free, because it
serves both rings and the hold buffer: held in the gap with the compare stage
it took global routing from 2,331 to 17,525 tracks of overflow (place-31). The
hold block is two by two next to the release strip, with its lower row in MX
and its upper row in R0, so the write ports of all four meet in the middle
channel, whose west mouth faces the crossings. The read data leave at the
outer long edges. The SRAMs are placed as the following table shows
(lower-left corners in um).

==========================  ======  ========  ========
Instance                    Orient  x         y
==========================  ======  ========  ========
u_ring.g_ring[0].u_fast     R0      484.84    315.66
u_ring.g_ring[1].u_fast     R0      484.84    867.66
u_ring.g_ring[2].u_fast     R0      484.84    1419.66
u_ring.g_ring[0].u_check    MY      1408.06   315.66
u_ring.g_ring[1].u_check    MY      1408.06   867.66
u_ring.g_ring[2].u_check    MY      1408.06   1419.66
u_hold.g_bank[0].u_bank     MX      2491.36   177.66
u_hold.g_bank[1].u_bank     MX      3234.72   177.66
u_hold.g_bank[2].u_bank     R0      2491.36   660.66
u_hold.g_bank[3].u_bank     R0      3234.72   660.66
==========================  ======  ========  ========

Soft blockages keep global placement out of the gaps between SRAMs and out of
a 40 um margin round the mouths of the ring channels on the compare gap, and a
routing obstruction covers the notch on every layer. Without the margin the
compare region's cells crowded the west mouth of the checker column's lower
channel, and detailed routing ended at 77 to 101 violations there (route-53,
route-55). The clock and reset
controller is held in a 150 um square below the horizontal notch edge, next
to the inner corner. Every SRAM read-data pin drives a buffer placed at the
pin (``flow/sram_buffers.tcl``), so that the pin's own load stays near its
27.56 fF limit whatever the distance to the registers it feeds. On route-61
two pins of the hold block's SRAMs read 29.61 and 29.49 fF at ss_100C_1v60
(signoff-10).

6.3 Pins
--------

Port names begin with the prefix of their interface, and the locked limits
match these prefixes. The pins of each edge at N = 3, as placed in runs
route-57 and route-61, are shown below. Each group is spread evenly over its stretch, in
channel-major order.

=====================  ===================================  =====  =====  =======
Prefix                 Edge and stretch (um)                Layer  Pins   Pitch
=====================  ===================================  =====  =====  =======
``fast_``              west, y 20 to 1,873.12               met3   720    2.57 um
``chk_``               south, x 484.84 to 2,491.36          met2   390    5.14 um
``axi_``, ``ahb_``,    east of the lower leg, y 20 to       met3   272    4.46 um
``fab_``               1,233.92
``clk_``, ``rst_``,    horizontal notch edge, x 2,256.06    met2   12     5.00 um
``stop_``              to 2,316.06
``scan_``,             vertical notch edge, y 1,273.92      met3   18     5.00 um
``test_mode``          to 1,363.92
=====================  ===================================  =====  =====  =======

Each fast channel has 240 pins and takes one third of the west edge, with
channel 0 at the south, and each checker channel 130 pins of the south edge,
with channel 0 at the west.

6.4 Clock and reset trunks
--------------------------

Every clock and reset root starts at the inner corner of the L, which the
flow takes from the root gates and ports, never from coordinates. The clock
trees are built by the tree builder from each port, with leaf clusters of at
most 24 sinks and every level above the registers on met4 and met5 under a
wide rule. A designed trunk from the inner corner is the alternative
(``CTS_DESIGNED_TRUNK``), and its sizes are derived below.

The trunk is made of clkbuf_16 repeaters on met4, at twice its width and
spacing, and on met5 at its own width, since met5 at twice either found no
room between the supply straps. The following table gives the values used,
the wire resistance from the kit's sheet values, the wire capacitance from
trial routes with the kit's max rules and the cell from the ss_100C_1v60
Liberty.

=================================  ====================  =============================
Item                               Value                 Source
=================================  ====================  =============================
met4, 0.6 um wide                  0.078 ohm/um          0.047 ohm/sq
met5, 1.6 um wide                  0.018 ohm/um          0.0285 ohm/sq
trunk edge, vias included          0.06 to 0.14 ohm/um,  trial routes of cts-06
                                   0.17 to 0.23 fF/um
clkbuf_16 input                    7.9 fF                Liberty
clkbuf_16 drive                    1.03 kohm             delay slope, 0.18 to 0.79 pF
clkbuf_16 edge at 0.2 pF           0.33 ns               Liberty
=================================  ====================  =============================

The repeater spacing that minimizes delay per length is

    L = sqrt(2 R_drive C_in / (r c)) = sqrt(2 x 1030 x 7.9 fF / (0.1 ohm/um x 0.2 fF/um)) = 900 um.

Over 1,000 um the wire's own delay is 0.38 r c L^2 = 8 ps, so the stage is
set by the load that the repeater drives. At 1,000 um (0.2 pF) a stage takes
about 0.5 ns with a 0.33 ns edge, which keeps every trunk net inside the 0.5
ns transition limit. The spacing is therefore 1,000 um (``CTS_TRUNK_STEP``),
and the trunk splits four ways at the centre of each group of taps, with a
repeater at the branch point for each edge.

The farthest sink lies 2,295.86 + 1,033.60 = 3,329 um from the inner corner
on the present outline, and about 2,960 um on the smaller one. The farthest
tap, half a tap span (250 um) inside, needs four segments, and the short
edges below the second split add one stage, so the trunk is five stages from
the root gate to the farthest tap of clk_fab and clk_a, and four for clk_b.
The insertion budget of each domain at the slow corner is given in the
following table, from the stage delays of run cts-04.

==========================================  ========  ========  ========
Part (ns)                                   clk_fab   clk_a     clk_b
==========================================  ========  ========  ========
port, driving cell of the constraints       0.19      0.19      0.19
root buffer (none)                          0.00      0.00      0.00
root gate into four edge repeaters          0.51      0.51      0.51
trunk, 0.5 ns a stage                       2.50      2.50      2.00
tap                                         0.21      0.21      0.21
tap tree, upper level                       0.35      0.35      0.35
leaf                                        0.34      0.34      0.34
total                                       4.10      4.10      3.60
cap                                         4.50      4.00      4.00
==========================================  ========  ========  ========

clk_a has no room in this budget, and clk_fab has 0.40 ns for skew, which
the pads of the balance and the routed wires take up. Run cts-04 measured
5.36, 4.91 and 3.64 ns on trial routes, so the designed trunk is not the
flow's tree (``runs/clock_trunk.rst``).

The leaf cluster follows from the 150 ps limit at tt_025C_1v80 with nominal
RC. A clkbuf_16 leaf gives a 0.123 ns edge at 0.105 pF and 0.409 ns at 0.402
pF, so with 15 ps kept for the leaf wire it may drive 0.115 pF. A sink with
its share of leaf wire loads 8 fF in the fast band (23 sinks on 0.189 pF in
cts-08), which allows 14 sinks a clkbuf_16 leaf and 9 a clkbuf_8 leaf. The
flow's clusters of 24 left 1,268 pins over the limit at the tree step
(cts-08), and clusters of 20 within 80 um left 340 but added 0.7 ns of
insertion (cts-09).

The stage after routing evens out the routed trees toward 0.5 ns of skew and
0.2 ns of clock-pin slew at ss_100C_1v60 (about 150 ps at tt_025C_1v80), a
round that is kept only if routing ends clean. On route-33 it was kept, and
the clock pins over 150 ps at the typical corner fell from 392 (route-29) to
81. The tree builder's depth varies with the placement: route-29 got trees of
11 to 18 levels and route-33, whose placement differs only through the cell
LEF of section 6.5, 21 to 25, which set its insertion delays
(``runs/route_crossings.rst``).

The depth of route-33 followed from the skew bound given to the tree
builder (``CTS_MAX_SKEW``). The bound covers the builder's own skew and a
reserve for what legalizing and routing add, about 0.5 ns here. At 0.25 ns
the reserve took up the whole bound, and the builder balanced each tree to
no skew of its own with delay stages. At 0.4 ns, 0.6 ns or none it built the
same trees of 9 to 18 levels on that placement. The leaves are aimed at 150
ps of clock-pin slew at the slow corner (``CTS_MAX_SLEW``), the typical
corner's limit taken where edges are slowest, in place of the 182 ps that
the libraries give. On route-35's placement that aim took the clock pins
over 150 ps at tt_025C_1v80 from 448 to one and the skew of clk_fab from
1.012 to 0.643 ns (``runs/route_clock_bound.rst``).

A round of hold repair alone follows the clock round after routing where
that round has left a hold miss, kept only if routing ends clean and hold
gains. On route-38 it took the flow's worst hold from -0.010 to +0.016 ns,
but sign-off's own extraction read -0.016 ns at one scan data pin at that
corner, so the round is a guard, not a margin.

The release of each synchronized reset is rebuilt by ``flow/cts.tcl`` as a
buffer tree by location from the synchronizer or the gate behind it, traced
back through every non-inverting buffer that synthesis and repair put on its
net, so that each synchronizer drives one tree: loads in
clusters of at most 32 within 150 um, buf_12 stages every 300 um, on met3 and
met4. The tree's cells and nets are kept from later repairs, which had sized
its buffers down and put small slew buffers between its stages (recovery
-3.07 ns in signoff-02). As kept, the release reaches every reset pin of its
domain within one cycle, with recovery and removal met at every corner
(route-12).

Each node of such a tree stands at the centroid of the sinks below it, so a
sink far from the rest of its tree is reached by way of the tree's centre.
On route-40 the rd_valid registers of two fast crossings, 0.4 mm and 1.9 mm
from where their tree begins, were reached through about twenty buffers by
way of the centroid of its 57 loads, 1.8 mm west, and missed recovery by
0.607 ns (signoff-06). The last repair stage (section 6.5) therefore drives
each reset pin that misses recovery at the slow corner from the net into its
tree, over buf_12 repeaters of its own every 300 um on an L from that net's
driver, and removes the tree buffers that are left without a load. The
round is kept only if routing ends clean and each pin gains recovery with
removal met at every corner.

6.5 Routing
-----------

Signals are routed on met1 to met5, met5 between its supply straps. The kit's
cell LEF lists, for eighteen cells, an li1 port of a pin without the contact
that joins it to the pin's met1 bar in the cell layout (SET_B of sdfstp and
sdfsbp, RESET_B of dfrtp and sdfrtp, CLK of dlclkp_2). The router placed its
own contact on such a port 0.13 um from the hidden one, and the two merged
into a cut longer than rule ct.1_b allows (154 in signoff-04). The flow
therefore reads a run-time copy of the cell LEF, written by
``scripts/cell_lef.py``, in which each port lists the contacts that the cell
layout holds inside its li1 shapes.

The kit's technology LEF gives the router a minimum enclosed area on met1 and
met2 only (0.14 um2), while the design rules ask 0.2 um2 for a hole in met3
or met4 (m3.7, m4.7) and 0.14 um2 in met5 (m5.7). On route-40 the router
took one net down two met4 tracks 0.615 um apart, joined by a jog below a
via to met5, and left a hole of 0.315 x 0.56 um (0.176 um2) between them,
which sign-off's DRC found and the router did not. A last repair stage on
the routed design (``flow/mend.tcl``, ``make mend``) therefore reads the
routed DEF with ``scripts/metal_holes.py``, which merges each routing layer
and lists every hole under its rule's minimum with the one net whose wires
bound it, and fills each hole with a rectangle of that net. The stage reads
the design again after filling and stops if a hole is left, or if a hole is
bounded by more than one net, which a fill would short.

The same stage sizes up, one drive step at a time and at most three steps, the
drivers that the timer finds over their load limit on the extracted wires, and
routes again only their nets (eight on route-42); the repair of slew and load
together touched over a thousand nets (route-28, route-33). Registers keep
their size, since the one register over its limit on route-40 grew, found no
room beside it and was moved 265.7 um by the legalizer in the stage's first
trial (mend-01). The round is kept only if routing ends clean and fewer
drivers are over.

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
corner. They are estimates until routed timing with the clock trees gives
them.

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

The clock insertion budget is worked in section 6.4. The routed layout of
route-12, measured by ``scripts/clock_tree.tcl`` at ss_100C_1v60 on the
flow's extraction with the kit's max rules and via resistances, gives the
figures in the following table. Its tree stages take 0.4 to 0.7 ns each.

=========  ===========  ===========  ===========  ============
Domain     Min (ns)     Max (ns)     Skew (ns)    Limits (ns)
=========  ===========  ===========  ===========  ============
clk_fab    5.025        5.708        0.683        4.5, 0.6
clk_a      4.378        5.103        0.725        4.0, 0.6
clk_b      2.865        3.071        0.206        4.0, 0.6
=========  ===========  ===========  ===========  ============

7.6 Placed timing
-----------------

Timing at placement uses ideal clocks, scan flops, the root clock gates, 5%
OCV and the uncertainty of section 7.2 at ss_100C_1v60. The placed targets
are those of the locked limits. The two runs of the present floorplan gave the
following worst slacks in ns.

=========  ========  ===========  ===========  ===========  ==========================================
Clock      Target    place-20     place-21     place-22     Worst path in place-22
                     (d94a198)    (f26bd43)    (c81ba5e)
=========  ========  ===========  ===========  ===========  ==========================================
clk_fab    -0.50     -0.670       -0.677       +0.589       ``u_ring.stage2_record_q`` to
                                                            ``u_compare.failed_q[1]``
clk_a      -0.42     -0.424       -0.412       +0.144       ``u_fast_intake.beat_valid`` to the clk_a
                                                            clock gate enable
clk_b      -0.83     +5.294       +5.828       +5.615       checker intake to ready
hold       0         +0.171       +0.175       +0.166       --
=========  ========  ===========  ===========  ===========  ==========================================

In place-20 and place-21 clk_fab missed its placed target in the compare
stage, which selected the partner from the bypass or the SRAM, compared the
record and updated V and the failed flag in one cycle. The partner is now
selected and registered in cycle 1, and V + 1 is kept in a register per
channel, so place-22 meets every placed target. The worst clk_a path ends at
the clock gate enable of the stop logic, not in a fold tree.

These placed figures were read with the platform's wire values, which on
route-44 read setup 1.8 ns better than the extraction (section 7.7). From
place-38 on, placement uses the fitted values, and a floorplan is judged on
the global routes, whose estimate by the max rules read 1.006 of the
extracted delay. The following table gives the floorplan of release 1.0 and
that of the fabric region on the same estimate (``runs/place_fabric.rst``).

=====================  =====================  ===============  ===============
Floorplan              Run                    clk_fab (ns)     Overflow
                                                               (tracks)
=====================  =====================  ===============  ===============
release 1.0            route-44, global       -3.577           209
                       routes of the routed
                       layout
fabric region, 7.748   grt-09                 -0.694           816
mm2
fabric region, 7.483   grt-14                 -0.522           1,629
mm2
=====================  =====================  ===============  ===============

Most signals between regions leave a register and reach one through a gate
or two: the hold SRAMs' addresses and data, the match and failed flags into
the register block's counters, and the Gray counts to the intakes. Three
kinds do not. The crossings' read multiplexers take a register, the
multiplexer and a long wire into the head register. The release arbiter
reads the skid count of the AXI side and drives the hold pointers in the same
cycle. A RESTART write from the register block passes the rollback
sequencer's state logic before the failed flags. At the fitted values a
millimetre of met4 or met5 with a repeater takes about 0.5 ns at
ss_100C_1v60 (section 6.4), so the 2.4 mm from the fabric region to the
south-east corner fits in a cycle with room for a few levels of logic.

7.7 Wire estimates
------------------

The wire estimates of the layout steps take their resistance and
capacitance per micron from values fitted to the slow corner's extraction
of route-44, the release run of release 1.0 (its layout equals route-43).
For every routed net, ``scripts/rc_lengths.tcl`` measures the drawn length
on each layer and the cuts on each cut layer in the final database, and
``scripts/rc_fit.py`` fits by least squares over the nets the total
capacitance of the net in the SPEF of the kit's max rules to the sum of
c(layer) times length, and the sum of its resistors to the sum of r(layer)
times length plus the cuts at the extraction's resistance per cut. Signal
nets (154,460) and clock nets (1,543, of signal type CLOCK or reaching a
clock pin) are fitted apart. li1 carries no routed wire and keeps the
platform's value. The fitted table is in ``flow/rc.tcl``, and the method
and all figures are in ``runs/rc_fit.rst``.

=======  ==================  ==================  ==================  ===================
Layer    r signal (ohm/um)   r clock (ohm/um)    c signal (fF/um)    c clock (fF/um)
=======  ==================  ==================  ==================  ===================
met1     1.6465              1.6250              0.2117              0.2000
met2     1.6347              1.6092              0.2138              0.2328
met3     0.2207              0.2276              0.2453              0.2082
met4     0.2275              0.2277              0.2341              0.1774
met5     0.0216              0.0204              0.2156              0.2920
=======  ==================  ==================  ==================  ===================

The layer values of ``set_layer_rc`` are the signal fit's. The placement
estimate takes the values mixed by each class's share of routed length:
0.9864 ohm/um and 0.2243 fF/um for signal wires, 0.8788 ohm/um and 0.2156
fF/um for clock wires. Cuts keep the extraction's resistance: 9.3 ohm on
mcon, 4.5 on via, 3.41 on via2 and via3, 0.38 on via4; fitted free they came
out within 0.3 ohm of these. Resistance follows length to 1% of its RMS;
capacitance to 17%. The median net lies 16% over its length's value, from
the part of a short net that does not grow with length.

Estimate against extraction on route-44 at ss_100C_1v60 (session rcfit-01):
setup of the 100 worst ends, each path taken through the same start and end,
and slew at the 863 pins of sign-off's slew report that the session's
extraction also reads over 0.5 ns. Ratios are estimate over extraction.

============================  ========  ===============  ==============  ==========
Estimate                      WNS (ns)  Data-path delay  Slew ratio,     Of 863
                                        ratio, mean      mean            over 0.5 ns
============================  ========  ===============  ==============  ==========
Extraction                    -3.240    1                1               863
Placement, platform values    -1.477    0.878            0.372           49
Placement, fitted values      -2.895    0.979            0.453           69
Global route, platform        -3.703    1.005            0.567           172
values
Global route, fitted values   -6.119    1.162            0.723           253
Global route with the rules   -3.577    1.006            0.567           152
(platform values)
Global route with the rules   -3.590    1.006            0.568           153
(fitted values)
============================  ========  ===============  ==============  ==========

The placement stage uses the fitted values. The tree step and routing set
the extraction rules after them and estimate from the rules, which read the
global routes closer than values fitted to drawn length: a global route
counts a gcell more per wire, so those values read short nets high and the
delay 16% slow. Every estimate reads the slew at these pins under the
extraction (0.45 of it at placement, 0.57 on global routes), mostly from
detours that the estimates do not see.

8 Power
=======

The supplies are vccd1 and vssd1. The grid has met1 rails along the rows,
vertical met4 straps in pairs between the macros and horizontal met5 straps
across the whole block, and met5 crosses the SRAMs to reach their met4
stripes. The met4 straps stop at the SRAM keep-outs because met4 is obstructed
over the macros. The met5 straps are the block's supply pins, and the chip
grid joins them over their whole length. The met4 stripes of an SRAM are 407
um long, so a met5 pitch of at most 200 um for each supply puts at least two
of its straps across them wherever the SRAM lies.

The static IR drop is at most 3% on each rail, 54 mV at 1.80 V at the typical
corner. The budget is taken at the power of the sustained workload measured in
signoff-03 (351 mW in all, of which 155 mW in the ten SRAMs, against the plan's
10 mW each), so the logic draws 196 mW, or 109 mA, over about 3.2 mm2 of rows
(0.034 uA/um2). The following table gives the drop of each part of the path
from the met5 straps to a cell at the pitches used.

=====================  ===========================================  ==========
Part                   Model                                        Drop
=====================  ===========================================  ==========
met1 rail              0.26 ohm/um, 0.092 uA/um of rail (2.72 um    0.01 mV
                       rows), fed at both ends 54.28 um apart
met4 strap pair        0.029 ohm/um, 1.9 uA/um, fed by met5 every   < 0.01 mV
                       27.2 um
via stack met1-met4    about 5 ohm, 5 uA a stack                    0.03 mV
SRAM stripes           15.5 mW each, over at least 13 met5 straps   about 1 mV
                       of each supply
=====================  ===========================================  ==========

The drop therefore sets no lower bound on the met4 pitch within the outline:
at the 3% budget the rails alone would allow straps 4.2 mm apart. The pitch is
set instead by the rows between macros, each of which must reach a strap of
both supplies. The narrowest such row segment is 60 um (the channels beside
the SRAMs), so the met4 straps stand in pairs, VDD and VSS 3.2 um apart, every
54.28 um. They take 5.9% of the met4 tracks, half the share of the first
routed layout's straps every 27.14 um for each supply. The met5 straps take
3.2 um of every 27.2 um, and signals use met5 between them. Below met5 the
router could not clear the west mouth of the checker ring's channel and the
fold trees of the fast band (84 markers in route-24); with met5 open it
converged to none (route-28).

9 Verification
==============

9.1 Testbench and reference model
---------------------------------

The top-level testbench (``tb/rmu_tb.sv``, top ``rmu_tb``) is self-checking
and is written from this specification and the interface, independently of
the RTL. The reference model ``model/rmu_model.py`` is written from the same
documents and gives the expected signatures, verdicts and released writes of
the generated cases, which are kept in ``tests/cases``. The bench checks at
the ports only, with a watchdog in every run, and every run ends with ``BENCH
PASS`` or ``BENCH FAIL``. The testbench judges no output before reset has
acted, because gate-level runs start from random and all-ones states.

The bench checks these rules in every run:

* no verdict is lost or repeated on the trace, and V on the trace only
  advances by one on a match,
* every AXI4 write is a verified store of its channel, in order, and no write
  of an interval at or after a mismatch leaves before the rollback,
* HELD never exceeds P and returns to 0 when the channel is idle,
* no port accepts a transfer while the logic behind it is in reset or stopped.

9.2 Test plan
-------------

The runs of the testbench and the review findings that each covers are
listed below. The first twelve are the sign-off bench of ``design.json``,
which takes twelve runs at most. The last three are an extra bench in
``signoff/rmu.toml``, which the sign-off command runs in its mutant and
coverage checks but not in its bench check, so ``make sim`` and the
simulator's own runs are what judge them. All fifteen pass in both
simulators at ``NUM_CHANNELS`` = 3.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - A write-heavy phase at a B latency of 24 cycles, a record-heavy phase
       and a quiet phase of one interval at a time. Prints ``FIGURE
       hold_in_permille``, ``hold_out_permille``, ``verdict_permille`` and
       ``release_latency_cycles``, and gives the activity for power.
     - DR-6, DR-7
   * - ``reset_fab``
     - rst_fab_n alone in mid-traffic after an odd number of mismatches, an
       AHB-Lite transfer during the reset and one in the first cycle after
       it.
     - DR-4, DR-13
   * - ``reset_a``, ``reset_b``
     - rst_a_n or rst_b_n alone in mid-traffic after an odd number of
       mismatches, some under AXI4 backpressure, with beats offered in the
       first cycle after release.
     - DR-4, DR-5
   * - ``reset_min``
     - Resets at their minimum length, alone, together and one during the
       rollback of another, at phases swept against the three clocks while
       transfers cross between them.
     - DR-4, DR-5, DR-13
   * - ``clock_stop``
     - Stop and restart of clk_a and clk_b alone and together, with and
       without reset, then of clk_fab, with AHB-Lite transfers while it
       stops and while it is stopped. The first clk_fab stop comes at 30%
       AXI4 ready, and AW, W, BREADY and the verdict trace must be low when
       its acknowledge rises.
     - stop and restart result
   * - ``mismatch``
     - Back-to-back records of n and n + 1 with a corrupted fast n, in three
       orders, the fault log and its interrupt.
     - DR-2
   * - ``autoclose``
     - Intervals that reach P external stores at odd and even offsets, split
       beats, and a partition full of its own open interval.
     - DR-3, DR-12
   * - ``wrap``
     - RESTART near 65535, a mismatch on the first interval after the wrap,
       the ring bound across the wrap, the register map and AWCACHE.
     - DR-1
   * - ``backpressure``
     - A mismatch while nothing is released and a clk_a reset with a full
       partition, each followed by a check of the partition's occupancy,
       then random backpressure with B latencies up to 24 cycles.
     - DR-5, DR-12
   * - ``axi_errors``
     - SLVERR and DECERR responses among B latencies up to 24 cycles,
       AXI_ERRORS, the fault log and the interrupt.
     - DR-7
   * - ``reset_pipeline``
     - A clk_a reset swept in 1.6 ns steps over cycles 0 to 2 of a checker
       record of V + 1 with two held writes, across the wrap, and clk_b
       resets against a fast record.
     - DR-11
   * - ``stop_order_a``
     - clk_a stopped, then a mismatch, so that the rollback request waits on
       clk_a, then a stop of clk_fab, which must be acknowledged within 32
       clk_fab cycles. The rounds stop clk_fab once the checker side holds
       the request, at the mismatch verdict, and with clk_b also stopped,
       and restart the domains in three orders.
     - stop order (interface 5)
   * - ``stop_order_fab``
     - clk_fab stopped under write traffic until no fast side takes a beat,
       then stops of clk_a and clk_b, each acknowledged within 32 cycles of
       its own clock, and restarts in two orders. A third round stops
       clk_fab at 30% AXI4 ready with responses of up to 20 cycles.
     - stop order (interface 5)
   * - ``restart_point``
     - Each channel's core sends P + 30 external stores before its own
       close, so interval n closes at its P-th store (in slot 1, in slot 0 of
       a split beat, or together with the close flag) and matches, and the
       checker side corrupts n + 1. Both cores count intervals from the
       restart outputs, take a checkpoint at each own close and each
       auto-close marker, and must rerun n + 1 from store P + 1 of n. Every
       marker is checked against the model.
     - DR-16

In every run the restart outputs must carry the restart interval in the
first cycle after a rollback, and they and the auto-close markers must be 0
in the reset of their domain.

The bench does not override parameters in sign-off. With ``RMU_CHANNELS``
defined it instantiates the design at that channel count and reads vectors
that the model writes for the same N and P, and it stops on a vector set
written for another N or P. ``make sim-channels`` runs every run in the
simulator at ``NUM_CHANNELS`` = 2, 4 and 5 (P = 256, 128 and 102) and fails
on any run that fails, except a listed miss. ``make sim-channels-selftest``
must see vectors written for P = 170 refused at N = 2. Both are part of
``make ci``, and together they take about a minute. The results of ``make
sim-channels`` at commit 39ae81e are given below.

=========  =====  =========================================================
N          P      Result
=========  =====  =========================================================
2          256    all fifteen runs pass
4          128    all fifteen runs pass
5          102    all fifteen runs pass
=========  =====  =========================================================

Before commit 1d766de, ``clock_stop`` at N = 5 failed the assertion on the
writes outstanding in ``rmu_fast_intake`` on channel 3 and was a listed
miss. The same assertion failed at N = 3 with the simulator's seed 6. The
Gray registers of the return paths were cleared by an intake reset and
jumped at its release, in the cycles in which the rollback request arrived
(section 5.2).

The simulator's seed changes the bench's random draws. The runs at other
seeds than the committed one, at commit 39ae81e, are listed in the
following table. All of them pass.

=========  ============================================  ==========
N          Runs                                          Seeds
=========  ============================================  ==========
2 to 5     ``clock_stop``, ``stop_order_a``,             1 to 10
           ``stop_order_fab``, ``reset_min``
4          all fifteen                                   3
=========  ============================================  ==========

Three failures at these seeds were faults of the bench, each fixed against
the interface. ``clock_stop`` at N = 4 and seed 5 expected one request too
few in ROLLBACKS, because the bench took a reset pin as blocking a request
that clk_fab raises before its synchronizer reports the reset.
``stop_order_fab`` at N = 4 and 5 and seed 3 exceeded the bench's 32 clk_fab
cycles to the stop acknowledge, which now leave out the cycles in which AW or
W waits on its ready. ``clock_stop`` at N = 5 and seed 10 counted the cycles
of a stopped clk_fab against the fall of ``fab_fault``.

An earlier run of ``clock_stop`` at N = 3 and seed 7 read 36 from ROLLBACKS
of channel 0 where the bench counted 23 requests. That run could not be
repeated. An over-count of this kind follows from a rollback captured in the
last edge before the clk_fab gate closes (section 5.3), which the stop bench
below reproduces on the RTL before that was mended, but the cause of the
earlier run itself is not shown.

The release rule is also held by the assertion in ``rmu_hold`` on the
boundary mark (section 3.5), and the release pipeline by the checker modules
of section 3.4 and 3.5 (``rmu_capture_checks``, ``rmu_release_select_checks``,
``rmu_release_queue_checks``).

The system testbench returns B responses within 24 cycles, so the 32
outstanding writes never bind there. A unit testbench of ``rmu_release``
(``verif/rmu_release_tb.sv``, ``make unit-release``) stands in for the hold
buffer and checks every selected write on AW and W once and in order, at most
five writes selected and not yet accepted, at most 32 outstanding, the
rate of one write a cycle up to a B latency of 29, the error events and
bready around a stop. It runs B latencies of 1 to 100 cycles with AW and W
stalled up to 80% of cycles, at seeds 1 to 3, with the assertions live. Its
figures at seed 1 are given below.

==========================  ==============
Figure                      Seed 1
==========================  ==============
writes                      36,467
cycles                      101,198
rate at B latency 4 and 29  1000 per 1000
rate at B latency 30        969 per 1000
rate at B latency 100       309 per 1000
most writes in flight       5
most writes outstanding     32
==========================  ==============

A directed testbench of the clk_fab stop (``verif/rmu_stop_events_tb.sv``,
``make unit-stop``) runs at N = 3 in both simulators. It places a RESTART write
0 to 12 cycles after ``stop_fab_req`` rises with no traffic, and 0 to 2 cycles
after it with a channel whose interval of 12 held writes has just matched and
whose boundary is still walking, the request rising 0 to 16 cycles after the
verdict. After each of its 64 trials it reads ROLLBACKS, VERIFIED and both
restart outputs against interface section 3.5, and for the whole run it
requires every event input of the register block to be low while
``stop_fab_ack`` is high. It stops clk_fab only, and only by RESTART writes.

A directed testbench of the crossing clear (``verif/rmu_clear_order_tb.sv``,
``make unit-clear``) runs at N = 3 in both simulators. It places the read
pointers of channel N - 1 at 1 to 7 (fast) and 1 to 3 (checker), stops clk_fab
through the stop handshake, pulses rst_a_n (35 and 17 ns) or rst_b_n (35 and
34 ns), and keeps clk_fab stopped for 200 cycles of the reset's clock. At every
edge of clk_a and clk_b while an intake is out of reset, each crossing's
``wr_free`` must not exceed its depth (8 fast, 4 checker). After clk_fab runs
again, it reads VERIFIED, both restart outputs and ROLLBACKS (one more on every
channel) and requires a matching verdict on every channel. Two further trials
reset rst_a_n and rst_b_n with clk_fab running. It covers rated frequencies and
one phase relation of the clocks only.

9.3 Protocol models
-------------------

The crossing and rollback protocol was model-checked before its RTL was
written, in two Murphi models that ``make model`` runs outside CI:

* ``model/rmu_messages.m`` holds the intakes, crossings, the rollback request
  and acknowledge, and resets and stops as events. A message that a state does
  not expect is an error. It covers DR-4 and DR-5.
* ``model/rmu_pipeline.m`` follows the ring, bypass, compare and release
  pipeline cycle by cycle, with a reset report as an event in any cycle. It
  covers DR-2 and DR-11.

Both pass. Two switches of the pipeline model restore the broken rules, and
each reproduces its counterexample (DR-11 with ``BROKEN_ROLLBACK`` and DR-2
with ``BROKEN_CANCEL``). The models check one channel each, because two
channels did not finish in five minutes, with a ring of 2 in the message model
and 3 in the pipeline model. Their sizes, what they leave out, what their
writer had to decide and their results are given in the Amberjack-RMU Protocol
Models. The models follow the plan's rings with valid bits and a matched
count, and the walking boundary and ring window of sections 3.4 and 3.5 were
reviewed against them by reading (Amberjack-RMU Design Review, section 2).

9.4 Mutants and coverage
------------------------

Mutant runs start with the first landing whose testbench passes, and every
survivor is answered with a better test. Line and branch coverage is held
from RTL freeze on. Both are measured by the sign-off command.

Besides the testbench, the mutant and coverage checks run four directed
testbenches on the design's own parameters: the stop bench, the crossing
clear bench, a release-order bench (``verif/rmu_release_order_tb.sv``, round
robin between channels and the order of each channel's writes once AW and W
are let go) and an intake stop bench (``verif/rmu_intake_stop_tb.sv``,
``fast_ready`` and ``chk_ready`` low while the stop acknowledge is high and
in the cycle after it falls, and back within 4 cycles). The mutant check runs
them on a flat netlist, so only their port checks count there. Their checks
inside the design are compiled only with ``RMU_INTERNAL_PROBES``, which ``make
unit-stop`` and ``make unit-clear`` define.

Three mutants of the sample survive every bench. A checker record that
ignores ``rb_start`` is written with the old epoch after the compare has
flipped it, so the compare drops it. A ring ``busy`` without stage 2 moves
the start of a rollback by one clk_fab cycle, which no figure fixes. A
``clear_done`` that toggles during the clear handshake changes ``wr_free``
only while the intake is held in rollback and cannot write. The last is an
argument from counting edges, not a proof.

9.5 Checks of the project
-------------------------

The project's own scripts cover what the sign-off command does not measure.
The utilization and the placed-design rules (pin sides, macro orientation R0
or MX, keep-outs, signal routing layers met1 to met5 and the scan chains) are checked on every
placement by ``make utilization`` and ``make check-floorplan``, and the check
is seen to fail on the bad cases in ``tests/cases``. On the final netlist,
``make scan-sim`` flushes a pattern through every chain, ``make xcheck`` runs
the netlist from X and requires every control output to be 0 or 1 after
reset, ``make equiv`` proves it equal to the RTL with ``scan_en`` at 0, and
``make clock-tree`` measures the insertion delay and skew of each domain. Each
has a self-test that must see it fail on bad inputs. The hole search of the
last repair stage (section 6.5) has one too (``make metal-holes-selftest``):
it must list the hole of its case with the patch, refuse a hole that two
nets bound, and stop on a missing file.

``make reset-crossings`` elaborates the RTL and lists every reset-domain
crossing (section 5.2). The reset set of a register is the set of reset pins
whose assertion clears it asynchronously, traced through logic and through
the registers of the reset synchronizers. A register of one reset set that
reaches, through logic, the data, enable or synchronous reset of a register
outside that set, or any non-clock input of a memory or macro, is a crossing.
Registers without a reset, memories and macros take the reset set that every
register with a reset on their clock shares. Only a crossing into the first
stage of ``rmu_sync`` or ``rmu_reset_sync`` passes. The check is structural,
so it sees neither a path that is blocked while the reset is asserted nor the
release of a reset, and it ignores the assertions. It passes with 41
qualified crossings. Its self-test
(``make reset-crossings-selftest``) runs nine small designs in ``tests/cases``
and must see each bad one fail.

Recovery and removal at every reset pin, which give the reset release
result, are checked by the sign-off timing. The design is flat, so no timing
across a hierarchy is needed.

10 Sign-off
===========

Sign-off is the installed ``signoff`` command. Its configuration
``signoff/rmu.toml`` includes the locked ``signoff/rmu.limits.toml``, which
holds the corners, the clock and port limits, the drop limit and the
workload goals, and which the project does not edit. The modes are ``func``
(``constraints/rmu_func.sdc``) and ``shift`` (``constraints/rmu_shift.sdc``),
and the corners ss_100C_1v60 (slow), tt_025C_1v80 (typical) and ff_n40C_1v95
(fast).

CI (``make ci``) runs ``signoff run signoff/rmu.toml --only
lock,design,bench,mutants``, the flow at full size through placement, ``signoff
run --early`` on the placed DEF, and the floorplan check with its self-test
and the utilization script. The design is signed off when a run from a clean
checkout to GDS gives SIGNOFF PASS with the whole command and the checks of
section 9.5 pass. That run needs the routed block and has not been made. Until
then each miss stands in ``signoff/pending`` with its figure.
