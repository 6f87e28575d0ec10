"""Draws a small PNG of a placed or routed DEF of acq for the README.

usage: $PYTHON_EXE scripts/layout_picture.py build/acq/6_final.def out.png
"""

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
views = os.path.join(os.path.dirname(os.path.abspath(def_path)), "views")
lefs = [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef")]
lefs += sorted(glob.glob(os.path.join(views, "sky130_sram_*.lef")))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
# supply straps apart from the signal wires
options.lefdef_config.special_routing_suffix = ".SPECIAL"
options.lefdef_config.special_routing_datatype = 20
design = db.Layout()
design.read(def_path, options)
top = design.top_cell()

# The picture is drawn flat from a few regions, because the view draws a
# frame for each of the many cell instances otherwise. Gaps between cells
# narrower than 5 um are closed, which a pixel of the picture would not show.
cells = db.Region()
srams = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("sky130_sram"):
        srams.insert(instance.bbox())
    else:
        cells.insert(instance.bbox())


def top_shapes(name):
    index = design.find_layer(db.LayerInfo(name))
    return db.Region() if index is None else db.Region(top.shapes(index))


picture = db.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("acq")
# A routed DEF also shows its signal wires, met2 and met4 running north to
# south and met3 east to west, over the cells.
layers = [
    ("die", 0xf4f4f4, 0, db.Region(top.bbox())),
    ("cells", 0x3a6ea5, 0, cells.merged().decompose_trapezoids_to_region()),
    ("srams", 0xb9a3d0, 0, srams),
    ("met2", 0x6fa8dc, 1, top_shapes("met2")),
    ("met3", 0xe69138, 1, top_shapes("met3")),
    ("met4", 0x6aa84f, 1, top_shapes("met4")),
    ("keepout", 0xd03030, 9, top_shapes("PLACEMENT_BLK")),
    ("pins", 0x20a020, 0, (top_shapes("met2.PIN") + top_shapes("met3.PIN")).sized(4000)),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.clear_layers()
layout = view.cellview(index).layout()
cell = layout.top_cell()
for number, (name, color, dither, region) in enumerate(layers):
    layer = layout.layer(db.LayerInfo(number, 0, name))
    cell.shapes(layer).insert(region)
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.frame_color = color
    props.fill_color = color
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.select_cell(cell.cell_index(), index)
view.max_hier()
view.zoom_fit()
view.save_image_with_options(png_path, 900, 600, 0, 3, 0, db.DBox(), False)
