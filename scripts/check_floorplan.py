#!/usr/bin/env python3
# ===================================================================
# check_floorplan.py  Floorplan, pin and scan targets of a placed level
# ===================================================================

import argparse
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms/asap7/lef")

# ===================================================================
# Targets
# ===================================================================

UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 2.0
CHANNEL_MAX_UM = 12.0
END_HALO_MAX_UM = 2.0
EDGE_COLUMN_GAP_UM = 5.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

LEVELS = {
    "sce_core": {
        "chains": 8,
        "top_layer": "M6",
        "sides": [
            ("north", r"^(wr_|res_|job_)"),
            ("north", r"^clk$"),
            ("south", r"^(scan_in|scan_out|scan_en|test_mode)$"),
        ],
        # West to east: masters, count and the side the pins face
        "columns": [
            ("fakeram_256x64", 4, "east"),
            ("fakeram_256x64", 4, "west"),
            ("fakeram_256x128", 2, "east"),
            ("fakeram_256x64", 1, "west"),
        ],
    },
    "rognac_sce": {
        "chains": 4,
        "top_layer": "M7",
        "sides": [
            ("north", r"^(noc_|clk$|rst_n$)"),
            ("west", r"^(s_axi_|axi_rst_n$|irq$|axi_clk_phase$)"),
            ("south", r"^(scan_in|scan_out|scan_en|test_mode)$"),
        ],
        "block": "sce_core",
        "block_rows": 2,
        "block_columns": 3,
        "block_chains": 8,
    },
}


# ===================================================================
# LEF
# ===================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_x = []


