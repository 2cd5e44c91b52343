.. ------------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ------------------------------------------------------------------------------

==========================
Hyalite-RMW Design Review
==========================

1 Plan review
=============

The first plan was read against the requirements by reviewers who had no
part in it. Each fault below was shown with a concrete case. The fixes are
part of the Specification and the Interface. The faults are listed in the
next table.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Page N's last codeword takes 5 iterations while page N+1's first
       converges after 1, so N+1 unloads into region 0 before the encoder
       has read page N there. A long ``prg_tready`` stall does the same at 3
       iterations. Page N is programmed with foreign data and reported good.
     - serious
     - The tracker owns the four regions. A slot unloads only into a region
       released to its page and holds its decisions until then. The encoder
       starts a page only when all four codewords are unloaded and the dirty
       lines have arrived.
     - Bench run ``stalls`` (5 then 1, and 3, 4, 3, 4, with 20,000-cycle
       ``prg_tready`` stalls); tracker assertion on unload regions.
       Directed check ``region_handover`` in run ``review_plan``.
   * - 2
     - With minima of layer ``l`` in macro ``(l+1) mod 3``, layer 7's window
       puts 68 reads, 68 writes and 17 prefetches on one single port in 144
       cycles.
     - serious
     - Minima of layers 0 to 7 in macros 2, 2, 0, 1, 2, 0, 1, 2.
     - Wrapper assertion against two accesses in a cycle; workload run.
       Directed check ``five_iteration_layers`` in run
       ``review_plan``.
   * - 3
     - A wall column of two APP macros and a check macro is 218 um with
       halos, against a core about 216 to 220 um tall.
     - serious
     - Each wall column is one APP macro over one check macro (126 um),
       standing on the south part of the core. The dirty buffers move to
       the north band.
     - Floorplan script's column and channel check; CI floorplan check.
   * - 4
     - LLR pages matched by order alone. A core reset in the middle of page
       5 flushes the loader while the NAND path sends the rest of page 5 and
       page 6, and every later page is shifted by one with good
       completions.
     - serious
     - Every accepted request is owed one page. The tag travels on
       ``llr_tuser``, pages are matched by tag, and a page for no owed
       request is drained.
     - Bench runs ``reset_traffic`` and ``malformed``.
       Directed check ``core_reset_page_remainder`` in run
       ``review_plan``.
   * - 5
     - At cap 15 both slots hold codewords of one page. Slot A fails and
       completes, and slot B fails 136 cycles later and completes the same
       tag again, which the fabric may have reused.
     - serious
     - One completion per page. The other codeword of the page stops at its
       next window boundary. Entries are kept by sequence, not tag.
     - Bench run ``failures`` (cap 1 and cap 15, tag reused at once, LLRs
       delayed by 10 us).
       Directed check ``one_completion_at_cap_15`` in run
       ``review_plan``.
   * - 6
     - A returning slot must restart in its own half of the frame, so a
       turnover of 264 cycles costs 288 and W = 73 leaves only 8 cycles of
       margin.
     - minor
     - Budget corrected to 7,488 cycles a page. W = 72 is required.
     - Workload run (``page_cycles``, ``window_cycles``,
       ``turnover_cycles``).
   * - 7
     - A weight-4 base matrix cannot be free of 4-cycles, and rank 511 of H
       does not give every data word a parity.
     - minor
     - Girth 6 or more of the lifted H, and rank 511 of H_p.
     - Model self-test (girth, rank, encoder on random data).
   * - 8
     - Ports took transfers for two or three cycles after a reset pin fell,
       because each reset is synchronized before use.
     - minor
     - Replaced by the fix of section 2, case 4: ports close from a flop
       and the logic behind is reset only after every port has closed.
     - Bench runs ``reset_traffic`` and ``reset_sweep`` (handshakes checked after each pin falls).
   * - 9
     - Striped at 96 bits a word without a write mask, a codeword takes 136
       words of each staging macro, and two do not fit.
     - minor
     - Four half-columns packed into three words (102 words a codeword).
     - Workload run at full LLR rate with both staging buffers in use.
   * - 10
     - About 2,400 timed macro inputs each need about 40 ps of hold delay at
       FF, some 7,000 to 10,000 buffers.
     - minor
     - Macro clock pins are clocked about 40 ps early as a scheduled offset.
     - Hold-buffer share at FF after the clock tree; offset table.
   * - 11
     - Clock insertion to the far staging macros is close to 350 ps from a
       south-east clock port.
     - minor
     - ``clk_core`` enters at the middle of the east edge with an M7 trunk.
     - Insertion report after the clock tree.

2 Second review of the plan
===========================

A second reading of the plan and the requirements gave four more cases. The
outcome of each is listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The tracker is full (A waits for ``prg_tready``, B holds the other
       entry) and C's header waits in the fabric FIFO. C's LLR page arrives,
       matches no tracker entry and is drained, so C later waits forever.
     - serious
     - Each accepted header's tag crosses to the core on its own queue and
       joins the owed list. A page that matches an owed request not yet in
       the tracker waits with ``llr_tready`` low. Headers stop at eight owed.
     - Bench run ``malformed`` (full tracker with a queued third request).
       Directed check ``queued_request_page_waits`` in run
       ``review_plan``.
   * - 2
     - After ``rst_core_n`` alone between codewords 1 and 2 of page T, the
       fabric resends T, and old codewords 2 and 3 are taken as the new
       codewords 0 and 1. After ``rst_fab_n`` alone mid-packet, the next
       dirty beat is parsed as a header.
     - serious
     - ``llr_tuser`` carries the codeword index and a first-beat flag, and
       the loader starts a page only on the first beat of codeword 0.
       ``fab_in_tuser`` marks the first beat of a packet, and the parser
       drops beats up to it after a reset. The fabric must not reuse a tag
       for another flash page before its earlier LLR pages are delivered.
     - Bench run ``reset_traffic`` (core reset at each codeword of a page while
       LLRs keep coming, fabric reset mid-packet).
       Directed checks ``core_reset_between_codewords`` and
       ``reset_inside_packet`` in run ``review_plan``.
   * - 3
     - A's LLR page is lost, B's arrives and converges in both slots, but the
       slots may not unload while A holds the regions. Neither completes and
       the LLR stream stops.
     - serious
     - A page that matches a younger owed request fails every older request
       that has no page with ``NO_LLR`` and frees its entry and regions.
     - Bench run ``malformed`` (lost page).
       Directed check ``lost_page_no_llr`` in run ``review_plan``.
   * - 4
     - Raw reset pins gated ``tready`` and ``tvalid`` combinationally, so a
       pin that falls asynchronously changes a handshake inside the
       neighbour's setup window.
     - serious
     - Each pin is synchronized into the clock of every port that it
       affects, the port closes from a flop, and the logic behind is reset
       only after the ports have closed. The minimum reset length covers
       the delay.
     - Bench run ``reset_sweep``; crossings check in sign-off (not run yet).
       Directed check ``ports_close_from_flops`` in run
       ``review_plan``, and a monitor in every run that the four
       handshake outputs change only on their own clock's rising edge.

3 Review of the changed architecture
====================================

