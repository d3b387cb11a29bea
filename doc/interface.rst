.. ==========================================================================
.. interface.rst
.. Ports, registers, resets and clock stop of the RMU
.. ==========================================================================

==========================
Amberjack-RMU Interface
==========================

1 Overview
==========

The RMU has one fast intake and one checker intake for each of its
``NUM_CHANNELS`` channels (N below, 3 unless stated), an AXI4 write master, an
AHB-Lite slave and a verdict trace. Three clocks drive it, and they are
mutually asynchronous.

Every port is registered at the block edge. An input reaches at most one level
of qualifying logic before its first register, and every output is driven
straight from a register. No combinational path runs from an input to an
output.

Vectors are packed and channel-major. Slot ``s`` of channel ``c`` in a
two-slot fast port occupies element ``2c + s``. For example, ``fast_addr`` is
``[N*2*32-1:0]`` and the address of slot 1 of channel 2 is
``fast_addr[(2*2+1)*32 +: 32]``.

The derived sizes in this document use the following symbols.

============  ==========================  =============================
Symbol        Value                       At N = 3
============  ==========================  =============================
N             ``NUM_CHANNELS``, 2 to 5    3
P             floor(512 / N)              170 hold entries a channel
R             floor(512 / N)              170 ring slots a channel
============  ==========================  =============================

2 Ports
=======

2.1 Clocks, resets and stop handshakes
--------------------------------------

These ports enter on the notch edges next to the inner corner. The resets
assert asynchronously and are released through synchronizers in the block.
A stop request is asynchronous and is synchronized to the ungated clock of its
domain.

===================  =====  =====  ==============================================
Port                 Dir    Width  Description
===================  =====  =====  ==============================================
``clk_fab``          in     1      fabric clock, 100 MHz
``clk_a``            in     1      fast cluster clock, 120 MHz
``clk_b``            in     1      checker cluster clock, 60 MHz
``rst_fab_n``        in     1      clk_fab domain reset, active low
``rst_a_n``          in     1      clk_a domain reset, active low
``rst_b_n``          in     1      clk_b domain reset, active low
``stop_fab_req``     in     1      stop request of the clk_fab domain
``stop_fab_ack``     out    1      clk_fab domain stopped, on ungated clk_fab
``stop_a_req``       in     1      stop request of the clk_a domain
``stop_a_ack``       out    1      clk_a domain stopped, on ungated clk_a
``stop_b_req``       in     1      stop request of the clk_b domain
``stop_b_ack``       out    1      clk_b domain stopped, on ungated clk_b
===================  =====  =====  ==============================================

2.2 Test
--------

The scan ports are declared in the RTL. The chains are stitched after
placement, and until then ``scan_out`` is driven low. In functional use
``test_mode`` and ``scan_en`` are held low.

===================  =====  =====  ==============================================
Port                 Dir    Width  Description
===================  =====  =====  ==============================================
``test_mode``        in     1      opens the root clock gates and holds the
                                   synchronized resets inactive
``scan_en``          in     1      scan shift enable
``scan_in``          in     8      chain inputs (chains 0 to 3 clk_fab,
                                   4 to 6 clk_a, 7 clk_b)
``scan_out``         out    8      chain outputs
===================  =====  =====  ==============================================

2.3 Fast intake (clk_a, west edge)
----------------------------------

A beat is transferred on a rising edge of ``clk_a`` at which ``fast_valid`` and
``fast_ready`` of its channel are both high. A beat carries zero, one or two
stores and a close flag. Slot 1 may hold a store only when slot 0 does, and a
slot 1 store without a slot 0 store is ignored (neither hashed, counted nor
held).

=======================  =====  ===========  =========================================
Port                     Dir    Width        Description
=======================  =====  ===========  =========================================
``fast_valid``           in     N            beat valid
``fast_ready``           out    N            beat accepted when high with valid
``fast_store_valid``     in     2N           store present in slot
``fast_close``           in     N            interval ends after this beat's stores
``fast_addr``            in     2N x 32      store address
``fast_data``            in     2N x 64      store data
``fast_strb``            in     2N x 8       byte strobes
``fast_attr``            in     2N x 4       attributes, bit 0 marks an external store
``fast_rollback``        out    N            roll back to the last verified interval
``fast_restart``         out    N x 16       restart interval of the last rollback
                                             request (section 3.5)
