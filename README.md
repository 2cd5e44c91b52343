# Hyalite-RMW

Hyalite-RMW is the read-modify-write page merger of a byte-addressable flash
controller, hardened as one ASAP7 block at a 1.0 GHz core clock. It takes a
merge request and the dirty 64 B lines of a 4 KiB page from the fabric,
decodes the old page from soft-read LLRs with a layered offset min-sum LDPC
decoder (64 lanes, two codewords interleaved), merges clean and dirty lines,
re-encodes the page and streams it to the channel sequencer. It holds 23 SRAM
macros and is placed four times in the controller.

## Status

This is release 1.0 of the block. Its release run, `signoff run
signoff/hyalite_rmw.toml --release` at commit d465fea, ends `SIGNOFF PASS`
with 31 checks passing, after a `--record` run wrote this layout's figures
into `runs/signoff.csv`. The block is still **not signed off** as the
requirements define it, because the project's own clock targets fail and
the build is not one `make signoff` from an empty build folder. Every
figure below comes from run `release_1_0` unless a row names another run
(record Release 1.0).

Run `release_1_0` continues the clean `make signoff` of commit cb6b553 (run
`full_pass_seventh`: synthesis to detailed route from an empty build
folder) at commit 94b0bd6, from the threshold swap ECO stage, the first
stage whose inputs changed. The stages after it (final, GDS, views and the
own checks) were all run again; its own sign-off step was stopped once
slack and electrical had passed, and `signoff run --release` then judged
the same build in full at commit de219b0, with the views of that run
committed. The RTL is frozen except for one change with a reason (commit
911e378), and so is the outline (die 279.072 x 233.280 um).

Closed on this layout: setup and hold in both modes at SS, TT and FF (the
swap ECO mended the last three shift-mode hold misses without a new
route), slew and capacitance, equivalence, rtl, structure, mutants, DRC,
LVS, the grid, IR drop, power, the sign-off clock bars, gate simulation,
the hold-buffer share (5.26%), the SLVT share, the floorplan outline, the
scan enable check, the read-back of the views, the timed scan shift and the planted faults of every own check.

Open: clk_core insertion (389.5 ps against 350 ps) and skew (114.1 ps
against 80 ps), the program-port window (267.2 to 351.4 ps against 280 to
350 ps), the macro clock offsets (-78.7 to +63.1 ps against -80 to
-40 ps) and the 12 offset-table rows past the insertion cap. On the later
layout of run `full_pass_eighth` (below) only the skew and the port window
still miss, by 0.5 and 0.6 ps, and they stand in the pending row
`clock_insertion` with their cause and attempts. Since commit 90e100d the flow
feeds late clock branches from upper tree nets, uses SLVT clock gates and
gives each macro a feed and pin buffer pair (records Clock Branch Feeds
and Macro Clock Feeds). On the placement of this run that took the latest
clk_core register at the tree stage from 405.4 to 376.0 ps by the
estimate, with every macro inside its range, and met setup and hold at
global route. By the global route's own estimate, however, the clk_core
arrivals rose 30 ps over the tree stage's (6 ps before), through a slower
trunk and the feeds' load on the upper nets, so the change is not shown to
improve the routed tree. It has not been routed, and the release layout
does not have it.

Since the commit of record Route Layer Settings the global route assigns
layers by their resistance and gives M2 and M3 less capacity (0.6 and
0.45). The slow trunk above was the plain assignment's: it had put the
trunk on M4. On the tree of commit 90e100d the global-route stage's own
estimate then put the clk_core registers at 318.3 to 356.5 ps (run
`grt_stage_adjusted`; 352.3 to 405.0 ps before, run `grt_stage_feeds`) and the macros 57.2 to 82.0 ps ahead of their mean, with
setup and hold met and 3,649 hold buffers (2.81%). With the adjustments
alone, the release tree's detailed route (run `route_adjust`) had half the violations after
its second pass, ended clean with 21% less CPU time (30 h 28 min, 35.7 GB
at its peak) and gave the same routed clock. Neither change has been
routed with the tree of commit 90e100d, so the routed clock of the
committed flow is still not known.

