#!/usr/bin/env python3
# ============================================================================
# scan_cut_link.py
# Netlist copy with one scan link left open
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The 1000th scan input in the file lies in the middle of some chain.
links = [match for match in re.finditer(r"\.SCD\(([^()]*)\)", text)]
link = links[1000]
print(f"scan input at offset {link.start()} cut from {link.group(1).strip()}")

open(target, "w").write(text[:link.start()] + ".SCD()" + text[link.end():])
