# Picture of a routed level from its DEF: macros filled and named, standard
# cells dimmed, signal routing in a colour a layer, supply grid left out.
# Run as: klayout -zz -r picture.py -rd layout=F.def -rd lefs="A.lef B.lef" -rd png=OUT.png
import re
import pya

# read, with the supply routing on a datatype of its own
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.special_routing_datatype = 1
config.instance_property_name = "name"
source = pya.Layout()
source.read(layout, options)
top = source.top_cell()
die = top.bbox()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)

# Instances other than vias and larger than 20 um each way are macros. The
# rest are standard cells, fillers included, which together cover the cell
# area.
macro_size = round(20.0 / source.dbu)
cells = pya.Region()
macros = {}
spares = {}
for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell.name.startswith("VIA"):
        continue
    spare = re.match(r"spare_(\d+)_", instance.property("name") or "")
    if spare:
        spares[spare.group(1)] = spares.get(spare.group(1), pya.Box()) + box
    if box.width() > macro_size and box.height() > macro_size:
        macros.setdefault(instance.cell.name, []).append((instance.property("name"), box))
    else:
        cells.insert(box)
cells_layer = picture.layer(1, 0)
canvas.shapes(cells_layer).insert(cells.merged())

# macros, a colour a master, named by the last level of the instance path
# that is not the SRAM itself (u_bank3.u_sram is BANK 3)
font = pya.TextGenerator.default_generator()
label_layer = picture.layer(2, 0)
macro_layers = []
for index, master in enumerate(sorted(macros)):
    layer = picture.layer(10 + index, 0)
    macro_layers.append(layer)
    for name, box in macros[master]:
        canvas.shapes(layer).insert(box)
        words = [re.sub(r"^u_", "", word) for word in re.split(r"[./]", name)]
        words = [word for word in words if word != "sram"]
        label = re.sub(r"(\D)(\d+)$", r"\1 \2", words[-1]).upper()
        height = min(box.height() * 0.4, box.width() * 0.8 / len(label))
        text = font.text(label, picture.dbu, height * picture.dbu)
        canvas.shapes(label_layer).insert(text.moved(box.center() - text.bbox().center()))

# signal routing, Metal2 to Metal5
routing_layers = []
for index, name in enumerate(["Metal2", "Metal3", "Metal4", "Metal5"]):
    layer = picture.layer(20 + index, 0)
    routing_layers.append(layer)
    for source_layer in source.layer_indexes():
        info = source.get_info(source_layer)
        if info.name == name and info.datatype == 0:
            canvas.shapes(layer).insert(top.shapes(source_layer))

die_layer = picture.layer(3, 0)
canvas.shapes(die_layer).insert(die)

# spare clusters, drawn larger than they are so that they show at this scale
spare_layer = picture.layer(4, 0)
margin = round(max(die.width(), die.height()) * 0.004)
for box in spares.values():
    canvas.shapes(spare_layer).insert(box.enlarged(margin, margin))

# draw, later layers on top
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "4")
view.show_layout(picture, False)
view.clear_layers()


def show(layer, fill, frame, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % picture.get_info(layer).layer
    properties.fill_color = fill or frame
    properties.frame_color = frame
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(cells_layer, 0xe6e6e6, 0xe6e6e6)
for layer, colour in zip(routing_layers, [0x3b6fd1, 0x2e9e4f, 0xe8860f, 0xc0399e]):
    show(layer, None, colour)
macro_colours = [(0xb8cce4, 0x4a6a90), (0xecd9a6, 0x8c7330), (0xcfe5c2, 0x4f7a3c), (0xe6c8dc, 0x84496f)]
for index, layer in enumerate(macro_layers):
    fill, frame = macro_colours[index % len(macro_colours)]
    show(layer, fill, frame, 3)
show(die_layer, None, 0x404040, 3)
show(spare_layer, 0xe02020, 0x801010, 2)
show(label_layer, 0x202020, 0x202020)
view.max_hier()
view.zoom_fit()

# About 900 pixels on the long side. The view is drawn at twice that and
# scaled down, so a wire is half a pixel wide and dense routing shows as a
# shade rather than a solid block. The few colours fit an 8-bit palette.
scale = 900.0 / max(die.width(), die.height())
image = view.get_image_with_options(round(die.width() * scale), round(die.height() * scale), 1, 2, 0, pya.DBox(), False)
if not image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither).save(png):
    raise RuntimeError("cannot write " + png)
