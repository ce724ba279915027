#!/usr/bin/env python3
"""Current of each supply bump, from the static IR analysis's segment currents of the top."""

import argparse
import json
import sys
import tomllib
from collections import defaultdict

# The analysis joins each feed point to the M9 grid nodes next to it, at most one node step
# (0.8 um) away.
NODE_REACH = 0.85
SUPPLY_V = 0.7
# the bumps' currents must add up to the supply current of the sign-off power within this share
BALANCE = 0.02


def read_bumps(path, net):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"][net]
    columns = defaultdict(list)
    for layer, x, y in sources:
        if layer != "M9":
            raise SystemExit(f"bump_current: feed point {x} {y} of {net} is on {layer}, not M9")
        columns[round(x, 3)].append(y)
    bumps = []
    points = []
    for x, ys in columns.items():
        ys.sort()
        groups = [[ys[0]]]
        for y in ys[1:]:
            if y - groups[-1][-1] > 13.0:
                groups.append([])
            groups[-1].append(y)
        for group in groups:
            points += [(len(bumps), (x, y)) for y in group]
            bumps.append((x, sum(group) / len(group)))
    return bumps, points


def bump_currents(csv_path, bumps, points):
    # A feed node holds the highest potential of its net around it, so every segment that leaves
    # it carries current away, and their sum is the current that the feed point injects.
    currents = [0.0] * len(bumps)
    rows = 0
    with open(csv_path) as handle:
        header = handle.readline().strip().split(",")
        if header[-1] != "Current" or len(header) != 7:
            raise SystemExit(f"bump_current: unexpected header in {csv_path}: {header}")
        for line in handle:
            fields = line.strip().split(",")
            if len(fields) != 7:
                raise SystemExit(f"bump_current: unparsed line in {csv_path}: {line.strip()}")
            rows += 1
            layer0, x0, y0, layer1, x1, y1, current = fields
            if layer0 != "M9" and layer1 != "M9":
                continue
            x0, y0, x1, y1, current = float(x0), float(y0), float(x1), float(y1), abs(float(current))
            for index, (px, py) in points:
                inside0 = layer0 == "M9" and abs(x0 - px) <= NODE_REACH and abs(y0 - py) <= NODE_REACH
                inside1 = layer1 == "M9" and abs(x1 - px) <= NODE_REACH and abs(y1 - py) <= NODE_REACH
                if inside0 != inside1:
                    currents[index] += current
    if rows == 0:
        raise SystemExit(f"bump_current: no segment in {csv_path}")
    return currents


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the top's sign-off output folder")
    parser.add_argument("--sources", required=True, help="the feed points that the run included")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    with open(f"{arguments.run}/report.json") as handle:
        figures = json.load(handle)["figures"]
    if "power_mw" not in figures:
        raise SystemExit("bump_current: the run's report has no power_mw")
    supply_ma = figures["power_mw"] / SUPPLY_V
    lines = [f"power {figures['power_mw']:.1f} mW, supply current {supply_ma:.1f} mA at {SUPPLY_V} V"]
    faults = []
    for net in ("VDD", "VSS"):
        bumps, points = read_bumps(arguments.sources, net)
        currents = [1000.0 * current for current in bump_currents(f"{arguments.run}/ir/{net}.current.csv", bumps, points)]
        total = sum(currents)
        highest = max(range(len(bumps)), key=lambda index: currents[index])
        lowest = min(range(len(bumps)), key=lambda index: currents[index])
        lines.append(f"{net}: {len(bumps)} bumps, {total:.1f} mA in all, mean {total / len(bumps):.2f} mA, "
                     f"highest {currents[highest]:.2f} mA at ({bumps[highest][0]:.1f}, {bumps[highest][1]:.1f}), "
                     f"lowest {currents[lowest]:.2f} mA at ({bumps[lowest][0]:.1f}, {bumps[lowest][1]:.1f})")
        if abs(total - supply_ma) > BALANCE * supply_ma:
            faults.append(f"{net}: the bumps carry {total:.1f} mA, the supply current is {supply_ma:.1f} mA")
    lines += [f"FAULT {fault}" for fault in faults]
    lines.append("bump currents FAIL" if faults else "bump currents PASS")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
