.. ==========================================================================
.. protocol_models.rst
.. Murphi models of the release and rollback rules
.. ==========================================================================

==================================
Amberjack-RMU Protocol Models
==================================

1 Design
========

The release and rollback rules of the Amberjack-RMU Interface (sections 3.3 to
3.5, 4 and 5) are checked by two explicit-state Murphi models, which are
compiled with rumur and run by ``make model`` (``model/model.mk``). Interval
numbers are 3-bit serial numbers, so the reset value of V is 7 and plays the
part of 65535, and every run crosses the wrap. Hold sequence numbers are taken
modulo 4, which is 2P.

The message model (``model/rmu_messages.m``) treats each clock domain as a set
of atomic events that fire in any order. It holds the intakes, the two
crossings, the return of the release sequence, the four-phase rollback
handshake with its payload, the epoch, the hold partition and the rings at the
level of whole messages. The pipeline model (``model/rmu_pipeline.m``) steps
the clk_fab side one cycle per rule through cycles 0 to 5 of the ring, compare
and release pipeline, with the intakes and crossings reduced to sources of
records and held writes.

2 Message Model
===============

2.1 Contents
------------

The following table lists what each domain does in the message model.

==============  ==============================================================
Domain          Events
==============  ==============================================================
clk_a           held write into the fast crossing, close (good or corrupted
                record), see request (load epoch, interval, write sequence,
                acknowledge), see request fall (resume), release sequence
                return
clk_b           close, see request, see request fall
clk_fab         take fast entry (held write into the partition, or record into
                the ring and compare), take checker record, release, RESTART
                write, capture of the restart values, lower request, see
                acknowledge fall
resets          assertion of rst_a_n, rst_b_n or rst_fab_n at any time, and the
                release of each reset in its own domain and in every domain
                that sees it, in any order
==============  ==============================================================

A reset assertion clears its own domain and the shared side of every crossing
at once, and rolls back every channel. clk_fab captures the restart values only
while it sees no reset of clk_a or clk_b. An entry popped while the channel's
failed flag is set, or with a stale epoch, is discarded. Mismatches are injected
as corrupted fast records.

2.2 Size
--------

The model is run at the sizes below.

=========================  ======  ==============================================
Item                       Value   Note
=========================  ======  ==============================================
channels                   1       see section 2.4
hold partition P           2       write sequence modulo 4
ring R                     2       one interval in flight, see section 5.1
fast crossing depth        2       entries
checker crossing depth     1       entry
interval number            3 bits  V resets to 7
epoch                      1 bit
=========================  ======  ==============================================

2.3 Properties
--------------

Every property below is an assertion or invariant of the model unless it is
marked as a liveness property.

==============  ==============================================================
Kind            Property
==============  ==============================================================
ownership       A hold entry is written only while free. Held writes lie
                between the release and write sequences and their count
                matches. The intake credit never exceeds the free entries.
ownership       In normal operation each entry is owned by exactly one of the
                partition, the crossing or the intake credit.
order           Held writes arrive in write sequence order. A record never
                arrives behind a write of another interval, and a match never
                leaves a write of its interval in the crossing.
data            A write is released only when verified, in sequence order and
                once. Capture drops the unverified writes, keeps the verified
                ones and sets the restart write pointer exactly. The matched
                count equals the verified last-of-interval entries.
verdict         Record pairs are in step, two good records never mismatch and
                every record lies inside the interval window.
epoch           No stale entry is in a crossing once the failed flag clears.
handshake       An acknowledge is high only during a request, the payload is
                held exactly while requested and an acknowledged intake holds
                the payload.
deadlock        Every state has an enabled event (stuck detection).
liveness        After a quiet period starts (no further reset, RESTART write
                or corrupted record) every channel can reach a match, an idle
                rollback sequencer, both intakes running and no verified
                write held.
==============  ==============================================================

Murphi cannot state fairness, so the liveness property is checked in the form
rumur offers: from every reachable state a state that satisfies it can be
reached. A schedule that starves one event forever is not excluded.

2.4 Left Out
------------

The message model checks one channel. Channels share no state apart from the
reset events, which act on every channel alike, so every behaviour of one
channel in a two-channel run is a behaviour of the one-channel model. A
two-channel product reached 8 million states in four minutes with a million
still queued, so it was cut. Clock stops are not separate events, because in an
interleaving model a stopped domain is one whose events do not fire, and every
domain here completes each step atomically, as the stop rule of the Interface
(section 5) requires. The intakes read V directly instead of through their
synchronizers, which only widens what they may close. A RESTART write is
modelled with the value V + 1 only (section 5.6). The two-cycle drain rule of
the crossings is not modelled, and a crossing counts as drained when it is
empty.

