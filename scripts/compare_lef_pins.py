#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_lef_pins.py   Do two LEF views of the block have the same pins?
# ----------------------------------------------------------------------------
"""Usage: compare_lef_pins.py [--supply-layers L1,L2] EARLIER.lef LATER.lef

Compares every PIN section of the two abstracts (name, direction, use,
layers and shapes, with white space made uniform). With --supply-layers,
a power or ground pin is compared on the shapes of those layers alone.
Prints the count and each pin that differs or is missing. Exits 0 when all
are equal, 1 when a pin differs, and 2 when a file cannot be read or holds
no pin.
"""
import re
import sys


def supply_shapes(body, layers):
    """The header and the shapes on LAYERS of a supply pin's body."""
    header = re.sub(r"\s+", " ", body.split("PORT", 1)[0]).strip()
    shapes = []
    for port in re.findall(r"PORT(.*?)END", body, re.S):
        layer = None
        for statement in port.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif layer in layers:
                shapes.append(layer + " " + " ".join(words))
    if not shapes:
        return None
    return header + " | " + " ".join(sorted(shapes))


def pins(path, layers=None):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"compare_lef_pins: FAIL  cannot read {path}: {error}")
        sys.exit(2)
    found = {}
    for match in re.finditer(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\s)", text, re.S):
        body = match.group(2)
        if layers and re.search(r"\bUSE\s+(POWER|GROUND)\b", body):
            shapes = supply_shapes(body, layers)
            if shapes is None:
                print(f"compare_lef_pins: FAIL  {path}: supply pin {match.group(1)} has no shape on {','.join(layers)}")
                sys.exit(2)
            found[match.group(1)] = shapes
        else:
            found[match.group(1)] = re.sub(r"\s+", " ", body).strip()
    if not found:
        print(f"compare_lef_pins: FAIL  {path} holds no PIN section")
        sys.exit(2)
    return found


def main():
    arguments = sys.argv[1:]
    layers = None
    if arguments[:1] == ["--supply-layers"] and len(arguments) > 1:
        layers = set(arguments[1].split(","))
        arguments = arguments[2:]
    if len(arguments) != 2:
        print(__doc__)
        sys.exit(2)
    earlier, later = pins(arguments[0], layers), pins(arguments[1], layers)
    differ = sorted(n for n in set(earlier) | set(later) if earlier.get(n) != later.get(n))
    for name in differ[:20]:
        state = "missing in the later view" if name not in later else \
                "missing in the earlier view" if name not in earlier else "differs"
        print(f"compare_lef_pins: {name} {state}")
    if differ:
        print(f"compare_lef_pins: FAIL  {len(differ)} of {len(set(earlier) | set(later))} pins differ")
        sys.exit(1)
    supplies = f"supplies on {','.join(sorted(layers))}" if layers else "supplies included"
    print(f"compare_lef_pins: PASS  all {len(earlier)} pins equal, {supplies}")


if __name__ == "__main__":
    main()
