# ===================================================================
# drop_port.py  Copy a flat netlist with output ports removed
# ===================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# ===================================================================
# Port list of the top module
# ===================================================================

header = re.compile(r"(\bmodule\s+" + re.escape(args.top) + r"\s*\()(.*?)(\)\s*;)", re.S)
found = header.search(text)
if not found:
    sys.exit(f"drop_port: module {args.top} not found in {args.netlist}")

names = [name.strip() for name in found.group(2).split(",")]
missing = [port for port in args.port if port not in names]
if missing:
    sys.exit(f"drop_port: {', '.join(missing)} not a port of {args.top}")

kept = [name for name in names if name not in args.port]
ports = ",\n    ".join(kept)
text = text[:found.start()] + found.group(1) + ports + found.group(3) + text[found.end():]

# ===================================================================
# Declarations
# ===================================================================

# The net stays, so the scan path keeps its load and the rest of the
# netlist reads unchanged
body_end = text.find("endmodule", found.start())
for port in args.port:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body = text[:body_end]
    match = declaration.search(body, found.start())
    if not match:
        sys.exit(f"drop_port: no output declaration of {port}")
    replacement = f"{match.group(1)}wire{match.group(2)}{port};"
    text = text[:match.start()] + replacement + text[match.end():]
    body_end += len(replacement) - (match.end() - match.start())

with open(args.out, "w") as target:
    target.write(text)
