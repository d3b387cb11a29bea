.. ==========================================================================
.. place_compare_fix.rst
.. Placed timing closed by the compare stage fix
.. ==========================================================================

==============================================
Compare Stage Fix at Placement (place-21, 22)
==============================================

Runs place-21 and place-22 are the first placements from the committed flow
(``make place``, eight threads) of committed RTL at three channels, in the
outline of place-20 (box 4252.24 x 2067.20 um).

1 Cause
=======

Run place-21 (commit f26bd43, 90,747 cells) met clk_a and clk_b but missed
clk_fab by 0.18 ns against the placed target of -0.50 ns. All the worst
clk_fab paths ended in ``u_compare.verified_q`` and started at the bypass
select of ring stage 2. The report showed 23 cells on the path:

.. code-block:: text

   u_ring.stage2_bypass_q/Q (sedfxtp_1)       0.99
   ... partner select, record compare, number == V + 1 ...
   u_compare.verified_q[2][6]/D (sdfstp_1)    9.94  arrival
                                              9.26  required
                                             -0.68  slack (VIOLATED)

The partner was chosen from the bypass or the SRAM output in the same cycle
as the compare, and V + 1 was formed from V there too. The second worst group
was the AHB read mux into ``u_regs.ahb_hrdata`` (-0.56 ns).

2 Fix
=====

Commit c81ba5e selects the partner at the end of cycle 1 into one register,
keeps V + 1 in a register per channel that steps with V, and decodes the
register read mux one-hot from the registered address. The release latency is
unchanged, and the mismatch, reset_pipeline, axi_errors and reset_b runs
passed after the change.

3 Result
========

The following table gives the worst slacks in ns at ss_100C_1v60 with ideal
clocks, scan flops, root clock gates, 5% OCV and the specification's
uncertainty.

=================  ========  =========  =========
Figure             Target    place-21   place-22
=================  ========  =========  =========
clk_fab WNS        -0.50     -0.677     +0.589
clk_a WNS          -0.42     -0.412     +0.144
clk_b WNS          -0.83     +5.828     +5.615
TNS                --        -14.0      0.0
Hold (ideal)       0         +0.175     +0.166
Trial overflow     0         15,255     13,601
Utilization        55%       38.0%      37.5%
=================  ========  =========  =========

In place-22 the worst clk_a path runs from the fast intake's beat flag to the
clk_a stop logic's gate enable (+0.14 ns), and the worst clk_fab path from
``u_ring.stage2_record_q`` to ``u_compare.failed_q`` (+0.59 ns). The early
sign-off run on the placed DEF passed lock, sdc, constrained, exceptions and
placement, and the floorplan check passed.

4 Not checked
=============

The trial global route still overflows on 11.6% of the die, at worst 199%
of capacity near (414, 745) um in the fast band, so detailed routing was not
started. Clock trees, hold at the fast corner and the port budgets after the
tree are not measured.
