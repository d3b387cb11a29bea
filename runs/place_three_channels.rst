.. ==========================================================================
.. place_three_channels.rst
.. Placement of the three-channel netlist and its outline
.. ==========================================================================

=======================================
Three-Channel Netlist at Placement
=======================================

Netlist ``d94a198`` has three channels, 90,417 cells and 0.95 mm2 of cell
area. Run place-19 placed it in the outline of place-17 (box 4.59 by 2.07
mm) at 33.0% utilization. Run place-20 narrows the fast band to 560 um and
the compare gap to 150 um, and is the present floorplan.

1 Floorplan
===========

The outline and bands of place-20 are given in the following table.

=============================  ===========================
Item                           Value
=============================  ===========================
Bounding box                   4252.24 x 2067.20 um
Notch corner                   2126.12, 1033.60 um
L die area                     6.593 mm2
L core area                    6.528 mm2
Fast band                      560 um (fences 440 um wide)
Corridor under the rings       490 um
Compare gap                    150 um
Crossing area                  589 um
Release strip                  150 um
Ring spacing, hold spacing     120 um, 60 um
=============================  ===========================

The SRAMs are placed as the following table shows (lower-left corners in um).

==========================  ======  ========  ========
Instance                    Orient  x         y
==========================  ======  ========  ========
u_ring.g_ring[0].u_fast     R0      564.88    495.06
u_ring.g_ring[1].u_fast     R0      564.88    1033.26
u_ring.g_ring[2].u_fast     R0      564.88    1571.46
u_ring.g_ring[0].u_check    R0      1398.40   495.06
u_ring.g_ring[1].u_check    R0      1398.40   1033.26
u_ring.g_ring[2].u_check    R0      1398.40   1571.46
u_hold.g_bank[0].u_bank     MX      2670.76   67.26
u_hold.g_bank[1].u_bank     MX      3414.12   67.26
u_hold.g_bank[2].u_bank     R0      2670.76   550.26
u_hold.g_bank[3].u_bank     R0      3414.12   550.26
==========================  ======  ========  ========

2 Results
=========

Setup slack at ss_100C_1v60 with ideal clocks, scan flops, the root clock
gates, 5% OCV and the SDC's uncertainty is given in the following table,
from ``timing.rpt``::

    group clk_fab      setup wns   -0.670 ns  tns     -1.342 ns  failing      7
    group clk_a        setup wns   -0.424 ns  tns     -0.879 ns  failing      3
    group clk_b        setup wns    5.294 ns  tns      0.000 ns  failing      0
    group path delay   setup wns    0.033 ns  tns      0.000 ns  failing      0

=========  ===========  ===========  ====================================================
Clock      WNS (ns)     Target (ns)  Worst path
=========  ===========  ===========  ====================================================
clk_fab    -0.670       -0.50        u_ring.stage2_bypass_q to u_compare.failed_q[0]
clk_a      -0.424       -0.42        g_channel[0].u_fast_intake.fold_valid to
                                     u_clkrst.g_domain[1].gate_enable
clk_b      +5.294       -0.83        g_channel[2].u_check_intake.beat_message[0] to ready
=========  ===========  ===========  ====================================================

Utilization by the plan's measure is 37.4% (1.376 mm2 of cells over the core
less 2.845 mm2 of SRAMs), below the goal of 55%. ``make check-floorplan``
passes and ``make early`` ends in SIGNOFF PARTIAL with lock, constrained,
exceptions, sdc and placement passed (taps judged on all 144,213 cells).

3 Open
======

clk_fab misses its target by 0.17 ns and clk_a by 0.004 ns. Both worst paths
are single control paths across modules, so a register near the receiving
end would close them.

The trial global route still finds 13.1% of the die above capacity, worst at
232% where the compare fence meets the fast ring column::

    [INFO GRT-9011] Tightest area (1214.4, 828.0) (1242.0, 855.6) um: 232% of what detailed routing can fill; 13.1% of the die is above 100%.

The fast band fences are dense while the crossing area of the lower leg is
nearly empty. The quarter notch ties the lower leg's width to the west leg's,
so that space cannot be traded for band width. The register file settled in
the compare gap, 3 mm from its AHB pins. Its port paths met at placement but
must be checked against the port budgets behind the clock tree.

Nothing was routed, so the DRC count is not known, and the scan chains are
not stitched.
