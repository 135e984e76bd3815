# Layout picture from a DEF, with the kit's and the tile's LEF
import glob
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"]
config.lef_files += sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
config.lef_files += [platform + "/lef/fakeram_256x128.lef", platform + "/lef/fakeram7_256x32.lef"]
config.lef_files += [os.path.abspath(path) for path in glob.glob("build/elda_tile/views/elda_tile.lef")]
config.produce_cell_outlines = True
config.read_lef_with_def = True
config.produce_special_routing = False
config.produce_pins = False

# Render the whole die
view = pya.LayoutView()
view.load_layout(os.environ["LAYOUT_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 640, 700)
