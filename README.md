# Hyalite-RMW

Hyalite-RMW is the read-modify-write page merger of a byte-addressable flash
controller, hardened as one ASAP7 block at a 1.0 GHz core clock. It takes a
merge request and the dirty 64 B lines of a 4 KiB page from the fabric,
decodes the old page from soft-read LLRs with a layered offset min-sum LDPC
decoder (64 lanes, two codewords interleaved), merges clean and dirty lines,
re-encodes the page and streams it to the channel sequencer. It holds 23 SRAM
macros and is placed four times in the controller.

![Placed block](runs/placement_head.png)

The picture is the timing-driven placement of commit eb243ab (macros grey
with their pin edge in red, flops green, other cells blue).

## Status

The block is **not signed off**. The RTL is frozen (commit 295e92c) and so
is the outline (core 274.752 x 228.960 um, die 279.072 x 233.280 um). The
flow runs through scan, placement, clock trees and global routing at full
size. Detailed routing, GDS and the full sign-off run are open: the run
`full_pass_first` reached detailed routing, which had not finished when the
session's time ran out. Hold at FF is not closed after global route. Unless
a row says otherwise, the figures below come from run `full_pass_first`
(flow of commit 84b2938 on the RTL of 295e92c; records in `runs/`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Page time at three iterations | 7,600 cycles or fewer | 7,488 cycles (W = 72, T = 288) | `signoff --only bench`, `bench_page_cycles` |
| RTL line and branch coverage | 90% | 98.2% of lines, 97.3% of branches | `signoff --only coverage`, in CI |
| Mutants | 85% and 70% | not judged: the tool's netlist fails the workload with no mutant on | `signoff/pending` |
| Crossings and structure | every crossing listed | pass on the placed database (1,879 crossings) | `signoff --only crossings,structure` on `5_place.odb` |
| Starting utilization | 53% | 53.06% | `reports/2_floorplan.txt` |
| Aspect ratio | 1.2:1, wider than tall | 274.752 x 228.960 um (1.20) | same |
| Cells | about 52,000 (plan) | 84,499 after synthesis, 99,664 after global route | `reports/synth_stat.txt`, global route log |
| Scan chains | 16, one domain each | 16 (13 core, 2 fabric, 1 LLR) | `reports/5_scan_chains.txt` |
| clk_core insertion and skew | 350 ps, 80 ps | mean 389 ps, 333 to 467 ps (134 ps) | `reports/4_cts_timing.txt` (SS, placement estimates) |
| clk_fab / clk_llr insertion and skew | 350 ps, 80 ps | max 295 / 255 ps, skew 49 / 27 ps | same |
| Program-port registers | 280 to 350 ps | 389 to 400 ps (`prg_tdata`), near the mean | same |
| Macro clock offset | about 40 ps early | 51 ps early to 45 ps late (28 of 29 pins early) | same |
| Shift-mode domain means | together | 548 / 540 / 540 ps | same |
| Setup at SS after global route | 0 ps or better | -66.8 ps clk_core, -18.3 ps clk_fab | `reports/5_1_grt_timing.txt` |
| Hold at FF after global route | 0 ps or better | -182 ps (10,113 endpoints before the capped repair) | same |
| Global route overflow | 0 | 0 | global route log |
| Hold buffers | under 10% of cell area | 7.4% (996 um2 of 13,528 um2), hold not closed | `reports/5_1_grt_timing.txt` |
| SLVT share | 35% or less | 0.8% (clock buffers) | `reports/4_cts_timing.txt` |
| Four-state check, scan shift through 16 chains | no unknown control output, every chain | pass (placed netlist) | `make xcheck`, `make scan-check-ci` |
| Detailed route, DRC, LVS, IR drop, sign-off timing | see limits | not reached | |

The cell count is 62% above the plan's estimate after synthesis. About
15,900 of the cells are flops and 11,700 are the inverters that ASAP7's
QN-only flops need. The layout adds 622 cloned clock gates, about 1,700
clock and balancing buffers and 7,371 hold buffers.

## Open items

The list of misses stands in `signoff/pending`. The main ones are:

- Detailed routing, fill, GDS and the full sign-off run in both modes. The
  stages and `make signoff` exist; `flow/route.tcl` ran for the first time
  in `full_pass_first` (39,248 violations after its first pass, 14 threads)
  and was stopped unfinished. `flow/finish.tcl`, `flow/gds.py` and
  `flow/gds_image.py` have not run on a routed database.
- Hold at FF: about half the misses are scan inputs, whose hold arcs OpenSTA
  times in every mode, then macro inputs (about 50 ps each at FF) and chain
  links between clusters of clk_core. Repair in the flow is capped and
  works on the flow constraints, which leave `test_mode` and `scan_en` free.
  `runs/global_route_balanced.rst` gives the plan for the next pass.
- Setup after global route: -66.8 ps on clk_core once the hold buffers were
  in. The `prg_tready` path had 1 ps at placement; registering it behind a
  skid buffer is the first RTL change a timing report may call for.
- Clock tree: clk_core's mean (389 ps) and skew (134 ps) miss the plan's
  350 ps and 80 ps. The program-port registers sit at the mean, as sign-off
  asks, not in the plan's 280 to 350 ps window. One macro clock pin is late.
- Mutants: with no mutant on, the sign-off tool's own netlist of the RTL
  fails the workload, while Yosys's netlist from the same read script
  passes it. The row in `signoff/pending` starts with `tool:`, and the
  testbench's `+inject_error` run stands in.
- The owed-tag register samples its FIFO word on every core cycle and is
  used only a cycle after the synchronized valid. The crossings check takes
  it as qualified; a register that may go metastable while unused is
  listed here as a weakness.
- The review of the changed clock tree (design review, section 4) found
  five open faults: no step holds the program-port registers in their window
  or checks the latest sink, the macro offset is set at SS only, domain
  means alone do not bound crossing hold in shift mode, small gates spread
  over a wide area are never cloned, and the clock table lacks the hold
  uncertainty.
- The project's own target scripts (insertion, skew, offset table, hold
  share, SLVT share, outline) have not run on a routed database.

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
| `make signoff` | every stage, then `signoff run signoff/hyalite_rmw.toml`, the target scripts, the scan shift on the final database and the four-state check |
| `make xcheck` | four-state simulation of the RTL (Icarus) |
| `make targets TARGET_DB=...` | the project's own clock, hold-share, SLVT and outline targets |
| `make scan-check` | scan shift simulation through every chain of the placed netlist |
| `make model` | the Murphi protocol models (outside CI, package `rumur`) |

A stage is redone when the content of its inputs changes. `NUM_THREADS`
sets the thread count (default 8).

## Documents

- `doc/specification.rst`: the design, code, decoder schedule, memories,
  units, clocking, floorplan and power.
- `doc/interface.rst`: ports, packets, completions, ordering and resets.
- `doc/design_review.rst`: the plan reviews and their fixes.
- `doc/code_tables.rst`: the base matrix, generated by the model.
- `runs/`: run records and pictures.
