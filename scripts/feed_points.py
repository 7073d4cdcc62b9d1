#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# feed_points.py   Supply feed points of the chip top's Pad mesh
# ----------------------------------------------------------------------------
"""Usage: feed_points.py LAYOUT.def [OUTPUT.toml]

Writes the feed points as signoff's [power] sources to OUTPUT.toml or
standard output. Exits 1 when a feed row misses a strap and 2 when the DEF
cannot be read.
"""
import os
import re
import sys

# ----------------------------------------------------------------------------
# Feed model
# ----------------------------------------------------------------------------
# The top's Pad-layer stripes run east to west over the block, 50 um apart
# for each net, VSS midway between two VDD stripes. The block is placed on
# that mesh so that the stripes fall at these heights above its south edge.
# Each stripe joins every M9 strap of its net that it crosses, and each
# crossing is taken as one point at its centre.
STRAP_LAYER = "M9"
MESH_PITCH_UM = 50.0
FIRST_ROW_UM = {"VDD": 19.2, "VSS": 44.2}
NETS = ("VDD", "VSS")

# A top that places the block elsewhere on its mesh moves every row by the
# same amount; FEED_SHIFT_UM gives that move for the placement study.
SHIFT_UM = float(os.environ.get("FEED_SHIFT_UM", "0"))


class Unreadable(Exception):
    pass


def number_pairs(text):
    """Points of a DEF path; '*' repeats the previous coordinate."""
    points = []
    for group in re.findall(r"\(([^)]*)\)", text):
        words = group.split()
        if len(words) < 2:
            raise Unreadable(f"cannot read point '({group})'")
        previous = points[-1] if points else (None, None)
        x = previous[0] if words[0] == "*" else int(words[0])
        y = previous[1] if words[1] == "*" else int(words[1])
        if x is None or y is None:
            raise Unreadable(f"point '({group})' repeats nothing")
        points.append((x, y))
    return points


def straps(path):
    """Die box, database units and the strap rectangles of each supply net."""
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA(.*?);", text, re.M)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unreadable(f"{path} has no UNITS, DIEAREA or SPECIALNETS")
    corners = number_pairs(die.group(1))
    die_box = (min(x for x, _ in corners), min(y for _, y in corners),
               max(x for x, _ in corners), max(y for _, y in corners))

    found = {net: [] for net in NETS}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in found:
            continue
        wires = re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+", statement)[1:]
        for wire in wires:
            match = re.match(r"(\S+)\s+(\d+)(.*)", wire, re.S)
            if not match or match.group(1) != STRAP_LAYER:
                continue
            half = int(match.group(2)) / 2
            points = number_pairs(re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", "", match.group(3)))
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                if ax == bx:
                    found[head.group(1)].append((ax - half, min(ay, by), ax + half, max(ay, by)))
                elif ay == by:
                    found[head.group(1)].append((min(ax, bx), ay - half, max(ax, bx), ay + half))
        for rect in re.findall(r"\+\s+RECT\s+" + STRAP_LAYER + r"\s+(\([^)]*\)\s*\([^)]*\))", statement):
            (ax, ay), (bx, by) = number_pairs(rect)
            found[head.group(1)].append((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
    for net in NETS:
        if not found[net]:
            raise Unreadable(f"{path} has no {STRAP_LAYER} wires on {net}")
    return die_box, int(units.group(1)), found


# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------
def feed_points(die, units, wires):
    """{net: [(x, y) in um]} and the rows of each net, with faults."""
    points = {}
    rows = {}
    straps_of = {}
    faults = []
    for net in NETS:
        heights = []
        y = (FIRST_ROW_UM[net] + SHIFT_UM) % MESH_PITCH_UM
        while y * units < die[3]:
            if y * units > die[1]:
                heights.append(y)
            y += MESH_PITCH_UM
        rows[net] = heights

        # upright straps: one point a strap, where the row crosses it
        columns = sorted({(x0 + x1) / 2 for x0, y0, x1, y1 in wires[net] if y1 - y0 > x1 - x0})
        straps_of[net] = len(columns)
        points[net] = []
        for y in heights:
            for x in columns:
                on_wire = any(x0 <= x <= x1 and y0 <= y * units <= y1 for x0, y0, x1, y1 in wires[net])
                if not on_wire:
                    faults.append(f"{net} row at {y:.2f} um misses the strap at {x / units:.3f} um")
                    continue
                points[net].append((x / units, y))
        if not points[net]:
            faults.append(f"{net} has no feed point")
    return points, rows, straps_of, faults


def toml_text(points):
    lines = []
    for net in NETS:
        lines.append(f"sources.{net} = [")
        entries = [f'["{STRAP_LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[net]]
        for first in range(0, len(entries), 4):
            lines.append("    " + ", ".join(entries[first:first + 4]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main(argv):
    if len(argv) not in (2, 3):
        raise Unreadable(__doc__.strip().splitlines()[0])
    die, units, wires = straps(argv[1])
    points, rows, straps_of, faults = feed_points(die, units, wires)

    for net in NETS:
        row_list = ", ".join(f"{y:.1f}" for y in rows[net])
        print(f"feed_points: {net} {len(points[net])} points, rows at {row_list} um on "
              f"{straps_of[net]} {STRAP_LAYER} straps", file=sys.stderr)
    for fault in faults[:10]:
        print(f"feed_points: {fault}", file=sys.stderr)
    if faults:
        print(f"feed_points: FAIL {len(faults)} crossings off the straps", file=sys.stderr)
        return 1

    text = toml_text(points)
    if len(argv) == 3:
        with open(argv[2], "w", encoding="utf-8") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    total = sum(len(points[net]) for net in NETS)
    print(f"feed_points: PASS {total} points on the {STRAP_LAYER} straps", file=sys.stderr)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except Unreadable as error:
        print(f"feed_points: {error}", file=sys.stderr)
        print("feed_points: FAIL (cannot compute)", file=sys.stderr)
        sys.exit(2)
