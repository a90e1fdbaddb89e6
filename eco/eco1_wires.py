import re
import sys

# The routing of the named nets in a DEF, one command a line for eco/eco1_splice.tcl.

source, names_path, target = sys.argv[1:4]
text = open(source).read()
names = set(open(names_path).read().split())
body = text[text.index("\nNETS "):text.index("END NETS")]
out = []
for entry in re.split(r"\n(?=\s*- )", body)[1:]:
    name = entry.split()[1]
    if name not in names:
        continue
    if "+ ROUTED" not in entry:
        sys.exit(f"eco1 wires: {name} has no routing")
    routing = entry[entry.index("+ ROUTED") + len("+ ROUTED"):]
    routing = routing.rsplit(";", 1)[0]
    out.append(f"net {name}")
    for statement in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        out.append(f"path {tokens[0]}")
        last = [None, None]
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = [x, y]
                out.append(f"point {x} {y}" + (f" {values[2]}" if len(values) > 2 else ""))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                out.append("rect " + " ".join(tokens[index + 2:close]))
                index = close + 1
            elif token in ("MASK", "TAPER", "TAPERRULE", "VIRTUAL", "STYLE"):
                sys.exit(f"eco1 wires: {token} in {name} is not handled")
            else:
                out.append(f"via {token}")
                index += 1
    out.append("end")
open(target, "w").write("\n".join(out) + "\n")
print(f"eco1 wires: {sum(1 for line in out if line.startswith('net '))} nets")
