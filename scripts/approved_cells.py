#!/usr/bin/env python3
# ===================================================================
# approved_cells.py  Approved ASAP7 cell list and dont-use patterns
# ===================================================================

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL", "SRAM")

# Removal rules, checked in this order
SUB_X1 = re.compile(r"xp\d")
THREE_INPUT_TERM = re.compile(r"^(AOI|OAI|AO|OA)(\d+)x")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def lef_macros(path):
    with open_text(path) as handle:
        return {m.group(1) for m in re.finditer(r"^MACRO\s+(\S+)", handle.read(), re.M)}


def liberty_cells(path):
    with open_text(path) as handle:
        return {m.group(1) for m in re.finditer(r"^\s*cell\s*\(\s*\"?([^\")\s]+)", handle.read(), re.M)}


def kit_cells(platform):
    cells = {}
    for flavour in FLAVOURS:
        lef = platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        if not lef.is_file():
            sys.exit(f"error: missing cell LEF {lef}")
        in_lef = lef_macros(lef)
        vt = "SRAM" if flavour == "SRAM" else f"{flavour}VT"
        libs = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"))
        if not libs:
            sys.exit(f"error: no SS Liberty for flavour {flavour}")
        in_lib = set()
        for lib in libs:
            in_lib |= liberty_cells(lib)
        for name in in_lef | in_lib:
            cells[name] = (flavour, name in in_lef, name in in_lib)
    return cells


def removal_reason(name, flavour, in_lef, in_lib):
    base = name.split("_ASAP7_")[0]
    if PHYSICAL.match(base):
        return None
    if not (in_lef and in_lib):
        return "no LEF and Liberty pair in the kit"
    if SUB_X1.search(base):
        return "drive below x1"
    term = THREE_INPUT_TERM.match(base)
    # AO and OA cells are the AOI and OAI stacks with an output inverter,
    # so a three-input term is removed from them too.
    if term and "3" in term.group(2):
        return "three-input AND or OR term"
    if flavour == "SL" and SEQUENTIAL.match(base):
        return "SLVT flop, latch or clock gate"
    return None


def main():
    parser = argparse.ArgumentParser(description="Approved ASAP7 cell list")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/cells")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cells = kit_cells(platform)
    approved = []
    removed = []
    for name in sorted(cells):
        reason = removal_reason(name, *cells[name])
        if reason:
            removed.append((name, reason))
        else:
            approved.append(name)

    # Synthesis and the router also skip DFFHQx4, which has no scan twin
    dont_use = [name for name, _ in removed]
    dont_use += [name for name in approved if name.startswith("DFFHQx4_")]

    (out / "approved.txt").write_text("\n".join(approved) + "\n")
    (out / "removed.tsv").write_text("".join(f"{name}\t{reason}\n" for name, reason in removed))
    (out / "dont_use.txt").write_text("\n".join(dont_use) + "\n")
    (out / "dont_use.mk").write_text("APPROVED_DONT_USE = " + " ".join(dont_use) + "\n")

    print(f"approved {len(approved)}  removed {len(removed)}  dont_use {len(dont_use)}  of {len(cells)} kit cells")


if __name__ == "__main__":
    main()
