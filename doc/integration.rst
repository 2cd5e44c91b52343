.. ------------------------------------------------------------------------------
.. integration.rst
.. Outline, pins, clocks and limits for chip integration
.. ------------------------------------------------------------------------------

==============================
Hyalite-RMW Integration Notes
==============================

1 The block
===========

Hyalite-RMW is the read-modify-write page merger of the flash controller,
hardened as one ASAP7 block with 23 SRAM macros and a 1.0 GHz core clock.
The controller places it four times, one instance for each group of four
NAND channels (Hyalite-RMW Specification, section 1). The open items
are listed in section 8.

Figures are from run ``full_pass_ninth`` (release 1.2 of the block) unless
a row says otherwise.
That run took the RTL of commit 358812c from synthesis to the final
database and the views in one build folder, with the flow of release 1.1
(record Ninth Full Pass). The hand-off views (LEF abstract, Liberty at SS,
TT and FF, and constraints for each mode and corner) were built from the
same layout, and the LEF and Liberty views are committed in ``views/``.

1.1 Outline
-----------

The outline is frozen with the RTL and is given in the next table.

=========  ===========  ============  ============
Outline    Width (um)   Height (um)   Area (um2)
=========  ===========  ============  ============
Die        279.072      233.280       65,101.9
Core       274.752      228.960       62,907.2
=========  ===========  ============  ============

The core sits 2.16 um inside the die on every side. The abstract obstructs
the whole outline on M1 to M9, so no top-level wire may cross the block.
Signal pins are on M4 and M5 only, and no signal of the block is routed
above M7.

1.2 Supply pins
---------------

The supply pins are listed in the next table. Every shape is 1.6 um wide,
and k counts the shapes from the west or south.

=====  =====  ======  ==========  =================================  ========================
Net    Layer  Shapes  Direction   Centres (um)                       Extent (um)
=====  =====  ======  ==========  =================================  ========================
VDD    M9     12      vertical    x = 18.36 + 21.6k, k = 0 to 11     y = 2.151 to 231.129
VSS    M9     13      vertical    x = 7.56 + 21.6k, k = 0 to 12      y = 2.151 to 231.129
VDD    M8     10      horizontal  y = 15.36 + 21.6k, k = 0 to 9      x = 5.688 to 276.232
VSS    M8     11      horizontal  y = 4.56 + 21.6k, k = 0 to 10      x = 3.488 to 274.032
=====  =====  ======  ==========  =================================  ========================

The layout itself pins only the M9 stripes, and the IR analysis of section
7 feeds the grid there. The abstract also offers the M8 straps as pin
shapes (the straps at y = 144.96 and 134.16 um start at x = 2.592 and
2.4 um).

1.3 Placement and orientation
-----------------------------

The specification places four instances but gives no orientation for them.
The block allows the four orientations in the next table, which shows the
edge that each interface faces.

===========  ===================  ===================  ===================  ===================
Placement    North                West                 East                 South
===========  ===================  ===================  ===================  ===================
R0           fabric, completions  LLR stream           program, clk_core    scan and test
MY           fabric, completions  program, clk_core    LLR stream           scan and test
MX           scan and test        LLR stream           program, clk_core    fabric, completions
R180         scan and test        program, clk_core    LLR stream           fabric, completions
===========  ===================  ===================  ===================  ===================

MY keeps the fabric edge north and swaps the NAND read path and the
channel sequencer between west and east. MX and R180 turn the fabric pins
to the south. R90 and R270 are not allowed, because they would put the M4
pins on edges along which M4 runs. The abstract carries no SYMMETRY
statement, so the top must allow a mirrored orientation in its own set-up.

Every signal pin lies on the kit's M4 or M5 track grid when the block origin
is a multiple of 0.048 um. The outline is a whole number of 0.048 um tracks
in both directions, so a mirrored pin lands half a pitch off the grid. Under
MY the origin's x must therefore be 0.024 um off the 0.048 um grid, under MX
the origin's y, and under R180 both. Mirroring also moves the supply stripes
off their R0 positions (under MY the VDD stripes fall at x = 1.512 + 21.6k
um), so the top's grid is aligned to each instance separately.

2 Pin map
=========

Every signal pin is a shape 0.024 um wide and 0.084 um deep at the die
edge, and the pins stand on a 0.096 um step (every second track).
Positions are pin centres in block coordinates, along x on the north and
south edges and along y on the east and west edges. The bits of a bus are not in index order along the edge,
so the top must take each bit's position from the abstract. The abstract and
the layout agree on all 554 signal pins.

