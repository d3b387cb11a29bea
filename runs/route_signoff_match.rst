.. ==========================================================================
.. route_signoff_match.rst
.. Flow timing brought in line with sign-off, reset trees kept
.. ==========================================================================

===================================================
Flow Timing Against Sign-off (route-05 to route-13)
===================================================

These runs rebuilt the routed block on a new machine, found why the flow's
own timing had read far better than sign-off, and changed the reset trees,
the port buffers and the hold margin on that evidence. Every run used eight
threads unless the table says otherwise, and all setup timing is at
ss_100C_1v60. The figures are in ``runs.csv``; for a run stopped before the
final stage, its slack columns are those of the tree step's report. The
sign-off figures are in section 5.

1 Rebuild
=========

Run route-05 is the flow of commit 6093499 (the layout commands behind
hooks) from an empty build folder. Its final report matched route-04 to the
picosecond (clk_fab +0.155 ns, clk_a +1.073 ns, clk_b +7.040 ns, hold +0.138
ns), and a sign-off run of the slack and electrical checks gave the figures of
signoff-02 again. The detailed router needed 25 iterations to reach no
violation (14 minutes), where route-03 had needed under three minutes.

2 Flow Timing Against Sign-off
==============================

Sign-off read the worst clk_a path 2.56 ns worse than the flow's final report.
Timing that path in the layout tool with each set of parasitics separated
the causes, as the following table shows.

=============================================================  ==============
Parasitics of the route-05 layout, worst clk_a setup path      Slack (ns)
=============================================================  ==============
Flow report after ``extract_parasitics`` (no ``read_spef``)    +1.073
Flow's own SPEF read back (platform rules)                     -1.059
Kit's max rules and via resistances, layout tool's extraction  -1.36
Sign-off's SPEF                                                -1.488
Sign-off                                                       -1.487
=============================================================  ==============

The layout tool hands extracted parasitics to its timer only through a SPEF
file, so the final and routing reports had timed estimated wires. Of the
rest, most is resistance: the sign-off SPEF had 1.3 to 1.5 times the
resistance of the flow's on the clock nets, while the total capacitance of
the two files agreed within 0.5%. The sign-off extraction sets the kit's via
resistances and uses the kit's max rules. The flow's extraction used
neither: the technology LEF gives the cuts no resistance. The flow now reads
its SPEF back, sets the kit's via resistances for extraction
(``flow/rc.tcl``) and extracts with the kit's max rules at the slow corner.
On route-12 the flow's final report then read the worst setup path at
-3.18 ns, and sign-off at -3.29 ns. On the route-05 layout the worst hold
path still read 0.27 ns better with the kit's rules in the layout tool than
at sign-off (+0.20 against -0.07 ns), from about 10% less capacitance on the
capturing clock branch. The hold margin went from 0.10 to 0.15 ns.

3 Reset Release
===============

The recovery miss of signoff-02 (-3.066 ns) was a release path of 30 cells:
the repairs after the tree had sized its buffers down and put 22 small slew
buffers between its stages, 10.5 ns in all. The reset trees are now kept as
built (``dont_touch`` on their cells and nets). With that alone (route-10)
the miss fell to one endpoint at -0.689 ns, where a branch buffer drove up
to 2 mm of wire (0.43 pF, 0.75 ns slew). With tree steps of 300 um in place
of 500 (route-12), recovery and removal were met at every reset pin.

4 Trials That Were Dropped
==========================

The following table gives the trials that did not go into the flow, with
the figure that decided each.

===============================================  ==============================================
Trial                                            Result
===============================================  ==============================================
SRAM row spacing 180 um (route-06, 4 threads)    global route overflow 696 tracks, 3.8% of the
                                                 die over capacity (route-05: 699, 2.6%)
Clusters of 32 and a 0.21 ns sink slew aim       clk_fab insertion 4.97 to 5.24 ns at the tree
(route-07, 4 threads)                            step (route-05: 4.41 to 4.74 ns)
``buffer_ports`` and three timing corners        1,240 port buffers and 4,700 more repair
(route-08)                                       buffers; global route overflow 10,285 tracks,
                                                 93,671 router violations, stopped
Three corners and a hold margin of 0.30 ns       13,804 hold buffers at the tree step, stopped
(route-09)
Kit's via resistances in the estimates too       setup -3.59 ns (route-10, sign-off) and -7.45 ns
(route-10, route-11)                             (route-11, flow) on the path of section 5,
                                                 against -3.29 ns without (route-12); one run
                                                 each, with other placements
