#!/usr/bin/env python3
# ============================================================================
# gds_compare.py
# Changed GDS against its start, layer by layer
# ============================================================================

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

THREADS = 4
PIN_PURPOSES = ("pin", "text", "label")


class CompareError(Exception):
    pass


# Layer names of the kit

def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError("can't read the layer properties %s: %s" % (path, error))
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        raise CompareError("%s names no layer" % path)
    return names


def label(layer, names):
    number = "%d/%d" % layer
    return "%s (%s)" % (names[layer], number) if layer in names else number


# Layers the change may touch

def read_masks(path, names, given=None):
    by_name = {name: layer for layer, name in names.items()}
    if given:
        lines = path
        path = given
    else:
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            raise CompareError("can't read the mask list %s: %s" % (path, error.strerror))
    masks = set()
    unknown = []
    for number, line in enumerate(lines, 1):
        entry = line.split("#")[0].strip()
        if not entry:
            continue
        pair = re.fullmatch(r"(\d+)/(\d+)", entry)
        if pair:
            masks.add((int(pair.group(1)), int(pair.group(2))))
            continue

        # A bare name such as Metal1 stands for its drawing datatype.
        layer = by_name.get(entry, by_name.get(entry + ".drawing"))
        if layer is None:
            unknown.append("line %d '%s'" % (number, entry))
        else:
            masks.add(layer)
    if unknown:
        raise CompareError("%s names layers that the kit's layer properties don't give: %s"
                           % (path, ", ".join(unknown)))
    if not masks:
        raise CompareError("%s names no layer" % path)
    return masks


# Layouts

