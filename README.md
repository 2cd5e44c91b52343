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

The latest complete run is `full_pass_sixth`, the first `make signoff` from
a clean checkout with an empty build folder (commit db0e20f,
`NUM_THREADS=12`, 3 h 50 min, 38.5 GB at its peak, recorded in Sixth Full
Pass). Its sign-off run ended `SIGNOFF FAIL` with 22 checks passing;
failed: equiv, rtl and structure (two ports, `fab_in_tready` and
`prg_tvalid`, got two drivers in the written netlist because an inner net
kept the port's name), rebuilt (the committed views were the fifth pass's),
faults and record; open: slack and electrical. The final stage, the GDS and
the views were then run again by hand on the same routed database with the
net rename of commit 6fc9ef4, and the views of that run are committed. A
sign-off run with `--release` on that build was started at commit 01f929c
and had not ended when this README was written, so release 1.0 was not made.

![Block picture](runs/full_pass_fifth.png)

The picture shows the die and core outline, the 23 macros by name, the
standard cells coloured by unit and the routed clk_core trunk (black) from
the clock root on the east edge. It was drawn by `flow/block_image.py`
(`make picture`) from the final database of run `full_pass_fifth`; it was
not drawn again for the sixth pass, whose floorplan and tree are the same.

| Target | Limit | `full_pass_fifth` | `full_pass_sixth` | Source |
|---|---|---|---|---|
| Page time at three iterations | 7,600 cycles or fewer | 7,488 cycles | 7,488 cycles (18 of 18 items) | sign-off bench |
| RTL coverage, mutants | pass | pass | pass (lines 98.9%, branches 98.2%, mutants 96.7%) | sign-off coverage, mutants |
| Equivalence, rtl match, structure | pass | pass | fail: two ports with two drivers (net names; fixed in the flow by commit 6fc9ef4, not signed off again) | sign-off equiv, rtl, structure |
| Crossings, LVS, DRC, grid, placement, routing, gate simulation, SDC, macros, size, clocks | pass | pass (clocks after its pending row was removed) | pass | sign-off run |
| Setup at SS | 0 ps or better | -28.2 ps, 165 endpoints, TNS -1.05 ns | -26.9 ps, 3 endpoints, TNS -43.1 ps | sign-off slack |
| Hold at FF | 0 ps or better | -6.3 ps, 1 endpoint, both modes | -0.8 ps, 1 endpoint (a scan link), both modes | sign-off slack |
| Slew and capacitance | Liberty's limits | 303 slew misses at SS (worst 0.51 ns) | 1 slew miss at SS (0.3207 ns against 0.32), no capacitance miss | sign-off electrical |
| Port buffers | a buffer at every port that switches | 25 ports without | 2 ports without (`rst_fab_n`, `rst_llr_n`) | sign-off electrical |
| Static IR drop | 3% a rail | VDD 1.63%, VSS 1.57% | VDD 1.63%, VSS 1.60% (estimates: typical-only macro power) | sign-off ir |
| Power at the workload | | 149.69 mW | 149.85 mW (estimate) | sign-off power |
| clk_core insertion and skew | 350 ps, 80 ps | 444.5 ps, 220.0 ps | 453.1 ps, 228.9 ps | target `clock_insertion` |
| clk_fab / clk_llr skew | 80 ps | 134.4 / 66.9 ps | 91.3 / 65.7 ps | same |
| Program-port registers | 280 to 350 ps | 266.4 to 356.8 ps | 265.1 to 357.8 ps | same |
| Macro clock offset | -80 to -40 ps | -63.0 to +61.0 ps | -63.7 to +75.5 ps | target `clock_offsets` |
| Offset table, insertion cap | every offset within 350 ps | 13 of 30 rows over | 13 of 30 rows over (up to 407.5 ps) | `make offset-table` |
| Hold buffers at FF | under 10% of cell area | 5.89% | 5.81% (7,835 buffers, 792.8 um2) | target `hold_share` |
| SLVT share | 35% or less | 0.80% | 0.85% | target `slvt_share` |
| Starting utilization, aspect | 53%, 1.2:1 | 53.04%, 1.20 | pass | target `floorplan_outline` |
| Scan enable | every register a scan flop on `scan_en` | pass | pass | `make scan-enable-check` |
| Scan shift, timed at FF | every chain, every wire annotated | pass | 16 chains without a mismatch, 6 wires not annotated (fail) | `tests/scan/run_scan.sh` with the SPEF |
| Hand-off views read back | every mode and corner | pass | pass (func and shift at SS, TT, FF) | `make views-check` |
| Detailed route | clean | 0 violations, 1 h 50 min, 37.5 GB | 0 violations, 1 h 49 min, 37.6 GB | route log |

The sixth pass's figures come from `make signoff` at commit db0e20f, except
the views, which come from the final stage run again at commit 6fc9ef4.

## Open items

- Setup misses by 26.9 ps on 3 endpoints and hold by 0.8 ps on one scan
  link. Global route had ended at +19.3 ps and +10.0 ps (it now repairs
  setup to a 20 ps margin and hold once more after that repair).
- ECO: the detailed route of the ECO stage passes 20 GB within ten minutes
  of its first pass, whatever the allocator, the guides or the worker size
  (run record ECO Memory), so it stays outside the chain.
- Electrical: one slew pin (0.3207 ns) and two reset inputs without a
  buffer. The flow of commit 6fc9ef4 buffers such inputs and renames the
  nets that gave the two ports two drivers; it has not been run to a routed
  layout.
- Clocks: clk_core insertion (453.1 ps) and skew (228.9 ps), clk_fab skew,
  the program-port window and the macro offsets miss their targets. The
  tails come from the flow's own moves of clock gates onto a few level-4
  nets (58 loads on one) and from gates in series; a load limit took
  clk_core skew from 163.8 to 66.8 ps at the tree stage but was not routed
  (run record Clock Tree with a Load Limit).
- The timed scan shift leaves 6 wires unannotated on the sixth pass.
- Design review section 6 (the scan re-stitch) leaves faults 1 to 4 open.
- Two planted faults (`slow_llr_branch`, `late_macro_clock`) cannot be
  judged while their scripts fail on a clean copy.
- The integration notes give the figures of runs `full_pass_fourth` and
  `full_pass_fifth`; `make port-timing` now writes the port tables from the
  final database but was not run on the sixth pass. No release was made.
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