The cases of section 2 changed the plan: the first-beat flags and the
codeword index on the streams, the owed list with its credit, and the reset
sequence that closes ports before the logic behind them is reset. The changed
plan was read against the requirements by a reviewer who had no part in it.
The faults that were shown are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Both entries are busy, R3 and R4 are owed with their headers still
       queued, and R4's page arrives. R3 is judged lost and leaves the owed
       list, so R3's header is later paired with R4's tag and R4's page is
       programmed with R3's dirty lines.
     - serious
     - A request is judged lost only once its header has reached the
       tracker. Until then the page waits with ``llr_tready`` low.
     - Bench run ``malformed`` (lost page behind a full tracker).
       Directed check ``lost_page_full_tracker`` in run
       ``review_architecture``.
   * - 2
     - The header and the owed tag cross in separate FIFOs, so the header
       can reach the tracker one cycle before its tag. The tag then arrives
       as waiting and its page waits forever.
     - serious
     - The tracker takes a header only once its owed tag has arrived.
     - Tracker assertion; every bench run with pages.
       Directed check ``header_tag_phases`` in run
       ``review_architecture``.
   * - 3
     - A page can reach the loader before its owed tag (3 ns against 5.5 ns
       of crossing), and is drained.
     - serious
     - The first beat of a page must come at least 20 ns after its header
       was accepted (Interface, section 5).
     - Bench drivers keep the rule; integration note.
       Directed checks ``lost_page_full_tracker`` and
       ``header_tag_phases`` in run ``review_architecture``.
   * - 4
     - After a group reset the NAND path still delivers pages of requests
       accepted before it. A stale page can then fail a resent request or be
       merged into a reused tag.
     - serious
     - The NAND path must not start a page of a request accepted before the
       reset (Interface, section 9.1).
     - Bench run ``reset_traffic`` follows the rule; integration note.
       Directed check ``stale_page_withheld`` in run
       ``review_architecture``.
   * - 5
     - ``rst_llr_n`` flushes beats of the next page held in the LLR FIFO, so
       that page's request gets ``NO_LLR`` or hangs.
     - serious
     - After ``rst_llr_n`` the NAND path sends again, from codeword 0, every
       page it had not delivered in full.
     - Bench run ``reset_traffic`` (LLR reset mid-page).
       Directed check ``llr_reset_next_page`` in run
       ``review_architecture``.
   * - 6
     - During an LLR flush the write pointer jumps at the same edge as the
       reset flag, so the core can read one stale beat.
     - serious
     - The core stops reading on the LLR port closing, at least one clk_llr
       cycle before the pointers are reset.
     - Bench run ``reset_sweep``; crossings check (not run yet).
       Directed check ``llr_flush_phases`` in run
       ``review_architecture``.
   * - 7
     - If the first synchronizer stage misses the falling pin, a port closes
       on the fourth edge and the internal resets come later than stated.
     - minor
     - Bounds stated as four cycles, 15 ns and 16.25 ns. The order of
       closing before reset holds.
     - Bench run ``reset_sweep`` (handshakes after each pin falls).
   * - 8
     - Closing ``prg_tvalid`` or ``cpl_tvalid`` while ``tready`` is low
       withdraws a beat, which the stream rules forbid.
     - minor
     - The reset exception is stated in the Interface, section 1.
     - Bench run ``reset_traffic``.
   * - 9
     - Framing after an unknown packet or a configuration beat without its
       last beat was not defined.
     - minor
     - A beat with the first-beat flag always starts a new packet, and a
       stray beat outside a packet is dropped.
     - Bench run ``malformed``.
   * - 10
     - W = 73 gives 7,592 cycles a page, which meets 7,600, so "W must be
       72" was too strict.
     - minor
     - W of 73 or less is required, with 72 as the design point.
     - Workload run (``window_cycles``).

4 Review of the changed clock tree
==================================

The first clock tree run missed the 350 ps insertion cap on ``clk_core`` and,
in shift mode, missed hold between domains. The clock tree stage was then
changed. Large clock gates are cloned by location, the tree is built on the
three root nets with every gate as a sink, clusters are balanced against the
domain median, the scan input of each clock mux is delayed, and every macro
clock pin gets its own early buffer. The changed plan was read against the
requirements by a reviewer who had no part in it. The faults that were shown
are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - No step sets the ``clk_core`` median or checks the latest sink.
       Step 4 of the clock tree stage pulls every cluster to within 12 ps of
       the median, the program-port registers included, and these sit on the
       shortest branches beside the clock port on the east edge. A median of
       260 ps meets the cap but puts them at 248 to 272 ps, outside the 280
       to 350 ps that matches the sequencer's tree. A median of 330 ps
       instead puts the far registers of a late cluster above 350 ps.
     - serious
     - The program-port registers get their own buffers, hung to land at
       315 ps at SS, and are left out of step 4. The median is chosen so
       that every sink, the spread under each gate included, is at 350 ps or
       less. Both are checked on the routed database, and the program-port
       offset goes in the offset table.
     - In part. The review of the second clock plan (section 5, finding 3)
       shows that the window needs a branch of its own, and none is built.
       The clock trim of the swap stage raises the port registers into the
       window on the routed layout instead, where ``clock_insertion``
       checks them: 283.4 to 343.9 ps with every sink at 347.0 ps or less
       (run ``trim_closure``). The offset table lists the macros only.
   * - 2
     - Step 6 sets the macro offset at SS only. An offset made of tree delay
       shrinks to about 20 ps at FF, while the macro inputs (about 2,400
       address, data and control pins on the 23 macros) still need 50 ps of
       macro hold and 10 ps of uncertainty. A register beside a macro, with
       about 20 ps of clock-to-output at FF, misses hold by about 20 ps, and
       several thousand hold buffers come back. The nearest tree net can
       also miss 40 ps by half a tree level, and an offset of 60 ps takes
       60 ps from the setup of every input of that macro.
     - moderate
     - Each macro buffer is picked on both corners, with enough offset at FF
       for the hold of its nearest input and no more at SS than the setup of
       its slowest input allows. The specification gives that range. Each
       offset is listed at SS in the offset table, and the hold-buffer share
       at FF is reported after the tree.
     - In part. The macro buffers now aim at 60 ps ahead of the register
       mean at SS (section 5, finding 4), and the offset table gives each
       macro's setup slack at SS and hold slack at FF. The pick itself still
       reads SS only.
   * - 3
     - Step 5 aligns the mean arrivals of the three domains under
       ``clk_scan`` to 15 ps, but hold is set by the worst pair. A Gray
       pointer flop on an early ``clk_fab`` cluster feeds the first
       synchronizer flop on a late ``clk_core`` cluster. With 80 ps of skew
       allowed in each domain, the 15 ps left between the means and 5% OCV
       on some 350 ps of unshared tree on each side (35 ps at SS), the
       capture can be up to about 130 ps late, against a few tens of ps of
       clock-to-output and wire. The delay on each scan input tracks its
       tree only at the corner where it was set. Section 7.1 also has chains
       passing between domains, while section 7.3 keeps every chain in one.
     - moderate
     - ``scan_en`` is held at 1 in the shift-mode constraints, so that no
       D-pin path, the crossings included, is timed in shift. Where the scan
       flop's Liberty does not condition its D arcs on scan enable, the first
       stages of the crossings get a shift-only exception with its written
       reason. Every chain stays in one domain as section 7.3 states, and the
       scan input delays and the sentence in section 7.1 are dropped.
     - Open. See section 5, finding 5: the flow repairs the crossings in
       shift mode, and the D-pin exception was withdrawn.
   * - 4
     - The layout uses LVT ICGx4 gates and SLVT BUFx12 buffers, and the kit
       has simulation models for RVT only. The testbench run on the routed
       netlist and the scan shift simulation through every chain, which needs
       the stitched netlist, stop at elaboration on cells without a model.
       A check that cannot run fails.
     - moderate
     - Each LVT and SLVT cell is simulated with the RVT model of the same
       function, mapped by cell name in the simulation build only.
       Equivalence and timing keep the Liberty of the real threshold
       voltage.
     - Already in place: the scan shift run renames LVT and SLVT cells to
       the RVT models (``tests/scan/run_scan.sh``). The sign-off command's
       gate simulation brings its own cell models.
   * - 5
     - A gate with 24 registers or fewer is never cloned, however far apart
       its registers lie, and with no tree below it only its wire sets their
       spread. Step 4 looks at cluster means only. A 20-register gate spread
       along 100 um of the lane field has roughly 35 ps between its near and
       far registers at SS. Next to two clusters 12 ps either side of the
       median, that uses about 60 ps of the 80 ps skew budget before OCV. The
       size and span of the cloned groups are not stated either.
     - minor
     - Every gate's registers are cut into groups within a bounding box
       (about 25 um) and a load limit, and gates of any size are cloned when
       their registers exceed it. Step 4 balances on each cluster's earliest
       and latest register as well as its mean.
     - In part. The clock tree stage now splits the registers of any gate
       while they number more than 24 or their width and height add up to
       more than 30 um (run ``full_pass_second``). Step 4 still balances on
       cluster means only.
   * - 6
     - The clock table in section 7.1 gives setup uncertainty only and none
       for ``clk_scan``. Constraints written from it time hold at FF without
       the 10 ps that the requirements set, on the macro inputs of case 2
       and on the chain hops in shift mode among others.
     - minor
     - A hold column of 10 ps is added for all four clocks.
     - Closed: section 7.1 of the specification gives setup and hold
       uncertainty for all four clocks, as the constraints set them.

No fault was shown in the function of the cloned gates. Every copy takes the
original's clock, enable and ``scan_en`` nets, and its clock pin now arrives
later than that of the old gate at the head of its own tree, which gives the
enable path more time. The larger enable net, which reaches every copy, was
not shown to fail in the review, but it did fail on the routed layout of run
``full_pass_first``: 1,208 enable and ``scan_en`` pins of the copies broke
the slew limit, because no repair ran after cloning. The clock tree stage
now runs repair_design after the tree. The SLVT clock buffers come to about 2% of the cells, well
inside the 35% cap. Gating at the leaves leaves more of the tree running
while banks are idle, but the requirements set no clock power figure, and no
IR-drop case could be shown from the plan.

