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
(bounding box 7.804 mm2, L die 6.445 mm2). The figures below are from
run route-43, built by ``make signoff`` from a clean checkout of commit
1b68f7e into an empty build folder, and from its sign-off run signoff-07;
release 1.0 carries the same layout.

The block is not signed off. Sign-off gave SIGNOFF OPEN, with 25 checks
passed, among them DRC, LVS, routing, antenna, IR drop (0.077%, 1.39 mV at
377.9 mW), the clock checks, crossings, equivalence, the testbench and the
netlist runs, and with slack, electrical and goals open on the misses that
section 4 lists. Hold, recovery and removal are met in both modes at every
corner, and setup in the shift mode and at tt_025C_1v80 and
ff_n40C_1v95.

2 Reset Recovery, Removal and Release
=====================================

Recovery and removal are met on every asynchronous reset and set pin in
both modes at all three corners. The following table gives the worst slack
of each, from signoff-07.

===============  ===============  ===============  ===============
Mode, check      ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
===============  ===============  ===============  ===============
func recovery    +0.650 ns        +4.051 ns        +5.529 ns
func removal     +0.203 ns        +0.102 ns        +0.056 ns
shift recovery   +39.858 ns       +39.902 ns       +39.917 ns
===============  ===============  ===============  ===============

Two reset pins, ``rd_valid`` of the fast crossings of channels 0 and 2,
missed recovery by 0.607 ns on route-40, reached through about twenty tree
buffers by way of the centroid of their tree's loads. The last repair stage
drives them from the net into their tree over repeaters of their own
(specification 6.4).

In the shift mode ``test_mode`` holds every synchronized reset inactive, so
only the reset ports' own synchronizer stages are timed there, and removal
has no path.

``make reset-release`` (``scripts/reset_release.tcl``) times, on route-43 at
ss_100C_1v60 with the max-rule extraction, the latest arrival of the release
edge of each domain's synchronized reset at each reset pin, counted from the
synchronizer's clock pin, and fails where one reaches the domain's period.
The following table gives its result: the release of each domain reaches
the whole domain within one cycle.

=========  ==========  ===========  ===========  ===========
Domain     Reset pins  Latest (ns)  Period (ns)  Margin (ns)
=========  ==========  ===========  ===========  ===========
clk_fab    2,570       8.498        10.000       1.502
clk_a      553         7.285        8.333        1.048
clk_b      295         5.170        16.667       11.497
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

The following misses of signoff-07 and of the project's own checks remain,
each with its entry in ``signoff/pending`` where sign-off judges it.

* Setup at ss_100C_1v60: -3.237 ns on 200 endpoints, worst from the compare
  stage's match register through the hold block's walk term back to the
  compare stage (clk_fab); clk_a misses by 0.135 ns at 10 ends and the
  crossings' bound by 0.161 ns at 8. The block does not meet 100 and 120 MHz
  at the slow corner. It meets setup at tt_025C_1v80 and ff_n40C_1v95
  (+2.039 ns and +2.853 ns).
* Slew and load: 1,170 pins over 0.5 ns at ss_100C_1v60 (159 at
  tt_025C_1v80, 28 at ff_n40C_1v95) and 2 over their load limit at
  ss_100C_1v60.
* Clock trees: insertion delay of clk_fab 4.567 ns (cap 4.5) and clk_a
  4.595 ns (cap 4.0), skew of clk_fab 0.638 ns (limit 0.6), and one SRAM
  clock pin at 191 ps of slew at tt_025C_1v80 by the project's script,
  which sign-off's clock check passes. clk_b meets its limits.
* Die area 7.804 mm2 against 7.49 mm2, utilization 43.5% against 55%.
