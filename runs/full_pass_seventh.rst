.. ------------------------------------------------------------------------------
.. full_pass_seventh.rst
.. Seventh pass: clean make signoff with the load limit on clock-tree moves
.. ------------------------------------------------------------------------------

=============================
Seventh Full Pass
=============================

1 Outcome
=========

The run ``full_pass_seventh`` is a ``make signoff`` from a clean checkout
of commit cb6b553 with an empty build folder (``NUM_THREADS=12``). It was
run twice. The first run, on an earlier machine, reached the hand-off views
and was lost with that machine before its sign-off run; its stage reports
were read while it ran, and its logs were lost. The second run started
again from an empty build folder on the present machine. It printed the
same figures as the first at placement, the tree stage, global route and
the first four passes of detailed routing (35,674, 4,934, 3,490 and 144
violations), to the last digit. The router's later passes then differed
(5, 3 and 3 violations in stubborn-tile passes before 0, against 3 and then
0), so the routed layouts of the two runs are not the same. Its detailed route took
3 h 32 min (peak 37.8 GB). Its ``make signoff``, resumed after a lost
session, ended ``SIGNOFF FAIL`` with 25 checks passing (section 4).

The tree stage took clk_core skew from 163.0 to 68.4 ps and global route
ended with setup and hold met at their margins. Both runs'
final reports read +18.4 ps of setup on clk_core and a hold miss of 2.0 ps
on clk_scan, with no slew or capacitance miss. The hold miss is
``u_ingress.u_owed.g_sync[2].u_read_pointer_sync.data_in`` to its
``stage1``, a synchronizer's first stage with both flops on the scan clock
in the flow's constraints; whether sign-off's shift mode times it the same
way was not seen.

2 Changes from the sixth pass
=============================

Each change answers a finding of run ``full_pass_sixth``.

==========================  ==================================================
Stage                       Change
==========================  ==================================================
Placement                   Inputs whose net meets a register D pin get a
                            port buffer (``rst_fab_n``, ``rst_llr_n``), and no
                            inner net keeps a port's name after buffering
                            (commit 6fc9ef4)
Final                       Any inner net that carries a port's name is
                            renamed before the netlist is written (commit
                            6fc9ef4)
Clock tree                  A tree net takes moved clock gates and late
                            clusters only while it has fewer than 16 loads,
                            and a gate that drives other gates has them
                            split five to a copy (commit cb6b553,
                            Hyalite-RMW Specification, section 7.4, and
                            record Clock Tree with a Load Limit)
==========================  ==================================================

3 Stages
========

The stages reported the next table (flow constraints, SS setup, FF hold).

===========  ==============  ==============  ====================================
Stage        Setup clk_core  Hold (FF)       Other
===========  ==============  ==============  ====================================
Placement    +0.7 ps         .               368 port buffers
Clock tree   -3.6 ps         -35.4 ps        clk_core 337.0 / 405.4 / 356.2 ps,
                                             skew 68.4 ps; clk_fab skew 34.1 ps;
                                             clk_llr skew 29.3 ps; hold buffers
                                             6,341 (4.80%)
Global rt.   +21.9 ps        +10.0 ps        hold buffers 7,038 (713.1 um2,
                                             5.26%), cell area 13,553.2 um2,
                                             wire 1,126,770 um (estimate)
Final        +18.4 ps        -2.0 ps         clk_fab +50.0 ps; TNS 0; hold
                                             clk_core +1.5 ps; no slew or
                                             capacitance miss in the flow's
                                             report
===========  ==============  ==============  ====================================

Against the sixth pass, the tree stage took clk_core skew from 163.0 to
68.4 ps and its latest register from 453.8 to 405.4 ps, and its earliest
from 290.8 to 337.0 ps; the hold buffers fell from 4.93% to 4.80% at the
tree stage and from 5.81% to 5.26% at global route. Detailed routing went
from 35,674 violations after its first pass to 4,934, 3,490, 144, 3 and 0
in 1 h 45 min on 12 threads on the first machine (peak 36.6 GB,
1,045,191 vias), and to 144, 5, 3, 3 and 0 in 3 h 32 min on the present one
(peak 37.8 GB, 1,045,191 vias, 962,134 um of wire).

