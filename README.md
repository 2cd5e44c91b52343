# Hyalite-RMW

Hyalite-RMW is the read-modify-write page merger of a byte-addressable flash
controller, hardened as one ASAP7 block at a 1.0 GHz core clock. It takes a
merge request and the dirty 64 B lines of a 4 KiB page from the fabric,
decodes the old page from soft-read LLRs with a layered offset min-sum LDPC
decoder (64 lanes, two codewords interleaved), merges clean and dirty lines,
re-encodes the page and streams it to the channel sequencer. It holds 23 SRAM
macros and is placed four times in the controller.

## Status

The block is **not signed off**. The RTL is frozen except for one change
with a reason (commit 911e378: the LLR chunk of `llr_loader` is shifted into
place, because the sign-off mutants netlist evaluated the indexed
part-select wrongly), and the outline is frozen (core 274.752 x 228.960 um,
die 279.072 x 233.280 um, the die-area goal of 65,101 to 65,103 um2).

The latest run with a sign-off verdict is `full_pass_sixth`, the first
`make signoff` from a clean checkout with an empty build folder (commit
db0e20f, recorded in Sixth Full Pass). It ended `SIGNOFF FAIL` with 22
checks passing; failed: equiv, rtl and structure (two ports with two
drivers, fixed in the flow by commit 6fc9ef4), rebuilt, faults and record;
open: slack and electrical. Its release run was not completed, and no
release has been made.

