#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_xcheck.sh
# Four-state output check on the RTL or a netlist
# ------------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: $0 [rtl [RTL_DIR] | netlist [NETLIST]]" >&2
    exit 2
}

[ $# -le 2 ] || usage
mode="${1:-rtl}"
source_path="${2:-}"
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
work_dir="${XCHECK_DIR:-build/hyalite_rmw/xcheck}/$mode"
started=$SECONDS
mkdir -p "$work_dir"
export TMPDIR=/tmp

# ------------------------------------------------------------------------------
# Design under test
# ------------------------------------------------------------------------------

case "$mode" in
rtl)
    rtl_dir="${source_path:-rtl}"
    rtl_files=$(python3 -c '
import json, sys
files = json.load(open("design.json"))["files"]
print(" ".join(sys.argv[1] + "/" + f.split("/", 1)[1] for f in files))
' "$rtl_dir")
    for file in $rtl_files; do
        [ -f "$file" ] || { echo "XCHECK FAIL: missing $file" >&2; exit 1; }
    done

    # Icarus 13 rejects parts of the RTL (members of struct arrays, enum
    # conditionals), so Yosys elaborates it first. Every if and case becomes
    # a multiplexer, which passes an unknown select on to its output as gates
    # would, where an RTL simulator would take one branch.
    XCHECK_RTL="$rtl_files" XCHECK_OUT="$work_dir/hyalite_rmw_elab.v" \
        yosys -q -l "$work_dir/elaborate.log" -c tests/xcheck/elaborate.tcl > /dev/null \
        || { echo "XCHECK FAIL: elaboration, see $work_dir/elaborate.log" >&2; exit 1; }
    design_files=("$work_dir/hyalite_rmw_elab.v")
    cell_files=("$cell_dir"/asap7sc7p5t_{SEQ,AO,INVBUF}_RVT_*.v)
    ;;
netlist)
    netlist="${source_path:-build/hyalite_rmw/1_synth.v}"
    [ -f "$netlist" ] || { echo "XCHECK FAIL: no netlist at $netlist" >&2; exit 1; }

    # The kit has Verilog models of its RVT cells only. LVT and SLVT cells
    # share their function, so they are renamed to the RVT models.
    sed -E 's/(_ASAP7_75t_)(L|SL)([[:space:](])/\1R\3/g' "$netlist" > "$work_dir/netlist_rvt.v"
    design_files=("$work_dir/netlist_rvt.v")
    cell_files=("$cell_dir"/asap7sc7p5t_{SEQ,AO,OA,SIMPLE,INVBUF}_RVT_*.v "$cell_dir/empty.v")
    ;;
*)
    usage
    ;;
esac

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

# Icarus does not time the specify paths of the kit models and says so
# once a path. The messages go to the log only.
iverilog -g2012 -o "$work_dir/xcheck.vvp" -s hyalite_xcheck_tb \
    tests/xcheck/hyalite_xcheck_tb.sv "${design_files[@]}" rtl/models/*.v "${cell_files[@]}" \
    > "$work_dir/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$work_dir/compile.log" | head -20; echo "XCHECK FAIL: compile" >&2; exit 1; }

status=0
vvp -n "$work_dir/xcheck.vvp" > "$work_dir/xcheck.log" 2>&1 || status=$?
grep "^XCHECK" "$work_dir/xcheck.log" || true
echo "xcheck $mode: $((SECONDS - started)) s, log in $work_dir/xcheck.log"
if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$work_dir/xcheck.log"; then
    exit 1
fi
