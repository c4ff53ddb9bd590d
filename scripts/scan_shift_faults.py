#!/usr/bin/env python3
import os
import re
import sys

tile_netlist, top_netlist, out = sys.argv[1:4]


def rewire(text, instance, pin, net):
    start = re.search(r"\s\\?" + re.escape(instance) + r"\s+\(", text)
    if not start:
        sys.exit(f"FAIL faults: no instance {instance}")
    end = text.index(";", start.end())
    statement = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", text[start.end():end], count=1)
    return text[:start.end()] + statement + text[end:]


# One tile flop leaves the chain in shift: its scan enable is tied low, so
# it captures functional data. The chain still traces.
tile = open(tile_netlist).read()
flops = re.findall(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s+\(", tile, flags=re.M)
victim = flops[len(flops) // 2].lstrip("\\")
open(os.path.join(out, "tile_scan_enable.v"), "w").write(rewire(tile, victim, "SE", "1'b0"))
print(f"tile_scan_enable: {victim} SE tied low")

# The power request register is cut out of its chain.
top = open(top_netlist).read()
request = re.search(r"^\s*SDFH\w+\s+\\(u_power_seq\.req_q\S*)\s+\(", top, flags=re.M)
if not request:
    sys.exit("FAIL faults: no u_power_seq.req_q register in the top netlist")
open(os.path.join(out, "top_broken_chain.v"), "w").write(rewire(top, request.group(1), "SI", "1'b0"))
print(f"top_broken_chain: {request.group(1)} SI tied low")

missing = os.path.join(out, "tile_missing.v")
if os.path.exists(missing):
    os.remove(missing)
