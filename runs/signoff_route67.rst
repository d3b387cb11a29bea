.. ==========================================================================
.. signoff_route67.rst
.. clk_a's clock tree and the clean rebuild, route-64 to route-67
.. ==========================================================================

==============================================================
clk_a's Clock Tree and the Clean Rebuild: route-64 to route-67
==============================================================

Route-61 missed clk_a's insertion, skew and clock-pin slew by more than
release 1.0 did, and its layout was built in two steps from two commits.
This record gives the cause, the three attempts on it and the layout of
record, route-67, which ``make final`` and then ``make signoff`` built at
seven threads from a clean clone of e5b3fe2 into an empty build folder. Layout
figures are the flow's own at ss_100C_1v60 unless a column says otherwise.

1 Cause
=======

The late and slow clk_a pins of route-61 are the registers of the fast
intake of channel 0. The fast fences were 90.3%, 89.7% and 94.7% full after
placement (cell area inside each fence, from the placed DEF), and the tree
builder places its cells only on free sites that no fence holds. Its leaf
buffers therefore stood in the strips beside the fences: in route-61's
final DEF, 94, 117 and 91 of the 183, 183 and 174 leaf buffers of the
three fast fences stood more than 50 um from the centre of their
registers, up to 205 um. One example: ``clkbuf_leaf_440__5225_`` stood at
x = 405 um, in the strip east of fence 0, and drove eleven registers at
x = 216 to 243 um, one of them
``g_channel[0].u_fast_intake.fold_single_product[62]``, the latest and
slowest clock pin of the sign-off run. Its driver stood at x = 15 um, in the
strip west of the fence, and drove eleven leaves over x = 17 to 411 um.

The same fences left the repair on the routed wires no room: the routing
stage's repair round of route-61 stopped on DPL-0038 (587 sites short) and
was taken back whole, so no routed repair of setup or slew was kept.

2 Attempts
==========

Each run below but route-61 (see ``runs/signoff_route61.rst``) is ``make
final`` at seven threads from a clean clone of the commit named, in an
empty build folder. The figures at the tree step are
the tree builder's own estimates for clk_a (latency range, skew, slowest
register clock pin at the slow corner).

==========  =========  ===================================  =====================  =====================
Run         Commit     Change                               clk_a, tree step       End
==========  =========  ===================================  =====================  =====================
route-61    059f02e    baseline; the routed clock round of  4.187 to 4.800 ns,     routed clean; the
                       the stage after routing              613 ps, 220 ps         clock round was
                                                                                   taken back
route-64    a08f75c    fences lifted while the trees are    4.024 to 4.068 ns,     stopped in detailed
                       built, set again with the tree       44 ps, 151 ps          routing
                       cells inside
route-65    f0167af    as route-64, with the strip beside   3.897 to 4.005 ns,     stopped in detailed
                       the fences at 40 um (fences 10.5%    108 ps, 153 ps         routing
                       larger)
route-66    790bfea    as route-64, with the strip at       3.962 to 4.031 ns,     stopped in detailed
                       60 um (fences 5.3% larger), on       69 ps, 149 ps          routing
                       branch fence-gap-60
route-67    e5b3fe2    route-61's flow, rebuilt from a      as route-61            see section 3
                       clean clone
==========  =========  ===================================  =====================  =====================

Global routing of each:

==========  ==========  ==========  =========  =========  ===============================
Run         clk_fab     clk_a       hold       Overflow   Detailed routing
==========  ==========  ==========  =========  =========  ===============================
route-61    -0.765 ns   -0.834 ns   -0.028 ns  265        7,540 violations before its
                                                          fifth iteration; clean after
                                                          the closing step
route-64    -2.593 ns   -1.664 ns   +0.005 ns  191        57,488 before its fifth
                                                          iteration (stopped)
route-65    -0.754 ns   -0.569 ns   +0.068 ns  1,183      8,901 after the first call,
                                                          about 6,500 after each further
                                                          start (stopped)
route-66    -1.195 ns   -0.963 ns   +0.057 ns  274        311 at best, 1,771 before
                                                          its twentieth iteration
                                                          (stopped)
==========  ==========  ==========  =========  =========  ===============================

Route-64. With the fences lifted, the builder put 205 to 209 tree cells
into each fast fence, and its tree met the limits at the tree step. The
fences were then 96 to 99% full, the setup repair on the global routes
stopped short (the miss was over 4% of the period), and detailed routing
was far behind route-61 at the same iteration.

Route-65 and route-66. Larger fences left room for the tree cells and the
repair: route-65 read the best setup at global routing of any run of this
outline. The narrower strip, however, took the fast crossings' FIFO words
that had stood in it (49 to 66% full on route-65, against 39 to 47% on
route-61), and detailed routing found more nets than tracks at the foot of
the fast ring column, (424, 258) to (486, 328) um, where the band's wires
turn into the corridor under the rings. Route-65's global routes also
overflowed by the notch and at the east edge of the compare region. Neither
run was taken to the end.

Two rounds of the stage after routing were run on route-61's routed
layout, which the routing stage of route-67 rebuilds, each with the other
rounds of the stage turned off on the command line:

