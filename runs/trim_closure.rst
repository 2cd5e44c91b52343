.. ------------------------------------------------------------------------------
.. trim_closure.rst
.. Clock trim with parent steps, and the sign-off of its layout
.. ------------------------------------------------------------------------------

=============================
Trim Closure
=============================

1 Outcome
=========

The run ``trim_closure`` continues the build of run ``full_pass_eighth``
(record Eighth Full Pass) at commit 5a60a24 from the swap stage, the first
stage whose inputs changed, with ``make views`` and ``NUM_THREADS=14``. The
routed layout is that of the eighth pass. Since commit a4df769 the clock
trim keeps a register's clock slew under 75 ps at SS rather than 60 ps, and
a cell with no step left hands the rest of its need to a clock cell that
drives it alone (Specification, section 7.4; Hyalite-RMW Design Review,
section 10).

Every project target passes on the final database for the first time. The
clk_core skew fell from 80.5 to 77.2 ps and the earliest program-port
register rose from 279.4 to 283.4 ps, with the insertion still 347.0 ps and
the macros at -76.5 to -57.4 ps. The release run of the sign-off command
on this build, at commit c5afda9, ended ``SIGNOFF PASS`` with 31 checks
passing, and every own check of ``make signoff`` passed on the same build.
This layout is release 1.1 of the block.

2 Clock trim
============

The trim made 263 steps, nine more than in the eighth pass. The four gates
that its 60 ps guard had held took their step, and the five program-port
gates, already at RVT, went on at their feed buffers, each of which drives
that gate alone. The stage's own lines read::

    figures before   latest 347.0  earliest 258.4  skew 88.6  mean 323.1  program 261.3..336.8  macros -94.5..-55.6  setup 23.0  slew 0  cap 0
    limits ceiling 347.0  skew floor 270.0  program 283.0..347.0
    parent _145338__clone_160 ICGx4_ASAP7_75t_R  3.6 ps still needed, no slower flavour; its sole parent clock_early_feed_143, 47.8 ps slew at _145338__clone_160/CLK
    trim clock_early_feed_143 BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_L  need 3.6 -> 0.0 ps
    trim u_tracker.g_entry[0].u_entry.u_header_gate.u_icg_clone_757 ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_R  need 3.2 -> 0.0 ps
    figures after    latest 347.0  earliest 269.8  skew 77.2  mean 324.9  program 283.4..343.9  macros -76.5..-57.4  setup 28.1  slew 0  cap 0

The steps are given in the next table.

====================  ===============  =====================  ==========
Cell                  Step             ``full_pass_eighth``   this run
====================  ===============  =====================  ==========
ICGx4 (clock gate)    SLVT to LVT      179                    182
ICGx4                 LVT to RVT       40                     41
BUFx12 (leaf, feed)   SLVT to LVT      24                     29
BUFx12                LVT to RVT       4                      4
BUFx24 (macro pin)    SLVT to LVT      6                      6
BUFx24                LVT to RVT       1                      1
====================  ===============  =====================  ==========

The slew at the clock pins of the final database was read at TT and at SS
in sessions of one corner each. The worst register clock pin is under the
gate ``u_header_gate.u_icg_clone_757`` at RVT, with 70.6 ps at SS and
47.4 ps at TT. The worst clock-gate input is 62.5 ps at SS and 59.1 ps at
TT (``_145327__clone_84``, which the trim did not touch). No register,
macro or clock-gate clock pin is over 60 ps at TT. Thirteen buffer inputs
inside the tree are over 60 ps at TT (up to 94.7 ps at the input of
``macro_clock_buffer_19``, at the end of its feed wire), as in the tree
stage's own layout, since the trim changes no wire and no driver of them.

The hold rounds gave the figures of the eighth pass to the last digit: the
trim left shift-mode misses of -13.2 ps at SS and -4.2 ps at TT, mended by
the same five data-path swaps, and the last round read setup +22.6 ps at
SS in functional mode and hold +5.2 ps at FF (functional) and +3.6 ps
(shift). The swap stage took 13 minutes, of which the trim took 8.

3 Project targets
=================

The project's target scripts ran on the final database with its
extraction. Their figures are given in the next table.

============================  ==============  ====================  ==================
Target                        Limit           ``full_pass_eighth``  this run
============================  ==============  ====================  ==================
clk_core insertion            350 ps          347.0 ps              347.0 ps
clk_core skew                 80 ps           80.5 ps               77.2 ps
clk_fab insertion, skew       350 ps, 80 ps   225.8, 60.0 ps        225.8, 60.0 ps
clk_llr insertion, skew       350 ps, 80 ps   202.2, 57.0 ps        202.2, 57.0 ps
Program-port registers        280 to 350 ps   279.4 to 343.9 ps     283.4 to 343.9 ps
Macro clock offsets           -80 to -40 ps   -76.4 to -57.3 ps     -76.5 to -57.4 ps
Offset table past the cap     none            0 of 30 rows          0 of 30 rows
Hold buffers                  under 10%       2.81%                 2.81%
SLVT cells                    35% or less     1.91%                 1.90%
============================  ==============  ====================  ==================

