#!/usr/bin/env python3
# ===================================================================
# liberty_arcs.py  Port arcs of a block's Liberty model, by port group
# ===================================================================
"""Port arcs of a block's Liberty model, by port group.

Reads the timing model of a block (as make handoff writes it) and
evaluates each port's timing arcs at one operating point: the clock
transition, the data transition at inputs and the load at outputs
given on the command line. For each port group and arc kind it prints
the worst value over the group's pins and over rise and fall:

  setup    largest setup constraint (ps)
  hold     largest hold constraint (ps)
  c2q_max  largest clock-to-output delay (ps)
  c2q_min  smallest clock-to-output delay (ps)
  tree_min, tree_max  the clock pin's shortest and longest clock tree
           path to a register, rising (ps)

Given two models (--before), it prints both and the change, for the
release notes of the integration document. Tables are interpolated
bilinearly, and extrapolated linearly beyond their last index. A
table or template that cannot be read stops the script with an error.
"""

import argparse
import gzip
import re
import sys

FAMILIES = [
    ("noc_*", re.compile(r"^noc_")),
    ("s_axi_*", re.compile(r"^s_axi_")),
    ("irq, axi_clk_phase", re.compile(r"^(irq|axi_clk_phase)$")),
    ("scan_*", re.compile(r"^scan_")),
]
# Report order of the groups
GROUPS = [f"{family} {kind}" for family, _ in FAMILIES for kind in ("inputs", "outputs")] \
    + ["other inputs", "other outputs", "clock pin"]

KIND_OF = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "c2q",
    "min_clock_tree_path": "tree_min",
    "max_clock_tree_path": "tree_max",
}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


class Table:
    def __init__(self, variables, index_1, index_2, values):
        self.variables = variables
        self.index_1 = index_1
        self.index_2 = index_2
        self.values = values

    def at(self, point):
        """Value at the operating point, a dict by variable name."""
        x = point[self.variables[0]]
        row = [self._interp(self.index_2, line, point[self.variables[1]]) for line in self.values] \
            if self.index_2 else [line[0] for line in self.values]
        return self._interp(self.index_1, row, x)

    @staticmethod
    def _interp(index, values, x):
        if len(index) != len(values):
            raise ValueError(f"table of {len(values)} values against an index of {len(index)}")
        if len(index) == 1:
            return values[0]
        k = 0
        while k < len(index) - 2 and x > index[k + 1]:
            k += 1
        x0, x1 = index[k], index[k + 1]
        y0, y1 = values[k], values[k + 1]
        return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def parse_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\n\s*\}", text, re.S):
        name, body = match.group(1), match.group(2)
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        index_1 = re.search(r'index_1\("([^"]*)"\)', body)
        index_2 = re.search(r'index_2\("([^"]*)"\)', body)
        templates[name] = (variables,
                           numbers(index_1.group(1)) if index_1 else [],
                           numbers(index_2.group(1)) if index_2 else [])
    return templates


def parse_table(kind, template_name, body, templates):
    if template_name == "scalar":
        value = numbers(re.search(r'values\("([^"]*)"\)', body).group(1))
        if len(value) != 1:
            raise ValueError(f"{kind}: a scalar table holds {len(value)} values")
        return Table(["related_pin_transition"], [0.0], [], [[value[0]]])
    if template_name not in templates:
        raise ValueError(f"{kind}: template {template_name} is not defined")
    variables, index_1, index_2 = templates[template_name]
    inline_1 = re.search(r'index_1\("([^"]*)"\)', body)
    inline_2 = re.search(r'index_2\("([^"]*)"\)', body)
    if inline_1:
        index_1 = numbers(inline_1.group(1))
    if inline_2:
        index_2 = numbers(inline_2.group(1))
    rows = re.findall(r'"([^"]*)"', body[body.index("values"):])
    values = [numbers(row) for row in rows]
    if len(variables) == 1:
        values = [[value] for value in values[0]]
        index_2 = []
    return Table(variables, index_1, index_2, values)