``fast_auto_close``      out    2N           the slot's store closed its interval as
                                             the P-th external store (section 3.2)
=======================  =====  ===========  =========================================

2.4 Checker intake (clk_b, south edge)
--------------------------------------

The checker beat carries zero or one store and a close flag, with the same
transfer rule on ``clk_b``.

=======================  =====  ===========  =========================================
Port                     Dir    Width        Description
=======================  =====  ===========  =========================================
``chk_valid``            in     N            beat valid
``chk_ready``            out    N            beat accepted when high with valid
``chk_store_valid``      in     N            store present
``chk_close``            in     N            interval ends after this beat's store
``chk_addr``             in     N x 32       store address
``chk_data``             in     N x 64       store data
``chk_strb``             in     N x 8        byte strobes
``chk_attr``             in     N x 4        attributes, bit 0 marks an external store
``chk_rollback``         out    N            roll back to the last verified interval
``chk_restart``          out    N x 16       restart interval of the last rollback
                                             request (section 3.5)
``chk_auto_close``       out    N            the beat's store closed its interval as
                                             the P-th external store (section 3.2)
=======================  =====  ===========  =========================================

2.5 AXI4 write master (clk_fab, east edge)
------------------------------------------

Every released write is a single-beat INCR burst of one 64-bit word. AW and W
of a write are presented in the same cycle and each stays valid until its own
handshake. The master never issues a read.

=======================  =====  =====  ==============================================
Port                     Dir    Width  Description
=======================  =====  =====  ==============================================
``axi_awvalid``          out    1      write address valid
``axi_awready``          in     1      write address ready
``axi_awid``             out    4      channel number
``axi_awaddr``           out    32     store address
``axi_awlen``            out    8      always 0
``axi_awsize``           out    3      always 3 (8 bytes)
``axi_awburst``          out    2      always 1 (INCR)
``axi_awcache``          out    4      CTRL.AWCACHE
``axi_awprot``           out    3      store attribute bits 3 to 1
``axi_wvalid``           out    1      write data valid
``axi_wready``           in     1      write data ready
``axi_wdata``            out    64     store data
``axi_wstrb``            out    8      store strobes
``axi_wlast``            out    1      always 1
``axi_bvalid``           in     1      write response valid
``axi_bready``           out    1      write response ready
``axi_bid``              in     4      response ID
``axi_bresp``            in     2      response, OKAY or EXOKAY pass, SLVERR or
                                       DECERR is an error response
=======================  =====  =====  ==============================================

A write takes CTRL.AWCACHE when it is loaded into the AW and W output
registers. A write that AWVALID first shows from the second clk_fab cycle
after a CTRL write's data phase carries the new value, and one shown earlier
the old.

2.6 AHB-Lite slave (clk_fab, east edge)
---------------------------------------

The slave decodes ``ahb_haddr[11:2]`` and serves word accesses. A byte or
halfword access is served as an access of the word that holds it.

=======================  =====  =====  ==============================================
Port                     Dir    Width  Description
=======================  =====  =====  ==============================================
``ahb_hsel``             in     1      slave select
``ahb_haddr``            in     32     address
``ahb_htrans``           in     2      transfer type, NONSEQ and SEQ start a transfer
``ahb_hwrite``           in     1      write
``ahb_hsize``            in     3      transfer size
``ahb_hwdata``           in     32     write data
``ahb_hready``           in     1      previous transfer complete
``ahb_hreadyout``        out    1      transfer done
``ahb_hresp``            out    1      ERROR response
``ahb_hrdata``           out    32     read data
``ahb_irq``              out    1      interrupt, high while an enabled
                                       IRQ_STATUS bit is set
=======================  =====  =====  ==============================================

2.7 Verdict trace and faults (clk_fab, east edge)
-------------------------------------------------

