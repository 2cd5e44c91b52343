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
balanced clock trees (Clock Trees with Balanced Clusters), global route
(Global Route after the Balanced Clock Trees), detailed routing, fill, extraction and GDS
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

``signoff run signoff/hyalite_rmw.toml -j 8 --record`` ran on this layout in
46 minutes (signoff 1.6d) and wrote its figures to the run table that the tool keeps in runs. A
first run was stopped after 29 minutes and is superseded by this one. The
tool's verdict was::

    SIGNOFF FAIL hyalite_rmw (not signed off): 21 passed; failed: rtl; open: mutants, routing, ir,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check is listed in the next table, in the tool's words. OPEN marks a
miss that has a row in the pending list.

============  ======  =========================================================
Check         Result  Tool's figure
============  ======  =========================================================
lock          PASS    2 of 2 items
size          PASS    2 of 2 items
structure     PASS    7 of 7 items
design        PASS    14 of 14 items
bench         PASS    15 of 15 items
crossings     PASS    8 of 8 items
equiv         PASS    6 of 6 items (final netlist against synthesis)
coverage      PASS    3 of 3 items
mutants       OPEN    0 of 1 items, the listed tool row
grid          PASS    7 of 7 items
placement     PASS    4 of 4 items
lvs           PASS    7 of 7 items (metal and vias traced to pins, no devices)
parasitics    PASS    3 of 3 items
electrical    OPEN    0 of 13 items; 2,058 slew misses at SS, worst 1.768 ns
slack         OPEN    28 of 36 items; setup func SS -64.9 ps, hold func FF -197.1 ps
corners       PASS    11 of 11 items
power         PASS    6 of 6 items; 150.74 mW
macros        PASS    15 of 15 items
ir            OPEN    0 of 2 items; VDD 6.56%, VSS 5.15% (limit 3%)
exceptions    PASS    3 of 3 items
constrained   PASS    19 of 19 items
clocks        OPEN    11 of 16 items; port skew 207 ps, clock slew 281 ps at TT
sdc           PASS    23 of 23 items
gatesim       PASS    18 of 18 items (synthesised and final netlists)
drc           PASS    3 of 3 items (135 of the die's 672 windows)
routing       OPEN    5 of 6 items; 6 M4 spacing violations at the macro pins
rtl           FAIL    4 of 6 items; 7,533 of 14,944 registers and 266 of 2,855 macro inputs not proved
goals         PASS    1 of 1 items
antenna       N/A     the kit has no antenna rules
levels        N/A     no hardened block below this one
frozen        N/A     the configuration freezes nothing
faults        N/A     no fault is listed
record        N/A     16 figures written, not compared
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

The routing and rtl lines are::

    fail rules/Metal_Spacing/M4: 6 in routing/violations.txt: inst:u_decoder.u_check_a0.u_macro and
         u_decoder.u_app_a0.read_data[0] at 18.868 44.184 um, ... and 3 more
    fail registers: 7533 of 14944 registers' next states differ from the RTL: u_decoder.check_address[0][0],
         u_decoder.check_address[0][10], ... and 7528 more
    fail macros: 266 of 2855 macro inputs differ from the RTL: u_ingress.u_dirty1.u_macro/ce_in, ...

Of the registers the rtl check did not prove, 1,234 differ (1,162 of them in
the decoder lanes), 6,299 found no partner and 10 were undecided. The
equivalence of the final netlist with the synthesised one and the gate
simulation of both passed. The cause is in synthesis: Yosys's memory pass
widened 13 register arrays (phase1, phase2, the syndrome banks and others)
before mapping them, so the flop named ``bank[1][254]`` holds the RTL's
``bank[7][62]``, and the check pairs registers by name. The RTL and the
synthesised netlist were simulated side by side (Verilator, workload,
failures and stalls tests) with 1,664 register and macro-input bits sampled
every cycle, mapped by the widening rule. Every bit matched once the
power-up contents had cleared, about 1,100 cycles after the first decode.
This is a simulation, not a proof. Synthesis now maps each array word by
word before generic synthesis, which brings back 950 of the 970 missing
names for 11 um2 of area.

The slew misses sit behind cloned gates whose registers are spread along a
line (``check_data`` over 185 um), which no tree below the gate buffers.
Hold also misses at SS and TT (-160.6 and -184.7 ps). Sign-off times the scan
inputs in the functional mode too, as the flow does. The worst drop is at the
Q macro ``u_decoder.u_q2`` on the south edge (41.3 mV on VDD), with the 12
VDD and 13 VSS pin shapes on M9 as ideal sources.

6 Causes found after the run
============================

The drop at the Q macros was reproduced with the grid alone. With only the
macros' power from the sign-off run (7 mW for each Q macro) on the grid
database, OpenROAD's analyze_power_grid gave 6.68% on VDD. The six Q macros
draw 42 mW within 80 um of the south wall, and their only way up to M8 was
the M5 to M8 stacks of three rows of cuts. The same model gave 3.04% with
M7 straps at 10.8 um, 2.57% at 5.4 um, 2.43% with M5 straps of half pitch
over each macro, and 1.67% with both.

The late branch of clk_core was traced on the extracted database. About
1,300 registers under leaf buffers 184 to 254 arrived 100 ps after the rest.
Their tree nets also fed macro clock buffers placed at the macro pins, whose
stubs ran up to 150 um (for example ``clknet_1_1_0_core_clock_regs`` to
``macro_clock_buffer_22``), and one branch net of three pins took 233 um of
wire and 137 ps. The clock slew misses were behind the cloned gates whose
registers spread over up to 185 um, and the slew misses on the gates' SE
and ENA pins came from loads that cloning added after placement repair.
