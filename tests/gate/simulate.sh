#!/bin/bash
# usage: simulate.sh scan_shift|four_state lane|top WORK
# files come from LANE_NETLIST, LANE_CHAINS, TOP_NETLIST, TOP_CHAINS and CELLS
set -u
test=$1
level=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
timeout=${GATE_TIMEOUT:-3600}

fail() {
    echo "GATE FAIL $test $level: $*"
    exit 1
}

case $test in
    scan_shift) bench=$here/scan_shift_tb.sv verdict="SCAN SHIFT" ;;
    four_state) bench=$here/four_state_tb.sv verdict="FOUR STATE" ;;
    *) fail "unknown test" ;;
esac

netlists=$LANE_NETLIST
defines=-DFUNCTIONAL
chains=
if [ "$level" = top ]; then
    netlists="$LANE_NETLIST $TOP_NETLIST"
    defines="$defines -DLEVEL_TOP"
fi
if [ "$test" = scan_shift ]; then
    chains=$LANE_CHAINS
    [ "$level" = top ] && chains="$chains $TOP_CHAINS"
fi

models="$CELLS $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $bench $models $netlists $chains; do
    [ -s "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

if [ -n "$chains" ]; then
    arguments="--level $level --lane $LANE_CHAINS"
    [ "$level" = top ] && arguments="$arguments --top $TOP_CHAINS"
    python3 "$here/scan_chains.py" $arguments --out "$work/chains.svh" || fail "chain list rejected"
fi

# the kit's timing blocks give "sorry: ifnone" notes for every cell, which
# are left in the log
iverilog -g2012 $defines -I "$work" -o "$work/sim.vvp" $bench $models $netlists \
    > "$work/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$work/compile.log" | head -20; fail "compile"; }
compiled=$SECONDS

timeout "$timeout" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
finished=$SECONDS
grep -E "^$verdict (ERROR|FAIL|PASS|NOTE)" "$work/sim.log" | head -24
echo "$test $level: compile $((compiled - start)) s, simulation $((finished - compiled)) s"

[ $status -eq 124 ] && fail "time-out after $timeout s"
[ $status -eq 0 ] || fail "simulator exit status $status"
grep -q "^$verdict PASS" "$work/sim.log" || fail "no verdict in $work/sim.log"
grep -q "^$verdict \(ERROR\|FAIL\)" "$work/sim.log" && fail "errors in $work/sim.log"
echo "GATE PASS $test $level"
