#!/usr/bin/env python3
import argparse
import os
import re

from netlist_sim import Checks, ROOT, add_arguments, copy_netlist, icarus

CONTROL = ["flush_req", "cap_valid", "cap_last", "trig_pwr_req", "ring_tx_frame"] + [f"scan_out[{c}]" for c in range(9)]

checks = Checks("xprop")
parser = argparse.ArgumentParser()
add_arguments(parser, timeout=1800)
args = parser.parse_args()
work = os.path.abspath(args.work)

checks.require((args.netlist,))
print(f"netlist {args.netlist}, tiles unpowered (every tile output unknown)", flush=True)

# NETLIST COPY
os.makedirs(work, exist_ok=True)
netlist = os.path.join(work, "dtf_top.v")
copy_netlist(args.netlist, netlist, ["dtf_tile", "fakeram_256x64"])

# BUILD AND RUN
code, seconds, log = icarus(checks, [netlist, os.path.join(ROOT, "scripts/xprop_tile_off.v")], work, args.timeout)
checked = re.search(r"CHECKED (\d+) fab_clk cycles", log)
checks.judge("simulation", code == 0 and checked is not None,
             f"{checked.group(1) if checked else 'no'} fab_clk cycles after reset in {seconds:.0f} s"
             + ("" if code == 0 else f", ended with {code}"))
if not checked:
    checks.finish()

unknown = {name: (count, at) for name, count, at in re.findall(r"UNKNOWN (\S+) (\d+) samples, first at (\S+)", log)}
for name in CONTROL:
    if name in unknown:
        checks.judge(name, False, f"unknown in {unknown[name][0]} samples after reset, first at {unknown[name][1]} ns")
    else:
        checks.judge(name, True, "known in every cycle after reset")
for name in ("cap_data", "ring_tx_data"):
    print(f"note {name}: " + (f"unknown in {unknown[name][0]} samples, first at {unknown[name][1]} ns"
                              if name in unknown else "known in every cycle after reset"))
checks.finish()
