#!/usr/bin/env python3
# ============================================================================
# ir_report.py
# Static drop of both levels against the shared budget
# ============================================================================

import argparse
import csv
import datetime
import json
import os
import re
import sys
import tomllib

SUPPLY = 1.2
SCALE = 1.25
TOTAL_PCT = 2.0
RAILS = ("VDD", "VSS")
IDEAL = {"VDD": SUPPLY, "VSS": 0.0}
PLACES = 10

problems = []


def problem(text):
    problems.append(text)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        problem(f"cannot read {path}: {error.strerror}")
        return None


def place_text(instance, x, y):
    return f"{instance} ({float(x):.2f}, {float(y):.2f})"


# Ten worst places of a solver's voltage file, as drops in mV at 1.0 times
def worst_places(path, rail):
    text = read_text(path)
    if text is None:
        return []
    rows = list(csv.DictReader(text.splitlines()))
    places = []
    for row in rows:
        try:
            volts = float(row["Voltage"])
            places.append((1e3 * abs(IDEAL[rail] - volts), row["Instance"], row["Layer"],
                           float(row["X location"]), float(row["Y location"])))
        except (KeyError, TypeError, ValueError):
            problem(f"cannot parse a node of {path}: {row}")
            return []
    if not places:
        problem(f"no node voltage in {path}")
    return sorted(places, reverse=True)[:PLACES]


# Functional peak
# The sign-off run gives each rail's drop at the workload's peak in its ir
# check, as "0.098 % (at most 0.6), 1.18 mV at NAME (X, Y)".
SIGNOFF_DROP = re.compile(r"^([0-9.eE+-]+) % \(at most [0-9.]+\), [0-9.]+ mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$")


def functional_drops(level, folder, def_file):
    path = os.path.join(folder, "report.json")
    text = read_text(path)
    if text is None:
        return {}, None, None
    try:
        report = json.loads(text)
        check = report["checks"]["ir"]
        load = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        problem(f"{path}: no ir check or power figure ({error!r})")
        return {}, None, None
    if check.get("status") not in ("pass", "fail"):
        problem(f"{path}: the ir check did not run (status {check.get('status')})")
        return {}, None, None
    if os.path.exists(def_file) and os.path.getmtime(path) < os.path.getmtime(def_file):
        problem(f"{path} is older than the layout {def_file}")

    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    rows = {}
    for rail in RAILS:
        match = SIGNOFF_DROP.match(items.get(f"drop/{rail}", ""))
        if not match:
            problem(f"{path}: cannot parse the {rail} drop of {level}: {items.get(f'drop/{rail}')!r}")
            continue
        percent = SCALE * float(match.group(1))
        places = [(SCALE * drop, *rest) for drop, *rest in
                  worst_places(os.path.join(folder, "ir", f"{rail}.voltage.csv"), rail)]
        rows[rail] = {"percent": percent, "place": place_text(*match.group(2, 3, 4)), "places": places}
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path))
    return rows, load, f"sign-off run {path} (verdict {report.get('verdict')}, {written:%Y-%m-%d %H:%M})"


# Shift load
# The shift session analyses the grid at 1.25 times already, and writes
# its ten worst places beside its log.
SHIFT_DROP = r"^(PASS|FAIL)  ir/{level} {rail} shift drop ([0-9.]+) mV \(([0-9.]+)%\) at ([0-9.]+) times"
SHIFT_POWER = r"^INFO  ir/{level} shift power ([0-9.]+) mW"


def shift_drops(level, folder):
    path = os.path.join(folder, "session.log")
    text = read_text(path)
    if text is None:
        return {}, None, None
    if not re.search(rf"^ir/{level}: \d+ failed$", text, re.M):
        problem(f"{path}: the shift session of {level} did not finish")
        return {}, None, None
    power = re.search(SHIFT_POWER.format(level=level), text, re.M)
    if not power:
        problem(f"{path}: no shift power of {level}")
        return {}, None, None
    rows = {}
    for rail in RAILS:
        match = re.search(SHIFT_DROP.format(level=level, rail=rail), text, re.M)
        if not match or float(match.group(4)) != SCALE:
            problem(f"{path}: no {rail} drop of {level} at {SCALE} times the load")
            continue
        places_path = os.path.join(folder, f"{rail}.worst.csv")
        places = []
        for row in csv.DictReader((read_text(places_path) or "").splitlines()):
            try:
                places.append((float(row["Drop (mV)"]), row["Instance"], row["Layer"],
                               float(row["X location"]), float(row["Y location"])))
            except (KeyError, TypeError, ValueError):
                problem(f"cannot parse a place of {places_path}: {row}")
        if not places:
            problem(f"no worst places in {places_path}")
            continue
        _, instance, _, x, y = places[0]
        rows[rail] = {"percent": float(match.group(3)), "place": place_text(instance, x, y), "places": places}
    return rows, float(power.group(1)), f"shift session {path}"


