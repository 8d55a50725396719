#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import ast
import hashlib
import operator
import os
import re
import subprocess
import sys
import tempfile

from handoff_lef import read_spacing

CELL = "sct"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M7"
SUPPLY_ABOVE = ["V7", "M8", "M9"]
TECH_LEF = "asap7_tech_1x_201209.lef"
VIEWS = {"gds": "sct.gds", "lef": "sct.lef", "liberty_ss": "sct_slow.lib", "liberty_ff": "sct_fast.lib",
         "netlist": "sct.v", "spef": "sct.spef", "sdc_shift": "sct_shift.sdc"}
GRADE_VIEWS = {"sdc_func_{grade}": "sct_func_{grade}.sdc", "arcs_{grade}": "arcs_{grade}.txt"}
BUDGET_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival|reference_pin|/opt/signoff|CORE_PERIOD_PS|^\s*source\b")
# Port delays are written to 0.1 ps
DELAY_ROUNDING = 0.051
CREDIT_OUTPUTS = ["dm0_credit", "dm1_credit"]
KIT_BUFFER = "BUFx2_ASAP7_75t_R"
CLOCKS = ["core_clk", "cfg_clk"]
# Bound the views' slack to 15 ps of sign-off's. The views and their port delays carry the final routes' own
# extraction and sign-off its own, and the two differ by up to 14 ps at the FFT outputs at SS.
ARC_RESIDUAL = 15
STA_TIMEOUT = 600

# Kit Liberty of each corner
KIT_GROUPS = ["AO_{vt}_{tag}_nldm_211120.lib.gz", "INVBUF_{vt}_{tag}_nldm_220122.lib.gz",
              "OA_{vt}_{tag}_nldm_211120.lib.gz", "SIMPLE_{vt}_{tag}_nldm_211120.lib.gz",
              "SEQ_{vt}_{tag}_nldm_220123.lib"]
CORNER_TAGS = {"slow": "SS", "fast": "FF"}

failures = []


def report(name, condition, detail):
    print(f"check_views: {'PASS' if condition else 'FAIL'} {name}: {detail}", flush=True)
    if not condition:
        failures.append(name)


def progress(message):
    print(f"check_views: {message}", flush=True)


# Evaluate a constant expression of the package
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
             ast.FloorDiv: operator.floordiv, ast.Div: operator.floordiv, ast.Mod: operator.mod,
             ast.LShift: operator.lshift, ast.RShift: operator.rshift}


def evaluate(text, constants):
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in constants:
            return constants[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        raise ValueError(f"cannot evaluate '{text}'")
    return walk(ast.parse(text.strip(), mode="eval"))


def read_package(path):
    constants = {}
    with open(path) as package:
        for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", package.read()):
            try:
                constants[match.group(1)] = evaluate(match.group(2), constants)
            except (ValueError, SyntaxError):
                pass
    return constants


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_rtl_ports(path, constants):
    """Ports of the top module in order, as (name, direction, msb, lsb), and every bit."""
    with open(path) as rtl:
        text = strip_comments(rtl.read())
    header = re.search(rf"\bmodule\s+{CELL}\b.*?\((.*?)\);", text, flags=re.S)
    if not header:
        raise ValueError(f"{path} has no module {CELL} with a port list")
    ports = []
    for line in header.group(1).splitlines():
        line = line.strip().rstrip(",").strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)", line)
        if not match:
            raise ValueError(f"{path}: cannot read the port declaration '{line}'")
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports.append((name, direction, None, None))
        else:
            ports.append((name, direction, evaluate(msb, constants), evaluate(lsb, constants)))
    return ports


def port_bits(ports):
    bits = {}
    for name, direction, msb, lsb in ports:
        if msb is None:
            bits[name] = direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits


def compare_bits(name, expected, found, what):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(bit for bit in expected if bit in found and found[bit] != expected[bit])
    detail = f"{len(found)} {what}, {len(expected)} port bits in the RTL"
    for label, names in (("missing", missing), ("extra", extra), ("wrong direction", turned)):
        if names:
            shown = ", ".join(names[:8]) + (" ..." if len(names) > 8 else "")
            detail += f"; {label} {len(names)}: {shown}"
    report(name, not (missing or extra or turned), detail)


def read_lef(path):
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obs": {}}
    pin = None
    in_port = False
    in_obs = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if macro["name"] is not None:
                    raise ValueError(f"{path} holds more than one macro")
                macro["name"] = words[1]
            elif macro["name"] is None:
                continue
            elif key == "PIN":
                pin = {"direction": None, "use": None, "layers": set(), "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                in_obs = True
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "PORT":
                in_port = True
            elif key == "LAYER":
                layer = words[1]
                if pin is not None and in_port:
                    pin["layers"].add(layer)
            elif key == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obs:
                    macro["obs"].setdefault(layer, []).append(box)
                elif pin is not None and in_port:
                    pin["shapes"].append((layer, box))
            elif key == "END":
                if in_obs and len(words) == 1:
                    in_obs = False
                elif pin is not None and in_port and len(words) == 1:
                    in_port = False
                elif pin is not None and len(words) > 1:
                    pin = None
            elif pin is None and not in_obs and key == "CLASS":
                macro["class"] = words[1]
            elif pin is None and not in_obs and key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
    return macro


def overlaps(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and \
        min(first[3], second[3]) - max(first[1], second[1]) > 1e-6


def grown(box, margin, size):
    return (max(box[0] - margin, 0.0), max(box[1] - margin, 0.0),
            min(box[2] + margin, size[0]), min(box[3] + margin, size[1]))


def on_edge(box, size):
    return box[0] <= 1e-6 or box[1] <= 1e-6 or box[2] >= size[0] - 1e-6 or box[3] >= size[1] - 1e-6


def read_die(path):
    units = None
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    raise ValueError(f"{path} gives DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path} has no DIEAREA")


def check_lef(path, bits, die, spacing):
    progress(f"reading {path}")
    macro = read_lef(path)
    report("lef_macro", macro["name"] == CELL and macro["class"] == "BLOCK",
           f"macro {macro['name']} of class {macro['class']}")
    size = macro["size"]
    report("lef_size", size is not None and all(abs(a - b) < 0.0005 for a, b in zip(size, die)),
           f"{size[0]:.3f} x {size[1]:.3f} um against a die of {die[0]:.3f} x {die[1]:.3f} um"
           if size else "no SIZE")
    if size is None:
        return
    signals = {name: pin["direction"] for name, pin in macro["pins"].items() if name not in SUPPLY_PINS}
    compare_bits("lef_pins", bits, signals, "signal pins")
    unshaped = sorted(name for name, pin in macro["pins"].items() if not pin["layers"])
    report("lef_shapes", not unshaped, f"pins without a shape: {', '.join(unshaped[:8]) or 'none'}")

    # Signal pins reachable from outside
    # A pin counts if one of its shapes lies on the die's edge with no obstruction of its layer within the layer's spacing.
    buried = []
    for name in sorted(set(signals) & set(bits)):
        reachable = False
        for layer, box in macro["pins"][name]["shapes"]:
            if layer not in spacing:
                continue
            clearance = grown(box, spacing[layer], size)
            if on_edge(box, size) and not any(overlaps(clearance, obs) for obs in macro["obs"].get(layer, [])):
                reachable = True
                break
        if not reachable:
            buried.append(name)
    layers = sorted({layer for name in signals for layer, _ in macro["pins"][name]["shapes"]})
    report("lef_access", not buried,
           f"{len(signals) - len(buried)} of {len(signals)} signal pins on the edge and clear of obstructions "
           f"on {', '.join(layers)}" + (f"; buried: {', '.join(buried[:8])}" if buried else ""))

    # Supply pins as straps across the die
    for name, use in SUPPLY_PINS.items():
        pin = macro["pins"].get(name)
        if pin is None:
            report("lef_supply", False, f"no pin {name}")
            continue
        report("lef_supply", pin["use"] == use and pin["layers"] == {SUPPLY_LAYER},
               f"{name} is used as {pin['use']} on {', '.join(sorted(pin['layers'])) or 'no layer'}")
        straps = sorted((box for layer, box in pin["shapes"] if layer == SUPPLY_LAYER
                         and box[1] <= 1e-6 and box[3] >= size[1] - 1e-6), key=lambda box: box[0])
        if not straps:
            report("lef_supply", False, f"{name} has no {SUPPLY_LAYER} strap across the die")
            continue
        widths = sorted({round(box[2] - box[0], 4) for box in straps})
        centres = [(box[0] + box[2]) / 2 for box in straps]
        pitches = sorted({round(right - left, 4) for left, right in zip(centres, centres[1:])})
        covered = [box for box in straps if any(overlaps(box, obs) for layer in [SUPPLY_LAYER] + SUPPLY_ABOVE
                                                for obs in macro["obs"].get(layer, []))]
        report("lef_supply", len(widths) == 1 and len(pitches) <= 1 and not covered,
               f"{name}: {len(straps)} straps on {SUPPLY_LAYER} across the die, {'/'.join(map(str, widths))} um wide, "
               f"every {'/'.join(map(str, pitches)) or '-'} um from x = {centres[0]:.3f} um, "
               f"{len(covered)} under an obstruction on {SUPPLY_LAYER} or above")


def read_netlist_ports(path):
    """Directions of every port bit of the netlist's top module."""
    bits = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            words = line.strip()
            if not inside:
                inside = re.match(rf"module\s+{CELL}\b", words) is not None
                continue
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", words)
            if match:
                direction, msb, lsb, names = match.groups()
                for name in (item.strip().lstrip("\\") for item in names.split(",")):
                    if msb is None:
                        bits[name] = direction
                    else:
                        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                            bits[f"{name}[{bit}]"] = direction
            elif bits and words and not words.startswith("//"):
                break
    return bits


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def grade_name(grade):
    return f"{int(grade) / 1000:.2f} GHz"


def read_signoff(path):
    """Worst slack of each port in one sign-off timing folder, as an input's startpoint or an output's endpoint."""
    slacks = {}
    with open(path) as facts:
        for line in facts:
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or words[2] not in ("setup", "hold", "output setup", "output hold", "recovery"):
                continue
            side, port_end, slack, endpoint, startpoint = words[1], words[3], float(words[4]) * 1000, words[5], words[6]
            port = endpoint if port_end == "1" else startpoint
            key = (port, side)
            if "/" not in port and (key not in slacks or slack < slacks[key]):
                slacks[key] = slack
    return slacks


def read_signoff_period(path):
    """core_clk period in ps that one sign-off timing folder was timed at, or None."""
    with open(path) as facts:
        for line in facts:
            words = line.rstrip("\n").split("\t")
            if words[:2] == ["sdc", "create_clock"] and "core_clk" in words and "-period" in words:
                return float(words[words.index("-period") + 1]) * 1000
    return None


def read_budgets(path):
    """Port delays, periods and uncertainty of the project constraints, as the timer wrote them back."""
    budgets = {}
    periods = {}
    uncertainty = {}
    with open(path) as sdc:
        for line in sdc:
            match = re.match(r"create_clock -name (\S+) -period ([-0-9.]+)", line)
            if match:
                periods[match.group(1)] = float(match.group(2))
            match = re.match(r"set_clock_uncertainty -(setup|hold) ([-0-9.]+) (\S+)", line)
            if match:
                uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
            match = re.match(r"set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(max|min) .*"
                             r"\[get_ports \{(\S+)\}\]$", line.strip())
            if match:
                direction, value, clock, side, port = match.groups()
                budgets[(port, side)] = (clock, float(value))
    return budgets, periods, uncertainty


def read_measured(path):
    """Periods and reference registers of one sta session on the final layout."""
    table = {"corner": None, "period": {}, "reference": {}}
    with open(path) as measured:
        for line in measured:
            words = line.rstrip("\n").split("\t")
            if words[0] == "corner":
                table["corner"] = words[1]
            elif words[0] == "period":
                table["period"][words[1]] = float(words[2])
            elif words[0] == "reference":
                table["reference"][words[1]] = (words[2], float(words[3]), float(words[4]))
    return table


def check_manifest(folder, run, layout_sum, grades):
    path = os.path.join(folder, "MANIFEST")
    if not os.path.isfile(path):
        report("manifest", False, f"{path} is missing")
        return
    progress(f"reading {path}")
    listed = {}
    stated_sum = None
    with open(path) as manifest:
        for line in manifest:
            match = re.match(r"# Layout: .* SHA-256 ([0-9a-f]{64})$", line.strip())
            if match:
                stated_sum = match.group(1)
            words = line.split()
            if not words or line.startswith("#") or words[0] == "view":
                continue
            if len(words) < 4:
                report("manifest", False, f"cannot read the line '{line.strip()}'")
                continue
            listed[words[0]] = words[1:4]
    report("manifest", stated_sum == layout_sum,
           f"layout's final netlist SHA-256 {layout_sum[:12]}..., manifest gives {(stated_sum or 'none')[:12]}...")
    expected = dict(VIEWS)
    for grade in grades:
        expected.update({view.format(grade=grade): name.format(grade=grade) for view, name in GRADE_VIEWS.items()})
    for view, name in expected.items():
        if view not in listed:
            report("manifest", False, f"no {view} view listed")
            continue
        listed_name, digest, listed_run = listed[view]
        file_path = os.path.join(folder, listed_name)
        if listed_name != name or not os.path.isfile(file_path) or os.path.getsize(file_path) == 0:
            report("manifest", False, f"{view} view {listed_name} is missing, empty or not {name}")
            continue
        report("manifest", sha256(file_path) == digest and listed_run == run,
               f"{view} view {name} of run {listed_run} matches its checksum")


def check_handoff_sdc(name, path, layout_sum, grade=None, period=None):
    """Hand-off constraints that stand alone, with every port delay a number at each corner."""
    if not os.path.isfile(path):
        report(name, False, f"{path} is missing")
        return None
    progress(f"reading {path}")
    with open(path) as sdc:
        lines = sdc.read().splitlines()
    header = lines[:3]
    report(name, len(header) == 3 and header[0].startswith("# Generated by scripts/handoff_sdc.py")
           and f"SHA-256 {layout_sum}" in header[1] and "SS" in header[2] and "FF" in header[2],
           "first lines name the generator, the layout's final netlist SHA-256 and the corners")
    sourced = [line.strip() for line in lines if BUDGET_WORDS.search(line.split("#", 1)[0])]
    report(name, not sourced, f"needs no port budget procedures{': ' + sourced[0] if sourced else ''}")
    corner = None
    delays = {}
    numeric = re.compile(r"\s*set_(input|output)_delay -clock \S+ -(max|min) -?[0-9]+(\.[0-9]+)? \S.*")
    bad = []
    for line in lines:
        match = re.match(r'if \{\$sct_corner eq "(\w+)"\} \{', line)
        if match:
            corner = match.group(1)
            delays[corner] = 0
        elif line == "}":
            corner = None
        elif re.match(r"\s*set_(input|output)_delay\b", line):
            if corner is None or not numeric.fullmatch(line):
                bad.append(line.strip())
            else:
                delays[corner] += 1
    report(name, sorted(delays) == ["FF", "SS"] and len(set(delays.values())) == 1 and min(delays.values()) > 0
           and not bad, f"port delays as numbers: {', '.join(f'{key} {value}' for key, value in sorted(delays.items()))}"
           + (f"; not a number at a corner: {bad[0]}" if bad else ""))
    top = [line for line in lines if line.startswith("#   set_max_delay") or line.startswith("#   set_false_path")]
    report(name, any("rst_n" in line for line in top) and any("get_clocks" in line for line in top),
           f"{len(top)} exceptions stated for the top")
    named = set()
    for line in lines:
        match = re.fullmatch(r"#\s+(SS|FF)\s+(\S+)\s+\S+/CLK\s+early\s+[0-9.]+ ps, late\s+[0-9.]+ ps", line)
        if match:
            named.add((match.group(1), match.group(2)))
    wanted = {(corner, clock) for corner in CORNER_TAGS.values() for clock in CLOCKS}
    report(name, named == wanted, f"reference register and arrivals named for {len(named & wanted)} of "
           f"{len(wanted)} clocks and corners" + (f"; missing {sorted(wanted - named)}" if wanted - named else ""))
    return lines


def handoff_delays(lines):
    """Port delays of the hand-off constraints as (corner, command, clock, side, value)."""
    delays = []
    corner = None
    for line in lines:
        match = re.match(r'if \{\$sct_corner eq "(\w+)"\} \{', line)
        if match:
            corner = match.group(1)
        elif line == "}":
            corner = None
        match = re.match(r"\s*(set_input_delay|set_output_delay) -clock (\S+) -(max|min) (-?[0-9.]+) ", line)
        if match and corner:
            command, clock, side, value = match.groups()
            delays.append((corner, command, clock, side, float(value)))
    return delays


def check_grade(grade, period, lines, measured, sdc_periods):
    """One grade's constraints at its own period, with the budgets that sta read at that period."""
    label = grade_name(grade)
    stated = [line for line in lines[:6] if line.startswith("# Grade:")]
    set_periods = [float(match.group(1)) for line in lines
                   for match in [re.fullmatch(r"set core_period (-?[0-9.]+)", line.strip())] if match]
    detail = (f"{label}: header '{stated[0][2:] if stated else 'none'}', set core_period "
              f"{'/'.join(f'{value:g}' for value in set_periods) or 'none'}")
    read = {corner: value for corner, value in sdc_periods.items()}
    detail += ", sta reads core_clk at " + (", ".join(f"{value:g} ps at {corner}" for corner, value in sorted(read.items()))
                                           or "no corner")
    report("grade_period", bool(stated) and f"core_clk period {period:g} ps" in stated[0]
           and set_periods == [period] and len(read) == 2
           and all(abs(value - period) < 0.001 for value in read.values()),
           detail + f", against {period:g} ps")

    # Budgets of the grade's sta sessions
    for corner, (table, budgets, periods) in sorted(measured.items()):
        report("grade_period", abs(table["period"].get("core_clk", -1) - period) < 0.001
               and abs(periods.get("core_clk", -1) - period) < 0.001,
               f"{label}: the {corner} session measured core_clk at {table['period'].get('core_clk')} ps "
               f"and wrote back {periods.get('core_clk')} ps")

    # Each port delay less its reference arrival is a budget of the grade, and each budget is written
    delays = handoff_delays(lines)
    unknown = []
    unused = []
    for corner, (table, budgets, periods) in sorted(measured.items()):
        wanted = {}
        for (port, side), (clock, value) in budgets.items():
            wanted.setdefault((clock, side), set()).add(value)
        found = {}
        for delay_corner, command, clock, side, value in delays:
            if delay_corner != corner or clock not in table["reference"]:
                if delay_corner == corner:
                    unknown.append(f"{corner} {command} {clock} {side} {value:g}")
                continue
            _, early, late = table["reference"][clock]
            arrival = late if side == "max" else early
            budget = value - arrival if command == "set_input_delay" else value + arrival
            found.setdefault((clock, side), []).append(budget)
            if not any(abs(budget - known) < DELAY_ROUNDING for known in wanted.get((clock, side), ())):
                unknown.append(f"{corner} {command} {clock} -{side} {value:g} (budget {budget:.1f} ps)")
        for key, values in sorted(wanted.items()):
            for known in sorted(values):
                if not any(abs(budget - known) < DELAY_ROUNDING for budget in found.get(key, [])):
                    unused.append(f"{corner} {key[0]} -{key[1]} {known:g}")
    report("grade_budgets", bool(delays) and not unknown and not unused,
           f"{label}: {len(delays)} port delays against the budgets that sta read at {period:g} ps"
           + (f"; not a budget of the grade: {', '.join(unknown[:3])}" if unknown else "")
           + (f"; budget not written: {', '.join(unused[:3])}" if unused else ""))


def check_arcs(path, grade, period, signoff):
    """Arcs table of one grade with every interface at both corners, and the views' slack within the bound of sign-off's."""
    progress(f"reading {path}")
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        report("arcs", False, f"cannot read {path}: {error.strerror}")
        return
    header = None
    rows = []
    for line in lines:
        if line.startswith("Interface"):
            header = re.split(r"\s{2,}", line.strip())
        elif header and not line.strip():
            break
        elif header and not line.startswith("#"):
            rows.append(dict(zip(header, re.split(r"\s{2,}", line.strip()))))
    if header is None or "Residual" not in header or not rows:
        report("arcs", False, f"{path} holds no table with a Residual column")
        return
    # Residual is the views' slack less sign-off's, or less sta's where the table had no sign-off folder
    against = "Slack sign-off" if all(row.get("Slack sign-off", "-") != "-" for row in rows) else "Slack sta"
    try:
        misread = [row["Port"] for row in rows
                   if abs(float(row["Slack views"]) - float(row[against]) - float(row["Residual"])) > 0.15]
        worst = max(rows, key=lambda row: abs(float(row["Residual"])))
    except (KeyError, ValueError) as error:
        report("arcs", False, f"{path} has a row without a number in a slack or Residual column: {error}")
        return
    corners = {(row["Interface"], row["Check"], row["Corner"]) for row in rows}
    stated = [line for line in lines if line.startswith("# Grade:")]
    report("arcs", len(corners) == len(rows) and len({row["Corner"] for row in rows}) == 2 and not misread
           and abs(float(worst["Residual"])) <= ARC_RESIDUAL
           and bool(stated) and f"core_clk period {period:g} ps" in stated[0],
           f"{grade_name(grade)}: {len(rows)} rows, largest residual {worst['Residual']} ps ({worst['Port']} "
           f"{worst['Check']} {worst['Corner']}) against {ARC_RESIDUAL} ps, each the views' slack less {against}, "
           f"header '{stated[0][2:] if stated else 'none'}'"
           + (f"; Residual is not Slack views less {against} at {', '.join(misread[:4])}" if misread else ""))

    # The grade's own sign-off folder, where one is given
    if signoff is None:
        progress(f"{grade_name(grade)}: no sign-off folder given, so {path} was compared with sta only")
        report("signoff_folder", against == "Slack sta",
               f"{grade_name(grade)}: {path} is read against {against} with no sign-off folder given")
        return
    source = [line for line in lines if line.startswith("# Sign-off:")]
    mismatched = []
    periods = {}
    for corner in CORNER_TAGS.values():
        facts = os.path.join(signoff, "func", corner, "sta.tsv")
        if not os.path.isfile(facts):
            report("signoff_folder", False, f"{facts} is missing")
            return
        periods[corner] = read_signoff_period(facts)
        slacks = read_signoff(facts)
        for row in rows:
            if row["Corner"] != corner:
                continue
            side = "max" if row["Check"] in ("setup", "clock-to-output max") else "min"
            slack = slacks.get((row["Port"], side))
            if slack is None or row.get("Slack sign-off", "-") == "-" or \
                    abs(float(row["Slack sign-off"]) - slack) > 0.051:
                mismatched.append(f"{row['Port']} {side} {corner}")
    report("signoff_folder", bool(source) and signoff in source[0] and not mismatched
           and all(value is not None and abs(value - period) < 0.001 for value in periods.values()),
           f"{grade_name(grade)}: {signoff} timed core_clk at "
           + ", ".join(f"{'none' if value is None else f'{value:g} ps'} at {corner}" for corner, value in periods.items())
           + f" against {period:g} ps, {len(rows) - len(mismatched)} of {len(rows)} rows hold its slack"
           + ("" if source and signoff in source[0] else "; the table does not name this folder")
           + (f"; differs at {', '.join(mismatched[:4])}" if mismatched else ""))


def write_wrapper(path, ports):
    """A top with the block, and a kit buffer on each credit output."""
    lines = ["module views_top ("]
    lines.append(",\n".join(f"  {name}" for name, *_ in ports))
    lines.append(");")
    for name, direction, msb, lsb in ports:
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{width} {name};")
    for name in CREDIT_OUTPUTS:
        lines.append(f"  wire {name}_block;")
    connections = []
    for name, *_ in ports:
        connections.append(f"    .{name}({name}_block)" if name in CREDIT_OUTPUTS else f"    .{name}({name})")
    lines.append(f"  {CELL} block (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    for name in CREDIT_OUTPUTS:
        lines.append(f"  {KIT_BUFFER} {name}_buffer (.A({name}_block), .Y({name}));")
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


STA_SCRIPT = r"""
proc views_run {} {
  foreach library $::kit_libraries {
    read_liberty $library
  }
  read_liberty $::view
  set cells [get_lib_cells */@CELL@]
  if {[llength $cells] != 1} {
    error "found [llength $cells] cells named @CELL@"
  }
  set library [get_name [[lindex $cells 0] liberty_library]]
  puts "views_sta: library $library"
  foreach port [get_lib_pins $library/@CELL@/*] {
    puts "views_sta: port [get_name $port] [get_property $port direction] [$port is_bus]"
  }

  # Link the block with the kit's buffers, and constrain it as the hand-off constraints say
  read_verilog $::wrapper
  link_design views_top
  set ::sct_corner $::corner
  uplevel #0 [list source $::constraints]
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    puts "views_sta: period [get_name $clock] [get_property $clock period]"
  }
  foreach output {@CREDITS@} {
    set pin [get_pins block/$output]
    foreach side {max min} {
      set found 0
      foreach end [find_timing_paths -through $pin -path_delay $side] {
        foreach point [get_property $end points] {
          if {[get_full_name [get_property $point pin]] eq "block/$output"} {
            puts "views_sta: clock_to_output $output $side [get_property $point arrival]"
            set found 1
          }
        }
      }
      if {!$found} {
        error "no $side path through block/$output"
      }
    }
  }
}

if {[catch views_run message]} {
  puts "views_sta: error $message"
  exit 1
}
puts "views_sta: done"
"""


def run_sta(grade, corner, view, constraints, platform, wrapper, folder):
    tag = CORNER_TAGS[corner]
    kit = [os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_" + group.format(vt=vt, tag=tag))
           for vt in ("RVT", "LVT", "SLVT") for group in KIT_GROUPS]
    kit.append(os.path.join(platform, "lib", "NLDM", "fakeram7_256x256.lib"))
    missing = [path for path in kit + [view, constraints] if not os.path.isfile(path)]
    if missing:
        return None, f"missing {', '.join(missing)}"
    script = os.path.join(folder, f"read_{grade}_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write(f"set kit_libraries {{{' '.join(kit)}}}\n")
        handle.write(f"set view {{{os.path.abspath(view)}}}\n")
        handle.write(f"set wrapper {{{wrapper}}}\n")
        handle.write(f"set constraints {{{os.path.abspath(constraints)}}}\n")
        handle.write(f"set corner {tag}\n")
        handle.write(STA_SCRIPT.replace("@CELL@", CELL).replace("@CREDITS@", " ".join(CREDIT_OUTPUTS)))
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True,
                                text=True, timeout=STA_TIMEOUT)
    except FileNotFoundError:
        return None, "sta is not installed"
    except subprocess.TimeoutExpired:
        return None, f"sta took more than {STA_TIMEOUT} s"
    output = result.stdout + result.stderr
    with open(os.path.join(folder, f"read_{grade}_{corner}.log"), "w") as log:
        log.write(output)
    lines = [line[len("views_sta: "):] for line in output.splitlines() if line.startswith("views_sta: ")]
    errors = [line for line in lines if line.startswith("error ")]
    if result.returncode != 0 or errors or "done" not in lines:
        detail = errors[0] if errors else f"exit {result.returncode}"
        tail = [line for line in output.splitlines()
                if re.search(r"\berror\b", line, re.I) and not line.startswith("views_sta: ")][:3]
        return None, "; ".join([detail] + tail)
    warnings = [line for line in output.splitlines() if "Warning" in line and
                (os.path.basename(view) in line or os.path.basename(constraints) in line)]
    if warnings:
        return None, f"{len(warnings)} warnings on the view, first: {warnings[0]}"
    readback = {"library": None, "ports": {}, "clock_to_output": {}, "period": {}}
    for line in lines:
        words = line.split()
        if words[0] == "library":
            readback["library"] = words[1]
        elif words[0] == "port" and words[3] == "0":
            readback["ports"][words[1]] = words[2]
        elif words[0] == "clock_to_output":
            readback["clock_to_output"][(words[1], words[2])] = float(words[3])
        elif words[0] == "period":
            readback["period"][words[1]] = float(words[2])
    return readback, ""


def read_minimum_periods(path):
    """Minimum period of each clock pin, from the Liberty text."""
    periods = {}
    with open(path) as liberty:
        text = liberty.read()
    for clock in CLOCKS:
        start = text.find(f'pin("{clock}")')
        if start < 0:
            continue
        end = text.find("pin(", start + 1)
        block = text[start:end if end > 0 else len(text)]
        match = re.search(r'timing_type\s*:\s*minimum_period\s*;.*?values\s*\(\s*"([-0-9.eE+]+)"', block, flags=re.S)
        if match:
            periods[clock] = float(match.group(1))
    return periods


def per_grade(values, grades, option):
    """GRADE=PATH options as a dictionary, each grade one of those checked."""
    chosen = {}
    for value in values or []:
        grade, separator, path = value.partition("=")
        if not separator or grade not in grades or grade in chosen:
            raise SystemExit(f"check_views: {option} takes GRADE=PATH once per grade of {', '.join(grades)}, "
                             f"not '{value}'")
        chosen[grade] = path
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--rtl", required=True, help="top-level RTL")
    parser.add_argument("--package", required=True, help="package with the port widths")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--grade", action="append", required=True, metavar="GRADE:PERIOD",
                        help="speed grade in MHz and its core_clk period in ps")
    parser.add_argument("--signoff", action="append", metavar="GRADE=PATH", help="sign-off timing folder of a grade")
    parser.add_argument("--lef", help="abstract, instead of the one in --views")
    parser.add_argument("--slow", help="slow timing view, instead of the one in --views")
    parser.add_argument("--fast", help="fast timing view, instead of the one in --views")
    parser.add_argument("--func-sdc", action="append", metavar="GRADE=PATH",
                        help="function mode hand-off constraints of a grade, instead of the one in --views")
    parser.add_argument("--arcs", action="append", metavar="GRADE=PATH",
                        help="arcs table of a grade, instead of the one in --views")
    parser.add_argument("--run", required=True, help="name of the layout run that the views must come from")
    parser.add_argument("--layout-netlist", required=True, help="final netlist of the layout")
    args = parser.parse_args()

    grades = {}
    for value in args.grade:
        grade, _, period = value.partition(":")
        try:
            grades[grade] = float(period)
        except ValueError:
            raise SystemExit(f"check_views: --grade takes GRADE:PERIOD, not '{value}'")
    signoff = per_grade(args.signoff, grades, "--signoff")
    logs = os.path.join(args.views, "log")

    # Ports of the RTL
    progress(f"reading {args.rtl}")
    try:
        ports = read_rtl_ports(args.rtl, read_package(args.package))
    except (OSError, ValueError, SyntaxError) as error:
        report("rtl_ports", False, str(error))
        return 1
    bits = port_bits(ports)
    report("rtl_ports", bool(ports), f"{len(ports)} ports, {len(bits)} bits")

    # Manifest and copies
    if not os.path.isfile(args.layout_netlist):
        report("layout", False, f"{args.layout_netlist} is missing")
        return 1
    layout_sum = sha256(args.layout_netlist)
    check_manifest(args.views, args.run, layout_sum, grades)
    netlist = os.path.join(args.views, f"{CELL}.v")
    if os.path.isfile(netlist):
        progress(f"reading {netlist}")
        compare_bits("netlist_ports", bits, read_netlist_ports(netlist), "netlist port bits")
    else:
        report("netlist_ports", False, f"{netlist} is missing")

    # Abstract
    lef = args.lef or os.path.join(args.views, f"{CELL}.lef")
    tech = os.path.join(args.platform, "lef", TECH_LEF)
    try:
        spacing = read_spacing(tech)
        check_lef(lef, bits, read_die(args.def_file), spacing)
    except (OSError, ValueError, IndexError) as error:
        report("lef", False, str(error))

    with tempfile.TemporaryDirectory(prefix="check_views_") as folder:
        # Copy each given constraints file once, since it may be a pipe and is read more than once
        func_sdc = {grade: os.path.join(args.views, GRADE_VIEWS["sdc_func_{grade}"].format(grade=grade))
                    for grade in grades}
        for grade, path in per_grade(args.func_sdc, grades, "--func-sdc").items():
            func_sdc[grade] = os.path.join(folder, f"given_func_{grade}.sdc")
            try:
                with open(path) as given, open(func_sdc[grade], "w") as copy:
                    copy.write(given.read())
            except OSError as error:
                report(f"handoff_sdc_{grade}", False, f"cannot read {path}: {error.strerror}")
                func_sdc[grade] = path
            progress(f"{grade_name(grade)}: function-mode constraints from {path}")
        arcs = {grade: os.path.join(args.views, GRADE_VIEWS["arcs_{grade}"].format(grade=grade)) for grade in grades}
        arcs.update(per_grade(args.arcs, grades, "--arcs"))

        # Shift-mode constraints, one file for every grade
        check_handoff_sdc("handoff_sdc_shift", os.path.join(args.views, VIEWS["sdc_shift"]), layout_sum)

        # Reference registers, the same at every grade
        measured = {}
        for grade in grades:
            measured[grade] = {}
            for corner in CORNER_TAGS.values():
                table_path = os.path.join(logs, f"measured_{grade}_{corner}.tsv")
                sdc_path = os.path.join(logs, f"measured_{grade}_{corner}.sdc")
                if not (os.path.isfile(table_path) and os.path.isfile(sdc_path)):
                    report("grade_period", False, f"{table_path} or {sdc_path} is missing")
                    continue
                budgets, periods, _ = read_budgets(sdc_path)
                measured[grade][corner] = (read_measured(table_path), budgets, periods)
        references = {grade: {corner: entry[0]["reference"] for corner, entry in tables.items()}
                      for grade, tables in measured.items()}
        first = next(iter(grades))
        differ = [grade for grade in grades if references[grade] != references[first]]
        report("grade_arrivals", all(len(references[grade]) == 2 for grade in grades) and not differ,
               f"reference registers and arrivals of {', '.join(grade_name(grade) for grade in grades)} "
               + (f"differ at {', '.join(grade_name(grade) for grade in differ)}" if differ else "are the same"))

        # Timing views read back with the kit at each grade's constraints
        clock_to_output = {}
        minimum_periods = {}
        wrapper = os.path.join(folder, "views_top.v")
        write_wrapper(wrapper, ports)
        for grade, period in grades.items():
            lines = check_handoff_sdc(f"handoff_sdc_{grade}", func_sdc[grade], layout_sum, grade, period)
            sdc_periods = {}
            for corner in CORNER_TAGS:
                view = getattr(args, corner) or os.path.join(args.views, f"{CELL}_{corner}.lib")
                progress(f"reading {view} in sta with the kit's {corner} cells and {func_sdc[grade]}")
                readback, problem = run_sta(grade, corner, view, func_sdc[grade], args.platform, wrapper, folder)
                report(f"liberty_{corner}_read", readback is not None,
                       problem or f"{view} linked with {KIT_BUFFER} at {grade_name(grade)}")
                if readback is None:
                    continue
                report(f"liberty_{corner}_name", readback["library"] == f"{CELL}_{corner}",
                       f"library {readback['library']}")
                compare_bits(f"liberty_{corner}_ports", bits, readback["ports"], "Liberty port bits")
                if "core_clk" in readback["period"]:
                    sdc_periods[CORNER_TAGS[corner]] = readback["period"]["core_clk"]
                clock_to_output.setdefault(corner, readback["clock_to_output"])
                minimum_periods[corner] = read_minimum_periods(view)
            if lines is not None:
                check_grade(grade, period, lines, measured[grade], sdc_periods)
            check_arcs(arcs[grade], grade, period, signoff.get(grade))

    # Corners kept apart
    if len(clock_to_output) == 2 and len(minimum_periods) == 2:
        for output in CREDIT_OUTPUTS:
            for side in ("max", "min"):
                slow = clock_to_output["slow"].get((output, side))
                fast = clock_to_output["fast"].get((output, side))
                if slow is None or fast is None:
                    report("corners", False, f"no {side} clock-to-output of {output}")
                    continue
                report("corners", fast < slow,
                       f"{side} clock-to-output of {output} is {fast:.1f} ps fast and {slow:.1f} ps slow")
        for clock in CLOCKS:
            slow = minimum_periods["slow"].get(clock)
            fast = minimum_periods["fast"].get(clock)
            if slow is None or fast is None:
                report("corners", False, f"no minimum period of {clock}")
                continue
            report("corners", fast < slow, f"minimum period of {clock} is {fast:.1f} ps fast and {slow:.1f} ps slow")
    else:
        report("corners", False, "a timing view could not be read")

    # Minimum period of the slow view at each grade
    # Sign-off judges the register paths, so the view's figure is shown here and not checked.
    slow_period = minimum_periods.get("slow", {}).get("core_clk")
    if slow_period is not None:
        for grade, period in grades.items():
            progress(f"{grade_name(grade)}: the slow view gives core_clk a minimum period of {slow_period:.1f} ps "
                     f"against {period:g} ps ({period - slow_period:+.1f} ps)")

    if failures:
        progress(f"FAIL, {len(failures)} checks failed: {' '.join(sorted(set(failures)))}")
        return 1
    progress("every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
