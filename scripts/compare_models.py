#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_models.py   Two timing models of one block, arc by arc
# ----------------------------------------------------------------------------
"""Compare two Liberty models of one cell, pin by pin and arc by arc.

Usage: compare_models.py REFERENCE OTHER

Exits 0 when both have the same pins, the same timing groups and every figure
within max(0.5 ps, 1%), and 1 otherwise or when a file cannot be read.
"""
import re
import sys

ABSOLUTE = 0.5
RELATIVE = 0.01
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+)')
    position = 0
    while True:
        match = pattern.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable text at {text[position:position + 40]!r}")
            return
        position = match.end()
        yield match.group(1)


def parse(path):
    """Nested groups as (name, arguments, attributes, children)."""
    with open(path) as file:
        stream = list(tokens(file.read()))
    index = 0

    def group():
        nonlocal index
        attributes, children = {}, []
        while index < len(stream):
            word = stream[index]
            if word == "}":
                index += 1
                return attributes, children
            name = word
            index += 1
            if stream[index] == ":":
                value = stream[index + 1]
                index += 3 if stream[index + 2] == ";" else 2
                attributes[name] = value.strip('"')
            elif stream[index] == "(":
                closing = stream.index(")", index)
                arguments = [item.strip('"') for item in stream[index + 1:closing] if item != ","]
                index = closing + 1
                if stream[index] == "{":
                    index += 1
                    inner_attributes, inner_children = group()
                    children.append((name, arguments, inner_attributes, inner_children))
                else:
                    if stream[index] == ";":
                        index += 1
                    attributes.setdefault(name, []).append(arguments)
            else:
                raise ValueError(f"unexpected {stream[index]!r} after {name!r} in {path}")
        return attributes, children

    attributes, children = group()
    if len(children) != 1 or children[0][0] != "library":
        raise ValueError(f"{path} holds no single library group")
    return children[0]


def numbers(lists):
    return [float(value) for items in lists for item in items for value in item.split(",") if value.strip()]


def arcs(path):
    """{key: [figures]} of the one cell's pins and timing groups."""
    library = parse(path)
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    _, cell_name, cell_attributes, pins = cells[0]
    found = {}
    for name in ("area", "cell_leakage_power"):
        if name in cell_attributes:
            found[("cell", name)] = [float(cell_attributes[name])]
    for kind, arguments, attributes, children in pins:
        if kind not in ("pin", "bus"):
            continue
        for pin_kind, pin_arguments, pin_attributes, pin_children in ([(kind, arguments, attributes, children)]
                                                                     if kind == "pin" else
                                                                     [child for child in children if child[0] == "pin"]):
            pin = pin_arguments[0]
            for name in ("direction",):
                found[(pin, name)] = [pin_attributes.get(name, "")]
            for name in ("capacitance", "max_transition", "max_capacitance"):
                if name in pin_attributes:
                    found[(pin, name)] = [float(pin_attributes[name])]
            seen = {}
            for group_kind, _, timing, tables in pin_children:
                if group_kind != "timing":
                    continue
                label = (pin, timing.get("related_pin", ""), timing.get("timing_type", "combinational"),
                         timing.get("timing_sense", ""), timing.get("sdf_cond", ""))
                count = seen[label] = seen.get(label, 0) + 1
                for table_kind, _, table_attributes, _ in tables:
                    if table_kind in TABLES:
                        found[label + (count, table_kind)] = numbers(table_attributes.get("values", []))
    return found


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 1
    reference_path, other_path = sys.argv[1:]
    try:
        reference, other = arcs(reference_path), arcs(other_path)
    except (OSError, ValueError, IndexError, AttributeError) as error:
        print(f"compare_models: FAIL cannot read the models: {error}")
        return 1

    missing = sorted(set(reference) - set(other), key=str)
    extra = sorted(set(other) - set(reference), key=str)
    differ = []
    worst = (0.0, None)
    values = 0
    for key in sorted(set(reference) & set(other), key=str):
        first, second = reference[key], other[key]
        if len(first) != len(second):
            differ.append((key, "table size"))
            continue
        for a, b in zip(first, second):
            values += 1
            if isinstance(a, str):
                if a != b:
                    differ.append((key, f"{a} against {b}"))
                continue
            if abs(b - a) > worst[0]:
                worst = (abs(b - a), key)
            if abs(b - a) > max(ABSOLUTE, RELATIVE * abs(a)):
                differ.append((key, f"{a:g} against {b:g}"))
                break

    arcs_compared = len({key[:6] for key in reference if len(key) > 3})
    print(f"compare_models: {other_path} against {reference_path}")
    print(f"  {arcs_compared} timing groups, {values} figures compared, largest difference "
          f"{worst[0]:.3f} at {' '.join(str(part) for part in worst[1]) if worst[1] else '-'}")
    for key in missing[:10]:
        print(f"  missing in the second: {' '.join(str(part) for part in key)}")
    for key in extra[:10]:
        print(f"  only in the second:    {' '.join(str(part) for part in key)}")
    for key, text in differ[:10]:
        print(f"  differs: {' '.join(str(part) for part in key)}: {text}")
    if missing or extra or differ:
        print(f"compare_models: DIFFER ({len(missing)} missing, {len(extra)} extra, {len(differ)} beyond "
              f"max({ABSOLUTE} ps, {RELATIVE:.0%}))")
        return 1
    print(f"compare_models: SAME within max({ABSOLUTE} ps, {RELATIVE:.0%})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
