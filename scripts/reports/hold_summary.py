#!/usr/bin/env python3
# ============================================================================
# hold_summary.py
# Table of worst hold slack by level, mode and corner
# ============================================================================

import argparse
import csv
import re
import sys

FIELDS = {
    "session": r"^Session\s+(\S+)$",
    "worst": r"^Worst hold slack \(ns\)\s+(-?[0-9.]+)$",
    "under": r"^Endpoints under ([0-9.]+) ns\s+(\d+)$",
    "violated": r"^Endpoints under 0 ns\s+(\d+)$",
}
PATH = r"^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)$"


def read_report(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    found = {key: re.search(pattern, text, re.M) for key, pattern in FIELDS.items()}
    missing = [key for key, match in found.items() if not match]
    if missing:
        return None, f"{path} lacks its {', '.join(missing)} line"
    paths = len(re.findall(PATH, text, re.M))
    if paths == 0:
        return None, f"{path} holds no hold path"
    level, mode, corner = (found["session"].group(1).split("/") + ["", "", ""])[:3]
    return {
        "level": level, "mode": mode, "corner": corner,
        "worst_ns": float(found["worst"].group(1)),
        "margin_ns": float(found["under"].group(1)),
        "under_margin": int(found["under"].group(2)),
        "under_zero": int(found["violated"].group(1)),
        "paths": paths,
    }, None


def main():
    parser = argparse.ArgumentParser(description="Table of worst hold slack by level, mode and corner")
    parser.add_argument("--out", required=True, help="stem of the summary, written as .csv and .txt")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    rows = []
    problems = []
    for path in args.reports:
        row, error = read_report(path)
        if error:
            problems.append(error)
        else:
            rows.append(row)
    if problems:
        for text in problems:
            print(f"ERROR  hold report: {text}")
        print(f"hold report: cannot run, {len(problems)} of {len(args.reports)} session reports missing or empty")
        return 2

    margin = rows[0]["margin_ns"]
    with open(args.out + ".csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    lines = [
        f"Hold slack of every level, mode and corner, with the endpoints under {margin:g} ns",
        "",
        f"{'Level':<15}{'Mode':<9}{'Corner':<8}{'Worst (ns)':>11}{f'Under {margin:g} ns':>14}{'Under 0 ns':>12}",
    ]
    for row in rows:
        lines.append(f"{row['level']:<15}{row['mode']:<9}{row['corner']:<8}{row['worst_ns']:>11.3f}"
                     f"{row['under_margin']:>14d}{row['under_zero']:>12d}")
    violated = sum(row["under_zero"] > 0 for row in rows)
    lines += ["", f"hold report: {len(rows)} sessions, {violated} with hold violated"]
    with open(args.out + ".txt", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
