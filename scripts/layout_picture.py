import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

LEF_DIR = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef/"
LEF_FILES = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]


# RENDERING
# A style is (layer number, fill colour, frame colour, frame width in pixels, solid fill), and
# later styles are drawn on top. Text layers take a frame width of 0, since KLayout otherwise
# marks every text origin with a dot.
def add_layers(view, styles):
    view.clear_layers()
    for number, fill, frame, width, solid in styles:
        layer = lay.LayerProperties()
        layer.source = f"{number}/0@1"
        layer.fill_color = fill
        layer.frame_color = frame
        layer.width = width
        layer.dither_pattern = 0 if solid else 1
        view.insert_layer(view.end_layers(), layer)


def save(view, box, png, width, height):
    view.zoom_box(box)
    view.save_image(png, width, height)
    print(f"{png}: {width} x {height}")


def render(layout, styles, png, width, margin):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    add_layers(view, styles)
    box = layout.top_cell().dbbox().enlarged(margin, margin)
    save(view, box, png, width, round(width * box.height() / box.width()))


def label(string, point, height, align=db.HAlign.HAlignCenter):
    text = db.DText(string, point.x, point.y)
    text.size = height
    text.font = 2
    text.halign = align
    text.valign = db.VAlign.VAlignCenter
    return text


# ROUTING FROM M3 TO M7 OUT OF THE GDS
def routing(gds, png, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.load_layout(gds, False)
    view.max_hier()
    colours = {30: 0x3060d0, 40: 0x20a040, 50: 0xd03030, 60: 0x9040c0, 70: 0xe08000}
    add_layers(view, [(number, colour, colour, 1, True) for number, colour in colours.items()])
    box = view.cellview(0).cell.dbbox()
    save(view, box.enlarged(2.0, 2.0), png, width, int(width * box.height() / box.width()))


# OVERVIEW FROM THE DEF
# Cells come from the LEF, not from their FOREIGN GDS, so every cell gets its outline. The
# routing, power straps and vias are left out.
def read_def(path):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [LEF_DIR + name for name in LEF_FILES]
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT"
    for option in ["routing", "special_routing", "via_geometry", "lef_pins", "obstructions", "blockages"]:
        setattr(config, "produce_" + option, False)
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    options.warn_level = 0
    layout = db.Layout()
    layout.read(path, options)
    return layout


def overview(def_path, png, width, highlight=()):
    source = read_def(def_path)
    top = source.top_cell()
    outline_layer = source.find_layer("OUTLINE")
    die = top.bbox_per_layer(outline_layer)

    # Standard cells, with filler, decap and tap cells as the row background
    def cells(*skip):
        shapes = top.begin_shapes_rec(outline_layer)
        shapes.min_depth = 1
        for pattern in ["fakeram*", *skip]:
            shapes.unselect_cells(pattern)
        return db.Region(shapes).merged()

    rows = cells()
    logic = cells("FILLER*", "DECAP*", "TAPCELL*")

    # The notch is the placement blockage on the die edge.
    blockages = db.Region(top.begin_shapes_rec(source.find_layer("PLACEMENT")))
    outline = db.Region(die) - blockages.interacting(db.Edges(die))

    # Cells whose names match a highlight pattern (an ECO's) are drawn as marks that
    # show at this scale.
    macros, names, marks = db.Region(), [], db.Region()
    for instance in top.each_inst():
        name = instance.property(1) or ""
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in highlight):
            marks.insert(instance.cell.bbox_per_layer(outline_layer).transformed(instance.trans).enlarged(800, 800))
        if instance.cell.name.startswith("fakeram"):
            box = instance.cell.bbox_per_layer(outline_layer).transformed(instance.trans)
            bank = re.search(r"bank\[(\d+)\]", instance.property(1) or "")
            macros.insert(box)
            name = f"SRAM {bank.group(1)}" if bank else instance.cell.name
            names.append(label(name, box.center().to_dtype(source.dbu), 2.4))

    # Signal pins as ticks outward from the die edge, with a name for each interface
    edge = die.to_dtype(source.dbu)
    pins, groups, interfaces = [], {}, []
    for layer in source.layer_indexes():
        if not source.get_info(layer).name.endswith(".LABEL"):
            continue
        for shape in top.shapes(layer).each():
            if shape.is_text() and shape.text_string not in ("VDD", "VSS"):
                x, y = shape.text_dpos.x, shape.text_dpos.y
                side = min((x - edge.left, "W"), (edge.right - x, "E"), (y - edge.bottom, "S"), (edge.top - y, "N"))[1]
                pins.append({"W": db.DBox(edge.left - 3, y - 0.6, edge.left, y + 0.6),
                             "E": db.DBox(edge.right, y - 0.6, edge.right + 3, y + 0.6),
                             "S": db.DBox(x - 0.6, edge.bottom - 3, x + 0.6, edge.bottom),
                             "N": db.DBox(x - 0.6, edge.top, x + 0.6, edge.top + 3)}[side])
                words = shape.text_string.split("_")
                group = "_".join(words[:2]) if len(words[0]) == 1 else words[0]
                groups.setdefault((side, group), []).append(pins[-1])

    for (side, group), boxes in groups.items():
        if len(boxes) >= 4:
            center = sum(boxes, db.DBox()).center()
            text = label(group, center + {"W": db.DVector(-5.5, 0), "E": db.DVector(5.5, 0), "S": db.DVector(0, -5),
                                          "N": db.DVector(0, 5)}[side], 3.0)
            if side in "WE":
                text.trans = db.DTrans(db.DTrans.R90, text.trans.disp)
            interfaces.append(text)

    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell(top.name)
    layers = [(1, rows, 0xe6e6e6, 0xe6e6e6, 1, True),
              (2, logic, 0xbcc6d4, 0xbcc6d4, 1, True),
              (3, outline, 0x303030, 0x303030, 2, False),
              (4, macros, 0x2f5d8c, 0x1d3b5a, 1, True),
              (5, names, 0xffffff, 0xffffff, 0, True),
              (6, pins, 0xd04010, 0xd04010, 1, True),
              (7, interfaces, 0x303030, 0x303030, 0, True),
              (8, marks.merged(), 0xe01020, 0xe01020, 1, True)]
    for number, shapes, *_ in layers:
        for shape in [shapes] if isinstance(shapes, db.Region) else shapes:
            cell.shapes(picture.layer(number, 0)).insert(shape)
    render(picture, [(number, *style) for number, _, *style in layers], png, width, 8.0)


if __name__ == "__main__":
    if sys.argv[1] == "--overview":
        overview(sys.argv[2], sys.argv[3], int(sys.argv[4]) if len(sys.argv) > 4 else 800, sys.argv[5:])
    else:
        routing(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1600)
