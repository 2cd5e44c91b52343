.. ------------------------------------------------------------------------------
.. clock_branch_feeds.rst
.. Branch feeds for the late clock clusters
.. ------------------------------------------------------------------------------

=====================================
Clock Branch Feeds
=====================================

1 Outcome
=========

On the routed layout of run ``release_1_0`` the latest ``clk_core``
registers arrived at 373.2 ps, with 898 registers past the 350 ps cap in 73
clusters. The tree stage had already put those clusters 35 to 50 ps after
the median, and routing took every cluster about 30 ps earlier without
changing their order. The tree stage now feeds each late branch from an
earlier upper tree net, the clock gates are SLVT, and the macro feed pairs
of record Macro Clock Feeds are in the flow (commit 90e100d). On the
placement of run ``full_pass_seventh`` the latest register at the tree
stage fell from 405.4 to 376.0 ps and every macro stayed inside its range.
That is 4 ps over the bound that the specification now derives for the
routed cap, so the cap is not yet shown to be met. The change was run to
global route (section 5), where its own estimate of the clock arrivals rose
30 ps over the tree stage's, through a slower trunk and feed loads on the
upper nets, and gave no gain on the latest register. It was not
detail-routed.

2 Routed against tree stage
===========================

``clock_cluster_arrivals.tcl`` beside this record wrote the late arrival of
every register cluster at SS twice: on the tree-stage database of run
``full_pass_seventh`` with the stage's placement estimates, and on the
routed layout of run ``release_1_0`` with its SPEF.
``clock_cluster_compare.py`` compared them.

.. code-block:: text

    clk_core: 1087 clusters in common, 189 tree-stage and 189 routed rows not compared
    routed less tree, latest       1087  mean   -30.1  sd   6.2  min   -44.3  max    -8.2
      behind 0 gate(s)              353  mean   -32.6  sd   3.9  min   -43.3  max   -26.0
      behind 1 gate(s)              639  mean   -28.7  sd   7.0  min   -44.3  max    -8.2
      behind 2 gate(s)               95  mean   -30.0  sd   3.9  min   -37.2  max   -22.1
    correlation 0.883, slope 1.001

The rows not compared are the macro pins and the clk_fab and clk_llr
clusters. The routed order follows the estimate, so the late tail was built
at the tree stage. The latest routed clusters sat behind an LVT clock gate
of 40 to 50 ps whose clock pin the gate moves had left on a leaf net, either
under the program bank's gate copies or on leaf nets of up to 117 um:

.. code-block:: text

    373.2 371.3  8 _145334__clone_136/GCLK    ICGx4_ASAP7_75t_L  in 327.7
    373.2 372.2 18 u_decoder.u_gate_record.u_icg_clone_412/GCLK  in 328.4
    371.9 369.5  8 _145329__clone_98/GCLK     ICGx4_ASAP7_75t_L  in 327.2

The gate moves can only take a gate two nets up, within 30 um, and onto a
net with fewer than 16 loads, so these were left in place (Hyalite-RMW
Design Review, section 7, fault 5).

3 Change
========

A branch is a leaf buffer, or the topmost clock gate fed by a buffer. Any
branch whose latest register lands more than 10 ps after its domain's
median gets an SLVT BUFx12 of its own, placed beside the driver of an
earlier upper net of the same tree within 120 um, and picked to land the
latest register on the median in up to three rounds. The clock gates became
SLVT ICGx4. The section runs before the cluster balance, which then delays
the clusters left early. The macro feed pairs of record Macro Clock Feeds
follow unchanged.

4 Tree stage
============

Each variant ran the clock part of the tree stage (``clock_tree_only.sh``
beside this record, up to the scan re-stitch) on the placement of run
``full_pass_seventh``, with 3 or 4 threads, and measured the register
arrivals at SS on placement estimates. The next table gives the result.

