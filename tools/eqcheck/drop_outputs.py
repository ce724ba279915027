#!/usr/bin/env python3
"""Copy a netlist with some outputs of its top module turned into plain wires."""

import re
import sys


def drop_outputs(text, top, ports):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_outputs: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_outputs: {top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        if not declaration.search(text):
            sys.exit(f"drop_outputs: no output declaration of {port}")
        already_wire = re.search(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", text, re.M)
        if already_wire:
            text = declaration.sub("", text, count=1)
        else:
            text = declaration.sub(lambda match: match.group(1) + "wire" + match.group(2).replace("wire", "", 1)
                                   + port + ";", text, count=1)
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py NETLIST OUTPUT TOP PORT..")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as netlist:
        netlist.write(drop_outputs(text, top, ports))


if __name__ == "__main__":
    main()
