# ============================================================================
# layout_png.py : render a placed or routed DEF to a PNG
# ============================================================================
# klayout -zz -r scripts/layout_png.py -rd def=X.def -rd lefs="a.lef b.lef" -rd out=X.png -rd width=900
#   optional: -rd box="x0 y0 x1 y1" (um) renders that window alone

import pya

def_path = globals()["def"]
lef_paths = lefs.split()
width_px = int(globals().get("width", "900"))

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_paths
# Only the listed LEFs, not every LEF beside the DEF
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.add_missing_layers()
view.zoom_fit()

window = globals().get("box", "")
if window:
    box = pya.DBox(*(float(v) for v in window.split()))
else:
    box = top.dbbox()
height_px = max(100, int(width_px * box.height() / box.width()))
if window:
    # The window is given to the writer: in batch mode the view has no
    # size of its own for zoom_box to act on
    view.save_image_with_options(out, width_px, height_px, 0, 0, 0, box, False)
else:
    view.save_image(out, width_px, height_px)
