#!/usr/bin/env python3
# ===================================================================
# handoff_sdc.py  Stand-alone hand-off constraints and their check
# ===================================================================

import argparse
import os
import re
import sys

BUDGET = re.compile(r"^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)(.*)$")
SOURCE = re.compile(r"^\s*source\s+(\S+)")
REFERENCE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]")
SOURCE_RECORD = re.compile(r"^HANDOFF (\w+) (\w+) source (\w+) (\S+) early (\S+) late (\S+)")
RECORD = re.compile(r"^HANDOFF (\w+) (\w+) reference (\w+) (\S+) early (\S+) late (\S+) mean (\S+)")
SLACK = re.compile(r"^HANDOFF (\w+) (\w+) slack (\S+) (setup|hold) (.*)$")
SCOPES = ("all", "inputs", "outputs", "axi_inputs", "axi_outputs")

# The corner whose reference latency each side of a budget takes
SIDE_CORNER = {"max": "slow", "min": "fast"}
SIDE_EDGE = {"max": "late", "min": "early"}
CORNER_NAME = {"slow": "SS", "fast": "FF"}


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


# ===================================================================
# Reference records
# ===================================================================

def references(logs, mode):
    """{(clock, corner): (pin, early, late, mean)} from the measuring sessions."""
    found = {}
    for log in logs:
        for line in read_lines(log):
            match = RECORD.match(line)
            if match and match.group(1) == mode:
                _, corner, clock, pin, early, late, mean = match.groups()
                found[(clock, corner)] = (pin, float(early), float(late), float(mean))
    return found


def source_spreads(logs, mode):
    """{(clock, corner): (pin, early, late)} of each generated clock's source pin."""
    found = {}
    for log in logs:
        for line in read_lines(log):
            match = SOURCE_RECORD.match(line)
            if match and match.group(1) == mode:
                _, corner, clock, pin, early, late = match.groups()
                found[(clock, corner)] = (pin, float(early), float(late))
    return found


# ===================================================================
# Writing
# ===================================================================

def inline(path, root):
    """The file's lines with every `source` of a project file replaced by its body."""
    lines = []
    for line in read_lines(path):
        match = SOURCE.match(line)
        if match and not os.path.isabs(match.group(1)):
            body = read_lines(os.path.join(root, match.group(1)))
            while body and body[0].startswith("#"):
                body.pop(0)
            lines.append("# Shared port electrics and derates, inlined")
            lines.extend(body)
        else:
            lines.append(line)
    return lines


def header(name, mode, clocks, found, spreads, run):
    ruler = "# " + "=" * 67
    text = [ruler, "# %s  Hand-off %s constraints of the cluster top" % (name, mode), ruler, ""]
    text += [
        "# Stand-alone copy of the project's %s constraints. The port budgets" % mode,
        "# there count from the clock arrival at a reference register, picked",
        "# in the timing session as the one nearest the mean arrival of the",
        "# top's registers. Here each budget names its clock alone, with that",
        "# register's arrival folded into the value: input delays grow by it",
        "# and output delays shrink by it, since the reference pin moved both",
        "# the launch and the capture edge of the outside register.",
        "#",
        "# -max values take the late arrival at SS, where setup is timed, and",
        "# -min values the early arrival at FF, where hold is timed, both with",
        "# the 5% OCV derates in, as the timer applies them to a reference pin.",
        "# At the other corner each side is off by the difference of the",
        "# arrivals below. Clocks must be propagated (set_propagated_clock",
        "# [all_clocks] after reading), as in the sessions that measured them.",
        "# The budgets of a generated clock are marked -source_latency_included,",
        "# because the arrival folded in already holds its path from clk.",
        "#",
        "# Each corner's session picks its own register. Arrivals in ps on the",
        "# routed top with its own extraction, run",
        "# %s:" % run,
        "#",
        "#   %-8s %-7s %-56s %9s %9s %9s" % ("clock", "corner", "reference register clock pin", "early", "late", "mean"),
    ]
    for clock in clocks:
        for corner in ("slow", "fast"):
            pin, early, late, mean = found[(clock, corner)]
            text.append("#   %-8s %-7s %-56s %9.3f %9.3f %9.3f" % (clock, CORNER_NAME[corner], pin, early, late, mean))
    if spreads:
        text += [
            "#",
            "# The timer credits an output of a generated clock with the clock",
            "# reconvergence pessimism of that clock's source path, which the",
            "# reference pin did not get. Those outputs therefore take the spread",
            "# of the source arrival in addition: -max values grow by the SS spread",
            "# and -min values shrink by the FF spread.",
            "#",
            "#   %-8s %-7s %-56s %9s %9s %9s" % ("clock", "corner", "source pin", "early", "late", "spread"),
        ]
        for (clock, corner), (pin, early, late) in sorted(spreads.items(), key=lambda item: (item[0][0], item[0][1] != "slow")):
            text.append("#   %-8s %-7s %-56s %9.3f %9.3f %9.3f" % (clock, CORNER_NAME[corner], pin, early, late, late - early))
    text.append("")
    return text


