#!/usr/bin/env python3
# ============================================================================
# eco_nets.py
# Slew and load of the nets a change touches
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

from sram_outputs import CannotRun, read_pin_capacitance, read_spef_totals, read_text, unescape

DRIVE_ONE = re.compile(r"sg13g2_\w+_1$")
TIE_CELLS = re.compile(r"sg13g2_tie")
DIODE_CELLS = re.compile(r"sg13g2_antenna")
TOKEN = re.compile(r"\(|\)|[^\s()]+")

WIRING_KINDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_VALUES = ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "FREQUENCY", "ORIGINAL")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
STA_TIMEOUT_S = 600


# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------
# Net lines name every pin of a touched net as INSTANCE/PIN. The other
# lines that the change writes are known and not used here.
def read_record(path):
    nets = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "group" and len(words) == 2:
            continue
        if words[0] == "spare" and len(words) == 5:
            continue
        if words[0] == "state" and len(words) >= 2 and words[1] == "registers":
            continue
        if words[0] in ("held", "retied") and len(words) == 2:
            continue
        if words[0] == "net" and len(words) >= 3 and all("/" in word for word in words[2:]):
            name = unescape(words[1])
            if name in nets:
                raise CannotRun(f"{path}:{number}: net {name} is recorded twice")
            nets[name] = [tuple(unescape(word).rsplit("/", 1)) for word in words[2:]]
            continue
        raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    return nets


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise CannotRun(f"no MACRO SIZE in {' '.join(paths)}")
    return sizes


def section(text, name, path):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not found:
        raise CannotRun(f"{path} has no {name} section")
    return found.group(2)


# Length in DEF units of one wiring attribute of a net, up to the next
# attribute. Each path is a chain of points, a star repeating the previous
# coordinate. Vias and patches add no length, and a virtual point starts a
# new chain.
def wiring_length(tokens, start, net, path):
    def point(index):
        if tokens[index] != "(":
            raise CannotRun(f"{path}: net {net}: unparsed wiring near '{' '.join(tokens[index:index + 6])}'")
        end = tokens.index(")", index) if ")" in tokens[index:] else len(tokens)
        values = tokens[index + 1:end]
        if len(values) not in (2, 3):
            raise CannotRun(f"{path}: net {net}: unparsed point '{' '.join(values)}'")
        return values, end + 1

    length = 0
    index = start
    current = None
    while index < len(tokens) and tokens[index] != "+":
        word = tokens[index]
        if word in WIRING_KINDS or word == "NEW":
            index += 2
            current = None
            continue
        if word == "TAPER":
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if word == "RECT":
            if tokens[index + 1] != "(":
                raise CannotRun(f"{path}: net {net}: unparsed patch near '{' '.join(tokens[index:index + 6])}'")
            index = tokens.index(")", index + 1) + 1
            continue
        if word in ("VIRTUAL", "("):
            values, index = point(index + 1 if word == "VIRTUAL" else index)
            try:
                here = (current[0] if values[0] == "*" else int(values[0]),
                        current[1] if values[1] == "*" else int(values[1]))
            except (TypeError, ValueError):
                raise CannotRun(f"{path}: net {net}: unparsed point '{' '.join(values)}'")
            if current and word == "(":
                length += abs(here[0] - current[0]) + abs(here[1] - current[1])
            current = here
            continue
        if re.match(r"[A-Za-z_]\S*$", word):
            index += 2 if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS else 1
            continue
        raise CannotRun(f"{path}: net {net}: unparsed wiring word '{word}'")
    return length, index


# Connections and routed length of one net statement
def read_net(statement, path):
    tokens = TOKEN.findall(statement)
    net = unescape(tokens[1])
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        words = tokens[index + 1:end]
        if len(words) < 2:
            raise CannotRun(f"{path}: net {net}: unparsed connection '{' '.join(words)}'")
        pins.append((unescape(words[0]), unescape(words[1])))
        index = end + 1
    length = 0
    routed = False
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise CannotRun(f"{path}: net {net}: unparsed attribute near '{' '.join(tokens[index:index + 4])}'")
        keyword = tokens[index + 1]
        if keyword in WIRING_KINDS:
            part, index = wiring_length(tokens, index + 1, net, path)
            length += part
            routed = True
        elif keyword in NET_VALUES:
            index += 3
        else:
            raise CannotRun(f"{path}: net {net}: unknown attribute + {keyword}")
    return pins, length, routed