The summary of the target scripts reads::

    PASS   floorplan_outline  3 targets
    PASS   clock_insertion    9 targets
    PASS   clock_offsets      2 targets
    PASS   hold_share         2 targets
    PASS   slvt_share         2 targets
    targets: 5 passed, 0 failed or in error

The earliest program-port register lies 41.4 ps under the clk_core mean of
324.8 ps, inside the 50 ps port-skew bar of the sign-off (Hyalite-RMW
Design Review, section 10, fault 3).

4 Sign-off
==========

The views of this run were committed (commit 2821780), and the sign-off
command then judged the build from the clone ``/work/s13`` twice, as for
release 1.0. The ``--record`` run at commit 2821780 took 62 minutes and
ended::

    FAIL  faults       6 of 7 items passed, 516 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hyalite_rmw (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

The planted fault ``wide_hold_buffers`` upsized every hold buffer to
BUFx12f. With 2.81% of hold buffers that gives about 7.2%, inside the 10%
budget, so it was no longer a bad input::

    fail wide_hold_buffers | the command exited with 0 and did not print 'hold_buffer_share'

It was replaced by ``extra_hold_buffers``, which copies hold buffers beside
the originals until they take 20% of the cell area. On the final database
of this run the target then reads 20.00% and fails, with
``hold_instances_are_buffers`` still passing, and a run of faults alone
passed 7 of 7 (642 s). Its ``runs/signoff.csv`` was committed with the new
fault as c5afda9. The release run at that commit took 60 minutes and
ended::

    PASS  faults       7 of 7 items passed, 490 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hyalite_rmw: 31 passed; not applicable: frozen, antenna, levels

The sign-off figures moved from release 1.0 as the next table shows.

========================  ======================  ======================
Figure                    ``release_1_0``         ``trim_closure``
========================  ======================  ======================
Setup slack               +18.4 ps                +22.6 ps
Hold slack                +1.5 ps                 +2.3 ps
Cell area                 13,553.2 um2            13,271.4 um2
Wire length               962,135 um              992,033 um
Power                     149.3 mW                152.6 mW
IR drop, VDD / VSS        1.63% / 2.01%           1.82% / 2.97%
Clock slew at TT          54.2 ps                 47.4 ps
Port skew, clk_core       22.7 ps                 17.7 ps
========================  ======================  ======================

The worst setup path is ``fab_in_tuser`` to ``fab_in_tready`` (clk_fab,
SS) and the worst hold ``llr_tvalid`` to ``u_loader.buffered_valid`` in
shift mode at FF. The VSS drop of 2.97% sits at
``clkbuf_2_2_0_core_clock`` in the row at y = 130.68 um, in the channel
between the slot B wall and the dirty-line macros that no M5 strap crosses
from x = 180.6 to 229.2 um (Integration Notes, section 7). It meets the
3% bar with 0.03% to spare.

The own checks that ``make signoff`` runs after the sign-off command ran
on the same build in the same order, while the record run went on. Their
results are given in the next table.

=========================  ======  ==========================================
Check                      Result  Figures
=========================  ======  ==========================================
Target scripts             pass    5 of 5 (section 3)
Scan enable                pass    15,864 registers
Views read back            pass    func and shift at SS, TT and FF
Offset table               pass    0 of 30 rows past the cap
Timed scan shift at FF     pass    16 chains, 0 of 15,848 links failed, 230,778 wires annotated, none left out
Four-state simulation      pass    ``XCHECK PASS``
=========================  ======  ==========================================

5 Not run or not checked
========================

- The stages before the swap stage were not run again. Their inputs are
  unchanged since commit 7b09ec7 by their content stamps, but the stages
  to placement ran at commit cb6b553 and the tree to detailed route at
  14 threads, so a ``make signoff`` from an empty build folder at another
  thread count is not shown to give this layout. No such run was made.
- The trim judges slew at SS only. The TT figures above were read on the
  final database after the run, not by the stage.
- The accuracy of the views against the block (Integration Notes, section
  4.3) was measured on run ``full_pass_fourth`` and not again.
- The macros have a typical view only, so macro paths, power and IR drop
  are estimates.

The picture ``trim_closure.png`` was drawn by ``flow/block_image.py`` from
the final database of this run.
