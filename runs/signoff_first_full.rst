.. ==========================================================================
.. signoff_first_full.rst
.. Whole sign-off run of the routed block, both modes
.. ==========================================================================

==========================================
Whole Sign-off Run of the Routed Block
==========================================

Run signoff-02 is ``signoff run signoff/rmu.toml --record``, both modes (func
and shift) at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, on the layout of
run route-04. That layout was built by ``make final`` at eight threads from
files whose content is that of commit dfdc97a (the stage input checksums were
compared file by file), in a build folder of its own, and copied to
``build/``. The run took 46 minutes. Its figures are in ``runs/signoff.csv``.

1 Result
========

The verdict was SIGNOFF FAIL with 26 checks passed and slack, clocks and
electrical failed; these are listed in ``signoff/pending``. The lines of the
report for the failed checks follow.

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
     fail slew/func/ss_100C_1v60: 160 pins over; worst remap134197/B 1.702 ns (at most 0.5)
     fail capacitance/func/ss_100C_1v60: 1 pins over; worst remap133782/Y 140.2 fF (at most 115.4)
     fail port_buffers: 15 ports meet logic with no buffer or pad between
   FAIL  slack        37 of 45 items passed
     fail recovery/func/ss_100C_1v60: -3.0656 ns, u_clkrst.u_fab_in_a_sync.stage2/Q to
          g_channel[1].u_fast_cdc.u_read_gray_sync.stage1[0]/RESET_B; 266 of 3297 endpoints miss
     fail setup/func/ss_100C_1v60: -1.487 ns, g_channel[2].u_fast_cdc.rel_seq_a[6]/Q to
          g_channel[2].u_fast_intake.credit_ok/D; 67 of 44244 endpoints miss
     fail hold/func/tt_025C_1v80: -0.11388 ns, u_regs.restart_channel[0]/Q to
          u_ring.hold_entry_q[84]/SCD; 7 of 43929 endpoints miss
     fail hold/func/ff_n40C_1v95: -0.08769 ns; 61 of 43929 endpoints miss
   FAIL  clocks       19 of 22 items passed
     fail port_skew/func/ss_100C_1v60/clk_fab: 0.68496 ns (at most 0.5); 70 of 441 port registers over
     fail slew/func/tt_025C_1v80: 296.32 ps (at most 150); 11689 of 17182 pins over
   PASS  drc, lvs, routing, antenna, grid, ir, power, macros, placement, parasitics,
         corners, sdc, constrained, exceptions, equiv, rtl, structure, gatesim,
         crossings, bench, coverage, mutants, design, size, lock, goals

The shift mode met setup at every corner; its hold items are the same paths as
in func. The static IR drop was 0.08% (1.4 mV) at 351 mW.

2 Before and After
==================

The following table compares signoff-01 (commit bd88162, route-03 with
48-sink clusters and signal routing up to met5) with signoff-02.

========================  =======================  =======================
Item                      signoff-01               signoff-02
========================  =======================  =======================
Checks passed             17                       26
Netlist checks            failed, name clash       pass
Antenna                   17 nets                  pass
Parasitics                352 nets unannotated     pass
Setup, ss_100C_1v60       -4.033 ns, 391 ends      -1.487 ns, 67 ends
Recovery, ss_100C_1v60    -2.142 ns, 291 ends      -3.066 ns, 266 ends
Hold, ff_n40C_1v95        -0.037 ns, 61 ends       -0.088 ns, 61 ends
Slew over 0.5 ns          530 pins                 160 pins
Clock-pin slew, tt        296 ps                   296 ps
Port skew, clk_fab        met                      0.685 ns
========================  =======================  =======================

3 Own Checks of the Layout
==========================

The project's own checks were run on the same layout, with these results.

===================================  =============================================
Check                                Result
===================================  =============================================
Layout gate (flow_gate.py)           pass; 60 pin touches of the notch obstruction
Floorplan and scan rules             pass on the placed DEF
Scan shift, eight chains             pass, 3.2 s
Four-state reset run                 pass, 39 output bits, 0.6 s
Equivalence, final netlist           EQUIVALENT (scan_en held at 0)
Clock tree at ss_100C_1v60           fail: clk_fab 5.607 ns and 0.789 ns skew,
                                     clk_a 4.721 ns; clk_b pass
Utilization, plan's measure          35.5% (cell area 1.4913 mm2)
===================================  =============================================

4 Outline for 55%
=================

The standard-cell area of the routed layout is 1.4913 mm2 (taps, fill and
decap aside) and the SRAMs take 2.8454 mm2. At 55% by the plan's measure the
L-shaped core must hold 1.4913 / 0.55 + 2.8454 = 5.557 mm2. With the present
aspect ratio of the bounding box (2.22) and core margins of 4.6 and 5.44 um,
that is a bounding box of about 4,078 x 1,836 um (7.49 mm2), an L of 5.62 mm2
of die, with a west leg 2,039 um wide and a lower leg 918 um high. The routed
layout has a bounding box of 4,591.72 x 2,067.20 um (L of 7.119 mm2).

5 Not Checked
=============

The flow's own slack, read from its extraction with the platform's nominal
rules, was positive on every path group of this layout, against -1.49 ns of
setup and -3.07 ns of recovery at sign-off; the layout gate in CI reads the
flow's figure, so it does not see these misses. The port buffers, 32-sink
clock clusters with a 0.22 ns sink slew aim and a 0.15 ns hold margin were
tried together on top of this layout, and that route ended with 10 router
markers and a short that stopped extraction, so their effect on sign-off is
not known.
