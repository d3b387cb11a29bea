.. ==========================================================================
.. route_crossings.rst
.. FIFO words of the fast crossings, reset pieces and cell contacts
.. ==========================================================================

==============================================================
FIFO Words, Reset Pieces and Cell Contacts (route-30 to -33)
==============================================================

These runs start from the RTL of commit 1d766de and the flow of route-29
(commit 32d758b, ``runs/signoff_route29.rst``). Every run used eight
threads. Figures of placement and of the tree step are the flow's own reports
at ss_100C_1v60 on estimated or trial-routed wires, and the trial insertion
delays are ``scripts/clock_tree.tcl`` on the tree step's trial SPEF.

1 Causes Read on route-29
=========================

Three misses of signoff-04 were traced to cells in the routed database.

- clk_a setup (-4.679 ns): the worst path starts at the fast intake's
  ``stage_head`` at the top of the band (60, 1,866 um), crosses the fence
  four times through crossing logic that was left free and stood in the
  20 um strip at the west edge (x 16 um) or in the strip by the ring column
  (x 406 um), and ends at a FIFO word at (514, 155 um), 1.7 mm away. The FIFO
  words of channel 2 lie between y 108 and 1,885 um, those of channels 0 and
  1 in the corridor under the rings, by their clk_fab readers.
- clk_fab setup (-4.366 ns at rb_wseq_q): from the compare stage's
  ``match_writes_q`` (1,377, 1,123 um) the path goes to top-level cells at
  x 3,577 to 3,700 um by the east hold SRAMs, back to 2,467 um and out
  again, and ends at ``rb_wseq_q`` beside where it started. These cells are
  the walk and capture terms that synthesis merged out of the compare stage
  and the hold block, and no fence held them.
- drc (154 ct.1_b): every marker lies inside an sdfstp cell, and the three
  traced lie on its SET_B pin. The kit's layout has a contact at (6.64, 1.445) under the pin's met1 bar,
  which the LEF port leaves out, so the router placed its own contact on the
  same li1 shape beside it and the two merged. Eighteen cells of the library
  have such a port (SET_B of sdfstp and sdfsbp, RESET_B of dfrtp and sdfrtp,
  CLK of dlclkp_2).

2 FIFO Words Beside the Intake (route-30, route-31)
===================================================

route-30 put each crossing's clk_a side, its FIFO words and its read
multiplexer into the channel's fence, widened the band from 480 to 560 um
and moved the return registers of the release pointer and the verified
number into the compare region. Placement met clk_a, and the FIFO path at
the tree step was a fanout problem of ``stage_head`` inside the band. Two
things went wrong.

