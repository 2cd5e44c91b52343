.. ------------------------------------------------------------------------------
.. full_pass_first.rst
.. First pass of the block to GDS
.. ------------------------------------------------------------------------------

=============================
First Full Pass to GDS
=============================

1 Outcome
=========

The run ``full_pass_first`` took the placement of commit a107e9a through the
balanced clock trees (``clock_tree_balanced.rst``), global route
(``global_route_balanced.rst``), detailed routing, fill, extraction and GDS
with the flow of commit 84b2938 and the filler fix of the commit that adds
this record. It is the first routed full-size layout of the block. Setup,
hold and the electrical rules are not met, so the layout is not signed off.
The picture of the routed layout is ``full_pass_first.png`` (M3 to M7, north
up).

Detailed routing ran on 14 threads in 83 minutes (peak 40 GB). It went from
39,248 violations after the first pass to 6 after the eleventh, and those six
(metal spacing) stayed through the last of 64 passes. The routed wire is
1,100,878 um with 1,142,239 vias. Filler placement needed each threshold
voltage's filler, and the GDS merge wrote 121 cells with every cell's layout.

2 Timing
========

The final stage extracted the layout (OpenRCX, the kit's one set of rules
read at both corners) and timed it with the flow constraints. The results
are listed in the next table (SS setup, FF hold).

=============  ==========  ==========
Clock          Setup WNS   Hold WNS
=============  ==========  ==========
``clk_core``   -64.9 ps    -197.1 ps
``clk_fab``    -6.0 ps     -19.2 ps
``clk_llr``    +1,047.3    -9.6 ps
``clk_scan``   +1,323.5    -197.1 ps
=============  ==========  ==========

Setup TNS is -4.4 ns at SS and hold TNS -52.5 ns at FF. The worst setup path
runs from the decoder's phase 2 register ``phase2[0][57]`` into the minima of
word 6, and was at -66.8 ps after global route too, once the hold buffers
were in. The worst hold path is a scan link between encoder rotation flops.

3 Electrical rules
==================

The final report lists 2,066 slew and capacitance misses. Of these 810 are
``SE`` and 398 ``ENA`` pins of cloned clock gates, with slews up to 1.77 ns
against 320 ps. Cloning added loads to the enable and ``scan_en`` nets after
placement repair, and no later stage runs repair_design, so those nets were
never buffered again. The clock tree stage must repair them after cloning.

4 Not done
==========

The sign-off run on this layout is recorded in section 5, with the checks it
finished before the session's time ran out. No ECO was run, so the six
spacing violations and the timing misses stand.