5 Review of the second clock plan
=================================

The clock plan was changed again for run ``full_pass_third``: the clock
muxes and trunk buffers became SLVT, the builder's register root buffer was
removed, the clock nets above the registers were given a routing rule, the
macro clocks were aimed 60 ps early and the domain at a window. The changed
plan (specification sections 7.1 and 7.4) was read against the requirements
by a reviewer who had no part in it and saw neither the code nor the runs.
The faults that were shown are listed in the next table. Cell delays in them
come from the kit's Liberty at 20 ps input slew, wire delays are Elmore
estimates (M4 and M5 at 20 ohm/um and 0.18 fF/um, M6 and M7 at 12 ohm/um),
and the macro figures rest on the kit's typical-only Liberty.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The wide rule asks for double width on M2 to M7, which ASAP7 does not allow.
       The tech LEF width tables list only 1x and 5x widths (0.024 and 0.12 um
       on M4 and M5, 0.032 and 0.16 um on M6 and M7, 0.018 and 0.09 um on M2 and
       M3). The stock KLayout deck flags every even multiple of the minimum width
       on M4 to M7 (rules M4.W.3 to M7.W.3). Every trunk, tree, gate-feed and
       macro-feed segment on those layers would be a DRC error that a stock block
       does not have. The nearest legal rule (1x width, 2x spacing) leaves the
       resistance unchanged and lowers the leaf-level stage only from 135 to
       about 120 ps.
     - Serious
     - Drop the double width. Route clock nets above the leaves at 1x width and
       2x spacing, and get the lower resistance from the layer instead. Horizontal
       runs go on M6 and vertical runs on M7, at about 12 ohm/um against 20 on M4
       and M5. If a wider wire is still needed, use the 5x width and count five
       tracks for each such wire.
     - Taken. The rule keeps 1x width and doubles the spacing only. Routing
       above the leaves on M6 and M7 is not yet taken (finding 2). Run
       ``full_pass_third``.
   * - 2
     - The insertion budget does not close at SS with the late derate, even if
       the double width were legal. No change is named for the port and mux
       stage, so it stays at 77 ps against 55 (the AO22x2 alone takes 26 ps into
       a BUFx24). The leaf-level miss comes from length, not resistance. The
       macros block M1 to M4 and the walls are 126.5 um tall, so a horizontal M4
       run goes round their north ends, and the 98 um net became 192 um. Halving
       R on 192 um (10 ohm/um, 0.20 fF/um, 10 fF of sinks) gives about 72 ps
       against 45. The total is 77 + 44 (trunk) + 100 (levels 1 to 3) + 35 +
       72 + 28 = 356 ps before any spread under a gate. The trunk leaves the
       east-edge port at mid-height and also runs into slot B's wall (y up to
       128.5 um with its halo).
     - Serious
     - Keep clock nets above the leaves on M5 to M7 over the walls. Build the
       tree obstruction-aware with the clock wire RC of those layers, so that
       the builder's estimate uses the routed length. A 98 um leaf-level net on
       M6 is then about 22 ps and the trunk about 44 ps, for a total near 307 ps
       with 43 ps left for gate spread. Budget the port and mux stage at its
       measured 77 ps unless a change is named for it.
     - Open. The stage miss is measured on run ``full_pass_third``, whose
       trunk and tree levels keep the M4 to M7 clock layers. In run
       ``full_pass_fourth`` the clock nets above the registers were held to
       M5 to M7 in global route: the router did not remove its overflow in
       30 extra iterations, dropped the spacing rule of the root net and
       started again, and was stopped after 56 iterations (about 55
       minutes). On the same tree with M4 to M7 it ended with no overflow
       after 13, so the tree stays on M4 to M7 (record Fourth Full Pass,
       section 4).
   * - 3
     - The program-port window cannot hold without a branch of its own. The
       targets apply at SS with 5% OCV, so a port register must sit between
       294.7 and 333.3 ps nominal (280/0.95 and 350/1.05), a band of 39 ps. The
       plan puts the earliest cluster 12 ps below the median and keeps 35 ps for
       spread under a gate. With the median at 300 ps, the earliest cluster reads
       288 x 0.95 = 274 ps, below 280. With the median raised to 307 ps, a
       register with the full gate spread reads 342 x 1.05 = 359 ps, above 350.
       A port register in either tail fails.
     - Serious
     - Give the program-port registers (the ``prg`` data and valid registers and
       the ready capture) one branch of their own from the trunk end, balanced
       to about 314 ps nominal (298 ps early, 330 ps late). The rest of the
       domain then keeps the full 80 ps skew under the 350 ps cap. The 50 ps
       port-skew bar holds while the domain mean lies between 264 and 364 ps.
     - Open. A branch was tried on the placement of run
       ``full_pass_fourth``: one root buffer at the registers' centroid, fed
       from the tree net nearest the target, a leaf buffer for each group of
       ungated registers and the clock gates of the gated ones on the root
       net. The registers landed at 276.2 to 355.2 ps late, a spread of
       79 ps against 55 ps on the shared tree (333.9 to 389.2 ps), because
       one net drove 22 loads along the port; a balanced tree under the
       branch root is needed. It was not taken (record Fourth Full Pass,
       section 3). The window is measured by the ``clock_insertion`` target
       on each routed run.
   * - 4
     - The macro offset range of -80 to 0 ps at SS fails the hold rule that is
       meant to bound it. A macro input driven by an adjacent SLVT scan flop has
       41 ps at FF (SDFHx1 clock to QN into the 5 fF macro pin and 1 fF of wire).
       It needs 50 ps of macro hold, 10 ps of hold uncertainty and about 7 ps of
       OCV on the unshared branches, which is 67 ps plus the offset. At 0 ps the
       slack is -26 ps. The SLVT tree scales by 0.64 from SS to FF (BUFx12 at
       18 fF takes 29.2 ps at SS and 18.8 ps at FF), not by 0.5, so -40 ps at SS
       gives -26 ps at FF. If the flop is in the earliest cluster (8 ps ahead at
       FF), the slack at -40 ps is -8 ps. Hold at the nearest input is met only
       at about -55 ps and earlier. A tap on a distant branch raises the OCV
       term to about 13 ps.
     - Moderate
     - Derive the range from the FF hold check with Liberty scaling, which gives
       about -80 to -55 ps at SS. Take each macro's tap from the branch that
       clocks its neighbouring registers. Put hold buffers on any macro input
       that still fails and count them in the 10% budget. Mark the offset
       table's slacks as estimates, because the typical-only macro Liberty gives
       the same 50 ps hold and 218 ps access at every corner.
     - In part. The macro buffers aim at 60 ps ahead of the register mean
       at SS, and the offset target checks -80 to -40 ps. The offset table
       lists each macro's FF hold slack. Run ``full_pass_third``.
   * - 5
     - In shift mode all three trees run from ``clk_scan``, so the crossings from
       clk_llr and clk_fab into clk_core are checked as same-clock hold paths.
       The core registers must sit at 295 ps nominal or later at SS for the
       program port. A small clk_llr tree (mux 26 ps, BUFx24 28 ps, two BUFx12
       levels and a leaf) comes to about 150 ps, so the gap at FF is about 93 ps.
       A first synchronizer stage in the core fed by an LLR write-pointer flop
       has 32 ps (SDFHx1 SLVT clock to QN at 1.5 fF and 2 ps of wire). It needs
       93 + 10 + 14 ps of OCV, so the slack is about -85 ps. The ``clk_scan`` pin
       is not placed, and an unbuffered feed to muxes on the east and west edges,
       275 um apart, adds about 150 ps of skew at SS.
     - Moderate
     - Place the ``clk_scan`` pin and drive each domain's mux through its own
       chain of SLVT buffers, sized so that the three domains' register arrivals
       match within 20 ps at SS and FF. As an alternative, set a shift-mode
       false path to the D pins of the crossing capture flops only, with the
       written reason that scan enable selects SI in shift. The SI paths stay
       timed in both cases.
     - Open. The flow still repairs hold on the crossings in shift mode.
       A shift-mode false path to every D pin, listed by pin, stopped the
       constraint reader for more than 20 minutes in the clock tree stage,
       so it was taken out. On the routed layout of run
       ``full_pass_fourth`` no hold-buffer chain ran from a flop of one
       domain straight to a D pin of another, and 63% of the hold-buffer
       area sat on scan links instead. After the scan re-stitch of run
       ``full_pass_fifth`` the share is 5.89% at global route (record Fifth
       Full Pass, section 5). Crossings through logic were not separated.
   * - 6
     - An LVT ICGx4 driving 24 flops and about 40 um of leaf wire (18 fF) takes
       45 ps at SS, and the BUFx12 that it replaces at the leaf takes 29 ps.
       Hanging the gate higher by its own delay counts the leaf buffer twice.
       The gated registers then arrive 29 ps ahead of the ungated ones, which
       breaks the 12 ps early-cluster rule by 17 ps.
     - Minor
     - Hang each gate higher by its delay less the leaf buffer's delay at the
       same load, about 16 ps at SS. The residue at FF is then about 4 ps (ICG
       24.5 ps, BUFx12 18.8 ps, lift 10 ps).
     - Open.

