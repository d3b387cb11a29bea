.. ==========================================================================
.. design_review.rst
.. Review findings of the RMU plan and their cover
.. ==========================================================================

============================
Amberjack-RMU Design Review
============================

Findings DR-1 to DR-11 were found before any design work, by working concrete
cases through the requirements and the plan by reading, with nothing
simulated or laid out. DR-12 to DR-15 were found later, during the work on
the RTL, synthesis and placement. DR-16 to DR-18 were found after the RTL freeze, by
working cases through the interface by reading. Section 2 gives the review of the two changes to
the architecture that the RTL made, and section 3 that of the fabric pipeline
after release 1.0 (DR-19 to DR-29). Run names refer to the testbench runs of
specification section 9.2 and to the placement runs of runs/runs.csv, and
their records are in runs/.

1 Findings
==========

Each finding is given with its failing case, its severity, the fix taken into
the specification and the test or run that covers it. Every testbench run
of specification section 9.2 passes in both simulators at ``NUM_CHANNELS`` =
3.
``make model`` passes both protocol models, and the two broken-rule switches
of the pipeline model reproduce the counterexamples of DR-2 and DR-11.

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
     - Every interval comparison is serial, (a - b) mod 65536, in the ring
       bound and the V update. Release compares no interval numbers at all
       (specification 3.4, 3.5).
     - ``wrap`` (RESTART near 65535, a mismatch on the first interval after
       the wrap, the ring bound across the wrap) and ``reset_pipeline``,
       which also crosses the wrap. Every protocol model run crosses the
       wrap of its 3-bit numbers.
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
     - ``mismatch`` (records of n and n + 1 back to back with a corrupted
       fast n, in three orders), the bench's check that no write leaves after
       its channel's mismatch, and the pipeline model, which passes and
       fails as expected with ``BROKEN_CANCEL``.
   * - DR-3
     - With P = 128, an interval of one-store and then two-store external
       beats reaches 127 held writes. The next two-store beat needs two
       slots, so ready stays low and the interval never closes. Closing after
       the beat instead gives 129 stores on the fast side against 128 on the
       checker side, a false mismatch on every rerun.
     - high
     - Both sides close right after the P-th external store, and the fast
       intake splits a beat whose slot 0 is that store (specification 3.2).
     - ``autoclose`` at P = 170, and at P = 256, 128 and 102 in ``make
       sim-channels``, which also runs ``wrap`` (the ring bound at R = 256,
       128 and 102). All pass (specification 9.2).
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
     - ``reset_fab``, ``reset_a``, ``reset_b`` (each reset alone after an
       odd number of mismatches, a beat or transfer in the first cycle after
       release), ``reset_min``, and the message model with resets as events.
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
     - ``backpressure`` (a mismatch while nothing is released, a clk_a reset
       with a full partition), ``reset_a``, ``reset_min``, the bench's checks
       that HELD never exceeds P and returns to 0 when idle, and the message
       model.
   * - DR-6
     - Three entries of verified interval 7 are followed by one of unverified
       interval 8. The interval is only in the SRAM word, so release either
       goes out unverified, waits for each read (500 permille) or reads ahead
       and discards (667 permille).
     - medium
     - A last-of-interval flip-flop per hold entry, and a release boundary
       that walks through matched intervals (specification 3.5, reviewed in
       section 2).
     - ``workload`` (hold_out_permille 1000) and the assertion in
       ``rmu_hold`` on the boundary mark.
   * - DR-7
     - Each write holds an outstanding slot for the B latency and about four
       cycles more, so eight slots give 667 permille at a B latency of eight
       cycles, the hold buffer fills and the fast cores stall.
     - medium
     - 32 outstanding writes. As built a write holds its slot for L + 2
       cycles, enough for the full rate up to L = 29 (specification 3.5).
     - ``workload`` (hold_out_permille 1000 at a B latency of 24 cycles) and
       ``axi_errors``.
   * - DR-8
     - The lower-right quarter of a 2.80 by 2.35 mm box is 1400 by 1175 um,
       and a two-by-two hold block (1406 by 873 um) fits it neither way. The
       box is 6.58 mm2, not 6.3. The plan's bands and macro blocks need an L
       of at least about 5.2 mm2, which is 44% at 1.05 mm2 of cells.
     - high
     - The outline is computed by script as the smallest data-flow packing of
       unrotated SRAMs, and 55% stays the goal (specification 6.1).
     - place-01 to place-21. The placed outline is 6.593 mm2 at 37.4%
       (place-20) and 38.0% (place-21). The goal is not met and stands in
       ``signoff/pending``.
   * - DR-9
     - The SRAM supplies are vertical met4 stripes at its short edges. At R90
       they run parallel to the horizontal met5 straps, so a supply pin no
       longer reaches the grid, and the pins turn against their layers. The
       plan also put port 0 wholly on one long edge, while its clock,
       controls and most address pins are on a short edge.
     - high
     - Every SRAM is placed unrotated (R0, MX or MY), with channels at its
       short edges (specification 4, 6.2).
     - ``make check-floorplan``, which holds every SRAM to R0, MX or MY on
       the placed design and passes on place-35. The static IR drop waits for
       routing.
   * - DR-10
     - The 216-bit CRC-64 update needs about 9,000 XOR2 before sharing, and
       one-store beats need a 108-bit matrix of about 5,500 more. The fast
       intake comes to about 11,000 cells, and four channels to about 92,000.
     - medium
     - Estimates corrected, and ``NUM_CHANNELS`` set from the first synthesis
       (specification 2).
     - runs/synth_cells.rst, in which the fast intake came to 15,415 cells.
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
     - ``reset_pipeline`` (a clk_a reset swept over cycles 0 to 2 of the
       record), ``reset_min``, and the pipeline model, which passes and fails
       as expected with ``BROKEN_ROLLBACK``.
   * - DR-12
     - With the credit rule as first written, ready needs room for the next
       two beats. An interval whose stores are all external reaches P - 1 =
       169 held writes, none of which can be released before the interval
       closes. Ready stays low, the P-th external store that would close the
       interval is never accepted, and the channel deadlocks. Found by the
       intake's own smoke simulation.
     - high
     - While every held write of the partition belongs to the open interval,
       beats are accepted whatever the credit. The slot 1 write of a split
       that finds the partition full is parked in the intake until a release
       frees a slot (specification 3.2, interface 3.3).
     - ``autoclose`` (a partition full of its own open interval) and
       ``backpressure``.
   * - DR-13
     - An AHB-Lite transfer in the first clk_fab cycle after ``rst_fab_n``
       rises meets a slave that its reset synchronizer still holds in reset,
       so the transfer is ignored.
     - medium
     - The interface states that the domain leaves reset at the second rising
       edge after the pin rises, and that the AHB master waits for that edge
       (interface 4.3).
     - ``reset_fab`` (a transfer during the reset and one in the first cycle
       after it) and ``reset_min``.
   * - DR-14
     - The first synthesis at four channels gave 112,938 cells against the
       planned 82,000. The fast intakes took 61,660, and the ring and hold
       buffer three times their estimates.
     - medium
     - ``NUM_CHANNELS`` = 3, the accepted value nearest 82,000 (84,952
       cells). The latest netlist has 90,747 cells (specification 2).
     - runs/synth_cells.rst.
   * - DR-15
     - The placed compare stage misses clk_fab. It selects the partner from
       the bypass or the SRAM, compares the record and updates V and the
       failed flag in one cycle. The worst path, ``u_ring.stage2_bypass_q``
       to ``u_compare.failed_q[0]``, has -0.670 ns in place-20, and place-21
       gives -0.677 ns, against the placed target of -0.50 ns.
     - high
     - The partner is now selected and registered in pipeline cycle 1, and V + 1
       is held in a register per channel, so the compare starts from
       registers. place-22 (commit c81ba5e) gives +0.589 ns.
     - place-20, place-21, place-22.
   * - DR-16
     - With P = 170 a core takes a checkpoint and sends 200 external stores
       before its own close. Interval n closes on its own after store 170,
       matches, and its 170 writes leave. n + 1 mismatches and the block
       restarts at n + 1, which begins at store 171, but the core was never
       told of that close, has no checkpoint there and reruns from store 1,
       so 170 writes leave twice. The rollback output also carries no
       interval number.
     - high
     - Each intake shows the restart interval number of the request it
       loaded, and marks for one cycle the store that closed an interval on
       its own, so the core can take a checkpoint there (interface 3.2,
       3.5).
     - Bench run ``restart_point``: 200 external stores before the core's
       own close at P = 170, a mismatch of the next interval on every
       channel, and a core that restores the checkpoint of the restart
       number. The rerun starts at store 171 and no AXI write leaves twice.
   * - DR-17
     - A stop request can wait on a domain that is already stopped. With
       clk_a stopped and a rollback request open to it, a stop of clk_fab
       that first completed every open handshake would never be
       acknowledged. The same holds for a stop of clk_a while clk_fab is
       stopped and a fast crossing is full.
     - high
     - Already handled: a stop completes only what its own domain has
       accepted, a rollback handshake stays open across a stop and resumes
       at restart, and an intake accepts a beat only when its crossing has
       room for all that the beat produces (interface 5, specification 5.3).
     - Bench runs ``stop_order_a`` (clk_fab acknowledges within 9 cycles
       while a request waits on the stopped clk_a) and ``stop_order_fab``
       (clk_a and clk_b acknowledge while clk_fab is stopped with the fast
       crossings full), each seen to fail on a copy of the RTL whose stop
       waits on the other domain.
   * - DR-18
     - The sizing rule of the plan picks three channels for a chip with four
       core pairs, and nothing in sign-off depends on the channel count, so a
       parameter that only works at three would pass unnoticed.
     - medium
     - ``NUM_CHANNELS`` stays 3, the accepted value nearest the planned
       size (section 2 of the README), and the delivered block serves three
       core pairs. The parameter is shown to be real by the bench at other
       counts.
     - ``make sim-channels`` (in CI): the bench at ``NUM_CHANNELS`` 2, 4
       and 5 (P = 256, 128 and 102). Every run passes at 2 and 4; at 5 the
       run ``clock_stop`` fails an RTL assertion on the count of held
       writes, which stays a listed miss (README).

