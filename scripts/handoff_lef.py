import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["HANDOFF_ODB"])
block = database.getChip().getBlock()
tech = database.getTech()
unit = block.getDbUnitsPerMicron()
lef_path = os.environ["HANDOFF_LEF"]
pins_path = os.environ["HANDOFF_PINS"]


def um(value):
    return f"{value / unit:.3f}"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def subtract(rects, cut):
    kept = []
    for rect in rects:
        if not overlaps(rect, cut):
            kept.append(rect)
            continue
        x1, y1, x2, y2 = rect
        if x1 < cut[0]:
            kept.append((x1, y1, cut[0], y2))
        if cut[2] < x2:
            kept.append((cut[2], y1, x2, y2))
        middle_x1, middle_x2 = max(x1, cut[0]), min(x2, cut[2])
        if y1 < cut[1]:
            kept.append((middle_x1, y1, middle_x2, cut[1]))
        if cut[3] < y2:
            kept.append((middle_x1, cut[3], middle_x2, y2))
    return kept


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# OUTLINE
# The die is the bounding box. The notch is the placement blockage that reaches the
# die's north-east corner, and the core polygon must step in at the same corner.
die = box_tuple(block.getDieArea())
width, height = die[2], die[3]
notches = [box_tuple(blockage.getBBox()) for blockage in block.getBlockages()
           if blockage.getInstance() is None and blockage.getBBox().xMax() == width
           and blockage.getBBox().yMax() == height]
if len(notches) != 1:
    sys.exit(f"handoff lef: expected one blockage at the die's north-east corner, found {len(notches)}")
notch_x, notch_y = notches[0][0], notches[0][1]
core_points = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
core_x = sorted({x for x, _ in core_points})
core_y = sorted({y for _, y in core_points})
inner_x = min(x for x in core_x if x > core_x[0] and x < core_x[-1])
margin = core_x[0] - die[0]
if inner_x + margin != notch_x or not any(y + margin == notch_y for y in core_y):
    sys.exit(f"handoff lef: the core's inner corner does not match the notch at ({um(notch_x)}, {um(notch_y)})")

outline = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
l_rects = [(0, 0, width, notch_y), (0, notch_y, notch_x, height)]
notch = (notch_x, notch_y, width, height)

# PINS
# Every signal pin must sit on an outer edge of the L, and none on the two edges
# of the notch or inside it.
edges = {
    "west": lambda b: b[0] == 0,
    "south": lambda b: b[1] == 0,
    "north": lambda b: b[3] == height and b[2] <= notch_x,
    "east": lambda b: b[2] == width and b[3] <= notch_y,
}
signal_pins = []
supply_pins = {}
errors = []
for term in sorted(block.getBTerms(), key=lambda t: t.getName()):
    shapes = [(box.getTechLayer().getName(), box_tuple(box)) for pin in term.getBPins() for box in pin.getBoxes()]
    if not shapes:
        errors.append(f"port {term.getName()} has no pin shape")
        continue
    if term.getSigType() in ("POWER", "GROUND"):
        supply_pins[term.getName()] = (term.getSigType(), shapes)
        continue
    for layer, box in shapes:
        if touches(box, notch):
            errors.append(f"port {term.getName()} lies on the notch edge at ({um(box[0])}, {um(box[1])})")
        found = [name for name, test in edges.items() if test(box)]
        if len(found) != 1:
            errors.append(f"port {term.getName()} is on no single outer edge of the L")
            continue
        signal_pins.append((term, found[0], layer, box))
if errors:
    sys.exit("\n".join(f"handoff lef: {error}" for error in errors))

