.. ==========================================================================
.. place_fabric.rst
.. Fabric region floorplans, judged at placement and global routing
.. ==========================================================================

=================================================================
Fabric Region Floorplans (place-36 to place-51, grt-01 to grt-14)
=================================================================

Release 1.0 (route-43, signoff-07) missed setup at ss_100C_1v60 by 3.237 ns.
Its worst path ran from ``u_compare.match_writes_q`` in the compare gap to
the hold block's walk term 2.1 mm east and back to ``u_compare.rb_wseq_q``,
and its other failing ends lay between the compare gap, the crossing area
and the hold pointers. The ring stage's registers were placed as far east
as x = 3,920 um. These runs hold the logic of a clk_fab cycle's decision in
one placement region and move the SRAMs around it. Each was built to
placement, most on to the tree step and the global-route stage
(``make grt``), in a scratch build at six or eight threads. No figure below
comes from an extraction: placement uses the fitted wire values of
``runs/rc_fit.rst`` (from place-38 on), and the tree step and global routing
estimate from the kit's max rules, which read 0.98 and 1.006 of the extracted
delay on route-44. Slacks are the flow's own reports at ss_100C_1v60.

From place-40 on the RTL carries the registered walk flag and hold read
address (commit 34f276f; the netlist of 8192b7b is the same). place-36 to
place-39 carry the walk flag alone, uncommitted.

1 Runs
======

The following table gives each floorplan with its placed and global-route
figures. Overflow is tracks over capacity in the last pass of the trial route
at placement and of the global-route stage. A dash marks a stage not run.

========  =====================================  ==============  ======  ========  ===============  ======
Run       Floorplan                              Placed clk_fab  Trial   Global    Global route     Global
                                                 (ns, ends)      route   route     clk_fab, clk_a   route
                                                                 over    run       (ns)             over
========  =====================================  ==============  ======  ========  ===============  ======
place-36  U round the checker column: compare    +0.229, 0       589     grt-01    -1.338, -0.828   4,658
          gap, corridor and crossing area
          (platform wire values)
place-37  as place-36, crossing area 230 um      -1.336, 148     3,835   --        --               --
          (7.483 mm2 box)
place-38  as place-36, fitted wire values        -0.570, 80      1,671   grt-02    legalization     --
                                                                                   failed (9,220
                                                                                   sites short)
place-39  corridor and gap only, hold block      -2.841, 545     6,136   --        --               --
          140 um from the checker column
place-40  as place-38, hold read register,       -1.170, 26      8,657   grt-03    -2.328, -1.853   21,254
          fast fences 30 um from the rings
place-41  compare gap 400 um holding the         -2.121, 565     11,278  --        --               --
          region
place-42  as place-38, fast band 520 um          -1.187, 158     1,636   grt-04    -3.090, -1.953   4,091
place-43  as place-42, hold logic in the         -8.383, 783     1,924   grt-05    -3.369, -0.552   14,621
          crossing area on its own
place-44  ring columns side by side, region      -0.736, 28      1,861   grt-06    -1.306, +0.061   4,031
          beside the checker column, checker
          column R0 (read ports to the region)
place-45  as place-44, checker column MY (read   -0.651, 25      717     grt-07    -0.532, -0.441   1,087
          ports to the ring channel)
place-46  as place-45, hold strips 170 um,       -1.264, 183     374     grt-08    -1.577, -0.790   891
          fabric area 500 um
place-47  as place-46, fabric area 440 um        -0.458, 21      283     grt-09    -0.694, -0.180   816
place-48  as place-47, checker FIFO words in     -0.486, 27      104     grt-10    -1.322, -2.477   713
          the region
place-49  as place-48, pending count in the      -0.650, 47      248     grt-11    -1.153, -0.121   1,054
          region (the placement of commit
          f57c0c5, leaf clusters of 24)
========  =====================================  ==============  ======  ========  ===============  ======

grt-12 is place-49 with leaf clusters of 30 at the tree step (section 3),
the settings of commit f57c0c5: -0.951 and -0.352 ns, 1,408 tracks over, the
crossings' bound -0.651 ns and recovery +0.033 ns. place-50 kept the region
100 um from the hold block, for the overflow along the hold SRAMs' west
edges on grt-11, and its global routes (grt-13) read -2.026 and -0.327 ns
with 6,995 tracks over and recovery -2.485 ns.

