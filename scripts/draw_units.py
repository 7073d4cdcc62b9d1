# ----------------------------------------------------------------------------
# draw_units.py   Picture of a layout DEF with cells coloured by unit
# ----------------------------------------------------------------------------
# Run by KLayout in batch mode, with the variables def, platform and image
# given by -rd, and optionally width (pixels) and report (unit table).
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import units  # noqa: E402

platform = globals()["platform"]
def_file = globals()["def"]
image_file = globals()["image"]
width_px = int(globals().get("width") or 1200)
report_file = globals().get("report")

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------
# Group 1 takes the light shade of group 0's colour for the same part, and
# group 2 the dark shade.
COLOURS = {
    "lanes0":      0x1f77b4,
    "histograms0": 0x2ca02c,
    "rows0":       0xff7f0e,
    "group0":      0x9467bd,
    "lanes1":      0x9cc3e6,
    "histograms1": 0x98df8a,
    "rows1":       0xffbb78,
    "group1":      0xc5b0d5,
    "lanes2":      0x0e3d61,
    "histograms2": 0x1a5e1a,
    "rows2":       0x9c4a00,
    "group2":      0x4f2f73,
    "buffer":      0x8c564b,
    "fit":         0xd62728,
    "record":      0xe377c2,
    "stream":      0xbcbd22,
    "ahb":         0x17becf,
    "reset":       0x000000,
    units.TREES:      0xbdbdbd,
    units.SPARES:     0x6b8e23,
    units.TAKEN:      0xffff00,
    units.UNASSIGNED: 0x7f7f7f,
}
INK = 0x202020
MACRO_FILL = 0xf0f0f0
CORE_FILL = 0xfafafa
PIN_CLOCK = 0x000000
PIN_SCAN = 0x7f7f7f

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
try:
    design, macros = units.load(def_file, platform)
    unit, rule = units.attribute(design, macros)
except (units.Unreadable, ValueError, IndexError) as error:
    # KLayout ends with status 0 on sys.exit with a message, so the message
    # is printed and the status given as a number.
    print(f"draw_units: {error}", file=sys.stderr)
    sys.exit(2)

if report_file:
    with open(report_file, "w") as handle:
        handle.write(units.report(design, macros, unit, rule))

micron = design["units"]
die_x0, die_y0, die_x1, die_y1 = design["die"]

layout = pya.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("units")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
    return layers[name]


def placed_box(macro, x, y, orient):
    width, height = macros[macro]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + round(width * micron), y + round(height * micron))


def text(layer_name, string, x, y, size_um, halign=0, valign=0):
    label = pya.Text(string, pya.Trans(round(x), round(y)))
    label.size = round(size_um * micron)
    label.font = 2
    label.halign = halign
    label.valign = valign
    top.shapes(layer(layer_name)).insert(label)


# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
top.shapes(layer("die")).insert(pya.Box(die_x0, die_y0, die_x1, die_y1))

# ----------------------------------------------------------------------------
# Standard cells by unit
# ----------------------------------------------------------------------------
# Spares taken by an ECO are a few cells among thousands, so each is drawn
# as an outlined square of 2.4 um about its centre.
marker = round(1.2 * micron)
boxes = {key: pya.Region() for key in COLOURS}
for name, key in unit.items():
    macro, x, y, orient = design["cells"][name]
    if macros[macro]["class"] == "BLOCK":
        continue
    box = placed_box(macro, x, y, orient)
    if key == units.TAKEN:
        centre = box.center()
        top.shapes(layer(key)).insert(
            pya.Box(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker))
    else:
        boxes[key].insert(box)
for key, region in boxes.items():
    top.shapes(layer(key)).insert(region.merged())

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro is outlined and labelled by group and index, with its pin edge
# drawn as a dark strip.
macro_name = re.compile(r"group\[(\d+)\]\.u_lane_group\.(?:wide_)?sram\[(\d+)\]")
strip = round(0.8 * micron)
for name, (macro, x, y, orient) in design["cells"].items():
    if macros[macro]["class"] != "BLOCK":
        continue
    box = placed_box(macro, x, y, orient)
    top.shapes(layer("macro")).insert(box)
    pins = macros[macro]["pin_box"]
    width = macros[macro]["size"][0]
    west = (pins[0] + pins[2]) / 2 < width / 2
    if orient in ("FN", "S"):
        west = not west
    edge = box.left if west else box.right - strip
    top.shapes(layer("macro_pins")).insert(pya.Box(edge, box.bottom, edge + strip, box.top))
    match = macro_name.search(name)
    centre = box.center()
    text("ink", f"group {match.group(1)}", centre.x, centre.y + 1.7 * micron, 2.2, 1, 1)
    text("ink", f"sram {match.group(2)}", centre.x, centre.y - 1.7 * micron, 2.2, 1, 1)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins are drawn as ticks outside the die, in the colour of the unit they
