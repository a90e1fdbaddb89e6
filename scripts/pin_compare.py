#!/usr/bin/env python3
"""Pin shapes of a block abstract against an earlier release's.

Usage: pin_compare.py BEFORE.lef AFTER.lef [--moved PIN ...]

Reads every PIN of the MACRO in both LEF files: its direction, use and the layer and
rectangles of each port. Prints a FAIL line for each pin that is missing on one side
or whose shapes, direction or use differ, unless it is named after --moved (a pin that
a report shows must move, listed in the integration notes), and a summary line. Exits 1
on any FAIL, or when either file has no pins.
"""
import re
import sys


def pins(path):
    found = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            name = words[1]
            found[name] = {"direction": None, "use": None, "shapes": []}
        elif name is None:
            continue
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif words[0] == "DIRECTION":
            found[name]["direction"] = words[1]
        elif words[0] == "USE":
            found[name]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = re.findall(r"-?[0-9.]+", line)
            found[name]["shapes"].append((layer, tuple(round(float(n), 4) for n in numbers[:4])))
    for pin in found.values():
        pin["shapes"].sort()
    return found


def main():
    args = sys.argv[1:]
    moved = []
    if "--moved" in args:
        index = args.index("--moved")
        moved = args[index + 1:]
        args = args[:index]
    if len(args) != 2:
        print(__doc__)
        return 2
    before, after = pins(args[0]), pins(args[1])
    if not before or not after:
        print(f"FAIL no pins read from {args[0] if not before else args[1]}")
        return 1
    fails = 0
    same = 0
    for name in sorted(set(before) | set(after)):
        if name not in after:
            problem = "missing in the new abstract"
        elif name not in before:
            problem = "not in the earlier abstract"
        elif before[name] != after[name]:
            problem = f"shapes {before[name]['shapes']} became {after[name]['shapes']}"
            if before[name]["direction"] != after[name]["direction"] or before[name]["use"] != after[name]["use"]:
                problem = f"direction or use {before[name]['direction']}/{before[name]['use']} became " \
                          f"{after[name]['direction']}/{after[name]['use']}"
        else:
            same += 1
            continue
        if name in moved:
            print(f"moved {name}: {problem} (listed)")
            continue
        print(f"FAIL pin {name}: {problem}")
        fails += 1
    print(f"pin compare: {same} of {len(set(before) | set(after))} pins equal, {fails} failed, {len(moved)} listed as moved")
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