6 Review of the scan re-stitch, the clock root and the south-east corner
========================================================================

For run ``full_pass_fifth`` the scan chains were stitched again after the
clock tree, cluster by cluster in falling clock arrival, the clock muxes and
trunk buffers were kept 6 um from the core edge and from every macro, the
south-east corner lost its rows and the program-port output registers were
placed beside their pins (specification sections 7.3, 7.4 and 8). The
changed plan was read against the requirements by a reviewer who had no
part in it and saw neither the code nor the runs. The faults that were
shown are listed in the next table. The reviewer's figures are estimates
from the plan's own numbers.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The re-stitch can pass through the first stage of a synchronizer
       without going on to its second stage. The first stage's QN net then
       carries a scan wire and a second SI load, which lowers its resolution
       time in functional mode.
     - Moderate
     - Stitch each synchronizer as one unit, its first stage followed by its
       own second stage.
     - Open. The placement order had the same case, and neither order keeps
       the stages together.
   * - 2
     - No link length is bounded. A link to the latest remaining cluster can
       cross the domain, and every link is a branch of a functional QN net,
       because the scan flop has only an inverted output.
     - Serious
     - Bound the link length and keep the placement order where no cluster
       is in reach. Put hold cells at the capturing SI pin.
     - Measured on the tree-stage database of run ``full_pass_fifth``: the
       15,848 links take 49,870 um (55,280 um in run ``full_pass_fourth``),
       median 1.8 um, 99th percentile 21.8 um, and 21 links are longer than
       100 um (longest 161 um, none in run ``full_pass_fourth``). The bound
       is not built. Setup and slew of the routed layout are in record
       Fifth Full Pass.
   * - 3
     - The 5 ps rule leaves out OCV and the common path. At FF about 133 ps
       of each branch is not common, and 5% of it adds about 13 ps, so a
       link judged safe can still miss shift hold.
     - Moderate
     - Judge each candidate link by its estimated shift-mode hold slack at FF
       with OCV.
     - Open as a rule. The order only picks links, and every link's hold is
       repaired at FF with the derates and a 10 ps margin afterwards. The
       hold-buffer share after the tree fell from 8.37% to 5.02%.
   * - 4
     - The plan does not say at which corner, mode or stage "clocked later"
       is judged. Leaves equal at SS can stand 42 ps apart at FF, and
       arrivals move between the tree stage and the routed layout.
     - Moderate
     - Choose the order from FF arrivals in shift mode, per flop, and check
       it on the routed database.
     - Partly taken. The order uses shift-mode arrivals at SS per cluster on
       the tree-stage database. Hold at FF is repaired after the tree and
       after global route, and signed off on the routed layout.
   * - 5
     - The plan does not say how the kept first and last flops fit the
       cluster order, and the greedy choice can add rising links that a
       sorted order avoids.
     - Minor
     - Hold the last flop back, and visit clusters in falling arrival,
       nearest first among those within 5 ps of the latest remaining.
     - Taken in part. The last flop is held back and ends the chain. The
       greedy choice gave 1 to 5 rising links a chain (44 in all).
   * - 6
     - The 6 um root clearance has no rule for a clock port between two
       macros, where a pin channel of about 10 um leaves no legal site.
     - Moderate
     - Place each clock pin on an edge span at least 6 um plus the halo from
       every macro.
     - Not a fault on this floorplan. The roots stand at (270.9, 112.7) um
       for ``clk_core``, (142.6, 225.1) um for ``clk_fab`` and (8.2, 135.2) um
       for ``clk_llr`` (an 18.5 um gap between macros), and the tree stage
       stops with an error where no site is clear.
   * - 7
     - Program-port registers beside their pins have no wire to delay their
       outputs, and output hold at FF can fail.
     - Serious
     - Set a minimum output delay and add a delay cell between register and
       pin where FF hold needs it.
     - The flow and both sign-off modes set a minimum output delay of 0 on
       every ``prg`` output against the domain's mean arrival, and hold is
       repaired at FF. On the routed layout of run ``full_pass_fifth`` the only
       hold miss of sign-off is one register pair inside the decoder, so
       every ``prg`` output meets hold at FF in both modes.
   * - 8
     - The plan does not place the program-port pins clear of the corner
       without rows.
     - Minor
     - Give the pin spans on the east edge north of the corner.
     - Not a fault on this floorplan. The ``prg`` pins lie at 102 to 117 um
       on the east edge, above the corner's top at 46.2 um.

7 Review of the load limit on clock-tree moves
==============================================

For run ``full_pass_seventh`` two rules were added to the clock trees
(Hyalite-RMW Specification, section 7.4). A gate that drives other gates has its gate
loads split from its registers, five to a copy, and a tree net takes moved
gates and clusters only below 16 loads. The changed plan was read against
the requirements by a reviewer who had no part in it.

This review covers the clock plan of the Hyalite-RMW Specification,
section 7.1 "Clocks" and section 7.4 "Clock Trees", with the two rules newly
added to section 7.4, read against the requirements. The first rule splits
the gate loads of a clock gate from its registers, at most five gates to a
copy. The second lets a tree net take moved gates and clusters only while it
has fewer than 16 loads. No code, run record or other document was read, and
no tool was run. The tree-stage results of the change were also used. With
the placement estimate, ``clk_core`` sinks arrive at SS between 337.8 and
404.6 ps, late skew is 66.8 ps, setup is +2.6 ps at SS and hold is -46.5 ps
at FF, the worst at the inputs of two macros whose clock buffers moved to
later feeds. Every figure derived below from these and from the plan's
numbers is an estimate.

