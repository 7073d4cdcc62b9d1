#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh   Steps of continuous integration, with a count
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED ($((SECONDS - start)) s)"
    fi
}

# Tools, then function: model, bench of both grades and of each
# derivative, with coverage, and mutants where they fit the time
step tools      make tools_present
step model      python3 -m unittest model/test_model.py
step function   signoff run signoff/wpe_1g6.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step throughput make throughput THROUGHPUT_LOG=build/signoff/ci-function/bench/run.test=workload.log
step bench680   signoff run signoff/wpe.toml --only lock,design,bench --out build/signoff/ci-bench680
step kitmodel   make kit_model_bench
step bench_g3   make TOP=wpe_g3 bench_g3
step function_g3 signoff run signoff/wpe_g3.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-g3
step throughput_g3 make TOP=wpe_g3 throughput THROUGHPUT_LOG=build/signoff/ci-function-g3/bench/run.test=workload.log
step bench_w128 make TOP=wpe_w128 bench_w128
step function_w128 signoff run signoff/wpe_w128.toml --only lock,design,bench,coverage --out build/signoff/ci-function-w128
step throughput_w128 make TOP=wpe_w128 throughput THROUGHPUT_LOG=build/signoff/ci-function-w128/bench/run.test=workload.log
step kitmodel_w128 make TOP=wpe_w128 kit_model_bench

# Flow of each block at full size through detailed routing and GDS, and
# its early sign-off on the placed layout
step flow       make gds route
step route      make check_route
step early      signoff run signoff/wpe_1g6.toml --early build/wpe/place.def --out build/signoff/ci-early
step early680   signoff run signoff/wpe.toml --early build/wpe/place.def --out build/signoff/ci-early680
step floorplan  make check_floorplan
step targets    make vt_share utilisation pin_order feed_points north_pins
step equivalence make equivalence
step xcheck     make xcheck
step scansim    make scansim

step flow_g3    make TOP=wpe_g3 gds route
step route_g3   make TOP=wpe_g3 check_route
step early_g3   signoff run signoff/wpe_g3.toml --early build/wpe_g3/place.def --out build/signoff/ci-early-g3
step floorplan_g3 make TOP=wpe_g3 check_floorplan
step targets_g3 make TOP=wpe_g3 vt_share utilisation pin_order feed_points north_pins
step equivalence_g3 make TOP=wpe_g3 equivalence
step xcheck_g3  make TOP=wpe_g3 xcheck
step scansim_g3 make TOP=wpe_g3 scansim

step flow_w128  make TOP=wpe_w128 gds route
step route_w128 make TOP=wpe_w128 check_route
step early_w128 signoff run signoff/wpe_w128.toml --early build/wpe_w128/place.def --out build/signoff/ci-early-w128
step floorplan_w128 make TOP=wpe_w128 check_floorplan
step targets_w128 make TOP=wpe_w128 vt_share utilisation pin_order feed_points north_pins
step equivalence_w128 make TOP=wpe_w128 equivalence
step xcheck_w128 make TOP=wpe_w128 xcheck
step scansim_w128 make TOP=wpe_w128 scansim

echo
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
