#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import bisect
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

REACH_UM = 20.0
MIN_MODULES = 90
MACRO = "fakeram7_256x256"
NAME = re.compile(r"spare_(\d{3})_(\w+)$")
TIE_ROLE = "tie"
CLOCK_PORTS = {"core_clk", "cfg_clk"}
SCAN_PORT = re.compile(r"scan_(en|in|out)\b")
SCAN_PINS = {"SI", "SE"}
EXAMPLES = 3

# The band's rows end this far east of the core's west edge, and the east column lies beyond, as the
# spare grid is laid.
BAND_LENGTH_UM = 309.2


class Unreadable(Exception):
    pass


def say(message):
    print(f"spare-check: {message}", flush=True)


def unescape(name):
    return name.replace("\\", "")


def read_module(path):
    """Roles of one module and the master of each."""
    if not os.path.isfile(path):
        raise Unreadable(f"module list {path} does not exist")
    roles = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or not re.fullmatch(r"\w+", fields[0]):
                raise Unreadable(f"{path} line {number}: expected a role and a master, found '{line}'")
            if fields[0] in roles:
                raise Unreadable(f"{path} line {number}: role {fields[0]} is given twice")
            roles[fields[0]] = fields[1]
    if TIE_ROLE not in roles or len(roles) < 2:
        raise Unreadable(f"{path} names no tie cell or no spare")
    return roles


def read_used(path):
    """Spares that a change uses, from the rows 'spare NAME MASTER' of its list of changes."""
    if not os.path.isfile(path):
        raise Unreadable(f"list of used spares {path} does not exist")
    used = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if fields[:1] != ["spare"]:
                continue
            if len(fields) != 3:
                raise Unreadable(f"{path} line {number}: expected spare, a cell and its master, found '{line.strip()}'")
            used[unescape(fields[1])] = fields[2]
    if not used:
        raise Unreadable(f"{path} names no used spare")
    return used


def strangers(used, spares):
    """Listed names that are no usable spare of the layout, with the reason for each."""
    found = {}
    for name, master in sorted(used.items()):
        match = NAME.match(name)
        if name not in spares:
            found[name] = "no spare cell of that name"
        elif match and match.group(2) == TIE_ROLE:
            found[name] = "a tie cell"
        elif spares[name] != master:
            found[name] = f"listed as {master}, placed as {spares[name]}"
    return found


def read_lef(paths):
    """Class, size and pins (direction and use) of every master, and the sites."""
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"LEF {path} does not exist")
        master = site = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = masters[words[1]] = {"class": "", "size": None, "pins": {}}
                    name, pin = words[1], None
                elif key == "SITE" and master is None and site is None:
                    site = words[1]
                elif key == "SIZE" and site is not None:
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and site is not None and words[1:2] == [site]:
                    site = None
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif key == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and key == "DIRECTION":
                    master["pins"][pin]["direction"] = words[1]
                elif pin and key == "USE":
                    master["pins"][pin]["use"] = words[1]
                elif key == "END" and pin and words[1:2] == [pin]:
                    pin = None
                elif key == "END" and words[1:2] == [name]:
                    master = None
    return masters, sites


def statements(lines, first):
    """Statements of a DEF section, each as one string, from the line after its header."""
    text = []
    for line in lines:
        if line.startswith("END "):
            if text and "".join(text).strip():
                raise Unreadable(f"unfinished statement before '{line.strip()}'")
            return
        if not text and line.endswith(";\n"):
            yield line
            continue
        text.append(line)
        if ";" in line:
            yield " ".join(text)
            text = []
    raise Unreadable(f"section {first} has no end")


