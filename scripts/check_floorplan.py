#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys
from collections import defaultdict

import check_spares
import check_utilization
import layout_files

# Targets from the specification's floorplan, layer and scan rules
TARGETS = {
    "slice": {
        "utilization": 0.62,
        "utilization_tolerance": 0.02,
        "max_layer": "M6",
        "supply_layer": "M6",
        "domains": {"clk": 8},
        "least_halo": 2.0,
    },
    "top": {
        "max_layer": "M7",
        "supply_layer": "M9",
        "domains": {"clk": 8, "reg_clk": 1},
        "least_halo": 2.0,
        "aspect": 2.5,
        "slice_channel": 12.0,
    },
}
SPARE_REACH = check_spares.SPARE_REACH
ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
SYNC_FIRST_STAGE = re.compile(r"stage1")
CLOCK_GATE_PINS = {"CLK": "GCLK"}


class Fault(Exception):
    pass


def tcl_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "CORE"}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def def_statements(path):
    """Yields (section, statement text) for each '- ... ;' statement of a DEF."""
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not statement and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if not statement and words[0] == "END":
                section = None
                continue
            if not statement and words[0] in ("DIEAREA", "UNITS"):
                yield words[0], line
                continue
            if section is None:
                continue
            if words[0] == "-" or statement:
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    yield section, " ".join(statement)
                    statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "units": 1000.0}
    for section, text in def_statements(path):
        if section == "UNITS":
            design["units"] = float(text.split()[3])
        elif section == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", text)]
            design["die"] = [value / design["units"] for value in numbers[:4]]
        elif section == "COMPONENTS":
            words = text.split()
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if not placed:
                raise Fault(f"component {words[1]} is not placed")
            design["components"][words[1]] = {
                "master": words[2],
                "x": int(placed.group(2)) / design["units"],
                "y": int(placed.group(3)) / design["units"],
                "orient": placed.group(4),
            }
        elif section == "PINS":
            name = text.split()[1]
            layer = re.search(r"\+ LAYER (\w+)", text)
            placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\w+)", text)
            net = re.search(r"\+ NET (\S+)", text)
            design["pins"].setdefault(name, []).append({
                "layer": layer.group(1) if layer else None,
                "x": int(placed.group(2)) / design["units"] if placed else None,
                "y": int(placed.group(3)) / design["units"] if placed else None,
                "use": use.group(1) if use else "SIGNAL",
                "net": net.group(1) if net else name,
            })
        elif section == "NETS":
            name = text.split()[1]
            terms = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            design["nets"][name] = terms
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"\b(M\d+)\b", text))
    return design


def layer_number(name):
    return int(name[1:])


def bbox(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b, tolerance=1e-6):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and
            a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def is_tap(master):
    return master.startswith("TAPCELL")


def is_scan_flop(master):
    return re.match(r"SDF[HL]x\d_ASAP7", master) is not None


def is_plain_flop(master):
    return re.match(r"DFF[HL]Q", master) is not None


def port_key(name):
    match = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2)) if match.group(2) else 0


def expected_port_order(names, ports):
    """South-edge order of one header-processing port: header, retire, verdict, bits ascending."""
    order = []
    for port in ports:
        for prefix in (f"hdr{port}_valid", f"hdr{port}_data", f"hdr{port}_tag", f"hdr{port}_ready",
                       f"retire{port}_valid", f"retire{port}_tag",
                       f"verdict{port}_valid", f"verdict{port}_data", f"verdict{port}_ready"):
            bits = sorted((port_key(name)[1], name) for name in names if port_key(name)[0] == prefix)
            order.extend(name for _, name in bits)
    return order