The north edge (y = 233.280 um) carries the fabric stream and the
completions on M5, as the next table lists.

========================  =====  =====  ============================================
Pins                      Dir    Layer  Span (um)
========================  =====  =====  ============================================
``fab_in_tdata[255:0]``   in     M5     123.468 to 139.212 (165 bits) and
                                        142.668 to 151.788 (91 bits)
``fab_in_tuser``          in     M5     151.500
``fab_in_tlast``          in     M5     151.308
``fab_in_tvalid``         in     M5     151.596
``fab_in_tready``         out    M5     151.404
``cpl_tdata[31:0]``       out    M5     139.500 to 142.476
``cpl_tvalid``            out    M5     139.308
``cpl_tready``            in     M5     139.404
``clk_fab``               in     M5     142.572
``rst_fab_n``             in     M5     151.692
========================  =====  =====  ============================================

The west edge (x = 0) carries the LLR stream on M4, as the next table lists.

========================  =====  =====  ============================================
Pins                      Dir    Layer  Span (um)
========================  =====  =====  ============================================
``llr_tdata[47:0]``       in     M4     130.572 to 135.084
``llr_tuser[18:0]``       in     M4     128.652 to 130.284 (18 bits), 135.468 (bit 9)
``llr_tlast``             in     M4     130.476
``llr_tvalid``            in     M4     135.276
``llr_tready``            out    M4     130.380
``clk_llr``               in     M4     135.180
``rst_llr_n``             in     M4     135.372
========================  =====  =====  ============================================

The east edge (x = 279.072 um) carries the program port and the core clock
and reset on M4, as the next table lists.

========================  =====  =====  ============================================
Pins                      Dir    Layer  Span (um)
========================  =====  =====  ============================================
``prg_tdata[127:0]``      out    M4     102.252 to 116.556
``prg_tuser[17:0]``       out    M4     102.540 to 104.172
``prg_tlast``             out    M4     104.364
``prg_tvalid``            out    M4     102.444
``prg_tready``            in     M4     104.268
``clk_core``              in     M4     116.652 (0.048 um deep, at mid-height)
``rst_core_n``            in     M4     102.348
========================  =====  =====  ============================================

The south edge (y = 0) carries the scan and test pins on M5, as the next
table lists.

========================  =====  =====  ============================================
Pins                      Dir    Layer  Span (um)
========================  =====  =====  ============================================
``scan_in[15:0]``         in     M5     2.028 to 20.172 (bits 0 and 10 at 2.028 and
                                        2.124, the others from 18.924)
``scan_out[15:0]``        out    M5     139.596 to 141.228
``scan_en``               in     M5     140.460
``test_mode``             in     M5     140.172
``clk_scan``              in     M5     141.324
========================  =====  =====  ============================================

3 Clocks
========

3.1 Clock ports
---------------

The clock ports are listed in the next table with the uncertainty that the
constraints carry. The three functional clocks are asynchronous to one
another and meet only inside the block, through its own FIFOs and
synchronizers, so the top needs no timing between them. While
``test_mode`` is high, ``clk_scan`` drives every domain through its clock
mux (Hyalite-RMW Specification, section 7.1).

=============  =====  ========  =================  =================
Clock          Edge   Period    Setup margin (ps)  Hold margin (ps)
=============  =====  ========  =================  =================
``clk_core``   east   1.0 ns    30                 10
``clk_fab``    north  1.25 ns   30                 10
``clk_llr``    west   2.5 ns    60                 10
``clk_scan``   south  10 ns     100                10
=============  =====  ========  =================  =================

3.2 Latency
-----------

The insertion delay behind each clock port is given in the next table.
Minimum and maximum are the internal clock latencies of the Liberty views
(the rising ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each
clock pin), which ``make views-check`` reads back into a top that
instantiates the block; they carry no derates and assume an ideal edge at
the port. The mean is the sign-off's mean arrival over the port registers
of the domain.

=============  ========  ========  ========  ========  ========  ========
Clock          SS min    SS mean   SS max    FF min    FF mean   FF max
=============  ========  ========  ========  ========  ========  ========
``clk_core``   216.2     302.0     318.1     151.3     199.3     215.5
``clk_fab``    168.8     194.1     227.5     107.2     122.7     137.9
``clk_llr``    154.0     179.6     181.9     101.8     114.2     116.8
``clk_scan``   293.2     400.9     435.0     204.3     259.5     269.8
=============  ========  ========  ========  ========  ========  ========

