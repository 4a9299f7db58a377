"""Picture of the routed block from its GDS, macros and signal metal only."""
import os
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["PICTURE_GDS"], True)
view.max_hier()

# Layers shown
# GDS layer and datatype of the kit: metal drawing, and the macro boundary.
shown = {
    (68, 20): ("#5fa8d3", "met1"),
    (69, 20): ("#e07a5f", "met2"),
    (70, 20): ("#81b29a", "met3"),
    (71, 20): ("#9d4edd", "met4"),
    (235, 4): ("#222222", "boundary"),
}
view.clear_layers()
layout = view.cellview(0).layout()
for info in layout.layer_infos():
    key = (info.layer, info.datatype)
    if key not in shown:
        continue
    color, name = shown[key]
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 1 if name == "boundary" else 0
    props.name = name
    view.insert_layer(view.end_layers(), props)

width = int(os.environ.get("PICTURE_WIDTH", "800"))
bbox = view.cellview(0).cell.dbbox()
height = int(width * bbox.height() / bbox.width())
view.zoom_box(bbox)
view.save_image(os.environ["PICTURE_PNG"], width, height)
