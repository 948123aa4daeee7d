# Renders a DEF with the platform's LEFs to a PNG.
# Usage: klayout -zz -r scripts/layout_picture.py -rd def_file=FILE.def -rd out=FILE.png
import glob
import os

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "fake*.lef")))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Power straps hide the placement: show cells, macros and the lowest metal only.
shown = ("M1", "OUTLINE", "PLACEMENT_BLK", "BOUNDARY")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or properties.name or ""
    properties.visible = name.startswith(shown) or name == ""
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out, 1100, 520)
print("wrote", out)
