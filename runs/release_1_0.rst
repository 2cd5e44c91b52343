.. ------------------------------------------------------------------------------
.. release_1_0.rst
.. Release 1.0 of the block
.. ------------------------------------------------------------------------------

=============================
Release 1.0
=============================

1 Release
=========

Release 1.0 of Hyalite-RMW is the layout of run ``release_1_0``. Its
verdict from ``signoff run signoff/hyalite_rmw.toml --release`` at commit
d465fea is::

    SIGNOFF PASS hyalite_rmw: 31 passed; not applicable: frozen, antenna,
    levels

The first release run, at commit de219b0, ended ``SIGNOFF FAIL`` with 30
checks passing and only ``record`` failing, because the record still held
the figures of run ``full_pass_second``. A run with ``--record`` on the
same build then wrote this layout's figures and passed, and the release
run after it passed every check (section 6). The block is still **not
signed off** under the requirements, for two reasons. The project's own
clock targets, which the sign-off command does not judge, fail (section 4),
and the build is not one ``make signoff`` from an empty build folder
(section 2).

=======================  =========================================================
Item                     Value
=======================  =========================================================
RTL                      commit 911e378 (frozen since)
Flow to detailed route   commit cb6b553, run ``full_pass_seventh`` (a clean
                         ``make signoff`` from an empty build folder)
Flow from the swap ECO   commit 94b0bd6 (``make signoff NUM_THREADS=8``)
Release run              commit de219b0, ``signoff run --release`` on the same
                         build, from a clone beside the project so that the lock
                         of the locked limits was compared
Outline                  die 279.072 x 233.280 um, core 274.752 x 228.960 um
Cells                    94,907 standard cells (fill, decap and taps left out),
                         23 macros
Views                    ``views/hyalite_rmw.lef`` and the Liberty at SS, TT and
                         FF, committed at de219b0 and equal to the built ones
                         (rebuilt check)
=======================  =========================================================

2 The run
=========

The run was made in three steps, in the order below.

1. ``full_pass_seventh``: ``make signoff NUM_THREADS=12`` of a clean clone
   of commit cb6b553, with an empty build folder, from synthesis to
   detailed route (3 h 32 min, 37.8 GB at the peak, 0 violations) and the
   final stage (Seventh Full Pass). A lost session stopped it in the views;
   resumed in the same folder, it reached its sign-off run (25 checks
   passing; slack open on three shift-mode hold misses of 0.9 to 3.8 ps).
2. ``release_1_0``: the build folder of step 1 was copied beside a clone of
   commit 94b0bd6, which adds the threshold swap ECO between detailed route
   and the final stage, and ``make signoff NUM_THREADS=8`` was run there.
   The make stamps follow the content of each stage's inputs, so the stages
   to detailed route were kept and every stage from the swap ECO on was run
   again: the swap ECO (4 cells, section 3), the final stage, the GDS, the
   views, the sign-off run, the targets, the scan enable check, the
   read-back of the views, the offset table, the timed scan shift and the
   four-state check. Its sign-off step was stopped after about 1 h 40 min, once
   slack and electrical had passed (slack failed only on the slack pending
   row, which nothing failed under any more), to give the release run the
   machine; every other step ran to its end.
3. The views of step 2 were committed (commit de219b0, with the slack
   pending row removed), and ``signoff run --release`` ran on the same
   build.

This is not one ``make signoff`` from an empty build folder from end to
end: the stages to detailed route come from the clean run of commit
cb6b553, and a clean run of commit 94b0bd6 would take another six hours
on this machine. The stages of cb6b553 and 94b0bd6 are the same up to
detailed route, byte for byte in their inputs, which is what the make
stamps compare.

3 Figures
=========

Each figure is from run ``release_1_0``: the sign-off ones from its
release run, the rest from its own checks. The README's table gives the
same figures.

===============================  ===========================  ==============================
Item                             Limit                        Result
===============================  ===========================  ==============================
Setup (sign-off, worst)          0 ps or better               +18.4 ps, clk_core at SS
Hold (sign-off, worst)           0 ps or better               +1.5 ps, a scan link at FF
Sign-off slack, electrical       pass                         36 of 36, 13 of 13
IR drop                          3% a rail                    VDD 1.63%, VSS 2.01% (estimate)
Power at the workload            none                         149.3 mW (estimate)
Coverage, mutants                90%, 85% (control 70%)       98.9% lines, 98.2% branches;
                                                              96.7% (control 90%)
