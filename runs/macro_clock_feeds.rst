.. ------------------------------------------------------------------------------
.. macro_clock_feeds.rst
.. Macro clock feeds: why the macros land late, and a fix
.. ------------------------------------------------------------------------------

=====================================
Macro Clock Feeds
=====================================

1 Outcome
=========

The macro clock hookup of the tree stage left 21 of the 23 macros outside
their range of -80 to -40 ps at SS (Hyalite-RMW Specification, section
7.4), most of
them late, and the late macros were the worst hold paths of the block. A
change to the hookup, kept as ``macro_clock_feeds.patch`` beside this
record, put all 23 inside the range at the tree stage, met hold at FF
without the 778 hold buffers that the macro inputs had taken, and halved
the hold buffers of the stage. It was run to the tree stage on the
placements of runs ``full_pass_sixth`` and ``full_pass_seventh``, and to
global route on the second. It was not detailed-routed and is not in the
flow of run ``full_pass_seventh``.

2 Cause
=======

The hookup takes its candidate feeds on the way up from the leaf buffer
nearest each macro, with a reach of 60 um, and hangs one BUFx12 beside the
chosen feed's driver. On the tree stage of the sixth pass's placement
(commit cb6b553) the register mean at the hookup was 356.1 ps, so the
target was 296.1 ps. The causes measured there were these.

* The list of leaf buffers is taken before the cluster balance, which then
  puts BUFx2 delay cells ahead of them. The walk starts on a delay cell's
  net, and the next driver up lies beyond the reach. For 12 macros that net
  was the only candidate, at 321.5 to 339.4 ps, already 25 to 43 ps after
  the target before any buffer.
* A macro clock pin loads 25 fF (50 fF on the q macros). The buffer and its
  20 to 87 um of wire took 46 to 112 ps, against the 55 ps that the first
  pick assumes, with up to 186 ps of slew at the pin.
* Two or three macro buffers on one delay cell made its output 5 to 13 ps
  later.

The register mean moved by 0.4 ps between the hookup and the end of the
stage, and no later step (shift balance, scan re-stitch, repairs) moved a
macro arrival by more than 0.1 ps.

3 Change
========

The candidates become every net that a tree BUFx12 drives within 200 um of
the clock pin. Each macro gets a BUFx12 beside the feed's driver, which
loads the tree net with 1.2 fF and no wire, and a BUFx24 at the clock pin,
which drives the heavy pin. The pair is modelled as 50 ps plus 0.45 ps per
um from the feed driver to the pin buffer, fitted on the trials. Up to five
rounds pick again against the register mean measured with the macros on,
and a macro within 10 ps of the target keeps its feed.

4 Tree stage
============

The next table gives the end of the tree stage on the placement of run
``full_pass_sixth`` (4 threads, SS late and FF, placement estimates).

=======================================  =====================  =====================
Figure                                   Flow of cb6b553        With the change
=======================================  =====================  =====================
Macro offsets at SS, min / max           -78.9 / +97.6 ps       -69.6 / -46.5 ps
Macros inside -80 to -40 ps              2 of 23                23 of 23
Macro offsets at FF, min / max           -34.7 / +74.1 ps       -32.0 / -7.1 ps
clk_core min / max / mean                337.0 / 405.2 / 356.5  340.8 / 411.0 / 360.9
Setup WNS clk_core                       -1.5 ps                +0.1 ps
Hold WNS at FF                           -45.4 ps               +10.0 ps
Worst hold at a macro input              -45.4 ps (u_merged)    +10.1 ps
Hold buffers                             6,489 (4.90%)          3,418 (2.66%)
Hold buffers on macro inputs             778                    2
=======================================  =====================  =====================

The base ended with ``[WARNING RSZ-0064] Unable to repair all hold checks
within margin``; the change ended without it. The 23 feed buffers on the
upper tree raised the clk_core mean by 4.4 ps and its latest register by
5.8 ps.

The change was run again on the placement of run ``full_pass_seventh``
(3 threads), against that run's own tree stage (12 threads). The macro
offsets of both were measured by ``macro_clock_offsets.tcl`` beside this
record, one corner a session, with the stage's placement estimates and the
functional clocks; the other figures are the stage's timing report. The
next table gives the result.

=======================================  =====================  =====================
Figure                                   Flow of cb6b553        With the change
=======================================  =====================  =====================
Macro offsets at SS, min / max           -78.7 / +79.6 ps       -74.3 / -50.2 ps
Macros inside -80 to -40 ps              2 of 23                23 of 23
Macro offsets at FF, min / max           -42.4 / +71.4 ps       -38.2 / -11.2 ps
clk_core min / max / mean                337.0 / 405.4 / 356.2  340.5 / 412.1 / 360.8
Setup WNS clk_core                       -3.6 ps                +3.0 ps
Hold WNS at FF                           -35.4 ps               +9.9 ps
Hold TNS at FF                           -208.3 ps              0.0 ps
Hold buffers                             6,341 (4.80%)          3,293 (2.57%)
=======================================  =====================  =====================

The latest macros of the flow (``u_ingress.u_dirty1`` at +79.6 ps,
``u_tracker.u_merged`` at +78.1 ps) are the same as on the sixth pass's
placement; with the change the latest is ``u_loader.u_stage0`` at -50.2 ps.
The 307 program-port registers moved from 330.8 to 375.3 ps to 337.5 to
382.1 ps, with 282 of them past the window's 350 ps in both.

5 Global route
==============

The tree-stage database of the change on the seventh pass's placement was
taken through the flow's global-route stage (3 threads, 51 min, 4.1 GB at
its peak), against the same stage of run ``full_pass_seventh``. The next
table gives the stage's report, with parasitics from the global route.

=======================================  ====================  ====================
Figure                                   Flow of cb6b553       With the change
=======================================  ====================  ====================
Setup WNS clk_core / clk_fab             +21.9 / +21.7 ps      +21.0 / +22.5 ps
Hold WNS at FF, every clock              +10.0 ps              +10.0 ps
Hold buffers                             7,038 (713.1 um2,     3,585 (365.9 um2,
                                         5.26%)                2.77%)
Standard-cell area                       13,553.2 um2          13,222.6 um2
Wire length (global route)               1,126,770 um          1,130,227 um
Overflow                                 0                     0
=======================================  ====================  ====================

Both met setup and hold at their margins, so the change costs no timing at
global route and halves the hold buffers, for 3,457 um (0.3%) more wire.
The macro offsets were not measured at this stage.

6 Risks and what was not run
============================

The links from the upper tree to the macros are 41 to 180 um, about
2,700 um in all, and cross regions where the macros block M1 to M4. The
smallest margins at the tree stage are 6.5 ps to -40 ps (``u_app_a1``) and
10.4 ps to -80 ps (``u_check_a2``). At FF the macros lead the registers by
7 to 32 ps rather than the 38 ps of the specification's scaling, because
the link wire does not speed up at FF. The delay model was fitted on one
placement. The specification's "a buffer of its own" would become a feed
buffer and a pin buffer. Detailed routing, extraction and sign-off were not
run with the change.
