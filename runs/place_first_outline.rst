.. ==========================================================================
.. place_first_outline.rst
.. First placement of the design in the planned outline
.. ==========================================================================

===============================
First Outline at Placement
===============================

The first synthesized netlist (``a237be8``, four channels) has 114,451 cells
and 1.19 mm2 of cell area, against 82,000 cells and 1.05 mm2 in the plan. The
fast intakes alone are 63,080 cells. Scan flops and placement repair took the
placed cell area to 1.77 mm2, of which 0.43 mm2 was buffers added for timing.

1 Runs
======

Run place-01 used the outline from the planned bands (fast band 350 um,
compare gap 80 um), a box of 3.69 by 2.07 mm. At 62.8% utilization a third of
the die was above routing capacity::

    [WARNING GRT-9012] 33% of the die asks for more than detailed routing can fill, up to 1176% near (1849.2, 1035.0) um.

The worst gcell lay in the notch, where nothing may be routed. A routing
obstruction now covers the notch on every layer. The compare stage had spread
along the top of the lower leg, pulled by the verdict trace pins, and the
worst clk_fab path ran 2 mm from ``u_ring.stage2_side_q`` to
``u_compare.failed_q[0]`` (slack -6.32 ns). Run place-02 held the compare
stage in the gap between the rings. Run place-03 widened the fast band to 500
um and the compare gap to 200 um.

The results are given in the following table.

=========  ===========  ==========  =========  ========  =========  ======
Run        Box (mm)     Util (%)    clk_fab    clk_a     clk_b      Over
=========  ===========  ==========  =========  ========  =========  ======
place-01   3.69 x 2.07  62.8        -6.32      -2.68     +0.27      34116
place-02   3.69 x 2.07  62.6        -4.59      -2.94     +0.18      37660
place-03   4.23 x 2.07  50.3        -4.22      -4.91     +0.35      19621
=========  ===========  ==========  =========  ========  =========  ======

Slacks are setup WNS in ns at ss_100C_1v60 with ideal clocks, and Over is the
trial global route's overflow in tracks.

2 Outcome
=========

The planned outline cannot hold this netlist, so the outline grows with the
bands. The ring columns in the middle of the west leg left the fast band's
traffic only the 60 um gaps between SRAMs to reach the lower leg, which the
next runs change.
