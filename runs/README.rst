.. ------------------------------------------------------------------------------
.. README.rst
.. Table of flow runs
.. ------------------------------------------------------------------------------

=====================
Hyalite-RMW Runs
=====================

1 Runs
======

Each run of the flow that decided something is listed in the next table.
Slack is at the slow corner (SS) with 5% OCV, 10% on the macros and the
clock uncertainties of the limits. Clocks are ideal before the clock tree.
A dash marks a figure that the stage does not give.

=======================  ==============  ===========  ==============  ====  ========  ========  ===  ==============================
Run                      Commit          Stage        WNS clk_core    TNS   Hold WNS  Overflow  DRC  Standard-cell area
=======================  ==============  ===========  ==============  ====  ========  ========  ===  ==============================
placement_first_netlist  before 7d99917  placement    +32.8 ps        0     .         .         .    34,533 um2 (design area, 53%)
placement_units          3ccb287         placement    +10.2 ps        0     .         .         .    33,611 um2 (design area, 53%)
placement_head           eb243ab         placement    +1.0 ps         0     .         .         .    33,594 um2 (design area, 53%)
clock_tree_first         3ccb287         clock tree   +0.5 ps         0     -191.7    .         .    12,983 um2 (cells)
global_route_first       3ccb287         global rt.   -341.1 ps       -79   -221.7    135       .    12,983 um2 (cells)
full_pass_first          84b2938         clock tree   -0.1 ps         0     -74.6     .         .    12,858 um2 (cells)
full_pass_first          84b2938         global rt.   -66.8 ps        -6.2  -182.0    0         .    13,528 um2 (cells)
full_pass_first          84b2938 [2]     final        -64.9 ps        -4.4  -197.1    .         6    35,005 um2 (design area, 56%)
full_pass_second         96b0a4b         clock tree   -9.4 ps         -0.2  -41.6     .         .    13,792 um2 (cells)
full_pass_second         96b0a4b         global rt.   -175.1 ps       -3.0  +0.9      0         .    14,022 um2 (cells)
full_pass_second         96b0a4b         final        -199.9 ps       -4.9  -9.4      .         0    14,022 um2 (cells)
ct_root_removed          340ca41 [3]     clock tree   -3.2 ps         0     -65.3     .         .    13,942 um2 (cells)
full_pass_third          340ca41 [3]     clock tree   -0.8 ps         0     -68.5     .         .    13,790 um2 (cells)
full_pass_third          340ca41         global rt.   -30.8 ps        -2.7  +1.8      0         .    14,069 um2 (cells)
eco_second_layout        ed09d31         ECO          +2.3 ps         0     +10.0     .         .    stopped in detailed route
full_pass_fourth         df42f35         placement    +5.6 ps         0     .         .         .    33,597 um2 (design area, 53%)
full_pass_fourth         df42f35 [4]     clock tree   +2.7 ps         0     -44.4     .         .    13,765 um2 (cells)
ct_port_branch           df42f35 [4]     clock tree   +4.5 ps         0     -44.4     .         .    13,697 um2 (cells)
ct_three_rounds          df42f35 [4]     clock tree   +0.5 ps         0     -82.5     .         .    13,772 um2 (cells)
grt_upper_clock          c2fe22a [5]     global rt.   .               .     .         stopped   .    stopped in extra iterations
full_pass_fourth         df42f35         global rt.   -283.8 ps       -6.8  +6.1      0         .    14,046 um2 (cells)
full_pass_fourth         df42f35         final        -225.6 ps       -5.2  -2.3      .         0    35,522 um2 (design area, 56%)
full_pass_fifth          c6772d0         placement    +1.3 ps         0     .         .         .    33,541 um2 (design area, 53%)
full_pass_fifth          c6772d0         clock tree   +0.8 ps         0     +7.8      .         .    13,236 um2 (cells)
grt_one_repair           c6772d0 [6]     global rt.   -51.8 ps        -23   +7.7      0         .    13,359 um2 (cells)
full_pass_fifth          d4b0598         global rt.   +0.1 ps         0     -5.1      0         .    13,359 um2 (cells)
full_pass_fifth          d4b0598         final        -28.2 ps        -1.1  -6.3      .         0    13,359 um2 (cells)
clean_run_first          96c376d         placement    -15.7 ps        -0.4  .         .         .    stopped in the clock tree
full_pass_sixth          db0e20f         placement    +0.7 ps         0     .         .         .    350 port buffers
full_pass_sixth          db0e20f         clock tree   -4.3 ps         0     -38.5     .         .    13,427 um2 (cells)
full_pass_sixth          db0e20f         global rt.   +19.3 ps        0     +10.0     0         .    13,645 um2 (cells)
full_pass_sixth          db0e20f         final        -26.9 ps        -0.0  -0.8      .         0    13,645 um2 (cells)
eco_memory               db0e20f         ECO          +2.0 ps         0     +10.0     .         .    stopped in detailed route
full_pass_seventh        cb6b553         placement    +0.7 ps         0     .         .         .    368 port buffers
full_pass_seventh        cb6b553         clock tree   -3.6 ps         -0.0  -35.4     .         .    13,398 um2 (cells)
macro_clock_feeds        cb6b553 [7]     clock tree   +3.0 ps         -0.0  +9.9      .         .    13,099 um2 (cells)
full_pass_seventh        cb6b553         global rt.   +21.9 ps        0     +10.0     0         .    13,553 um2 (cells)
macro_clock_feeds        cb6b553 [7]     global rt.   +21.0 ps        0     +10.0     0         .    13,223 um2 (cells)
full_pass_seventh        cb6b553         route        .               .     .         .         0    3 h 32 min, 37.8 GB peak
full_pass_seventh        cb6b553         final        +18.4 ps        0     -3.0      .         0    13,553 um2 (cells)
swap_seventh_layout      94b0bd6 [8]     ECO (swap)   +18.4 ps        0     +1.5      .         .    4 cells swapped, 8 min 36 s
release_1_0              94b0bd6         ECO (swap)   +18.4 ps        0     +1.5      .         .    4 cells swapped, the same 4
release_1_0              de219b0 [9]     final        +18.4 ps        0     +1.5      .         0    13,553 um2 (cells)
release_1_0              dadd096 [10]    final        +18.4 ps        0     +1.5      .         0    record written, SIGNOFF PASS
release_1_0              d465fea [10]    final        +18.4 ps        0     +1.5      .         0    release run, SIGNOFF PASS
ct_clock_base            d465fea [11]    clock only   .               .     .         .         .    clk_core 337.0-405.4 ps (est.)
ct_late_first            before 90e100d  clock only   .               .     .         .         .    clk_core 321.0-427.4 ps (est.)
ct_late_guard            before 90e100d  clock only   .               .     .         .         .    clk_core 342.4-394.4 ps (est.)
ct_late_slvt             before 90e100d  clock only   .               .     .         .         .    clk_core 327.6-385.6 ps (est.)
ct_late_chained          before 90e100d  clock only   .               .     .         .         .    clk_core 337.9-508.8 ps (est.)
ct_late_upper            90e100d         clock only   .               .     .         .         .    clk_core 335.2-376.0 ps (est.)
branch_feeds             90e100d         clock tree   -8.6 ps         -0.0  +9.7      .         .    13,147 um2 (cells)
branch_feeds             90e100d         global rt.   +20.0 ps        0     +10.0     0         .    13,302 um2 (cells)
ct_late_capped           after 90e100d   clock only   .               .     .         .         .    clk_core 331.8-381.4 ps (est.)
grt_clock_m67            after e06062b   global rt.   .               .     .         stopped   .    no end in 86 min (clock M6-M7)
grt_feeds_clock_m67      after e06062b   global rt.   .               .     .         stopped   .    no end in 86 min (clock M6-M7)
grt_clock_m57            after e06062b   global rt.   .               .     .         .         .    clk_core 355.7-655.3 ps (est.)
grt_adjust_seventh       after e06062b   global rt.   .               .     .         .         .    clk_core 339.2-419.0 ps (est.)
grt_resaware_seventh     after e06062b   global rt.   .               .     .         .         .    clk_core 319.0-388.7 ps (est.)
grt_adjust_feeds         after e06062b   global rt.   .               .     .         .         .    clk_core 335.3-414.6 ps (est.)
grt_resaware_feeds       after e06062b   global rt.   .               .     .         .         .    clk_core 320.3-359.4 ps (est.)
grt_stage_feeds          e06062b [12]    global rt.   +20.0 ps        0     +10.0     0         .    clk_core 352.3-405.0 ps (est.)
grt_stage_resaware       after e06062b   global rt.   +21.5 ps        0     +10.0     0         .    clk_core 316.3-361.1 ps (est.)
grt_stage_adjusted       after e06062b   global rt.   +21.9 ps        0     +10.0     0         .    clk_core 318.3-356.5 ps (est.)
route_adjust             after e06062b   global rt.   +18.6 ps        0     +10.0     0         .    13,550 um2 (cells)
route_adjust             after e06062b   route        .               .     .         .         0    4 h 12 min (8), 35.7 GB [13]
trim_grt_estimate        9a712cf [14]    ECO          +22.7 ps        0     +8.0      .         .    clk_core 283.1-350.3 ps port (est.)
full_pass_eighth         7b09ec7 [15]    clock tree   -8.6 ps         -0.0  +9.7      .         .    13,147 um2 (cells)
full_pass_eighth         7b09ec7         global rt.   +21.9 ps        0     +10.0     0         .    13,271 um2 (cells)
full_pass_eighth         7b09ec7         route        .               .     .         .         0    3 h 41 min (14), 39.2 GB
full_pass_eighth         7b09ec7         swap ECO     +22.6 ps        0     +3.6      .         .    clk_core 347.0 ps, skew 80.5 ps
trim_closure             5a60a24 [16]    swap ECO     +22.6 ps        0     +3.6      .         .    clk_core 347.0 ps, skew 77.2 ps
trim_closure             2821780 [17]    final        +22.6 ps        0     +2.3      .         0    record written, SIGNOFF FAIL
trim_closure             c5afda9 [17]    final        +22.6 ps        0     +2.3      .         0    release run, SIGNOFF PASS
full_pass_ninth          358812c [18]    placement    +6.1 ps         0     .         .         .    366 port buffers
full_pass_ninth          358812c         clock tree   -22.6 ps        -0.8  -16.3     .         .    13,154 um2 (cells)
full_pass_ninth          358812c         global rt.   +20.3 ps        0     +10.0     0         .    13,252 um2 (cells)
full_pass_ninth          358812c         route        .               .     .         .         0    2 h 11 min (14), 38.3 GB
full_pass_ninth          358812c         swap ECO     +23.3 ps        0     +2.0      .         .    clk_core 346.4 ps, skew 77.0 ps
full_pass_ninth          7d167ec         final        +23.3 ps        0     +2.0      .         0    record written, SIGNOFF PASS
full_pass_ninth          ab8f8a5         final        +23.3 ps        0     +2.0      .         0    release run, SIGNOFF PASS
=======================  ==============  ===========  ==============  ====  ========  ========  ===  ==============================

