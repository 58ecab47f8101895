#!/usr/bin/env python3
# ===================================================================
# check_flow.py  Routed flow results against slack, DRC and pending
# ===================================================================

import argparse
import re
import sys
from pathlib import Path

# ===================================================================
# Levels
# ===================================================================

LEVELS = {
    "sce_core": {
        "figures": ["build/sce_core/reports/6_final.figures"],
        "drc":     "build/sce_core/orfs/reports/asap7/sce_core/base/5_route_drc.rpt",
        "def":     "build/sce_core/orfs/results/asap7/sce_core/base/6_final.def",
    },
    "rognac_sce": {
        "figures": ["build/rognac_sce/stages/6_final.figures", "build/rognac_sce/stages/5_route.figures"],
        "drc":     "build/rognac_sce/orfs/reports/asap7/rognac_sce/base/5_route_drc.rpt",
        "def":     "build/rognac_sce/orfs/results/asap7/rognac_sce/base/6_final.def",
    },
    "rognac_sce_eco": {
        "figures": ["build/rognac_sce_eco/layout/6_final.figures"],
        "drc":     "build/rognac_sce_eco/layout/6_final_drc.rpt",
        "def":     "build/rognac_sce_eco/layout/6_final.def",
    },
}

FIGURES = ("setup_wns_ps", "hold_wns_ps")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def read_figures(path):
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(?:figures:\s*)?(\w+)\s+(-?[\d.]+)\s*$", line.strip())
        if match:
            found[match[1]] = float(match[2])
    return found


def drc_count(path):
    # The router writes one 'violation type' block per marker
    return len(re.findall(r"^\s*violation type", path.read_text(), re.M))


def unrouted_nets(path):
    # A signal net that connects pins but carries no ROUTED wiring
    text = path.read_text(errors="replace")
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        return None
    missing = []
    for net in section[1].split(";"):
        body = net.strip()
        if not body.startswith("-"):
            continue
        name = body.split()[1]
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", body))
        if pins >= 2 and "ROUTED" not in body:
            missing.append(name)
    return missing


# ===================================================================
# Main
# ===================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", default=["sce_core", "rognac_sce"])
    parser.add_argument("--root", default=".")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--strict", action="store_true", help="a pending row does not excuse a miss")
    arguments = parser.parse_args()

    root = Path(arguments.root)
    listed = pending_keys(root / arguments.pending)
    failed = passed = 0

    for level in arguments.levels:
        # The latest stage that has figures stands for the level
        names = dict(LEVELS[level])
        names["figures"] = next((name for name in names["figures"] if (root / name).exists()), names["figures"][0])
        paths = {kind: root / name for kind, name in names.items()}
        results = []

        missing = [str(path) for path in paths.values() if not path.exists()]
        if missing:
            results.append((f"flow_{level}", False, "not run: missing " + ", ".join(missing)))
        else:
            figures = read_figures(paths["figures"])
            for figure in FIGURES:
                key = f"flow_{figure.replace('_wns_ps', '')}_{level}"
                if figure not in figures:
                    results.append((key, False, f"no {figure} in {paths['figures']}"))
                else:
                    value = figures[figure]
                    results.append((key, value >= 0, f"{value:+.1f} ps"))
            count = drc_count(paths["drc"])
            results.append((f"flow_drc_{level}", count == 0, f"{count} router violations"))
            nets = unrouted_nets(paths["def"])
            if nets is None:
                results.append((f"flow_routed_{level}", False, "no NETS section in the DEF"))
            else:
                results.append((f"flow_routed_{level}", not nets, f"{len(nets)} unrouted nets {' '.join(nets[:5])}"))

        for key, good, text in results:
            if good:
                verdict = "PASS"
                passed += 1
            elif key in listed and not arguments.strict:
                verdict = "OPEN"
                passed += 1
            else:
                verdict = "FAIL"
                failed += 1
            print(f"{verdict:5s} {key:28s} {text}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