class Checker:
    def __init__(self, level, design, macros, settings, def_path, lef_paths):
        self.def_path = def_path
        self.lef_paths = lef_paths
        self.level = level
        self.targets = TARGETS[level]
        self.design = design
        self.macros = macros
        self.settings = settings
        self.faults = []
        self.notes = []

    def fault(self, text):
        self.faults.append(text)

    def setting(self, name):
        if name not in self.settings:
            raise Fault(f"setting {name} missing from the layout settings")
        return self.settings[name]

    def blocks(self):
        return {name: component for name, component in self.design["components"].items()
                if self.macros[component["master"]]["class"].startswith("BLOCK")}

    def check_settings(self):
        if self.setting("max_layer") != self.targets["max_layer"]:
            self.fault(f"settings: max_layer {self.setting('max_layer')}, target {self.targets['max_layer']}")
        halo = float(self.setting("macro_halo"))
        if halo < self.targets["least_halo"]:
            self.fault(f"settings: macro_halo {halo} um, least {self.targets['least_halo']} um")
        if self.level == "slice":
            utilization = float(self.setting("utilization"))
            if abs(utilization - self.targets["utilization"]) > 1e-6:
                self.fault(f"settings: utilization {utilization}, target {self.targets['utilization']}")
        else:
            if float(self.setting("aspect")) != self.targets["aspect"]:
                self.fault(f"settings: aspect {self.setting('aspect')}, target {self.targets['aspect']}")
            if float(self.setting("slice_channel")) > self.targets["slice_channel"]:
                self.fault(f"settings: slice_channel {self.setting('slice_channel')} um, at most 12 um")

    def check_outline(self):
        x0, y0, x1, y1 = self.design["die"]
        width, height = x1 - x0, y1 - y0
        self.notes.append(f"die {width:.2f} x {height:.2f} um")
        if self.level == "top":
            aspect = width / height
            if abs(aspect - self.targets["aspect"]) > 0.01:
                self.fault(f"outline: aspect {aspect:.3f}, target {self.targets['aspect']}")
            slices = sorted((box[0], box) for box in
                            (bbox(c, self.macros) for c in self.blocks().values() if c["master"] == "p2pc_slice"))
            for (_, left), (_, right) in zip(slices, slices[1:]):
                gap = right[0] - left[2]
                if 0 < gap <= self.targets["slice_channel"] + 1e-6 or gap > 100:
                    continue
                self.fault(f"outline: channel of {gap:.2f} um between slices at x {left[2]:.2f}")

    def check_macros(self):
        halo = float(self.setting("macro_halo"))
        x0, y0, x1, y1 = self.design["die"]
        blocks = self.blocks()
        boxes = {name: bbox(component, self.macros) for name, component in blocks.items()}
        for name, box in boxes.items():
            if box[0] < x0 or box[1] < y0 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6:
                self.fault(f"macro {name} lies outside the die")
        names = sorted(boxes)
        for index, name in enumerate(names):
            for other in names[index + 1:]:
                if overlaps(boxes[name], boxes[other]):
                    self.fault(f"macro {name} overlaps {other}")

        # keep-outs: no standard cell within the halo of a macro
        grid = defaultdict(list)
        for name, box in boxes.items():
            keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            for gx in range(int(keepout[0] // 10), int(keepout[2] // 10) + 1):
                for gy in range(int(keepout[1] // 10), int(keepout[3] // 10) + 1):
                    grid[(gx, gy)].append((name, keepout))
        intruders = defaultdict(int)
        for name, component in self.design["components"].items():
            if name in blocks:
                continue
            box = bbox(component, self.macros)
            for macro, keepout in grid.get((int(box[0] // 10), int(box[1] // 10)), []):
                if overlaps(box, keepout):
                    intruders[macro] += 1
        for macro, count in sorted(intruders.items()):
            self.fault(f"keep-out: {count} cells within {halo} um of {macro}")

        # orientation: SRAM pins face the logic beside them, slices stay R0
        for name, component in blocks.items():
            orient = ORIENTATION.get(component["orient"], component["orient"])
            master = component["master"]
            if master == "p2pc_slice":
                if orient != "R0":
                    self.fault(f"orientation: slice {name} is {orient}, must be R0")
                continue
            box = boxes[name]
            centre = (box[0] + box[2]) / 2
            if self.level == "slice":
                middle = (x0 + x1) / 2
            else:
                srams = [b for n, b in boxes.items() if blocks[n]["master"] != "p2pc_slice"]
                middle = (min(b[0] for b in srams) + max(b[2] for b in srams)) / 2
            wanted = "MY" if centre < middle else "R0"
            if orient != wanted:
                self.fault(f"orientation: {name} is {orient}, must be {wanted} so that its pins face the logic")

    def check_utilization(self):
        if self.level != "slice":
            return
        # Same measure as the routed check: standard cells without fill over the rows that the
        # macros and their halos leave, with overlapping halos counted once.
        halo = float(self.setting("macro_halo"))
        macros, sites = layout_files.read_lef(self.lef_paths)
        design = layout_files.read_def(self.def_path)
        cells, _, free = check_utilization.utilization(design, macros, sites, halo)
        utilization = cells / free
        target = self.targets["utilization"]
        growth = float(self.setting("growth"))
        low = target / (1 + growth) - self.targets["utilization_tolerance"]
        high = target + self.targets["utilization_tolerance"]
        self.notes.append(f"utilization {100 * utilization:.1f}% of the rows that macros and halos leave"
                          f" (placed, window {100 * low:.1f} to {100 * high:.1f}%)")
        if not low <= utilization <= high:
            self.fault(f"utilization: {100 * utilization:.1f}%, window {100 * low:.1f} to {100 * high:.1f}%"
                       " before the clock tree")

    def check_pins(self):
        x0, y0, x1, y1 = self.design["die"]
        max_layer = layer_number(self.targets["max_layer"])
        signal = {}
        for name, shapes in self.design["pins"].items():
            for shape in shapes:
                if shape["use"] in ("POWER", "GROUND"):
                    if shape["layer"] != self.targets["supply_layer"]:
                        self.fault(f"pins: supply pin {name} on {shape['layer']}, must be {self.targets['supply_layer']}")
                    continue
                if shape["x"] is None:
                    self.fault(f"pins: {name} is not placed")
                    continue
                if layer_number(shape["layer"]) > max_layer:
                    self.fault(f"pins: {name} on {shape['layer']}, above {self.targets['max_layer']}")
                signal[name] = shape

        def side(shape):
            distances = {"south": shape["y"] - y0, "north": y1 - shape["y"],
                         "west": shape["x"] - x0, "east": x1 - shape["x"]}
            return min(distances, key=distances.get)

        sides = defaultdict(list)
        for name, shape in signal.items():
            sides[side(shape)].append(name)

        south_groups = re.compile(r"(hdr|retire|verdict|inv)")
        for name, shape in signal.items():
            where = side(shape)
            is_south = south_groups.match(name) is not None
            if is_south and where != "south":
                self.fault(f"pins: {name} on the {where} edge, must be south")
            if self.level == "slice" and not is_south and where != "north":
                self.fault(f"pins: {name} on the {where} edge, must be north")
            if self.level == "top" and not is_south and where != "west":
                self.fault(f"pins: {name} on the {where} edge, must be west")

        south = sorted(sides["south"], key=lambda name: signal[name]["x"])
        if self.level == "slice":
            expected = expected_port_order(south, [0, 1])
        else:
            expected = expected_port_order(south, range(8))
            expected += sorted((n for n in south if n.startswith("inv")),
                               key=lambda n: (["inv_valid", "inv_data", "inv_ready", "inv_done_valid",
                                               "inv_done_id", "inv_done_ready"].index(port_key(n)[0]),
                                              port_key(n)[1]))
        actual = [name for name in south if name in set(expected)]
        if actual != expected:
            first = next(index for index, (a, b) in enumerate(zip(actual + [None] * len(expected), expected)) if a != b)
            self.fault(f"pins: south edge order breaks at position {first}: {actual[first] if first < len(actual) else 'none'}"
                       f" where {expected[first]} belongs")
        missing = set(south) - set(expected)
        if missing:
            self.fault(f"pins: unexpected south pins {sorted(missing)[:5]}")

    def check_scan(self):
        components = self.design["components"]
        loads = defaultdict(list)
        drivers = {}
        port_of_net = defaultdict(list)
        net_of = {}
        for net, terms in self.design["nets"].items():
            for inst, pin in terms:
                net_of[(inst, pin)] = net
                if inst == "PIN":
                    port_of_net[net].append(pin)
                elif pin in ("QN", "Q", "Y", "GCLK", "L", "H") or (
                        inst in components and components[inst]["master"] == "p2pc_slice" and
                        pin.startswith(("scan_out", "hdr", "verdict", "walk", "fence_done", "events", "stray"))):
                    drivers[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))

        def clock_root(inst):
            net = net_of.get((inst, "CLK"))
            for _ in range(64):
                if net is None:
                    return None
                if port_of_net.get(net):
                    return port_of_net[net][0]
                driver = drivers.get(net)
                if driver is None:
                    return None
                source, pin = driver
                master = components[source]["master"]
                if pin == "GCLK":
                    net = net_of.get((source, "CLK"))
                elif re.match(r"(BUF|INV|CKINV|HB)", master):
                    net = net_of.get((source, "A"))
                else:
                    return None
            return None

        flops = {name for name, c in components.items() if is_scan_flop(c["master"])}
        plain = [name for name, c in components.items() if is_plain_flop(c["master"])]
        if plain:
            self.fault(f"scan: {len(plain)} flops without scan, such as {plain[0]}")

        visited = set()
        chains_by_domain = defaultdict(int)
        scan_in_ports = sorted((name for name in self.design["pins"] if name.startswith("scan_in")),
                               key=lambda n: port_key(n)[1])
        for port in scan_in_ports:
            index = port_key(port)[1]
            net = self.design["pins"][port][0]["net"]
            chain = []
            domains = set()
            reached = None
            def next_stage(net):
                """The chain's next scan input, slice or port behind net, through buffers."""
                stack = [net]
                seen = set()
                while stack:
                    current = stack.pop()
                    if current in seen or current is None:
                        continue
                    seen.add(current)
                    if f"scan_out[{index}]" in port_of_net.get(current, []):
                        return "port", None
                    for inst, pin in loads.get(current, []):
                        if inst not in components:
                            continue
                        master = components[inst]["master"]
                        if pin == "SI" and inst in flops:
                            return "flop", inst
                        if master == "p2pc_slice" and pin == f"scan_in[{index}]":
                            return "slice", inst
                        if re.match(r"(BUF|HB|INV)", master) and pin == "A":
                            stack.append(net_of.get((inst, "Y")))
                return None, None

            for _ in range(len(components) + 10):
                kind, inst = next_stage(net)
                if kind == "port":
                    reached = f"scan_out[{index}]"
                    break
                if kind == "flop":
                    if inst in visited:
                        self.fault(f"scan: {inst} is on more than one chain")
                        break
                    visited.add(inst)
                    chain.append(inst)
                    domains.add(clock_root(inst))
                    net = net_of.get((inst, "QN"))
                elif kind == "slice":
                    net = net_of.get((inst, f"scan_out[{index}]"))
                else:
                    break
            if reached is None:
                self.fault(f"scan: chain {index} from {port} does not reach scan_out[{index}]"
                           f" (stops after {len(chain)} flops)")
                continue
            if len(domains) != 1 or None in domains:
                self.fault(f"scan: chain {index} mixes clock domains {sorted(str(d) for d in domains)}")
                continue
            domain = domains.pop()
            chains_by_domain[domain] += 1
            if chain and SYNC_FIRST_STAGE.search(chain[-1]):
                self.fault(f"scan: chain {index} ends on a synchronizer's first stage {chain[-1]}")
            self.notes.append(f"scan chain {index}: {len(chain)} flops on {domain}")
        if chains_by_domain != self.targets["domains"]:
            self.fault(f"scan: chains by clock {dict(chains_by_domain)}, target {self.targets['domains']}")
        left = flops - visited
        if left:
            self.fault(f"scan: {len(left)} scan flops on no chain, such as {sorted(left)[0]}")

    def check_spares(self):
        spares, counted, groups, distances = check_spares.spare_figures(self.design["components"], self.macros)
        share = len(spares) / max(len(counted), 1)
        # The spares are sized for the final layout, so at placement they make spare_growth times
        # the final window.
        growth = float(self.setting("spare_growth"))
        low, high = (bound * growth for bound in check_spares.SPARE_WINDOW)
        self.notes.append(f"spares {len(spares)} of {len(counted)} cells ({100 * share:.2f}%)")
        if not low <= share <= high:
            self.fault(f"spares: {100 * share:.2f}% of cells, window {100 * low:.1f} to {100 * high:.1f}%")
        worst = max(distances.values(), default=math.inf)
        far = sum(1 for distance in distances.values() if distance > SPARE_REACH)
        self.notes.append(f"farthest flop from a spare group: {worst:.1f} um")
        if far:
            self.fault(f"spares: {far} flops farther than {SPARE_REACH} um from a spare group")

    def run(self):
        for check in (self.check_settings, self.check_outline, self.check_macros, self.check_utilization,
                      self.check_pins, self.check_scan, self.check_spares):
            try:
                check()
            except (Fault, layout_files.ReadError, KeyError, ValueError, ZeroDivisionError) as error:
                self.fault(f"{check.__name__}: could not run: {error}")
        if not self.design["special_layers"]:
            self.fault("grid: no supply wires")
        else:
            top = max(layer_number(layer) for layer in self.design["special_layers"])
            if top > layer_number(self.targets["supply_layer"]):
                self.fault(f"grid: supply wires up to M{top}, above {self.targets['supply_layer']}")
        return self.faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        macros = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        settings = tcl_settings(arguments.settings)
        unknown = {c["master"] for c in design["components"].values()} - set(macros)
        if unknown:
            raise Fault(f"masters without a LEF: {sorted(unknown)[:5]}")
        checker = Checker(arguments.level, design, macros, settings, arguments.def_file, arguments.lef)
        faults = checker.run()
    except (OSError, Fault, ValueError, IndexError) as error:
        print(f"check_floorplan: FAIL: could not check: {error}")
        return 1

    for note in checker.notes:
        print(f"check_floorplan: {note}")
    for fault in faults:
        print(f"check_floorplan: FAIL: {fault}")
    print(f"check_floorplan: {arguments.level}: {'FAIL' if faults else 'PASS'}"
          f" ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
