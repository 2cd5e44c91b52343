# Hyalite-RMW

Hyalite-RMW is the read-modify-write page merger of a byte-addressable flash
controller, hardened as one ASAP7 block at a 1.0 GHz core clock. It takes a
merge request and the dirty 64 B lines of a 4 KiB page from the fabric,
decodes the old page from soft-read LLRs with a layered offset min-sum LDPC
decoder (64 lanes, two codewords interleaved), merges clean and dirty lines,
re-encodes the page and streams it to the channel sequencer. It holds 23 SRAM
macros and is placed four times in the controller.

## Status

This is release 1.1 of the block. Its release run, `signoff run
signoff/hyalite_rmw.toml --release` at commit c5afda9, ends `SIGNOFF
PASS` with 31 checks passing, after a `--record` run wrote this
layout's figures into `runs/signoff.csv` (commit c5afda9). That record
run failed only its planted-fault check, because one planted fault no
longer made a bad input on this layout, and the fault was replaced before
the release run (record Trim Closure, section 4). Every project
target script and own check passes on the same build: the clock targets,
the offset table, the hold-buffer and SLVT shares, the outline, the scan
enable check, the read-back of the views, the timed scan shift and the
four-state check. Every figure below comes from run `trim_closure` unless a
row names another run (record Trim Closure).

Run `trim_closure` continues the build of run `full_pass_eighth` (a `make
signoff` of commit 7b09ec7 whose stages to placement came from the clean
run of commit cb6b553 with the same content stamps) from the swap stage,
the first stage whose inputs changed, at commit 5a60a24, with `make views`
and 14 threads. The stages from synthesis to detailed route were not run
again in it, and no `make signoff` from an empty build folder has been
made of this flow: by the content stamps of the Makefile that run would
repeat these stages' inputs, though not their thread counts, so it is not
shown to give this layout. The RTL is frozen
except for one change with a reason (commit 911e378), and so is the
outline (die 279.072 x 233.280 um).

The clock of this layout comes from the tree of commit 90e100d (branch
feeds, SLVT clock gates, macro feed and pin buffer pairs), the
resistance-aware global route with less capacity on M2 and M3 (record
Route Layer Settings), and the clock trim of the swap stage (Specification,
section 7.4), which slows leaf clock gates and buffers on the routed layout
by threshold swap. Since commit a4df769 the trim keeps 75 ps of clock slew
at SS at a register (60 ps at TT, the sign-off bar, at the measured TT to
SS ratio) and goes on at a clock cell's sole parent when the cell has no
step left. That took the last two clock misses of run `full_pass_eighth`
in: skew from 80.5 to 77.2 ps and the earliest program-port register from
279.4 to 283.4 ps (Hyalite-RMW Design Review, section 10, reviews the
change).

![Block picture](runs/trim_closure.png)

The picture shows the die and core outline, the 23 macros by name, the
standard cells coloured by unit and the routed clk_core trunk (black) from
the clock root on the east edge. It was drawn by `flow/block_image.py`
(`make picture`) from the final database of run `trim_closure`.

The table gives each target against its result on run `trim_closure` and
on the previous release; the sign-off rows come from its release run, the
others from the project's own checks, run on the same build.

