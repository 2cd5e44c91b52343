#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_scan.sh
# Scan shift simulation of the stitched netlist
# ------------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: $0 [DESIGN.odb | NETLIST.v] [CHAIN_REPORT]" >&2
    exit 2
}

[ $# -le 2 ] || usage
design="${1:-build/hyalite_rmw/5_place.odb}"
report="${2:-}"
if [ $# -eq 0 ]; then
    report=build/hyalite_rmw/reports/5_scan_chains.txt
fi
work_dir="${SCAN_DIR:-build/hyalite_rmw/scan}"
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
started=$SECONDS
mkdir -p "$work_dir"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

[ -f "$design" ] || { echo "SCAN FAIL: no stitched design at $design" >&2; exit 1; }
case "$design" in
*.odb)
    netlist="$work_dir/hyalite_rmw_stitched.v"
    SCAN_DB="$design" SCAN_NETLIST="$netlist" \
        openroad -no_init -exit -threads 4 tests/scan/write_netlist.tcl > "$work_dir/write_netlist.log" 2>&1 \
        || { tail -5 "$work_dir/write_netlist.log"; echo "SCAN FAIL: write_verilog" >&2; exit 1; }
    ;;
*.v)
    netlist="$design"
    ;;
*)
    usage
    ;;
esac

# The kit has Verilog models of its RVT cells only. LVT and SLVT cells
# share their function, so they are renamed to the RVT models.
sed -E 's/(_ASAP7_75t_)(L|SL)([[:space:](])/\1R\3/g' "$netlist" > "$work_dir/netlist_rvt.v"

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

trace_status=0
if [ -n "$report" ]; then
    [ -f "$report" ] || { echo "SCAN FAIL: no chain report at $report" >&2; exit 1; }
    python3 tests/scan/scan_chains.py "$netlist" "$work_dir/chains.hex" --report "$report" || trace_status=$?
else
    python3 tests/scan/scan_chains.py "$netlist" "$work_dir/chains.hex" || trace_status=$?
fi

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

# Icarus does not time the specify paths of the kit models and says so
# once a path. The messages go to the log only.
iverilog -g2012 -o "$work_dir/scan.vvp" -s hyalite_scan_tb \
    tests/scan/hyalite_scan_tb.sv "$work_dir/netlist_rvt.v" rtl/models/*.v \
    "$cell_dir"/asap7sc7p5t_{SEQ,AO,OA,SIMPLE,INVBUF}_RVT_*.v "$cell_dir/empty.v" \
    > "$work_dir/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$work_dir/compile.log" | head -20; echo "SCAN FAIL: compile" >&2; exit 1; }

sim_status=0
vvp -n "$work_dir/scan.vvp" +chains="$work_dir/chains.hex" > "$work_dir/scan.log" 2>&1 || sim_status=$?
grep "^SCAN" "$work_dir/scan.log" || true
echo "scan: $((SECONDS - started)) s, log in $work_dir/scan.log"

if [ "$trace_status" -ne 0 ]; then
    echo "SCAN FAIL: netlist trace" >&2
    exit 1
fi
if [ "$sim_status" -ne 0 ] || ! grep -q "^SCAN PASS" "$work_dir/scan.log"; then
    exit 1
fi