The latest flow is commit cb6b553 (run `full_pass_seventh`, recorded in
Seventh Full Pass), which adds the reset-input buffers and net renames of
commit 6fc9ef4 and a load limit on clock-tree moves. A clean `make signoff`
of it was run twice, on two machines, and gave the same figures from
placement to the fourth pass of detailed routing: placement +0.7 ps, tree stage -3.6 ps setup and
-35.4 ps hold (clk_core 337.0 to 405.4 ps, skew 68.4 ps), global route
+21.9 ps and +10.0 ps with 5.26% hold buffers, and a clean detailed route on both.
The final reports of both runs read +18.4 ps setup on clk_core, TNS 0,
no slew or capacitance miss, and a hold miss of 2.0 ps in the clk_scan
group (`u_ingress.u_owed.g_sync[2].u_read_pointer_sync.data_in` to its
`stage1`, a synchronizer's first stage with both flops on the scan clock). Neither run reached its sign-off run: the first machine
was replaced during the views, and the second run, whose detailed route took
3 h 32 min (peak 37.8 GB) on this machine, was still in its views when this README
was written. On the second run's routed layout, sign-off was run for slack and
electrical alone (`--only slack,electrical,clocks`, the clocks check not
reached): electrical passes, setup meets at every corner and mode, and hold
misses only in shift mode, by 0.9 ps at SS and 3.8 ps at TT. The full
sign-off run was not reached.

![Block picture](runs/full_pass_fifth.png)

The picture shows the die and core outline, the 23 macros by name, the
standard cells coloured by unit and the routed clk_core trunk (black) from
the clock root on the east edge. It was drawn by `flow/block_image.py`
(`make picture`) from the final database of run `full_pass_fifth`, whose
floorplan is that of the later passes.

The sixth pass's column holds the figures of its `make signoff` at commit
db0e20f. The seventh pass's column holds the flow's own stage reports of
commit cb6b553 (flow constraints, placement or global-route estimates where
marked), which are not sign-off figures; "not run" marks a check that the
seventh pass did not reach.

| Target | Limit | `full_pass_sixth` | `full_pass_seventh` | Source |
|---|---|---|---|---|
| Page time at three iterations | 7,600 cycles or fewer | 7,488 cycles (18 of 18 items) | not run (RTL unchanged since the sixth pass) | sign-off bench |
| RTL coverage, mutants | pass | pass (lines 98.9%, branches 98.2%, mutants 96.7%) | not run (RTL unchanged) | sign-off coverage, mutants |
| Equivalence, rtl match, structure | pass | fail: two ports with two drivers (net names; fixed in the flow by commit 6fc9ef4, not signed off again) | not run | sign-off equiv, rtl, structure |
| Crossings, LVS, DRC, grid, placement, routing, gate simulation, SDC, macros, size, clocks | pass | pass | not run | sign-off run |
| Setup at SS | 0 ps or better | -26.9 ps, 3 endpoints, TNS -43.1 ps | met at every corner and mode (sign-off slack run alone); flow's final report +18.4 ps on clk_core | sign-off slack |
| Hold at FF | 0 ps or better | -0.8 ps, 1 endpoint (a scan link), both modes | shift mode only: -0.9 ps at SS (a synchronizer on clk_scan), -3.8 ps at TT and -3.0 ps at FF (`llr_tvalid`); func mode met (sign-off slack run alone) | sign-off slack |
| Slew and capacitance | Liberty's limits | 1 slew miss at SS (0.3207 ns against 0.32), no capacitance miss | pass: no slew, capacitance or fanout miss, every port buffered (sign-off electrical run alone) | sign-off electrical |
| Port buffers | a buffer at every port that switches | 2 ports without (`rst_fab_n`, `rst_llr_n`) | 368 port buffers, `rst_fab_n` and `rst_llr_n` included (placement) | sign-off electrical |
| Static IR drop | 3% a rail | VDD 1.63%, VSS 1.60% (estimates: typical-only macro power) | not run | sign-off ir |
| Power at the workload | | 149.85 mW (estimate) | not run | sign-off power |
| clk_core insertion and skew | 350 ps, 80 ps | 453.1 ps, 228.9 ps | 337.0 to 405.4 ps, skew 68.4 ps (tree stage, placement estimates) | target `clock_insertion` |
| clk_fab / clk_llr skew | 80 ps | 91.3 / 65.7 ps | 34.1 / 29.3 ps (tree stage) | same |
| Program-port registers | 280 to 350 ps | 265.1 to 357.8 ps | 330.8 to 375.3 ps, 282 of 307 past 350 ps (tree stage) | same |
| Macro clock offset | -80 to -40 ps | -63.7 to +75.5 ps | -78.7 to +79.6 ps, 21 of 23 outside (tree stage) | target `clock_offsets` |
| Offset table, insertion cap | every offset within 350 ps | 13 of 30 rows over (up to 407.5 ps) | not run | `make offset-table` |
| Hold buffers at FF | under 10% of cell area | 5.81% (7,835 buffers, 792.8 um2) | 5.26% (7,038 buffers, 713.1 um2, global route) | target `hold_share` |
| SLVT share | 35% or less | 0.85% | 0.79% (tree stage) | target `slvt_share` |
| Starting utilization, aspect | 53%, 1.2:1 | pass | not run (outline frozen) | target `floorplan_outline` |
| Scan enable | every register a scan flop on `scan_en` | pass | not run | `make scan-enable-check` |
| Scan shift, timed at FF | every chain, every wire annotated | 16 chains without a mismatch, 6 wires not annotated (fail) | not run | `tests/scan/run_scan.sh` with the SPEF |
| Hand-off views read back | every mode and corner | pass (func and shift at SS, TT, FF) | not run | `make views-check` |
| Detailed route | clean | 0 violations, 1 h 49 min, 37.6 GB | 0 violations, 3 h 32 min, 37.8 GB (second run; 1 h 45 min, 36.6 GB on the first machine) | route log |

## Open items

- Sign-off of the latest flow. No `make signoff` of commit cb6b553 has
  reached its full sign-off run (Seventh Full Pass); only slack and
  electrical were judged, by a run of those checks alone. No release has been made, and the
  committed views are those of the sixth pass's final stage run again at
  commit 6fc9ef4.
- Hold in shift mode. On the seventh pass's routed layout sign-off's slack
  check meets setup everywhere and misses hold only in shift mode: 0.9 ps
  at SS into a synchronizer's first stage, 3.8 ps at TT and 3.0 ps at FF
  from `llr_tvalid` (the sixth pass missed setup by 26.9 ps).
- ECO: the detailed route of the ECO stage passes 20 GB within ten minutes
  of its first pass, whatever the allocator, the guides or the worker size
  (run record ECO Memory), so it stays outside the chain.
- Electrical passes sign-off on the seventh pass's routed layout (the
  sixth pass had one slew pin and two unbuffered reset inputs); its
  pending row is removed.
