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
NAND channels (Hyalite-RMW Specification, section 1). The block is not
signed off, and the open items are listed in section 8.

Figures are from run ``release_1_0`` (release 1.0 of the block) unless a
row says otherwise. That run took the RTL of commit 911e378 through the
flow of commit cb6b553 to detailed route (run ``full_pass_seventh``) and
through the threshold swap ECO, the final stage and the views of commit
94b0bd6 (record Release 1.0). The hand-off views (LEF abstract, Liberty at
SS, TT and FF, and constraints for each mode and corner) were built from
the same layout, and the LEF and Liberty views are committed in
``views/``.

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
(rising edge), read back into a top that instantiates the block
(``make views-check``); they carry no derates and assume an ideal edge at
the port. The mean is the sign-off's mean arrival over the port registers
of the domain.

=============  ========  ========  ========  ========  ========  ========
Clock          SS min    SS mean   SS max    FF min    FF mean   FF max
=============  ========  ========  ========  ========  ========  ========
``clk_core``   217.6     303.9     360.1     155.2     202.9     256.5
``clk_fab``    169.2     194.9     220.2     106.2     120.9     135.1
``clk_llr``    153.4     188.0     196.2     101.9     119.3     130.6
``clk_scan``   299.6     398.8     444.5     213.7     263.7     316.6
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
``clk_core``   280.7     327.1     188.5     217.4
``clk_fab``    178.4     211.5     111.3     130.4
``clk_llr``    172.6     203.3     109.7     128.9
``clk_scan``   366.1     418.8     242.4     275.6
=============  ========  ========  ========  ========

The project's own target measures ``clk_core`` at SS with the derates of
the constraints, over registers and macros, and finds 217.7 ps to
389.5 ps with a late mean of 326.5 ps.

3.3 Program-port registers
--------------------------

The registers of the program port must be clocked between 280 ps and
350 ps at SS, to match the sequencer's tree (Hyalite-RMW Specification,
section 7.4). The measured range is given in the next table, from the
project's clock insertion target with the early and late derates.

=====================  =========  =============  ============  ======
Registers              Count      Earliest (ps)  Latest (ps)   Result
=====================  =========  =============  ============  ======
Program outputs        148        270.8          339.4         fail
Behind ``prg_tready``  267        267.2          351.4         fail
=====================  =========  =============  ============  ======

The earliest (``u_encoder.u_stream.beat_last[1]``) misses the lower bound
by 12.8 ps and the latest (``u_encoder.u_stream.beat_data[1][37]``) the
upper bound by 1.4 ps. Every register behind the program outputs lies
inside the window at its late arrival.

3.4 Skew bars
-------------

The skew and slew bars are listed in the next table. Port skew is the
distance of a port register from its domain's mean at SS, with a bar of 5%
of the period, as sign-off measures it. Domain skew and insertion are the
project's targets at SS.

=======================  =============  ==========  =============  ======
Bar                      Clock          Limit (ps)  Measured (ps)  Result
=======================  =============  ==========  =============  ======
Port skew                ``clk_core``   50          22.7           pass
Port skew                ``clk_fab``    62.5        12.1           pass
Port skew                ``clk_llr``    125         8.6            pass
Port skew                ``clk_scan``   500         29.0           pass
Domain skew              ``clk_core``   80          114.1          fail
Domain skew              ``clk_fab``    80          70.7           pass
Domain skew              ``clk_llr``    80          60.7           pass
Insertion                ``clk_core``   350         389.5          fail
Insertion                ``clk_fab``    350         239.1          pass
Insertion                ``clk_llr``    350         216.2          pass
Clock slew at TT         all            60          54.2           pass
=======================  =============  ==========  =============  ======

All 283 port registers of ``clk_core`` stand within 23 ps of the mean. The
latest ``clk_core`` sink is the clock pin of the dirty-line macro
``u_ingress.u_dirty1.u_macro``.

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
sign-off (``make port-timing PORT_RUN=release_1_0``,
``scripts/integration/port_slack.tcl`` and ``port_table.py``), is given in
the next table for func mode. Values are in ps. The port named is the
worst for setup, followed by the worst for hold at FF where the two
differ.

