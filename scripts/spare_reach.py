#!/usr/bin/env python3
# ============================================================================
# spare_reach.py
# Wire length each spare kind drives within a slew aim
# ============================================================================

import argparse
import math
import re
import sys


def fail(text):
    print(f"FAIL  spare-reach: {text}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def tokens_of(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return TOKEN.findall(text)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_group(tokens, index, path, nested=False):
    group = {"attributes": {}, "complex": {}, "groups": []}
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            return group, index + 1
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            group["attributes"][name] = " ".join(unquote(token) for token in tokens[index + 2:end])
            index = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        elif following == "(":
            end = index + 2
            arguments = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(unquote(tokens[end]))
                end += 1
            if end + 1 >= len(tokens):
                fail(f"{path}: group {name} ends early")
            if tokens[end + 1] == "{":
                child, index = parse_group(tokens, end + 2, path, nested=True)
                child["type"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                group["complex"].setdefault(name, []).append(arguments)
                index = end + 2 if tokens[end + 1] == ";" else end + 1
        else:
            fail(f"{path}: unparsed token '{name}' before '{following}'")
    if nested:
        fail(f"{path}: file ends inside a group")
    return group, index


def read_liberty(path):
    tokens = tokens_of(path)
    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        fail(f"{path}: not a Liberty library")
    top, _ = parse_group(tokens, 0, path)
    libraries = [group for group in top["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    load_unit = library["complex"].get("capacitive_load_unit", [[]])[0]
    if library["attributes"].get("time_unit") != "1ns" or [value.lower() for value in load_unit] != ["1", "pf"]:
        fail(f"{path}: units other than 1ns and 1pf")
    return library


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group["arguments"][0] if group["arguments"] else "", {})
        variables = [template.get("variable_1"), template.get("variable_2")]
        index_1 = group["complex"].get("index_1", template.get("index_1"))
        index_2 = group["complex"].get("index_2", template.get("index_2"))
        values = group["complex"].get("values")
        if not (index_1 and index_2 and values):
            fail(f"{where}: table without indices or values")
        self.first = numbers(" ".join(index_1[0]))
        self.second = numbers(" ".join(index_2[0]))
        self.rows = [numbers(row) for row in values[0]]
        if len(self.rows) != len(self.first) or any(len(row) != len(self.second) for row in self.rows):
            fail(f"{where}: table of {len(self.rows)} rows against indices of {len(self.first)} by {len(self.second)}")
        if variables == ["total_output_net_capacitance", "input_net_transition"]:
            self.slew_first = False
        elif variables == ["input_net_transition", "total_output_net_capacitance"]:
            self.slew_first = True
        else:
            fail(f"{where}: table variables {variables}")

    def __call__(self, slew, load):
        first, second = (slew, load) if self.slew_first else (load, slew)
        return bilinear(self.first, self.second, self.rows, first, second)


def bracket(axis, value):
    # Extrapolate from the end segments, as the static timer does.
    if len(axis) == 1:
        return 0, 0, 0.0
    position = 0
    while position < len(axis) - 2 and value > axis[position + 1]:
        position += 1
    return position, position + 1, (value - axis[position]) / (axis[position + 1] - axis[position])


def bilinear(first_axis, second_axis, rows, first, second):
    low_1, high_1, weight_1 = bracket(first_axis, first)
    low_2, high_2, weight_2 = bracket(second_axis, second)
    low = rows[low_1][low_2] + (rows[low_1][high_2] - rows[low_1][low_2]) * weight_2
    high = rows[high_1][low_2] + (rows[high_1][high_2] - rows[high_1][low_2]) * weight_2
    return low + (high - low) * weight_1


def templates_of(library):
    templates = {}
    for group in children(library, "lu_table_template"):
        entry = dict(group["attributes"])
        entry.update({key: group["complex"][key] for key in ("index_1", "index_2") if key in group["complex"]})
        templates[group["arguments"][0]] = entry
    return templates


def find_cell(library, name):
    cells = [cell for cell in children(library, "cell") if cell["arguments"] == [name]]
    if len(cells) != 1:
        fail(f"cell {name} not found in the library")
    return cells[0]


def find_pin(cell, name):
    pins = [pin for pin in children(cell, "pin") if pin["arguments"] == [name]]
    if len(pins) != 1:
        fail(f"pin {name} not found on {cell['arguments'][0]}")
    return pins[0]


def pin_capacitance(pin, where):
    values = [float(pin["attributes"][key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
              if key in pin["attributes"]]
    if not values:
        fail(f"{where} has no capacitance")
    return max(values)


# ---------------------------------------------------------------------------
# Heaviest load pin
# ---------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "macromodule", "primitive", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam"}


def netlist_masters(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    masters = {match.group(1) for match in map(INSTANCE.match, text.splitlines())
               if match and match.group(1) not in KEYWORDS}
    if not masters:
        fail(f"{path}: no cell instance found")
    return masters


def heaviest_pin(library, paths):
    masters = set().union(*(netlist_masters(path) for path in paths))
    cells = {cell["arguments"][0]: cell for cell in children(library, "cell")}
    standard = sorted(master for master in masters if master in cells)
    others = sorted(master for master in masters if master not in cells)
    if not standard:
        fail(f"no cell of {' '.join(paths)} is in the library")
    heaviest = None
    for master in standard:
        for pin in children(cells[master], "pin"):
            if pin["attributes"].get("direction") != "input":
                continue
            where = f"{master}/{pin['arguments'][0]}"
            value = pin_capacitance(pin, where)
            if heaviest is None or value > heaviest[0]:
                heaviest = (value, where)
    if heaviest is None:
        fail(f"no input pin on the {len(standard)} library cells of {' '.join(paths)}")
    return heaviest, standard, others


def output_arcs(library, cell_name, pin_name, templates):
    cell = find_cell(library, cell_name)
    pin = find_pin(cell, pin_name)
    if pin["attributes"].get("direction") != "output":
        fail(f"{cell_name}/{pin_name} is not an output")
    limit = float(pin["attributes"].get("max_capacitance", library["attributes"].get("default_max_capacitance", "nan")))
    if math.isnan(limit):
        fail(f"{cell_name}/{pin_name} has no capacitance limit")
    arcs = []
    for timing in children(pin, "timing"):
        related = timing["attributes"].get("related_pin")
        for edge in ("rise_transition", "fall_transition"):
            for table in children(timing, edge):
                where = f"{cell_name} {related}->{pin_name} {edge}"
                arcs.append((related, edge.split("_")[0], Table(table, templates, where)))
    if not arcs:
        fail(f"{cell_name}/{pin_name} has no transition table")
    return arcs, limit


# ---------------------------------------------------------------------------
# Wire figures
# ---------------------------------------------------------------------------
def layer_rc(path, layers):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    figures = {}
    for match in re.finditer(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)",
                             text, re.M):
        figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [layer for layer in layers if layer not in figures]
    if missing:
        fail(f"{path}: no set_layer_rc for {' '.join(missing)}")
    return {layer: figures[layer] for layer in layers}


# ---------------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------------
# The driver sees the whole wire and the load pin as one lumped load, which
# overstates its slew a little on long wires. The wire's own step slew,
# that of a single pole with the Elmore delay as time constant between the
# library's slew thresholds, is added to it root-sum-square, as in the PERI
# estimate.
def step_factor(library):
    attributes = library["attributes"]
    try:
        lower = float(attributes["slew_lower_threshold_pct_rise"])
        upper = float(attributes["slew_upper_threshold_pct_rise"])
        same = (float(attributes["slew_lower_threshold_pct_fall"]), float(attributes["slew_upper_threshold_pct_fall"]))
        derate = float(attributes.get("slew_derate_from_library", "1"))
    except KeyError as error:
        fail(f"library without {error.args[0]}")
    if same != (lower, upper):
        fail("rise and fall slew thresholds differ")
    return math.log((100 - lower) / (100 - upper)) / derate


def far_end(arcs, input_slew, length, resistance, capacitance, pin, step):
    wire = length * capacitance
    elmore = length * resistance * (wire / 2 + pin)
    worst = None
    for related, edge, table in arcs:
        driver = table(input_slew, wire + pin)
        slew = math.hypot(driver, step * elmore)
        if worst is None or slew > worst[0]:
            worst = (slew, driver, related, edge)
    return worst


def reach(arcs, limit, input_slew, aim, resistance, capacitance, pin, step):
    longest = (limit - pin) / capacitance
    if longest <= 0:
        fail(f"load pin above the capacitance limit {limit} pF")
    if far_end(arcs, input_slew, 0.0, resistance, capacitance, pin, step)[0] >= aim:
        return 0.0, "slew"
    if far_end(arcs, input_slew, longest, resistance, capacitance, pin, step)[0] < aim:
        return longest, "capacitance"
    low, high = 0.0, longest
    while high - low > 0.01:
        middle = (low + high) / 2
        if far_end(arcs, input_slew, middle, resistance, capacitance, pin, step)[0] < aim:
            low = middle
        else:
            high = middle
    return low, "slew"


def pairs(values, option):
    result = {}
    for value in values:
        if "=" not in value:
            fail(f"{option} {value}: expected NAME=VALUE")
        key, item = value.split("=", 1)
        result[key] = item
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--rc", required=True, help="platform RC settings (set_layer_rc lines)")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--cap-factor", type=float, default=1.0)
    parser.add_argument("--netlists", nargs="+", required=True, help="netlists whose heaviest library input is the load")
    parser.add_argument("--input-slew", type=float, required=True, help="ns")
    parser.add_argument("--slew", type=float, required=True, help="slew aim at the far end, ns")
    parser.add_argument("--spares", nargs="+", required=True, help="KIND=CELL/PIN")
    parser.add_argument("--aims", nargs="+", action="append", help="LEVEL KIND=UM|KIND ..., checked against the reach")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    templates = templates_of(library)

    # Wire and load
    # Units are those of the library and the RC settings: ns, pF, kohm, um.
    # The wire is priced at the worst resistance and capacitance among the
    # layers given, with the capacitance raised by the slow RC corner.
    figures = layer_rc(args.rc, args.layers)
    resistance = max(value for value, _ in figures.values())
    capacitance = max(value for _, value in figures.values()) * args.cap_factor
    (pin, load_name), standard, others = heaviest_pin(library, args.netlists)
    step = step_factor(library)

    results = {}
    for kind, target in pairs(args.spares, "--spares").items():
        cell_name, _, pin_name = target.partition("/")
        arcs, limit = output_arcs(library, cell_name, pin_name, templates)
        length, bound = reach(arcs, limit, args.input_slew, args.slew, resistance, capacitance, pin, step)
        slew, driver, related, edge = far_end(arcs, args.input_slew, length, resistance, capacitance, pin, step)
        results[kind] = (cell_name, f"{related}->{pin_name} {edge}", length, bound, driver, slew,
                         (length * capacitance + pin) * 1e3)

    # Table
    print(f"INFO  spare-reach: {library['arguments'][0]}, input slew {args.input_slew:.2f} ns, "
          f"far-end slew aim {args.slew:.2f} ns")
    print(f"INFO  spare-reach: wire on {' and '.join(args.layers)} at {resistance * 1e3:.3f} ohm/um and "
          f"{capacitance * 1e3:.4f} fF/um ({capacitance * 1e3 / args.cap_factor:.4f} x {args.cap_factor:g}), "
          f"load pin {load_name} of {pin * 1e3:.2f} fF")
    print(f"INFO  spare-reach: {load_name} is the heaviest input pin of the {len(standard)} library cells "
          f"in {' '.join(args.netlists)}")
    print(f"INFO  spare-reach: not in the library, so left out: {' '.join(others) or 'none'}")
    print(f"{'Kind':<10} {'Cell':<16} {'Worst arc':<16} {'Reach um':>9} {'Load fF':>8} "
          f"{'Driver ns':>10} {'Far ns':>7}  Bound")
    for kind, (cell_name, arc, length, bound, driver, slew, load) in results.items():
        print(f"{kind:<10} {cell_name:<16} {arc:<16} {length:>9.0f} {load:>8.1f} {driver:>10.3f} {slew:>7.3f}  {bound}")

    # Aims against the reach
    faults = []
    checked = 0
    for label, *entries in args.aims or []:
        aims = pairs(entries, "--aims")
        for kind, aim in aims.items():
            checked += 1
            if kind not in results:
                faults.append(f"{label}: aim for {kind}, which has no reach")
            elif aim in results:
                if not re.fullmatch(r"\d+(\.\d*)?", aims.get(aim, "")):
                    faults.append(f"{label}: {kind} is served through {aim}, which has no aim in um")
            elif not re.fullmatch(r"\d+(\.\d*)?", aim):
                faults.append(f"{label}: aim {kind}={aim} is neither um nor a kind")
            elif float(aim) > results[kind][2]:
                faults.append(f"{label}: aim for {kind} of {float(aim):.0f} um beyond its reach of {results[kind][2]:.0f} um")
    for fault in faults:
        print(f"FAIL  spare-reach: {fault}")
    if faults:
        sys.exit(1)
    if checked:
        print(f"PASS  spare-reach: {checked} aims of {len(args.aims)} levels within the derived reach")


if __name__ == "__main__":
    main()