TNS is in ns for the global-route runs. The clock-tree and global-route runs
start from the ``placement_units`` database. Hold WNS is the worst over the
clocks at FF (clk_scan); clk_core alone is -121.4 ps after the tree. The
global-route run stopped during repair, so its figures are before repair and
no database was written. The records of the runs are
Floorplan of the First Full Netlist, Placement of the First Full Netlist,
Clock Tree of the First Placement, Global Route of the First Clock Tree and,
for ``placement_head``, section 2 below. The run
``placement_units`` placed the RTL before the I/O fixes of commit b7a404c.
The run ``full_pass_first`` starts from the placement of commit a107e9a
(RTL of 295e92c) and is recorded in Clock Trees with Balanced Clusters,
Global Route after the Balanced Clock Trees and First Full Pass to GDS. Its final row is
extracted (OpenRCX) and timed with the flow constraints; DRC there is the
router's count. [2] With the filler fix of the commit after 84b2938. The run
``full_pass_second`` starts from synthesis (RTL of 295e92c) and is recorded
in Second Full Pass to GDS; its clock-tree and global-route TNS are in ns.
[3] The clock-tree rows of ``ct_root_removed`` (the builder's register root
buffer removed) and ``full_pass_third`` ran on the same placement; the
second, on 4 threads, was taken. Both are recorded in Third Full Pass, with
a first variant that was stopped in its constraint reader. The row
``eco_second_layout`` is the ECO round on the routed layout of
``full_pass_second``, recorded in ECO on the Routed Layout; its figures are
after repair, before the detailed route that ran out of its 20 GB cap. The run
``full_pass_fourth`` started again from synthesis on a new machine (RTL of
911e378, ``synth -nordff``) and is recorded in Fourth Full Pass. [4] The
three clock-tree variants ran on the same placement; the first was taken.
``ct_port_branch`` gave the program-port registers a branch of their own and
``ct_three_rounds`` a third round of cluster balance. [5] The first global
route of the run, with the clock nets above the registers held to M5 to M7;
it did not remove its overflow and was stopped. The final row of
``full_pass_fourth`` is sign-off's slack (SS setup, FF hold); DRC is the
router's count. The run ``full_pass_fifth`` starts from the floorplan with
the netlist of ``full_pass_fourth`` and is recorded in Fifth Full Pass.
[6] Its first global route, with one setup repair before the incremental
route; the stage was run again with a second repair (commit d4b0598).

