#!/bin/bash
# usage: eco_rounds.sh RESULTS_DIR LOGS_DIR FIRST MAX EDITS -- ROUND_COMMAND...
# Runs the timing ECO's rounds on the routed top and leaves the last one's database as
# 5_2_route.odb. Round 1 reads the router's 5_2_route_drt.odb, and round N writes 5_2_eco_N.odb.
# Rounds 1 to 3 always run; from round 3 on, tile outputs are held to 90% of their capacitance
# limits (ECO_CAP_MARGIN), and a further round runs while the last one's own extraction reads a
# pin over its capacitance or slew limit, up to round MAX. FIRST > 1 resumes from the database
# of round FIRST - 1. With an edit file (EDITS not empty) only round 1 runs.
set -euo pipefail

results=$1 logs=$2 first=$3 max=$4 edits=$5
shift 5
if [ "${1:-}" != "--" ] || [ $# -lt 2 ]; then
    echo "eco_rounds.sh: no round command after --" >&2
    exit 2
fi
shift

last_over() {
    local line
    line=$(grep -E '^eco: [0-9]+ pins over their capacitance limit and [0-9]+ over their slew limit after the round$' \
        "$logs/5_2_eco_$1.log" | tail -1) || { echo "eco_rounds.sh: round $1 gave no count of pins over their limits" >&2; exit 1; }
    echo "$line" | awk '{print $2 + $10}'
}

round=$first
while :; do
    input=$([ "$round" -eq 1 ] && echo 5_2_route_drt.odb || echo "5_2_eco_$((round - 1)).odb")
    margin=$([ "$round" -ge 3 ] && echo 0.1 || echo 0)
    echo "eco_rounds.sh: round $round reads $input"
    "$@" RUN_LOG_NAME_STEM="5_2_eco_$round" ECO_INPUT="$input" ECO_OUTPUT="5_2_eco_$round.odb" \
        ECO_STEM="5_2_eco_$round" ECO_CAP_MARGIN="$margin"
    over=$(last_over "$round")
    echo "eco_rounds.sh: round $round leaves $over pins over their limits"
    if [ -n "$edits" ]; then
        break
    fi
    if [ "$round" -ge 3 ] && [ "$over" -eq 0 ]; then
        break
    fi
    if [ "$round" -ge "$max" ]; then
        echo "eco_rounds.sh: $over pins still over their limits after round $max, the last"
        break
    fi
    round=$((round + 1))
done
cp "$results/5_2_eco_$round.odb" "$results/5_2_route.odb"
