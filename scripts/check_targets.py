#!/usr/bin/env python3
# ===================================================================
# check_targets.py  Project targets that sign-off does not measure
# ===================================================================

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# CHECK_DIR moves every result of the checks, and CHECK_SOURCE_ROOT names
# the tree whose RTL and benches the RTL checks read, for a patched copy
CHECKS = os.environ.get("CHECK_DIR", os.path.join(ROOT, "build/checks"))
SOURCE_ROOT = os.environ.get("CHECK_SOURCE_ROOT", ROOT)
OUT = os.path.join(CHECKS, "targets")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MACROS = ["fakeram_256x64", "fakeram_256x128"]


# ===================================================================
# Inputs
# ===================================================================

# Each input is an environment override, else the newest file that
# matches one of the patterns under build/, else an export of a saved stage.
# Flat timing takes the sign-off extraction of each level where a sign-off
# run has left one (coupling included, a file per corner), else the
# top's final report extraction, made the same way, else the flow's own
# SPEF, which serves both corners.
INPUTS = {
    "CORE_SYNTH":     ["build/sce_core/synth/sce_core.v"],
    "TOP_SYNTH":      ["build/rognac_sce/synth/rognac_sce.v"],
    "CORE_NETLIST":   ["build/sce_core/**/6_final.v"],
    "TOP_NETLIST":    ["build/rognac_sce/**/6_final.v"],
    "CORE_DEF":       ["build/sce_core/**/3_place.def"],
    "TOP_DEF":        ["build/rognac_sce/**/3_place.def"],
    "CORE_LEF":       ["build/sce_core/views/sce_core.lef", "build/sce_core/**/sce_core.lef"],
    "CORE_ORDER":     ["build/sce_core/scan_chains.tsv"],
    "TOP_ORDER":      ["build/rognac_sce/scan_chains.tsv"],
    "CORE_SPEF_SLOW": ["build/signoff/sce_core/parasitics/SS.spef", "build/sce_core/**/6_final.spef"],
    "CORE_SPEF_FAST": ["build/signoff/sce_core/parasitics/FF.spef", "build/sce_core/**/6_final.spef"],
    "TOP_SPEF_SLOW": ["build/signoff/rognac_sce/parasitics/SS.spef", "build/rognac_sce/stages/6_final.slow.spef",
                      "build/rognac_sce/**/6_final.spef"],
    "TOP_SPEF_FAST": ["build/signoff/rognac_sce/parasitics/FF.spef", "build/rognac_sce/stages/6_final.fast.spef",
                      "build/rognac_sce/**/6_final.spef"],
}


# Saved stages that the router can write out as DEF and netlist, latest first
STAGES = {
    "CORE_DEF":     ["build/sce_core/**/3_place.odb"],
    "TOP_DEF":      ["build/rognac_sce/**/3_place.odb"],
    "CORE_NETLIST": ["build/sce_core/**/%s.odb" % stage for stage in ("6_final", "5_route", "4_cts", "3_place")],
    "TOP_NETLIST":  ["build/rognac_sce/**/%s.odb" % stage for stage in ("6_final", "5_route", "4_cts", "3_place")],
}
EXPORT_LOCK = threading.Lock()


def newest(pattern):
    found = [path for path in glob.glob(os.path.join(ROOT, pattern), recursive=True) if os.path.isfile(path)]
    return max(found, key=os.path.getmtime) if found else None


def export(database, suffix):
    """DEF or netlist of a saved stage, written once under build/checks/export."""
    level = os.path.relpath(database, os.path.join(ROOT, "build")).split(os.sep)[0]
    stem = os.path.join(ROOT, "build/checks/export", level, os.path.basename(database)[:-4])
    target = stem + suffix
    with EXPORT_LOCK:
        if os.path.isfile(target) and os.path.getmtime(target) >= os.path.getmtime(database):
            return target
        os.makedirs(os.path.dirname(stem), exist_ok=True)
        with open(stem + ".tcl", "w") as handle:
            handle.write("read_db {%s}\nwrite_def {%s.def}\nwrite_verilog {%s.v}\n" % (database, stem, stem))
        subprocess.call([os.path.join(ROOT, "tools/run_router.sh"), stem + ".tcl", stem + ".log"])
    return target if os.path.isfile(target) else None


def find(key):
    override = os.environ.get("CHECK_" + key)
    if override:
        return override if os.path.isfile(override) else None
    for pattern in INPUTS[key]:
        path = newest(pattern)
        if path:
            return path
    for pattern in STAGES.get(key, []):
        database = newest(pattern)
        if database:
            return export(database, ".def" if key.endswith("DEF") else ".v")
    return None


class Missing(Exception):
    pass


def need(*keys):
    paths = []
    for key in keys:
        path = find(key)
        if path is None:
            sources = INPUTS[key] + STAGES.get(key, [])
            raise Missing("no %s (%s, or CHECK_%s)" % (key.lower(), " or ".join(sources), key))
        paths.append(path)
    return paths


