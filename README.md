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

The block is **not signed off**. The RTL, the testbench, the constraints and
the flow through placement are complete at full size. Clock tree, routing,
GDS and the full sign-off run are open. The figures below come from commit
eb243ab (run `placement_head` in `runs/README.rst`, and `signoff run --only
lock,design,bench,mutants` on the same RTL) unless a row
says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Page time at three iterations | 7,600 cycles or fewer | 7,488 cycles (W = 72, T = 288) | `signoff --only bench`, `bench_page_cycles` |
| Setup, clk_core, SS, 5% OCV | 0 ps or better | +1.0 ps, ideal clocks, after placement | `make place`, `reports/5_place_timing.txt` |
| Setup, clk_fab / clk_llr / clk_scan | 0 ps or better | +144 / +1,144 / +1,353 ps, ideal clocks | same |
| Starting utilization | 53% | 53.06% | `reports/2_floorplan.txt` |
| Aspect ratio | 1.2:1, wider than tall | 274.752 x 228.960 um (1.20) | same |
| Cells | about 52,000 (estimate) | 84,499 after synthesis | `reports/synth_stat.txt` |
| Scan chains | 16, one domain each | 16 (13 core, 2 fabric, 1 LLR) | `reports/5_scan_chains.txt` |
| RTL line and branch coverage | 90% | passed on the RTL of commit 3ccb287 (not rerun since) | `signoff --only coverage` |
| Mutants | 85% and 70% | not judged: the tool's netlist fails the workload with no mutant on | `signoff/pending` |
| clk_core insertion and skew | 350 ps, 80 ps | 581 ps, 132 ps (first tree, placement estimates) | run `clock_tree_first` (placement of 3ccb287) |
| clk_fab / clk_llr insertion and skew | 350 ps, 80 ps | 317 / 259 ps, 29 / 17 ps | same |
| Program-port registers | 280 to 350 ps | 414 to 581 ps | same |
| Hold at FF after the tree | 0 ps or better | -121 ps on clk_core, -192 ps on clk_scan | same |
| Hold buffers at FF | under 10% of cell area | 2.5% (capped repair, hold not closed) | same |
| SLVT share | 35% or less | 0.02% | same |
| Four-state check, scan shift through 16 chains | no unknown control output, every chain | pass | `make xcheck`, `make scan-check-ci` |
| Setup and hold after routing, IR drop, DRC, LVS | see limits | not run | |

The cell count is 62% above the plan's estimate. About 15,900 of the cells
are flops and 11,700 are the inverters that ASAP7's QN-only flops need; the
design was neither padded nor cut. Only the 64-lane decoder exists, so no
32-lane count was made.

## Open items

The list of misses stands in `signoff/pending`. The main ones are:

- Clock tree, routing, GDS and the full sign-off run in both modes.
- Mutants: with no mutant on, the sign-off tool's own netlist of the RTL
  fails the workload, while Yosys's netlist from the same read script
  passes it. The row in `signoff/pending` starts with `tool:`, and the
  testbench's `+inject_error` run stands in.
- Clock tree: the first tree (`runs/clock_tree_first.rst`) misses the
  clk_core insertion cap, its skew, the program-port window, the macro offset
  and hold. Global route overflowed by 135 in slot B's outer pin channel and
  was stopped during repair (`runs/global_route_first.rst`). `flow/route.tcl`
  and `flow/finish.tcl` have never run; `flow/gds.py` was tried only on the
  placement DEF. Most hold misses are functional crossings that the shift-mode
  clock tree makes real, which the constraints do not yet address.
- The setup margin on clk_core is 1 ps at placement, on a path from
  `prg_tready` into the program stream's data flops.
- RTL freeze has not been declared, so the outline still follows the netlist.

## Building and testing

The project needs the machine's EDA tools where they lie: Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ORFS ASAP7
platform in `$FLOW_HOME`, and the sign-off command `signoff`, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/hyalite_rmw.toml` is signed off. Python 3 needs numpy.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off function checks, flow to global placement, early sign-off, floorplan check |
| `make synth floorplan pdn scan place` | the flow stages, each with its own database in `build/hyalite_rmw/` |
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
