.. ------------------------------------------------------------------------------
.. full_pass_ninth.rst
.. Ninth pass: the loader's probe laid out from synthesis
.. ------------------------------------------------------------------------------

=============================
Ninth Full Pass
=============================

1 Outcome
=========

The run ``full_pass_ninth`` lays out the RTL of commit 358812c, whose loader
probes the tracker while a request waits for its page to be sent again
after ``rst_llr_n`` (Hyalite-RMW Specification, section 6.3). It started
from an empty build folder in a clean clone of that commit, with the flow
of release 1.1 unchanged: ``make grt NUM_THREADS=12`` for synthesis to
global route, then ``make gds NUM_THREADS=14`` for detailed route, the swap
stage, the final stage and the GDS. It is the first layout of this flow in
which every stage ran in one build folder from synthesis.

Its detailed route ended clean in 2 h 11 min, and the swap stage's trim
brought every clock target in with no hold swap. The sign-off run,
``signoff run signoff/hyalite_rmw.toml --record`` at commit 7d167ec (the
views of this run committed), ends ``SIGNOFF PASS`` with 30 checks
passing, and every own check of ``make signoff`` passes on the same build
(section 4). The release run at commit ab8f8a5, which holds the record's
``runs/signoff.csv``, ends ``SIGNOFF PASS`` with 31 checks passing, so this
layout is release 1.2 of the block.

2 Stages to global route
========================

Synthesis gave 84,347 cells (84,499 for the RTL of release 1.1) and
31,764 um2. The stages to global route took 1 h 3 min on 12 threads, with
a peak of 4.3 GB. Their figures are given in the next table against run
``full_pass_eighth``, whose stages to global route gave the layout of
release 1.1 (ps, SS for setup and FF for hold, flow constraints).

==============================  ==================  ==================
Figure                          full_pass_eighth    this run
==============================  ==================  ==================
Placement, setup clk_core       +0.7 ps             +6.1 ps
Port buffers                    368                 366
Tree stage, setup clk_core      -8.6 ps             -22.6 ps
Tree stage, setup clk_fab       .                   -7.1 ps
Tree stage, hold                +9.7 ps             +9.7 ps
Global route, setup clk_core    +21.9 ps            +20.3 ps
Global route, setup clk_fab     +12.1 ps            +23.2 ps
Global route, hold              +10.0 ps            +10.0 ps
Hold buffers                    3,649 (2.81%)       3,605 (2.78%)
Cell area                       13,271 um2          13,252.0 um2
Global-route wire               1,171,419 um        1,139,088 um
Overflow                        0                   0
==============================  ==================  ==================

The tree stage's placement estimate put the clk_core registers at 340.8
to 378.7 ps (skew 37.9 ps) and every macro inside -80 to -40 ps (-68.7 to
-46.6 ps). The program-port registers read 307.5 to 366.2 ps there, which
the routed layout and the trim move, as on release 1.1. The global route's
final congestion report reads::

    Total          6685925       1716950           25.68%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1139088 um
    [INFO GRT-0303] Global routing runtime = 00:05:30

3 Detailed route and later stages
=================================

The detailed route ended clean after seven passes in 2 h 11 min on 14
threads (27 h 28 min of CPU time, 38.3 GB at its peak), against 3 h
41 min for run ``full_pass_eighth``. Its passes are given in the next
table.

==========  ====================  ==================
Pass        ``full_pass_eighth``  this run
==========  ====================  ==================
0           29,476                28,480
1           3,258                 2,929
2           2,070                 1,996
3           42                    48
4           3                     6
5           3                     5
6           0                     5
7           .                     0
==========  ====================  ==================

The route used 1,005,634 vias and 966,578 um of wire. The tool's own line
of the whole route reads::

    [INFO DRT-0267] cpu time = 27:27:53, elapsed time = 02:11:25, memory = 33322.68 (MB), peak = 38319.02 (MB)

The swap stage took 5 minutes. Its clock trim made 92 steps at SS, in the
next table, and its hold rounds found no endpoint under the margin in
either mode at SS, TT or FF, so no data-path cell was swapped.

====================  ===============  =====
Cell                  Step             Steps
====================  ===============  =====
ICGx4 (clock gate)    SLVT to LVT      57
ICGx4                 LVT to RVT       14
BUFx12 (leaf buffer)  SLVT to LVT      8
BUFx12                LVT to RVT       2
BUFx24 (macro pin)    SLVT to LVT      9
BUFx24                LVT to RVT       2
====================  ===============  =====

Two program-port gates reached RVT and handed the rest of their need to
their sole parents, and one (``_144986__clone_207``) was left 0.5 ps
short. The stage's own lines before and after read::

    figures before   latest 346.4  earliest 259.3  skew 87.1  mean 323.5  program 261.7..327.6  macros -90.7..-45.6  setup 23.3  slew 0  cap 0
    limits ceiling 346.4  skew floor 269.4  program 283.0..347.0
    figures after    latest 346.4  earliest 269.4  skew 77.0  mean 324.1  program 282.5..340.8  macros -76.4..-46.2  setup 23.3  slew 0  cap 0

