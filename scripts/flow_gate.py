#!/usr/bin/env python3
# ============================================================================
# flow_gate.py
# Pass or fail of a routed level
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--facts", required=True, help="report of the routed stage")
parser.add_argument("--constraints", nargs="+", default=[], help="reports of the constraint sessions")
parser.add_argument("--logs", required=True, help="folder of the sessions' logs, each named as its report")
parser.add_argument("--drc", required=True, help="router DRC report")
parser.add_argument("--unmatched", required=True, help="regular expression of the warning for a missing object")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

CHECKS = ["unconstrained", "unmatched", "macros", "supply", "unrouted", "drc", "setup", "hold"]
results = {check: [] for check in CHECKS}
errors = {check: [] for check in CHECKS}


def read(path, check):
    if not os.path.isfile(path):
        errors[check].append(f"missing {path}")
        return None
    return open(path, errors="replace").read().splitlines()


# ---------------------------------------------------------------------------
# Routed stage
# ---------------------------------------------------------------------------
# Each fact line is a name and a count, or a name and an item of the count
# above it. Slack lines give a corner and a value.
facts = {}
items = {}
slack = {"setup": {}, "hold": {}}
lines = read(args.facts, "setup")
for line in lines or []:
    words = line.split()
    if not words:
        continue
    if words[0] == "stage" and len(words) == 2:
        continue
    if words[0] in slack and len(words) == 3:
        try:
            slack[words[0]][words[1]] = float(words[2])
            continue
        except ValueError:
            pass
    count = re.fullmatch(r"(\w+)\s+(-?\d+)", line.strip())
    item = re.fullmatch(r"(\w+)\s{3,}(\S.*)", line.rstrip())
    if count:
        facts[count.group(1)] = int(count.group(2))
    elif item and item.group(1) in facts:
        items.setdefault(item.group(1), []).append(item.group(2).strip())
    else:
        errors["setup"].append(f"unparsed line in {args.facts}: {line}")


def fact(name, check):
    if name not in facts:
        errors[check].append(f"no {name} in {args.facts}")
        return None
    return facts[name]


# Unconstrained endpoints
# The timer's listing is a warning line with a count, then one indented
# line for each endpoint.
endpoint_lines = read(args.facts + ".endpoints", "unconstrained")
expected = 0
for line in endpoint_lines or []:
    if not line.strip():
        continue
    header = re.fullmatch(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?\.", line.strip())
    if header:
        expected += int(header.group(1))
    elif line.startswith(" ") and expected:
        results["unconstrained"].append(line.strip())
    else:
        errors["unconstrained"].append(f"unparsed line in {args.facts}.endpoints: {line}")
if endpoint_lines is not None and expected != len(results["unconstrained"]):
    errors["unconstrained"].append(f"{expected} endpoints counted, {len(results['unconstrained'])} listed")
if fact("clock_ports", "unconstrained") is not None:
    clock_ports = set(items.get("clock_ports", []))
    results["unconstrained"] = [end for end in results["unconstrained"] if end not in clock_ports]

# Macros
count = fact("macros", "macros")
if count == 0:
    errors["macros"].append("no macro in the layout")
if fact("macro_faults", "macros"):
    results["macros"] = items.get("macro_faults", ["(unlisted)"])

# Supply
if not fact("supply_nets", "supply"):
    errors["supply"].append("no supply net")
for name in ("supply_pins", "supply_grid"):
    if fact(name, "supply"):
        results["supply"] += items.get(name, [f"{facts[name]} {name}"])

# Routing
if fact("unrouted", "unrouted"):
    results["unrouted"] += items.get("unrouted", [])
wiring = fact("wiring", "unrouted")
if wiring is not None and wiring < 0:
    errors["unrouted"].append("the wiring check did not run")
elif wiring:
    results["unrouted"].append(f"{wiring} opens within routed wires")

# Slack
# Slack is judged to the picosecond, as the timing reports print it.
for check in ("setup", "hold"):
    if not slack[check]:
        errors[check].append(f"no {check} slack in {args.facts}")
    for corner, value in slack[check].items():
        if round(value, 3) < 0:
            results[check].append(f"{corner} {value:.3f} ns")

# ---------------------------------------------------------------------------
# Router DRC
# ---------------------------------------------------------------------------
# Each violation is a type line and indented lines of its sources, comment
# and box.
for line in read(args.drc, "drc") or []:
    if line.startswith("violation type:"):
        results["drc"].append(line.split(":", 1)[1].strip())
    elif not re.match(r"\s+(srcs:|comment:|bbox = )", line) and line.strip():
        errors["drc"].append(f"unparsed line in {args.drc}: {line}")
kinds = {}
for kind in results["drc"]:
    kinds[kind] = kinds.get(kind, 0) + 1
results["drc"] = [f"{kind} x{count}" for kind, count in sorted(kinds.items())]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# A constraint session must have written its report, and its log must not
# tell of an object that the design lacks.
unmatched = re.compile(args.unmatched)
for report in [args.facts] + args.constraints:
    if read(report, "unmatched") is None:
        continue
    log = os.path.join(args.logs, re.sub(r"\.rpt$", ".log", os.path.basename(report)))
    for line in read(log, "unmatched") or []:
        if unmatched.search(line):
            results["unmatched"].append(f"{os.path.basename(report)}: {line.strip()}")
if not args.constraints:
    errors["unmatched"].append("no constraint session given")

# ---------------------------------------------------------------------------
# Pending rows
# ---------------------------------------------------------------------------
# A row of this gate is flow.LEVEL.CHECK for the whole check, or
# flow.LEVEL.CHECK.ITEM for the items that match, followed by its reason.
pending = []
if os.path.isfile(args.pending):
    for number, line in enumerate(open(args.pending), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or not words[0].startswith("flow."):
            continue
        parts = words[0].split(".", 3)
        if len(parts) < 3 or parts[1] != args.level:
            continue
        if parts[2] not in CHECKS or len(words) < 2:
            print(f"FAIL     pending     line {number}: unknown check or no reason: {line.strip()}")
            errors["setup"].append("bad pending row")
            continue
        pattern = parts[3] if len(parts) == 4 else "*"
        pending.append({"check": parts[2], "pattern": pattern, "reason": words[1].strip(), "used": False})

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
failed = 0
print(f"{args.level} flow gate on {args.facts}")
for check in CHECKS:
    for error in errors[check]:
        print(f"FAIL     {check:<13} cannot judge: {error}")
        failed += 1
    open_items = []
    for item in results[check]:
        row = next((row for row in pending if row["check"] == check
                    and (item == row["pattern"] or fnmatch.fnmatchcase(item, row["pattern"]))), None)
        if row:
            row["used"] = True
            print(f"PENDING  {check:<13} {item} ({row['reason']})")
        else:
            open_items.append(item)
    for item in open_items:
        print(f"FAIL     {check:<13} {item}")
    failed += len(open_items)
    if not errors[check] and not results[check]:
        print(f"PASS     {check}")
for row in pending:
    if not row["used"]:
        print(f"FAIL     pending       flow.{args.level}.{row['check']}.{row['pattern']} covers nothing, remove the row")
        failed += 1

print(f"{args.level} flow gate: {'FAIL' if failed else 'PASS'} ({failed} open)")
sys.exit(1 if failed else 0)
