#!/usr/bin/env python3
# ============================================================================
# sram_outputs.py
# Loads of every SRAM data output in a routed DEF
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
DIODE_CELLS = re.compile(r"sg13g2_antenna")


class CannotRun(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_text(path):
    try:
        return open(path).read()
    except OSError:
        raise CannotRun(f"{path} is missing")


# LEF pins
# Each macro's pins with their direction, to follow a buffer to its output
# and to know every data output of an SRAM.
def read_lef_pins(paths):
    pins = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            directions = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                directions[pin.group(1)] = direction.group(1) if direction else "INOUT"
            pins[macro.group(1)] = directions
    if not pins:
        raise CannotRun(f"no MACRO in {' '.join(paths)}")
    return pins


# Registers
# A cell is a register when its Liberty entry holds an ff or latch group.
def read_registers(paths):
    registers = set()
    for path in paths:
        text = read_text(path)
        cells = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M))
        if not cells:
            raise CannotRun(f"no cell in {path}")
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            if re.search(r"^\s*(ff|latch)\s*\(", text[cell.end():end], re.M):
                registers.add(cell.group(1))
    return registers


# Components and nets
# Every line of both sections must be understood, or the check cannot run.
def read_def(path):
    masters = {}
    nets = {}
    pins_of = {}
    section = None
    net = None
    in_connections = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if section is None:
            header = re.match(r"(COMPONENTS|NETS)\s+\d+\s*;$", text)
            if header:
                section = header.group(1)
            continue
        if text == f"END {section}":
            if net is not None:
                raise CannotRun(f"{path}:{number}: net {net} is not closed")
            section = None
            continue
        if not text:
            continue

        if section == "COMPONENTS":
            component = re.match(r"-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;?$", text)
            if component:
                masters[unescape(component.group(1))] = component.group(2)
            elif not text.startswith("+"):
                raise CannotRun(f"{path}:{number}: unparsed line in COMPONENTS: {text[:80]}")
            continue

        start = re.match(r"-\s+(\S+)(.*)$", text)
        if start:
            if net is not None:
                raise CannotRun(f"{path}:{number}: net {net} is not closed")
            net = unescape(start.group(1))
            nets[net] = []
            rest = start.group(2)
            in_connections = True
        elif text.startswith("(") and in_connections:
            rest = text
        elif re.match(r"(\+|NEW\s)", text) and net is not None:
            in_connections = False
            rest = ""
            if text.endswith(";"):
                net = None
            continue
        else:
            raise CannotRun(f"{path}:{number}: unparsed line in NETS: {text[:80]}")

        connections, _, tail = rest.partition("+")
        closed = connections.rstrip().endswith(";") or tail.rstrip().endswith(";")
        connections = connections.rstrip().rstrip(";")
        if CONNECTION.sub("", connections).strip():
            raise CannotRun(f"{path}:{number}: unparsed connection in NETS: {text[:80]}")
        for instance, pin in CONNECTION.findall(connections):
            instance = unescape(instance)
            nets[net].append((instance, pin))
            pins_of.setdefault(instance, {})[pin] = net
        if tail:
            in_connections = False
        if closed:
            net = None
    if not masters or not nets:
        raise CannotRun(f"{path} lacks its COMPONENTS or NETS")
    return masters, nets, pins_of


# Pin capacitance
# Input capacitance of every pin of the Liberty cells, in fF, the larger of
# the rise and fall figures where the library gives them.
def read_pin_capacitance(paths):
    capacitance = {}
    for path in paths:
        text = read_text(path)
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if not unit or unit.group(2).lower() not in ("pf", "ff"):
            raise CannotRun(f"no capacitive_load_unit in pF or fF in {path}")
        scale = float(unit.group(1)) * (1000.0 if unit.group(2).lower() == "pf" else 1.0)
        cells = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            pins = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M))
            for number, pin in enumerate(pins):
                stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                values = re.findall(r"^\s*(?:rise_|fall_)?capacitance\s*:\s*([\d.eE+-]+)\s*;", body[pin.end():stop], re.M)
                if values:
                    capacitance[(cell.group(1), pin.group(1))] = max(map(float, values)) * scale
    return capacitance


