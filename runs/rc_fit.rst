.. ==========================================================================
.. rc_fit.rst
.. Wire estimates fitted to the slow corner's extraction of route-44, and
.. estimate against extraction before and after (rcfit-01)
.. ==========================================================================

===========================================================
Wire Estimates Fitted to the Slow Corner's Extraction
===========================================================

The wire estimates of ``flow/rc.tcl`` were the platform's. On route-44, the
release run of release 1.0 (commit ddd8b25, RTL 1d766de, the layout of
route-43), the placement estimate read setup at -1.477 ns where the
extraction read -3.215 ns, and the global-route estimate read about 0.64 of
the extracted slew at the pins over the 0.5 ns limit
(``runs/route_slew_trials.rst``). This record fits the resistance and
capacitance of each routing layer to route-44's slow-corner extraction,
puts the fitted values into ``flow/rc.tcl``, and compares estimate and
extraction before and after. No layout was built: every figure comes from
route-44's final database and its SPEF by the kit's max rules, in timer
sessions of the layout tool at four threads (rcfit-01, 2026-12-26).

1 Method
========

``scripts/rc_lengths.tcl`` reads the final database and writes, for each
routed net, its drawn length on each layer and its cuts on each cut layer
(a via of n cuts counts 1/n), and its class: clock for a net of signal type
CLOCK or one that reaches a clock pin, else signal. Of 156,003 routed nets,
1,543 are clock nets, 192 of them on the trees' non-default rule. li1
carries no routed length and is not fitted.

``scripts/rc_fit.py`` reads the SPEF and, net by net, takes the total
capacitance of the ``*D_NET`` line (wire to ground and coupling; the file
counts no pin loads) and the sum of the net's resistors. It solves by least
squares, for signal and clock nets apart::

  C(net) = sum of c(layer) L(net, layer)
  R(net) = sum of r(layer) L(net, layer) + sum of R(cut) N(net, cut)

with the cut resistances held at those of the extraction (``VIA_RESISTANCE``
in ``flow/config.mk``) and, as a check, fitted free. Every routed net was
found in the SPEF. The commands, with BUILD holding route-44's final stage
and the run-time views of ``lib/`` and ``sram/``::

  make --eval='probe: ; $(PNR) scripts/rc_lengths.tcl' probe THREADS=4 \
    RC_ODB=$BUILD/final/rmu.odb RC_LENGTHS=$BUILD/final/rc_lengths.csv
  $PYTHON_EXE scripts/rc_fit.py --spef $BUILD/final/rmu.spef \
    --lengths $BUILD/final/rc_lengths.csv \
    --via "mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38" \
    --tcl rc_fit.tcl --source route-44

The script stops with one line and exit status 2 on a missing or
unparsable input. The kept bad input shows it::

  $PYTHON_EXE scripts/rc_fit.py --spef tests/cases/rc_fit_bad.spef \
    --lengths none.csv --via "mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38"
  ERROR: rc_fit: tests/cases/rc_fit_bad.spef:30: a resistor needs an index, two nodes and a value

A missing SPEF gives ``ERROR: rc_fit: cannot read missing.spef: No such
file or directory``, also with status 2.

2 Fitted Values
===============

Resistance in ohm/um, capacitance in fF/um; ``flow/rc.tcl`` takes kohm/um
and pF/um, the units of the libraries, as the timer reports them. Share is
the layer's part of the routed length of the class.

=======  ========  ========  ========  ========  ========  ========  ======  ======
Layer    r         r         r         c         c         c         Share   Share
         platform  signal    clock     platform  signal    clock     signal  clock
=======  ========  ========  ========  ========  ========  ========  ======  ======
met1     0.8929    1.6465    1.6250    0.1724    0.2117    0.2000    0.288   0.217
met2     0.8929    1.6347    1.6092    0.1362    0.2138    0.2328    0.257   0.267
met3     0.1567    0.2207    0.2276    0.2150    0.2453    0.2082    0.248   0.227
met4     0.1567    0.2275    0.2277    0.1481    0.2341    0.1774    0.158   0.189
met5     0.0178    0.0216    0.0204    0.1541    0.2156    0.2920    0.048   0.100
=======  ========  ========  ========  ========  ========  ========  ======  ======

