import sys


def nets(path):
    # net name -> (connections, wiring) from the NETS section of a DEF
    found = {}
    inside = False
    name = None
    connections = []
    wiring = []
    with open(path) as def_file:
        for line in def_file:
            line = line.strip()
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("- "):
                name = line.split()[1]
                connections = []
                wiring = []
            target = wiring if line.startswith(("+ ROUTED", "NEW", "+ FIXED")) or wiring else connections
            target.append(line)
            if line.endswith(";"):
                found[name] = (" ".join(connections), " ".join(wiring))
    if not found:
        sys.exit(f"route diff: no nets in {path}")
    return found


before = nets(sys.argv[1])
after = nets(sys.argv[2])
common = set(before) & set(after)
kept = [name for name in common if before[name][0] == after[name][0]]
moved = [name for name in kept if before[name][1] != after[name][1]]
print(f"route diff: {len(before)} nets before, {len(after)} after, {len(set(after) - set(before))} new, "
      f"{len(set(before) - set(after))} gone, {len(common) - len(kept)} with changed pins")
print(f"route diff: {len(kept)} nets with the same pins, {len(moved)} of them routed differently, "
      f"{len(kept) - len(moved)} with the same wires")
