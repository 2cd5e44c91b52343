.. ------------------------------------------------------------------------------
.. full_pass_second.rst
.. Second pass of the block to GDS
.. ------------------------------------------------------------------------------

=============================
Second Full Pass to GDS
=============================

1 Outcome
=========

The run ``full_pass_second`` took the netlist of commit 736a3d6 (RTL of
295e92c, arrays mapped word by word) from synthesis to GDS with the flow of
commit 96b0a4b, without the ECO stage (section 6). The layout is not signed
off, but routing is now clean, the Q macro row meets its drop limit, hold is
within 10 ps and the rtl check leaves 6 registers instead of 7,533. Setup is
worse than in the first pass (-199.9 ps against -64.9 ps), because of hold
buffers and late macro clocks. The next table compares the two sign-off
runs (signoff 1.6d).

=======================  ===============================  ===============================
Check                    First pass                       Second pass
=======================  ===============================  ===============================
routing                  6 M4 spacing violations          clean
rtl                      7,533 registers not proved       6 registers not proved
ir                       VDD 6.56%, VSS 5.15%             VDD within 3%, VSS 3.38%
slack, setup SS          -64.9 ps, 264 endpoints          -199.9 ps, 168 endpoints
slack, hold FF           -197.1 ps, 2,356 endpoints       -9.4 ps, 4 endpoints
slack, output hold       -9.7 ps                          -2.1 ps
electrical               2,058 slew misses, 1.768 ns      834 slew and 26 capacitance
                                                          misses, 0.868 ns
clocks, port skew        207 ps                           108 ps
clocks, slew at TT       281 ps, 245 pins                 100 ps, 1 pin
=======================  ===============================  ===============================

The other 21 checks pass, mutants stays open on its tool row, and antenna,
levels, frozen, faults and rebuilt do not apply. The verdict was::

    SIGNOFF FAIL hyalite_rmw (not signed off): 21 passed; failed: routing; open: mutants, rtl, ir,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

routing failed only because its pending row had nothing left to cover, and
the row has been removed.

The picture of the routed layout (M3 to M7, north up) is
``full_pass_second.png`` beside this record.

2 Changes from the first pass
=============================

Each change answers a cause found in the record First Full Pass to GDS,
section 6, or in its sign-off run. The next table lists them.

==========================  ==================================================
Stage                       Change
==========================  ==================================================
Synthesis                   Register arrays mapped word by word after
                            elaboration, so flops keep the RTL's word names
Floorplan                   APP macros 0.48 um above the check macros
Grid                        M7 straps at 5.4 um tied to M6 and M8, and M5
                            straps at 2.7 um over each macro
Clock tree                  Gate copies also split by a 30 um span, macro
                            clock buffers at their feed's driver within
                            60 um, repair_design after the tree, HB delay
                            cells allowed in hold repair
Global route                HB delay cells allowed in hold repair
ECO                         A new stage: repair on extracted parasitics,
                            incremental global route, detailed route in a
                            session of its own
Scan shift test             Timed with an FF SDF on a routed database
==========================  ==================================================

The synthesised netlist has 31,800.5 um2 of cells (31,789.4 before) and
15,876 flops (15,869). The outline is unchanged at 274.752 x 228.960 um, and
the starting utilization is 53.08%. Placement met setup (clk_core +1.2 ps).

3 Clock tree
============

The stage took 19 minutes on 6 threads. Its figures at SS, on placement
estimates, are given in the next table with those of the first pass.

=====================================  ===================  ===================
Figure                                 First pass           Second pass
=====================================  ===================  ===================
clk_core min / max / mean              333.0 / 466.5 /      351.3 / 440.6 /
                                       389.3 ps             373.9 ps
clk_core skew                          133.5 ps             89.3 ps
clk_fab skew                           49.4 ps              38.5 ps
clk_llr skew                           26.6 ps              31.2 ps
Gate copies                            622                  801
Macro offset range                     not kept             -41.8 to +83.7 ps
Setup WNS after repair                 -0.1 ps              -9.4 ps
Hold WNS / TNS at FF after repair      -74.6 ps / -46.3 ns  -41.6 ps / -0.76 ns
Hold buffers (area share)              4,522 (2.56%)        11,209 (8.26%)
=====================================  ===================  ===================

Hold repair chose HB4xp67, which gives 34 ps at FF against 13 ps for a
BUFx2, so it could cover the macro inputs' 50 ps. The macros still land up
to 84 ps after the register mean, because a feed is taken only within 60 um
of the macro, and the lower tree levels near a macro come late. The
program-port registers lie at 350 to 437 ps, above the plan's window.

4 Global route
==============

The stage took 38 minutes on 8 threads and left no overflow (23.25% of the
routing resources used). Setup repair on global-route parasitics took
clk_core from -198.3 ps to +0.7 ps. Hold repair then found 1,488 endpoints
short at FF (-158.6 ps, -23.4 ns in all) and closed every one. The stage
ended as the next table shows (flow constraints, SS setup, FF hold).

