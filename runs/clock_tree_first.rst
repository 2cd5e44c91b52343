.. ------------------------------------------------------------------------------
.. clock_tree_first.rst
.. Clock trees, macro clocks and hold on the first placement
.. ------------------------------------------------------------------------------

=================================
Clock Tree of the First Placement
=================================

1 Outcome
=========

The trees were built on the timing-driven placement with a BUFx12 tree,
clock wires estimated on M5, and two corners loaded (SS for setup, FF for
hold, the macros' typical view in both). Setup is met at SS after repair.
Insertion and skew of ``clk_core`` are over the limits, and hold is not
closed, because hold repair was capped. The figures after repair are listed
in the next table (SS, late, wires on placement estimates).

=============  =====  =========  =========  =========  ==========  ===========
Clock          Sinks  Min (ps)   Max (ps)   Mean (ps)  Skew (ps)   Limit
=============  =====  =========  =========  =========  ==========  ===========
``clk_core``   13236  448.8      580.6      495.7      131.8       350 max, 80
``clk_fab``    1883   288.0      317.2      305.4      29.2        350 max, 80
``clk_llr``    715    241.5      258.5      252.0      17.0        350 max, 80
=============  =====  =========  =========  =========  ==========  ===========

The program port registers (``prg_*`` output flops and the ``prg_tready``
capture flops) are clocked at 414 to 581 ps, against the window of 280 to
350 ps. The macro clock pins stand 16 ps ahead to 97 ps behind the register
mean, where 40 ps ahead was planned.

Slack by clock is listed in the next table (flow constraints, SS setup, FF
hold with a 5 ps margin).

=============  ==========  ==========  ==========  ==============
Clock          Setup WNS   Setup TNS   Hold WNS    Hold TNS
=============  ==========  ==========  ==========  ==============
``clk_core``   +0.5 ps     0           -121.4 ps   -123,195 ps
``clk_fab``    +82.0 ps    0           -49.6 ps    -14,463 ps
``clk_llr``    +1,092.9    0           -42.8 ps    -3,364 ps
``clk_scan``   +1,371.9    0           -191.7 ps   -170,321 ps
=============  ==========  ==========  ==========  ==============

The stage inserted 4,520 hold buffers (329.5 um2, 2.5% of the standard-cell
area of 12,983 um2). Only 20 cells are SLVT. The run took 5.5 minutes on
8 threads.

2 Steps that changed the tree
=============================

Each row of the next table is one build of ``clk_core`` on the same
placement, measured the same way as section 1.

======================================  =========  =========  =========
Build                                   Mean (ps)  Max (ps)   Hold WNS
======================================  =========  =========  =========
stock tree, macros on leaf-input nets   597        908        -452.8 ps
clock muxes beside their pins           540        794        .
BUFx24 trunk driver, ICG cells at x4    496        589        .
macro buffers fed by target arrival     496        581        -121.4 ps
======================================  =========  =========  =========

Placement had left each ``clock_mux`` near the middle of its domain, so the
port's BUFx2 drove 140 um of wire (196 ps of slew at SS). Each mux is now
moved next to its functional clock pin, upsized to AO22x2 and followed by a
BUFx24 that drives the trunk to the tree root. Both cells must be locked,
because the tree builder moved the mux back to the middle of the three
``clk_scan`` sinks.

The tree builder balances the register tree against the tree of the clock
gates, and adds delay buffers to the shorter one. With ICGx1 cells the gates
drove the wire to their own tree root with 110 ps of slew at FF, and nine
delay buffers were added ahead of every ungated register. The gates are now
ICGx4 of the same threshold voltage, which removed about 90 ps. The register
tree still carries five delay buffers, and the deepest gated branch (a gate
and four buffer levels) sets the insertion.

The macro clock pins are taken off before the build. Hanging them on the
input nets of the nearest leaf buffers put up to 130 fF on level-5 nets,
with 982 ps of slew at the dirty-line macro and a hold miss of 453 ps. Each
macro now has its own BUFx12 at the clock pin, fed from the tree net whose
arrival gives the nearest estimate of 40 ps ahead. The feed wires from the
level-3 nets are long, so the macros came out late instead.

3 Hold
======

Hold repair found 9,439 endpoints at FF. Most of the misses are crossings
that meet only on ``clk_scan``, where the trees of the three domains stand
up to 240 ps apart (worst: ``u_loader.u_ready_sync.stage1``, -240 ps), and
scan shift paths between gated and ungated flops. An uncapped repair ran
for 12 minutes, inserted 9,900 buffers and still left -105 ns of TNS, so the
stage now stops at 5% of the instances::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4520 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

4 Not done
==========

The report step of the run stopped on ``all_fanin``, which this OpenROAD
lacks, after the database was written. It was fixed, and the figures above
were taken again from the written database by the same code. The clock
figures come from placement estimates. The port budgets were not
checked against the sign-off rule for port registers. Insertion, skew, the
program port window and the macro offset are all unmet. Functional crossings
timed on ``clk_scan`` need an exception in the flow constraints, or trees of
equal latency in the three domains, before hold can close at a reasonable
buffer count.
