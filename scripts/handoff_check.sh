#!/bin/bash
# Every part runs even after a failure, so that one run lists every fault.
set -u

level=$HANDOFF_LEVEL
design=$HANDOFF_DESIGN
scripts=$(cd "$(dirname "$0")" && pwd)
failed=0

$OPENROAD -no_init -exit "$scripts/handoff_check.tcl" || failed=1

${PYTHON_EXE:-python3} "$scripts/handoff_views.py" --level "$level" --design "$design" || failed=1

# constraints on the functional netlist with its parasitics
for mode in func shift; do
    sdc=$level/${design}_$mode.sdc
    if [ ! -s "$sdc" ] || [ ! -s "$level/$design.v" ]; then
        echo "FAIL: ${design}_$mode.sdc cannot be read without it and $design.v"
        failed=1
        continue
    fi
    log=$(mktemp)
    HANDOFF_STA_DESIGN=$design HANDOFF_STA_CORNERS="slow typ fast" \
        HANDOFF_STA_NETLIST=$level/$design.v HANDOFF_STA_SDC=$sdc \
        HANDOFF_STA_SPEF_slow=$level/${design}_slow.spef \
        HANDOFF_STA_SPEF_typ=$level/${design}_typ.spef \
        HANDOFF_STA_SPEF_fast=$level/${design}_fast.spef \
        HANDOFF_STA_PASS= \
        $STA -no_init -exit "$scripts/handoff_sta.tcl" > "$log" 2>&1
    status=$?
    messages=$(grep -E "^(Warning|Error)" "$log")
    if [ $status -ne 0 ] || [ -n "$messages" ]; then
        echo "FAIL: ${design}_$mode.sdc read in OpenSTA on $design.v with its SPEF gives $(echo "$messages" | grep -c .) warnings or errors (exit $status):"
        echo "$messages" | head -5
        failed=1
    else
        grep "^handoff sta:" "$log"
    fi
    rm -f "$log"
done

if [ $failed -ne 0 ]; then
    echo "handoff: $level failed its checks"
    exit 1
fi
echo "handoff: $level passed every check"
