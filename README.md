# Hyalite-RMW

Hyalite-RMW is the read-modify-write page merger of a byte-addressable flash
controller, hardened as one ASAP7 block at a 1.0 GHz core clock. It takes a
merge request and the dirty 64 B lines of a 4 KiB page from the fabric,
decodes the old page from soft-read LLRs with a layered offset min-sum LDPC
decoder (64 lanes, two codewords interleaved), merges clean and dirty lines,
re-encodes the page and streams it to the channel sequencer. It holds 23 SRAM
macros and is placed four times in the controller.

## Status

The present RTL is that of commit 358812c, whose loader probes the tracker
for the first beat of another page while a request waits for its page to
be sent again after `rst_llr_n` (Specification, section 6.3; Design
Review, section 11). Run `full_pass_ninth` laid it out from an empty build
folder in a clean clone, every stage from synthesis to the GDS in one build
with the flow of release 1.1, `make grt` on 12 threads and `make gds` on
14 (record Ninth Full Pass). Its sign-off run, `signoff run
signoff/hyalite_rmw.toml --record` at commit 7d167ec, ends `SIGNOFF PASS`
with 30 checks passing (frozen, antenna, levels and record not
applicable), and its figures are in `runs/signoff.csv`. The release run,
`signoff run signoff/hyalite_rmw.toml --release` at commit ab8f8a5, which
holds that record, ends `SIGNOFF PASS` with 31 checks passing under the
release bars. This is release 1.2 of the block. Every project target
script and own check passes on the same build: the clock targets, the offset table, the hold-buffer and SLVT
shares, the outline, the scan enable check, the read-back of the views,
the timed scan shift and the four-state check. Every figure below comes
from run `full_pass_ninth` unless a row names another run.

The make that built this layout is `make grt` and `make gds` followed by
`make views`, then the sign-off run and the own checks one by one, which
is what `make signoff` runs in one go; `make signoff` itself was not run as
one command. The RTL is frozen as it stands at commit 358812c, and so is
the outline (die 279.072 x 233.280 um).

The clock comes from the tree of commit 90e100d (branch feeds, SLVT clock
gates, macro feed and pin buffer pairs), the resistance-aware global route
with less capacity on M2 and M3 (record Route Layer Settings), and the
clock trim of the swap stage (Specification, section 7.4), which slows
leaf clock gates and buffers on the routed layout by threshold swap. The
trim keeps 75 ps of clock slew at SS at a register (60 ps at TT, the
sign-off bar, at the measured TT to SS ratio) and goes on at a clock
cell's sole parent when the cell has no step left. On this layout it made
92 steps and took the skew from 87.1 to 77.0 ps and the earliest
program-port register from 261.7 to 282.5 ps.

Release 1.1 (run `trim_closure`, the RTL of commit 911e378) is the
previous layout; its release run at commit c5afda9 ended `SIGNOFF PASS`
(record Trim Closure), and its figures are in the last column of the
table.

![Block picture](runs/full_pass_ninth.png)

The picture shows the die and core outline, the 23 macros by name, the
standard cells coloured by unit and the routed clk_core trunk (black) from
the clock root on the east edge. It was drawn by `flow/block_image.py`
(`make picture`) from the final database of run `full_pass_ninth`.

The table gives each target against its result on run `full_pass_ninth` and
on release 1.1; the sign-off rows come from the sign-off run named in the
row, the others from the project's own checks, run on the same build.

