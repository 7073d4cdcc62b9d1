#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_lef_pins.py   Do two LEF views of the block have the same pins?
# ----------------------------------------------------------------------------
"""Usage: compare_lef_pins.py EARLIER.lef LATER.lef

Compares every PIN section of the two abstracts (name, direction, use,
layers and shapes, with white space made uniform). Prints the count and
each pin that differs or is missing. Exits 0 when all are equal, 1 when a
pin differs, and 2 when a file cannot be read or holds no pin.
"""
import re
import sys


def pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"compare_lef_pins: FAIL  cannot read {path}: {error}")
        sys.exit(2)
    found = {}
    for match in re.finditer(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\s)", text, re.S):
        found[match.group(1)] = re.sub(r"\s+", " ", match.group(2)).strip()
    if not found:
        print(f"compare_lef_pins: FAIL  {path} holds no PIN section")
        sys.exit(2)
    return found


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    earlier, later = pins(sys.argv[1]), pins(sys.argv[2])
    differ = sorted(n for n in set(earlier) | set(later) if earlier.get(n) != later.get(n))
    for name in differ[:20]:
        state = "missing in the later view" if name not in later else \
                "missing in the earlier view" if name not in earlier else "differs"
        print(f"compare_lef_pins: {name} {state}")
    if differ:
        print(f"compare_lef_pins: FAIL  {len(differ)} of {len(set(earlier) | set(later))} pins differ")
        sys.exit(1)
    print(f"compare_lef_pins: PASS  all {len(earlier)} pins equal, supplies included")


if __name__ == "__main__":
    main()