The verdict trace shows every verdict one ``clk_fab`` cycle after its compare
registers, for a single cycle. A record cancelled by a rollback gives no
verdict. ``fab_fault`` follows the channel's failed flag one ``clk_fab`` cycle
later, so it rises in the cycle after a mismatch verdict's compare registers,
which is the cycle in which the verdict is shown, and falls one cycle after
STATUS bit c clears.

==========================  =====  =====  ==========================================
Port                        Dir    Width  Description
==========================  =====  =====  ==========================================
``fab_verdict_valid``       out    1      a verdict in this cycle
``fab_verdict_channel``     out    3      its channel
``fab_verdict_interval``    out    16     its interval number
``fab_verdict_match``       out    1      1 for a match, 0 for a mismatch
``fab_fault``               out    N      channel in rollback (failed flag set)
==========================  =====  =====  ==========================================

3 Function
==========

3.1 Signature
-------------

Each store is hashed as the 108-bit message ``{addr[31:0], data[63:0],
strb[7:0], attr[3:0]}``, most significant bit first, so ``addr[31]`` is the
first bit. The signature is a CRC-64 with the ECMA-182 polynomial
``0x42F0E1EBA9EA3693``, not reflected, started at ``0xFFFFFFFFFFFFFFFF`` at
the start of each interval and without a final XOR. For each message bit
``m`` the state ``S`` becomes ``(S << 1) ^ (S[63] ^ m ? POLY : 0)``. Slot 0 of
a fast beat is hashed before slot 1. An interval with no stores has the
signature ``0xFFFFFFFFFFFFFFFF``.

Every store, internal or external, is hashed and counted. The store count is
16 bits and wraps.

3.2 Intervals
-------------

Both intakes of a channel number their intervals with the same 16-bit serial
number. The number is loaded by each rollback (section 3.5) and increments
after every close. Interval numbers are compared only as ``(a - b) mod
65536``.

An interval closes after the stores of a beat that has its close flag set. It
also closes on its own right after its P-th external store, on both sides. If
that store is in slot 0 of a fast beat that also holds a slot 1 store, the
intake splits the beat: slot 1 becomes the first store of the next interval,
and the beat's close flag, if set, applies to that next interval. A beat that
closes its interval on both counts gives one close, not two. A beat with no
stores and the close flag set closes the current interval, which may then be
empty.

The core is told of every interval that closes on its own, because it must
take a checkpoint right after the P-th external store to be able to rerun from
the next interval. The marker of a store is high for exactly one cycle, K = 1
cycle of the intake's clock after the beat was transferred, that is in the
cycle that begins with the first rising edge after the transfer edge. The
following table gives the markers.

=====================  ===============================================
Marker                 High when
=====================  ===============================================
``fast_auto_close``    element 2c + s, the store in slot s of the beat
                       was the P-th external store of its interval
``chk_auto_close``     element c, the store of the checker beat was
                       the P-th external store of its interval
=====================  ===============================================

The marker is also shown when the beat has its close flag set and closes its
interval on both counts. The beat then gives one close, and the marker tells
the core that the close was taken at that store. When slot 0 holds the P-th
external store and the beat is split, marker element 2c is shown and the next
interval begins with the slot 1 store. A beat that a rollback drops gives no
marker. A rollback drops the beats transferred at the edge at which the
channel's rollback output rises and at the edge before it.

A fast intake may close interval n only while ``(n - V) mod 65536`` is less
than R, where V is the channel's last verified interval. The checker intake
is held to the same bound. An intake that cannot close its next interval holds
its ready low. Because ready is decided a cycle ahead of the beats still in the
intake, it may fall up to six intervals before the bound is reached, so
(n - V) mod 65536 reaches at least R - 6 before an intake stalls on the bound.

3.3 Holding and release
-----------------------