2 Architecture Changes
======================

The RTL replaced two mechanisms of the plan. The ring's valid flip-flops gave
way to a validity window, a per-channel count of fast records ahead of checker
records read against the two slot counters. The per-channel count of matched
intervals gave way to a release boundary that walks through the matched
intervals by their last-write marks (specification 3.4 and 3.5). Both changes
were reviewed by reading ``rmu_ring.sv``, ``rmu_compare.sv``, ``rmu_hold.sv``
and ``rmu_release.sv`` against the plan, working the cases in the table below.
Nothing was run for this review, and the protocol models still describe the
plan's valid bits and matched count. No fault was found.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Change
     - Cases worked
     - Result and runs that exercise it
   * - Ring validity window
     - Rollback with records in flight: V = 10, fast records of 11 and 12 in
       the ring (count 2), the checker record of 11 in cycle 1 when a clk_a
       reset is seen. No compare is judged, capture waits for the ring stages
       to empty, and the drop empties the window, so both sides restart at
       11 from the partition base. A record popped in the last RUN cycle is
       cancelled without a ring write, and the capture that always follows
       undoes its count. Wrap: the window uses no interval numbers, and the
       serial ring bound keeps the count at most R - 1 = 169 across the
       wrap. Empty interval: its records pass the window like any other, with
       the has-writes flag clear. Reset of each domain: rst_fab_n clears the
       counters, the count, the flags and the bypass. rst_a_n and rst_b_n
       roll back every channel as above. A stale bypass entry is never taken,
       because a partner's ring write is always newer than any write before
       the capture.
     - No fault found. Exercised by ``mismatch``, ``wrap`` (ring bound run
       to R - 1 across the wrap), ``reset_fab``, ``reset_a``, ``reset_b``,
       ``reset_min``, ``reset_pipeline`` and ``workload``.
   * - Walking release boundary
     - Rollback with records in flight: interval n with 40 held writes
       matches and n + 1 mismatches in the next compare. Release stops at the
       mismatch edge, the walk goes on to the last write of n, and capture
       waits for it, so the restart ``wseq`` is the boundary, the writes of n
       leave after the rollback and those of n + 1 are dropped. Wrap: the
       pointers count modulo 1024 and the boundary is never more than P
       ahead of the release pointer, so their comparison is exact, and no
       interval number is compared. Empty interval, or one with internal
       stores only: no mark and no count, so the boundary stays at the end
       of the last interval with writes while V moves. Reset of each domain:
       rst_a_n or rst_b_n leaves the walk and the verified writes in clk_fab
       untouched, and the intake loads the boundary as its ``wseq``. A stale
       mark left above the boundary by a dropped interval is cleared when its
       entry is rewritten, and the write is forwarded into the boundary's mark
       register. rst_fab_n clears every pointer, mark and count, and every
       held write is lost as the interface states.
     - No fault found. The walk can delay a capture by up to P = 170 cycles.
       Exercised by ``workload``, ``mismatch``, ``backpressure``,
       ``autoclose``, ``reset_a``, ``reset_min`` and ``reset_pipeline``, with
       the assertion in ``rmu_hold`` on the boundary mark.