3 Pipeline Model
================

3.1 Contents
------------

One rule is one clk_fab cycle. Its parameters choose the record granted, the
held write granted from another fast crossing, whether the fast record is
corrupted, a clk_a reset seen by clk_fab (a one-cycle event that rolls back
every channel), the end of a rollback handshake and whether the release port
is open. The stages follow the plan of the Amberjack-RMU Architecture (section
2.3), as the following table shows.

=====  ==================================================================
Cycle  Model action
=====  ==================================================================
0      record granted, first record written to its ring with its valid
       bit, second record clears the partner's valid bit and reads it
1      partner data registered, compare cancelled if the channel failed
2      compare registered, verdict, V, matched count and failed flag
3      release arbiter selects a channel with a matched count and no
       failed flag, select pointer and matched count move
4      hold data registered, entry freed, release sequence moves
5      AWVALID and WVALID (the write checked at cycle 4 leaves)
=====  ==================================================================

A first record of a failed channel is never granted, and a compare of a failed
channel in cycle 1 or 2 is cancelled. The restart values are captured once no
compare of the channel is in cycle 1 or 2. Two switches give the broken rules:
``BROKEN_ROLLBACK`` captures the restart values of an idle channel in the cycle
that a reset is seen without setting the failed flag, and ``BROKEN_CANCEL``
lets a compare of a failed channel complete.

3.2 Size
--------

The model is run at the sizes below.

=========================  ======  ==============================================
Item                       Value   Note
=========================  ======  ==============================================
channels                   1       other channels as idle grants and a closed
                                   release port, see section 3.4
hold partition P           2       write sequence modulo 4
ring R                     3       two intervals in flight, see section 5.1
interval number            3 bits  V resets to 7
=========================  ======  ==============================================

3.3 Properties
--------------

The model holds the following checks.

================  ============================================================
Covers            Check
================  ============================================================
repeated verdict  Every verdict is for an interval above V and inside the
                  window.
lost verdict      A compare is dropped only for a failed flag (by the
                  construction of the model, not by an assertion).
release           A write selected at cycle 3 and registered at cycle 4 is
                  held and verified.
V                 V changes only on a match of V + 1 and never while restart
                  values are held.
DR-2              A mismatch with a second compare of the channel behind it is
                  a cover point, and the checks above hold in it.
review finding    A clk_a reset seen with a compare in cycle 1 is a cover
                  point. The restart hold pointer is never behind the release
                  pointer.
ownership         A hold entry is written only while free, and the partition
                  never holds more than P entries.
================  ============================================================

3.4 Left Out
------------

A two-channel product reached 8 million states in five minutes, unfinished, so
the model checks one channel. A cycle granted to another channel appears as an
idle grant, and a release cycle won by another channel as a closed release
port, so the collisions of a two-channel run are covered by projection. AXI4
backpressure, write responses and the 32-write limit are left out, and every
AW and W is taken at once. The ring data path is functional, so the depth of
the write-to-read bypass is not checked. The verdict trace register, RESTART
writes, rst_b_n and rst_fab_n are left out of this model, and the rollback
handshake is one event that reloads the sources.

4 Results
=========

The following table gives the run of ``make model`` on 2 threads at -O2.

=================  ==========  ===========  ======  ===========================================
Run                States      Rules fired  Time    Result
=================  ==========  ===========  ======  ===========================================
messages           1,617,368   7,813,912    45 s    pass, every cover point hit
pipeline           117,824     913,856      3 s     pass, every cover point hit
pipeline_rollback  216         882          0 s     fails as expected, "V moved after the
                                                    restart values were captured"
pipeline_cancel    129         710          0 s     fails as expected, "mismatch of two good
                                                    records"
=================  ==========  ===========  ======  ===========================================

The two last runs use the broken switches ``BROKEN_ROLLBACK`` and
``BROKEN_CANCEL``. They stop at the first error, so their counts change from
run to run with the order of the two threads (280 and 286 states in an earlier
run). The whole target takes about 70 s.

