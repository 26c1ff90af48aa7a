#!/usr/bin/env python3
# ============================================================================
# excerpt.py
# Run-record tables of the drop and hold reports
# ============================================================================

import argparse
import csv
import os
import sys


def read_commit(summary):
    path = os.path.join(os.path.dirname(summary), "commit")
    try:
        with open(path) as stream:
            commit = stream.read().strip()
    except OSError as error:
        sys.exit(f"excerpt: cannot read {path}: {error.strerror}")
    if not commit:
        sys.exit(f"excerpt: {path} is empty")
    return commit


def read_rows(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        sys.exit(f"excerpt: cannot read {path}: {error.strerror}")
    if not rows:
        sys.exit(f"excerpt: {path} holds no rows")
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [" ".join(f"{str(cell):<{width}}" for cell, width in zip(cells, widths)).rstrip()
             for cells in (header, *rows)]
    return [rule, lines[0], rule, *lines[1:], rule]


def main():
    parser = argparse.ArgumentParser(description="Run-record tables of the drop and hold reports")
    parser.add_argument("--ir", required=True, help="ir_summary.csv")
    parser.add_argument("--hold", required=True, help="hold_summary.csv")
    args = parser.parse_args()

    ir_commit = read_commit(args.ir)
    hold_commit = read_commit(args.hold)
    ir_rows = read_rows(args.ir)
    hold_rows = read_rows(args.hold)
    margin = hold_rows[0]["margin_ns"]

    lines = [f"``make ir-report`` at commit {ir_commit} gave the static drops below, at 1.25 times each",
             "load. The functional peak is the sign-off run's figure scaled by 1.25, and each sum adds",
             "the larger drop of each level.", ""]
    lines += table(["Rail", "Level", "Mode", "Drop (mV)", "Drop (%)", "Limit (%)", "Verdict"],
                   [[row["rail"], row["level"], row["mode"], f"{float(row['drop_mv']):.2f}",
                     f"{float(row['drop_pct']):.3f}", f"{float(row['limit_pct']):.2f}", row["verdict"]]
                    for row in ir_rows])
    lines += ["", f"``make hold-report`` at commit {hold_commit} gave the worst hold slack and the endpoints",
              f"under {float(margin):g} ns below.", ""]
    lines += table(["Level", "Mode", "Corner", "Worst (ns)", f"Under {float(margin):g} ns", "Under 0 ns"],
                   [[row["level"], row["mode"], row["corner"], f"{float(row['worst_ns']):.3f}",
                     row["under_margin"], row["under_zero"]] for row in hold_rows])
    print("\n".join(lines))


if __name__ == "__main__":
    main()