- Clocks: clk_core insertion misses the 350 ps cap on every pass (453.1 ps
  routed on the sixth, 405.4 ps at the tree stage of the seventh), and the
  program-port window and the macro offsets miss too (pending rows
  `clock_insertion`, `clock_offsets` and `offset_table`). The macro
  offsets have a fix that was run to global route but not routed (record
  Macro Clock Feeds).
- Hyalite-RMW Design Review, section 6 (the scan re-stitch), leaves faults 1 to 4 open,
  and section 7 (the load limit on clock-tree moves) leaves all eight open
  in the flow.
- Two planted faults (`slow_llr_branch`, `late_macro_clock`) cannot be
  judged while their scripts fail on a clean copy.
- The integration notes give the figures of runs `full_pass_fourth` and
  `full_pass_fifth`; `make port-timing` writes the port tables from the
  final database but has not been run on a later layout.
- The timed scan shift does not simulate the macros' clock-to-output
  delays, which have no path in the macros' simulation models. Its six
  unannotated wires of the sixth pass came from the two-driver netlist;
  with the rename of commit 6fc9ef4 the same script annotated every wire on
  that layout, but not in a clean run.
- Mutants: survivors 9 and 104 were proved equivalent outside the tool; 97
  only moves an unload start by a cycle, which the specification does not
  time, so no test from the specification can kill it.
- The owed-tag register samples its FIFO word every core cycle and is used
  a cycle after the synchronized valid; a register that may go metastable
  while unused is listed here as a weakness.

## Building and testing

The project needs the machine's EDA tools where they lie: Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ORFS ASAP7
platform in `$FLOW_HOME`, and the sign-off command `signoff`, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/hyalite_rmw.toml` is signed off. Python 3 needs numpy.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, four-state check, sign-off function checks with coverage, flow to global placement, early sign-off, floorplan and scan checks |
| `make synth floorplan pdn scan place cts grt route final gds` | the flow stages, each with its own database in `build/hyalite_rmw/` |
| `make signoff` | every stage and the hand-off views, then `signoff run signoff/hyalite_rmw.toml`, the target scripts, the scan enable check, the read-back of the views, the offset table, the timed scan shift on the final database and the four-state check |
| `make views`, `make views-check` | LEF abstract, Liberty at SS, TT and FF, netlists, SPEF, GDS and stand-alone SDC for each mode and corner in `build/hyalite_rmw/views/`, and their read-back into a fresh top |
| `make offset-table OFFSET_TABLE=...` | the table of clock offsets, generated from the routed database |
| `make picture` | the block picture (macros, cells by unit, clk_core trunk) of the final database |
| `make eco` | the ECO round on the routed database in three sessions, outside the chain (its detailed route does not fit beside a second run) |
| `make port-timing PORT_RUN=NAME` | the port slack tables of the integration notes, from the final database |
| `make scan-enable-check` | every register is a scan flop whose SE follows `scan_en` |
| `make xcheck` | four-state simulation of the RTL (Icarus) |
| `make targets TARGET_DB=...` | the project's own clock, hold-share, SLVT and outline targets |
| `make scan-check` | scan shift simulation through every chain of the placed netlist (a routed database needs its SPEF, as `make signoff` gives it) |
| `make model` | the Murphi protocol models (outside CI, package `rumur`) |

A stage is redone when the content of its inputs changes. `NUM_THREADS`
sets the thread count (default 8).

## Documents

- `doc/specification.rst`: the design, code, decoder schedule, memories,
  units, clocking, floorplan and power.
- `doc/interface.rst`: ports, packets, completions, ordering and resets.
- `doc/design_review.rst`: the plan reviews and their fixes.
- `doc/integration.rst`: the integration notes (outline, pins, clocks, port
  timing, resets, test, power and IR).
- `doc/offset_table.rst`: the clock offsets, generated from the routed
  database by `scripts/targets/offset_table.tcl`.
- `views/`: the committed LEF abstract and Liberty views.
- `doc/code_tables.rst`: the base matrix, generated by the model.
- `runs/`: run records and pictures.
