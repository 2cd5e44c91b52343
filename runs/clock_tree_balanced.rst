.. ------------------------------------------------------------------------------
.. clock_tree_balanced.rst
.. Clock trees with cloned gates and balanced clusters
.. ------------------------------------------------------------------------------

===================================
Clock Trees with Balanced Clusters
===================================

1 Cause
=======

In run ``clock_tree_first`` the tree builder gave each clock gate a tree of
its own (the largest gates drive 1,152 registers over 110 x 70 um) and then
padded every other branch with balancing buffers to match the deepest one.
An ungated register of the decoder sat behind six balancing buffers and
seven tree levels, and the clk_core mean was 496 ps against the 350 ps cap.
In shift mode the three domain trees stood up to 190 ps apart, so the
crossing paths between domains missed hold by 192 ps under clk_scan.

2 Changes
=========

The clock tree stage (``flow/cts.tcl``) now works as follows.

1. Every gate with more than 24 registers is cloned, one copy for each group
   of registers cut by location. The copies share the original's clock,
   enable and scan_en nets.
2. The tree builder is given the three root nets only, so a gate is a sink
   like a register and drives its registers with no tree below it.
3. Each gate is moved up to the tree net whose arrival makes up for its own
   delay, within 30 um and two levels.
4. Each cluster (the registers of one leaf buffer or gate) whose mean is more
   than 12 ps from its domain's median gets delay buffers ahead of its
   driver, or a move one level up when the gain is less than twice its lag.
   Delay goes ahead of a driver only when it feeds nothing else.
5. The scan input of each clock mux is delayed until the three domains'
   mean arrivals under clk_scan are within 15 ps.
6. Each macro's own clock buffer is hung from the tree net that lands it
   nearest 40 ps ahead of the register mean, picked twice, the second time
   on the measured buffer delay.

Clock buffers are BUFx12 SLVT and every gate ICGx4 LVT. The RTL's gates are
RVT (the kit has simulation models for RVT only) and took 66 ps to their
registers.

3 Trials
========

Each trial built the trees on one placement and stopped before repair.
The figures of ``clk_core`` and the skew of ``clk_fab`` are listed in the
next table (SS, late, placement estimates, registers only).

============================================  ========  ========  ========  ========  =========
Trial                                         Mean      Min       Max       Skew      clk_fab
============================================  ========  ========  ========  ========  =========
cloned gates, stock tree (with repair) [1]    549.7     498.4     608.7     110.3     17.7
root nets only, gates moved, LVT              437.8     383.6     528.8     145.2     168.9
root nets only, gates moved, SLVT             397.2     330.7     475.7     145.0     159.5
clusters balanced, delay ahead of any driver  414.6     338.1     576.0     237.8     43.6
clusters balanced, leaf drivers only, LVT     429.6     367.7     531.6     164.0     33.8
clusters balanced, leaf drivers only, SLVT    391.7     309.2     478.6     169.4     43.4
============================================  ========  ========  ========  ========  =========

[1] On the placement of run ``clock_tree_first``; the others are on the
placement of commit a107e9a.

Delay placed ahead of an inner buffer shifted every branch below it, which
gave the 576 ps tail of the fourth trial. In the last trial 90% of the
clk_core registers lay between 366 and 435 ps. The 309 ps tail was a gate
that a move had taken two levels up, 80 ps past the median, which led to
the gain test of step 4.

4 Run of the flow
=================

The run ``full_pass_first`` built the trees with the gain test of step 4 on
the placement of commit a107e9a, then repaired setup at SS and hold at FF
(10 ps margin, capped at 5% of the instances). The figures after repair are
listed in the next table (SS, late, placement estimates).

=============  =====  =========  =========  =========  ==========  ===========
Clock          Sinks  Min (ps)   Max (ps)   Mean (ps)  Skew (ps)   Limit
=============  =====  =========  =========  =========  ==========  ===========
``clk_core``   13246  333.0      466.5      389.3      133.5       350 max, 80
``clk_fab``    1907   245.7      295.1      275.4      49.4        350 max, 80
``clk_llr``    716    228.1      254.7      236.3      26.6        350 max, 80
=============  =====  =========  =========  =========  ==========  ===========

Against run ``clock_tree_first`` the clk_core mean fell from 496 to 389 ps,
and in shift mode the three domains' means now stand within 9 ps (548, 540
and 540 ps). The clk_core insertion cap and skew are still missed. The
``prg_tdata`` flops are clocked at 389 to 400 ps, near the mean as sign-off
wants for port registers, and outside the plan's window of 280 to 350 ps.
The macro clock pins stand from 51 ps ahead to 45 ps behind the register
mean (28 of 29 pins ahead), where 40 ps ahead was planned. The staging macro
``u_loader.u_stage1`` is the one late pin.

Slack by clock after repair is listed in the next table (flow constraints,
which leave ``test_mode`` and ``scan_en`` free).

=============  ==========  ==========  ==========  ==============
Clock          Setup WNS   Setup TNS   Hold WNS    Hold TNS
=============  ==========  ==========  ==========  ==============
``clk_core``   -0.1 ps     -0.1 ps     -74.6 ps    -46,302 ps
``clk_fab``    +71.6 ps    0           -46.3 ps    -2,843 ps
``clk_llr``    +1,043.1    0           -19.4 ps    -1,349 ps
``clk_scan``   +1,352.7    0           -74.6 ps    -57,937 ps
=============  ==========  ==========  ==========  ==============

Hold repair stopped at its cap of 4,522 buffers. A count on this database
with the functional mode's case analysis gave 4,178 endpoints still short:
2,036 scan inputs and 546 data pins of clk_core, 938 macro inputs (mostly
``wd_in``), and the ports' first flops. With the shift mode's case analysis
86 endpoints were short, by 28.6 ps at worst. The scan inputs are timed in
the functional mode too, because OpenSTA does not apply the conditions of
the scan flops' hold arcs, so they need buffers whatever the mode. The
stage took 39 minutes on 8 threads, 20 of them in the report's sum of every
failing path, which the later stages no longer do.
