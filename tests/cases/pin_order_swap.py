#!/usr/bin/env python3
# ============================================================================
# pin_order_swap.py
# Pin file copy with two pins' names exchanged
# ============================================================================

import sys

source, target, first, second = sys.argv[1:5]
lines = open(source).read().splitlines()
names = [line.split(",")[0] for line in lines]
if first not in names or second not in names:
    sys.exit(f"{first} or {second} is not in {source}")

swapped = {first: second, second: first}
with open(target, "w") as stream:
    for line, name in zip(lines, names):
        if name in swapped:
            line = swapped[name] + line[len(name):]
        stream.write(line + "\n")
print(f"{first} and {second} exchanged in {target}")
