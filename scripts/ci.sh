#!/usr/bin/env bash
# runs every landing check and counts them; any failure fails the run.
# three groups run side by side: the top's sign-off bench, mutants and
# coverage on 8 threads, the lane flow with its early run and the top's
# synthesis on 4, and the short checks on the rest.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "ci: $name started"
    if "$@" > "$log" 2>&1; then
        echo "pass $((SECONDS - start))" > "build/ci/$name.result"
        echo "ci: $name passed in $((SECONDS - start)) s"
        return 0
    fi
    echo "fail $((SECONDS - start))" > "build/ci/$name.result"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log"
    return 1
}

# the early run's best verdict is PARTIAL, and a full verdict line must be there
verdict() {
    local log=$1
    shift
    "$@" | tee "$log"
    grep -q '^SIGNOFF PARTIAL' "$log"
}

# committed vectors must equal what the generator writes now
regenerate() {
    rm -rf build/ci/cases
    python3 model/gen_cases.py --out build/ci/cases
    for file in build/ci/cases/*.hex; do
        cmp "$file" "tests/cases/$(basename "$file")" || return 1
    done
}

top_signoff() {
    step signoff-top verdict build/ci/signoff-top.verdict \
        signoff run signoff/vtx_fitter.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/so_top
}

flow() {
    step flow-lane make ci-flow
    step early-lane verdict build/ci/early-lane.verdict \
        signoff run signoff/vtx_lane.toml --early build/vtx_lane/results/ihp-sg13g2/vtx_lane/base/3_3_place_gp.odb \
        --out build/ci/early_lane
    step lane-cfg make check-lane-cfg
    step synth-top make top-synth LANE_ABSTRACT_SOURCE=3_3_place_gp LANE_ABSTRACT_STAGE=lane-global-place
    step early-top verdict build/ci/early-top.verdict \
        signoff run signoff/vtx_fitter.toml --early build/vtx_fitter/results/ihp-sg13g2/vtx_fitter/base/1_2_yosys.v \
        -D lane_views=build/views/3_3_place_gp \
        --out build/ci/early_top
}

short() {
    step model python3 -m pytest -q model/test_model.py
    step cases regenerate
    step signoff-lane verdict build/ci/signoff-lane.verdict \
        signoff run signoff/vtx_lane.toml --only lock,design,bench -j 2 --out build/ci/so_lane
    step upset make -C tests/upset
    step reset make -C tests/reset
    step measure-defects make check-measure-defects
}

# the technology copy is shared by both flow groups, so it is made first
if ! make platform > build/ci/platform.log 2>&1; then
    echo "ci: the technology copy failed, last lines of build/ci/platform.log:"
    tail -n 25 build/ci/platform.log
    exit 1
fi

top_signoff &
flow &
short &
wait

passed=$(grep -l '^pass' build/ci/*.result | wc -l)
failed=$(grep -l '^fail' build/ci/*.result | wc -l)
echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -ne 12 ]; then
    echo "ci: failed steps: $(grep -l '^fail' build/ci/*.result | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')"
    exit 1
fi
