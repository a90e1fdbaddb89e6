import re
import sys

# Writes a copy of a netlist in which the first two flops of one module swap their D nets.
netlist, module, output = sys.argv[1:4]
text = open(netlist).read()
start = text.index(f"module \\{module} ")
end = text.index("endmodule", start)
body = text[start:end]
flops = list(re.finditer(r"DFFHQNx1_ASAP7_75t_[LRS]+\s+\S+\s*\(\s*\.CLK\([^()]*\),\s*\.D\(([^()]*?)\s*\)", body))
if len(flops) < 2:
    sys.exit(f"fewer than two flops in {module}")
first, second = flops[0], flops[1]
swapped = (body[:first.start(1)] + second.group(1) + body[first.end(1):second.start(1)]
           + first.group(1) + body[second.end(1):])
open(output, "w").write(text[:start] + swapped + text[end:])
print(f"swapped D of the first two flops in {module}: {first.group(1)} and {second.group(1)}")