Every external fast store is held in the channel's hold partition of P
entries, and a held write is released on AXI4 only after both records of its
interval have matched. Writes of one channel leave in the order in which their
stores were retired. Writes of different channels leave in an order that is
free. A fast intake holds its ready low when its partition cannot take two more
writes, except while every write that the partition holds belongs to the open
interval. Such an interval can still reach its P-th external store and close,
so the intake keeps accepting beats. A held write of the next interval that a
split beat then carries, and for which the partition has no room, waits inside
the intake until a release frees its slot. The partition never holds more than
P writes. For the same reason as in section 3.2, ready may fall while up to
eight entries of the partition are still free.

Up to 32 writes are outstanding on AXI4. An error response is counted in
AXI_ERRORS, logged in the fault log and sets IRQ_STATUS.AXIERR. It does not
retry the write or stop release.

3.4 Verdicts
------------

A verdict is a match when both records of an interval agree in signature,
store count and number, and the number is V + 1. A match sets V to that
number. Any other pair is a mismatch.

A mismatch sets the channel's failed flag in the cycle its compare registers.
From that cycle every record of the channel already in the pipeline is
cancelled and no further write of the channel is chosen for release until its
rollback has completed. Writes chosen before that cycle belong to verified
intervals and still leave. At full rate their AWVALID can rise up to three
cycles after the edge at which the mismatch's compare registers, and later
while AW or W is stalled or 32 writes are outstanding, with at most five
writes out of the hold buffer and not yet accepted. Verified writes that
were still held are kept and are released after the rollback.

3.5 Rollback
------------

A rollback of a channel is started by any of these causes:

* a mismatch on the channel,
* a write to the channel's RESTART register,
* a reset of any one of the three domains, which rolls back every channel.

Every cause first sets the failed flag of the channel, which cancels records
in the pipeline as in section 3.4. Only once the pipeline holds no record of
the channel are the restart values captured, so V cannot move after them.
The unverified held writes of the channel and its unverified ring entries are
then dropped, and both intakes of the channel get a request that carries the
channel's next epoch, the restart interval number (V + 1, or the value written
to RESTART) and the restart hold write pointer. A RESTART write of n sets V to
n - 1 when the restart values are captured, so VERIFIED then reads n - 1.

An intake that sees the request clears its signature and count, loads the
request's values and acknowledges. Its rollback output is high from the cycle
it sees the request until it sees the request fall. The clk_fab side lowers the
request once both acknowledgements have arrived and every entry that the two
crossings held for the channel has been discarded. The failed flag then
clears, and the intakes resume at the restart interval. The core must rerun its
task from the restart interval, which is one past the last match that the
verdict trace showed for the channel. After a RESTART write of n, or after
rst_fab_n (n = 0), software chooses the point from which the core reruns, and
the core numbers that interval n. The interval begins at the store after
the close of the interval before it, whether the core asked for that close or
the interval closed on its own (section 3.2).

Each intake shows the restart interval number of the request on its restart
output, ``fast_restart`` on clk_a and ``chk_restart`` on clk_b, with channel c
at bits ``[16*c +: 16]``. The output is loaded at the edge at which the intake
loads the request's values. At that edge the rollback output rises, or stays
high when it is already high after reset. The following table gives the
cycles in which the output can be read.

=================================================  ===========================
Cycles of the intake's clock                       Restart output
=================================================  ===========================
From a reset of the intake's own domain or of      0, not valid
clk_fab until the next load edge
From the load edge while rollback stays high       valid and stable
First cycle in which rollback is low again         valid and stable
Later cycles until the next load edge              unchanged
=================================================  ===========================

The core reads the restart output in the first cycle in which the rollback
output is low again, because after reset the rollback output is high before
any request has been loaded.

A rollback repeats no verdict. A verdict shown before the rollback stays valid,
and no record of an interval above V survives it.

4 Reset
=======

4.1 Reset of one domain
-----------------------

Each reset asserts every control register of its domain asynchronously and is
released through a two-flop synchronizer on the domain's own clock. The clk_fab
domain sees a reset of clk_a or clk_b, and both intake domains see a reset of
clk_fab, through synchronizers of their own. These hold their side of every
crossing shared with the domain in reset until it has been released. The clk_a
and clk_b domains share no crossing, so each learns of the other's reset only
through the rollback that follows it. A reset of any one domain rolls back every channel. The following
table gives what each reset does.

