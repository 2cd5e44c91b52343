.. ------------------------------------------------------------------------------
.. floorplan_first_netlist.rst
.. Core size and macro walls from the first full netlist
.. ------------------------------------------------------------------------------

=====================================
Floorplan of the First Full Netlist
=====================================

1 Outcome
=========

The first synthesis of the complete RTL gives a core of 279.9 x 233.3 um,
about 6% wider and taller than the 265 x 220 um that the Specification,
section 8, estimated. The estimate assumed 9,500 um2 of standard cells. The
netlist holds 11,360 um2 at the slow corner, and 13,020 um2 once every flop is
counted as its scan flop, because the block has 16,854 flops (about 1,660 um2
of that is the scan mux). The walls, the Q row and the north macros all fit
this outline with margin, so the outline follows the netlist as the flow
computes it.

2 Sizing
========

The core is the area of the cells and macros over the starting utilization,
cut to 1.2:1. The height is rounded to a multiple of 2.16 um (eight rows and
45 M4 tracks), so that macros flush with the north edge sit on the track
grid, and the width to a multiple of the 0.054 um site. The figures are
listed in the next table.

======================================  ====================
Item                                    Value
======================================  ====================
standard cells, scan flops counted      13,022.9 um2
macros (11 + 6 + 6)                     21,348.1 um2
core at 53%                             64,851 um2
core, snapped                           279.936 x 233.280 um
utilization at floorplan                52.63%
lane field between the inner columns    124.81 um
space above the wall columns            23.28 um
======================================  ====================

3 Fit
=====

The floorplan script fails when a wall, the Q row or the north macros do not
fit. The widths are fixed by the macros, a 10 um pin channel where pins face
logic and 4 um (two halos) where two macros stand back to back. The limits
that the script checks are derived in the next table.

=============================================  ======================================  ==========
Constraint                                     Derivation                              Minimum
=============================================  ======================================  ==========
core width                                     two walls of 64.16, channel 10,         263.2 um
                                               merged macro 16.72, lane field 108.16
lane field                                     Q row 6 x 8.36 + 3 x 10 + 2 x 4,        108.16 um
                                               a 10 um channel each side
core height                                    wall 126, channel 10, north macro 84    220.0 um
=============================================  ======================================  ==========

Note that a netlist below about 9,430 um2 of scan-ready cells shrinks the
core under 220 um and stops the floorplan with a message that names the gap.
A partial netlist of 8,230 um2 (a bring-up stand-in, not the project RTL)
stopped there, which is the intended behaviour.

4 Observations
==============

The netlist has 93,956 cells, 1.8 times the planned 52,000. Most of the excess
is structural. 16,854 flops each need an inverter on QN, because DFFHQx4 is
barred (it has no scan twin), and there are 13,436 INVx1 and 6,137 BUFx2 in
total. The RTL owners should know that the decoder holds 11,004 of the flops.

Eight clock gates inferred by Yosys ended with their enable tied high after
logic mapping (the app_address registers of ldpc_decoder among them).
OpenSTA passes no edge through such a gate, so 160 flops had no clock. The
scan swap removes these gates and puts their flops back on the gate's input
clock.

5 Project check
===============

The floorplan check was run on a copy of the placed database in which
``u_decoder.u_q2`` was moved 5.4 um east and ``prg_tvalid`` was moved to the
north edge. It stopped with exit status 1 and these lines::

    CHECK FLOORPLAN FAIL
      orientation: u_decoder.u_q2.u_macro faces its pins east onto 4.60 um, a channel of 10 um wanted
      orientation: u_decoder.u_q3.u_macro faces its pins west onto 4.60 um, a channel of 10 um wanted
      pins: prg_tvalid is on the north edge, east wanted

The unchanged database passes.
