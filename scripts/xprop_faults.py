#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Netlist, kit_directions, read_modules

source, target = sys.argv[1:3]

# The flush_req register loses its data input, as a register without reset
# would leave it.
modules = read_modules(source)
netlist = Netlist(modules["dtf_top"], modules, kit_directions())
net = netlist.find("flush_req")
register = None
for _ in range(20):
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1 or not drivers[0][0]:
        break
    instance = drivers[0][0]
    if netlist.kind(instance) == "flop":
        register = instance
        break
    inputs = [pin for pin, kind in netlist.cells[instance][2].items() if kind == "input"]
    if len(inputs) != 1:
        break
    net = netlist.pin_net(instance, inputs[0])
if register is None:
    sys.exit("FAIL faults: no register found behind flush_req")

text = open(source).read()
start = re.search(r"\s\\?" + re.escape(register) + r"\s+\(", text)
end = text.index(";", start.end())
statement = re.sub(r"\.D\([^)]*\)", ".D(xprop_fault_open)", text[start.end():end], count=1)
open(target, "w").write(text[:start.end()] + statement + text[end:])
print(f"top_flush_open: {register} D left open")
