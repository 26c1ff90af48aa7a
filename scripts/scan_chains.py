#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain lengths and balance from a netlist
# ============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "A_DOUT", "scan_out"}
BALANCE_LIMIT = 0.05


def net_bits(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits.extend(net_bits(part))
        return bits
    return [expression.rstrip()]


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    parts.append(current)
    return parts


def parse_pins(text):
    pins = {}
    position = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(text, position)
        if not match:
            return pins
        depth = 1
        index = match.end()
        while depth:
            depth += text[index] == "("
            depth -= text[index] == ")"
            index += 1
        pins[match.group(1)] = text[match.end():index - 1].strip()
        position = index


def read_netlist(path, module):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    instances = []
    aliases = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule", text, re.S):
        if match.group(1) != module:
            continue
        for statement in match.group(2).split(";"):
            statement = " ".join(statement.split())
            word = statement.split(" ", 1)[0]
            if word == "assign":
                target, source = statement[len("assign"):].split("=", 1)
                aliases[target.strip()] = source.strip()
                continue
            if word in ("", "input", "output", "inout", "wire", "supply0", "supply1"):
                continue
            instance = pattern.match(statement)
            if instance:
                instances.append((instance.group(1), instance.group(2), parse_pins(instance.group(3))))
    return instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="CELL=LENGTHS, a partition and its lengths file")
    parser.add_argument("--lengths", required=True, help="plusargs file written")
    arguments = parser.parse_args()

    partitions = {}
    for entry in arguments.partition:
        cell, lengths_file = entry.split("=", 1)
        lengths = {}
        for line in open(lengths_file):
            match = re.match(r"\+length(\d+)=(\d+)", line.strip())
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
        partitions[cell] = lengths

    # Drivers
    drivers = {}
    scan_flops = set()
    instances, aliases = read_netlist(arguments.netlist, arguments.module)
    for cell, name, pins in instances:
        if cell.startswith("sg13g2_sdf"):
            scan_flops.add(name)
        for pin, expression in pins.items():
            if pin in OUTPUT_PINS:
                bits = net_bits(expression)
                for bit, net in enumerate(reversed(bits)):
                    drivers[net] = (cell, name, pin, bit, pins)

    # Trace
    # Each chain is walked back from its scan output through scan flops,
    # buffers, lockup latches and partitions to its scan input.
    errors = []
    lengths = []
    through_partition = []
    chained = {}
    for chain in range(arguments.chains):
        net = f"scan_out[{chain}]"
        length = 0
        inversions = 0
        crossed = False
        while net != f"scan_in[{chain}]":
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                errors.append(f"chain {chain}: net '{net}' has no driver, chain cut")
                break
            cell, name, pin, bit, pins = drivers[net]
            if cell.startswith("sg13g2_sdf") and pin == "Q":
                length += 1
                if name in chained:
                    errors.append(f"chain {chain}: {name} also on chain {chained[name]}")
                    break
                chained[name] = chain
                net = pins.get("SCD", "")
            elif cell.startswith(("sg13g2_dllrq", "sg13g2_buf", "sg13g2_dlygate")):
                net = pins.get("D", pins.get("A", ""))
            elif cell.startswith("sg13g2_inv"):
                inversions += 1
                net = pins["A"]
            elif cell in partitions and pin == "scan_out":
                length += partitions[cell][bit]
                crossed = True
                net = net_bits(pins["scan_in"])[::-1][bit]
            else:
                errors.append(f"chain {chain}: reached {cell} {name} pin {pin} from {net}")
                break
        if inversions % 2:
            errors.append(f"chain {chain}: inverted")
        lengths.append(length)
        through_partition.append(crossed)

    # Cover and balance
    unchained = scan_flops - set(chained)
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain, for example {sorted(unchained)[0]}")
    # Chains through the partitions and those of the level itself are
    # balanced each among their own, because they shift on different phases.
    spreads = {}
    for group in (True, False):
        members = [length for length, crossed in zip(lengths, through_partition) if crossed == group]
        if not members:
            continue
        longest = max(members)
        spread = (longest - min(members)) / longest if longest else 1.0
        label = "through partitions" if group else "in the level"
        spreads[label] = spread
        if spread > BALANCE_LIMIT:
            errors.append(f"chains {label} differ by {100 * spread:.1f}%, limit {100 * BALANCE_LIMIT:.0f}%")

    with open(arguments.lengths, "w") as output:
        for chain, length in enumerate(lengths):
            output.write(f"+length{chain}={length}\n")

    print(f"{arguments.module}: {len(scan_flops)} scan flops, {sum(lengths)} shift stages in {arguments.chains} chains")
    print("chain  length")
    for chain, length in enumerate(lengths):
        print(f"{chain:5d}  {length:6d}")
    for label, spread in spreads.items():
        print(f"spread {100 * spread:.2f}% {label}")
    for error in errors:
        print(f"ERROR: {error}")
    print("scan_chains: " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
