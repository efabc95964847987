#!/usr/bin/env bash
# runs every landing check in order and counts them; any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "ci: $name"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log"
    fi
}

# the early run's best verdict is PARTIAL, and a full verdict line must be there
verdict() {
    local log=$1
    shift
    "$@" | tee "$log"
    grep -q '^SIGNOFF PARTIAL' "$log"
}

mkdir -p build/ci

step model python3 -m pytest -q model/test_model.py
# committed vectors must equal what the generator writes now
regenerate() {
    rm -rf build/ci/cases
    python3 model/gen_cases.py --out build/ci/cases
    for file in build/ci/cases/*.hex; do
        cmp "$file" "tests/cases/$(basename "$file")" || return 1
    done
}

step cases regenerate
step signoff-top verdict build/ci/signoff-top.verdict \
    signoff run signoff/vtx_fitter.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/so_top
step signoff-lane verdict build/ci/signoff-lane.verdict \
    signoff run signoff/vtx_lane.toml --only lock,design,bench --out build/ci/so_lane
step flow-lane make ci-flow
step early-lane verdict build/ci/early-lane.verdict \
    signoff run signoff/vtx_lane.toml --early build/vtx_lane/results/ihp-sg13g2/vtx_lane/base/3_place.odb \
    --out build/ci/early_lane
step synth-top make top-synth LANE_ABSTRACT_SOURCE=3_place LANE_ABSTRACT_STAGE=lane-place
step early-top verdict build/ci/early-top.verdict \
    signoff run signoff/vtx_fitter.toml --early build/vtx_fitter/results/ihp-sg13g2/vtx_fitter/base/1_2_yosys.v \
    -D lane_views=build/views/3_place \
    --out build/ci/early_top
step upset make -C tests/upset
step lane-cfg make check-lane-cfg
step measure-defects make check-measure-defects

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
    exit 1
fi
