.. ==========================================================================
.. signoff_route57.rst
.. Layout of the reset-crossing mends, route-50 to route-57
.. ==========================================================================

========================================================
Layout of the Reset-Crossing Mends: route-50 to route-57
========================================================

The mends of ``runs/reset_crossings.rst`` reach the layout in a new run, as
no routed database of the main line's RTL was left to take an ECO. The
fabric floorplan had not routed clean (route-46 to route-49), so the runs
below use release 1.0's floorplan files (``flow/config.mk``,
``flow/floorplan.tcl`` and ``flow/macros.tcl`` of ddd8b25) with the main
line's global-route stage and fitted wire estimates. Each is ``make
signoff`` from a clean clone into an empty build folder unless the table
says otherwise. All layout figures are the flow's own at ss_100C_1v60.

1 Runs
======

The runs are listed below in the order in which they were started.

==========  =========  ==========================================  ==========  ==========================
Run         Commit     Change                                      Overflow    End
==========  =========  ==========================================  ==========  ==========================
grt-15      (59ddac3)  release 1.0's floorplan files, RTL before   175         global routes only
                       the mends, six threads
route-50    f640576    RTL with the mends, eight threads           1,183       stopped in detailed routing
route-51    22c9ffd    the same at six threads                     1,183       stopped in detailed routing
route-52    335d1b7    hold strips of 170 um                       159         stopped for the acknowledge
                                                                               change (20eeb7f)
route-53    20eeb7f    the same with the final RTL                 255         77 violations, 14 shorts,
                                                                               extraction refused them
route-54    5d87a84    hold strips of 130 um beside route-53       1,080       stopped after global routing
route-55    336c743    four further starts on other seeds          255         102 violations to 101,
                                                                               stopped
route-56    336c743    the same at six threads                     255         the same, stopped
route-57    c8a0d05    a margin kept free round the compare-gap    33          routed clean; the last
                       mouths of the ring channels                             repair stage stopped
            7d67fad    a refused extraction takes a repair                     signed off (signoff-09)
                       round back; continued from that stage
==========  =========  ==========================================  ==========  ==========================

Global routes at the same settings read the same at six and eight threads
(route-50 and route-51), but every RTL change moved the congestion: the
south hold strip's west end asked for up to 228% of its tracks on route-50,
and the strips of 170 um took that away (route-52, route-53). On route-53 the
detailed router's violations lay at the west mouth of the channel between
the checker column's first two SRAMs (x 1,403 to 1,475 um, y 728 to 873 um),
where the compare region's cells meet the SRAM pins, and at the 30 notch
pins. Further starts with other seeds did not gain (route-55). A soft
blockage of 40 um round each mouth took the global overflow from 255 to 33
tracks, and route-57's calls ended at 60 violations, which the router's
closing step cleared. The further starts stay in the flow, and took 60 to
60 on route-57.

On route-57 the last repair stage's reset round re-drove the 333 reset pins
that missed recovery, all from one net. It moved 1,184 cells up to 213 um
and routed 1,633 nets again, and the router left 131,509 markers. The
stage's extraction refused that layout (6,445 faults) and stopped the stage
inside the trial, before it could be taken back. 7d67fad counts a refused
extraction as a failed trial. The run was continued in its build folder
from that stage: its earlier stages' stamps were unchanged, so only the
last repair stage, the final stage and the checks ran again.

2 Sign-off
==========

The sign-off run of route-57 (signoff-09, part of ``make signoff``) ended
as follows. DRC, LVS, antenna, IR drop, equivalence, crossings, the bench
and the clocks check pass.

.. code-block:: text

   SIGNOFF FAIL rmu (not signed off): 25 passed; failed: slack; open: electrical, goals;
   not applicable: lock, frozen, rebuilt, levels, faults, record
   fail recovery/func/ss_100C_1v60: -0.90043 ns (at least 0),
     u_clkrst.g_domain[0].u_reset_sync.stage2$_DFF_PN0_/Q to
     u_hold.release_entry_q[2][2]$_DFFE_PP1P_/SET_B; 1131 of 3483 endpoints miss
   fail output_setup/func/ss_100C_1v60: -0.27311 ns (at least 0),
     u_compare.trace_interval_q[0]$_DFFE_PP0P_/Q to fab_verdict_interval[0]
   fail setup/func/ss_100C_1v60: -3.4511 ns (at least 0),
     g_channel[1].u_fast_intake.stage_head[2]$_DFF_PN0_/Q to
     g_channel[1].u_fast_cdc.entry_memory[1][41]$_DFFE_PP_/D; 1189 of 44652 endpoints miss
   fail slew/func/ss_100C_1v60: 553 pins over; worst g_channel[1].u_fast_cdc._2101_/A2 1.578 ns
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst
     g_channel[1].u_fast_intake.stage_entry[3][6]$_DFFE_PP_/Q 207.8 fF (at most 197.8)
   fail die_area_um2: 7.8044e+06 (at most 7.49e+06)
   figures: synth_cells=90465 die_area_um2=7.8044e+06 cell_area_um2=1.6383e+06
   wire_length_um=1.0548e+07 power_mw=378.78 setup_slack_ns=-3.4511 hold_slack_ns=0.059575

Slack failed, not open, because recovery and the output had no row in
``signoff/pending``. Rows for both, and the new figures on the other rows,
were written after the run. A run of the sign-off command on route-57's
build with these rows and ``--only slack,electrical,goals`` read slack and
electrical as open. Its goals check could not run (error, no figure),
because the bench and size figures that it reads come from checks that a
run with ``--only`` leaves out, so the goals stay as signoff-09 gave them
(open on the die area).

3 Project Checks
================

The project's own checks of route-57's final layout gave the following.

=====================  ======  ==================================================
Check                  Result  Figure
=====================  ======  ==================================================
floorplan              pass    0 failures
utilization            note    42.0% after placement (44.1% routed), goal 55%
layout gate            fail    recovery -0.597 ns on 321 ends had no pending row
                               (added after the run); 30 notch touches counted
                               apart
clock tree             fail    clk_fab 4.674 ns, clk_a 5.010 ns (skew 0.628 ns),
                               clk_b 3.682 ns
clock-pin slew         pass    every clock pin within 0.150 ns
reset release          fail    clk_fab 10.583 ns against 10 (217 of 2,603 pins),
                               clk_a 7.095 ns, clk_b 4.860 ns
scan shift             pass    8 chains, no mismatch
four-state run         pass    48 output bits defined at 328 samples
=====================  ======  ==================================================

The layout gate's timing at ss_100C_1v60 read setup -1.911 ns in clk_fab
(125 ends), -3.491 ns in clk_a (1,569 ends), -0.286 ns on the crossings'
bound (4 ends) and recovery -0.597 ns (321 ends); tt_025C_1v80 and
ff_n40C_1v95 meet every check (setup +1.925 and +2.824 ns, hold +0.126 and
+0.052 ns).

4 What Was Not Done
===================

- The clk_a miss is new: the fast FIFO words, which stay outside the fast
  fences, were placed farther from the fast intakes than on release 1.0,
  and no run has tried to hold them nearer on this floorplan.
- The recovery miss has no mend: the reset round as written takes one tap
  net for every late pin, which suits two pins and not 333.
- No run was repeated from a clean clone of 7d67fad, which would rebuild
  the same layout, since the stages before the last repair stage do not
  read ``flow/mend.tcl``.
- The hand-off views (``make handoff``) were not rebuilt on route-57, so
  ``doc/handoff.rst`` still describes release 1.0's views.
