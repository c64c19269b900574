#!/bin/bash
# Read-back of one level's hand-off views. Every check runs, and the script fails if any did.
set -uo pipefail

here=$(dirname "$(readlink -f "$0")")
views=$VIEWS/$DESIGN
mkdir -p "$LOGS" "$WORK"
status=0

# One check: its log kept, its verdict lines shown, and no verdict counted as a failure
check() {
    local log=$LOGS/${DESIGN}_$1.log
    shift
    "$@" > "$log" 2>&1
    local result=$?
    grep -E '^(readback|FAIL|Error|\[ERROR)' "$log"
    if [ $result -ne 0 ] || ! grep -q '^readback .*: PASS$' "$log"; then
        echo "readback: $DESIGN: $(basename "$log" .log) failed, see $log"
        status=1
    fi
}

# Abstract and each timing model, with the constraints of the model's mode
for mode in func shift; do
    for corner in ss tt ff; do
        check "lef_${mode}_$corner" env DESIGN="$DESIGN" WORK="$WORK/${DESIGN}_lef_${mode}_$corner" TECH_LEF="$TECH_LEF" \
            LEF="$views/$DESIGN.lef" LIBERTY="$views/${DESIGN}_${mode}_$corner.lib" SDC="$views/${DESIGN}_${mode}_$corner.sdc" \
            ODB="$ODB" SIGNOFF_CONFIG="$SIGNOFF_CONFIG" SUPPLY_LAYERS="$SUPPLY_LAYERS" \
            BLOCKED_LAYERS="$BLOCKED_LAYERS" OPEN_LAYERS="$OPEN_LAYERS" \
            openroad -no_init -exit "$here/readback_lef_lib.tcl"
    done
done

# GDS labels against the abstract's pins
check gds "$PYTHON_EXE" "$here/readback_gds.py" "$views/$DESIGN.gds" "$views/$DESIGN.lef" "$DESIGN" ${MACRO:+$MACRO $MACRO_COUNT}

# Netlist, parasitics and constraints against sign-off's worst slack. Macros are timed with
# their functional model in both modes, as sign-off times them.
for mode in func shift; do
    for corner in SS TT FF; do
        libs=LIBS_$corner
        check "sta_${mode}_${corner,,}" env DESIGN="$DESIGN" MODE=$mode CORNER=$corner TOLERANCE_PS="$TOLERANCE_PS" \
            NETLIST="$views/$DESIGN.v" SPEF="$views/${DESIGN}_${corner,,}.spef" SDC="$views/${DESIGN}_${mode}_${corner,,}.sdc" \
            REPORT="$SIGNOFF/report.json" LIBERTY="${!libs}" \
            MACRO_LIBERTY="${MACRO:+$VIEWS/$MACRO/${MACRO}_func_${corner,,}.lib}" \
            WORK="$WORK/${DESIGN}_sta_${mode}_${corner,,}" \
            sta -no_init -no_splash -threads "$THREADS" -exit "$here/readback_sta.tcl"
    done
done

echo "readback $DESIGN: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