3 Review of the Fabric Pipeline
===============================

After release 1.0 the compare stage's walk term became a register of the
hold block, the hold read address gained a register of its own, and the
clk_fab decision logic was placed in one region (specification 3.4, 3.5 and
6.2). The changed plan, the RTL and the interface were given to a reviewer
who had no part in the change, with the requirements and the earlier
findings. The reviewer worked the cases below by reading, ran the testbench
in the simulator, ran copies of the RTL with one rule broken, and built a
small stand-alone bench of ``rmu_release`` to count the queue, skid and
pending writes over stalls of 20, 50 and 80% at B latencies up to 100
cycles. That bench is not kept in the repository. Findings DR-19 to DR-29
follow, with what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - Walk flag against the count: the count falls from 1 to 0 in the edge
       in which a new match arrives; a capture while a match waits in
       ``match_writes_q`` and the flag is 0, and the reverse; RESTART during
       a walk.
     - none
     - No fault found. The flag equals "count nonzero" from reset on, so
       the compare stage's walk term equals the one it replaced.
     - The assertion in ``rmu_hold`` that holds the flag to the count, in
       every testbench run.
   * - DR-20
     - The compare stage's own match term decides a capture only when a
       RESTART write is taken in the edge in which a match of an interval
       with held writes registers. Without the term the captured write
       pointer lies in front of the matched writes, and the rerun overwrites
       writes that were just made releasable. A copy of the RTL without the
       term passes every testbench run, because the testbench writes RESTART
       only while traffic is quiet.
     - medium
     - The RTL keeps the term. ``rmu_capture_checks`` holds that no capture
       falls in a cycle in which the boundary walks.
     - The assertion, seen to fail in six runs on a copy whose capture
       ignores the walk. The case itself is not reached by any run: open,
       a directed RESTART during live traffic is needed.
   * - DR-21
     - An AW and W stall with the queue and skid filling, counted cycle by
       cycle: a write counted from its selection to its take holds the
       pending count at 3 at full rate, so one write a cycle is kept.
       Counted down one cycle later, as before the change, the rate falls
       to 800 per 1000 cycles.
     - none
     - No fault found. At most five writes are out of the partitions and not
       yet accepted, so the testbench's bound of P + 1 + 5 still holds.
     - ``backpressure``, ``workload`` (``hold_out_permille`` 1000), and the
       reviewer's stand-alone bench.
   * - DR-22
     - The queue fills to its limit only when a take waits on 32 outstanding
       writes with an empty skid. The testbench's B latency is at most 24
       cycles, so that is never reached, and a copy whose arbiter may select
       one write too many passes every run.
     - low
     - ``rmu_release_queue_checks`` holds that a hold read always finds a
       slot.
     - The assertion, seen to fail in ``backpressure`` on a copy whose
       arbiter ignores the pending count, and in the reviewer's bench at a
       B latency of 80. The unit testbench of ``rmu_release``
       (``verif/rmu_release_tb.sv``, ``make unit-release``) runs B latencies
       of 1 to 100 cycles with the queue full and AW and W empty for 22,639
       cycles of seed 1, and fails on a copy whose arbiter ignores the
       pending count and on one that allows 33 outstanding writes, which the
       system testbench passes.
   * - DR-23
     - A mismatch registered at edge X with writes of the channel selected at
       X - 1 and X - 2.
     - none
     - No fault found. Those writes belong to matched intervals and leave,
       the last raising AWVALID at edge X + 3.
     - ``rmu_release_select_checks`` (no selection of a failed channel),
       seen to fail in ``reset_a`` and ``reset_pipeline`` on a copy whose
       selection ignores the failed flag.
   * - DR-24
     - The interface said that a channel releases no write from the
       mismatch cycle, and that a stopped clk_fab does no release, while
       writes already chosen still reach AW.
     - medium
     - Interface 3.4 and 5 now give the window: up to three cycles at full
       rate, at most five writes under backpressure.
     - Text only.
   * - DR-25
     - Text left behind by the added stage: the take in cycle 5, the
       measured latency, the old compare region, and the pipeline model,
       which frees the hold entry at the data register and has no read
       address stage.
     - low
     - Specification 3.4 and 3.5 updated, 6.2 describes the fabric region.
       The specification states what the pipeline model leaves out. The
       model itself is unchanged.
     - Text only. The model was not run again.
   * - DR-26
     - A hold entry is freed two edges before it is read.
     - none
     - No fault found. A rewrite needs the credit to reach clk_a and a new
       held write to come back, about nine clk_fab cycles. The margin is
       stated in specification 3.5.
     - Reading only.
   * - DR-27
     - ``take`` now feeds ``pending_q`` without a register, and
       ``pending_q`` and ``skid_count_q`` feed the arbiter. If the arbiter is
       placed in the fabric region and the queue by the AXI edge, the path
       crosses between regions.
     - low
     - Named in the placed and routed timing reports (``runs/``).
     - The global-route timing of the chosen floorplan.
   * - DR-28
     - The assertions were first bound into the design from a file of the
       testbench. Sign-off refuses a testbench that reaches inside the
       design, the extra runs did not carry the file, and netlist runs drop
       the binds.
     - medium
     - The assertions are checker modules that the RTL instantiates.
     - Sign-off's design and bench checks.
   * - DR-29
     - A clock stop and a clk_fab reset with a read in the new stage.
     - none
     - No fault found. A write in the new stage counts as pending, so the
       clock gate cannot close on it, and reset clears every valid flag of
       the release pipeline.
     - ``clock_stop``, ``stop_order_fab``, ``reset_fab``, ``reset_min`` and
       ``reset_pipeline``.

The reviewer did not check the protocol models, the netlist runs, the
layout or the channel counts other than 3.

4 Budgets That Closed
=====================

The port budgets, the clk_a reset release (2.8 ns of margin in the 8.333 ns
cycle), the SRAM half-cycle reads, the static IR drop at 3% and the pin counts
of each edge closed when they were recomputed by reading, and they are worked
in the specification (sections 6.3, 7.3 and 7.5). The CRC tree came to about
7.4 ns of 8.333 at the slow corner before wires in one stage, so both folds
take two stages (specification 3.1). None of these budgets has been measured
on a routed block yet.
