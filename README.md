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
is the outline (core 274.752 x 228.960 um, die 279.072 x 233.280 um). Run
`full_pass_second` took the block from synthesis to GDS (flow of commit
96b0a4b without its ECO stage, as committed with the record), and the sign-off command ran on it in full. Its verdict was
`SIGNOFF FAIL`: 21 checks pass, routing failed only on a pending row that
was then removed, and mutants, rtl, ir, slack, clocks and electrical stay
open in `signoff/pending`. The record is Second Full Pass to GDS in
`runs/`, which also compares it with run `full_pass_first`. Unless a row
says otherwise, the figures below come from `full_pass_second`.

![Routed block](runs/full_pass_second.png)

The picture is the routed layout (M3 to M7, north up): the decoder's lane
field in the middle, the macro walls and the Q row on the south side and the
staging and dirty-line macros in the north band.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Page time at three iterations | 7,600 cycles or fewer | 7,488 cycles | sign-off bench |
| RTL line and branch coverage | 90% | 98.2% of lines, 97.3% of branches | sign-off coverage, in CI |
| Mutants | 85% and 70% | not judged (tool row) | `signoff/pending` |
| Equivalence, gate simulation, structure, crossings, LVS, DRC, grid, power, placement, macros, SDC, routing | pass | pass | sign-off run |
| RTL match | every register | 6 of 15,935 registers not proved | sign-off rtl |
| Setup at SS, extracted | 0 ps or better | -199.9 ps, 168 endpoints, TNS -4.9 ns | sign-off slack |
| Hold at FF, extracted | 0 ps or better | -9.4 ps, 4 endpoints | sign-off slack |
| Slew and capacitance | Liberty's limits | 834 slew, 26 capacitance misses | sign-off electrical |
| Port skew, clock slew at TT | 50 ps, 60 ps | 108 ps, 100 ps (1 pin) | sign-off clocks |
| Static IR drop | 3% a rail | VDD within, VSS 3.38% | sign-off ir |
| clk_core insertion and skew | 350 ps, 80 ps | 520.4 ps, 200.8 ps | target `clock_insertion` |
| clk_fab / clk_llr skew | 80 ps | 90.1 / 70.8 ps | same |
| Program-port registers | 280 to 350 ps | 305.7 to 491.5 ps | same |
| Macro clock offset | -80 to 0 ps | -59.7 to +149.1 ps | target `clock_offsets` |
| Hold buffers at FF | under 10% of cell area | 9.74% | target `hold_share` |
| SLVT share | 35% or less | 1.09% | target `slvt_share` |
| Starting utilization, aspect | 53%, 1.2:1 | 53.08%, 1.20 | target `floorplan_outline` |
| Scan shift, timed at FF | every chain | 16 chains, 0 mismatches, 0 of 15,860 links failed; the run fails on 7 unannotated wires | `tests/scan/run_scan.sh` with the SPEF |
| Four-state check | no unknown control output | pass | `make xcheck` |

## Open items

- Setup: the worst paths start at check macros whose clocks come up to
  149 ps late, and pass through hold buffers (HB4, 83 to 125 ps at SS each)
  and long wires after the global-route hold repair. A dedicated clock
  branch to each macro is the next change.
- ECO: an ECO stage repaired setup, hold and slew on extracted parasitics,
  but its detailed routing ran out of memory in the same session and showed
  1.7 million violations in a session of its own, so it is not in the flow.
  The last violations stand.
- Clocks: clk_core insertion 520 ps and skew 201 ps on the routed database;
  the port registers are not held in a window.
- IR: VSS 3.38% at the clk_core trunk buffer on the east edge.
- rtl: six registers (``u_decoder.rotation[0]``) not yet examined.
- Scan shift test: 7 wires of the delay table are not annotated, so the run
  fails although every chain shifts correctly.
- Mutants: the tool's own netlist of the RTL fails the workload with no
  mutant on (the row starts with `tool:`); the testbench's `+inject_error`
  run stands in.
- The review of the changed clock tree (design review, section 4) still has
  open faults 1, 2, 3 and 6, and 5 in part.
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
| `make signoff` | every stage, then `signoff run signoff/hyalite_rmw.toml`, the target scripts, the scan shift on the final database and the four-state check |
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
- `doc/code_tables.rst`: the base matrix, generated by the model.
- `runs/`: run records and pictures.