# Parasitics
# Total capacitance of the named nets in a SPEF, in fF. The SPEF's totals
# hold the wires alone (PIN_CAP NONE).
def read_spef_totals(path, wanted):
    scale = None
    names = {}
    totals = {}
    try:
        stream = open(path)
    except OSError:
        raise CannotRun(f"{path} is missing")
    with stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                unit = re.match(r"\*C_UNIT\s+([\d.]+)\s+(PF|FF)\s*$", line.strip())
                if not unit:
                    raise CannotRun(f"{path}: unparsed unit line: {line.strip()}")
                scale = float(unit.group(1)) * (1000.0 if unit.group(2) == "PF" else 1.0)
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise CannotRun(f"{path}: unparsed net line: {line.strip()}")
                net = unescape(names.get(fields[1], fields[1]))
                if net in wanted:
                    totals[net] = float(fields[2])
            elif line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    if scale is None:
        raise CannotRun(f"{path} has no *C_UNIT line")
    return {net: total * scale for net, total in totals.items()}


# Slew at the loads
# One timer session at the corner of the libraries given, with the SPEF
# and the mode's constraints, prints the worst slew of every pin of the
# named nets.
STA_TIMEOUT_S = 600


def session_slews(args, nets):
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
                     "        puts \"slew-net $name none\"\n"
                     "        continue\n"
                     "    }\n"
                     "    foreach pin [get_pins -of_objects $net] {\n"
                     "        puts \"slew-pin $name [get_full_name $pin] [get_property $pin direction] [get_property $pin slew_max]\"\n"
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

    slews = {}
    unannotated = set()
    listing = False
    for line in run.stderr.splitlines():
        if re.match(r"Error\b", line):
            raise CannotRun(f"the timer reported: {line}")
    for line in run.stdout.splitlines():
        if re.match(r"Found \d+ unannotated drivers\.", line):
            listing = True
        elif listing and line.startswith(" "):
            unannotated.add(unescape(line.strip()))
        elif line.startswith("slew-net "):
            raise CannotRun(f"net {line.split()[1]} is not in {args.netlist}")
        elif line.startswith("slew-pin "):
            fields = line.split()
            if len(fields) != 5:
                raise CannotRun(f"unparsed line of the timer: {line}")
            try:
                value = float(fields[4])
            except ValueError:
                raise CannotRun(f"no slew on {fields[2]} in the timer's line: {line}")
            slews[(unescape(fields[1]), unescape(fields[2]))] = (fields[3], value)
        elif re.match(r"Error\b", line):
            raise CannotRun(f"the timer reported: {line}")
        else:
            listing = False
    return slews, unannotated, log


def bit_of(pin):
    found = re.match(r"A_DOUT\[(\d+)\]$", pin)
    return int(found.group(1)) if found else None


# Loads of a net but its driver. Antenna diodes take no signal and are left
# out.
def loads_of(net, driver, nets, masters):
    return [load for load in nets.get(net, [])
            if load != driver and not DIODE_CELLS.match(masters.get(load[0], ""))]


# Paths from a data output through buffers and inverters to the cells that
# take it, each with the master at its end
def describe(instance, pin, masters, nets, pins_of, lef_pins, depth=0):
    master = masters.get(instance, "?")
    if instance == "PIN":
        return [(f"port {pin}", "port")]
    if depth >= 4 or not PASS_CELLS.match(master):
        return [(f"{instance} {pin} ({master})", master)]
    outputs = [name for name, direction in lef_pins.get(master, {}).items() if direction == "OUTPUT"]
    ends = []
    for output in outputs:
        net = pins_of.get(instance, {}).get(output)
        for load in loads_of(net, (instance, output), nets, masters):
            ends += describe(*load, masters, nets, pins_of, lef_pins, depth + 1)
    return [(f"{instance} ({master}) > {text}", end) for text, end in ends] or [(f"{instance} ({master}) > nothing", "none")]