2 Placement at the landed RTL
=============================

The run ``placement_head`` placed the netlist of commit eb243ab (84,499
cells after synthesis, 15,869 flops, 11,659 inverters and 6,048 buffers) in
a clean clone with ``make place NUM_THREADS=8``. The core is 274.752 x
228.960 um at 53.06%, because the flow sizes the outline from the netlist
until RTL freeze. Every clock met setup, as the next table shows.

=============  ============  ======
Clock          WNS           TNS
=============  ============  ======
``clk_core``   +1.0 ps       0
``clk_fab``    +143.8 ps     0
``clk_llr``    +1,144.2 ps   0
``clk_scan``   +1,352.7 ps   0
=============  ============  ======

The worst clk_core path now starts at ``prg_tready``, which arrives 400 ps
into the cycle and fans out through the program stream's pop logic to all
128 ``prg_tdata`` flops.

.. code-block:: text

    400.0  400.0 v input external delay
     30.3  440.1 v wire7023/Y (BUFx12f_ASAP7_75t_R)
     ...
     51.1  891.9 ^ place7697/Y (BUFx10_ASAP7_75t_L)
     31.9  944.6 v _129633_/Y (AO21x1_ASAP7_75t_L)
    945.9          data required time

Registering ``prg_tready`` behind a small skid buffer in the encoder would
take this path off the port. The next paths are the Q macro read into the
phase 2 add of the decoder, which Placement of the First Full Netlist records.
The picture of this run is ``placement_head.png``. The clock tree and
routing have not been run on this database.

