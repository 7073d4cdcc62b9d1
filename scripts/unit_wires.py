#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_wires.py   Wire of the buses between units, by lane group
# ----------------------------------------------------------------------------
"""Usage: unit_wires.py LAYOUT.def PLATFORM_DIR [LENGTHS]

Sums the wire of four buses for each lane group: the beat bus from the
stream port, the histogram bins to the fit, the SRAM write data and the
SRAM read data. LENGTHS is a file of report_wire_length (a line 'grt:' or
'drt:' with net and length); without it the lengths are those of the DEF's
routed wires. Exits 2 when an input cannot be read or holds no such bus.
"""
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import units  # noqa: E402

GROUP_UNIT = re.compile(r"(lanes|histograms|rows|group)(\d+)$")
SRAM_NAME = re.compile(r"group\[(\d+)\]\.u_lane_group\.(?:wide_)?sram\[\d+\]")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# ----------------------------------------------------------------------------
# Lengths
# ----------------------------------------------------------------------------
def def_lengths(path, scale):
    """Routed length of each net of the DEF, in um, from its wire segments."""
    lengths = defaultdict(float)
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                inside = True
                continue
            if not inside:
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[0] == "-":
                net = units.def_name(words[1])
                lengths[net] += 0.0
            if net is None or not any(word in ("ROUTED", "NEW", "FIXED") for word in words):
                continue
            points = []
            for x, y in POINT.findall(line.split("RECT")[0]):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                lengths[net] += (abs(x1 - x0) + abs(y1 - y0)) / scale
    return lengths


def report_lengths(path):
    """Lengths of a report_wire_length file, in um."""
    lengths = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] in ("grt:", "drt:"):
                lengths[units.def_name(words[1])] = float(words[2])
    if not lengths:
        raise units.Unreadable(f"{path} holds no net lengths")
    return lengths


