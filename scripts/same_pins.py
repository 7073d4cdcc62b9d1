#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# same_pins.py   North-edge pins of two blocks compared row by row
# ----------------------------------------------------------------------------
"""Usage: same_pins.py REFERENCE.rst TABLE.rst

Both files are tables written by north_pins.py. Every pin must have the same
position, name, centre from the west edge, layer, width and depth in both.
Exits 1 on the first difference and 2 when a table cannot be read.
"""
import re
import sys

ROW = re.compile(r"^   (\d+), ``([^`]+)``, ([\d.]+), (\w+), ([\d.]+), ([\d.]+)$")


def rows(path):
    with open(path, encoding="utf-8") as handle:
        found = [ROW.match(line.rstrip("\n")) for line in handle]
    found = [match.groups() for match in found if match]
    if not found:
        raise ValueError(f"{path} holds no pin rows")
    return found


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip())
        return 2
    try:
        reference = rows(argv[1])
        table = rows(argv[2])
    except (OSError, ValueError) as error:
        print(f"same_pins: FAIL cannot read: {error}")
        return 2

    if len(reference) != len(table):
        print(f"same_pins: FAIL {len(table)} pins in {argv[2]}, {len(reference)} in {argv[1]}")
        return 1
    for expected, seen in zip(reference, table):
        if expected != seen:
            print(f"same_pins: FAIL pin {expected[0]}: {', '.join(seen)} in {argv[2]}, "
                  f"{', '.join(expected)} in {argv[1]}")
            return 1
    print(f"same_pins: PASS {len(table)} pins of {argv[2]} at the positions, layer and size of {argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
