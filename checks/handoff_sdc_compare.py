#!/usr/bin/env python3
# Hand-off port slack against the project's

import argparse
import re
import sys

LIMIT_PS = 1.0


def read_slacks(path):
    ports = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in ("input", "output", "bidirect", "tristate"):
                raise ValueError(f"{path} line {number}: unparsed line {line.rstrip()!r}")
            port, direction, setup, hold = fields
            values = []
            for text in (setup, hold):
                if text == "none":
                    values.append(None)
                elif re.fullmatch(r"-?\d+\.\d+", text):
                    values.append(float(text))
                else:
                    raise ValueError(f"{path} line {number}: unparsed slack {text!r}")
            ports[port] = (direction, values)
    if not ports:
        raise ValueError(f"{path} lists no port")
    return ports


def show(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("project")
    parser.add_argument("handoff")
    args = parser.parse_args()

    try:
        project = read_slacks(args.project)
        handoff = read_slacks(args.handoff)
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        return 1

    # Match every port of either run
    faults = []
    for port in sorted(set(project) - set(handoff)):
        faults.append(f"{port} is missing from the hand-off run")
    for port in sorted(set(handoff) - set(project)):
        faults.append(f"{port} is missing from the project run")

    # Collect each bus and each check
    groups = {}
    for port in sorted(set(project) & set(handoff)):
        direction, project_slacks = project[port]
        if handoff[port][0] != direction:
            faults.append(f"{port} is {direction} in the project run and {handoff[port][0]} in the hand-off run")
        name = re.sub(r"\[\d+\]$", "", port)
        for index, check in enumerate(("setup", "hold")):
            before = project_slacks[index]
            after = handoff[port][1][index]
            group = groups.setdefault((name, check), {"direction": direction, "ports": 0, "project": None,
                                                      "handoff": None, "difference": None})
            group["ports"] += 1
            if (before is None) != (after is None):
                faults.append(f"{port} {check}: {show(before)} ps with the project SDC, {show(after)} ps with the hand-off SDC")
                continue
            if before is None:
                continue
            group["project"] = before if group["project"] is None else min(group["project"], before)
            group["handoff"] = after if group["handoff"] is None else min(group["handoff"], after)
            difference = abs(after - before)
            group["difference"] = max(group["difference"] or 0.0, difference)
            if difference > LIMIT_PS:
                faults.append(f"{port} {check}: {before:.3f} ps with the project SDC, {after:.3f} ps with the hand-off SDC")

    # Print the table
    print(f"handoff sdc {args.label}: {len(project)} ports")
    print(f"  {'port group':<16} {'dir':<6} {'check':<5} {'ports':>5} {'project ps':>11} {'hand-off ps':>11} {'difference':>10}")
    for (name, check), group in sorted(groups.items(), key=lambda item: (item[1]["direction"], item[0])):
        print(f"  {name:<16} {group['direction'][:6]:<6} {check:<5} {group['ports']:>5} {show(group['project']):>11} "
              f"{show(group['handoff']):>11} {show(group['difference']):>10}")

    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"FAIL slack: {args.label}, {len(faults)} ports differ by more than {LIMIT_PS} ps or are missing")
        return 1
    largest = max((group["difference"] for group in groups.values() if group["difference"] is not None), default=0.0)
    print(f"PASS slack: {args.label}, every port within {LIMIT_PS} ps (largest difference {largest:.3f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
