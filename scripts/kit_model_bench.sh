#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# kit_model_bench.sh   The locked bench with the kit's behavioural model of
#                      the SRAM macro in place of the project's
# ----------------------------------------------------------------------------
# The project's models (tb/models/fakeram_*.v) change their output only on an
# enabled edge, so the bench on them cannot see a macro clocked between a
# read and the edge that takes the word. The kit's models drive their output
# to x on an edge with ce_in low. This script copies the checkout's tracked
# files (as they stand in the working tree) into a folder of build/, points
# the macro model of the block's sign-off configuration at the kit's file,
# and runs the block's bench alone there. The sign-off command compiles its
# own copy of a macro model (bench/models.sv in its output folder); that copy
# is what the bench ran.
#
# TOP names the block (wpe by default), SRAM_MACRO its macro, BENCH_TARGET
# the make target that writes a derivative's patched bench, and
# SIGNOFF_CONFIG another configuration than signoff/TOP.toml, copied with its
# includes where they are not tracked. wpe runs in build/kit_model, a
# derivative in build/kit_model_SUFFIX (wpe_w128 in build/kit_model_w128).
# SIGNOFF_JOBS, where set, is given to signoff as -j.
#
# The last line is the sign-off command's verdict on the bench; the exit code
# is its own, and 2 where the copy could not be made.
set -euo pipefail
cd "$(dirname "$0")/.."

top=${TOP:-wpe}
macro=${SRAM_MACRO:-fakeram_256x64}
config=${SIGNOFF_CONFIG:-signoff/$top.toml}
root=build/kit_model${top#wpe}

model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/$macro.v
test -s "$model" || { echo "kit_model_bench: no $model"; exit 2; }
test -s "$config" || { echo "kit_model_bench: no $config"; exit 2; }

# Configuration and the files it includes
files=$(python3 -c '
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    include = tomllib.load(handle).get("include", [])
print(" ".join([sys.argv[1]] + ([include] if isinstance(include, str) else include)))
' "$config") || { echo "kit_model_bench: $config could not be read"; exit 2; }

# Copy of the checkout
dir=$root/checkout
rm -rf "$dir"
mkdir -p "$dir"
git ls-files -z | xargs -0 tar cf - | tar xf - -C "$dir"
for file in $files; do
    test -e "$dir/$file" || cp --parents "$file" "$dir"
done
cd "$dir"

# Macro model
sed -i "s|^model = \[\"tb/models/$macro.v\"\]|model = [\"$model\"]|" $files

# The block's macro must now name the kit's model, in exactly one entry.
python3 -c '
import sys, tomllib
macro, model, files = sys.argv[1], sys.argv[2], sys.argv[3:]
entries = []
for name in files:
    with open(name, "rb") as handle:
        entries += tomllib.load(handle).get("macro", [])
models = [entry.get("model") for entry in entries if entry.get("name") == macro]
if models != [[model]]:
    sys.exit(f"kit_model_bench: [[macro]] {macro} of the configuration names {models}, not [{model!r}]")
' "$macro" "$model" $files || exit 2

# A derivative's bench is patched by make in the copy
if [ -n "${BENCH_TARGET:-}" ]; then
    make --no-print-directory -s TOP="$top" "$BENCH_TARGET" \
        || { echo "kit_model_bench: make $BENCH_TARGET failed in the copy"; exit 2; }
fi

echo "kit_model_bench: $top, macro model $model"
signoff run "$config" ${SIGNOFF_JOBS:+-j "$SIGNOFF_JOBS"} --only bench --out "$(realpath ..)/signoff"
