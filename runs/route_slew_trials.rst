.. ==========================================================================
.. route_slew_trials.rst
.. Two further trials on the slew limit: a slew round in the last repair
.. stage (mend-05, mend-06) and a slew margin on the global routes (route-45)
.. ==========================================================================

==========================================================
Slew Trials: Sizing on the Routed Wires and a Route Margin
==========================================================

These trials start from the build of route-44, the release run of release
1.0 (commit ddd8b25, RTL 1d766de, the layout of route-43). Sign-off's run
on it (signoff-08, ``runs/signoff_release.rst``) lists 1,170 pins over the
0.5 ns slew limit at ss_100C_1v60. Each trial ran at eight threads in a
scratch copy of that build, from the stage that it changed, with the stamps
of the earlier stages kept. Neither ended, and neither is in the flow: each
is kept as a commit on a branch of its own. All figures are the layout
tool's and the timer's own, at ss_100C_1v60.

1 Causes Read on route-44
=========================

- Sign-off's slow-corner slew report lists 1,348 pins (1,347 cell pins and
  one port) on 483 nets. By routed length, 317 nets are under 500 um, 112
  are 500 um to 1 mm, 47 are 1 to 2 mm and 7 are longer. Their drivers are
  mostly buffers and inverters of drive 2 to 6 (buf_4 67, buf_2 65, inv_2
  51, inv_4 50, inv_6 47, buf_6 41); 26 are registers, and 108 of the nets
  carry antenna diodes. By how far the worst pin of the net is over: 257
  nets by under 10%, 83 by 10 to 25%, 78 by 25 to 50% and 65 by more.
- The repair on the global routes (``flow/route.tcl``) met the slew limit
  on its estimate at all but six drivers, and reported 2,369 nets that met
  it too narrowly for what routing may add.
- Estimate against extraction: one timer session read the routed design of
  the last repair stage with the slow corner's extraction, then with the
  global-route estimate (global routing run again on the routed design,
  17 nets out of date) and then with the placement estimate. At the 1,347
  pins, the global-route estimate read on average 0.64 of the extracted
  slew: 806 pins at 0.35 ns or less, 206 at 0.35 to 0.40 ns, 115 at 0.40 to
  0.45 ns, 36 at 0.45 to 0.5 ns and 184 over. The placement estimate read
  0.35 ns or less at 1,234 of them. Setup in the same session: -3.215 ns
  on 209 ends extracted, -3.703 ns on 301 ends on the global-route
  estimate, and -1.477 ns on 23 ends on the placement estimate.

2 Slew Round in the Last Repair Stage (mend-05, mend-06)
=========================================================

Branch ``slew``, commit ea4de2c. A round in ``flow/mend.tcl``, after the
load round, sizes up the driver of each net with a pin over the slew limit
at the slow corner by one drive step at a time (at most three), with the
timer updated on the extracted wires between steps, leaving registers and
the trees' cells at their size; the routing round of the stage then routes
the changed nets again, and the round is kept only if routing ends clean,
fewer pins are over and no corner's worst setup or hold loses more than
20 ps.

- A first start stopped on a reset tree buffer, which the tree step marks
  as not to be touched; the round now leaves such cells alone.
- mend-05 (no room check): the legalizer moved 46 cells over 12 rows or
  more, the most 185.2 um (``load_slew120746``), and 577 nets were routed
  again. The detailed router went from 13,621 violations to 123 within 15
  iterations and back up to 151 and 174; it was stopped after 10 minutes of
  routing.
- mend-06 (the larger cell only where it fits between its neighbours in
  the row, else the driver keeps its size): 189 nets routed again, the
  largest move 31.3 um. The router went from 4,698 violations to 230 and
  stayed at 230 through four runs of its tenth iteration; it was
  stopped after 19 minutes of routing.

The round's own counts (drivers sized, without room, at the largest drive)
go to the stage's report, which is written at its end, so neither stopped
run left them.

3 Slew Margin on the Global Routes (route-45)
=============================================

Branch ``margin``, commit 15c723e. The repair on the global routes keeps
30% of each slew limit and 20% of each load limit in hand
(``repair_design -slew_margin 30 -cap_margin 20``). The run started at
routing, from route-44's tree step.

============================  ===============  ===================
Repair on the global routes   route-44         route-45
============================  ===============  ===================
Slew violations found         700              9,374
Load violations found         3                35
Cells resized                 2,398            5,028
Buffers inserted (nets)       3,475 (2,934)    8,706 (8,028)
Drivers left short            6                77
Global route overflow         209 tracks       214 tracks
Detailed routing              79 violations    995 after 14
                              after 10         iterations, then
                              iterations,      1,098 and 1,192
                              clean later
============================  ===============  ===================

The violations at iteration 16 were shorts and spacing on every metal,
most on met2 to met5. The run was stopped after 21 minutes of detailed
routing.

4 What Follows
==============

The slew miss stays open, with these two added to the attempts of its
pending row. The global-route estimate reads two thirds of the slew that
the slow corner's extraction gives at the pins over the limit, so a margin
that covers most of them is more than 30%, and 30% already more than
doubled the repair's buffers and stalled detailed routing in this outline;
sizing drivers on the routed wires, even in the room beside them, stalled
the router on the nets that it had to route again. Not tried: estimates
whose layer resistance and capacitance are fitted to the slow corner's
extraction at every stage, which would move placement and the tree step as
well; the clock pin over 150 ps by the project's script was not touched.
