.. ==========================================================================
.. integration.rst
.. Chip integration notes for the RMU block
.. ==========================================================================

===================================
Amberjack-RMU Integration Notes
===================================

1 Block
=======

The RMU is delivered as one hardened block, ``rmu``, on sky130hd with three
channels (``NUM_CHANNELS`` = 3), so it serves three core pairs, and ten ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros inside it. Its outline is an L, the bounding box less its top-right
part. As routed in run route-67, the box is 4,122.52 by 1,893.12 um with a
notch of 1,886.46 by 639.20 um above the point (2,236.06, 1,253.92), and the
L covers 6.599 mm2. The figures below are those of route-67 and its sign-off
run signoff-11, and the hand-off views were built from route-67. Release
1.0 (route-43) has a notch 720.80 um high above (2,236.06, 1,172.32) and an L
of 6.445 mm2. The ports and registers are
specified in the Amberjack-RMU Interface and the design in the
Amberjack-RMU Specification. The measured results of the delivered layout,
and what is still open, are in the hand-off note (``doc/handoff.rst``).

2 Clocks
========

The block takes three clocks that are mutually asynchronous, so no phase or
frequency relation between them is assumed. They are listed below.

===========  =========  ================================================  ==========
Port         Frequency  Source                                            Insertion
                                                                          cap
===========  =========  ================================================  ==========
``clk_fab``  100 MHz    chip clock generator, four times the backbone     4.5 ns
                        100BASE-T1 MII clock
``clk_a``    120 MHz    clock of the fast core cluster                    4.0 ns
``clk_b``    60 MHz     clock of the checker core cluster                 4.0 ns
===========  =========  ================================================  ==========

The constraints take 3% of each period as setup uncertainty, and that must
cover the jitter of each source. clk_fab must keep a duty cycle between 40%
and 60%, because the SRAMs give their read data after its falling edge. The
block's Liberty views (``make handoff``) carry the insertion delay of its
trees in their arcs. ``make clock-tree`` reads it at 3.60 to 4.07 ns on
clk_fab, 4.33 to 5.32 ns on clk_a and 3.71 to 3.85 ns on clk_b at
ss_100C_1v60 on route-67, over the cap of the table on clk_a. Port timing counts from the mean clock arrival
at the port registers, as given in the specification, section 7.3.

A clock may be stopped at its source only after the domain's stop
acknowledge has risen (section 4) or while its reset is asserted. In scan
shift all three clock ports run at 25 MHz.

3 Reset
=======

Each domain has its own active-low reset (``rst_fab_n``, ``rst_a_n``,
``rst_b_n``). A reset may assert at any time, without a running clock, and
may be released asynchronously, because the block synchronizes the release.
Each reset must be held low for at least two periods of its own clock, 20 ns,
17 ns and 34 ns. What each reset does, and the state of every port during
it, is given in interface section 4.

At power-up the three resets are asserted together and may be released in any
order. The intakes hold ready low and rollback high until clk_fab is out of
reset and has rolled every channel back to interval 0. A reset of clk_a or
clk_b alone is legal at any time. It rolls back every channel, and each core
must then rerun its task from the restart interval, which is one past the
last verified interval (VERIFIED + 1). A reset of clk_fab loses every held
write, verified or not.

A core learns where to restart at its own ports, in its own clock. While
``fast_rollback`` (``chk_rollback``) of its channel is high, and in the cycle
in which it falls, ``fast_restart`` (``chk_restart``) gives the number of the
interval to rerun. Besides its own closes, an interval also closes on its own
after its P-th external store (P = 170 at three channels), and
``fast_auto_close`` (``chk_auto_close``) marks that store for one cycle, one
cycle after its beat was transferred. A core therefore keeps a checkpoint at
each of its own closes and at each marked store, numbered from the restart
value, and on a rollback restores the checkpoint of the number shown. After a
RESTART write of n, or after rst_fab_n (n = 0), software chooses the point
from which the core reruns, and the core numbers that interval n. Doing so, no
verified write is issued twice (bench run ``restart_point``, interface
sections 3.2 and 3.5).

A domain leaves reset at the second rising edge of its own clock after its
reset pin rises, when the block's synchronizer releases (interface section
4.3). The AHB-Lite master must not start a transfer before the second rising
clk_fab edge after ``rst_fab_n`` rises, because the slave is still in reset and
ignores it. A transfer whose address phase falls in the cycle after that edge
is served normally.