The final stage's report at SS and FF (flow constraints) gave +23.3 ps of
setup and +2.0 ps of hold on clk_core, +38.7 and +5.6 ps on clk_fab, and
no negative slack. The make of the stages from detailed route to the GDS
took 2 h 24 min, with a peak of 39.2 GB.

The project's target scripts ran on the final database with its
extraction (``make targets``). Their figures are given in the next table
against run ``trim_closure`` (release 1.1).

============================  ==============  ==================  ==================
Target                        Limit           ``trim_closure``    this run
============================  ==============  ==================  ==================
clk_core insertion            350 ps          347.0 ps            346.4 ps
clk_core skew                 80 ps           77.2 ps             77.0 ps
clk_fab insertion, skew       350 ps, 80 ps   225.8, 60.0 ps      245.9, 78.6 ps
clk_llr insertion, skew       350 ps, 80 ps   202.2, 57.0 ps      200.8, 45.1 ps
Program-port registers        280 to 350 ps   283.4 to 343.9 ps   282.5 to 340.8 ps
Macro clock offsets           -80 to -40 ps   -76.5 to -57.4 ps   -76.4 to -46.2 ps
Offset table past the cap     none            0 of 30 rows        0 of 30 rows
Hold buffers                  under 10%       2.81%               2.78%
SLVT cells                    35% or less     1.90%               2.37%
============================  ==============  ==================  ==================

The summary of the target scripts reads::

    PASS   floorplan_outline  3 targets
    PASS   clock_insertion    9 targets
    PASS   clock_offsets      2 targets
    PASS   hold_share         2 targets
    PASS   slvt_share         2 targets

The clk_fab skew of 78.6 ps leaves 1.4 ps under its bar. The trim acts on
clk_core alone, and on release 1.1 the same tree gave 60.0 ps.

4 Sign-off and own checks
=========================

The sign-off run took 49 minutes. Its last lines read::

    PASS  faults       7 of 7 items passed, 346 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_page_cycles=7488 bench_window_cycles=72 bench_turnover_cycles=288 synth_cells=84324 die_area_um2=65102 core_area_um2=62907 cell_area_um2=13252 wire_length_um=9.6651e+05 power_mw=151.86 period_ns=1 setup_slack_ns=0.023263 hold_slack_ns=0.002019 timed_endpoints=70522 exceptions=17 excepted_endpoints=862 max_delays_ns=1
    SIGNOFF PASS hyalite_rmw: 30 passed; not applicable: frozen, antenna, levels, record

Its figures are given in the next table against the release run of
release 1.1.

==========================  ==================  ==================
Figure                      ``trim_closure``    this run
==========================  ==================  ==================
Setup at SS                 +22.6 ps            +23.3 ps
Hold at FF                  +2.3 ps             +2.0 ps
Clock slew at TT            47.4 ps             47.2 ps
Port skew clk_core at SS    17.7 ps             15.6 ps
IR drop VDD, VSS            1.82%, 2.97%        1.75%, 2.75%
Power at the workload       152.6 mW            151.9 mW
Cell area                   13,271.4 um2        13,252.1 um2
Wire                        992,033 um          966,508 um
Mutants, control mutants    96.7%, 90%          96.7%, 90%
==========================  ==================  ==================

The worst setup path runs from ``u_decoder.u_syndrome.fold_slot`` to a
syndrome bank register, and the worst hold from a minima register to a
lane register at FF in func mode. The mutant check's survivors are 9, 97
and 103. Survivor 103 inverts a bit of the reset value of the encoder's
codeword count, which the idle state sets again before any use.

The release run, ``signoff run signoff/hyalite_rmw.toml --release`` in a
clean clone of commit ab8f8a5 on the same build, took 52 minutes and ends::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hyalite_rmw: 31 passed; not applicable: frozen, antenna, levels

The own checks that ``make signoff`` runs after the sign-off command ran
one by one on the same build: ``make targets`` (section 3),
``make scan-enable-check`` (15,866 registers, none failing),
``make views-check`` (read-back passes in func and shift at SS, TT and FF),
``make offset-table`` (0 of 30 rows past the cap), the timed scan shift on
the final database with its SPEF (16 chains, 0 of 15,850 links failing,
230,486 wires annotated, none left out) and ``make xcheck``. Each passed.
The block picture ``full_pass_ninth.png`` was drawn by
``flow/block_image.py`` from the final database.

5 Not run or not checked
========================

``make signoff`` was not run
as one command, and the stage thread counts differ (12 to global route, 14
after), which the content stamps do not cover. The accuracy of the views
against the block (Integration Notes, section 4.3) was not measured on
this layout, nor was the count of VSS pins over 2.5%. The build is kept.
