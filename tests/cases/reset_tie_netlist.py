#!/usr/bin/env python3
# ============================================================================
# reset_tie_netlist.py
# Netlist copy with one output flop's reset tied off
# ============================================================================

import re
import sys

source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# The flop is the one whose Q drives the named output port.
driver = re.search(r"\.Q\(\s*" + re.escape(port) + r"\s*\)", text)
if not driver:
    sys.exit(f"no flop drives {port}")
start = text.rindex(";", 0, driver.start()) + 1
end = text.index(";", driver.end())
flop, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", text[start:end])
if count != 1:
    sys.exit(f"the flop driving {port} has no reset pin")
print(f"reset of the flop driving {port} tied high ({flop.split()[1]})")

open(target, "w").write(text[:start] + flop + text[end:])