Run `full_pass_eighth` (record Eighth Full Pass) is the first routed
layout of that flow, a `make signoff` of commit 7b09ec7 (14 threads) whose
stages to placement came from the build of `full_pass_seventh` with the
same content stamps. Its detailed route ended clean after seven passes
(3 h 41 min, 39.2 GB at its peak). Since commit 9a712cf the swap stage
first trims the clock on the routed layout, slowing leaf clock gates and
buffers by threshold swap (Specification, section 7.4). The project's
target scripts on its final database give clk_core insertion 347.0 ps
(cap met; 389.5 ps on the release layout), skew 80.5 ps (114.1 ps), the
program-port registers at 279.4 to 343.9 ps (267.2 to 351.4 ps), the
macro offsets at -76.4 to -57.3 ps (pass; -78.7 to +63.1 ps) and none of
the 30 offset-table rows past the cap (12 of 30). Before the trim the
same layout read 88.6 ps of skew and 261.3 ps at the earliest port
register. The session ended before this layout's views and sign-off run,
so the table below still gives the release layout, and this layout is not
signed off.

![Block picture](runs/release_1_0.png)

The picture shows the die and core outline, the 23 macros by name, the
standard cells coloured by unit and the routed clk_core trunk (black) from
the clock root on the east edge. It was drawn by `flow/block_image.py`
(`make picture`) from the final database of run `release_1_0`.

The table gives each target against its result on run `release_1_0`; the
sign-off rows come from its release run, the others from the project's own
checks run by its `make signoff`.

