.. ------------------------------------------------------------------------------
.. full_pass_fifth.rst
.. Fifth pass, from the floorplan, with four fixes at their causes
.. ------------------------------------------------------------------------------

=============================
Fifth Full Pass
=============================

1 Outcome
=========

The run ``full_pass_fifth`` took the netlist of run ``full_pass_fourth``
from the floorplan to GDS with the flow of commit d4b0598. Routing is
clean, and the sign-off run's IR drop and clock checks now pass, as does
the hold-buffer share (5.89%). Setup misses by 28.2 ps at SS on 165
endpoints (-225.6 ps on 135 in the fourth pass), hold by 6.3 ps at FF on one
endpoint, and 303 pins miss their slew limit, so the block is not signed
off. The picture ``full_pass_fifth.png`` beside this record is drawn from
the final database (``make picture``).

2 Changes from the fourth pass
==============================

The run ``full_pass_fifth`` started from the synthesised netlist of run
``full_pass_fourth`` (RTL of commit 911e378, synthesis unchanged) and ran
every stage from the floorplan with the flow of commit d4b0598. Each change
answers a cause read on the routed layout of the fourth pass.

==========================  ==================================================
Stage                       Change
==========================  ==================================================
Floorplan                   The 162 rows of the south-east corner east of
                            slot B's wall are removed (worst setup path)
Placement                   The 148 registers that drive ``prg`` outputs, and
                            the 184 buffers and inverters between, are moved
                            beside their pins (``prg_tuser`` outputs)
Clock tree                  Each clock mux and trunk buffer stands 6 um from
                            the core edge and every macro (VSS drop at the
                            ``clk_core`` root)
Clock tree                  The scan chains are stitched again after the
                            tree, cluster by cluster in falling arrival (hold
                            buffers on scan links)
Global route                A second setup repair and incremental route on
                            the routed nets (section 5)
==========================  ==================================================

3 Placement
===========

On the routed layout of the fourth pass the worst 90 setup paths ran from
the check macros through their read multiplexer, which placement had put
in the south-east corner at (273, 11) um. The read pins of the six check
macros lie at 2 to 44 um in the pin channels of the south wall, where no
row is, and the only free rows at that height were in that corner, which
no pin faces. With those rows gone the multiplexer of ``rd_out[27]`` stands
at (125, 54) um, above the wall between its macros and the minima registers
at (120, 128) um. The registers of ``prg_tuser[0]`` to ``[15]`` had stood at
(176 to 183, 190) um, about 140 um from their pins at (279, 103) um, and
``prg_tuser[9]`` missed its output budget by 150.0 ps on the routed layout.
All 148 output registers now stand beside their pins.

Placement ran on 14 threads in 16 minutes and met setup on placement
estimates (clk_core +1.3 ps, clk_fab +113.4 ps).

4 Clock tree
============

The clk_core root now stands at (270.9, 112.7) um, 4 um below the
merged-page macro's halo and between the M5 straps at x = 267.0 and
272.4 um, instead of (274.9, 116.4) um in the halo's row past the last
strap. The ``clk_fab`` and ``clk_llr`` roots moved by 4 um from their edges.

Before the repair each chain was stitched again by clock arrival. Placement
had ordered each chain by location in strips, so most links joined flops of
two leaf nets, and a link needs a hold cell once its capture flop is clocked
more than about 5 ps after its launch flop (SDFHx1 clock to QN is about
30 ps at FF, SI hold about 5 ps, uncertainty 10 ps and the repair margin
10 ps). On the fourth pass 63% of the hold-buffer area sat on scan links.
The re-stitch kept every chain's flops, first flop and last flop; each chain
now visits 44 to 166 clusters with 1 to 5 links to a later cluster, 44 in
all. The stage reported the next table (SS late arrivals, placement
estimates).

