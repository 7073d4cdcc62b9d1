#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# kit_model_bench.sh   The locked bench with the kit's behavioural model of
#                      the SRAM macro in place of the project's
# ----------------------------------------------------------------------------
# The project's model (tb/models/fakeram_256x64.v) changes its output only on
# an enabled edge, so the bench on it cannot see a macro clocked between a
# read and the edge that takes the word. The kit's model drives its output to
# x on an edge with ce_in low. This script copies the checkout's tracked files
# (as they stand in the working tree) into build/kit_model, points the
# sign-off configuration's macro model at the kit's file, and runs the bench
# alone there. The sign-off command compiles its own copy of a macro model
# (bench/models.sv in its output folder); that copy is what the bench ran.
#
# The last line is the sign-off command's verdict on the bench; the exit code
# is its own, and 2 where the copy could not be made.
set -euo pipefail
cd "$(dirname "$0")/.."

model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/fakeram_256x64.v
test -s "$model" || { echo "kit_model_bench: no $model"; exit 2; }

dir=build/kit_model/checkout
rm -rf "$dir"
mkdir -p "$dir"
git ls-files -z | xargs -0 tar cf - | tar xf - -C "$dir"


config=$dir/signoff/wpe.common.toml
sed -i "s|^model = \[\"tb/models/fakeram_256x64.v\"\]|model = [\"$model\"]|" "$config"
grep -q "^model = \[\"$model\"\]" "$config" \
    || { echo "kit_model_bench: the macro model line of signoff/wpe.common.toml was not found"; exit 2; }

echo "kit_model_bench: macro model $model"
cd "$dir"
make -s bench_wpe
signoff run signoff/wpe.toml --only bench --out "$(realpath ..)/signoff"