def read_lef(paths):
    masters = {}
    for path in paths:
        master, pin, in_port = None, None, False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) == 2 and words[1] == master.name:
                    master = None
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:])
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    master.pins[pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    master.pins[pin]["use"] = words[1]
                elif pin and words[0] == "PORT":
                    in_port = True
                elif pin and in_port and words[0] == "RECT" and master.pins[pin]["use"] == "SIGNAL":
                    master.pin_x.append((float(words[1]) + float(words[3])) / 2)
                elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin, in_port = None, False
                elif in_port and words[0] == "END" and len(words) == 1:
                    in_port = False
    return masters


# ===================================================================
# DEF
# ===================================================================

def section(text, name):
    match = re.search(r"^\s*%s\b[^;]*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def points(words):
    found = []
    for index, word in enumerate(words):
        if word == "(" and index + 2 < len(words):
            try:
                found.append((float(words[index + 1]), float(words[index + 2])))
            except ValueError:
                pass
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die_points = points(re.search(r"DIEAREA([^;]*);", text).group(1).split())
    die = [value / units for value in (min(p[0] for p in die_points), min(p[1] for p in die_points),
                                        max(p[0] for p in die_points), max(p[1] for p in die_points))]
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / units, int(y) / units, int(count_x), int(count_y),
                     int(step_x) / units, int(step_y) / units))
    components = []
    for words in section(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        entry = {"name": words[1], "master": words[2], "placed": False, "orient": "N", "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry["placed"] = True
                entry["x"] = float(words[index + 2]) / units
                entry["y"] = float(words[index + 3]) / units
                entry["orient"] = words[index + 5]
            elif word == "HALO":
                offset = index + 2 if words[index + 1] == "SOFT" else index + 1
                entry["halo"] = [float(value) / units for value in words[offset:offset + 4]]
        components.append(entry)
    pins = {}
    for words in section(text, "PINS"):
        if words[0] != "-":
            continue
        entry = {"net": None, "layer": None, "placed": False, "direction": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and not entry["placed"]:
                entry["placed"] = True
                entry["x"] = float(words[index + 2]) / units
                entry["y"] = float(words[index + 3]) / units
        pins[words[1]] = entry
    nets = {}
    wire_layers = {}
    for words in section(text, "NETS"):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = connections
        layers = set(words[position + 1] for position, word in enumerate(words[:-1])
                     if word in ("ROUTED", "NEW", "FIXED", "COVER"))
        if layers:
            wire_layers[words[1]] = layers
    blockages = []
    for words in section(text, "BLOCKAGES"):
        if "PLACEMENT" in words and "RECT" in words:
            corners = points(words)
            if len(corners) >= 2:
                blockages.append([corners[0][0] / units, corners[0][1] / units,
                                  corners[1][0] / units, corners[1][1] / units])
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "wire_layers": wire_layers, "blockages": blockages}


def box_of(component, master):
    width, height = master.width, master.height
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def pin_side(master, orient):
    """Side that a macro's signal pins face once placed."""
    if not master.pin_x:
        return None
    centre = sum(master.pin_x) / len(master.pin_x)
    west = centre < master.width / 2
    flipped = orient in ("S", "FN")
    if orient in ("N", "S", "FN", "FS"):
        return "west" if west != flipped else "east"
    return None


# ===================================================================
# Flow settings
# ===================================================================

def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                line = line.split("#")[0].strip()
                match = re.match(r"(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip()
                match = re.search(r"set_routing_layers\b.*-signal\s+\{?\s*(\S+?)\s*-\s*(\S+?)\s*\}?(\s|$)", line)
                if match:
                    settings["MIN_ROUTING_LAYER"] = match.group(1)
                    settings["MAX_ROUTING_LAYER"] = match.group(2)
    return settings


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else None


# ===================================================================
# Checks
# ===================================================================

class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def item(self, passed, name, detail):
        self.lines.append("%s %-16s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def core_area(design):
    if not design["rows"]:
        return None
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        boxes.append((x, y, x + max(count_x, 1) * step_x, y + max(count_y, 1) * max(step_y, 0.27)))
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


def check_utilization(report, design, masters, level):
    core = core_area(design)
    if core is None:
        report.item(False, "utilization", "no rows in the DEF")
        return

    # Rows are cut away under the top's blocks, which still lie in its core
    for component, master, box in macro_list(design, masters):
        core = [min(core[0], box[0]), min(core[1], box[1]), max(core[2], box[2]), max(core[3], box[3])]
    area = (core[2] - core[0]) * (core[3] - core[1])
    cells, macros, missing = 0.0, 0.0, set()
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        if master.kind.startswith("BLOCK"):
            macros += master.width * master.height
        elif master.kind.startswith("CORE") and "SPACER" not in master.kind:
            cells += master.width * master.height
    if missing:
        report.item(False, "utilization", "no LEF for %s" % ", ".join(sorted(missing)[:4]))
        return
    percent = 100.0 * (cells + macros) / area
    detail = "%.1f%% = (cells %.0f + macros %.0f um2) / core %.0f um2 (%.1f x %.1f um)" % (
        percent, cells, macros, area, core[2] - core[0], core[3] - core[1])
    if level == "sce_core":
        passed = abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
        report.item(passed, "utilization", detail + ", target %.0f +/- %.0f" % (UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT))
    else:
        report.item(True, "utilization", detail + " (no target at the top)")


def check_placement(report, design):
    unplaced = [component["name"] for component in design["components"] if not component["placed"]]
    report.item(not unplaced, "placed", "%d of %d instances unplaced%s" % (
        len(unplaced), len(design["components"]), (", such as " + unplaced[0]) if unplaced else ""))


def macro_list(design, masters):
    found = []
    for component in design["components"]:
        master = masters.get(component["master"])
        if master and master.kind.startswith("BLOCK") and component["placed"]:
            found.append((component, master, box_of(component, master)))
    return found


def columns_of(macros):
    columns = []
    for entry in sorted(macros, key=lambda item: item[2][0]):
        if columns and abs(columns[-1][0][2][0] - entry[2][0]) < 0.5:
            columns[-1].append(entry)
        else:
            columns.append([entry])
    return columns


def check_core_macros(report, design, masters, targets):
    macros = macro_list(design, masters)
    columns = columns_of(macros)
    core = core_area(design) or design["die"]
    expected = targets["columns"]
    shape = ["%d x %s" % (len(column), column[0][1].name) for column in columns]
    wanted = ["%d x %s" % (count, name) for name, count, side in expected]
    report.item(shape == wanted, "macro columns", "west to east: %s" % "; ".join(shape) if shape else "no macros")
    if shape != wanted:
        report.item(False, "macro pins", "columns do not match, expected %s" % "; ".join(wanted))
        return macros

    wrong = []
    for column, (name, count, side) in zip(columns, expected):
        for component, master, box in column:
            facing = pin_side(master, component["orient"])
            if facing != side:
                wrong.append("%s %s faces %s" % (component["name"], component["orient"], facing))
    report.item(not wrong, "macro pins", "pins face the logic in every column" if not wrong
                else "; ".join(wrong[:4]))

    # Gaps inside a column come out of the end halo budget
    stacked, widest = [], 0.0
    for column in columns:
        ordered = sorted(column, key=lambda item: item[2][1])
        for lower, upper in zip(ordered, ordered[1:]):
            gap = upper[2][1] - lower[2][3]
            widest = max(widest, gap)
            if gap < -0.001 or gap > END_HALO_MAX_UM:
                stacked.append("%s to %s %.2f um" % (lower[0]["name"], upper[0]["name"], gap))
    report.item(not stacked, "macro stacking", "widest gap in a column %.2f um, at most %.1f" % (widest, END_HALO_MAX_UM)
                if not stacked else "; ".join(stacked[:3]))

    west_gap = columns[0][0][2][0] - core[0]
    east_gap = core[2] - columns[-1][0][2][2]
    back_to_back = columns[2][0][2][0] - columns[1][0][2][2]
    passed = west_gap <= EDGE_COLUMN_GAP_UM and east_gap <= EDGE_COLUMN_GAP_UM and abs(back_to_back) < 0.01
    report.item(passed, "macro edges", "west column %.2f um from the core edge, east column %.2f um, "
                "second and third columns %.2f um apart" % (west_gap, east_gap, back_to_back))
    return macros


def check_blocks(report, design, masters, targets):
    name = targets["block"]
    blocks = [(component, masters[component["master"]], box_of(component, masters[component["master"]]))
              for component in design["components"] if component["master"] == name and component["placed"]]
    expected = targets["block_rows"] * targets["block_columns"]
    report.item(len(blocks) == expected, "block count", "%d placed %s, expected %d" % (len(blocks), name, expected))
    if not blocks:
        return []
    turned = [component["name"] for component, master, box in blocks if component["orient"] != "N"]
    report.item(not turned, "block orient", "all R0" if not turned else "not R0: %s" % ", ".join(turned))

    rows = {}
    for entry in blocks:
        rows.setdefault(round(entry[2][1], 2), []).append(entry)
    shape = [len(rows[y]) for y in sorted(rows)]
    report.item(shape == [targets["block_columns"]] * targets["block_rows"], "block rows",
                "%d rows of %s" % (len(shape), "/".join(str(count) for count in shape)))

    channels, aligned = [], True
    ordered_rows = [sorted(rows[y], key=lambda item: item[2][0]) for y in sorted(rows)]
    for row in ordered_rows:
        for left, right in zip(row, row[1:]):
            channels.append(("column", right[2][0] - left[2][2]))
    for lower, upper in zip(ordered_rows, ordered_rows[1:]):
        channels.append(("row", min(box[2][1] for box in upper) - max(box[2][3] for box in lower)))
        if [round(box[2][0], 2) for box in lower] != [round(box[2][0], 2) for box in upper]:
            aligned = False
    widest = max(width for kind, width in channels) if channels else 0.0
    narrowest = min(width for kind, width in channels) if channels else 0.0
    report.item(bool(channels) and widest <= CHANNEL_MAX_UM and narrowest > 0, "channels",
                "%s, at most %.1f um" % (", ".join("%s %.3f" % item for item in channels), CHANNEL_MAX_UM))
    report.item(aligned, "block columns", "rows aligned in x" if aligned else "upper and lower rows not aligned")
    return blocks


def check_keepouts(report, design, masters, settings, macros, halo_required):
    halos = [component["halo"] for component, master, box in macros if component["halo"]]
    declared = None
    if halos:
        declared = tuple(max(halo[side] for halo in halos) for side in range(4))
        source = "DEF"
    elif "MACRO_PLACE_HALO" in settings:
        values = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
        declared = (values[0], values[-1], values[0], values[-1])
        source = "settings"
    elif "MACRO_ROWS_HALO_X" in settings and "MACRO_ROWS_HALO_Y" in settings:
        across, up = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
        declared = (across, up, across, up)
        source = "settings"
    if declared is None and not design["blockages"] and halo_required:
        report.item(False, "keep-outs", "no halo in the DEF or the settings and no placement blockage")
        return
    if declared is not None:
        report.item(declared[1] <= END_HALO_MAX_UM and declared[3] <= END_HALO_MAX_UM, "end halos",
                    "halo %s um from the %s, ends at most %.1f um" % (
                        " ".join("%.2f" % value for value in declared), source, END_HALO_MAX_UM))

    # Standard cells must stay out of every macro and its halo
    intrusions, nearest = [], None
    zones = []
    for component, master, box in macros:
        halo = component["halo"] or declared or (0, 0, 0, 0)
        zones.append((component["name"], box, [box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]]))
    for component in design["components"]:
        master = masters.get(component["master"])
        if not master or not component["placed"] or not master.kind.startswith("CORE"):
            continue
        if "SPACER" in master.kind or "WELLTAP" in master.kind:
            continue
        cell = box_of(component, master)
        for name, box, zone in zones:
            if cell[0] < zone[2] - 1e-6 and cell[2] > zone[0] + 1e-6 and cell[1] < zone[3] - 1e-6 and cell[3] > zone[1] + 1e-6:
                intrusions.append("%s in %s" % (component["name"], name))
    report.item(not intrusions, "keep-outs", "%d standard cells inside a macro or its halo%s" % (
        len(intrusions), (": " + ", ".join(intrusions[:3])) if intrusions else ""))


def check_pins(report, design, targets, blocks):
    die = design["die"]
    band_bottom = max((box[3] for component, master, box in blocks), default=None)
    wrong, unplaced, unruled, counted = [], [], [], 0
    for name, pin in sorted(design["pins"].items()):
        if pin.get("net") and pin["net"] in ("VDD", "VSS"):
            continue
        port = name.split("[")[0]
        rules = [side for side, pattern in targets["sides"] if re.search(pattern, port)]
        if not rules:
            unruled.append(name)
            continue
        if not pin["placed"]:
            unplaced.append(name)
            continue
        counted += 1
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        if side != rules[0]:
            wrong.append("%s on %s" % (name, side))
        elif side == "west" and band_bottom is not None and pin["y"] < band_bottom:
            wrong.append("%s below the band (y %.1f < %.1f)" % (name, pin["y"], band_bottom))
    ports = sorted(set(name.split("[")[0] for name in unruled))
    report.item(not wrong and not unplaced and counted > 0, "pin sides",
                "%d pins checked, %d on the wrong side, %d unplaced%s%s" % (
                    counted, len(wrong), len(unplaced), (": " + ", ".join((wrong + unplaced)[:4])) if wrong or unplaced else "",
                    ("; no rule for " + ", ".join(ports)) if ports else ""))


def check_chains(report, design, masters, settings, targets, level):
    masters_of = {component["name"]: component["master"] for component in design["components"]}
    net_driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    net_driver[net] = ("PIN", pin, None)
                continue
            master = masters.get(masters_of.get(instance))
            if master and master.pins.get(pin, {}).get("direction") == "OUTPUT":
                net_driver[net] = (instance, pin, master)
    pin_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net

    own, through, loose = 0, {}, []
    scan_outs = sorted((name for name in design["pins"] if name.split("[")[0] == "scan_out"),
                       key=lambda name: int(re.sub(r"\D", "", name) or 0))
    for port in scan_outs:
        net = design["pins"][port]["net"]
        for _ in range(64):
            driver = net_driver.get(net)
            if driver is None or driver[0] == "PIN":
                loose.append(port)
                break
            instance, pin, master = driver
            if re.match(r"(BUF|INV|HB|CKINV)", master.name) and (instance, "A") in pin_nets:
                net = pin_nets[(instance, "A")]
                continue
            if master.kind.startswith("BLOCK") and pin.startswith("scan_out"):
                through.setdefault(instance, []).append(port)
            elif master.kind.startswith("CORE") and "CLK" in master.pins:
                own += 1
            else:
                loose.append(port)
            break
    detail = "%d scan outputs, %d driven by this level's registers" % (len(scan_outs), own)
    passed = own == targets["chains"] and not loose
    if "block_chains" in targets:
        counts = sorted(len(ports) for ports in through.values())
        detail += ", %s through the blocks" % "/".join(str(count) for count in counts)
        passed = passed and len(through) == targets["block_rows"] * targets["block_columns"] and all(
            count == targets["block_chains"] for count in counts)
    for key, value in settings.items():
        if re.match(r"SCAN_?CHAINS$", key) and value.isdigit():
            detail += ", %s = %s" % (key, value)
            passed = passed and int(value) in (targets["chains"], own + sum(len(p) for p in through.values()))
    if loose:
        detail += ", not driven by a register: %s" % ", ".join(loose[:4])
    report.item(passed, "scan chains", detail + ", expected %d of its own" % targets["chains"])


def check_layers(report, design, settings, targets):
    limit = layer_index(targets["top_layer"])
    top = settings.get("MAX_ROUTING_LAYER")
    if top is None:
        report.item(False, "routing layers", "no MAX_ROUTING_LAYER or set_routing_layers in the settings")
    else:
        report.item(layer_index(top) is not None and layer_index(top) <= limit, "routing layers",
                    "signals %s to %s, limit %s" % (settings.get("MIN_ROUTING_LAYER", "?"), top, targets["top_layer"]))
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["layer"] and pin.get("net") not in ("VDD", "VSS")
                 and (layer_index(pin["layer"]) or 0) > limit]
    high_wires = [net for net, layers in design["wire_layers"].items()
                  if net not in ("VDD", "VSS") and any((layer_index(layer) or 0) > limit for layer in layers)]
    report.item(not high_pins and not high_wires, "pin layers",
                "%d pins and %d routed nets above %s%s" % (len(high_pins), len(high_wires), targets["top_layer"],
                                                            (": " + ", ".join((high_pins + high_wires)[:4])) if high_pins or high_wires else ""))


# ===================================================================
# Command line
# ===================================================================

def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and its flow settings to the floorplan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files beyond the platform's")
    parser.add_argument("--settings", nargs="*", default=[], help="flow settings (make or Tcl)")
    options = parser.parse_args()

    report = Report()
    for path in [options.def_path] + options.lef + options.settings:
        if not os.path.isfile(path):
            print("FAIL %-16s %s not found" % ("inputs", path))
            print("FLOORPLAN FAIL %s" % options.level)
            return 1

    lefs = sorted(glob.glob(os.path.join(PLATFORM_LEF, "*.lef"))) + options.lef
    masters = read_lef(lefs)
    design = read_def(options.def_path)
    settings = read_settings(options.settings)
    targets = LEVELS[options.level]

    check_placement(report, design)
    check_utilization(report, design, masters, options.level)
    blocks = []
    if options.level == "sce_core":
        macros = check_core_macros(report, design, masters, targets)
    else:
        blocks = check_blocks(report, design, masters, targets)
        macros = macro_list(design, masters)
    check_keepouts(report, design, masters, settings, macros, options.level == "sce_core")
    check_pins(report, design, targets, blocks)
    check_chains(report, design, masters, settings, targets, options.level)
    check_layers(report, design, settings, targets)

    for line in report.lines:
        print(line)
    passed = len(report.lines) - report.failures
    print("FLOORPLAN %s %s: %d of %d items pass" % (
        "PASS" if report.failures == 0 else "FAIL", options.level, passed, len(report.lines)))
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
