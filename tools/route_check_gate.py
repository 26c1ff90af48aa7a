#!/usr/bin/env python3
# ============================================================================
# route_check_gate.py
# Verdict of laypnr's rule check from its log
# ============================================================================

import re
import sys

COUNT = re.compile(r"^\[INFO DRT-0199\]\s+Number of violations = (\d+)\.\s*$")


def main():
    if len(sys.argv) != 3:
        print("usage: route_check_gate.py LOG REPORT")
        return 2
    log, report = sys.argv[1:]
    try:
        with open(log) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print("FAIL  route-check: can't read the log %s: %s" % (log, error.strerror))
        return 1
    counts = [(line, COUNT.match(line)) for line in lines if "DRT-0199" in line]
    if len(counts) != 1 or counts[0][1] is None:
        print("FAIL  route-check: %s holds %d count lines of the rule check, not exactly one that reads"
              % (log, len(counts)))
        return 1
    line, match = counts[0]
    violations = int(match.group(1))
    try:
        with open(report) as stream:
            listed = sum(1 for text in stream if text.startswith("violation type"))
    except OSError as error:
        print("FAIL  route-check: can't read the report %s: %s" % (report, error.strerror))
        return 1
    print("count line: %s" % line.strip())
    print("report: %s, %d violations listed" % (report, listed))
    if violations or listed:
        print("FAIL  route-check: %d violations counted, %d listed" % (violations, listed))
        return 1
    print("PASS  route-check: 0 violations counted and listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
