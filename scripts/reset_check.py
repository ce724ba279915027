#!/usr/bin/env python3
"""Writes the four-state reset testbench of one level from the port list of its RTL."""

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$")
CONTROL_OUTPUT = re.compile(r"(_valid$|_ready$|_done$|_ack$|^fence_|^events\d*$|^stray_retire)")
CLOCKS = {"clk": 709, "reg_clk": 4000}
# Minimum reset lengths of the specification, in ps: rst_n for 4 cycles of each clock, reg_rst_n
# for 4 reg_clk cycles and 4 clk cycles.
RESET_LENGTH = {"rst_n": 4 * 4000, "reg_rst_n": 4 * 4000 + 4 * 709}
IDLE_LOW = re.compile(r"(_valid$|^fence_start$|^fence_lift$|^reg_req$|^scan_en$|^test_mode$|^check_enable$)")
IDLE_HIGH = re.compile(r"_ready$")


def ports_of(path, module):
    """Direction, range text and name of each port of a module, in order."""
    with open(path) as handle:
        text = handle.read()
    header = re.search(rf"\bmodule\s+{module}\b(.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module {module} in {path}")
    ports = []
    inside = False
    for line in header.group(1).splitlines():
        if line.strip() == "(":
            inside = True
            continue
        if not inside or not line.strip() or line.strip().startswith(("//", "/*")):
            continue
        match = PORT.match(line)
        if not match:
            raise ValueError(f"port line not understood in {module}: {line.strip()}")
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    if not ports:
        raise ValueError(f"no ports in {module}")
    return ports


def testbench(module, ports, cycles):
    names = {name for _, _, name in ports}
    clocks = [name for name in CLOCKS if name in names]
    resets = [name for name in RESET_LENGTH if name in names]
    if "clk" not in clocks or "rst_n" not in resets:
        raise ValueError(f"{module} has no clk or rst_n")
    lines = [f"// Four-state reset check of {module}: generated from its port list",
             "`timescale 1ps/1fs", "module reset_check_tb;", "  import p2pc_pkg::*;", ""]
    for direction, width, name in ports:
        lines.append(f"  logic {width + ' ' if width else ''}{name};")
    lines.append("  bit data_x;")
    lines.append("  bit checking;")
    lines.append("  int unknown_cycles;")
    lines.append("  time release_time;")
    lines.append("")
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("")
    for clock in clocks:
        lines.append(f"  initial begin {clock} = 1'b0; forever #{CLOCKS[clock] / 2} {clock} = ~{clock}; end")
    lines.append("")

    data_inputs = []
    idle = []
    for direction, width, name in ports:
        if direction != "input" or name in clocks or name in resets:
            continue
        if IDLE_LOW.search(name):
            idle.append(f"    {name} = '0;")
        elif IDLE_HIGH.search(name):
            idle.append(f"    {name} = '1;")
        else:
            data_inputs.append(name)
    lines.append("  // data inputs take x or a new random value every cycle")
    lines.append("  always @(negedge clk) begin")
    for name in data_inputs:
        lines.append(f"    {name} <= data_x ? 'x : {{$bits({name}) / 32 + 1 {{$urandom}}}};")
    lines.append("  end")
    lines.append("")

    controls = [name for direction, _, name in ports if direction == "output" and CONTROL_OUTPUT.search(name)]
    if not controls:
        raise ValueError(f"{module} has no control output")
    lines.append("  // control outputs after the release, at every falling edge of each clock")
    for clock in clocks:
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append("    if (checking) begin")
        for name in controls:
            lines.append(f"      if ($isunknown({name})) begin")
            lines.append(f"        $error(\"reset check: {name} is %b at %0t ps after the release\", {name},"
                         " $time - release_time);")
            lines.append("        unknown_cycles++;")
            lines.append("      end")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    longest = max(RESET_LENGTH[name] for name in resets)
    lines.append("  initial begin")
    lines.append("    data_x = $test$plusargs(\"data_x\");")
    lines.append("    checking = 1'b0;")
    lines.append("    unknown_cycles = 0;")
    lines.extend(idle)
    for name in resets:
        lines.append(f"    {name} = 1'b1;")
    lines.append("    // Both resets are asserted by an edge after time 0, so the start state is unknown.")
    lines.append("    #100;")
    for name in resets:
        lines.append(f"    {name} = 1'b0;")
    for name in sorted(resets, key=lambda reset: RESET_LENGTH[reset]):
        lines.append(f"    #({RESET_LENGTH[name]} - ($time - 100));")
        lines.append(f"    {name} = 1'b1;")
    lines.append("    release_time = $time;")
    lines.append("    checking = 1'b1;")
    lines.append(f"    repeat ({cycles}) @(posedge clk);")
    lines.append("    checking = 1'b0;")
    lines.append(f"    $display(\"reset check: {len(controls)} control outputs checked for {cycles} clk cycles after"
                 f" a reset of {longest} ps, data %s, %0d unknown\", data_x ? \"x\" : \"random\", unknown_cycles);")
    lines.append(f"    $display(\"reset check: outputs {' '.join(controls)}\");")
    lines.append("    $display(\"reset check: done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, help="the file that holds the module")
    parser.add_argument("--cycles", type=int, default=64)
    parser.add_argument("--testbench", required=True)
    arguments = parser.parse_args()
    try:
        text = testbench(arguments.top, ports_of(arguments.rtl, arguments.top), arguments.cycles)
    except (OSError, ValueError) as error:
        print(f"reset check: FAIL: could not write the testbench: {error}")
        return 1
    with open(arguments.testbench, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
