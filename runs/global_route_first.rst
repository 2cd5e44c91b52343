.. ------------------------------------------------------------------------------
.. global_route_first.rst
.. Global route of the first clock tree
.. ------------------------------------------------------------------------------

====================================
Global Route of the First Clock Tree
====================================

1 Outcome
=========

The database of the first clock tree was routed globally on M2 to M7, with
clock nets on M4 to M7. The stage did not complete. Routing itself ends with
a small overflow, but repair on routed parasitics had not finished its first
pass after 11 minutes and was stopped, so no ``5_1_grt.odb`` was written and
detailed routing was not started.

2 Congestion
============

With the platform's layer adjustment of 0.25 the router ran extra passes of
about a minute each and had not cleared the overflow after five, so the
adjustment was lowered to 0.15 and the passes capped at 10. The router's
final report is::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             1298701        371677           28.62%             1 /  0 /  5
    M6             1187846        317344           26.72%             2 /  0 / 130
    Total          8362125       1899473           22.72%             3 /  0 / 135
    [INFO GRT-0018] Total wirelength: 1278699 um
    [INFO GRT-0303] Global routing runtime = 00:05:05

The 120 congested places lie at x = 234 to 245 um, in the shared pin
channel of slot B's two outer macro columns, on the read data and address
nets of ``u_app_b1``, ``u_app_b2`` and ``u_check_b2``. The rest of the core
is below 33% on every layer. The figures are listed in the next table.

===============================  ============  ============
Setting                          Adjustment    Overflow
===============================  ============  ============
platform default, 100 passes     0.25          not reached
capped at 10 passes              0.15          135
===============================  ============  ============

3 Timing before repair
======================

A second session routed the same database without repair and timed it on
the routed parasitics. Slack by clock is listed in the next table (flow
constraints, SS setup, FF hold).

=============  ==========  ============  ==========  ============
Clock          Setup WNS   Setup TNS     Hold WNS    Hold TNS
=============  ==========  ============  ==========  ============
``clk_core``   -341.1 ps   -79,461 ps    -221.7 ps   -167,561 ps
``clk_fab``    +27.2 ps    0             -51.2 ps    -14,916 ps
``clk_llr``    +1,084.9    0             -40.9 ps    -3,127 ps
``clk_scan``   +1,364.7    0             -221.7 ps   -221,474 ps
=============  ==========  ============  ==========  ============

The worst setup path runs from ``u_decoder.u_syndrome.fold_slot`` to the
minima store, and most of it is one NAND2x2 that drives a long wire
(445.6 ps, 300 ps of slew), which ``repair_design`` would normally buffer.
Its launch clock arrives 88 ps after the capture clock::

    539.7  539.7   clock network delay (propagated)
    445.6 1446.2 ^ _102998_/Y (NAND2x2_ASAP7_75t_SL)
    451.9 1451.9   clock network delay (propagated)
   -341.1          slack (VIOLATED)

``check_antennas`` found no violation on the global routes.

4 Repair
========

The first version of the stage ran ``repair_design`` and timing repair
between ``global_route -start_incremental`` and ``-end_incremental``. Each
changed net was then rerouted at once, and the first progress line of
``repair_design`` had not appeared after 11 minutes on one thread. The
script now repairs first and opens incremental routing only around
detailed placement. That version has not been run.

5 Not done
==========

Repair on routed parasitics and detailed routing were not run. The 10 um channel between slot B's outer columns
will need either a wider channel or fewer signal layers taken by the
straps there before detailed routing can be expected to close.