===================  ========================================  ===========================  =====  ===================
Run                  Variant                                   clk_core min / max / median  p99    Past median + 20 ps
===================  ========================================  ===========================  =====  ===================
``ct_clock_base``    flow of commit d465fea                    337.0 / 405.4 / 353.6        397.3  1,001
``ct_late_first``    feeds after the balance, picks unguarded  321.0 / 427.4 / 358.6        412.9  645
``ct_late_guard``    picks only when 4 ps nearer, 20 loads     342.4 / 394.4 / 360.1        380.1  131
``ct_late_slvt``     SLVT gates, ceiling 8 ps, four rounds     327.6 / 385.6 / 356.7        370.2  34
``ct_late_chained``  feeds before the balance, any tree net    337.9 / 508.8 / 351.7        423.1  387
``ct_late_upper``    upper nets only (commit 90e100d)          335.2 / 376.0 / 352.4        370.3  56
``ct_late_capped``   four feeds a net, worse feeds taken out   331.8 / 381.4 / 352.7        377.1  388
===================  ========================================  ===========================  =====  ===================

The first variant fed 80 branches but took picks that landed later than
the branch had been: a gate at 353 ps went to a leaf net at 349 ps, since
the level-4 nets were at their load limit. ``ct_late_chained`` hung feeds on
leaf nets whose buffers were fed again in the next round, and one gate ended
four feeds deep at 508.8 ps. Its source nets are now upper nets only, which
drive no register. In ``ct_late_upper`` 249 branches were fed, and 131 were
still more than 8 ps off the median after the third round. Its macro offsets
were -68.2 to -40.9 ps at SS, all 23 macros inside -80 to -40 ps.

``ct_late_capped``  tried two fixes from the review of the changed plan
(Hyalite-RMW Design Review, section 8, faults 9 and 10) on top of commit
90e100d: at most four feeds on one net, and a last measurement that takes
out every feed whose branch ended later than before it was fed. It took
out 48 of 189 feeds and left the tail later (381.4 ps), and clk_llr spread
to 186.0 to 219.0 ps with 111 registers more than 20 ps after its median.
The flow keeps the rules of commit 90e100d.

The full tree stage of commit 90e100d on the same placement, 3 threads,
took 33 min 49 s at 2.8 GB. Its report, against run ``full_pass_seventh``
(12 threads), is given in the next table.

====================================  =====================  =====================
Figure                                full_pass_seventh      branch_feeds
====================================  =====================  =====================
clk_core min / max / mean (SS, est.)  337.0 / 405.4 / 356.2  335.1 / 376.0 / 352.5
clk_fab min / max / mean              212.4 / 246.5 / 222.0  206.0 / 232.5 / 215.9
clk_llr min / max / mean              189.8 / 219.1 / 209.1  181.8 / 210.7 / 202.7
Setup WNS / TNS clk_core              -3.6 / -9.2 ps         -8.6 / -30.5 ps
Hold WNS / TNS at FF                  -35.4 / -208.3 ps      +9.7 / 0.0 ps
Hold buffers                          6,341 (4.80%)          3,481 (2.70%)
SLVT cells                            745 (0.79%)            1,931 (2.12%)
====================================  =====================  =====================

5 Global route
==============

The tree-stage database of ``branch_feeds`` was taken through the flow's
global-route stage (5 threads, 38 min, 4.1 GB at its peak), against the
same stage of run ``full_pass_seventh`` and of record Macro Clock Feeds. The
next table gives the stage's report, with parasitics from the global route.

=======================================  ====================  ====================  ====================
Figure                                   full_pass_seventh     Macro Clock Feeds     branch_feeds
=======================================  ====================  ====================  ====================
Setup WNS clk_core / clk_fab             +21.9 / +21.7 ps      +21.0 / +22.5 ps      +20.0 / +21.2 ps
Hold WNS at FF, every clock              +10.0 ps              +10.0 ps              +10.0 ps
Hold buffers                             7,038 (5.26%)         3,585 (2.77%)         3,958 (3.04%)
Standard-cell area                       13,553.2 um2          13,222.6 um2          13,302.2 um2
Wire length (global route)               1,126,770 um          1,130,227 um          1,160,801 um
Overflow                                 0                     0                     0
=======================================  ====================  ====================  ====================