def parse_pins(text, templates):
    """Yield (pin, direction, [(timing_type, related_pin, table), ...])."""
    starts = [m for m in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text)]
    for number, start in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        body = text[start.end():end]
        name = start.group(1)
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            chunk = body[timing.end():]
            depth, pos = 1, 0
            while depth and pos < len(chunk):
                if chunk[pos] == "{":
                    depth += 1
                elif chunk[pos] == "}":
                    depth -= 1
                pos += 1
            chunk = chunk[:pos]
            timing_type = re.search(r"timing_type\s*:\s*(\w+)", chunk)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', chunk)
            if timing_type and not related and timing_type.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
                related = re.match(r"(.*)", name)
            if not timing_type or not related:
                raise ValueError(f"pin {name}: timing group without type or related pin")
            for table in re.finditer(
                    r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{(.*?)\}", chunk, re.S):
                parsed = parse_table(table.group(1), table.group(2), table.group(3), templates)
                parsed.kind = table.group(1)
                arcs.append((timing_type.group(1), related.group(1), parsed))
        yield name, direction.group(1) if direction else "", arcs


def group_of(pin, direction, clock):
    """Group of a port: its family and direction, or the clock pin."""
    if pin == clock:
        return "clock pin"
    kind = "inputs" if direction == "input" else "outputs"
    for family, pattern in FAMILIES:
        if pattern.search(pin):
            return f"{family} {kind}"
    return f"other {kind}"


def summarize(path, point, clock):
    text = read_text(path)
    if text.count("{") != text.count("}"):
        raise ValueError(f"{path}: braces do not balance; the file is cut short or damaged")
    templates = parse_templates(text)
    if not templates:
        raise ValueError(f"{path}: no lu_table_template")
    worst = {}
    pins = 0
    for pin, direction, arcs in parse_pins(text, templates):
        group = group_of(pin, direction, clock)
        if group is None:
            continue
        pins += 1
        for timing_type, related, table in arcs:
            if related != clock or timing_type not in KIND_OF:
                continue
            kind = KIND_OF[timing_type]
            if kind.startswith("tree") and table.kind != "cell_rise":
                continue
            value = table.at(point)
            if kind == "c2q":
                for sub, better in (("c2q_max", max), ("c2q_min", min)):
                    key = (group, sub)
                    worst[key] = better(worst[key], value) if key in worst else value
            elif kind == "tree_min":
                key = (group, kind)
                worst[key] = min(worst[key], value) if key in worst else value
            else:
                key = (group, kind)
                worst[key] = max(worst[key], value) if key in worst else value
    if pins == 0:
        raise ValueError(f"{path}: no port of a known group")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lib", help="Liberty model of the block")
    parser.add_argument("--before", help="Liberty model of the earlier release, for the change")
    parser.add_argument("--clock", default="clk", help="related clock pin (default clk)")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="clock transition, ps")
    parser.add_argument("--data-slew", type=float, default=20.0, help="input transition, ps")
    parser.add_argument("--load", type=float, default=10.0, help="output load, fF")
    args = parser.parse_args()

    point = {
        "related_pin_transition": args.clock_slew,
        "constrained_pin_transition": args.data_slew,
        "input_net_transition": args.clock_slew,
        "total_output_net_capacitance": args.load,
    }
    try:
        after = summarize(args.lib, point, args.clock)
        before = summarize(args.before, point, args.clock) if args.before else None
    except (OSError, ValueError, KeyError) as error:
        print(f"liberty_arcs.py: {error}", file=sys.stderr)
        return 1

    print(f"# Written by scripts/liberty_arcs.py: arcs to {args.clock} at a clock transition of "
          f"{args.clock_slew:g} ps, an input transition of {args.data_slew:g} ps and a load of {args.load:g} fF")
    header = f"{'group':<26} {'arc':<8} "
    header += f"{'before':>9} {'after':>9} {'change':>8}" if before else f"{'value':>9}"
    print(header)
    for key in sorted(after, key=lambda k: (GROUPS.index(k[0]), k[1])):
        group, kind = key
        if before:
            if key not in before:
                print(f"{group:<26} {kind:<8} {'none':>9} {after[key]:9.1f} {'new':>8}")
                continue
            print(f"{group:<26} {kind:<8} {before[key]:9.1f} {after[key]:9.1f} {after[key] - before[key]:+8.1f}")
        else:
            print(f"{group:<26} {kind:<8} {after[key]:9.1f}")
    if before:
        for key in sorted(set(before) - set(after)):
            print(f"{key[0]:<26} {key[1]:<8} {before[key]:9.1f} {'none':>9} {'gone':>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
