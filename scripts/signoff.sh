#!/usr/bin/env bash
# Full sign-off run: both levels to GDS, signoff on each, then the own
# checks. The engine builds first and hands its views off (make handoff);
# the top then builds on them.
# The engine's signoff runs next, alone: the top's levels check and its power
# read the engine's run, and a top run beside it found none (run 041: levels
# failed and the power left out the engines). The top's signoff and the own
# checks then run in two lanes, and the drop check, which reads both levels'
# signoff power, last.
# SIGNOFF_RELEASE=1 judges each level by the release bars (--release).
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

release_flag=()
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
    release_flag=(--release)
fi

# Run signoff on one level. OPEN counts as a pass here, since every item
# that it leaves open is listed in signoff/pending; the release bars allow
# no open item.
signoff_level() {
    local name=$1
    local log=build/signoff_${name}.log
    signoff run "signoff/${name}.toml" "${release_flag[@]}" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN)' "$log"
}

# A lane of steps, run in the background with its output in a log of its
# own ($! names it); its tally is read back when it ends
lane_dir=build/signoff_lanes
rm -rf "$lane_dir"
mkdir -p "$lane_dir"
lane() {
    local name=$1
    shift
    (
        passed=0
        failed=0
        failures=()
        for target in "$@"; do
            case "$target" in
                signoff:*) step "${target#signoff:}-signoff" signoff_level "${target#signoff:}" ;;
                *) step "$target" make "$target" ;;
            esac
        done
        echo "$passed $failed ${failures[*]}" > "$lane_dir/$name.tally"
    ) > "$lane_dir/$name.log" 2>&1 &
}
join_lane() {
    local name=$1 pid=$2
    wait "$pid"
    cat "$lane_dir/$name.log"
    if [ ! -f "$lane_dir/$name.tally" ]; then
        failed=$((failed + 1))
        failures+=("lane-$name")
        return
    fi
    local lane_passed lane_failed lane_failures
    read -r lane_passed lane_failed lane_failures < "$lane_dir/$name.tally"
    passed=$((passed + lane_passed))
    failed=$((failed + lane_failed))
    if [ -n "${lane_failures:-}" ]; then
        failures+=($lane_failures)
    fi
}

# Build every level to GDS. A rebuild does not repeat the engine byte for
# byte: the detailed placer mirrors or shifts a few cells differently
# between runs of the same inputs (run 053), so its views can differ from
# the committed ones: the engine's signoff then fails its rebuilt check,
# and a top built beside it on the committed views would not be built on
# the engine that signoff judges. The top therefore waits for the
# hand-off, and is rebuilt where the views changed; the checkout then
# shows the new views, to be committed with the run.
step build-engine make engine
step handoff make handoff
step build-top make top

# The engine's signoff, then the top's in one lane and the own checks but
# the drop check in the other
step fme_engine-signoff signoff_level fme_engine
own_checks=()
for target in $SIGNOFF_CHECKS; do
    [ "$target" = check-ir ] || own_checks+=("$target")
done
lane top signoff:fme_top
top_pid=$!
lane rest "${own_checks[@]}"
rest_pid=$!
join_lane top "$top_pid"
join_lane rest "$rest_pid"

# The drop check reads the power that both signoff runs wrote
case " $SIGNOFF_CHECKS " in
    *" check-ir "*) step check-ir make check-ir ;;
esac

finish signoff