The AXI4 interconnect must be reset together with ``rst_fab_n``. The block
holds ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` low until the clk_fab
domain leaves reset at that edge, and its first write can only follow the
first rollback of a channel and a matched interval. A write response that
arrives after the reset for a write issued before it is taken and ignored,
and no error is counted for it.

4 Clock Stop
============

Each domain is stopped and restarted by a four-phase handshake on its own
ungated clock, as follows:

1. Raise ``stop_X_req``.
2. Wait for ``stop_X_ack``. The domain has drained its crossings and closed
   its root clock gate.
3. Stop the clock at its source if wanted.
4. To restart, run the clock again, then lower ``stop_X_req``. The
   acknowledge falls and the domain resumes.

A restart may come with a reset of the domain, and the request may then fall
before, during or after the reset. Any combination of stopped domains is
legal, and the other domains keep running. While clk_fab is stopped no write
is released and every AHB-Lite transfer gets an ERROR response. The port
state of each stopped domain is given in interface section 5.

5 AXI4 Write Master
===================

The master only writes. Every write is one single-beat INCR burst of 8 bytes,
with AW and W presented in the same cycle, ``axi_awid`` set to the channel
number and ``axi_awcache`` taken from CTRL (reset value 0x3). The interconnect
must keep the order of writes and responses within one ID, as AXI4 requires,
because the writes of one channel are issued in program order.

Up to 32 writes are outstanding. The block keeps one write a clk_fab cycle
while the B latency, counted from the AW handshake to the B handshake, is at
most 29 clk_fab cycles (specification section 3.5), and the workload run
measured the full rate at 24 cycles. A longer latency only lowers the release
rate, and the fast cores are then stalled by their hold partitions.
``axi_bready`` is high except in reset and while clk_fab is stopped, and it
falls on a stop only after AW and W have completed their handshakes. An error response (SLVERR
or DECERR) is counted and logged, and the write is not retried.

Inputs and outputs of the AXI4 port take 5.0 ns of the clk_fab period outside
the block.

6 AHB-Lite Slave
================

The slave is on the ungated clk_fab and decodes ``ahb_haddr[11:2]``, a 4 KB
region of word registers. Every transfer takes one wait state:
``ahb_hreadyout`` is low in the first data-phase cycle and high, with the
read data, in the second. While clk_fab is stopped a transfer gets a
two-cycle ERROR response. ``ahb_irq`` is a level, high while an enabled
IRQ_STATUS bit is set. Inputs and outputs take 5.0 ns of the clk_fab period
outside the block.

7 Scan
======

The block has eight scan chains, which are stitched after placement. The
chains and their clocks are listed below.

=========  =========  ===========================
Chains     Clock      Ports
=========  =========  ===========================
0 to 3     clk_fab    ``scan_in[3:0]``, ``scan_out[3:0]``
4 to 6     clk_a      ``scan_in[6:4]``, ``scan_out[6:4]``
7          clk_b      ``scan_in[7]``, ``scan_out[7]``
=========  =========  ===========================

Shift runs at 25 MHz on all three clock ports with ``scan_en`` high.
``test_mode`` high opens the root clock gates and holds every synchronized
reset inactive, and it is held high for the whole test. ``scan_in`` and
``scan_out`` take 10.0 ns of the 40 ns period outside the block. In functional
use ``test_mode`` and ``scan_en`` must be held low. The chains are stitched
by location within each domain and never end on a synchronizer's first stage.
Their lengths in the routed layout are given below; a chain does not invert.

=========  ===========
Chains     Flops each
=========  ===========
0          1,304
1 to 3     1,305
4 and 5    3,118
6          3,119
7          2,749
=========  ===========

8 Pins
======

The pins are grouped by interface on the edges below, as placed, with the
origin at the bounding box's lower-left corner. Each group is spread evenly
over its stretch in channel-major order.

=====================  ==================================  =====  =====  ==========================================
Edge                   Stretch (um)                        Layer  Pins   Ports
=====================  ==================================  =====  =====  ==========================================
west                   x = 0, y 21.4 to 1,871.7            met3   720    ``fast_*``, channel 0 at the south
south                  y = 0, x 487.4 to 2,488.8           met2   390    ``chk_*``, channel 0 at the west
east of the lower leg  x = 4,122.52, y 22.1 to 1,150.2     met3   272    ``axi_*``, ``ahb_*``, ``fab_*``
horizontal notch edge  y = 1,172.32, x 2,258.4 to 2,313.6  met2   12     ``clk_*``, ``rst_*``, ``stop_*``
vertical notch edge    x = 2,236.06, y 1,195.1 to 1,280.1  met3   18     ``scan_*``, ``test_mode``
north of the west leg  y = 1,893.12                        --     0      none
=====================  ==================================  =====  =====  ==========================================

The stretches are pin centres of the routed layout of run route-28.

Each fast channel has 240 pins and each checker channel 130. Every port is
registered inside the block, and no combinational path runs from an input to
an output. Each switching port meets a buffer, an inverter or a delay cell
at its pin. The block places and routes nothing in the notch.

9 Hand-off Views
================

The block is routed to GDS by ``make final``, and ``make handoff`` takes the
final stage's files into ``build/handoff/``: the GDS, the LEF abstract, the
Liberty models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlists
with and without physical-only cells, the SPEF of each corner, and the
constraints of both modes with a version for a top whose clocks are still
ideal. The README, section 4, lists the files, gives how the clock latency
relates to the Liberty arcs, and tells how each view is read back. None of
the views is kept in the repository.

The SRAM kit has a typical Liberty view only, so the SRAMs are timed with a
10% derate at every corner, and the SRAM part of every Liberty view is an
estimate.

10 Power
========

The block has one supply pair, ``VDD`` and ``VSS``, at 1.80 V nominal, to
which the SRAMs' ``vccd1`` and ``vssd1`` connect.
Its supply pins are the horizontal met5 straps, 1.6 um wide, VDD and VSS
each every 27.2 um, and the chip grid must join them at the block edge.
Signal nets use met1 to met5, met5 between the straps, so no chip wire can
pass over the block, and the LEF blocks every layer over the L.

The static IR drop limit is 3% of the supply on each rail, counted from the
block's met5 pins, with each SRAM taken at 10 mW (estimate). The block used
0.078% of it (1.40 mV on VDD, 1.36 mV on VSS) at 389.8 mW of the sustained
workload in signoff-11 (route-67), fed over all 69 met5 pin shapes of each supply as
ideal sources. The chip's own drop to those pins adds to it and must be
budgeted at the chip level.