# The layout's ECO passes each corner's reference register through the
# environment; that branch has no meaning outside the flow and is dropped
FLOW_BRANCH = re.compile(r"^if \{\[info exists ::env\(PORT_REFERENCE_SLOW\)\]")
EARLY_COPY = re.compile(r"^\s*set\s+(\w+)_early\s+\$(\w+)_late\s*$")


def without_flow_branch(lines):
    kept = []
    branch = False
    for line in lines:
        if FLOW_BRANCH.match(line):
            while kept and kept[-1].startswith("#"):
                kept.pop()
            branch = True
            continue
        if branch:
            if line.startswith("} else {"):
                branch = False
            continue
        if line.startswith("}") and kept and kept[-1].lstrip().startswith("set ") and "_early" in kept[-1]:
            continue
        kept.append(line)
    return kept


def write(options):
    found = references(options.log, options.mode)
    source_lines = without_flow_branch(inline(options.constraints, options.root))
    outside = {}
    for line in source_lines:
        match = REFERENCE.match(line)
        if match:
            outside[match.group(1)] = match.group(2)
    for line in source_lines:
        match = EARLY_COPY.match(line)
        if match and match.group(2) + "_late" in outside:
            outside[match.group(1) + "_early"] = outside[match.group(2) + "_late"]
    clocks = sorted(set(outside.values()))
    generated = set(re.findall(r"create_generated_clock -name (\w+)", "\n".join(source_lines)))
    spreads = source_spreads(options.log, options.mode)
    for clock in generated & set(clocks):
        for corner in ("slow", "fast"):
            if (clock, corner) not in spreads:
                sys.exit("handoff_sdc.py: no %s source arrival of %s at %s" % (options.mode, clock, corner))
    for clock in clocks:
        for corner in ("slow", "fast"):
            if (clock, corner) not in found:
                sys.exit("handoff_sdc.py: no %s reference of %s at %s in %s" % (options.mode, clock, corner, " ".join(options.log)))

    body = []
    skip_banner = True
    for line in source_lines:
        if skip_banner and line.startswith("#"):
            continue
        skip_banner = False
        if SOURCE.match(line):
            if os.path.isabs(SOURCE.match(line).group(1)):
                continue
            sys.exit("handoff_sdc.py: source left in %s: %s" % (options.constraints, line.strip()))
        if REFERENCE.match(line) or EARLY_COPY.match(line):
            continue
        match = BUDGET.match(line)
        if match:
            indent, command, space, variable, side, value, rest = match.groups()
            if variable not in outside:
                sys.exit("handoff_sdc.py: %s is no port budget reference: %s" % (variable, line.strip()))
            clock = outside[variable]
            pin, early, late, mean = found[(clock, SIDE_CORNER[side])]
            latency = late if side == "max" else early
            shift = latency if command == "set_input_delay" else -latency
            if command == "set_output_delay" and clock in generated:
                _, source_early, source_late = spreads[(clock, SIDE_CORNER[side])]
                spread = source_late - source_early
                shift += spread if side == "max" else -spread
            # The arrival at the reference register already holds the
            # path from clk to the divider's gate, which the timer would
            # otherwise add again as the generated clock's source latency
            included = " -source_latency_included" if clock in generated else ""
            line = "%s%s%s-clock %s%s -%s %8.3f %s" % (indent, command, space, clock, included, side,
                                                      float(value) + shift, rest.strip())
        if line.strip() or (body and body[-1].strip()):
            body.append(line)

    spreads = {key: value for key, value in spreads.items() if key[0] in generated & set(clocks)}
    text = header(os.path.basename(options.out), options.mode, clocks, found, spreads, options.run) + body
    leftover = [line for line in text if not line.lstrip().startswith("#")
                and (SOURCE.match(line) or re.search(r"at_mean_arrival|mean_clock_arrival|\$outside|\$axi_outside|PORT_REFERENCE", line))]
    if leftover:
        sys.exit("handoff_sdc.py: outside references left: %s" % leftover[0].strip())
    with open(options.out, "w") as handle:
        handle.write("\n".join(text).rstrip("\n") + "\n")
    print("wrote %s" % options.out)


