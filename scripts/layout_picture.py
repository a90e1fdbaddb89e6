import sys

import klayout.lay as lay

# Renders the routing from M3 to M7 of a GDS into the PNG that runs/ keeps.
gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
colours = {30: 0x3060d0, 40: 0x20a040, 50: 0xd03030, 60: 0x9040c0, 70: 0xe08000}

view = lay.LayoutView()
view.load_layout(gds, False)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.clear_layers()
for number, colour in colours.items():
    layer = lay.LayerProperties()
    layer.source = f"{number}/0@1"
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 0
    view.insert_layer(view.end_layers(), layer)
cell_box = view.cellview(0).cell.dbbox()
view.zoom_box(cell_box.enlarged(2.0, 2.0))
height = int(width * cell_box.height() / cell_box.width())
view.save_image(png, width, height)
print(f"{png}: {width} x {height} from {gds}")
