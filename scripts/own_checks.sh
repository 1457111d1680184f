#!/bin/bash
# Runs the project's own checks on the final database as it stands.
#   own_checks.sh FAILED GROUP...
# Each GROUP is a ';'-separated list of make calls, run in order; the groups
# run side by side. Every call reads the built database and netlist and never
# rebuilds them (make -o), so that no two calls rewrite a stage's stamp at
# once. Each call's output goes to LOGS/own/NAME.log, and each failing call is
# appended to FAILED. The script fails if any call failed.
set -u
failed=$1
shift
: "${BUILD:?}" "${LOGS:?}" "${MAKE:=make}"
mkdir -p "$LOGS/own"
keep=()
for file in 6_final.odb 6_final.v 6_final.spef 6_final.def 6_final.gds 3_place.odb 3_place.v; do
    keep+=(-o "$BUILD/$file")
done

run_group() {
    local group=$1 call name status=0
    IFS=';' read -ra calls <<< "$group"
    for call in "${calls[@]}"; do
        call=$(echo "$call" | xargs)
        [ -n "$call" ] || continue
        name=${call%% *}
        # shellcheck disable=SC2086
        if $MAKE --no-print-directory "${keep[@]}" $call > "$LOGS/own/$name.log" 2>&1; then
            echo "own check passed: $call"
        else
            echo "own check FAILED: $call (log $LOGS/own/$name.log)"
            echo "$call" >> "$failed"
            status=1
        fi
    done
    return $status
}

pids=()
for group in "$@"; do
    run_group "$group" &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
exit $status