def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError("%s is missing" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError("can't read %s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError("%s has %d top cells (%s), not exactly one"
                           % (path, len(tops), " ".join(cell.name for cell in tops) or "none"))
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def occurrences(layout, top, excluded=None):
    times = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if times[index] and index != excluded:
            for instance in layout.cell(index).each_inst():
                times[instance.cell_index] += times[index] * instance.size()
    if excluded is not None:
        times[excluded] = 0
    return times


def shape_counts(layout, times, index):
    shapes = texts = 0
    if index is None:
        return shapes, texts
    for cell_index, count in times.items():
        cell_shapes = layout.cell(cell_index).shapes(index)
        if not count or cell_shapes.is_empty():
            continue
        cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
        shapes += count * (cell_shapes.size() - cell_texts)
        texts += count * cell_texts
    return shapes, texts


def shapes_of(top, index, excluded):
    shapes = top.begin_shapes_rec(index)
    if excluded:
        shapes.unselect_cells(excluded)
    return shapes


def flat_texts(top, index, excluded=None):
    found = collections.Counter()
    shapes = shapes_of(top, index, excluded)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def region(top, index, store, excluded=None):
    if index is None:
        return db.Region()
    return db.Region(shapes_of(top, index, excluded), store)


# Comparison
# A view is a layout, the cell taken as its top, its layers and the name
# of a cell left out with everything below it.

def view(layout_read, cell=None, excluded=None):
    layout, top, layers = layout_read
    if cell is not None:
        top = layout.cell(cell)
        if top is None:
            raise CompareError("the layout has no cell %s" % cell)
    excluded_index = None
    if excluded is not None:
        excluded_cell = layout.cell(excluded)
        if excluded_cell is None:
            raise CompareError("the layout has no cell %s" % excluded)
        excluded_index = excluded_cell.cell_index()
    return layout, top, layers, excluded, excluded_index


def compare(start, changed):
    start_layout, start_top, start_layers, start_excluded, start_excluded_index = start
    changed_layout, changed_top, changed_layers, changed_excluded, changed_excluded_index = changed
    if abs(start_layout.dbu - changed_layout.dbu) > 1e-12:
        raise CompareError("database units differ: %g and %g um" % (start_layout.dbu, changed_layout.dbu))
    square = start_layout.dbu ** 2
    start_times = occurrences(start_layout, start_top, start_excluded_index)
    changed_times = occurrences(changed_layout, changed_top, changed_excluded_index)

    store = db.DeepShapeStore()
    store.threads = THREADS
    rows = []
    for layer in sorted(set(start_layers) | set(changed_layers)):
        start_index = start_layers.get(layer)
        changed_index = changed_layers.get(layer)
        start_count = shape_counts(start_layout, start_times, start_index)
        changed_count = shape_counts(changed_layout, changed_times, changed_index)

        difference = (region(start_top, start_index, store, start_excluded)
                      ^ region(changed_top, changed_index, store, changed_excluded))
        area = difference.area() * square
        text_changes = 0
        if start_count[1] or changed_count[1]:
            before = flat_texts(start_top, start_index, start_excluded) if start_index is not None else collections.Counter()
            after = flat_texts(changed_top, changed_index, changed_excluded) if changed_index is not None else collections.Counter()
            text_changes = sum(((before - after) + (after - before)).values())

        reasons = [reason for reason, found in (("area", not difference.is_empty()),
                                                 ("shape count", start_count[0] != changed_count[0]),
                                                 ("texts", text_changes))
                   if found]
        if start_index is None:
            result = "only in changed"
        elif changed_index is None:
            result = "only in start"
        elif reasons:
            result = "differs: " + ", ".join(reasons)
        else:
            result = "same"
        rows.append((layer, start_count, changed_count, area, text_changes, result))
    return rows


def placements(layout_read, cell):
    layout, top, _ = layout_read
    found = []
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name == cell:
            found.append("%s x%d" % (instance.cplx_trans, instance.size()))
    return sorted(found)


# Report and verdict of one comparison. A layer whose shapes differ with no
# XOR area and no text change keeps its mask. It passes where the mask list
# names it or where it is a layer whose mask must stay.
def judge(title, rows, names, masks, mask_source, same_mask):
    print(title)
    print("%-8s %-20s %13s %15s %12s %14s %14s %16s  %s" % (
        "layer", "name", "shapes start", "shapes changed", "texts start", "texts changed", "XOR um2",
        "texts unmatched", "result"))
    for layer, start_count, changed_count, area, text_changes, result in rows:
        print("%-8s %-20s %13d %15d %12d %14d %14.6f %16d  %s" % (
            "%d/%d" % layer, names.get(layer, "%d/%d" % layer), start_count[0], changed_count[0],
            start_count[1], changed_count[1], area, text_changes, result))
    print()

    kept_mask = [row[0] for row in rows if row[5] == "differs: shape count"]
    differing = [row[0] for row in rows if row[5] != "same" and row[0] not in kept_mask]
    print("masks: %s" % (" ".join(label(layer, names) for layer in differing) or "none"))
    print("shapes differ at XOR area 0: %s" % (" ".join(label(layer, names) for layer in kept_mask) or "none"))
    pins = [layer for layer in differing if names.get(layer, "").rpartition(".")[2] in PIN_PURPOSES]
    print("pin and text layers that differ: %s" % (" ".join(label(layer, names) for layer in pins) or "none"))
    if mask_source is not None:
        unchanged = sorted(masks - set(differing))
        print("named in %s but unchanged: %s" % (mask_source, " ".join(label(layer, names) for layer in unchanged) or "none"))

    if mask_source is None:
        faults = ["%s differs %s" % (label(layer, names), title) for layer in differing + kept_mask]
        for fault in faults:
            print("FAIL  gds-compare: %s" % fault)
        print("%s  gds-compare: %s: %d of %d layers differ" % ("FAIL" if faults else "PASS", title, len(faults), len(rows)))
        print()
        return not faults
    faults = ["%s differs and %s does not name it" % (label(layer, names), mask_source)
              for layer in differing if layer not in masks]
    faults += ["%s differs in shape count at XOR area 0 and is neither named in %s nor a layer whose mask must stay"
               % (label(layer, names), mask_source)
               for layer in kept_mask if layer not in masks and layer not in same_mask]
    for fault in faults:
        print("FAIL  gds-compare: %s" % fault)
    if faults:
        print("FAIL  gds-compare: %s: %d of %d layers differ outside %s" % (title, len(faults), len(rows), mask_source))
    else:
        print("PASS  gds-compare: %s: %d of %d layers differ, every one named in %s%s" % (
            title, len(differing), len(rows), mask_source,
            ", %d more at XOR area 0" % len(kept_mask) if kept_mask else ""))
    print()
    return not faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--masks", required=True)
    parser.add_argument("--same-mask", nargs="+", default=[])
    parser.add_argument("--partition")
    parser.add_argument("--layer-properties", required=True)
    args = parser.parse_args()
    begin = time.time()
    try:
        names = read_layer_names(args.layer_properties)
        masks = read_masks(args.masks, names)
        same_mask = read_masks(args.same_mask, names, "the layers whose mask must stay") if args.same_mask else set()
        start = read_layout(args.start)
        changed = read_layout(args.changed)
        if args.partition:
            placed = (placements(start, args.partition), placements(changed, args.partition))
            if not placed[0]:
                raise CompareError("%s places no %s" % (args.start, args.partition))
            outside = compare(view(start, excluded=args.partition), view(changed, excluded=args.partition))
            inside = compare(view(start, cell=args.partition), view(changed, cell=args.partition))
        else:
            rows = compare(view(start), view(changed))
    except CompareError as error:
        print("ERROR  gds-compare: %s" % error)
        return 1

    print("start:   %s (top cell %s)" % (args.start, start[1].name))
    print("changed: %s (top cell %s)" % (args.changed, changed[1].name))
    print()
    if args.partition:
        passed = placed[0] == placed[1]
        print("placements of %s in the start:   %s" % (args.partition, "; ".join(placed[0])))
        print("placements of %s in the changed: %s" % (args.partition, "; ".join(placed[1])))
        if passed:
            print("PASS  gds-compare: the %d placements of %s are the same" % (len(placed[0]), args.partition))
        else:
            print("FAIL  gds-compare: the placements of %s differ" % args.partition)
        print()
        passed &= judge("outside the placements of %s" % args.partition, outside, names, set(), None, set())
        passed &= judge("inside %s" % args.partition, inside, names, masks, args.masks, same_mask)
    else:
        passed = judge("whole layout", rows, names, masks, args.masks, same_mask)
    print("time: %.0f s" % (time.time() - begin))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
