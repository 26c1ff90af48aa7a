#!/usr/bin/env python3
# ============================================================================
# spare_cells_taken.py
# Routed DEF with one spare MUX2 taken by a change
# ============================================================================

# The inputs of spare_3_mux leave their tie nets for a net of their own, as
# a change that uses the spare would leave them.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()

text, freed = re.subn(r"\s*\( spare_3_mux (?:A0|A1|S) \)", "", text)
text, counted = re.subn(r"^NETS (\d+) ;\n",
                        lambda m: f"NETS {int(m.group(1)) + 1} ;\n"
                                  "    - spare_case_select ( spare_3_mux A0 ) ( spare_3_mux A1 ) ( spare_3_mux S ) + USE SIGNAL ;\n",
                        text, count=1, flags=re.M)
if (freed, counted) != (3, 1):
    sys.exit(f"spare_cells_taken: edits applied {freed} {counted}, expected 3 1")

with open(target, "w") as stream:
    stream.write(text)