# serve, since at this scale the real pin shapes would not show.
tick_length = round(2.0 * micron)
tick_width = round(0.25 * micron)
north = []
west = []
for name, direction, layer_name, (x0, y0, x1, y1) in design["pins"]:
    if name in ("VDD", "VSS"):
        continue
    if name.startswith("px_"):
        colour = "pin_stream"
    elif name.startswith("rec_"):
        colour = "pin_record"
    elif name.startswith("scan_"):
        colour = "pin_scan"
    elif name in ("clk", "hclk", "rst_n", "hresetn"):
        colour = "pin_clock"
    else:
        colour = "pin_ahb"
    if y1 >= die_y1:
        centre = (x0 + x1) // 2
        top.shapes(layer(colour)).insert(
            pya.Box(centre - tick_width // 2, die_y1, centre + tick_width // 2, die_y1 + tick_length))
        north.append((centre, name))
    elif x0 <= die_x0:
        centre = (y0 + y1) // 2
        top.shapes(layer(colour)).insert(
            pya.Box(die_x0 - tick_length, centre - tick_width // 2, die_x0, centre + tick_width // 2))
        west.append((centre, name))

# Pin groups, each with a bar along its pins and a label beyond it
def north_group(lines, names):
    xs = [x for x, name in north if re.match(names, name)]
    x0, x1 = min(xs) + gap, max(xs) - gap
    y = die_y1 + tick_length + gap
    top.shapes(layer("ink")).insert(pya.Box(x0, y, x1, y + bar))
    for row, line in enumerate(reversed(lines)):
        text("ink", line, (x0 + x1) / 2, y + bar + 3 * gap + row * 4.0 * micron, 3.2, 1, 2)


def west_group(label, names):
    ys = [y for y, name in west if re.match(names, name)]
    y0, y1 = min(ys) - gap // 2, max(ys) + gap // 2
    x = die_x0 - tick_length - gap
    top.shapes(layer("ink")).insert(pya.Box(x - bar, y0, x, y1))
    text("ink", label, x - bar - gap, (y0 + y1) / 2, 2.6, 2, 1)


gap = round(0.5 * micron)
bar = round(0.3 * micron)
north_group(["px_data[0 to 255]"], r"px_data")
north_group(["px_region", "to rec_valid"], r"px_(region|plane|ref|valid|ready)|rec_(ready|valid)$")
north_group(["rec_data[0 to 191]"], r"rec_data")
west_group("AHB", r"h(sel|addr|trans|write|size|wdata|ready|readyout|rdata|resp)\b")
west_group("hclk, hresetn", r"hclk|hresetn")
west_group("clk, rst_n", r"clk|rst_n")
west_group("scan", r"scan_")

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
# Up to five entries a column, the first columns the fuller
entries = units.classes(design["groups"])
count = -(-len(entries) // 5)
columns = []
for column in range(count):
    size = len(entries) // count + (1 if column < len(entries) % count else 0)
    columns.append(entries[sum(len(done) for done in columns):][:size])
column_width = (die_x1 - die_x0) / count
row_pitch = 4.6 * micron
swatch = 3.0 * micron
legend_top = die_y0 - 5.0 * micron
for column, keys in enumerate(columns):
    for row, key in enumerate(keys):
        x = die_x0 + column * column_width
        y = legend_top - row * row_pitch
        top.shapes(layer(key)).insert(pya.Box(round(x), round(y - swatch), round(x + swatch), round(y)))
        text("ink", units.LABELS[key], x + swatch + 1.2 * micron, y - swatch / 2, 2.8, 0, 1)

# Last row: pin colours, the macro symbol and the die
y = legend_top - 5 * row_pitch
extras = [("pin_clock", "Clock and reset pins"), ("pin_scan", "Scan pins"), ("macro", "SRAM macro, pin edge")]
for column, (key, label) in enumerate(extras):
    x = die_x0 + column * column_width
    top.shapes(layer(key)).insert(pya.Box(round(x), round(y - swatch), round(x + swatch), round(y)))
    if key == "macro":
        top.shapes(layer("macro_pins")).insert(
            pya.Box(round(x), round(y - swatch), round(x + 0.8 * micron), round(y)))
    text("ink", label, x + swatch + 1.2 * micron, y - swatch / 2, 2.8, 0, 1)
x = die_x0 + 3 * column_width
text("ink", f"Die {(die_x1 - die_x0) / micron:.2f} x {(die_y1 - die_y0) / micron:.2f} um",
     x, y - swatch / 2, 2.8, 0, 1)
text("ink", "Stream, record and AHB pins take their unit's colour. Fill, taps and routing are not drawn.",
     die_x0, y - swatch - 2.6 * micron, 2.6, 0, 1)

# ----------------------------------------------------------------------------
# Layer styles and image
# ----------------------------------------------------------------------------
styles = {"die": (CORE_FILL, INK, 1), "macro": (MACRO_FILL, INK, 1), "macro_pins": (0x505050, 0x505050, 0),
          "pin_stream": (COLOURS["stream"], COLOURS["stream"], 0),
          "pin_record": (COLOURS["record"], COLOURS["record"], 0),
          "pin_ahb": (COLOURS["ahb"], COLOURS["ahb"], 0),
          "pin_clock": (PIN_CLOCK, PIN_CLOCK, 0), "pin_scan": (PIN_SCAN, PIN_SCAN, 0),
          "ink": (INK, INK, 1)}
for key, colour in COLOURS.items():
    styles[key] = (colour, colour, 0)
styles[units.TAKEN] = (COLOURS[units.TAKEN], INK, 1)

view = pya.LayoutView()
view.show_layout(layout, False)
for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                    ("grid-show-ruler", "false"), ("apply-text-trans", "true"),
                    ("text-visible", "true"), ("text-lazy-rendering", "false")):
    view.set_config(name, value)
view.clear_layers()
order = ["die"] + list(COLOURS) + ["macro", "macro_pins", "pin_stream", "pin_record", "pin_ahb",
                                   "pin_clock", "pin_scan", "ink"]
for name in order:
    if name not in layers:
        continue
    fill, frame, line = styles[name]
    properties = pya.LayerPropertiesNode()
    properties.source_layer = layout.get_info(layers[name]).layer
    properties.source_datatype = 0
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

canvas = pya.DBox(-30.0, -38.0, die_x1 / micron + 3.0, die_y1 / micron + 14.0)
height_px = round(width_px * canvas.height() / canvas.width())
view.save_image_with_options(image_file, width_px, height_px, 0, 3, 0, canvas, False)
print(f"draw_units: {image_file} {width_px} x {height_px}")
