.. ==========================================================================
.. signoff_route43.rst
.. Sign-off run of route-43 from a clean checkout
.. ==========================================================================

===========================================
Sign-off of route-43 (signoff-07)
===========================================

Run route-43 is ``make signoff`` at eight threads from a fresh clone of
commit 1b68f7e into an empty build folder. It built the level from the
sources to GDS, with the last repair stage (``flow/mend.tcl``) between the
stage after routing and the final stage, ran the project's own checks of the
final layout and then ``signoff run signoff/rmu.toml --record``
(signoff-07), in 6,158 s (103 minutes) in all, and ended with exit 2 on the
project's clock tree and clock-pin slew checks. Its stage after routing gave
the same report as route-40's, and its last repair stage the same report as
trial mend-04 at four threads (``runs/route_mend.rst``). The clone carried
the pending rows of the commit, brought to mend-04's figures before the run.
``--record`` wrote the run's figures to ``runs/signoff.csv``.

1 Result
========

The verdict was SIGNOFF OPEN, 25 checks passed. The lines of the report for
the checks that did not pass follow, shortened.

.. code-block:: text

   OPEN  electrical   open on the pending rows
     fail slew/func/ss_100C_1v60: 1170 pins over; worst u_ring._09206_/C1 1.749 ns
          (at most 0.5), ANTENNA_222/DIODE 1.749 ns
     fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_ring._09187_/X 403.9 fF
          (at most 353.4), g_channel[0].u_fast_intake.stage_entry[3][80]/Q 110.9 fF
          (at most 107.1)
     fail slew/func/tt_025C_1v80: 159 pins over; ff_n40C_1v95: 28 pins over
   OPEN  slack        44 of 45 items passed
     fail setup/func/ss_100C_1v60: -3.2373 ns, u_compare.match_writes_q/Q to
          u_compare.rb_wseq_q[0][0]/D; 200 of 44530 endpoints miss, by 96.64 ns in all
   OPEN  goals
     fail die_area_um2: 7.8044e+06 (at most 7.49e+06)
   PASS  design, size, bench, structure, coverage, mutants, gatesim, equiv, rtl,
         crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
         corners, parasitics, clocks, sdc, constrained, exceptions
   SIGNOFF OPEN rmu (not signed off): 25 passed; open: slack, electrical, goals

Of the 200 setup ends, the compare stage has 68, the ring pipeline 69, the
crossing heads (``rd_entry``, ``read_gray``) 29, the register block 14 and
the hold block 2; 10 are in clk_a (-0.135 ns: eight FIFO words and two
intake registers from ``scan_in``) and 8 on the crossings' bound (-0.161
ns, first stages of the Gray synchronizers). The worst path is route-40's.
Recovery is met everywhere, the worst +0.650 ns at ss_100C_1v60 at a
``wr_free`` register of a fast crossing; the two ``rd_valid`` registers that
missed by 0.607 ns in signoff-06 now take their release over repeaters of
their own.

2 Before and After
==================

The following table sets signoff-06 (route-40, commit 9a40b80) against
signoff-07 (route-43, commit 1b68f7e), both on RTL 1d766de and the 7.804
mm2 outline, by class. route-43 is route-40's layout up to the stage after
routing, with the last repair stage added.

=========================  ==========================  ==========================
Class                      signoff-06                  signoff-07
=========================  ==========================  ==========================
Setup, ss_100C_1v60        -3.236 ns, 193 ends         -3.237 ns, 200 ends
clk_a setup                -0.136 ns, 10 ends          -0.135 ns, 10 ends
Crossings' bound           -0.151 ns, 8 ends           -0.161 ns, 8 ends
Hold, worst corner         +0.063 ns (ff)              +0.063 ns (ff)
Recovery, removal          -0.607 ns (2 ends), met     +0.650 ns, +0.056 ns
Slew over 0.5 ns           1,172 / 183 / 50 pins       1,170 / 159 / 28 pins
(ss / tt / ff)
Load over limit (ss)       6 pins                      2 pins
Clock-pin slew (tt)        met                         met (135.5 ps)
Port register skew         met                         met (0.316 ns)
Insertion fab, a, b        4.572, 4.595, 3.858 ns      4.567, 4.595, 3.854 ns
Skew fab, a, b             0.643, 0.481, 0.284 ns      0.638, 0.481, 0.279 ns
Reset release, clk_fab     10.116 ns (2 pins over)     8.498 ns
Utilization (routed)       43.5%                       43.5%
Die area (box)             7.804 mm2                   7.804 mm2
IR drop                    0.08% (1.39 mV), 377.9 mW   0.08% (1.39 mV), 377.9 mW
DRC                        one m4.7 hole               clean
Checks passed              23                          25
=========================  ==========================  ==========================

The setup ends rose from 193 to 200 and the crossings' bound by 0.010 ns;
the worst path and its slack are the same. The insertion, skew, reset
release and routed utilization figures are from the project's scripts on
each final layout at ss_100C_1v60 (the utilization make target reads the
placed DEF, 40.9%).

3 Own Checks of the Layout
==========================

The project's own checks ran on the same layout within ``make signoff``.

===================================  =============================================
Check                                Result
===================================  =============================================
Floorplan and scan rules             pass
Utilization                          40.9% of the placed cells against the goal
                                     of 55% (reported, not a failure)
Layout gate (flow_gate.py)           pass, on the rows of the commit
Clock tree (clock_tree.tcl)          fail: clk_fab 4.567 ns, skew 0.638 ns; clk_a
                                     4.595 ns; clk_b passes (3.854, 0.279 ns)
Clock-pin slew (clock_slew.tcl)      fail: 1 pin over 150 ps, an SRAM clock pin
                                     (``u_hold.g_bank[1]``, clk1) at 191 ps
Reset release (reset_release.tcl)    pass: clk_fab 8.498, clk_a 7.285 and clk_b
                                     5.170 ns, each within its period
Scan shift, eight chains             pass
Four-state reset run                 pass, 48 output bits
===================================  =============================================

After the run, a ``make picture-final`` at four threads in the same clone
remade the stages up to routing at that thread count (the stamps hold the
command's thread count) and was stopped in the stage after routing; the
repair, final and sign-off folders of route-43 were not touched, and the
picture and hand-off views were made from them.

``make handoff HANDOFF_RUN=route-43`` on the same build folder then built
every view from route-43's final files and passed all nine read-backs; the
block read as a black box gives clk_fab to ``axi_awvalid`` 5.784 ns at
ss_100C_1v60, of which 3.818 ns is the block's clock tree.
