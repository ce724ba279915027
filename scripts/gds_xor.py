#!/usr/bin/env python3
"""XOR of the A0 and A1 GDS of one level: a metal stepping may differ on metal and via layers only."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db


class CheckError(Exception):
    pass


# Metal and via layers
# Every GDS layer number that the kit's layer map gives to a metal (M1 to M9) or a via (V0 to V9)
# counts as metal on each of its datatypes, since the streams put pins and labels on datatypes of
# their own.
def metal_layer_numbers(technology):
    try:
        with open(technology) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"cannot read the layer map {technology}: {error}")
    numbers = {}
    for name, layer in re.findall(r"'\s*((?:M|V)[0-9]+)(?:\.[A-Z]+)?\s*:\s*([0-9]+)/[0-9]+\s*'", text):
        numbers.setdefault(name, set()).add(int(layer))
    expected = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(0, 9)]
    absent = [name for name in expected if name not in numbers]
    if absent:
        raise CheckError(f"the layer map {technology} names no GDS layer for {', '.join(absent)}")
    return set().union(*numbers.values())


def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {str(error).splitlines()[0]}")
    if layout.cells() == 0:
        raise CheckError(f"{path} holds no cell")
    return layout


def top_cell(layout, name, path):
    if name:
        if not layout.has_cell(name):
            raise CheckError(f"{path} has no cell {name}")
        return layout.cell(name)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops)}); name one with --top")
    return tops[0]


def layer_name(info):
    return f"{info.layer}/{info.datatype}"


# Cells that hold a shape outside metal, themselves or below, and empty cells, which stand for
# blocks streamed without a layout (the SRAMs); the rest hold wires and vias alone.
def device_cells(layout, metal):
    outside = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in metal]
    found = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if cell.is_empty() or any(not cell.shapes(layer).is_empty() for layer in outside):
            found.add(index)
        elif any(child in found for child in cell.each_child_cell()):
            found.add(index)
    return found


# Instances of the top cell whose cells hold anything outside metal, keyed by cell name, placement
# and array, so that a moved, added, removed or swapped cell shows up here
def device_instances(layout, top, metal):
    devices = device_cells(layout, metal)
    instances = collections.Counter()
    for instance in top.each_inst():
        if instance.cell_index not in devices:
            continue
        key = [layout.cell(instance.cell_index).name, str(instance.dcplx_trans)]
        if instance.is_regular_array():
            key += [str(instance.da), str(instance.db), instance.na, instance.nb]
        instances[tuple(key)] += 1
    return instances


def texts_of(layout, top, layer):
    if not any(not cell.shapes(layer).is_empty() for cell in layout.each_cell()):
        return collections.Counter()
    found = collections.Counter()
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def compare(arguments, output):
    metal = metal_layer_numbers(arguments.layers)
    before = read_layout(arguments.a0)
    after = read_layout(arguments.a1)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise CheckError(f"database units differ: {before.dbu} um in A0, {after.dbu} um in A1")
    top_before = top_cell(before, arguments.top, arguments.a0)
    top_after = top_cell(after, arguments.top or top_before.name, arguments.a1)
    if top_before.name != top_after.name:
        raise CheckError(f"top cells differ: {top_before.name} in A0, {top_after.name} in A1")

    output(f"A0 {arguments.a0}")
    output(f"A1 {arguments.a1}")
    output(f"top cell {top_before.name}, database unit {before.dbu} um")
    output("")

    # flat XOR of every layer
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    layers = sorted({(info.layer, info.datatype) for layout in (before, after)
                     for info in map(layout.get_info, layout.layer_indexes())})
    output(f"{'layer':>8} {'kind':>6} {'A0 shapes':>11} {'A1 shapes':>11} {'XOR count':>10} {'XOR area um2':>13} {'texts':>6}")
    faults = []
    for number, datatype in layers:
        kind = "metal" if number in metal else "other"
        regions = []
        texts = []
        for layout, top in ((before, top_before), (after, top_after)):
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
                texts.append(collections.Counter())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
                texts.append(collections.Counter() if kind == "metal" else texts_of(layout, top, index))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * before.dbu * before.dbu
        text_changes = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        output(f"{number:>5}/{datatype:<3} {kind:>6} {regions[0].count():>11} {regions[1].count():>11} "
               f"{count:>10} {area:>13.4f} {text_changes:>6}")
        if kind == "other" and (count or text_changes):
            faults.append(f"layer {number}/{datatype} differs: {count} XOR polygons, {area:.4f} um2, "
                          f"{text_changes} texts")
    output("")

    # instances of the top cell
    instances_before = device_instances(before, top_before, metal)
    instances_after = device_instances(after, top_after, metal)
    removed = instances_before - instances_after
    added = instances_after - instances_before
    output(f"instances of {top_before.name} outside metal: {sum(instances_before.values())} in A0, "
           f"{sum(instances_after.values())} in A1, {sum(removed.values())} only in A0, "
           f"{sum(added.values())} only in A1")
    for label, changed in (("only in A0", removed), ("only in A1", added)):
        for key in sorted(changed)[:arguments.listed]:
            output(f"  {label}: {' '.join(str(part) for part in key)}")
        if len(changed) > arguments.listed:
            output(f"  {label}: {len(changed) - arguments.listed} more")
    if removed or added:
        faults.append(f"{sum(removed.values())} instances only in A0 and {sum(added.values())} only in A1 "
                      f"(moved, added, removed or of another cell)")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", required=True, help="GDS of stepping A0")
    parser.add_argument("--a1", required=True, help="GDS of stepping A1")
    parser.add_argument("--layers", required=True, help="the kit's KLayout technology file (.lyt) with its layer map")
    parser.add_argument("--top", help="top cell, where a file holds more than one")
    parser.add_argument("--report", help="copy of the output")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--listed", type=int, default=20, help="changed instances listed")
    arguments = parser.parse_args()

    lines = []

    def output(line):
        print(line, flush=True)
        lines.append(line)

    try:
        faults = compare(arguments, output)
    except CheckError as error:
        faults = None
        output(f"gds xor: FAIL: could not check: {error}")
    except Exception as error:
        faults = None
        output(f"gds xor: FAIL: could not check: {type(error).__name__}: {error}")
    if faults:
        for fault in faults:
            output(f"gds xor: FAIL: {fault}")
    elif faults is not None:
        output("gds xor: PASS: A0 and A1 differ on metal and via layers only")

    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 0 if faults == [] else 1


if __name__ == "__main__":
    sys.exit(main())
