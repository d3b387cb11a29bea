.. ==========================================================================
.. signoff_route61.rst
.. Layout of the crossing clear, route-58 to route-63
.. ==========================================================================

=====================================================
Layout of the Crossing Clear: route-58 to route-63
=====================================================

The RTL of 99dc84c adds the crossing clear handshake (specification 5.2).
It fails the new directed testbench before the change and passes after it
(section 1). The change reaches the layout in a new run, together with the
reset trees of 4a46608, which route-57's recovery miss called for. Each run
below is ``make final`` at seven threads from a clean copy of the commit
named, in an empty build folder, unless the table says otherwise. Layout
figures are the flow's own at ss_100C_1v60.

1 Crossing Clear
================

The directed testbench ``verif/rmu_clear_order_tb.sv`` (``make
unit-clear``) gave the following on the RTL before and after 99dc84c.

=============================  ===============================  ========================
Check                          RTL of 44dafe7                   RTL of 99dc84c
=============================  ===============================  ========================
``make unit-clear``            FAIL in 4 of 6 trials, in both   PASS in both simulators
                               simulators
Top-level bench, 15 runs       all pass                         all pass
``make unit-stop``             pass                             pass
``make reset-crossings``       pass, 35 qualified               pass, 41 qualified
=============================  ===============================  ========================

The first failure on the RTL of 44dafe7, the same in both simulators::

  BENCH FAIL 1093.054 ns trial 1, rst_a_n 35.0 ns with clk_fab stopped: channel 2:
  fast crossing wr_free 10 above its depth 8 at clk_a edge 3 after the intake left
  reset, clk_fab stopped (4 errors)

The checker crossings read 5 and 6 against their depth of 4 in the two
rst_b_n trials, and the fast intake's assertion fired in the two rst_a_n
trials. The trials with clk_fab running passed on both.

The new RTL drew a new mutant sample, and the mutant check fell to 83.3%
(25 of 30) with the testbench alone. With the stop and clear benches built
for the flat netlist and two new port-level benches (9c02a41), it reads 90%
(27 of 30). Each new bench fails on the mutant it was written for.

2 Runs
======

The layout runs are listed below in the order in which they were started.

==========  =========  ============================================  =========  ==========================
Run         Commit     Change                                        Overflow   End
==========  =========  ============================================  =========  ==========================
route-58    4a46608    RTL with the clear handshake, one reset       135        stopped in detailed
                       tree a synchronizer                                      routing
route-59    4a46608    route-58's stages to the tree step, then      113        stopped in detailed
                       setup repair on the global routes                        routing
                       (ROUTE_REPAIR_SETUP = 1 on the command line)
route-60    (059f02e)  every clk_fab register of the crossings in    28,592     stopped after global
                       the compare region, with setup repair on                 routing
                       the global routes
route-61    059f02e    the crossings' clk_fab control registers      265        routed clean; the stage
                       alone in the compare region                              after routing stopped
            598e5ab    antenna buffers leave their fence                        continued from that stage
route-62    598e5ab    route-61's routed layout, with the slew       -          stopped, DPL-0038
                       and load round of the stage after routing
                       (ECO_LIMIT_ROUND = 1 on the command line)
route-63    (598e5ab)  as route-62, with the round's new cells       -          stopped, DPL-0036
                       taken out of their fences
==========  =========  ============================================  =========  ==========================

The figures at global routing were as follows.

==========  ==========  ==========  ==========  ==========  =========
Run         clk_fab     clk_a       bound       recovery    hold
==========  ==========  ==========  ==========  ==========  =========
route-58    -4.627 ns   -2.818 ns   -2.204 ns   +0.758 ns   -0.013 ns
route-59    -2.106 ns   -2.125 ns   -0.703 ns   +0.711 ns   -0.011 ns
route-60    -10.946 ns  -0.417 ns   -0.183 ns   +0.086 ns   +0.067 ns
route-61    -0.765 ns   -0.834 ns   +0.766 ns   +0.840 ns   -0.028 ns
==========  ==========  ==========  ==========  ==========  =========

3 Causes and Changes
====================

Recovery. On route-57, placement repair had put ``bufbuf_8`` cells on the
clk_fab reset net. The tree step did not count them as buffers, so three
nets behind them (1,552, 144 and 32 loads) got trees of their own, hung in
series from leaves of the first. The release reached the hold block's
registers 15.25 ns after the clock edge, 9.9 ns of it in 30 buffers. With
every non-inverting buffer traced (4a46608), each synchronizer drives one
tree: on route-58 the clk_fab tree has 2,066 loads at depth 12 to 21, and
recovery read +0.758 ns at global routing.

Setup at global routing. Between the tree step and global routing, route-58
lost 4.0 ns in clk_fab and 2.7 ns in clk_a on long wires that the design
repair cut with small repeaters, and no setup repair ran before the routed
wires. The worst clk_fab path ran from the checker crossing's acknowledge
synchronizer by the hold block to ``u_compare.failed_q``: 5.0 ns of wire and
repeaters to a ``nor2`` and another 5.0 ns back to the compare region. The
checker crossings' clk_fab registers sat at x 2,300 to 2,800 um, 1.0 to
1.4 mm from the compare region (x 1,168 to 1,408 um).

- Setup repair on the global routes (route-59) halved the loss, but resized
  14,240 cells, mostly in the fast fences, and detailed routing went from
  540 violations after eight iterations back up to 1,814 in the fast band.
- With every clk_fab register of the crossings in the compare region
  (route-60), the checker words' read data crowded round the foot of the
  checker column to 2,311% of its tracks at (1,408, 317) um.
