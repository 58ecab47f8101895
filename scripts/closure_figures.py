#!/usr/bin/env python3
# ===================================================================
# closure_figures.py  Clock, slack, cell and power figures of a build
# ===================================================================

import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms/asap7")
LIB_DIR = os.path.join(PLATFORM, "lib/NLDM")
THREADS = 4

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
KINDS = ("noc_inputs", "band_to_core", "core_to_band", "axi", "scan")
SRAMS = ("fakeram_256x64", "fakeram_256x128")
LEVELS = ("sce_core", "rognac_sce")
CORES = 6

STA = ["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit"]
OPENROAD = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit"]
ROUTER = os.path.join(ROOT, "tools/run_router.sh")


# ===================================================================
# Inputs
# ===================================================================

def build_files(build):
    top = os.path.join(build, "rognac_sce")
    core = os.path.join(build, "sce_core")
    top_result = os.path.join(top, "orfs/results/asap7/rognac_sce/base")
    core_result = os.path.join(core, "orfs/results/asap7/sce_core/base")
    files = {
        "top_def":      os.path.join(top, "stages/6_final.def"),
        "top_netlist":  os.path.join(top_result, "6_final.v"),
        "top_synth":    os.path.join(top, "synth/rognac_sce.v"),
        "top_core_lef": os.path.join(top, "views/sce_core.lef"),
        "core_def":     os.path.join(core_result, "6_final.def"),
        "core_netlist": os.path.join(core, "views/sce_core.v"),
        "core_spef":    os.path.join(core, "views/sce_core.spef"),
        "core_synth":   os.path.join(core, "synth/sce_core.v"),
    }
    for corner in CORNERS:
        files["top_spef_" + corner] = os.path.join(top, "stages/6_final.%s.spef" % corner)
        files["top_figures_" + corner] = os.path.join(top, "stages/6_final.%s.figures" % corner)
        files["core_lib_" + corner] = os.path.join(core, "views/sce_core_%s.lib" % corner)
    return files


