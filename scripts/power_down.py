#!/usr/bin/env python3
import argparse
import os
import re
import shutil
from concurrent.futures import ThreadPoolExecutor

from netlist_sim import Checks, ROOT, add_arguments, copy_netlist, kit_models, run
from scan_shift import Netlist, kit_directions, read_modules

RUNS = {
    "load_tile0": ["+run=load", "+tile=0"],
    "load_tile7": ["+run=load", "+tile=7"],
    "traffic": ["+run=traffic"],
    "fault": ["+run=fault"],
}
# Checks of the bench that each run must report with no error.
CHECKS = {
    "load_tile0": ["ring", "off", "signature", "flush"],
    "load_tile7": ["ring", "off", "signature", "flush"],
    "traffic": ["ring", "off", "traffic"],
    "fault": ["ring", "off", "power_fault"],
}
TILE_OUTPUTS = ["hub_west_out", "hub_west_en", "hub_east_out", "hub_east_en", "ring_out_valid", "ring_out_frame",
                "ring_out_data", "cond", "scan_out"]

checks = Checks("power_down")
parser = argparse.ArgumentParser()
add_arguments(parser, timeout=5400, tile_netlist="required")
parser.add_argument("--runs", default=",".join(RUNS))
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
work = os.path.abspath(args.work)
runs = args.runs.split(",")

checks.require((args.netlist, args.tile_netlist))
for tool in ("iverilog", "vvp"):
    if not shutil.which(tool):
        checks.judge("inputs", False, f"{tool} is not installed")
        checks.finish()
unknown_runs = [name for name in runs if name not in RUNS]
if unknown_runs:
    checks.judge("inputs", False, f"no run named {', '.join(unknown_runs)}")
    checks.finish()
print(f"netlist {args.netlist}, tile {args.tile_netlist}, runs {', '.join(runs)}", flush=True)

# NETLIST COPIES
# The tile netlist sits behind a supply switch, under its own name.
os.makedirs(work, exist_ok=True)
top = os.path.join(work, "dtf_top.v")
tile = os.path.join(work, "dtf_tile_core.v")
copy_netlist(args.netlist, top, ["dtf_tile", "fakeram_256x64"])
copy_netlist(args.tile_netlist, tile, [], ("dtf_tile", "dtf_tile_core"))

# CLAMP PROBES
# From each tile output, through buffers and inverters, to the first gate.
# That gate is the clamp, merged by synthesis with the logic behind it. A
# tile output that reaches a register, a port or another tile without a gate
# is not clamped at all.
modules = read_modules(top)
if "dtf_top" not in modules:
    checks.judge("inputs", False, f"no module dtf_top in {args.netlist}")
    checks.finish()
tile_ports = read_modules(args.tile_netlist).get("dtf_tile", {}).get("ports", {})
if not tile_ports:
    checks.judge("inputs", False, f"no module dtf_tile in {args.tile_netlist}")
    checks.finish()
netlist = Netlist(modules["dtf_top"], {"dtf_tile": {"ports": tile_ports}}, kit_directions())
tile_instances = {name: pins for cell, name, pins in modules["dtf_top"]["instances"] if cell == "dtf_tile"}

probes = {}
unclamped = []
for t in range(8):
    pins = tile_instances.get(f"u_tile_{t}")
    if pins is None:
        checks.judge("inputs", False, f"no instance u_tile_{t} in {args.netlist}")
        checks.finish()
    gates = []
    for port in TILE_OUTPUTS:
        for net in pins.get(port, []):
            frontier = [netlist.find(net)]
            seen = set()
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in netlist.sinks.get(current, []):
                    kind = netlist.kind(instance) if instance else "port"
                    output = [p for p, k in netlist.cells[instance][2].items() if k == "output"] if instance else []
                    if kind == "single" and output:
                        frontier.append(netlist.pin_net(instance, output[0]))
                    elif kind == "gate" and output:
                        gates.append(netlist.pin_net(instance, output[0]))
                    else:
                        unclamped.append(f"u_tile_{t}.{port} to {instance or pin}")
    probes[t] = sorted(set(gates))
    if not probes[t]:
        checks.judge("inputs", False, f"no gate reads an output of u_tile_{t} in {args.netlist}")
        checks.finish()

ports = {name for name, (kind, width) in modules["dtf_top"]["ports"].items() if width}


def reference(net):
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", net)
    if bit and bit.group(1) in ports:
        return f"power_down_tb.dut.{net}"
    return f"power_down_tb.dut.\\{net} "


lines = ["module power_down_probes;", ""]
for t in range(8):
    lines.append(f"  wire [{len(probes[t]) - 1}:0] tile_{t} = {{")
    lines.append(",\n".join(f"    {reference(net)}" for net in probes[t]))
    lines.append("  };")
lines += ["", "  int unknown [8];", "  int first_bit [8];", "  realtime first_at [8];", "",
          "  task automatic note(int t, logic [4095:0] bits, int width);",
          "    if (unknown[t] == 0)",
          "      for (int k = width - 1; k >= 0; k--)",
          "        if (bits[k] !== 1'b0 && bits[k] !== 1'b1) begin",
          "          first_bit[t] = k;",
          "          first_at[t] = $realtime;",
          "        end",
          "    unknown[t]++;",
          "  endtask", "",
          "  always @(negedge power_down_tb.fab_clk)",
          "    if (power_down_tb.checking && power_down_tb.vdd_trig === 1'b0) begin"]
for t in range(8):
    lines.append(f"      if ((^tile_{t}) === 1'bx) note({t}, tile_{t}, {len(probes[t])});")