def settings_files(level):
    override = os.environ.get("CHECK_%s_SETTINGS" % ("CORE" if level == "sce_core" else "TOP"))
    if override:
        return override.split()
    files = [os.path.join(ROOT, "flow", level, "config.mk")]
    files += sorted(glob.glob(os.path.join(ROOT, "flow", level, "*.tcl")))
    return [path for path in files if os.path.isfile(path)]


# ===================================================================
# Targets
# ===================================================================

def python(script, *arguments):
    return [sys.executable, os.path.join(ROOT, "scripts", script)] + list(arguments)


def scan_core():
    netlist, = need("CORE_NETLIST")
    order = find("CORE_ORDER")
    command = python("scan_shift_sim.py", "--top", "sce_core", "--netlist", netlist, "--chains", "8",
                     "--out", os.path.join(CHECKS, "scan_sce_core"))
    return command + (["--order", order] if order else []), {}, r"^SCAN (PASS|FAIL) sce_core"


def scan_top():
    top, core = need("TOP_NETLIST", "CORE_NETLIST")
    order = find("TOP_ORDER")
    command = python("scan_shift_sim.py", "--top", "rognac_sce", "--netlist", top, core, "--chains", "52",
                     "--own-chains", "4", "--out", os.path.join(CHECKS, "scan_rognac_sce"))
    return command + (["--order", order] if order else []), {}, r"^SCAN (PASS|FAIL) rognac_sce"


def reset_rtl():
    return ([os.path.join(ROOT, "scripts/reset_xcheck.sh"), "rtl"], {"CHECK_DIR": CHECKS, "CHECK_SOURCE_ROOT": SOURCE_ROOT},
            r"^XCHECK (PASS|FAIL) rtl")


def latency():
    return ([os.path.join(ROOT, "scripts/latency_check.sh")], {"CHECK_DIR": CHECKS, "CHECK_SOURCE_ROOT": SOURCE_ROOT},
            r"^LATENCY (PASS|FAIL)")


def reset_netlist(top_key, core_key, name):
    def target():
        top, core = need(top_key, core_key)
        return ([os.path.join(ROOT, "scripts/reset_xcheck.sh"), "netlist", top, core],
                {"RESET_XCHECK_NAME": name, "CHECK_DIR": CHECKS}, r"^XCHECK (PASS|FAIL) netlist")
    return target


def floorplan(level, def_key, extra_lef=()):
    def target():
        placed, = need(def_key)
        lefs = [path for key in extra_lef for path in need(key)]
        settings = settings_files(level)
        if not settings:
            raise Missing("no flow settings under flow/%s" % level)
        command = python("check_floorplan.py", "--level", level, "--def", placed, "--settings", *settings)
        if lefs:
            command += ["--lef"] + lefs
        return command, {}, r"^FLOORPLAN (PASS|FAIL)"
    return target


def current_spef(spef, netlist, key):
    if os.path.getmtime(spef) >= os.path.getmtime(netlist) or os.environ.get("CHECK_" + key):
        return spef
    for pattern in INPUTS[key][1:]:
        path = newest(pattern)
        if path:
            return path
    raise Missing("no %s newer than %s" % (key.lower(), netlist))


# The port budgets of the top count from a register of the top. Over the
# flat netlist the helper would take the register nearest the mean of
# every register, which may stand inside a core, whose clock path shares
# less with the port registers'. Flat timing therefore takes the
# registers that the top's final report, timed as sign-off times it,
# took at each corner.
def references():
    found = {}
    figures = os.environ.get("CHECK_TOP_FIGURES", os.path.join(ROOT, "build/rognac_sce/stages/6_final.%s.figures"))
    for corner in ("slow", "fast"):
        path = figures % corner
        if not os.path.isfile(path):
            raise Missing("no %s" % os.path.relpath(path, ROOT))
        with open(path) as handle:
            pairs = re.findall(r"^reference: (\S+) (\S+)$", handle.read(), re.M)
        if sorted(clock for clock, pin in pairs) != ["clk", "clk_axi"]:
            raise Missing("no reference of clk and clk_axi in %s" % os.path.relpath(path, ROOT))
        found["PORT_REFERENCE_" + corner.upper()] = " ".join("%s {%s}" % pair for pair in pairs)
    return found