def main():
    parser = argparse.ArgumentParser(description="Static drop of both levels against the shared budget")
    parser.add_argument("--level", action="append", required=True, help="level name, once per level")
    parser.add_argument("--limits", action="append", required=True, help="limits file of each level")
    parser.add_argument("--signoff", action="append", required=True, help="sign-off run folder of each level")
    parser.add_argument("--shift", action="append", required=True, help="shift session folder of each level")
    parser.add_argument("--def", dest="def_files", action="append", required=True, help="routed DEF of each level")
    parser.add_argument("--out", required=True, help="folder of the summary")
    args = parser.parse_args()
    if not len(args.level) == len(args.limits) == len(args.signoff) == len(args.shift) == len(args.def_files):
        parser.error("give --limits, --signoff, --shift and --def once for every --level")

    rows = []
    sources = []
    for level, limits, signoff, shift, def_file in zip(args.level, args.limits, args.signoff, args.shift, args.def_files):
        try:
            with open(limits, "rb") as stream:
                share = float(tomllib.load(stream)["limits"]["ir_drop_pct"])
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            problem(f"{limits}: no ir_drop_pct ({error!r})")
            continue
        for mode, (drops, load, source) in (("func", functional_drops(level, signoff, def_file)),
                                            ("shift", shift_drops(level, shift))):
            if source:
                sources.append(f"{level:<14} {mode:<6} {source}")
            for rail in drops:
                rows.append({"rail": rail, "level": level, "mode": mode, "load_mw": load,
                             "limit_pct": SCALE * share, **drops[rail]})

    if problems:
        for text in problems:
            print(f"ERROR  ir report: {text}")
        print(f"ir report: cannot run, {len(problems)} inputs missing or unparsed")
        return 2

    # Sum of the levels
    # Each level adds the drop of whichever load drops its rail more.
    for rail in RAILS:
        percent = 0.0
        modes = []
        for level in args.level:
            worst = max((row for row in rows if row["rail"] == rail and row["level"] == level),
                        key=lambda row: row["percent"])
            percent += worst["percent"]
            modes.append(worst["mode"])
        rows.append({"rail": rail, "level": "sum", "mode": "+".join(modes), "load_mw": None,
                     "limit_pct": TOTAL_PCT, "percent": percent, "place": "", "places": []})
    for row in rows:
        row["drop_mv"] = 10 * SUPPLY * row["percent"]
        row["limit_mv"] = 10 * SUPPLY * row["limit_pct"]
        row["verdict"] = "PASS" if row["percent"] <= row["limit_pct"] else "FAIL"
    rows.sort(key=lambda row: (row["rail"], row["level"] == "sum"))

    # Summary table
    os.makedirs(args.out, exist_ok=True)
    fields = ("rail", "level", "mode", "load_mw", "drop_mv", "percent", "limit_pct", "limit_mv", "verdict", "place")
    with open(os.path.join(args.out, "ir_summary.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(("rail", "level", "mode", "load_mw_1x", "drop_mv", "drop_pct", "limit_pct", "limit_mv",
                         "verdict", "worst_place"))
        for row in rows:
            writer.writerow([f"{row[key]:.3f}" if isinstance(row[key], float) else row[key] or "" for key in fields])

    failed = sum(row["verdict"] == "FAIL" for row in rows)
    lines = [
        f"Static IR drop at {SCALE} times the load, supply {SUPPLY} V",
        "",
        f"The functional peak is the sign-off run's drop scaled by {SCALE}, and the shift load",
        f"(every chain toggling half its flops at 50 MHz) is solved at {SCALE} times. Each level",
        f"is held to its share, and the larger drop of each level is added against {TOTAL_PCT:g}%.",
        "",
        f"{'Rail':<5}{'Level':<15}{'Mode':<13}{'Load (mW)':>10}{'Drop (mV)':>11}{'Drop (%)':>10}"
        f"{'Limit (%)':>11}{'Limit (mV)':>12}  {'Verdict':<9}Worst place",
    ]
    for row in rows:
        load = f"{row['load_mw']:.2f}" if row["load_mw"] is not None else ""
        lines.append(f"{row['rail']:<5}{row['level']:<15}{row['mode']:<13}{load:>10}{row['drop_mv']:>11.2f}"
                     f"{row['percent']:>10.3f}{row['limit_pct']:>11.3f}{row['limit_mv']:>12.2f}  "
                     f"{row['verdict']:<9}{row['place']}")
    lines += ["", "Sources", *[f"  {source}" for source in sources], "",
              f"ir report: {'PASS' if not failed else 'FAIL'}, {failed} of {len(rows)} rows over their limit"]
    with open(os.path.join(args.out, "ir_summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Worst places
    with open(os.path.join(args.out, "ir_places.txt"), "w") as stream:
        stream.write(f"Ten worst places of each level, mode and rail, drop at {SCALE} times the load\n")
        for row in rows:
            if not row["places"]:
                continue
            stream.write(f"\n{row['level']} {row['mode']} {row['rail']}\n")
            stream.write(f"  {'Drop (mV)':>10}  {'Layer':<10}{'X (um)':>11}{'Y (um)':>11}  Instance\n")
            for drop, instance, layer, x, y in row["places"]:
                stream.write(f"  {drop:>10.3f}  {layer:<10}{x:>11.2f}{y:>11.2f}  {instance}\n")

    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
