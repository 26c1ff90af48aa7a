#!/usr/bin/env python3
# ============================================================================
# eco_wires.py
# Branch cuts and splices of a metal-only change
# ============================================================================

import argparse
import json
import re
import sys


class WireError(Exception):
    pass


# ---------------------------------------------------------------------------
# Technology
# ---------------------------------------------------------------------------
def read_tech(path):
    layers = {}
    order = []
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                name = words[1]
                layers[name] = {"type": None, "width": None}
                order.append(name)
            elif name and words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif name and words[0] == "WIDTH" and layers[name]["width"] is None:
                layers[name]["width"] = float(words[1])
            elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    routing = [layer for layer in order if layers[layer]["type"] == "ROUTING"]
    if not routing:
        raise WireError("%s has no routing layer" % path)
    return layers, order


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
def section(text, name):
    start = re.search(r"^%s \d+ ;\n" % name, text, re.M)
    end = re.search(r"^END %s\n" % name, text, re.M)
    if not start or not end:
        raise WireError("no %s section" % name)
    return start, end


def split_statements(body):
    statements = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.S | re.M):
        statements.append((match.group(1), match.group(2)))
    return statements


def read_ndr(text, units):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if not match:
        return rules
    for name, body in split_statements(match.group(1)):
        widths = {}
        for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body):
            widths[layer] = int(width)
        rules[name] = widths
    return rules


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"


def parse_entry(text, net):
    words = text.split()
    if not words:
        raise WireError("net %s: empty wiring entry" % net)
    layer = words[0]
    rest = " ".join(words[1:])
    taper = rest.startswith("TAPER ")
    if taper:
        rest = rest[len("TAPER "):]
    mask = re.match(r"^MASK (\d+)\s*", rest)
    if mask:
        rest = rest[mask.end():]
    points = []
    while True:
        match = re.match(POINT + r"\s*", rest)
        if not match:
            break
        points.append(match.groups())
        rest = rest[match.end():]
    if not points:
        raise WireError("net %s: unparsed wiring entry '%s'" % (net, text))
    x, y = int(points[0][0]), int(points[0][1])
    ext = points[0][2]
    if len(points) == 2 and not rest:
        x2 = x if points[1][0] == "*" else int(points[1][0])
        y2 = y if points[1][1] == "*" else int(points[1][1])
        return {"kind": "wire", "layer": layer, "points": [x, y, x2, y2],
                "ext": [ext, points[1][2]], "taper": taper, "mask": mask.group(1) if mask else None, "text": text}
    if len(points) == 1:
        match = re.match(r"^RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$", rest)
        if match:
            dx1, dy1, dx2, dy2 = (int(value) for value in match.groups())
            return {"kind": "patch", "layer": layer, "rect": [x + dx1, y + dy1, x + dx2, y + dy2], "text": text}
        if re.match(r"^[A-Za-z_][\w.\[\]]*$", rest):
            return {"kind": "via", "layer": layer, "via": rest, "point": [x, y], "text": text}
    raise WireError("net %s: unparsed wiring entry '%s'" % (net, text))


def parse_net(name, body):
    head, routed, wiring = body.partition("+ ROUTED")
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
    ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    use = re.search(r"\+ USE (\S+)", head)
    entries = []
    if routed:
        wiring = wiring.strip()
        if re.search(r"\+ (?!ROUTED)", wiring):
            raise WireError("net %s: wiring with options this script does not read" % name)
        for part in re.split(r"\s+NEW\s+", wiring):
            entries.append(parse_entry(part, name))
    return {"name": name, "connections": connections, "ndr": ndr.group(1) if ndr else None,
            "use": use.group(1) if use else None, "entries": entries, "head": head}


