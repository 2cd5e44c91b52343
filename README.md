# Hyalite-RMW

Hyalite-RMW is the read-modify-write page merger of a byte-addressable flash
controller, hardened as one ASAP7 block at a 1.0 GHz core clock. It takes a
merge request and the dirty 64 B lines of a 4 KiB page from the fabric,
decodes the old page from soft-read LLRs with a layered offset min-sum LDPC
decoder (64 lanes, two codewords interleaved), merges clean and dirty lines,
re-encodes the page and streams it to the channel sequencer. It holds 23 SRAM
macros and is placed four times in the controller.

## Status

The block is **not signed off**. The RTL is frozen (commit 295e92c) and so
is the outline (core 274.752 x 228.960 um, die 279.072 x 233.280 um). The
run `full_pass_first` took the full-size block through scan, placement,
clock trees, global and detailed routing, fill, extraction and GDS (flow of
commit 84b2938 with the filler fix that follows it, on the RTL of 295e92c).
Setup, hold and the electrical rules are missed on the routed layout, and
the sign-off run on it was stopped before it finished (see
`runs/full_pass_first.rst`). Unless a row says otherwise, the figures below
come from that run.

![Routed block](runs/full_pass_first.png)

The picture is the routed layout of run `full_pass_first` (M3 to M7, north
up): the decoder's lane field in the middle, the macro walls on the south
side and the staging and dirty-line macros in the north band.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Page time at three iterations | 7,600 cycles or fewer | 7,488 cycles (W = 72, T = 288) | `signoff --only bench`, `bench_page_cycles` |
| RTL line and branch coverage | 90% | 98.2% of lines, 97.3% of branches | `signoff` coverage, in CI |
| Mutants | 85% and 70% | not judged: the tool's netlist fails the workload with no mutant on | `signoff/pending` |
| Equivalence, gate simulation, structure, crossings, LVS, grid, power, placement, macros, SDC | pass | pass on the routed layout | sign-off run of `full_pass_first` (stopped before DRC, routing and rtl reported) |
| Clock slew and port skew | 60 ps at TT, 50 ps | 281 ps (245 pins), 207 ps (266 of 283 port registers) | same |
| Starting utilization | 53% | 53.06% | `reports/2_floorplan.txt`, target `floorplan_outline` |
| Aspect ratio | 1.2:1, wider than tall | 274.752 x 228.960 um (1.20) | same |
| Cells | about 52,000 (plan) | 84,499 after synthesis, 99,664 after global route | `reports/synth_stat.txt`, global route log |
| Scan chains | 16, one domain each | 16 (13 core, 2 fabric, 1 LLR); shift passes on the placed netlist, fails on 2 fabric chains of the routed one | `make scan-check-ci`, `tests/scan/run_scan.sh` |
| Detailed route | no violation | 6 metal spacing violations | `reports/5_2_route_drc.rpt` |
| Setup at SS, extracted | 0 ps or better | -64.9 ps, 264 endpoints, TNS -4.4 ns (func) | sign-off run; flow gives the same |
| Hold at FF, extracted | 0 ps or better | -197.1 ps, 2,356 endpoints (func), 2,727 (shift) | sign-off run |
| Slew and capacitance | Liberty's limits | 2,066 misses, 1,208 on cloned gates' enables | `reports/6_final_electrical.txt` |
| clk_core insertion and skew | 350 ps, 80 ps | 620 ps max (mean 402), 340 ps with OCV | target `clock_insertion` on the routed database |
| clk_fab / clk_llr insertion and skew | 350 ps, 80 ps | 302 / 245 ps, 95 / 64 ps | same |
| Program-port registers | 280 to 350 ps | 310 to 618 ps | same |
| Macro clock offset | about 40 ps early | 82 ps early to 123 ps late | target `clock_offsets` |
| Hold buffers at FF | under 10% of cell area | 7.36%, hold not closed | target `hold_share` |
| SLVT share | 35% or less | 0.80% | target `slvt_share` |
| Static IR drop | 3% a rail | 6.56% VDD, 5.15% VSS | sign-off run of `full_pass_first` |
| Four-state check | no unknown control output | pass | `make xcheck` |

The cell count is 62% above the plan's estimate after synthesis. About
15,900 of the cells are flops and 11,700 are the inverters that ASAP7's
QN-only flops need. The layout adds 622 cloned clock gates, about 1,700
clock and balancing buffers and 7,371 hold buffers.

## Open items

The list of misses stands in `signoff/pending`. The main ones are:

- The full sign-off run on the routed layout. It was started on
  `full_pass_first` and stopped unfinished; section 5 of
  `runs/full_pass_first.rst` lists the checks that it finished.
- Hold at FF: about half the misses are scan inputs, whose hold arcs OpenSTA
  times in every mode, then macro inputs (about 50 ps each at FF) and chain
  links between clusters of clk_core. Repair in the flow is capped and
  works on the flow constraints, which leave `test_mode` and `scan_en` free.
  `runs/global_route_balanced.rst` gives the plan for the next pass.
- Setup: -64.9 ps on clk_core after extraction, in the decoder's phase 2
  into the minima, once the hold buffers were in. The `prg_tready` path had
  1 ps at placement; registering it behind a skid buffer is the first RTL
  change a timing report may call for.
- Clocks check: port registers of clk_core up to 207 ps from the mean and
  clock slew up to 281 ps at TT behind widely spread cloned gates.
- IR drop: 6.56% on VDD and 5.15% on VSS at the south Q macros, against 3%.
- Electrical: cloning added loads to the gates' enable and `scan_en` nets
  after placement repair, and no later stage repairs them (slews up to
  1.77 ns). The clock tree stage must run repair_design after cloning.
- Detailed routing left 6 metal spacing violations; no ECO was run.
- Clock tree: on the routed database clk_core reaches 620 ps and spreads
  340 ps with OCV, clk_fab's skew is 95 ps, the program-port registers span
  310 to 618 ps and the macro offsets 82 ps early to 123 ps late.
- Scan shift on the routed netlist: chains 2 and 5 (clk_fab) mismatch in 16
  and 30 of 64 compared bits. The simulation is zero-delay (the kit models'
  specify delays are 0), so a delta-cycle race along the fabric tree's
  balancing buffers is the likely cause; it is not settled. The placed
  netlist passes.
- Mutants: with no mutant on, the sign-off tool's own netlist of the RTL
  fails the workload, while Yosys's netlist from the same read script
  passes it. The row in `signoff/pending` starts with `tool:`, and the
  testbench's `+inject_error` run stands in.
- The review of the changed clock tree (design review, section 4) found
  five open faults: no step holds the program-port registers in their window
  or checks the latest sink, the macro offset is set at SS only, domain
  means alone do not bound crossing hold in shift mode, small gates spread
  over a wide area are never cloned, and the clock table lacks the hold
  uncertainty.
- The owed-tag register samples its FIFO word on every core cycle and is
  used only a cycle after the synchronized valid. The crossings check takes
  it as qualified; a register that may go metastable while unused is
  listed here as a weakness.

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
