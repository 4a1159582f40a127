#!/usr/bin/env python3
"""Summary of a stage's worst setup paths (flow/lib/report.tcl's
STAGE_setup.rpt, 20 endpoints at SS): each path's slack, start and end,
and the paths grouped by the unit of their endpoint.

    scripts/path_summary.py build/cma_lane/reports/3_place_setup.rpt
"""
import re
import sys
from collections import OrderedDict


def unit(name, kind):
    """The unit of a path's start or end: the port at the level's edge,
    the instance's first name component, a partition for a pin of it, or
    "level" for the level's own registers."""
    if "port" in kind:
        return "port " + re.sub(r"\[\d+\]$", "[*]", name)
    if "." in name:
        return name.split(".")[0]
    if "/" in name:
        return name.split("/")[0]
    # a register of the level's own, or a partition or latch by its name
    return "level" if name.endswith("_reg") else name


def paths(text):
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = re.match(r"(\S+)\s*\(([^)]*)\)", block)
        end = re.search(r"Endpoint: (\S+)\s*\(([^)]*)\)", block)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not start or not end or not slack:
            raise SystemExit(f"path_summary: a path without start, end or slack: {block.split()[0]}")
        found.append((float(slack.group(1)), start.group(1), start.group(2), end.group(1), end.group(2)))
    return found


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    with open(sys.argv[1]) as report:
        found = paths(report.read())
    if not found:
        raise SystemExit(f"path_summary: no path in {sys.argv[1]}")
    print(f"{len(found)} worst setup endpoints at SS in {sys.argv[1]}")
    for slack, start, _, end, _ in found:
        print(f"  {slack:+7.1f} ps  {start}  ->  {end}")
    groups = OrderedDict()
    for slack, start, start_kind, end, end_kind in found:
        key = (unit(start, start_kind), unit(end, end_kind))
        groups.setdefault(key, []).append(slack)
    print("by unit (start -> end): paths, worst, best")
    for (start, end), slacks in groups.items():
        print(f"  {start} -> {end}: {len(slacks)}, {min(slacks):+.1f} to {max(slacks):+.1f} ps")


if __name__ == "__main__":
    main()
