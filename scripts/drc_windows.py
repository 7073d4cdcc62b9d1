#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py   Which of the die's windows each sign-off DRC draw checked
# ----------------------------------------------------------------------------
"""Usage: drc_windows.py [--nets NETS] [--macros LEF] [--before NAME=CSV] [--stopped]
                      LAYOUT.def NAME=RUN_FOLDER [NAME=RUN_FOLDER ...]

The sign-off's DRC runs the kit's deck on a draw of the die's windows, one
clipped GDS (drc/windowN.gds) for each. The GDS names no window, so each is
placed by its shapes on a grid of ceil(W/10) by ceil(H/10) tiles that
divides the die of the DEF's DIEAREA evenly. Each drawn layer with 50
shapes or more (the die's boundary layer 235 left out) votes for every tile
that its bounding box covers over at least half of the tile's area, and
the window is the tile with the most votes. The vote must not tie, the
file's top cell must be the DEF's design, and no two files of one draw may
fall on one tile.

Prints a table of draws (windows, new windows, violations from the run's
report.json) and the tiles that no draw covered, as reStructuredText, and
writes build/drc_windows.csv (draw, column, row). With --nets, a file that
names one net a line, it also lists every window that the wiring of those
nets crosses in LAYOUT.def, the draws that picked it, and those that no
draw picked.

With --macros, the LEF of the block's SRAM macro, a window lies over the
macros when their instances in LAYOUT.def cover a quarter of it or more,
and the other windows form the logic band. The table then counts the new
windows in the logic band, the undrawn windows are listed by band, and a
map marks them. With --before, the windows of earlier draws (a CSV that
this script wrote) count as drawn before the first run folder. With --stopped, the
folders are runs stopped when their deck started, which hold their window
files but no report. Exits 1 when a file can't be read or placed, or a
listed net has no wiring, 2 on wrong arguments.
"""
import csv
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

BOUNDARY_LAYER = 235


def fail(message):
    print(f"drc_windows: FAIL  {message}")
    sys.exit(1)