The faults found are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 35 5

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The insertion cap of 350 ps is missed by the figures of the stage
       table. With the builder's root buffer removed, the measured stages add
       to about 445 ps (471 less 26). Even with every other stage at its
       budget, the leaf-level wire, which the plan says no change will bring
       to its budget, stays near its measured 135 ps and gives
       315 - 45 + 135 = 405 ps. The changed tree already reaches 404.6 ps at
       the tree stage, 54.6 ps over the cap, before the routing rise of up to
       87 ps that was seen on a leaf net beside the APP macro walls.
     - Serious
     - The budget is derived again from the measured upper stages. The port
       driver, mux and trunk take 142 ps and tree levels 1 to 4 take 140 ps,
       which leaves about 40 ps for the leaf-level wire after the 28 ps leaf
       gate stage. Every leaf-level net is kept on one side of an APP macro
       wall, with a leaf buffer placed on each side, and under about 50 um.
       The tree stage is accepted only when its latest sink, plus the routing
       rise measured on leaf nets, is at 350 ps or less.
     - Open.
   * - 2
     - Skew is judged at the tree stage, where the changed tree leaves
       13.2 ps to the 80 ps target. One leaf net of 98 um, routed as 192 um
       around an APP macro wall, rose by 87 ps from the tree stage to the
       routed layout. If such a net lies under the latest branch and the
       earliest branch has no detour, the routed skew is about
       66.8 + 87 = 153.8 ps, nearly twice the target.
     - Moderate
     - The leaf-net rule of fault 1 removes the detour. Skew at the tree
       stage is accepted only after the clock nets have been globally routed,
       so that detours around macro walls are in the figure.
     - Open.
   * - 3
     - The program-port registers are placed only by the statement that the
       domain sits inside the 280 to 350 ps window, but the changed tree spans
       337.8 to 404.6 ps at the tree stage. A port register on the latest
       branch arrives 54.6 ps after the 350 ps bound. The two port bounds also
       close on each other. With the domain mean taken as the midpoint of
       that span (about 371 ps), the window of 280 to 350 ps and the 50 ps bar
       about the mean leave only 321 to 350 ps. If routing raises the mean by
       more than 29 ps, which the 87 ps rise on one leaf net shows is
       possible, the interval is empty and no arrival meets both bounds.
     - Serious
     - The program-port registers get a branch of their own, fed from the
       trunk near the east-edge clock port and aimed at the middle of the
       interval that both bounds leave. Both bounds are checked at the tree
       stage and at sign-off. The interval stays open only while the domain
       mean is at 400 ps or less, so the fix of fault 1 is needed first.
     - Open.
   * - 4
     - A macro feed is chosen against the register mean, but hold at a macro
       input depends on the registers that launch into it. Take a mean of
       371 ps and a macro whose launching registers sit on the earliest
       cluster at 337.8 ps. A buffer at the rule's target of 60 ps ahead of
       the mean (311 ps) leads its launch by only 26.8 ps at SS and about
       17 ps at FF. The plan's example (a 40 ps offset leaves 26 ps at FF and
       misses 50 ps of hold by 8 ps) implies about 16 ps from the data path,
       so this input has about -17 ps of hold. Read the same way, the
       -46.5 ps of the changed tree puts the two macros' clocks about 20 ps
       after their launching registers at SS, some 60 ps outside the -80 to
       -40 ps range. No step checks that the chosen feed lies in that range.
       The plan also does not say whether the new load limit applies to macro
       buffers, which would push them to later feeds when the nets near their
       target are full.
     - Serious
     - Each macro offset is measured against the earliest register that
       launches into its inputs. Macro buffers are placed after the gate
       moves and the cluster balance and are exempt from the load limit.
       Where no tree net lands in the range, a buffer is added on the nearest
       earlier net. Every offset is checked at SS and FF at the tree stage,
       and setup of the macro's inputs is checked again whenever an offset is
       moved earlier, because setup at SS has only 2.6 ps in hand.
     - In part. The change of record Macro Clock Feeds (macro buffers
       placed after the balance, candidates within 200 um, a feed and a
       pin buffer, five re-pick rounds) is in the flow since commit
       90e100d. It put 23 of 23 macros inside -80 to -40 ps at SS at the
       tree stage of the seventh pass's placement (-68.2 to -40.9 ps in
       run ``ct_late_upper``) and met hold at FF there; it was not routed.
   * - 5
     - Rule (b) says when a net refuses moved gates but not where a refused
       gate goes. The level-4 net that took 43 gates had 15 other loads, so
       under the limit it takes one gate and 42 are left. At 16 loads a net,
       they need three more level-4 buffers. These either land on the level-3
       net, which may be at its own limit, or form a further level of about
       36 ps (the level-4 stage figure). If the gates stay where they were,
       their registers arrive late by about one gate delay, some 25 ps from
       the 28 ps leaf gate stage. Clusters that the balance cannot move have
       the same gap, which leaves the earliest cluster more than 12 ps under
       the median.
     - Moderate
     - When every net near a gate's target arrival is full, a sibling buffer
       is added on the parent net at the same level, under the same limit. A
       gate or cluster that still cannot be placed is reported with its
       arrival error, and the tree stage fails when any error exceeds the
       12 ps allowed to the earliest cluster.
     - In part. A late branch now gets a feed buffer of its own on an
       upper net, outside the move limit (section 8, run
       ``ct_late_upper``). Gates and clusters that find no feed are not
       reported, and the stage does not fail on them.
   * - 6
     - Rule (b) counts loads but not wire. A gate is moved up to gain about
       its own delay, some 25 ps, yet a net of 15 loads can reach a gate
       across an APP macro wall. The leaf net of 98 um that was routed as
       192 um around such a wall took 135 ps and rose 87 ps after the tree
       stage. For a gate hung on a net like that, the routing rise outweighs
       the gain, and its registers end about 60 ps later than if the gate had
       not been moved, with the load count inside the rule.
     - Moderate
     - A moved gate or cluster takes a net only if its clock pin lies within
       30 um of the net's driver, the spread already used for gate cloning,
       and on the same side of every macro wall. The limit is set in load
       capacitance and wire length rather than as a count.
     - Open.
   * - 7
     - Rule (a) sets how many gates a copy drives but not how high the copy
       hangs. The gate that drove 19 gates becomes one register copy and four
       gate copies of 5, 5, 5 and 4 gates. Registers under its child gates
       pass two gate delays, about 50 ps, yet section 7.4 hangs each gate
       higher by its own delay, about 25 ps. Those registers then arrive about
       25 ps late, plus the wire of the copy's net. The changed tree leaves
       13.2 ps to the 80 ps skew target, so a nested branch at the latest
       arrival takes skew to about 92 ps. The rule also does not group a
       copy's gates by location, so one copy can drive five gates spread
       across the macro field on a net that the tree builder does not
       balance.
     - Moderate
     - Each copy is hung higher by the sum of the gate delays on its deepest
       path to a register, found bottom up in the order that rule (a) already
       sets. A copy's gates are grouped by location with the 30 um spread
       limit used for registers. The enable setup of each raised copy is
       checked, because its clock arrives earlier by that height and setup at
       SS has 2.6 ps in hand.
     - Open.
   * - 8
     - Rule (b) gives both a number (fewer than 16 loads) and a link to the
       builder's leaf fanout, which the plan does not state. If that fanout
       is set to 12, the rule lets a net carry a third more loads than the
       builder gives a leaf net. If it is set to 20, nets that the builder
       made with 16 to 20 loads already exceed the limit and take no moved
       gate. The rule also does not say whether the copies from rule (a) and
       the macro clock buffers count as loads.
     - Minor
     - The limit is stated once as a number, the builder's leaf fanout is set
       to match it in the clock tree script, and the plan states that every
       clock pin on the net counts, including gate copies and macro buffers.
     - Open.

The sums of the stage table (471 and 315 ps), the 50 ps port-skew bar as 5%
of the 1.0 ns period and the FF scaling of the macro offsets were recomputed
and agree, and the -80 to -40 ps range is wider than the step of about 35 ps
between tree levels, so a feed inside it exists in principle. The bottom-up
order of rule (a) is sound, because the number of gate loads of a gate is
known only after the gates below it are cloned, and the changed tree meets
the skew and setup targets at the tree stage.

8 Review of the branch feeds and macro feed pairs
==================================================

Section 7.4 of the Hyalite-RMW Specification was changed in four ways. Every
clock gate is now an SLVT ICGx4. A branch whose latest register lands more
than 10 ps after the median of its domain gets a feed buffer on an earlier
upper net within 120 um. Each macro gets a feed buffer on a tree net within
200 um and a pin buffer at its clock pin, aimed 60 ps ahead of the register
mean at SS. A new paragraph relates the tree-stage estimate to the routed
arrival and sets a tree-stage bound of 372 ps for the routed cap of 350 ps.

The review read the Hyalite-RMW requirements and sections 7.1 to 7.4 of the
Hyalite-RMW Specification, together with the figures of the changed tree
stage on the same placement as the previous flow (placement estimates at SS
with the late derate, in functional mode, before timing repair). No code, run
record or other document was read and no tool was run. Skew is taken as the
latest late arrival less the earliest early arrival, with the sign-off
derates of 0.95 early and 1.05 late, so an early arrival is 0.905 times the
late one. Where a case needs a figure that neither document gives, the
assumed value is stated in the case. Every figure derived here is an
estimate.

