import os
import klayout.db as db
import klayout.lay as lay

# LAYOUT AND MARKS
# The new cells are drawn as boxes on two marker layers over the routed GDS, enlarged so that
# they show at the picture's scale.
view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
scale = 1.0 / layout.dbu / 1000.0
grow = int(0.6 / layout.dbu)
marks = {"gate": layout.layer(1000, 0), "flop": layout.layer(1001, 0)}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (int(int(value) * scale) for value in corners)
        top.shapes(marks[kind]).insert(db.Box(x1, y1, x2, y2).enlarged(grow, grow))

# DISPLAY
# Metal and cells are drawn dim, the marks bright.
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    if index == marks["gate"]:
        props.fill_color = props.frame_color = 0xff2020
        props.dither_pattern = 0
    elif index == marks["flop"]:
        props.fill_color = props.frame_color = 0x20c0ff
        props.dither_pattern = 0
    else:
        props.fill_color = props.frame_color = 0x505050
        props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(os.environ["PICTURE_FILE"], 1400, 300)
