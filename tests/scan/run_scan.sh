#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_scan.sh
# Scan shift simulation of the stitched netlist
# ------------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: $0 [DESIGN.odb | NETLIST.v] [CHAIN_REPORT] [SPEF]" >&2
    exit 2
}

[ $# -le 3 ] || usage
design="${1:-build/hyalite_rmw/5_place.odb}"
report="${2:-}"
spef="${3:-}"
if [ $# -eq 0 ]; then
    report=build/hyalite_rmw/reports/5_scan_chains.txt
fi
work_dir="${SCAN_DIR:-build/hyalite_rmw/scan}"
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
started=$SECONDS
mkdir -p "$work_dir"
rm -f "$work_dir"/{chains.hex,links.v,delays.txt,scan_hold.txt,scan.log}

# ------------------------------------------------------------------------------
# Netlist, and delays with a SPEF
# ------------------------------------------------------------------------------

[ -f "$design" ] || { echo "SCAN FAIL: no stitched design at $design" >&2; exit 1; }
case "$design" in
*.odb | *.v) ;;
*) usage ;;
esac

netlist="$work_dir/hyalite_rmw_stitched.v"
if [ -n "$spef" ]; then
    [ -f "$spef" ] || { echo "SCAN FAIL: no SPEF at $spef" >&2; exit 1; }
    BUILD_DIR="$work_dir" NUM_THREADS=4 SCAN_DESIGN="$design" SCAN_SPEF="$spef" \
        SCAN_NETLIST="$netlist" SCAN_SDF="$work_dir/hyalite_rmw.sdf" SCAN_HOLD="$work_dir/scan_hold.txt" \
        openroad -no_init -exit -threads 4 tests/scan/write_sdf.tcl > "$work_dir/write_sdf.log" 2>&1 \
        || { tail -5 "$work_dir/write_sdf.log"; echo "SCAN FAIL: write_sdf" >&2; exit 1; }
    python3 tests/scan/sdf_table.py "$work_dir/hyalite_rmw.sdf" "$work_dir/delays.txt"
elif [[ "$design" == *.odb ]]; then
    SCAN_DB="$design" SCAN_NETLIST="$netlist" \
        openroad -no_init -exit -threads 4 tests/scan/write_netlist.tcl > "$work_dir/write_netlist.log" 2>&1 \
        || { tail -5 "$work_dir/write_netlist.log"; echo "SCAN FAIL: write_verilog" >&2; exit 1; }
else
    netlist="$design"
fi

# The kit has Verilog models of its RVT cells only. LVT and SLVT cells
# share their function, so they are renamed to the RVT models.
sed -E 's/(_ASAP7_75t_)(L|SL)([[:space:](])/\1R\3/g' "$netlist" > "$work_dir/netlist_rvt.v"

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# A timed run gets a monitor on every link, which names the flops of a
# failing link with the hold slack at its SI.
trace_options=()
if [ -n "$report" ]; then
    [ -f "$report" ] || { echo "SCAN FAIL: no chain report at $report" >&2; exit 1; }
    trace_options+=(--report "$report")
fi
if [ -n "$spef" ]; then
    trace_options+=(--links "$work_dir/links.v" --hold "$work_dir/scan_hold.txt")
else
    trace_options+=(--zero-delay)
fi

trace_status=0
python3 tests/scan/scan_chains.py "$netlist" "$work_dir/chains.hex" "${trace_options[@]}" || trace_status=$?
[ -s "$work_dir/chains.hex" ] || { echo "SCAN FAIL: netlist trace" >&2; exit 1; }

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

# Delay annotator
annotate_source="$PWD/tests/scan/scan_annotate.c"
(cd "$work_dir" && iverilog-vpi "$annotate_source") > "$work_dir/annotate_build.log" 2>&1 \
    || { cat "$work_dir/annotate_build.log"; echo "SCAN FAIL: scan_annotate" >&2; exit 1; }

compile_options=(-g2012 -s hyalite_scan_tb)
sources=(tests/scan/hyalite_scan_tb.sv)
models=("$cell_dir"/asap7sc7p5t_{SEQ,AO,OA,SIMPLE,INVBUF}_RVT_*.v)
plusargs=(+chains="$work_dir/chains.hex")
if [ -n "$spef" ]; then
    compile_options+=(-gspecify -ginterconnect -s hyalite_scan_links)
    sources+=("$work_dir/links.v")
    plusargs+=(+delays="$work_dir/delays.txt")

    # The kit models declare 1ns/10ps, which would round every annotated
    # delay to 10 ps. The timed run compiles copies with a finer precision.
    mkdir -p "$work_dir/models"
    for model in "${models[@]}"; do
        sed 's|^`timescale .*|`timescale 1ns/1fs|' "$model" > "$work_dir/models/$(basename "$model")"
    done
    models=("$work_dir"/models/asap7sc7p5t_*.v)
fi

# Icarus cannot time the timing checks and edge-sensitive ifnone paths of
# the kit models, and says so once for each. The messages go to the log only.
iverilog "${compile_options[@]}" -o "$work_dir/scan.vvp" \
    "${sources[@]}" "$work_dir/netlist_rvt.v" rtl/models/*.v "${models[@]}" "$cell_dir/empty.v" \
    > "$work_dir/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone\|warning: Timing checks" "$work_dir/compile.log" | head -20; echo "SCAN FAIL: compile" >&2; exit 1; }

sim_status=0
vvp -n -M "$work_dir" -m scan_annotate "$work_dir/scan.vvp" "${plusargs[@]}" > "$work_dir/scan.log" 2>&1 || sim_status=$?
grep "^SCAN\|^VPI\|^Error" "$work_dir/scan.log" || true

# Clock to QN of the monitored flop against its line in the delay table
probe=$(sed -n 's/^SCAN clock to QN of \([^:]*\):.*/\1/p' "$work_dir/scan.log")
if [ -n "$probe" ]; then
    awk -v cell="cell $probe" '$0 == cell { found = 1; next } /^cell / { found = 0 }
        found && /^path CLK QN / { print "delay table of " substr(cell, 6) " (ns, rise min max, fall min max): " $4, $5, $6, $7 }' \
        "$work_dir/delays.txt"
fi
echo "scan: $((SECONDS - started)) s, log in $work_dir/scan.log"

if [ "$trace_status" -ne 0 ]; then
    echo "SCAN FAIL: netlist trace" >&2
    exit 1
fi
if [ "$sim_status" -ne 0 ] || ! grep -q "^SCAN PASS" "$work_dir/scan.log"; then
    exit 1
fi