The faults found are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 35 5

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The stage misses its own bound. With the median at 352.4 ps, 56
       registers lie beyond 372.4 ps and the latest is at 376.0 ps, 4.0 ps
       over 372 ps. No step after the feed rounds acts on late registers,
       because the balance only delays early clusters. The bound also rests
       on the mean shift of 30.1 ps, while the calibration has shifts as
       small as 8.2 ps. A cluster at 372 ps with that shift routes at
       363.8 ps, 13.8 ps over the cap, and the register at 376.0 ps routes at
       367.8 ps. With a normal spread about one cluster in ten shifts by less
       than the 22 ps that a cluster at 372 ps needs. If the 132 registers
       above the 99th percentile (370.3 ps) form about ten clusters with
       independent shifts, the chance that at least one routes over 350 ps
       is about three in four.
     - Serious
     - Set the tree-stage bound at 358 ps (350 ps plus the smallest shift of
       8.2 ps) and make the feed rule act on that bound. This needs the
       domain about 14 ps lower, which the port driver, clock mux and trunk
       can give, since they are 42 ps over their budgets in the insertion
       table. Check the cap on the routed layout and correct misses with a
       clock ECO.
     - Open.
   * - 2
     - Section 7.4 states that routing does not widen the spread, but its
       calibration gives each cluster its own shift, from 8.2 to 44.3 ps with
       a standard deviation of 6.2 ps, so two clusters with equal estimates
       can route 36.1 ps apart. At the tree stage the skew is 376.0 ps less
       0.905 times 335.2 ps, which is 72.7 ps. If the latest cluster shifts
       17.7 ps and the earliest 42.5 ps (two standard deviations each side of
       the mean), the routed skew is 358.3 ps less 0.905 times 292.7 ps,
       which is 93.5 ps, 13.5 ps over the 80 ps limit. At the extremes of the
       calibration it is 104.6 ps.
     - Serious
     - Remove the statement and budget the shift spread at the tree stage.
       With the latest register at 358 ps by the estimate (No. 1), two
       standard deviations of shift keep the skew at 80 ps or less for an
       earliest register at 331 ps or later. Measure the skew on the routed
       layout with the sign-off derates.
     - Open.
   * - 3
     - The feed rule takes any net that drives no register as an upper net.
       It names neither the domain of the source net nor whether that net is
       gated. Section 7.4 splits a gate that drives other gates into copies
       that drive gates only, so the output of such a copy qualifies. Take
       gates nested two deep above registers at about 336 ps, at about 35 ps
       per gate and its wire, so that the top copy net arrives near 266 ps.
       A feed beside it with 60 um of wire to a leaf branch at 372.0 ps lands
       that branch at about 353 ps (266 ps plus 25 ps for the feed, taken as
       half the macro pair, 27 ps for the wire and 35 ps for the branch).
       That is on the median, so it is the pick, and the registers of the
       branch then stop whenever the enable of an unrelated gate is low. In
       shift mode ``scan_en`` opens every gate through its test enable, so
       the scan shift simulation passes. The fault shows only in equivalence
       checking or gate-level simulation of the netlist.
     - Serious
     - Take feed sources only from ungated nets of the same domain below its
       clock mux, and trace each feed input back to the mux through buffers
       before accepting it. Apply the same rule to macro feeds, whose wording
       (a register tree net) admits gate outputs as well.
     - Closed in the flow. The clock tree stage takes feed sources, for
       branches and for macros, only from nets that it reaches from the
       domain's trunk through buffers, so no gate output can be a source.
       Section 7.4 of the specification now says so.
   * - 4
     - Section 7.4 scales a macro offset to FF by 0.64. That holds for cells
       but not for the feed wire, whose delay is set by wire RC and is taken
       here as unscaled at FF. Take a macro at the target of -60 ps with a
       200 um feed, so that 90 ps of its 292.5 ps pin arrival is feed wire at
       0.45 ps/um. At FF the remaining 202.5 ps scales to 129.6 ps and the pin
       arrives at 219.6 ps, while the register mean is at 225.6 ps. The
       offset at FF is -6.0 ps rather than -38.4 ps, 29 ps short of the
       -35 ps (0.64 times -55 ps) at which the plan finds hold met without
       buffers. A 100 um feed gives -22.2 ps, 13 ps short, and a wire that
       scales by 0.8 still leaves the 200 um case 11 ps short. Only feeds
       shorter than about 20 um keep a macro at -60 ps free of hold buffers.
       Every other pin adds hold delay on its short inputs at FF, against the
       10% hold-buffer budget.
     - Serious
     - Model each pair at both corners with its wire part kept apart, and
       pick the feed against the FF hold bound as well as the SS target. Make
       up delay with cells (a further buffer at the pin) rather than wire.
     - In part. Hold at FF after the tree was +9.7 ps with 3,481 hold
       buffers (2.70% of cell area) in run ``branch_feeds``, against
       6,341 (4.80%) in the flow before. The pick still reads SS only.
   * - 5
     - A branch feed lands its branch on the median at SS through up to
       120 um of wire, about 54 ps at 0.45 ps/um. At FF the cells scale by
       0.64 and that wire does not, so a fed branch level with an unfed one at
       SS arrives up to about 19.4 ps later at FF. Section 7.3 stitches a scan
       link with no hold cell when its capture cluster is clocked no more than
       5 ps after its launch cluster. It relies on about 30 ps of clock to QN
       at FF to cover the SI hold time, the 10 ps uncertainty and the repair
       margin. On a link from an unfed cluster into a fed one the capture is
       19.4 ps late at FF, which leaves 0.6 ps for the SI hold time and the
       derate, so the link fails hold in shift mode. Every short functional
       path into a fed branch loses the same 19.4 ps at FF.
     - Moderate
     - Stitch the chains on FF arrivals as well as SS arrivals, applying the
       5 ps rule to the larger difference. Carry the feed wire separately in
       the FF estimate of the tree stage.
     - In part. Hold repair after the tree covers both modes. In run
       ``branch_feeds`` shift-mode hold at FF was +9.7 ps after the tree.
       The chains are still ordered on SS arrivals.
   * - 6
     - The calibration comes from a routed tree without feeds, and section
       7.4 itself records a 98 um leaf net that routed as 192 um around the
       APP macro walls and rose 87 ps. Feeds are single wires of up to 120 um
       for branches and 200 um for macros, estimated at their M5 length, and
       near the APP macros they meet the same walls. A 120 um branch feed
       routed at the same ratio (about 235 um) adds about 52 ps at 0.45 ps/um.
       A branch placed on the median at 352.4 ps then routes at about 374 ps
       after the mean shift, 24 ps over the cap. A 200 um macro feed at that
       ratio adds about 86 ps and moves a macro at -60 ps to about +26 ps,
       far outside the range of -80 to -40 ps.
     - Moderate
     - Estimate the feeds with a global route of the clock nets before the
       rounds judge them, and shorten the search radius where the path
       crosses a macro wall. Measure the shift of fed branches and macro
       pairs separately on the next routed run.
     - Open, and shown in run ``branch_feeds``. On a global route of its
       tree-stage database every clk_core cluster rose 30.0 ps over its
       tree-stage estimate (6.1 ps sd), against 5.9 ps without feeds. The
       trunk took 45.7 ps instead of 25.9 ps.
   * - 7
     - The offsets must be measured on the routed database at SS. At the tree
       stage the latest macro is at -40.9 ps, 0.9 ps inside the range, and
       the earliest at -68.2 ps, 11.8 ps inside. The register mean shifts
       30.1 ps on routing, but each macro pair has its own shift, for which
       no figure is given. If it varies as a cluster does (6.2 ps), the macro
       at -40.9 ps leaves the range when its pair shifts 0.9 ps less than the
       mean, which is close to even odds. The macro at -68.2 ps leaves it at a
       shift of 41.9 ps, inside the observed 44.3 ps. The macro at -40.9 ps
       also ended 19.1 ps from the target after five rounds, beyond the
       10 ps that the rule accepts.
     - Moderate
     - Continue the rounds, or add a step that resizes the pin buffer, until
       every macro is within 10 ps of the target, which leaves at least 10 ps
       to each end of the range. Correct the routed offsets with a
       pin-buffer ECO.
     - Open.
   * - 8
     - The feed moves a whole branch and is aimed at its latest register, and
       the balance moves whole clusters. Take a leaf branch whose registers
       spread from 340.0 to 372.0 ps along its leaf wire, within the 45 ps
       budget of that wire. The feed puts its latest register at 352.4 ps and
       its earliest at 320.4 ps, 32 ps ahead of the median. If the balance
       judges the cluster by its earliest register, it delays it by 20 ps and
       the latest returns to 372.4 ps, over the 372 ps bound. If it does not,
       the skew at the tree stage becomes 376.0 ps less 0.905 times 320.4 ps,
       or 86.1 ps, 6.1 ps over. The tree-stage result also leaves the early
       side open, with 319 registers more than 12 ps ahead of the median and
       the earliest 17.2 ps ahead, so the window stated in section 7.4 is not
       reached.
     - Moderate
     - Judge a branch by its earliest and its latest register, feed it only
       when its spread fits between the median less 12 ps and the upper
       bound, and split a wider branch by location before it is fed. Report
       the early side after the balance as well as the late side.
     - Open.
   * - 9
     - A topmost gate fed through up to 120 um of wire from a BUFx12 sees a
       slower clock edge than from its old driver, and the delay of the
       ICGx4 grows with input slew. The 4 ps test is made on the predicted
       landing, before that is seen. Take a gate branch at 363.0 ps (10.6 ps
       late) and a pick predicted at 358.4 ps, 4.6 ps nearer, so it is made.
       If the slower edge adds more than 4.6 ps to the gate delay, the branch
       ends later than it began, and no rule removes a feed. A correction of
       20 ps also moves the clock pin of the gate 20 ps earlier, which takes
       20 ps from the enable setup check at SS. At FF the feed wire makes the
       pin relatively later, which takes up to 19.4 ps from the enable hold
       check (No. 5). Neither check is part of the rounds. The plan sets no
       slew limit on feed nets, although at 120 and 200 um they are the
       longest single-driver clock wires in the tree, and sign-off checks
       slew.
     - Moderate
     - Measure each feed in place, with the input slew of the branch, before
       accepting it, and remove any feed that does not bring its branch 4 ps
       nearer. Set a slew limit for feed nets, check it in each round, and
       time the enable checks of fed gates in the same rounds.
     - Open.
   * - 10
     - Each pick is predicted on the present load of its source net, but
       several late branches near one early net can pick it in the same
       round. A net with 4 loads can take 16 feeds before it reaches 20. At
       an assumed 0.3 ps per fF for an SLVT BUFx12 at SS, 16 feeds of about
       1 fF slow that net by about 4.8 ps. That cancels the 4 ps gain asked
       of each pick and delays every other branch below the net, some of which
       then cross the 10 ps line. Loads added in the third round are not
       measured by the rule and the balance only delays early clusters, so a
       branch pushed late in that round stays late. This fits the 131
       branches still more than 8 ps off. The balance may also hang early
       clusters on feed nets, which have a single load and are the most
       eligible under the 16-load rule, and that slows a fed branch after its
       last round. The macro rule has no load limit, and it gives the same
       BUFx12 input as 1.2 fF where the branch rule gives 1 fF.
     - Moderate
     - Charge each pick with the feeds already placed on its net in the
       round, and limit feeds to a few per net (for example four). Count macro
       feeds against the same limit, keep feed nets out of the balance, and
       measure once more after the third round.
     - Open, and shown in run ``branch_feeds``. Upper nets carried four and
       eight loads where the builder left two. Four feeds a net at most
       (run ``ct_late_capped``) left the tail later.
   * - 11
     - The program-port registers are kept in their window only by keeping
       the domain inside it. If sign-off checks the 280 ps lower bound on the
       early arrival, as it does for skew, a program-port register needs a
       routed late arrival of at least 309.5 ps. A register at the balance
       floor of 340.4 ps by the estimate routes at 310.3 ps with the mean
       shift (early 280.8 ps, 0.8 ps of margin), and at 304.1 ps with a shift
       one standard deviation larger (early 275.1 ps, 4.9 ps short). At the
       earliest measured arrival (335.2 ps) it is 4.0 ps short even with the
       mean shift. Lowering the domain for No. 1 makes this worse.
     - Moderate
     - Give the program-port registers their own clusters with a tree-stage
       window of 352 to 358 ps. That meets 280 ps on the early arrival at a
       shift two standard deviations above the mean, and 350 ps on the late
       arrival at the smallest shift. State which derate each bound of the
       window is checked with.
     - Open.
   * - 12
     - The requirements ask that every offset be listed with the path that
       needed it and its reason, and they name the FF hold paths that a read
       offset opens as a known risk. The macro rule sets one target, 60 ps
       ahead of the register mean, for all 23 macros and 29 pins, whatever
       their paths, and section 7.4 names no path that needs it. For a macro
       whose read paths meet setup with no offset, the table can give no
       path, yet the offset still opens hold paths at FF that cost hold
       buffers (No. 4).
     - Moderate
     - Derive each macro target from the setup slack of its read paths at
       zero offset (the APP read to minimum commit path for the APP macros),
       and give no pair to a macro that needs none. List the path and reason
       for each pin in the offset table.
     - Open.
   * - 13
     - The 23 macros have 29 clock pins, because each two-port 128x64 macro
       has a read and a write clock, but the rule gives each macro one feed
       and one pin buffer at the pin. If both pins share the pair, the wire
       from the pin buffer to the second pin is outside the model. If each
       pin gets its own pair, the two clocks of one macro can be picked up to
       27.3 ps apart at SS (the measured range), and further apart at FF with
       feeds of different length, so the timing between the ports of the
       macro depends on the pick.
     - Minor
     - State that both pins of a two-port macro are fed from one feed net
       with matched wire, and check the skew between the two pins at both
       corners.
     - Closed in the plan text. Both clock pins of a two-port macro hang on
       one pin buffer. In run ``ct_late_upper`` the two pins of each Q
       macro lay 0.1 ps apart at SS.

