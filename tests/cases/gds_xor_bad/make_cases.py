#!/usr/bin/env python3
"""GDS pairs for the stepping XOR check, built at run time from the kit's cell layouts."""

import argparse
import os

import klayout.db as db

SITE = 0.054
ROW = 0.27
CELLS = ["INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R", "NOR2xp33_ASAP7_75t_R", "INVx1_ASAP7_75t_R",
         "DFFHQNx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"]
# M2 is 20/0 and V1 21/0 in the kit's layer map, poly 7/0.
M2 = (20, 0)
V1 = (21, 0)
POLY = (7, 0)


def build(kit, moved=0.0, swapped=None, wires=(), extra_poly=False, block_moved=0.0):
    layout = db.Layout()
    layout.read(kit)
    top = layout.create_cell("xor_case")

    # an empty cell, as an SRAM without a layout is streamed
    block = layout.create_cell("sram_stand_in")
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(block_moved, 2 * ROW)))
    x = 0.0
    for index, name in enumerate(CELLS):
        if index == swapped:
            name = "INVx2_ASAP7_75t_R"
        cell = layout.cell(name)
        shift = moved if index == 3 else 0.0
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x + shift, 0.0)))
        width = round(cell.dbbox().width() / SITE) * SITE
        x += width + 2 * SITE

    # Wires of the route: M2 tracks over the row with V1 cuts on the pins' columns
    m2 = layout.layer(*M2)
    v1 = layout.layer(*V1)
    for y, x_low, x_high in ((0.09, 0.0, 1.5), (0.18, 0.3, 2.6)) + tuple(wires):
        top.shapes(m2).insert(db.DBox(x_low, y - 0.009, x_high, y + 0.009))
        top.shapes(v1).insert(db.DBox(x_low, y - 0.009, x_low + 0.018, y + 0.009))
    if extra_poly:
        top.shapes(layout.layer(*POLY)).insert(db.DBox(3.0, 0.0, 3.018, ROW))
    return layout, top


def write(layout, top, path):
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(path, options)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit-gds", required=True, help="the kit's RVT cell layouts")
    parser.add_argument("--out", required=True, help="folder for the pairs")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # a0: the reference; metal: new and longer wires only, which must pass
    cases = {
        "a0": {},
        "metal": {"wires": ((0.09, 1.6, 2.2), (0.045, 0.2, 0.9))},
        "moved": {"moved": SITE},
        "swapped": {"swapped": 5},
        "poly": {"extra_poly": True},
        "block": {"block_moved": 1.0},
    }
    for name, settings in cases.items():
        layout, top = build(arguments.kit_gds, **settings)
        write(layout, top, os.path.join(arguments.out, f"{name}.gds"))

    # the first half of a good file, which no reader takes
    with open(os.path.join(arguments.out, "metal.gds"), "rb") as stream:
        data = stream.read()
    with open(os.path.join(arguments.out, "truncated.gds"), "wb") as stream:
        stream.write(data[: len(data) // 2])
    print(f"gds xor cases: {', '.join(cases)} and truncated in {arguments.out}")


if __name__ == "__main__":
    main()
