#!/usr/bin/env python3
# ============================================================================
# eco_nets_cases.py
# Bad records and extractions of the change's nets
# ============================================================================

import re
import sys

record, spef, folder, absent_net = sys.argv[1:5]
record_text = open(record).read()
nets = {}
for line in record_text.splitlines():
    words = line.split()
    if words and words[0] == "net":
        nets[words[1].replace("\\", "")] = [word.rsplit("/", 1) for word in words[2:]]
if absent_net in nets:
    sys.exit(f"{record}: net {absent_net} is recorded, so it cannot stand for a missing one")

# Nets of the cases
# The slow net is the first that a spare gate drives, so that its drive is
# at most 4. Tie nets and names that a pattern would misread are left out.
plain = [net for net, pins in nets.items()
         if re.match(r"\w+$", net) and not any(pin.startswith("L_") for _, pin in pins)]
spare_driven = [net for net in plain if any(instance.startswith("spare_") and pin in ("X", "Y") for instance, pin in nets[net])]
if not spare_driven or len(plain) < 2:
    sys.exit(f"{record}: no net driven by a spare gate, or fewer than two plain nets")
slow_net = spare_driven[0]
unannotated_net = next(net for net in plain if net != slow_net)


def write(name, text):
    with open(f"{folder}/{name}", "w") as stream:
        stream.write(text)
    print(f"{folder}/{name}")


# Records
# One names a net that the layout lacks, on a pin of the recorded ones, and
# one keeps the spare lines alone.
pin = "/".join(nets[slow_net][0])
write("absent.txt", record_text + f"net {absent_net} {pin}\n")
write("no_nets.txt", "".join(line + "\n" for line in record_text.splitlines() if not line.startswith("net ")))


# Extractions
# One copy holds the slow net with 2 pF of wire, beyond the capacitance
# limit of every spare kind, and one leaves out the parasitics of the
# unannotated net.
parasitics = open(spef).read()
unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(PF|FF)\s*$", parasitics, re.M)
if not unit:
    sys.exit(f"{spef}: no *C_UNIT line")
slow_total = 2.0 / float(unit.group(1)) * (1.0 if unit.group(2) == "PF" else 1000.0)
ids = {name.replace("\\", ""): key for key, name in
       re.findall(r"^(\*\d+)\s+(\S+)$", parasitics.split("*PORTS")[0].split("*D_NET")[0], re.M)}


def block_of(net):
    found = re.search(rf"^\*D_NET {re.escape(ids.get(net, net))} \S+\n.*?^\*END\n", parasitics, re.S | re.M)
    if not found:
        sys.exit(f"{spef}: no parasitics of net {net}")
    return found


def scaled_capacitance(block, total):
    lines = []
    current = None
    factor = total / float(block.split()[2])
    for line in block.splitlines():
        if line.startswith("*D_NET"):
            line = " ".join(line.split()[:2] + [f"{total:g}"])
        elif re.match(r"\*[A-Z]", line):
            current = line.split()[0]
        elif current == "*CAP" and line.strip():
            fields = line.split()
            line = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:.6g}"])
        lines.append(line)
    return "\n".join(lines) + "\n"


write("slew.net", slow_net + "\n")
found = block_of(slow_net)
write("slew.spef", parasitics[:found.start()] + scaled_capacitance(found.group(0), slow_total) + parasitics[found.end():])

write("unannotated.net", unannotated_net + "\n")
found = block_of(unannotated_net)
write("unannotated.spef", parasitics[:found.start()] + parasitics[found.end():])
