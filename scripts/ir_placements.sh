#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ir_placements.sh   Sign-off power and IR drop with the top's Pad stripes
#                    moved within their 50 um period
# ----------------------------------------------------------------------------
# The chip top may place the block anywhere on its mesh (specification,
# section 9.5). For each move given (default 5.8, 25 and 30.8 um, which put
# a row of each net at the south edge of the SRAM band, in its middle and at
# the farthest place from it), this copies the checkout's tracked files into
# build/ir_placements/MOVE, writes the feed points of the routed layout with
# every row moved (FEED_SHIFT_UM of scripts/feed_points.py) into that copy's
# feed file (FEED_FILE, signoff/TOP.feed.toml by default), links the copy's build/TOP to this build/TOP, and
# runs the sign-off's power and IR checks of TOP (DESIGN_TOP, wpe by
# default) there, one move after another.
# It prints each run's verdict and IR items, and exits 1 if any run does
# not pass and 2 if a copy cannot be made.
set -uo pipefail
cd "$(dirname "$0")/.."

moves=("$@")
[ ${#moves[@]} -gt 0 ] || moves=(5.8 25 30.8)
threads=${IR_THREADS:-4}
top=${DESIGN_TOP:-wpe}
def=build/$top/final.def
feed=signoff/${FEED_FILE:-$top.feed.toml}
test -s "$feed" || { echo "ir_placements: no $feed"; exit 2; }
test -s "$def" || { echo "ir_placements: no $def"; exit 2; }

status=0
for move in "${moves[@]}"; do
    dir=build/ir_placements/$top-$move
    rm -rf "$dir"
    mkdir -p "$dir/build"
    git ls-files -z | xargs -0 tar cf - | tar xf - -C "$dir" || exit 2
    ln -s "$(realpath build/$top)" "$dir/build/$top"
    FEED_SHIFT_UM=$move python3 scripts/feed_points.py "$def" "$dir/feed_points.toml" || exit 2
    { sed -n '1,5p' "$feed"; cat "$dir/feed_points.toml"; } > "$dir/$feed"
    echo "ir_placements: rows moved by $move um"
    (cd "$dir" && signoff run signoff/$top.toml --only power,ir -j "$threads" -v \
         --out "$(realpath ..)/$top-$move-signoff") > "$dir.log" 2>&1
    result=$?
    grep -E "^(PASS|FAIL)  (power|ir)|drop/|^SIGNOFF" "$dir.log" | sed "s/^/ir_placements: $move um: /"
    if [ $result -ne 0 ] || ! grep -q "^PASS  ir" "$dir.log"; then status=1; fi
done
exit $status