| Target | Limit | `release_1_0` | Source |
|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` under the release bars | `SIGNOFF PASS`, 31 passed (release run at d465fea) | sign-off run |
| Page time at three iterations | 7,600 cycles or fewer | 7,488 cycles (18 of 18 items) | sign-off bench |
| RTL coverage, mutants | pass | pass (lines 98.9%, branches 98.2%, mutants 96.7%, control mutants 90%) | sign-off coverage, mutants |
| Equivalence, rtl match, structure | pass | pass | sign-off equiv, rtl, structure |
| Crossings, LVS, DRC, grid, placement, routing, gate simulation, SDC, macros, size, clocks | pass | pass; lock and rebuilt pass too | sign-off run |
| Setup at SS | 0 ps or better | +18.4 ps (clk_core, SS), met in both modes at every corner | sign-off slack |
| Hold at FF | 0 ps or better | +1.5 ps (a scan link at FF), met in both modes at every corner | sign-off slack |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at every port that switches | pass (13 of 13 items) | sign-off electrical |
| Static IR drop | 3% a rail | VDD 1.63%, VSS 2.01% (estimates: typical-only macro power) | sign-off ir |
| Power at the workload | | 149.3 mW (estimate), of which the macros 119.8 mW | sign-off power |
| Planted faults of the own checks | each check fails once | pass, 7 of 7 (each own check fails on its planted fault) | sign-off faults |
| clk_core insertion and skew | 350 ps, 80 ps | 389.5 ps, skew 114.1 ps (fail; the sixth pass had 453.1 ps and 228.9 ps) | target `clock_insertion` |
| clk_fab / clk_llr insertion and skew | 350 ps, 80 ps | 239.1 / 216.2 ps, skew 70.7 / 60.7 ps (pass) | same |
| Program-port registers | 280 to 350 ps | 267.2 to 351.4 ps (fail) | same |
| Macro clock offset | -80 to -40 ps | -78.7 to +63.1 ps (fail) | target `clock_offsets` |
| Offset table, insertion cap | every offset within 350 ps | 12 of 30 rows over (up to 389.5 ps) | `make offset-table` |
| Hold buffers at FF | under 10% of cell area | 5.26% (7,038 buffers, 713.1 of 13,553.2 um2) | target `hold_share` |
| SLVT share | 35% or less | 0.81% (767 of 94,907 cells) | target `slvt_share` |
| Starting utilization, aspect | 53%, 1.2:1 | pass (53.04%, 1.20) | target `floorplan_outline` |
| Scan enable | every register a scan flop on `scan_en` | pass (15,864 registers) | `make scan-enable-check` |
| Scan shift, timed at FF | every chain, every wire annotated | 16 chains and 15,848 links without a mismatch; 234,230 wires annotated, none left out | `tests/scan/run_scan.sh` with the SPEF |
| Hand-off views read back | every mode and corner | pass (func and shift at SS, TT, FF) | `make views-check` |
| Detailed route | clean | 0 violations, 3 h 32 min, 37.8 GB (run `full_pass_seventh`) | route log |
| Swap ECO | no new route | 4 cells to a slower flavour, 1 round, 8 min 36 s | stage `swap` |


## Open items

- Sign-off. The release run passes, but the block is not signed off while
  the project's own clock targets below fail.
- Run `full_pass_eighth` (commit 7b09ec7) stopped with the session in its
  sign-off run, after slack (36 of 36) and electrical (13 of 13) had
  passed and before DRC, IR, clocks and the own checks that follow it. Its
  rebuilt check fails until the views of this layout are committed.
- Clocks: on the layout of run `full_pass_eighth` the clk_core skew is
  80.5 ps against 80 ps and the earliest program-port register 279.4 ps
  against 280 ps (pending row `clock_insertion`); the cap, the macro
  offsets and the offset table pass there. The clock trim ran short on
  nine leaf cells: the five program-port clock gates reached RVT, and four
  gates that set the earliest register were held by the trim's slew guard
  of 60 ps at SS, which is stricter than sign-off's 60 ps at TT. The port
  registers still have no branch of their own (Hyalite-RMW Design Review,
  section 4, fault 1), and the review of the trim (section 9) leaves its
  hold cost unbounded in the trim itself and its reach limited to one
  cell's steps. On the release layout the clock targets fail as in the
  table.
- Release process: the release run is not one `make signoff` from an empty
  build folder; the stages to detailed route come from the clean run of
  commit cb6b553, and the stages from the swap ECO on were run at commit
  94b0bd6 in a copy of that build (record Release 1.0). In that run the
  sign-off step of `make signoff` was stopped after slack and electrical
  had passed, and the release run judged the same build in full.
- ECO: the buffer-insertion ECO stage's detailed route passes 20 GB within
  ten minutes (record ECO Memory), so it stays outside the chain; the
  threshold swap ECO, which needs no new route, is in the chain.
- The smallest hold margin is 1.5 ps at FF on a scan link (QN to SI) that
  the swap ECO cannot slow, and 3.1 ps on `llr_tvalid` in shift mode.
- Hyalite-RMW Design Review, section 6 (the scan re-stitch), leaves faults
  1 to 4 open, and section 7 (the load limit on clock-tree moves) leaves
  seven of eight open in the flow (fault 4, the macro feeds, is in the flow
  since commit 90e100d but not routed).
- The accuracy of the views against the block (Integration Notes, section
  4.3) was measured on run `full_pass_fourth` only.
- The timed scan shift does not simulate the macros' clock-to-output
  delays, which have no path in the macros' simulation models.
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
| `make synth floorplan pdn scan place cts grt route swap final gds` | the flow stages, each with its own database in `build/hyalite_rmw/`; `swap` is the threshold swap ECO on the routed layout |
| `make signoff` | every stage and the hand-off views, then `signoff run signoff/hyalite_rmw.toml`, the target scripts, the scan enable check, the read-back of the views, the offset table, the timed scan shift on the final database and the four-state check |
| `make views`, `make views-check` | LEF abstract, Liberty at SS, TT and FF, netlists, SPEF, GDS and stand-alone SDC for each mode and corner in `build/hyalite_rmw/views/`, and their read-back into a fresh top |
| `make offset-table OFFSET_TABLE=...` | the table of clock offsets, generated from the routed database |
| `make picture` | the block picture (macros, cells by unit, clk_core trunk) of the final database |
| `make eco` | the buffer-insertion ECO round on the routed database in three sessions, outside the chain (its detailed route does not fit beside a second run) |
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
  database of run `release_1_0` by `scripts/targets/offset_table.tcl`.
- `views/`: the committed LEF abstract and Liberty views, generated by
  `make views` (see its README).
- `runs/`: run records, pictures and the release record (Release 1.0).
- `doc/code_tables.rst`: the base matrix, generated by the model.

