#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]

# The OR-plane bank's clock gate never opens, in reset or on a write, so its
# configuration stays unknown after power-up.
text = open(source).read()
gate = re.search(r"^\s*ICG\w+\s+\\(u_tile_regs\.g_bank\[48\]\.\S+)\s+\(", text, flags=re.M)
if not gate:
    sys.exit("FAIL faults: no clock gate of the OR-plane bank (48) in the tile netlist")
start = gate.end()
end = text.index(";", start)
statement = re.sub(r"\.ENA\([^)]*\)", ".ENA(1'b0)", text[start:end], count=1)
open(target, "w").write(text[:start] + statement + text[end:])
print(f"tile_config_open: {gate.group(1)} ENA tied low")
