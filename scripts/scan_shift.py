#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shutil

from netlist_sim import Checks, KIT, ROOT, add_arguments, copy_netlist, kit_models, run


# NETLIST READING
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_concat(value):
    value = value.strip()
    if not value.startswith("{"):
        return [value]
    return re.findall(r"\\\S+\s|[^,\s{}]+", value[1:-1])


def read_modules(path):
    text = strip_comments(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        name, body = match.group(1), match.group(3)
        ports = {}
        instances = []
        assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
            if head:
                for port in head.group(5).split(","):
                    port = net_name(port)
                    if head.group(2):
                        high, low = int(head.group(3)), int(head.group(4))
                        ports[port] = (head.group(1), list(range(high, low - 1, -1) if high >= low else range(high, low + 1)))
                    else:
                        ports[port] = (head.group(1), None)
                continue
            if re.match(r"(wire|reg|supply0|supply1|tri)\b", statement):
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, flags=re.S)
            if assign:
                assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
                continue
            cell = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not cell:
                continue
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", cell.group(3)):
                pins[pin] = [net_name(part) for part in split_concat(value)] if value.strip() else []
            instances.append((cell.group(1), net_name(cell.group(2)), pins))
        modules[name] = {"ports": ports, "instances": instances, "assigns": assigns}
    return modules


def kit_directions():
    directions = {}
    for path in glob.glob(os.path.join(KIT, "asap7sc7p5t_*.v")):
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
            pins = {}
            for kind, names in re.findall(r"\b(input|output)\s+([^;]*);", match.group(3)):
                for pin in names.split(","):
                    pins[pin.strip()] = kind
            directions[match.group(1)] = pins
    return directions


