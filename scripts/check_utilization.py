#!/usr/bin/env python3
"""Utilization of a routed partition and channel widths between the slices at the top."""

import argparse
import sys
import time

from layout_files import (ReadError, box_of, check_masters, is_block, is_fill, read_def, read_lef,
                          tcl_settings)

UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.02
CHANNEL_LIMIT = 12.0
SLICE_MASTER = "p2pc_slice"


def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def free_row_area(design, sites, keepouts):
    """Row area that the keep-out boxes leave. A box that covers part of a row's height takes
    the whole height there, because no cell can stand in that part of the row."""
    area = 0.0
    for row in design["rows"]:
        width, height = sites[row["site"]]
        low, high = row["x"], row["x"] + row["count"] * max(row["step"], width)
        top = row["y"] + height
        cuts = [(max(box[0], low), min(box[2], high)) for box in keepouts
                if box[1] < top - 1e-6 and box[3] > row["y"] + 1e-6 and box[0] < high and box[2] > low]
        taken = sum(right - left for left, right in merged(cuts))
        area += (high - low - taken) * height
    return area


def utilization(design, macros, sites, halo):
    blocks = [c for c in design["components"].values() if is_block(c["master"], macros)]
    keepouts = []
    for component in blocks:
        box = box_of(component, macros)
        keepouts.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
    free = free_row_area(design, sites, keepouts)
    cells = 0.0
    fill = 0.0
    for component in design["components"].values():
        if is_block(component["master"], macros):
            continue
        width, height = macros[component["master"]]["size"]
        if is_fill(component["master"]):
            fill += width * height
        else:
            cells += width * height
    if free <= 0:
        raise ReadError("rows leave no area outside the macros and keep-outs")
    return cells, fill, free


def channels(design, macros):
    """Gaps between the slices, west to east, and the standard cells standing in each."""
    slices = sorted((box_of(c, macros) for c in design["components"].values() if c["master"] == SLICE_MASTER),
                    key=lambda box: box[0])
    if len(slices) != 4:
        raise ReadError(f"{len(slices)} slices placed, 4 expected")
    gaps = []
    for left, right in zip(slices, slices[1:]):
        low, high = max(left[1], right[1]), min(left[3], right[3])
        inside = 0
        for component in design["components"].values():
            if is_block(component["master"], macros) or is_fill(component["master"]):
                continue
            if left[2] <= component["x"] < right[0] and low <= component["y"] < high:
                inside += 1
        gaps.append((left[2], right[0] - left[2], inside))
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    start = time.time()

    lines = [f"level {arguments.level}", f"def {arguments.def_file}"]
    faults = []
    try:
        macros, sites = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        check_masters(design, macros)
        halo = float(tcl_settings(arguments.settings)["macro_halo"])
        cells, fill, free = utilization(design, macros, sites, halo)
        share = cells / free
        lines.append(f"standard-cell area {cells:.1f} um2 (logic, buffers, clock tree, spares, taps;"
                     f" {fill:.1f} um2 of fill and decaps left out)")
        lines.append(f"row area outside macros and {halo} um keep-outs {free:.1f} um2")
        lines.append(f"utilization {100 * share:.2f}%")
        if arguments.level == "slice":
            low, high = UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + UTILIZATION_TOLERANCE
            lines.append(f"target {100 * UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points")
            if not low <= share <= high:
                faults.append(f"utilization {100 * share:.2f}% outside {100 * low:.0f} to {100 * high:.0f}%")
        else:
            lines.append("the top has no utilization target; the figure is for the record")
            gaps = channels(design, macros)
            # Slices 0 and 1, and 2 and 3, face each other across channels; the walker column
            # lies between slices 1 and 2.
            for index, (x, width, inside) in enumerate(gaps):
                kind = "walker column" if index == 1 else "channel"
                lines.append(f"{kind} between slices {index} and {index + 1} at x {x:.2f}: {width:.2f} um,"
                             f" {inside} standard cells")
                if kind == "channel" and not 0 < width <= CHANNEL_LIMIT + 1e-6:
                    faults.append(f"channel between slices {index} and {index + 1} is {width:.2f} um,"
                                  f" at most {CHANNEL_LIMIT} um")
    except (OSError, ReadError, KeyError, ValueError, IndexError) as error:
        faults.append(f"could not check: {error}")

    lines.extend(f"FAIL: {fault}" for fault in faults)
    lines.append(f"run time {time.time() - start:.1f} s")
    lines.append(f"utilization {arguments.level}: {'FAIL' if faults else 'PASS'}")
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
