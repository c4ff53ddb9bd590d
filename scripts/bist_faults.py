#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]

# Address bit 3 of the BIST stays 0, so March C- covers half of each macro
# and never reaches its last address. Reads still match what was written.
text = open(source).read()
register = re.search(r"^\s*SDFH\w+\s+\\(u_mbist\.sram_addr\[3\]\S*)\s+\(", text, flags=re.M)
if not register:
    sys.exit("FAIL faults: no u_mbist.sram_addr[3] register in the top netlist")
end = text.index(";", register.end())
statement = re.sub(r"\.D\([^)]*\)", ".D(1'b0)", text[register.end():end], count=1)
open(target, "w").write(text[:register.end()] + statement + text[end:])
print(f"bist_address_stuck: {register.group(1)} D tied low")
