"""Draws the placed cells of a DEF coloured by unit, with the SRAMs in grey, to a PNG.

usage: python3 scripts/unit_picture.py DEF OUT.png WIDTH LEF...
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# units from south-west to north-east, as the floorplan places them
UNITS = [
    ("u_apb", 0x1f77b4),
    ("u_sequencer", 0x17becf),
    ("u_bist", 0x9edae5),
    ("u_event_buffer", 0x7f7f7f),
    ("u_config", 0xbcbd22),
    ("u_adc_in", 0x8c564b),
    ("g_filter[0]", 0xd62728),
    ("g_filter[1]", 0xff9896),
    ("u_crosstalk", 0xff7f0e),
    ("u_cluster", 0xffbb78),
    ("u_hit_lane0", 0x2ca02c),
    ("u_hit_lane1", 0x98df8a),
    ("u_fit_regfile", 0x9467bd),
    ("u_selector", 0xe377c2),
    ("other", 0x000000),
]
SRAM_COLOUR = 0xc7c7c7


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unit_of(name):
    top = name.replace("\\", "").split("/")[0]
    for unit, _ in UNITS:
        if top == unit or top.startswith(unit):
            return unit
    return "other"


def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            placed.append((name, master, float(x) / units, float(y) / units, orient))
    return die, placed


def main():
    def_file, out_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = macro_sizes(sys.argv[4:])
    die, placed = components(def_file)

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("units")
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _) in enumerate(UNITS)}
    sram_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    missing = set()
    for name, master, x, y, orient in placed:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("RM_IHPSG13"):
            layer = sram_layer
        elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        else:
            layer = layers[unit_of(name)]
        top.shapes(layer).insert(db.DBox(x, y, x + w, y + h))
    if missing:
        sys.exit("unit_picture: no LEF size for " + ", ".join(sorted(missing)))

    x0, y0, x1, y1 = die
    top.shapes(outline_layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                               db.DPoint(x0, y1), db.DPoint(x0, y0)], 2))
    # legend east of the die
    key_x = x1 + 40
    step = (y1 - y0) / len(UNITS)
    for index, (unit, _) in enumerate(UNITS):
        key_y = y1 - (index + 1) * step
        top.shapes(layers[unit]).insert(db.DBox(key_x, key_y, key_x + 40, key_y + 0.6 * step))
        top.shapes(text_layer).insert(db.DText(unit, db.DTrans(db.DVector(key_x + 55, key_y + 0.1 * step))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "60")
    view.show_layout(layout, False)
    colours = [(layers[unit], colour) for unit, colour in UNITS]
    colours += [(sram_layer, SRAM_COLOUR), (outline_layer, 0x000000), (text_layer, 0x000000)]
    for layer, colour in colours:
        properties = lay.LayerProperties()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    # zoom_fit leaves the legend's text out of the frame
    frame = db.DBox(x0 - 20, y0 - 20, key_x + 480, y1 + 20)
    view.zoom_box(frame)
    view.save_image(out_file, width, int(width * frame.height() / frame.width()))
    print(f"unit_picture: wrote {out_file} ({len(placed)} components)")


main()
