"""Draws the spare cells of a DEF, free and used by a metal-only ECO, over the placed cells to a PNG.

usage: $PYTHON_EXE scripts/spare_picture.py DEF OUT.png WIDTH USED_LIST LEF...

USED_LIST is eco_metal_spares.txt (NAME MASTER X_UM Y_UM a line), or - for a database without an ECO.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

CELL_COLOUR = 0xe6e6e6
SRAM_COLOUR = 0x999999
FREE_COLOUR = 0x1f77b4
USED_COLOUR = 0xe6550d
USED_MARGIN = 6
SPARE = re.compile(r"spare_(\d+)_(.+)_(\d+)$")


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


def read_def(path):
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
    # spares on design nets, eco wires
    connected, wires = set(), []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";"):
        words = entry.split(None, 2)
        net = words[1] if len(words) == 3 else ""
        if "spare_" not in entry and not net.startswith("eco_"):
            continue
        if not net.startswith("spare_"):
            connected.update(re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", entry))
        if net.startswith("eco_") and "+ ROUTED" in entry:
            routes = re.sub(r"RECT \([^)]*\)", "", entry.split("+ ROUTED", 1)[1])
            for segment in re.split(r"\bNEW\b", routes):
                points, x, y = [], 0.0, 0.0
                for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", segment):
                    x = x if px == "*" else float(px) / units
                    y = y if py == "*" else float(py) / units
                    points.append(db.DPoint(x, y))
                if len(points) > 1:
                    wires.append(points)
    return die, placed, connected, wires


def main():
    def_file, out_file, width, used_file = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    sizes = macro_sizes(sys.argv[5:])
    die, placed, connected, wires = read_def(def_file)

    names = {name for name, *_ in placed}
    spares = {name for name in names if SPARE.match(name)}
    if not spares:
        sys.exit(f"spare_picture: no spare instance in {def_file}")
    listed = set()
    if used_file != "-":
        listed = {line.split()[0] for line in open(used_file) if line.strip()}
    unknown = sorted(listed - names)
    if unknown:
        sys.exit(f"spare_picture: {used_file} names instances not in {def_file}: " + ", ".join(unknown))
    # a diode taken for antennas is not in the list
    used = listed | (connected & spares)

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("spares")
    cell_layer, sram_layer, free_layer, used_layer, wire_layer, outline_layer, text_layer = (
        layout.layer(index, 0) for index in range(1, 8))

    missing = set()
    clusters = {}
    for name, master, x, y, orient in placed:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.DBox(x, y, x + w, y + h)
        if master.startswith("RM_IHPSG13"):
            top.shapes(sram_layer).insert(box)
        elif name in used:
            top.shapes(used_layer).insert(box.enlarged(USED_MARGIN, USED_MARGIN))
        elif name in spares:
            top.shapes(free_layer).insert(box.enlarged(1, 1))
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            top.shapes(cell_layer).insert(box)
        if name in spares:
            cluster = SPARE.match(name).group(1)
            clusters[cluster] = clusters.get(cluster, box) + box
    if missing:
        sys.exit("spare_picture: no LEF size for " + ", ".join(sorted(missing)))
    for points in wires:
        top.shapes(wire_layer).insert(db.DPath(points, 2))

    x0, y0, x1, y1 = die
    top.shapes(outline_layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                               db.DPoint(x0, y1), db.DPoint(x0, y0)], 2))
    # cluster numbers
    for cluster, box in clusters.items():
        top.shapes(text_layer).insert(db.DText(cluster, db.DTrans(db.DVector(box.right + 4, box.bottom)), 12, -1))
    # legend east of the die
    key_x = x1 + 40
    keys = [(used_layer, f"used by the ECO: {len(used)}"), (free_layer, f"free: {len(spares) - len(used)}"),
            (wire_layer, "ECO nets"), (sram_layer, "SRAM"), (cell_layer, "other cells")]
    for index, (layer, label) in enumerate(keys):
        key_y = y1 - (index + 1) * 90
        if layer == wire_layer:
            top.shapes(layer).insert(db.DPath([db.DPoint(key_x, key_y + 25), db.DPoint(key_x + 40, key_y + 25)], 4))
        else:
            top.shapes(layer).insert(db.DBox(key_x, key_y, key_x + 40, key_y + 50))
        top.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(key_x + 55, key_y + 5))))
    top.shapes(text_layer).insert(db.DText(f"{len(clusters)} spare clusters",
                                           db.DTrans(db.DVector(key_x, y1 - 6 * 90 + 5))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "40")
    view.show_layout(layout, False)
    colours = [(cell_layer, CELL_COLOUR), (sram_layer, SRAM_COLOUR), (free_layer, FREE_COLOUR),
               (wire_layer, USED_COLOUR), (used_layer, USED_COLOUR), (outline_layer, 0x000000),
               (text_layer, 0x000000)]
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
    frame = db.DBox(x0 - 20, y0 - 20, key_x + 420, y1 + 20)
    view.zoom_box(frame)
    view.save_image(out_file, width, int(width * frame.height() / frame.width()))
    print(f"spare_picture: wrote {out_file} ({len(spares)} spares, {len(listed)} listed, "
          f"{len(used - listed)} more on design nets)")


main()
