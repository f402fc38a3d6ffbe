# Layout picture of a level's GDS
# Renders build/LEVEL/final.gds with the kit's layer colours, every level of
# the hierarchy shown, into build/LEVEL/reports/final.png.

import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, "flow")
import flowconfig

config = flowconfig.Config()
gds = f"{config['build_dir']}/final.gds"
path = f"{config['report_dir']}/final.png"
layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
width = 1600
height = max(1, round(width * box.height() / box.width()))
view.save_image(path, width, height)
print(f"layout_image: wrote {path} from {gds}")
