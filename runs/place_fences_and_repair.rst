.. ==========================================================================
.. place_fences_and_repair.rst
.. Timing repair at placement and the crossings' write sides
.. ==========================================================================

==========================================
Placement Repair and Crossing Write Sides
==========================================

Runs place-09 to place-18 used netlist ``464d692`` in the outline of
place-08. Each changed one setting, and the trial route judged its
congestion.

1 Changes
=========

Setup repair after ``repair_design`` (place-09) took clk_fab from -2.41 to
-1.13 ns at the same overflow, and stays on.

The clk_a misses moved between the intake and its crossing. In place-14 the
worst path ran from ``g_channel[0].u_fast_cdc.rel_seq_a[6]`` to the intake's
``stage_count[3]`` (slack -4.59 ns), because the crossing's clk_a registers
lay outside the fence. Run place-15 puts every clk_a register of a fast
crossing into its intake's fence, found by ``all_registers -clock clk_a``,
and clk_a went to +0.15 ns. The whole crossing in the fence (place-12) packed
the fences too densely (121,135 tracks of overflow).

With the storage in the band, wires from the fences turned east at the foot
of the fast ring column, the tightest gcell at 1110% of capacity. Run
place-17 widens the band to 680 um and stops the fences 120 um short of the
ring column, which leaves a routing strip beside the SRAMs.

The results are given in the following table.

=========  =========================================  =========  ========  ======
Run        Change                                     clk_fab    clk_a     Over
=========  =========================================  =========  ========  ======
place-09   setup repair at placement                  -1.13      -2.44     1716
place-10   port cells out of every fence              -1.47      -5.89     21203
place-11   no compare region                          -0.69      -2.62     28639
place-12   whole fast crossing in the fences          -3.26      -4.00     121135
place-13   port cells out of compare and fast fences  -1.03      -3.00     25626
place-14   port cells out of the compare fence only   -1.00      -4.59     1999
place-15   crossing clk_a registers in the fences     -1.43      +0.15     31402
place-16   ring spacing 120 um                        -0.45      +0.25     38474
place-17   band 680 um, fence gap 120 um              -2.24      +0.78     4193
place-18   place-17 without the compare region        -2.20      +0.46     2452
=========  =========================================  =========  ========  ======

2 Notes
=======

A run repeated with the same inputs gives the same figures, but one setting
can move a slack by a nanosecond through a different placement, so single
runs were compared with care. The clk_fab misses in place-17 and place-18
are the compare verdict (``u_ring.stage2_record_q`` to
``u_compare.verified_q``) and the register file's read multiplexer.
