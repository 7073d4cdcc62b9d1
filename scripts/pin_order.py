#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py   Pin edges and north order of a layout DEF
# ----------------------------------------------------------------------------
"""Usage: pin_order.py LAYOUT.def [INTERFACE.rst]

Exits 1 when a pin is off its edge or out of order, and 2 when the DEF or
the interface document cannot be read.
"""
import re
import sys

NORTH_SECTION = "North edge"
WEST_SECTION = "West edge"


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Interface document
# ----------------------------------------------------------------------------
def section_lines(lines, title):
    """Lines of the subsection whose heading ends with title."""
    for i, line in enumerate(lines[:-1]):
        if line.strip().endswith(title) and re.fullmatch(r"[~=\-^]{3,}", lines[i + 1].strip()):
            rule = lines[i + 1].strip()[0]
            body = []
            for j in range(i + 2, len(lines)):
                underline = lines[j + 1].strip() if j + 1 < len(lines) else ""
                if lines[j].strip() and re.fullmatch(re.escape(rule) + r"{3,}", underline) \
                        and len(underline) >= len(lines[j].strip()):
                    break
                body.append(lines[j])
            return body
    raise Unreadable(f"no section '{title}' in the interface document")


def simple_table(lines, title):
    """Rows of the first simple table in the section, continuation lines joined."""
    rules = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(rules) < 3:
        raise Unreadable(f"no table in section '{title}'")
    first, _, last = rules[:3]
    spans = [m.span() for m in re.finditer(r"=+", lines[first])]
    rows = []
    for line in lines[rules[1] + 1:last]:
        if not line.strip():
            continue
        cells = [line[start:end if k + 1 < len(spans) else None].strip()
                 for k, (start, end) in enumerate(spans)]
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
    if not rows:
        raise Unreadable(f"empty table in section '{title}'")
    return rows


def expand(text):
    """Pin names in a table cell: single pins, name[h:l] and 'a[i] to a[j]'."""
    names = []
    for part in text.split(","):
        part = part.strip()
        if not part:
            continue
        span = re.fullmatch(r"``(\w+)\[(\d+)\]``\s+to\s+``(\w+)\[(\d+)\]``", part)
        if span:
            bus, low, other, high = span.group(1), int(span.group(2)), span.group(3), int(span.group(4))
            if bus != other:
                raise Unreadable(f"range across two buses: {part}")
            step = 1 if high >= low else -1
            names += [f"{bus}[{i}]" for i in range(low, high + step, step)]
            continue
        literals = re.findall(r"``([^`]+)``", part)
        if not literals or re.sub(r"``[^`]+``", "", part).strip():
            raise Unreadable(f"cannot read pins from '{part}'")
        for literal in literals:
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", literal)
            if bus:
                high, low = int(bus.group(2)), int(bus.group(3))
                step = 1 if low >= high else -1
                names += [f"{bus.group(1)}[{i}]" for i in range(high, low + step, step)]
            elif re.fullmatch(r"\w+(\[\d+\])?", literal):
                names.append(literal)
            else:
                raise Unreadable(f"cannot read pin '{literal}'")
    return names


