#!/usr/bin/env python3
# ============================================================================
# drop_ports.py
# Copy of a netlist without some output ports
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--module", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()

header = re.search(r"\bmodule\s+" + re.escape(args.module) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"no module {args.module} in {args.netlist}")

# Port list
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in args.port if port not in names]
if missing:
    sys.exit(f"{args.netlist}: no port {' '.join(missing)} on {args.module}")
kept = [name for name in names if name not in args.port]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

# Declarations
# The port's net stays as a wire, so that its drivers keep a load to name.
for port in args.port:
    pattern = re.compile(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = pattern.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"{args.netlist}: no output declaration of {port}")

open(args.copy, "w").write(text)
print(f"{args.copy}: {args.module} without {' '.join(args.port)}")