Faults of the own checks         each fails once              7 of 7
clk_core insertion, skew         350 ps, 80 ps                389.5 ps, 114.1 ps (fail)
clk_fab, clk_llr                 350 ps, 80 ps                239.1 / 216.2 ps, skew 70.7 /
                                                              60.7 ps
Program-port registers           280 to 350 ps                267.2 to 351.4 ps (fail)
Macro clock offsets              -80 to -40 ps                -78.7 to +63.1 ps (fail)
Offset table                     within 350 ps                12 of 30 rows over (fail)
Hold-buffer share at FF          under 10%                    5.26% (7,038 buffers,
                                                              713.1 um2)
SLVT share                       35% or less                  0.81%
Floorplan outline                53%, 1.2:1                   53.04%, 1.20 (pass)
Scan enable                      every register               15,864 registers (pass)
Timed scan shift at FF           no mismatch, every wire      16 chains, 15,848 links, 0
                                                              mismatches; 234,230 wires,
                                                              none left out (pass)
Views read back                  every mode and corner        pass
Four-state check                 pass                         pass
Swap ECO                         no new route                 4 cells, 1 round, 8 min 36 s
===============================  ===========================  ==============================

The final report of the flow (flow constraints) read +18.4 ps setup on
clk_core and +1.4 ps hold on clk_scan, where run ``full_pass_seventh`` had
-2.0 ps before the swap ECO.

4 Pending rows
==============

Each open row of ``signoff/pending``, with its best figure and cause:

- ``clock_insertion``: clk_core insertion 389.5 ps and skew 114.1 ps;
  program-port registers 267.2 to 351.4 ps. The latest sinks are macro
  clock pins at the leaf level, fed through the cluster balance's delay
  cells. Three attempts are recorded (Third, Fourth and Seventh Full
  Pass); the sixth pass had 453.1 ps and 228.9 ps.
- ``clock_offsets``: macro offsets -78.7 to +63.1 ps against -80 to
  -40 ps. The hookup's feed search underrates the buffer and wire to the
  macro pin (record Macro Clock Feeds); that record's change put all 23
  inside at the tree stage but was not routed.
- ``offset_table``: 12 of 30 rows past the 350 ps cap, up to 389.5 ps, for
  the causes of the two rows above.


The rows ``hyalite_rmw:slack`` and ``hyalite_rmw:faults:*`` were removed
for this release: the swap ECO closed slack, and the planted clock faults
are now judged on the targets and rows that they touch.

5 Not run or not checked
========================

- The buffer-insertion ECO stage (``make eco``): its detailed route does
  not fit beside a second run (record ECO Memory); the swap ECO made it
  unnecessary on this layout.
- The clock changes of record Clock Branch Feeds and the macro feed pairs
  of record Macro Clock Feeds are in the flow since commit 90e100d but were
  run to global route only; this layout was built without them.
- The accuracy of the views against the block (Integration Notes,
  section 4.3) was measured on run ``full_pass_fourth`` and not again.
- The macros have a typical view only, so macro paths, power and IR drop
  are estimates.

6 Record and release runs
=========================

Both runs judged the build of run ``release_1_0`` from a clone beside the
project, so that the lock of the locked limits was compared, with 10 and 9
cores. The record run, at commit dadd096 with the record's pending row
taken out, took 1 h 36 min (12.7 GB at its peak) and ended::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hyalite_rmw: 30 passed; not applicable: frozen, antenna, levels, record

Its ``runs/signoff.csv`` was committed as d465fea. The release run at that
commit took 1 h 37 min (13.0 GB) and ended::

    PASS  faults       7 of 7 items passed, 547 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hyalite_rmw: 31 passed; not applicable: frozen, antenna, levels

The recorded figures moved from run ``full_pass_second`` as the next table
shows.

====================  ======================  ======================
Figure                ``full_pass_second``    ``release_1_0``
====================  ======================  ======================
Setup slack           -199.9 ps               +18.4 ps
Hold slack            -9.4 ps                 +1.5 ps
Cell area             14,021.5 um2            13,553.2 um2
Wire length           1,084,960 um            962,135 um
Power                 151.3 mW                149.3 mW
====================  ======================  ======================
