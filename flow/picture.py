import os
import sys

import klayout.db as db
import klayout.lay as lay

design, picture = sys.argv[1:3]
lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(lef_folder, name) for name in sorted(os.listdir(lef_folder))
                    if name.endswith(".lef")] + sys.argv[3:]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_routing = os.environ.get("PICTURE_ROUTING") == "1"
config.produce_special_routing = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(design, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(picture, 800, 800)