The routed metal of the slow corner has 1.2 to 1.8 times the platform's
resistance and 1.14 to 1.58 times its capacitance. Cuts, in ohm a cut:

=======  ========  ==========  ===========  ===========
Cut      Platform  Extraction  Fitted free  Fitted free
                   (kept)      signal       clock
=======  ========  ==========  ===========  ===========
mcon     9.249     9.3         9.19         9.19
via      4.5       4.5         4.23         4.28
via2     3.369     3.41        3.25         3.45
via3     0.377     3.41        3.39         3.41
via4     0.0058    0.38        0.27         0.31
=======  ========  ==========  ===========  ===========

Residual and spread. The residual is the RMS of extracted less fitted over
the RMS of the extracted values; the spread is the 5th, 50th and 95th
percentile of extracted over fitted, net by net.

=================  ========  ======  =========  ====================
Fit                Residual  R2      Sum ratio  Spread p5, p50, p95
=================  ========  ======  =========  ====================
c, signal          16.6%     0.963   1.045      0.895, 1.164, 1.698
c, clock           16.5%     0.927   1.039      0.835, 1.025, 1.394
r, signal          1.0%      0.9998  0.996      0.983, 0.992, 1.006
r, clock           0.6%      0.9998  0.999      0.990, 0.997, 1.011
=================  ========  ======  =========  ====================

Resistance follows length almost exactly. Capacitance does not: the median
net has 16% more than its length gives, because a short net carries a part
that does not grow with length (pin access, cuts, the ends of its wires),
which a value per micron cannot hold; the long nets, which weigh most in
the fit and in timing, set the values. The same fit against sign-off's own
extraction of the layout (signoff-08) gave the signal nets' capacitance
within 8% of these on every layer, and resistance within 6% on met1, met2
and met4, 12% on met3 and 25% on met5 with the cuts held, within 9% on all
with the cuts free.

