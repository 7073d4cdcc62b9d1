#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# units.py   Cells of a layout DEF attributed to the design's units
# ----------------------------------------------------------------------------
"""Usage: units.py LAYOUT.def PLATFORM_DIR [REPORT]

Writes the cells, area, centroid and 90% box of each unit to REPORT or
standard output. SRAM_MACRO names the block's SRAM macro. Exits 2 when the
DEF or the kit's LEF cannot be read.
"""
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Keys in drawing and report order, with the text of the legend: each lane
# group's parts, then the units that the groups share.
GROUP_LABELS = [
    ("lanes", "statistics lanes"),
    ("histograms", "histograms"),
    ("rows", "candidate rows"),
    ("group", "other logic"),
]
SHARED_UNITS = [
    ("buffer", "Buffer manager"),
    ("fit", "Fit and classify"),
    ("record", "Record"),
    ("stream", "Stream port"),
    ("ahb", "AHB registers"),
    ("reset", "Reset synchroniser"),
]
MAX_GROUPS = 3
TREES = "trees"
UNASSIGNED = "unassigned"
SPARES = "spares"
TAKEN = "taken"


def unit_list(groups):
    """Units of a block with this many lane groups, as (key, label)."""
    return [(f"{part}{group}", f"Group {group} {text}")
            for group in range(groups) for part, text in GROUP_LABELS] + SHARED_UNITS


def classes(groups):
    """Every class that a cell can take, in drawing and report order."""
    return [key for key, _ in unit_list(groups)] + [TREES, SPARES, TAKEN, UNASSIGNED]


LABELS = dict(unit_list(MAX_GROUPS))
LABELS[TREES] = "Clock and scan_en trees"
LABELS[UNASSIGNED] = "Unassigned"
LABELS[SPARES] = "Spare cells"
LABELS[TAKEN] = "Spares taken by the ECO"

# Name prefixes, first match wins. The histogram gates share their
# histogram's prefix, and the fit's step copy and clock gate (u_fit_step,
# u_fit_gate) share the fit's.
GROUP_PARTS = [
    ("lane[", "lanes"),
    ("u_current_hist", "histograms"),
    ("u_reference_hist", "histograms"),
    ("candidate[", "rows"),
]
TOP_PARTS = [
    ("u_buffer_manager.", "buffer"),
    ("u_fit", "fit"),
    ("u_record.", "record"),
    ("u_stream_port.", "stream"),
    ("u_ahb_regs.", "ahb"),
    ("u_reset_sync.", "reset"),
    ("core_rst", "reset"),
]
GROUP_NAME = re.compile(r"group\[(\d+)\]\.u_lane_group\.(.*)")

# A top that wraps the block, as wpe_g3 does, gives every name this prefix.
WRAPPER = "u_core."

# Physical-only cells, never drawn as logic
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")

# Ports whose nets start the buffer trees
TREE_PORTS = ("clk", "hclk", "scan_en")


class Unreadable(Exception):
    pass


def unit_of_name(name):
    """Unit of a cell that keeps its hierarchical name, else None."""
    if name.startswith(WRAPPER):
        name = name[len(WRAPPER):]
    match = GROUP_NAME.match(name)
    if match:
        group, rest = match.groups()
        for prefix, part in GROUP_PARTS:
            if rest.startswith(prefix):
                return part + group
        return "group" + group
    for prefix, unit in TOP_PARTS:
        if name.startswith(prefix):
            return unit
    return None


# ----------------------------------------------------------------------------
# Kit LEF
# ----------------------------------------------------------------------------
def kit_lefs(platform):
    folder = os.path.join(platform, "lef")
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    if not os.environ.get("SRAM_MACRO"):
        raise Unreadable("SRAM_MACRO must name the block's SRAM macro")
    return [os.path.join(folder, name) for name in names + [os.environ["SRAM_MACRO"] + ".lef"]]


