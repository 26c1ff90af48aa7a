#!/usr/bin/env python3
# ============================================================================
# eco_compare.py
# Wiring and cells of a changed DEF against its start
# ============================================================================
import argparse
import re
import sys


def section(text, name, path):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    end = re.search(r"^END %s" % name, text, re.M)
    if not start or not end:
        raise ValueError("%s has no %s section" % (path, name))
    return text[start.end():end.start()]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError("%s has no distance units" % path)
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS", path), re.S | re.M):
        components[match.group(1)] = " ".join((match.group(2) + match.group(3)).split())
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS", path), re.S | re.M):
        body = match.group(2)
        head, _, wiring = body.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])))
        segments = [" ".join(part.split()) for part in re.split(r"\s*NEW\s+", wiring) if part.strip()]
        nets[match.group(1)] = (pins, segments)
    return int(units.group(1)), components, nets


def length(segments, units):
    total = 0
    for segment in segments:
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment.split("RECT")[0])
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return total / units


def layer_shapes(nets, names):
    shapes = {}
    for name in names:
        for segment in nets.get(name, ((), []))[1]:
            layer = segment.split()[0]
            shapes.setdefault(layer, set()).add(segment)
            for via in re.findall(r"\)\s+((?:Top)?Via\d)\w*", segment):
                shapes.setdefault(via, set()).add(segment)
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True)
    args = parser.parse_args()
    try:
        units, start_cells, start_nets = read_def(args.start)
        _, changed_cells, changed_nets = read_def(args.changed)
    except (OSError, ValueError) as error:
        print("ERROR  eco-compare: %s" % error)
        return 1

    moved = sorted(name for name in start_cells if name in changed_cells and start_cells[name] != changed_cells[name])
    added = sorted(set(changed_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(changed_cells))
    print("components: %d in the start, %d changed, %d added, %d removed" %
          (len(start_cells), len(moved), len(added), len(removed)))
    for name in moved + added + removed:
        print("  component %s" % name)

    changed = sorted(name for name in changed_nets
                     if name not in start_nets or start_nets[name] != changed_nets[name])
    gone = sorted(set(start_nets) - set(changed_nets))
    print("nets: %d changed or new, %d removed" % (len(changed), len(gone)))
    print("  %-24s %5s %10s %10s  pins" % ("net", "kind", "start um", "changed um"))
    for name in changed:
        before = start_nets.get(name)
        kind = "new" if before is None else ("pins" if before[0] != changed_nets[name][0] else "wires")
        print("  %-24s %5s %10.1f %10.1f  %s" % (
            name, kind, length(before[1], units) if before else 0.0, length(changed_nets[name][1], units),
            " ".join("%s/%s" % pin for pin in changed_nets[name][0] if pin[0] != "PIN")))

    before = layer_shapes(start_nets, changed)
    after = layer_shapes(changed_nets, changed)
    print("shapes of those nets by layer:")
    for layer in sorted(set(before) | set(after)):
        old = before.get(layer, set())
        new = after.get(layer, set())
        print("  %-10s removed %4d  added %4d" % (layer, len(old - new), len(new - old)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
