#!/usr/bin/env python3
# ============================================================================
# area_shares.py
# Utilization and hold-cell share of a routed level
# ============================================================================

import argparse
import re
import sys


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError:
            fail(f"cannot run: {path} is missing")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body, re.M)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
                classes[name] = " ".join(part for part in kind.groups() if part) if kind else "CORE"
    return sizes, classes


def read_def(path):
    try:
        text = open(path).read()
    except OSError:
        fail(f"cannot run: {path} is missing")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        fail(f"cannot run: {path} lacks its units, die area or components")
    scale = float(units.group(1))
    x_low, y_low, x_high, y_high = (int(value) / scale for value in die.groups())
    instances = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        fail(f"cannot run: {path} lacks its nets")
    connections = []
    for statement in nets.group(1).split(";"):
        head = statement.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if pins:
            connections.append([(inst.replace("\\", ""), pin) for inst, pin in pins])
    return (x_high - x_low) * (y_high - y_low), instances, connections


def is_filler(master, kind):
    return "SPACER" in kind or re.match(r"sg13g2_(fill|decap)", master) is not None


# Hold cells
# The repair names every hold buffer it inserts hold*, whatever its cell.
# A delay cell elsewhere also counts, except in the clock tree, where the
# level balance uses delay cells on purpose.
def is_hold_cell(instance, master):
    if instance.startswith("hold"):
        return True
    clock_tree = re.match(r"(clkbuf|clkload|level_delay)", instance)
    return master.startswith("sg13g2_dlygate") and not clock_tree


# Ends of the hold cells
# Each chain of hold cells is followed to the pins it feeds, which are
# counted by kind: an SRAM's input, a flip-flop's scan or data input, or a
# port.
def hold_ends(instances, connections):
    masters = {name.replace("\\", ""): master for name, master in instances}
    driven = {}
    for pins in connections:
        for inst, pin in pins:
            if inst.startswith("hold") and pin in ("X", "Y"):
                driven[inst] = [(other, other_pin) for other, other_pin in pins if other != inst]
    kinds = {}
    for start in driven:
        stack = [start]
        seen = set()
        while stack:
            inst = stack.pop()
            if inst in seen:
                continue
            seen.add(inst)
            for load, pin in driven.get(inst, []):
                if load in driven:
                    stack.append(load)
                    continue
                master = masters.get(load, "")
                if load == "PIN":
                    kind = "port"
                elif master.startswith("RM_"):
                    kind = "SRAM " + re.sub(r"\[.*", "", pin)
                elif pin in ("SCD", "SCE"):
                    kind = f"flip-flop {pin}"
                elif re.match(r"sg13g2_s?df", master):
                    kind = f"flip-flop {pin}"
                else:
                    kind = "other"
                kinds.setdefault(kind, set()).add((load, pin))
    return {kind: len(ends) for kind, ends in kinds.items()}


def main():
    parser = argparse.ArgumentParser(description="Utilization and hold-cell share of a routed level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, help="target in percent, for a partition")
    parser.add_argument("--below", type=float, default=1.0, help="points allowed below the target")
    parser.add_argument("--above", type=float, default=2.0, help="points allowed above the target")
    parser.add_argument("--hold-limit", type=float, default=2.0, help="percent of standard-cell area")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    die_area, instances, connections = read_def(args.def_file)
    if not instances:
        fail(f"{args.level}: cannot run: no components in {args.def_file}")

    cell_area = 0.0
    macro_area = 0.0
    hold_area = 0.0
    hold_count = 0
    unknown = set()
    for instance, master in instances:
        if master not in sizes:
            unknown.add(master)
            continue
        area = sizes[master]
        kind = classes[master]
        if kind.startswith("BLOCK"):
            macro_area += area
        elif is_filler(master, kind):
            continue
        else:
            cell_area += area
            if is_hold_cell(instance, master):
                hold_area += area
                hold_count += 1
    if unknown:
        fail(f"{args.level}: cannot run: no LEF size for {', '.join(sorted(unknown))}")
    if cell_area == 0.0:
        fail(f"{args.level}: cannot run: no standard cells found")

    failures = 0

    # Utilization
    if args.utilization is not None:
        utilization = 100.0 * (cell_area + macro_area) / die_area
        low = args.utilization - args.below
        high = args.utilization + args.above
        ok = low <= utilization <= high
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {args.level} utilization {utilization:.1f}% "
              f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, partition {die_area:.0f} um2), "
              f"target {args.utilization:g}%, band {low:g} to {high:g}%")

    # Hold cells
    share = 100.0 * hold_area / cell_area
    ok = share <= args.hold_limit
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'}  {args.level} hold cells {share:.2f}% of standard-cell area "
          f"({hold_count} cells, {hold_area:.0f} of {cell_area:.0f} um2), limit {args.hold_limit:g}%")
    ends = hold_ends(instances, connections)
    listed = ", ".join(f"{kind} {count}" for kind, count in sorted(ends.items(), key=lambda item: -item[1]))
    print(f"INFO  {args.level} hold cells end at {sum(ends.values())} pins: {listed or 'none'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
