#!/usr/bin/env python3
import argparse
import re

from netlist_sim import Checks
from scan_shift import Netlist, kit_directions, read_modules, trace

NEW_REGISTERS = [f"u_recovery.holdoff_q[{bit}]" for bit in range(8)] + [f"u_top_regs.rec_holdoff[{bit}]" for bit in range(8)]

checks = Checks("holdoff_chains")
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--released", required=True)
parser.add_argument("--tile-netlist", required=True)
args = parser.parse_args()

checks.require((args.netlist, args.released, args.tile_netlist))
print(f"netlist {args.netlist}, released {args.released}", flush=True)

tile = read_modules(args.tile_netlist).get("dtf_tile")
if not tile:
    checks.judge("inputs", False, f"no module dtf_tile in {args.tile_netlist}")
    checks.finish()
library = {"dtf_tile": {"ports": tile["ports"]}}
directions = kit_directions()

# Only the top's own flops are counted, so each tile passes as a chain of no length.
through_tiles = {c: (0, 0) for c in range(8)}


# CHAINS OF EACH RELEASE
def read_chains(path, label):
    modules = read_modules(path)
    if "dtf_top" not in modules:
        checks.judge("inputs", False, f"no module dtf_top in {path}")
        checks.finish()
    netlist = Netlist(modules["dtf_top"], library, directions)
    chains = {}
    for c in range(len(netlist.ports["scan_in"][1])):
        steps, length, parity, error = trace(netlist, f"scan_in[{c}]", through_tiles)
        if error is None and steps[-1][1] != f"scan_out[{c}]":
            error = f"ends at {steps[-1][1]}"
        if error:
            checks.judge(f"trace_{label}_{c}", False, error)
        chains[c] = [step[1] for step in steps if step[0] == "flop"]
    return netlist, chains


netlist, chains = read_chains(args.netlist, "holdoff")
released_chains = read_chains(args.released, "released")[1]
chain_of = {flop: c for c, flops in chains.items() for flop in flops}

# REGISTERS
# Scan shift counts scan flops alone, so a register that the ECO left as the
# synthesis's plain flop would stay out of every chain without a failure.
registers = [name for name in netlist.cells
             if netlist.kind(name) in ("flop", "sequential") and not netlist.cells[name][0].startswith("ICG")]
plain = [f"{name} {netlist.cells[name][0]}" for name in registers if netlist.kind(name) != "flop"]
checks.judge("registers", bool(registers) and not plain,
             f"{len(registers) - len(plain)} of {len(registers)} registers are scan flops"
             + (f", not {', '.join(plain[:3])}" if plain else ""))

# NEW REGISTERS
found = {}
for register in NEW_REGISTERS:
    pattern = re.compile(re.escape(register) + r"(\$\S*)?")
    found[register] = [name for name in registers if pattern.fullmatch(name)]
missing = [register for register, names in found.items() if len(names) != 1]
unchained = [names[0] for names in found.values() if len(names) == 1 and names[0] not in chain_of]
new_chains = sorted({chain_of[names[0]] for names in found.values() if len(names) == 1 and names[0] in chain_of})
checks.judge("new_registers", not missing and not unchained,
             f"{len(NEW_REGISTERS) - len(missing) - len(unchained)} of {len(NEW_REGISTERS)} holdoff registers "
             f"on chain {', '.join(map(str, new_chains)) or 'none'}"
             + (f", not found once: {', '.join(missing[:4])}" if missing else "")
             + (f", on no chain: {', '.join(unchained[:4])}" if unchained else ""))

# CHAIN LENGTHS AGAINST RELEASE 1.0
# Every released flop stays on its chain, and the chains gain the holdoff
# registers and nothing else.
new_names = {names[0] for names in found.values() if len(names) == 1}
released_flops = {flop for flops in released_chains.values() for flop in flops}
changes = []
lost = []
for c in sorted(set(chains) | set(released_chains)):
    now, before = set(chains.get(c, [])), set(released_chains.get(c, []))
    if now != before:
        changes.append(f"chain {c} from {len(before)} to {len(now)} flops")
    lost += sorted(before - now)
others = sorted(set(chain_of) - released_flops - new_names)
grown = len(chain_of) - len(released_flops)
checks.judge("chain_lengths", grown == len(NEW_REGISTERS) and not lost and not others,
             f"{grown} flops more than release 1.0, " + (", ".join(changes) if changes else "no chain changed")
             + (f", released flops off their chain: {', '.join(lost[:3])}" if lost else "")
             + (f", other flops added: {', '.join(others[:3])}" if others else ""))
checks.finish()