The target fails on a time-out (300 s a run), a compile error, a log without a
state count or status line, a passing run that finds an error and a broken run
that passes or fails on another property. A 5 s time-out and a wrong expected
message were each seen to fail it.

5 Decisions
===========

The models rest on the following rules, which the Interface does not state.
Each is needed by the RTL.

5.1 Ring bound
--------------

The bound (n - V) mod 65536 < R lets at most R - 1 intervals be closed and
unverified, so one ring slot of each partition is never used. At R = 2 only
one interval is in flight, which cannot show DR-2, so the pipeline model uses
R = 3.

5.2 Entries taken during a rollback
-----------------------------------

Every entry taken from a crossing of a channel whose failed flag is set is
discarded, whatever its epoch. Between the cause and the capture the epoch has
not yet changed, and a held write taken then would land behind the restart
write pointer.

5.3 Intervals without held writes
---------------------------------

The last-of-interval flag is set only when a held write was taken since the
previous fast record, and the matched count moves only for an interval with
held writes. This needs a has-writes bit beside each fast ring valid bit,
because the 96-bit ring word is full.

5.4 Restart write pointer
-------------------------

The restart write pointer is the position just after the m-th
last-of-interval entry counted from the release select pointer, where m is the
matched count. The select pointer and the matched count move when the arbiter
selects (cycle 3), and the release sequence returned to the intake moves when
the hold data registers (cycle 4), which frees the entry.

5.5 Causes during a rollback
----------------------------

A reset seen while a request is up keeps the failed flag set, lets the
handshake complete and then starts another rollback. An intake reset in the
middle of a request answers the same request after its release. Capture waits
until clk_fab sees no reset of clk_a or clk_b.

5.6 RESTART value
-----------------

The Interface lets RESTART load any restart interval but does not say what
becomes of V. If the value is not V + 1, no record can match (a match needs the
number V + 1), so the channel mismatches forever. The specification must either
set V to the value less one at capture or restrict the value. The models cover
V + 1 only.

5.7 Synchronized copies after a reset
-------------------------------------

A clk_a reset clears the intake's copy of the release sequence while clk_fab
may hold a nonzero one. The intake must not use its credit before the request
falls, by which time the copy has settled, because release is blocked for the
whole rollback. The model lets an intake resume only with a synchronized copy.

5.8 Epoch
---------

With the drain rule no stale entry remains once the failed flag clears, so the
epoch compare never discards an entry in the message model. It guards only
against an error in the drain detection, which the model does not cover.

6 Testbench Cases
=================

Each counterexample is written below as a directed testbench case. The model
found both at V = 7 and interval 0, so they also cross the wrap.

6.1 Reset with a compare in flight
----------------------------------

This case comes from a review finding. If only a mismatch sets the failed flag
and the restart values are captured in the cycle the reset is seen, the
compare in flight matches after the capture.

The stimulus and expected outcome are given below.

============  ================================================================
Step          Action
============  ================================================================
setup         Run channel 0 to V = 10 with matching intervals.
stimulus      Close interval 11 with two external stores on the fast side,
              then on the checker side, so that the fast record is in its
              ring and the checker record enters the pipeline. Assert
              rst_a_n so that clk_fab sees it while that record is in cycle
              1. Sweep the assertion over cycles 0 to 2 of the record.
expected      No verdict for interval 11 before the rollback. VERIFIED stays
              10 and fab_fault of the channel is high until the rollback
              completes. No AXI write of interval 11 leaves. After the rerun
              the trace shows exactly one verdict for 11, a match, and both
              writes leave once, in order.
failing       A match for 11 during the rollback, its writes released, a
              second verdict for 11 after the rerun and the restart hold
              pointer behind the release pointer.
============  ================================================================

6.2 Match behind a mismatch
---------------------------

If a compare of a failed channel is not cancelled, the compare behind a
mismatch gives a verdict of its own.

The stimulus and expected outcome are given below.

============  ================================================================
Step          Action
============  ================================================================
setup         Channel 0 at V = n - 1.
stimulus      Close intervals n (fast store data corrupted) and n + 1 on the
              fast side, then n and n + 1 on the checker side back to back,
              so that their compares register in consecutive cycles.
expected      One mismatch verdict for n and none for n + 1. VERIFIED stays
              n - 1, no write of n or n + 1 is released, and the rollback
              restarts both intakes at n.
failing       A second verdict, for n + 1, after the mismatch.
============  ================================================================
