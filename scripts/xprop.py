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
CONTROL = ["flush_req", "cap_valid", "cap_last", "trig_pwr_req", "ring_tx_frame"] + [f"scan_out[{c}]" for c in range(9)]
failures = []


def judge(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def finish():
    print(f"{'FAIL' if failures else 'PASS'} xprop: {len(failures)} failed", flush=True)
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


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()
work = os.path.abspath(args.work)

if not os.path.isfile(args.netlist):
    judge("inputs", False, f"{args.netlist} is missing")
    finish()
print(f"netlist {args.netlist}, tiles unpowered (every tile output unknown)", flush=True)

# NETLIST COPY
# Icarus has the kit's RVT models only, so the other flavours take them by name.
# A stub of the tile or the SRAM in the top's netlist gives way to the models.
os.makedirs(work, exist_ok=True)
netlist = os.path.join(work, "dtf_top.v")
text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", open(args.netlist).read())
text = re.sub(r"^module (dtf_tile|fakeram_256x64)\b.*?^endmodule", "", text, flags=re.S | re.M)
open(netlist, "w").write(text)

# BUILD AND RUN
kit = sorted(glob.glob(os.path.join(KIT, "asap7sc7p5t_*.v"))) + [os.path.join(KIT, "empty.v")]
sources = [os.path.join(ROOT, "scripts/xprop_tb.sv"), netlist, os.path.join(ROOT, "scripts/xprop_tile_off.v"),
           os.path.join(ROOT, "sim/fakeram_256x64.v")] + kit
code, seconds = run(["iverilog", "-g2012", "-o", "xprop.vvp", "-s", "xprop_tb"] + sources,
                    os.path.join(work, "build.log"), args.timeout, work)
judge("build", code == 0, f"iverilog {'ended with ' + str(code) if code else 'compiled'} in {seconds:.0f} s")
if code != 0:
    os.system(f"grep -m5 -i error {work}/build.log")
    finish()

code, seconds = run(["vvp", "-n", "xprop.vvp"], os.path.join(work, "sim.log"), args.timeout, work)
log = open(os.path.join(work, "sim.log")).read()
checked = re.search(r"CHECKED (\d+) fab_clk cycles", log)
judge("simulation", code == 0 and checked is not None,
      f"{checked.group(1) if checked else 'no'} fab_clk cycles after reset in {seconds:.0f} s"
      + ("" if code == 0 else f", ended with {code}"))
if not checked:
    finish()

unknown = {name: (count, at) for name, count, at in re.findall(r"UNKNOWN (\S+) (\d+) samples, first at (\S+)", log)}
for name in CONTROL:
    if name in unknown:
        judge(name, False, f"unknown in {unknown[name][0]} samples after reset, first at {unknown[name][1]} ns")
    else:
        judge(name, True, "known in every cycle after reset")
for name in ("cap_data", "ring_tx_data"):
    print(f"note {name}: " + (f"unknown in {unknown[name][0]} samples, first at {unknown[name][1]} ns"
                              if name in unknown else "known in every cycle after reset"))
finish()