# Components with their centres, ports with their places, and the touched
# nets. The other nets are only named.
def read_def(path, wanted, sizes):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CannotRun(f"{path} has no UNITS DISTANCE")
    dbu = float(units.group(1))

    cells = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CannotRun(f"{path}: unparsed component '{statement.strip()[:80]}'")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        master = words[2]
        if not place:
            cells[unescape(words[1])] = (master, None)
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[unescape(words[1])] = (master, (int(place.group(1)) / dbu + width / 2,
                                              int(place.group(2)) / dbu + height / 2))

    ports = {}
    for statement in section(text, "PINS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        ports[unescape(words[1])] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None

    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        words = statement.split(None, 2)
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise CannotRun(f"{path}: unparsed net '{statement.strip()[:80]}'")
        if unescape(words[1]) in wanted:
            pins, length, routed = read_net(statement, path)
            nets[unescape(words[1])] = (pins, length / dbu if routed else None)

    for pins, _ in nets.values():
        for instance, _ in pins:
            if instance == "PIN":
                continue
            if instance not in cells:
                raise CannotRun(f"{path}: {instance} is on a touched net but not among the components")
            if cells[instance][0] not in sizes:
                raise CannotRun(f"no LEF size of {cells[instance][0]} ({instance})")
    return cells, ports, nets


# ---------------------------------------------------------------------------
# Timer session
# ---------------------------------------------------------------------------
# One session at the corner of the libraries given prints every pin and
# port of the touched nets with its direction, cell and worst slew.
def session(args, nets):
    base = os.path.splitext(args.report)[0]
    script = f"{base}.sta.tcl"
    log = f"{base}.sta.log"
    for path in args.timing_liberty + [args.netlist, args.spef] + args.sdc:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
    with open(script, "w") as stream:
        for library in args.timing_liberty:
            stream.write(f"read_liberty {{{library}}}\n")
        stream.write(f"read_verilog {{{args.netlist}}}\nlink_design {args.level}\n")
        stream.write(f"read_spef {{{args.spef}}}\n")
        for sdc in args.sdc:
            stream.write(f"read_sdc {{{sdc}}}\n")
        stream.write("set_propagated_clock [all_clocks]\n")
        stream.write("report_parasitic_annotation -report_unannotated\n")
        escaped = [net.replace("[", "\\[").replace("]", "\\]") for net in nets]
        stream.write("foreach name {\n" + "".join(f"    {{{net}}}\n" for net in escaped) + "} {\n")
        stream.write("    set net [get_nets -quiet $name]\n"
                     "    if {$net eq \"\"} {\n"
                     "        puts \"eco-net $name none\"\n"
                     "        continue\n"
                     "    }\n"
                     "    foreach pin [get_pins -of_objects $net] {\n"
                     "        set cell [get_property [get_cells -of_objects $pin] ref_name]\n"
                     "        puts \"eco-pin $name [get_full_name $pin] [get_property $pin direction] $cell [get_property $pin slew_max]\"\n"
                     "    }\n"
                     "    foreach port [get_ports -quiet -of_objects $net] {\n"
                     "        puts \"eco-port $name [get_full_name $port] [get_property $port direction] port [get_property $port slew_max]\"\n"
                     "    }\n"
                     "}\n")
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                             capture_output=True, text=True, timeout=STA_TIMEOUT_S)
    except FileNotFoundError:
        raise CannotRun("the timer (sta) is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the timer session took over {STA_TIMEOUT_S} s")
    with open(log, "w") as stream:
        stream.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise CannotRun(f"the timer session ended with exit {run.returncode}, log {log}")
    for line in (run.stdout + run.stderr).splitlines():
        if re.match(r"Error\b", line):
            raise CannotRun(f"the timer reported: {line}")

    pins = {net: [] for net in nets}
    absent = set()
    unannotated = set()
    listing = False
    for line in run.stdout.splitlines():
        if re.match(r"Found \d+ (partially )?unannotated drivers\.", line):
            listing = True
        elif listing and line.startswith(" "):
            unannotated.add(unescape(line.strip()))
        elif line.startswith("eco-net "):
            absent.add(unescape(line.split()[1]))
        elif line.startswith(("eco-pin ", "eco-port ")):
            fields = line.split()
            if len(fields) != 6:
                raise CannotRun(f"unparsed line of the timer: {line}")
            try:
                slew = float(fields[5])
            except ValueError:
                slew = None
            net = unescape(fields[1])
            if net not in pins:
                raise CannotRun(f"the timer named net {net}, which is not recorded")
            kind = "port" if line.startswith("eco-port ") else "pin"
            pins[net].append((kind, unescape(fields[2]), fields[3], fields[4], slew))
        else:
            listing = False
    return pins, absent, unannotated, log