=============  ============================================================
Reset          Effect
=============  ============================================================
``rst_a_n``    Fast intakes, their crossing write sides and the fast parts
               of the return paths are cleared. Fast intakes leave reset in
               the rollback state, with ready low and rollback high, and wait
               for a request. Verified held writes are kept and released.
``rst_b_n``    The same for the checker intakes and their crossings.
``rst_fab_n``  Rings, their validity state, hold buffer, release and register state are
               cleared, so every held write, verified or not, is lost. V is
               set to 65535 and the epoch register to 0, so every channel
               restarts at interval 0, with epoch 1 and an empty partition. Counters and the fault log
               are cleared. Both intakes of every channel are rolled back.
=============  ============================================================

While a domain is in reset, every port behind it refuses transfers, as the
following table shows.

=============  ============================================================
In reset       Port state
=============  ============================================================
``rst_a_n``    fast_ready 0, fast_rollback 1, fast_restart 0,
               fast_auto_close 0, stop_a_ack 0
``rst_b_n``    chk_ready 0, chk_rollback 1, chk_restart 0,
               chk_auto_close 0, stop_b_ack 0
``rst_fab_n``  axi_awvalid, axi_wvalid, axi_bready 0; ahb_hreadyout 1,
               ahb_hresp 0, ahb_irq 0; fab_verdict_valid 0, fab_fault 0;
               stop_fab_ack 0. AHB transfers are ignored. The ``fast_``
               and ``chk_`` ports take the state given for rst_a_n and rst_b_n
               (stop_a_ack and stop_b_ack aside), also while clk_a or clk_b
               is stopped, and keep it until the rollback that follows the
               release ends.
=============  ============================================================

The AXI4 interconnect must be reset together with ``rst_fab_n``. A write
response that arrives after a reset for a write issued before it is taken and
ignored.

4.2 Minimum length
------------------

Every reset must be held low for at least two periods of its own clock (20 ns
for rst_fab_n, 17 ns for rst_a_n and 34 ns for rst_b_n), with that clock
running or stopped. Assertion clears every control register and every
synchronizer that reports the reset to the other domains at once, so no clock
has to run during reset. The clk_fab side of the crossings of clk_a or clk_b
is cleared at the third or fourth clk_fab edge after that domain's reset
asserts, or once clk_fab runs again, and the intakes of that domain write
nothing into their crossings before that clear. The length covers the release of the domain's
synchronizer and the reset tree behind it, so that release reaches the whole
domain in one cycle. A reset may start and end in any cycle of a transfer
between clocks.

4.3 After reset
---------------

A domain leaves reset at the second rising edge of its clock after its reset
pin rises, when the block's synchronizer releases. The first cycle after that
edge may carry an access. A fast or checker beat offered then waits until
ready rises at the end of the rollback. An AHB transfer whose address phase
falls in that cycle is served normally. The AHB master must not start a
transfer before that edge, because the slave is still in reset and ignores
it.

5 Clock Stop
============

Each domain has a root clock gate. A stop handshake runs on the domain's
ungated clock as a four-phase handshake. On a stop request the domain stops
accepting transfers, completes what it has accepted into its crossings and any
handshake step of its own, closes its gate and raises its acknowledge. An
intake can still take a beat up to the fifth rising edge of its clock after
stop_X_req rises, and none after until the acknowledge falls. It never
waits on another domain's clock to do so, because an intake accepts a beat
only when its crossing has room for all that the beat produces. The one
exception is a held write that waits for a slot in its partition (section 3.3).
It stays inside the intake through the stop and goes into the crossing after
the restart. Any combination of stopped domains is legal.

When the request falls, the domain opens its gate, lowers the acknowledge and
resumes. After ``stop_X_ack`` has risen, the clock of that domain may be
stopped at its source, and it must run again before the request falls. A
restart may come with a reset of the domain, with the request falling before,
during or after the reset. A reset clears the stop state and opens the gate;
if the request is still high after release, the domain stops again.

The following table gives what each stopped domain does at its ports.

