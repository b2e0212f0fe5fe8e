# Picture of a metal-only ECO on a routed level: a window around the nets
# that the ECO touched, over the rest of the routing in grey. The ECO's new
# nets (eco_*) are red, the functional nets that it joined and routed again
# blue, nets that the router moved orange; the used spares are outlined in
# black and the free ones shaded pink.
# Run as: klayout -zz -r eco_picture.py -rd layout=F.def -rd lefs="A.lef B.lef"
#           -rd nets=6_no_prior_nets.txt -rd spares=SPARES.csv -rd png=OUT.png
# The nets file has a net and "touched" or "moved by the router" a line; the
# spare list is scripts/spare_list.py's, with each spare's state.
import csv
import pya

touched = set()
moved = set()
with open(nets) as listing:
    for line in listing:
        if not line.strip():
            continue
        name, kind = line.rstrip("\n").split("\t")
        name = name.replace("\\", "")
        if kind == "touched":
            touched.add(name)
        elif kind == "moved by the router":
            moved.add(name)
        else:
            raise RuntimeError("eco picture: cannot read the line " + line.strip())
# the spare clusters' own tie nets join every spare of a cluster: not drawn
touched = {name for name in touched if not (name.startswith("spare_") and name.endswith(("_low", "_high")))}
if not touched:
    raise RuntimeError("eco picture: no touched net in " + nets)

used = set()
free = set()
with open(spares, newline="") as table:
    for row in csv.DictReader(table):
        (used if row["state"] == "used" else free).add(row["instance"])
if not used:
    raise RuntimeError("eco picture: no used spare in " + spares)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.special_routing_datatype = 1
config.instance_property_name = "name"
config.produce_net_names = True
config.net_property_name = "net"
source = pya.Layout()
source.read(layout, options)
top = source.top_cell()

routing = {}
for source_layer in source.layer_indexes():
    info = source.get_info(source_layer)
    if info.name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5") and info.datatype == 0:
        routing[info.name] = source_layer


def net_of(shape):
    name = shape.property("net")
    return "" if name is None else str(name).replace("\\", "")


# the window: the touched nets' wires, with a margin
window = pya.Box()
for source_layer in routing.values():
    for shape in top.shapes(source_layer).each():
        if net_of(shape) in touched:
            window += shape.bbox()
for instance in top.each_inst():
    if (instance.property("name") or "") in used:
        window += instance.bbox()
if window.empty():
    raise RuntimeError("eco picture: no wire of a touched net in " + layout)
window = window.enlarged(round(30.0 / source.dbu), round(30.0 / source.dbu))

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
layers = {key: picture.layer(number, 0) for number, key in enumerate(
    ["cells", "free", "used", "wires", "new", "touched", "moved", "frame"], start=1)}

for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell.name.startswith("VIA") or not box.overlaps(window):
        continue
    name = instance.property("name") or ""
    if name in used:
        canvas.shapes(layers["used"]).insert(box)
    elif name in free:
        canvas.shapes(layers["free"]).insert(box)
    else:
        canvas.shapes(layers["cells"]).insert(box & window)

for source_layer in routing.values():
    for shape in top.shapes(source_layer).each_overlapping(window):
        net = net_of(shape)
        key = ("new" if net.startswith("eco_") else "touched") if net in touched else \
            "moved" if net in moved else "wires"
        canvas.shapes(layers[key]).insert(shape.bbox() & window)
canvas.shapes(layers["frame"]).insert(window)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "4")
view.show_layout(picture, False)
view.clear_layers()


def show(key, fill, frame, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % picture.get_info(layers[key]).layer
    properties.fill_color = fill or frame
    properties.frame_color = frame
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show("cells", 0xf0f0f0, 0xe4e4e4)
show("wires", None, 0xd4d4d4)
show("moved", 0xe8860f, 0xe8860f, 2)
show("free", 0xf4c7c7, 0xc08080, 1)
show("touched", 0x2050c0, 0x2050c0, 2)
show("new", 0xd01010, 0xd01010, 3)
show("used", None, 0x101010, 3)
show("frame", None, 0x404040, 2)
view.max_hier()
view.zoom_fit()

scale = 900.0 / max(window.width(), window.height())
image = view.get_image_with_options(round(window.width() * scale), round(window.height() * scale), 1, 2, 0,
                                    pya.DBox(), False)
if not image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither).save(png):
    raise RuntimeError("cannot write " + png)
print("eco picture: %d touched nets, %d used spares, window %.1f by %.1f um at (%.1f, %.1f) in %s" % (
    len(touched), len(used), window.width() * source.dbu, window.height() * source.dbu,
    window.left * source.dbu, window.bottom * source.dbu, png))