def read_def(path, blocks):
    """Units, rows, components, ports, blockages and the nets that reach a spare."""
    if not os.path.isfile(path):
        raise Unreadable(f"DEF {path} does not exist")
    design = {"units": None, "rows": [], "components": {}, "ports": {}, "blockages": [],
              "nets": {}, "net_count": 0, "sections": set()}
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(line.split()[3])
            elif line.startswith("ROW "):
                design["rows"].append(line.split())
            elif line.startswith("COMPONENTS "):
                read_components(design, lines, int(line.split()[1]), blocks)
            elif line.startswith("PINS "):
                read_ports(design, lines, int(line.split()[1]))
            elif line.startswith("BLOCKAGES "):
                read_blockages(design, lines)
            elif line.startswith("NETS "):
                read_nets(design, lines, int(line.split()[1]))
            elif line.startswith("END DESIGN"):
                design["sections"].add("END DESIGN")
    if not design["units"]:
        raise Unreadable(f"{path} gives no units")
    for needed in ("COMPONENTS", "PINS", "NETS", "END DESIGN"):
        if needed not in design["sections"]:
            raise Unreadable(f"{path} has no {needed} section or it was cut short")
    if not design["rows"]:
        raise Unreadable(f"{path} has no ROW statements")
    return design


# Only spares and macros are placed in the record, because the fill of a final DEF is most of it.
def read_components(design, lines, count, blocks):
    units = design["units"]
    components = design["components"]
    for statement in statements(lines, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"component not read: {statement.strip()[:120]}")
        name = words[1]
        place = None
        if name.startswith("spare_") or words[2] in blocks:
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (int(words[at + 2]) / units, int(words[at + 3]) / units, words[at + 5])
        components[unescape(name) if "\\" in name else name] = (words[2], place)
    if len(components) != count:
        raise Unreadable(f"COMPONENTS declares {count} and holds {len(components)}")
    design["sections"].add("COMPONENTS")


def read_ports(design, lines, count):
    for statement in statements(lines, "PINS"):
        match = re.search(r"-\s+(\S+)\s+\+ NET\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"port not read: {statement.strip()[:120]}")
        use = re.search(r"\+ USE (\w+)", statement)
        design["ports"][unescape(match.group(1))] = use.group(1) if use else "SIGNAL"
    if len(design["ports"]) != count:
        raise Unreadable(f"PINS declares {count} and holds {len(design['ports'])}")
    design["sections"].add("PINS")


def read_blockages(design, lines):
    units = design["units"]
    for statement in statements(lines, "BLOCKAGES"):
        if not statement.split()[1:2] == ["PLACEMENT"] or "+ PARTIAL" in statement:
            continue
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            left, bottom, right, top = (int(value) / units for value in rect)
            design["blockages"].append((min(left, right), min(bottom, top), max(left, right), max(bottom, top)))


# Nets are read line by line, because the routed wiring of a final DEF is most of the file.
def read_nets(design, lines, count):
    found = 0
    name = None
    header = []
    use = None
    in_header = False

    def finish():
        if name is None:
            return
        text = " ".join(header).split(" + ")[0]
        if "spare_" not in text:
            return
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]
        design["nets"][name] = (connections, use)

    for line in lines:
        stripped = line.lstrip()
        if line.startswith("END NETS"):
            finish()
            if found != count:
                raise Unreadable(f"NETS declares {count} and holds {found}")
            design["net_count"] = found
            design["sections"].add("NETS")
            return
        if stripped.startswith("- "):
            finish()
            found += 1
            name = unescape(stripped.split(None, 2)[1])
            header = [stripped]
            in_header = True
            match = re.search(r"\+ USE (\w+)", stripped)
            use = match.group(1) if match else None
        elif in_header and stripped.startswith("("):
            header.append(stripped)
        else:
            in_header = False
            if stripped.startswith("+ USE "):
                use = stripped.split()[2]
    raise Unreadable("section NETS has no end")


# Footprint of a placed cell, with the size turned for the rotated orientations
def footprint(masters, master, place):
    width, height = masters[master]["size"]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def function_of(connections, use, components, masters, spares):
    """Clock and scan functions that a net's own use, ports and other cells' pins give it."""
    found = set()
    if use == "CLOCK":
        found.add("clock")
    if use == "SCAN":
        found.add("scan")
    for inst, pin in connections:
        if inst in spares:
            continue
        if inst == "PIN":
            if pin in CLOCK_PORTS:
                found.add("clock")
            if SCAN_PORT.match(pin):
                found.add("scan")
            continue
        master = masters.get(components[inst][0], {}) if inst in components else {}
        info = master.get("pins", {}).get(pin, {})
        if info.get("use") == "CLOCK" or (master.get("class") == "BLOCK" and pin.lower() == "clk"):
            found.add("clock")
        if pin in SCAN_PINS:
            found.add("scan")
    return found


