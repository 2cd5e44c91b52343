.. ------------------------------------------------------------------------------
.. threshold_swap_eco.rst
.. ECO by threshold swap on the routed layout
.. ------------------------------------------------------------------------------

=============================
Threshold Swap ECO
=============================

1 Cause
=======

On the routed layout of run ``full_pass_seventh`` sign-off's slack check
met setup at every corner in both modes and missed hold in shift mode only
(Seventh Full Pass, section 4):

- at SS by 0.9 ps, ``u_ingress.u_owed.g_sync[2].u_read_pointer_sync``
  from ``data_in`` to ``stage1``, through one inverter (``_078638_``,
  INVx1 LVT). In shift mode both flops take ``clk_scan``, through the core
  and the fabric trees;
- at TT by 3.8 ps and at FF by 3.0 ps, from the port ``llr_tvalid`` to
  ``u_loader.buffered_valid``, through the port buffer and two gates, all
  LVT.

The flow's hold repair ran on the flow's constraints, where these paths
are not the worst, and the ECO stage that inserts buffers cannot route
within the machine's memory beside a second run (record ECO Memory). Each
miss is a few ps on a path with more than 5 ns of setup slack in shift
mode.

2 Change
========

The kit's three threshold flavours of a cell share its outline, pins and
obstructions and differ only in the threshold layers, so a cell swapped to
a slower flavour keeps every wire. The stage ``make swap``
(``flow/eco_swap.sh`` and ``flow/eco_swap.tcl``, commit 94b0bd6) stands
between detailed route and the final stage:

- the routed layout is extracted in a session that writes no database;
- each round runs six sessions side by side, one for each sign-off mode
  (func, shift) and corner (SS, TT, FF), each with only its corner's
  Liberty loaded and the sign-off constraints of its mode;
- a session lists every hold endpoint under a margin of 2 ps, walks its
  data path from the endpoint back to the launch flop, and tries each
  combinational cell's slower flavour (SLVT to LVT, LVT to RVT) in the
  timer. A swap is kept when the endpoint's hold slack rises, the worst
  setup path through the cell keeps a guard (30 ps at SS, 60 ps at TT,
  90 ps at FF, since a cell is about twice as slow at SS as at FF), and no
  slew or capacitance miss is added;
- the swaps of all six sessions are applied to the database, and the next
  round scans it again. The stage ends when no session lists a swap, and
  fails after five rounds, or when a session ends with setup below zero
  (or below the routed layout's, were that negative) or with more slew or
  capacitance misses than the routed layout had.

Flops and macros are never swapped, so a hold path whose launch flop
drives the endpoint directly (a scan link from QN to SI) is left as it is.

3 Run on the seventh routed layout
==================================

The run ``swap_seventh_layout`` ran the stage on the routed layout of
``full_pass_seventh`` (the second run's ``5_2_route.odb``), with two
threads a session. It took 8 min 36 s, with 1.6 GB in the largest session,
and swapped four cells in one round:

=====================  ==============================  ==============================
Cell                   Swap                            Asked for by
=====================  ==============================  ==============================
``_078638_``           INVx1 LVT to RVT                shift SS
``_144795_``           OA21x2 LVT to RVT               shift SS, TT, FF
``_144794_``           AO21x1 LVT to RVT               shift TT, FF
``port_buffer_330``    BUFx4 LVT to RVT                shift FF
=====================  ==============================  ==============================

The sessions' own figures (sign-off constraints, one corner each, the
routed layout's extraction) before the stage and in its last round are given
in the next table, in ps.

=====  ======  ==============  ==============  ============================
Mode   Corner  Setup WNS       Hold WNS        Endpoints under 2 ps after
=====  ======  ==============  ==============  ============================
func   SS      +18.4, +18.4    +23.8, +23.8    0
func   TT      +187.0, +187.0  +12.9, +12.9    0
func   FF      +272.1, +272.1  +1.5, +1.5      1 (a scan link, QN to SI)
shift  SS      +339.6, +339.6  -0.9, +2.5      0
shift  TT      +498.3, +498.3  -5.1, +5.8      0
shift  FF      +586.1, +586.1  -5.4, +3.1      0
=====  ======  ==============  ==============  ============================

No session had a slew or capacitance miss before or after. The sessions
read shift-mode hold at TT and FF 1.4 and 2.4 ps worse than sign-off did
on the same layout (-5.1 and -5.4 ps against -3.8 and -3.0 ps), and at SS
the same (-0.9 ps); the stage's margin covers that gap. The first attempt
of this run stopped in the SS session, where a path found before a swap was
read after it (an assertion in the timer); the sessions now find each
endpoint's path again after every swap and hold pins and cells by name.

4 In the chain
==============

The stage ran again in the chain, in run ``release_1_0`` (``make
signoff`` at commit 94b0bd6 on the build of ``full_pass_seventh``), and
swapped the same four cells with the same session figures. The final
stage's report then read hold +1.4 ps on clk_scan (-2.0 ps before), and
the release run's slack check passed 36 of 36 items: setup +18.4 ps at SS,
hold +1.5 ps at FF (func and shift), against -3.8 ps before. Electrical
passed 13 of 13, so the swaps added no slew or capacitance miss (record
Release 1.0).

5 Not run
=========

The run ``swap_seventh_layout`` wrote its database to a scratch folder and
was not taken further; the chain's run replaced it. The buffer-insertion
ECO stage (``make eco``) was not run on this layout.
