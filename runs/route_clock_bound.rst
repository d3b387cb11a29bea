.. ==========================================================================
.. route_clock_bound.rst
.. Clock tree bound, the compare stage's walk flag, the hold round and
.. the clock slew aim
.. ==========================================================================

============================================================================
Clock Tree Bound, Walk Flag, Hold Round and Slew Aim (route-35 to route-40)
============================================================================

These runs start from route-34 (commit 3f72a9b, RTL 1d766de,
``runs/signoff_route34.rst``). Figures of the tree step and of routing are
the flow's own reports at ss_100C_1v60; insertion, skew, clock-pin slew and
reset release are the project's scripts on the final files. Every run used
eight threads but route-36, which used four.

1 Causes Read on route-34
=========================

- Clock tree depth. The tree step of route-34 built trees of 16 to 25
  levels on clk_fab, 12 to 23 on clk_a and 12 to 21 on clk_b, with 5.71 to
  6.23 ns of latency on clk_fab. Its log says why: with ``-max_skew`` at
  0.25 ns, the builder kept back 497 ps for what legalizing and routing may
  add, which "takes up the limit of 250 ps", so it balanced every tree to no
  skew of its own with delay stages (22 buffers of fanout one on clk_fab).
  The same placement with 0.4 ns, 0.6 ns or no bound got trees of 9 to 11,
  9 to 18 and 8 to 17 levels with 3.52 to 4.12, 3.74 to 4.41 and 3.63 to
  3.67 ns (identical trees at all three values).
- Compare loop. The worst path of signoff-05 (-3.977 ns) runs from the
  checker crossing's acknowledge synchronizer of channel 1 (2,441, 1,058 um)
  through the compare stage's capture term (cells at 1,413 to 2,552 um) to a
  NAND2 at (3,781, 1,134 um) beside ``u_hold.boundary_seq_q[1][2]``, and back
  to ``u_compare.rb_wseq_q[1][2]`` at (1,200, 1,145 um). The NAND2 is
  capture AND boundary, which synthesis shared between the compare stage's
  load of ``rb_wseq_q`` and the hold block's load of ``write_seq_q`` on
  drop. The capture term itself drove 20 loads by the hold SRAMs. The data
  path took 11.76 ns, 9.18 ns of it in buffers, over 7.7 mm of wire between
  points 1.33 mm apart. At the tree step the same path read 7.94 ns (+0.21
  ns of slack); repair on the global routes and the routed wires added the
  rest.

2 Skew Bound (route-35)
=======================

route-35 is route-34's placement with ``CTS_MAX_SKEW`` at 0.4 ns, carried
through routing, the stage after routing and the final stage.

============================  ==============  ==============
Figure                        route-34        route-35
============================  ==============  ==============
Tree levels clk_fab           16 to 25        9 to 11
Tree step clk_fab setup       -0.453 ns       -0.199 ns
Tree step clk_a setup         -0.054 ns       -0.482 ns
Tree step recovery            -0.563 ns       -0.095 ns
Final clk_fab setup           -3.871 ns       -3.688 ns (309)
Final clk_a setup             -0.043 ns       -0.034 ns (46)
Final crossing bound          -0.003 ns       -0.063 ns (7)
Final recovery                -0.821 ns       -0.261 ns (2)
Final hold, worst corner      +0.049 ns       -0.011 ns (ff, 1)
Insertion clk_fab / a / b     6.777 / 5.289   4.789 / 4.794
                              / 5.764 ns      / 4.034 ns
Skew clk_fab / a / b          0.735 / 0.472   1.012 / 0.820
                              / 1.011 ns      / 0.464 ns
Clock pins over 150 ps (tt)   81              448 (worst 179 ps)
Reset release, clk_fab        10.219 ns (2)   10.000 ns (1)
Router markers                0               0
============================  ==============  ==============

The routed trees had 876, 819 and 463 ps of skew at the slow corner before
the clock round. That round, judged by setup slack as before, gained 0.30
ns of clk_fab setup and spent skew for it (clk_fab 1,008 ps), and left one
end 0.010 ns short of hold at ff_n40C_1v95. Judged by skew instead
(``repair_clock_tree -judge_by skew``, a copy of route-35 after routing),
every round was undone: none lowered the skew.

3 Walk Flag and Hold Borders (route-36, route-37)
=================================================

The capture term waited for the hold block's walk term, (matched count
nonzero) OR (a match arriving), which the hold block formed from its own
count and the compare stage's match registers. Commit 2012452 (branch
closure2) keeps "count nonzero" in a register of the hold block, loaded
from the count's next value and held to it by an assertion, and lets the
compare stage OR it with its own match register; the ports behave as
before (bench, coverage and mutants pass, in both simulators). Synthesis
kept the borders of the hold block, so that the capture and the hold
pointer muxes share no cells (route-36 also kept those of the compare
stage).

- route-36 (four threads): the compare loop left the worst list; the tree
  step read clk_fab -0.456 ns, clk_a -1.177 ns (360 ends) and recovery
  +0.985 ns. Routed, clk_fab read -2.001 ns on 908 ends and clk_a -2.317 ns
  on 1,092: new misses from the compare stage's match registers into the
  hold block (its release and address logic, 3.4 to 3.9 ns of logic behind
  2 mm of wire), from compare events into the register block's counters,
  and from the fast intake's ``stage_head`` to the FIFO words of channel 2,
  placed 400 um away and buffered over 2 mm (6.2 ns of buffers). It was
  stopped in the stage after routing.
