.. ==========================================================================
.. signoff_route34.rst
.. Sign-off run of route-34 from a clean checkout
.. ==========================================================================

===========================================
Sign-off of route-34 (signoff-05)
===========================================

Run route-34 is ``make signoff`` at eight threads from a fresh clone of
commit ceac828 into an empty build folder. It built the level from the
sources to GDS, ran the project's own checks of the final layout and then
``signoff run signoff/rmu.toml --record`` (signoff-05), in 6,023 s (100
minutes) in all, and ended with exit 2. Its synthesis, floorplan, placement,
tree step and routing gave files identical to route-33's, and so did its
final DEF (same SHA-256), so route-34 is the layout of route-33
(``runs/route_crossings.rst``). The clone has no locked limits beside it,
so the lock check was not applicable. ``--record`` wrote 17 figures to
``runs/signoff.csv``.

1 Result
========

The verdict was SIGNOFF FAIL. The lines of the report for the checks that
did not pass follow, shortened.

.. code-block:: text

   FAIL  electrical   13 of 20 items passed
     fail pending/capacitance/*: nothing fails under the pending row
          rmu:electrical:capacitance/*: remove the row
     fail slew/func/ss_100C_1v60: 1080 pins over; worst rebuffer84146/A 1.681 ns (at most 0.5)
     fail slew/func/tt_025C_1v80: 90 pins over; fail slew/func/ff_n40C_1v95: 14 pins over
   FAIL  slack        43 of 45 items passed
     fail recovery/func/ss_100C_1v60: -1.2013 ns, u_clkrst.u_a_in_fab_sync.stage2/Q to
          g_channel[0].u_fast_cdc.rd_valid/RESET_B; 2 of 3438 endpoints miss
     fail setup/func/ss_100C_1v60: -3.9772 ns, g_channel[1].u_check_cdc.u_ack_sync.stage2/Q
          to u_compare.rb_wseq_q[1][2]/D; 366 of 44530 endpoints miss
   FAIL  clocks       19 of 22 items passed
     fail port_skew/func/ss_100C_1v60/clk_b: 0.60443 ns (at most 0.50001); 42 of 391
          port registers over
     fail slew/func/tt_025C_1v80: 168.63 ps (at most 150); 33 of 17323 pins over
   FAIL  drc          3 of 4 items passed
     fail pending/rule/ct.1_b: nothing fails under the pending row rmu:drc:rule/ct.1_b:
          remove the row
   OPEN  goals        4 of 5 items passed
     fail die_area_um2: 7.8044e+06 (at most 7.49e+06)
   PASS  design, size, bench, structure, coverage, crossings, equiv, placement,
         mutants, gatesim, grid, macros, parasitics, corners, power, ir, rtl, lvs,
         exceptions, constrained, sdc, routing, antenna

The 154 ct.1_b shapes of signoff-04 are gone: DRC failed only on its stale
pending row. The capacitance row was stale as well. The new misses are the
recovery of two ``rd_valid`` registers and the skew of the clk_b port
registers, which had no pending rows. ``signoff/pending`` was brought to
these figures afterwards, and ``signoff run --only
slack,electrical,clocks,drc,goals`` was run again on the same build with it
(section 4).

Of the 366 setup ends, 359 are in clk_fab: the ring pipeline (132), the
compare stage's rollback registers (99), the head registers of both
crossings (80), the counters of the register file (26), the hold block (21)
and one in the release stage. Two are in clk_a (-0.095 ns) and five on the
crossings' bound (-0.112 ns). Hold and removal
are met at every corner, the worst +0.047 ns.

2 Before and After
==================

The following table sets signoff-04 (route-29, commit 32d758b) against
signoff-05 (route-34, commit ceac828), both on RTL 1d766de and the 7.804 mm2
outline, by class.

=========================  ==========================  ==========================
Class                      signoff-04                  signoff-05
=========================  ==========================  ==========================
Setup, ss_100C_1v60        -4.679 ns, 1,780 ends       -3.977 ns, 366 ends
clk_a setup                -4.679 ns                   -0.095 ns, 2 ends
Crossings' bound           met                         -0.112 ns, 5 ends
Hold, worst corner         +0.019 ns (ff)              +0.047 ns
Recovery, removal          met (+0.209, +0.063 ns)     -1.201 ns (2 ends), met
Slew over 0.5 ns (ss)      892 pins                    1,080 pins
Load over limit (ss)       2 pins                      none
Clock-pin slew (tt)        179 ps, 332 pins            168.6 ps, 33 pins
Port register skew clk_b   met                         0.604 ns, 42 of 391
Insertion fab, a, b        4.593, 4.982, 3.816 ns      6.777, 5.289, 5.764 ns
Skew fab, a, b             0.807, 1.066, 0.249 ns      0.735, 0.472, 1.011 ns
Utilization (routed)       43.2%                       43.5%
Die area (box)             7.804 mm2                   7.804 mm2
IR drop                    0.077% (1.39 mV), 370.9 mW  0.08% (1.39 mV), 373.8 mW
DRC                        154 ct.1_b                  clean
Checks passed              23                          23
=========================  ==========================  ==========================

The insertion and skew figures are from ``scripts/clock_tree.tcl`` on each
final layout at ss_100C_1v60, and the routed utilization from
``scripts/utilization.py`` on the final DEF (the make target's own check
reads the placed DEF, 40.9%).

3 Own Checks of the Layout
==========================

The project's own checks ran on the same layout within ``make signoff``.
The layout gate no longer counts rings of wire on li1 (77 on route-29).

===================================  =============================================
Check                                Result
===================================  =============================================
Floorplan and scan rules             pass
Utilization                          40.9% of the placed cells against the goal
                                     of 55% (reported, not a failure)
Layout gate (flow_gate.py)           fail: recovery -0.818 ns, which had no
                                     pending row then
Clock tree (clock_tree.tcl)          fail: clk_fab 6.777 ns, skew 0.735 ns; clk_a
                                     5.289 ns; clk_b 5.764 ns, skew 1.011 ns
Clock-pin slew (clock_slew.tcl)      fail: 81 pins over 150 ps, worst 172 ps
Reset release (reset_release.tcl)    fail: clk_fab 10.219 ns against 10.000 ns
                                     at 2 of 2,570 pins; clk_a 7.162 and clk_b
                                     5.523 ns pass
Scan shift, eight chains             pass
Four-state reset run                 pass, 48 output bits
===================================  =============================================

4 Sign-off Again with the Pending Rows
======================================

With ``signoff/pending`` brought to these figures (the ct.1_b and
capacitance rows taken out, rows added for the recovery, the clk_b port
skew, the reset release and the layout gate's recovery), ``signoff run
signoff/rmu.toml --only slack,electrical,clocks,drc,goals`` was run on the
same build folder into a folder of its own (2,094 s). It gave the following
lines.

.. code-block:: text

   OPEN   electrical   13 of 19 items passed
   OPEN   slack        43 of 45 items passed
   OPEN   clocks       19 of 22 items passed
   PASS   drc          3 of 3 items passed
   ERROR  goals        0 of 5 items passed
     error bench_hold_in_permille: this run measured no figure bench_hold_in_permille

The goals check needs the bench's figures, and the bench was not among the
checks run, so goals could not be judged there; in signoff-05 it was open on
the die area alone. With these rows a whole run of this layout would stand
at SIGNOFF OPEN at best, since setup, recovery, slew, the clocks and the die
area miss. No whole run was made with them. ``make flow-gate`` on the same
final files passes with these rows.