# OBSTRUCTIONS
# Pin layers keep a gap round each pin as wide as the layer's spacing to wide metal
# (72 nm on M4 and M5) and never less than a pitch. A router's wire on the pin must keep
# that spacing from the obstruction, which a gap of one pitch (48 nm) does not allow. No
# wire of another net fits in the gap, and the pin is reached from outside the block only.
obstruction = {}
for level in range(1, 8):
    layer = tech.findLayer(f"M{level}")
    clearance = max(layer.getPitch(), layer.getSpacing(width, height))
    rects = list(l_rects)
    for _, _, pin_layer, box in signal_pins:
        if pin_layer == layer.getName():
            rects = subtract(rects, (box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance))
    obstruction[layer.getName()] = rects

# M8 and M9 carry only the grid: its straps are obstructions where they are not pins.
for layer_name in ("M8", "M9"):
    rects = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == layer_name:
                    rects.append(box_tuple(box))
    for _, shapes in supply_pins.values():
        for pin_layer, box in shapes:
            if pin_layer == layer_name:
                rects = subtract(rects, box)
    obstruction[layer_name] = sorted(rects)

# LEF
lines = [
    "# Generated by scripts/handoff_lef.py from final.odb",
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "",
    f"MACRO {block.getName()}",
    "  CLASS BLOCK ;",
    f"  FOREIGN {block.getName()} 0 0 ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {um(width)} BY {um(height)} ;",
    "  SYMMETRY X Y ;",
]
for term, _, layer, box in sorted(signal_pins, key=lambda item: item[0].getName()):
    lines += [
        f"  PIN {term.getName()}",
        f"    DIRECTION {term.getIoType()} ;",
        f"    USE {term.getSigType()} ;",
        "    PORT",
        f"      LAYER {layer} ;",
        f"        RECT {um(box[0])} {um(box[1])} {um(box[2])} {um(box[3])} ;",
        "    END",
        f"  END {term.getName()}",
    ]
for name, (use, shapes) in sorted(supply_pins.items()):
    lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in sorted({layer for layer, _ in shapes}):
        lines.append(f"      LAYER {layer} ;")
        for _, box in sorted(shape for shape in shapes if shape[0] == layer):
            lines.append(f"        RECT {um(box[0])} {um(box[1])} {um(box[2])} {um(box[3])} ;")
    lines += ["    END", f"  END {name}"]
lines += ["  OBS", "    LAYER OVERLAP ;",
          "      POLYGON " + " ".join(f"{um(x)} {um(y)}" for x, y in outline) + " ;"]
for layer_name, rects in obstruction.items():
    lines.append(f"    LAYER {layer_name} ;")
    for rect in sorted(rects):
        lines.append(f"      RECT {um(rect[0])} {um(rect[1])} {um(rect[2])} {um(rect[3])} ;")
lines += ["  END", f"END {block.getName()}", "", "END LIBRARY"]
with open(lef_path, "w") as out:
    out.write("\n".join(lines) + "\n")

# PIN ORDER
# West and east run south to north, south and north run west to east.
along = {"west": 1, "east": 1, "south": 0, "north": 0}
rows = []
for edge in ("west", "south", "north", "east"):
    members = [pin for pin in signal_pins if pin[1] == edge]
    members.sort(key=lambda pin: (pin[3][along[edge]] + pin[3][along[edge] + 2], pin[0].getName()))
    for order, (term, _, layer, box) in enumerate(members):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        rows.append(f"{term.getName():<20} {edge:<6} {order:>4} {layer:<4} {x / unit:9.3f} {y / unit:9.3f} "
                    f"{term.getIoType().lower()}")
with open(pins_path, "w") as out:
    out.write("# Generated by scripts/handoff_lef.py from final.odb\n")
    out.write(f"# outline: die {um(width)} x {um(height)} um, notch x > {um(notch_x)} um and y > {um(notch_y)} um\n")
    out.write("# port                edge  order layer  x_um      y_um      direction\n")
    out.write("\n".join(rows) + "\n")
print(f"handoff lef: {len(signal_pins)} signal pins, "
      + ", ".join(f"{name} {len(shapes)} M9 shapes" for name, (_, shapes) in sorted(supply_pins.items()))
      + f", notch at ({um(notch_x)}, {um(notch_y)})")
