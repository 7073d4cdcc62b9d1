# ----------------------------------------------------------------------------
# check_gds.py   Hand-off GDS against the sign-off and the LEF
# ----------------------------------------------------------------------------
# Run by KLayout in batch mode (klayout -b -r) from the project's root, with
# DESIGN_TOP, SRAM_MACRO and PLATFORM_DIR set. HANDOFF_DIR holds the GDS,
# VIEWS_DIR the LEF, SIGNOFF_DIR the sign-off runs and SIGNOFF_CONFIGS names
# the configurations that judged the layout.
import hashlib
import json
import os
import re
import sys
from decimal import Decimal

try:
    import pya
except ImportError:
    import klayout.db as pya

top_name = os.environ["DESIGN_TOP"]
sram_macro = os.environ["SRAM_MACRO"]
platform = os.environ["PLATFORM_DIR"]
handoff = os.environ.get("HANDOFF_DIR", f"build/{top_name}/handoff")
views = os.environ.get("VIEWS_DIR", f"views/{top_name}")
signoff = os.environ.get("SIGNOFF_DIR", "build/signoff")
configs = os.environ.get("SIGNOFF_CONFIGS", top_name).split()

gds_path = os.path.join(handoff, f"{top_name}.gds")
lef_path = os.path.join(views, f"{top_name}.lef")
failures = 0


def verdict(name, ok, text):
    global failures
    print(f"check_gds: {name:<16} {'PASS' if ok else 'FAIL'}  {text}")
    if not ok:
        failures += 1


# KLayout's batch mode exits with status 0 on sys.exit with a message, so a
# failure prints its reason and exits with a number.
def give_up(text):
    print(f"check_gds: FAIL ({text})")
    sys.exit(1)


if not configs:
    give_up("SIGNOFF_CONFIGS names no sign-off configuration")
for path in (gds_path, lef_path):
    if not os.path.isfile(path):
        give_up(f"no {path}")

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
digest = hashlib.sha256()
with open(gds_path, "rb") as stream:
    for block in iter(lambda: stream.read(1 << 20), b""):
        digest.update(block)
gds_hash = digest.hexdigest()

key = f"build/{top_name}/final.gds"
for config in configs:
    report_path = os.path.join(signoff, config, "report.json")
    if not os.path.isfile(report_path):
        verdict(f"signoff/{config}", False, f"no {report_path}")
        continue
    with open(report_path) as stream:
        judged = json.load(stream).get("inputs", {}).get(key)
    if judged is None:
        verdict(f"signoff/{config}", False, f"{report_path} names no input {key}")
        continue
    verdict(f"signoff/{config}", judged == gds_hash,
            f"{top_name}.gds {gds_hash[:8]}, the run read {judged[:8]}")

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# Pins as {name: {"use": use, "shapes": [(layer, x1, y1, x2, y2)]}} in
# microns, with the macro's SIZE, ORIGIN and FOREIGN point. A statement that
# the reader does not know inside the macro stops the check.
def read_lef(path):
    with open(path) as stream:
        tokens = re.sub(r"#[^\n]*", "", stream.read()).split()
    at = 0

    def statement():
        nonlocal at
        end = tokens.index(";", at)
        words = tokens[at:end]
        at = end + 1
        return words

    def numbers(words, count):
        if len(words) != count:
            give_up(f"unparsed LEF statement in {path}: {' '.join(words)}")
        return [Decimal(word) for word in words]

    while at < len(tokens) and tokens[at] != "MACRO":
        at += 1
    if at + 1 >= len(tokens):
        give_up(f"no MACRO in {path}")
    macro = tokens[at + 1]
    at += 2
    pins = {}
    size = None
    origin = foreign = (Decimal(0), Decimal(0))
    while True:
        if at >= len(tokens):
            give_up(f"{path} ends inside macro {macro}")
        keyword = tokens[at]
        if keyword == "END":
            if tokens[at + 1] != macro:
                give_up(f"unparsed LEF statement in {path}: END {tokens[at + 1]}")
            break
        elif keyword == "SIZE":
            words = statement()
            if len(words) != 4 or words[2] != "BY":
                give_up(f"unparsed LEF statement in {path}: {' '.join(words)}")
            size = (Decimal(words[1]), Decimal(words[3]))
        elif keyword == "ORIGIN":
            origin = tuple(numbers(statement()[1:], 2))
        elif keyword == "FOREIGN":
            words = statement()
            if len(words) == 4:
                foreign = (Decimal(words[2]), Decimal(words[3]))
            elif len(words) != 2:
                give_up(f"FOREIGN with an orientation in {path}: {' '.join(words)}")
        elif keyword in ("CLASS", "SYMMETRY", "SITE"):
            statement()
        elif keyword == "OBS":
            while tokens[at] != "END":
                at += 1
            at += 1
        elif keyword == "PIN":
            name = tokens[at + 1]
            at += 2
            pin = pins.setdefault(name, {"use": "SIGNAL", "shapes": []})
            while not (tokens[at] == "END" and tokens[at + 1] == name):
                keyword = tokens[at]
                if keyword in ("DIRECTION", "SHAPE"):
                    statement()
                elif keyword == "USE":
                    pin["use"] = statement()[1]
                elif keyword == "PORT":
                    at += 1
                    layer = None
                    while tokens[at] != "END":
                        words = statement()
                        if words[0] == "LAYER" and len(words) == 2:
                            layer = words[1]
                        elif words[0] == "RECT" and layer is not None:
                            x1, y1, x2, y2 = numbers(words[1:], 4)
                            pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                        else:
                            give_up(f"unparsed LEF statement in {path}, pin {name}: {' '.join(words)}")
                    at += 1
                else:
                    give_up(f"unparsed LEF statement in {path}, pin {name}: {keyword}")
            at += 2
        else:
            give_up(f"unparsed LEF statement in {path}: {' '.join(statement())}")
    if size is None:
        give_up(f"macro {macro} in {path} has no SIZE")
    return macro, size, origin, foreign, pins