# ----------------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------------
def buses(layout, macros, unit):
    """Wire of each bus and group, and the number of nets behind it."""
    cells = layout["cells"]

    def is_repeater(name):
        pins = list(macros[cells[name][0]]["pins"].values())
        return len(pins) == 2 and pins.count("OUTPUT") == 1

    def direction(name, pin):
        return macros[cells[name][0]]["pins"].get(pin)

    # Driver and loads of every signal net, and the nets each repeater joins
    driver, loads = {}, defaultdict(list)
    repeater_out = {}
    for net in layout["nets"]:
        if net["use"] in ("POWER", "GROUND", "CLOCK"):
            continue
        name = net["name"]
        for instance, pin in net["pins"]:
            if instance == "PIN" or instance not in cells or direction(instance, pin) is None:
                continue
            if direction(instance, pin) == "OUTPUT":
                driver[name] = (instance, pin)
                if is_repeater(instance):
                    repeater_out[instance] = name
            else:
                loads[name].append((instance, pin))

    # Loads at the end of each net, followed through repeaters
    ends = {}

    def end_loads(name, depth=0):
        if name in ends:
            return ends[name]
        found = []
        for instance, pin in loads.get(name, []):
            if is_repeater(instance) and instance in repeater_out and depth < 64:
                found.extend(end_loads(repeater_out[instance], depth + 1))
            else:
                found.append((instance, pin))
        ends[name] = found
        return found

    # Driver at the start of each net, followed back through repeaters
    inputs = {}
    for name, pins in loads.items():
        for instance, _ in pins:
            if is_repeater(instance):
                inputs[instance] = name

    def start_driver(name, depth=0):
        while name in driver and is_repeater(driver[name][0]) and depth < 64:
            name = inputs.get(driver[name][0])
            depth += 1
            if name is None:
                return None
        return driver.get(name)

    def centre(instance):
        macro, x, y, orient = cells[instance]
        width, height = macros[macro]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / layout["units"] + width / 2, y / layout["units"] + height / 2

    def manhattan(first, second):
        (x0, y0), (x1, y1) = centre(first), centre(second)
        return abs(x1 - x0) + abs(y1 - y0)

    # The first net of a bus bit, ahead of any repeater
    def root(name):
        return name if name not in driver or not is_repeater(driver[name][0]) else None

    def group_of(instance, pin=None):
        if cells[instance][0] in macros and macros[cells[instance][0]]["class"] == "BLOCK":
            match = SRAM_NAME.search(instance)
            return ("sram", int(match.group(1))) if match else ("sram", None)
        match = GROUP_UNIT.match(unit.get(instance, ""))
        return (match.group(1), int(match.group(2))) if match else (unit.get(instance), None)

    sums = defaultdict(float)
    counts = defaultdict(int)
    for name in list(driver) + [name for name in loads if name not in driver]:
        start = start_driver(name)
        if start is None:
            continue
        source_kind, source_group = group_of(start[0])
        targets = [(group_of(instance), pin) for instance, pin in end_loads(name)]
        if not targets:
            continue
        keys = set()
        if source_kind == "sram" and start[1].startswith("rd_out"):
            keys.add(("read", source_group))
        for (kind, group), pin in targets:
            if kind == "sram" and pin.startswith("wd_in"):
                keys.add(("write", group))
        if source_kind == "histograms" and any(kind == "fit" for (kind, _), _ in targets):
            keys.add(("histogram", source_group))
        if source_kind == "stream":
            # The beat bus reaches every group on one net, so its wire is
            # not split; each group's figure is the way from the driver to
            # the nearest of the group's loads on the net.
            nearest = {}
            for instance, _ in end_loads(name):
                kind, group = group_of(instance)
                if group is None or kind == "sram":
                    continue
                distance = manhattan(start[0], instance)
                nearest[group] = min(distance, nearest.get(group, distance))
            if nearest:
                keys.add(("beat", "shared"))
            if name == root(name):
                for group, distance in nearest.items():
                    sums[("reach", group)] += distance
                    counts[("reach", group)] += 1
        for key in keys:
            sums[key] += layout["lengths"].get(name, 0.0)
            counts[key] += 1
    return sums, counts


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__, file=sys.stderr)
        return 2
    try:
        layout, macros = units.load(argv[1], argv[2])
        unit, _ = units.attribute(layout, macros)
        if len(argv) == 4:
            layout["lengths"] = report_lengths(argv[3])
            source = f"lengths of {argv[3]}"
        else:
            layout["lengths"] = def_lengths(argv[1], layout["units"])
            source = "routed wires of the DEF"
        sums, counts = buses(layout, macros, unit)
    except (units.Unreadable, OSError, ValueError, IndexError) as error:
        print(f"unit_wires: {error}", file=sys.stderr)
        return 2
    groups = sorted({group for _, group in sums if group != "shared"})
    if not groups or not all(any(key[0] == bus for key in sums) for bus in ("beat", "histogram", "read", "write")):
        print("unit_wires: the layout holds none of one of the four buses", file=sys.stderr)
        return 2

    print(f"unit_wires: {argv[1]}, {source}")
    print(f"unit_wires: {'bus':<34}" + "".join(f"{'group ' + str(group):>14}" for group in groups)
          + f"{'shared':>14}{'total':>14}")
    labels = (("beat", "beat bus wire (um)"), ("reach", "beat bus, driver to group (um)"),
              ("histogram", "histogram bins to the fit (um)"),
              ("write", "SRAM write data (um)"), ("read", "SRAM read data (um)"))
    wire = 0.0
    for bus, label in labels:
        row = [sums.get((bus, group), 0.0) for group in groups]
        shared = sums.get((bus, "shared"), 0.0)
        total = sum(row) + shared
        if bus != "reach":
            wire += total
        cells = [f"{value:>14,.0f}" if value or bus not in ("beat",) else f"{'':>14}" for value in row]
        print(f"unit_wires: {label:<34}" + "".join(cells)
              + (f"{shared:>14,.0f}" if bus != "reach" else f"{'':>14}") + f"{total:>14,.0f}")
    nets = sum(count for key, count in counts.items() if key[0] != "reach")
    print(f"unit_wires: {nets} nets in the four buses, wire {wire:,.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
