.. ------------------------------------------------------------------------------
.. global_route_balanced.rst
.. Global route after the balanced clock trees
.. ------------------------------------------------------------------------------

=============================================
Global Route after the Balanced Clock Trees
=============================================

1 Outcome
=========

The run ``full_pass_first`` routed the clock tree database of
Clock Trees with Balanced Clusters globally on M2 to M7 (clocks on M4 to M7), with
30 congestion passes and an adjustment of 0.15. The stage repaired setup at
SS, then hold at FF with a 10 ps margin and a cap of 3% of the instances,
re-routed incrementally and wrote ``5_1_grt.odb``. It took 83 minutes on
8 threads, 75 of them in hold repair.

2 Congestion
============

The stacks from the M5 straps to the M8 mesh now keep three rows of cuts, so
M6 over the macro walls keeps its tracks between the M8 straps. The overflow
of 135 in slot B's wall (run ``global_route_first``) is gone. The router's
report after the incremental pass is::

    M4             1298701        331465           25.52%             0 /  0 /  0
    M5             1530836        232712           15.20%             0 /  0 /  0
    M6             1205237        335805           27.86%             0 /  0 /  0
    M7             1378722         40159            2.91%             0 /  0 /  0
    Total          8380126       1886210           22.51%             0 /  0 /  0

3 Timing
========

Setup repair on routed parasitics took clk_core from -364 ps to +21 ps
(163 cells resized, 16 buffers). Hold repair then found 10,113 endpoints
short at FF, 243 ps at worst, and stopped at its cap with 2,849 buffers.
The buffers cost setup, and the stage ended as the next table shows
(flow constraints, SS setup, FF hold).

=============  ==========  ==========  ==========  ==============
Clock          Setup WNS   Setup TNS   Hold WNS    Hold TNS
=============  ==========  ==========  ==========  ==============
``clk_core``   -66.8 ps    -6,217 ps   -182.0 ps   -39,502 ps
``clk_fab``    -18.3 ps    -18 ps      -16.7 ps    -906 ps
``clk_llr``    +1,041.8    0           -6.6 ps     -367 ps
``clk_scan``   +1,287.0    0           -182.0 ps   -59,204 ps
=============  ==========  ==========  ==========  ==============

Hold buffers hold 996 um2, 7.4% of the 13,528 um2 of standard cells, under
the plan's 10%. The worst hold path runs from an encoder rotation flop into
the scan input of ``u_ingress.read_buffer``, a chain link. The flow
constraints time scan inputs against clk_core as well, at 1 ns, so setup
stops the repair from delaying them. check_antennas found no violation,
because the kit's LEF has no antenna rules.

4 Next
======

Hold must close before sign-off. Three causes are clear from the reports:
the scan inputs, whose hold arcs OpenSTA times in every mode, take half of
the misses; the macro inputs need about 50 ps each at FF; and clusters up to
130 ps apart in clk_core leave chain links between them short. Repairing in
two passes, one with each sign-off mode's case analysis, would keep the scan
links off the 1 ns clock, and a larger cap is within the 10% area target.