- With only the control registers (head valid, read pointers, the
  synchronizers into clk_fab; 267 cells) in the region (route-61), clk_fab
  read -0.765 ns on 14 ends at global routing, and detailed routing
  converged.

The stage after routing stopped on route-61 with DPL-0036: a buffer that its
antenna round put at a pin inside a full fast fence joined that fence, and
no site in it was free. 598e5ab lets the buffers leave their fence, and the
stage was run again in the same build folder from the routed layout.

4 Result of route-61
====================

The stages to the final layout and ``make signoff`` on the same build
(signoff-10, with the pending rows of e81446a) ended as follows.

.. code-block:: text

   SIGNOFF FAIL rmu (not signed off): 24 passed; failed: clocks; open: slack,
   electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail slew/func/tt_025C_1v80: 197.87 ps (at most 150),
     g_channel[0].u_fast_intake.fold_single_product[62]$_DFF_P_/CLK; 142 of 17422 pins over
   fail setup/func/ss_100C_1v60: -0.58328 ns (at least 0),
     g_channel[1].u_fast_intake.stage_head[2]$_DFF_PN0_/Q to
     g_channel[1].u_fast_cdc.entry_memory[7][76]$_DFFE_PP_/D; 326 of 44735 endpoints miss
   fail slew/func/ss_100C_1v60: 1298 pins over; worst rebuffer79864/A 1.066 ns
   fail capacitance/func/ss_100C_1v60: 2 pins over; worst
     u_hold.g_bank[0].u_bank.u_macro/dout1[22] 29.61 fF (at most 27.56)
   fail die_area_um2: 7.8044e+06 (at most 7.49e+06)

The clocks check failed because clock-pin slew had no row in
``signoff/pending``. The rows for it and for the project's clock slew check
were written after the run, with sign-off's own figures on the other rows. A
run of the sign-off command on route-61's build with those rows and ``--only
clocks,slack,electrical,goals,bench,size`` read clocks, slack, electrical and
goals as open (SIGNOFF PARTIAL, 34 minutes). No whole sign-off run was made
with the new rows.

The table sets route-61 against route-57 and release 1.0. Figures are
sign-off's at ss_100C_1v60 unless the column says otherwise.

===========================  ======================  ====================  ====================
Result                       release 1.0 (route-43)  route-57              route-61
===========================  ======================  ====================  ====================
Setup                        -3.237 ns, 200 ends     -3.451 ns, 1,189      -0.583 ns, 326 ends
Setup clk_fab (layout gate)  -3.239 ns, 209 ends     -1.911 ns, 125 ends   -0.317 ns, 8 ends
Setup clk_a (layout gate)    -0.123 ns               -3.491 ns             -0.615 ns, 540 ends
Recovery                     +0.650 ns               -0.900 ns, 1,131      +0.692 ns
Removal (ff_n40C_1v95)       +0.056 ns               met                   +0.055 ns
Hold (ff_n40C_1v95)          +0.063 ns               +0.052 ns (gate)      +0.018 ns
Outputs                      met                     -0.273 ns, one        met, +0.687 ns
Reset release clk_fab        8.498 ns                10.583 ns             8.146 ns
Insertion clk_fab, clk_a     4.567, 4.595 ns         4.674, 5.010 ns       4.071, 5.322 ns
Skew clk_a                   0.481 ns                0.628 ns              0.989 ns
Clock-pin slew (tt)          135.5 ps                within 150 ps         197.9 ps, 142 pins
Slew pins (ss, tt, ff)       1,170, 159, 28          553, 75, 17           1,298, 139, 0
Load pins (ss)               2                       1                     2 (SRAM outputs)
===========================  ======================  ====================  ====================

Recovery, removal, reset release and every output are met again, and setup
is 2.65 ns better than on release 1.0, with more endpoints over (326 against
200) but less in all (48.94 ns against 96.64 ns). clk_a's tree is worse: the
registers of the fast intake of channel 0, at the far corner of the west
leg, are reached at up to 5.32 ns, with slow leaves that give the clock-pin
slew miss. Slew at ss_100C_1v60 is over on 128 pins more than release 1.0.
A timer session on the same netlist and extraction, with the func
constraints and propagated clocks, counted 1,413 pins over, of which 276
were scan enable pins of fast intake registers and 160 antenna diodes.

The stage after routing's slew and load round was tried twice on route-61's
routed layout. Its repair added 587 buffers and sized 392 cells, nearly all
in the fast fences, which are 88 to 93% full. The legalizer found 387 sites
short (route-62). With the new cells let out of their fences, the cells that
it had sized up in them still found no room (route-63). Both stopped in the
stage, and route-61's layout is the one signed off.

The hand-off views were built on route-61 (``make handoff
HANDOFF_RUN=route-61``), and all nine read-backs pass.

The test command (``.ci/run``) passed from a fresh clone of a60376a with an
empty home folder in 1,216 s. The later commits change documents and
records only.

5 What Was Not Done
===================

- clk_a's insertion, skew and clock-pin slew grew past release 1.0's
  figures, and only the routed clock round of the stage after routing was
  tried on this layout, not three attempts.
- Slew at ss_100C_1v60 grew past release 1.0's count. The two slew rounds
  on this layout did not finish, and the earlier attempts were made on other
  layouts.
- No run repeated route-61 from a clean clone of 598e5ab. Its stages up to
  detailed routing do not read the files changed after 059f02e, and the
  stage after routing was run from 598e5ab, so such a run should rebuild the
  same layout at seven threads.
- The clear handshake's order against the rollback, which keeps a toggling
  ``clear_done`` from reaching the ports, is argued from counting edges, not
  proved (specification 9.4).