lines += ["    end", "",
          "  task automatic report();",
          "    for (int t = 0; t < 8; t++)",
          "      $display(\"CLAMP %0d unknown_samples %0d bit %0d at %0.1f ns\", t, unknown[t], first_bit[t], first_at[t]);",
          "  endtask", "", "endmodule", ""]
probe_file = os.path.join(work, "power_down_probes.v")
open(probe_file, "w").write("\n".join(lines))
print("clamp probes: " + ", ".join(f"tile {t} {len(probes[t])} gates" for t in range(8)), flush=True)

# BUILD
scripts = os.path.join(ROOT, "scripts")
sources = [os.path.join(scripts, "power_down_tb.sv"), probe_file, top, tile, os.path.join(scripts, "power_down_tile.v"),
           os.path.join(ROOT, "sim/fakeram_256x64.v")]
code, seconds = run(["iverilog", "-g2012", "-I", scripts, "-o", "power_down.vvp", "-s", "power_down_tb"]
                    + sources + kit_models(), os.path.join(work, "build.log"), args.timeout, work)
checks.judge("build", code == 0, f"iverilog {'ended with ' + str(code) if code else 'compiled'} in {seconds:.0f} s")
if code != 0:
    os.system(f"grep -m5 -i error {work}/build.log")
    checks.finish()


# RUNS
def simulate(name):
    return run(["vvp", "-n", "power_down.vvp"] + RUNS[name], os.path.join(work, f"{name}.log"), args.timeout, work)


with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
    results = dict(zip(runs, pool.map(simulate, runs)))

for name in runs:
    code, seconds = results[name]
    log = open(os.path.join(work, f"{name}.log")).read()
    for line in re.findall(r"^(?:PHASE|ERROR) .*$", log, flags=re.M):
        print(line)
    ended = re.search(rf"^END ", log, flags=re.M) is not None
    frames = re.search(r"^FRAMES (\d+)", log, flags=re.M)
    checks.judge("simulation", code == 0 and ended,
                 f"{name} run: {frames.group(1) if frames else 'no'} ring frames in {seconds:.0f} s"
                 + ("" if code == 0 else f", ended with {code}") + ("" if ended else ", no end of test"))
    if not ended:
        print("\n".join(log.splitlines()[-5:]))
        continue

    top_unknown = re.search(r"^TOP unknown_samples (\d+)(.*)$", log, flags=re.M)
    top_known = top_unknown is not None and top_unknown.group(1) == "0"
    checks.judge("top_outputs", top_known,
                 f"{name} run: every top output known in every cycle from reset" if top_known
                 else f"{name} run: unknown in {top_unknown.group(1) if top_unknown else 'unread'} samples"
                 + (top_unknown.group(2) if top_unknown else ""))

    tiles = dict((int(t), int(n)) for t, n in re.findall(r"^TILE (\d) unknown_samples (\d+)", log, flags=re.M))
    tiles_known = len(tiles) == 8 and not any(tiles.values())
    checks.judge("tile_outputs", tiles_known,
                 f"{name} run: outputs of all 8 tiles known from their reset release after each power-up" if tiles_known
                 else f"{name} run: unknown samples by tile " + ", ".join(f"{t}: {n}" for t, n in sorted(tiles.items())))

    clamps = {int(t): (int(n), int(bit), at) for t, n, bit, at in
              re.findall(r"^CLAMP (\d) unknown_samples (\d+) bit (\d+) at (\S+)", log, flags=re.M)}
    open_clamps = [f"tile {t}: {n} samples, first {probes[t][len(probes[t]) - 1 - bit]} at {at} ns"
                   for t, (n, bit, at) in sorted(clamps.items()) if n]
    clamps_ok = len(clamps) == 8 and not open_clamps and not unclamped
    checks.judge("clamps", clamps_ok,
                 f"{name} run: {sum(len(p) for p in probes.values())} top cells that read tile outputs known "
                 "in every cycle with VDD_TRIG off" if clamps_ok
                 else f"{name} run: " + "; ".join(open_clamps + [f"{path} without a clamp" for path in unclamped[:5]]
                                              + ([] if len(clamps) == 8 else ["probe report missing"])))

    bypass = {int(t): (int(words), int(errors), rest) for t, words, errors, rest in
              re.findall(r"^BYPASS (\d) words (\d+) errors (\d+)(.*)$", log, flags=re.M)}
    bypass_bad = [f"position {t}: {errors} errors{rest}" for t, (words, errors, rest) in sorted(bypass.items()) if errors]
    bypass_idle = [str(t) for t, (words, errors, rest) in sorted(bypass.items()) if not words]
    bypass_ok = len(bypass) == 7 and not bypass_bad and not bypass_idle
    checks.judge("bypass", bypass_ok,
                 f"{name} run: positions 0 to 6 passed " + ", ".join(str(bypass[t][0]) for t in range(7))
                 + " words to the next position in one cycle while trig_pwr_req was low" if bypass_ok
                 else f"{name} run: " + "; ".join(bypass_bad + ([f"no word passed position {', '.join(bypass_idle)}"]
                                                            if bypass_idle else [])
                                              + ([] if len(bypass) == 7 else ["bypass report missing"])))

    errors = dict(re.findall(r"^ERRORS (\w+) (\d+)", log, flags=re.M))
    for check in CHECKS[name] + [k for k, n in errors.items() if k not in CHECKS[name] and n != "0"]:
        count = errors.get(check)
        checks.judge(check, count == "0",
                     f"{name} run: no error" if count == "0"
                     else f"{name} run: {count if count else 'no count of'} errors, first listed above")

loaded = [RUNS[name][1][-1] for name in runs if name.startswith("load")]
if loaded:
    print(f"signature loaded in full into tile {' and '.join(loaded)}, one register into each other tile", flush=True)
checks.finish()
