#!/usr/bin/env python3
# ============================================================================
# sram_outputs.py
# Loads of every SRAM data output in a routed DEF
# ============================================================================

import argparse
import re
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
    args = parser.parse_args()
    label = f"sram-outputs/{args.level}"

    try:
        lef_pins = read_lef_pins(args.lef)
        registers = read_registers(args.liberty)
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
    report.close()

    print(f"{label}: {failures} failed, report {args.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
