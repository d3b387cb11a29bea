.. ==========================================================================
.. reset_crossings.rst
.. Reset-domain crossings and events at a clk_fab stop
.. ==========================================================================

===================================================
Reset-Domain Crossings and Events at a clk_fab Stop
===================================================

Three faults of the RTL were mended in commits 4673b86, f640576 and
20eeb7f (RTL of 59ddac3 before them). The first two are reset-domain crossings, which a
zero-delay simulation does not show and static timing does not time. The
third is a counter that counts one event for every cycle of a clk_fab stop.
The checks that show them were committed first (f81ea23, ded0cbd), and each
failed on the RTL before the mends.

1 Causes
========

- rst_a_n (rst_b_n) cleared the clk_fab side of every fast (checker)
  crossing at once through the reset report ``a_rst_in_fab_n``. The record
  arbiter forms every channel's pop from all six heads, so a head valid that
  fell in the setup window of an edge moved the grant to another channel's
  crossing, whose binary and Gray read pointers could then disagree, and
  changed the ring's slot counters, the hold buffer's write registers and
  the compare state, none of which that reset clears. The rollback
  acknowledge synchronizer, cleared by the same report, fed the compare's
  state in the same way.
- rst_fab_n cleared the intakes at once through ``fab_rst_in_a_n``
  (``fab_rst_in_b_n``), and the clk_a (clk_b) stop logic, which only its own
  reset clears, sampled their idle flag in DRAIN without a synchronizer. A
  capture of DRAIN to CLOSING as STOPPED leaves the handshake without an
  acknowledge until rst_a_n.
- The compare's rollback event is a register on the gated clk_fab, and its
  idle did not cover a capture in the same cycle. A capture in the last edge
  before the gate closed held the event high through the stop, and the
  register block on the ungated clock counted it in every cycle.

2 Mends
=======

- The clk_fab side of each crossing is reset by ``fab_rst_n`` alone and
  cleared synchronously by the report after a second two-flop synchronizer
  (``u_clkrst.u_other_in_fab_sync``), which the compare now uses in place of
  its own. The write pointer takes a third register into clk_fab, so that a
  pointer that the intake's reset takes apart in the middle of a cycle
  reaches the read side no earlier than the clear, and the compare waits
  four quiet cycles after the rollback acknowledge instead of three
  (specification 5.2). A third register on the acknowledge as well
  (4673b86) made every rollback end a cycle later, and the top-level
  bench's ``clock_stop`` run at two channels then saw ``fab_fault`` high
  more than 8 cycles after both rollback outputs had fallen. 20eeb7f
  took it out again.
- The clk_a and clk_b stop logic samples idle through a synchronizer on its
  ungated clock and stays five cycles in DRAIN instead of three. An intake
  that has shown idle while stopping holds back a new rollback request until
  the stop ends, so the idle that the stop logic reads two cycles late still
  holds at the closing edge (specification 5.3).
- The clk_fab domain is not idle in a cycle in which a channel captures its
  restart values.

3 Results
=========

The checks gave the following before and after the mends.

=============================  ===============================  ========================
Check                          RTL of 59ddac3                   RTL of 20eeb7f
=============================  ===============================  ========================
``make reset-crossings``       FAIL, 348 unqualified register   PASS, 0 unqualified, 35
                               pairs (rst_a_n 159, rst_b_n      qualified
                               147, rst_fab_n 42)
``make unit-stop``             FAIL in 10 of 64 trials,         PASS in both simulators
                               ROLLBACKS 20 for one RESTART
Top-level bench, 15 runs       all pass                         all pass
Workload figures               hold in and out 1000, verdicts   unchanged
                               500 per 1000 cycles, release
                               latency 6
=============================  ===============================  ========================

Lines of the check's report on the RTL of 59ddac3 (generate indices shown
as ``[*]``)::

  rst_a_n    g_channel[*].u_fast_cdc.rd_valid                   gclk_fab  g_channel[*].u_check_cdc.read_pointer  register           gclk_fab  9      27
  rst_a_n    g_channel[*].u_fast_cdc.u_ack_sync.stage2          gclk_fab  u_compare.state_q                      register           gclk_fab  3      6
  rst_fab_n  g_channel[*].u_fast_intake.idle                    gclk_a    u_clkrst.g_domain[*].state             register           clk_a     3      9
  RESET CROSSINGS FAIL: 348 unqualified

Lines of the stop bench on the same RTL::

  3000.000 ns trial 3, idle, RESTART at +2: channel 2 RESTART 18 answered OKAY, ack 8 cycles after the request, ROLLBACKS 0 to 20
  2530.000 ns idle: u_regs.rollback_event was high with stop_fab_ack for 19 cycles from 2340.000 ns
  BENCH FAIL (20 errors in 10 of 64 trials)

4 What Was Not Checked
======================

- The reset-crossing check is structural. It cannot tell a path that is
  blocked while the reset is asserted, it does not judge the release of a
  reset or a crossing between clocks, and it reads the RTL, not the
  synthesized or routed netlist. The ordering that the third write-pointer
  register relies on (the assertion reaching the report's first stage less
  than one clk_fab period after it reaches the write pointer) is not timed
  by any check.
- No simulation makes a register unknown at a reset's assertion, so the
  mends of the crossings are shown by the structural check only.
- The stop bench stops clk_fab only, by RESTART writes only. The held-back
  rollback request of a stopping intake is exercised by the top-level
  bench's stop runs, but no test aims at a request that arrives in the two
  cycles in which the stop logic's idle is late.
