# Picture of the whole die from the top's GDS, with the engines' own GDS merged in: the lower
# metals, without the upper routing and grid that would hide them.
#   klayout -zz -r flow/die_picture.py -rd layout=GDS -rd out=PNG
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# The banks and watch macros have no layout in the GDS, and the viewer would write each one's
# cell name over it, which smears at this size.
view.set_config("ghost-cells-visible", "false")
view.load_layout(layout, True)
view.max_hier()

# ASAP7 GDS layers: M1 19, M2 20, M3 30
shown = {(19, 0): "#4060c0", (20, 0): "#40a040", (30, 0): "#c08020"}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    key = (props.source_layer, props.source_datatype)
    colour = shown.get(key)
    props.visible = colour is not None
    if colour:
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 1
    view.set_layer_properties(iterator, props)
    iterator.next()

box = view.active_cellview().cell.dbbox()
width = 1200
height = int(width * box.height() / box.width()) + 10
view.zoom_box(box.enlarged(box.width() * 0.005, box.height() * 0.005))
view.save_image(out, width, height)
