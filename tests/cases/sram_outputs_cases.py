#!/usr/bin/env python3
# ============================================================================
# sram_outputs_cases.py
# Small DEF cases of the L0 SRAM outputs
# ============================================================================

import re
import sys

source, folder = sys.argv[1:3]
spef = sys.argv[3] if len(sys.argv) > 3 else None
text = open(source).read()

header = re.match(r"(.*?^UNITS DISTANCE MICRONS \d+ ;\n)", text, re.S | re.M)
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
if not (header and components and nets):
    sys.exit(f"{source} lacks its header, COMPONENTS or NETS")

sram_pattern = r"u_tree\.g_l0\\\[(\d)\\\]\.u_sram\.u_macro"
srams = {}
registers = {}
for line in components.group(1).splitlines():
    found = re.match(rf"\s*-\s+({sram_pattern})\s", line)
    if found:
        srams[int(found.group(2))] = (found.group(1), line)
    found = re.match(r"\s*-\s+(u_tree\.l0_data\\\[(\d+)\\\]\$_DFF_[A-Z0-9]+_)\s", line)
    if found:
        registers[int(found.group(2))] = (found.group(1), line)
if len(srams) != 2 or len(registers) != 128:
    sys.exit(f"{source}: found {len(srams)} L0 SRAMs and {len(registers)} read-data registers, not 2 and 128")

output_nets = {}
for found in re.finditer(rf"^\s*-\s+(\S+)\s+\(\s*{sram_pattern}\s+A_DOUT\[(\d+)\]\s*\)", nets.group(1), re.M):
    output_nets[(int(found.group(2)), int(found.group(3)))] = found.group(1)
if len(output_nets) != 128:
    sys.exit(f"{source}: found {len(output_nets)} L0 SRAM output nets, not 128")


# Layout of the case, with each output net straight into its register
# unless the case changes it
def write(name, target=None, extra=None, skip_outputs=None, stray=None):
    component_lines = [line for _, line in srams.values()] + [line for _, line in registers.values()]
    if extra:
        component_lines.append(f"    - {extra[0]} {extra[1]} + PLACED ( 0 0 ) N ;")
    net_lines = []
    for (half, bit), net in sorted(output_nets.items()):
        register = registers[(target or {}).get(64 * half + bit, 64 * half + bit)][0]
        driver = "" if half == skip_outputs else f"( {srams[half][0]} A_DOUT[{bit}] ) "
        load = f" ( {extra[0]} A )" if extra and (half, bit) == extra[2] else ""
        net_lines.append(f"    - {net} {driver}( {register} D ){load} + USE SIGNAL ;")
    if stray:
        net_lines.insert(len(net_lines) // 2, stray)
    with open(f"{folder}/{name}.def", "w") as stream:
        stream.write(header.group(1))
        stream.write(f"COMPONENTS {len(component_lines)} ;\n" + "\n".join(component_lines) + "\nEND COMPONENTS\n")
        stream.write(f"NETS {len(net_lines)} ;\n" + "\n".join(net_lines) + "\nEND NETS\nEND DESIGN\n")
    print(f"{folder}/{name}.def")


write("mended")
write("register_swap", target={70: 71, 71: 70})
write("logic_load", extra=("sram_case_nand", "sg13g2_nand2_1", (0, 5)))
write("no_outputs", skip_outputs=1)
write("unparsed", stray="    ROUTED Metal2 ( 0 0 ) ( 10 * )")


# Parasitics cases
# Copies of the max-RC SPEF, each with one held output net changed: its
# capacitance raised to 80 fF, each of its resistors set to 100 kOhm as a
# broken via would leave it, or its parasitics left out.
if spef:
    parasitics = open(spef).read()
    ids = {name.replace("\\", ""): key for key, name in
           re.findall(r"^(\*\d+)\s+(\S+)$", parasitics.split("*PORTS")[0].split("*D_NET")[0], re.M)}

    def block_of(half, bit):
        net = output_nets[(half, bit)].replace("\\", "")
        found = re.search(rf"^\*D_NET {re.escape(ids.get(net, net))} \S+\n.*?^\*END\n", parasitics, re.S | re.M)
        if not found:
            sys.exit(f"{spef}: no parasitics of net {net}")
        return found

    def write_spef(name, found, block):
        with open(f"{folder}/{name}.spef", "w") as stream:
            stream.write(parasitics[:found.start()] + block + parasitics[found.end():])
        print(f"{folder}/{name}.spef")

    def scaled(block, section, value):
        lines = []
        current = None
        for line in block.splitlines():
            if re.match(r"\*[A-Z]", line):
                current = line.split()[0]
            elif current == f"*{section}" and line.strip():
                fields = line.split()
                line = " ".join(fields[:-1] + [value(float(fields[-1]))])
            lines.append(line)
        return "\n".join(lines) + "\n"

    found = block_of(0, 5)
    total = float(found.group(0).split()[2])
    factor = 0.080 / total
    block = re.sub(r"^(\*D_NET \S+) \S+", rf"\g<1> 0.080", found.group(0), count=1, flags=re.M)
    write_spef("load", found, scaled(block, "CAP", lambda value: f"{value * factor:.6g}"))

    found = block_of(1, 6)
    write_spef("slew", found, scaled(found.group(0), "RES", lambda value: "100000"))

    found = block_of(0, 9)
    write_spef("unannotated", found, "")