def flavour_free(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


class Netlist:
    def __init__(self, module, library, directions):
        self.module = module
        self.ports = module["ports"]
        self.alias = {}
        for left, right in module["assigns"]:
            self.union(left, right)
        self.sinks = {}
        self.drivers = {}
        self.cells = {}
        for cell, name, pins in module["instances"]:
            base = flavour_free(cell)
            if base in directions:
                kinds = directions[base]
                bits = pins
            elif cell in library:
                kinds = {}
                bits = {}
                for pin, nets in pins.items():
                    kind, width = library[cell]["ports"].get(pin, ("input", None))
                    if width is None:
                        bits[pin] = nets
                        kinds[pin] = kind
                    else:
                        for bit, net in zip(width, nets):
                            bits[f"{pin}[{bit}]"] = [net]
                            kinds[f"{pin}[{bit}]"] = kind
            else:
                continue
            self.cells[name] = (cell, bits, kinds)
            for pin, nets in bits.items():
                if not nets:
                    continue
                net = self.find(nets[0])
                if kinds.get(pin) == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        for port, (kind, width) in self.ports.items():
            for bit in [None] if width is None else width:
                label = port if bit is None else f"{port}[{bit}]"
                if kind == "input":
                    self.drivers.setdefault(self.find(label), []).append(("", label))
                else:
                    self.sinks.setdefault(self.find(label), []).append(("", label))
        self.directions = directions

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def pin_net(self, inst, pin):
        nets = self.cells[inst][1].get(pin)
        return self.find(nets[0]) if nets else None

    def kind(self, inst):
        cell = flavour_free(self.cells[inst][0])
        if cell.startswith(("SDFH", "SDFL")):
            return "flop"
        if cell in self.directions:
            inputs = [pin for pin, kind in self.directions[cell].items() if kind == "input"]
            if cell.startswith(("DFF", "DHL", "DLL", "ICG")):
                return "sequential"
            return "single" if len(inputs) == 1 else "gate"
        return "macro"

    # Terminals reached from a net: a scan flop's SI, a scan_out port or a tile's scan_in pin.
    def reach(self, net, hops=3):
        frontier = [(net, 0)]
        found = []
        for hop in range(hops + 1):
            gates = []
            seen = set()
            while frontier:
                current, parity = frontier.pop()
                if (current, parity) in seen:
                    continue
                seen.add((current, parity))
                for inst, pin in self.sinks.get(current, []):
                    if inst == "":
                        if re.fullmatch(r"scan_out\[\d+\]", pin):
                            found.append(("out", pin, parity))
                        continue
                    kind = self.kind(inst)
                    if kind == "flop" and pin == "SI":
                        found.append(("flop", inst, parity))
                    elif kind == "macro" and re.fullmatch(r"scan_in\[\d+\]", pin):
                        found.append(("tile", (inst, pin), parity))
                    elif kind in ("single", "gate"):
                        inverting = re.match(r"(INV|NAND|NOR|AOI|OAI|XNOR)", self.cells[inst][0]) is not None
                        output = [p for p, k in self.cells[inst][2].items() if k == "output"]
                        step = (self.pin_net(inst, output[0]), parity ^ inverting) if output else None
                        if step and step[0]:
                            (frontier if kind == "single" else gates).append(step)
            if found:
                return found
            frontier = gates
        return found


def trace(netlist, start_net, tile_chains, limit=200000):
    net = netlist.find(start_net)
    steps = []
    length = 0
    parity = 0
    visited = set()
    while len(steps) < limit:
        drivers = netlist.drivers.get(net, [])
        if len(drivers) > 1:
            names = ", ".join(f"{inst}/{pin}" if inst else pin for inst, pin in drivers)
            return steps, length, parity, f"net {net} has {len(drivers)} drivers ({names})"
        terminals = netlist.reach(net)
        if len(terminals) != 1:
            names = ", ".join(str(t[1]) for t in terminals[:4])
            return steps, length, parity, f"after {length} flops, net {net} reaches {len(terminals)} chain terminals {names}"
        kind, where, inverted = terminals[0]
        parity ^= inverted
        if kind == "out":
            drivers = netlist.drivers.get(netlist.find(where), [])
            if len(drivers) > 1:
                names = ", ".join(f"{inst}/{pin}" if inst else pin for inst, pin in drivers)
                return steps, length, parity, f"{where} has {len(drivers)} drivers ({names})"
            steps.append(("out", where))
            return steps, length, parity, None
        if kind == "flop":
            if where in visited:
                return steps, length, parity, f"chain closes on itself at {where}"
            visited.add(where)
            steps.append(("flop", where))
            length += 1
            parity ^= 1
            net = netlist.pin_net(where, "QN")
        else:
            inst, pin = where
            index = int(re.search(r"\d+", pin).group())
            if tile_chains is None or index not in tile_chains:
                return steps, length, parity, f"tile {inst} chain {index} has no traced chain"
            tile_length, tile_parity = tile_chains[index]
            steps.append(("tile", inst, index))
            length += tile_length
            parity ^= tile_parity
            net = netlist.pin_net(inst, f"scan_out[{index}]")
            if net is None:
                return steps, length, parity, f"{inst} scan_out[{index}] is not connected"
    return steps, length, parity, "no end within the step limit"


# TESTBENCH
def testbench(top, ports, chains, cycles, check_request):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  logic clk = 0;")
    lines.append(f"  logic [{len(chains) - 1}:0] stimulus [0:CYCLES-1];")
    lines.append(f"  logic [{len(chains) - 1}:0] expected [0:CYCLES-1];")
    lines.append(f"  logic [{len(chains) - 1}:0] care [0:CYCLES-1];")
    connections = []
    for port, (kind, width) in ports.items():
        decl = f"  logic {'' if width is None else f'[{width[0]}:{width[-1]}] '}{port};"
        lines.append(decl)
        connections.append(f"    .{port}({port})")
    lines.append(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append("  int errors [0:%d];" % (len(chains) - 1))
    lines.append("  int request_drops = 0;")
    lines.append("  int cycle;")
    lines.append("  initial begin")
    lines.append('    $readmemb("stimulus.mem", stimulus);')
    lines.append('    $readmemb("expected.mem", expected);')
    lines.append('    $readmemb("care.mem", care);')
    for port, (kind, width) in ports.items():
        if kind != "input" or port in ("scan_in",) or port.endswith("clk"):
            continue
        value = "'1" if port in ("scan_en", "scan_mode", "trig_pwr_good") else "'0"
        if port in ("fab_rst_n", "ring_rst_n", "tile_rst_n"):
            value = "'1"
        lines.append(f"    {port} = {value};")
    for port in ports:
        if port.endswith("clk"):
            lines.append(f"    {port} = 0;")
    lines.append(f"    for (int c = 0; c < {len(chains)}; c++) errors[c] = 0;")
    lines.append("    for (cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      scan_in = stimulus[cycle];")
    lines.append("      #4;")
    lines.append(f"      for (int c = 0; c < {len(chains)}; c++) begin")
    lines.append("        if (care[cycle][c] && scan_out[c] !== expected[cycle][c]) begin")
    lines.append("          if (errors[c] < 3)")
    lines.append('            $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected[cycle][c]);')
    lines.append("          errors[c]++;")
    lines.append("        end")
    lines.append("      end")
    if check_request:
        lines.append("      if (trig_pwr_req !== 1'b1) request_drops++;")
    lines.append("      #1;")
    for port in ports:
        if port.endswith("clk"):
            lines.append(f"      {port} = 1;")
    lines.append("      #5;")
    for port in ports:
        if port.endswith("clk"):
            lines.append(f"      {port} = 0;")
    lines.append("    end")
    lines.append(f"    for (int c = 0; c < {len(chains)}; c++)")
    lines.append('      $display("CHAIN %0d errors %0d", c, errors[c]);')
    if check_request:
        lines.append('    $display("REQUEST drops %0d", request_drops);')
    lines.append('    $display("DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def streams(chains, seed):
    longest = max(length for length, _ in chains)
    pattern_cycles = longest + 8
    cycles = longest + 2 * pattern_cycles
    generator = random.Random(seed)
    random_bits = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    stimulus, expected, care = [], [], []
    for cycle in range(cycles):
        inputs = []
        for c in range(len(chains)):
            inputs.append((cycle >> 1) & 1 if cycle < pattern_cycles else random_bits[c][cycle])
        outputs, cares = [], []
        for c, (length, parity) in enumerate(chains):
            source = cycle - length
            if source >= 0:
                outputs.append(inputs_at(source, c, pattern_cycles, random_bits) ^ parity)
                cares.append(1)
            else:
                outputs.append(0)
                cares.append(0)
        stimulus.append(inputs)
        expected.append(outputs)
        care.append(cares)
    return cycles, pattern_cycles, stimulus, expected, care


def inputs_at(cycle, c, pattern_cycles, random_bits):
    return (cycle >> 1) & 1 if cycle < pattern_cycles else random_bits[c][cycle]


def write_mem(path, rows):
    with open(path, "w") as out:
        for row in rows:
            out.write("".join(str(bit) for bit in reversed(row)) + "\n")


def main():
    checks = Checks("scan_shift")
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    add_arguments(parser, timeout=3600, tile_netlist="optional")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    checks.require([args.netlist] + ([args.tile_netlist] if args.tile_netlist else []))
    print(f"netlist {args.netlist}" + (f", tile {args.tile_netlist}" if args.tile_netlist else ""), flush=True)

    # CHAINS FROM THE NETLIST
    directions = kit_directions()
    modules = read_modules(args.netlist)
    if args.tile_netlist:
        modules.update(read_modules(args.tile_netlist))
    modules["fakeram_256x64"] = read_modules(os.path.join(ROOT, "sim/fakeram_256x64.v")).get("fakeram_256x64", {"ports": {}})
    if args.top not in modules:
        checks.judge("inputs", False, f"no module {args.top} in {args.netlist}")
        checks.finish()

    tile_chains = None
    if args.top != "dtf_tile":
        if "dtf_tile" not in modules:
            checks.judge("inputs", False, "no dtf_tile module in the tile netlist")
            checks.finish()
        tile = Netlist(modules["dtf_tile"], modules, directions)
        tile_chains = {}
        for c in range(8):
            steps, length, parity, error = trace(tile, f"scan_in[{c}]", None)
            if error is None and steps[-1][1] != f"scan_out[{c}]":
                error = f"ends at {steps[-1][1]}"
            if error:
                checks.judge(f"tile_chain_{c}", False, error)
            else:
                tile_chains[c] = (length, parity)
                print(f"tile chain {c}: {length} flops, {'inverting' if parity else 'not inverting'}")

    netlist = Netlist(modules[args.top], modules, directions)
    count = len(netlist.ports["scan_in"][1])
    chains = []
    in_chains = set()
    for c in range(count):
        steps, length, parity, error = trace(netlist, f"scan_in[{c}]", tile_chains)
        if error is None and steps[-1][1] != f"scan_out[{c}]":
            error = f"ends at {steps[-1][1]}"
        own = [step[1] for step in steps if step[0] == "flop"]
        tiles = [step[1] for step in steps if step[0] == "tile"]
        in_chains.update(own)
        if error:
            checks.judge(f"trace_chain_{c}", False, error)
            chains.append(None)
            continue
        order = ", then tiles " + " ".join(t.replace("u_tile_", "") for t in tiles) if tiles else ""
        print(f"chain {c}: {length} flops ({len(own)} own{order}), "
              f"{'inverting' if parity else 'not inverting'}")
        chains.append((length, parity))

    flops = [name for name in netlist.cells if netlist.kind(name) == "flop"]
    outside = [name for name in flops if name not in in_chains]
    checks.judge("chained_flops", not outside,
                 f"{len(flops) - len(outside)} of {len(flops)} scan flops in the chains"
                 + (f", outside: {', '.join(outside[:3])}" if outside else ""))

    request = None
    if args.top == "dtf_top":
        # Synthesis may name a register after the output that it drives.
        for register, output in (("iso_q", "tile_isolate"), ("req_q", "trig_pwr_req")):
            names = sorted(name for name in in_chains if re.match(rf"u_power_seq\.({register}|{output})\b", name))
            checks.judge(f"chained_{register}", bool(names),
                         f"{names[0]} is in a chain" if names else f"u_power_seq.{register} is in no chain")
        request = "trig_pwr_req" in netlist.ports

    if any(chain is None for chain in chains):
        print("simulation skipped: a chain does not trace", flush=True)
        checks.finish()

    # SIMULATION
    os.makedirs(args.work, exist_ok=True)
    cycles, pattern_cycles, stimulus, expected, care = streams(chains, args.seed)
    write_mem(os.path.join(args.work, "stimulus.mem"), stimulus)
    write_mem(os.path.join(args.work, "expected.mem"), expected)
    write_mem(os.path.join(args.work, "care.mem"), care)
    with open(os.path.join(args.work, "scan_shift_tb.sv"), "w") as out:
        out.write(testbench(args.top, netlist.ports, chains, cycles, bool(request)))

    sources = []
    for index, path in enumerate([args.netlist] + ([args.tile_netlist] if args.tile_netlist else [])):
        copy = os.path.join(args.work, f"netlist_{index}.v")
        copy_netlist(path, copy, ["dtf_tile", "fakeram_256x64"] if index == 0 and args.tile_netlist else [])
        sources.append(copy)
    ram = os.path.join(ROOT, "sim/fakeram_256x64.v")
    if args.simulator == "verilator":
        # The kit's sequential models are UDP tables, which Verilator does not take.
        kit = [os.path.join(KIT, f"asap7sc7p5t_{group}_RVT_TT_201020.v") for group in ("SIMPLE", "INVBUF", "AO", "OA")]
        kit += [os.path.join(KIT, "empty.v"), os.path.join(ROOT, "tests/cases/scan_cells.v")]
        obj = os.path.join(args.work, "obj")
        shutil.rmtree(obj, ignore_errors=True)
        build = ["verilator", "--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "--x-assign", "fast", "--x-initial", "fast",
                 "--build-jobs", str(args.threads), "-j", str(args.threads), "--Mdir", obj,
                 "--top-module", "scan_shift_tb", "-o", "scan_shift_sim"]
        simulate = [os.path.join(obj, "scan_shift_sim")]
    else:
        kit = kit_models()
        build = ["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"]
        simulate = ["vvp", "-n", "scan_shift.vvp"]
    code, seconds = run(build + ["scan_shift_tb.sv"] + sources + kit + [ram], os.path.join(args.work, "build.log"),
                        args.timeout, args.work)
    checks.judge("build", code == 0,
                 f"{args.simulator} {'ended with ' + str(code) if code else 'built'} in {seconds:.0f} s, "
                 f"log {args.work}/build.log")
    if code != 0:
        checks.finish()

    code, seconds = run(simulate, os.path.join(args.work, "sim.log"), args.timeout, args.work)
    log = open(os.path.join(args.work, "sim.log")).read()
    checks.judge("simulation", code == 0 and "DONE" in log, f"{cycles} shift cycles in {seconds:.0f} s"
                 + ("" if code == 0 else f", ended with {code}"))
    results = dict((int(c), int(n)) for c, n in re.findall(r"CHAIN (\d+) errors (\d+)", log))
    for c, (length, parity) in enumerate(chains):
        if c not in results:
            checks.judge(f"chain_{c}", False, "no result")
            continue
        mismatch = re.search(rf"MISMATCH chain {c} (cycle .*)", log)
        if results[c] == 0:
            checks.judge(f"chain_{c}", True,
                         f"scan_in[{c}] to scan_out[{c}] over {length} flops, 0011 and random patterns "
                         + ("out inverted" if parity else "out unchanged"))
        else:
            checks.judge(f"chain_{c}", False,
                         f"scan_in[{c}] to scan_out[{c}] over {length} flops, {results[c]} mismatches, "
                         + f"first at {mismatch.group(1) if mismatch else 'an unlisted cycle'}")
    if request:
        drops = re.search(r"REQUEST drops (\d+)", log)
        checks.judge("power_request", drops is not None and drops.group(1) == "0",
                     "trig_pwr_req " + ("held at 1 through every shift cycle" if drops and drops.group(1) == "0"
                                        else f"not 1 in {drops.group(1) if drops else 'unknown'} shift cycles"))
        if not checks.failures:
            print("iso_q and req_q took both values: every chain passed the 0011 pattern intact, "
                  "and the chains through tiles 1 to 7 pass the clamps, which are therefore open")
    checks.finish()


if __name__ == "__main__":
    main()