======================  =========  =========  =========  =========  ========================================
Interface               Setup SS   Setup FF   Hold SS    Hold FF    Worst port
======================  =========  =========  =========  =========  ========================================
Fabric stream in        50.6       281.6      42.4       16.6       ``fab_in_tdata[1]``, ``fab_in_tdata[5]``
Completion ready in     216.3      362.4      34.0       11.1       ``cpl_tready``
Fabric ready out        349.6      435.8      148.5      73.8       ``fab_in_tready``
Completions out         354.5      442.4      112.0      55.2       ``cpl_tdata[17]``, ``cpl_tdata[10]``
LLR stream in           1,088.7    1,208.4    74.4       23.3       ``llr_tdata[44]``, ``llr_tvalid``
LLR ready out           1,186.6    1,259.1    126.5      63.2       ``llr_tready``
Program out             376.5      466.5      105.9      53.2       ``prg_tlast``, ``prg_tuser[14]``
Program ready in        25.3       272.1      58.8       18.8       ``prg_tready``
Resets (maximum delay)  431.3      644.3      none       none       ``rst_core_n``
======================  =========  =========  =========  =========  ========================================

The worst slack of each group in shift mode is given in the next table, in
ps, with the ports named in the same way.

======================  =========  =========  =========  =========  =================================
Ports                   Setup SS   Setup FF   Hold SS    Hold FF    Worst port
======================  =========  =========  =========  =========  =================================
Functional inputs       5,392.7    5,621.6    11.9       3.1        ``prg_tready``, ``llr_tvalid``
Functional outputs      5,697.1    5,787.1    125.2      47.7       ``prg_tlast``, ``cpl_tvalid``
``scan_in``             5,586.5    5,694.5    41.7       15.3       ``scan_in[9]``, ``scan_in[14]``
``scan_out``            5,623.7    5,742.1    139.0      75.1       ``scan_out[2]``, ``scan_out[14]``
Resets (maximum delay)  339.6      586.1      none       none       ``rst_core_n``
======================  =========  =========  =========  =========  =================================

Every port slack is positive at both corners. The smallest is the hold of
``llr_tvalid`` in shift mode at FF (3.1 ps), which the threshold swap ECO
raised from -5.4 ps by slowing the port buffer and the two gates behind it
(record Threshold Swap ECO); the top should not count on more hold margin
at that pin than this.

4.3 Accuracy of the views
-------------------------

Timed through the Liberty views, the ports read more optimistic than the
block itself. The next table gives the largest amount, in ps, by which the
slack of a data port read through the views exceeds its slack in the block.
It was measured on the views and layout of run ``full_pass_fourth`` and
was not measured again on release 1.0, whose views come from the same
writer scripts.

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
port closing and the logic being reset, and ports open again within 30 ns of
the pin rising (Hyalite-RMW Interface, section 9.3). Each port closes within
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
path sends again, from codeword 0, every page of which any beat was accepted
less than 100 ns before the pin fell. The sequencer discards a program
stream that a reset cut off without ``prg_tlast``.

6 Test
======

Every flop is on one of 16 scan chains, and each chain stays in one clock
domain (Hyalite-RMW Specification, section 7.3). Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The chains are listed in the next table.

=========  =============  ===============================  ===============
Domain     Clock          Chains                           Flops a chain
=========  =============  ===============================  ===============
LLR        ``clk_llr``    0                                716
fabric     ``clk_fab``    2, 5                             954, 953
core       ``clk_core``   1, 3, 4, 6, 7, 8, 10 to 15       1,019
core       ``clk_core``   9                                1,013
=========  =============  ===============================  ===============

