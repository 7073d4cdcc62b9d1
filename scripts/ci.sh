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
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED"
    fi
}

# Tools, then function: model, bench of both grades and of wpe_g3,
# coverage and mutants
step tools      make tools_present
step model      python3 -m unittest model/test_model.py
step bench_wpe  make bench_wpe
step function   signoff run signoff/wpe_1g6.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step throughput make throughput THROUGHPUT_LOG=build/signoff/ci-function/bench/run.test=workload.log
step bench680   signoff run signoff/wpe.toml --only lock,design,bench --out build/signoff/ci-bench680
step kitmodel   make kit_model_bench
step bench_g3   make TOP=wpe_g3 bench_g3
step function_g3 signoff run signoff/wpe_g3.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-g3
step throughput_g3 make TOP=wpe_g3 throughput THROUGHPUT_LOG=build/signoff/ci-function-g3/bench/run.test=workload.log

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

echo
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
