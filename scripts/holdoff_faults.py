#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Netlist, kit_directions, read_modules

top_netlist, out = sys.argv[1:3]
text = open(top_netlist).read()


def find_statement(text, name):
    start = re.search(r"^\s*(\w+)\s+\\(" + re.escape(name) + r"\S*)\s+\(", text, flags=re.M)
    if not start:
        return None
    return start, text.index(";", start.end())


def set_pin(text, instance, pin, net):
    start = re.search(r"\s\\?" + re.escape(instance) + r"\s+\(", text)
    if not start:
        sys.exit(f"FAIL faults: no instance {instance}")
    end = text.index(";", start.end())
    statement = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", text[start.end():end], count=1)
    return text[:start.end()] + statement + text[end:]


# An escaped net name keeps the space that ends it.
def pin_net(statement, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not found:
        return None
    net = found.group(1).strip()
    return net + " " if net.startswith("\\") else net


# HOLDOFF COUNTER OPEN
# Bit 0 of the counter loses its data input and stays unknown, so the first
# enabled match drives flush_req unknown.
found = find_statement(text, "u_recovery.holdoff_q[0]")
if not found:
    sys.exit("FAIL faults: no u_recovery.holdoff_q[0] register in the top netlist")
counter = found[0].group(2)
open(os.path.join(out, "top_holdoff_open.v"), "w").write(set_pin(text, counter, "D", "holdoff_fault_open"))
print(f"top_holdoff_open: {counter} D left open")

# PLAIN HOLDOFF REGISTER
# The first holdoff register whose chain goes on to another scan flop
# becomes the synthesis's plain flop, and that flop's SI takes the register's
# own SI net, so the chain still traces and shifts without it.
modules = read_modules(top_netlist)
if "dtf_top" not in modules:
    sys.exit(f"FAIL faults: no module dtf_top in {top_netlist}")
netlist = Netlist(modules["dtf_top"], modules, kit_directions())
plain = None
for name in [f"u_top_regs.rec_holdoff[{bit}]" for bit in range(8)] + [f"u_recovery.holdoff_q[{bit}]" for bit in range(8)]:
    found = find_statement(text, name)
    if not found or not found[0].group(1).startswith("SDFH"):
        continue
    register = found[0].group(2)
    terminals = netlist.reach(netlist.pin_net(register, "QN"))
    if len(terminals) == 1 and terminals[0][0] == "flop":
        plain = found, register, terminals[0][1]
        break
if plain is None:
    sys.exit("FAIL faults: no holdoff scan flop followed by another scan flop in the top netlist")
(start, end), register, following = plain
statement = text[start.end():end]
pins = ", ".join(f".{pin}({pin_net(statement, pin)})" for pin in ("CLK", "D", "QN"))
replaced = text[:start.start(1)] + f"DFFHQNx1_ASAP7_75t_R \\{register} ({pins})" + text[end:]
replaced = set_pin(replaced, following, "SI", pin_net(statement, "SI"))
open(os.path.join(out, "top_holdoff_plain.v"), "w").write(replaced)
print(f"top_holdoff_plain: {register} a DFFHQNx1, {following} SI from its SI net")
