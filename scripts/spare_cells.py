#!/usr/bin/env python3
# ============================================================================
# spare_cells.py
# Spare cells of a routed DEF against their placement record
# ============================================================================

import argparse
import re
import sys

SKIPPED = re.compile(r"sg13g2_(fill|decap|antenna)")
FLOP = re.compile(r"sg13g2_s?df")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not (units and components and nets):
        fail(f"{path}: no UNITS, COMPONENTS or NETS section")

    cells = {}
    for statement in components.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unparsed component '{statement.strip()[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        status, x, y, orient = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)) if place else ("UNPLACED", 0, 0, "N")
        cells[words[1].replace("\\", "")] = (words[2], status, x, y, orient)
    if len(cells) != int(components.group(1)):
        fail(f"{path}: {len(cells)} components read, {components.group(1)} declared")

    connections = {}
    for statement in nets.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"{path}: unparsed net '{statement.strip()[:80]}'")
        head = statement.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        connections[words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    if len(connections) != int(nets.group(1)):
        fail(f"{path}: {len(connections)} nets read, {nets.group(1)} declared")
    return int(units.group(1)), cells, connections


def read_record(path):
    groups = {}
    spares = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "group" and len(words) == 8:
                groups[int(words[1])] = (float(words[6]), float(words[7]))
            elif words[0] == "cell" and len(words) >= 6:
                ties = dict(pair.split("=") for pair in words[6:])
                spares[words[1]] = (words[2], int(words[3]), int(words[4]), words[5], ties)
            else:
                fail(f"{path}: unparsed line '{line.strip()}'")
    if not groups or not spares:
        fail(f"{path}: no spare group recorded")
    return groups, spares


DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--reach", type=float, required=True, help="reach of a drive-1 spare in um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    dbu, cells, connections = read_def(args.def_path)
    groups, spares = read_record(args.record)
    label = f"spare-cells/{args.label}"
    lines = []

    # Cells as placed
    faults = []
    pins_on = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            pins_on[(inst, pin)] = net
    for name, (master, x, y, orient, ties) in sorted(spares.items()):
        if name not in cells:
            faults.append(f"{name} missing")
            continue
        def_master, status, def_x, def_y, def_orient = cells[name]
        if def_master != master:
            faults.append(f"{name} is {def_master}, placed as {master}")
        if status != "FIXED" or (def_x, def_y) != (x, y) or def_orient != DEF_ORIENT.get(orient, orient):
            faults.append(f"{name} at {status} ({def_x} {def_y}) {def_orient}, placed FIXED ({x} {y}) {orient}")
        for pin, net in ties.items():
            if pins_on.get((name, pin)) != net:
                faults.append(f"{name}/{pin} on {pins_on.get((name, pin))}, placed on {net}")
    for name in cells:
        if name.startswith("spare_") and name not in spares:
            faults.append(f"{name} not in the record")
    tie_nets = {net for (_, _, _, _, ties) in spares.values() for net in ties.values()}
    for net in sorted(tie_nets):
        drivers = [inst for inst, pin in connections.get(net, []) if pin == "L_LO"]
        if len(drivers) != 1:
            faults.append(f"{net} driven by {len(drivers)} tie cells")
    usable = sum(1 for master, *_ in spares.values() if not master.startswith("sg13g2_tie"))
    ties = len(spares) - usable
    for fault in faults:
        lines.append(f"fault {fault}")

    # Distance from each logic cell to the nearest group
    def centre(name):
        master, _, x, y, _ = cells[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x / dbu + width / 2, y / dbu + height / 2

    group_centres = {}
    for name in spares:
        if name in cells:
            group = int(name.split("_")[1])
            group_centres.setdefault(group, []).append(centre(name))
    points = [(sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
              for members in group_centres.values()]
    worst = (0.0, None, None)
    beyond = 0
    counted = 0
    for name, (master, status, x, y, orient) in cells.items():
        if name.startswith("spare_") or not master.startswith("sg13g2_") or SKIPPED.match(master):
            continue
        if status == "UNPLACED":
            fail(f"{label}: {name} is not placed")
        cell_x, cell_y = centre(name)
        distance = min(abs(cell_x - px) + abs(cell_y - py) for px, py in points)
        counted += 1
        if distance > args.reach:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, name, (cell_x, cell_y))
    if counted == 0:
        fail(f"{label}: no logic cell found")

    # Spare flip-flops against the leaf buffers of the largest tree
    leaves = {}
    for net, pins in connections.items():
        drivers = [inst for inst, pin in pins if inst.startswith("clkbuf_leaf_")]
        if net.startswith("clknet_leaf_") and len(drivers) == 1:
            root = re.sub(r"^clknet_leaf_\d+_", "", net)
            sinks = len(pins) - 1
            leaves.setdefault(root, []).append((drivers[0], sinks))
    if not leaves:
        fail(f"{label}: no leaf buffer of a clock tree found")
    root = max(leaves, key=lambda key: len(leaves[key]))
    flop_lines = []
    flop_worst = 0.0
    room_worst = 0.0
    feed_worst = 0
    for name, (master, *_rest) in sorted(spares.items()):
        if not FLOP.match(master) or name not in cells:
            continue
        flop_x, flop_y = centre(name)
        nearest = min((abs(flop_x - centre(leaf)[0]) + abs(flop_y - centre(leaf)[1]), leaf, sinks)
                      for leaf, sinks in leaves[root])
        with_room = [(abs(flop_x - centre(leaf)[0]) + abs(flop_y - centre(leaf)[1]), leaf, sinks)
                     for leaf, sinks in leaves[root] if sinks < 8]
        room = min(with_room) if with_room else (float("inf"), "none", 0)
        feed = pins_on.get((nearest[1], "A"))
        if feed is None:
            fail(f"{label}: leaf buffer {nearest[1]} has no input net")
        feed_loads = len(connections[feed]) - 1
        feed_worst = max(feed_worst, feed_loads)
        flop_worst = max(flop_worst, nearest[0])
        room_worst = max(room_worst, room[0])
        flop_lines.append(f"flop {name} nearest leaf {nearest[1]} {nearest[0]:.1f} um ({nearest[2]} loads, "
                          f"input net {feed} with {feed_loads} loads), "
                          f"nearest with fewer than 8 loads {room[1]} {room[0]:.1f} um ({room[2]} loads)")

    with open(args.report, "w") as stream:
        for group, (x, y) in sorted(groups.items()):
            stream.write(f"group {group} at {x:.2f} {y:.2f} um\n")
        stream.write("\n".join(lines + flop_lines) + "\n")

    print(f"INFO  {label}: {len(groups)} groups, {usable} spare gates and flip-flops, {ties} tie cells")
    print(f"INFO  {label}: worst distance from a logic cell to its nearest group {worst[0]:.1f} um "
          f"({worst[1]} at {worst[2][0]:.1f} {worst[2][1]:.1f}); {beyond} of {counted} cells beyond {args.reach:.0f} um")
    print(f"INFO  {label}: spare flip-flops to the nearest leaf buffer of the {root} tree at most {flop_worst:.1f} um, "
          f"to the nearest with fewer than 8 loads at most {room_worst:.1f} um; the nearest leaves' input nets "
          f"carry at most {feed_worst} loads")
    if faults:
        for fault in faults[:20]:
            print(f"FAIL  {label}: {fault}")
        fail(f"{label}: {len(faults)} spare cells not as placed")
    print(f"PASS  {label}: {len(spares)} of {len(spares)} spare cells with master, place and tie pins as placed")


if __name__ == "__main__":
    main()
