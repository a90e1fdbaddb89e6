import re
import sys

kind, source, item, target = sys.argv[1:5]
text = open(source).read()

if kind == "drop-arc":
    # The setup_rising timing group of one pin, and nothing else.
    pin = re.search(r'\n(\s*)pin\("' + re.escape(item) + r'"\) \{.*?\n\1\}', text, re.S)
    if not pin:
        sys.exit(f"no pin {item} in {source}")
    body = pin.group(0)
    cut = re.sub(r"\n\s*timing\(\) \{\s*related_pin : \"[^\"]+\";\s*timing_type : setup_rising;.*?\n\s*\}\n\s*\}", "",
                 body, count=1, flags=re.S)
    if cut == body:
        sys.exit(f"no setup arc on {item} in {source}")
    text = text.replace(body, cut)

elif kind == "notch-pin":
    # The pin moves onto the notch's west edge, 1 um above its corner.
    notch = re.search(r"POLYGON 0\.000 0\.000 [0-9.]+ 0\.000 [0-9.]+ ([0-9.]+) ([0-9.]+) [0-9.]+", text)
    if not notch:
        sys.exit(f"no L outline in {source}")
    notch_y, notch_x = float(notch.group(1)), float(notch.group(2))
    block = re.search(r"  PIN " + re.escape(item) + r"\n.*?  END " + re.escape(item) + r"\n", text, re.S)
    if not block:
        sys.exit(f"no pin {item} in {source}")
    rect = re.search(r"RECT ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", block.group(0))
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    width, length = x2 - x1, y2 - y1
    moved = f"RECT {notch_x - length:.3f} {notch_y + 1:.3f} {notch_x:.3f} {notch_y + 1 + width:.3f} ;"
    text = text.replace(block.group(0), block.group(0).replace(rect.group(0), moved))

else:
    sys.exit(f"unknown case {kind}")

open(target, "w").write(text)