# Row reach
# Along each edge of each row, the distance to the nearest module is the lower envelope of one
# parabola for each module. Each piece of that envelope is convex, so its largest value lies at a
# piece's end or at a segment's end, and these points are exact where a grid would only sample.
def envelope(centres, y):
    """Pieces of the lower envelope of (x - cx)^2 + (y - cy)^2, as breakpoints and parabolas."""
    hull = []
    starts = []
    for cx, cy, module in centres:
        offset = (y - cy) ** 2
        if hull and hull[-1][0] == cx:
            if hull[-1][1] <= offset:
                continue
            hull.pop()
            starts.pop()
        while hull:
            px, poffset, _ = hull[-1]
            start = ((offset + cx * cx) - (poffset + px * px)) / (2 * (cx - px))
            if start <= starts[-1]:
                hull.pop()
                starts.pop()
                continue
            break
        starts.append(-math.inf if not hull else start)
        hull.append((cx, offset, module))
    return starts, hull


def row_lines(rows, excluded):
    """Free segments of every row edge, by height, and the free row area."""
    lines = {}
    area = 0.0
    for left, bottom, right, top in rows:
        blocked = sorted((box[0], box[2]) for box in excluded
                         if box[1] < top - 1e-6 and box[3] > bottom + 1e-6 and box[0] < right and box[2] > left)
        segments = []
        start = left
        for low, high in blocked:
            if low > start:
                segments.append((start, min(low, right)))
            start = max(start, high)
        if start < right:
            segments.append((start, right))
        for y in (bottom, top):
            lines.setdefault(round(y, 4), []).extend(segments)
        area += sum(high - low for low, high in segments) * (top - bottom)
    return lines, area


def reach(lines, centres):
    """Largest distance from a row point to the nearest centre, with its place and module."""
    centres = sorted(centres)
    worst = (-1.0, None, None, None)
    for y, segments in lines.items():
        starts, hull = envelope(centres, y)
        for low, high in segments:
            first = bisect.bisect_right(starts, low) - 1
            last = bisect.bisect_right(starts, high) - 1
            points = [(low, first), (high, last)] + [(starts[k], k) for k in range(first + 1, last + 1)]
            for x, piece in points:
                cx, offset, module = hull[piece]
                distance = math.sqrt((x - cx) ** 2 + offset)
                if distance > worst[0]:
                    worst = (distance, x, y, module)
    return worst


class Findings:
    def __init__(self):
        self.failed = []

    def fail(self, topic, items, how):
        if not items:
            return
        items = sorted(items)
        shown = ", ".join(items[:EXAMPLES]) + (", ..." if len(items) > EXAMPLES else "")
        self.failed.append(topic)
        say(f"FAIL: {len(items)} {how}: {shown}")


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