def cell_libraries(corner):
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            matches = sorted(path for path in glob.glob(os.path.join(
                LIB_DIR, "asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (group, vt, CORNERS[corner])))
                if not path.endswith("250407.lib.gz"))
            if matches:
                found.append(matches[0])
    return found


# The kit's clock gates carry a falling-edge arc whose condition holds
# whenever SE is tied high. The timer then disables the default arc, so a
# gate held open in shift passes no rising edge and its registers lose
# their clock, which also moves the port budget reference. The top's
# sessions therefore read copies without that condition, as sign-off does.
GATE_CONDITION = re.compile(r'(timing_type\s*:\s*combinational_fall\s*;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')


def mended(libraries, folder):
    found = []
    for path in libraries:
        if "_SEQ_" not in os.path.basename(path):
            found.append(path)
            continue
        copy = os.path.join(folder, os.path.basename(path))
        if not os.path.isfile(copy):
            os.makedirs(folder, exist_ok=True)
            with open(path) as handle:
                text, count = GATE_CONDITION.subn(r"\1", handle.read())
            if not count:
                found.append(path)
                continue
            with open(copy + ".part", "w") as handle:
                handle.write(text)
            os.replace(copy + ".part", copy)
        found.append(copy)
    return found


def sram_libraries():
    return [os.path.join(LIB_DIR, name + ".lib") for name in SRAMS]


def port_references(files):
    """The registers that the top's final report took at each corner, as check_targets.py passes them."""
    found = {}
    for corner in CORNERS:
        with open(files["top_figures_" + corner]) as handle:
            pairs = re.findall(r"^reference: (\S+) (\S+)$", handle.read(), re.M)
        found["PORT_REFERENCE_" + corner.upper()] = " ".join("%s {%s}" % pair for pair in pairs)
    return found


# ===================================================================
# Sessions
# ===================================================================

class Session:
    def __init__(self, name, command, environment, inputs, done, report=None, tool_log=None):
        self.name = name
        self.command = command
        self.environment = environment
        self.inputs = inputs
        self.done = done
        self.report = report
        self.tool_log = tool_log
        self.log = None
        self.seconds = None
        self.status = "not run"

    def output(self):
        text = ""
        for path in (self.log, self.report):
            if path and os.path.isfile(path):
                with open(path, errors="replace") as handle:
                    text += handle.read()
        return text

    def finished(self):
        return re.search(self.done, self.output(), re.M) is not None


def sessions(files, out):
    scripts = os.path.join(ROOT, "scripts")
    top_lefs = [os.path.join(PLATFORM, "lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    found = []

    for corner, label in CORNERS.items():
        found.append(Session(
            "insertion_" + label, STA + [os.path.join(scripts, "clock_insertion.tcl")],
            {"CORNER": label, "LIB_FILES": " ".join(cell_libraries(corner) + sram_libraries()),
             "TOP_NETLIST": files["top_netlist"], "CORE_NETLIST": files["core_netlist"],
             "TOP_SPEF": files["top_spef_" + corner], "CORE_SPEF": files["core_spef"],
             "SDC": "constraints/rognac_sce_func.sdc"},
            ["top_netlist", "core_netlist", "top_spef_" + corner, "core_spef"], r"^INSERTION "))

        found.append(Session(
            "core_" + label, STA + [os.path.join(scripts, "core_insertion.tcl")],
            {"CORNER": label, "LIB_FILES": " ".join(cell_libraries(corner) + sram_libraries()),
             "CORE_NETLIST": files["core_netlist"], "CORE_SPEF": files["core_spef"]},
            ["core_netlist", "core_spef"], r"^CORE_INSERTION "))

        for mode in MODES:
            found.append(Session(
                "top_%s_%s" % (mode, label), OPENROAD + [os.path.join(scripts, "closure_timing.tcl")],
                {"MODE": mode, "CORNER": label, "TECH_LEF": os.path.join(PLATFORM, "lef/asap7_tech_1x_201209.lef"),
                 "SC_LEFS": " ".join(top_lefs), "CORE_LEF": files["top_core_lef"],
                 "LIB_FILES": " ".join(mended(cell_libraries(corner), os.path.join(out, "liberty"))
                                       + [files["core_lib_" + corner]]),
                 "STAGE_DEF": files["top_def"], "STAGE_SPEF": files["top_spef_" + corner]},
                ["top_def", "top_core_lef", "top_spef_" + corner, "core_lib_" + corner], r"^DONE "))

            # Flat timing as scripts/check_targets.py runs it
            report = os.path.join(out, "flat_%s_%s.txt" % (mode, label))
            log = os.path.join(out, "logs", "flat_%s_%s.router.log" % (mode, label))
            found.append(Session(
                "flat_%s_%s" % (mode, label), [ROUTER, os.path.join(scripts, "flat_timing.tcl"), log],
                {"FLAT_CORNER": corner, "FLAT_TOP_NETLIST": files["top_netlist"],
                 "FLAT_BLOCK_NETLIST": files["core_netlist"],
                 "FLAT_TOP_SPEF_" + corner.upper(): files["top_spef_" + corner],
                 "FLAT_BLOCK_SPEF_" + corner.upper(): files["core_spef"],
                 "FLAT_SDC": os.path.join(ROOT, "constraints/rognac_sce_%s.sdc" % mode),
                 "FLAT_REPORT": report},
                ["top_netlist", "core_netlist", "top_spef_" + corner, "core_spef",
                 "top_figures_slow", "top_figures_fast"], r"^FLAT (PASS|FAIL) ", report, log))
    return found


def run(session, files, out, reuse):
    session.log = os.path.join(out, "logs", session.name + ".log")
    missing = [files[key] for key in session.inputs if not os.path.isfile(files[key])]
    if missing:
        session.status = "not run: missing " + ", ".join(shown(path) for path in missing)
        return session
    if reuse and session.finished():
        session.status = "reused" + earlier(session)
        return session
    environment = dict(os.environ, **session.environment)
    if session.tool_log:
        environment.update(port_references(files))
    started = time.time()
    with open(session.log, "w") as handle:
        code = subprocess.call(session.command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=environment)
    session.seconds = time.time() - started
    if session.tool_log and os.path.isfile(session.tool_log):
        with open(session.tool_log, errors="replace") as source, open(session.log, "a") as handle:
            handle.write(source.read())
    session.status = "ran, exit %d, %.0f s" % (code, session.seconds)
    with open(session.log + ".status", "w") as handle:
        handle.write(session.status + "\n")
    return session


def earlier(session):
    path = session.log + ".status"
    if not os.path.isfile(path):
        return ""
    with open(path) as handle:
        return " (%s)" % handle.read().strip()


# ===================================================================
# Figures
# ===================================================================

class Figures:
    def __init__(self):
        self.rows = []
        self.values = {}

    def add(self, key, value, note=""):
        self.rows.append((key, value, note))
        self.values[key] = value

    def missing(self, key, reason):
        self.add(key, None, "not measured: " + reason)

    def get(self, key):
        return self.values.get(key)


def shown(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def reason(session):
    if session.status.startswith("not run"):
        return session.status
    return "%s gave no figure (%s, %s)" % (session.name, session.status, shown(session.log))


def clock_figures(figures, by_name, files):
    for label in CORNERS.values():
        session = by_name["insertion_" + label]
        lines = re.findall(r"^INSERTION\s+\S+\s+(\S+)\s+(\S+)\s+registers\s+(\d+)\s+min\s+(\S+)\s+mean\s+(\S+)\s+max\s+(\S+)",
                           session.output(), re.M)
        if not lines:
            figures.missing("insertion.%s" % label, reason(session))
        for clock, level, count, low, mean, high in lines:
            key = "insertion.%s.%s.%s" % (label, clock, level)
            figures.add(key + ".registers", int(count))
            for name, value in (("min", low), ("mean", mean), ("max", high)):
                figures.add("%s.%s_ps" % (key, name), float(value))

    for label in CORNERS.values():
        session = by_name["core_" + label]
        lines = re.findall(r"^CORE_INSERTION\s+\S+\s+(\S+)\s+registers\s+(\d+)\s+min\s+(\S+)\s+mean\s+(\S+)\s+max\s+(\S+)",
                           session.output(), re.M)
        if not lines:
            figures.missing("core_own.%s" % label, reason(session))
        for clock, count, low, mean, high in lines:
            key = "core_own.%s.%s" % (label, clock)
            figures.add(key + ".registers", int(count))
            for name, value in (("min", low), ("mean", mean), ("max", high)):
                figures.add("%s.%s_ps" % (key, name), float(value))

    # The top's tree at the cores' clock pins, then the core model's tree
    # delay, read at the slew there
    for corner, label in CORNERS.items():
        pins = re.findall(r"^CORE_CLOCK func \S+ gen_core\[(\d+)\]\S* slew (\S+) arrival (\S+)",
                          by_name["top_func_" + label].output(), re.M)
        for index, slew, arrival in pins:
            figures.add("core_pin.%s.core%s.late_arrival_ps" % (label, index), round(float(arrival), 1))
            figures.add("core_pin.%s.core%s.slew_ps" % (label, index), round(float(slew), 1))
        slews = [float(slew) for index, slew, arrival in pins]
        path = files["core_lib_" + corner]
        if not slews or not os.path.isfile(path):
            figures.missing("core_model.%s" % label, "no clock slew at the cores or no " + shown(path))
            continue
        slew = max(slews)
        figures.add("core_model.%s.clk_slew_ps" % label, round(slew, 1), "worst of the %d cores" % len(slews))
        tables = clock_tree_tables(path)
        for kind in ("min", "max"):
            if kind not in tables:
                figures.missing("core_model.%s.%s_clock_tree_path_ps" % (label, kind),
                                "no %s_clock_tree_path in %s" % (kind, shown(path)))
                continue
            index, values = tables[kind]
            figures.add("core_model.%s.%s_clock_tree_path_ps" % (label, kind), round(interpolate(index, values, slew), 1),
                        "rise, at the slew above")


def clock_tree_tables(path):
    with open(path) as handle:
        text = handle.read()
    templates = dict(re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]+)"\)', text, re.S))
    tables = {}
    for kind, template, values in re.findall(
            r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)", text):
        index = [float(value) for value in templates[template].split(",")]
        tables[kind] = (index, [float(value) for value in values.split(",")])
    return tables


def interpolate(index, values, at):
    if at <= index[0]:
        return values[0]
    for left, right, low, high in zip(index, index[1:], values, values[1:]):
        if at <= right:
            return low + (high - low) * (at - left) / (right - left)
    return values[-1]


def timing_figures(figures, by_name):
    for label in CORNERS.values():
        for mode in MODES:
            session = by_name["top_%s_%s" % (mode, label)]
            text = session.output()
            if not re.search(r"^DONE ", text, re.M):
                figures.missing("top.%s.%s" % (mode, label), reason(session))
                continue
            for clock, pin in re.findall(r"^REFERENCE \S+ \S+ (\S+) (\S+)$", text, re.M):
                figures.add("top.%s.%s.reference.%s" % (mode, label, clock), pin)
            for check, slack, tns in re.findall(r"^WNS \S+ \S+ (\S+) (\S+) (\S+)$", text, re.M):
                figures.add("top.%s.%s.%s_wns_ps" % (mode, label, check), float(slack))
                figures.add("top.%s.%s.%s_tns_ps" % (mode, label, check), float(tns))
            for check in ("setup", "hold"):
                for kind in KINDS:
                    key = "path.%s.%s.%s.%s" % (mode, label, check, kind)
                    paths = re.findall(r"^PATH \S+ \S+ %s %s (\d+) (\S+) (\S+) (\S+)$" % (check, kind), text, re.M)
                    if not paths:
                        figures.add(key, None, "no path")
                    for rank, slack, start, end in paths:
                        figures.add("%s.%s" % (key, rank), float(slack), "%s -> %s" % (start, end))

    for label in CORNERS.values():
        for mode in MODES:
            session = by_name["flat_%s_%s" % (mode, label)]
            text = ""
            if os.path.isfile(session.report):
                with open(session.report) as handle:
                    text = handle.read()
            verdict = re.search(r"^FLAT (PASS|FAIL) ", text, re.M)
            if not verdict:
                figures.missing("flat.%s.%s" % (mode, label), reason(session))
                continue
            key = "flat.%s.%s" % (mode, label)
            for check, slack, tns in re.findall(r"^FLAT \S+ (setup|hold) +worst +(\S+) ps +total +(\S+) ps", text, re.M):
                figures.add("%s.%s_wns_ps" % (key, check), float(slack))
                figures.add("%s.%s_tns_ps" % (key, check), float(tns))
            for check, slack, start, end in re.findall(
                    r"^FLAT \S+ (setup|hold) +across blocks +(\S+) ps +from (\S+) to (\S+)", text, re.M):
                figures.add("%s.%s_across_ps" % (key, check), float(slack), "%s -> %s" % (start, end))
            for check, slack, start, end in re.findall(
                    r"^FLAT \S+ (setup|hold) +within blocks +(\S+) ps +from (\S+) to (\S+)", text, re.M):
                figures.add("%s.%s_within_ps" % (key, check), float(slack), "%s -> %s" % (start, end))
            if mode == "func":
                for clock, group, count, low, mean, high in re.findall(
                        r"^FLAT \S+ clock (\S+) +(\S+) +registers +(\d+) +min +(\S+) +mean +(\S+) +max +(\S+) ps", text, re.M):
                    clock_key = "%s.clock.%s.%s" % (key, clock, group)
                    figures.add(clock_key + ".registers", int(count))
                    for name, value in (("min", low), ("mean", mean), ("max", high)):
                        figures.add("%s.%s_ps" % (clock_key, name), float(value))
            figures.add("%s.verdict" % key, verdict.group(1))


# ===================================================================
# Cells
# ===================================================================

PHYSICAL = (("taps", r"^TAPCELL"), ("fillers", r"^FILLER"), ("decaps", r"^DECAP"))

# Instance name prefixes of the flow's own steps, in the order tried
ADDED = (
    ("scan", r"scan"),
    ("hold_buffers", r"^(hold|eco_hold_)\d"),
    ("repeaters", r"^(rebuffer|load_slew|max_length|max_cap|split|wire)\d"),
    ("clock_tree", r"^(clkbuf|clkload|sram_clkbuf|cts_|delaybuf)"),
    ("port_buffers", r"^(input|output)\d"),
)
ADDED_KINDS = ["hold_buffers", "repeaters", "clock_tree", "scan", "tie", "port_buffers", "other_repair"]


def def_instances(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    return [(name.replace("\\", ""), master)
            for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)] if section else []


def netlist_instances(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|\w+)", text))
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    found = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", statement, re.S)
        if match and match.group(1) not in keywords and match.group(1) not in modules:
            found.append((match.group(2).replace("\\", ""), match.group(1)))
    return found


def kind_of(name, master):
    if re.match(r"^TIE(HI|LO)", master):
        return "tie"
    for kind, pattern in ADDED:
        if re.search(pattern, name):
            return kind
    return "other_repair"


def cell_figures(figures, files):
    counts = {}
    for level, def_key, synth_key, macros in (("sce_core", "core_def", "core_synth", SRAMS),
                                              ("rognac_sce", "top_def", "top_synth", ("sce_core",))):
        missing = [files[key] for key in (def_key, synth_key) if not os.path.isfile(files[key])]
        if missing:
            figures.missing("cells.%s" % level, "no " + ", ".join(shown(path) for path in missing))
            continue
        placed = def_instances(files[def_key])
        synthesized = netlist_instances(files[synth_key])
        synthesized_names = {name for name, master in synthesized}
        placed_names = {name for name, master in placed}

        physical = Counter()
        added = Counter()
        standard = Counter()
        for name, master in placed:
            kind = next((kind for kind, pattern in PHYSICAL if re.match(pattern, master)), None)
            if kind:
                physical[kind] += 1
            elif master in macros:
                continue
            else:
                standard["all"] += 1
                if master.endswith("_SL"):
                    standard["slvt"] += 1
                if name not in synthesized_names:
                    added[kind_of(name, master)] += 1

        key = "cells.%s" % level
        synthesized_cells = sum(1 for name, master in synthesized if master not in macros)
        figures.add(key + ".synthesized", synthesized_cells, "instances of the synthesized netlist, macros aside")
        figures.add(key + ".removed", sum(1 for name, master in synthesized
                                          if master not in macros and name not in placed_names),
                    "synthesized cells absent from the final DEF")
        for kind in ADDED_KINDS:
            figures.add("%s.added.%s" % (key, kind), added[kind])
        figures.add(key + ".added.all", sum(added.values()))
        figures.add(key + ".placed", standard["all"], "standard cells of the final DEF, taps, fillers and decaps aside")
        for kind, pattern in PHYSICAL:
            figures.add("%s.%s" % (key, kind), physical[kind])
        figures.add(key + ".slvt_pct", round(100.0 * standard["slvt"] / standard["all"], 1) if standard["all"] else None,
                    "share of placed standard cells")
        counts[level] = standard["all"]

    if len(counts) == 2:
        figures.add("cells.cluster.placed", CORES * counts["sce_core"] + counts["rognac_sce"],
                    "%d cores and the top" % CORES)


# ===================================================================
# Power
# ===================================================================

def power_figures(figures, build, power_dirs):
    logic = {}
    for level in LEVELS:
        # The top's power check reads the core's report under its default
        # folder, so the core may have been run there
        folders = [power_dirs[level]] if level in power_dirs else \
            [os.path.join(build, "signoff", name) for name in ("power-" + level, level)]
        folder = next((folder for folder in folders if os.path.isfile(os.path.join(folder, "report.json"))), folders[0])
        path = os.path.join(folder, "report.json")
        key = "power.%s" % level
        if not os.path.isfile(path):
            figures.missing(key, "no " + " or ".join(shown(os.path.join(folder, "report.json")) for folder in folders))
            continue
        with open(path) as handle:
            report = json.load(handle)
        values = report.get("figures", {})
        found = {name: (entry.get("value") if isinstance(entry, dict) else entry) for name, entry in values.items()}
        total, macro = found.get("power_mw"), found.get("macro_power_mw")
        if total is None or macro is None:
            figures.missing(key, "no power_mw or macro_power_mw in %s (verdict %s)" % (shown(path), report.get("verdict")))
            continue
        figures.add(key + ".total_mw", round(total, 2), "sign-off power check, " + shown(folder))
        # Sign-off counts each core at its own run's power where it takes
        # that run, and otherwise at the core Liberty's, which has none
        if level == "sce_core":
            note = "SRAM estimate"
        elif macro > 0:
            note = "the %d sce_core instances" % CORES
        else:
            note = "the %d sce_core instances, counted without power" % CORES
        figures.add(key + ".macros_mw", round(macro, 2), note)
        figures.add(key + ".logic_mw", round(total - macro, 2))

        # The macros' own Liberty power, the rest of their figure being
        # what power.macro_mw or the core's own run adds to each copy
        table = os.path.join(folder, "power", "instances.tsv")
        if os.path.isfile(table):
            names = SRAMS if level == "sce_core" else ("sce_core",)
            with open(table) as handle:
                rows = [line.rstrip("\n").split("\t") for line in handle][1:]
            liberty = 1e3 * sum(float(row[5]) for row in rows if len(row) > 5 and row[1] in names)
            figures.add(key + ".macros_liberty_mw", round(liberty, 2), "from " + shown(table))
            figures.add(key + ".macros_added_mw", round(macro - liberty, 2))
        for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "workload_ns"):
            if found.get(name) is not None:
                figures.add("%s.%s" % (key, name.replace("_power_mw", "_mw")), round(found[name], 2))
        drops = sorted(name for name in found if name.startswith("ir_drop"))
        for name in drops:
            figures.add("%s.%s" % (key, name), found[name])
        if not drops:
            figures.missing(key + ".ir_drop_pct", "the sign-off ir check was not run into " + shown(folder))
        logic[level] = total - macro

    if len(logic) == 2:
        figures.add("power.cluster.logic_mw", round(CORES * logic["sce_core"] + logic["rognac_sce"], 2),
                    "%d cores and the top, SRAMs aside" % CORES)


# ===================================================================
# Output
# ===================================================================

def write_figures(figures, path, header):
    width = max(len(key) for key, value, note in figures.rows) + 2
    with open(path, "w") as handle:
        for line in header:
            handle.write("# %s\n" % line)
        for key, value, note in figures.rows:
            text = "n/a" if value is None else ("%.3f" % value if isinstance(value, float) else str(value))
            handle.write(("%-*s %-10s %s" % (width, key, text, note)).rstrip() + "\n")


def rst_table(figures, path, label):
    def value(key, form="%.1f"):
        found = figures.get(key)
        if found is None:
            return "n/a"
        return form % found if isinstance(found, (int, float)) else str(found)

    def spread(key):
        return "%s / %s / %s" % (value(key + ".min_ps"), value(key + ".mean_ps"), value(key + ".max_ps"))

    rows = []
    for corner in CORNERS.values():
        rows.append(("Insertion, cores, %s (ps)" % corner, spread("insertion.%s.clk.cores" % corner)))
        rows.append(("Insertion, top, %s (ps)" % corner, spread("insertion.%s.clk.top" % corner)))
        rows.append(("Core's own insertion, %s (ps)" % corner, spread("core_own.%s.clk" % corner)))
    for corner in CORNERS.values():
        rows.append(("Core model tree path, min / max, %s (ps)" % corner, "%s / %s" % (
            value("core_model.%s.min_clock_tree_path_ps" % corner), value("core_model.%s.max_clock_tree_path_ps" % corner))))
    for mode in MODES:
        rows.append(("Top setup WNS, %s, SS (ps)" % mode, value("top.%s.SS.setup_wns_ps" % mode, "%+.2f")))
        rows.append(("Top hold WNS, %s, FF (ps)" % mode, value("top.%s.FF.hold_wns_ps" % mode, "%+.2f")))
    setups = [figures.get("flat.%s.SS.setup_wns_ps" % mode) for mode in MODES]
    holds = [figures.get("flat.%s.%s.hold_wns_ps" % (mode, corner)) for mode in MODES for corner in CORNERS.values()]
    rows.append(("Flat setup, worst of func and shift, SS (ps)",
                 "%+.1f" % min(setups) if None not in setups else "n/a"))
    rows.append(("Flat hold, worst of both modes and corners (ps)",
                 "%+.1f" % min(holds) if None not in holds else "n/a"))
    within_setups = [figures.get("flat.%s.SS.setup_within_ps" % mode) for mode in MODES]
    within_holds = [figures.get("flat.%s.%s.hold_within_ps" % (mode, corner)) for mode in MODES for corner in CORNERS.values()]
    rows.append(("Flat setup within the cores, worst, SS (ps)",
                 "%+.1f" % min(within_setups) if None not in within_setups else "n/a"))
    rows.append(("Flat hold within the cores, worst (ps)",
                 "%+.1f" % min(within_holds) if None not in within_holds else "n/a"))
    for level in LEVELS:
        rows.append(("Cells added after synthesis, %s" % level, value("cells.%s.added.all" % level, "%d")))
        rows.append(("Hold buffers, %s" % level, value("cells.%s.added.hold_buffers" % level, "%d")))
        rows.append(("Placed standard cells, %s" % level, value("cells.%s.placed" % level, "%d")))
    rows.append(("Placed standard cells, cluster", value("cells.cluster.placed", "%d")))
    for level in LEVELS:
        rows.append(("SLVT share, %s (%%)" % level, value("cells.%s.slvt_pct" % level)))
        rows.append(("Logic power, %s (mW)" % level, value("power.%s.logic_mw" % level)))
    rows.append(("Logic power, cluster (mW)", value("power.cluster.logic_mw")))

    width = max(len(row[0]) for row in rows)
    column = max(max(len(row[1]) for row in rows), len(label))
    rule = "%s  %s" % ("=" * width, "=" * column)
    lines = [rule, "%-*s  %s" % (width, "Figure", label), rule]
    lines += ["%-*s  %s" % (width, name, text) for name, text in rows]
    lines.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ===================================================================
# Main
# ===================================================================

def main():
    parser = argparse.ArgumentParser(description="Closure figures of a finished build, for comparison between runs.")
    parser.add_argument("build", help="build folder, such as build")
    parser.add_argument("--out", help="output folder (default BUILD/figures)")
    parser.add_argument("--label", default="this build", help="column heading of the rst table")
    parser.add_argument("--jobs", type=int, default=2, help="tool sessions at a time, %d threads each" % THREADS)
    parser.add_argument("--only", help="sessions by name prefix, commas between them")
    parser.add_argument("--reuse", action="store_true", help="keep sessions whose log is complete")
    parser.add_argument("--power", action="append", default=[], metavar="LEVEL=DIR",
                        help="sign-off power folder of a level (default BUILD/signoff/power-LEVEL, else LEVEL)")
    options = parser.parse_args()

    build = os.path.abspath(options.build)
    out = os.path.abspath(options.out or os.path.join(build, "figures"))
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    files = build_files(build)
    power_dirs = dict(entry.split("=", 1) for entry in options.power)

    chosen = sessions(files, out)
    prefixes = options.only.split(",") if options.only else None
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        jobs = [pool.submit(run, session, files, out, options.reuse) for session in chosen
                if prefixes is None or any(session.name.startswith(prefix) for prefix in prefixes)]
        for job in concurrent.futures.as_completed(jobs):
            session = job.result()
            print("%-18s %s" % (session.name, session.status), flush=True)
    # Sessions left out by --only keep the figures of an earlier run
    for session in chosen:
        if session.log is None:
            session.log = os.path.join(out, "logs", session.name + ".log")
            session.status = "kept from an earlier run" + earlier(session) if session.finished() else "not run"
    by_name = {session.name: session for session in chosen}

    figures = Figures()
    clock_figures(figures, by_name, files)
    timing_figures(figures, by_name)
    cell_figures(figures, files)
    power_figures(figures, build, power_dirs)

    header = ["Closure figures of %s (%s)" % (build, options.label), "Times in ps, power in mW"]
    header += ["session %-18s %s" % (session.name, session.status) for session in chosen]
    write_figures(figures, os.path.join(out, "closure_figures.txt"), header)
    rst_table(figures, os.path.join(out, "closure_figures.rst"), options.label)
    print("wrote %s and %s" % (os.path.join(out, "closure_figures.txt"), os.path.join(out, "closure_figures.rst")))
    for key, value, note in figures.rows:
        if note.startswith("not measured"):
            print("%s %s" % (key, note))
    failed = [session.name for session in chosen if re.match(r"ran, exit [1-9]|not run: missing", session.status)]
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