| Target | Limit | `full_pass_ninth` | `trim_closure` (release 1.1) | Source |
|---|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` under the release bars | `SIGNOFF PASS`, 31 passed (release run at ab8f8a5; `--record` run at 7d167ec, 30 passed) | `SIGNOFF PASS`, 31 passed (release run at c5afda9) | sign-off run |
| Page time at three iterations | 7,600 cycles or fewer | 7,488 cycles (18 of 18 items) | 7,488 cycles | sign-off bench |
| RTL coverage, mutants | pass | pass (lines 99.0%, branches 98.4%, mutants 96.7%, control mutants 90%) | pass (98.9%, 98.2%, 96.7%, 90%) | sign-off coverage, mutants |
| Equivalence, rtl match, structure | pass | pass | pass | sign-off equiv, rtl, structure |
| Crossings, LVS, DRC, grid, placement, routing, gate simulation, SDC, macros, size, clocks | pass | pass; lock and rebuilt pass too | pass | sign-off run |
| Setup at SS | 0 ps or better | +23.3 ps (`u_decoder.u_syndrome.fold_slot` to a syndrome bank register, clk_core), met in both modes at every corner | +22.6 ps | sign-off slack |
| Hold at FF | 0 ps or better | +2.0 ps (`u_decoder.u_minima` to a lane register, func mode), met in both modes at every corner | +2.3 ps | sign-off slack |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at every port that switches | pass (13 of 13 items) | pass | sign-off electrical |
| Clock slew at TT, port skew | 60 ps, 5% of the period | 47.2 ps; clk_core 15.6 ps, clk_fab 33.8 ps, clk_llr 10.0 ps at SS | 47.4 ps; 17.7, 17.3, 6.3 ps | sign-off clocks |
| Static IR drop | 3% a rail | VDD 1.75%, VSS 2.75% (estimates: typical-only macro power) | 1.82%, 2.97% | sign-off ir |
| Power at the workload | | 151.9 mW (estimate), of which the macros 119.8 mW | 152.6 mW | sign-off power |
| Planted faults of the own checks | each check fails once | pass, 7 of 7 | 7 of 7 | sign-off faults |
| clk_core insertion and skew | 350 ps, 80 ps | 346.4 ps, skew 77.0 ps (pass) | 347.0 ps, 77.2 ps | target `clock_insertion` |
| clk_fab / clk_llr insertion and skew | 350 ps, 80 ps | 245.9 / 200.8 ps, skew 78.6 / 45.1 ps (pass) | 225.8 / 202.2 ps, 60.0 / 57.0 ps | same |
| Program-port registers | 280 to 350 ps | 282.5 to 340.8 ps (pass) | 283.4 to 343.9 ps | same |
| Macro clock offset | -80 to -40 ps | -76.4 to -46.2 ps (pass) | -76.5 to -57.4 ps | target `clock_offsets` |
| Offset table, insertion cap | every offset within 350 ps | 0 of 30 rows over | 0 of 30 rows over | `make offset-table` |
| Hold buffers at FF | under 10% of cell area | 2.78% (3,605 buffers, 367.9 of 13,252.1 um2) | 2.81% | target `hold_share` |
| SLVT share | 35% or less | 2.37% | 1.90% | target `slvt_share` |
| Starting utilization, aspect | 53%, 1.2:1 | pass (53.02%, 1.20) | pass (53.04%, 1.20) | target `floorplan_outline` |
| Scan enable | every register a scan flop on `scan_en` | pass (15,866 registers) | pass (15,864) | `make scan-enable-check` |
| Scan shift, timed at FF | every chain, every wire annotated | 16 chains and 15,850 links without a mismatch; 230,486 wires annotated, none left out | pass | `tests/scan/run_scan.sh` with the SPEF |
| Hand-off views read back | every mode and corner | pass (func and shift at SS, TT, FF) | pass | `make views-check` |
| Four-state simulation | no control output unknown after reset | pass | pass | `make xcheck` |
| Detailed route | clean | 0 violations, 2 h 11 min on 14 threads, 38.3 GB | 3 h 41 min, 39.2 GB (run `full_pass_eighth`) | route log |
| Swap stage | no new route | clock trim of 92 steps, no hold swap needed, 5 min | 263 steps, 5 cells, 13 min | stage `swap` |


## Open items

- The sequence of makes that built this layout is what `make signoff`
  runs, but `make signoff` was not run as one command; stage thread counts
  were 12 to global route and 14 after, and the content stamps do not
  cover the thread count.
- IR drop: VSS drops 2.75% against 3% in the row at y = 130.68 um
  (`clkbuf_2_2_0_core_clock`), in the channel between the slot B wall and
  the dirty-line macros that no M5 strap crosses from x = 180.6 to
  229.2 um (5.4 um apart elsewhere). It meets the block's bar but leaves
  the top 0.25% there (Integration Notes, section 7). Straps in the
  channel need a new grid and route.
- Margins: clk_core insertion 346.4 ps (3.6 ps under the cap), skew
  77.0 ps (3.0 ps), clk_fab skew 78.6 ps (1.4 ps; the trim acts on
  clk_core alone), earliest port register 282.5 ps (2.5 ps), hold +2.0 ps
  at FF. The trim's slew guard rests on a TT to SS ratio measured on one
  layout; the stage does not judge TT slew itself, which sign-off measures
  at 47.2 ps (Hyalite-RMW Design Review, section 10, fault 1, in part;
  fault 3, the port registers against the mean, is open in the stage, and
  sign-off reads 15.6 ps of the 50 ps bar on this layout).
- ECO: the buffer-insertion ECO stage's detailed route passes 20 GB within
  ten minutes (record ECO Memory), so it stays outside the chain; the
  threshold swap ECO, which needs no new route, is in the chain.
- Hyalite-RMW Design Review leaves faults open: section 4 fault 3 (the
  shift-mode crossings are timed and repaired by the flow) and fault 1 in
  part (the port registers have no branch of their own, and the trim
  brings them into their window), section 5 findings, section 6 faults 1
  to 4, seven of eight in section 7, nine of thirteen in section 8,
  section 9 faults 5 and 6 (the trim's hold cost and its reach) and
  section 10 fault 3. Section 11 (the loader's wait after an LLR reset)
  is closed in the plan text; its faults bind the fabric and the NAND read
  path, which the block cannot check.
- The Protocol Models' message model drops a flushed page query without
  its reply, so it judges a waiting request lost where the design ends it
  with `LLR_ABORT`; the probe of commit 358812c is not in the model.
- The accuracy of the views against the block (Integration Notes, section
  4.3) was measured on run `full_pass_fourth` only.
- The timed scan shift does not simulate the macros' clock-to-output
  delays, which have no path in the macros' simulation models.
- Mutants: survivor 9 was proved equivalent outside the tool; survivor 103
  inverts a bit of the reset value of the encoder's codeword count, which
  the idle state overwrites before any use, so it is equivalent by reading
  of the RTL (not proved by a tool here); 97 only moves an unload start by
  a cycle, which the specification does not time, so no test from the
  specification can kill it.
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

Scripts and patches that the present layout does not use stay in the tree,
outside the build and CI: `make eco`, the buffer-insertion ECO round, last
run on the routed layout of commit db0e20f (record ECO Memory);
`runs/clock_tree_load_limit.patch`, which applies to `flow/cts.tcl` at
commit db0e20f (record Clock Tree with a Load Limit); `runs/macro_clock_feeds.patch`,
which applies at commit cb6b553 (record Macro Clock Feeds); and
`runs/clock_tree_only.sh` with the clock cluster scripts in `runs/`, run at
commit 90e100d and after (record Clock Branch Feeds).

## Documents

- `doc/specification.rst`: the design, code, decoder schedule, memories,
  units, clocking, floorplan and power.
- `doc/interface.rst`: ports, packets, completions, ordering and resets.
- `doc/design_review.rst`: the plan reviews and their fixes.
- `doc/integration.rst`: the integration notes (outline, pins, clocks, port
  timing, resets, test, power and IR).
- `doc/offset_table.rst`: the clock offsets, generated from the routed
  database of run `full_pass_ninth` by `scripts/targets/offset_table.tcl`.
- `views/`: the committed LEF abstract and Liberty views, generated by
  `make views` (see its README).
- `runs/`: run records, pictures and the release records (Release 1.0,
  Trim Closure, Ninth Full Pass for release 1.2).
- `doc/code_tables.rst`: the base matrix, generated by the model.

