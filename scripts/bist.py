#!/usr/bin/env python3
import argparse
import os
import re
import shutil

from netlist_sim import Checks, ROOT, add_arguments, copy_netlist, kit_models, run

checks = Checks("bist")
parser = argparse.ArgumentParser()
add_arguments(parser, timeout=1800)
parser.add_argument("--sram-stuck", action="store_true", help="both SRAM models hold bit 0 of word 255 at 1")
args = parser.parse_args()
work = os.path.abspath(args.work)

checks.require((args.netlist,))
for tool in ("iverilog", "vvp"):
    if not shutil.which(tool):
        checks.judge("inputs", False, f"{tool} is not installed")
        checks.finish()
print(f"netlist {args.netlist}, tiles unpowered, SRAM models "
      + ("with a stuck-at-1 cell (+sram_stuck)" if args.sram_stuck else "without fault"), flush=True)

# NETLIST COPY
os.makedirs(work, exist_ok=True)
netlist = os.path.join(work, "dtf_top.v")
copy_netlist(args.netlist, netlist, ["dtf_tile", "fakeram_256x64"])
if not re.search(r"^\s*fakeram_256x64\s+\\u_sram_a\.u_macro\s.*^\s*fakeram_256x64\s+\\u_sram_b\.u_macro\s",
                 open(netlist).read(), flags=re.M | re.S):
    checks.judge("inputs", False, "SRAM instances u_sram_a.u_macro and u_sram_b.u_macro not found in the netlist")
    checks.finish()

# BUILD AND RUN
scripts = os.path.join(ROOT, "scripts")
sources = [os.path.join(scripts, "bist_tb.sv"), netlist, os.path.join(scripts, "xprop_tile_off.v"),
           os.path.join(ROOT, "sim/fakeram_256x64.v")]
code, seconds = run(["iverilog", "-g2012", "-I", scripts, "-o", "bist.vvp", "-s", "bist_tb"] + sources + kit_models(),
                    os.path.join(work, "build.log"), args.timeout, work)
checks.judge("build", code == 0, f"iverilog {'ended with ' + str(code) if code else 'compiled'} in {seconds:.0f} s")
if code != 0:
    os.system(f"grep -m5 -i error {work}/build.log")
    checks.finish()

code, seconds = run(["vvp", "-n", "bist.vvp"] + (["+sram_stuck"] if args.sram_stuck else []),
                    os.path.join(work, "sim.log"), args.timeout, work)
log = open(os.path.join(work, "sim.log")).read()
for line in re.findall(r"^(?:ERROR|BIST) .*$", log, flags=re.M):
    print(line)
ended = re.search(r"^END$", log, flags=re.M) is not None
checks.judge("simulation", code == 0 and ended,
             f"two BIST runs in {seconds:.0f} s" + ("" if code == 0 else f", ended with {code}")
             + ("" if ended else ", no end of test"))
if not ended:
    print("\n".join(log.splitlines()[-5:]))
    checks.finish()

# RESULTS
errors = re.search(r"^ERRORS ring (\d+) bist_status (\d+) fail_bits (\d+)", log, flags=re.M)
runs = re.findall(r"^BIST (\d) status (\S+) FAIL_A (\S) FAIL_B (\S) operations (\d+) (\d+)", log, flags=re.M)
if not errors or len(runs) != 2:
    checks.judge("simulation", False, "no error counts or BIST results in the log")
    checks.finish()

checks.judge("ring", errors.group(1) == "0",
             "ID and every BIST_CTRL and BIST_STATUS frame answered" if errors.group(1) == "0"
             else f"{errors.group(1)} frames answered wrongly, first listed above")
checks.judge("bist_status", errors.group(2) == "0",
             "BIST_STATUS 00 after reset, 01 after each START, DONE set with BUSY clear" if errors.group(2) == "0"
             else f"{errors.group(2)} errors, first listed above")
passes = errors.group(3) == "0"
checks.judge("fail_bits", passes,
             "FAIL_A and FAIL_B clear after both runs" if passes
             else "; ".join(f"run {n}: BIST_STATUS {status}, FAIL_A {a}, FAIL_B {b}" for n, status, a, b, _, _ in runs))

march = dict((int(m), (int(n), rest)) for m, n, rest in re.findall(r"^MARCH (\d) errors (\d+)(.*)$", log, flags=re.M))
march_ok = len(march) == 2 and not any(n for n, _ in march.values())
checks.judge("march", march_ok,
             "each run gave both macros exactly the 2,560 operations of March C- in order" if march_ok
             else "; ".join(f"SRAM {'AB'[m]}: {n} wrong operations{rest}" for m, (n, rest) in sorted(march.items()))
             + ("" if len(march) == 2 else "macro report missing"))
checks.finish()