| Target | Limit | `trim_closure` | `release_1_0` | Source |
|---|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` under the release bars | `SIGNOFF PASS`, 31 passed (release run at c5afda9) | `SIGNOFF PASS`, 31 passed | sign-off run |
| Page time at three iterations | 7,600 cycles or fewer | 7,488 cycles (18 of 18 items) | 7,488 cycles | sign-off bench |
| RTL coverage, mutants | pass | pass (lines 98.9%, branches 98.2%, mutants 96.7%, control mutants 90%) | same | sign-off coverage, mutants |
| Equivalence, rtl match, structure | pass | pass | pass | sign-off equiv, rtl, structure |
| Crossings, LVS, DRC, grid, placement, routing, gate simulation, SDC, macros, size, clocks | pass | pass; lock and rebuilt pass too | pass | sign-off run |
| Setup at SS | 0 ps or better | +22.6 ps (`fab_in_tuser` to `fab_in_tready`, clk_fab), met in both modes at every corner | +18.4 ps | sign-off slack |
| Hold at FF | 0 ps or better | +2.3 ps (`llr_tvalid` in shift mode), met in both modes at every corner | +1.5 ps | sign-off slack |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at every port that switches | pass (13 of 13 items) | pass | sign-off electrical |
| Static IR drop | 3% a rail | VDD 1.82%, VSS 2.97% (estimates: typical-only macro power) | 1.63%, 2.01% | sign-off ir |
| Power at the workload | | 152.6 mW (estimate), of which the macros 119.9 mW | 149.3 mW | sign-off power |
| Planted faults of the own checks | each check fails once | pass, 7 of 7 | 7 of 7 | sign-off faults |
| clk_core insertion and skew | 350 ps, 80 ps | 347.0 ps, skew 77.2 ps (pass) | 389.5 ps, 114.1 ps (fail) | target `clock_insertion` |
| clk_fab / clk_llr insertion and skew | 350 ps, 80 ps | 225.8 / 202.2 ps, skew 60.0 / 57.0 ps (pass) | 239.1 / 216.2 ps, 70.7 / 60.7 ps | same |
| Program-port registers | 280 to 350 ps | 283.4 to 343.9 ps (pass) | 267.2 to 351.4 ps (fail) | same |
| Macro clock offset | -80 to -40 ps | -76.5 to -57.4 ps (pass) | -78.7 to +63.1 ps (fail) | target `clock_offsets` |
| Offset table, insertion cap | every offset within 350 ps | 0 of 30 rows over | 12 of 30 rows over | `make offset-table` |
| Hold buffers at FF | under 10% of cell area | 2.81% (3,649 buffers, 372.4 of 13,271.4 um2) | 5.26% | target `hold_share` |
| SLVT share | 35% or less | 1.90% | 0.81% | target `slvt_share` |
| Starting utilization, aspect | 53%, 1.2:1 | pass (53.04%, 1.20) | pass | target `floorplan_outline` |
| Scan enable | every register a scan flop on `scan_en` | pass (15,864 registers) | pass | `make scan-enable-check` |
| Scan shift, timed at FF | every chain, every wire annotated | 16 chains and 15,848 links without a mismatch; 230,778 wires annotated, none left out | pass | `tests/scan/run_scan.sh` with the SPEF |
| Hand-off views read back | every mode and corner | pass (func and shift at SS, TT, FF) | pass | `make views-check` |
| Four-state simulation | no control output unknown after reset | pass | pass | `make xcheck` |
| Detailed route | clean | 0 violations, 3 h 41 min on 14 threads, 39.2 GB (run `full_pass_eighth`) | 3 h 32 min, 37.8 GB | route log |
| Swap stage | no new route | clock trim of 263 steps, then 5 data-path cells to a slower flavour, 13 min | 4 cells | stage `swap` |


## Open items

- Release process: the release run is not one `make signoff` from an empty
  build folder. The stages to placement come from the clean run of commit
  cb6b553, the tree to detailed route from run `full_pass_eighth` at
  commit 7b09ec7, and the stages from the swap stage on from commit
  5a60a24, each reused by its content stamp. The sign-off verdict comes
  from the `--record` and `--release` runs on that build, which the
  `signoff run` inside `make signoff` would repeat.
- IR drop: VSS drops 2.97% against 3% in the row at y = 130.68 um, x = 190
  to 220 um, where a level-2 clk_core buffer (`clkbuf_2_2_0_core_clock`)
  now stands beside the leaf buffer that set release 1.0's 2.01%. No M5
  strap crosses that channel between the slot B wall and the dirty-line
  macros from x = 180.6 to 229.2 um (5.4 um apart elsewhere). It meets the
  block's bar but leaves the top 0.03% there (Integration Notes, section
  7). Straps in the channel need a new grid and route.
- Margins: clk_core insertion 347.0 ps (3.0 ps under the cap), skew
  77.2 ps (2.8 ps), earliest port register 283.4 ps (3.4 ps), hold
  +2.3 ps at FF in shift mode. The trim's slew guard rests on a TT to SS
  ratio measured on one layout; the TT slew of this layout was measured
  after the run (47.4 ps worst at a register) rather than by the stage
  (Hyalite-RMW Design Review, section 10, fault 1, in part; fault 3, the
  port registers against the mean, is open in the stage and 41.4 ps of
  the 50 ps bar on this layout).
- ECO: the buffer-insertion ECO stage's detailed route passes 20 GB within
  ten minutes (record ECO Memory), so it stays outside the chain; the
  threshold swap ECO, which needs no new route, is in the chain.
- A hold swap on a cell shared with a functional path (`_078671_`) costs
  4.3 ps of setup at SS (+26.9 to +22.6 ps in the swap stage's session).
- Hyalite-RMW Design Review leaves faults open: section 4 fault 3 (the
  shift-mode crossings are timed and repaired by the flow) and fault 1 in
  part (the port registers have no branch of their own, and the trim
  brings them into their window), section 5 findings, section 6 faults 1
  to 4, seven of eight in section 7, nine of thirteen in section 8,
  section 9 faults 5 and 6 (the trim's hold cost and its reach) and
  section 10 fault 3.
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
  database of run `trim_closure` by `scripts/targets/offset_table.tcl`.
- `views/`: the committed LEF abstract and Liberty views, generated by
  `make views` (see its README).
- `runs/`: run records, pictures and the release records (Release 1.0,
  Trim Closure).
- `doc/code_tables.rst`: the base matrix, generated by the model.

