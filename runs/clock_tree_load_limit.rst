.. ------------------------------------------------------------------------------
.. clock_tree_load_limit.rst
.. Clock-tree tails of the fifth pass, two tree-stage changes
.. ------------------------------------------------------------------------------

=====================================
Clock Tree with a Load Limit
=====================================

1 Outcome
=========

The late and early tails of clk_core on the routed layout of run
``full_pass_fifth`` come from the flow's own moves of clock gates up the
tree, not from the tree builder. Two changes to the tree stage, run only to
the tree stage on the placement of that run, took clk_core skew from 163.8
to 66.8 ps and its latest register from 454.5 to 404.6 ps on placement
estimates. They were not routed and are not in the flow; the change is kept
as ``clock_tree_load_limit.patch`` beside this record. On their own they
will not meet the 350 ps cap or the 80 ps skew, and they make hold at two
macros' inputs worse at the tree stage.

2 Tails on the routed layout
============================

Each clk_core register's SS arrival was split into its stages on the routed
layout (flow constraints of the functional mode, extracted parasitics). The
typical path of the latest sink's shape arrives at 319.0 ps. The next table
gives the stages of that reference, of the latest and of the earliest sink.

=======================================  =========  ==============  ===============
Stage (ps, SS late)                      Reference  Latest (444.5)  Earliest (late)
=======================================  =========  ==============  ===============
Port, inverter and clock mux             36.3       36.3            36.3
Trunk BUFx24 and wire to the tree root   46.3       46.3            46.3
Levels 0 to 3                            121.3      126.0           124.6
Level-4 BUFx12 and its net               42.9       135.3           skipped
Leaf BUFx12 and its net                  33.3       51.4            skipped
Clock gate and its net                   38.8       49.6            52.8
Total                                    319.0      444.5           259.9
=======================================  =========  ==============  ===============

The level-4 net ``clkbuf_4_0_0_core_clock`` drives 58 loads with 154 ps of
slew, 43 of them clock gates that the step "clock gates moved up the tree"
had put there; straight after the tree build no BUFx12 clock net had more
than 18 loads. The step judges each move alone and sets no limit on the
receiving net, and it moved 245 gates. A second late tail (about 420 ps)
sits behind gates in series: two clones of ``u_bank_gate`` each drive 19
further gates, because the cloning counts a gate's clock pin (2.13 fF) like a
register's (0.46 fF). The earliest registers (224.6 ps with the early
derate) hang below a gate clone that was moved onto a level-3 net. The other
10,393 registers span 258.8 to 356.8 ps, and clk_fab's skew has the same
cause (upper nets with 56, 49 and 28 loads).

3 Changes
=========

Change 1 lets a gate move, and a late cluster's move in the cluster
balance, take a net only while it has fewer than 16 loads (about the tree
builder's own leaf fanout). Change 2 splits a gate's gate loads apart from
its registers, at most 5 to a copy, and splits gates that drive gates after
the gates below them. Each ran on 4 threads from the placement of run
``full_pass_fifth`` with the tree-stage script of commit 96c376d; the
baseline is that script unchanged, whose tree equals the fifth pass's. The
stage reported the next table (SS late, placement estimates).

===================================  =======================  =======================  =======================
Figure                               Baseline                 Change 1                 Changes 1 and 2
===================================  =======================  =======================  =======================
clk_core min / max / mean            290.7 / 454.5 / 364.9    333.2 / 454.5 / 357.5    337.8 / 404.6 / 356.6
clk_core skew                        163.8 ps                 121.3 ps                 66.8 ps
clk_fab / clk_llr skew               37.2 / 22.3 ps           34.9 / 30.9 ps           34.9 / 30.9 ps
Gate moves, balance buffers          245, 884                 88, 691                  96, 758
Most loads on a BUFx12 clock net     58                       18                       18
Hold buffers                         6,527                    6,081                    6,209
Setup WNS clk_core                   -4.8 ps                  -5.0 ps                  +2.6 ps
Hold WNS at FF                       -19.9 ps                 -32.9 ps                 -46.5 ps
===================================  =======================  =======================  =======================

The skew in the table is late against late; by the target's rule (latest
late against earliest early) changes 1 and 2 gave 112.3 ps. The worst hold
in every run is at the ``wd_in`` inputs of ``u_tracker.u_merged`` and
``u_app_a1``, whose clock feeds the macro hookup chooses later on the new
tree (``u_tracker.u_merged`` offset +98.3 ps against +69.3 ps). Hold repair
stopped at its 5% buffer cap (RSZ-0064) in every run, the baseline
included.

4 What remains
==============

About 82 ps of insertion is spent before the tree starts (port and mux,
trunk buffer, and the wire from the east-edge root), and the derates take
about 34 ps of the 80 ps skew between late and early at 350 ps. After the
changes a tail of gates in series remains near 400 ps. The change needs a
macro feed choice that keeps the macros early, and a hold check after
global route, before it can go into a full pass.

5 Not run
=========

Global route, detailed route and extraction were not run for either
change, so no routed figure of them exists. A third change (a load limit of
about 20, or moving the upper gate of a pair in series) was not run.
