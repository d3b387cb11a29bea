.. ==========================================================================
.. place_rings_at_top.rst
.. Ring columns moved to the top of the west leg
.. ==========================================================================

=====================================
Rings at the Top of the West Leg
=====================================

The lower leg's height is set by the hold block, and the quarter notch makes
the west leg twice as tall, far more than the ring columns need. Run place-04
hangs the two ring columns from the top of the west leg. The corridor of
about 600 um below them carries the crossings from the fast band to the lower
leg without squeezing between SRAMs. This cut the overflow from 19,621 to
4,517 tracks and the clk_fab WNS from -4.22 to -2.50 ns.

1 Fast Intakes
==============

Left free, one fast intake of four was pushed out of the band into the lower
leg, up to 2 mm from its pins. A wider band alone (place-05, 650 um) did not
prevent it, and holding the register file in the release strip (place-06)
pulled the release logic away from the AXI pins (clk_fab -5.35 ns at
``axi_wready``). Run place-07 fences each fast intake into the stretch of the
band beside its own pins. Run place-08 repeats place-07 on the next netlist
(``464d692``).

The results are given in the following table.

=========  =====================================  =========  ========  ======
Run        Change                                 clk_fab    clk_a     Over
=========  =====================================  =========  ========  ======
place-04   rings at the top, band 500 um          -2.50      -1.87     4517
place-05   band 650 um, compare gap 100 um        -3.99      -2.39     19615
place-06   register file held in release strip    -5.35      -7.21     4066
place-07   fenced intakes, band 600 um            -3.04      -1.46     1547
place-08   place-07 on netlist 464d692            -2.41      -1.66     1834
=========  =====================================  =========  ========  ======

2 Remaining Paths
=================

In place-08 the worst clk_fab path starts at ``axi_wready`` and passes an
adder before ``u_release.pending_q[2]`` (slack -2.41 ns), and the worst
crossing path runs from the fast crossing's storage to
``u_ring.hold_entry_q``. Synthesis had already estimated clk_fab 1.09 ns and
clk_a 1.23 ns short before any wire.