Compare failure flags held in the compare        global route overflow 6,693 tracks, 7,285
fence (route-13)                                 router violations after the first round,
                                                 stopped
===============================================  ==============================================

The three corners were meant to repair hold at the typical and fast corners
too. Repair then also held every slew and load limit at all three, which
nearly doubled the repair buffers. The flow keeps the slow corner alone,
with a hold margin of 0.15 ns.

Port buffers are placed by ``flow/port_buffers.tcl`` after hold repair at
global routing, only on ports that meet logic directly (31 ports in
route-10). Placed before global placement, the same rule caught 1,012 ports,
since the hold and port repairs had not yet put their cells there.

5 Sign-off of the Slack, Electrical and Clocks Checks
=====================================================

Runs route-10 and route-12 were judged by ``signoff run --only
slack,electrical,clocks``. Run route-12 was then built again from an empty
build folder at commit db63775, in the CI clone, and its DEF was the same
byte for byte. Run signoff-03 is the whole ``signoff run signoff/rmu.toml
--record`` on that layout, both modes at every corner, in 50 minutes. Its
verdict was SIGNOFF OPEN: 26 checks passed, and slack, clocks and electrical
failed only on items that ``signoff/pending`` lists. The lines of its report
for the open checks follow, shortened.

.. code-block:: text

   OPEN  slack        42 of 45 items passed
     fail setup/func/ss_100C_1v60: -3.2904 ns, u_ring.stage2_record_q[92]/Q to
          u_compare.failed_q[2]/D; 129 of 44244 endpoints miss
     fail hold/func/ff_n40C_1v95: -0.005755 ns, chk_data[166] to
          g_channel[2].u_check_intake.beat_message[50]/D; 9 of 43929 endpoints miss
   OPEN  clocks       20 of 22 items passed
     fail slew/func/tt_025C_1v80: 297.48 ps (at most 150); 11566 of 17182 pins over
   OPEN  electrical   7 of 19 items passed
     fail slew/func/ss_100C_1v60: 307 pins over; worst antbuf142130/A 2.499 ns
     fail capacitance/func/ss_100C_1v60: 29 pins over; worst
          u_ring.g_ring[0].u_check.u_macro/dout1[27] 45.04 fF (at most 27.56)
   PASS  drc, lvs, routing, antenna, grid, ir, power, macros, placement,
         parasitics, corners, sdc, constrained, exceptions, equiv, rtl,
         structure, gatesim, crossings, bench, coverage, mutants, design, size,
         lock, goals

The following table sets the three sign-off runs against each other.

==========================  ===================  ===================  ===================
Item                        signoff-02           route-10             signoff-03
                            (route-04)           (slack, electrical,  (route-12)
                                                 clocks)
==========================  ===================  ===================  ===================
Setup, ss_100C_1v60         -1.487 ns, 67 ends   -3.586 ns, 280 ends  -3.290 ns, 129 ends
Output setup                met                  -0.246 ns, 1 port    met
Recovery, ss_100C_1v60      -3.066 ns, 266 ends  -0.689 ns, 1 end     met
Hold, tt_025C_1v80          -0.114 ns, 7 ends    -0.002 ns, 1 end     met
Hold, ff_n40C_1v95          -0.088 ns, 61 ends   -0.017 ns, 48 ends   -0.006 ns, 9 ends
Slew over 0.5 ns            160 pins             364 pins             307 pins
Load over limit             1 pin                22 pins              29 pins
Ports without a buffer      15                   none                 none
Clock-pin slew, tt          296 ps               281 ps               297 ps
clk_fab port skew           0.685 ns             met                  met
==========================  ===================  ===================  ===================

The own checks of ``make ci`` on the same layout in the CI clone passed: the
layout gate, the scan shift of all eight chains, the four-state reset run,
the equivalence check of the final netlist (EQUIVALENT in 22 s), and the
clock tree check, whose misses are listed as ``clock_insertion``.

6 Not Checked
=============

The flow repairs timing at ss_100C_1v60 alone. Its layout gate reads no other
corner, and the 9 hold misses at ff_n40C_1v95 are seen only by sign-off. The
slew and load misses grew with the new extraction, which the routed repair
answers with repeaters it cannot always route (rounds undone), and were not
worked on. The path from the ring records to the compare failure flags was
changed once, by holding the flags in the compare fence, and that layout did
not route (route-13); no other fix for it was tried. Route-06 to route-09
and route-13 were stopped before their final stage, so they have no sign-off
figures. The route-08 and route-09 trials of three timing corners were each
made once.
