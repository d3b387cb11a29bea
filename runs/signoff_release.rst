.. ==========================================================================
.. signoff_release.rst
.. Release run of release 1.0
.. ==========================================================================

==================================
Release Run of Release 1.0
==================================

Release 1.0 is declared in the README at commit ddd8b25, which adds only
records and documents to commit 1b68f7e. Its release run, route-44, is
``make signoff`` at eight threads from a fresh clone of ddd8b25 into an
empty build folder, started at 03:46 UTC on 2026-12-26. Beside it ran the
end of route-43's hand-off views for about eight minutes and a CI run of
the same commit for 13 minutes, and no layout stage. It took 6,763 s (113 minutes) and ended with exit 2 on the
project's clock tree and clock-pin slew checks.

Its sign-off run (signoff-08) gave the same verdict and figures as
signoff-07 of route-43, which the README states:

.. code-block:: text

   SIGNOFF OPEN rmu (not signed off): 25 passed; open: slack, electrical, goals;
   not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_hold_in_permille=1000 bench_hold_out_permille=1000
   bench_verdict_permille=500 bench_release_latency_cycles=5 synth_cells=90286
   die_area_um2=7.8044e+06 core_area_um2=7.7423e+06 cell_area_um2=1.5495e+06
   wire_length_um=1.0776e+07 power_mw=377.9 period_ns=10 setup_slack_ns=-3.2373
   hold_slack_ns=0.056453 timed_endpoints=93124 exceptions=21
   excepted_endpoints=4086 max_delays_ns=75

Its final DEF and its last repair stage's report are byte for byte those of
route-43, and its GDS differs from route-43's in the header alone.
``--record`` wrote the same ``runs/signoff.csv`` as route-43. The
project's own checks gave route-43's results (``runs/signoff_route43.rst``,
section 3): floorplan, layout gate, reset release, scan shift and the
four-state run pass; clock tree and clock-pin slew fail.
