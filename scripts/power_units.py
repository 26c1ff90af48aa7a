#!/usr/bin/env python3
# ============================================================================
# power_units.py
# Sign-off power of each level split by unit
# ============================================================================

import argparse
import itertools
import json
import math
import re
import sys
from collections import Counter, defaultdict


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        fail(f"cannot run: {path} is missing")


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# The first pattern that matches an instance name gives its unit. A {0} in
# the label takes the pattern's first group.
UNITS = {
    "snare_channel": [
        (r"u_stream\.", "stream"),
        (r"u_builder\.", "builder"),
        (r"u_tree\.g_l[01]\[\d+\]\.u_sram\.u_macro$", "tree SRAMs"),
        (r"u_tree\.", "tree"),
        (r"u_walkers\.g_walker\[(\d+)\]\.", "walker {0}"),
        (r"u_walkers\.", "walkers, shared"),
        (r"u_scanners\.g_walker\[(\d+)\]\.", "scanner {0}"),
        (r"u_scanners\.u_fetch_mux\.", "fetch mux"),
        (r"u_scanners\.u_hit_collector\.", "hit collector"),
        (r"u_scanners\.", "scanners, shared"),
        (r"u_ctrl\.", "control"),
        (r"(low|high|kinds|base)_q\[", "search configuration"),
        (r"u_reset_sync\.", "reset synchronizer"),
    ],
    "snare_top": [
        (r"g_channel\[(\d+)\]\.u_relay\.", "relay {0}"),
        (r"u_fetch_arbiter\.", "fetch arbiter"),
        (r"u_hit_merger\.u_buffer\.u_sram_\w+\.u_macro$", "hit merger SRAMs"),
        (r"u_hit_merger\.u_buffer\.", "hit merger buffer"),
        (r"u_hit_merger\.", "hit merger"),
        (r"u_command\.u_ring\.", "register ring"),
        (r"u_command\.u_cdc\.", "ring crossings"),
        (r"u_command\.u_control\.", "search control"),
        (r"u_command\.", "command"),
        (r"u_test_ctrl\.", "test control"),
        (r"(g_hop\[\d+\]\.|scan_lockup_\d+$)", "scan lockups"),
        (r"u_(core|ring)_reset\.", "reset synchronizers"),
    ],
}

# Cells without a unit, in the order of the tables
KINDS = [
    "partitions",
    "clock tree buffers",
    "clock gates",
    "logic without hierarchy",
    "repair buffers",
    "hold buffers",
    "port buffers",
    "tie cells",
    "spare cells",
    "antenna diodes",
    "fillers",
    "other cells",
]

CLOCK_NAMES = r"(clkbuf_|clkload|sram_clock_|level_delay_)"
LOGIC_NAMES = r"(_\d+_(_\d+)?|remap\d+)$"
REPAIR_NAMES = r"(rebuffer|load_slew|fanout|max_cap|wire|split)\d+$"
PORT_NAMES = r"(input\d+|output\d+|port_buffer_\d+|scan_in_buffer\d+|partition_out_)"


def unit_of(level, name):
    for pattern, label in UNITS[level]:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def kind_of(name, cell, library, blocks):
    if cell in blocks:
        return "partitions"
    if re.match(r"sg13g2_(fill|decap)", cell):
        return "fillers"
    if re.match(r"sg13g2_antenna", cell):
        return "antenna diodes"
    if name.startswith("spare_"):
        return "spare cells"
    if re.match(r"sg13g2_tie", cell):
        return "tie cells"
    if library.cells[cell]["gate"]:
        return "clock gates"
    return None