macro, size, origin, foreign, pins = read_lef(lef_path)
if macro != top_name:
    give_up(f"{lef_path} holds macro {macro}, not {top_name}")

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(gds_path)
dbu = Decimal(repr(layout.dbu))
tops = [cell.name for cell in layout.top_cells()]
verdict("top_cell", tops == [top_name], f"top cells: {' '.join(tops) or 'none'}")
if tops != [top_name]:
    give_up("the GDS has no single top cell named after the block")
top = layout.cell(top_name)


# A LEF coordinate in GDS database units. The GDS cell's origin stands at the
# FOREIGN point of the macro's coordinates, and the footprint's corner at
# minus the ORIGIN point.
def to_gds(x, y):
    gx = (x - foreign[0]) / dbu
    gy = (y - foreign[1]) / dbu
    if gx != gx.to_integral_value() or gy != gy.to_integral_value():
        give_up(f"LEF point {x} {y} is off the GDS grid of {dbu} um")
    return int(gx), int(gy)


lef_box = pya.Box(*to_gds(Decimal(0) - origin[0], Decimal(0) - origin[1]),
                  *to_gds(size[0] - origin[0], size[1] - origin[1]))
gds_box = top.bbox()
verdict("bounding_box", gds_box == lef_box,
        f"GDS {gds_box.to_dtype(layout.dbu)} um, LEF {lef_box.to_dtype(layout.dbu)} um")

# Cells under the top: defined with content, or the SRAM macro without
# layout, which the kit does not have. The stream leaves it a reference to a
# cell that the file does not define, a black box for the chip's merge.
without_layout = set()
count = 0
for index in top.called_cells():
    cell = layout.cell(index)
    count += 1
    if cell.is_ghost_cell() or cell.is_empty():
        without_layout.add(cell.name)
bad = sorted(without_layout - {sram_macro})
sram_known = sram_macro in without_layout or layout.cell(sram_macro) is not None
verdict("cells", not bad and sram_known,
        f"{count} cells under {top_name}, all with layout but {' '.join(sorted(without_layout)) or 'none'}"
        + (f"; not the SRAM macro: {' '.join(bad[:5])}" if bad else "")
        + ("" if sram_known else f"; no {sram_macro}"))


# ----------------------------------------------------------------------------
# Pin labels
# ----------------------------------------------------------------------------
# The label layer of each LEF layer, from the kit's LEF/DEF layer map
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as stream:
    technology = stream.read()
label_layers = {}
for name, number, datatype in re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", technology):
    label_layers[(int(number), int(datatype))] = name
if not label_layers:
    give_up("no LABEL entries in the kit's layer map")

labels = []
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    for shape in top.shapes(layer_index).each(pya.Shapes.STexts):
        layer = label_layers.get((info.layer, info.datatype))
        if layer is None:
            verdict("labels", False, f"text {shape.text.string} on {info}, which is no label layer")
            continue
        labels.append((shape.text.string, layer, shape.text.x, shape.text.y))


def on_shape(name, layer, x, y):
    for shape_layer, x1, y1, x2, y2 in pins.get(name, {"shapes": []})["shapes"]:
        if shape_layer != layer:
            continue
        left, bottom = to_gds(x1, y1)
        right, top_edge = to_gds(x2, y2)
        if left <= x <= right and bottom <= y <= top_edge:
            return True
    return False


astray = [f"{name} on {layer} at ({x * layout.dbu:g}, {y * layout.dbu:g})"
          for name, layer, x, y in labels if not on_shape(name, layer, x, y)]
verdict("labels_on_pins", not astray,
        f"{len(labels)} labels, {len(astray)} off their pin's shapes" + (f": {', '.join(astray[:5])}" if astray else ""))

# Each pin carries a label on every layer of its shapes.
unlabelled = []
counts = {}
for name, pin in sorted(pins.items()):
    kind = "supply" if pin["use"] in ("POWER", "GROUND") else "signal"
    counts[kind] = counts.get(kind, 0) + 1
    layers = sorted({shape[0] for shape in pin["shapes"]})
    if not layers:
        unlabelled.append(f"{name} (no shape)")
    for layer in layers:
        if not any(label == name and label_layer == layer and on_shape(name, layer, x, y)
                   for label, label_layer, x, y in labels):
            unlabelled.append(f"{name} on {layer}")
verdict("pins_labelled", not unlabelled,
        f"{counts.get('signal', 0)} signal and {counts.get('supply', 0)} supply pins, {len(unlabelled)} without a label on a shape"
        + (f": {', '.join(unlabelled[:5])}" if unlabelled else ""))

if failures:
    print(f"check_gds: FAIL ({failures})")
    sys.exit(1)
print("check_gds: PASS")
