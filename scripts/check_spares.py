#!/usr/bin/env python3
"""Spare-cell share of one level and the distance of every flop to its nearest spare group."""

import argparse
import math
import re
import sys
import time
from collections import defaultdict

from layout_files import ReadError, box_of, check_masters, is_block, is_fill, is_tap, read_def, read_lef

# The specification asks for about 1.5%. The window is a fifth of that either way: spares are
# sized from the instances at placement, and the clock tree, timing repair and hold buffers
# that come after dilute the share by up to a fifth, while the least gate count of a group
# raises it where the groups are many and small, as at the top.
SPARE_SHARE = 0.015
SPARE_WINDOW = (0.012, 0.018)
SPARE_REACH = 25.0
FLOP = re.compile(r"^(S?DFF|SDF|ASYNC_DFF)")


def centre(component, macros):
    box = box_of(component, macros)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def spare_figures(components, macros):
    """Spares, counted instances, spare groups, and per flop the distance to the nearest group
    centre (taps, fill and blocks are not instances here)."""
    counted = [name for name, c in components.items()
               if not is_tap(c["master"]) and not is_fill(c["master"]) and not is_block(c["master"], macros)]
    spares = [name for name in counted if name.startswith("spare_")]
    members = defaultdict(list)
    for name in spares:
        match = re.match(r"spare_(\d+)_", name)
        if not match:
            raise ReadError(f"spare {name} names no group")
        members[match.group(1)].append(centre(components[name], macros))
    groups = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
              for points in members.values()]

    grid = defaultdict(list)
    for point in groups:
        grid[(int(point[0] // SPARE_REACH), int(point[1] // SPARE_REACH))].append(point)
    distances = {}
    for name, component in components.items():
        if not FLOP.match(component["master"]) or name.startswith("spare_"):
            continue
        x, y = centre(component, macros)
        cell = (int(x // SPARE_REACH), int(y // SPARE_REACH))
        near = [math.hypot(x - g[0], y - g[1]) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                for g in grid.get((cell[0] + dx, cell[1] + dy), [])]
        if not near:
            # farther than the grid reaches, so measured against every group for the report
            near = [math.hypot(x - g[0], y - g[1]) for g in groups]
        distances[name] = min(near, default=math.inf)
    return spares, counted, groups, distances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    start = time.time()

    lines = [f"level {arguments.level}", f"def {arguments.def_file}"]
    faults = []
    try:
        macros, _ = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        check_masters(design, macros)
        spares, counted, groups, distances = spare_figures(design["components"], macros)
        if not distances:
            raise ReadError("no flops")
        if not counted:
            raise ReadError("no instances")
        share = len(spares) / len(counted)
        low, high = SPARE_WINDOW
        lines.append(f"spares {len(spares)} of {len(counted)} instances ({100 * share:.2f}%) in {len(groups)} groups,"
                     f" window {100 * low:.1f} to {100 * high:.1f}%")
        if not low <= share <= high:
            faults.append(f"spares make {100 * share:.2f}% of the instances, window {100 * low:.1f} to {100 * high:.1f}%")
        far = sorted((distance, name) for name, distance in distances.items() if distance > SPARE_REACH)
        worst = max(distances.values())
        lines.append(f"flops {len(distances)}, farthest from a spare group {worst:.1f} um, limit {SPARE_REACH:.0f} um")
        if far:
            faults.append(f"{len(far)} flops farther than {SPARE_REACH:.0f} um from a spare group,"
                          f" such as {far[-1][1]} ({far[-1][0]:.1f} um)")
    except (OSError, ReadError, ValueError, IndexError) as error:
        faults.append(f"could not check: {error}")

    lines.extend(f"FAIL: {fault}" for fault in faults)
    lines.append(f"run time {time.time() - start:.1f} s")
    lines.append(f"spares {arguments.level}: {'FAIL' if faults else 'PASS'}")
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
