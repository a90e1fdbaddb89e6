import argparse
import re
import sys

JUDGED = {"setup_rising", "hold_rising", "rising_edge"}
DELAY_TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}


def arcs(path):
    # (pin, related pin, timing type, table) -> values, read group by group
    found = {}
    pin = related = kind = None
    stack = []
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"liberty compare: cannot read {path}: {error}")
    for line in text.splitlines():
        line = line.strip()
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            name, argument = group.groups()
            stack.append(name)
            if name == "pin":
                pin = argument
            elif name == "timing":
                related = kind = None
            continue
        if line.startswith("}"):
            if stack:
                stack.pop()
            continue
        attribute = re.match(r'(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;', line)
        if attribute:
            if attribute.group(1) == "related_pin":
                related = attribute.group(2)
            else:
                kind = attribute.group(2)
            continue
        values = re.match(r'values\s*\(\s*"([^)]*)"\s*\)', line)
        if values and pin and kind and stack:
            numbers = [float(value) for value in values.group(1).replace('"', "").split(",")]
            found[(pin, related, kind, stack[-1])] = numbers
    if not found:
        sys.exit(f"liberty compare: no timing arcs in {path}")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, default=2.0)
parser.add_argument("--table")
parser.add_argument("runs", nargs="+", help="CORNER:BEFORE.lib:AFTER.lib")
arguments = parser.parse_args()

failures = 0
rows = []
for run in arguments.runs:
    corner, before_path, after_path = run.split(":")
    before = arcs(before_path)
    after = arcs(after_path)
    worst = {}
    for key in sorted(set(before) | set(after)):
        pin, related, kind, table = key
        if key not in before or key not in after:
            print(f"FAIL {corner} {pin} {kind} {table}: only in {'the second' if key in after else 'the first'} view")
            failures += 1
            continue
        if len(before[key]) != len(after[key]):
            print(f"FAIL {corner} {pin} {kind} {table}: tables of different size")
            failures += 1
            continue
        delta = max(abs(a - b) for a, b in zip(before[key], after[key]))
        arc = (pin, kind)
        if kind in JUDGED and table in DELAY_TABLES:
            worst[arc] = max(worst.get(arc, 0.0), delta)
    for (pin, kind), delta in sorted(worst.items()):
        rows.append((corner, pin, kind, delta))
        if delta > arguments.limit:
            print(f"FAIL {corner} {pin} {kind}: moved {delta:.3f} ps (at most {arguments.limit} ps)")
            failures += 1
    largest = max(worst.items(), key=lambda item: item[1])
    print(f"liberty compare: {corner}, {len(worst)} port arcs, largest move {largest[1]:.3f} ps on {largest[0][0]} {largest[0][1]}")

if arguments.table:
    with open(arguments.table, "w") as table:
        table.write("corner\tport\tarc\tmove_ps\n")
        for corner, pin, kind, delta in rows:
            table.write(f"{corner}\t{pin}\t{kind}\t{delta:.3f}\n")

if failures:
    print(f"LIBERTY COMPARE FAIL: {failures} arcs")
    sys.exit(1)
print(f"LIBERTY COMPARE PASS: every port arc within {arguments.limit} ps")
