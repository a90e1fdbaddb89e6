import re
import sys

source, command, side, objects, delta, target = sys.argv[1:7]
text = open(source).read()

pattern = re.compile(r"^(" + re.escape(command) + r" -clock \S+ -" + re.escape(side) + r" )(-?\d+\.\d+)( "
                     + re.escape(objects) + r")$", re.M)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"{len(found)} lines '{command} -clock CLOCK -{side} NUMBER {objects}' in {source}, expected one")
moved = f"{float(found[0][1]) + float(delta):.6f}"
text = pattern.sub(lambda match: match.group(1) + moved + match.group(3), text)
open(target, "w").write(text)
print(f"{command} -{side} {objects}: {found[0][1]} moved to {moved} in {target}")
