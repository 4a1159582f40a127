# Layout picture of a placed or routed level: DEF with its LEF views, drawn by KLayout
import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
options.lefdef_config = config

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.def_file, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"), True)
view.max_hier()
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = max(200, int(args.width * box.height() / max(box.width(), 1e-6)))
view.save_image(args.png, args.width, height)