# Each held output's load (wire from the SPEF and the pins on it) and the
# slew at its register pin, against their limits
def electrical(args, label, kept, masters, nets, pin_capacitance, report):
    wires = read_spef_totals(args.spef, {net for _, _, net in kept})
    slews, unannotated, log = session_slews(args, sorted({net for _, _, net in kept}))

    measured = {}
    failures = 0
    for sram, bit, net in kept:
        driver = (sram, f"A_DOUT[{bit}]")
        problems = []
        if net not in wires:
            problems.append(f"no parasitics in {args.spef}")
        if f"{sram}/A_DOUT[{bit}]" in unannotated:
            problems.append("the timer read no parasitics for it")
        pins = 0.0
        for instance, pin in nets[net]:
            if (instance, pin) == driver:
                continue
            value = pin_capacitance.get((masters.get(instance, "?"), pin))
            if value is None:
                problems.append(f"no Liberty capacitance of {masters.get(instance, '?')} {pin}")
            else:
                pins += value
        loads = loads_of(net, driver, nets, masters)
        load_slews = [slews.get((net, f"{instance}/{pin}")) for instance, pin in loads]
        if not loads or None in load_slews:
            problems.append("no slew from the timer at its load")
        if problems:
            print(f"FAIL  {label} {sram}: A_DOUT[{bit}] net {net} cannot be judged: {'; '.join(problems)}")
            failures += 1
            continue
        (_, worst), (instance, pin) = max(zip(load_slews, loads), key=lambda pair: pair[0][1])
        measured.setdefault(sram, []).append((bit, net, wires[net], wires[net] + pins, worst, f"{instance} {pin}"))

    report.write(f"Load at the max RC corner ({args.spef}) against {args.load_limit:g} fF and slew at the "
                 f"register pin at the slow corner against {args.slew_limit:g} ns (timer log {log})\n\n")
    for sram, rows in measured.items():
        report.write(f"{sram}\n")
        report.write(f"  {'bit':<12} {'net':<24} {'wire fF':>8} {'load fF':>8} {'slew ns':>8}  register pin\n")
        for bit, net, wire, load, slew, pin in rows:
            report.write(f"  {f'A_DOUT[{bit}]':<12} {net:<24} {wire:8.2f} {load:8.2f} {slew:8.3f}  {pin}\n")
        report.write("\n")

        heaviest = max(rows, key=lambda row: row[3])
        slowest = max(rows, key=lambda row: row[4])
        over_load = [row for row in rows if row[3] > args.load_limit]
        over_slew = [row for row in rows if row[4] > args.slew_limit]
        if over_load:
            shown = " ".join(f"[{row[0]}] {row[3]:.1f} fF" for row in over_load[:8]) + (" ..." if len(over_load) > 8 else "")
            print(f"FAIL  {label} {sram}: {len(over_load)} of {len(rows)} held outputs over {args.load_limit:g} fF "
                  f"of load at max RC: A_DOUT{shown}")
            failures += 1
        else:
            print(f"PASS  {label} {sram}: load at most {heaviest[3]:.2f} fF on A_DOUT[{heaviest[0]}] "
                  f"(wire {heaviest[2]:.2f} fF at max RC), limit {args.load_limit:g} fF")
        if over_slew:
            shown = " ".join(f"[{row[0]}] {row[4]:.3f} ns" for row in over_slew[:8]) + (" ..." if len(over_slew) > 8 else "")
            print(f"FAIL  {label} {sram}: {len(over_slew)} of {len(rows)} held outputs over {args.slew_limit:g} ns "
                  f"of slew at the register pin: A_DOUT{shown}")
            failures += 1
        else:
            print(f"PASS  {label} {sram}: slew at most {slowest[4]:.3f} ns at {slowest[5]} (A_DOUT[{slowest[0]}]), "
                  f"slow corner, limit {args.slew_limit:g} ns")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Loads of every SRAM data output in a routed DEF")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", default="RM_IHPSG13_*", help="pattern of the SRAM cells")
    parser.add_argument("--register", action="append", default=[], metavar="INSTANCE=BUS:OFFSET",
                        help="an SRAM whose bit n must drive the D pin of register BUS[OFFSET+n] alone")
    parser.add_argument("--report", required=True)
    parser.add_argument("--spef", help="max-RC SPEF, for the load and slew of the held outputs")
    parser.add_argument("--netlist", help="netlist of the DEF, for the timer")
    parser.add_argument("--sdc", nargs="+", default=[], help="constraints of the mode that the timer reads")
    parser.add_argument("--timing-liberty", nargs="+", default=[], help="Liberty of the cells and macros at the slow corner")
    parser.add_argument("--load-limit", type=float, default=50.0, help="fF on each held output")
    parser.add_argument("--slew-limit", type=float, default=0.6, help="ns at each held output's register pin")
    args = parser.parse_args()
    label = f"sram-outputs/{args.level}"
    if args.spef and not (args.netlist and args.sdc and args.timing_liberty):
        print(f"FAIL  {label} cannot run: --spef needs --netlist, --sdc and --timing-liberty")
        return 1

    try:
        lef_pins = read_lef_pins(args.lef)
        registers = read_registers(args.liberty)
        pin_capacitance = read_pin_capacitance(args.liberty)
        masters, nets, pins_of = read_def(args.def_file)
    except CannotRun as reason:
        print(f"FAIL  {label} cannot run: {reason}")
        return 1

    held = {}
    for rule in args.register:
        found = re.match(r"(\S+)=(\S+):(\d+)$", rule)
        if not found:
            print(f"FAIL  {label} cannot run: rule {rule} is not INSTANCE=BUS:OFFSET")
            return 1
        held[found.group(1)] = (found.group(2), int(found.group(3)))

    pattern = re.compile(args.macro.replace("*", ".*") + "$")
    srams = sorted(name for name, master in masters.items() if pattern.match(master))
    failures = 0
    if not srams:
        print(f"FAIL  {label} cannot run: no SRAM instance ({args.macro}) in {args.def_file}")
        return 1
    for name in sorted(set(held) - set(srams)):
        print(f"FAIL  {label} {name}: no such SRAM instance in {args.def_file}")
        failures += 1

    kept = []
    report = open(args.report, "w")
    report.write(f"SRAM data outputs of {args.level}, {args.def_file}\n\n")
    for sram in srams:
        master = masters[sram]
        if master not in lef_pins:
            print(f"FAIL  {label} cannot run: no LEF view of {master}")
            return 1
        lef_bits = sorted(bit for bit in map(bit_of, lef_pins[master]) if bit is not None)
        connected = {bit_of(pin): net for pin, net in pins_of.get(sram, {}).items() if bit_of(pin) is not None}
        if not connected:
            print(f"FAIL  {label} {sram}: no A_DOUT pin found on any net")
            failures += 1
            continue

        rule = held.get(sram)
        report.write(f"{sram} ({master})"
                     f"{'' if rule else ', not held: logic may stand behind its outputs'}\n")
        kinds = {}
        families = {}
        wrong = []
        for bit in sorted(set(lef_bits) | set(connected)):
            net = connected.get(bit)
            loads = loads_of(net, (sram, f"A_DOUT[{bit}]"), nets, masters)
            paths = [path for load in loads for path in describe(*load, masters, nets, pins_of, lef_pins)]
            report.write(f"  A_DOUT[{bit}] net {net or 'none'}\n")
            for text, _ in paths or [("nothing", "none")]:
                report.write(f"    > {text}\n")

            if rule:
                if net:
                    kept.append((sram, bit, net))
                bus, offset = rule
                target = f"{bus}[{offset + bit}]"
                direct = (len(loads) == 1 and loads[0][1] == "D"
                          and re.match(re.escape(target) + r"(\$.*)?$", loads[0][0])
                          and masters.get(loads[0][0]) in registers)
                if not direct:
                    wrong.append(bit)
            buffered = [instance for instance, _ in loads if PASS_CELLS.match(masters.get(instance, ""))]
            if not paths or any(end not in registers for _, end in paths):
                kind = "into logic"
            elif buffered:
                kind = "through buffers or inverters"
                for instance in buffered:
                    family = re.sub(r"\d+$", "", instance)
                    families[family] = families.get(family, 0) + 1
            else:
                kind = "straight into a register"
            kinds[kind] = kinds.get(kind, 0) + 1
        report.write("\n")

        missing = sorted(set(lef_bits) - set(connected))
        spread = ", ".join(f"{kinds[kind]} {kind}" for kind in
                           ("straight into a register", "through buffers or inverters", "into logic") if kind in kinds)
        if families:
            spread += " (first cells " + ", ".join(f"{name} {count}" for name, count in sorted(families.items())) + ")"
        if not rule:
            print(f"INFO  {label} {sram}: not held, of {len(connected)} bits {spread}")
            continue
        bus, offset = rule
        if missing:
            print(f"FAIL  {label} {sram}: A_DOUT {missing} on no net")
            failures += 1
        if wrong:
            shown = " ".join(f"[{bit}]" for bit in wrong[:8]) + (" ..." if len(wrong) > 8 else "")
            print(f"FAIL  {label} {sram}: {len(wrong)} of {len(connected)} bits drive other than "
                  f"{bus}[{offset}+n] D alone, {spread}: A_DOUT{shown}")
            failures += 1
        elif not missing:
            print(f"PASS  {label} {sram}: {len(connected)} bits each drive {bus}[{offset}+n] D alone")

    # Load and slew of the held outputs
    if kept and not args.spef:
        print(f"INFO  {label}: load and slew of the held outputs not checked, no SPEF given")
    elif kept:
        try:
            failures += electrical(args, label, kept, masters, nets, pin_capacitance, report)
        except CannotRun as reason:
            print(f"FAIL  {label} cannot run: {reason}")
            report.close()
            return 1
    report.close()

    print(f"{label}: {failures} failed, report {args.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
