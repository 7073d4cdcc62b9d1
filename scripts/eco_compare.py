#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_compare.py   Nets and cells an ECO changed, against its list
# ----------------------------------------------------------------------------
"""Usage: eco_compare.py BASE_DEF ECO_DEF NETS_FILE

Compares two DEF files net by net. Fails when a net that NETS_FILE does not
name differs in pins or wiring, or when anything outside the NETS section
differs, apart from the net count and vias that were added.
"""
import re
import sys


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Lines outside NETS, the NETS statements by name, and the vias."""
    with open(path) as file:
        lines = file.read().split("\n")
    outside, nets, vias = [], {}, {}
    current, target = None, None
    for line in lines:
        if target is None:
            match = re.match(r"(NETS|VIAS)\s+\d+\s*;", line)
            if match:
                target = nets if match.group(1) == "NETS" else vias
                outside.append(match.group(1))
                continue
            outside.append(line)
        elif line.strip() in ("END NETS", "END VIAS"):
            outside.append(line)
            target = None
        elif current is None and line.lstrip().startswith("- "):
            current = plain(line.split()[1])
            target[current] = [line]
            if line.rstrip().endswith(";"):
                current = None
        elif current is not None:
            target[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
        else:
            outside.append(line)
    return outside, nets, vias


def pins(statement):
    """Connections of a net statement, up to its first '+'."""
    text = " ".join(statement).replace(";", " ")
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0]))


if len(sys.argv) != 4:
    print("usage: eco_compare.py BASE_DEF ECO_DEF NETS_FILE")
    sys.exit(2)
base_path, eco_path, nets_path = sys.argv[1:]

base_outside, base_nets, base_vias = read_def(base_path)
eco_outside, eco_nets, eco_vias = read_def(eco_path)
with open(nets_path) as file:
    listed = {plain(line.strip()) for line in file if line.strip()}
failures = 0

# ----------------------------------------------------------------------------
# Everything outside the nets
# ----------------------------------------------------------------------------
if base_outside != eco_outside:
    for index, (base_line, eco_line) in enumerate(zip(base_outside, eco_outside)):
        if base_line != eco_line:
            print(f"eco_compare: outside NETS, first difference at line {index + 1} of that text:")
            print(f"  base: {base_line[:120]}")
            print(f"  eco:  {eco_line[:120]}")
            break
    else:
        print(f"eco_compare: outside NETS, {len(base_outside)} against {len(eco_outside)} lines")
    failures += 1

text = "\n".join(base_outside)
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
placed = re.findall(r"^\s*- \S+ (\S+)", components, re.M)
fill = [master for master in placed if master.startswith("FILLER")]
print(f"eco_compare: header, COMPONENTS, PINS, BLOCKAGES and SPECIALNETS "
      f"{'identical' if base_outside == eco_outside else 'DIFFER'} "
      f"({len(placed)} components, {len(fill)} of them fill)")

changed_vias = [name for name in base_vias if eco_vias.get(name) != base_vias[name]]
added_vias = [name for name in eco_vias if name not in base_vias]
if changed_vias:
    print(f"eco_compare: vias changed or removed: {' '.join(changed_vias)}")
    failures += 1
print(f"eco_compare: vias {len(base_vias)} kept, {len(added_vias)} added")

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
changed = []
for name in sorted(set(base_nets) | set(eco_nets)):
    base = base_nets.get(name)
    eco = eco_nets.get(name)
    if base == eco:
        continue
    if base is None:
        kind = "added"
    elif eco is None:
        kind = "removed"
    elif pins(base) != pins(eco):
        kind = "pins and wiring"
    else:
        kind = "wiring"
    changed.append(name)
    mark = "listed" if name in listed else "NOT LISTED"
    if name not in listed:
        failures += 1
    print(f"eco_compare: net {name:40s} {kind:16s} {mark}")

unchanged = sorted(listed - set(changed))
for name in unchanged:
    print(f"eco_compare: net {name:40s} {'unchanged':16s} listed")

verdict = "PASS" if failures == 0 else "FAIL"
print(f"eco_compare: {verdict}  {len(changed)} nets changed, "
      f"{len([name for name in changed if name not in listed])} of them not listed, "
      f"{len(unchanged)} listed nets unchanged, of {len(eco_nets)} nets")
sys.exit(0 if failures == 0 else 1)
