.. ==========================================================================
.. mutants.rst
.. Mutant check results and the survivors' reasons
.. ==========================================================================

=====================
Mutant Check Results
=====================

The mutant check of the sign-off command (``--only bench,mutants``) was run
on commit c81ba5e with the testbench of the next commit. It caught 26 of the
30 mutants drawn over all modules (bar 26) and 17 of the 20 drawn in control
logic (bar 14). On commit 2c78327 it had caught 25 of 30. The survivor then
at ``rtl/rmu_ring.sv:263`` (bit 77 of channel 2's fast record, bit 13 of the
store count, stuck at 0) was caught once every channel of the autoclose run
ended with an interval of 8,200 stores.

1 Survivors
===========

Each survivor below was worked through against the specification. None
changes what the specification lets the ports show, except the last, which
no short run reaches. The reasons were reached by reading the RTL and by the
runs named, and none was proved formally.

==========================================  ================================================
Mutant                                      Reason it is not seen at the ports
==========================================  ================================================
``rmu_check_intake.sv:225``, a record       The stale record carries the old epoch, and the
closing as a rollback starts goes out       clk_fab side drops every entry of the channel
                                            while its request is up. reset_min reached the
                                            case once on channel 2.
``rmu_clkrst.sv:148``, CLOSING match        chk_ready may rise in the edge where stop_b_ack
inverted                                    falls instead of a cycle later; the interface
                                            gives no resume latency.
``rmu_ring.sv:521``, stage 2 left out of    The record in stage 2 is already cancelled by
``busy``                                    the failed flag, so capture one cycle earlier
                                            moves only the request's timing.
``rmu_release.sv:107``, arbiter pointer     It favours one channel when channels compete;
bit inverted                                the order between channels is free.
``rmu_fast_intake.sv:283``, epoch loaded    The payload changes only with a new request,
every cycle (control)                       which the intake takes in the next cycle.
``rmu_check_cdc.sv:185``, ``rb_req_b``      The synchronizer that feeds it is held at 0
without reset (control)                     until two clk_b edges after release.
bit 31 of a 32-bit counter (control)        Not reached by a short run.
==========================================  ================================================
