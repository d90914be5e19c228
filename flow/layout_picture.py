# Layout picture of a level from its DEF and LEFs: cells, macros and the lower metals,
# without the upper routing that would hide them.
#   klayout -zz -r flow/layout_picture.py -rd layout=DEF -rd lefs="A.lef B.lef" -rd out=PNG
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout, options, True)
view.max_hier()

shown = {"OUTLINE": "#808080", "M1": "#4060c0", "M2": "#40a040", "M3": "#c08020", "M4": "#c04040"}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    name = props.source_name if props.source_name else props.source
    keep = None
    for layer, colour in shown.items():
        if name.startswith(layer):
            keep = colour
    props.visible = keep is not None
    if keep:
        props.fill_color = int(keep[1:], 16)
        props.frame_color = int(keep[1:], 16)
        props.dither_pattern = 1
    view.set_layer_properties(iterator, props)
    iterator.next()

box = view.active_cellview().cell.dbbox()
width = 1200
height = int(width * box.height() / box.width()) + 10
view.zoom_box(box.enlarged(box.width() * 0.005, box.height() * 0.005))
view.save_image(out, width, height)
