#!/usr/bin/env bash
# Timing ECO on the routed database, in rounds. Each round extracts the
# routed wires (flow/extract.tcl), repairs on them (flow/route_eco.tcl) and
# routes the changed nets (flow/eco_route.sh). The first round reads
# 5_route, each later one the database that the round before routed, and the
# last writes 5_eco. A round's repairs are routed as detours that the next
# round sees: in run 039 the engine's first round took setup from -58.0 to
# -26.6 ps and the second to +0.1 ps, with 0.6 ps of slew left over at one
# pin, so the engine takes a third round. The top takes three as well: its
# own repairs (flow/fme_top/route_eco_fixes.tcl) read each pin's slew from
# the extracted wires, which the nets that a round draws again get only in
# the next round.
set -uo pipefail
case "$BLOCK" in
    fme_engine|fme_top) rounds=3 ;;
    *) rounds=2 ;;
esac

# Run one step, log it as OUT/NAME.log, record its wall time and print its
# FLOW- lines, as the Makefile's stages do
step() {
    local name=$1
    shift
    echo "eco_rounds: $name started"
    local start
    start=$(date +%s)
    env "$@" > "$OUT/$name.log" 2>&1
    local status=$?
    echo "$name $(( $(date +%s) - start ))" >> "$OUT/stage_times.txt"
    grep -h '^FLOW-' "$OUT/$name.log"
    if [ "$status" -ne 0 ]; then
        tail -n 20 "$OUT/$name.log"
        echo "eco_rounds: $name failed, see $OUT/$name.log"
        exit 1
    fi
}

# ECO_FIRST_ROUND resumes the rounds after a round that stopped: it starts
# from the database that the round before it routed (run 055's top)
first=${ECO_FIRST_ROUND:-1}
if [ "$first" -eq 1 ]; then
    input=5_route
else
    input=5_eco_$((first - 1))
    if [ ! -f "$OUT/$input.odb" ]; then
        echo "eco_rounds: no $OUT/$input.odb to resume round $first from"
        exit 1
    fi
    echo "eco_rounds: resuming at round $first from $input"
fi
for round in $(seq "$first" "$rounds"); do
    suffix=$([ "$round" -eq 1 ] && echo "" || echo "_$round")
    output=$([ "$round" -eq "$rounds" ] && echo 5_eco || echo "5_eco_$round")
    step "extract$suffix" STAGE="$input" $OPENROAD flow/extract.tcl
    # A repair that stops on a net whose global route the round's incremental
    # router holds only in part (RSZ-0074), or dies inside the repair, runs
    # again in a new session by sizing alone: run again in the same session,
    # it stopped on signal 11 (run 045)
    if ! (step "eco$suffix" ECO_IN="$input" ECO_PRE="5_eco${suffix}_pre" $OPENROAD flow/route_eco.tcl); then
        if ! grep -q -e 'RSZ-0074' -e 'Signal 11 received' "$OUT/eco$suffix.log"; then
            echo "eco_rounds: eco$suffix failed, see $OUT/eco$suffix.log"
            exit 1
        fi
        mv "$OUT/eco$suffix.log" "$OUT/eco${suffix}_stopped.log"
        step "eco$suffix" ECO_SIZING_ONLY=1 ECO_IN="$input" ECO_PRE="5_eco${suffix}_pre" $OPENROAD flow/route_eco.tcl
    fi
    rm -f "$OUT/eco_no_access.txt"
    step "eco_route$suffix" ECO_PRE="5_eco${suffix}_pre" ECO_OUT="$output" ECO_LOG="eco_route$suffix.log" \
        OPENROAD="$OPENROAD" bash flow/eco_route.sh
    input=$output
done
echo "eco_rounds: $rounds rounds"
