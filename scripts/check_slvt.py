#!/usr/bin/env python3
"""SLVT share of the standard cells of one level, from its final DEF."""

import argparse
import re
import sys
import time
from collections import Counter

from layout_files import ReadError, check_masters, is_block, is_fill, is_tap, read_def, read_lef

SLVT_LIMIT = 0.28
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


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
        # Cells of this level only: macros and hardened slices are counted at their own level,
        # and taps and fill are not logic.
        counts = Counter()
        for component in design["components"].values():
            master = component["master"]
            if is_block(master, macros) or is_fill(master) or is_tap(master):
                continue
            match = THRESHOLD.search(master)
            if not match:
                raise ReadError(f"cell {master} has no threshold suffix")
            counts[match.group(1)] += 1
        cells = sum(counts.values())
        if cells == 0:
            raise ReadError("no standard cells")
        share = counts["SL"] / cells
        lines.append(f"cells {cells}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
        lines.append(f"SLVT {100 * share:.2f}% of the cells, limit {100 * SLVT_LIMIT:.0f}%")
        if share > SLVT_LIMIT:
            faults.append(f"SLVT {100 * share:.2f}% of the cells, above {100 * SLVT_LIMIT:.0f}%")
    except (OSError, ReadError, ValueError, IndexError) as error:
        faults.append(f"could not check: {error}")

    lines.extend(f"FAIL: {fault}" for fault in faults)
    lines.append(f"run time {time.time() - start:.1f} s")
    lines.append(f"slvt {arguments.level}: {'FAIL' if faults else 'PASS'}")
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