All values are in ps. The top must treat each clock pin of the block as a
sink with the mean as its insertion delay, so that the port registers
inside line up with the top's own registers on the same interface. The
views' constraints give the port delays against the clock at the block pin
and add the early and late arrival of the reference register, which the
next table lists in ps (read from the minimum and maximum input delays of
the stand-alone constraints, less the budgets of section 4.1).

=============  ========  ========  ========  ========
Clock          SS early  SS late   FF early  FF late
=============  ========  ========  ========  ========
``clk_core``   279.2     324.8     185.0     213.6
``clk_fab``    178.1     210.2     113.6     131.9
``clk_llr``    165.6     193.7     106.0     122.3
``clk_scan``   372.4     428.5     242.8     276.5
=============  ========  ========  ========  ========

The project's own target measures ``clk_core`` at SS with the derates of
the constraints, over registers and macros, and finds 217.3 ps to
346.4 ps with a late mean of 324.0 ps.

3.3 Program-port registers
--------------------------

The registers of the program port must be clocked between 280 ps and
350 ps at SS, to match the sequencer's tree (Hyalite-RMW Specification,
section 7.4). The measured range is given in the next table, from the
project's clock insertion target with the early and late derates.

=====================  =========  =============  ============  ======
Registers              Count      Earliest (ps)  Latest (ps)   Result
=====================  =========  =============  ============  ======
Program outputs        148        282.5          340.8         pass
Behind ``prg_tready``  267        283.6          340.8         pass
=====================  =========  =============  ============  ======

The earliest (``prg_tuser[7]``) lies 2.5 ps above the lower bound and the
latest (``prg_tdata[65]``) 9.2 ps under the upper bound.

3.4 Skew bars
-------------

The skew and slew bars are listed in the next table. Port skew is the
distance of a port register from its domain's mean at SS, with a bar of 5%
of the period, as sign-off measures it. Domain skew and insertion are the
project's targets at SS.

=======================  =============  ==========  =============  ======
Bar                      Clock          Limit (ps)  Measured (ps)  Result
=======================  =============  ==========  =============  ======
Port skew                ``clk_core``   50          15.6           pass
Port skew                ``clk_fab``    62.5        33.8           pass
Port skew                ``clk_llr``    125         10.0           pass
Port skew                ``clk_scan``   500         55.2           pass
Domain skew              ``clk_core``   80          77.0           pass
Domain skew              ``clk_fab``    80          78.6           pass
Domain skew              ``clk_llr``    80          45.1           pass
Insertion                ``clk_core``   350         346.4          pass
Insertion                ``clk_fab``    350         245.9          pass
Insertion                ``clk_llr``    350         200.8          pass
Clock slew at TT         all            60          47.2           pass
=======================  =============  ==========  =============  ======

All 283 port registers of ``clk_core`` stand within 16 ps of the mean. The
latest ``clk_core`` sink is the register
``u_decoder.u_minima.g_word[14].bits[54]``, and the 23 macros are clocked
46.2 to 76.4 ps ahead of the mean (Clock Offset Table).

4 Port timing
=============

4.1 Constraints
---------------

Every input is driven by a BUFx2 (``BUFx2_ASAP7_75t_R``) and every output
carries 10 fF. Cell and net delays are derated by 0.95 early and 1.05 late,
and the macros by 0.90 and 1.10, because their Liberty is typical only.
Every timing figure that includes a macro arc is therefore an estimate.

The port delays of the functional mode (func) are listed in the next
table. A delay is the time taken outside the block, measured from the clock
edge at the reference register of section 3.2.

=======================  ====================================  ============  ========  ========
Interface                Ports                                 Clock         Max (ps)  Min (ps)
=======================  ====================================  ============  ========  ========
Fabric stream in         ``fab_in_tdata``, ``fab_in_tuser``,   ``clk_fab``   690       0
                         ``fab_in_tlast``, ``fab_in_tvalid``
