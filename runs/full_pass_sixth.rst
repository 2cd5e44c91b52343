.. ------------------------------------------------------------------------------
.. full_pass_sixth.rst
.. Sixth pass, the first clean make signoff
.. ------------------------------------------------------------------------------

=============================
Sixth Full Pass
=============================

1 Outcome
=========

The run ``full_pass_sixth`` is the first ``make signoff`` from a clean
checkout with an empty build folder (commit db0e20f, ``NUM_THREADS=12``).
It took 3 h 50 min and 38.5 GB at its peak, and routed clean. Setup misses
by 26.9 ps on 3 endpoints (165 in the fifth pass) and hold by 0.8 ps on one
scan link, and one pin misses its slew limit (303 before). Its sign-off run
ended::

    SIGNOFF FAIL hyalite_rmw (not signed off): 22 passed; failed: equiv, rtl,
    structure, rebuilt, faults, record; open: slack, electrical; not
    applicable: lock, frozen, antenna, levels

The equivalence, rtl and structure failures are one fault of the new port
buffers, fixed in the flow by commit 6fc9ef4 but not signed off again. The
block is not signed off and no release was made.

2 Changes from the fifth pass
=============================

Each change answers a sign-off finding of run ``full_pass_fifth``.

==========================  ==================================================
Stage                       Change
==========================  ==================================================
Placement and global route  A buffer beside the pin of each port whose net
                            meets logic (25 ports without one)
Every repair_design         Nets split at 32 loads, slew and capacitance
                            repaired with margins of 20% and 10% (scan_en
                            branch of 105 loads: 310 ps estimated, 510 ps
                            routed)
Global route                repair_design on the routed parasitics (18 s on
                            the fifth pass's layout), the second setup
                            repair to a 20 ps margin, hold repaired after it
ECO stage                   Three sessions; the detailed route runs without
                            the timer (run record ECO Memory)
==========================  ==================================================

A first clean run of commit 96c376d stopped in the tree stage with
``[ERROR RSZ-3006] Failed to insert buffer before loads for net
scan_out_gated_10``: the port buffers were marked dont_touch, and
repair_design cannot buffer a net whose load is such a cell. Its placement
also read -15.7 ps, because the buffers went in after the setup repair.
Commit db0e20f puts them in before the repairs without dont_touch.

3 Stages
========

The stages reported the next table (flow constraints, SS setup, FF hold).

===========  ==============  ==============  ====================================
Stage        Setup clk_core  Hold (FF)       Other
===========  ==============  ==============  ====================================
Placement    +0.7 ps         .               350 port buffers
Clock tree   -4.3 ps         -38.5 ps        clk_core 290.8 / 453.8 / 364.3 ps,
                                             skew 163.0 ps, hold buffers 4.93%
Global rt.   +19.3 ps        +10.0 ps        1,168 hold endpoints repaired, hold
                                             buffers 5.81%, no port buffer added
Final        -26.9 ps        -0.8 ps         setup TNS -43.1 ps (extracted)
===========  ==============  ==============  ====================================

The last repair_design of the tree stage took hold from about +8 ps to
-38.5 ps, which the global-route hold repair covered. Detailed routing took
1 h 49 min on 12 threads and 37.6 GB at its peak, with 36,652 and 5,162
violations after its first two passes and none at the end; the routed wire
is 972,797 um with 1,056,376 vias.

4 Sign-off and own checks
=========================

``equiv``, ``rtl`` and ``structure`` found two drivers and a loop on
``fab_in_tready`` and ``prg_tvalid``. The port buffer of an output moved the
port to a new net and left the old net, which also feeds logic inside,
under the port's name, so the written netlist joined both. The same fault
stopped the planted fault ``falling_edge_scan_flop`` on a clean copy
(``uwire "fab_in_tready" must have a single driver``). ``rebuilt`` failed
because the committed views were the fifth pass's. ``electrical`` read one
slew pin (``hold15091/Y``, 0.3207 ns against 0.32 ns) and two inputs,
``rst_fab_n`` and ``rst_llr_n``, that meet register D pins with no buffer,
which the buffer step had taken as clean. IR drop (VDD 1.63%, VSS 1.60%),
clocks (port skew 24.5 ps on clk_core) and power (149.85 mW) passed. The
own checks gave the next table.

=========================  ======================================
Check                      Result
=========================  ======================================
clk_core insertion, skew   453.1 ps, 228.9 ps (fail)
clk_fab, clk_llr skew      91.3 ps (fail), 65.7 ps
Program-port registers     265.1 to 357.8 ps (fail)
Macro clock offsets        -63.7 to +75.5 ps (fail)
Offset table               13 of 30 rows past the cap (fail)
Hold-buffer share          5.81% (pass)
SLVT share                 0.85% (pass)
Floorplan outline          pass
Scan enable                pass
Views read back            pass, both modes at SS, TT and FF
Timed scan shift           16 chains, no mismatch, 6 wires not
                           annotated (fail)
Four-state check (RTL)     pass
=========================  ======================================

5 After the run
===============

Commit 6fc9ef4 renames the old net in the buffer step, makes the final
stage rename any inner net that carries a port's name, and lets an input's
net hold only buffers, inverters and delay cells. The final stage, GDS and
views were then run again by hand on the routed database of this run at
that commit (3.7 minutes and 7.1 minutes); the final stage renamed the two
nets, and its views are the committed ones. A sign-off run with
``--release`` on that build was started at commit 01f929c.

6 Not run or not checked
========================

The reset-input buffers of commit 6fc9ef4 were not run to a routed layout.
The timed scan shift and the offset table were not run again after the
rename, and ``make port-timing`` was not run on this layout, so the
integration notes keep the figures of the fourth and fifth passes. The
ECO stage was not run. The block picture was not drawn again.
