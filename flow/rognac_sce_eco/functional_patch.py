#!/usr/bin/env python3
# ===================================================================
# functional_patch.py  Logic difference between a netlist and a layout
# ===================================================================

import argparse
import collections
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="netlist written from the start database")
parser.add_argument("--def", dest="placed", required=True, help="DEF of the start database, for cell locations")
parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell and macro")
parser.add_argument("--prefix", default="eco_", help="name prefix of new cells and nets")
parser.add_argument("--patch", required=True, help="Tcl lists for the layout ECO")
parser.add_argument("--report", required=True)
parser.add_argument("--registers", nargs="+", required=True,
                    help="registers whose next state the change touches (* matches any text)")
args = parser.parse_args()


# ===================================================================
# Liberty pin directions
# ===================================================================

def read_directions(paths):
    outputs = collections.defaultdict(set)
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
            if cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                sequential.add(cell)
            if cell and re.match(r"\s*is_macro_cell\s*:\s*true", line):
                sequential.add(cell)
            if cell and re.match(r"\s*clock_gating_integrated_cell", line):
                sequential.add(cell)
    return outputs, sequential


outputs, sequential = read_directions(args.lib)


# ===================================================================
# Netlists
# ===================================================================

Instance = collections.namedtuple("Instance", "cell pins")


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports_in, ports_out = set(), set()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (ports_in if direction == "input" else ports_out).update(bits)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\\?[\w\[\]$]+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
            nets = split_connection(connection)
            if len(nets) == 1:
                pins[pin] = normal(nets[0])
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = normal(net)
        instances[normal(name)] = Instance(cell, pins)
    return instances, ports_in, ports_out


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def base_pin(pin):
    return pin.split("[")[0]


def is_output(cell, pin):
    return base_pin(pin) in outputs.get(cell, ()) or pin in outputs.get(cell, ())


def family(cell):
    match = re.match(r"([A-Z0-9]+?)(x\d|xp\d)", cell)
    return match.group(1) if match else cell


BUFFERS   = ("BUF", "HB1", "HB2", "HB3", "HB4")
INVERTERS = ("INV", "CKINVDC")