Rows of the seventh session: ``clean_run_first`` is the first clean
``make signoff``, stopped by RSZ-3006 in the tree stage; ``full_pass_sixth``
is the second, recorded in Sixth Full Pass, whose final row is sign-off's
slack and whose TNS is in ns (-43.1 ps). ``eco_memory`` is the ECO stage on the routed
layout of ``full_pass_fifth``, recorded in ECO Memory; its figures are after
repair, before three detailed-route attempts that each passed 20 GB. The
tree-stage study on the placement of ``full_pass_fifth`` is recorded in
Clock Tree with a Load Limit.

Rows of the eighth session: ``full_pass_seventh`` is a clean ``make
signoff`` of commit cb6b553, recorded in Seventh Full Pass; its TNS is in ns
(-9.2 ps after the tree). [7] ``macro_clock_feeds`` is the tree stage and
global route of the change in Macro Clock Feeds on the placement of
``full_pass_seventh``, 3 threads, recorded there.

Rows of the ninth session: the ``full_pass_seventh`` final row is its full
sign-off run (setup at SS, hold at FF in shift mode), recorded in Seventh
Full Pass, section 4. [8] ``swap_seventh_layout`` is the threshold swap
ECO run on that routed layout with the scripts of commit 94b0bd6, recorded
in Threshold Swap ECO; its figures are the stage's own sessions (sign-off
constraints, one corner each), hold the worst of both modes at FF. [9] ``release_1_0`` continues the build of
``full_pass_seventh`` at commit 94b0bd6 from the swap stage; its final row
is the sign-off release run at commit de219b0 (hold at FF in both modes),
recorded in Release 1.0.

