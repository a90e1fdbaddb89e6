import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tolerance", type=float, default=5.0)
parser.add_argument("--table", help="file for the per-port table")
parser.add_argument("runs", nargs="+", help="CORNER:CHECK:FLAT_TSV:ABSTRACT_TSV")
arguments = parser.parse_args()


def read(path):
    slacks, lef = {}, []
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "lef":
                lef.append(fields[1])
            elif len(fields) == 3 and re.fullmatch(r"none|-?\d+(\.\d+)?", fields[2]):
                slacks[fields[0]] = (fields[1], None if fields[2] == "none" else float(fields[2]))
            else:
                sys.exit(f"harness: unparsed line in {path}: {line.rstrip()}")
    if not slacks:
        sys.exit(f"harness: no port slacks in {path}")
    return slacks, lef


def group(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


failures = []
table = ["corner check port                flat_ps   abstract_ps  difference_ps"]
summary = []
for run in arguments.runs:
    corner, check, flat_path, abstract_path = run.split(":")
    flat, _ = read(flat_path)
    abstract, lef = read(abstract_path)
    failures += [f"FAIL lef {error}" for error in lef]
    groups = {}
    for port in sorted(set(flat) | set(abstract)):
        flat_slack = flat.get(port, (None, None))[1]
        abstract_slack = abstract.get(port, (None, None))[1]
        if port not in flat or port not in abstract:
            failures.append(f"FAIL {port} {check} {corner}: missing from the {'abstract' if port in flat else 'flat'} run")
            continue
        if flat_slack is None and abstract_slack is None:
            table.append(f"{corner:<6} {check:<5} {port:<20} {'none':>9} {'none':>13}")
            groups.setdefault(group(port), []).append(None)
            continue
        if flat_slack is None or abstract_slack is None:
            failures.append(f"FAIL {port} {check} {corner}: flat {flat_slack} ps, abstract {abstract_slack} ps")
            table.append(f"{corner:<6} {check:<5} {port:<20} {str(flat_slack):>9} {str(abstract_slack):>13}")
            continue
        difference = abstract_slack - flat_slack
        table.append(f"{corner:<6} {check:<5} {port:<20} {flat_slack:9.3f} {abstract_slack:13.3f} {difference:14.3f}")
        groups.setdefault(group(port), []).append((flat_slack, abstract_slack, difference))
        if abs(difference) > arguments.tolerance:
            failures.append(f"FAIL {port} {check} {corner}: flat {flat_slack:.3f} ps, abstract {abstract_slack:.3f} ps, "
                            f"difference {difference:+.3f} ps")
    for name, rows in sorted(groups.items()):
        timed = [row for row in rows if row]
        if not timed:
            summary.append(f"{corner:<6} {check:<5} {name:<18} {len(rows):>5}  {'not timed in either run':>44}")
            continue
        worst_flat = min(row[0] for row in timed)
        worst_abstract = min(row[1] for row in timed)
        largest = max((row[2] for row in timed), key=abs)
        summary.append(f"{corner:<6} {check:<5} {name:<18} {len(rows):>5} {worst_flat:12.3f} {worst_abstract:14.3f} {largest:+15.3f}")

if arguments.table:
    open(arguments.table, "w").write("\n".join(table) + "\n")
print("corner check ports              count  worst_flat_ps  worst_abstract_ps  largest_difference_ps")
print("\n".join(summary))
for failure in failures:
    print(failure)
if failures:
    print(f"HANDOFF CHECK FAIL: {len(failures)} items beyond {arguments.tolerance} ps or missing")
    sys.exit(1)
print(f"HANDOFF CHECK PASS: every port within {arguments.tolerance} ps of the flat run")
