#!/usr/bin/env python3
# ============================================================================
# eco_short_case.py
# Spliced DEF with a touched net laid over a far net
# ============================================================================

import json
import re
import sys

WIRE = re.compile(r"(?:\+ ROUTED|NEW) (Metal2 \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \))")
FAR = 100000


def main():
    source, held, target = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    with open(held) as stream:
        region = json.load(stream)["region"]
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    nets = list(re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start.end():end.start()], re.S | re.M))

    touched = next((net for net in nets if net.group(1).startswith("eco_") and "+ ROUTED" in net.group(2)), None)
    if touched is None:
        sys.exit("%s has no routed net of the change" % source)

    # A Metal2 wire of another net, 100 um or more outside the scratch design
    box = [region[0] - FAR, region[1] - FAR, region[2] + FAR, region[3] + FAR]
    victim = None
    for net in nets:
        if net.group(1).startswith("eco_"):
            continue
        for wire in WIRE.finditer(net.group(2)):
            x1, y1 = int(wire.group(2)), int(wire.group(3))
            x2 = x1 if wire.group(4) == "*" else int(wire.group(4))
            y2 = y1 if wire.group(5) == "*" else int(wire.group(5))
            if abs(x2 - x1) + abs(y2 - y1) < 2000:
                continue
            if max(x1, x2) < box[0] or min(x1, x2) > box[2] or max(y1, y2) < box[1] or min(y1, y2) > box[3]:
                victim = (net.group(1), wire.group(1))
                break
        if victim:
            break
    if victim is None:
        sys.exit("%s has no Metal2 wire far from the change" % source)

    offset = start.end()
    statement = touched.group(0)
    changed = statement[:statement.rstrip().rfind(";")].rstrip() + "\n      NEW %s ;" % victim[1]
    text = text[:offset + touched.start()] + changed + text[offset + touched.end():]
    with open(target, "w") as stream:
        stream.write(text)
    print("net %s gains '%s' of net %s, outside the scratch region %s" % (touched.group(1), victim[1], victim[0], region))


if __name__ == "__main__":
    main()
