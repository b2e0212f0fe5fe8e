# Layout picture from a DEF and its LEFs, drawn by KLayout without a display.
# Run as: klayout -zz -r picture.py -rd layout=F.def -rd lefs="A.lef B.lef" -rd map=M.map -rd lyp=L.lyp -rd png=OUT.png
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = map
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.zoom_fit()
view.save_image(png, 800, 600)
