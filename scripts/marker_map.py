# Map of detailed-routing markers over the placed cells
#
# Draws the die, the macro and cell outlines of a DEF in grey and every marker
# of an OpenROAD detailed-routing report (-output_drc) as a red box of at
# least 1 um, and writes a PNG. A report with no marker fails, since the map
# would show nothing that the report claims.
#
#   marker_map.py DEF DRC_REPORT PNG [WIDTH] [LEF ...]

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, report, png_file = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1000
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
extra_lefs = [os.path.abspath(name) for name in sys.argv[5:]]

markers = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer", open(report).read())
if not markers:
    sys.exit(f"marker map: no marker read from {report}")

# Read the DEF over the kit's LEF views, cell outlines only
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(kit, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef")] + extra_lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_regions = False
print(f"marker map: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Markers on a layer of their own, at least 1 um wide so that each shows
marker_layer = layout.layer(db.LayerInfo(900, 0, "MARKERS"))
for x1, y1, x2, y2 in markers:
    box = db.DBox(float(x1), float(y1), float(x2), float(y2)).enlarged(0.5, 0.5)
    top.shapes(marker_layer).insert(box)
print(f"marker map: {len(markers)} markers")

out = f"{png_file}.oas"
layout.write(out)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(out, True)
view.max_hier()
view.clear_layers()
for info in layout.layer_infos():
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    if info.layer == 900:
        props.fill_color = props.frame_color = 0xd01010
        props.dither_pattern = 0
    else:
        props.fill_color = props.frame_color = 0xb0b0b0
        props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
bbox = top.dbbox()
view.save_image(png_file, width, int(width * bbox.height() / bbox.width()))
os.remove(out)
print(f"marker map: wrote {png_file}")
