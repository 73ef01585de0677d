import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

# LEF VIEWS
platform = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
lefs = [f"{platform}/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(f"{platform}/asap7sc7p5t_*.lef"))
lefs += sorted(glob.glob(f"{platform}/fakeram*.lef"))
lefs += arguments.lef

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#808080")
index = view.load_layout(arguments.def_file, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
box = view.box()
height = int(arguments.width * box.height() / box.width()) if box.width() else arguments.width
view.save_image(arguments.png_file, arguments.width, max(height, 200))
