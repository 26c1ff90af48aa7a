#!/usr/bin/env python3
# ============================================================================
# rc_corner.py
# Extraction rules scaled to an RC corner
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("rules")
parser.add_argument("factor", type=float)
parser.add_argument("out")
args = parser.parse_args()

# Each row of a capacitance table holds the distance, the coupling and
# fringe capacitance and the resistance. Only the two capacitances scale,
# as the corner's parasitics scale every capacitance, and the resistance
# tables stay as they are.
lines = []
table = None
scaled = 0
with open(args.rules) as stream:
    for line in stream:
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal":
            table = words[2]
        elif table and table != "RESOVER" and len(words) == 4:
            try:
                distance, coupling, fringe, resistance = (float(word) for word in words)
            except ValueError:
                pass
            else:
                line = f"{words[0]} {coupling * args.factor:.6g} {fringe * args.factor:.6g} {words[3]}\n"
                scaled += 1
        lines.append(line)

if scaled == 0:
    sys.exit(f"rc_corner: no capacitance row found in {args.rules}")
with open(args.out, "w") as stream:
    stream.writelines(lines)
print(f"rc_corner: {scaled} rows of {args.rules} scaled by {args.factor} into {args.out}")