# Spares used and left, by kind
# A module belongs to the east column when its centre lies east of the band's rows. The used spares
# stay placed, so they still count in the modules and the reach.
def print_used(modules, roles, masters, by_kind, used, rows):
    band_end = min(row[0] for row in rows) + BAND_LENGTH_UM
    east = set()
    for number, cells in modules.items():
        boxes = [footprint(masters, master, place) for _, master, place in cells.values() if place is not None]
        if boxes and (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 > band_end:
            east.add(number)
    used_by_kind = Counter()
    east_left = Counter()
    for number, cells in modules.items():
        for role, (name, master, _) in cells.items():
            if name in used:
                used_by_kind[(role, master)] += 1
            elif number in east:
                east_left[(role, master)] += 1
    print(f"  {'Spares by kind':<34}{'count':>6}{'used':>6}{'left':>6}{'left east':>11}")
    for role, master in roles.items():
        count = by_kind.get((role, master), 0)
        taken = used_by_kind[(role, master)]
        print(f"    {role:<8} {master:<23}{count:>6}{taken:>6}{count - taken:>6}{east_left[(role, master)]:>11}")
    spares = [key for key in roles.items() if key[0] != TIE_ROLE]
    flops = [key for key in spares if "CLK" in masters[key[1]]["pins"]]
    total = sum(by_kind.get(key, 0) for key in spares)
    taken = sum(used_by_kind[key] for key in spares)
    taken_flops = sum(used_by_kind[key] for key in flops)
    left_east = sum(east_left[key] for key in spares)
    left_east_flops = sum(east_left[key] for key in flops)
    print(f"  {'Spares used':<34}{taken} of {total} ({counted(taken - taken_flops, 'gate')} and"
          f" {counted(taken_flops, 'flop')})")
    print(f"  {'Spares left in the east column':<34}{left_east} ({counted(left_east - left_east_flops, 'gate')} and"
          f" {counted(left_east_flops, 'flop')}) in {len(east)} modules east of x = {band_end:.2f} um")


def check(design, masters, roles, min_modules, limit, used=None):
    findings = Findings()
    components = design["components"]
    nets = design["nets"]
    used = used or {}

    # Sort the spares into modules
    spares = {name: value for name, value in components.items() if name.startswith("spare_")}
    modules = defaultdict(dict)
    misnamed = []
    for name, (master, place) in spares.items():
        match = NAME.match(name)
        if not match or match.group(2) not in roles:
            misnamed.append(name)
            continue
        modules[match.group(1)][match.group(2)] = (name, master, place)
    findings.fail("names", misnamed, "cells named spare_ fit no role of the module list")
    unusable = strangers(used, {name: master for name, (master, _) in spares.items()})
    findings.fail("used", [f"{name} ({reason})" for name, reason in unusable.items()],
                  "listed names are no usable spare cell of the layout")
    used = {name: master for name, master in used.items() if name not in unusable}

    # Check every module against the module list
    incomplete = {}
    for number, cells in sorted(modules.items()):
        faults = []
        missing = [role for role in roles if role not in cells]
        if missing:
            faults.append("no " + " ".join(missing))
        wrong = [f"{role} is {cells[role][1]}" for role in roles if role in cells and cells[role][1] != roles[role]]
        faults += wrong
        unplaced = [role for role in cells if cells[role][2] is None]
        if unplaced:
            faults.append("unplaced " + " ".join(unplaced))
        if faults:
            incomplete[number] = "; ".join(faults)
    numbers = sorted(int(number) for number in modules)
    gaps = [f"{number:03d}" for number in range(numbers[-1] + 1) if f"{number:03d}" not in modules] if numbers else []
    findings.fail("numbers", gaps, "module numbers are missing below the highest")
    findings.fail("modules", [f"{number} ({fault})" for number, fault in incomplete.items()], "modules are incomplete")
    complete = [number for number in modules if number not in incomplete]
    if len(complete) < min_modules:
        findings.failed.append("count")
        say(f"FAIL: {len(complete)} complete modules, at least {min_modules} expected")

    # Follow every spare pin to its net
    pin_nets = defaultdict(list)
    for net, (connections, _) in nets.items():
        for inst, pin in connections:
            if inst in spares:
                pin_nets[(inst, pin)].append(net)
    open_inputs = []
    off_tie = []
    driven_outputs = []
    functions = []
    for name, (master, _) in spares.items():
        match = NAME.match(name)
        if not match or match.group(2) not in roles or name in used:
            continue
        tie_net = f"spare_{match.group(1)}_tie_net"
        for pin, info in masters[master]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            on = pin_nets.get((name, pin), [])
            if info["direction"] == "OUTPUT" and match.group(2) != TIE_ROLE:
                driven_outputs += [f"{name}/{pin} on {net}" for net in on]
            elif info["direction"] == "OUTPUT" or info["direction"] == "INPUT":
                if not on:
                    open_inputs.append(f"{name}/{pin}")
                off_tie += [f"{name}/{pin} on {net}" for net in on if net != tie_net]
            for net in on:
                connections, use = nets[net]
                function = function_of(connections, use, components, masters, spares)
                if function:
                    functions.append(f"{name}/{pin} on {net} ({' and '.join(sorted(function))})")
    findings.fail("open", open_inputs, "spare pins are open (inputs or a tie output)")
    findings.fail("tie", off_tie, "spare pins are on a net other than their module's tie net")
    findings.fail("outputs", driven_outputs, "spare outputs are connected")
    findings.fail("function", functions, "spare pins are on a net with a clock or scan function")
    unclocked = []
    for number, cells in modules.items():
        unclocked += [f"{name}/CLK" for name, master, _ in cells.values()
                      if "CLK" in masters[master]["pins"] and name not in used
                      and pin_nets.get((name, "CLK")) != [f"spare_{number}_tie_net"]]
    findings.fail("flop clock", unclocked, "spare flop clock pins are not on their tie net")

    # A used flop keeps its scan pins on the tie and feeds no scan input
    chained = []
    for name in sorted(used):
        match = NAME.match(name)
        if not match or match.group(2) not in roles:
            continue
        pins = masters[spares[name][0]]["pins"]
        if "CLK" not in pins:
            continue
        tie_net = f"spare_{match.group(1)}_tie_net"
        for pin in sorted(SCAN_PINS & set(pins)):
            on = pin_nets.get((name, pin), [])
            if not on:
                chained.append(f"{name}/{pin} open")
            chained += [f"{name}/{pin} on {net}" for net in on if net != tie_net]
        for pin, info in sorted(pins.items()):
            if info["direction"] != "OUTPUT":
                continue
            for net in pin_nets.get((name, pin), []):
                if "scan" in function_of(*nets[net], components, masters, spares):
                    chained.append(f"{name}/{pin} on {net} (scan)")
    findings.fail("used flop", chained, "pins of used spare flops are on a scan chain or off their tie")

    # Tie nets hold their module's spare inputs and nothing else
    strays = []
    for net, (connections, _) in nets.items():
        match = re.fullmatch(r"spare_(\d{3})_tie_net", net)
        if not match:
            continue
        own = re.compile(rf"spare_{match.group(1)}_")
        strays += [f"{inst}/{pin} on {net}" for inst, pin in connections if not own.match(inst)]
    findings.fail("strays", strays, "pins of other cells are on a spare tie net")

    # Module positions and the reach from every row point
    excluded = list(design["blockages"])
    rows = []
    for name, (master, place) in components.items():
        if place is not None and masters[master]["class"] == "BLOCK":
            excluded.append(footprint(masters, master, place))
    for words in design["rows"]:
        site, x, y = words[2], float(words[3]), float(words[4])
        across, up = int(words[7]), int(words[9])
        step_x, step_y = float(words[11]), float(words[12])
        width, height = design["sites"][site]
        units = design["units"]
        rows.append((x / units, y / units,
                     x / units + (across * step_x / units if across > 1 else width),
                     y / units + (up * step_y / units if up > 1 else height)))
    centres = []
    extents = []
    for number in complete:
        boxes = [footprint(masters, master, place) for _, master, place in modules[number].values()]
        left, bottom = min(b[0] for b in boxes), min(b[1] for b in boxes)
        right, top = max(b[2] for b in boxes), max(b[3] for b in boxes)
        centres.append(((left + right) / 2, (bottom + top) / 2, number))
        extents.append((math.hypot(right - left, top - bottom), number))
    lines, area = row_lines(rows, excluded)
    distance = math.inf
    if not centres:
        where = "no complete module"
    elif area == 0:
        where = "nowhere, because no row lies outside the macros and blockages"
    else:
        distance, x, y, module = reach(lines, centres)
        where = f"{distance:.2f} um at ({x:.2f}, {y:.2f}) um, nearest module {module}"
    if distance > limit:
        findings.failed.append("reach")
        say(f"FAIL: the farthest row point lies {where}, beyond {limit:g} um")

    # Summary
    by_kind = Counter((NAME.match(name).group(2), master) for name, (master, _) in spares.items()
                      if NAME.match(name) and NAME.match(name).group(2) in roles)
    sizes = Counter(len(cells) for cells in modules.values())
    print()
    print(f"  {'Modules':<34}{len(modules)} ({len(complete)} complete"
          + "".join(f", {count} with {size} cells" for size, count in sorted(sizes.items())) + ")")
    print(f"  {'Spare cells':<34}{len(spares)} with the tie cells")
    if used:
        print_used(modules, roles, masters, by_kind, used, rows)
    else:
        print(f"  {'Spares by kind':<34}{'count':>6}")
        for role, master in roles.items():
            print(f"    {role:<8} {master:<23}{by_kind.get((role, master), 0):>6}")
    for (role, master), count in sorted(by_kind.items()):
        if roles.get(role) != master:
            print(f"    {role:<8} {master:<23}{count:>6}  (wrong master)")
    listed = ", ".join(f"{number} ({fault})" for number, fault in sorted(incomplete.items())[:EXAMPLES])
    print(f"  {'Incomplete modules':<34}{len(incomplete)}" + (f": {listed}" if listed else ""))
    if extents:
        spread, module = max(extents)
        print(f"  {'Widest module':<34}{spread:.2f} um across ({module})")
    print(f"  {'Worst reach':<34}{where}, limit {limit:g} um")
    print(f"  {'Row area measured':<34}{area:.0f} um2 on {len(rows)} rows, "
          f"{len(excluded)} macros and blockages set aside")
    print()
    return findings.failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed, clock tree, routed or final DEF")
    parser.add_argument("--modules", default="flow/spare_module.tsv", help="roles and masters of one module")
    parser.add_argument("--min-modules", type=int, default=MIN_MODULES, help="fewest complete modules")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="largest distance from a row point to a module, um")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and the memory)")
    parser.add_argument("--used", action="append",
                        help="list of the spares that a change uses, rows 'spare NAME MASTER'; may be given more than once")
    arguments = parser.parse_args()

    started = time.monotonic()
    try:
        roles = read_module(arguments.modules)
        lefs = arguments.lef
        if not lefs:
            if not os.environ.get("FLOW_HOME"):
                raise Unreadable("FLOW_HOME is not set, so the kit's LEF cannot be found")
            platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
            lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
            lefs.append(os.path.join(platform, f"{MACRO}.lef"))
        masters, sites = read_lef(lefs)
        unknown = [master for master in roles.values() if master not in masters]
        if unknown:
            raise Unreadable(f"masters of the module list are in no LEF: {' '.join(unknown)}")
        say(f"{arguments.modules}: {len(roles) - 1} spares and a tie cell a module")
        used = {}
        for path in arguments.used or []:
            listed = read_used(path)
            say(f"{path}: spares that the change uses, judged as design cells: {len(listed)}")
            used |= listed

        say(f"reading {arguments.def_path}")
        design = read_def(arguments.def_path, {name for name, master in masters.items() if master["class"] == "BLOCK"})
        design["sites"] = sites
        unknown = sorted({master for master, _ in design["components"].values() if master not in masters})
        if unknown:
            raise Unreadable(f"masters of the DEF are in no LEF: {' '.join(unknown[:EXAMPLES])}")
        unknown = sorted({words[2] for words in design["rows"] if words[2] not in sites})
        if unknown or any(len(words) < 13 or words[6] != "DO" for words in design["rows"]):
            raise Unreadable(f"rows not read (sites {' '.join(unknown)})")
        say(f"{len(design['components'])} components, {design['net_count']} nets, {len(design['rows'])} rows,"
            f" {len(design['nets'])} nets with spare pins, read in {time.monotonic() - started:.1f} s")
    except (Unreadable, OSError, ValueError, IndexError, TypeError, KeyError) as error:
        say(f"FAIL: input not read: {error}")
        return 2

    failed = check(design, masters, roles, arguments.min_modules, arguments.reach, used)
    elapsed = time.monotonic() - started
    if failed:
        say(f"FAIL: {', '.join(failed)}, {elapsed:.1f} s")
        return 1
    say(f"PASS, {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
