.. ==========================================================================
.. synth_cells.rst
.. First full synthesis, cells by module
.. ==========================================================================

=====================================
First Synthesis: Cells by Module
=====================================

1 Run
=====

The RTL was synthesized at full size (``NUM_CHANNELS`` = 4) as soon as every
source that ``design.json`` lists was present. The run used the functional
constraints with the real clocks, the slow cell library (ss_100C_1v60) and
the SRAM's typical view, and took about 15 s on 4 threads. Registers keep
their names, polarity and equal copies, and cells are grouped by module while
logic is optimised across module borders. The figures are those of the RTL
as first committed in full.

The netlist holds 112,938 cells, of which 20,092 are registers and 10 are
SRAMs. Its area is 4.04 mm2, of which the SRAMs take 2.85 mm2, which leaves
1.19 mm2 of cells before placement, clock tree and repair. The plan assumed
about 1.05 mm2 of final cells.

2 Cells by Module
=================

The following table gives the cells of each unit with all that lies below it,
summed over its instances, against the plan's estimate for one instance. The
SRAMs are counted inside the ring (6) and the hold buffer (4).

=====================  =========  ===========  ============  ===========
Module                 Instances  Cells        Per instance  Plan
=====================  =========  ===========  ============  ===========
``rmu_fast_intake``    4          61,660       15,415        11,000
``rmu_check_intake``   4          16,093       4,023         4,500
``rmu_fast_cdc``       4          5,318        1,330         2,500
``rmu_check_cdc``      4          2,216        554           1,000
``rmu_ring``           1          10,523       10,523        3,000
``rmu_hold``           1          9,516        9,516         3,000
``rmu_regs``           1          3,611        3,611         4,000
``rmu_compare``        1          1,785        1,785         1,500
``rmu_release``        1          1,138        1,138         2,500
``rmu_clkrst``         1          163          163           500
``rmu`` (own logic)    1          915          915           --
Total                             112,938
=====================  =========  ===========  ============  ===========

A channel comes to 21,322 cells (19,500 planned) and the shared logic to
27,650 (14,500 planned). The fast intake is 40% over its estimate, and the
ring and the hold buffer are about three times theirs, which together account
for most of the difference.

The total was also taken at the other accepted channel counts, with the same
script and constraints, because the channel count is to be set to the value
nearest 82,000 cells. The following table gives the totals.

=================  ===========  ===========
``NUM_CHANNELS``   Cells        Registers
=================  ===========  ===========
2                  61,408       11,710
3                  84,952       15,903
4                  112,938      20,092
5                  139,551      24,283
=================  ===========  ===========

Three channels come nearest 82,000. The value in the RTL was left at 4.

3 Timing Before Placement
=========================

The netlist was timed at the slow corner with the functional constraints,
ideal clocks and no placement, after pre-placement buffering of high-fanout
nets (without it, the reset trees and pipeline enables give slews of tens of
nanoseconds). Every clock meets setup there, as the following table shows.
Wires are not counted, so these slacks are an upper bound.

=========  ======  ==================================================
Clock      Slack   Worst path and its cause
=========  ======  ==================================================
clk_fab    0.68    ``axi_awready`` through about ten gate levels into
                   ``u_release.outstanding_q``. The input budget takes
                   5.0 ns of the period before the path starts.
clk_a      1.37    ``u_fast_intake.ready`` back to itself through three
                   full adders in series (the credit and room sums) and
                   the ready decision.
clk_b      1.75    ``u_check_intake.beat_store_valid`` to ``ready``
                   through a 16-bit ripple carry chain, the ring bound
                   on the next interval number.
=========  ======  ==================================================

The layout estimate of the synthesis, which counts wires and the clock tree,
misses clk_fab by 1.36 ns and clk_a by 0.97 ns. The clk_fab miss is the same
``axi_awready`` path, whose net also enables every entry of the release
queue. Both the ``axi_awready`` and ``axi_wready`` paths break the interface
rule that an input reaches at most one level of qualifying logic before its
first register. The estimate's clk_a miss lies in the fast intake's interval
number update and ready decision. Recovery paths from the reset synchronizers
have 6.5 ns of slack or more.

4 Not Checked
=============

Hold was not judged, since clocks were ideal. Placed timing, the clock tree
and wire delays were not run. A synthesis at high effort was tried once and
did not help (clk_fab then missed by 1.78 ns in the estimate).

5 Three Channels After the Timing Changes
=========================================

After ``NUM_CHANNELS`` was set to 3 and the long paths of section 3 were cut
in the RTL, synthesis of commit c81ba5e (``make synth``, eight threads, the
netlist that place-22 placed) gave the counts below. Counts are over all
instances of a module.

====================  =========  ======
Module                Instances  Cells
====================  =========  ======
``rmu_fast_intake``   3          46,048
``rmu_check_intake``  3          12,038
``rmu_fast_cdc``      3           8,715
``rmu_check_cdc``     3           2,645
``rmu_hold``          1           7,426
``rmu_ring``          1           6,245
``rmu_regs``          1           3,288
``rmu_release``       1           1,637
``rmu_compare``       1           1,443
``rmu_clkrst``        1             175
synchronizers         47            390
SRAMs, clock gates    13             13
top's own logic       1             231
**Total**                        90,294
====================  =========  ======

The crossings grew by their registered head entries, and the ring shrank
when its arbitration started from registered requests. The layout estimate of
this synthesis still reports clk_fab and clk_a as missed, but placement met
both (runs/place_compare_fix.rst), so the estimate is not used to judge
timing.
