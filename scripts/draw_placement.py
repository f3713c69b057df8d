#!/usr/bin/env python3
# ==============================================================================
# draw_placement.py   Layout picture with cells colored by unit
# ==============================================================================
"""Usage: draw_placement.py BOXES OUT.png [WIDTH_PIXELS [USED_SPARES]]

USED_SPARES names the spare cells that a metal-only change connected, one a
line. They are drawn apart from the free spares, and the wires that the box
file gives ("NET wire ...", scripts/dump_placement.tcl) are drawn as lines."""

import sys

import klayout.db as db
import klayout.lay as lay

# Unit of an instance by its name, first match wins
UNITS = [
    ("sram",      "RM_IHPSG13",          "#9090a0"),
    ("lane",      "g_lane",               "#e06020"),
    ("feeder",    "u_feeder.",           "#20a040"),
    ("fitter",    "u_fitter.",           "#2060e0"),
    ("combiner",  "u_combiner.",         "#c020c0"),
    ("bank",      "u_bank",              "#c0a000"),
    ("pixel",     "u_pixel_port.",       "#00b0b0"),
    ("sequencer", "u_sequencer.",        "#806040"),
    ("csr",       "u_csr.",              "#d04060"),
    ("eco",       "eco_",                "#000000"),
    ("new",       "bp_",                 "#000000"),
    ("new_flop",  "status_backpressure", "#000000"),
    ("spare",     "spare_",              "#ff0000"),
    ("other",     "",                    "#808080"),
    ("wire",      None,                  "#0030ff"),
    ("spare_used", None,                 "#000000"),
]

# The few cells of the functional change and the spare clusters are drawn
# larger than life, so that they show at the picture's scale.
MARKED = {"new": 7.0, "new_flop": 7.0, "spare": 4.0, "spare_used": 12.0, "wire": 1.5}

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("placement")
layers = {}
for index, (unit, _, _) in enumerate(UNITS):
    layers[unit] = layout.layer(index + 1, 0)
ports = layout.layer(50, 0)
outline = layout.layer(51, 0)


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return db.DBox(x0, y0, x1, y1)


used = set()
if len(sys.argv) > 4:
    with open(sys.argv[4]) as names:
        used = {line.strip() for line in names if line.strip()}
    if not used:
        sys.exit(f"draw_placement.py: {sys.argv[4]} names no cell")

drawn_used = set()
with open(sys.argv[1]) as boxes:
    for line in boxes:
        name, master, *values = line.split()
        if master == "die":
            top.shapes(outline).insert(box(values))
            continue
        if master == "port":
            top.shapes(ports).insert(box(values).enlarged(4.0, 4.0))
            continue
        if master == "wire":
            top.shapes(layers["wire"]).insert(box(values).enlarged(MARKED["wire"], MARKED["wire"]))
            continue
        if name in used:
            top.shapes(layers["spare_used"]).insert(box(values).enlarged(MARKED["spare_used"], MARKED["spare_used"]))
            drawn_used.add(name)
            continue
        for unit, pattern, _ in UNITS:
            if pattern is None:
                continue
            text = master if unit == "sram" else name
            if pattern in text:
                shape = box(values)
                if unit in MARKED:
                    shape = shape.enlarged(MARKED[unit], MARKED[unit])
                top.shapes(layers[unit]).insert(shape)
                break

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (unit, _, color) in enumerate(UNITS):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for source, color in (("50/0", 0x000000), ("51/0", 0x000000)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if source == "50/0" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
if used - drawn_used:
    sys.exit(f"draw_placement.py: {len(used - drawn_used)} used spares are not in {sys.argv[1]}")
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
view.save_image(sys.argv[2], width, int(width * 0.72))
print(f"wrote {sys.argv[2]}")
