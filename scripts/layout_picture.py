# Layout picture from a DEF

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
extra_lefs = [os.path.abspath(name) for name in sys.argv[4:]]
# Layers left out of the picture, such as the top straps that hide the rest
hidden = os.environ.get("PICTURE_HIDE", "").split()

# Read the DEF over the kit's LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(kit, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef")] + extra_lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
print(f"picture: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)

# Draw cells, macros and the upper metals
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
if hidden:
    count = 0
    for node in view.each_layer():
        name = node.source.split("/")[0].split("@")[0].strip("*")
        layer_name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
        if any(layer_name.startswith(h) or name == h for h in hidden):
            node.visible = False
            count += 1
    if not count:
        sys.exit(f"picture: no layer matches {' '.join(hidden)}")
    print(f"picture: {count} layers hidden ({' '.join(hidden)})")
view.zoom_fit()
view.save_image(png_file, width, int(width * layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width()))
print(f"picture: wrote {png_file}")
