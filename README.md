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

The latest complete run is `full_pass_fifth` (flow of commit d4b0598, the
synthesised netlist of run `full_pass_fourth`, RTL of 911e378, recorded in
Fifth Full Pass), from the floorplan to GDS with a clean detailed route:
`SIGNOFF FAIL` with 25 checks passing; failed: ir and clocks (both only
because their pending rows had nothing left to cover, the rows are now
removed) and record (setup, cell area and wire length moved from the
recorded figures); open: slack, electrical, faults. The table gives its
figures beside those of run `full_pass_fourth` (flow of commit df42f35,
recorded in Fourth Full Pass).

![Block picture](runs/full_pass_fifth.png)

The picture shows the die and core outline, the 23 macros by name, the
standard cells coloured by unit and the routed clk_core trunk (black) from
the clock root on the east edge. It was drawn by `flow/block_image.py`
(`make picture`) from the final database of run `full_pass_fifth`.

| Target | Limit | `full_pass_fourth` | `full_pass_fifth` | Source |
|---|---|---|---|---|
| Page time at three iterations | 7,600 cycles or fewer | 7,488 cycles | 7,488 cycles (sign-off bench, 18 of 18 items) | sign-off bench |
| RTL coverage, mutants, equivalence, rtl match | pass | pass | pass | sign-off coverage, mutants, equiv, rtl |
| Structure, crossings, LVS, DRC, grid, placement, routing, gate simulation, SDC, macros, size | pass | pass | pass | sign-off run |
| Setup at SS | 0 ps or better | -225.6 ps, 135 endpoints, TNS -5.2 ns | -28.2 ps, 165 endpoints, TNS -1.05 ns | sign-off slack |
| Hold at FF | 0 ps or better | -2.3 ps, 4 endpoints; -9.3 ps in shift mode at SS (`scan_in[0]`) | -6.3 ps, 1 endpoint, in both modes | sign-off slack |
| Slew and capacitance | Liberty's limits | 1,262 slew, 15 capacitance misses (worst 0.918 ns) | 303 slew misses at SS (worst 0.51 ns), no capacitance miss | sign-off electrical |
| Port buffers | a buffer at every input port | 26 ports without | 25 ports without | sign-off electrical |
| Port skew, clock slew at TT | 50 ps, 60 ps | port skew passes; 71.9 ps (1 pin) | pass | sign-off clocks |
| Static IR drop | 3% a rail | VDD 1.66%, VSS 3.99% | VDD 1.63%, VSS 1.57% (estimates: typical-only macro power) | sign-off ir |
| Power at the workload | | 151.25 mW | 149.69 mW (estimate) | sign-off power |
| clk_core insertion and skew | 350 ps, 80 ps | 459.3 ps, 214.6 ps | 444.5 ps, 220.0 ps | target `clock_insertion` |
| clk_fab / clk_llr skew | 80 ps | 124.8 / 54.8 ps | 134.4 / 66.9 ps | same |
| Program-port registers | 280 to 350 ps | 297.4 to 414.7 ps | 266.4 to 356.8 ps | same |
| Macro clock offset | -80 to -40 ps | -65.3 to +66.9 ps | -63.0 to +61.0 ps | target `clock_offsets` |
| Offset table, insertion cap | every offset within 350 ps | 27 of 30 rows over | 13 of 30 rows over (up to 393.9 ps) | `make offset-table` |
| Hold buffers at FF | under 10% of cell area | 10.19% (14,071 buffers) | 5.89% (7,750 buffers, 786.5 um2) | target `hold_share` |
| SLVT share | 35% or less | 0.82% | 0.80% | target `slvt_share` |
| Starting utilization, aspect | 53%, 1.2:1 | 53.04%, 1.20 | 53.04%, 1.20 | target `floorplan_outline` |
| Scan enable | every register a scan flop on `scan_en` | pass | pass | `make scan-enable-check` |
| Scan shift, timed at FF | every chain, every wire annotated | 3 of 239,791 wires not annotated (fail); pass with the annotation of commit 7a68ae6 | 16 chains, 0 mismatches, every wire annotated | `tests/scan/run_scan.sh` with the SPEF |
| Hand-off views read back | every mode and corner | pass | pass (func and shift at SS, TT, FF) | `make views-check` |
| Detailed route | clean | 0 violations, 2 h 10 min, 39.5 GB | 0 violations, 1 h 50 min, 37.5 GB | route log |

The figures of the fifth pass come from commit e3e7429's flow and
scripts, run by `make place cts grt route final gds views` and the steps of
`make signoff` one by one on a build folder that already held the
fourth pass's synthesis; it was not a clean-checkout `make signoff`.

## Open items

- Setup: 160 of the 165 failing endpoints sit behind the syndrome banks'
  `fold_slot` select net, the worst path runs from the Q macro `u_q2`
  (clocked 19.6 ps after the register mean). Hold misses by 6.3 ps on one
  endpoint.
- ECO: the ECO stage repairs the routed layout of this run on extracted
  parasitics (setup +2.0 ps, hold +10.0 ps, slew 303 to 0), but its
  detailed route ran out of memory at a 24 GB cap on 4 threads (24.6 GB
  resident, 29 minutes), so it stays outside the chain and does not fit
  beside a second run.
- Slew: 303 pins at SS, the worst at the SE pins of cloned clock gates on
  the `scan_en` net; 25 input ports meet logic with no buffer between.
- Clocks: clk_core insertion (444.5 ps) and skew (220.0 ps), clk_fab skew,
  the program-port window and the macro offsets miss their targets. The
  latest sinks hang below a level-4 tree buffer that drives 113.6 fF, so the
  leaf-level stage misses its budget (specification section 7.4).
- Design review section 6 (the scan re-stitch) leaves faults 1 to 4 open:
  synchronizer stages are not kept together on a chain, link length is not
  bounded (21 links longer than 100 um), and the re-stitch orders by SS
  arrivals on the tree-stage database.
- Two planted faults (`slow_llr_branch`, `late_macro_clock`) cannot be
  judged while their scripts fail on a clean copy.
- The integration notes give the figures of run `full_pass_fourth`,
  except the IR drop and the open items, which are from run
  `full_pass_fifth`; the port timing was not measured again. The views in
  `views/` and the offset table are from run `full_pass_fifth`.
  No release was made.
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
| `make eco` | the ECO round on the routed database, outside the chain (its detailed route does not yet fit in 24 GB) |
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
