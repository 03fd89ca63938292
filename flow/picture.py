import os
import pya

results = os.environ["FLOW_RESULTS"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
macros = ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x256", "fakeram7_256x32", "fakeram_256x64"]

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in
    ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]] + \
    [os.path.join(platform, name + ".lef") for name in macros]

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()

# cell and macro outlines, pins, blockages and the M7 reservation only
shown = ("OUTLINE", "M7.BLK", "PLACEMENT_BLK", "M4.PIN", "M5.PIN")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = any(properties.source.startswith(name) for name in shown)
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1300, 1000)
