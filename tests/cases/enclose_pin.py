import re
import sys

source, pin, target = sys.argv[1:4]
text = open(source).read()

size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
block = re.search(r"  PIN " + re.escape(pin) + r"\n.*?  END " + re.escape(pin) + r"\n", text, re.S)
if not size or not block:
    sys.exit(f"no SIZE or no pin {pin} in {source}")
width, height = float(size.group(1)), float(size.group(2))
port = re.search(r"LAYER (\S+) ;\s*RECT ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", block.group(0))
if not port:
    sys.exit(f"no pin shape for {pin} in {source}")
layer = port.group(1)
x1, y1, x2, y2 = (float(value) for value in port.groups()[1:])

# The added obstruction reaches 0.1 um round the pin on its own layer, clipped to the
# block. That covers the gap the abstract leaves for the pin and stays clear of the
# neighbors, which are 0.288 um apart at the closest.
margin = 0.1
box = (max(x1 - margin, 0), max(y1 - margin, 0), min(x2 + margin, width), min(y2 + margin, height))
obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.S | re.M)
layer_line = re.search(r"^    LAYER " + re.escape(layer) + r" ;\n", obstruction.group(1), re.M)
if not layer_line:
    sys.exit(f"no {layer} obstruction in {source}")
at = obstruction.start(1) + layer_line.end()
rect = "      RECT {:.3f} {:.3f} {:.3f} {:.3f} ;\n".format(*box)
open(target, "w").write(text[:at] + rect + text[at:])
print(f"enclose pin: {pin} on {layer} under an obstruction at {rect.strip()}")
