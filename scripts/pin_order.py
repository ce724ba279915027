#!/usr/bin/env python3
"""Pin order of a level from the PINS section of its DEF."""

import argparse
import re
import sys

# orientation of a placed pin as a map of its shape's corner (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGES = ["south", "west", "north", "east"]
# keywords of a pin that carry nothing for the order, with how many words follow them
SKIPPED = {"SPECIAL": 0, "USE": 1, "MASK": 1, "SPACING": 1, "DESIGNRULEWIDTH": 1, "NETEXPR": 1,
           "SUPPLYSENSITIVITY": 1, "GROUNDSENSITIVITY": 1, "ANTENNAPINPARTIALMETALAREA": 1,
           "ANTENNAPINPARTIALMETALSIDEAREA": 1, "ANTENNAPINPARTIALCUTAREA": 1, "ANTENNAPINDIFFAREA": 1,
           "ANTENNAMODEL": 1, "ANTENNAPINGATEAREA": 1, "ANTENNAPINMAXAREACAR": 1,
           "ANTENNAPINMAXSIDEAREACAR": 1, "ANTENNAPINMAXCUTCAR": 1}


class DefError(Exception):
    pass


def read_pins(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS ([0-9]+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) ;", text, re.M)
    section = re.search(r"^PINS ([0-9]+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise DefError(f"{path} has no UNITS, rectangular DIEAREA or PINS section")
    scale = float(units.group(1))
    box = [int(value) for value in die.groups()]
    pins = [parse_pin(statement, path) for statement in section.group(2).split(";") if statement.strip()]
    if len(pins) != int(section.group(1)):
        raise DefError(f"{path} declares {section.group(1)} pins and lists {len(pins)}")
    return scale, box, pins


def parse_pin(statement, path):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"pin statement not understood in {path}: {statement.strip()[:80]}")
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": [], "place": None}
    ports = [[]]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
            continue
        if word == "NET":
            index += 2
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
            index += 2
        elif word == "USE":
            pin["use"] = words[index + 1]
            index += 2
        elif word == "PORT":
            if ports[-1] or pin["place"]:
                ports.append([])
            index += 1
        elif word in ("LAYER", "POLYGON"):
            layer = words[index + 1]
            index += 2
            while words[index] in SKIPPED:
                index += 1 + SKIPPED[words[index]]
            points = []
            while index < len(words) and words[index] == "(":
                points.append((int(words[index + 1]), int(words[index + 2])))
                index += 4
            if len(points) < 2:
                raise DefError(f"pin {pin['name']}: shape on {layer} not understood in {path}")
            ports[-1].append((layer, points))
        elif word == "VIA":
            index += 6
        elif word in ("PLACED", "FIXED", "COVER"):
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            if place[2] not in ORIENTATIONS:
                raise DefError(f"pin {pin['name']}: orientation {place[2]} not understood in {path}")
            for layer, points in ports[-1]:
                pin["shapes"].append((layer, place_points(points, place)))
            ports[-1] = []
            pin["place"] = place
            index += 6
        elif word in SKIPPED:
            index += 1 + SKIPPED[word]
        else:
            raise DefError(f"pin {pin['name']}: '{word}' not understood in {path}")
    if not pin["shapes"]:
        raise DefError(f"pin {pin['name']} has no placed shape in {path}")
    return pin


def place_points(points, place):
    x, y, orientation = place
    turn = ORIENTATIONS[orientation]
    moved = [turn(*point) for point in points]
    return [(x + point_x, y + point_y) for point_x, point_y in moved]


# The edge that a shape touches, or the nearest one for a shape on both edges of a corner
def edge_of(points, box):
    x_low, y_low, x_high, y_high = box
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    gaps = {"south": min(ys) - y_low, "west": min(xs) - x_low, "north": y_high - max(ys), "east": x_high - max(xs)}
    touching = [edge for edge in EDGES if gaps[edge] <= 0]
    if not touching:
        return None
    return min(touching, key=lambda edge: gaps[edge])


def order(scale, box, pins):
    rows = []
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if len(pin["shapes"]) != 1:
            raise DefError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, not one")
        layer, points = pin["shapes"][0]
        edge = edge_of(points, box)
        if edge is None:
            raise DefError(f"signal pin {pin['name']} on {layer} touches no edge of the die")
        x = sum(x for x, _ in points) / len(points) / scale
        y = sum(y for _, y in points) / len(points) / scale
        along = x if edge in ("south", "north") else y
        rows.append((EDGES.index(edge), along, pin["name"], pin["direction"], edge, layer, x, y))
    rows.sort()
    return rows, supplies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="table of the pins in order")
    arguments = parser.parse_args()
    try:
        scale, box, pins = read_pins(arguments.def_file)
        rows, supplies = order(scale, box, pins)
    except DefError as error:
        print(f"pin order: FAIL: {error}")
        return 1

    width = (box[2] - box[0]) / scale
    height = (box[3] - box[1]) / scale
    lines = [
        f"# Pin order written by scripts/pin_order.py from {arguments.def_file}",
        f"# die {width:.3f} x {height:.3f} um; south edge west to east, then the west edge south to north,",
        "# the north edge west to east and the east edge south to north; positions are pin centres in um",
        f"{'order':>5}  {'pin':<24} {'direction':<9} {'edge':<5} {'layer':<5} {'x um':>10} {'y um':>10}",
    ]
    for number, (_, _, name, direction, edge, layer, x, y) in enumerate(rows, 1):
        lines.append(f"{number:>5}  {name:<24} {direction:<9} {edge:<5} {layer:<5} {x:>10.3f} {y:>10.3f}")
    lines.append("")
    lines.append("# supply pins: shapes by layer")
    for pin in supplies:
        layers = {}
        for layer, _ in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
        counts = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
        lines.append(f"{'':>5}  {pin['name']:<24} {pin['use']:<9} {counts}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    counts = {edge: sum(1 for row in rows if row[4] == edge) for edge in EDGES}
    print(f"pin order: {len(rows)} signal pins ({', '.join(f'{counts[edge]} {edge}' for edge in EDGES)}), "
          f"{len(supplies)} supply pins, into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