# ---------------------------------------------------------------------------
# One net
# ---------------------------------------------------------------------------
# Ports drive from the outside in, so an input port is the net's driver and
# an output port one of its loads.
def judge(args, net, record_pins, layout, timer, wires, capacitance):
    cells, ports, def_nets, absent, unannotated = layout
    failures = []

    if net not in def_nets:
        failures.append(f"not in the DEF {args.def_file}")
    if net in absent:
        failures.append(f"not in the netlist {args.netlist}")
    if net not in wires:
        failures.append(f"unannotated: no parasitics in {args.spef}")
    if failures:
        return None, failures

    def_pins, routed = def_nets[net]
    missing = [f"{instance}/{pin}" for instance, pin in record_pins if (instance, pin) not in def_pins]
    if missing:
        failures.append(f"recorded pins not on the net in the DEF: {' '.join(missing)}")
    if routed is None:
        failures.append("no wiring in the DEF")

    drivers = []
    loads = []
    for kind, name, direction, cell, slew in timer[net]:
        outward = (kind == "pin" and direction == "output") or (kind == "port" and direction == "input")
        (drivers if outward else loads).append((kind, name, cell, slew))
    signal = {(instance, pin) for instance, pin in def_pins
              if instance != "PIN" and not DIODE_CELLS.match(cells.get(instance, ("", None))[0])}
    timed = {tuple(name.rsplit("/", 1)) for kind, name, *_ in timer[net] if kind == "pin"}
    if signal != timed:
        only_def = sorted("/".join(pin) for pin in signal - timed)
        only_timer = sorted("/".join(pin) for pin in timed - signal)
        failures.append(f"the DEF and the netlist differ: DEF only {' '.join(only_def) or 'none'}, "
                        f"netlist only {' '.join(only_timer) or 'none'}")
    if len(drivers) != 1:
        failures.append(f"{len(drivers)} drivers")
    elif drivers[0][1] in unannotated:
        failures.append(f"unannotated: the timer read no parasitics for its driver {drivers[0][1]}")
    if not loads:
        failures.append("no load")
    if failures:
        return None, failures

    kind, driver, driver_cell, _ = drivers[0]
    pin_load = 0.0
    for instance, pin in def_pins:
        if instance == "PIN" or f"{instance}/{pin}" == driver:
            continue
        master = cells.get(instance, ("?", None))[0]
        value = capacitance.get((master, pin))
        if value is None:
            return None, [f"no Liberty capacitance of {master} {pin}"]
        pin_load += value

    def place(kind, name):
        if kind == "port":
            return ports.get(name)
        return cells.get(name.rsplit("/", 1)[0], (None, None))[1]

    start = place(kind, driver)
    if start is None:
        return None, [f"driver {driver} has no place in the DEF"]
    farthest = (0.0, None)
    for load_kind, name, _, _ in loads:
        end = place(load_kind, name)
        if end is None:
            return None, [f"load {name} has no place in the DEF"]
        distance = abs(start[0] - end[0]) + abs(start[1] - end[1])
        if distance > farthest[0]:
            farthest = (distance, name)

    # A tie cell has no arc, so the timer gives its loads the wire's slew
    # alone, which may round to zero.
    tie = bool(TIE_CELLS.match(driver_cell))
    unread = [name for _, name, _, slew in loads if slew is None or (slew <= 0.0 and not tie)]
    if unread:
        return None, ["no slew from the timer at " + " ".join(unread)]
    worst = max(loads, key=lambda load: load[3])

    row = {
        "net": net,
        "driver": driver if kind == "pin" else f"port {driver}",
        "cell": driver_cell,
        "loads": len(loads),
        "pin": pin_load,
        "wire": wires[net],
        "total": pin_load + wires[net],
        "routed": routed,
        "farthest": farthest,
        "slew": worst[3],
        "at": worst[1],
        "tie": tie,
        "drive_one": kind == "pin" and bool(DRIVE_ONE.match(driver_cell)),
    }
    return row, []


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def table(rows, limit):
    head = ("net", "driver", "cell", "loads", "pin fF", "wire fF", "total fF", "routed um", "far um",
            "slew ns", "verdict", "worst load")
    lines = []
    for row in rows:
        verdict = "TIE" if row["tie"] else ("FAIL" if row["slew"] > limit else "PASS")
        lines.append((row["net"], row["driver"], row["cell"], str(row["loads"]), f"{row['pin']:.2f}",
                      f"{row['wire']:.2f}", f"{row['total']:.2f}", f"{row['routed']:.1f}",
                      f"{row['farthest'][0]:.1f}", f"{row['slew']:.3f}", verdict, row["at"]))
    widths = [max(len(line[column]) for line in [head] + lines) for column in range(len(head))]
    numeric = range(3, 10)
    text = []
    for line in [head] + lines:
        cells = [value.rjust(widths[column]) if column in numeric else value.ljust(widths[column])
                 for column, value in enumerate(line)]
        text.append("  ".join(cells).rstrip())
    text.insert(1, "  ".join("-" * width for width in widths))
    return text


