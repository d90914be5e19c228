# Picture of ECO 2 on a routed top: the cells around the ctl_ack register, with the change's cells
# filled, the register and the spare cluster's other cells marked, and the change's nets drawn.
#   klayout -zz -r flow/eco2_picture.py -rd layout=DEF -rd lefs="A.lef B.lef" -rd out=PNG \
#     -rd changed="NAME NAME" -rd register=NAME [-rd cluster=PREFIX] -rd nets="NAME NAME"
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print("eco2_picture: " + message, file=sys.stderr)
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail("no -rd %s given" % name)
    return value


layout_path = setting("layout")
out_path = setting("out")
changed = setting("changed").split()
register = setting("register")
cluster = setting("cluster", "")
net_names = set(setting("nets", "").split())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("ghost-cells-visible", "false")
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = setting("lefs").split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.instance_property_name = "name"
options.lefdef_config.net_property_name = "net"
options.lefdef_config.macro_resolution_mode = 1
view.load_layout(layout_path, options, True)
view.max_hier()
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell
outline = layout.find_layer(db.LayerInfo("OUTLINE"))
if outline is None:
    fail("no cell outlines in %s" % layout_path)

boxes = {}
others = []
for instance in top.each_inst():
    name = instance.property("name")
    box = instance.cell.bbox_per_layer(outline).transformed(instance.cplx_trans)
    if box.empty():
        box = instance.bbox()
    if name in changed or name == register:
        boxes[name] = box
    elif cluster and name and name.startswith(cluster):
        others.append(box)
missing = [name for name in changed + [register] if name not in boxes]
if missing:
    fail("not in %s: %s" % (layout_path, " ".join(missing)))

changed_layer = layout.layer(db.LayerInfo(1101, 0, "ECO2_CELL"))
register_layer = layout.layer(db.LayerInfo(1102, 0, "ECO2_REGISTER"))
cluster_layer = layout.layer(db.LayerInfo(1103, 0, "ECO2_CLUSTER"))
label_layer = layout.layer(db.LayerInfo(1104, 0, "ECO2_LABEL"))
net_layer = layout.layer(db.LayerInfo(1105, 0, "ECO2_NET"))
window = db.Box()
# labels above the register and the first changed cell, below the next, and so on
for number, (name, box) in enumerate(sorted(boxes.items(), key=lambda item: item[0] != register)):
    top.shapes(register_layer if name == register else changed_layer).insert(box)
    above = number % 2 == 0
    y = box.top + round(0.2 / layout.dbu) if above else box.bottom - round(0.6 / layout.dbu)
    top.shapes(label_layer).insert(db.Text(name, db.Trans(db.Point(box.left, y))))
    window += box
for box in others:
    top.shapes(cluster_layer).insert(box)

# the change's nets: every routed shape that carries one of the names, on any layer
drawn = 0
if net_names:
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.name in ("OUTLINE",) or layer_index in (changed_layer, register_layer, cluster_layer,
                                                         label_layer, net_layer):
            continue
        for shape in top.shapes(layer_index).each():
            if shape.property("net") in net_names and not shape.is_text():
                top.shapes(net_layer).insert(shape.bbox())
                window += shape.bbox()
                drawn += 1
    if drawn == 0:
        fail("no routed shape of the nets %s" % " ".join(sorted(net_names)))

view.add_missing_layers()
styles = {
    "OUTLINE": ("#c4c4c4", 1, False),
    "ECO2_CLUSTER": ("#f0a020", 1, True),
    "ECO2_NET": ("#10a010", 1, True),
    "ECO2_CELL": ("#e01010", 1, True),
    "ECO2_REGISTER": ("#0040ff", 1, True),
    "ECO2_LABEL": ("#000000", 1, False),
}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    style = styles.get(props.source_name)
    props.visible = style is not None
    if style:
        colour, line_width, filled = style
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.width = line_width
        props.dither_pattern = 0 if filled else 1
    view.set_layer_properties(iterator, props)
    iterator.next()

# the window: the marked cells and nets with a margin, widened to the picture's 16:9
margin = round(6.0 / layout.dbu)
window = window.enlarged(margin, margin)
width = int(globals().get("width") or 1600)
height = width * 9 // 16
centre = window.center()
half_w = max(window.width(), window.height() * 16 // 9) // 2
half_h = half_w * 9 // 16
window = db.Box(centre.x - half_w, centre.y - half_h, centre.x + half_w, centre.y + half_h)
view.zoom_box(db.DBox(window.left * layout.dbu, window.bottom * layout.dbu, window.right * layout.dbu,
                      window.top * layout.dbu))
view.save_image(out_path, width, height)
print("eco2_picture: %d cells marked, %d shapes of %d nets drawn in %s"
      % (len(boxes), drawn, len(net_names), out_path))
