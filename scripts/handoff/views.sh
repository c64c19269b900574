#!/bin/bash
# Hand-off views of one level from its final database and its sign-off output
set -euo pipefail

here=$(dirname "$(readlink -f "$0")")
out=${VIEWS:?}/${DESIGN:?}
results=$(dirname "$ODB")

# One OpenROAD session, its log kept and shown on failure
session() {
    local log=$LOGS/${DESIGN}_$1.log
    shift
    if ! env "$@" openroad -no_init -exit -threads "$THREADS" "$here/views.tcl" > "$log" 2>&1; then
        tail -n 20 "$log"
        echo "views: $DESIGN: session failed, see $log"
        exit 1
    fi
    tail -n 1 "$log"
}

# The sign-off output must be of this database, since its parasitics and power are handed off.
if ! cmp -s "$SIGNOFF/layout/final.odb" "$ODB"; then
    echo "views: $SIGNOFF is not the sign-off of $ODB; run the sign-off of this database first"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out" "$LOGS" "$WORK"
echo "views: $DESIGN from $ODB and $SIGNOFF into $out"

# Layout, netlist and parasitics as built
cp "$results/6_final.gds" "$out/$DESIGN.gds"
cp "$results/6_final.v" "$out/$DESIGN.v"
for corner in SS TT FF; do
    cp "$SIGNOFF/parasitics/$corner.spef" "$out/${DESIGN}_${corner,,}.spef"
done

# Abstract
session abstract VIEW=abstract DESIGN="$DESIGN" ODB="$ODB" OUT="$out" WORK="$WORK/$DESIGN" \
    SUPPLY_LAYERS="$SUPPLY_LAYERS" OPEN_LAYERS="$OPEN_LAYERS"

# Constraints of each mode and corner, one a session. The mode SDCs count port delays from the
# clock's mean arrival at the hub registers (at_mean_arrival), which the timer measures at the
# corner loaded and writes out as one register's clock pin. That pin differs between corners: a
# shift SDC measured at SS and read at FF put the top 16.4 ps off sign-off (top run 10).
for mode in func shift; do
    for corner in SS TT FF; do
        libs=LIBS_$corner
        session "sdc_${mode}_${corner,,}" VIEW=sdc DESIGN="$DESIGN" MODE=$mode CORNER=$corner ODB="$ODB" \
            SPEF="$out/${DESIGN}_${corner,,}.spef" LIBERTY="${!libs}" \
            MACRO_LIBERTY="${MACRO:+$VIEWS/$MACRO/${MACRO}_${mode}_${corner,,}.lib}" \
            MODE_SDC="constraints/${DESIGN}_$mode.sdc" ROOT="$SDC_ROOT" OUT="$out" WORK="$WORK/${DESIGN}_sdc_${mode}_${corner,,}"
    done
done

# Timing models, one mode and corner a session
for mode in func shift; do
    for corner in SS TT FF; do
        libs=LIBS_$corner
        session "${mode}_${corner,,}" VIEW=liberty DESIGN="$DESIGN" MODE=$mode CORNER=$corner ODB="$ODB" \
            SPEF="$out/${DESIGN}_${corner,,}.spef" LIBERTY="${!libs}" \
            MACRO_LIBERTY="${MACRO:+$VIEWS/$MACRO/${MACRO}_${mode}_${corner,,}.lib}" \
            MODE_SDC="constraints/${DESIGN}_$mode.sdc" ROOT="$SDC_ROOT" OUT="$out" WORK="$WORK/${DESIGN}_${mode}_${corner,,}"
    done
done

# Idle power at TT, for the power view
session idle VIEW=idle DESIGN="$DESIGN" MODE=func CORNER=TT ODB="$ODB" SPEF="$out/${DESIGN}_tt.spef" \
    LIBERTY="$LIBS_TT" MACRO_LIBERTY="${MACRO:+$VIEWS/$MACRO/${MACRO}_func_tt.lib}" \
    MODE_SDC="constraints/${DESIGN}_func.sdc" ROOT="$SDC_ROOT" OUT="$out" WORK="$WORK/${DESIGN}_idle" \
    IDLE_OUT="$WORK/${DESIGN}_idle.txt"

# Scan chains, traced through the tiles
if ! env DESIGN="$DESIGN" ODB="$ODB" TILE_ODB="${TILE_ODB:-}" CHAINS="$results/scan_chains.txt" \
    SHIFT_SDC="$out/${DESIGN}_shift_ss.sdc" OUT="$out/${DESIGN}_scan.txt" \
    openroad -no_init -exit "$here/scan.tcl" > "$LOGS/${DESIGN}_scan.log" 2>&1; then
    tail -n 20 "$LOGS/${DESIGN}_scan.log"
    exit 1
fi
tail -n 1 "$LOGS/${DESIGN}_scan.log"

# Power on the sign-off workload and at idle
DESIGN="$DESIGN" REPORT="$SIGNOFF/report.json" IDLE="$WORK/${DESIGN}_idle.txt" MACRO="${MACRO:-}" \
    MACRO_REPORT="${MACRO_SIGNOFF:+$MACRO_SIGNOFF/report.json}" MACRO_IDLE="${MACRO:+$WORK/${MACRO}_idle.txt}" \
    VIEWS="$out" OUT="$out/${DESIGN}_power.csv" tclsh "$here/power.tcl"

if [ -n "${BUMP_MAP:-}" ]; then
    cp "$BUMP_MAP" "$out/${DESIGN}_bump_map.csv"
fi
