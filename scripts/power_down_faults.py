#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import read_modules

tile_netlist, top_netlist, out = sys.argv[1:4]


def tie_input(text, instance, pin, value):
    start = re.search(r"^\s*\w+\s+\\?" + re.escape(instance) + r"\s+\(", text, flags=re.M)
    if not start:
        sys.exit(f"FAIL faults: no instance {instance}")
    end = text.index(";", start.end())
    statement = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({value})", text[start.end():end], count=1)
    return text[:start.end()] + statement + text[end:]


def write(name, text, what):
    open(os.path.join(out, f"{name}.v"), "w").write(text)
    print(f"{name}: {what}")


# TILE CONFIGURATION
# The OR-plane bank's clock gate never opens, in reset or on a write, so its
# configuration stays unknown after power-up.
tile = open(tile_netlist).read()
gate = re.search(r"^\s*ICG\w+\s+\\(u_tile_regs\.g_bank\[48\]\.\S+)\s+\(", tile, flags=re.M)
if not gate:
    sys.exit("FAIL faults: no clock gate of the OR-plane bank (48) in the tile netlist")
write("tile_config_open", tie_input(tile, gate.group(1), "ENA", "1'b0"), f"{gate.group(1)} ENA tied low")

# TOP CONTROLS
top = open(top_netlist).read()

# The other inputs of the AND gate that clamps tile 3's cond[0] are tied
# high, so the tile's unknown output passes while VDD_TRIG is off.
module = read_modules(top_netlist)["dtf_top"]
tile_3 = next(pins for cell, name, pins in module["instances"] if name == "u_tile_3")
# Hold buffers may stand between the tile's pin and its clamp.
cond_0 = tile_3["cond"][-1]
clamp = None
for step in range(16):
    readers = [(cell, name, pins) for cell, name, pins in module["instances"]
               if any(nets == [cond_0] for pin, nets in pins.items() if pin != "Y")]
    clamp = next(((name, pins) for cell, name, pins in readers if cell.startswith("AND")), None)
    buffers = [pins for cell, name, pins in readers if cell.startswith("BUF")]
    if clamp or len(buffers) != 1:
        break
    cond_0 = buffers[0]["Y"][0]
if not clamp:
    sys.exit("FAIL faults: no AND gate on u_tile_3 cond[0] in the top netlist")
opened = top
for pin, nets in clamp[1].items():
    if pin != "Y" and nets != [cond_0]:
        opened = tie_input(opened, clamp[0], pin, "1'b1")
write("top_clamp_open", opened, f"clamp gate {clamp[0]} of u_tile_3 cond[0] with its other inputs tied high")

# Position 4 always takes the tile's ring output, so words stop there while
# the tile is off.
write("top_bypass_stuck", tie_input(top, "u_control_pipe.position_bypass[4]$_DFF_P_", "D", "1'b0"),
      "position 4 ring bypass register held at 0")

# The ring node never quiesces, so a power-down waits for a gap in the ring
# traffic that back-to-back frames never leave.
write("top_quiesce_stuck", tie_input(top, "u_power_seq.quiesce$_SDFFE_PN0P_", "D", "1'b0"),
      "sequencer quiesce register held at 0")

# A fall of good while the tiles are up powers them down but neither sets
# FAULT nor clears PWR_CTRL.ON, so the tiles come back unasked.
write("top_fault_lost", tie_input(top, "u_power_seq.fault$_SDFF_PP0_", "D", "1'b0"),
      "sequencer fault register held at 0")