The chains hold 15,864 flops. The longest chain takes 1,019 shift cycles,
10.19 us at 100 MHz. The kit's scan flop has only an inverted output, so the
data is inverted at every stage, and every chain of odd length (all but
chains 0 and 2) returns it complemented. Each ``scan_out`` is gated by
``scan_en`` and stays low in func mode.

The test pins are used as follows. ``test_mode`` is static and, when high,
selects ``clk_scan`` at the root of every domain. ``scan_en`` enables shift
in every scan flop and opens every clock gate. Because ``scan_en`` is held
by case analysis in both sign-off modes, its switching is not timed, and
the tester must let it settle before the next ``clk_scan`` edge.

The timed shift simulation of the routed netlist (FF delays,
``tests/scan/run_scan.sh`` with the final SPEF) shifts 64 bits through
every chain with no mismatch and all 15,848 scan links passing. The delay
table annotated 234,230 wires and 181,979 cell paths, with no cell missing
and no wire left out; 2,176 cell paths have no matching path in the
simulation models and are not simulated, and the macros' clock-to-output
delays have no path in the macros' models either. This was run on the
final database of run ``release_1_0``.

7 Power and IR drop
===================

Power at the workload (func mode, SS at 0.63 V, 120.6 us) is given in the
next table, from the sign-off run of release 1.0. The activity comes from a
simulation without cell delays, so glitch power is left out, and the macro
figures are estimates from their Liberty.

=========================  ===========
Group                      Power (mW)
=========================  ===========
Macros                     119.8
Combinational cells        12.0
Clock network              9.7
Sequential cells           7.8
Total                      149.3
=========================  ===========

Leakage is 4.2 mW of the total. An instance draws about 237 mA at 0.63 V,
and the four instances together about 597 mW.

The static IR drop of the block on the layout of run ``release_1_0`` is
given in the next table, with ideal supplies at the M9 pin stripes. The
drops rest on the power above and are estimates for the same reason. The
requirement is 3% a rail in all, and the drops of the block and the top
add, so the top is left 3% less the block's own drop.

=====  ==========  =========  ========================================  ==================
Rail   Drop (%)    Drop (mV)  Worst at                                  Left for the top
=====  ==========  =========  ========================================  ==================
VDD    1.63        10.2       ``u_decoder.u_q2.u_macro``                1.37% (8.7 mV)
                              (116.99, 19.10 um)
VSS    2.01        12.6       ``clkbuf_leaf_111_core_clock``            0.99% (6.3 mV)
                              (203.15, 130.68 um)
=====  ==========  =========  ========================================  ==================

On run ``full_pass_fourth`` VSS dropped 3.99% at the ``clk_core`` trunk
buffer, which stood in the top row under the merged-page macro's halo past
the last M5 strap. The clock root now stands 6 um clear of the core edge
and of every macro (Hyalite-RMW Specification, section 7.4).

8 Known open items
==================

The block is not signed off. The release run of Release 1.0 (record
Release 1.0) gives ``SIGNOFF PASS``, but the project's own clock targets
fail. They are the following, with the figures of run ``release_1_0``.

- Clock insertion. ``clk_core`` reaches 389.5 ps against the 350 ps cap,
  with a domain skew of 114.1 ps against 80 ps, and the program-port
  registers span 267.2 to 351.4 ps against 280 to 350 ps (section 3.3).
  The latest sinks are macro clock pins at the leaf level. The top sees
  the latencies of section 3.2, which are what the views carry; the
  insertion cap is the specification's, not a timing failure at the
  ports, whose slack is positive everywhere (section 4.2).
- Macro clock offsets. The 23 macros stand -78.7 to +63.1 ps from the
  ``clk_core`` mean against the -80 to -40 ps of the plan, and 12 of the
  30 rows of the offset table lie past the 350 ps cap. Setup and hold
  meet at every corner with these offsets.

The accuracy margins of section 4.3 were measured on an older layout. The
macros have a typical view only, so every figure that includes a macro arc
(macro paths, power and IR drop) is an estimate.