=============  ==========  ==========  ==========  ==========
Clock          Setup WNS   Setup TNS   Hold WNS    Hold TNS
=============  ==========  ==========  ==========  ==========
``clk_core``   -175.1 ps   -3,022 ps   +0.9 ps     0
``clk_fab``    +5.6 ps     0           +10.1 ps    0
``clk_llr``    +914.5 ps   0           +10.1 ps    0
``clk_scan``   +1,419.3    0           +0.9 ps     0
=============  ==========  ==========  ==========  ==========

Hold buffers hold 1,365 um2, 9.74% of the standard-cell area. The HB4 cell
that serves hold at FF takes 83 to 125 ps at SS, so each one added to a
path costs about three times its hold gain in setup. The worst setup path
starts at the check macro ``u_check_a0``, whose clock arrives 117 ps after
its capture flops, and runs into the minima of word 2 through two buffers
with about 300 ps of wire each after the incremental reroute.

5 Detailed route
================

Detailed routing on 14 threads took 47 minutes and 41.2 GB at its peak. The
router's violations fell from 38,221 after the first pass through the die to
5,898, 4,100, 170, 15, 9, 9 and 0. No violation is left. The six M4 spacing
violations of the first pass, at the top of the check macros, did not come
back now that the APP macros stand 0.48 um higher. The total wire length is
1,084,956 um.

6 ECO
=====

An ECO stage was written and tried on this routed database: extraction with
OpenRCX, repair on the extracted parasitics, incremental global route of the
touched nets, then detailed routing. Its repairs worked. Extracted timing
before them was -199.9 ps setup (TNS -4.9 ns) and -9.4 ps hold (TNS
-13.2 ps), as in the next lines of its log::

    eco before  setup   -199.9 ps  tns    -4916.4 ps  hold     -9.4 ps  tns      -13.2 ps
    [INFO RSZ-0038] Inserted 264 buffers in 504 nets.
    [INFO RSZ-0051] Resized 49 instances: 14 up, 0 up match, 0 down, 35 VT
    [INFO RSZ-0032] Inserted 129 hold buffers.
    eco nets to route: 1089, of which from the router's report: 0

repair_design fixed 504 slew misses with 264 buffers, setup repair then
reported +0.1 ps and hold repair +5.0 ps, on placement estimates for the
1,089 touched nets. The routing of those nets failed twice. In the same
session as the extraction (a trial on the first pass's layout), detailed
routing passed 45 GB a fifth of the way through its first pass and was
stopped by the kernel. Written out after the incremental global route and
routed in a session of its own, the database showed 1,668,439 violations
at 40% of the first pass, with 43 GB in use, and the run was stopped. Why
the router took the existing wires as conflicts there was not found. The stage was
therefore taken out of the flow, and the final stage starts from the
detailed route again. The last violations stand unrepaired.

7 Final timing and targets
==========================

The final stage extracted the layout with OpenRCX and timed it with the
flow constraints, with the same figures as sign-off: clk_core setup
-199.9 ps at SS (TNS -4.9 ns), clk_fab +34.1 ps, hold -9.4 ps at FF (TNS
-13.2 ps). The project's own targets on the routed database gave the next
figures.

======================  ==================  ===============  ======
Target                  Limit               Measured         Result
======================  ==================  ===============  ======
clk_core insertion      350 ps or less      520.4 ps         FAIL
clk_core skew           80 ps or less       200.8 ps         FAIL
clk_fab insertion       350 ps or less      288.9 ps         PASS
clk_fab skew            80 ps or less       90.1 ps          FAIL
clk_llr insertion       350 ps or less      250.8 ps         PASS
clk_llr skew            80 ps or less       70.8 ps          PASS
Program-port registers  280 to 350 ps       305.7 to 491.5   FAIL
Macro offset            -80 to 0 ps         -59.7 to +149.1  FAIL
Hold-buffer share       under 10%           9.74%            PASS
SLVT share              35% or less         1.09%            PASS
Outline                 53%, 1.2:1          pass             PASS
======================  ==================  ===============  ======

The timed scan shift (FF SDF, 4 threads, 351 s) shifted 64 bits through
each of the 16 chains with no mismatch, and none of the 15,860 links
failed. The run still fails, because 7 lines of the delay table (wires)
could not be annotated, and the test counts that as a failure.

8 Not done
==========

The ECO is open (section 6). The macro clocks are still placed by a feed
search that can leave a macro 149 ps late; the next change is a dedicated
branch with its own repeaters to each macro, which would also remove most
macro-input hold buffers and the setup lost to them. The port window, the
VSS drop at the trunk buffer and the six unproved registers of the rtl check
are listed in the pending rows.


