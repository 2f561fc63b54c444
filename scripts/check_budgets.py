#!/usr/bin/env python3
"""Slice input budgets as a requirement on the top.

Reads the minimum input delay of each group of slice inputs from the slice's constraints of a mode and
the earliest arrival that flat timing found at each group of each instance (slice_inputs_by_instance.tsv,
counted from the mean clock arrival at that instance's registers). Prints one line a group with the
earliest arrival over the instances, and fails where any instance's earliest arrival at a group is below
the group's minimum, where a group has no arrival, or where a table or the constraints are missing.
"""
import argparse
import re
import sys


def read_budgets(path):
    text = open(path).read()
    groups = re.search(r"\nset min_input_groups \{(.*?)\n\}", text, re.S)
    delays = re.search(r"\nset min_input_delays \{([^}]*)\}", text)
    if not groups or not delays:
        raise ValueError(f"no minimum input delays in {path}")
    names = re.findall(r"(\w+)\s+\{[^}]*\}", groups.group(1))
    words = delays.group(1).split()
    budgets = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    missing = [name for name in names if name not in budgets]
    if missing:
        raise ValueError(f"groups without a minimum in {path}: {', '.join(missing)}")
    return names, budgets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, help="the slice's constraints of the mode")
    parser.add_argument("--arrivals", required=True, nargs="+", help="slice_inputs_by_instance.tsv files")
    args = parser.parse_args()

    failures = []
    try:
        names, budgets = read_budgets(args.sdc)
    except (OSError, ValueError) as error:
        print(f"BUDGET FAIL: {error}")
        return 1

    earliest = {}
    below = {}
    for path in args.arrivals:
        try:
            rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
        except OSError as error:
            failures.append(f"no table: {error}")
            continue
        if not rows:
            failures.append(f"empty table {path}")
        for row in rows:
            if len(row) != 6:
                failures.append(f"bad row in {path}: {row}")
                continue
            mode, corner, instance, group, offset, pin = row
            if group not in budgets:
                failures.append(f"group {group} of {path} has no minimum in {args.sdc}")
                continue
            if offset == "none":
                failures.append(f"{mode} {corner}: no arrival at {group} of {instance}")
                continue
            value = float(offset)
            if group not in earliest or value < earliest[group][0]:
                earliest[group] = (value, f"{mode} {corner} {pin}")
            if value < budgets[group]:
                below.setdefault(group, []).append((value, f"{mode} {corner} {pin}"))

    print(f"{'group':<10} {'minimum':>8} {'earliest':>9}  at")
    for name in names:
        if name not in earliest:
            failures.append(f"no arrival at group {name}")
            continue
        value, where = earliest[name]
        print(f"{name:<10} {budgets[name]:>8.1f} {value:>9.1f}  {where}")
    for name in names:
        if name in below:
            instances = sorted({where.split()[2].split("/")[0] for _, where in below[name]})
            value, where = min(below[name])
            failures.append(f"{name}: {len(below[name])} instance runs below {budgets[name]:g} ps, "
                            f"the earliest {value:.1f} ps ({where}), in {', '.join(instances)}")
    for failure in failures:
        print(f"BUDGET FAIL: {failure}")
    if not failures:
        print("BUDGET PASS: every instance's earliest arrival at each group is at or above its minimum")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
