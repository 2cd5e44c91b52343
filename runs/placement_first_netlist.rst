.. ------------------------------------------------------------------------------
.. placement_first_netlist.rst
.. Setup timing and scan chains after the first placement
.. ------------------------------------------------------------------------------

======================================
Placement of the First Full Netlist
======================================

1 Outcome
=========

After timing-driven global placement, scan stitching, repair_design and
detailed placement, every clock meets setup at the slow corner with 5% OCV,
10% on the macros and the clock uncertainties of the limits. Clocks are still
ideal. repair_timing found no violation to repair. The results are listed in
the next table.

=============  ================  ================  ==============
Clock          WNS after repair  TNS after repair  WNS before
=============  ================  ================  ==============
``clk_core``   +32.8 ps          0                 -391.4 ps
``clk_fab``    +114.1 ps         0                 +133.5 ps
``clk_llr``    +1,140.9 ps       0                 +1,171.6 ps
``clk_scan``   +1,298.9 ps       0                 -100,873 ps
=============  ================  ================  ==============

The "before" column is the wire-length placement of the landing checks,
without repair. Its clk_scan figure is the unbuffered scan_en net (16,854 SE
pins), and its clk_core figure is a phase2 control bit of ldpc_decoder that
fans out through unbuffered inverters into the minima store.

The design area after repair is 34,533 um2, 53% of the core. The placement
is shown in ``placement_first_netlist.png`` (macros grey with their pin edge
in red, flops green, other cells blue).

2 Worst paths
=============

The worst clk_core paths start at the read data of a Q macro and end on the
APP write data register of ldpc_decoder. One such path is listed in the next
table.

=====================================  ==========  =========
Step                                   Delay (ps)  Time (ps)
=====================================  ==========  =========
``u_q2`` read, rdata_out[5]            239.8       239.8
17 logic levels (saturating add)       564.6       804.4
wire to ``app_write_data[137]``        74.6        879.0
required, setup 58.2, uncertainty 30               911.8
=====================================  ==========  =========

The macro read and the phase 2 add share one cycle. Registering the Q read
data before the add would give the path about 240 ps, which the clock tree
and routing will need. The worst clk_fab path is inside the packet parser
(``remaining`` to ``in_request``).

3 Scan chains
=============

The chains are split by flop count, one or more to each domain. The chain
lengths are listed in the next table.

======  ======  ==================  ======
Domain  Chains  Flops in the chain  Flops
======  ======  ==================  ======
core    13      1,092 to 1,097      14,256
fabric  2       941 and 942         1,883
LLR     1       715                 715
======  ======  ==================  ======

4 Not checked
=============

The clocks are ideal, and hold was not repaired. The report step of this
run stopped on a report_cell_usage redirection after the database and the
timing report were written, and was fixed afterwards. The figures in
section 1 were taken again from the written database.
