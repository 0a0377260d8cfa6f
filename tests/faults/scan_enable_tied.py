# Scan enable tied low
import os
import re
import sys

netlist = os.environ.get("FAULT_NETLIST", "build/flow/final.v")

with open(netlist) as handle:
    text = handle.read()

# Pick the first scan flop of the AHB slave
flop = re.search(r"^\s*SDF\w+\s+(\\u_ahb\.\S+)\s*\((.*?)\);", text, re.M | re.S)
if flop is None:
    sys.exit(f"scan_enable_tied: no u_ahb scan flop in {netlist}")
pins, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"scan_enable_tied: {flop.group(1)} has {count} SE pins")

# Tie its SE pin to a constant 0
text = text[:flop.start(2)] + pins + text[flop.end(2):]
with open(netlist, "w") as handle:
    handle.write(text)
print(f"scan_enable_tied: SE of {flop.group(1)} tied to 1'b0 in {netlist}")