Completion ready in      ``cpl_tready``                        ``clk_fab``   690       0
Fabric ready out         ``fab_in_tready``                     ``clk_fab``   690       0
Completions out          ``cpl_tdata``, ``cpl_tvalid``         ``clk_fab``   690       0
LLR stream in            ``llr_tdata``, ``llr_tuser``,         ``clk_llr``   1,100     0
                         ``llr_tlast``, ``llr_tvalid``
LLR ready out            ``llr_tready``                        ``clk_llr``   1,100     0
Program out              ``prg_tdata``, ``prg_tuser``,         ``clk_core``  400       0
                         ``prg_tlast``, ``prg_tvalid``
Program ready in         ``prg_tready``                        ``clk_core``  400       0
=======================  ====================================  ============  ========  ========

In scan shift mode (shift) every functional input and output, ``scan_in``
and ``scan_out`` carry 4,000 ps (max) and 0 (min) against ``clk_scan``. The
tester stops the functional clocks in shift mode. In func mode the scan
clock and the chain inputs are held low. ``test_mode`` and ``scan_en`` are
held by case analysis in both modes (low in func, high in shift).

Each reset pin has an input delay of 0 against its own clock and a maximum
delay of 1,000 ps, without clock latency, to its synchronizers in every
domain, so that the copies of a pin reach their domains within one core
period. Reset pins have no hold check.

4.2 Slack
---------

The worst slack of each interface on the final layout, timed as in
sign-off (``make port-timing PORT_RUN=full_pass_ninth``,
``scripts/integration/port_slack.tcl`` and ``port_table.py``), is given in
the next table for func mode. Values are in ps. The port named is the
worst for setup, followed by the worst for hold at FF where the two
differ.

======================  =========  =========  =========  =========  =========================================
Interface               Setup SS   Setup FF   Hold SS    Hold FF    Worst port
======================  =========  =========  =========  =========  =========================================
Fabric stream in        40.3       275.5      53.9       22.2       ``fab_in_tdata[7]``, ``fab_in_tdata[89]``
Completion ready in     150.9      331.8      102.7      47.9       ``cpl_tready``
Fabric ready out        347.3      438.7      151.6      71.6       ``fab_in_tready``
Completions out         361.0      449.3      100.6      46.7       ``cpl_tvalid``, ``cpl_tdata[17]``
LLR stream in           1,082.6    1,194.8    73.4       29.4       ``llr_tvalid``, ``llr_tuser[8]``
LLR ready out           1,151.9    1,241.3    149.9      76.2       ``llr_tready``
Program out             309.4      444.8      103.7      50.4       ``prg_tlast``, ``prg_tdata[35]``
Program ready in        35.9       227.9      124.0      72.4       ``prg_tready``
Resets (maximum delay)  417.2      644.4      none       none       ``rst_core_n``
======================  =========  =========  =========  =========  =========================================

The worst slack of each group in shift mode is given in the next table, in
ps, with the ports named in the same way.

======================  =========  =========  =========  =========  =================================
Ports                   Setup SS   Setup FF   Hold SS    Hold FF    Worst port
======================  =========  =========  =========  =========  =================================
Functional inputs       5,351.5    5,561.8    7.1        8.2        ``prg_tready``, ``fab_in_tvalid``
Functional outputs      5,641.7    5,773.5    148.1      59.2       ``prg_tlast``, ``cpl_tvalid``
``scan_in``             5,556.3    5,680.3    60.2       24.6       ``scan_in[9]``, ``scan_in[2]``
``scan_out``            5,581.9    5,725.2    121.4      64.2       ``scan_out[3]``, ``scan_out[1]``
Resets (maximum delay)  313.5      581.5      none       none       ``rst_core_n``
======================  =========  =========  =========  =========  =================================

Every port slack is positive at both corners. The smallest is the hold of
the functional inputs in shift mode, 7.1 ps at SS (``prg_tready``) and
8.2 ps at FF (``fab_in_tvalid``). The top should not count on more hold
margin at those pins than this.

4.3 Accuracy of the views
-------------------------

Timed through the Liberty views, the ports read more optimistic than the
block itself. The next table gives the largest amount, in ps, by which the
slack of a data port read through the views exceeds its slack in the block.
It was measured on the views and layout of run ``full_pass_fourth`` and
was not measured again on release 1.0 or 1.1, whose views come from the
same writer scripts.

