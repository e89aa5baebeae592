"""Renders a DEF with its LEF views to a small PNG for the README and run records.

usage: $PYTHON_EXE scripts/layout_picture.py DEF OUT.png WIDTH LEF...
"""

import sys

import klayout.db as db
import klayout.lay as lay

def_file, out_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lefs = sys.argv[4:]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# the supply rails and straps would cover the cells at this scale
hidden = ("Metal1", "Via1", "TopMetal1", "TopVia1")
for layer in view.each_layer():
    name = layer.source.split("@")[0].strip()
    layer.visible = not any(name.startswith(prefix) for prefix in hidden)

height = int(width / 2) + 20
view.save_image(out_file, width, height)
print(f"layout_picture: wrote {out_file}")
