#!/usr/bin/env python3
# ============================================================================
# clock_gate_tie.py
# Netlist copy with one clock gate held open
# ============================================================================

import re
import sys

source, target, gate = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# The gate is the clock-gate cell whose instance name holds the given text.
match = re.search(r"sg13g2_slgcp_\d+\s+\\?(\S*" + re.escape(gate) + r"\S*)\s*\(", text)
if not match:
    sys.exit(f"no clock gate named like {gate}")
end = text.index(";", match.end())
cell, count = re.subn(r"\.GATE\([^()]*\)", ".GATE(1'b1)", text[match.start():end])
if count != 1:
    sys.exit(f"clock gate {match.group(1)} has no enable pin")
print(f"enable of {match.group(1)} tied high")

open(target, "w").write(text[:match.start()] + cell + text[end:])
