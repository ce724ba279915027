"""Strict readers of the LEF and DEF parts that the layout checks take."""

import re

FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIXES = ("TAPCELL",)


class ReadError(Exception):
    pass


def read_lef(paths):
    """Masters (size, class) and sites of the given LEF files."""
    macros = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macros[name] = {"size": None, "class": "CORE"}
                elif words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and len(words) > 1 and words[1] in (name, site):
                    name = None
                    site = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise ReadError(f"LEF macro {name} has no SIZE")
    if not macros:
        raise ReadError("no MACRO in the LEF files")
    return macros, sites


ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;$")


def read_def(path):
    """Units, die, rows and components of a DEF. Any statement of those parts that does not
    parse, a count that disagrees with its section header or an empty section raises ReadError."""
    design = {"units": None, "die": None, "rows": [], "components": {}}
    declared = None
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if section == "COMPONENTS":
                if not statement and text.startswith("END COMPONENTS"):
                    section = None
                    continue
                statement.append(text)
                if not text.endswith(";"):
                    continue
                joined = " ".join(statement)
                statement = []
                match = COMPONENT.match(joined)
                if not match:
                    raise ReadError(f"{path}:{number}: component statement not understood: {joined[:80]}")
                placed = PLACEMENT.search(match.group(3) or "")
                design["components"][match.group(1)] = {
                    "master": match.group(2),
                    "placed": placed is not None,
                    "x": int(placed.group(2)) / design["units"] if placed else None,
                    "y": int(placed.group(3)) / design["units"] if placed else None,
                    "orient": placed.group(4) if placed else None,
                }
                continue
            words = text.split()
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    raise ReadError(f"{path}:{number}: DIEAREA is not a rectangle")
                design["die"] = [value / design["units"] for value in numbers]
            elif words[0] == "ROW":
                match = ROW.match(text)
                if not match:
                    raise ReadError(f"{path}:{number}: ROW not understood: {text[:80]}")
                units = design["units"]
                design["rows"].append({
                    "site": match.group(2),
                    "x": int(match.group(3)) / units,
                    "y": int(match.group(4)) / units,
                    "count": int(match.group(6)) * int(match.group(7)),
                    "step": int(match.group(8) or 0) / units,
                })
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                section = "COMPONENTS"
    if design["units"] is None or design["die"] is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    if not design["rows"]:
        raise ReadError(f"{path}: no ROW")
    if not design["components"]:
        raise ReadError(f"{path}: no COMPONENTS")
    if declared != len(design["components"]):
        raise ReadError(f"{path}: COMPONENTS declares {declared}, {len(design['components'])} read")
    return design


def is_fill(master):
    return master.startswith(FILL_PREFIXES)


def is_tap(master):
    return master.startswith(TAP_PREFIXES)


def is_block(master, macros):
    return macros[master]["class"].startswith("BLOCK")


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_masters(design, macros):
    unknown = {c["master"] for c in design["components"].values()} - set(macros)
    if unknown:
        raise ReadError(f"masters without a LEF: {sorted(unknown)[:5]}")
    unplaced = [name for name, c in design["components"].items() if not c["placed"]]
    if unplaced:
        raise ReadError(f"{len(unplaced)} components not placed, such as {unplaced[0]}")


def tcl_settings(path):
    """Plain 'set name value' lines of a layout settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings
