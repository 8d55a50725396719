#!/usr/bin/env python3
"""Hand-off constraints with port delays as numbers"""

import argparse
import ast
import hashlib
import operator
import os
import re
import sys

CORNERS = {"SS": "slow, 0.63 V, 100 C", "FF": "fast, 0.77 V, 0 C"}
BUDGET_PROCEDURES = "/opt/signoff/sdc.tcl"

OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}
FUNCTIONS = {"max": max, "min": min}
PERIOD_VARIABLE = "CORE_PERIOD_PS"


def fail(message):
    print(f"handoff_sdc: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def evaluate(text, variables):
    """A number, a variable or [expr {...}] of numbers and variables."""
    text = text.strip()
    match = re.fullmatch(r"\[expr \{(.*)\}\]", text)
    if match:
        text = match.group(1)
    try:
        tree = ast.parse(re.sub(r"\$(\w+)", r"\1", text), mode="eval")
    except SyntaxError:
        fail(f"cannot evaluate '{text}'")

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        if isinstance(node, ast.Name):
            if node.id not in variables:
                fail(f"'{text}' uses ${node.id}, which is not set to a number above it")
            return variables[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        if isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id in FUNCTIONS \
                and node.args and not node.keywords:
            return FUNCTIONS[node.func.id](walk(argument) for argument in node.args)
        fail(f"cannot evaluate '{text}'")
    return walk(tree)


def read_references(path):
    """Reference register of each clock with its early and late clock arrival, from one corner's session."""
    corner = parasitics = None
    references = {}
    periods = {}
    with open(path) as table:
        for line in table:
            words = line.rstrip("\n").split("\t")
            if words[0] == "corner":
                corner = words[1]
            elif words[0] == "parasitics":
                parasitics = words[1]
            elif words[0] == "period":
                periods[words[1]] = float(words[2])
            elif words[0] == "reference":
                clock, pin, early, late = words[1], words[2], float(words[3]), float(words[4])
                if clock in references:
                    fail(f"{path} gives {clock} two reference registers, {references[clock][0]} and {pin}")
                if not 0 <= early <= late:
                    fail(f"{path} gives {pin} an early arrival of {early} ps and a late one of {late} ps")
                references[clock] = (pin, early, late)
    if corner not in CORNERS or parasitics is None:
        fail(f"{path} names no corner SS or FF, or no parasitics")
    return corner, parasitics, references, periods


def commands(lines):
    """Top-level Tcl commands as (first, last) line indices, a command running on while a brace is open."""
    spans = []
    first = None
    depth = 0
    for index, line in enumerate(lines):
        code = "" if depth == 0 and line.lstrip().startswith("#") else line
        if first is None and code.strip():
            first = index
        depth += code.count("{") - code.count("}")
        if first is not None and depth <= 0:
            spans.append((first, index))
            first = None
            depth = 0
    return spans


def fix_period(lines, period, grade):
    """Header with the period selection replaced by the grade's period."""
    spans = [(first, last) for first, last in commands(lines)
             if PERIOD_VARIABLE in "\n".join(lines[first:last + 1])]
    if not spans:
        fail(f"the constraints do not read {PERIOD_VARIABLE}, so --period has nothing to set")
    # Drop the comments above the selection from the first that names the variable
    top = spans[0][0]
    while top > 0 and lines[top - 1].startswith("#"):
        top -= 1
    start = next((index for index in range(top, spans[0][0]) if PERIOD_VARIABLE in lines[index]), spans[0][0])
    dropped = set(range(start, spans[0][0]))
    for first, last in spans:
        dropped.update(range(first, last + 1))
    fixed = []
    for index, line in enumerate(lines):
        if index == start:
            fixed += [f"# core_clk period of the {grade_name(grade)} grade", f"set core_period {number(period)}"]
        if index not in dropped:
            fixed.append(line)
    left = [line for line in fixed if PERIOD_VARIABLE in line]
    if left:
        fail(f"cannot replace the period selection at '{left[0].strip()}'")
    return fixed


def grade_name(grade):
    return f"{int(grade) / 1000:.2f} GHz"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def number(value):
    text = f"{value:.1f}"
    if text.endswith(".0"):
        text = text[:-2]
    return "0" if text == "-0" else text


DELAY = re.compile(r"(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+"
                   r"(\[expr \{[^}]*\}\]|\S+)\s+(.+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="project constraints of one mode")
    parser.add_argument("--grade", help="speed grade in MHz, for constraints that read CORE_PERIOD_PS")
    parser.add_argument("--period", type=float, help="core_clk period of the grade in ps")
    parser.add_argument("--arrival", action="append", required=True,
                        help="reference registers and their clock arrival at one corner")
    parser.add_argument("--layout", required=True, help="final database")
    parser.add_argument("--netlist", required=True, help="final netlist, whose checksum names the layout")
    parser.add_argument("--run", required=True, help="name of the layout run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if (args.grade is None) != (args.period is None):
        fail("give --grade and --period together")
    arrivals = {}
    parasitics = set()
    for path in args.arrival:
        corner, spef, table, periods = read_references(path)
        if corner in arrivals:
            fail(f"two arrival tables of {corner}")
        # The arrivals of a grade must come from a session at its own period
        if args.period is not None:
            if "core_clk" not in periods:
                fail(f"{path} gives no period of core_clk")
            if abs(periods["core_clk"] - args.period) > 0.001:
                fail(f"{path} was measured with core_clk at {periods['core_clk']:g} ps, "
                     f"not at the {grade_name(args.grade)} grade's {args.period:g} ps")
        arrivals[corner] = table
        parasitics.add(spef)
        for clock, (pin, early, late) in sorted(table.items()):
            print(f"handoff_sdc: {corner} {clock} counts from {pin}, early {early:.1f} ps, late {late:.1f} ps",
                  flush=True)
    if sorted(arrivals) != sorted(CORNERS):
        fail(f"arrival tables cover {', '.join(sorted(arrivals)) or 'no corner'}, not SS and FF")
    if len(parasitics) != 1:
        fail(f"the corners were measured on different parasitics: {', '.join(sorted(parasitics))}")

    with open(args.sdc) as source:
        lines = source.read().splitlines()
    reads_period = any(PERIOD_VARIABLE in line.split("#", 1)[0] for line in lines)
    if reads_period and args.period is None:
        fail(f"{args.sdc} reads {PERIOD_VARIABLE}, so give --grade and --period")
    if args.period is not None and not reads_period:
        fail(f"{args.sdc} does not read {PERIOD_VARIABLE}, so its period is its own")

    # Find the budget procedures and the port budgets
    variables = {} if args.period is None else {"core_period": args.period}
    references = {}
    budget_lines = []
    delay_lines = []
    for index, line in enumerate(lines):
        code = line.split("#", 1)[0].strip()
        match = re.fullmatch(r"set\s+(\w+)\s+(-?[0-9.]+)", code)
        if match:
            variables[match.group(1)] = float(match.group(2))
        match = re.fullmatch(r"set\s+(\w+)\s+(\[expr \{[^}]*\}\])", code)
        if match:
            variables[match.group(1)] = evaluate(match.group(2), variables)
        match = re.fullmatch(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", code)
        if match:
            references[match.group(1)] = match.group(2)
            budget_lines.append(index)
        elif code == f"source {BUDGET_PROCEDURES}":
            budget_lines.append(index)
        elif re.search(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival|reference_pin)\b|^source\b", code):
            fail(f"{args.sdc}:{index + 1}: cannot write '{code}' without the port budget procedures")
        if re.match(r"set_(input|output)_delay\b", code):
            delay_lines.append(index)
    if not references or not delay_lines:
        fail(f"{args.sdc} has no port budget from the mean clock arrival")
    missing = sorted(set(references.values()) - set.intersection(*(set(table) for table in arrivals.values())))
    if missing:
        fail(f"no reference register of {', '.join(missing)}")

    # The port block runs from the budget procedures to the last port delay
    first = max(budget_lines) + 1
    last = max(delay_lines)
    if min(delay_lines) < first:
        fail(f"{args.sdc}:{min(delay_lines) + 1}: a port delay stands before the budget procedures")
    header_end = min(budget_lines)
    while header_end > 0 and lines[header_end - 1].startswith("#"):
        header_end -= 1

    def port_block(corner):
        written = []
        count = 0
        for line in lines[first:last + 1]:
            match = DELAY.fullmatch(line)
            if re.match(r"\s*set_(input|output)_delay\b", line) and not match:
                fail(f"cannot read the port delay '{line.strip()}'")
            if not match:
                written.append(f"  {line}" if line.strip() else "")
                continue
            indent, command, reference, side, budget, objects = match.groups()
            if reference not in references:
                fail(f"${reference} is no at_mean_arrival result")
            # Count -max from the reference register's late arrival and -min from its early one, as sign-off does
            clock = references[reference]
            _, early, late = arrivals[corner][clock]
            arrival = late if side == "-max" else early
            delay = evaluate(budget, variables)
            delay += arrival if command == "set_input_delay" else -arrival
            written.append(f"  {indent}{command} -clock {clock} {side} {number(delay)} {objects}")
            count += 1
        return written, count

    # Exceptions for the top, with their numbers
    exceptions = []
    for line in lines[last + 1:]:
        code = line.split("#", 1)[0].strip()
        if not re.match(r"set_(max_delay|min_delay|false_path|multicycle_path)\b", code):
            continue
        code = re.sub(r"\$(\w+)", lambda match: number(evaluate(match.group(0), variables)), code)
        exceptions.append(code)

    clocks = sorted(set(references.values()))
    layout_sum = sha256(args.netlist)
    body = [
        f"# Generated by scripts/handoff_sdc.py from {args.sdc}; do not edit",
        f"# Layout: {args.layout} of run {args.run}, {os.path.basename(args.netlist)} SHA-256 {layout_sum}, "
        f"parasitics {parasitics.pop()}",
        "# Corners: " + ", ".join(f"{corner} ({text})" for corner, text in CORNERS.items()) +
        "; set sct_corner to one of them before reading",
    ]
    if args.period is not None:
        body += [
            f"# Grade: {grade_name(args.grade)}, core_clk period {number(args.period)} ps",
            "#   Every number below holds this period's budgets, so use the file of the grade that you time.",
        ]
    body += [
        "",
        "# Reference registers",
        "# Sign-off counts each port budget from the clock arrival at one register of the port's clock, the one",
        "# nearest the registers' mean arrival at that corner, late for -max and early for -min. The port delays",
        "# below hold these arrivals, measured in sta on this layout with the derates of this file:",
    ]
    pin_width = max(len(arrivals[corner][clock][0]) for corner in CORNERS for clock in clocks)
    clock_width = max(len(clock) for clock in clocks)
    for corner in CORNERS:
        for clock in clocks:
            pin, early, late = arrivals[corner][clock]
            body.append(f"#   {corner}  {clock:<{clock_width}}  {pin:<{pin_width}}  "
                        f"early {early:5.1f} ps, late {late:5.1f} ps")
    body += [
        "# An input delay is its budget plus the arrival, and an output delay its budget less the arrival.",
        "",
        "# At the top",
        "# The Liberty views hold none of the exceptions below. The crossings between cfg_clk and core_clk",
        "# lie inside the views, and each reset port has only a setup arc against its own clock, counted from",
        "# the clock pin and without the bound. A top that times the block, by its views or flat, must repeat",
        "# these on the clocks and reset sources that drive its ports, so that it matches sign-off:",
    ]
    body += [f"#   {code}" for code in exceptions]
    body += [
        "# A clock group or a full false path between the two clocks would drop the bound, so use neither.",
        "# Timed by the views, a reset port's setup arc still holds the clock latency to its synchronizer, so",
        "# the same bound reads better than sign-off by that latency (" +
        ("the arcs table of each grade beside the views gives it)." if args.period is None
         else f"arcs_{args.grade}.txt beside the views gives it)."),
        "",
    ]
    body += lines[:header_end] if args.period is None else fix_period(lines[:header_end], args.period, args.grade)
    body += [
        "# Corner",
        "if {![info exists sct_corner] || $sct_corner ni {" + " ".join(CORNERS) + "}} {",
        "  error \"set sct_corner to " + " or ".join(CORNERS) + " before reading this file\"",
        "}",
        "",
    ]
    total = None
    for corner in CORNERS:
        counted = ", ".join(f"{clock} {number(arrivals[corner][clock][1])} and {number(arrivals[corner][clock][2])} ps"
                            for clock in clocks)
        written, count = port_block(corner)
        if total is not None and count != total:
            fail("the corners have different numbers of port delays")
        total = count
        body += [
            f"# Port delays at {corner}",
            "# Each counts from the clock's edge at its port, and holds the budget with the reference register's early",
            f"# or late arrival at {corner} in function mode ({counted}).",
            f"if {{$sct_corner eq \"{corner}\"}} {{",
        ]
        while written and not written[0]:
            written.pop(0)
        body += written
        body += ["}", ""]
    rest = lines[last + 1:]
    while rest and not rest[0].strip():
        rest.pop(0)
    body += rest

    text = "\n".join(body) + "\n"
    for word in ("at_mean_arrival", "mean_clock_arrival", "reference_pin", BUDGET_PROCEDURES, PERIOD_VARIABLE):
        if word in text:
            fail(f"the hand-off constraints still hold {word}")
    with open(args.out + ".part", "w") as out:
        out.write(text)
    os.replace(args.out + ".part", args.out)
    grade = "" if args.period is None else f" at core_clk {number(args.period)} ps"
    print(f"handoff_sdc: wrote {args.out} with {total} port delays at each of {len(CORNERS)} corners{grade}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