- The return registers' reset became one piece of a net that timing-driven
  placement had cut with inverters, 1 mm long and with 26 loads, under the
  minimum of 32 that gets a tree: 30 placement buffers in a row, -4.4 ns of
  recovery at the tree step. A minimum of 2 left the piece ahead of the
  inverters (35 buffers, -4.38 ns). Trees for the nets ahead of the
  inverters met recovery (+0.36 ns), but in that run the tree builder built
  clock trees of 22 to 25 levels, and the trial insertion delays rose to
  6.10, 5.89 and 5.59 ns (route-29's tree step: 4.41, 4.81 and 3.69 ns).
  The same placement with the tree step of route-29 gave 14 to 19 levels,
  but route-33 below, without either change, got trees of 21 to 25 levels
  too, so the depth follows the placement in a way that these runs do not
  explain. Reset nets kept from placement repair altogether left them
  unbuffered through timing-driven placement (-24 ns of recovery) and a
  worse placement (clk_fab -2.89 ns). All three were dropped with the move
  of the return registers.
- Detailed routing began at 329,698 violations and stood at 544,349 after
  three iterations (route-29: 91,111, 82,256, 20,413), with the global route
  overflow at the east edge of the fences, where the placer had drawn the
  FIFO words toward their readers. It was stopped.

route-31 gave each channel's crossing a strip of its own, 150 um wide,
between the intake fence (400 um, as before) and a 60 um channel by the ring
column (band 630 um). The trial route's congestion fell from 3,258 entries
(route-29) to 416, and the tree step read clk_fab -1.019, clk_a -1.391,
crossings +1.970 ns and recovery +1.133 ns. Detailed routing did not
converge: 107,883 violations at the start and 33,000 to 37,000 after eleven
passes, of which 13,500 lay within 200 um of the fast ring column's west
edge, where the read side's 130-bit word of each channel turns along the
column to the corridor and the ring gaps. It was stopped.

The tree builder's spacing was tried on route-31's placement as well: a
longest distance between buffers of 600 um gave trial insertion delays of
6.68, 6.01 and 6.17 ns, 2,500 um gave 4.57, 4.89 and 4.16 ns, against 4.70,
4.72 and 4.14 ns at the 1,500 um of the flow.

3 Crossing Logic in the Fence (route-32)
========================================

route-32 kept route-29's outline and left the FIFO words free. It added to
each fast fence the 688 crossing cells ahead of the FIFO words of its
channel (the logic that forms each word from the intake's stages), and to
the compare region the 100 top-level cells on paths from a compare register
to a compare register. The tree step read clk_fab -0.608 ns, clk_a -2.228
ns, crossings +1.793 ns and recovery +1.701 ns. Detailed routing went from
75,400 to about 550 violations and stayed there, at the west edge of the
fence of channel 1 and at the mouth of the channel between the first two
checker SRAMs, where the compare region's new cells reach the hold block.
It was stopped at 387 violations during antenna repair, with 254 nets that
antenna repair could not mend.

4 Cell Contacts (route-33)
==========================

route-33 is route-29's flow with the run-time cell LEF of
``scripts/cell_lef.py`` (commit ceac828), which adds the contacts of section
1 to the pin ports. The pin geometry changes placement a little, so route-33
is a new layout on route-29's outline and settings. It routed clean in its
first call (84,877 violations at the start, none after 13 iterations,
against 91,111 and 9 iterations on route-29), with 20 antenna violations
that the stage after routing mended. That stage tried two new rounds, each
kept only if routing ends clean.

- Slew and load repair alone found 420 slew and 5 load violations at the
  slow corner and repaired 386 nets, but 1,179 nets were routed again into
  1,266 tracks of global overflow, and 554 router violations were left
  after 12 rounds. It was stopped and is off (``ECO_LIMIT_ROUND``).
- The clock trees evened out on their routed wires toward 0.5 ns of skew
  and 0.2 ns of slew ended clean and were kept. The clock pins over 150 ps
  at tt_025C_1v80 fell to 81 (worst 172 ps), against 392 (190 ps) on
  route-29, both by ``scripts/clock_slew.tcl``.

The following table compares the final stages of route-29 and route-33 by
the flow's reports at ss_100C_1v60 and the project's clock scripts.

============================  ==============  ==============
Figure                        route-29        route-33
============================  ==============  ==============
clk_fab setup                 -4.201 ns       -3.871 ns
clk_a setup                   -4.740 ns       -0.043 ns
Crossing bound                -0.930 ns       -0.003 ns
Recovery                      +0.495 ns       -0.821 ns (2)
Hold, worst corner            +0.012 ns       +0.049 ns
Slew pins, ss / tt / ff       969 / 183 / 62  1,095 / 87 / 14
Load pins, ss                 3               0
Insertion clk_fab / a / b     4.593 / 4.982   6.777 / 5.289
                              / 3.816 ns      / 5.764 ns
Skew clk_fab / a / b          0.807 / 1.066   0.735 / 0.472
                              / 0.249 ns      / 1.011 ns
Clock pins over 150 ps (tt)   392             81
Router markers                0               0
============================  ==============  ==============

The worst clk_fab path of route-33 runs from the checker crossing's
acknowledge synchronizer through the compare stage's capture term, which
synthesis shares with the hold block, to ``rb_wseq_q``: the same walk and
capture cells by the hold block as on route-29. The two recovery ends are
``rd_valid`` of the fast crossings of channels 0 and 2, released from the
synchronizer of the clk_a reset seen in clk_fab. The clock trees of the
tree step were 21 to 25 levels deep (route-29: 11 to 18), which set the
insertion delays; the flow does not bound the depth. route-33 is the layout
of the make signoff run at commit ceac828 (``runs/signoff_route34.rst``).

5 What Was Not Checked
======================

route-30, route-31 and route-32 were stopped before the stage after routing,
so sign-off never read them. The depth of the clock trees was not traced to
a setting. route-33 was judged by the flow's reports and the clock scripts
only; its sign-off is that of the identical make signoff run.