For the placement estimate the values are mixed by each class's share of
length: signal wires 0.9864 ohm/um and 0.2243 fF/um (the platform's met1,
0.8929 and 0.1724), clock wires 0.8788 ohm/um and 0.2156 fF/um (the
platform's met3, 0.1567 and 0.2150). The clock class is mostly leaf nets on
met1 to met3; the layout tool prices the clock trunks by their own layers,
not by the clock value.

3 Estimate Against Extraction
=============================

One timer session (rcfit-01) read route-44's final database with
``constraints/rmu_func.sdc`` (clock trees built) at ss_100C_1v60, first with
the final SPEF, then with each estimate, and last with the SPEF again, which
gave the first figures back. Global routing ran once on the routed design
with the layers of the routing stage (17 nets out of date) and served every
global-route estimate. Paths are the 100 worst setup ends of the extraction,
each taken through the same start and end in every estimate; delay is the
data path's, and slack error is estimate less extraction. Slew is at the
pins of sign-off's slow-corner slew report that this session's extraction
also reads over 0.5 ns (863 pins; see below).

The stage scripts set the extraction rules after ``flow/rc.tcl`` at the
tree step and at routing, and the layout tool then estimates from the
rules, not from the values of ``set_layer_rc`` and ``set_wire_rc``. The
placement stage sets no rules. The rows give what each stage sees, and the
global-route estimate from the values alone. Ends < 0 counts the failing
setup ends and the first Over 0.5 the pins over the slew limit in the
whole design; the last column counts those of the 863 pins.

=====================  ======  =====  =====  ===============  ==============  =============  =====
Estimate, values       WNS     Ends   Over   Delay ratio      Slack error     Slew ratio     Over
                       (ns)    < 0    0.5    mean (p5-p95)    mean (rms) ns   mean (median)  0.5
                                                                                             of 863
=====================  ======  =====  =====  ===============  ==============  =============  =====
Extraction             -3.240  234    923    1                0               1              863
Placement, platform    -1.477  22     49     0.878            +1.165 (1.246)  0.372 (0.359)  49
                                             (0.826-0.941)
Placement, fitted      -2.895  326    128    0.979            +0.179 (0.519)  0.453 (0.430)  69
                                             (0.910-1.057)
Placement with rules,  -2.912  300    108    0.980            +0.135 (0.349)  0.495 (0.484)  83
platform (tree step)                         (0.925-1.024)
Placement with rules,  -2.925  275    108    0.981            +0.150 (0.340)  0.494 (0.482)  83
fitted (tree step)                           (0.925-1.025)
Global route with      -3.577  320    594    1.006            -0.063 (0.208)  0.567 (0.540)  152
rules, platform                              (0.960-1.030)
(routing)
Global route with      -3.590  295    596    1.006            -0.053 (0.202)  0.568 (0.540)  153
rules, fitted                                (0.960-1.031)
(routing)
Global route,          -3.703  300    536    1.005            -0.025 (0.244)  0.567 (0.540)  172
platform alone                               (0.959-1.042)
Global route,          -6.119  3,141  4,166  1.162            -1.517 (1.598)  0.723 (0.671)  253
fitted alone                                 (1.097-1.232)
=====================  ======  =====  =====  ===============  ==============  =============  =====

- Placement stage: the fitted values bring the estimate from -1.477 to
  -2.895 ns against -3.240 ns extracted, and the mean data-path delay of
  the 100 worst paths from 0.878 to 0.979 of the extraction. Slew at the
  863 pins rises from 0.37 to 0.45 of the extraction only: the placement
  estimate does not see the detours of routing (``u_ring._04192_`` joins
  two pins 423 um apart with 1,962 um of wire).
- Tree step and routing: the rules govern, and the fitted values move the
  estimates by 13 ps of WNS and by one pin at the slew pins. The global-route
  estimate from the rules reads 0.57 of the extracted slew there.
- Global-route estimate from the values alone: the fitted values read the
  delay 16% high and WNS at -6.119 ns, although they read the slew closer
  (0.72). The capacitance does it: fitted capacitance with the platform's
  resistance gave -5.856 ns, fitted resistance with the platform's
  capacitance -4.046 ns. A global route counts a gcell more per wire
  (``_0003_``: 27.6 um routed globally, 12.7 um drawn), so values fitted to
  drawn length read short nets high; with the platform's lower
  capacitance the excess was smaller.

The slew counts. Sign-off's slow-corner report lists 1,348 pins (1,347
cell pins and a port). On the final SPEF this session's timer reads 923
pins over the limit; of sign-off's 1,348 it reads 863 over, with sign-off's
slew to 0.1% on average, 435 under, and 50 on paths that it does not
time (no arrival, so no slew: the outputs of 38 load_slew buffers and 12
other repair buffers). Sign-off times its own extraction of the layout, whose values the
fit above matched within a few percent; the 485 pins were not traced
further. On the 1,298 of sign-off's pins that have a slew here, the
global-route estimate from the platform's values alone reads 0.61 of the
extraction, close to the 0.64 read before on the last repair stage's SPEF;
the WNS of that estimate, -3.703 ns, and of the placement estimate,
-1.477 ns, are those read before.

4 What Follows
==============

``flow/rc.tcl`` now holds the fitted table, generated by
``scripts/rc_fit.py`` from route-44. It changes the placement stage alone:
there the estimate reads setup and the worst paths close to the
extraction, so the placement's timing-driven steps and its setup repair
will see some 1.4 ns more of the miss than before and may insert more
buffers. No placement or routing was run with it; its effect on the layout,
on routing's convergence and on the slew miss is not known.

For the tree step and routing to use fitted values, their scripts would
have to stop setting the rules for estimates, and values for the global
route would have to be fitted to global-route lengths, not drawn ones: the
values fitted here read the global-route estimate 16% slow. Neither was
done. The slew at the pins over the limit stays under the extraction at
every stage (0.45 placed, 0.57 on global routes): most of the gap is wire
that the estimates do not see, not the value per micron.
