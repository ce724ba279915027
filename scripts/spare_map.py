#!/usr/bin/env python3
"""Spare-cell map of a level from its DEF, with what a later stepping's DEF has taken."""

import argparse
import collections
import re
import sys

SPARE = re.compile(r"^spare_([0-9]+)_(tie|gate_[0-9]+|flop_[0-9]+)$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class DefError(Exception):
    pass


def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        try:
            with open(path) as stream:
                macro = pin = None
                for line in stream:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif len(words) >= 2 and words[0] == "PIN" and macro:
                        pin = words[1]
                    elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                        directions[(macro, pin)] = words[1]
        except OSError as error:
            raise DefError(f"cannot read {path}: {error}")
    return directions


# Components and the connections of every net
def read_def(path):
    units = None
    components = {}
    nets = {}
    pins = collections.defaultdict(dict)
    section = None
    try:
        stream = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    with stream:
        net = None
        collecting = False
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "components":
                words = line.split()
                if not words or words[0] != "-":
                    continue
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)", line)
                if not place:
                    raise DefError(f"component statement not understood in {path}: {line.strip()}")
                components[words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
            elif section == "nets":
                if line.startswith("    - "):
                    net = line.split()[1]
                    connections = []
                    collecting = True
                if collecting:
                    head, plus, _ = line.partition(" + ")
                    connections += CONNECTION.findall(head)
                    if plus or line.lstrip().startswith("+"):
                        collecting = False
                if line.rstrip().endswith(";") and net is not None:
                    nets[net] = connections
                    for inst, pin in connections:
                        pins[inst][pin] = net
                    net = None
                    collecting = False
    if units is None or not components or not nets:
        raise DefError(f"{path} has no UNITS, COMPONENTS or NETS")
    return units, components, nets, pins


class Design:
    def __init__(self, path):
        self.path = path
        self.units, self.components, self.nets, self.pins = read_def(path)
        # A later stepping finds each spare by master and place, since an ECO may give a spare
        # flop its register's name.
        self.places = {(master, x, y): name for name, (master, x, y, _) in self.components.items()}


def spare_groups(design):
    groups = collections.defaultdict(lambda: {"tie": None, "cells": []})
    for name, (master, x, y, _) in design.components.items():
        match = SPARE.match(name)
        if not match:
            continue
        group = int(match.group(1))
        if match.group(2) == "tie":
            groups[group]["tie"] = name
        else:
            groups[group]["cells"].append(name)
    if not groups:
        raise DefError(f"{design.path} holds no spare cell (spare_<group>_gate_<n>, _flop_<n>, _tie)")
    for group, members in groups.items():
        if members["tie"] is None:
            raise DefError(f"spare group {group} has no tie cell")
        members["cells"].sort(key=lambda name: (name.split("_")[2], int(name.split("_")[3])))
    return dict(sorted(groups.items()))


def loads_of(design, net, directions, driver):
    found = []
    for inst, pin in design.nets.get(net, []):
        if (inst, pin) == driver:
            continue
        master = design.components[inst][0] if inst in design.components else None
        if inst == "PIN" or directions.get((master, pin)) != "OUTPUT":
            found.append((inst, pin))
    return found


# State of one spare cell in a stepping: free or used, with the nets it drives and what its
# inputs take. A gate is used once an input leaves the tie net or its output drives a pin, and a
# flop once its data input leaves the tie net or its output feeds more than scan inputs (directly
# or through the buffers and inverter pairs that repair puts into a scan chain).
def cell_state(design, name, master, tie_net, directions):
    lef_pins = {pin: direction for (cell, pin), direction in directions.items() if cell == master}
    if not lef_pins:
        raise DefError(f"no LEF gives the pins of {master}")
    pins = design.pins.get(name, {})
    flop = master.startswith("SDF")
    data_pins = ["D"] if flop else [pin for pin, direction in lef_pins.items() if direction == "INPUT"]
    reading = [f"{pin} from {pins.get(pin, 'nothing')}" for pin in sorted(data_pins) if pins.get(pin) != tie_net]
    driven = []
    for pin in sorted(pin for pin, direction in lef_pins.items() if direction == "OUTPUT"):
        net = pins.get(pin)
        if net is None:
            continue
        loads = loads_of(design, net, directions, (name, pin))
        if flop:
            loads = [load for load in loads if not scan_load(design, load, directions)]
        if loads:
            driven.append(net)
    return bool(reading or driven), driven, reading


# A scan input, a scan output port, or a buffer or inverter that feeds only those
def scan_load(design, load, directions, depth=0):
    inst, pin = load
    if pin == "SI" or (inst == "PIN" and pin.startswith("scan_out")):
        return True
    if inst not in design.components or not design.components[inst][0].startswith(("BUF", "INV")) or depth > 100:
        return False
    net = design.pins.get(inst, {}).get("Y")
    loads = loads_of(design, net, directions, (inst, "Y")) if net else []
    return bool(loads) and all(scan_load(design, other, directions, depth + 1) for other in loads)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the stepping that placed the spares")
    parser.add_argument("--later", help="DEF of a later metal stepping of the same placement")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        directions = pin_directions(arguments.lef)
        first = Design(arguments.def_file)
        groups = spare_groups(first)
        later = Design(arguments.later) if arguments.later else first
        lines, totals = spare_table(arguments, first, later, groups, directions)
    except DefError as error:
        print(f"spare map {arguments.level}: FAIL: {error}")
        return 1

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"spare map {arguments.level}: {totals['groups']} groups, {totals['cells']} cells, {totals['used']} used, "
          f"{totals['cells'] - totals['used']} left, into {arguments.out}")
    return 0


