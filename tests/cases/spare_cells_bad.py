#!/usr/bin/env python3
# ============================================================================
# spare_cells_bad.py
# Routed DEF with three spare cells changed
# ============================================================================

# One spare is moved by a site, one has another master and one input is
# taken off its tie net, so that the spare-cell check must report three
# faults.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()

text, moved = re.subn(r"(- spare_0_nand \S+ .*?\+ FIXED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1)
text, swapped = re.subn(r"(- spare_1_inverter_0 )sg13g2_inv_1", r"\1sg13g2_inv_2", text, count=1)
text, removed = re.subn(r" \( spare_2_nor A \)", "", text, count=1)
if (moved, swapped, removed) != (1, 1, 1):
    sys.exit(f"spare_cells_bad: edits applied {moved} {swapped} {removed}, expected 1 1 1")

with open(target, "w") as stream:
    stream.write(text)
