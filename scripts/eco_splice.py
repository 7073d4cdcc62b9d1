#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_splice.py   Changed nets' new wiring into the ECO's DEF
# ----------------------------------------------------------------------------
"""Usage: eco_splice.py ECO_DEF ROUTED_DEF NETS_FILE OUT_DEF

Every line of ECO_DEF is written to OUT_DEF as it is, except the statements
of the nets named in NETS_FILE, which are taken from ROUTED_DEF. Vias that
the new wiring uses and ECO_DEF lacks are added to its VIAS section.
"""
import re
import sys


def fail(reason):
    print(f"eco_splice: FAIL  {reason}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def section(lines, name):
    """First and last line index of a DEF section, its END line included."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"{name}\s+\d+\s*;", line):
            start = index
        elif start is not None and line.strip() == f"END {name}":
            end = index
            break
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def statements(lines, start, end):
    """Statements of a section by plain name: (first line, last line)."""
    found = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if line.lstrip().startswith("- "):
            name = plain(line.split()[1])
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            found[name] = (first, index)
        index += 1
    return found


def split_net(text):
    """Net statement as (connections and attributes, wiring) token lists."""
    tokens = text.replace(";", " ").split()
    head, wiring = [], []
    in_wiring = False
    for position, token in enumerate(tokens):
        follower = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "+":
            in_wiring = follower in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
        (wiring if in_wiring else head).append(token)
    return head, wiring


if len(sys.argv) != 5:
    fail("usage: eco_splice.py ECO_DEF ROUTED_DEF NETS_FILE OUT_DEF")
eco_path, routed_path, nets_path, out_path = sys.argv[1:]

with open(eco_path) as file:
    eco = file.read().split("\n")
with open(routed_path) as file:
    routed = file.read().split("\n")
with open(nets_path) as file:
    wanted = [plain(line.strip()) for line in file if line.strip()]
if not wanted:
    fail(f"{nets_path} names no net")

eco_nets = statements(eco, *section(eco, "NETS"))
routed_nets = statements(routed, *section(routed, "NETS"))

# ----------------------------------------------------------------------------
# New statements
# ----------------------------------------------------------------------------
# The scratch session must have kept each net's pins and attributes.
replace = {}
used_vias = set()
for name in wanted:
    if name not in eco_nets:
        fail(f"net {name} is not in {eco_path}")
    if name not in routed_nets:
        fail(f"net {name} is not in {routed_path}")
    first, last = routed_nets[name]
    new = routed[first:last + 1]
    old_head, _ = split_net(" ".join(eco[eco_nets[name][0]:eco_nets[name][1] + 1]))
    new_head, wiring = split_net(" ".join(new))
    if sorted(old_head) != sorted(new_head):
        fail(f"net {name} has other pins or attributes after routing")
    if not wiring and len([token for token in new_head if token == "("]) > 1:
        fail(f"net {name} has no wiring after routing")
    replace[eco_nets[name][0]] = (eco_nets[name][1], new)
    used_vias.update(wiring)

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------
eco_vias_start, eco_vias_end = section(eco, "VIAS")
routed_vias_start, routed_vias_end = section(routed, "VIAS")
eco_vias = statements(eco, eco_vias_start, eco_vias_end)
routed_vias = statements(routed, routed_vias_start, routed_vias_end)
missing = sorted(name for name in used_vias if name in routed_vias and name not in eco_vias)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
out = []
index = 0
while index < len(eco):
    if index == eco_vias_start and missing:
        out.append(re.sub(r"\d+", str(len(eco_vias) + len(missing)), eco[index], count=1))
    elif index == eco_vias_end and missing:
        for name in missing:
            first, last = routed_vias[name]
            out.extend(routed[first:last + 1])
        out.append(eco[index])
    elif index in replace:
        last, new = replace[index]
        out.extend(new)
        index = last
    else:
        out.append(eco[index])
    index += 1

with open(out_path, "w") as file:
    file.write("\n".join(out))
print(f"eco_splice: {len(replace)} nets spliced, {len(missing)} vias added, {out_path}")