def loose_kind(name, clocked):
    if clocked or re.match(CLOCK_NAMES, name):
        return "clock tree buffers"
    if re.match(LOGIC_NAMES, name):
        return "logic without hierarchy"
    if re.match(REPAIR_NAMES, name):
        return "repair buffers"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(PORT_NAMES, name):
        return "port buffers"
    return "other cells"


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        stack = []
        cell = None
        pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            line = re.sub(r"/\*.*?\*/", "", line)
            group = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{", line)
            attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if group:
                kind, name = group.group(1), group.group(2).split(",")[0].strip().strip('"')
                stack.append(kind)
                line = line[group.end():]
                if kind == "cell":
                    cell = {"pins": {}, "gate": False}
                    self.cells[name] = cell
                elif kind in ("pin", "bus") and cell is not None and stack[-2:-1] == ["cell"]:
                    pin = {"direction": None, "capacitance": 0.0, "clock": False, "function": None}
                    cell["pins"][name] = pin
            elif attribute and stack:
                key, value = attribute.groups()
                if stack[-1] in ("pin", "bus") and pin is not None:
                    if key == "direction":
                        pin["direction"] = value.strip()
                    elif key == "capacitance":
                        try:
                            pin["capacitance"] = float(value)
                        except ValueError:
                            fail(f"cannot run: {path}:{number} cannot be read: {line.strip()[:80]!r}")
                    elif key == "clock":
                        pin["clock"] = value.strip() == "true"
                    elif key == "function":
                        pin["function"] = value.strip()
                elif stack[-1] == "cell" and key == "clock_gating_integrated_cell":
                    cell["gate"] = True
            stack += [""] * line.count("{")
            for _ in range(line.count("}")):
                if not stack:
                    fail(f"cannot run: {path}:{number} closes a group that was never opened")
                closed = stack.pop()
                if closed in ("pin", "bus"):
                    pin = None
                elif closed == "cell":
                    cell = None
        if stack:
            fail(f"cannot run: {path} ends inside a {stack[-1]} group")

    def pin(self, cell, name):
        pins = self.cells[cell]["pins"]
        return pins.get(name) or pins.get(re.sub(r"\[\d+\]$", "", name))

    def is_output(self, cell, name):
        pin = self.pin(cell, name)
        return pin is not None and pin["direction"] == "output"


# Sensitization
# For an input of a one-output cell, the values of the other inputs under
# which the output follows that input. Inputs that take the same value in
# every such case are the select of a multiplexer built from gates.
def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^01]", function)
    position = 0

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1 - factor()
        if token == "(":
            value = expression()
            position += 1
            return value
        if token in ("0", "1"):
            return int(token)
        return values[token]

    def term():
        nonlocal position
        value = factor()
        while position < len(tokens) and tokens[position] in ("*", "^"):
            operator = tokens[position]
            position += 1
            other = factor()
            value = value & other if operator == "*" else value ^ other
        return value

    def expression():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            value |= term()
        return value

    return expression()


SENSITIZED = {}


def sensitize(library, cell, through):
    key = (cell, through)
    if key in SENSITIZED:
        return SENSITIZED[key]
    pins = library.cells[cell]["pins"]
    outputs = [pin for pin in pins.values() if pin["direction"] == "output" and pin["function"]]
    inputs = sorted(name for name, pin in pins.items() if pin["direction"] == "input")
    result = None
    if len(outputs) == 1 and through in inputs:
        others = [name for name in inputs if name != through]
        passing = []
        for combination in itertools.product((0, 1), repeat=len(others)):
            values = dict(zip(others, combination))
            try:
                low = evaluate(outputs[0]["function"], {**values, through: 0})
                high = evaluate(outputs[0]["function"], {**values, through: 1})
            except (KeyError, IndexError):
                passing = []
                break
            if low != high:
                passing.append(values)
        if passing:
            result = {name: passing[0][name] for name in others
                      if all(values[name] == passing[0][name] for values in passing)}
    SENSITIZED[key] = result
    return result


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"cannot run: {path} is not JSON ({error})")
    figures = report.get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
              "workload_ns"]
    missing = [name for name in needed
               if not isinstance(figures.get(name), (int, float)) or not math.isfinite(figures[name])]
    power = report.get("checks", {}).get("power")
    if missing or not power or "top" not in report:
        fail(f"cannot run: {path} lacks {', '.join(missing) or 'its power check'}")
    return report


def read_instances(path):
    lines = read_text(path).split("\n")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if lines[0] != header:
        fail(f"cannot run: {path}:1 is not the instance table's header")
    if lines[-1] != "":
        fail(f"cannot run: {path} ends inside a line")
    rows = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            fail(f"cannot run: {path}:{number} cannot be read: {line[:80]!r}")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"cannot run: {path}:{number} total is not the sum of its parts")
        rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"cannot run: {path} holds no instance")
    return rows


