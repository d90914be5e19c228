# Layout picture of a level with its spare clusters boxed and named and its spare cells filled.
#   klayout -zz -r flow/spare_picture.py -rd layout=DEF -rd lefs="A.lef B.lef" -rd plan=spares.csv -rd out=PNG
#   klayout -zz -r flow/spare_picture.py -rd layout=GDS -rd plan=spares.csv -rd out=PNG
import csv
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print("spare_picture: " + message, file=sys.stderr)
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None or value == "":
        fail("no -rd %s given" % name)
    return value


layout_path = setting("layout")
plan_path = setting("plan")
out_path = setting("out")
is_def = layout_path.lower().endswith((".def", ".def.gz"))

# spare plan
try:
    with open(plan_path, newline="") as handle:
        plan_rows = list(csv.DictReader(handle))
except OSError as error:
    fail("cannot read the plan %s (%s)" % (plan_path, error.strerror))
if not plan_rows:
    fail("the plan %s lists no spare cells" % plan_path)
for column in ("name", "cell", "cluster", "x_um", "y_um"):
    if column not in plan_rows[0]:
        fail("the plan %s has no column %s" % (plan_path, column))

# layout
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
# The macros without layout in a GDS would otherwise carry their cell names, which smear.
view.set_config("ghost-cells-visible", "false")
if is_def:
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = setting("lefs").split()
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"
    options.lefdef_config.instance_property_name = "name"
    # The ASAP7 LEFs give every cell a FOREIGN reference, and the reader would leave each one an
    # empty cell waiting for GDS, so their LEF geometry and outlines are taken instead.
    options.lefdef_config.macro_resolution_mode = 1
    view.load_layout(layout_path, options, True)
else:
    view.load_layout(layout_path, True)
view.max_hier()
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell
dbu = layout.dbu

# Footprints come from the cell outline layer (DEF) or the ASAP7 boundary layer 100/0 (GDS),
# because pins and wells can reach past a cell's placement box.
if is_def:
    footprint_layer = layout.find_layer(db.LayerInfo("OUTLINE"))
else:
    footprint_layer = layout.find_layer(db.LayerInfo(100, 0))
footprints = {}


def footprint(instance):
    cell_index = instance.cell_index
    if cell_index not in footprints:
        cell = layout.cell(cell_index)
        box = db.Box()
        if footprint_layer is not None:
            box = cell.bbox_per_layer(footprint_layer)
        footprints[cell_index] = box if not box.empty() else cell.bbox()
    return footprints[cell_index].transformed(instance.cplx_trans)


# planned spares in the layout
# A DEF keeps instance names, so each spare is found by name and then held to its cell and place.
# A GDS keeps none, so each spare must be an instance of its cell with its corner on the plan.
tolerance = 10
planned = {}
for row in plan_rows:
    corner = db.Point(round(float(row["x_um"]) / dbu), round(float(row["y_um"]) / dbu))
    planned[row["name"]] = (row["cell"], row["cluster"], corner)

found = {}
blocks = []
if is_def:
    for instance in top.each_inst():
        name = instance.property("name")
        if name in planned:
            found[name] = (instance.cell.name, footprint(instance))
        elif instance.cell.bbox().height() > 20 * round(0.27 / dbu):
            blocks.append(footprint(instance))
else:
    by_cell = {}
    for instance in top.each_inst():
        by_cell.setdefault(instance.cell.name, []).append(instance)
        if instance.cell.bbox().height() > 20 * round(0.27 / dbu):
            blocks.append(footprint(instance))
    for name, (cell_name, cluster, corner) in planned.items():
        for instance in by_cell.get(cell_name, []):
            box = footprint(instance)
            if box.p1.distance(corner) <= tolerance:
                found[name] = (cell_name, box)
                break

missing = []
for name, (cell_name, cluster, corner) in planned.items():
    if name not in found:
        missing.append("%s (%s at %.3f %.3f) is not in the layout" % (name, cell_name, corner.x * dbu, corner.y * dbu))
        continue
    placed_cell, box = found[name]
    if placed_cell != cell_name:
        missing.append("%s is a %s in the layout, planned as %s" % (name, placed_cell, cell_name))
    elif box.p1.distance(corner) > tolerance:
        missing.append("%s is at %.3f %.3f in the layout, planned at %.3f %.3f"
                       % (name, box.p1.x * dbu, box.p1.y * dbu, corner.x * dbu, corner.y * dbu))
if missing:
    for line in missing[:20]:
        print("spare_picture: " + line, file=sys.stderr)
    fail("%d of %d planned spare cells do not match %s" % (len(missing), len(planned), layout_path))

# markers
spare_layer = layout.layer(db.LayerInfo(1001, 0, "SPARE_CELL"))
cluster_layer = layout.layer(db.LayerInfo(1002, 0, "SPARE_CLUSTER"))
label_layer = layout.layer(db.LayerInfo(1003, 0, "SPARE_LABEL"))
block_layer = layout.layer(db.LayerInfo(1004, 0, "BLOCK"))

clusters = {}
for name, (cell_name, box) in found.items():
    top.shapes(spare_layer).insert(box)
    cluster = planned[name][1]
    clusters[cluster] = clusters.get(cluster, db.Box()) + box

margin = round(1.0 / dbu)
for cluster, box in sorted(clusters.items()):
    frame = box.enlarged(margin, margin)
    top.shapes(cluster_layer).insert(frame)
    label = db.Text(cluster, db.Trans(db.Point(frame.left, frame.top + margin // 2)))
    top.shapes(label_layer).insert(label)

for box in blocks:
    top.shapes(block_layer).insert(box)

view.add_missing_layers()

# layer styles: colour, line width, filled
styles = {
    "OUTLINE": ("#c4c4c4", 1, False),
    (100, 0): ("#c4c4c4", 1, False),
    (1004, 0): ("#505050", 2, False),
    (1001, 0): ("#e01010", 1, True),
    (1002, 0): ("#0040ff", 4, False),
    (1003, 0): ("#0040ff", 1, False),
}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    style = styles.get((props.source_layer, props.source_datatype))
    if style is None and is_def:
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

# picture size
box = top.dbbox()
width = int(globals().get("width") or 2400)
height = int(globals().get("height") or 0)
if not height:
    height = int(width * box.height() / box.width()) + 10
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.025))
view.save_image(out_path, width, height)
print("spare_picture: %d clusters, %d spare cells marked in %s" % (len(clusters), len(found), out_path))
