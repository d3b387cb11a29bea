.. ==========================================================================
.. route_mend.rst
.. The last repair stage on the routed design (mend-01 to mend-04, route-41
.. to route-43)
.. ==========================================================================

=====================================================================
Last Repair Stage: Load Limits, Late Reset Pins and Metal Holes
=====================================================================

These runs start from route-40 (commit 9a40b80, RTL 1d766de,
``runs/signoff_route40.rst``), whose sign-off run signoff-06 left, among
its misses, six drivers over their load limit, recovery at two reset pins
and one met4 hole. The trials mend-01 to mend-04 ran the new stage
(``flow/mend.tcl``) on a copy of route-40's routed design (the output of
the stage after routing, byte for byte that of route-39 and route-40).
Their figures are the flow's own timing at the slow corner on its own
extraction, which read the recovery miss at -0.293 ns where sign-off read
-0.607 ns.

1 Causes Read on route-40
=========================

- Metal hole. Sign-off's DRC marked one m4.7 item, a hole of 0.315 x 0.56
  um (0.176 um2, against 0.2 um2) at (340.705, 320.29) to (341.02, 320.85)
  um. The routed DEF shows net112902 coming down met4 at x 340.555 um to a
  jog at y 320.14 um and up again at x 341.17 um to a via to met5 at y
  321.44 um: the two tracks, the jog and the via's met4 pad enclose the
  hole. The kit's technology LEF gives a minimum enclosed area on met1 and
  met2 (0.14 um2) and none on met3 to met5, so the router had no rule to
  keep; the DRC deck names 0.2 um2 for met3 and met4 (m3.7, m4.7) and 0.14
  um2 for met5 (m5.7).
- Load limits. The six pins over their limit at ss_100C_1v60 (the flow
  reads the same six as sign-off) are driven by rebuffer71185
  (bufbuf_8), rebuffer350 (inv_6), rebuffer88780 (inv_4), hold123999
  (clkbuf_1), u_ring._09187_ (a22o_4) and the register
  ``g_channel[0].u_fast_intake.stage_entry[3][80]`` (sedfxtp_1).
- Recovery. The timer's path to ``g_channel[2].u_fast_cdc.rd_valid`` starts
  at the synchronizer of the clk_a reset seen in clk_fab (2,290, 1,074 um),
  passes two gates and enters the tree at (2,384, 1,058 um). The tree's
  root buffer stands at the centroid of its 57 loads at (588, 751 um); the
  path then climbs to (874, 1,414), runs east to (1,667, 1,414), down to
  (1,760, 310) and back up to the register at (2,141, 865 um), 0.4 mm from
  where it entered: 22 buffers, 10.05 ns in the open timer (sta) with
  ideal clocks. The trees are built by bisection with each node at the centroid
  of the sinks below it (``flow/trees.tcl``), so a sink far from the rest
  of its tree hangs behind the whole tree.

2 Trials
========

============  =====================================  =========================================
Trial         Stage as run                           Result
============  =====================================  =========================================
mend-01       load round sizing every driver,        legalizer moved the larger register
              holes; four threads                    265.7 um; the router worked between 27
                                                     and 243 violations for 20 minutes; stopped
mend-02       holes only; four threads               one met4 hole filled (net112902), none
                                                     left; timing unchanged
mend-03       load round with registers kept at      six drivers over their limit to two;
              their size, holes; four threads        eight nets routed again, no marker; slew
                                                     pins ss / tt / ff 1,191 / 173 / 50 to
                                                     1,192 / 153 / 28; setup unchanged
mend-04       as mend-03 with the reset round;       recovery at the two rd_valid pins -0.293
              four threads                           and -0.192 ns to +5.313 and +6.979 ns,
                                                     removal +0.788 and +0.367 ns; seven
                                                     repeaters added, 13 tree buffers without
                                                     a load removed, nine nets routed again,
                                                     no marker; clk_fab setup -3.208 to -3.215
                                                     ns (205 ends)
============  =====================================  =========================================

mend-04 is the stage as committed (8cd6518). Its first two runs stopped in
the reset round on the trees' nets, which the tree step marks as not to be
touched; the round now lifts that mark while it edits and sets it again.
In mend-04 the legalizer moved five of the seven new repeaters by more than
50 um, the most 228.8 um, off the straight line from the tree's input; the
recovery gain stands with them.

3 Other Runs
============

- route-41 was ``make signoff`` from a clean clone of b9f57e4 (route-40's
  layout with its records), started as the release run of that commit. It
  was stopped after 55 minutes, in the stage after routing, by a command
  meant to stop another run, and gave no result.
- route-42 was ``make signoff`` in a scratch copy with mend-03's stage. It
  was stopped in routing when the reset round was added, and gave no
  result.
- route-43 is ``make signoff`` from a clean clone of 1b68f7e, the stage of
  mend-04 with the pending rows brought to it; its sign-off run is
  recorded in ``runs/signoff_route43.rst``.
