# Picture of a placed DEF, for KLayout: klayout -zz -r layout_image.py -rd def_file=DEF -rd png_file=PNG -rd platform=PLATFORM_DIR [-rd blocks=LEF]

import glob
import os

import pya

# Read the DEF with the kit's and the memories' LEFs
options = pya.LoadLayoutOptions()
lef_dir = os.path.join(platform, "lef")
tech = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
cells = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
memories = sorted(glob.glob(os.path.join(lef_dir, "fake*.lef")))
blocks = [globals()["blocks"]] if "blocks" in globals() else []
options.lefdef_config.lef_files = [tech] + cells + memories + blocks
options.lefdef_config.macro_resolution_mode = 1

# Render every layer on a white background
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
print(f"layout_image: {def_file} to {png_file}")
box = view.active_cellview().layout().top_cell().dbbox()
view.save_image(png_file, 640, max(200, round(640 * box.height() / box.width())))
