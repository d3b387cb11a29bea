.. ==========================================================================
.. design_review.rst
.. Review findings of the RMU plan and their cover
.. ==========================================================================

============================
Amberjack-RMU Design Review
============================

The findings below were found by working concrete cases through the
requirements and the plan by reading, with nothing simulated or laid out, and
the tests that cover them are listed with their current status in the runs
records (runs/).

1 Findings
==========

Each finding is given with its failing case, its severity, the fix taken into
the specification and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Interval numbers wrap. With V = 65535 the held write of interval 0
       passes a "tag at most V" test and is released before interval 0 is
       compared. A ring bound written as n < V + 128 lets every wrapped n
       through once V exceeds 65407, and the other form deadlocks.
     - high
     - Every interval comparison is serial, (a - b) mod 65536, in release, in
       the ring bound and in the V update (specification 3.4).
     - ``test=wrap`` (RESTART near 65535, mismatch on the first interval
       after the wrap) and the release assertion in ``rmu_release``.
   * - DR-2
     - Checker records n and n + 1 of one channel are granted in cycles 0 and
       1. n mismatches in cycle 2 and n + 1 matches in cycle 3, so V passes n
       and the writes of n leave in cycle 6. A first record in flight also
       sets a valid bit after the invalidation.
     - high
     - A per-channel failed flag, set by the edge that registers the
       mismatch, cancels the channel's records in the pipeline and blocks its
       release until the rollback completes. V advances only on a match of
       V + 1 (specification 3.4).
     - ``test=mismatch`` (back-to-back checker records, corrupted fast n),
       ``model/rmu_pipeline.m`` with two compares in flight, and the bench's
       check that no write leaves after its channel's mismatch.
   * - DR-3
     - With P = 128, an interval of one-store and then two-store external
       beats reaches 127 held writes. The next two-store beat needs two
       slots, so ready stays low and the interval never closes. Closing after
       the beat instead gives 129 stores on the fast side against 128 on the
       checker side, a false mismatch on every rerun.
     - high
     - Both sides close right after the P-th external store, and the fast
       intake splits a beat whose slot 0 is that store (specification 3.2).
     - ``test=autoclose`` with a watchdog on ready, repeated at
       ``NUM_CHANNELS`` 3 and 5 by ``make regress`` because the sign-off
       bench cannot override parameters.
   * - DR-4
     - After one rollback every epoch is 1. rst_b_n alone resets the checker
       epoch to 0, the rollback toggles the others, and every later checker
       record is discarded as stale. A beat taken in the first clk_a cycles
       after rst_a_n carries interval 0 and can be released unverified.
       rst_fab_n alone leaves V at 0 while the intakes are at 700, so no
       interval can close.
     - high
     - Intakes leave reset in the rollback state and wait for a request that
       carries the epoch, the restart interval and the restart hold write
       sequence. A reset of any domain rolls back every channel
       (specification 3.3, 3.6).
     - ``test=reset_a``, ``test=reset_b``, ``test=reset_fab`` (each reset
       alone after an odd number of mismatches, a beat in the first cycle
       after release), ``test=reset_sweep``, and ``model/rmu_messages.m``
       with resets as events.
   * - DR-5
     - A Gray-coded freed count that jumps by 30 on a drop changes several
       bits at once and can be read as 19 credits that do not exist, which
       overwrite verified writes not yet released. Counting no drops leaks
       30 credits a mismatch. A clk_a reset zeroes the sent count while 40
       verified writes remain.
     - high
     - Only the release sequence returns, moving by at most one a cycle. The
       restart write sequence travels with the rollback request, and the
       credit is P - ((wseq - rel_seq) mod 1024) (specification 3.3).
     - ``test=mismatch`` under AXI4 backpressure, ``test=reset_a`` with a
       full partition, ``test=reset_sweep``, the bench's checks that HELD
       never exceeds P and returns to 0 when idle, and
       ``model/rmu_messages.m``.
   * - DR-6
     - Three entries of verified interval 7 are followed by one of unverified
       interval 8. The interval is only in the SRAM word, so release either
       goes out unverified, waits for each read (500 permille) or reads ahead
       and discards (667 permille).
     - medium
     - A last-of-interval flip-flop per hold entry and a per-channel count of
       matched intervals not yet released (specification 3.5).
     - ``test=workload`` (hold_out_permille of 1000 with one channel
       releasing) and the release assertion in ``rmu_release``.
   * - DR-7
     - Each write holds an outstanding slot for the B latency and about four
       cycles more, so eight slots give 667 permille at a B latency of eight
       cycles, the hold buffer fills and the fast cores stall.
     - medium
     - 32 outstanding writes, enough up to a B latency of 28 cycles, which the
       integration notes state as an assumption (specification 3.5).
     - ``test=workload`` with B latencies from 1 to 28 cycles.
   * - DR-8
     - The lower-right quarter of a 2.80 by 2.35 mm box is 1400 by 1175 um,
       and a two-by-two hold block (1406 by 873 um) fits it neither way. The
       box is 6.58 mm2, not 6.3. The plan's bands and macro blocks need an L
       of at least about 5.2 mm2, which is 44% at 1.05 mm2 of cells.
     - high
     - The outline is computed by script as the smallest data-flow packing of
       unrotated SRAMs (first outline 3,672.4 by 1,906.2 um, 5.250 mm2,
       43.7%), and the 55% outline joins the limits as a goal at RTL freeze.
       The target is not relaxed (specification 6.1).
     - The first floorplan run with ``signoff run --early`` and the project's
       utilization check, then the die-area goal.
   * - DR-9
     - The SRAM supplies are vertical met4 stripes at its short edges. At R90
       they run parallel to the horizontal met5 straps, so a supply pin no
       longer reaches the grid, and the pins turn against their layers. The
       plan also put port 0 wholly on one long edge, while its clock,
       controls and most address pins are on a short edge.
     - high
     - Every SRAM is placed in R0 or MX, with 40 um channels at its short
       edges (specification 4, 6.2).
     - The power grid run with ``signoff run --early`` and the project's
       floorplan check of macro orientation.
   * - DR-10
     - The 216-bit CRC-64 update needs about 9,000 XOR2 before sharing, and
       one-store beats need a 108-bit matrix of about 5,500 more. The fast
       intake comes to about 11,000 cells, and four channels to about 92,000.
     - medium
     - Estimates corrected, and ``NUM_CHANNELS`` set from the first synthesis
       (specification 2).
     - The per-module cell report of the first synthesis, kept as a run
       record.
   * - DR-11
     - A rollback caused by a reset does not stop verdicts already in the
       pipeline. With V = 10, the fast record of 11 in its ring and the
       checker record in pipeline cycle 1 when clk_fab sees a clk_a reset, a
       rollback that only a mismatch's failed flag cancels lets 11 match, V
       becomes 11 and its writes release. Both cores then rerun 11, which gets
       a second verdict, and the restart hold pointer lies behind the release
       pointer.
     - high
     - Every rollback cause sets the failed flag, and the restart values are
       captured only once the pipeline holds no record of the channel
       (specification 3.6).
     - ``model/rmu_pipeline.m`` with a reset report in every pipeline cycle,
       and ``test=reset_race``, which times a clk_a reset against the compare
       pipeline.

2 Budgets that closed
=====================

The port budgets, the clk_a reset release (about 5.5 ns of 8.333), the SRAM
half-cycle reads, the static IR drop at 3% and the pin counts of each edge
closed when they were recomputed, and they are worked in the specification
(sections 6.3, 7.3 and 7.5). The CRC tree came to about 7.4 ns of 8.333 at the
slow corner before wires in one stage, so both folds take two stages
(specification 3.1).
