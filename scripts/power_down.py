#!/usr/bin/env python3
import argparse
import os
import re

from netlist_sim import Checks, ROOT, add_arguments, copy_netlist, icarus

checks = Checks("power_down")
parser = argparse.ArgumentParser()
add_arguments(parser, timeout=5400, tile_netlist="required")
args = parser.parse_args()
work = os.path.abspath(args.work)

checks.require((args.netlist, args.tile_netlist))
print(f"netlist {args.netlist}, tile {args.tile_netlist}", flush=True)

# NETLIST COPIES
# The tile netlist sits behind a supply switch, under its own name.
os.makedirs(work, exist_ok=True)
top = os.path.join(work, "dtf_top.v")
tile = os.path.join(work, "dtf_tile_core.v")
copy_netlist(args.netlist, top, ["dtf_tile", "fakeram_256x64"])
copy_netlist(args.tile_netlist, tile, [], ("dtf_tile", "dtf_tile_core"))

# BUILD AND RUN
code, seconds, log = icarus(checks, [top, tile, os.path.join(ROOT, "scripts/power_down_tile.v")], work, args.timeout)
for line in re.findall(r"^(?:PHASE|ERROR) .*$", log, flags=re.M):
    print(line)
errors = re.search(r"^ERRORS (\d+)", log, flags=re.M)
frames = re.search(r"^FRAMES (\d+)", log, flags=re.M)
checks.judge("simulation", code == 0 and errors is not None,
             f"{frames.group(1) if frames else 'no'} ring frames in {seconds:.0f} s"
             + ("" if code == 0 else f", ended with {code}") + ("" if errors else ", no end of test"))
if errors is None:
    checks.finish()

top_unknown = re.search(r"^TOP unknown_samples (\d+)(.*)$", log, flags=re.M)
top_known = top_unknown is not None and top_unknown.group(1) == "0"
checks.judge("top_outputs", top_known,
             "every top output known from reset, with VDD_TRIG off and on" if top_known
             else f"unknown in {top_unknown.group(1) if top_unknown else 'unread'} samples"
             + (top_unknown.group(2) if top_unknown else ""))
tiles = dict((int(t), int(n)) for t, n in re.findall(r"^TILE (\d) unknown_samples (\d+)", log, flags=re.M))
tiles_known = len(tiles) == 8 and not any(tiles.values())
checks.judge("tile_outputs", tiles_known,
             "outputs of all 8 tiles known from their reset release after power-up" if tiles_known
             else "unknown samples by tile " + ", ".join(f"{t}: {n}" for t, n in sorted(tiles.items())))
checks.judge("signature", errors.group(1) == "0",
             "tile 0 configuration written and read back through the ring, condition 0 reached flush_req"
             if errors.group(1) == "0" else f"{errors.group(1)} errors, first listed above")
print("run kept to one tile's full signature: the other tiles are powered, reset and in the ring, "
      "and their outputs are checked, but take no load", flush=True)
checks.finish()