def window_tile(path, design, columns, rows, tile_w, tile_h):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top.name != design:
        fail(f"{path} holds cell {top.name}, not {design}")
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.count() < 50:
            continue
        box = region.bbox()
        boxes.append([v * layout.dbu for v in (box.left, box.bottom, box.right, box.top)])
    if len(boxes) < 3:
        fail(f"{path} holds shapes on {len(boxes)} layers, too few to place it")

    # Layer vote
    # Cells and rails that cross the window's edge are kept whole, so at a
    # macro's outer edge the cell layers reach only into the next tile while
    # M4 to M9 span the window. A common overlap of the boxes would then be
    # empty or fall on the neighbour.
    votes = {}
    for left, bottom, right, top in boxes:
        for column in range(max(0, int(left // tile_w)), min(columns, int(right // tile_w) + 1)):
            for row in range(max(0, int(bottom // tile_h)), min(rows, int(top // tile_h) + 1)):
                width = min(right, (column + 1) * tile_w) - max(left, column * tile_w)
                height = min(top, (row + 1) * tile_h) - max(bottom, row * tile_h)
                if width > 0 and height > 0 and width * height >= 0.5 * tile_w * tile_h:
                    votes[(column, row)] = votes.get((column, row), 0) + 1
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    if not ranked:
        fail(f"{path}: no layer covers half of any tile")
    if len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
        fail(f"{path}: tiles {ranked[0][0]} and {ranked[1][0]} tie at {ranked[0][1]} of {len(boxes)} layers")
    return ranked[0][0]


def die_size(def_path):
    try:
        text = open(def_path).read(200000)
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not design or not units or not area:
        fail(f"{def_path} has no DESIGN, UNITS or DIEAREA line")
    x0, y0, x1, y1 = (int(v) / int(units.group(1)) for v in area.groups())
    if x0 != 0 or y0 != 0:
        fail(f"{def_path}: the die does not start at the origin")
    return design.group(1), x1, y1, int(units.group(1))


def macro_tiles(def_path, lef_path, units, columns, rows, tile_w, tile_h):
    """Tiles that the placed instances of the LEF's macro cover by a quarter or more."""
    try:
        lef = open(lef_path).read()
        text = open(def_path).read()
    except OSError as error:
        fail(f"cannot read: {error}")
    macro = re.search(r"^MACRO (\S+)", lef, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M)
    if not macro or not size:
        fail(f"{lef_path} has no MACRO or SIZE line")
    width, height = float(size.group(1)), float(size.group(2))
    boxes = []
    pattern = rf"^\s*- \S+ {re.escape(macro.group(1))} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;"
    for x, y, orient in re.findall(pattern, text, re.M):
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h))
    if not boxes:
        fail(f"{def_path} places no {macro.group(1)}")

    # A window at the band's edge over the gap between two macros is still
    # 0.28 covered, and a macro top just inside the next row covers 0.11.
    tiles = set()
    for column in range(columns):
        for row in range(rows):
            area = 0.0
            for left, bottom, right, top in boxes:
                overlap_w = min(right, (column + 1) * tile_w) - max(left, column * tile_w)
                overlap_h = min(top, (row + 1) * tile_h) - max(bottom, row * tile_h)
                if overlap_w > 0 and overlap_h > 0:
                    area += overlap_w * overlap_h
            if area >= 0.25 * tile_w * tile_h:
                tiles.add((column, row))
    return macro.group(1), len(boxes), tiles


def net_tiles(def_path, units, nets_path, tile_w, tile_h):
    """Tiles that the routed wiring of each listed net crosses."""
    try:
        names = [line.strip() for line in open(nets_path) if line.strip()]
        text = open(def_path).read()
    except OSError as error:
        fail(f"cannot read: {error}")
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not nets:
        fail(f"{def_path} has no NETS section")
    statements = {}
    for statement in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            statements[match.group(1).replace("\\", "")] = statement
    found = {}
    for name in names:
        if name not in statements:
            fail(f"net {name} is not in {def_path}")
        tiles = set()
        wiring = re.sub(r"RECT\s*\([^)]*\)", "", statements[name])
        for path in re.split(r"\+ ROUTED|\bNEW\b", wiring)[1:]:
            x = y = None
            points = []
            for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", path):
                x = x if px == "*" else int(px) / units
                y = y if py == "*" else int(py) / units
                points.append((x, y))
            for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                for column in range(int(min(x0, x1) // tile_w), int(max(x0, x1) // tile_w) + 1):
                    for row in range(int(min(y0, y1) // tile_h), int(max(y0, y1) // tile_h) + 1):
                        tiles.add((column, row))
        if not tiles:
            fail(f"net {name} has no wiring in {def_path}")
        found[name] = tiles
    return found


def main():
    options = {"--nets": None, "--macros": None, "--before": None}
    stopped = False
    while len(sys.argv) > 1 and sys.argv[1].startswith("--"):
        if sys.argv[1] == "--stopped":
            stopped = True
            del sys.argv[1]
        elif sys.argv[1] in options and len(sys.argv) > 2:
            options[sys.argv[1]] = sys.argv[2]
            del sys.argv[1:3]
        else:
            print(__doc__)
            sys.exit(2)
    nets_path = options["--nets"]
    if (len(sys.argv) < 3 or any("=" not in a for a in sys.argv[2:])
            or (options["--before"] and "=" not in options["--before"])):
        print(__doc__)
        sys.exit(2)
    design, die_w, die_h, units = die_size(sys.argv[1])
    columns, rows = math.ceil(die_w / 10.0), math.ceil(die_h / 10.0)
    tile_w, tile_h = die_w / columns, die_h / rows

    over_macros = set()
    if options["--macros"]:
        macro, count, over_macros = macro_tiles(sys.argv[1], options["--macros"], units, columns, rows,
                                                tile_w, tile_h)
        print(f"{len(over_macros)} windows lie over the {count} instances of {macro}")

    before = None
    if options["--before"]:
        before_name, before_path = options["--before"].split("=", 1)
        before_draws = {}
        try:
            with open(before_path, newline="") as handle:
                for entry in csv.DictReader(handle):
                    before_draws.setdefault(entry["draw"], set()).add((int(entry["column"]), int(entry["row"])))
        except (OSError, KeyError, ValueError) as error:
            fail(f"cannot read {before_path}: {error}")
        if not before_draws:
            fail(f"{before_path} names no window")
        for tiles in before_draws.values():
            if any(not (0 <= c < columns and 0 <= r < rows) for c, r in tiles):
                fail(f"{before_path} names a window outside the {columns} x {rows} grid")
        before = (before_name, before_draws)

    draws = []
    for argument in sys.argv[2:]:
        name, folder = argument.split("=", 1)
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            fail(f"{folder}/drc holds no window GDS")
        report = os.path.join(folder, "report.json")
        if stopped:
            if os.path.exists(report):
                fail(f"{folder} holds a report, so its run was not stopped")
            figures = {"drc_violations": "not run"}
        else:
            if not os.path.isfile(report):
                fail(f"no {report}")
            figures = json.load(open(report)).get("figures", {})
            if "drc_violations" not in figures:
                fail(f"{report} has no figure drc_violations")
        tiles = {}
        for path in files:
            column, row = window_tile(path, design, columns, rows, tile_w, tile_h)
            if (column, row) in tiles:
                fail(f"{path} and {tiles[(column, row)]} fall on one tile ({column}, {row})")
            tiles[(column, row)] = path
        draws.append((name, tiles, figures["drc_violations"]))

    covered = set()
    lines = []
    if before:
        for tiles in before[1].values():
            covered |= tiles
        line = [before[0], sum(len(tiles) for tiles in before[1].values()), len(covered), len(covered)]
        if over_macros:
            line[3:3] = [len(covered - over_macros)]
            line.append(len(covered - over_macros))
        lines.append(tuple(line + ["-"]))
    for name, tiles, violations in draws:
        new = set(tiles) - covered
        covered |= set(tiles)
        line = [name, len(tiles), len(new), len(covered)]
        if over_macros:
            line[3:3] = [len(new - over_macros)]
            line.append(len(covered - over_macros))
        lines.append(tuple(line + [violations]))

    total = columns * rows
    print(f"Die {die_w} x {die_h} um in {columns} x {rows} = {total} windows of {tile_w:.3f} x {tile_h:.3f} um")
    print()
    header = ("Draw", "Windows", "New", "Covered so far", "Violations")
    if over_macros:
        header = ("Draw", "Windows", "New", "New, logic band", "Covered so far", "Logic band so far",
                  "Violations")
    widths = [max(len(str(x)) for x in col) for col in zip(header, *lines)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(str(c).ljust(w) for c, w in zip(line, widths)).rstrip())
    print(rule)
    tiles_all = [(c, r) for c in range(columns) for r in range(rows)]
    missing = sorted(set(tiles_all) - covered)
    print()
    if over_macros:
        for label, tiles in (("Logic band", set(tiles_all) - over_macros), ("Over the macros", over_macros)):
            left = [tile for tile in missing if tile in tiles]
            print(f"{label}: {len(tiles) - len(left)} of {len(tiles)} windows covered; {len(left)} not covered"
                  + (": " + ", ".join(f"({c},{r})" for c, r in left) if left else ""))
    else:
        print(f"{len(covered)} of {total} windows covered; {len(missing)} not covered"
              + (": " + ", ".join(f"({c},{r})" for c, r in missing) if missing else ""))

    # Map, top row first
    print()
    for row in reversed(range(rows)):
        marks = ""
        for column in range(columns):
            drawn = (column, row) in covered
            if (column, row) in over_macros:
                marks += "M" if drawn else "-"
            else:
                marks += "#" if drawn else "."
        print(f"{row:>4}  {marks}")

    if nets_path:
        found = net_tiles(sys.argv[1], units, nets_path, tile_w, tile_h)
        windows = {}
        for name, tiles in found.items():
            for tile in tiles:
                windows.setdefault(tile, []).append(name)
        print()
        print(f"{len(windows)} windows hold the wiring of the {len(found)} listed nets")
        unpicked = []
        for tile in sorted(windows):
            picked = [draw for draw, tiles, _ in draws if tile in tiles]
            if not picked:
                unpicked.append(tile)
            print(f"window ({tile[0]},{tile[1]}): {len(windows[tile])} nets, "
                  + ("drawn by " + ", ".join(picked) if picked else "not drawn"))
        print(f"{len(windows) - len(unpicked)} of {len(windows)} windows with listed nets drawn; "
              f"{len(unpicked)} unchecked"
              + (": " + ", ".join(f"({c},{r})" for c, r in unpicked) if unpicked else ""))

    os.makedirs("build", exist_ok=True)
    with open("build/drc_windows.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["draw", "column", "row"])
        for name, tiles, _ in draws:
            for column, row in sorted(tiles):
                writer.writerow([name, column, row])


if __name__ == "__main__":
    main()
