import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tolerance", type=float, default=0.01, help="ps")
parser.add_argument("runs", nargs="+", help="MODE_CORNER[_LABEL]:SIGNOFF_TSV:PLAIN_TSV")
arguments = parser.parse_args()

CHECKS = ("setup", "hold")


def read(path, problems):
    """{(port, check): (direction, slack or None)}, empty with a problem where it cannot be read."""
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return {}
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in CHECKS or not re.fullmatch(r"none|-?\d+\.\d+", fields[3]):
            problems.append(f"unparsed line in {path}: {line}")
            return {}
        port, direction, check, slack = fields
        slacks[(port, check)] = (direction, None if slack == "none" else float(slack))
    if not slacks:
        problems.append(f"no port slacks in {path}")
    return slacks


failures = []
summary = []
for run in arguments.runs:
    try:
        name, signoff_path, plain_path = run.split(":")
        mode, corner, *label = name.split("_")
    except ValueError:
        sys.exit(f"handoff sdc check: run {run} is not MODE_CORNER[_LABEL]:SIGNOFF_TSV:PLAIN_TSV")
    corner = " ".join([corner, *label])
    problems = []
    signoff = read(signoff_path, problems)
    plain = read(plain_path, problems)
    failures += [f"FAIL {mode} {corner}: {problem}" for problem in problems]
    if problems:
        continue
    largest = {check: 0.0 for check in CHECKS}
    timed = {check: 0 for check in CHECKS}
    untimed = {check: 0 for check in CHECKS}
    for port, check in sorted(set(signoff) | set(plain), key=lambda key: (CHECKS.index(key[1]), key[0])):
        label = f"{mode} {corner} {check} {port}"
        if (port, check) not in signoff or (port, check) not in plain:
            side = "plain view" if (port, check) in signoff else "sign-off SDC"
            failures.append(f"FAIL {label}: missing from the {side} run")
            print(f"port {label}: missing from the {side} run")
            continue
        (signoff_direction, signoff_slack), (plain_direction, plain_slack) = signoff[(port, check)], plain[(port, check)]
        if signoff_direction != plain_direction:
            failures.append(f"FAIL {label}: {signoff_direction} with the sign-off SDC, {plain_direction} with the plain view")
            print(f"port {label}: {signoff_direction} with the sign-off SDC, {plain_direction} with the plain view")
            continue
        if signoff_slack is None and plain_slack is None:
            untimed[check] += 1
            print(f"port {label} {signoff_direction}: untimed with both")
            continue
        if signoff_slack is None or plain_slack is None:
            failures.append(f"FAIL {label}: sign-off {signoff_slack} ps, plain {plain_slack} ps")
            print(f"port {label} {signoff_direction}: sign-off {signoff_slack} ps, plain {plain_slack} ps")
            continue
        delta = plain_slack - signoff_slack
        timed[check] += 1
        largest[check] = max(largest[check], abs(delta))
        print(f"port {label} {signoff_direction}: sign-off {signoff_slack:.6f} ps, plain {plain_slack:.6f} ps, "
              f"delta {delta:+.6f} ps")
        if abs(delta) > arguments.tolerance:
            failures.append(f"FAIL {label}: sign-off {signoff_slack:.6f} ps, plain {plain_slack:.6f} ps, delta {delta:+.6f} ps")
    for check in CHECKS:
        if not timed[check]:
            failures.append(f"FAIL {mode} {corner} {check}: no port timed")
        summary.append(f"max |delta| {mode} {corner} {check}: {largest[check]:.6f} ps over {timed[check]} timed ports, "
                       f"{untimed[check]} untimed with both")

print("\n".join(summary))
for failure in failures:
    print(failure)
if failures:
    print(f"HANDOFF SDC CHECK FAIL: {len(failures)} failures (beyond {arguments.tolerance} ps, missing or unreadable)")
    sys.exit(1)
print(f"HANDOFF SDC CHECK PASS: every port's slack within {arguments.tolerance} ps of the sign-off SDC's")
