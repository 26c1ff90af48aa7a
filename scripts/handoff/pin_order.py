#!/usr/bin/env python3
# ============================================================================
# pin_order.py
# Port edges, layers and order from a routed DEF
# ============================================================================

import argparse
import csv
import re
import sys

# Each port's place along its edge counts from the west end of a north or
# south edge and from the south end of an east or west edge, and its
# centre is given in the level's own coordinates.
EDGES = ("north", "east", "south", "west")
FIELDS = ("port", "direction", "edge", "layer", "order", "along_um", "x_um", "y_um")

# Linear part of each DEF orientation, as (xx, xy, yx, yy)
ORIENTATIONS = {
    "N":  (1, 0, 0, 1),
    "S":  (-1, 0, 0, -1),
    "W":  (0, -1, 1, 0),
    "E":  (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}
NORMALS = {"north": (0, 1), "east": (1, 0), "south": (0, -1), "west": (-1, 0)}


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError:
        fail(f"cannot run: {path} is missing")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"cannot run: no {name} section in {path}")
    return match.group(1)


def rotate(orientation, x, y):
    xx, xy, yx, yy = ORIENTATIONS[orientation]
    return xx * x + xy * y, yx * x + yy * y


def place_rect(orientation, origin, rect):
    """Rectangle of a shape given about its origin, placed at origin."""
    corners = [rotate(orientation, x, y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = sorted(corner[0] + origin[0] for corner in corners)
    ys = sorted(corner[1] + origin[1] for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def turn_edge(orientation, edge):
    normal = rotate(orientation, *NORMALS[edge])
    return next(name for name, vector in NORMALS.items() if vector == normal)


def edge_of(rect, die):
    touching = [edge for edge, side in zip(EDGES, (rect[3] >= die[3], rect[2] >= die[2],
                                                    rect[1] <= die[1], rect[0] <= die[0])) if side]
    return touching[0] if len(touching) == 1 else "inside"


def along(edge, x, y, die):
    return x - die[0] if edge in ("north", "south") else y - die[1]


def read_def(path):
    """Units, die box and signal pins {name: (direction, layer, rect)} of a DEF."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", text, re.M)
    if not units or not die:
        fail(f"cannot run: no units or die area in {path}")
    points = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))

    pins = {}
    for statement in section(text, "PINS", path).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not layer or not place:
            fail(f"cannot run: pin {name.group(1)} of {path} has no shape or place")
        rect = place_rect(place.group(3), (int(place.group(1)), int(place.group(2))),
                          tuple(int(value) for value in layer.groups()[1:]))
        pins[name.group(1)] = (direction.group(1).lower() if direction else "inout", layer.group(1), rect)
    return int(units.group(1)), die, pins


def pin_rows(units, die, pins):
    """One row for each pin, ordered along its edge."""
    rows = []
    for name, (direction, layer, rect) in pins.items():
        x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        edge = edge_of(rect, die)
        rows.append({"port": name, "direction": direction, "edge": edge, "layer": layer,
                     "along_um": along(edge, x, y, die) / units, "x_um": x / units, "y_um": y / units})
    rows.sort(key=lambda row: (row["edge"], row["along_um"]))
    for edge in set(row["edge"] for row in rows):
        for order, row in enumerate((row for row in rows if row["edge"] == edge), 1):
            row["order"] = order
    return rows


def read_pin_file(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError:
        fail(f"cannot run: {path} is missing")
    if not rows or set(FIELDS) - set(rows[0]):
        fail(f"cannot run: {path} has no rows or lacks columns {sorted(set(FIELDS) - set(rows[0] if rows else {}))}")
    for row in rows:
        for field in ("along_um", "x_um", "y_um"):
            row[field] = float(row[field])
        row["order"] = int(row["order"])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    rows = pin_rows(units, die, pins)
    with open(args.output, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({**row, **{field: f"{row[field]:.3f}" for field in ("along_um", "x_um", "y_um")}})

    counts = ", ".join(f"{sum(row['edge'] == edge for row in rows)} {edge}" for edge in EDGES + ("inside",))
    print(f"pins of {args.def_file}: {len(rows)} ports, {counts}")


if __name__ == "__main__":
    main()