Several cases did not fail. The median moved by 1.2 ps from the previous flow
to the changed stage (353.6 to 352.4 ps), which is small against the 10 ps
trigger and the 4 ps gain. The balance cannot move the median, because the
registers it delays stay below it, and no oscillation from that cause was
found. A feed taken from an ungated net below the clock mux carries
``clk_scan`` in shift mode, and a feed into a topmost gate keeps its enable
and test enable, so neither breaks shift mode. ``clk_fab`` and ``clk_llr``
meet the insertion cap (232.7 and 210.1 ps) and have a skew of 46.0 and
45.7 ps by the sign-off measure, which stays under 80 ps (77.9 and 77.6 ps)
even with the extreme ``clk_core`` shifts applied. The ``clk_core`` skew at
the tree stage is 72.7 ps, within 80 ps. Counting a gate and a buffer for each
of the 1,087 clusters, the 249 feeds and about 50 macro buffers, the SLVT
clock cells come to about 2,500, or about 5% of 52,000 instances, so the 35%
cap is at risk only if the logic already uses about 30%. With the gates now
SLVT like the buffers, gated and ungated branches scale alike between
corners. Against the previous flow the latest register fell from 405.4 to
376.0 ps, and the registers more than 20 ps after the median fell from 1,001
to 56.

9 Review of the clock trim
==========================

Section 7.4 of the Hyalite-RMW Specification gained a trim on the routed
layout. Before the swap stage repairs hold, leaf clock gates, leaf buffers
and macro pin buffers are swapped from SLVT to LVT and then to RVT, one step
at a time, to bring early registers within the skew bar, program-port
registers into their window and early macros into their offset range.

The review read the Hyalite-RMW requirements and sections 7.1 and 7.4 of the
specification as first written for the trim. No code, run record or other
document was read and no tool was run. The figures derived in the cases are
estimates, with the assumed values stated in each case. The faults found are
listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 35 5

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The trim stops when a register lies within 77 ps of the latest, read
       as a spread of late arrivals, but the skew target takes the latest
       late arrival less the earliest early arrival. With the latest at
       347 ps a register stopped at 270 ps arrives early at 244.3 ps, and the
       skew is 102.7 ps.
     - serious
     - Judge the skew on the target's own measure and state the derate of
       every quantity of the trim.
     - Closed in the plan text. Section 7.4 now gives the early arrival with
       the 0.95 derate against the latest late arrival. The stage measured it
       so from its first version.
   * - 2
     - The program-port floor is the early arrival. A register raised to
       283 ps late arrives early at 256 ps, and a cell moves its registers by
       at most 22 ps at SS, so a port register far below the window cannot
       be brought in.
     - serious
     - State that the floor is judged on the early arrival, and give the
       port registers a branch of their own at the tree stage for gaps
       larger than one cell's steps.
     - In part. Section 7.4 judges the floor on the early arrival. The
       branch of section 4, fault 1, is not built.
   * - 3
     - The keep rule "no register passes 347 ps or the latest register" can
       be read as the larger of the two, and the trim would then add cap
       misses on a layout whose latest register is over the cap.
     - serious
     - Keep the smaller of the two, and do not trim a layout that misses
       the cap.
     - Closed in the plan text for the first part, which the stage already
       did. The second is not taken: on a layout over the cap the trim still
       moves port registers and macros into their windows without adding a
       miss, and the late register stays a miss of the clock_insertion
       target.
   * - 4
     - The macro offsets are judged against a register mean that the
       register steps move, so a macro at -77 ps can end past -80 ps.
     - moderate
     - Trim registers first, recompute the mean, then trim the pin buffers.
     - Closed in the plan text, as the stage does. Macros are not part of the
       mean, so their steps do not move it. The port-skew bar is not a keep
       condition of a register step.
   * - 5
     - Hold is not a keep condition, and the trim reads SS in functional
       mode only. A step delays the capture clock of every path into the
       cell's registers, in both modes and at every corner.
     - moderate
     - Keep a step only when hold at FF in both modes stays above a stated
       margin, and report the hold cost.
     - Open. The swap stage's hold rounds follow the trim at every corner in
       both modes. On the global route of the tree of commit 90e100d the
       trim moved the worst FF hold from 9.6 to 8.0 ps in functional mode
       and from 2.4 to 2.7 ps in shift mode, with no endpoint under 2 ps.
       On the routed layout of run ``full_pass_eighth`` the stage's first
       round then read shift-mode hold of -13.2 ps at SS and -4.2 ps at TT,
       which five data-path swaps mended (+3.4 ps at the worst).
   * - 6
     - A cell that drives registers and clock gates together is never
       slowed, a step cannot narrow the spread under one cell, and no
       register more than 99 ps (77 plus 22 ps) before the latest can be
       brought in.
     - moderate
     - Judge a cell on every register of its cone, and fix spreads inside a
       leaf net and misses beyond one cell's steps at the tree stage.
     - Open. These are limits of the trim, and such misses stay misses of
       the clock targets.
   * - 7
     - The steps were given at SS only, and a threshold step need not scale
       between corners like the tree's own delay (0.64 from SS to FF).
     - minor
     - Give the TT and FF steps and evaluate each step at FF.
     - In part. Section 7.4 gives the steps at SS, TT and FF. A step at FF
       is about 0.4 of that at SS, so the trim costs less hold at FF than
       scaling suggests. Steps are not evaluated at FF.