=====================================  ======================  ======================
Figure                                 Fourth pass (A)         Fifth pass
=====================================  ======================  ======================
clk_core min / max / mean (ps)         275.2 / 436.4 / 362.2   290.7 / 454.5 / 364.9
clk_core skew                          161.1 ps                163.9 ps
clk_fab / clk_llr skew                 42.5 / 20.1 ps          37.2 / 22.3 ps
Setup WNS after repair                 +2.7 ps                 +0.8 ps
Hold WNS at FF after repair            -44.4 ps                +7.8 ps (every clock)
Hold buffers (area share)              11,337 (8.37%)          6,555 (5.02%)
SLVT cells                             0.71%                   0.77%
Scan link wire (Manhattan)             55,280 um               49,870 um
=====================================  ======================  ======================

The re-stitch shortened the links in all (median 1.8 um), but 21 links are
now longer than 100 um, the longest 161 um (design review, section 6,
fault 2). The clock tree is otherwise the fourth pass's, and its late tail
and the program-port registers (354.1 to 379.2 ps late against the 280 to
350 ps window) are unchanged in kind.

5 Global route
==============

Global route ended with no overflow after 5 extra iterations (13 in the
fourth pass), at 20.67% usage and 1,121,458 um of wire (23.59% and
1,279,217 um). The setup repair started from -72.5 ps (1,017 endpoints, TNS
-34.0 ns) behind the ``u_syndrome.fold_slot`` select net, which fans out to
the syndrome banks through a BUFx10 with 60 loads, and ended at +3.1 ps
with 73 resized cells. Hold repair found 1,255 endpoints short at FF and
ended at its 10 ps margin. After the incremental route of the repaired
cells the first run of the stage read -51.8 ps (TNS -22.7 ns, 925
endpoints) on those paths, because the setup repair had timed the nets it
changed on placement estimates. The stage was run again with a second setup
repair and incremental route on the routed nets (commit d4b0598). That
repair needed 3 resized cells and one removed buffer, and the stage ended
as in the next table (flow constraints, SS setup, FF hold).

=============  ==========  ==========  ==========  ==========
Clock          Setup WNS   Setup TNS   Hold WNS    Hold TNS
=============  ==========  ==========  ==========  ==========
``clk_core``   +0.1 ps     0           -5.1 ps     -5.1 ps
``clk_fab``    +8.0 ps     0           +9.8 ps     0
``clk_llr``    +1,005.7    0           +10.8 ps    0
``clk_scan``   +1,249.1    0           -5.1 ps     -5.1 ps
=============  ==========  ==========  ==========  ==========

Hold buffers take 786.5 um2, 5.89% of the 13,358.5 um2 of standard cells
(10.19% in the fourth pass). Of that area 15% is on scan links (1,024
buffer chains), against 63% before. The congestion report is in the next
table.

=====  ============  ==========  =========
Layer  Resources     Demand      Usage
=====  ============  ==========  =========
M2     1,314,778     363,838     27.67%
M3     1,657,106     532,591     32.14%
M4     1,298,425     293,556     22.61%
M5     1,510,691     175,989     11.65%
M6     1,206,034     293,855     24.37%
M7     1,072,802     5,737       0.53%
Total  8,059,836     1,665,566   20.67%
=====  ============  ==========  =========

6 Detailed route
================

Detailed routing ran on 12 threads with nothing else heavy beside it. It
took 1 h 50 min (19 h 43 min of CPU) and 37.5 GB at its peak, and ended with
no violation. The passes went 36,407, 5,021 and then down to 2 and 0
violations in the guide and stubborn tiles passes (43,690 and 7,681 at the
start of the fourth pass). The routed wire is 958,322 um (M2 178,654,
M3 316,187, M4 195,083, M5 97,194, M6 167,788, M7 3,416) with 1,036,852
vias, against 1,093,612 um and 1,159,140 vias in the fourth pass.

7 Final stage and sign-off
==========================

The final stage took 3.3 minutes and the views and GDS 3.8 minutes more. On
the flow's extracted timing clk_core misses setup by 28.2 ps (TNS -1.05 ns)
and hold by 6.3 ps. The sign-off run (signoff 1.6d, 42.5 minutes,
beside the ECO run of section 8) ended::

    SIGNOFF FAIL hyalite_rmw (not signed off): 25 passed; failed: ir, clocks, record;
    open: slack, electrical, faults; not applicable: frozen, antenna, levels

