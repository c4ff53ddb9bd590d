#!/usr/bin/env python3
import argparse
import glob
import os
import re
import signal
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
failures = []


def judge(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def finish():
    print(f"{'FAIL' if failures else 'PASS'} power_down: {len(failures)} failed", flush=True)
    sys.exit(1 if failures else 0)


# On a time-out the whole process group goes, compiler and make included.
def run(command, log, timeout, cwd):
    start = time.time()
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout), time.time() - start
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "timeout", time.time() - start


def copy_netlist(source, target, drop, rename=None):
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", open(source).read())
    for module in drop:
        text = re.sub(rf"^module {module}\b.*?^endmodule", "", text, flags=re.S | re.M)
    if rename:
        text = re.sub(rf"^module {rename[0]}\b", f"module {rename[1]}", text, flags=re.M)
    open(target, "w").write(text)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=5400)
args = parser.parse_args()
work = os.path.abspath(args.work)

for path in (args.netlist, args.tile_netlist):
    if not os.path.isfile(path):
        judge("inputs", False, f"{path} is missing")
        finish()
print(f"netlist {args.netlist}, tile {args.tile_netlist}", flush=True)

# NETLIST COPIES
# Icarus has the kit's RVT models only, so the other flavours take them by
# name. The tile netlist sits behind a supply switch, under its own name, and
# a stub of the tile or the SRAM in the top's netlist gives way.
os.makedirs(work, exist_ok=True)
top = os.path.join(work, "dtf_top.v")
tile = os.path.join(work, "dtf_tile_core.v")
copy_netlist(args.netlist, top, ["dtf_tile", "fakeram_256x64"])
copy_netlist(args.tile_netlist, tile, [], ("dtf_tile", "dtf_tile_core"))

# BUILD AND RUN
kit = sorted(glob.glob(os.path.join(KIT, "asap7sc7p5t_*.v"))) + [os.path.join(KIT, "empty.v")]
sources = [os.path.join(ROOT, "scripts/power_down_tb.sv"), top, tile, os.path.join(ROOT, "scripts/power_down_tile.v"),
           os.path.join(ROOT, "sim/fakeram_256x64.v")] + kit
code, seconds = run(["iverilog", "-g2012", "-o", "power_down.vvp", "-s", "power_down_tb"] + sources,
                    os.path.join(work, "build.log"), args.timeout, work)
judge("build", code == 0, f"iverilog {'ended with ' + str(code) if code else 'compiled'} in {seconds:.0f} s")
if code != 0:
    os.system(f"grep -m5 -i error {work}/build.log")
    finish()

code, seconds = run(["vvp", "-n", "power_down.vvp"], os.path.join(work, "sim.log"), args.timeout, work)
log = open(os.path.join(work, "sim.log")).read()
for line in re.findall(r"^(?:PHASE|ERROR) .*$", log, flags=re.M):
    print(line)
errors = re.search(r"^ERRORS (\d+)", log, flags=re.M)
frames = re.search(r"^FRAMES (\d+)", log, flags=re.M)
judge("simulation", code == 0 and errors is not None,
      f"{frames.group(1) if frames else 'no'} ring frames in {seconds:.0f} s"
      + ("" if code == 0 else f", ended with {code}") + ("" if errors else ", no end of test"))
if errors is None:
    finish()

top_unknown = re.search(r"^TOP unknown_samples (\d+)(.*)$", log, flags=re.M)
judge("top_outputs", top_unknown is not None and top_unknown.group(1) == "0",
      "every top output known from reset, with VDD_TRIG off and on" if top_unknown and top_unknown.group(1) == "0"
      else f"unknown in {top_unknown.group(1) if top_unknown else 'unread'} samples{top_unknown.group(2) if top_unknown else ''}")
tiles = dict((int(t), int(n)) for t, n in re.findall(r"^TILE (\d) unknown_samples (\d+)", log, flags=re.M))
judge("tile_outputs", len(tiles) == 8 and not any(tiles.values()),
      "outputs of all 8 tiles known from their reset release after power-up" if len(tiles) == 8 and not any(tiles.values())
      else "unknown samples by tile " + ", ".join(f"{t}: {n}" for t, n in sorted(tiles.items())))
judge("signature", errors.group(1) == "0",
      "tile 0 configuration written and read back through the ring, condition 0 reached flush_req"
      if errors.group(1) == "0" else f"{errors.group(1)} errors, first listed above")
print("run kept to one tile's full signature: the other tiles are powered, reset and in the ring, "
      "and their outputs are checked, but take no load", flush=True)
finish()