def read_groups(path):
    clocked = set()
    registers = set()
    clocks = []
    finished = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split(" ", 2)
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("clock", "sequential"):
            (clocked if fields[1] == "clock" else registers).add(fields[2])
        elif fields[0] == "CLOCK" and re.fullmatch(r"\S+ \d+", fields[-1]) and len(fields) == 3:
            clocks.append((fields[1], int(fields[2].split()[1])))
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"cannot run: {path}:{number} cannot be read: {line[:80]!r}")
    if not finished or not clocks:
        fail(f"cannot run: {path} did not finish or names no clock")
    return clocked, registers, clocks


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("foreach"):
            break
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if not match:
            fail(f"cannot run: {path}:{number} cannot be read: {line[:80]!r}")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"cannot run: {path}:{number} cannot be read: {line[:80]!r}")
    if not activity:
        fail(f"cannot run: {path} holds no activity")
    return activity


def read_def(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not (section and nets):
        fail(f"cannot run: {path} lacks its components or nets")
    cells = {}
    for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
        cells[name.replace("\\", "")] = cell
    if len(cells) != int(section.group(1)):
        fail(f"cannot run: {path} lists {len(cells)} of its {section.group(1)} components")
    connections = {}
    for statement in nets.group(2).split(";"):
        head = statement.split("+")[0]
        name = re.match(r"\s*-\s+(\S+)", head)
        if name:
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            connections[name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    if len(connections) != int(nets.group(1)):
        fail(f"cannot run: {path} lists {len(connections)} of its {nets.group(1)} nets")
    return cells, connections


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, cells, connections, library):
        self.cells = cells
        self.library = library
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        missing = sorted({cell for cell in cells.values() if cell not in library.cells})
        if missing:
            fail(f"cannot run: no Liberty cell for {', '.join(missing[:5])}")
        for net, pins in connections.items():
            for inst, pin in pins:
                if inst == "PIN":
                    continue
                self.pins[inst][pin] = net
                if library.is_output(cells[inst], pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def inputs(self, inst):
        cell = self.cells[inst]
        return {pin: net for pin, net in self.pins[inst].items() if not self.library.is_output(cell, pin)}

    def outputs(self, inst):
        cell = self.cells[inst]
        return [net for pin, net in self.pins[inst].items() if self.library.is_output(cell, pin)]

    def is_logic(self, inst):
        cell = self.cells[inst]
        info = self.library.cells[cell]
        return cell.startswith("sg13g2") and not info["gate"] and not any(
            pin["clock"] for pin in info["pins"].values())

    # Through buffers and inverters to the net that sets this one, and
    # whether it arrives inverted
    def root(self, net):
        inverted = 0
        for _ in range(20):
            source = self.driver.get(net)
            if not source or not self.is_logic(source[0]):
                break
            ins = self.inputs(source[0])
            if len(ins) != 1:
                break
            function = self.library.pin(self.cells[source[0]], source[1])["function"] or ""
            inverted ^= function.startswith("!")
            net = next(iter(ins.values()))
        return net, inverted


# Each cell that no unit names is given the unit that owns most of the
# register and macro pins reached through its loads, walking back from the
# named cells. Cells that reach none (those feeding only ports or
# partitions) take the unit of most of their drivers. A clock buffer that
# drives a partition's clock pin counts that pin for the partitions.
def attribute(netlist, named, pending, clocked, blocks):
    fanout = {inst: [load for net in netlist.outputs(inst) for load, _ in netlist.loads[net]]
              for inst in pending}
    fanin = {inst: [netlist.driver[net][0] for net in netlist.inputs(inst).values() if net in netlist.driver]
             for inst in pending}
    waiting = {inst: sum(load in pending for load in loads) for inst, loads in fanout.items()}
    users = defaultdict(list)
    for inst in pending:
        for source in fanin[inst]:
            if source in pending:
                users[inst].append(source)

    reach = {}
    order = [inst for inst, count in waiting.items() if count == 0]
    while order:
        inst = order.pop()
        ends = Counter()
        for load in fanout[inst]:
            unit = named.get(load) or (inst in clocked and blocks.get(load))
            if unit:
                ends[unit] += 1
            elif load in reach:
                ends.update(reach[load])
        reach[inst] = ends
        for source in users[inst]:
            waiting[source] -= 1
            if waiting[source] == 0:
                order.append(source)
    served = {inst: ends.most_common(1)[0][0] for inst, ends in reach.items() if ends}

    for _ in range(10):
        changed = False
        for inst in pending:
            if inst in served:
                continue
            tally = Counter(named.get(source) or served.get(source) for source in fanin[inst] + fanout[inst])
            tally.pop(None, None)
            if tally:
                served[inst] = tally.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return served


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def table(headers, rows, left=1):
    cells = [list(headers)] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        parts = [value.ljust(width) if column < left else value.rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return " ".join(parts).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def mw(watts):
    return f"{watts * 1e3 + 0.0:.3f}".replace("-0.000", "0.000")


def share(part, whole):
    return f"{100.0 * part / whole + 0.0:.1f}".replace("-0.0", "0.0") if whole else "0.0"


def heading(text, mark):
    print(f"\n{text}\n{mark * len(text)}\n")


def compress(names, shown=4):
    stems = Counter(re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_.*$", "", name)).split(".")[-1] for name in names)
    listed = [stem for stem, _ in sorted(stems.items(), key=lambda item: (-item[1], item[0]))]
    more = f" and {len(listed) - shown} more" if len(listed) > shown else ""
    return ", ".join(listed[:shown]) + more


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

def analyse(level, files, library, others, options):
    report = read_report(files["report"])
    top = report["top"]
    if top not in UNITS:
        fail(f"cannot run: no unit map for the level {top}")
    figures = report["figures"]
    power = report["checks"]["power"]
    rows = read_instances(files["instances"])
    clocked, registers, clocks = read_groups(files["groups"])
    activity = read_activity(files["activity"])
    cells, connections = read_def(files["def"])
    netlist = Netlist(cells, connections, library)

    unknown = [name for name in rows if name not in cells]
    if unknown:
        fail(f"{level}: cannot run: {unknown[0]} of {files['instances']} is not in {files['def']}")
    if len(rows) != len(cells):
        fail(f"{level}: cannot run: {files['instances']} holds {len(rows)} of the {len(cells)} instances "
             f"of {files['def']}")

    blocks = {other["top"]: other for other in others}
    window_ns = figures["workload_ns"]
    clock_port = max(clocks, key=lambda clock: clock[1])[0]
    if clock_port not in activity:
        fail(f"{level}: cannot run: no activity on the clock {clock_port}")
    cycles = activity[clock_port][0] * window_ns * 1e-9 / 2

    def toggles(pin):
        if pin not in activity:
            fail(f"{level}: cannot run: no activity on {pin}")
        return activity[pin][0] * window_ns * 1e-9

    # Units and groups of every instance
    named = {}
    kind = {}
    group = {}
    for name, (cell, *_) in rows.items():
        if not (cell in blocks or cell.startswith(("sg13g2", "RM_"))):
            fail(f"{level}: cannot run: {name} is a {cell}, whose own level must be given first")
        if cell in blocks or not cell.startswith("sg13g2"):
            group[name] = "macro"
        elif name in clocked:
            group[name] = "clock"
        elif name in registers:
            group[name] = "sequential"
        else:
            group[name] = "combinational"
        fixed = kind_of(name, cell, library, blocks)
        unit = unit_of(top, name)
        if fixed:
            kind[name] = fixed
        elif unit:
            named[name] = unit
        else:
            kind[name] = loose_kind(name, name in clocked)

    # Sums against the report
    columns = {"internal": 1, "switching": 2, "leakage": 3, "total": 4}
    sums = {key: sum(row[index] for row in rows.values()) for key, index in columns.items()}
    block_power = {}
    for name, (cell, *_) in rows.items():
        if cell in blocks:
            block_power[name] = blocks[cell]["figures"]["power_mw"] * 1e-3
    by_group = Counter()
    for name, row in rows.items():
        by_group[group[name]] += row[4] + block_power.get(name, 0.0)
    total = sums["total"] + sum(block_power.values())
    reported = figures["power_mw"] * 1e-3
    checks = [("total", total, reported)]
    checks += [(key, sums[key], figures[f"{key}_power_mw"] * 1e-3) for key in ("internal", "switching", "leakage")]
    checks += [(key, by_group[key], figures[f"{key}_power_mw"] * 1e-3)
               for key in ("clock", "sequential", "combinational", "macro")]
    for key, summed, given in checks:
        if abs(summed - given) > options.tolerance / 100.0 * reported:
            fail(f"{level}: {key} power sums to {summed * 1e3:.4f} mW, the report gives {given * 1e3:.4f} mW "
                 f"(more than {options.tolerance:g}% of {reported * 1e3:.3f} mW apart)")

    # Reported figures
    heading(f"{top}: reported power", "-")
    total_item = next((item["text"] for item in power["items"] if item["name"] == "total"), None)
    if not total_item:
        fail(f"{level}: cannot run: the power check of {files['report']} names no run")
    print(f"Run: {total_item}. Window: {window_ns:.0f} ns ({cycles:.0f} cycles of {clock_port}).\n")
    for note in power.get("notes", []):
        print(f"Note: {note}.")
    print()
    lines = [(label, f"{figures[key]:.3f}", share(figures[key], figures["power_mw"]))
             for label, key in [("Internal", "internal_power_mw"), ("Switching", "switching_power_mw"),
                                ("Leakage", "leakage_power_mw"), ("Clock", "clock_power_mw"),
                                ("Sequential", "sequential_power_mw"),
                                ("Combinational", "combinational_power_mw"), ("Macro", "macro_power_mw"),
                                ("Total", "power_mw")]]
    print(table(["Figure", "Power (mW)", "Share (%)"], lines))
    print(f"\nSummed here: {total * 1e3:.3f} mW over {len(rows)} instances"
          + (f" and {len(block_power)} partitions at {blocks[next(iter(blocks))]['figures']['power_mw']:.3f} mW each"
             if block_power else "")
          + f", {100.0 * (total - reported) / reported:+.3f}% from the report.")

    # Power by hierarchy
    labels = []
    for _, label in UNITS[top]:
        if "{0}" in label:
            found = sorted({unit for unit in named.values() if re.fullmatch(label.replace("{0}", r"\d+"), unit)},
                           key=lambda unit: int(unit.split()[-1]))
            labels += found
        else:
            labels.append(label)
    strict = {name: (named[name] if name not in kind else kind[name]) for name in rows}
    totals = defaultdict(Counter)
    for name, row in rows.items():
        line = totals[strict[name]]
        watts = row[4] + block_power.get(name, 0.0)
        line["cells"] += 1
        line["registers"] += group[name] == "sequential"
        line[group[name]] += watts
        line["total"] += watts
    order = [label for label in labels + KINDS if label in totals]
    lines = []
    for label in order:
        line = totals[label]
        lines.append([label, line["cells"], line["registers"], mw(line["sequential"]), mw(line["combinational"]),
                      mw(line["clock"]), mw(line["macro"]), mw(line["total"]), share(line["total"], total)])
    lines.append(["Total", len(rows), sum(line["registers"] for line in totals.values()), mw(by_group["sequential"]),
                  mw(by_group["combinational"]), mw(by_group["clock"]), mw(by_group["macro"]), mw(total), "100.0"])
    listed = sum(totals[label]["total"] for label in order)
    if abs(listed - total) > options.tolerance / 100.0 * reported:
        fail(f"{level}: the rows sum to {listed * 1e3:.4f} mW, not {total * 1e3:.4f} mW")
    heading(f"{top}: power by hierarchy (mW)", "-")
    print(table(["Unit", "Cells", "Registers", "Sequential", "Combinational", "Clock", "Macro", "Total", "Share (%)"],
                lines))

    # Flow cells by the unit they serve
    pending = {name for name, label in kind.items()
               if label in ("clock tree buffers", "logic without hierarchy", "repair buffers", "hold buffers",
                            "port buffers")}
    tree = {name for name in pending if kind[name] == "clock tree buffers"}
    served = attribute(netlist, named, pending, tree, {name: "partitions" for name in block_power})
    spread = defaultdict(Counter)
    for name in rows:
        watts = rows[name][4]
        if name in named:
            spread[named[name]]["named"] += watts
        elif name in pending:
            target = served.get(name, "not attributed")
            spread[target][kind[name]] += watts
    columns = ["logic without hierarchy", "clock tree buffers", "repair buffers", "hold buffers", "port buffers"]
    lines = []
    for label in [label for label in labels + ["partitions", "not attributed"] if label in spread]:
        line = spread[label]
        lines.append([label, mw(line["named"])] + [mw(line[column]) for column in columns]
                     + [mw(sum(line.values()))])
    heading(f"{top}: cells without hierarchy by the unit they serve (mW)", "-")
    print(table(["Unit", "By name", "Logic", "Clock tree", "Repair", "Hold", "Ports", "Total"], lines))
    attributed = sum(sum(line.values()) for line in spread.values())
    print(f"\nLeft out above: {mw(total - attributed)} mW of partitions' own power, clock gates, tie cells, spares, "
          f"antenna diodes, fillers and other cells.")

    # Registers behind a hold multiplexer
    holding = []
    gated = Counter()
    feedback_only = Counter()
    enabled_without = 0
    for name in rows:
        pins = netlist.pins[name]
        if name not in named or group[name] != "sequential" or "D" not in pins or "Q" not in pins:
            continue
        unit = named[name]
        enabled = re.search(r"\$_\w*DFF\w*E_", name) is not None
        path = find_feedback(netlist, pins["D"], pins["Q"], options.depth)
        if not path:
            enabled_without += enabled
            continue
        if not enabled:
            feedback_only[unit] += 1
            continue
        if gate_of(netlist, pins.get("CLK")):
            gated[unit] += 1
            continue
        select = mux_select(netlist, path)
        hold = None
        if select:
            hold = 1.0
            for (gate, pin), value in select["pins"].items():
                if f"{gate}.{pin}" not in activity:
                    fail(f"{level}: cannot run: no activity on {gate}.{pin}")
                duty = activity[f"{gate}.{pin}"][1]
                hold *= duty if value else 1.0 - duty
        changes = toggles(f"{name}.Q")
        if hold is None:
            held = changes <= options.hold / 100.0 * cycles
        else:
            held = hold >= options.idle / 100.0
        holding.append({"name": name, "unit": unit, "changes": changes, "key": select and select["key"],
                        "hold": hold, "power": rows[name][4], "held": held})
    by_unit = defaultdict(Counter)
    groups = defaultdict(list)
    for register in holding:
        line = by_unit[register["unit"]]
        line["mux"] += 1
        if register["held"]:
            line["held"] += 1
            line["held_power"] += register["power"]
            if register["key"]:
                groups[(register["unit"], register["key"])].append(register)
    for key, members in list(groups.items()):
        if len(members) < options.width:
            del groups[key]
    for (unit, _), members in groups.items():
        by_unit[unit]["grouped"] += len(members)
        by_unit[unit]["groups"] += 1
        by_unit[unit]["grouped_power"] += sum(register["power"] for register in members)
    lines = []
    for label in labels:
        line = by_unit.get(label, Counter())
        if not line and not feedback_only[label] and not gated[label]:
            continue
        lines.append([label, line["mux"] + gated[label], gated[label], line["held"], mw(line["held_power"]),
                      line["groups"], line["grouped"], mw(line["grouped_power"]), feedback_only[label]])
    lines.append(["Total"] + [sum(row[column] for row in lines) for column in (1, 2, 3)]
                 + [mw(sum(line["held_power"] for line in by_unit.values()))]
                 + [sum(row[column] for row in lines) for column in (5, 6)]
                 + [mw(sum(line["grouped_power"] for line in by_unit.values())), sum(feedback_only.values())])
    heading(f"{top}: registers behind a hold multiplexer", "-")
    print(table(["Unit", "Hold mux", "Gated", "Held", "Held (mW)", "Groups", "In groups", "Groups (mW)",
                 "No enable"], lines))
    unsure = [register for register in holding if register["hold"] is None]
    print(f"\nHeld: the multiplexer passes Q in at least {options.idle:g}% of the window, or, where no hold "
          f"condition was found ({len(unsure)} registers), Q changed in at most {options.hold:g}% of the window's "
          f"{cycles:.0f} cycles ({sum(register['held'] for register in unsure)} held). Groups: at least "
          f"{options.width} held registers of one unit with one hold condition. Gated: the clock already comes "
          f"from a clock gate. No enable: own Q at D without an enable in the RTL (counters, state). Enable "
          f"registers without feedback within {options.depth} gates: {enabled_without}.")

    lines = []
    for (unit, key), members in sorted(groups.items(), key=lambda item: -sum(r["power"] for r in item[1])):
        condition = ", ".join(f"{net}={value}" for net, value in key)
        lines.append([unit, compress(register["name"] for register in members), len(members), condition,
                      f"{100.0 * sum(register['hold'] for register in members) / len(members):.1f}",
                      f"{sum(register['changes'] for register in members):.0f}",
                      mw(sum(register["power"] for register in members))])
    heading(f"{top}: clock-gate groups", "-")
    print(table(["Unit", "Registers", "Width", "Hold when", "Holding (%)", "Q changes", "Power (mW)"],
                lines[:options.rows], left=2))
    if len(lines) > options.rows:
        rest = lines[options.rows:]
        print(f"\n{len(rest)} smaller groups of {sum(row[2] for row in rest)} registers "
              f"({sum(float(row[6]) for row in rest):.3f} mW) are not listed.")

    # SRAM accesses
    lines = []
    for name in sorted(rows):
        cell = rows[name][0]
        if cell in blocks or cell.startswith("sg13g2"):
            continue
        pins = {pin: f"{name}.{pin}" for pin in ("A_MEN", "A_WEN", "A_REN")}
        if any(pin not in activity for pin in pins.values()):
            fail(f"{level}: cannot run: no select, write or read activity on the macro {name}")
        high = {pin: activity[path][1] * cycles for pin, path in pins.items()}
        needed = next((count for prefix, count in options.needed if name.startswith(prefix)), None)
        lines.append([name, cell, f"{high['A_MEN']:.0f}", f"{high['A_REN']:.0f}", f"{high['A_WEN']:.0f}",
                      f"{toggles(pins['A_MEN']):.0f}", "-" if needed is None else needed, mw(rows[name][4])])
    heading(f"{top}: SRAM accesses in the window", "-")
    print(table(["Macro", "Cell", "Selected", "Read", "Written", "Select edges", "Search needs", "Power (mW)"],
                lines, left=2))
    print("\nSelected, read and written: cycles in the window with A_MEN, A_REN and A_WEN high.")

    # Scan flops and clock load
    load = defaultdict(Counter)
    ties = {net for net, (inst, _) in netlist.driver.items() if kind.get(inst) == "tie cells"}
    for name in rows:
        unit = named.get(name) or (unit_of(top, name) if kind.get(name) == "clock gates" else None)
        if not unit:
            continue
        cell = cells[name]
        pins = netlist.pins[name]
        for pin in pins:
            info = library.pin(cell, pin)
            if info and info["clock"]:
                load[unit]["sinks"] += 1
                load[unit]["capacitance"] += info["capacitance"]
        if group[name] == "sequential":
            load[unit]["scan" if "SCE" in pins and pins["SCE"] not in ties else "plain"] += 1
    for name, target in served.items():
        if kind[name] == "clock tree buffers":
            load[target]["buffers"] += 1
            load[target]["buffer_power"] += rows[name][4]
    lines = []
    for label in labels + ["partitions"]:
        line = load.get(label)
        if not line:
            continue
        lines.append([label, line["scan"], line["plain"], line["sinks"], f"{line['capacitance'] * 1e3:.1f}",
                      line["buffers"], mw(line["buffer_power"])])
    lines.append(["Total"] + [sum(row[column] for row in lines) for column in (1, 2, 3)]
                 + [f"{sum(float(row[4]) for row in lines):.1f}", sum(row[5] for row in lines),
                    mw(sum(line["buffer_power"] for line in load.values()))])
    heading(f"{top}: scan flip-flops and clock load", "-")
    print(table(["Unit", "Scan", "No scan", "Clock pins", "Pin load (fF)", "Tree buffers", "Tree (mW)"], lines))
    print("\nScan: the scan enable is connected, not tied. Tree: the clock buffers that mostly drive the unit, "
          "with their power in the functional window.")

    print(f"\nPASS  power-units/{top}: {len(rows)} instances sum to {total * 1e3:.3f} mW, "
          f"the report gives {reported * 1e3:.3f} mW ({100.0 * (total - reported) / reported:+.3f}%)")
    return report


def gate_of(netlist, net):
    for _ in range(50):
        source = netlist.driver.get(net)
        if not source:
            return None
        inst = source[0]
        if netlist.library.cells[netlist.cells[inst]]["gate"]:
            return inst
        ins = netlist.inputs(inst)
        if not netlist.is_logic(inst) or len(ins) != 1:
            return None
        net = next(iter(ins.values()))
    return None


def find_feedback(netlist, start, own, depth):
    parents = {start: None}
    frontier = [start]
    for _ in range(depth):
        following = []
        for net in frontier:
            source = netlist.driver.get(net)
            if not source or not netlist.is_logic(source[0]):
                continue
            for pin, entry in netlist.inputs(source[0]).items():
                if entry == own:
                    path = [(source[0], pin)]
                    while parents[net]:
                        net, step = parents[net]
                        path.append(step)
                    return path
                if entry not in parents:
                    parents[entry] = (net, (source[0], pin))
                    following.append(entry)
        frontier = following
    return None


# The first gate from Q with more than one input is the multiplexer. The
# inputs that must hold one value for Q to pass it are its select.
def mux_select(netlist, path):
    for gate, pin in path:
        cell = netlist.cells[gate]
        if len(netlist.inputs(gate)) < 2:
            continue
        constants = sensitize(netlist.library, cell, pin)
        if not constants:
            return None
        key = []
        for other, value in constants.items():
            net = netlist.pins[gate].get(other)
            if net is None:
                return None
            root, inverted = netlist.root(net)
            key.append((root, value ^ inverted))
        return {"key": tuple(sorted(key)), "pins": {(gate, other): value for other, value in constants.items()}}
    return None


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sign-off power of each level split by unit")
    parser.add_argument("--liberty", action="append", required=True, help="every Liberty file the power run read")
    parser.add_argument("--level", action="append", nargs=6, required=True,
                        metavar=("NAME", "REPORT", "INSTANCES", "GROUPS", "ACTIVITY", "DEF"),
                        help="report.json, power/instances.tsv, power/clocks.log, activity/activity.tcl and "
                             "layout/final.def of one level, partitions first")
    parser.add_argument("--needed", action="append", default=[], metavar="PREFIX=COUNT",
                        help="accesses the function needs, for the macros whose names start with PREFIX")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent of the reported total")
    parser.add_argument("--hold", type=float, default=1.0,
                        help="percent of the cycles in which Q may change, where no hold condition is found")
    parser.add_argument("--idle", type=float, default=90.0, help="percent of the window a register must hold")
    parser.add_argument("--width", type=int, default=4, help="registers that share a hold condition")
    parser.add_argument("--depth", type=int, default=3, help="gates from D searched for the own Q")
    parser.add_argument("--rows", type=int, default=25, help="clock-gate groups listed")
    options = parser.parse_args()
    needed = []
    for item in options.needed:
        prefix, _, count = item.partition("=")
        if not prefix or not count.isdigit():
            fail(f"cannot run: --needed {item} is not PREFIX=COUNT")
        needed.append((prefix, int(count)))
    options.needed = needed

    library = Library(options.liberty)
    done = []
    for name, report, instances, groups, activity, def_file in options.level:
        files = {"report": report, "instances": instances, "groups": groups, "activity": activity, "def": def_file}
        done.append(analyse(name, files, library, done, options))
    return 0


if __name__ == "__main__":
    sys.exit(main())