def interface_pins(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")

    # North: positions and pins, in order from the west end
    north = []
    for positions, pins in simple_table(section_lines(lines, NORTH_SECTION), NORTH_SECTION):
        found = re.fullmatch(r"(\d+)(?:\s+to\s+(\d+))?", positions)
        if not found:
            raise Unreadable(f"cannot read positions '{positions}'")
        first = int(found.group(1))
        last = int(found.group(2) or first)
        names = expand(pins)
        if first != len(north) or last - first + 1 != len(names):
            raise Unreadable(f"positions {positions} do not match {len(names)} pins after {len(north)}")
        north += names

    # West: groups with their counts
    west = []
    for group, pins, count in simple_table(section_lines(lines, WEST_SECTION), WEST_SECTION):
        names = expand(pins)
        if not count.isdigit() or int(count) != len(names):
            raise Unreadable(f"west group '{group}' lists {len(names)} pins against a count of '{count}'")
        west += names

    if len(set(north + west)) != len(north) + len(west):
        raise Unreadable("a pin is listed twice")
    return north, west


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pins(path, layers=None):
    """Die box and the boxes of each signal pin, in database units. A dict
    given as layers receives the layers of each pin's shapes."""
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")

    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not die or not section:
        raise Unreadable(f"{path} has no DIEAREA or PINS section")
    corners = [tuple(map(int, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_box = (min(x for x, _ in corners), min(y for _, y in corners),
               max(x for x, _ in corners), max(y for _, y in corners))

    pins = {}
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    for statement in statements:
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            raise Unreadable(f"cannot read pin statement '{statement[:60]}'")
        name = head.group(1).replace("\\", "")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        shapes = re.findall(r"\+\s+LAYER\s+\S+(?:\s+\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            statement)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])\b", statement)
        if layers is not None:
            layers[name] = sorted(set(re.findall(r"\+\s+LAYER\s+(\S+)", statement)))
        if not shapes or len(places) != 1:
            pins[name] = None
            continue
        x0, y0, orient = int(places[0][0]), int(places[0][1]), places[0][2]
        boxes = []
        for shape in shapes:
            ax, ay, bx, by = map(int, shape)
            (px, py), (qx, qy) = ORIENT[orient](ax, ay), ORIENT[orient](bx, by)
            boxes.append((x0 + min(px, qx), y0 + min(py, qy), x0 + max(px, qx), y0 + max(py, qy)))
        pins[name] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                      max(b[2] for b in boxes), max(b[3] for b in boxes))
    if len(statements) != int(section.group(1)):
        raise Unreadable(f"{path} declares {section.group(1)} pins and holds {len(statements)}")
    if not pins:
        raise Unreadable(f"{path} has no signal pins")
    return die_box, pins


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main(argv):
    if len(argv) not in (2, 3):
        raise Unreadable(__doc__.strip().splitlines()[0])
    layout = argv[1]
    interface = argv[2] if len(argv) == 3 else "doc/interface.rst"
    north, west = interface_pins(interface)
    die, pins = def_pins(layout)

    failures = []
    previous = None
    order_faults = []
    for position, name in enumerate(north):
        box = pins.get(name)
        if box is None:
            failures.append(f"{name} (north position {position}) is missing or unplaced")
            continue
        if box[3] != die[3]:
            failures.append(f"{name} (north position {position}) is not on the north edge")
            continue
        centre = (box[0] + box[2]) / 2
        if previous is not None and centre <= previous[1]:
            order_faults.append(f"{name} (position {position}) lies west of {previous[0]}")
        previous = (name, centre)
    failures += order_faults

    for name in west:
        box = pins.get(name)
        if box is None:
            failures.append(f"{name} (west edge) is missing or unplaced")
        elif box[0] != die[0]:
            failures.append(f"{name} is not on the west edge")

    unlisted = sorted(set(pins) - set(north) - set(west))
    for name in unlisted:
        failures.append(f"{name} is in the layout but on no edge of the interface")

    first, last = pins.get(north[0]), pins.get(north[-1])
    print(f"pin_order: {layout} against {interface}")
    print(f"pin_order: north {len(north)} pins listed, {north[0]} to {north[-1]}", end="")
    if first and last:
        print(f", x {first[0] / 1000:.3f} to {last[2] / 1000:.3f} um", end="")
    print(f"; west {len(west)} pins listed; {len(pins)} signal pins in the layout")
    for line in failures[:20]:
        print(f"pin_order: {line}")
    if len(failures) > 20:
        print(f"pin_order: and {len(failures) - 20} more")
    if failures:
        print(f"pin_order: FAIL at {len(failures)} pins, {len(order_faults)} of them out of the north order")
        return 1
    print(f"pin_order: PASS {len(north)} north pins in order, {len(west)} west pins on the west edge")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except Unreadable as error:
        print(f"pin_order: {error}")
        print("pin_order: FAIL (cannot check)")
        sys.exit(2)
