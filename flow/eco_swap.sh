#!/bin/bash
# ------------------------------------------------------------------------------
# eco_swap.sh
# Rounds of the threshold-voltage swap ECO (flow/eco_swap.tcl)
# ------------------------------------------------------------------------------
# Usage: flow/eco_swap.sh BUILD_DIR
# Reads BUILD_DIR/5_2_route.odb, writes BUILD_DIR/5_3_swap.odb. A first
# session trims the clk_core arrivals at SS (phase trim). Each round
# scans both sign-off modes at SS, TT and FF in six sessions side by side,
# each with one corner loaded, and applies the swaps that they list. The
# stage ends when a round lists none and fails after five rounds, or when
# a session ends with setup below zero or a new slew or capacitance miss.
set -euo pipefail

build=$1
work=$build/swap
logs=$build/logs
reports=$build/reports
openroad=${OPENROAD:-openroad -no_init -exit}
threads=${SWAP_THREADS:-2}
max_rounds=5
mkdir -p "$work" "$logs" "$reports"
rm -f "$work"/*

# The routed layout is extracted in a session that writes no database
# (run record ECO on the Routed Layout: extraction rewrites the wires).
ECO_PHASE=extract $openroad flow/eco.tcl > "$logs/5_3_swap_extract.log" 2>&1 \
    || { tail -20 "$logs/5_3_swap_extract.log"; exit 1; }
spef=$build/5_2_route.spef

report=$reports/5_3_swap.txt
: > "$report"

# The clock trim comes first, so that the hold rounds see the clock that
# is kept (flow/eco_swap.tcl, phase trim).
SWAP_PHASE=trim SWAP_DB=$build/5_2_route.odb SWAP_SPEF=$spef SWAP_OUT=$work/trim.txt \
    SWAP_WRITE=$work/round0.odb NUM_THREADS=$threads \
    $openroad flow/eco_swap.tcl > "$logs/5_3_swap_trim.log" 2>&1 \
    || { tail -20 "$logs/5_3_swap_trim.log"; exit 1; }
if ! grep -q '^trims ' "$work/trim.txt" || [ ! -s "$work/round0.odb" ]; then
    echo "eco_swap: the clock trim ended without its list or its database"
    exit 1
fi
{
    echo "clock trim at SS, functional mode: $(awk '$1 == "trims" {print $2}' "$work/trim.txt") steps"
    grep -E '^(limits|figures|trim|parent|short) ' "$work/trim.txt" | sed 's/^/    /'
} >> "$report"
round=0
while :; do
    pids=()
    for mode in func shift; do
        for corner in ss tt ff; do
            SWAP_PHASE=scan SWAP_MODE=$mode SWAP_CORNER=$corner SWAP_DB=$work/round$round.odb \
                SWAP_SPEF=$spef SWAP_OUT=$work/scan${round}_${mode}_$corner.txt NUM_THREADS=$threads \
                $openroad flow/eco_swap.tcl > "$logs/5_3_swap_scan${round}_${mode}_$corner.log" 2>&1 &
            pids+=($!)
        done
    done
    failed=0
    for pid in "${pids[@]}"; do
        wait "$pid" || failed=1
    done
    lists=()
    swaps=0
    for mode in func shift; do
        for corner in ss tt ff; do
            list=$work/scan${round}_${mode}_$corner.txt
            log=$logs/5_3_swap_scan${round}_${mode}_$corner.log
            if [ ! -s "$list" ] || ! grep -q '^swaps ' "$list"; then
                echo "eco_swap: the $mode $corner session of round $round ended without its list"
                tail -20 "$log"
                exit 1
            fi
            lists+=("$list")
            n=$(awk '$1 == "swaps" {print $2}' "$list")
            swaps=$((swaps + n))
            {
                echo "round $round  $mode $corner  $(grep -c '^end ' "$list") hold endpoints under the margin, $n swaps"
                grep '^figures' "$list" | sed 's/^figures /    /'
                grep -E '^(swap|result) ' "$list" | sed 's/^/    /' || true
            } >> "$report"
        done
    done
    [ $failed -eq 0 ] || { echo "eco_swap: a scan session failed"; exit 1; }
    if [ $swaps -eq 0 ]; then
        break
    fi
    if [ $round -ge $max_rounds ]; then
        echo "eco_swap: still $swaps swaps after $max_rounds rounds"
        exit 1
    fi
    next=$((round + 1))
    SWAP_PHASE=apply SWAP_DB=$work/round$round.odb SWAP_LISTS="${lists[*]}" \
        SWAP_WRITE=$work/round$next.odb NUM_THREADS=$threads \
        $openroad flow/eco_swap.tcl > "$logs/5_3_swap_apply$next.log" 2>&1 \
        || { tail -20 "$logs/5_3_swap_apply$next.log"; exit 1; }
    grep -E '^(swapped|eco_swap)' "$logs/5_3_swap_apply$next.log" | sed "s/^/round $next  /" >> "$report" || true
    round=$next
done

# The last round's sessions judge the database that is kept: in every mode
# and corner, setup no worse than zero or than the routed layout's, and no
# more slew or capacitance misses than the routed layout had.
status=0
for mode in func shift; do
    for corner in ss tt ff; do
        first=$work/scan0_${mode}_$corner.txt
        last=$work/scan${round}_${mode}_$corner.txt
        if ! awk 'FNR == NR && $1 == "figures" && $2 == "before" { s0 = $4; l0 = $10; c0 = $12; a = 1 }
                  FNR != NR && $1 == "figures" && $2 == "after"  { s1 = $4; l1 = $10; c1 = $12; b = 1 }
                  END { floor = (s0 < 0) ? s0 : 0
                        exit !(a && b && s1 >= floor && l1 <= l0 && c1 <= c0) }' "$first" "$last"; then
            echo "eco_swap: $mode $corner ends with setup below zero or a new limit miss"
            status=1
        fi
    done
done
echo "final round $round: hold endpoints under the margin by session:" >> "$report"
for list in "${lists[@]}"; do
    echo "    $(basename "$list" .txt)  $(grep -c '^end ' "$list")  $(grep '^figures after' "$list" | sed 's/^figures after *//')" >> "$report"
done
cat "$report" | tail -8
[ $status -eq 0 ] || exit 1
cp "$work/round$round.odb" "$build/5_3_swap.odb"