Several cases did not fail. A step kept under 60 ps of slew at SS meets the
60 ps bar at TT, and the clause that allowed a step under the slew already
present could never admit one, so it was removed. One or two pin-buffer steps
take no macro into the band from -55 to -40 ps that needs hold buffers. A
trimmed port register stays within 50 ps of the mean while the mean holds.
Within a domain the trim moves shift-mode and functional arrivals alike,
since ``clk_scan`` enters at the same clock mux. Setup in shift mode has a
10 ns period, the trim only lowers the SLVT share, and no wire changes.

10 Review of the trim's slew guard and parent steps
===================================================

Section 7.4 of the Hyalite-RMW Specification changed the trim in two ways.
The slew guard at a trimmed register became 75 ps at SS, from a measured
ratio of TT to SS slew, and a cell with no step left hands the rest of its
need to the clock cell that drives it alone. The program-port gates reach
RVT first and go on at their feed buffers in this way.

The review read the Hyalite-RMW requirements and sections 7.1 and 7.4 of the
specification with the change. No code, run record or other document was
read and no tool was run. Figures that the plan does not give were assumed
in the cases and are stated there. The faults found are listed in the next
table.

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 35 5

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The 75 ps guard rests on a ratio from one layout (0.66 to 0.77),
       which leaves no margin at 0.8, and the ratio varies with flavour and
       reaches 0.92 where the wire sets the slew. At an assumed ratio of
       0.85, a step that leaves 73 ps at SS gives 62.1 ps at TT.
     - serious
     - Judge each step's slew at TT, or keep 60 ps at SS until the ratio
       holds over several layouts and each flavour.
     - In part. The ratio was measured after the first trim, on a layout
       that had SLVT, LVT and RVT leaf cells. The trim still sees SS only.
       The slew at every clock pin is measured at TT on the final database
       of run ``trim_closure`` (record Trim Closure), and sign-off judges it
       at TT.
   * - 2
     - A parent step changes the slew at the clock pin of the gate that it
       drives, which the register guard does not see. With an assumed rise
       from 52 to 70 ps at SS and a ratio of 0.88, that pin reads 61.6 ps
       at TT. The slower clock also moves the gate's enable checks, and the
       text said that only cells whose every load is a register are
       slowed.
     - serious
     - Name the sole parent as the exception, judge the slew at each pin
       that the parent drives, and judge the enable checks.
     - Closed. A parent step is kept only while the slew at each clock
       input between it and the registers stays under 60 ps at SS, and the
       text now says that the trim starts at such cells. The enable checks
       of every clock gate are hold endpoints of the swap stage's rounds at
       SS, TT and FF in both modes.
   * - 3
     - The port-skew bar holds each program-port register within 50 ps of
       the domain mean, and the trim judges only 283 and 347 ps while its
       steps raise the mean. With a mean of 335 ps a register at 283.4 ps is
       51.6 ps below it.
     - moderate
     - Refuse a step that takes a program-port register outside the mean
       plus or minus 47 ps, recomputed after each step.
     - Open in the stage. The measured margin is given in record Trim
       Closure, and sign-off judges the port skew.
   * - 4
     - The keep rule for a macro pin buffer named no setup test, so an APP
       macro moved from -94.5 to -61.8 ps could leave its read path at an
       assumed -12.7 ps.
     - moderate
     - Keep setup on the macro steps as on the register steps.
     - Closed in the plan text. Every step, a macro step included, was
       already kept only while worst setup at SS stays at zero or above,
       and section 7.4 now says so.
   * - 5
     - The text did not say whether a macro pin buffer hands its need to
       its feed buffer, whose step would move the slew at the pin buffer's
       input unseen.
     - minor
     - State the scope, or judge that slew as in fault 2.
     - Closed. The hand-off applies to pin buffers too, and the slew at
       the pin buffer's input is judged as in fault 2.

Several cases did not fail. The chain of parents stops, since every feed
buffer hangs on an upper net with several loads. A parent that drives one
cell has that cell's cone, so no sink that is not judged is moved. No step
passes the latest register or 347 ps, so the cap holds. The port gates and
their feeds have about 37.6 ps of steps at SS against the 21.7 ps needed. A
trimmed register's setup gain at SS exceeds the hold that it costs at FF,
where a step is 0.34 to 0.47 of its value at SS. The macro guard of 60 ps at
SS gives 55.2 ps at TT at a ratio of 0.92, and the 77 ps stop leaves 3 ps
under the skew target.

11 Review of the loader's wait after an LLR reset
=================================================

Section 6.3 of the Hyalite-RMW Specification changed the loader. A page
start whose query an LLR reset flushes still gets its reply, and when the
reply is a load the loader keeps the entry and waits for the page to be
sent again. While it waits, a first beat of codeword 0 with another tag is
sent to the tracker as a probe, which reads the owed list without changing
it. A tag that no owed request has is drained and the entry keeps waiting,
and the tag of a younger owed request ends the waiting request with
``LLR_ABORT``. Before the change every such beat ended the waiting request,
including the copy of the page ahead of it that the NAND read path sends
again after the reset. The Interface's reset rules (section 9.1) were
corrected at the same time.

The review read the Hyalite-RMW requirements, sections 5, 6, 8 and 9 of the
Interface and sections 6.3 and 6.8 of the specification with the change. No
code, run record or other document was read and no tool was run. The faults
found are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 35 5

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Request A (tag 5) loads whole, and W's page start is flushed during
       its query 50 ns later. The NAND read path must send A's page again,
       but A completes first, and the fabric reuses tag 5 for request N of
       another flash page. A's copy then ends W with ``LLR_ABORT`` and
       loads into N, whose dirty lines are merged onto A's page.
     - serious
     - Count each copy that the NAND read path sends again as a page
       requested under its tag, so that the tag is not reused before it
       has gone. Sending nothing again, the other fix proposed, would end
       every waiting request with ``NO_LLR``.
     - Closed in the plan text (Interface, section 6.2). The rule binds
       the fabric, which the testbench plays.
   * - 2
     - The fabric may send again a request that ended with ``LLR_ABORT``
       only after its page was sent again, which never happens for a page
       broken off without a reset, for a request overtaken by a younger
       page, or for a page whose last beats sat in the LLR FIFO for more
       than 100 ns while the loader stalled. Such a request could never be
       sent again.
     - moderate
     - The fabric waits until the NAND read path has sent again every page
       that the rule asks of it, which holds at once when nothing is due.
       The two sides of the controller must share that knowledge, since
       the block gives no sign of it.
     - Closed in the plan text (Interface, section 9.1).
   * - 3
     - The waiting request W fails as malformed, so its entry ends the
       wait and is freed, and the fabric sends W again under tag 6 at
       once. W's copy then arrives ahead of the older request X's page,
       judges X lost and loads into the new request.
     - moderate
     - The new request must wait for W's copy, which the rule of fault 1
       gives, since that copy is a page requested under tag 6.
     - Closed in the plan text with fault 1.
   * - 4
     - The Interface named only the younger page's case. That a page of a
       tag nobody owes is drained during the wait was given in the
       specification alone, and the Interface did not say whether the NAND
       read path forgets its place on ``rst_llr_n``.
     - minor
     - State both in section 9.1 of the Interface.
     - Closed in the plan text. Both waiting rules are checked by
       ``llr_resend_unowed_page`` and ``llr_resend_younger_page``.

The case that led to the change is repeated in run ``review_architecture``
by ``llr_resend_page_ahead``, at seven reset points by
``llr_resend_phases``, and behind a request whose page is lost by
``llr_resend_lost_request``. Each of the five checks fails on the RTL before
the change.

Several cases did not fail. The copy of a page that has left the owed list
is drained and the waiting request loads on its own copy. A second LLR
reset during a probe voids the reply and leaves the owed list as it was,
and one after the waiting page began to load ends it with ``LLR_ABORT``. A
core or fabric reset during the wait clears every request. A page whose
copy never comes ends the waiting request once, when a younger page starts.
Older malformed or lost requests are judged before the waiting request
loads, so a probe that finds the tag always finds a younger request. Two
lost pages in a row recover and three stop the block, as section 6.3 of
the Interface states.
