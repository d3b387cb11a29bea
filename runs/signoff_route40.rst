.. ==========================================================================
.. signoff_route40.rst
.. Sign-off run of route-40 from a clean checkout
.. ==========================================================================

===========================================
Sign-off of route-40 (signoff-06)
===========================================

Run route-40 is ``make signoff`` at eight threads from a fresh clone of
commit 9a40b80 into an empty build folder. It built the level from the
sources to GDS, ran the project's own checks of the final layout and then
``signoff run signoff/rmu.toml --record`` (signoff-06), in 6,045 s
(101 minutes) in all, and ended with exit 2. Its tree step
and its final DEF were identical (same bytes) to those of route-39, built
earlier in a scratch copy (``runs/route_clock_bound.rst``). The clone has
no locked limits beside it, so the lock check was not applicable.
``--record`` wrote the run's figures to ``runs/signoff.csv``.

1 Result
========

The verdict was SIGNOFF FAIL, 23 checks passed. The lines of the report for the checks that did
not pass follow, shortened.

.. code-block:: text

   FAIL  electrical   11 of 19 items passed
     fail capacitance/func/ss_100C_1v60: 6 pins over; worst rebuffer71185/X 694.8 fF
          (at most 604.3), rebuffer350/Y 574 fF (at most 501.7)
     fail slew/func/ss_100C_1v60: 1172 pins over; worst ANTENNA_2249/DIODE 2.231 ns
          (at most 0.5); tt_025C_1v80: 183 pins over; ff_n40C_1v95: 50 pins over
   OPEN  slack        43 of 45 items passed
     fail recovery/func/ss_100C_1v60: -0.60721 ns, u_clkrst.u_a_in_fab_sync.stage2/Q to
          g_channel[0].u_fast_cdc.rd_valid/RESET_B; 2 of 3438 endpoints miss
     fail setup/func/ss_100C_1v60: -3.2357 ns, u_compare.match_writes_q/Q to
          u_compare.rb_wseq_q[0][0]/D; 193 of 44530 endpoints miss
   FAIL  clocks       22 of 24 items passed
     fail pending/slew/*: nothing fails under the pending row rmu:clocks:slew/*
     fail pending/port_skew/*: nothing fails under the pending row
          rmu:clocks:port_skew/*
   FAIL  drc          3 of 4 items passed
     fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um2' at (340.86, 320.57)
   OPEN  goals        4 of 5 items passed
     fail die_area_um2: 7.8044e+06 (at most 7.49e+06)
   PASS  design, size, bench, structure, coverage, equiv, crossings, antenna,
         placement, mutants, macros, gatesim, grid, parasitics, power, corners, ir,
         rtl, exceptions, sdc, lvs, routing, constrained

The clone carried the pending rows of route-34, so sign-off judged the new
layout against them: clocks failed only on the two rows that no longer had
a miss under them (clock-pin slew and port register skew), electrical on
the load limit, which had no row, and drc on one new rule. ``signoff/pending`` was brought to
these figures afterwards (section 4).

Of the 193 setup ends, the compare stage has 68, the ring pipeline 63, the
crossing heads (``rd_entry``) 28, the register block 14 and the hold block
one; 10 are in clk_a (-0.136 ns: eight FIFO words and two intake
registers) and 8 on the crossings' bound (-0.151 ns, first stages of the
Gray synchronizers). The worst path runs from ``u_compare.match_writes_q``
(1,366, 1,186 um) to the match decode at (3,503, 1,074 um) beside the hold
pointer registers, through the walk term and the capture term to a cell
beside ``u_hold.boundary_seq_q``, and back to ``u_compare.rb_wseq_q``.

2 Before and After
==================

The following table sets signoff-05 (route-34, commit ceac828) against
signoff-06 (route-40, commit 9a40b80), both on RTL 1d766de and the 7.804
mm2 outline, by class.

=========================  ==========================  ==========================
Class                      signoff-05                  signoff-06
=========================  ==========================  ==========================
Setup, ss_100C_1v60        -3.977 ns, 366 ends         -3.236 ns, 193 ends
clk_a setup                -0.095 ns, 2 ends           -0.136 ns, 10 ends
Crossings' bound           -0.112 ns, 5 ends           -0.151 ns, 8 ends
Hold, worst corner         +0.047 ns                   +0.063 ns (ff)
Recovery, removal          -1.201 ns (2 ends), met     -0.607 ns (2 ends), met
                                                       (+0.056 ns)
Slew over 0.5 ns (ss)      1,080 pins                  1,172 pins
Load over limit (ss)       none                        6 pins
Clock-pin slew (tt)        168.6 ps, 33 pins           met
Port register skew clk_b   0.604 ns, 42 of 391         met
Insertion fab, a, b        6.777, 5.289, 5.764 ns      4.572, 4.595, 3.858 ns
Skew fab, a, b             0.735, 0.472, 1.011 ns      0.643, 0.481, 0.284 ns
Utilization (routed)       43.5%                       43.5%
Die area (box)             7.804 mm2                   7.804 mm2
IR drop                    0.08% (1.39 mV), 373.8 mW   0.08% (1.39 mV), 377.9 mW
DRC                        clean                       one m4.7 hole
Checks passed              23                          23
=========================  ==========================  ==========================

The insertion and skew figures are from ``scripts/clock_tree.tcl`` on each
final layout at ss_100C_1v60, and the routed utilization from
``scripts/utilization.py`` on the final DEF (the make target's own check
reads the placed DEF, 40.9%).

3 Own Checks of the Layout
==========================

The project's own checks ran on the same layout within ``make signoff``.

===================================  =============================================
Check                                Result
===================================  =============================================
Floorplan and scan rules             pass
Utilization                          40.9% of the placed cells against the goal
                                     of 55% (reported, not a failure)
Layout gate (flow_gate.py)           pass, on the rows of route-34, which all
                                     still had failures under them
Clock tree (clock_tree.tcl)          fail: clk_fab 4.572 ns, skew 0.643 ns; clk_a
                                     4.595 ns; clk_b passes (3.858, 0.284 ns)
Clock-pin slew (clock_slew.tcl)      fail: 1 pin over 150 ps, an SRAM clock pin
                                     (``u_hold.g_bank[1]``, clk1) at 191 ps
Reset release (reset_release.tcl)    fail: clk_fab 10.116 ns against 10.000 ns
                                     at 2 of 2,570 pins; clk_a 7.278 and clk_b
                                     5.170 ns pass
Scan shift, eight chains             pass
Four-state reset run                 pass, 48 output bits
===================================  =============================================

``make handoff HANDOFF_RUN=route-40`` on the same build folder built every
view and passed all nine read-backs.

4 Sign-off Again with the Pending Rows
======================================

With ``signoff/pending`` brought to these figures (the clocks' slew and
port skew rows taken out, rows added for the load limit and the m4.7 hole,
the others rewritten with the new figures), ``signoff run signoff/rmu.toml
--only slack,electrical,clocks,bench,goals`` and then ``--only drc`` were
run on route-39's build folder, whose final DEF is route-40's (its GDS
differs from route-40's only in the header), each into a folder of its own.
They gave the following lines (the first run before the m4.7 row was
written, which no check of that run reads).

.. code-block:: text

   PASS   bench        17 of 17 items passed
   OPEN   electrical   11 of 19 items passed
   OPEN   slack        43 of 45 items passed
   PASS   clocks       22 of 22 items passed
   OPEN   goals        4 of 5 items passed
     error die_area_um2: this run measured no figure die_area_um2
   OPEN   drc          3 of 4 items passed
     fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um2' at (340.86, 320.57)

The die area is measured by the placement check, which was not among the
checks run, so that goal could not be judged there; in signoff-06 it was
open on its pending row. With these rows a whole run of route-40 would stand
at SIGNOFF OPEN, since setup, recovery, slew, load, the m4.7 hole and the
die area miss; no whole run was made with them. ``scripts/flow_gate.py``
passes route-40's final files with the new rows.