=====  ======  ===========  ===========  =====================
Mode   Corner  Setup        Hold         Worst hold port
=====  ======  ===========  ===========  =====================
func   SS      39.1         76.7         ``prg_tdata[82]``
func   TT      28.4         54.8         ``prg_tdata[82]``
func   FF      25.2         42.8         ``prg_tdata[82]``
shift  SS      86.4         70.8         ``prg_tdata[82]``
shift  TT      46.8         51.7         ``prg_tdata[82]``
shift  FF      31.2         41.1         ``scan_in[9]``
=====  ======  ===========  ===========  =====================

The top must keep this margin at the ports of each corner, about 43 ps of
hold at FF in func mode, or time the block flat. The maximum delay of the
reset pins is not represented in the Liberty model, so the top's timing
through the views does not check it. The block meets it with the slack of
section 4.2.

5 Resets
========

All reset pins are active low and asynchronous to every clock
(Hyalite-RMW Interface, section 1). ``rst_core_n`` and ``rst_fab_n`` each
reset the whole request state, and ``rst_llr_n`` alone resets the LLR
domain and both sides of the LLR FIFO (Hyalite-RMW Interface, section 9.1).
The pins and their effects are listed in the next table.

=================  =====  ========================================  ==================
Pin                Edge   Ports closed                              Domains reset
=================  =====  ========================================  ==================
``rst_core_n``     east   ``fab_in``, ``cpl``, ``llr``, ``prg``     core, fabric, LLR
``rst_fab_n``      north  ``fab_in``, ``cpl``, ``llr``, ``prg``     core, fabric, LLR
``rst_llr_n``      west   ``llr``                                   LLR
=================  =====  ========================================  ==================

A pin must stay low for at least 10 ns, with every clock running. Once a
reset has been seen, the block completes its sequence even if the pin rises
early. The sequence takes at most 40 ns from the falling edge to the last
port closing and the logic being reset, and ports open again within 37.5 ns
of the pin rising (Hyalite-RMW Interface, section 9.3). Each port closes within
four cycles of its own clock (Hyalite-RMW Interface, section 9.2), and
``llr_tready`` is the last, within 10 ns (Hyalite-RMW Specification,
section 7.2).

The internal reset of each domain follows the fall of a pin by the times in
the next table (Hyalite-RMW Specification, section 7.2).

=========  ================================  ===========================
Domain     Pins that reset it                Reset asserted after fall
=========  ================================  ===========================
core       ``rst_core_n``, ``rst_fab_n``     15 ns or less
fabric     ``rst_core_n``, ``rst_fab_n``     16.25 ns or less
LLR        all three                         12.5 ns or less
=========  ================================  ===========================

The neighbours must follow the resets as the Interface states in section
9.1. After ``rst_core_n`` or ``rst_fab_n`` the fabric sends again every
request that had no completion, and the NAND read path starts no page of a
request accepted before the reset. After ``rst_llr_n`` alone the NAND read
path sends again, from codeword 0, every page that it had begun and not
finished when the pin fell, and every page of which any beat was accepted
from 100 ns before the pin fell until ``llr_tready`` closed. The sequencer
discards a program stream that a reset cut off without ``prg_tlast``.

6 Test
======

Every flop is on one of 16 scan chains, and each chain stays in one clock
domain (Hyalite-RMW Specification, section 7.3). Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The chains are listed in the next table.

=========  =============  ===============================  ===============
Domain     Clock          Chains                           Flops a chain
=========  =============  ===============================  ===============
LLR        ``clk_llr``    0                                716
fabric     ``clk_fab``    3, 5                             954, 953
core       ``clk_core``   1, 2, 4, 6, 7, 8, 10 to 15       1,019
core       ``clk_core``   9                                1,015
=========  =============  ===============================  ===============

The chains hold 15,866 flops. The longest chain takes 1,019 shift cycles,
10.19 us at 100 MHz. The kit's scan flop has only an inverted output, so the
data is inverted at every stage, and every chain of odd length (all but
chains 0 and 3) returns it complemented. Each ``scan_out`` is gated by
``scan_en`` and stays low in func mode.

The test pins are used as follows. ``test_mode`` is static and, when high,
selects ``clk_scan`` at the root of every domain. ``scan_en`` enables shift
in every scan flop and opens every clock gate. Because ``scan_en`` is held
by case analysis in both sign-off modes, its switching is not timed, and
the tester must let it settle before the next ``clk_scan`` edge.

