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


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    sizes = {}
    directions = {}
    for path in paths:
        name = None
        pin = None
        with open_input(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[(name, pin)] = words[1]
    return sizes, directions


def read_def(path):
    with open_input(path) as stream:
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
    clocks = set()
    for statement in nets.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"{path}: unparsed net '{statement.strip()[:80]}'")
        head = statement.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        net = words[1].replace("\\", "")
        connections[net] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
        if re.search(r"\+ USE CLOCK\b", statement):
            clocks.add(net)
    if len(connections) != int(nets.group(1)):
        fail(f"{path}: {len(connections)} nets read, {nets.group(1)} declared")

    ports = {}
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    for statement in section.group(2).split(";") if section else []:
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if words and place:
            ports[words[1].replace("\\", "")] = (int(place.group(1)), int(place.group(2)))
    return int(units.group(1)), cells, connections, clocks, ports


def read_record(path):
    groups = {}
    spares = {}
    with open_input(path) as stream:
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
    parser.add_argument("--aims", nargs="+", required=True, help="KIND=UM, or KIND=KIND for a kind served through another")
    parser.add_argument("--used", nargs="*", default=[], help="spares taken by a change")
    parser.add_argument("--held-low", nargs="*", default=[], help="INST/PIN of a used spare that the change keeps low")
    parser.add_argument("--retied", nargs="*", default=[], help="free spares whose inputs a change moved to another tie")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes, directions = read_lef(args.lef)
    dbu, cells, connections, clocks, ports = read_def(args.def_path)
    groups, spares = read_record(args.record)
    label = f"spare-cells/{args.label}"
    lines = []

    # Cells as placed
    faults = []
    pins_on = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            pins_on[(inst, pin)] = net
    tie_nets = {net for (_, _, _, _, ties) in spares.values() for net in ties.values()}

    def tie_driver(net):
        drivers = [inst for inst, pin in connections.get(net, []) if pin == "L_LO"]
        return drivers[0] if len(drivers) == 1 and net in tie_nets else None

    for pin in args.held_low:
        if pin.split("/")[0] not in args.used:
            fail(f"{label}: held-low pin {pin} is not on a used spare")
    for name in args.retied:
        if name not in spares or name in args.used:
            fail(f"{label}: retied spare {name} is no free spare of the record")
    used = {name for name in args.used if name in spares and not spares[name][0].startswith("sg13g2_tie")}
    used_faults = [f"used {name} is no spare gate or flip-flop of the record"
                   for name in sorted(set(args.used) - used)]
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
            now = pins_on.get((name, pin))
            if name in used and f"{name}/{pin}" in args.held_low:
                if tie_driver(now) is None:
                    used_faults.append(f"{name}/{pin} held low but on {now}, which no tie-low cell drives")
            elif name in used:
                if now is None:
                    used_faults.append(f"{name}/{pin} used but unconnected")
                elif now in tie_nets:
                    used_faults.append(f"{name}/{pin} used but still on {now}")
            elif name in args.retied:
                if tie_driver(now) is None:
                    faults.append(f"{name}/{pin} retied to {now}, which no tie-low cell drives")
            elif now != net:
                faults.append(f"{name}/{pin} on {now}, placed on {net}")
    for name in cells:
        if name.startswith("spare_") and name not in spares:
            faults.append(f"{name} not in the record")

    # A tie net whose loads were all taken by a change may be gone.
    for net in sorted(tie_nets):
        loads = [name for name, (master, _, _, _, ties) in spares.items()
                 if name not in used and not master.startswith("sg13g2_tie") and net in ties.values()]
        drivers = [inst for inst, pin in connections.get(net, []) if pin == "L_LO"]
        if loads and len(drivers) != 1:
            faults.append(f"{net} driven by {len(drivers)} tie cells")
    usable = sum(1 for master, *_ in spares.values() if not master.startswith("sg13g2_tie"))
    ties = len(spares) - usable
    for fault in faults + used_faults:
        lines.append(f"fault {fault}")

    # Logic cells
    def centre(name):
        master, _, x, y, _ = cells[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x / dbu + width / 2, y / dbu + height / 2

    logic = []
    for name, (master, status, x, y, orient) in cells.items():
        if name.startswith("spare_") or not master.startswith("sg13g2_") or SKIPPED.match(master):
            continue
        if status == "UNPLACED":
            fail(f"{label}: {name} is not placed")
        logic.append((name, centre(name)))
    if not logic:
        fail(f"{label}: no logic cell found")

    def farthest(points, limit=float("inf")):
        worst = (0.0, None, None)
        beyond = 0
        for name, (cell_x, cell_y) in logic:
            distance = min(abs(cell_x - point_x) + abs(cell_y - point_y) for point_x, point_y in points)
            beyond += distance > limit
            if distance > worst[0]:
                worst = (distance, name, (cell_x, cell_y))
        return worst, beyond

    # Nearest group
    group_centres = {}
    for name in spares:
        if name in cells:
            group = int(name.split("_")[1])
            group_centres.setdefault(group, []).append(centre(name))
    middles = [(sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
               for members in group_centres.values()]
    worst, _ = farthest(middles)

    # Nearest usable spare of each kind
    # A kind whose aim names another kind serves a far cell through that
    # kind's spare in its own group, so a group counts only while both are
    # unused, and the distance is taken to the spare that drives the cell.
    kinds = {}
    kind_of = {}
    for name, (master, *_rest) in spares.items():
        if master.startswith("sg13g2_tie"):
            continue
        match = re.fullmatch(r"spare_(\d+)_([a-z]+)(?:_\d+)?", name)
        if not match:
            fail(f"{label}: spare name {name} without group and kind")
        kinds.setdefault(match.group(2), {}).setdefault(int(match.group(1)), []).append(name)
        kind_of[name] = match.group(2)
    taken = sorted({kind_of[name] for name in used})
    aims = {}
    for entry in args.aims:
        kind, _, aim = entry.partition("=")
        aims[kind] = aim
    for kind in sorted(set(kinds) - set(aims)):
        fail(f"{label}: no aim for the spare kind {kind}")
    for kind in sorted(set(aims) - set(kinds)):
        fail(f"{label}: aim for {kind}, which no group holds")

    buffered = "driver" in kinds and re.fullmatch(r"\d+(\.\d*)?", aims.get("driver", "")) is not None
    kind_lines = []
    kind_info = []
    kind_faults = []
    for kind in sorted(kinds):
        through = aims[kind] if aims[kind] in kinds else None
        reach_kind = through or kind
        try:
            aim = float(aims[reach_kind])
        except ValueError:
            fail(f"{label}: aim {kind}={aims[kind]} is neither um nor a kind with an aim in um")
        points = []
        for group, names in sorted(kinds[kind].items()):
            free = [name for name in names if name not in used and name in cells]
            if not free:
                continue
            if through:
                servers = [name for name in kinds[through].get(group, []) if name not in used and name in cells]
                points += [centre(name) for name in servers[:1]]
            else:
                points += [centre(name) for name in free]
        if not points:
            kind_faults.append(f"{kind}: no usable spare left")
            continue
        (distance, name, place), beyond = farthest(points, aim)
        served = f" through the {through}" if through else ""
        kind_lines.append(f"kind {kind}{served} worst {distance:.1f} um aim {aim:.0f} um ({name} at {place[0]:.1f} {place[1]:.1f})")
        kind_info.append(f"INFO  {label}: {kind:<8} {len(points):>3} usable{served:<20} worst {distance:>6.1f} um, "
                         f"aim {aim:>4.0f} um ({name} at {place[0]:.1f} {place[1]:.1f})")
        if distance > aim and kind in taken and kind != "driver" and not through and buffered:
            # Only a kind that the change took may serve the cells around the
            # emptied group through the free drive-4 buffer of a group that
            # still holds a free spare of it.
            driver_aim = float(aims["driver"])
            servers = []
            for group, names in sorted(kinds[kind].items()):
                if any(n not in used and n in cells for n in names):
                    servers += [centre(n) for n in kinds["driver"].get(group, []) if n not in used and n in cells][:1]
            if servers:
                (far, far_name, far_place), far_beyond = farthest(servers, driver_aim)
                kind_info.append(f"INFO  {label}: {kind}: {beyond} of {len(logic)} cells beyond its own aim of {aim:.0f} um "
                                 f"after the change, worst {name} at {distance:.1f} um, served through the driver "
                                 f"within {far:.1f} um (aim {driver_aim:.0f} um)")
                if far <= driver_aim:
                    continue
                kind_faults.append(f"{kind} through the driver after the change: {far_beyond} of {len(logic)} cells "
                                   f"beyond the aim of {driver_aim:.0f} um, worst {far_name} at {far:.1f} um")
                continue
        if distance > aim:
            kind_faults.append(f"{kind}{served}: {beyond} of {len(logic)} cells beyond the aim of {aim:.0f} um, "
                               f"worst {name} at {distance:.1f} um")

    # Input side of the cells that a change moved
    # A spare that serves a cell from another group takes its inputs from
    # the nets of the cell's own drivers, so the distance from those drivers
    # to the spare is reported. It is not held to their reach.
    inputs_of = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            inputs_of.setdefault(inst, []).append((pin, net))

    def driver_of(net):
        for inst, pin in connections[net]:
            if inst in cells and directions.get((cells[inst][0], pin)) == "OUTPUT":
                return inst, cells[inst][0], centre(inst)
        for inst, pin in connections[net]:
            if inst == "PIN" and pin in ports:
                return pin, "port", (ports[pin][0] / dbu, ports[pin][1] / dbu)
        return None

    def candidates(kind, excluded):
        through = aims[kind] if aims[kind] in kinds else None
        relay = through or ("driver" if buffered and kind in taken else None)
        own = []
        relayed = []
        for group, names in sorted(kinds[kind].items()):
            free = [name for name in names if name not in excluded and name in cells]
            if not free:
                continue
            servers = [name for name in kinds[relay].get(group, []) if name not in excluded and name in cells] if relay else []
            if servers:
                relayed.append((centre(servers[0]), group, free[0]))
            if not through:
                own += [(centre(name), group, name) for name in free]
        return own, relayed, float(aims[through or kind])

    def serving(point, options):
        own, relayed, aim = options
        nearest = [min((abs(point[0] - x) + abs(point[1] - y), group, spare) for (x, y), group, spare in choices)
                   for choices in (own, relayed) if choices]
        if own and (nearest[0][0] <= aim or not relayed):
            return nearest[0]
        return nearest[-1] if nearest else None

    for kind in taken:
        before = candidates(kind, set())
        after = candidates(kind, used)
        moved = 0
        farthest_cell = (0.0, None)
        to_spare = 0.0
        farthest_input = (0.0, None, None, None, None)
        unmeasured = 0
        for name, point in logic:
            old = serving(point, before)
            new = serving(point, after)
            if old is None or new is None or old[1] == new[1]:
                continue
            moved += 1
            farthest_cell = max(farthest_cell, (new[0], name))
            spare_x, spare_y = centre(new[2])
            to_spare = max(to_spare, abs(point[0] - spare_x) + abs(point[1] - spare_y))
            master = cells[name][0]
            for pin, net in inputs_of.get(name, []):
                if directions.get((master, pin)) != "INPUT" or net in clocks:
                    continue
                driver = driver_of(net)
                if driver is None:
                    unmeasured += 1
                    continue
                if driver[1].startswith("sg13g2_tie"):
                    continue
                distance = abs(driver[2][0] - spare_x) + abs(driver[2][1] - spare_y)
                farthest_input = max(farthest_input, (distance, driver[0], driver[1], f"{name}/{pin}", new[2]))
        if moved:
            distance, source, source_master, load, spare = farthest_input
            moved_line = (f"{kind}: {moved} cells served from another group after the change, worst {farthest_cell[1]} "
                          f"at {farthest_cell[0]:.1f} um from its server and up to {to_spare:.1f} um from the spare, "
                          f"their input drivers up to {distance:.1f} um from the spare ({source} {source_master} "
                          f"for {load}, to {spare}), {unmeasured} inputs without a cell or port driver")
            kind_lines.append(f"moved {moved_line}")
            kind_info.append(f"INFO  {label}: {moved_line}")

    for fault in kind_faults:
        lines.append(f"fault {fault}")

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
        stream.write("\n".join(kind_lines + lines + flop_lines) + "\n")

    print(f"INFO  {label}: {len(groups)} groups, {usable} spare gates and flip-flops, {ties} tie cells, {len(used)} used")
    print(f"INFO  {label}: worst distance from a logic cell to its nearest group {worst[0]:.1f} um "
          f"({worst[1]} at {worst[2][0]:.1f} {worst[2][1]:.1f}), {len(logic)} logic cells")
    for line in kind_info:
        print(line)
    print(f"INFO  {label}: spare flip-flops to the nearest leaf buffer of the {root} tree at most {flop_worst:.1f} um, "
          f"to the nearest with fewer than 8 loads at most {room_worst:.1f} um; the nearest leaves' input nets "
          f"carry at most {feed_worst} loads")
    for fault in faults[:20] + used_faults[:20] + kind_faults:
        print(f"FAIL  {label}: {fault}")
    summary = []
    if faults:
        summary.append(f"{len(faults)} spare cells not as placed")
    if used_faults:
        summary.append(f"{len(used_faults)} faults of the used spares")
    if kind_faults:
        summary.append(f"{len(kind_faults)} of {len(kinds)} kinds beyond their aims")
    if summary:
        fail(f"{label}: {', '.join(summary)}")
    print(f"PASS  {label}: {len(spares)} of {len(spares)} spare cells with master and place as placed, "
          f"{len(spares) - len(used)} with tie pins as placed and {len(used)} used off their tie nets, "
          f"{len(kinds)} kinds within their aims")


if __name__ == "__main__":
    main()