All three met setup and hold at their margins. The 249 branch feeds and
SLVT gates cost 30,574 um (2.7%) more wire than the macro feeds alone and
373 hold buffers, and the hold-buffer share stays near half of the flow's.
The clock arrivals were then measured on a global route of each stage's
database, made again with the stage's settings (``clock_cluster_arrivals.tcl``
with ``global_route``, 4 threads). The same measure on run
``full_pass_seventh`` against its routed layout (run ``release_1_0``) reads:

.. code-block:: text

    routed less tree, latest       1087  mean   -36.0  sd   5.8  min   -64.5  max   -25.3
    correlation 0.927, slope 0.802

so the global-route estimate predicts the routed order better than the
tree stage's. The next table gives the clk_core registers by that estimate.

=======================================  =====================  =====================
Figure                                   full_pass_seventh      branch_feeds
=======================================  =====================  =====================
clk_core min / max / mean, global route  338.0 / 435.0 / 362.5  362.5 / 434.3 / 382.2
Rise from the tree stage, mean (sd)      +5.9 (6.6) ps          +30.0 (6.1) ps
clk_core min / max / mean, routed        297.0 / 373.2 / 326.5  not routed
=======================================  =====================  =====================

By the global-route estimate the change gains nothing on the latest
register and puts the mean 19.7 ps later, so it is not shown to improve the
routed tree. Every cluster rose about 30 ps from the tree stage, ungated
ones too (+28.1 ps against +2.2 ps before). A chain of the register tree at
global route shows where:

.. code-block:: text

    full_pass_seventh
    u_clock_core_trunk12783   BUFx24_ASAP7_75t_SL  in  39.7 out  66.5  fo 2
    clkbuf_regs_0_            BUFx12_ASAP7_75t_SL  in  92.4 out 125.7  fo 1
    clkbuf_0_core_clock_regs  BUFx12_ASAP7_75t_SL  in 126.2 out 153.8  fo 2
    clkbuf_1_1_0_core_clock_regs                   in 158.0 out 186.0  fo 2
    branch_feeds
    u_clock_core_trunk12783   BUFx24_ASAP7_75t_SL  in  39.7 out  65.6  fo 2
    clkbuf_regs_0_            BUFx12_ASAP7_75t_SL  in 111.3 out 149.3  fo 1
    clkbuf_0_core_clock_regs  BUFx12_ASAP7_75t_SL  in 149.8 out 179.5  fo 4
    clkbuf_1_0_0_core_clock_regs                   in 184.3 out 216.4  fo 8

The 141 um trunk took 45.7 ps instead of 25.9 ps, and the upper nets
carried the feed buffers (four and eight loads where the builder left two).
The tree stage estimates every clock wire at M5 and places each feed buffer
beside its driver; once legalized and routed, the feeds add wire on the
upper nets, and the trunk, which shares M4 to M7 with 249 new spaced feed
nets, routed slower. The next change must hold the trunk and the upper
nets to their tree-stage delay (a fixed layer for the trunk, feeds only on
the lower upper levels, or a feed count a net) and be judged on the
global-route estimate rather than the tree stage's.

6 Open points
=============

The specification's bound for the routed cap is 372 ps at the tree stage on
average, and about 360 ps once the scatter of the routed shift is counted.
The stage reached 376.0 ps, and the global-route estimate (section 5) rose
30 ps above the tree stage's, against 6 ps before, so the change is not
shown to improve the routed tree and the bound itself holds only for a
tree stage without feeds. Detailed
routing, extraction and sign-off were not run with the change. The review of
the changed plan (Hyalite-RMW Design Review, section 8) found faults that
stay open, among them the slew of long feed wires at a gate's clock pin, the
FF offsets of long macro feeds, and more feeds on one net than its load
model counts.