def main():
    parser = argparse.ArgumentParser(description="Slew and load of the nets a change touches")
    parser.add_argument("--level", required=True)
    parser.add_argument("--record", required=True, help="the change's record, one net line for each touched net")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF with the cells' sizes")
    parser.add_argument("--spef", required=True, help="max-RC SPEF of the DEF")
    parser.add_argument("--netlist", required=True, help="netlist of the DEF, for the timer")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints of the mode that the timer reads")
    parser.add_argument("--timing-liberty", nargs="+", required=True, help="Liberty of the cells and macros at the slow corner")
    parser.add_argument("--slew-limit", type=float, required=True, help="ns at every load pin")
    parser.add_argument("--reach", type=float, required=True, help="um from a drive-1 driver to its farthest load")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    label = f"eco-nets/{args.level}"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)

    lines = [f"Nets touched by the change of {args.level}, record {args.record}",
             f"DEF {args.def_file}, netlist {args.netlist}",
             f"Wire capacitance at max RC from {args.spef}, slew at the slow corner against {args.slew_limit:g} ns",
             "Distances are Manhattan, from the driver's cell centre to each load's", ""]

    def finish(status):
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return status

    try:
        record = read_record(args.record)
        if not record:
            lines.append(f"FAIL  {label} cannot run: no net line in {args.record}")
            return finish(1)
        sizes = read_sizes(args.lef)
        capacitance = read_pin_capacitance(args.timing_liberty)
        cells, ports, def_nets = read_def(args.def_file, set(record), sizes)
        wires = read_spef_totals(args.spef, set(record))
        timer, absent, unannotated, log = session(args, list(record))
    except CannotRun as reason:
        lines.append(f"FAIL  {label} cannot run: {reason}")
        return finish(1)
    lines.insert(3, f"Timer log {log}")

    rows = []
    verdicts = []
    failed = 0
    layout = (cells, ports, def_nets, absent, unannotated)
    for net, record_pins in record.items():
        row, problems = judge(args, net, record_pins, layout, timer, wires, capacitance)
        if problems:
            for problem in problems:
                verdicts.append(f"FAIL  {label}: net {net} {problem}")
            failed += 1
            continue
        rows.append(row)
        if row["tie"]:
            verdicts.append(f"INFO  {label}: net {net} is driven by tie cell {row['driver']} ({row['cell']}), "
                            f"a constant, so its slew ({row['slew']:.3f} ns, wire alone) is not judged")
        elif row["slew"] > args.slew_limit:
            verdicts.append(f"FAIL  {label}: net {net} slew {row['slew']:.3f} ns at {row['at']} over "
                            f"{args.slew_limit:g} ns, driver {row['driver']} ({row['cell']})")
            failed += 1
        if row["drive_one"] and not row["tie"] and row["farthest"][0] > args.reach:
            verdicts.append(f"INFO  {label}: net {net} has drive-1 driver {row['driver']} ({row['cell']}) with load "
                            f"{row['farthest'][1]} at {row['farthest'][0]:.1f} um, beyond {args.reach:g} um "
                            f"(routed {row['routed']:.1f} um, slew {row['slew']:.3f} ns)")

    lines += table(rows, args.slew_limit) + [""] + verdicts
    timed = [row for row in rows if not row["tie"]]
    if timed and not failed:
        worst = max(timed, key=lambda row: row["slew"])
        ties = len(rows) - len(timed)
        lines.append(f"PASS  {label}: {len(timed)} nets at most {worst['slew']:.3f} ns ({worst['net']} at {worst['at']}), "
                     f"aim {args.slew_limit:g} ns" + (f", {ties} tie nets" if ties else ""))
    elif not timed and not failed:
        lines.append(f"FAIL  {label}: no net of the record was timed, only tie nets")
        failed += 1
    lines.append(f"{label}: {len(record)} nets, {failed} failed, report {args.report}")
    return finish(1 if failed else 0)


if __name__ == "__main__":
    sys.exit(main())
