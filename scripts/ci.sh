#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh   Steps of continuous integration, with a count
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# Each lane runs its steps in order and writes one result line a step; the
# lanes run side by side, since the benches and the three blocks' flows
# share no file. A lane's log is printed whole once it ends.
results=$(mktemp -d)

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        echo "=== $name: passed ($((SECONDS - start)) s)"
        echo "passed $name" >> "$results/$lane.steps"
    else
        echo "=== $name: FAILED ($((SECONDS - start)) s)"
        echo "FAILED $name" >> "$results/$lane.steps"
    fi
}

run_lane() {
    lane=$1
    : > "$results/$lane.steps"
    "lane_$lane" > "$results/$lane.log" 2>&1
}

# ----------------------------------------------------------------------------
# Function: model, bench of both grades and of each derivative, with
# coverage, and mutants where they fit the time, and the RTL of each block
# from random power-on states
# ----------------------------------------------------------------------------
lane_function() {
    step bench_wpe  make bench_wpe
    step function   signoff run signoff/wpe_1g6.toml --only lock,design,bench,coverage,mutants -j 4 \
                        --out build/signoff/ci-function
    step throughput make throughput THROUGHPUT_LOG=build/signoff/ci-function/bench/run.test=workload.log
    step bench680   signoff run signoff/wpe.toml --only lock,design,bench -j 4 --out build/signoff/ci-bench680
    step kitmodel   make kit_model_bench
    step powerup    make powerup
}

lane_function_g3() {
    step bench_g3   make TOP=wpe_g3 bench_g3
    step function_g3 signoff run signoff/wpe_g3.toml --only lock,design,bench,coverage,mutants -j 4 \
                        --out build/signoff/ci-function-g3
    step throughput_g3 make TOP=wpe_g3 throughput THROUGHPUT_LOG=build/signoff/ci-function-g3/bench/run.test=workload.log
    step powerup_g3 make TOP=wpe_g3 powerup
}

lane_function_w128() {
    step bench_w128 make TOP=wpe_w128 bench_w128
    step function_w128 signoff run signoff/wpe_w128.toml --only lock,design,bench,coverage,mutants -j 4 \
                        --out build/signoff/ci-function-w128
    step throughput_w128 make TOP=wpe_w128 throughput THROUGHPUT_LOG=build/signoff/ci-function-w128/bench/run.test=workload.log
    step kitmodel_w128 make TOP=wpe_w128 kit_model_bench
    step powerup_w128 make TOP=wpe_w128 powerup
}

# ----------------------------------------------------------------------------
# Flow of each block at full size through detailed routing and GDS, its
# early sign-off on the placed layout, the netlist checks, and the committed
# views against their manifest, whose hashes of the GDS, netlist and DEF
# the flow must rebuild
# ----------------------------------------------------------------------------
lane_wpe() {
    step flow       make gds route
    step route      make check_route
    step early      signoff run signoff/wpe_1g6.toml --early build/wpe/place.def -j 4 --out build/signoff/ci-early
    step early680   signoff run signoff/wpe.toml --early build/wpe/place.def -j 4 --out build/signoff/ci-early680
    step floorplan  make check_floorplan
    step targets    make vt_share utilisation pin_order feed_points north_pins
    step equivalence make equivalence
    step xcheck     make xcheck
    step scansim    make scansim
    step views      make views_verify views_layout
}

lane_g3() {
    step flow_g3    make TOP=wpe_g3 gds route
    step route_g3   make TOP=wpe_g3 check_route
    step early_g3   signoff run signoff/wpe_g3.toml --early build/wpe_g3/place.def -j 4 --out build/signoff/ci-early-g3
    step floorplan_g3 make TOP=wpe_g3 check_floorplan
    step targets_g3 make TOP=wpe_g3 vt_share utilisation pin_order feed_points north_pins
    step equivalence_g3 make TOP=wpe_g3 equivalence
    step xcheck_g3  make TOP=wpe_g3 xcheck
    step scansim_g3 make TOP=wpe_g3 scansim
    step views_g3   make TOP=wpe_g3 views_verify views_layout
}

lane_w128() {
    step flow_w128  make TOP=wpe_w128 gds route
    step route_w128 make TOP=wpe_w128 check_route
    step early_w128 signoff run signoff/wpe_w128.toml --early build/wpe_w128/place.def -j 4 \
                        --out build/signoff/ci-early-w128
    step floorplan_w128 make TOP=wpe_w128 check_floorplan
    step targets_w128 make TOP=wpe_w128 vt_share utilisation pin_order feed_points north_pins
    step equivalence_w128 make TOP=wpe_w128 equivalence
    step xcheck_w128 make TOP=wpe_w128 xcheck
    step scansim_w128 make TOP=wpe_w128 scansim
    step views_w128 make TOP=wpe_w128 views_verify views_layout
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
lane=setup
: > "$results/setup.steps"
step tools      make tools_present
step model      python3 -m unittest model/test_model.py

lanes=(function function_g3 function_w128 wpe g3 w128)
for name in "${lanes[@]}"; do
    run_lane "$name" &
done
wait

passed=$(cat "$results"/*.steps | grep -c '^passed')
failures=$(cat "$results"/*.steps | sed -n 's/^FAILED //p')
for name in "${lanes[@]}"; do
    echo
    echo "##### lane $name"
    cat "$results/$name.log"
done

echo
failed=0
if [ -n "$failures" ]; then
    failed=$(echo "$failures" | wc -l)
    echo "failed:" $failures
fi
echo "$passed passed, $failed failed"
rm -rf "$results"
[ "$failed" -eq 0 ]
