import os
import re
import subprocess
import sys

import klayout.db as db

from layout_picture import label, render

source = sys.argv[1] if len(sys.argv) > 1 else "build/dbf_1200/final.odb"
png = sys.argv[2] if len(sys.argv) > 2 else "runs/dbf_clock_tree.png"
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# DUMP
# A database is dumped first, into clock_tree.txt next to it. A text file is taken as the dump.
dump = source
if source.endswith(".odb"):
    dump = os.path.join(os.path.dirname(source), "clock_tree.txt")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree_dump.tcl")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                   env=dict(os.environ, CLOCK_DB=source, CLOCK_DUMP=dump), check=True, stdout=subprocess.DEVNULL)

die, blockages, macros, loads = None, [], [], []
with open(dump) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] == "die":
            die = db.DBox(*map(float, fields[1:]))
        elif fields[0] == "blockage":
            blockages.append(db.DBox(*map(float, fields[1:])))
        elif fields[0] == "macro":
            macros.append((fields[1], db.DBox(*map(float, fields[2:]))))
        elif fields[0] == "load":
            clock, level, kind = fields[1], int(fields[2]), fields[3]
            x0, y0, x1, y1 = map(float, fields[4:])
            loads.append((clock, level, kind, db.DPoint(x0, y0), db.DPoint(x1, y1)))

# COLOURS BY LEVEL
# Each clock has its own ramp, dark at the port and light at the leaves.
ramps = {"clk": [(0x10, 0x20, 0x80), (0x20, 0x70, 0xe0), (0x10, 0xb0, 0xb0), (0x70, 0xc8, 0x30)],
         "ring_clk": [(0x70, 0x10, 0x10), (0xd0, 0x40, 0x10), (0xf0, 0xa0, 0x10)]}
depth = {clock: max(level for name, level, *_ in loads if name == clock) for clock in ramps}


def colour(clock, level):
    position = level / max(depth[clock], 1) * (len(ramps[clock]) - 1)
    index = min(int(position), len(ramps[clock]) - 2)
    low, high = ramps[clock][index], ramps[clock][index + 1]
    red, green, blue = [round(a + (b - a) * (position - index)) for a, b in zip(low, high)]
    return (red << 16) | (green << 8) | blue


# PICTURE
# Layers: 1 outline, 2 SRAMs, 3 text, 4 sinks, 5 ICGs, 6 SRAM clock pins, 7 ports, then per clock and
# level one for the lines (100 or 200 plus the level) and one for the buffers (1000 more).
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dbf")
base = {"clk": 100, "ring_clk": 200}


def shapes(number):
    return top.shapes(layout.layer(number, 0))


def text(string, point, height=2.5, align=db.HAlign.HAlignLeft):
    shapes(3).insert(label(string, point, height, align))


def marker(center, size, diamond=False):
    radius = size / 2
    if diamond:
        return db.DPolygon([center + db.DVector(radius, 0), center + db.DVector(0, radius),
                            center - db.DVector(radius, 0), center - db.DVector(0, radius)])
    return db.DBox(center.x - radius, center.y - radius, center.x + radius, center.y + radius)


def draw(clock, level, kind, point):
    if kind == "sink":
        shapes(4).insert(marker(point, 0.5))
    elif kind == "buffer":
        shapes(1000 + base[clock] + level).insert(marker(point, 1.0))
    elif kind == "gate":
        shapes(5).insert(marker(point, 2.4, diamond=True))
    else:
        shapes(6).insert(marker(point, 2.0))


# The notch is the blockage on the die edge.
notch = next((box for box in blockages if box.right >= die.right and box.top >= die.top), None)
outline = db.DPolygon(die) if notch is None else db.DPolygon(
    [die.p1, db.DPoint(die.right, die.bottom), db.DPoint(die.right, notch.bottom), notch.p1,
     db.DPoint(notch.left, die.top), db.DPoint(die.left, die.top)])
shapes(1).insert(outline)

for name, box in macros:
    shapes(2).insert(box)
    bank = re.search(r"bank\\?\[(\d+)", name)
    text(f"SRAM {bank.group(1)}" if bank else name, box.center(), 2.4, db.HAlign.HAlignCenter)

for clock, level, kind, driver, load in loads:
    if kind != "sink":
        shapes(base[clock] + level).insert(db.DEdge(driver, load))
    draw(clock, level, kind, load)

# Ports
for clock in ramps:
    port = next(driver for name, level, _, driver, _ in loads if name == clock and level == 0)
    shapes(7).insert(marker(port, 2.0))
    if port.y > die.top - 1:
        text(clock, port + db.DVector(-2.0, -3.0), align=db.HAlign.HAlignRight)
    else:
        text(clock, port + db.DVector(2.0, 3.0))

# LEGEND
# It sits in the notch when there is one, otherwise below the die.
corner = db.DPoint(notch.left + 8, notch.top - 6) if notch else db.DPoint(die.left, die.bottom - 6)
for row, clock in enumerate(ramps):
    y = corner.y - 8 * row
    text(clock, db.DPoint(corner.x, y))
    for level in range(depth[clock] + 1):
        x = corner.x + 20 + 5 * level
        shapes(base[clock] + level).insert(db.DBox(x - 2, y - 1, x + 2, y + 1))
        text(str(level), db.DPoint(x, y - 3), 2.0, db.HAlign.HAlignCenter)
text("level from the clock port", db.DPoint(corner.x + 18, corner.y - 19))
for row, (kind, name) in enumerate([("buffer", "clock buffer"), ("gate", "clock gate (ICG)"),
                                    ("sram", "SRAM clock pin"), ("sink", "register or dummy load")]):
    point = db.DPoint(corner.x + 20, corner.y - 27 - 5 * row)
    draw("clk", depth["clk"] // 2, kind, point)
    text(name, point + db.DVector(4, 0))

# Later layers are drawn on top, so the lines go from the leaves up to the port.
styles = [(1, 0xffffff, 0x909090, 1, False), (2, 0xe8edf4, 0x8ea2be, 1, True), (4, 0x808080, 0x808080, 1, True)]
for clock in ramps:
    for level in reversed(range(depth[clock] + 1)):
        styles.append((base[clock] + level, colour(clock, level), colour(clock, level), max(1, 3 - level // 3), True))
for clock in ramps:
    for level in range(depth[clock] + 1):
        styles.append((1000 + base[clock] + level, colour(clock, level), 0x000000, 1, True))
styles += [(5, 0xffffff, 0x000000, 2, True), (6, 0xd02020, 0x000000, 1, True), (7, 0x000000, 0x000000, 1, True),
           (3, 0x303030, 0x303030, 0, True)]
render(layout, styles, png, width, 3.0)