# ===================================================================
# Comparison
# ===================================================================

def slacks(logs):
    """{(mode, corner, sdc, check): {'all','inputs','outputs'}}"""
    found = {}
    for log in logs:
        for line in read_lines(log):
            match = SLACK.match(line)
            if match:
                mode, corner, sdc, check, values = match.groups()
                words = values.split()
                found[(mode, corner, check, sdc)] = dict(zip(words[0::2], words[1::2]))
    return found


def compare(options):
    found = slacks(options.log)
    judged = {("slow", "setup"), ("fast", "hold")}
    failed = 0
    rows = []
    for mode in options.modes:
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                project = found.get((mode, corner, check, "project"))
                handoff = found.get((mode, corner, check, "handoff"))
                for scope in SCOPES:
                    if project is None or handoff is None:
                        rows.append((mode, CORNER_NAME[corner], check, scope, "-", "-", "-", "FAIL not timed"))
                        failed += 1
                        continue
                    before, after = project.get(scope, "missing"), handoff.get(scope, "missing")
                    if "missing" in (before, after):
                        rows.append((mode, CORNER_NAME[corner], check, scope, before, after, "-", "FAIL not reported"))
                        failed += 1
                        continue
                    if before == "none" and after == "none":
                        rows.append((mode, CORNER_NAME[corner], check, scope, before, after, "-", "no path"))
                        continue
                    if "none" in (before, after):
                        rows.append((mode, CORNER_NAME[corner], check, scope, before, after, "-", "FAIL path lost"))
                        failed += 1
                        continue
                    difference = float(after) - float(before)
                    if (corner, check) in judged:
                        verdict = "pass" if abs(difference) <= options.tolerance else "FAIL"
                        failed += verdict == "FAIL"
                    else:
                        verdict = "not judged"
                    rows.append((mode, CORNER_NAME[corner], check, scope, before, after, "%+.3f" % difference, verdict))

    layout = "%-6s %-6s %-6s %-12s %12s %12s %9s  %s"
    lines = [layout % ("mode", "corner", "check", "paths", "project ps", "hand-off ps", "delta", "verdict")]
    lines += [layout % row for row in rows]
    lines.append("HANDOFF SDC %s, %d rows failed, tolerance %.2f ps at the corner whose arrival each side took"
                 % ("PASS" if not failed else "FAIL", failed, options.tolerance))
    text = "\n".join(lines) + "\n"
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Write the stand-alone hand-off SDC of a mode, or compare its slack.")
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("write")
    writer.add_argument("--mode", required=True)
    writer.add_argument("--constraints", required=True, help="the project's SDC of the mode")
    writer.add_argument("--log", nargs="+", required=True, help="logs of the measuring sessions")
    writer.add_argument("--run", required=True, help="commit the layout comes from")
    writer.add_argument("--root", default=".", help="folder the SDC's own sources are relative to")
    writer.add_argument("--out", required=True)

    checker = commands.add_parser("compare")
    checker.add_argument("--log", nargs="+", required=True)
    checker.add_argument("--modes", nargs="+", default=["func", "shift"])
    checker.add_argument("--tolerance", type=float, default=0.5)
    checker.add_argument("--out")

    options = parser.parse_args()
    if options.command == "write":
        write(options)
        return 0
    return compare(options)


if __name__ == "__main__":
    sys.exit(main())
