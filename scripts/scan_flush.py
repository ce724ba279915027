#!/usr/bin/env python3
"""Traces the scan chains of a gate-level netlist and writes the testbench that flushes them."""

import argparse
import json
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
KNOWN_STATEMENT = re.compile(r"^\s*(wire|reg|supply0|supply1|tri)\b")


class TraceError(Exception):
    pass


def net_name(text):
    return text.strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.instances = {}
        self.loads = defaultdict(list)


def read_netlist(paths):
    """Modules of structural Verilog files: ports, instances with their pin nets, and per net the
    pins that read it. Every statement must be a declaration, an assign or an instance."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for body in re.findall(r"\bmodule\s+(.*?)\bendmodule\b", text, re.S):
            header, _, rest = body.partition(";")
            module = Module(header.split("(")[0].strip())
            for statement in rest.split(";"):
                if not statement.strip() or KNOWN_STATEMENT.match(statement):
                    continue
                match = PORT.match(statement)
                if match:
                    direction, high, low, name = match.groups()
                    if high is None:
                        module.ports.append((direction, name, None))
                    else:
                        module.ports.append((direction, name, (int(high), int(low))))
                    continue
                match = ASSIGN.match(statement)
                if match:
                    target, source = net_name(match.group(1)), net_name(match.group(2))
                    instance = f"assign {target}"
                    module.instances[instance] = ("assign", {"A": source, "Y": target})
                    module.loads[source].append((instance, "A"))
                    continue
                match = INSTANCE.match(statement)
                if not match:
                    raise TraceError(f"{path}: statement not understood in {module.name}: {statement.strip()[:80]}")
                master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
                connections = {}
                for pin, net in PIN.findall(pins):
                    if net.startswith("{"):
                        # a bus pin of a block, most significant bit first
                        bits = [net_name(bit) for bit in re.findall(r"\\\S+\s|[^\s,{}]+", net)]
                        for index, bit in enumerate(reversed(bits)):
                            connections[f"{pin}[{index}]"] = bit
                    else:
                        connections[pin] = net_name(net)
                module.instances[name] = (master, connections)
                for pin, net in connections.items():
                    if net:
                        module.loads[net].append((name, pin))
            modules[module.name] = module
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.memo = {}
        self.on_chain = defaultdict(set)

    def next_stages(self, module, net, chain_out):
        """Chain elements that read net, through buffers and inverters: (kind, instance, parity)."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == chain_out:
                found.append(("port", None, parity))
            for instance, pin in module.loads.get(current, []):
                master, connections = module.instances[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif master in self.modules and pin.startswith("scan_in"):
                    found.append(("block", (instance, pin), parity))
                elif (BUFFER.match(master) or master == "assign") and pin == "A":
                    stack.append((connections.get("Y"), parity))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((connections.get("Y"), parity ^ 1))
        return found

    def trace(self, module_name, index):
        """Scan flops and inversions from scan_in[index] to scan_out[index] of a module."""
        key = (module_name, index)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        net = f"scan_in[{index}]"
        chain_out = f"scan_out[{index}]"
        flops = 0
        parity = 0
        segments = []
        visited = set()
        while True:
            stages = self.next_stages(module, net, chain_out)
            if len(stages) != 1:
                where = f"after {flops} flops of chain {index} in {module_name}"
                if not stages:
                    raise TraceError(f"chain breaks {where} (net {net} reaches no scan input)")
                raise TraceError(f"chain forks {where} (net {net} reaches {len(stages)} scan inputs)")
            kind, element, inverted = stages[0]
            parity ^= inverted
            if kind == "port":
                break
            if kind == "flop":
                if element in visited:
                    raise TraceError(f"chain {index} of {module_name} loops at {element}")
                visited.add(element)
                self.on_chain[module_name].add(element)
                flops += 1
                parity ^= 1
                net = module.instances[element][1].get("QN")
                if not net:
                    raise TraceError(f"scan flop {element} has no QN net")
                continue
            instance, pin = element
            master, connections = module.instances[instance]
            inner = int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else 0
            inner_flops, inner_parity, _ = self.trace(master, inner)
            segments.append(f"{instance} ({inner_flops})")
            flops += inner_flops
            parity ^= inner_parity
            net = connections.get(f"scan_out[{inner}]")
            if not net:
                raise TraceError(f"{instance} has no scan_out[{inner}] net")
        self.memo[key] = (flops, parity, segments)
        return self.memo[key]


TESTBENCH = """// Scan flush of {top}: generated, with chain lengths and inversions from the netlist
`timescale 1ns/1ps
module scan_flush_tb;
  localparam int CHAINS = {chains};
  localparam int EXTRA = {extra};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{parities}}};
  localparam int CYCLES = {longest} + EXTRA;

{declarations}
  logic shift_clock = 1'b0;
  bit pattern [CHAINS][CYCLES];
  int wrong [CHAINS];
  int checked [CHAINS];

  {top} dut (
{connections}
  );

  always #5 shift_clock = ~shift_clock;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
      wrong[chain] = 0;
      checked[chain] = 0;
    end

    // The bit driven before edge k leaves the chain after edge k + LENGTH - 1.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge shift_clock);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          logic expected;
          expected = pattern[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 5) begin
              $display("scan flush: chain %0d bit %0d: %b, expected %b", chain, cycle - LENGTH[chain] + 1,
                       scan_out[chain], expected);
            end
            wrong[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan flush: chain %0d length %0d, %0d bits checked, %0d wrong", chain, LENGTH[chain],
               checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < EXTRA) begin
        $error("scan flush: chain %0d FAIL", chain);
      end
    end
    $display("scan flush: done");
    $finish;
  end
endmodule
"""


def testbench(module, chains, lengths, parities, extra, clocks, held_high):
    declarations = []
    connections = []
    for direction, name, bus in module.ports:
        width = f"[{bus[0]}:{bus[1]}] " if bus else ""
        if name in ("scan_in", "scan_out"):
            declarations.append(f"  logic {width}{name};")
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            if name in clocks:
                value = "shift_clock"
            elif name in held_high:
                value = "1'b1"
            else:
                value = "'0"
            connections.append(f"    .{name}({value})")
        else:
            connections.append(f"    .{name}()")
    return TESTBENCH.format(
        top=module.name, chains=chains, extra=extra,
        lengths=", ".join(str(length) for length in lengths),
        parities=", ".join(f"1'b{parity}" for parity in parities),
        longest=max(lengths), declarations="\n".join(declarations),
        connections=",\n".join(connections))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--high", nargs="*", default=[], help="inputs held at 1 in shift")
    parser.add_argument("--extra", type=int, default=256, help="bits checked past each chain's length")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--trace", required=True)
    arguments = parser.parse_args()

    try:
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise TraceError(f"no module {arguments.top}")
        tracer = Tracer(modules)
        chains = [tracer.trace(arguments.top, index) for index in range(arguments.chains)]
        module = modules[arguments.top]
        names = {name for _, name, _ in module.ports}
        missing = ({"scan_in", "scan_out", "scan_en", "test_mode"} | set(arguments.clocks)) - names
        if missing:
            raise TraceError(f"{arguments.top} has no port {sorted(missing)}")
        for index, (flops, _, _) in enumerate(chains):
            if flops == 0:
                raise TraceError(f"chain {index} holds no flop")
        for name in tracer.on_chain:
            scan_flops = {instance for instance, (master, _) in modules[name].instances.items() if SCAN_FLOP.match(master)}
            left = sorted(scan_flops - tracer.on_chain[name])
            if left:
                raise TraceError(f"{len(left)} scan flops of {name} are on no chain, such as {left[0]}")
    except (OSError, TraceError) as error:
        print(f"scan flush: FAIL: could not trace the chains: {error}")
        return 1

    with open(arguments.testbench, "w") as handle:
        handle.write(testbench(module, arguments.chains, [c[0] for c in chains], [c[1] for c in chains],
                               arguments.extra, arguments.clocks, set(arguments.high) | {"scan_en", "test_mode"}))
    with open(arguments.trace, "w") as handle:
        json.dump([{"chain": index, "flops": flops, "inverted": parity, "through": segments}
                   for index, (flops, parity, segments) in enumerate(chains)], handle, indent=1)
    for index, (flops, parity, segments) in enumerate(chains):
        through = f", through {', '.join(segments)}" if segments else ""
        print(f"scan flush: chain {index}: {flops} flops, {'inverting' if parity else 'not inverting'}{through}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