Rows of the tenth session: [10] the ``--record`` run (at dadd096 with the
record's pending row taken out) and the release run after it judged the
build of ``release_1_0``, recorded in Release 1.0, section 6. [11] The
``ct_*`` rows ran the clock part of the tree stage only
(``clock_tree_only.sh``) on the placement of ``full_pass_seventh``, 3 or 4
threads; their last column is the clk_core register span at SS on placement
estimates. ``branch_feeds`` is the full tree stage and global route of
commit 90e100d on that placement. All are recorded in Clock Branch Feeds.

Rows of the eleventh session, recorded in Route Layer Settings: every
``grt_*`` run is a global route of the tree-stage database of
``full_pass_seventh`` (``*_seventh``, ``grt_clock_*``) or of ``branch_feeds``
(``*_feeds``, ``grt_stage_*``) with one routing setting changed; the first
seven made the route again and read the clock on its estimate, the
``grt_stage_*`` runs are the flow's whole global-route stage with its
repairs. [12] ``grt_stage_feeds`` gave the figures of ``branch_feeds`` at
global route again. ``grt_stage_adjusted`` has the settings of the flow
since the commit of that record (resistance-aware, 0.6 on M2, 0.45 on M3).
``route_adjust`` is the stage and detailed route of the
``full_pass_seventh`` tree with the M2 and M3 adjustments alone, 8 threads;
[13] Its detailed route ended clean after seven passes with 30 h 28 min
of CPU time (38 h 32 min for ``full_pass_seventh``) and the same routed
clock; it was not taken further.

Rows of the twelfth session, recorded in Eighth Full Pass. [14]
``trim_grt_estimate`` ran the clock trim of the swap stage on the
global-route database of ``grt_stage_adjusted`` with that stage's own
estimate, one thread; it took the earliest program-port register from
276.1 to 283.1 ps and the macros from -82.0..-57.2 to -75.6..-57.5 ps, with
hold at FF in functional mode from +9.6 to +8.0 ps. [15]
``full_pass_eighth`` is a ``make signoff`` of commit 7b09ec7 with 14
threads, whose stages to placement came from the build of
``full_pass_seventh`` with the same content stamps. Its swap ECO row is the swap
stage's last round with the trim (setup at SS in functional mode, hold at
FF in both modes, sign-off constraints, one corner a session).

Rows recorded in Trim Closure. [16]
``trim_closure`` continues the build of ``full_pass_eighth`` from the swap
stage at commit 5a60a24 (the trim with the 75 ps register slew guard and
the sole-parent steps), 14 threads; its swap ECO row is the stage's last
round, as for ``full_pass_eighth``. [17] The ``--record`` run (views of
commit 2821780) failed only faults, 6 of 7, since the planted
``wide_hold_buffers`` no longer broke the 10% share on this layout; the
release run at c5afda9 ran with the fault that replaced it.

Rows recorded in Ninth Full Pass. [18] ``full_pass_ninth`` lays out the RTL
of commit 358812c from an empty build folder in a clean clone: ``make grt``
on 12 threads, then ``make gds`` on 14 threads, the swap stage with its
default of two threads a session; its final row is the ``--record`` run
with the views of commit 7d167ec, and the last the release run at ab8f8a5
(release 1.2). Its clock-tree TNS is in ns, and its
clock-tree hold is that of clk_scan (clk_core +9.7 ps), which global route
repairs. Its swap ECO row is the stage's last round, as for
``full_pass_eighth``.