Placed slack is a poor guide here. Until the tree step builds the reset
trees, the synchronized resets reach thousands of pins over chains of repair
buffers, and on several placements (place-43 above all) the worst placed
paths run from a reset synchronizer. The tree step read clk_fab between
-0.39 and +0.36 ns on every floorplan of the second family (place-44 to
place-49).

2 Two Floorplans Compared
=========================

place-44 and place-45 differ only in the checker column's orientation. In
both the ring columns stand side by side across a 130 um ring channel and the
region is the 440 to 500 um fabric area between the checker column and the
hold block, with the corridor strip under the checker column. Turned R0, the
checker column's read ports face the fabric area, and its top SRAM's face the
notch channel. Turned MY, they face the ring channel with the fast column's.

.. image:: grt-06_congestion.png
   :width: 600
   :alt: Global-route overflow of grt-06 over the outline

Global-route overflow of grt-06 (checker column R0), yellow for one track
over and red for ten or more. The hold block's strips and its west edge carry
most of it.

.. image:: grt-07_congestion.png
   :width: 600
   :alt: Global-route overflow of grt-07 over the outline

Global-route overflow of grt-07 (checker column MY), drawn the same way.

The worst ends on the global routes of each are given below (scripts of the
global-route judge, one timer session on the stage's database).

========  ======================================================  ========
Run       Path (start to end, location in um)                     Slack
========  ======================================================  ========
grt-06    ``g_channel[1].u_check_cdc.read_pointer[1]`` (2,450,    -1.577
          1,004) to ``rd_entry[4]`` (1,644, 199), 13 ends
grt-06    ``g_channel.u_fast_cdc`` read pointer to head, 2 ends    -1.027
grt-07    ``g_channel[2].u_check_cdc.read_pointer[0]`` (2,432,    -0.665
          1,006) to ``rd_entry[62]`` (1,752, 199), 5 ends
grt-07    ``axi_wready`` to ``u_release.out_q`` by the east edge   -0.538
grt-07    fast crossing read pointer to head, 6 ends               -0.222
grt-07    fast intake fold to stage entry (clk_a), 17 ends         -0.134
========  ======================================================  ========

grt-07 was kept: a quarter of grt-06's overflow and half its worst slack. In
both the checker crossings' read multiplexers reach FIFO words placed by the
checker band, 0.8 mm or more from the read pointer, so place-48 put those
words in the region, where their clk_b write side has over 2 ns to spare.

3 Clock Trees on place-49
=========================

The tree step of place-49 built trees of 18 to 26 levels on clk_fab, 17 to
28 on clk_a and 14 to 23 on clk_b, with 5.5 to 6.1, 5.7 to 6.2 and 4.6 to 4.9
ns of latency, where release 1.0's tree step built 10 to 12, 9 to 19 and 8
to 17 levels. The following table gives the trials on the same placement,
each the tree step alone at four threads.

=======  ==============================================  ==================  ===========
Run      Setting                                         clk_fab levels,     clk_fab
                                                         latency (ns)        skew (ns)
=======  ==============================================  ==================  ===========
cts-11   skew bound 0.6 ns                               18-26, 5.53-6.12    0.597
cts-12   skew bound 1.0 ns                               18-26, 5.53-6.12    0.597
cts-13   clock wire estimate from met4                   18-26, 5.53-6.12    0.597
cts-14   clock wire estimate from met5                   18-26, 5.53-6.12    0.597
cts-15   no slew aim at the leaves                       11-18, 4.30-5.04    0.738
cts-16   leaf clusters of 40                             10-12, 3.47-4.31    0.842
cts-17   buffers every 600 um                            20-29, 6.19-6.96    0.778
cts-18   leaf clusters of 32                             10-12, 3.47-4.31    0.842
cts-19   leaf clusters of 30                             10-12, 3.47-4.31    0.842
=======  ==============================================  ==================  ===========

The skew bound and the wire values did not move the tree at all, since the
tree builder estimates from the extraction rules. Clusters of 30, 32 and 40
gave one and the same shallow tree, so the flow takes 30, the smallest. On
cts-16's trial routes the project's clock tree script read clk_fab from 3.560
to 4.731 ns (skew 1.172 ns, the latest sinks the hold marks in the region,
the earliest the register block's counters by the east edge), clk_a 4.016 to
4.685 ns and clk_b 3.402 to 3.747 ns. The trees' depth on clusters of 24 was
not traced further.

4 Detailed Routing of place-47 (route-46)
=========================================

grt-09 was routed in detail at six threads from its global-route database
(``make route``), to see whether the router settles with some 800 tracks of
overflow where release 1.0 had 209. Over fourteen passes the router's
violations went 98,310, 120,270, 42,395, 14,466, 11,909, 4,638, 2,497, 1,769,
1,340, 996, 1,025, 785, 731 and 649, against 86,561 to 709 in six passes on
route-44. The run was stopped there, after about 60 minutes, to give its
cores to the run of record.

5 Outline Within the Bound (place-51, grt-14)
=============================================

The settings of commit f57c0c5 with a fast band of 500 um, a ring channel of
110 um, a fabric area of 380 um and a release strip of 160 um give a box of
3,952.78 x 1,893.12 um (7.483 mm2, within the bound of 7.49 mm2) and an L
die of 6.315 mm2. Built to the global-route stage at four threads, it read
clk_fab at -0.522 ns (35 ends) and clk_a at -0.485 ns (37 ends), the
crossings' bound at -0.126 ns, recovery at +0.571 ns and hold at +0.077 ns,
with 1,629 tracks of overflow against 1,408 for the 7.748 mm2 box (grt-12).
The worst clk_a ends were inside the fast intake of channel 0 (-1.989 ns,
``crc_state`` to ``stage_entry``), whose fence was 20 um narrower.

.. image:: grt-14_congestion.png
   :width: 600
   :alt: Global-route overflow of grt-14 over the outline

Global-route overflow of grt-14. The west edge of the upper hold SRAM,
where the fabric area meets the hold block's write pins, runs ten tracks or
more over capacity (red), and the strips south of the ring columns and of
the hold block carry the rest. The narrower fabric area packs the region
against those pins, which is the cause given here. This box was not routed
in detail, since the 7.748 mm2 box was still in detailed routing
(route-47), so it is not known whether the router settles on it.

6 Builds From a Clean Checkout
==============================

Three settings were built by ``make signoff`` from a fresh clone into an
empty build folder, one after another as each showed its routing.

========  =======  ===============================  ==========================================
Run       Threads  Commit and settings              Result
========  =======  ===============================  ==========================================
route-47  8        f57c0c5: checker FIFO words and  stages up to global routing as grt-12;
                   pending count in the region,     detailed routing stopped its first call
                   leaf clusters of 30              at 3,044 violations (3,845 to 4,023 over
                                                    its last 16 passes), most at the hold
                                                    SRAMs' north-west corner under the
                                                    clock and reset controller and at the
                                                    checker column's foot; after antenna
                                                    repair its second call rose from 3,623
                                                    to 8,776, and the run was stopped
route-48  6        1952927: the settings of         stages up to global routing as grt-09;
                   grt-09 (commit a7234fa on the    detailed routing ended its first call at
                   main line)                       552 violations and, after antenna repair,
                                                    its second at 1,191; the repair rounds on
                                                    the routed wires stayed near 1,000, and
                                                    the stage ended with 764 router markers
                                                    and 152 antenna violations; its
                                                    extraction refused the layout (677
                                                    faults, RCX-0577) and the run stopped
route-49  8        9342e54: as route-48 with every  placed clk_fab -1.071 ns, tree step
                   fabric cell padded by a site on  -2.972 ns, global routes -8.771 ns with
                   each side and the region kept    6,384 tracks over; stopped in detailed
                   80 um below the clock and reset  routing
                   controller
========  =======  ===============================  ==========================================

The padding of route-49 took the region's cells over their room, and the
global routes overflowed more, not less, so the congestion at the hold
SRAMs' corner was not cured by spreading the region's own cells.

7 Not Checked
=============

No floorplan of this record was extracted or signed off, and none routed
clean. Of the 961 markers in the router's report of route-48 during its
repair rounds, most lay at the hold SRAMs' west corners (about 150 within 100 um of (2,400, 1,000) and 250
along the south strip), at the east edge of the fast fences (about 300
between y = 600 and 900) and at the checker column's foot (about 80). None
lay at the notch edges in that report. The routing stage's final report
(1,064 markers) gave one at each of the 30 notch pins, a touch of the
blocked area along the edge, and no spacing marker there. The same settings placed at different thread
counts or after unrelated changes moved placed clk_fab by up to a nanosecond
(place-46 against place-47), so single differences under that are not read
as causes. The fast FIFO words stay outside the fences, where the placer puts
them between the band and the region.