The timed shift simulation of the routed netlist (FF delays,
``tests/scan/run_scan.sh`` with the final SPEF) shifts 64 bits through
every chain with no mismatch and all 15,850 scan links passing. The delay
table annotated 230,486 wires and 178,207 cell paths, with no cell missing
and no wire left out; 2,176 cell paths have no matching path in the
simulation models and are not simulated, and the macros' clock-to-output
delays have no path in the macros' models either. This was run on the
final database of run ``full_pass_ninth``.

7 Power and IR drop
===================

Power at the workload (func mode, SS at 0.63 V, 120.6 us) is given in the
next table, from the sign-off run of run ``full_pass_ninth``. The activity comes from a
simulation without cell delays, so glitch power is left out, and the macro
figures are estimates from their Liberty.

=========================  ===========
Group                      Power (mW)
=========================  ===========
Macros                     119.8
Clock network              12.6
Combinational cells        11.7
Sequential cells           7.8
Total                      151.9
=========================  ===========

Leakage is 4.4 mW of the total. An instance draws about 241 mA at 0.63 V,
and the four instances together about 608 mW. The clock network takes
2.9 mW more than on release 1.0 (9.7 mW), whose tree had no branch feeds,
macro feed pairs or SLVT clock gates. The share of each was not measured.

The static IR drop of the block on the layout of run ``full_pass_ninth`` is
given in the next table, with ideal supplies at the M9 pin stripes. The
drops rest on the power above and are estimates for the same reason. The
requirement is 3% a rail in all, and the drops of the block and the top
add, so the top is left 3% less the block's own drop.

=====  ==========  =========  ========================================  ==================
Rail   Drop (%)    Drop (mV)  Worst at                                  Left for the top
=====  ==========  =========  ========================================  ==================
VDD    1.75        11.0       ``macro_clock_buffer_8``                  1.25% (7.9 mV)
                              (69.28, 44.01 um)
VSS    2.75        17.3       ``clkbuf_2_2_0_core_clock``               0.25% (1.6 mV)
                              (207.14, 130.68 um)
=====  ==========  =========  ========================================  ==================

The VSS drop meets the block's 3% but leaves the top only 0.25% at that
spot. It lies in the row at y = 130.68 um between x = 190 and 220 um,
where release 1.0 had its worst VSS pin as well (2.01% at
``clkbuf_leaf_111_core_clock``, 4 um away). That row is in the 18.5 um
channel between the slot B wall (top edge at y = 128.64 um) and the
dirty-line macros (bottom edge at y = 147.12 um). The core's M5 straps
stand 5.4 um apart elsewhere, but none crosses the channel from x = 180.6
to 229.2 um, so the rows there reach the grid through their M1 and M2
rails over up to 24 um. The present tree puts a level-2 buffer of
``clk_core`` (``clkbuf_2_2_0_core_clock``) in that row. On release 1.1,
203 of the block's VSS pins lay over 2.5% and 550 over 2%, in this channel
and along y = 40 um under the Q macros; that count was not made again on
this run. The top must supply VSS there with at most 0.25% of drop of its
own, or M5 straps must be added in the channel, which needs a new grid and
route (section 8).

On run ``full_pass_fourth`` VSS dropped 3.99% at the ``clk_core`` trunk
buffer, which stood in the top row under the merged-page macro's halo past
the last M5 strap. The clock root now stands 6 um clear of the core edge
and of every macro (Hyalite-RMW Specification, section 7.4).

8 Known open items
==================

The release run of run ``full_pass_ninth`` (release 1.2, record Ninth
Full Pass) gives ``SIGNOFF PASS``, and the project's own targets pass on
the same layout. The following items remain for the top.

- VSS drop. The block drops 2.75% on VSS against 3% (section 7), so the
  top has 0.25% left in the row at y = 130.68 um, x = 190 to 220 um, where
  no M5 strap crosses the channel above the slot B wall. The tree of
  release 1.0 had 2.01% there.
- Margins. ``clk_core`` insertion is 346.4 ps against 350 ps, its skew
  77.0 ps against 80 ps, ``clk_fab`` skew 78.6 ps against 80 ps, and the
  earliest program-port register 282.5 ps against 280 ps. The clock trim
  that set the ``clk_core`` figures aims 3 ps inside each bar, and it does
  not act on ``clk_fab``.

The accuracy margins of section 4.3 were measured on an older layout. The
macros have a typical view only, so every figure that includes a macro arc
(macro paths, power and IR drop) is an estimate.
