#!/usr/bin/env python3
"""Runtime and peak memory of every flow stage of every level, as an RST table.

Reads build/LEVEL/logs/STAGE.time, which the Makefile writes with
/usr/bin/time -f '%e s %M kB' for each stage it runs. A level without
logs, or a time file whose last line does not read that way, stops the
script with an error.

    python3 scripts/stage_times.py [BUILD_DIR] > table.rst
"""

import re
import sys
from pathlib import Path

LEVELS = ["cma_lane", "cma_update", "cma_top"]
# The flow's stages in their order; the views are named after the level.
STAGES = ["1_synth", "2_floorplan", "3_1_place_gp", "3_place", "4_cts", "5_1_grt",
          "5_2_route", "5_3_eco", "5_4_eco", "6_final", "6_final_gds"]
VIEWS = ["", "_ss", "_ff", "_tt"]


def read_time(path):
    lines = path.read_text().strip().splitlines()
    if not lines:
        sys.exit(f"stage_times: {path} is empty")
    match = re.fullmatch(r"([0-9.]+) s ([0-9]+) kB", lines[-1].strip())
    if not match:
        sys.exit(f"stage_times: {path}: cannot read '{lines[-1]}'")
    return float(match.group(1)), int(match.group(2)) / 1024 / 1024


def main():
    build = Path(sys.argv[1] if len(sys.argv) > 1 else "build")
    rows = []
    for level in LEVELS:
        logs = build / level / "logs"
        if not logs.is_dir():
            sys.exit(f"stage_times: {logs} is missing")
        names = STAGES + [level + view for view in VIEWS]
        found = [name for name in names if (logs / f"{name}.time").exists()]
        if "6_final" not in found:
            sys.exit(f"stage_times: {level} has no final stage in {logs}")
        total = 0.0
        for name in found:
            seconds, gigabytes = read_time(logs / f"{name}.time")
            total += seconds
            rows.append((level, name, f"{seconds:,.0f}", f"{gigabytes:.1f}"))
        rows.append((level, "all stages", f"{total:,.0f}", ""))
    heads = ("Level", "Stage", "Time (s)", "Peak (GB)")
    widths = [max(len(r[i]) for r in rows + [heads]) for i in range(4)]
    rule = " ".join("=" * w for w in widths)
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(heads, widths)))
    print(rule)
    for row in rows:
        print(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
