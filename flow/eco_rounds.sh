#!/bin/bash
# Held-wire route rounds of a metal-only ECO.
#   flow/eco_rounds.sh DIR TAG ROUNDS
# DIR holds TAG_current.def (the patched DEF) and route_nets.txt (the nets
# to route). A round routes those nets with every other net's wires held
# (scripts/def_hold.py, flow/eco_hold_route.tcl) and splices them in. A round
# that ends with violations adds the nets that they name and the nets within
# reach of them (scripts/eco_blockers.py --drc), and the next round routes
# again every net routed so far.
set -o pipefail
dir=$1
tag=$2
rounds=$3
logs=$dir/logs

show() {
    tail -25 "$1"
    exit 1
}

cp "$dir/route_nets.txt" "$dir/route_round.txt"
rm -f "$logs/${tag}_hold_"*.log "$logs/${tag}_route_"*.log "$logs/${tag}_splice_"*.log "$logs/${tag}_round_"*.log
for round in $(seq 1 "$rounds"); do
    python3 scripts/def_hold.py hold "$dir/${tag}_current.def" "$dir/route_round.txt" "$dir/${tag}_scratch.def" \
        > "$logs/${tag}_hold_$round.log" 2>&1 || show "$logs/${tag}_hold_$round.log"

    BUILD=$dir REPORTS=$dir/reports LOGS=$logs SCRATCH_DEF=$dir/${tag}_scratch.def ROUTED_DEF=$dir/${tag}_routed.def \
        $OPENROAD flow/eco_hold_route.tcl > "$logs/${tag}_route_$round.log" 2>&1
    status=$?
    grep -h '^hold route' "$logs/${tag}_route_$round.log" | sed "s/^/round $round: /"
    grep -q '^hold route: [0-9]* violations' "$logs/${tag}_route_$round.log" || show "$logs/${tag}_route_$round.log"

    python3 scripts/def_hold.py splice "$dir/${tag}_current.def" "$dir/${tag}_routed.def" "$dir/route_round.txt" "$dir/${tag}_current.def.tmp" \
        > "$logs/${tag}_splice_$round.log" 2>&1 || show "$logs/${tag}_splice_$round.log"
    mv "$dir/${tag}_current.def.tmp" "$dir/${tag}_current.def"
    if [ "$status" -eq 0 ]; then
        exit 0
    fi
    if [ "$round" -ge "$rounds" ]; then
        echo "violations left after $round rounds"
        exit 1
    fi

    cp "$dir/${tag}_routed_drc.rpt" "$logs/${tag}_drc_$round.rpt"
    python3 scripts/eco_blockers.py --drc "$dir/${tag}_routed_drc.rpt" "$dir/${tag}_current.def" \
        "$dir/route_round.txt" "$dir/route_nets.txt" > "$logs/${tag}_round_$round.log" 2>&1 || show "$logs/${tag}_round_$round.log"
    cat "$logs/${tag}_round_$round.log"
    cp "$dir/route_nets.txt" "$dir/route_round.txt"
done