=============  ============================================================
Stopped        Port state
=============  ============================================================
clk_a          fast_ready 0. A rollback request waits until restart.
clk_b          chk_ready 0. A rollback request waits until restart.
clk_fab        No record, verdict or new release. Writes are chosen for
               release up to the fourth clk_fab edge after stop_fab_req
               rises at the latest, and those already chosen then (at most
               five) reach AW and W. AW and W complete their handshakes
               before the gate closes, and axi_bready is then 0. Every AHB transfer gets an ERROR
               response while stop_fab_ack is high; between the request's
               rise and the acknowledge's rise a transfer gets either an
               OKAY or an ERROR response.
=============  ============================================================

6 Registers
===========

The registers are 32 bits wide and are reached through the AHB-Lite slave at
the offsets below. A read of an unmapped offset returns 0, and a write to it or
to a read-only register is ignored. Bits outside the fields of the register
map read 0 and writes to them are ignored, and a read of RESTART returns 0. Every access gets an OKAY response, except
while the clk_fab domain is stopped. Counters are 32 bits, wrap, and are
cleared only by rst_fab_n.

A transfer takes one wait state. The slave drives ``ahb_hreadyout`` low in the
first data-phase cycle and high, with the read data, in the second.

6.1 Register map
----------------

The global registers lie at the bottom of the map and each channel c has a
block at ``0x100 + 0x20 * c``.

==========  ==============  ======  ======  ==========================================
Offset      Name            Access  Reset   Description
==========  ==============  ======  ======  ==========================================
0x000       ID              RO      note 1  ``{16'h524D, 8'h01, 8'(N)}``
0x004       STATUS          RO      0       bits N-1:0 failed flag, bits 8+N-1:8
                                            rollback in progress
0x008       IRQ_STATUS      W1C     0       bits N-1:0 MISMATCH of channel c,
                                            bit 8 AXIERR, bit 9 LOGFULL
0x00C       IRQ_ENABLE      RW      0       enables of IRQ_STATUS, same bits
0x010       CTRL            RW      0x3     bits 3:0 AWCACHE
0x014       FAULT_STATUS    RO      0       bits 3:0 entries in the fault log
0x018       FAULT_POP       RO      0       oldest fault log entry; a read
                                            removes it
0x01C       AXI_ERRORS      RO      0       error responses
0x100+20c   VERIFIED        RO      0xFFFF  bits 15:0 V of channel c
0x104+20c   RESTART         WO      --      bits 15:0 restart interval; a
                                            write rolls back channel c
0x108+20c   MATCHES         RO      0       match verdicts
0x10C+20c   MISMATCHES      RO      0       mismatch verdicts
0x110+20c   RELEASED        RO      0       writes whose AW handshake has
                                            completed
0x114+20c   ROLLBACKS       RO      0       rollback requests raised to the
                                            channel, note 2
0x118+20c   HELD            RO      0       entries held in the partition
==========  ==============  ======  ======  ==========================================

Note 1: the ID reads the same in and out of reset.

Note 2: every request that rises counts once, whatever its cause, except the
first request after rst_fab_n. A reset that arrives while a request is up
causes a second request when the first has completed, and that counts too.

6.2 Fault log
-------------

The fault log holds up to eight entries in arrival order. When it is full a new
fault is not logged and IRQ_STATUS.LOGFULL is set. A read of FAULT_POP returns
the oldest entry and removes it, and returns 0 when the log is empty. An entry
has the fields below.

========  =============================================================
Bits      Field
========  =============================================================
31        valid
29:28     kind, 1 for a mismatch, 2 for an AXI error response
26:24     channel (for an error response, the BID's channel)
15:0      interval number of the mismatch, 0 for an error response
========  =============================================================

6.3 Requests on one register
----------------------------

A W1C write to IRQ_STATUS in the cycle that the same bit is set leaves the bit
set. A RESTART write while the channel's rollback is in progress (STATUS bit
8 + c set) is ignored, so software reads STATUS before it writes RESTART. A counter that counts in the
cycle that it is read returns the value before the count. A fault that arrives
in the cycle that FAULT_POP is read is logged behind the entries present.