def read_lef(paths):
    """Size, class, pin directions and pin box of every macro."""
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"size": None, "class": "", "pins": {}, "pin_box": None}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not pin:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1].rstrip(";")
            elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                del macro["pins"][pin]
                pin = None
            elif words[0] == "RECT" and pin:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                box = macro["pin_box"] or (x0, y0, x1, y1)
                macro["pin_box"] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise Unreadable(f"macro {name} has no SIZE")
    return macros


# ----------------------------------------------------------------------------
# Layout DEF
# ----------------------------------------------------------------------------
def def_name(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, components, pins and signal connections of a DEF."""
    layout = {"units": 1000, "die": None, "cells": {}, "pins": [], "nets": []}
    section = None
    statement = []
    connecting = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout["die"] = tuple(numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if section == "NETS":
                connecting = read_net_line(layout["nets"], words, connecting)
                continue
            statement.extend(words)
            if words[-1] == ";":
                if section == "COMPONENTS":
                    read_component(layout, statement)
                else:
                    read_pin(layout, statement)
                statement = []
    if layout["die"] is None or not layout["cells"] or not layout["nets"]:
        raise Unreadable(f"{path} has no die, components or nets")
    return layout


def read_component(layout, words):
    if words[0] != "-":
        raise Unreadable("cannot read component '" + " ".join(words[:4]) + "'")
    name, macro = def_name(words[1]), words[2]
    for keyword in ("PLACED", "FIXED"):
        if keyword in words:
            at = words.index(keyword)
            x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
            layout["cells"][name] = (macro, x, y, orient)
            return
    raise Unreadable(f"component {name} is not placed")


def read_pin(layout, words):
    name = words[1]
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
    if "LAYER" not in words or not ("PLACED" in words or "FIXED" in words):
        return
    at = words.index("LAYER")
    layer = words[at + 1]
    x0, y0, x1, y1 = (int(words[at + offset]) for offset in (3, 4, 7, 8))
    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
    x, y = int(words[at + 2]), int(words[at + 3])
    layout["pins"].append((name, direction, layer, (x + x0, y + y0, x + x1, y + y1)))


def read_net_line(nets, words, connecting):
    """Adds a line of the NETS section; tells whether connections follow."""
    # The connections stand between the net's name and its first '+'. The
    # routing after it holds coordinates in the same parentheses.
    if words[0] == "-":
        nets.append({"name": def_name(words[1]), "use": "SIGNAL", "pins": []})
        words = words[2:]
        connecting = True
    net = nets[-1]
    if "USE" in words:
        net["use"] = words[words.index("USE") + 1]
    if not connecting:
        return False
    if "+" in words:
        words = words[:words.index("+")]
        connecting = False
    if words and words[-1] == ";":
        words = words[:-1]
        connecting = False
    if len(words) % 4:
        raise Unreadable(f"cannot read the connections of net {net['name']}")
    for at in range(0, len(words), 4):
        if words[at] != "(" or words[at + 3] != ")":
            raise Unreadable(f"cannot read the connections of net {net['name']}")
        net["pins"].append((def_name(words[at + 1]), words[at + 2]))
    return connecting


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------
def attribute(layout, macros):
    """Unit and rule of every cell that is not physical-only.

    Named cells take their unit from the name. Then each unnamed cell takes
    the unit of the nearest named cell in its fan-out, counted in cells,
    and failing that the nearest in its fan-in. At equal distance the unit
    with the most connections wins, then the first in unit_list().
    """
    cells = layout["cells"]
    unit, rule = {}, {}
    logic = set()
    for name, (macro, *_) in cells.items():
        if PHYSICAL.search(macro) or not macros[macro]["pins"]:
            continue
        logic.add(name)
        named = unit_of_name(name)
        if named:
            unit[name], rule[name] = named, "name"

    # Drivers and loads of each signal net
    drivers, loads = defaultdict(list), defaultdict(list)
    inputs, outputs = defaultdict(list), defaultdict(list)
    tree_nets = []
    for index, net in enumerate(layout["nets"]):
        if net["use"] in ("POWER", "GROUND"):
            continue
        for instance, pin in net["pins"]:
            if instance == "PIN":
                if pin in TREE_PORTS:
                    tree_nets.append(index)
                continue
            if instance not in logic:
                continue
            direction = macros[cells[instance][0]]["pins"].get(pin)
            if direction is None:
                raise Unreadable(f"{cells[instance][0]} has no pin {pin}")
            if direction == "OUTPUT":
                drivers[index].append(instance)
                outputs[instance].append(index)
            else:
                loads[index].append(instance)
                inputs[instance].append(index)
        if net["use"] == "CLOCK":
            tree_nets.append(index)

    # Spare cells, apart from the logic; a spare gate or flop whose output
    # drives a load has been taken by an ECO. Tie cells stay spares.
    for name in logic:
        if name.startswith("spare_"):
            taken = not name.endswith("_tielo") and any(loads[index] for index in outputs[name])
            unit[name], rule[name] = (TAKEN if taken else SPARES), "spare"

    # Clock and scan_en trees: unnamed buffers and inverters hung on a
    # clock net or on a tree port, and all that they drive in turn.
    def is_repeater(instance):
        pins = list(macros[cells[instance][0]]["pins"].values())
        return len(pins) == 2 and pins.count("OUTPUT") == 1

    pending = list(tree_nets)
    seen_nets = set(pending)
    while pending:
        index = pending.pop()
        for instance in loads[index]:
            if instance not in unit and is_repeater(instance):
                unit[instance], rule[instance] = TREES, "tree"
                for out in outputs[instance]:
                    if out not in seen_nets:
                        seen_nets.add(out)
                        pending.append(out)

    order = {key: position for position, (key, _) in enumerate(unit_list(layout["groups"]))}

    def spread(step, label):
        # Level by level from the named cells. Cells that the fan-out pass
        # attributed are passed through by the fan-in pass and keep their unit.
        reached = {name: unit[name] for name in logic if rule.get(name) == "name"}
        frontier = list(reached)
        while frontier:
            claims = defaultdict(Counter)
            for name in frontier:
                for neighbour in step(name):
                    if neighbour not in reached and rule.get(neighbour) not in ("tree", "spare"):
                        claims[neighbour][reached[name]] += 1
            for name, votes in claims.items():
                reached[name] = max(votes.items(), key=lambda item: (item[1], -order[item[0]]))[0]
                if name not in unit:
                    unit[name], rule[name] = reached[name], label
            frontier = list(claims)

    # Fan-out first: walk back from named cells to the cells driving them.
    def drivers_of(name):
        for index in inputs[name]:
            yield from drivers[index]

    def loads_of(name):
        for index in outputs[name]:
            yield from loads[index]

    spread(drivers_of, "fan-out")
    spread(loads_of, "fan-in")
    for name in logic:
        if name not in unit:
            unit[name], rule[name] = UNASSIGNED, "none"
    return unit, rule


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def trimmed_box(xs, ys, share):
    """Box cut equally at both ends of each axis that holds share of points."""
    xs_sorted, ys_sorted = sorted(xs), sorted(ys)
    count = len(xs)

    def box(cut):
        return (xs_sorted[cut], ys_sorted[cut], xs_sorted[count - 1 - cut], ys_sorted[count - 1 - cut])

    def held(cut):
        x0, y0, x1, y1 = box(cut)
        return sum(1 for x, y in zip(xs, ys) if x0 <= x <= x1 and y0 <= y <= y1) / count

    # The share held falls as the cut grows; take the largest cut that holds it.
    low, high = 0, (count - 1) // 2
    while low < high:
        middle = (low + high + 1) // 2
        if held(middle) >= share:
            low = middle
        else:
            high = middle - 1
    return box(low), held(low)


def unit_rows(layout, macros, unit, rule):
    """Per unit: cells, named cells, area, centroid and 90% box, in um."""
    scale = layout["units"]
    members = defaultdict(list)
    for name, key in unit.items():
        macro, x, y, _ = layout["cells"][name]
        if macros[macro]["class"] == "BLOCK":
            continue
        width, height = macros[macro]["size"]
        members[key].append((x / scale + width / 2, y / scale + height / 2, width * height,
                             rule[name] == "name"))
    rows = []
    for key in classes(layout["groups"]):
        points = members.get(key, [])
        if not points:
            rows.append((key, 0, 0, 0.0, None, None, 0.0))
            continue
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        box, share = trimmed_box(xs, ys, 0.9)
        rows.append((key, len(points), sum(p[3] for p in points), sum(p[2] for p in points),
                     (statistics.fmean(xs), statistics.fmean(ys)), box, share))
    return rows


def report(layout, macros, unit, rule):
    rows = unit_rows(layout, macros, unit, rule)
    lines = [
        "Standard cells by unit. The box is cut equally at both ends of each axis",
        "to hold at least 90% of the unit's cells (share held in the last column).",
        "",
        f"{'Unit':<26}{'Cells':>7}{'Named':>7}{'Area':>7}{'Centroid':>15}"
        f"{'Box x':>16}{'Box y':>16}{'Held':>6}",
        f"{'':<26}{'':>7}{'':>7}{'um2':>7}{'x, y um':>15}{'um':>16}{'um':>16}",
    ]
    for key, count, named, area, centre, box, share in rows:
        if not count:
            lines.append(f"{LABELS[key]:<26}{0:>7}")
            continue
        lines.append(f"{LABELS[key]:<26}{count:>7}{named:>7}{area:>7.0f}"
                     f"{centre[0]:>8.1f},{centre[1]:>6.1f}"
                     f"{box[0]:>9.1f} to{box[2]:>6.1f}{box[1]:>9.1f} to{box[3]:>6.1f}"
                     f"{100 * share:>5.0f}%")
    standard = sum(row[1] for row in rows)
    lines.append(f"{'All standard cells':<26}{standard:>7}{sum(row[2] for row in rows):>7}"
                 f"{sum(row[3] for row in rows):>7.0f}")
    blocks = [macro for macro, *_ in layout["cells"].values() if macros[macro]["class"] == "BLOCK"]
    block_area = sum(macros[macro]["size"][0] * macros[macro]["size"][1] for macro in blocks)
    lines.append(f"{'SRAM macros':<26}{len(blocks):>7}{len(blocks):>7}{block_area:>7.0f}")

    # Share of the standard cells that each rule attributed
    counts = Counter(how for name, how in rule.items()
                     if macros[layout["cells"][name][0]]["class"] != "BLOCK")
    lines += ["", f"{'Rule':<34}{'Cells':>7}{'Share':>8}"]
    for how, text in (("name", "Hierarchical name"), ("fan-out", "Nearest named cell in fan-out"),
                      ("fan-in", "Nearest named cell in fan-in"), ("tree", "Clock and scan_en trees"),
                      ("spare", "Spare cells"), ("none", "Unassigned")):
        lines.append(f"{text:<34}{counts[how]:>7}{100 * counts[how] / standard:>7.1f}%")
    return "\n".join(lines) + "\n"


def load(def_path, platform):
    """Layout and kit macros, with every component's macro known."""
    macros = read_lef(kit_lefs(platform))
    layout = read_def(def_path)
    missing = {macro for macro, *_ in layout["cells"].values()} - set(macros)
    if missing:
        raise Unreadable("no LEF for " + ", ".join(sorted(missing)))
    groups = set()
    for name in layout["cells"]:
        match = GROUP_NAME.search(name)
        if match:
            groups.add(int(match.group(1)))
    if not groups or groups != set(range(len(groups))) or len(groups) > MAX_GROUPS:
        raise Unreadable(f"lane groups {sorted(groups)} in the layout, not 0 to at most {MAX_GROUPS - 1}")
    layout["groups"] = len(groups)
    return layout, macros


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__, file=sys.stderr)
        return 2
    try:
        layout, macros = load(argv[1], argv[2])
        unit, rule = attribute(layout, macros)
    except (Unreadable, ValueError, IndexError) as error:
        print(f"units: {error}", file=sys.stderr)
        return 2
    text = report(layout, macros, unit, rule)
    if len(argv) == 4:
        with open(argv[3], "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
