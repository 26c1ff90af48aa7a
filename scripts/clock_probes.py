#!/usr/bin/env python3
# ============================================================================
# clock_probes.py
# Clock roots and scan-enable nets of a top netlist
# ============================================================================

import argparse
import re
import sys

from scan_chains import read_netlist

ROOT_PATTERN = re.compile(r"^\\?u_test_ctrl\..*u_(core_|ring_)?mux\b")
ROOT_ORDER = ["g_root[0]", "g_root[1]", "g_root[2]", "g_root[3]", "u_core_mux", "u_ring_mux"]


def reference(net):
    # An escaped name ends at white space, which must follow it in the
    # hierarchical name as well.
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", default="snare_top")
    parser.add_argument("--partition", default="snare_channel")
    parser.add_argument("--output", required=True, help="include file written")
    arguments = parser.parse_args()

    instances, aliases = read_netlist(arguments.netlist, arguments.module)

    # Clock muxes
    roots = {}
    for cell, name, pins in instances:
        if cell.startswith("sg13g2_mux2") and ROOT_PATTERN.match(name):
            label = next((root for root in ROOT_ORDER if root in name), None)
            if label is None or label in roots:
                sys.exit(f"clock mux {name} is not one of the roots")
            roots[label] = (name, pins["X"])
    missing = [root for root in ROOT_ORDER if root not in roots]
    if missing:
        sys.exit(f"no clock mux found for {', '.join(missing)}")

    # Scan-enable leaves
    enables = set()
    for cell, name, pins in instances:
        if cell.startswith("sg13g2_sdf"):
            enables.add(pins["SCE"])
        elif cell == arguments.partition:
            enables.add(pins["scan_en"])
    enables = sorted(net for net in enables if re.match(r"^[\\A-Za-z_]", net))

    with open(arguments.output, "w") as output:
        output.write(f"localparam int ROOTS   = {len(ROOT_ORDER)};\n")
        output.write(f"localparam int ENABLES = {len(enables)};\n\n")
        output.write("logic [ROOTS-1:0]   roots;\n")
        output.write("logic [ENABLES-1:0] enables;\n")
        names = ", ".join(f'"{root}"' for root in ROOT_ORDER)
        output.write(f"string root_names [ROOTS] = '{{{names}}};\n\n")
        for index, root in enumerate(ROOT_ORDER):
            output.write(f"assign roots[{index}] = {reference(roots[root][1])};\n")
        output.write("\n")
        for index, net in enumerate(enables):
            output.write(f"assign enables[{index}] = {reference(net)};\n")

    for root in ROOT_ORDER:
        print(f"root {root:10s}  {roots[root][0]} drives {roots[root][1]}")
    print(f"{len(enables)} scan-enable nets at scan flops and partitions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
