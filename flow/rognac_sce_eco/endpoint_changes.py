#!/usr/bin/env python3
# ===================================================================
# endpoint_changes.py  Endpoint slack of the ECO against its start
# ===================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="endpoint slack table of the start layout")
parser.add_argument("--eco", required=True, help="endpoint slack table of the ECO'd layout")
parser.add_argument("--registers", nargs="+", required=True, help="changed registers (* matches any text)")
parser.add_argument("--label", required=True)
args = parser.parse_args()


def read(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            pin, slack = line.rstrip("\n").split("\t")
            pin = pin.replace("\\", "")
            table[pin] = min(float(slack), table.get(pin, float("inf")))
    return table


start = read(args.start)
eco = read(args.eco)
if not start or not eco:
    raise SystemExit("error: an empty endpoint table")
patterns = [re.compile(re.escape(text).replace(r"\*", ".*") + "/D$") for text in args.registers]


def changed(pin):
    return any(pattern.match(pin) for pattern in patterns)


ends = [pin for pin in eco if changed(pin)]
others = [pin for pin in eco if not changed(pin) and pin in start]
losses = sorted(((start[pin] - eco[pin], pin) for pin in others), reverse=True)

print(f"{args.label} endpoints {len(eco)}, in the start {len(start)}, missing from it {len(eco) - len(others) - len(ends)}")
if ends:
    worst = min(ends, key=lambda pin: eco[pin])
    print(f"{args.label} changed endpoints {len(ends)}, worst {eco[worst]:+.2f} ps at {worst}"
          f" (start {start.get(worst, float('nan')):+.2f} ps)")
print(f"{args.label} other endpoints losing over 2 ps {sum(1 for loss, _ in losses if loss > 2)},"
      f" over 10 ps {sum(1 for loss, _ in losses if loss > 10)}")
for loss, pin in losses[:5]:
    print(f"{args.label}   {pin:60s} {start[pin]:+9.2f} -> {eco[pin]:+9.2f} ps")
