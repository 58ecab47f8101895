#!/usr/bin/env python3
# ===================================================================
# check_cells.py  Approved cells and SLVT share of a layout
# ===================================================================

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def def_instances(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        return []
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def verilog_instances(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|\w+)", text))
    instances = []
    for body in re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S):
        for statement in body.split(";"):
            match = re.match(r"\s*(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", statement, re.S)
            if not match or match.group(1) in VERILOG_KEYWORDS:
                continue
            if match.group(1) in modules:
                continue
            instances.append((match.group(2), match.group(1)))
    return instances


def main():
    parser = argparse.ArgumentParser(description="Approved cells and SLVT share of a layout")
    parser.add_argument("design", help="netlist (.v) or DEF (.def), optionally gzipped")
    parser.add_argument("--approved", default="build/cells/approved.txt")
    parser.add_argument("--macro", action="append", default=[], help="macro master allowed besides cells")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="percent of standard cells")
    parser.add_argument("--list", type=int, default=10, help="violations to print")
    args = parser.parse_args()

    approved_path = Path(args.approved)
    if not approved_path.is_file():
        sys.exit(f"error: approved list {approved_path} not found")
    approved = set(approved_path.read_text().split())
    if not approved:
        sys.exit(f"error: approved list {approved_path} is empty")

    design = Path(args.design)
    if not design.is_file():
        sys.exit(f"error: design {design} not found")
    with open_text(design) as handle:
        text = handle.read()
    is_def = ".def" in design.suffixes
    instances = def_instances(text) if is_def else verilog_instances(text)
    if not instances:
        sys.exit(f"error: no instances read from {design}")

    macros = set(args.macro)
    masters = Counter(master for _, master in instances)
    bad = {name: count for name, count in masters.items() if name not in approved and name not in macros}

    standard = {name: count for name, count in masters.items()
                if "_ASAP7_" in name and not PHYSICAL.match(name)}
    total_standard = sum(standard.values())
    slvt = sum(count for name, count in standard.items() if name.endswith("_SL"))
    share = 100.0 * slvt / total_standard if total_standard else 0.0
    macro_count = sum(count for name, count in masters.items() if name in macros)

    print(f"instances        {len(instances)}")
    print(f"macros           {macro_count}")
    print(f"standard cells   {total_standard}  (tap, filler and decap excluded)")
    print(f"slvt cells       {slvt}  ({share:.1f}%, limit {args.slvt_limit:.1f}%)")
    print(f"not approved     {sum(bad.values())} instances of {len(bad)} masters")
    for name, count in sorted(bad.items(), key=lambda item: -item[1])[:args.list]:
        print(f"  {name:32s} {count}")

    failed = False
    if bad:
        print("FAIL: instances outside the approved list")
        failed = True
    if share > args.slvt_limit:
        print("FAIL: SLVT share over the limit")
        failed = True
    if not failed:
        print("PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
