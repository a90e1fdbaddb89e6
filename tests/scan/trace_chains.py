import re
import sys
from collections import defaultdict

CHAINS = 8
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)


def name(text):
    return text.lstrip("\\").strip()


def fail(message):
    print(f"trace chains: error, {message}")
    sys.exit(1)


# NETLIST
netlist_file, chain_file, lengths_file = sys.argv[1:4]
text = open(netlist_file).read()

cells = {}
pins = {}
loads = defaultdict(list)
for cell, instance, body in INSTANCE.findall(text):
    if cell == "module":
        continue
    instance = name(instance)
    cells[instance] = cell
    pins[instance] = {pin: name(net) for pin, net in PIN.findall(body)}
    for pin, net in pins[instance].items():
        if pin not in OUTPUT_PINS:
            loads[net].append((instance, pin))

aliases = defaultdict(list)
for target, source in ASSIGN.findall(text):
    aliases[name(source)].append(name(target))

# The spare flops of flow/spares.tcl are in no chain by plan.
SPARE = re.compile(r"^spare_\d+_\d+_")
spare_flops = {instance for instance, cell in cells.items() if cell.startswith("SDFH") and SPARE.match(instance)}
scan_flops = {instance for instance, cell in cells.items() if cell.startswith("SDFH")} - spare_flops
if not scan_flops:
    fail(f"no scan flops in {netlist_file}")


# Scan inputs and scan ports reached from a net through buffers and inverters.
def ends(net, inversions, seen):
    found = []
    for alias in aliases.get(net, []):
        if alias.startswith("scan_out["):
            found.append(("port", alias, inversions))
        found += ends(alias, inversions, seen)
    for instance, pin in loads.get(net, []):
        cell = cells[instance]
        if cell.startswith("SDFH") and pin == "SI":
            found.append(("flop", instance, inversions))
        elif re.match(r"(BUF|HB|INV)", cell) and pin == "A" and instance not in seen:
            seen.add(instance)
            output = pins[instance].get("Y")
            if output is None:
                continue
            if output.startswith("scan_out["):
                found.append(("port", output, inversions + cell.startswith("INV")))
            found += ends(output, inversions + cell.startswith("INV"), seen)
    return found


# CHAINS IN THE NETLIST
traced = {}
chained = set()
for chain in range(CHAINS):
    net = f"scan_in[{chain}]"
    order = []
    inversions = 0
    while True:
        reached = ends(net, inversions, set())
        if len(reached) != 1:
            after = order[-1] if order else net
            fail(f"chain {chain} {'forks' if reached else 'stops'} after {after} ({len(reached)} scan loads)")
        kind, where, inversions = reached[0]
        if kind == "port":
            if where != f"scan_out[{chain}]":
                fail(f"chain {chain} ends on {where}")
            break
        if where in chained:
            fail(f"chain {chain} meets {where} a second time")
        chained.add(where)
        order.append(where)
        inversions += 1
        net = pins[where].get("QN")
        if net is None:
            fail(f"{where} has no QN net")
    traced[chain] = (order, inversions % 2)

left_out = scan_flops - chained
if left_out:
    fail(f"{len(left_out)} scan flops in no chain, such as {sorted(left_out)[:3]}")

# AGAINST THE CHAIN FILE
listed = defaultdict(list)
for line in open(chain_file):
    if line.startswith("#") or not line.strip():
        continue
    chain, position, instance, _, _, _, inversion = line.split()
    listed[int(chain)].append((int(position), instance, int(inversion)))

for chain in range(CHAINS):
    order, parity = traced[chain]
    rows = sorted(listed[chain])
    if [row[1] for row in rows] != order:
        mismatch = next((index for index, (row, flop) in enumerate(zip(rows, order)) if row[1] != flop), min(len(rows), len(order)))
        fail(f"chain {chain} has {len(order)} flops in the netlist and {len(rows)} in {chain_file}, first difference at position {mismatch}")
    if any(row[2] != row[0] % 2 for row in rows):
        fail(f"chain {chain} has an inversion column that is not the position parity")

with open(lengths_file, "w") as lengths:
    for chain in range(CHAINS):
        order, parity = traced[chain]
        lengths.write(f"+length{chain}={len(order)} +inverted{chain}={parity}\n")
        print(f"chain {chain}: {len(order)} flops, scan_out inverted {parity}")
print(f"trace chains: {len(chained)} of {len(scan_flops)} scan flops in {CHAINS} chains, all as listed in {chain_file}; {len(spare_flops)} spare flops in none by plan")
