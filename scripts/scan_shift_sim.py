#!/usr/bin/env python3
# ===================================================================
# scan_shift_sim.py  Scan chain trace and shift simulation
# ===================================================================

import argparse
import glob
import gzip
import hashlib
import itertools
import os
import pickle
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
SIMULATOR = os.path.join(ROOT, "tools/run_fourstate.sh")
SHIFT_CONSTANTS = {"scan_en": 1, "test_mode": 1}

sys.setrecursionlimit(20000)


# ===================================================================
# Liberty functions
# ===================================================================

EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPR_TOKEN.match(text, position)
        if not match:
            raise ValueError("bad Liberty function: " + text)
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while True:
            if peek() in ("*", "&"):
                take()
                node = ("and", node, parse_unary())
            elif peek() is not None and peek() not in ("+", "|", "^", ")"):
                node = ("and", node, parse_unary())
            else:
                return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced Liberty function: " + text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError("bad Liberty function: " + text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise ValueError("trailing text in Liberty function: " + text)
    return tree


def expression_verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return "1'b%d" % node[1]
    if kind == "not":
        return "~" + expression_verilog(node[1])
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + expression_verilog(node[1]) + operator + expression_verilog(node[2]) + ")"


def expression_value(node, values):
    """Three-valued evaluation: 0, 1 or None for unknown."""
    kind = node[0]
    if kind == "var":
        return values.get(node[1])
    if kind == "const":
        return node[1]
    if kind == "not":
        value = expression_value(node[1], values)
        return None if value is None else 1 - value
    left = expression_value(node[1], values)
    right = expression_value(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


def expression_variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            expression_variables(child, found)
    return found


def single_dependency(node, fixed):
    """Return (input, inverted) when the function follows exactly one free input."""
    free = sorted(expression_variables(node) - set(k for k, v in fixed.items() if v is not None))
    if len(free) > 10:
        return None
    follows = None
    for name in free:
        for inverted in (0, 1):
            same = True
            for bits in itertools.product((0, 1), repeat=len(free)):
                values = dict(fixed)
                values.update(zip(free, bits))
                if expression_value(node, values) != values[name] ^ inverted:
                    same = False
                    break
            if same:
                if follows is not None:
                    return None
                follows = (name, inverted)
    return follows


# ===================================================================
# Liberty cells
# ===================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.clock_gate = False

    @property
    def sequential(self):
        return self.state is not None or self.clock_gate


def liberty_files():
    found = []
    for pattern in ("*_SS_nldm_*.lib*", "*_SS_nldm_FAKE.lib"):
        found += glob.glob(os.path.join(LIB_DIR, pattern))
    return sorted(set(found))


GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            pin = None
            for line in handle:
                group = GROUP_OPEN.match(line)
                if group:
                    kind, args = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(args)
                        cells[args] = cell
                    elif cell and len(stack) == 3 and kind == "pin":
                        pin = args
                        cell.pins[pin] = "input"
                    elif cell and len(stack) == 3 and kind in ("ff", "latch"):
                        names = [name.strip() for name in args.split(",")]
                        cell.state = {"kind": kind, "names": names}
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and cell and stack:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if len(stack) == 2 and key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                        elif len(stack) == 3 and stack[-1] == "pin" and key == "direction":
                            cell.pins[pin] = value
                        elif len(stack) == 3 and stack[-1] == "pin" and key == "function":
                            cell.functions[pin] = parse_expression(value)
                        elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                            cell.state[key] = parse_expression(value) if key in (
                                "next_state", "clocked_on", "clear", "preset",
                                "enable", "data_in") else value
                opened = line.count("{") - (1 if group else 0)
                stack += ["?"] * max(opened, 0)
                for _ in range(line.count("}")):
                    if stack and stack.pop() == "cell":
                        cell = None
    return cells


# ===================================================================
# Simulation models
# ===================================================================

def model_text(cell):
    inputs = [name for name, way in cell.pins.items() if way == "input"]
    outputs = [name for name, way in cell.pins.items() if way != "input"]
    lines = ["module %s (%s);" % (cell.name, ", ".join(outputs + inputs))]
    if outputs:
        lines.append("  output %s;" % ", ".join(outputs))
    if inputs:
        lines.append("  input  %s;" % ", ".join(inputs))

    if cell.clock_gate:
        # Latch is open while CLK is low, as in the kit's precontrol gate
        lines += ["  reg enable_latch;",
                  "  always @(CLK or ENA or SE)",
                  "    if (CLK === 1'b0) enable_latch = ENA | SE;",
                  "    else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) enable_latch = 1'bx;",
                  "  assign GCLK = CLK & enable_latch;"]
        lines += ["  assign %s = enable_latch;" % name for name in outputs if name != "GCLK"]
        lines += ["endmodule", ""]
        return "\n".join(lines)

    if cell.state:
        state, inverse = (cell.state["names"] + ["unused_state"])[:2]
        lines.append("  reg %s, %s;" % (state, inverse))
        clear = cell.state.get("clear")
        preset = cell.state.get("preset")
        if clear:
            lines.append("  wire clear_active = %s;" % expression_verilog(clear))
        if preset:
            lines.append("  wire preset_active = %s;" % expression_verilog(preset))
        if cell.state["kind"] == "ff":
            clock = cell.state["clocked_on"]
            edge = "negedge %s" % clock[1][1] if clock[0] == "not" else "posedge %s" % clock[1]
            events = [edge] + (["posedge clear_active"] if clear else []) + (
                ["posedge preset_active"] if preset else [])
            lines.append("  wire next_value = %s;" % expression_verilog(cell.state["next_state"]))
            lines.append("  always @(%s) begin" % " or ".join(events))
            body = "    "
            if clear:
                lines.append(body + "if (clear_active === 1'b1) begin %s <= 1'b0; %s <= 1'b1; end" % (state, inverse))
                lines.append(body + "else if (clear_active !== 1'b0) begin %s <= 1'bx; %s <= 1'bx; end" % (state, inverse))
                body += "else "
            if preset:
                lines.append(body + "if (preset_active === 1'b1) begin %s <= 1'b1; %s <= 1'b0; end" % (state, inverse))
                lines.append("    else if (preset_active !== 1'b0) begin %s <= 1'bx; %s <= 1'bx; end" % (state, inverse))
                body = "    else "
            lines.append(body + "begin %s <= next_value; %s <= ~next_value; end" % (state, inverse))
            lines.append("  end")
        else:
            enable = expression_verilog(cell.state["enable"])
            data = expression_verilog(cell.state["data_in"])
            lines.append("  always @(*)")
            lines.append("    if ((%s) === 1'b1) begin %s = %s; %s = ~%s; end" % (enable, state, data, inverse, data))
            lines.append("    else if ((%s) !== 1'b0 && %s !== (%s)) begin %s = 1'bx; %s = 1'bx; end"
                         % (enable, state, data, state, inverse))

    for name in outputs:
        if name in cell.functions:
            lines.append("  assign %s = %s;" % (name, expression_verilog(cell.functions[name])))
    lines += ["endmodule", ""]
    return "\n".join(lines)


def physical_cells(known):
    names = set()
    for path in glob.glob(os.path.join(FLOW_HOME, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO" and words[1] not in known:
                    names.add(words[1])
    return sorted(names)


def write_models(out_dir):
    paths = liberty_files()
    if not paths:
        raise SystemExit("error: no Liberty files under " + LIB_DIR)
    digest = hashlib.sha1("\n".join(paths).encode() + open(__file__, "rb").read()).hexdigest()[:12]
    target = os.path.join(out_dir, "asap7_cells_%s.v" % digest)
    cache = target[:-2] + ".pickle"
    # Cached as plain dictionaries, so that an import and a run share the file
    if os.path.exists(cache):
        cells = {}
        with open(cache, "rb") as handle:
            for name, fields in pickle.load(handle).items():
                cells[name] = Cell(name)
                cells[name].__dict__.update(fields)
    else:
        cells = read_liberty(paths)
        os.makedirs(out_dir, exist_ok=True)
        # Each process writes its own temporary file: the checks of both
        # levels run side by side and may both build the cache
        temporary = "%s.%d.tmp" % (cache, os.getpid())
        with open(temporary, "wb") as handle:
            pickle.dump({name: cell.__dict__ for name, cell in cells.items()}, handle)
        os.replace(temporary, cache)
    if not os.path.exists(target):
        os.makedirs(out_dir, exist_ok=True)
        temporary = "%s.%d.tmp" % (target, os.getpid())
        with open(temporary, "w") as handle:
            handle.write("// Cell models generated from the kit's Liberty functions\n")
            handle.write("`timescale 1ns/1ps\n")
            for name in sorted(cells):
                handle.write(model_text(cells[name]))
            for name in physical_cells(cells):
                handle.write("module %s ();\nendmodule\n" % name)
        os.replace(temporary, target)
    return target, cells


# ===================================================================
# Gate-level netlists
# ===================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        text = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(int(width), "0")[-int(width):]
    return ["1'b" + bit.lower() for bit in text]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        tokens = TOKEN.findall(text)
        index = 0
        module = None
        while index < len(tokens):
            token = tokens[index]
            if token == "module":
                module = Module(tokens[index + 1])
                modules[module.name] = module
                index += 2
                while tokens[index] != ";":
                    if tokens[index] not in "(),":
                        module.ports.append(tokens[index])
                    index += 1
                index += 1
                continue
            if module is None:
                index += 1
                continue
            end = index
            while tokens[end] != ";" and tokens[end] != "endmodule":
                end += 1
            statement = tokens[index:end]
            index = end + 1
            if not statement:
                if token == "endmodule":
                    module = None
                continue
            head = statement[0]
            if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                declared_range = None
                rest = statement[1:]
                if rest and rest[0] == "[":
                    declared_range = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    if declared_range:
                        module.ranges[name] = declared_range
                    if head in ("input", "output", "inout"):
                        module.directions[name] = head
            elif head == "assign":
                equal = statement.index("=")
                module.assigns.append((statement[1:equal], statement[equal + 1:]))
            elif head == "endmodule":
                module = None
            else:
                master, position = head, 1
                if statement[position] == "#":
                    depth, position = 0, position + 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(statement[position], 0)
                        position += 1
                        if depth == 0:
                            break
                name = statement[position]
                connections = {}
                position += 2
                while position < len(statement) - 1:
                    if statement[position] == ",":
                        position += 1
                        continue
                    if statement[position] != ".":
                        raise SystemExit("error: %s: positional connection on %s" % (path, name))
                    pin = statement[position + 1]
                    depth, start = 0, position + 2
                    position = start
                    while True:
                        depth += {"(": 1, ")": -1}.get(statement[position], 0)
                        position += 1
                        if depth == 0:
                            break
                    connections[pin] = statement[start + 1:position - 1]
                module.instances.append((master, name, connections))
            if tokens[end] == "endmodule":
                module = None
    return modules


def expression_bits(module, tokens):
    bits = []
    position = 0

    def item():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            if position + 1 < len(tokens) and tokens[position].isdigit() and tokens[position + 1] == "{":
                count = int(tokens[position])
                position += 1
                inner = item()
                position += 1
                return inner * count
            collected = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                collected += item()
            position += 1
            return collected
        position += 1
        if "'" in token:
            return constant_bits(token)
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == ":":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return ["%s[%d]" % (token, index) for index in range(high, low + step, step)]
            bit = "%s[%s]" % (token, tokens[position + 1])
            position += 3
            return [bit]
        return module.bits(token)

    while position < len(tokens):
        if tokens[position] == ",":
            position += 1
            continue
        bits += item()
    return bits


# ===================================================================
# Chain trace
# ===================================================================

class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.views = {}
        self.chains = {}

    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        drivers = {}
        for port, way in module.directions.items():
            if way == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", port)
        for left, right in module.assigns:
            for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                drivers[target] = ("assign", source)
        pins = []
        for master, instance, connections in module.instances:
            pinmap = {}
            for pin, expression in connections.items():
                bits = expression_bits(module, expression)
                if master in self.modules:
                    child = self.modules[master]
                    names = child.bits(pin)
                    way = child.directions.get(pin, "input")
                elif master in self.cells:
                    names = [pin]
                    way = self.cells[master].pins.get(pin, "input")
                else:
                    names = [pin] if len(bits) == 1 else ["%s[%d]" % (pin, len(bits) - 1 - k) for k in range(len(bits))]
                    way = "unknown"
                for pin_bit, net in zip(names, bits):
                    pinmap[pin_bit] = net
                    if way == "output":
                        drivers[net] = ("pin", instance, pin_bit)
            pins.append((master, instance, pinmap))
        view = {"module": module, "drivers": drivers,
                "instances": {instance: (master, pinmap) for master, instance, pinmap in pins},
                "constants": {}}
        self.views[name] = view
        return view

    def constant(self, view, net, depth=0):
        if net.startswith("1'b"):
            return {"0": 0, "1": 1}.get(net[3:])
        cache = view["constants"]
        if net in cache:
            return cache[net]
        base = net.split("[")[0]
        driver = view["drivers"].get(net)
        value = None
        if driver is None or depth > 400:
            value = None
        elif driver[0] == "port":
            value = SHIFT_CONSTANTS.get(base)
        elif driver[0] == "assign":
            value = self.constant(view, driver[1], depth + 1)
        else:
            master, pinmap = view["instances"][driver[1]]
            cell = self.cells.get(master)
            if cell and not cell.sequential and driver[2] in cell.functions:
                function = cell.functions[driver[2]]
                values = {pin: self.constant(view, pinmap[pin], depth + 1)
                          for pin in expression_variables(function) if pin in pinmap}
                value = expression_value(function, values)
        cache[net] = value
        return value

    def trace(self, name, chain):
        """Follow scan_out[chain] back to scan_in; return length, inversion, registers and faults."""
        key = (name, chain)
        if key in self.chains:
            return self.chains[key]
        view = self.view(name)
        module = view["module"]
        net = "scan_out[%d]" % chain if "scan_out" in module.ranges else "scan_out"
        length, inversion, registers, faults = 0, 0, [], []
        for _ in range(1000000):
            driver = view["drivers"].get(net)
            if driver is None:
                faults.append("net %s has no driver" % net)
                break
            if driver[0] == "port":
                expected = "scan_in[%d]" % chain if "scan_in" in module.ranges else "scan_in"
                if net != expected:
                    faults.append("chain starts at port %s, not %s" % (net, expected))
                break
            if driver[0] == "assign":
                net = driver[1]
                if net.startswith("1'b"):
                    faults.append("chain tied to constant %s" % net)
                    break
                continue
            instance = driver[1]
            master, pinmap = view["instances"][instance]
            pin = driver[2]
            if master in self.modules:
                match = re.match(r"scan_out(?:\[(\d+)\])?$", pin)
                if not match:
                    faults.append("chain enters %s through pin %s" % (instance, pin))
                    break
                inner = int(match.group(1) or 0)
                inner_length, inner_inversion, inner_registers, inner_faults = self.trace(master, inner)
                length += inner_length
                inversion ^= inner_inversion
                registers += ["%s::%s" % (instance, register) for register in inner_registers]
                faults += ["%s: %s" % (instance, fault) for fault in inner_faults]
                net = pinmap.get("scan_in[%d]" % inner if match.group(1) else "scan_in")
                if net is None:
                    faults.append("%s has no scan_in[%d] connection" % (instance, inner))
                    break
                continue
            cell = self.cells.get(master)
            if cell is None:
                faults.append("chain passes through %s (%s), which has no model" % (instance, master))
                break
            fixed = {pin_name: self.constant(view, pinmap[pin_name])
                     for pin_name, way in cell.pins.items() if way == "input" and pin_name in pinmap}
            if cell.state and cell.state["kind"] == "ff":
                output = cell.functions.get(pin)
                if not output or output[0] not in ("var", "not"):
                    faults.append("%s pin %s is not a plain register output" % (instance, pin))
                    break
                state_name = output[1] if output[0] == "var" else output[1][1]
                inverted = (output[0] == "not") ^ (state_name != cell.state["names"][0])
                for control in ("clear", "preset"):
                    if control in cell.state and expression_value(cell.state[control], fixed) != 0:
                        faults.append("%s (%s) has its %s active or unknown in shift mode"
                                      % (instance, master, control))
                follows = single_dependency(cell.state["next_state"], fixed)
                if follows is None:
                    faults.append("%s (%s) does not shift in shift mode" % (instance, master))
                    break
                length += 1
                inversion ^= inverted ^ follows[1]
                registers.append(instance)
                net = pinmap.get(follows[0])
                continue
            if cell.sequential:
                faults.append("chain passes through %s (%s)" % (instance, master))
                break
            function = cell.functions.get(pin)
            follows = single_dependency(function, fixed) if function else None
            if follows is None:
                if function and expression_value(function, fixed) is not None:
                    faults.append("chain tied to a constant at %s (%s)" % (instance, master))
                else:
                    faults.append("%s (%s) does not pass scan data in shift mode" % (instance, master))
                break
            inversion ^= follows[1]
            net = pinmap.get(follows[0])
        result = (length, inversion, registers, faults)
        self.chains[key] = result
        return result

    def registers(self, name):
        view = self.view(name)
        found = []
        for instance, (master, pinmap) in view["instances"].items():
            cell = self.cells.get(master)
            if cell and cell.state:
                found.append(instance)
            elif master in self.modules:
                found += ["%s::%s" % (instance, inner) for inner in self.registers(master)]
        return found


# ===================================================================
# Shift bench
# ===================================================================

def port_width(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        return abs(high - low) + 1
    return 1


def write_bench(path, module, lengths, inversions, extra_cycles):
    chains = len(lengths)
    cycles = max(lengths) + extra_cycles
    declarations, connections, settings = [], [], []
    for port in module.ports:
        way = module.directions[port]
        width = port_width(module, port)
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        if way == "output":
            declarations.append("  wire  %s%s;" % (vector, port))
        else:
            declarations.append("  logic %s%s;" % (vector, port))
            if port == "clk":
                settings.append("    clk = 1'b0;")
            elif port == "scan_in":
                settings.append("    scan_in = '0;")
            elif port in SHIFT_CONSTANTS or port.endswith("rst_n"):
                settings.append("    %s = '1;" % port)
            else:
                settings.append("    %s = '0;" % port)
        connections.append("    .%s(%s)" % (port, port))
    length_list = ", ".join(str(value) for value in lengths)
    inversion_list = ", ".join("1'b%d" % value for value in inversions)
    text = """`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = %(chains)d;
  localparam int CYCLES = %(cycles)d;
  localparam int LENGTH [CHAINS] = '{%(lengths)s};
  localparam bit INVERT [CHAINS] = '{%(inversions)s};

%(declarations)s

  %(top)s dut (
%(connections)s
  );

  int mismatches [CHAINS];
  int unknowns   [CHAINS];
  int first_bad  [CHAINS];
  int checked    [CHAINS];
  int failed_chains;

  always #5 clk = ~clk;

  function automatic logic pattern(int chain, int cycle);
    int unsigned mixed;
    mixed = (chain + 1) * 32'h9E3779B1 ^ (cycle + 7) * 32'h85EBCA77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[9];
  endfunction

  initial begin
%(settings)s
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
      first_bad[chain]  = -1;
      checked[chain]    = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end

    // After edge n the last register of a chain of length L holds bit n - L
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);

      // Compare bits that have crossed the whole chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end else if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERT[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %%0d length %%0d invert %%0d checked %%0d mismatches %%0d unknown %%0d first_bad %%0d",
               chain, LENGTH[chain], INVERT[chain], checked[chain], mismatches[chain],
               unknowns[chain], first_bad[chain]);
      if (LENGTH[chain] > 0 && (mismatches[chain] != 0 || unknowns[chain] != 0 || checked[chain] < 32)) failed_chains++;
    end
    if (failed_chains != 0) begin
      $display("SCAN FAIL %%0d of %%0d chains", failed_chains, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS %%0d chains", CHAINS);
    end
    $finish;
  end

endmodule
""" % {"chains": chains, "cycles": cycles, "lengths": length_list, "inversions": inversion_list,
       "declarations": "\n".join(declarations), "top": module.name,
       "connections": ",\n".join(connections), "settings": "\n".join(settings)}
    with open(path, "w") as handle:
        handle.write(text)


# ===================================================================
# Command line
# ===================================================================

def read_order(path):
    """Stitch order: chain, position and instance on each line."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 3 or words[0].startswith("#"):
                continue
            chains.setdefault(int(words[0]), []).append((int(words[1]), plain_name(words[2])))
    return {chain: [name for position, name in sorted(entries)] for chain, entries in chains.items()}


def plain_name(name):
    """Instance name without Verilog or database escapes."""
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a netlist.")
    parser.add_argument("--top", help="top module of the netlist")
    parser.add_argument("--netlist", nargs="+", default=[], help="netlists, the top's first")
    parser.add_argument("--macro-models", nargs="*", default=None, help="SRAM models")
    parser.add_argument("--chains", type=int, help="chains the top must have")
    parser.add_argument("--own-chains", type=int, help="chains holding the top's own registers")
    parser.add_argument("--order", help="chain order file to compare lengths with")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/scan"), help="work folder")
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--models-only", action="store_true", help="write the cell models and print the path")
    options = parser.parse_args()

    models, cells = write_models(os.path.join(ROOT, "build/checks/cells"))
    if options.models_only:
        print(models)
        return 0
    if not options.top or not options.netlist:
        parser.error("--top and --netlist are needed")
    for path in options.netlist:
        if not os.path.isfile(path):
            print("SCAN FAIL %s: netlist %s not found" % (options.top, path))
            return 1

    modules = read_netlists(options.netlist)
    if options.top not in modules:
        print("SCAN FAIL %s: module not in the netlists" % options.top)
        return 1
    design = Design(modules, cells)
    top = modules[options.top]
    chains = port_width(top, "scan_in") if "scan_in" in top.directions else 0
    faults = []
    if options.chains is not None and chains != options.chains:
        faults.append("%d chains, expected %d" % (chains, options.chains))

    # Trace
    lengths, inversions, on_chain, own_chains = [], [], set(), 0
    for chain in range(chains):
        length, inversion, registers, chain_faults = design.trace(options.top, chain)
        lengths.append(length)
        inversions.append(inversion)
        on_chain.update(registers)
        if any("::" not in register for register in registers):
            own_chains += 1
        faults += ["chain %d: %s" % (chain, fault) for fault in chain_faults[:5]]
        if len(chain_faults) > 5:
            faults.append("chain %d: %d more faults of the same kind" % (chain, len(chain_faults) - 5))
        print("trace chain %2d  length %5d  inversions %d  %s" % (
            chain, length, inversion, "ok" if not chain_faults else chain_faults[0]))
    if options.own_chains is not None and own_chains != options.own_chains:
        faults.append("%d chains hold registers of %s itself, expected %d" % (own_chains, options.top, options.own_chains))
    everything = design.registers(options.top)
    off_chain = [register for register in everything if register not in on_chain]
    print("registers %d, on chains %d, off chains %d" % (len(everything), len(on_chain), len(off_chain)))
    if off_chain:
        faults.append("%d registers are on no chain, such as %s" % (len(off_chain), ", ".join(off_chain[:3])))
    if len(on_chain) != sum(lengths):
        faults.append("a register is on two chains")

    # Own registers in shift order must follow the stitch order file
    if options.order:
        if not os.path.isfile(options.order):
            faults.append("order file %s not found" % options.order)
        else:
            traced = []
            for chain in range(chains):
                registers = design.trace(options.top, chain)[2]
                traced.append([plain_name(name) for name in reversed(registers) if "::" not in name])
            for chain, names in sorted(read_order(options.order).items()):
                match = [index for index, listed in enumerate(traced) if names and names[0] in listed]
                if not match:
                    faults.append("order chain %d (%s first) is on no traced chain" % (chain, names[0] if names else "empty"))
                elif traced[match[0]] != names:
                    faults.append("order chain %d differs from scan_out[%d] (%d against %d registers)"
                                  % (chain, match[0], len(names), len(traced[match[0]])))
                else:
                    print("order chain %2d matches scan_out[%d], %d registers" % (chain, match[0], len(names)))

    for fault in faults:
        print("fault: " + fault)
    if options.trace_only or not any(lengths):
        if faults:
            print("SCAN FAIL %s: %d faults in the chain trace" % (options.top, len(faults)))
            return 1
        print("SCAN PASS %s: %d chains traced (trace only)" % (options.top, chains))
        return 0

    # Chains that failed the trace are left out of the shift
    broken = set(int(fault.split()[1].rstrip(":")) for fault in faults
                 if fault.startswith("chain ") and "in shift mode" not in fault or "does not" in fault)
    lengths = [0 if chain in broken else length for chain, length in enumerate(lengths)]

    # Shift simulation
    os.makedirs(options.out, exist_ok=True)
    bench = os.path.join(options.out, "scan_shift_tb.sv")
    write_bench(bench, top, lengths, inversions, options.extra_cycles)

    macro_models = options.macro_models
    if macro_models is None:
        macro_models = sorted(glob.glob(os.path.join(ROOT, "tb/models/fakeram_*.sv")))
    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as handle:
        for path in [models] + macro_models + list(reversed(options.netlist)) + [bench]:
            handle.write(os.path.abspath(path) + "\n")
    log = os.path.join(options.out, "scan_shift.log")
    status = subprocess.call([SIMULATOR, file_list, "scan_shift_tb", log])
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith("CHAIN") or line.startswith("SCAN"):
            print(line)
    if faults:
        print("SCAN FAIL %s: %d faults in the chain trace, %d chains shifted (simulation exit %d)"
              % (options.top, len(faults), sum(1 for length in lengths if length), status))
        return 1
    if status == 0 and "SCAN PASS" in text and "SCAN FAIL" not in text:
        print("SCAN PASS %s: %d chains, lengths %d to %d, %d registers"
              % (options.top, chains, min(lengths), max(lengths), len(on_chain)))
        return 0
    print("SCAN FAIL %s: simulation exit %d, see %s" % (options.top, status, log))
    return 1


if __name__ == "__main__":
    sys.exit(main())
