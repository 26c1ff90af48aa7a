#!/usr/bin/env python3
# ============================================================================
# eco_wires_cases.py
# Bad routed branches for the splice check
# ============================================================================

import re
import sys


def main():
    source, folder = sys.argv[1], sys.argv[2]
    with open(source) as stream:
        text = stream.read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("%s has no NETS section" % source)
    body = text[start.end():end.start()]
    nets = list(re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.S | re.M))
    routed = [net for net in nets if "+ ROUTED" in net.group(2) and net.group(2).count("NEW") >= 2]
    if not routed:
        sys.exit("%s has no routed net with branches" % source)
    net = routed[0]

    # Branch on Metal4
    wiring = re.sub(r"(\+ ROUTED |NEW )Metal3 \(", r"\1Metal4 (", net.group(0), count=1)
    if wiring == net.group(0):
        wiring = re.sub(r"(\+ ROUTED |NEW )Metal2 \(", r"\1Metal4 (", net.group(0), count=1)
    cases = {"metal4": wiring}

    # Wire drawn on the pin layer
    wire = r"(\+ ROUTED |NEW )Metal[23]( \( -?\d+ -?\d+(?: \d+)? \) \( [-\d*]+ [-\d*]+(?: \d+)? \))"
    cases["metal1"] = re.sub(wire, r"\1Metal1\2", net.group(0), count=1)
    if cases["metal1"] == net.group(0):
        sys.exit("net %s has no Metal2 or Metal3 wire" % net.group(1))

    # Via on the pin layer away from the pins: a Via1 moved 4 um east
    via = re.search(r"(\+ ROUTED |NEW )Metal1 \( (-?\d+) (-?\d+) \) (Via1\w*)", net.group(0))
    if not via:
        sys.exit("net %s has no Via1" % net.group(1))
    moved = "%sMetal1 ( %d %s ) %s" % (via.group(1), int(via.group(2)) + 4000, via.group(3), via.group(4))
    cases["metal1_via"] = net.group(0)[:via.start()] + moved + net.group(0)[via.end():]

    # Branch not routed
    cases["unrouted"] = net.group(0).split("+ ROUTED")[0].rstrip() + " ;\n"

    # Branch cut into pieces: the middle of its wiring is dropped
    head, wiring = net.group(0).split("+ ROUTED")
    parts = re.split(r"\s+NEW\s+", wiring.strip().rstrip(";").strip())
    keep = [parts[0], parts[-1]]
    cases["cut"] = head + "+ ROUTED " + "\n      NEW ".join(keep) + " ;\n"

    for name, replacement in cases.items():
        changed = body[:net.start()] + replacement + body[net.end():]
        with open("%s/%s.def" % (folder, name), "w") as stream:
            stream.write(text[:start.end()] + changed + text[end.start():])
    print("bad branches of net %s written to %s" % (net.group(1), folder))


if __name__ == "__main__":
    main()
