#!/usr/bin/env python3
# ============================================================================
# excepted_endpoints.py
# Flat and top endpoints of the false paths to partition pins
# ============================================================================

import argparse
import os
import re
import sys


class Unreadable(Exception):
    pass


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise Unreadable(f"cannot read {path}")
    if not lines or not lines[0].startswith("Endpoints of the false paths to partition pins"):
        raise Unreadable(f"{path} lacks its title")
    if lines[-1] != "end":
        raise Unreadable(f"{path} lacks its closing line")

    read = count = None
    exceptions = {}
    for number, line in enumerate(lines[1:-1], 2):
        found = re.match(r"(false_paths_read|exceptions) (\d+)$", line)
        if found:
            if found.group(1) == "exceptions":
                count = int(found.group(2))
            else:
                read = int(found.group(2))
            continue
        found = re.match(r"exception (\d+) (.*)$", line)
        if found:
            exceptions[int(found.group(1))] = {"text": found.group(2), "pins": [], "endpoints": []}
            continue
        found = re.match(r"(pin|endpoint) (\d+) (\S+)$", line)
        if found and int(found.group(2)) in exceptions:
            exceptions[int(found.group(2))][found.group(1) + "s"].append(found.group(3))
            continue
        raise Unreadable(f"{path}:{number}: unparsed line: {line[:80]}")

    if read is None or count is None or count != len(exceptions):
        raise Unreadable(f"{path} gives {count} exceptions and holds {len(exceptions)}")
    for index, exception in exceptions.items():
        if not exception["pins"] or not exception["endpoints"]:
            raise Unreadable(f"{path}: exception {index} lists no pin or no endpoint")
    return read, exceptions


def copy_of(name):
    return name.split("/")[0] if "/" in name else None


def compare(mode, flat_path, top_path, out):
    label = f"flat-exceptions/{mode}"
    flat_read, flat = read_report(flat_path)
    top_read, top = read_report(top_path)
    if flat_read != top_read:
        raise Unreadable(f"the flat session read {flat_read} false paths and the top {top_read}")
    for index in sorted(set(flat) | set(top)):
        one, other = flat.get(index), top.get(index)
        if not one or not other or one["text"] != other["text"] or one["pins"] != other["pins"]:
            raise Unreadable(f"exception {index} differs between the flat and the top session")

    # Classes of the flat endpoints
    # A flat endpoint inside a copy whose pins an exception names is behind
    # the pins that the top excepts, once the top reaches every named pin.
    flat_class = {}
    rows = []
    for index in sorted(flat):
        pins = set(flat[index]["pins"])
        top_ends = set(top[index]["endpoints"])
        copies = {copy_of(pin) for pin in pins}
        unreached = sorted(pins - top_ends)
        behind = beyond = 0
        for endpoint in flat[index]["endpoints"]:
            if copy_of(endpoint) in copies:
                behind += 1
                kind = "behind" if not unreached else "undecided"
            else:
                beyond += 1
                kind = "flat only"
            previous = flat_class.get(endpoint)
            if previous != "behind":
                flat_class[endpoint] = kind if previous is None or kind == "behind" else previous
        rows.append((index, ", ".join(sorted(copies)), len(pins), len(top_ends), len(flat[index]["endpoints"]),
                     behind, beyond, unreached))

    top_all = sorted({endpoint for exception in top.values() for endpoint in exception["endpoints"]})
    flat_only = sorted(name for name, kind in flat_class.items() if kind == "flat only")
    undecided = sorted(name for name, kind in flat_class.items() if kind == "undecided")

    with open(os.path.join(out, f"{mode}_flat.txt"), "w") as stream:
        for name in sorted(flat_class):
            stream.write(f"{flat_class[name]:10s} {name}\n")
    with open(os.path.join(out, f"{mode}_top.txt"), "w") as stream:
        stream.write("".join(f"{name}\n" for name in top_all))
    with open(os.path.join(out, f"{mode}_flat_only.txt"), "w") as stream:
        stream.write("".join(f"{name}\n" for name in flat_only + undecided))

    with open(os.path.join(out, f"{mode}_summary.txt"), "w") as stream:
        stream.write(f"False paths to partition pins, mode {mode}: {len(flat)} of {flat_read} false paths\n\n")
        stream.write(f"{'exception':>9}  {'copy':<10} {'pins':>6} {'top':>6} {'flat':>7} {'behind':>7} {'beyond':>7}\n")
        for index, copies, pins, top_count, flat_count, behind, beyond, unreached in rows:
            stream.write(f"{index:>9}  {copies:<10} {pins:>6} {top_count:>6} {flat_count:>7} {behind:>7} {beyond:>7}\n")
            for pin in unreached:
                stream.write(f"{'':>11}named pin not reached at the top: {pin}\n")
        stream.write(f"\n{'':>11}endpoints in all: top {len(top_all)}, flat {len(flat_class)}, "
                     f"flat only {len(flat_only)}, undecided {len(undecided)}\n")
        for index in sorted(flat):
            stream.write(f"\nexception {index}: {flat[index]['text']}\n")

    print(f"INFO  {label}: {len(flat)} of {flat_read} false paths end at partition pins")
    for index, copies, pins, top_count, flat_count, behind, beyond, unreached in rows:
        print(f"INFO  {label}: exception {index} on {copies}: {pins} pins named, top {top_count} endpoints, "
              f"flat {flat_count} ({behind} behind the pins, {beyond} beyond the copy)")
    print(f"PASS  {label}: top {len(top_all)} endpoints, flat {len(flat_class)}, "
          f"flat only {len(flat_only)}, undecided {len(undecided)}, {os.path.join(out, mode + '_summary.txt')}")


def main():
    parser = argparse.ArgumentParser(description="Flat and top endpoints of the false paths to partition pins")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("MODE", "FLAT", "TOP"))
    args = parser.parse_args()

    failed = 0
    for mode, flat_path, top_path in args.mode:
        try:
            compare(mode, flat_path, top_path, args.out)
        except (Unreadable, OSError) as reason:
            print(f"FAIL  flat-exceptions/{mode}: {reason}")
            failed += 1
    print(f"flat exceptions: {failed} of {len(args.mode)} modes failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
