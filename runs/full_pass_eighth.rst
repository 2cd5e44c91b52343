.. ------------------------------------------------------------------------------
.. full_pass_eighth.rst
.. Eighth pass: the committed clock flow routed, with the clock trim
.. ------------------------------------------------------------------------------

=============================
Eighth Full Pass
=============================

1 Outcome
=========

The run ``full_pass_eighth`` is a ``make signoff`` of commit 7b09ec7 with
``NUM_THREADS=14``. The stages to placement have the same inputs as the
clean run of commit cb6b553 (run ``full_pass_seventh``), whose build was
copied in with their content stamps, so make started at the tree stage.
It is the first routed layout of the tree of commit 90e100d (branch feeds,
SLVT clock gates, macro feed pairs) with the resistance-aware global route
and the M2 and M3 adjustments of record Route Layer Settings, and the first
with the clock trim of the swap stage (Specification, section 7.4).

Its detailed route ended clean after seven passes in 3 h 41 min (40 h 14 min
of CPU time, 39.2 GB at its peak). On the routed layout the latest
clk_core register arrives at 347.0 ps, inside the 350 ps cap for the first
time (389.5 ps on the release layout). The clock trim then took the skew
from 88.6 to 80.5 ps, the earliest program-port register from 261.3 to
279.4 ps and the macro offsets from -94.5..-55.6 to -76.4..-57.3 ps, with
setup at SS rising from +23.0 to +26.9 ps. Skew and the port window still
miss, by 0.5 and 0.6 ps, and every other clock target and the offset table
pass. The session ended before the hand-off views and the sign-off run of
this layout (section 5).

2 Stages
========

The tree stage and global route gave the figures of runs
``clock_branch_feeds`` and ``grt_stage_adjusted`` to the last digit (setup
+21.9 and +12.1 ps on clk_core and clk_fab, hold +10.0 ps at FF, 3,649
hold buffers, 2.81%, 1,171,419 um of wire, no overflow).

The detailed route's passes are given in the next table, against run
``route_adjust`` (the release tree with the same layer adjustments, 8
threads).

==========  ==================  ==================
Pass        ``route_adjust``    this run
==========  ==================  ==================
0           28,262              29,476
1           2,539               3,258
2           1,672               2,070
3           28                  42
4           7                   3
5           7                   3
6           0                   0
==========  ==================  ==================

Pass 3 is the last optimization pass, 4 and 5 are guide-tile passes and 6
is the stubborn-tile pass. The route used 1,018,084 vias. With 14 threads
it took 3 h 41 min and 40 h 14 min of CPU time, against 4 h 12 min and
30 h 28 min with 8 threads for ``route_adjust``, and its peak rose from
35.7 to 39.2 GB, so the six threads more bought 31 minutes for 10 CPU
hours and 3.5 GB. The tool's own lines of the last pass read::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 40:14:07, elapsed time = 03:41:38, memory = 32529.29 (MB), peak = 39171.57 (MB)

3 Clock trim
============

The trim ran at SS in functional mode on the routed layout's extraction
(flow/eco_swap.tcl, phase trim). It made 254 steps on 209 cells, in the
next table.

====================  ===============  =====
Cell                  Step             Steps
====================  ===============  =====
ICGx4 (clock gate)    SLVT to LVT      179
ICGx4                 LVT to RVT       40
BUFx12 (leaf buffer)  SLVT to LVT      24
BUFx12                LVT to RVT       4
BUFx24 (macro pin)    SLVT to LVT      6
BUFx24                LVT to RVT       1
====================  ===============  =====

The stage's own lines before and after read::

    figures before   latest 347.0  earliest 258.4  skew 88.6  mean 323.1  program 261.3..336.8  macros -94.5..-55.6  setup 23.0  slew 0  cap 0
    limits ceiling 347.0  skew floor 270.0  program 283.0..347.0
    figures after    latest 347.0  earliest 266.5  skew 80.5  mean 324.8  program 279.4..343.9  macros -76.4..-57.3  setup 26.9  slew 0  cap 0

