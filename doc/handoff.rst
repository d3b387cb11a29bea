.. ==========================================================================
.. handoff.rst
.. Measured results of the delivered RMU block
.. ==========================================================================

=======================================
Amberjack-RMU Hand-off Measured Results
=======================================

1 Delivered Block
=================

The block ``rmu`` is the redundant-execution matching unit at three channels
(``NUM_CHANNELS`` = 3), so it serves three core pairs. It runs clk_fab at 100
MHz, clk_a at 120 MHz and clk_b at 60 MHz, all mutually asynchronous, in the
func mode, and all three at 25 MHz in the shift mode. It is one flat hardened
block on sky130hd with ten 512x32 SRAMs, in an L of 4,122.52 x 1,893.12 um
(bounding box 7.804 mm2, L die 6.599 mm2). The figures below are from
run route-67 of the main line, built by ``make final`` and then ``make
signoff`` at seven threads from a clean checkout of commit e5b3fe2 into an
empty build folder, and from its sign-off run signoff-11. The views of
``make handoff`` were built from that layout. Release 1.0 carries route-43's layout, whose figures are in
``runs/signoff_route43.rst``.

The block is not signed off. Sign-off gave SIGNOFF OPEN, with 24 checks
passed, among them DRC, LVS, routing, antenna, IR drop (0.078%, 1.40 mV at
389.8 mW), crossings, equivalence, the testbench and the netlist runs, and
slack, clocks, electrical and goals open on the misses that section 4
lists. Hold, recovery and removal are met in both modes at every
corner, and setup in the shift mode and at tt_025C_1v80 and
ff_n40C_1v95.

2 Reset Recovery, Removal and Release
=====================================

Recovery and removal are met on every asynchronous reset and set pin in
both modes at all three corners. The following table gives the worst slack
of each, from signoff-11.

===============  ===============  ===============  ===============
Mode, check      ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
===============  ===============  ===============  ===============
func recovery    +0.692 ns        +4.115 ns        +5.572 ns
func removal     +0.204 ns        +0.096 ns        +0.055 ns
shift recovery   +39.527 ns       +39.718 ns       +39.810 ns
===============  ===============  ===============  ===============

Each reset synchronizer drives one reset tree, traced back through every
non-inverting buffer that synthesis and repair put on its net (specification
6.4). The last repair stage found no reset pin late on route-67, so its
reset round changed nothing.

In the shift mode ``test_mode`` holds every synchronized reset inactive, so
only the reset ports' own synchronizer stages are timed there, and removal
has no path.

``make reset-release`` (``scripts/reset_release.tcl``) times, on route-67 at
ss_100C_1v60 with the max-rule extraction, the latest arrival of the release
edge of each domain's synchronized reset at each reset pin, counted from the
synchronizer's clock pin, and fails where one reaches the domain's period.
The following table gives its result: the release of each domain reaches
the whole domain within one cycle.

=========  ==========  ===========  ===========  ===========
Domain     Reset pins  Latest (ns)  Period (ns)  Margin (ns)
=========  ==========  ===========  ===========  ===========
clk_fab    2,621       8.146        10.000       1.854
clk_a      571         7.342        8.333        0.991
clk_b      313         5.205        16.667       11.462
=========  ==========  ===========  ===========  ===========

3 Clock Stop and Restart
========================

The stop and restart of clk_a and clk_b in the middle of a workload, with and
without a reset of the domain, are shown by the testbench runs of the
following table. Each run checks every verdict and every released write
against the reference model: no verdict is lost or given twice, and no AXI
write leaves before its interval has matched or leaves twice. Each run ends by
reading the block's counters (VERIFIED, MATCHES, MISMATCHES, RELEASED, HELD
and ROLLBACKS of each channel) against the bench's own counts. Sign-off ran
every run on the RTL (all pass, with the counts below), and the first three
on the synthesized and the final netlist from three random start states and
from all ones. The last two are run on the RTL only.

================  ==============================================  ========  ======  =========  ============
Run               Sequence                                        Verdicts  Writes  Rollbacks  Netlist
================  ==============================================  ========  ======  =========  ============
clock_stop        clk_a and clk_b each stopped and restarted      1,242     9,525   67         pass, 4 of 4
                  eight times, plain, with a reset during the
                  restart, with a reset while stopped and with a
                  reset after it, then both together; clk_fab
                  stopped twice
reset_a           clk_a reset six times in the middle of the      1,242     9,525   50         pass, 4 of 4
                  workload, two of them with AXI stalled
reset_b           the same for clk_b                              1,242     9,525   50         pass, 4 of 4
stop_order_a      clk_a stopped with a rollback open to it, then  --        --      --         not run
                  a stop of clk_fab, acknowledged in 9 cycles
stop_order_fab    clk_fab stopped with the fast crossings full,   --        --      --         not run
                  then stops of clk_a and clk_b
================  ==============================================  ========  ======  =========  ============

4 Open Items
============

The following misses of signoff-11 and of the project's own checks remain,
each with its entry in ``signoff/pending``.

* Setup at ss_100C_1v60: -0.583 ns on 326 endpoints, nearly all in clk_a
  from the fast intakes' stage registers to the fast FIFO words; clk_fab
  misses by 0.317 ns at 8 ends. The block does not meet 120 MHz on clk_a at
  the slow corner. It meets setup at tt_025C_1v80 and ff_n40C_1v95 (+2.278
  ns and +3.031 ns).
* Slew and load: 1,298 pins over 0.5 ns at ss_100C_1v60 (139 at
  tt_025C_1v80, none at ff_n40C_1v95) and two SRAM outputs over their load
  limit at ss_100C_1v60.
* Clock trees: insertion delay of clk_a 5.322 ns (cap 4.0), skew of clk_a
  0.989 ns (limit 0.6) and clock-pin slew of 197.9 ps on 142 clk_a pins at
  tt_025C_1v80 (limit 150 ps), all at the fast intake of channel 0 in the
  far corner of the west leg, whose leaf buffers stand outside its full
  fence. clk_fab (4.071 ns, 0.475 ns) and clk_b meet their limits. These
  figures are the best of three attempts, recorded with their causes in
  ``runs/signoff_route67.rst``.
* Die area 7.804 mm2 against 7.49 mm2, utilization 45.4% against 55%.
