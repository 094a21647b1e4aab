# ----------------------------------------------------------------------
# layout_image.py
# PNG of a DEF over the kit and macro LEFs
# ----------------------------------------------------------------------
#
# klayout -zz -rd design=FILE -rd png=FILE [-rd layers=M4,M5] [-rd marks=FILE] -r scripts/layout_image.py

import glob
import os

import pya

platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [platform + "/lef/" + name + ".lef"
         for name in ("fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(design, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

# Show only the named layers, outlines always
shown = [name for name in globals().get("layers", "").split(",") if name]
for layer in view.each_layer():
    name = layer.source.split("@")[0].split(" ")[0]
    keep = not shown or any(name.startswith(item) for item in shown) or "OUTLINE" in layer.source.upper()
    layer.visible = keep

# Cells to mark, one per line: name and box in um
marks_file = globals().get("marks", "")
if marks_file:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    index = layout.layer(pya.LayerInfo(255, 0, "marks"))
    for line in open(marks_file):
        fields = line.split()
        if len(fields) == 5:
            top.shapes(index).insert(pya.DBox(*[float(value) for value in fields[1:]]))
    view.add_missing_layers()
    for layer in view.each_layer():
        if layer.layer_index() == index:
            layer.fill_color = 0xE00000
            layer.frame_color = 0xE00000
            layer.dither_pattern = 0
            layer.visible = True

view.zoom_fit()
view.save_image(png, 1200, 930)
