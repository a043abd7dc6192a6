#!/usr/bin/env bash
# Further ECO rounds after the fixed ones (flow/eco_rounds.sh), while setup on
# the extracted wires stays below zero, up to ECO_MORE_ROUNDS of them. Each
# is a round as the fixed ones run it: extraction, repair
# (flow/route_eco.tcl), and the routing of the changed nets
# (flow/eco_route.sh). Reads 5_eco and writes 5_eco_more: a copy of the last
# round's output, or of 5_eco where no round was needed. Run 049's top came
# out of its three rounds at -11.4 ps (rounds starting at -58.5, -41.4 and
# -54.8 ps), on nets that the third round had routed again.
set -uo pipefail
limit=${ECO_MORE_ROUNDS:-0}

# Run one step, log it as OUT/NAME.log, record its wall time and print its
# FLOW- lines, as the Makefile's stages do
step() {
    local name=$1
    shift
    echo "eco_more: $name started"
    local start
    start=$(date +%s)
    env "$@" > "$OUT/$name.log" 2>&1
    local status=$?
    echo "$name $(( $(date +%s) - start ))" >> "$OUT/stage_times.txt"
    grep -h '^FLOW-' "$OUT/$name.log"
    if [ "$status" -ne 0 ]; then
        tail -n 20 "$OUT/$name.log"
        echo "eco_more: $name failed, see $OUT/$name.log"
        exit 1
    fi
}

input=5_eco
round=0
while [ "$round" -lt "$limit" ]; do
    next=$((round + 1))
    step "extract_more_$next" STAGE="$input" $OPENROAD flow/extract.tcl
    step "probe_more_$next" STAGE="$input" $OPENROAD flow/eco_probe.tcl
    setup=$(sed -n 's/^FLOW-ECO-PROBE .* setup \([-0-9.]*\) ps$/\1/p' "$OUT/probe_more_$next.log")
    if [ -z "$setup" ]; then
        echo "eco_more: no setup slack in $OUT/probe_more_$next.log"
        exit 1
    fi
    if awk -v s="$setup" 'BEGIN { exit !(s >= 0) }'; then
        echo "eco_more: $input meets setup ($setup ps), no further round"
        break
    fi
    output="5_eco_more_$next"
    if ! (step "eco_more_$next" ECO_IN="$input" ECO_PRE="${output}_pre" $OPENROAD flow/route_eco.tcl); then
        if ! grep -q -e 'RSZ-0074' -e 'Signal 11 received' "$OUT/eco_more_$next.log"; then
            echo "eco_more: eco_more_$next failed, see $OUT/eco_more_$next.log"
            exit 1
        fi
        mv "$OUT/eco_more_$next.log" "$OUT/eco_more_${next}_stopped.log"
        step "eco_more_$next" ECO_SIZING_ONLY=1 ECO_IN="$input" ECO_PRE="${output}_pre" $OPENROAD flow/route_eco.tcl
    fi
    rm -f "$OUT/eco_no_access.txt"
    step "eco_route_more_$next" ECO_PRE="${output}_pre" ECO_OUT="$output" ECO_LOG="eco_route_more_$next.log" \
        OPENROAD="$OPENROAD" bash flow/eco_route.sh
    input=$output
    round=$next
done
cp "$OUT/$input.odb" "$OUT/5_eco_more.odb"
echo "eco_more: $round further rounds, 5_eco_more from $input"
