.. ==========================================================================
.. route_first_pass.rst
.. First routed layout, its congestion and clock tree fixes
.. ==========================================================================

======================================================
First Routed Layout (place-23 to route-04, signoff-01)
======================================================

These runs took the block from the placed netlist to a routed GDS, with the
scan chains stitched, the reset and clock trees built and the whole sign-off
run once. All runs used eight threads unless the table says otherwise, and
all timing is at ss_100C_1v60.

1 Congestion of the Fast Band
=============================

Run place-22 overflowed the trial global route by 13,601 tracks, almost all
of it horizontal on the east edge of the fast fences. The fences held the
fast intakes at 80 to 92% cell density, and they also held the write side of
each fast crossing, so every entry bit left the band on its own wire to the
read multiplexer outside. Commit 0158905 takes the crossings out of the
fences and widens the band to 700 um with a 140 um gap to the ring column.
The trial overflow of place-23 fell to 2 tracks.

2 Congestion at the Ring Mouths
===============================

With the tree built, the first real global route (route-01, compare gap of
120 um) had 75 tracks of overflow before repair and 2,256 after it, at the
lower corners of the ring columns. A 180 um gap moved the hot spot without
clearing it (route-02): the router was still at 1,382 markers after 55
minutes and was stopped. The cells that crowded these spots were ring logic
and repair buffers at the mouths where the compare gap meets the corridor
under the rings and the channel between ring rows:

.. code-block:: text

   [INFO GRT-9011] Tightest area (1352.4, 496.8) (1380.0, 524.4) um: 227% of
   what detailed routing can fill; 4.3% of the die is above 100%.

Soft blockages over the gap above the compare region and over a 100 um strip
under the rings (run route-03) left 2 tracks of overflow before repair and
141 after it, and the router then ended with no marker in under three
minutes. A density limit in place of the soft blockages was tried first and
refused, because the taps under it counted as blocked (DPL-0033).

3 Antennas
==========

Run route-03 left 17 antenna violations after a second repair round, all on
met5 side area into single gate pins (ratio 11,695 against at most 4,046 with
the diode). Diodes could not mend them. Signal routing now stops at met4,
and route-04 had no antenna violation and no router marker.

4 Clock Trees
=============

A designed trunk of placed buffers from the inner corner was built twice
(``CTS_DESIGNED_TRUNK = 1``): first a binary tree of repeaters with its taps
padded to equal depth, then a four-way tree with a fixed count of repeaters
on each level. The taps' trees were balanced each on its own and the padding
buffers were faster than the loaded trunk stages, so the first gave 3.9 ns of
skew and the second insertion delays up to 6.3 ns. Both were dropped for the
tree builder's own tree, with the levels above the registers on met4 and met5
under a wide rule. Its insertion delay followed the sink cluster size more
than anything else, as the following table from the tree step shows.

================================  ================  ================  ==========
Clusters, buffer distance, slew   clk_fab (ns)      clk_a (ns)        clk_b (ns)
================================  ================  ================  ==========
24, 700 um                        4.69 to 4.97      4.31 to 4.91      3.11
32, 1200 um                       4.90 to 5.18      4.05 to 4.41      2.75
48, 1500 um                       3.45 to 3.76      3.69 to 4.00      2.69
32, 1500 um, sink slew 0.22 ns    3.20 to 3.59      3.60 to 3.95      2.73 to 2.79
================================  ================  ================  ==========

The 48-sink clusters met the insertion caps but left 9,026 clock pins over
the 150 ps slew limit at the typical corner in signoff-01 (296 ps at worst).
The last row is the flow's setting.

5 First Sign-off Run
====================

Run signoff-01 (commit bd88162, layout of route-03 with 48-sink clusters) was
a complete ``signoff run signoff/rmu.toml``, both modes and every corner, in
44 minutes. Seventeen checks passed, among them drc, lvs, routing, grid,
macros, placement, sdc, constrained, exceptions, corners, coverage and
mutants. The failures and their causes follow.

================  ==================================================  ==========================
Check             Report                                              Cause, fix
================  ==================================================  ==========================
rtl, structure,   ``Cannot add cell `\reset_tree_0' because a signal   tree buffers and their nets
equiv, crossings, with the same name was already created``             had one name; nets now end
gatesim, power,                                                       in ``_out``
ir, parasitics
antenna           17 nets on met5, ratio up to 11,695                 signal routing below met5
slack             setup -4.033 ns, recovery -2.142 ns, hold -0.037    see section 6
                  ns at ff_n40C_1v95
electrical        530 pins over the 0.5 ns slew limit; 12 ports       ``buffer_ports`` added
                  without a buffer
clocks            clock-pin slew 296 ps at tt_025C_1v80               clusters of 32 with a sink
                                                                      slew aim of 0.22 ns
record            no row in ``runs/signoff.csv``                      the final run is recorded
================  ==================================================  ==========================

6 Timing Left Open
==================

The flow leaves setup repair to the routed design, because repair at global
routing resized enough cells to overflow the channels beside the rings again
(1,024 tracks) and the router did not close. The setup miss of signoff-01 is
a compare path from ``u_compare.judged_channel_q`` to ``u_compare.rb_wseq_q``
whose wires, after routing, carry chains of small slew buffers, and the
recovery miss is the clk_a reset release from the synchronizer at the inner
corner to the fast intakes at the west edge. The hold misses are at the fast
corner on checker inputs, which the flow, timing one corner, does not see.
The figures of the last run are in ``signoff_first_full.rst``.
