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

No ECO was run, so the six spacing violations and the timing misses stand.

5 Sign-off run
==============

``signoff run signoff/hyalite_rmw.toml -j 8`` was started on this layout and
stopped after 29 minutes, before it had finished, because the session's time
ran out. The checks that it finished are listed in the next table, in the
tool's words; the others (drc, routing, rtl, goals, faults, levels, record)
had not reported, so no verdict was given.

============  ======  =========================================================
Check         Result  Tool's figure
============  ======  =========================================================
lock          PASS    2 of 2 items
size          PASS    2 of 2 items
structure     PASS    7 of 7 items
bench         PASS    15 of 15 items
design        PASS    14 of 14 items
crossings     PASS    8 of 8 items
coverage      PASS    3 of 3 items
equiv         PASS    6 of 6 items (final netlist against synthesis)
mutants       OPEN    the listed tool row
lvs           PASS    7 of 7 items
placement     PASS    4 of 4 items
grid          PASS    7 of 7 items
power         PASS    6 of 6 items
parasitics    PASS    3 of 3 items
corners       PASS    11 of 11 items
electrical    FAIL    0 of 13 items; 2,058 slew misses at SS, worst 1.768 ns
slack         FAIL    28 of 36 items; setup func SS -64.9 ps, hold func FF -197.1 ps
ir            FAIL    0 of 2 items; VDD 6.56%, VSS 5.15% (limit 3%)
antenna       N/A     the kit has no antenna rules
macros        PASS    15 of 15 items
constrained   PASS    19 of 19 items
exceptions    PASS    3 of 3 items
sdc           PASS    23 of 23 items
gatesim       PASS    18 of 18 items (synthesised and final netlists)
clocks        FAIL    11 of 16 items; port skew 207 ps, clock slew 281 ps at TT
============  ======  =========================================================

The slack check's lines are::

    fail setup/func/SS: -0.064934 ns (at least 0), u_decoder.phase2[0][57]$_DFF_P_/QN to
         u_decoder.u_minima.g_word[6].bits[2]$_DFF_P_/D; 264 of 34891 endpoints miss, by 4.443 ns in all
    fail hold/func/FF: -0.19706 ns (at least 0), u_encoder.u_syndrome.g_rotator[0].u_rotator.rotation[0]$_DFF_P_/QN
         to u_encoder.u_stream.beat_last[0]$_SDFFE_PP0P_/SI; 2356 of 34844 endpoints miss, by 39.37 ns in all
    fail hold/shift/FF: -0.19707 ns (at least 0), ...; 2727 of 34900 endpoints miss, by 52.15 ns in all
    fail output_hold/shift/FF: -0.009651 ns (at least 0), cpl_tdata[10]$_DFF_P_/QN to cpl_tdata[10]

The clocks check's worst lines are::

    fail port_skew/func/SS/clk_core: 0.2071 ns (at most 0.05), u_encoder.queue_count[0]$_SDFF_PP0_/CLK
         at 0.5796, mean 0.3725; 266 of 283 port registers over
    fail slew/func/TT: 280.69 ps (at most 60), u_decoder.check_data[0][171]$_DFF_P_/CLK; 245 of 15869 pins over

The slew misses sit behind cloned gates whose registers are spread along a
line (``check_data`` over 185 um), which no tree below the gate now buffers.

Hold also misses at SS and TT (-160.6 and -184.7 ps). Sign-off times the scan
inputs in the functional mode too, as the flow does. The worst drop is at the
Q macro ``u_decoder.u_q2`` on the south edge (41.3 mV on VDD), with the 12
VDD and 13 VSS pin shapes on M9 as ideal sources. The supply stacks from M5
to M8 were cut to three rows of cuts for global route, which adds via
resistance, and the south row of macros is furthest from the mesh's pins;
which of the two sets the drop has not been measured.