4 Sign-off and own checks
=========================

On the second run's routed layout, beside its views, sign-off was first run
for slack and electrical alone (``signoff run --only
slack,electrical,clocks``, 13 min; the clocks check had not printed when
it was read)::

    FAIL  electrical   13 of 14 items passed, 794 s
            fail pending/*: nothing fails under the pending row
            hyalite_rmw:electrical: remove the row
    OPEN  slack        33 of 36 items passed, 798 s
            fail hold/shift/SS: -0.000949 ns ... data_in$_SDFFE_PP0P_/QN to
            ... u_read_pointer_sync.stage1$_DFF_P_/D
            fail hold/shift/TT: -0.003759 ns, llr_tvalid to
            u_loader.buffered_valid$_SDFFE_PP0P_/D
            fail hold/shift/FF: -0.003008 ns, llr_tvalid to
            u_loader.buffered_valid$_SDFFE_PP0P_/D

The second run's ``make signoff`` was then resumed in its own build folder
(the make stamps follow content, so only the views that the lost session
had not finished were built) and reached its full sign-off run, with the
configuration and pending list of commit cb6b553 (1 h 18 min beside other
runs)::

    SIGNOFF FAIL hyalite_rmw (not signed off): 25 passed; failed:
    electrical, rebuilt; open: slack, faults, record; not applicable: lock,
    frozen, antenna, levels

Electrical failed only on its stale pending row (nothing fails under it),
and rebuilt because the committed views were the sixth pass's. Slack read
the three shift-mode hold misses above, to the same digits. The faults
slow_llr_branch and late_macro_clock could not be judged, since their
scripts failed on the clean copy, and record found its figures moved from
those recorded on run ``full_pass_second`` (setup +18.4 against -199.9 ps,
cell area 13,553 against 14,022 um2, wire 962,130 against 1,085,000 um). Every other check passed, among them equiv, structure and rtl
(which the sixth pass failed), mutants, drc, lvs, grid, ir, power, clocks
and gatesim. The sign-off figures: power 149.33 mW at the workload, setup
+18.4 ps, hold -3.8 ps, 70,492 timed endpoints.

The project's targets on this layout (``make targets``, SS, extracted)::

    PASS   floorplan_outline  3 targets
    FAIL   clock_insertion    4 of 9 failed: clk_core_insertion, clk_core_skew,
                              prg_latency_early, prg_latency_late
    FAIL   clock_offsets      1 of 2 failed: sram_macros_clk_core_offset
    PASS   hold_share         2 targets
    PASS   slvt_share         2 targets

clk_core ran from 217.7 to 389.5 ps (mean 326.5 ps, skew 114.1 ps, the
latest sink ``u_ingress.u_dirty1.u_macro/clk``), clk_fab to 239.1 ps (skew
70.7 ps) and clk_llr to 216.2 ps (skew 60.7 ps); the program-port registers
spanned 267.2 to 351.4 ps, the macro offsets -78.7 to +63.1 ps, the hold
buffers 5.26% of cell area and SLVT 0.81% of cells. Against the sixth
pass, routed clk_core insertion fell from 453.1 to 389.5 ps and its skew
from 228.9 to 114.1 ps. At the tree stage the latest sink read 405.4 ps
on placement estimates; routed and extracted, it reads 15.9 ps earlier,
while the earliest fell from 337.0 to 217.7 ps, which is what widened the
skew from 68.4 to 114.1 ps. The
scan enable check passed on all 15,864 registers.

5 Not run or not checked
========================

The hold misses of section 4 were mended by the threshold swap ECO (record
Threshold Swap ECO), and the release run continues this build from that
stage (Release 1.0). The block picture, ``make port-timing`` and the offset
table of this layout are those of the release run, whose clock tree is the
same. The macro feed change of record Macro Clock Feeds ran beside the
second run to global route on its placement. The buffer-insertion ECO stage
was not run.