Nine cells were still short of their aim. The five program-port gates
(``_145338__clone_156``, ``_158`` and ``_160``, ``_145327__clone_83`` and
``_87``) reached RVT and still needed 0.1 to 3.6 ps, so the earliest port
register stays 0.6 ps under 280 ps. Four gates could not take a step
without passing 60 ps of slew at SS
(``u_tracker.g_entry[0].u_entry.u_header_gate.u_icg_clone_757`` at LVT,
``u_decoder.g_ports[1].u_gate_data.u_icg_clone_364``, ``_145298_`` and
``_145300_``), so the earliest register stays at 266.5 ps and the skew
0.5 ps over 80 ps. The slew bar of sign-off is 60 ps at TT, where the
same pin is about 0.7 of its SS slew, so that guard is conservative.

The swap stage's hold rounds then read the trimmed layout with the sign-off
constraints, one corner a session. The figures of its first round and of
its last (round 1, no swap listed) are given in the next table (ps).

===============  ============  ============  ============  ==========
Mode, corner     Setup first   Hold first    Setup last    Hold last
===============  ============  ============  ============  ==========
func SS          +26.9         +21.1         +22.6         +21.1
func TT          +187.5        +12.7         +177.5        +12.7
func FF          +266.9        +5.2          +261.3        +5.2
shift SS         +354.1        -13.2         +354.1        +4.1
shift TT         +515.2        -4.2          +515.2        +3.4
shift FF         +604.8        +1.1          +604.8        +3.6
===============  ============  ============  ============  ==========

The shift-mode misses (``u_ingress.owed_write`` and ``cpl_tvalid``) were
mended by five cells swapped to a slower flavour on their data paths. One
of them (``_078671_``, OR5x2 SLVT to LVT) also lies on a functional path,
which took 4.3 ps of setup at SS.

4 Clock targets on the routed layout
====================================

The project's target scripts ran on the final database with its
extraction (``targets.py`` and ``offset_table.tcl`` with
``6_final.odb`` and ``6_final.spef``). Their figures, which match the
trim's own, are given in the next table against the release layout.

============================  ==============  ==================  ==================
Target                        Limit           ``release_1_0``     this run
============================  ==============  ==================  ==================
clk_core insertion            350 ps          389.5 ps            347.0 ps
clk_core skew                 80 ps           114.1 ps            80.5 ps
clk_fab insertion, skew       350 ps, 80 ps   239.1, 70.7 ps      225.8, 60.0 ps
clk_llr insertion, skew       350 ps, 80 ps   216.2, 60.7 ps      202.2, 57.0 ps
Program-port registers        280 to 350 ps   267.2 to 351.4 ps   279.4 to 343.9 ps
Macro clock offsets           -80 to -40 ps   -78.7 to +63.1 ps   -76.4 to -57.3 ps
Offset table past the cap     none            12 of 30 rows       0 of 30 rows
Hold buffers                  under 10%       5.26%               2.81%
SLVT cells                    35% or less     0.81%               1.91%
============================  ==============  ==================  ==================

The summary of the target scripts reads::

    PASS   floorplan_outline  3 targets
    FAIL   clock_insertion    2 of 9 failed: clk_core_skew, prg_latency_early
    PASS   clock_offsets      2 targets
    PASS   hold_share         2 targets
    PASS   slvt_share         2 targets

The final stage's own report at SS and FF (flow constraints) gave +26.9 ps
of setup and +5.2 ps of hold on clk_core, +20.6 and +8.5 ps on clk_fab, and
no negative slack.

Before the trim the routed layout read 347.0 ps, 88.6 ps of skew, 261.3 to
336.8 ps at the port and -94.5 to -55.6 ps at the macros. Against the
global route's own estimate (run ``grt_stage_adjusted``: latest 356.5 ps,
mean 336.7 ps) the routed latest register came 9.5 ps earlier and the mean
13.6 ps earlier.

5 Not run or not checked
========================

The hand-off views were built. The sign-off run of ``make signoff`` was
cut off by the end of the session. By then it had passed lock, size,
structure, design, bench, crossings, equiv, coverage, LVS, grid,
placement, power, electrical (13 of 13), parasitics, corners and slack
(36 of 36 items, setup and hold in both modes at every corner), and failed
rebuilt, because the committed views are still those of ``release_1_0``
(4,075 entries of the FF Liberty differ, the clk_core latency among
them). DRC, IR, clocks, gate simulation, mutants and the rest did not
report, and the scan enable check, the read-back of the views, the timed
scan shift and the four-state check did not run, so none of them is
claimed for this layout. The build is kept.

The picture ``full_pass_eighth.png`` was drawn by ``flow/block_image.py``
from the final database of this run.