def flat(mode, corner):
    def target():
        key = corner.upper()
        top, core, top_spef, core_spef = need("TOP_NETLIST", "CORE_NETLIST", "TOP_SPEF_" + key, "CORE_SPEF_" + key)
        # A sign-off extraction older than the routed netlist belongs to an
        # earlier layout, so the flow's own SPEF is taken instead
        top_spef = current_spef(top_spef, top, "TOP_SPEF_" + key)
        core_spef = current_spef(core_spef, core, "CORE_SPEF_" + key)
        sdc = [os.path.join(ROOT, "constraints/rognac_sce_%s.sdc" % mode)]
        environment = dict(references())
        environment.update({
            "FLAT_CORNER": corner,
            "FLAT_TOP_NETLIST": top,
            "FLAT_BLOCK_NETLIST": core,
            "FLAT_TOP_SPEF_" + key: top_spef,
            "FLAT_BLOCK_SPEF_" + key: core_spef,
            "FLAT_SDC": " ".join(sdc),
            "FLAT_REPORT": os.path.join(CHECKS, "flat_timing_%s_%s.txt" % (mode, corner)),
        })
        log = os.path.join(CHECKS, "flat_timing_%s_%s.log" % (mode, corner))
        command = [os.path.join(ROOT, "tools/run_router.sh"), os.path.join(ROOT, "scripts/flat_timing.tcl"), log]
        return command, environment, r"^FLAT (PASS|FAIL) %s" % corner, log
    return target


def cells(level, key):
    def target():
        design, = need(key)
        command = python("check_cells.py", design)
        for macro in MACROS + (["sce_core"] if level == "rognac_sce" else []):
            command += ["--macro", macro]
        return command, {}, r"^(PASS|FAIL)"
    return target


TARGETS = [
    ("scan_shift_sce_core",    scan_core),
    ("scan_shift_rognac_sce",  scan_top),
    ("latency",                latency),
    ("reset_xcheck_rtl",       reset_rtl),
    ("reset_xcheck_synth",     reset_netlist("TOP_SYNTH", "CORE_SYNTH", "synth")),
    ("reset_xcheck_layout",    reset_netlist("TOP_NETLIST", "CORE_NETLIST", "layout")),
    ("floorplan_sce_core",     floorplan("sce_core", "CORE_DEF")),
    ("floorplan_rognac_sce",   floorplan("rognac_sce", "TOP_DEF", ("CORE_LEF",))),
    ("flat_func_slow",         flat("func", "slow")),
    ("flat_func_fast",         flat("func", "fast")),
    ("flat_shift_slow",        flat("shift", "slow")),
    ("flat_shift_fast",        flat("shift", "fast")),
    ("cells_sce_core",         cells("sce_core", "CORE_NETLIST")),
    ("cells_rognac_sce",       cells("rognac_sce", "TOP_NETLIST")),
]


# ===================================================================
# Running
# ===================================================================

def summary(name, text):
    """The line that best states the figure of a target."""
    patterns = {
        "scan": r"^SCAN (PASS|FAIL) \w+:.*",
        "reset": r"^XCHECK (FAIL \d+ of|PASS \d+).*",
        "floorplan": r"^FAIL .*|^FLOORPLAN .*",
        "flat": r"^FLAT \w+ +(setup|hold) +(worst|across blocks|within blocks) .*",
        "cells": r"^slvt cells .*|^not approved .*",
        "latency": r"^LATENCY .*",
    }
    pattern = patterns[name.split("_")[0]]
    found = [match.group(0) for match in re.finditer(pattern, text, re.M)]
    return "; ".join(" ".join(line.split()) for line in found[:6])


def run(name, builder):
    log = os.path.join(OUT, name + ".log")
    try:
        built = builder()
    except Missing as error:
        return name, False, "not run: %s" % error
    command, environment, verdict = built[:3]
    tool_log = built[3] if len(built) > 3 else None
    with open(log, "w") as handle:
        handle.write("command: %s\n" % " ".join(os.path.relpath(word, ROOT) if word.startswith(ROOT) else word
                                               for word in command))
        handle.flush()
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                 env=dict(os.environ, **environment))
    with open(log) as handle:
        text = handle.read()
    if tool_log and os.path.isfile(tool_log):
        with open(tool_log) as handle:
            text += handle.read()
    match = re.search(verdict, text, re.M)
    passed = status == 0 and match is not None and match.group(1) == "PASS"
    detail = summary(name, text) or "no verdict, exit %d, see %s" % (status, os.path.relpath(log, ROOT))
    return name, passed, detail


def main():
    parser = argparse.ArgumentParser(description="Run the project's own checks and print one line a target.")
    parser.add_argument("--only", help="comma-separated target names")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--list", action="store_true")
    options = parser.parse_args()

    chosen = TARGETS
    if options.only:
        wanted = options.only.split(",")
        unknown = [name for name in wanted if name not in dict(TARGETS)]
        if unknown:
            parser.error("unknown targets: " + ", ".join(unknown))
        chosen = [(name, builder) for name, builder in TARGETS if name in wanted]
    if options.list:
        for name, builder in chosen:
            print(name)
        return 0

    os.makedirs(OUT, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda item: run(*item), chosen))

    passed = sum(1 for name, ok, detail in results if ok)
    for name, ok, detail in results:
        print("%s %-22s %s" % ("PASS" if ok else "FAIL", name, detail))
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
