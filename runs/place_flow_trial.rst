.. ==========================================================================
.. place_flow_trial.rst
.. Floorplan and placement flow brought up on a trial netlist
.. ==========================================================================

=====================================
Placement Flow on a Trial Netlist
=====================================

The floorplan and placement scripts were first run on a trial netlist of
53,295 cells, built in the scratch area and never committed. It had the
block's ports at four channels, ten SRAMs under ``u_ring`` and ``u_hold``
with the names the RTL uses, real CRC-64 folds and crossings. These runs
settled how the flow works, not the outline.

1 Findings
==========

Scan flops could not be swapped in place. ``swapMaster`` refuses a master
with more pins::

    [WARNING ODB-0045] Failed(termSize) to swap: sky130_fd_sc_hd__dfrtp_1 -> sky130_fd_sc_hd__sdfrtp_1

The scan step therefore rebuilds each flop under its own name with the same
connections, and puts it back in its placement group.

``repair_tie_fanout`` on the scan tie net gave every flop a tie cell of its
own (``Inserted 10559 tie sky130_fd_sc_hd__conb_1 instances``), each padded by
a site for npc.2. It was dropped. The floorplan ties every SCD to one net,
and placement splits that net into one tie cell per 60 um bin after global
placement (519 ties for 10,452 flops).

The trial global route showed ideal clock nets of up to 5,817 pins. They are
now left out of the trial route (fanout above 1,000), since their trees are
not built yet.

2 Congestion
============

Congestion sat in the CRC-64 clouds, which the trial netlist shares with the
design. A lower density cleared it at a cost in slack, as the following table
shows.

=================  ==============  ==============  ==========
Density            Overflow        clk_a WNS (ns)  clk_fab WNS
=================  ==============  ==============  ==========
0.55               756 tracks      -0.52           -0.24
0.40               0 tracks        -0.88           -1.44
=================  ==============  ==============  ==========

3 Not Checked
=============

Nothing was routed. The trial netlist's timing says nothing about the
design's, and its figures are not in the run table.