- route-37 (hold borders only, eight threads, from a clean clone of
  closure2 at 4f49dca): the tree step built 12 to 15 levels on clk_fab
  (4.59 to 5.14 ns), and routing read clk_fab -2.419 ns (606 ends), clk_a
  -1.990 ns (1,565), the crossings' bound -2.396 ns and recovery -0.538
  ns. The worst ends had 1.0 to 1.4 ns of skew against them (ring stage 2
  into the compare and hold registers), the FIFO words of channel 1 lay
  1.9 mm from ``stage_head``, and a Gray pointer's bound path crossed 3.5
  mm. It was stopped in the stage after routing.

The walk flag removed the loop of section 1 in both layouts, but each new
placement moved other paths further than the loop gained, so the layout of
record keeps the RTL of 1d766de and the change stays on branch closure2.

4 Tree Options on route-37's Placement
======================================

A skew bound of 0.6 ns and no bound gave the tree of 0.4 ns (12 to 15
levels). Leaf drivers of clkbuf_16 (``-sink_clustering_buffer``) gave larger
leaf clusters but deeper trees (13 to 16 levels, 4.87 to 5.60 ns on
clk_fab, 5.08 to 5.72 ns on clk_a) and clk_a -0.775 ns on 874 ends at the
tree step. Neither was kept.

5 Hold Round (route-38)
=======================

route-38 is ``make signoff`` at eight threads from a fresh clone of commit
6f27474 (the skew bound of route-35 and a hold round after the clock
round) into an empty build folder. Its tree step was identical to
route-35's (same DEF), so it is route-35 with the hold round. The round
repaired hold alone at every corner where the clock round had left a miss,
routed 51 nets again, ended clean and took the worst hold of the flow's
report from -0.010 to +0.016 ns at ff_n40C_1v95; setup, insertion, skew,
clock-pin slew and reset release stayed those of route-35. Its sign-off
run was stopped after slack and electrical had been judged, once route-39
had done better on the clock trees: at ff_n40C_1v95 sign-off read -0.016 ns
of hold at one scan data pin (``u_release.response_id_q[1]``, from
``u_regs.data_word[7]``) in both modes, setup -3.835 ns on 342 ends,
recovery -0.616 ns at two ends, 1,026 slew pins (worst 2.772 ns) and three
pins over their load limit (worst 665.9 fF against 360.7 fF). So the hold
round, judged on the flow's extraction, did not leave the margin that
sign-off's extraction needs at that pin.

6 Slew Aim at the Leaves (route-39, route-40)
=============================================

The tree builder aimed its leaves at 182.4 ps of slew, which the libraries
give at the slow corner, and route-35 ended with 448 clock pins over 150 ps
at tt_025C_1v80. ``clock_tree_synthesis -max_slew 0.15`` (commit 9a40b80,
``CTS_MAX_SLEW``) aims them at 150 ps at the slow corner. On route-35's
placement (route-39, a copy of route-35 up to placement) the tree step
built 10 to 12, 9 to 19 and 8 to 17 levels with 3.79 to 4.20, 3.94 to 4.45
and 3.50 to 3.68 ns, skew of 412, 507 and 179 ps and clk_fab -0.125 ns,
clk_a -0.206 ns (7 ends) and recovery -0.324 ns. Routing read clk_fab
-3.202 ns, clk_a +0.003 ns, hold +0.060 ns and routed skew of 748 and 473
ps on clk_fab and clk_a.

============================  ==============  ==============  ==============
Figure (final stage)          route-34        route-35        route-39
============================  ==============  ==============  ==============
clk_fab setup                 -3.871 ns       -3.688 ns       -3.233 ns
clk_a setup                   -0.043 ns       -0.034 ns       -0.124 ns
Crossing bound                -0.003 ns       -0.063 ns       -0.030 ns
Recovery                      -0.821 ns       -0.261 ns       -0.294 ns
Hold, worst corner            +0.049 ns       -0.011 ns       +0.060 ns
Slew pins, ss / tt / ff       1,095 / 87 /    1,003 / 84 /    1,191 / 173 /
                              14              13              50
Load pins, ss                 0               3               6
Insertion clk_fab / a / b     6.777 / 5.289   4.789 / 4.794   4.572 / 4.595
                              / 5.764 ns      / 4.034 ns      / 3.858 ns
Skew clk_fab / a / b          0.735 / 0.472   1.012 / 0.820   0.643 / 0.481
                              / 1.011 ns      / 0.464 ns      / 0.284 ns
Clock pins over 150 ps (tt)   81              448             1 (SRAM pin)
Reset release, clk_fab        10.219 ns (2)   10.000 ns (1)   10.116 ns (2)
Utilization, routed           43.5%           43.4%           43.5%
============================  ==============  ==============  ==============

route-35's utilization is that of route-38, its layout with 51 nets routed
again. route-40 is ``make signoff`` from a fresh clone of commit 9a40b80 into an
empty build folder, the layout of record (``runs/signoff_route40.rst``).

7 What Was Not Checked
======================

route-36 and route-37 were stopped after routing and were never read by
sign-off; their figures are the flow's. route-35 and route-39 were built in
scratch copies of route-34's and route-35's earlier stages, with the changed
setting given on the make command line or in an uncommitted file, and
route-38 and route-40 rebuilt their tree steps identically (same DEF) from
clean clones. Sign-off read route-39 for slack, electrical and clocks only
(identical layout to route-40, whose whole run is the record). The tree
builder's depth was traced to its skew bound on route-34's placement only;
on route-37's placement no setting tried brought its 12 to 15 levels down.
The walk flag was simulated with the bench in both simulators and passed
sign-off's bench, coverage and mutant checks, but its netlist was not
proved equivalent or run at gate level, since neither of its layouts went
on to sign-off.