def spare_table(arguments, first, later, groups, directions):
    units = first.units
    stepping = arguments.later or arguments.def_file
    rows = []
    summary = []
    left = collections.Counter()
    totals = {"groups": len(groups), "cells": 0, "used": 0}
    for group, members in groups.items():
        tie = members["tie"]
        tie_master, tie_x, tie_y, _ = first.components[tie]
        tie_net = first.pins.get(tie, {}).get("L") or next(iter(first.pins.get(tie, {}).values()), None)
        if tie_net is None:
            raise DefError(f"the tie cell {tie} drives no net")
        later_tie = later.places.get((tie_master, tie_x, tie_y))
        if later_tie is None:
            raise DefError(f"the tie cell {tie} is not in {stepping} at its place")
        later_tie_net = later.pins.get(later_tie, {}).get("L")
        used_here = 0
        masters = collections.Counter()
        for name in members["cells"]:
            master, x, y, _ = first.components[name]
            masters[master.replace("_ASAP7_75t_R", "")] += 1
            now = later.places.get((master, x, y))
            if now is None:
                raise DefError(f"spare {name} ({master}) is not in {stepping} at its place: placement must stay frozen")
            used, driven, reading = cell_state(later, now, master, later_tie_net, directions)
            totals["cells"] += 1
            if used:
                used_here += 1
            else:
                left[master] += 1
            note = ", ".join(driven + reading)
            if now != name:
                note = f"now {now}" + (f"; {note}" if note else "")
            rows.append((name, master, group, x / units, y / units, "used" if used else "free", note))
        totals["used"] += used_here
        summary.append((group, tie_x / units, tie_y / units, tie_net, len(members["cells"]), used_here,
                        " ".join(f"{count} {master}" for master, count in sorted(masters.items()))))

    lines = [
        f"Spare cells of {arguments.level}",
        "=" * len(f"Spare cells of {arguments.level}"),
        "",
        f"Written by scripts/spare_map.py from {arguments.def_file}"
        + (f", with their use read from {arguments.later}." if arguments.later else "."),
        "A gate is used once an input leaves its group's tie-low net or its output drives a pin, and a",
        "scan flop once its data input leaves the tie net or its output feeds more than scan inputs.",
        "Locations are lower-left corners in um.",
        "",
        f"{totals['groups']} groups hold {totals['cells']} spare cells, of which {totals['used']} are used and "
        f"{totals['cells'] - totals['used']} are left.",
        "",
    ]
    lines += rst_table(["group", "x um", "y um", "tie net", "cells", "used", "masters"],
                       [(str(group), f"{x:.3f}", f"{y:.3f}", net, str(cells), str(used), masters)
                        for group, x, y, net, cells, used, masters in summary])
    lines += ["", "Cells left by master", "--------------------", ""]
    lines += rst_table(["master", "left"], [(master, str(count)) for master, count in sorted(left.items())])
    lines += ["", "Cells", "-----", ""]
    lines += rst_table(["cell", "master", "group", "x um", "y um", "state", "drives or takes"],
                       [(name, master, str(group), f"{x:.3f}", f"{y:.3f}", state, note)
                        for name, master, group, x, y, state, note in rows])
    return lines, totals


def rst_table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        text.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text


if __name__ == "__main__":
    sys.exit(main())