def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise WireError("cannot read %s: %s" % (path, error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise WireError("%s has no distance units" % path)
    start, end = section(text, "NETS")
    nets = {}
    for name, body in split_statements(text[start.end():end.start()]):
        nets[name] = body
    return text, int(units.group(1)), nets


# ---------------------------------------------------------------------------
# Shapes
# ---------------------------------------------------------------------------
class Shapes:
    def __init__(self, tech_layers, layer_order, vias, rules, units):
        self.layers = tech_layers
        self.order = layer_order
        self.vias = vias
        self.rules = rules
        self.units = units
        self.metals = set(layer for layer in layer_order if tech_layers[layer]["type"] == "ROUTING")

    def width(self, layer, ndr):
        if ndr and layer in self.rules.get(ndr, {}):
            return self.rules[ndr][layer]
        width = self.layers.get(layer, {}).get("width")
        if width is None:
            raise WireError("layer %s has no width" % layer)
        return int(round(width * self.units))

    def via_layers(self, via):
        if via not in self.vias:
            raise WireError("via %s is not defined" % via)
        return list(self.vias[via])

    def of(self, entry, ndr):
        if entry["kind"] == "patch":
            return [(entry["layer"], normal(entry["rect"]))]
        if entry["kind"] == "via":
            x, y = entry["point"]
            self.via_layers(entry["via"])
            return [(layer, [x + rect[0], y + rect[1], x + rect[2], y + rect[3]])
                    for layer, rects in self.vias[entry["via"]].items() for rect in rects]
        x1, y1, x2, y2 = entry["points"]
        half = self.width(entry["layer"], None if entry["taper"] else ndr) // 2
        ext1 = half if entry["ext"][0] is None else int(entry["ext"][0])
        ext2 = half if entry["ext"][1] is None else int(entry["ext"][1])
        if y1 == y2:
            left, right = (x1, ext1), (x2, ext2)
            if x1 > x2:
                left, right = right, left
            return [(entry["layer"], [left[0] - left[1], y1 - half, right[0] + right[1], y1 + half])]
        if x1 == x2:
            low, high = (y1, ext1), (y2, ext2)
            if y1 > y2:
                low, high = high, low
            return [(entry["layer"], [x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]])]
        raise WireError("diagonal wire '%s'" % entry["text"])


def normal(rect):
    x1, y1, x2, y2 = rect
    return [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def touches(shapes_a, shapes_b):
    for layer_a, rect_a in shapes_a:
        for layer_b, rect_b in shapes_b:
            if layer_a == layer_b and overlap(rect_a, rect_b):
                return True
    return False


# Vias of the DEF's own VIAS section stand as a small square on each
# layer, which serves connectivity but not the pin-layer rule.
GENERATED_VIAS = set()


def read_vias(tech_path, def_text, order, units):
    vias = {}
    name = None
    layer = None
    with open(tech_path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0].upper() == "VIA" and name is None:
                name = words[1]
                vias[name] = {}
            elif name and words[:1] == ["LAYER"]:
                layer = words[1]
                vias[name].setdefault(layer, [])
            elif name and layer and words[:1] == ["RECT"]:
                vias[name][layer].append([int(round(float(value) * units)) for value in words[1:5]])
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
                layer = None
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.S | re.M)
    if match:
        for via, body in split_statements(match.group(1)):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if not layers:
                raise WireError("via %s has no layers" % via)
            vias[via] = {layer: [[-50, -50, 50, 50]] for layer in layers.groups()}
            GENERATED_VIAS.add(via)
    for via in vias:
        vias[via] = {layer: rects for layer, rects in vias[via].items() if layer in order}
        if not vias[via] or not all(vias[via].values()):
            raise WireError("via %s has a layer without shapes" % via)
    return vias


# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------
def read_changes(path):
    nets = {}
    try:
        stream = open(path)
    except OSError as error:
        raise WireError("cannot read %s: %s" % (path, error))
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 3 and words[2] in ("new", "existing"):
                nets[words[1]] = {"new": words[2] == "new", "pins": {}}
            elif words[0] == "pin" and len(words) == 10 and words[1] in nets and words[4] in ("stay", "leave", "join"):
                pin = nets[words[1]]["pins"].setdefault((words[2], words[3]), {"state": words[4], "shapes": []})
                pin["shapes"].append((words[5], [int(value) for value in words[6:10]]))
            else:
                raise WireError("%s:%d: unparsed line" % (path, number))
    if not nets:
        raise WireError("%s names no net" % path)
    return nets


# ---------------------------------------------------------------------------
# Cuts
# ---------------------------------------------------------------------------
# A leaving pin loses every element on its shapes, and then every element
# that the cut left as a dead end, back to the first branch or pin. Dead
# ends that the net had before, such as stubs for minimum area, stay.
def prune(net, shapes, change, tap=None):
    elements = [{"entry": entry, "shapes": shapes.of(entry, net["ndr"])} for entry in net["entries"]]
    stay = [pin["shapes"] for pin in change["pins"].values() if pin["state"] == "stay"]
    leave = [pin["shapes"] for pin in change["pins"].values() if pin["state"] == "leave"]
    count = len(elements)
    links = [set() for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            if touches(elements[first]["shapes"], elements[second]["shapes"]):
                links[first].add(second)
                links[second].add(first)
    anchored = [any(touches(element["shapes"], pin) for pin in stay) or element["entry"] is tap for element in elements]
    is_patch = [element["entry"]["kind"] == "patch" for element in elements]
    alive = [True] * count

    # A via is a dead end when one of its metals meets nothing else, a wire
    # when it meets one other element or none.
    def dead(index):
        element = elements[index]
        if element["entry"]["kind"] == "via":
            for layer, rect in element["shapes"]:
                if layer not in shapes.metals:
                    continue
                met = any(alive[other] and not is_patch[other] and touches([(layer, rect)], elements[other]["shapes"])
                          for other in links[index])
                met = met or any(touches([(layer, rect)], pin) for pin in stay)
                if not met:
                    return True
            return False
        if anchored[index]:
            return False
        x1, y1, x2, y2 = element["entry"]["points"]
        half = shapes.width(element["entry"]["layer"], net["ndr"]) // 2
        layer = element["entry"]["layer"]
        for x, y in ((x1, y1), (x2, y2)):
            end = [(layer, [x - half, y - half, x + half, y + half])]
            if not any(alive[other] and not is_patch[other] and touches(end, elements[other]["shapes"])
                       for other in links[index]):
                return True
        return False

    queue = []
    for index, element in enumerate(elements):
        if (len(stay) <= 1 and tap is None) or any(touches(element["shapes"], pin) for pin in leave):
            if anchored[index] and (len(stay) > 1 or tap is not None):
                raise WireError("net %s: an element touches both a leaving and a staying pin" % net["name"])
            alive[index] = False
            queue.extend(links[index])
    while queue:
        index = queue.pop()
        if not alive[index] or is_patch[index]:
            continue
        if dead(index):
            alive[index] = False
            queue.extend(links[index])
    for index in range(count):
        if is_patch[index] and alive[index]:
            owners = [other for other in links[index] if not is_patch[other]]
            if owners and not any(alive[other] for other in owners):
                alive[index] = False
    kept = [element["entry"] for index, element in enumerate(elements) if alive[index]]
    removed = [element["entry"] for index, element in enumerate(elements) if not alive[index]]
    return kept, removed


def connected(name, entries, pins, shapes, ndr):
    items = [shapes.of(entry, ndr) for entry in entries] + pins
    parent = list(range(len(items)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if touches(items[first], items[second]):
                parent[find(first)] = find(second)
    roots = set(find(index) for index in range(len(items)))
    if len(pins) > 1 or entries:
        if len(roots) != 1:
            raise WireError("net %s: wiring and pins fall into %d pieces" % (name, len(roots)))


# ---------------------------------------------------------------------------
# Scratch design
# ---------------------------------------------------------------------------
def bbox_of(rects):
    return [min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects)]


def tap_segment(kept, joined, shapes, ndr, allowed):
    centre_x = sum((r[0] + r[2]) / 2 for _, r in joined) / len(joined)
    centre_y = sum((r[1] + r[3]) / 2 for _, r in joined) / len(joined)
    best = None
    for entry in kept:
        if entry["kind"] != "wire" or entry["layer"] not in allowed:
            continue
        x1, y1, x2, y2 = entry["points"]
        if abs(x2 - x1) + abs(y2 - y1) < 1200:
            continue
        near_x = min(max(centre_x, min(x1, x2)), max(x1, x2))
        near_y = min(max(centre_y, min(y1, y2)), max(y1, y2))
        distance = abs(near_x - centre_x) + abs(near_y - centre_y)
        if best is None or distance < best[0]:
            best = (distance, entry)
    return best[1] if best else None


def special_net(name, connections, entries, shapes, ndr):
    lines = ["    - %s%s + USE SIGNAL" % (name, "".join(" ( %s %s )" % pin for pin in connections))]
    vias = [entry for entry in entries if entry["kind"] == "via"]
    for index, entry in enumerate(vias):
        keyword = "+ ROUTED" if index == 0 else "NEW"
        lines.append("      %s %s 0 ( %d %d ) %s" % (keyword, entry["layer"], entry["point"][0], entry["point"][1], entry["via"]))
    for entry in entries:
        if entry["kind"] == "via":
            continue
        for layer, rect in shapes.of(entry, ndr):
            # The reader takes a rectangle only with one even side, so an
            # odd one grows by one unit.
            if (rect[2] - rect[0]) % 2 and (rect[3] - rect[1]) % 2:
                rect = [rect[0], rect[1], rect[2] + 1, rect[3]]
            lines.append("      + RECT %s ( %d %d ) ( %d %d )" % (layer, rect[0], rect[1], rect[2], rect[3]))
    lines[-1] += " ;"
    return "\n".join(lines)


def scratch(args):
    layers, order = read_tech(args.tech_lef)
    text, units, bodies = read_def(args.def_file)
    rules = read_ndr(text, units)
    shapes = Shapes(layers, order, read_vias(args.tech_lef, text, order, units), rules, units)
    changes = read_changes(args.changes)
    allowed = set(args.layers)

    held = {}
    temporary = []
    pins = []
    region = []
    for name, change in changes.items():
        joined = [(inst, pin) for (inst, pin), value in change["pins"].items() if value["state"] == "join"]
        joined_shapes = [shape for (inst, pin), value in change["pins"].items() if value["state"] == "join" for shape in value["shapes"]]
        region.extend(rect for _, rect in joined_shapes)
        if change["new"]:
            temporary.append((name, joined, None))
            continue
        if name not in bodies:
            raise WireError("net %s is not in %s" % (name, args.def_file))
        net = parse_net(name, bodies[name])
        tap = None
        if joined:
            leaving = [value["shapes"] for value in change["pins"].values() if value["state"] == "leave"]
            candidates = [entry for entry in net["entries"]
                          if not any(touches(shapes.of(entry, net["ndr"]), pin) for pin in leaving)]
            tap = tap_segment(candidates, joined_shapes, shapes, net["ndr"], set(args.tap_layers))
            if tap is None:
                raise WireError("net %s has no wire on %s to join" % (name, " or ".join(args.tap_layers)))
        kept, removed = prune(net, shapes, change, tap)
        staying = [value["shapes"] for value in change["pins"].values() if value["state"] == "stay"]
        connected(name, kept, staying, shapes, net["ndr"])
        every_pin = [value["shapes"] for value in change["pins"].values()]
        for entry in removed:
            if entry["layer"] not in allowed:
                raise WireError("net %s: the cut removes %s from %s" % (name, entry["text"], entry["layer"]))
            faults = pin_layer_faults(name, entry, shapes.of(entry, net["ndr"]), args.pin_layer, every_pin)
            if faults:
                raise WireError("the cut " + faults[0])
        held[name] = {"kept": [entry["text"] for entry in kept], "removed": [entry["text"] for entry in removed],
                      "ndr": net["ndr"], "tap": None}
        region.extend(rect for entry in removed for _, rect in shapes.of(entry, net["ndr"]))
        if joined:
            held[name]["tap"] = tap["text"]
            layer, rect = shapes.of(tap, net["ndr"])[0]
            margin = max(250, shapes.width(layer, net["ndr"]))
            if rect[2] - rect[0] > rect[3] - rect[1]:
                rect = [rect[0] + margin, rect[1], rect[2] - margin, rect[3]]
            else:
                rect = [rect[0], rect[1] + margin, rect[2], rect[3] - margin]
            branch = "eco_branch_" + name
            temporary.append((branch, joined, "eco_tap_" + name))
            pins.append((branch, "eco_tap_" + name, layer, rect))
            region.append(rect)

    box = bbox_of(region)
    margin = int(args.margin * units)
    box = [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]

    # Nets near the change stand as special nets, so the router keeps
    # them as they are. Nets away from it are left out.
    taps = {held_name: held[held_name]["tap"] for held_name in held if held[held_name]["tap"]}
    joined_pins = set(pin for _, joined, _ in temporary for pin in joined)
    specials = []
    for name, body in bodies.items():
        if name in changes and changes[name]["new"]:
            continue
        net = parse_net(name, body)
        if name in held:
            entries = [parse_entry(text, name) for text in held[name]["kept"] if text != taps.get(name)]
        else:
            entries = net["entries"]
        if not entries:
            continue
        near = False
        for entry in entries:
            for _, rect in shapes.of(entry, net["ndr"]):
                if overlap(rect, box):
                    near = True
                    break
            if near:
                break
        if not near:
            continue
        connections = [pin for pin in net["connections"] if pin[0] != "PIN" and tuple(pin) not in joined_pins]
        specials.append(special_net(name, connections, entries, shapes, net["ndr"]))

    start, end = section(text, "SPECIALNETS")
    body = text[start.end():end.start()]
    count = len(split_statements(body)) + len(specials)
    text = text[:start.start()] + "SPECIALNETS %d ;\n" % count + body + "\n".join(specials) + "\n" + text[end.start():]

    start, end = section(text, "NETS")
    lines = []
    for name, joined, tap in temporary:
        connections = "".join(" ( %s %s )" % pin for pin in joined)
        if tap:
            connections += " ( PIN %s )" % tap
        lines.append("    - %s%s + USE SIGNAL ;" % (name, connections))
    text = text[:start.start()] + "NETS %d ;\n" % len(lines) + "\n".join(lines) + "\n" + text[end.start():]

    start, end = section(text, "PINS")
    body = text[start.end():end.start()]
    count = len(split_statements(body)) + len(pins)
    added = []
    for net, pin, layer, rect in pins:
        centre_x = (rect[0] + rect[2]) // 2
        centre_y = (rect[1] + rect[3]) // 2
        added.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL\n      + PORT\n        + LAYER %s ( %d %d ) ( %d %d )\n        + FIXED ( %d %d ) N ;"
                     % (pin, net, layer, rect[0] - centre_x, rect[1] - centre_y, rect[2] - centre_x, rect[3] - centre_y, centre_x, centre_y))
    text = text[:start.start()] + "PINS %d ;\n" % count + body + "\n".join(added) + "\n" + text[end.start():]

    with open(args.scratch_def, "w") as stream:
        stream.write(text)
    with open(args.held, "w") as stream:
        json.dump({"held": held, "temporary": [[name, tap] for name, _, tap in temporary],
                   "region": box}, stream, indent=1)
    for name, value in held.items():
        print("cut     %-22s %3d kept, %3d removed%s" % (name, len(value["kept"]), len(value["removed"]),
                                                        ", joined on " + value["tap"] if value["tap"] else ""))
        for entry in value["removed"]:
            print("          removed %s" % entry)
    print("scratch %d special nets near the change, %d nets to route, region %s" % (len(specials), len(temporary), box))


# ---------------------------------------------------------------------------
# Splice
# ---------------------------------------------------------------------------
# A trimmed wire keeps its taper, mask and the extension of an end that
# stays. An end that moves ends on a junction and takes the default
# extension of half the width.
def trimmed(entry, axis, new_low, new_high):
    x1, y1, x2, y2 = entry["points"]
    ends = [(entry["points"][axis], entry["ext"][0]), (entry["points"][axis + 2], entry["ext"][1])]
    ends.sort(key=lambda end: end[0])
    low_ext = ends[0][1] if ends[0][0] == new_low else None
    high_ext = ends[1][1] if ends[1][0] == new_high else None
    points = [x1, y1, x2, y2]
    points[axis], points[axis + 2] = new_low, new_high
    points[1 - axis + 2] = points[1 - axis]
    return points, [low_ext, high_ext]


def wire_text(entry):
    words = [entry["layer"]]
    if entry["taper"]:
        words.append("TAPER")
    if entry.get("mask"):
        words += ["MASK", entry["mask"]]
    x1, y1, x2, y2 = entry["points"]
    for x, y, ext in ((x1, y1, entry["ext"][0]), (x2, y2, entry["ext"][1])):
        words.append("( %d %d%s )" % (x, y, "" if ext is None else " %s" % ext))
    return " ".join(words)


# Shapes on the pin layer may only be via enclosures that lie inside the
# pin metal of the net's own pins, so the pin layer's mask stays the same.
def covered(rect, cover):
    clipped = [[max(rect[0], c[0]), max(rect[1], c[1]), min(rect[2], c[2]), min(rect[3], c[3])] for c in cover]
    clipped = [c for c in clipped if c[0] < c[2] and c[1] < c[3]]
    xs = sorted(set([rect[0], rect[2]] + [c[0] for c in clipped] + [c[2] for c in clipped]))
    ys = sorted(set([rect[1], rect[3]] + [c[1] for c in clipped] + [c[3] for c in clipped]))
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(c[0] <= left and right <= c[2] and c[1] <= bottom and top <= c[3] for c in clipped):
                return False
    return True


def pin_layer_faults(name, entry, entry_shapes, pin_layer, pins):
    drawn = [rect for layer, rect in entry_shapes if layer == pin_layer]
    if not drawn:
        return []
    if entry["kind"] != "via":
        return ["net %s: '%s' draws %s outside a via" % (name, entry["text"], pin_layer)]
    if entry["via"] in GENERATED_VIAS:
        return ["net %s: '%s' draws %s with a via of the DEF, whose shapes are not read" % (name, entry["text"], pin_layer)]
    metal = [rect for shapes in pins for layer, rect in shapes if layer == pin_layer]
    return ["net %s: '%s' draws %s outside the pin metal" % (name, entry["text"], pin_layer)
            for rect in drawn if not covered(rect, metal)]


# The wire that a branch joins is cut back to the branch where it led on
# only to the leaving pin.
def trim(name, entries, pins, shapes, ndr, start):
    alive = [True] * len(entries)
    queue = [start]
    while queue:
        index = queue.pop()
        entry = entries[index]
        if not alive[index] or entry["kind"] != "wire":
            continue
        own = shapes.of(entry, ndr)
        others = [other for other in range(len(entries))
                  if other != index and alive[other] and entries[other]["kind"] != "patch"
                  and touches(own, shapes.of(entries[other], ndr))]
        touching = [shapes.of(entries[other], ndr) for other in others] + [pin for pin in pins if touches(own, pin)]
        x1, y1, x2, y2 = entry["points"]
        axis = 0 if y1 == y2 else 1
        low, high = sorted((entry["points"][axis], entry["points"][axis + 2]))
        half = shapes.width(entry["layer"], None if entry["taper"] else ndr) // 2
        spots = []
        for items in touching:
            for layer, rect in items:
                if layer == entry["layer"] and overlap(rect, own[0][1]):
                    spots.append(min(max((rect[axis] + rect[axis + 2]) // 2, low), high))
        if not spots:
            alive[index] = False
            continue
        new_low, new_high = min(spots), max(spots)
        end_low = [(entry["layer"], own[0][1][:axis] + [low - half] + own[0][1][axis + 1:axis + 2] + [low + half] + own[0][1][axis + 3:])]
        end_high = [(entry["layer"], own[0][1][:axis] + [high - half] + own[0][1][axis + 1:axis + 2] + [high + half] + own[0][1][axis + 3:])]
        if any(touches(end_low, items) for items in touching):
            new_low = low
        if any(touches(end_high, items) for items in touching):
            new_high = high
        if new_low == new_high:
            alive[index] = False
            queue.extend(others)
            continue
        if (new_low, new_high) != (low, high):
            entry["points"], entry["ext"] = trimmed(entry, axis, new_low, new_high)
            entry["text"] = wire_text(entry)
            print("trim    %-22s %s" % (name, entry["text"]))
    return [entry for index, entry in enumerate(entries) if alive[index]]


def merge(args):
    layers, order = read_tech(args.tech_lef)
    text, units, bodies = read_def(args.def_file)
    rules = read_ndr(text, units)
    shapes = Shapes(layers, order, read_vias(args.tech_lef, text, order, units), rules, units)
    changes = read_changes(args.changes)
    with open(args.held) as stream:
        record = json.load(stream)
    routed_text, _, routed_bodies = read_def(args.routed)
    allowed = set(args.layers)

    added = {}
    for name, tap in record["temporary"]:
        if name not in routed_bodies:
            raise WireError("net %s is missing from %s" % (name, args.routed))
        net = parse_net(name, routed_bodies[name])
        if not net["entries"]:
            raise WireError("net %s was not routed" % name)
        owner = name[len("eco_branch_"):] if tap else name
        pins = [value["shapes"] for value in changes[owner]["pins"].values() if value["state"] != "leave"]
        for entry in net["entries"]:
            used = [entry["layer"]] + (shapes.via_layers(entry["via"]) if entry["kind"] == "via" else [])
            outside = [layer for layer in used if layer not in allowed]
            if outside:
                raise WireError("net %s: '%s' uses %s" % (name, entry["text"], " ".join(outside)))
            faults = pin_layer_faults(name, entry, shapes.of(entry, net["ndr"]), args.pin_layer, pins)
            if faults:
                raise WireError(faults[0])
        added.setdefault(owner, []).extend(entry["text"] for entry in net["entries"])

    start, end = section(text, "NETS")
    statements = []
    for match in re.finditer(r"^(\s*- (\S+))(.*?);\s*$", text[start.end():end.start()], re.S | re.M):
        name = match.group(2)
        if name not in changes:
            statements.append(match.group(0).rstrip("\n"))
            continue
        net = parse_net(name, match.group(3))
        wiring = list(record["held"].get(name, {}).get("kept", [])) + added.get(name, [])
        pins = [value["shapes"] for value in changes[name]["pins"].values() if value["state"] != "leave"]
        entries = [parse_entry(entry, name) for entry in wiring]
        tap = record["held"].get(name, {}).get("tap")
        if tap:
            entries = trim(name, entries, pins, shapes, net["ndr"], wiring.index(tap))
            wiring = [entry["text"] for entry in entries]
        connected(name, entries, pins, shapes, net["ndr"])
        head = net["head"].rstrip()
        if wiring:
            head += "\n      + ROUTED " + "\n      NEW ".join(wiring)
        statements.append("    - %s%s ;" % (name, head))
        print("splice  %-22s %3d kept, %3d added" % (name, len(record["held"].get(name, {}).get("kept", [])), len(added.get(name, []))))
    missing = set(changes) - set(re.findall(r"^\s*- (\S+)", "\n".join(statements), re.M))
    if missing:
        raise WireError("nets %s are not in %s" % (" ".join(sorted(missing)), args.def_file))
    text = text[:start.end()] + "\n".join(statements) + "\n" + text[end.start():]
    with open(args.out, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("scratch", "merge"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--changes", required=True)
        command.add_argument("--tech-lef", required=True)
        command.add_argument("--held", required=True)
        command.add_argument("--layers", nargs="+", required=True)
        command.add_argument("--pin-layer", required=True)
    commands.choices["scratch"].add_argument("--scratch-def", required=True)
    commands.choices["scratch"].add_argument("--tap-layers", nargs="+", required=True)
    commands.choices["scratch"].add_argument("--margin", type=float, default=60.0)
    commands.choices["merge"].add_argument("--routed", required=True)
    commands.choices["merge"].add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "scratch":
            scratch(args)
        else:
            merge(args)
    except WireError as error:
        print("ECO FAIL: %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