The ir and clocks checks fail only because their pending rows had nothing
left to cover; both rows are now removed. record fails because setup, cell
area and wire length moved from the recorded figures of run
``full_pass_second``, and ``--record`` is run only on a passing run. The next
table compares the two last complete runs.

=========================  ==============================  ==============================
Check                      Fourth pass                     Fifth pass
=========================  ==============================  ==============================
Setup at SS                -225.6 ps, 135 endpoints,       -28.2 ps, 165 endpoints,
                           TNS -5.2 ns                     TNS -1.05 ns
Hold at FF (func, shift)   -2.3 ps, 4 endpoints; shift     -6.3 ps, 1 endpoint, both
                           SS -9.3 ps at scan_in[0]        modes
Slew, capacitance (SS)     1,262, 15                       303, 0 (worst 0.51 ns)
Port buffers               25 ports without a buffer       25 ports without a buffer
IR drop VDD / VSS          1.66% / 3.99%                   1.63% / 1.57%
Clocks (port skew, slew)   1 pin at 71.9 ps slew at TT     pass
Power                      151.25 mW                       149.69 mW
=========================  ==============================  ==============================

The setup misses are 160 endpoints behind the ``u_syndrome.fold_slot``
select net, the path that the second global-route repair had brought to
+0.1 ps, and one path from the Q macro ``u_q2`` (clocked 19.6 ps after the
register mean) to ``app_write_data[135]`` at -28.2 ps. The worst slew pins
are the SE inputs of cloned clock gates on the ``scan_en`` net. The project's
own checks gave the next table.

=========================  ==============================  ==============================
Check                      Fourth pass                     Fifth pass
=========================  ==============================  ==============================
clk_core insertion, skew   459.3 ps, 214.6 ps              444.5 ps, 220.0 ps
clk_fab, clk_llr skew      124.8 ps, 54.8 ps               134.4 ps, 66.9 ps
Program-port registers     297.4 to 414.7 ps               266.4 to 356.8 ps
Macro clock offsets        -65.3 to +66.9 ps               -63.0 to +61.0 ps
Offset table               27 of 30 rows past the cap      13 of 30 rows past the cap
Hold-buffer share          10.19% (FAIL)                   5.89% (PASS)
SLVT share                 0.82%                           0.80%
Timed scan shift           3 wires not annotated           pass, every wire annotated
Scan enable, views         pass                            pass
=========================  ==============================  ==============================

The latest clk_core register (``u_decoder.g_lane[29].u_lane.parity``,
444.5 ps late) hangs below ``clkbuf_4_0_0_core_clock``, a level-4 BUFx12 that
drives 113.6 fF with 121 ps of slew, so the leaf buffer after it takes
102.5 ps. That leaf-level wire is still the stage that misses the insertion
budget of specification section 7.4.

8 ECO stage
===========

``make eco`` ran on the routed layout with 4 threads and a 24 GB address
space cap, beside the sign-off run. Its repairs on the extracted parasitics
gave the next table.

==========  ===========  ===========  ====  ========  ========  ====  ====
(ps)        Setup WNS    Setup TNS    Ends  Hold WNS  Hold TNS  Ends  Slew
==========  ===========  ===========  ====  ========  ========  ====  ====
before      -28.2        -1,052.0     165   -6.3      -6.3      2     303
repaired    +2.0         0            0     +10.0     0         0     0
==========  ===========  ===========  ====  ========  ========  ====  ====

repair_design added 46 buffers and resized 8 cells, setup repair changed
the threshold voltage of 7 cells, and hold repair added 103 buffers; 350
nets were rerouted. The detailed route then ran out of memory
(``Error: out of memory``) 6 minutes into its first pass, after 29 minutes
in all, at a resident size of 24.6 GB. So the ECO still does not fit the
machine with room for a second run beside it, and the final stage reads
the routed database, not the ECO's.

9 Not run or not checked
========================

``make signoff`` was not run from a clean checkout, so no release was made.
The ECO's detailed route did not finish, so its repairs were not extracted
or signed off. The sign-off run's record check was not updated
(``--record``), because the run does not pass.
