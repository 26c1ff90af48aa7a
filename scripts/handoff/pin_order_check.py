#!/usr/bin/env python3
# ============================================================================
# pin_order_check.py
# Partition pin order against every copy in the top
# ============================================================================

import argparse
import re
import sys

from pin_order import fail, place_rect, read_pin_file, read_text, rotate, section, turn_edge, NORMALS

ROTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

failures = 0


def verdict(ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {text}")
    failures += not ok


def listed(items):
    items = list(items)
    return f" ({' '.join(items[:4])}{' ...' if len(items) > 4 else ''})" if items else ""


def read_abstract(path):
    """Macro name, size and first signal shape {pin: (layer, rect)} of an abstract, in its units."""
    text = read_text(path)
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not units or not macro:
        fail(f"cannot run: no units or macro in {path}")
    scale = int(units.group(1))
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
    if not size:
        fail(f"cannot run: no size of {macro.group(1)} in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
        if shape:
            pins[pin.group(1)] = (shape.group(1), tuple(round(float(value) * scale) for value in shape.groups()[1:]))
    return macro.group(1), scale, (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale)), pins


def read_top(path, macro):
    """Copies {name: (origin, orientation)}, die box, and the wiring of every copy pin with a net."""
    text = read_text(path)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        fail(f"cannot run: no die area in {path}")
    copies = {}
    for match in re.finditer(rf"^\s*-\s+(\S+)\s+{re.escape(macro)}\s+.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             section(text, "COMPONENTS", path), re.M):
        copies[match.group(1)] = ((int(match.group(2)), int(match.group(3))), match.group(4))

    wiring = {}
    for statement in section(text, "NETS", path).split(";"):
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        if any(terminal[0] in copies for terminal in terminals) and len(terminals) > 1:
            shapes = net_shapes(statement)
            for terminal in terminals:
                if terminal[0] in copies:
                    wiring[terminal] = shapes
    return tuple(int(value) for value in die.groups()), copies, wiring


def net_shapes(statement):
    """Boxes by layer of a net's routed wires, vias and patches."""
    shapes = []
    for path in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", statement)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        layer, point, index = tokens[0], None, 1
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                break
            if token == "(":
                values = tokens[index + 1:tokens.index(")", index)]
                index = tokens.index(")", index) + 1
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    shapes.append((layer, (min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y))))
                point = (x, y)
            elif token == "RECT" and point is not None:
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                shapes.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
                index = close + 1
            elif point is not None and token not in ("MASK", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL") and not token.isdigit():
                shapes.append((layer, point + point))
                if layer in LAYERS[:-1]:
                    shapes.append((LAYERS[LAYERS.index(layer) + 1], point + point))
                index += 1
            else:
                index += 1
    return shapes


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="the partition's pin file")
    parser.add_argument("--abstract", required=True, help="the partition's LEF abstract")
    parser.add_argument("--top-def", required=True, help="the top's routed DEF")
    parser.add_argument("--copies", type=int, required=True, help="copies the top must place")
    args = parser.parse_args()

    rows = read_pin_file(args.pins)
    macro, scale, size, abstract = read_abstract(args.abstract)
    die, copies, wiring = read_top(args.top_def, macro)
    label = f"pins/{macro}"

    # The file's own order, and every pin of it on the abstract, on the same layer
    misordered = []
    for edge in set(row["edge"] for row in rows):
        ranked = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["along_um"])
        misordered += [row["port"] for rank, row in enumerate(ranked, 1) if row["order"] != rank]
    verdict(not misordered, f"{label}: {len(misordered)} pins whose order in the file does not follow their place{listed(misordered)}")

    missing = [row["port"] for row in rows if row["port"] not in abstract]
    layers = [row["port"] for row in rows if row["port"] in abstract and abstract[row["port"]][0] != row["layer"]]
    unlisted = sorted(set(abstract) - {row["port"] for row in rows})
    verdict(not missing and not layers and not unlisted,
            f"{label}: {len(rows)} pins in the file, {len(missing)} not on the abstract{listed(missing)},"
            f" {len(layers)} on another layer{listed(layers)}, {len(unlisted)} of the abstract not in the file{listed(unlisted)}")
    verdict(len(copies) == args.copies, f"{label}: {len(copies)} copies in the top {sorted(copies)}, {args.copies} expected")

    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    for copy, (origin, orientation) in sorted(copies.items()):
        # Placement of a partition point in the top: the orientation turns
        # the outline, whose lower-left corner then lies at the origin.
        turned = place_rect(orientation, (0, 0), (0, 0) + size)
        shift = (origin[0] - turned[0], origin[1] - turned[1])

        def in_top(rect):
            return place_rect(orientation, shift, rect)

        def position(edge, rect):
            return (rect[0] + rect[2]) / 2 if edge in ("north", "south") else (rect[1] + rect[3]) / 2

        # Order along each edge, by the abstract and by the pin file
        outline = in_top((0, 0) + size)
        copy_centre = ((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2)
        for edge in sorted(set(row["edge"] for row in rows)):
            edge_rows = [row for row in rows if row["edge"] == edge and row["port"] in abstract]
            top_edge = turn_edge(orientation, edge)
            filed = []
            for row in edge_rows:
                centre_x, centre_y = round(row["x_um"] * scale), round(row["y_um"] * scale)
                filed.append((position(top_edge, in_top((centre_x, centre_y, centre_x, centre_y))), row["port"]))
            drawn = sorted((position(top_edge, in_top(abstract[row["port"]][1])), row["port"]) for row in edge_rows)
            filed.sort()
            wrong = [(index + 1, want, have) for index, ((_, want), (_, have)) in enumerate(zip(filed, drawn)) if want != have]
            normal = NORMALS[top_edge]
            facing = normal[0] * (centre[0] - copy_centre[0]) + normal[1] * (centre[1] - copy_centre[1]) > 0
            verdict(not wrong and facing,
                    f"{label} {copy} {ROTATIONS[orientation]}: {len(drawn)} pins along its {top_edge} edge"
                    f"{' towards the die centre' if facing else ', which faces away from the die centre'},"
                    f" {len(wrong)} out of the file's order"
                    + (f", first at place {wrong[0][0]}: file {wrong[0][1]}, abstract {wrong[0][2]}" if wrong else ""))

        # The top's wires must land on each pin where the file puts it.
        stray = []
        connected = 0
        for row in rows:
            if (copy, row["port"]) not in wiring or row["port"] not in abstract:
                continue
            connected += 1
            shape = abstract[row["port"]][1]
            centre_x, centre_y = round(row["x_um"] * scale), round(row["y_um"] * scale)
            half_x, half_y = (shape[2] - shape[0]) / 2, (shape[3] - shape[1]) / 2
            target = in_top((centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
            if not any(wire_layer == row["layer"] and overlaps(box, target) for wire_layer, box in wiring[(copy, row["port"])]):
                stray.append(row["port"])
        verdict(not stray and connected,
                f"{label} {copy}: {connected} pins on nets of the top, {len(stray)} with no wire on the filed pin{listed(stray)},"
                f" {len(rows) - connected} open")

    print(f"{label}: {failures} failed")
    sys.exit(failures > 0)


if __name__ == "__main__":
    main()