class Netlist:

    def __init__(self, path):
        self.instances, self.inputs, self.outputs_ = read_netlist(path)
        self.driver = {}
        self.canonical = {}
        self.representative = {}
        self.loads = collections.defaultdict(list)
        for name, instance in self.instances.items():
            for pin, net in instance.pins.items():
                if is_output(instance.cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def boundary(self, name):
        cell = self.instances[name].cell
        return cell in sequential or cell not in outputs or "ASAP7" not in cell

    # A net's canonical form is its source net and polarity, through
    # buffers and inverters, since repair adds, joins and removes both
    def canon(self, net):
        if net in self.canonical:
            return self.canonical[net]
        self.canonical[net] = (net, 0)
        result = (net, 0)
        if net in self.driver:
            name, _ = self.driver[net]
            instance = self.instances[name]
            kind = family(instance.cell)
            if kind in BUFFERS:
                result = self.canon(instance.pins["A"])
            elif kind in INVERTERS:
                source, polarity = self.canon(instance.pins["A"])
                result = (source, 1 - polarity)
            elif not self.boundary(name):
                _, pin = self.driver[net]
                key = (signature(self, name, self.canon), pin)
                result = (self.representative.setdefault(key, net), 0)
        self.canonical[net] = result
        return result


layout = Netlist(args.layout)
synth = Netlist(args.synth)


# ===================================================================
# Structural match
# ===================================================================

def pin_class(pin):
    return pin.rstrip("0123456789")


# Inputs that the cell's function lets repair swap: all inputs of a
# plain gate, and the pins of one term or like-sized terms of an AO/OA
SYMMETRIC = ("AND", "OR", "NAND", "NOR", "XOR", "XNOR", "MAJ", "FA", "HA")
TERMS     = ("AO", "OA", "AOI", "OAI")


def signature(netlist, name, mapped):
    instance = netlist.instances[name]
    kind = family(instance.cell)
    groups = collections.defaultdict(list)
    for pin, net in instance.pins.items():
        if is_output(instance.cell, pin):
            continue
        value = mapped(net)
        if value is None:
            return None
        if kind.startswith(SYMMETRIC) and not kind.startswith(TERMS):
            groups["all"].append(value)
        elif kind.startswith(TERMS):
            groups[pin_class(pin)].append(value)
        else:
            groups[pin].append(value)
    if kind.startswith(TERMS):
        return (kind, tuple(sorted(tuple(sorted(group)) for group in groups.values())))
    return (kind, tuple(sorted((pin, tuple(sorted(group))) for pin, group in groups.items())))


# Gates of the layout, keyed by function and canonical inputs, and the
# physical nets that carry each canonical form: the source net and its
# buffered or inverted copies. Hold buffer chains are left out, so that
# new gates never wait behind their delay.
index = {}
physical = collections.defaultdict(list)
for name, instance in layout.instances.items():
    for pin, net in instance.pins.items():
        if is_output(instance.cell, pin) and not name.startswith("hold"):
            physical[layout.canon(net)].append(net)
    if layout.boundary(name) or family(instance.cell) in BUFFERS + INVERTERS:
        continue
    key = signature(layout, name, layout.canon)
    index.setdefault(key, name)
for port in layout.inputs:
    physical[(port, 0)].append(port)

# Cell locations of the start layout
locations = {}
with open(args.placed) as handle:
    in_components = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            found = re.match(r"\s*- (\S+) \S+ .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if found:
                locations[normal(found.group(1))] = (int(found.group(2)), int(found.group(3)))


def net_location(net):
    if net in layout.driver:
        return locations.get(layout.driver[net][0])
    return None


# Boundary nets: register, macro and port nets of the same name
matched = {}
for name, instance in synth.instances.items():
    if not synth.boundary(name):
        continue
    if name not in layout.instances:
        continue
    for pin, net in instance.pins.items():
        if is_output(instance.cell, pin) and pin in layout.instances[name].pins:
            matched[net] = layout.canon(layout.instances[name].pins[pin])
for port in synth.inputs:
    matched[port] = layout.canon(port)

sys.setrecursionlimit(100000)


def match(net):
    if net in matched:
        return matched[net]
    matched[net] = None
    if net not in synth.driver:
        return None
    name, pin = synth.driver[net]
    if synth.boundary(name):
        return None
    instance = synth.instances[name]
    kind = family(instance.cell)
    if kind in BUFFERS + INVERTERS:
        source = match(instance.pins["A"])
        result = None
        if source is not None:
            result = source if kind in BUFFERS else (source[0], 1 - source[1])
        matched[net] = result
        return result
    key = signature(synth, name, match)
    found = index.get(key) if key else None
    if found is None:
        return None
    result = layout.canon(layout.instances[found].pins[pin])
    matched[net] = result
    return result


# ===================================================================
# Changed endpoints
# ===================================================================

# Every listed register must exist in both netlists
patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in args.registers]
endpoints = []
for pattern, text in zip(patterns, args.registers):
    names = sorted(name for name in synth.instances if pattern.match(name))
    if not names:
        print(f"error: no register matches {text}", file=sys.stderr)
        sys.exit(1)
    for name in names:
        if name not in layout.instances or not synth.boundary(name):
            print(f"error: {name} is not a register of both netlists", file=sys.stderr)
            sys.exit(1)
        net = synth.instances[name].pins["D"]
        target, pin = name, "D"
        # A register with an asynchronous reset has no scan twin and
        # takes its data through a scan multiplexer, whose pin A1 is
        # the functional input
        mux = f"{name}_scan_mux"
        if mux in layout.instances:
            target, pin = mux, "A1"
        if match(net) != layout.canon(layout.instances[target].pins[pin]):
            endpoints.append((target, pin, net))

# New gates: the unmatched part of each changed endpoint's cone. Each
# new gate is anchored at the endpoints whose cones hold it, and its
# inputs take the copy of their net whose driver lies nearest.
new_gates = []
new_nets = set()
anchors = collections.defaultdict(list)


def existing(net):
    form = match(net)
    return form is not None and bool(physical.get(form))


def collect(net, anchor):
    if existing(net):
        return
    if net not in synth.driver:
        print(f"error: net {net} has no driver in the new netlist", file=sys.stderr)
        sys.exit(1)
    name, _ = synth.driver[net]
    first = name not in anchors
    if anchor not in anchors[name]:
        anchors[name].append(anchor)
    elif not first:
        return
    if first:
        new_gates.append(name)
    instance = synth.instances[name]
    for pin, input_net in instance.pins.items():
        if is_output(instance.cell, pin):
            new_nets.add(input_net)
        else:
            collect(input_net, anchor)


for target, _, net in endpoints:
    if target not in locations:
        print(f"error: {target} has no location in the start DEF", file=sys.stderr)
        sys.exit(1)
    collect(net, locations[target])


def anchor_of(name):
    points = anchors[name]
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    return xs[len(xs) // 2], ys[len(ys) // 2]


def layout_net(net, point):
    if not existing(net):
        return args.prefix + net
    copies = physical[match(net)]
    x, y = point

    def distance(copy):
        where = net_location(copy)
        return abs(where[0] - x) + abs(where[1] - y) if where else float("inf")

    return min(copies, key=lambda copy: (distance(copy), copy))


# ===================================================================
# Patch
# ===================================================================

with open(args.patch, "w") as handle:
    handle.write("# Generated by flow/rognac_sce_eco/functional_patch.py. Do not edit.\n\n")
    handle.write("set eco_nets {\n")
    for net in sorted(new_nets):
        handle.write(f"  {{{args.prefix + net}}}\n")
    handle.write("}\n\nset eco_cells {\n")
    for name in new_gates:
        handle.write(f"  {{{args.prefix + name} {synth.instances[name].cell}}}\n")
    handle.write("}\n\nset eco_pins {\n")
    for name in new_gates:
        for pin, net in sorted(synth.instances[name].pins.items()):
            handle.write(f"  {{{args.prefix + name} {pin} {{{layout_net(net, anchor_of(name))}}}}}\n")
    handle.write("}\n\nset eco_endpoints {\n")
    for name, pin, net in endpoints:
        handle.write(f"  {{{{{name}}} {pin} {{{layout_net(net, locations[name])}}}}}\n")
    handle.write("}\n")

with open(args.report, "w") as handle:
    handle.write(f"changed endpoints  {len(endpoints)}\n")
    for name, pin, net in endpoints:
        handle.write(f"  {name or 'port'} {pin}\n")
    handle.write(f"new cells          {len(new_gates)}\n")
    for cell, count in collections.Counter(synth.instances[g].cell for g in new_gates).most_common():
        handle.write(f"  {cell:32s} {count}\n")
    handle.write(f"new nets           {len(new_nets)}\n")
    handle.write(f"matched nets       {sum(1 for value in matched.values() if value is not None)}\n")

print(open(args.report).read())