- eco-05 and eco-06 (678ee81 on the routed layout, 99cb774 on the output
  of route-61's stage after routing): the clock leaf round replaces
  each leaf buffer that stands more than 50 um from its registers by one at
  their centre, in their fence. It moved 383 leaf buffers. With every other
  cell locked the legalizer placed none of the first 100 (DPL-0036: 1,617
  um2 of cells found no piece of row wide enough); with the fence's members
  within 15 um free to move aside, it found one fence 1,148 sites short
  (DPL-0038). eco-05 stopped on the error; in eco-06 the round was taken
  back and the stage went on. Its code stays in
  ``flow/eco.tcl``, off (``ECO_CLOCK_LEAF_ROUND``).
- eco-07 (05e8e7f): the slew and load round with the fences' members held
  at their size and its new buffers let out of the fences. It added 659
  buffers and sized 293 cells outside the fences; the legalizer moved 278
  cells more than 50 um, up to 399 um, 201 of them new buffers that had
  left their fences. It routed 1,513 nets again, and the router left 1,852
  violations after its first call, 1,236 after its last and 993 markers
  after the closing step. The extraction that was to judge the round
  refused that layout (RCX-0577), which stopped the stage; f351883 judges
  the round only on a clean layout and takes it back otherwise. Its code
  stays in ``flow/eco.tcl``, off (``ECO_LIMIT_ROUND``).

Both are switched off in e5b3fe2, from which route-67 was built, so that
its stage after routing runs as route-61's did.

3 Result of route-67
====================

Route-67's stages rebuilt route-61's layout. Its final database is byte for
byte route-61's; its routed, repaired and final DEFs are route-61's below
their header lines; the report of its stage after routing is the same, and
the picture of its final DEF is the same file as route-61's. The two GDS
files have the same length and differ in 2,556 bytes, which were not traced
to their records. Its stages read the same inputs as
route-61's but for the comments and the two rounds switched off in
``flow/config.mk``. ``make final`` took 85 minutes, and ``make signoff``
52 more.

The sign-off run (signoff-11) ended as follows.

.. code-block:: text

   SIGNOFF OPEN rmu (not signed off): 24 passed; open: slack, clocks,
   electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail setup/func/ss_100C_1v60: -0.58328 ns (at least 0), 326 of 44735 endpoints miss
   fail slew/func/tt_025C_1v80 (clocks): 197.87 ps (at most 150),
     g_channel[0].u_fast_intake.fold_single_product[62]$_DFF_P_/CLK; 142 of 17422 pins over
   fail slew/func/ss_100C_1v60: 1298 pins over; worst rebuffer79864/A 1.066 ns
   fail capacitance/func/ss_100C_1v60: 2 pins over; worst
     u_hold.g_bank[0].u_bank.u_macro/dout1[22] 29.61 fF (at most 27.56)
   fail die_area_um2: 7.8044e+06 (at most 7.49e+06)

=========================  ======================  ======================
Result                     release 1.0 (route-43)  route-67
=========================  ======================  ======================
Setup                      -3.237 ns, 200 ends     -0.583 ns, 326 ends
Setup clk_fab (gate)       -3.239 ns, 209 ends     -0.317 ns, 8 ends
Setup clk_a (gate)         -0.123 ns               -0.615 ns, 540 ends
Recovery                   +0.650 ns               +0.692 ns
Removal (ff_n40C_1v95)     +0.056 ns               +0.055 ns
Hold (ff_n40C_1v95)        +0.063 ns               +0.018 ns
Outputs                    met                     met, +0.687 ns
Reset release clk_fab      8.498 ns                8.146 ns
Insertion clk_fab, clk_a   4.567, 4.595 ns         4.071, 5.322 ns
Skew clk_a                 0.481 ns                0.989 ns
Clock-pin slew (tt)        135.5 ps                197.9 ps, 142 pins
Slew pins (ss, tt, ff)     1,170, 159, 28          1,298, 139, 0
Load pins (ss)             2                       2 (SRAM outputs)
=========================  ======================  ======================

Every open item has its row in ``signoff/pending``; the rows of route-61
stood in the commit that was built, and their text was brought to route-67
afterwards, with the same figures and names. A run of the sign-off command
on route-67's build with the new text and ``--only
clocks,slack,electrical,goals,bench,size`` (20 minutes) read clocks, slack
and electrical as open, and goals as open because that run measures no die
area (SIGNOFF PARTIAL); its bench figures are those of the stated goals:
one held write in and one out a cycle (1000 and 1000 per mille), a verdict
every two cycles (500 per mille) and a release latency of 6 cycles against
8. The project's own checks of ``make
signoff`` read: the layout gate passes; the clock tree script fails on
clk_a's insertion (5.322 ns) and skew (0.989 ns), and the clock slew script
on 145 clock pins over 0.150 ns, both listed; reset release passes in every
domain (8.146, 7.342 and 5.205 ns). ``make signoff`` therefore ends with an
error, as it does whenever one of its checks fails. The 17 figures that the
run wrote to ``runs/signoff.csv`` equal those of signoff-10.

The hand-off views were built on route-67 (``make handoff
HANDOFF_RUN=route-67``); all nine read-backs pass, and the self-test
rejects its seven bad inputs. Its abstract and plain netlist equal
route-61's views byte for byte.

The test command (``.ci/run``) passed from a fresh clone of f351883 with an
empty home folder in 971 s at four threads.

4 What Was Not Done
===================

- The three attempts on clk_a's tree did not give a layout that both routes
  and meets the tree's limits. The one that met them at the tree step
  (route-64) lost setup and did not route, and the ones that gave it room
  (route-65, route-66) did not route either. A floorplan with larger fast
  fences and a wider strip beside them would need a larger outline, which
  the die area limit already rules out.
- The clock leaf round and the held-fence slew round were run on route-61's
  routed layout only, not on route-67's, and not to the end of the stage.
- Route-64 to route-66 were stopped in detailed routing and have no
  sign-off run.
