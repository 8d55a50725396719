#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

from spare_check import Unreadable, read_used, strangers

# Targets
UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
MACRO = "fakeram7_256x256"
MACROS_PER_ROW = 8
HALO = 2.0
TAP_DISTANCE = 30.0
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
CHAINS = 16
CORE_CHAINS = 15
EDGES = [
    ("west", r"adc[01]_"),
    ("east", r"fft[01]_"),
    ("north", r"dm[01]_"),
    ("south", r"cfg_|core_clk|core_rst_n|scan_"),
]

# Orientations of each chain's macro pairs, west to east
# The south row is mirrored top to bottom, so that both rows' read pins face the band. The macro's
# pins lie on its west edge in R0, so the west macro of a pair must stand in MY or R180, and the
# east one in R0 or MX, for the pair to face its channel.
# South row offset from the core edge, um
SOUTH_ROW_RAISE = 0.024

ORIENTATIONS = {0: ("MY", "R0"), 1: ("R180", "MX")}
DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
CLOCK_PORTS = {"core_clk", "cfg_clk"}
SPARE = "spare_"

failures = []


def check(condition, message):
    print(("pass: " if condition else "FAIL: ") + message)
    if not condition:
        failures.append(message)


def read_lef(paths):
    """Size, class and pin directions of every cell."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def read_def(path):
    """Die, components, pins, blockages, special wiring layers and net connections."""
    with open(path) as def_file:
        text = def_file.read()
    design = {"components": {}, "pins": {}, "blockages": [], "special_layers": set(),
              "net_layers": set(), "nets": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = [[float(v) for v in row] for row in re.findall(
        r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text)]
    design["core"] = [min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
                      max(r[0] + r[2] * r[3] for r in rows) / units, max(r[1] for r in rows) / units + 0.27]

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", statement)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        design["pins"][match.group(1).replace("\\", "")] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }

    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for statement in section.group(1).split(";"):
            if "PLACEMENT" in statement:
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                if rect:
                    design["blockages"].append([float(v) / units for v in rect.groups()])

    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", section.group(1)))

    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if section:
        for statement in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)", statement)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            connections = [(inst.replace("\\", ""), pin) for inst, pin in
                           re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
            design["nets"][name] = connections
            design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    return design


def area(cells, master):
    width, height = cells[master]["size"]
    return width * height


def check_outline(design, cells):
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    aspect = width / height
    check(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"outline {width:.3f} x {height:.3f} um, aspect {aspect:.4f} (target {ASPECT})")

    core_left, core_bottom, core_right, core_top = design["core"]
    core_area = (core_right - core_left) * (core_top - core_bottom)
    total = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master not in cells:
            check(False, f"cell {master} is not in the LEF")
            continue
        total += area(cells, master)
    utilization = total / core_area
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization at the floorplan {100 * utilization:.2f}% of the core "
          f"(target {100 * UTILIZATION:.0f}%, cells, taps and macros)")


def macro_rows(design, cells):
    """Macros by chain, from the hierarchy in their names."""
    rows = defaultdict(list)
    for name, component in design["components"].items():
        if component["master"] != MACRO:
            continue
        match = re.search(r"(?:buffer|chain)\D{0,3}(\d+)", name)
        chain = int(match.group(1)) if match else None
        rows[chain].append((component["x"], name, component))
    for chain in rows:
        rows[chain].sort(key=lambda entry: entry[0] if entry[0] is not None else -1)
    return rows


def check_macros(design, cells):
    left, bottom, right, top = design["core"]
    width, height = cells[MACRO]["size"]
    rows = macro_rows(design, cells)
    check(sorted(rows) == [0, 1] and all(len(rows[c]) == MACROS_PER_ROW for c in (0, 1)),
          f"{MACROS_PER_ROW} macros for each of chains 0 and 1 "
          f"(found {', '.join(f'{c}: {len(rows[c])}' for c in sorted(rows, key=str))})")
    channels = []
    for chain, edge in ((0, "north"), (1, "south")):
        row = rows.get(chain, [])
        placed = all(c["status"] in ("FIXED", "FIRM") for _, _, c in row)
        check(placed and len(row) > 0, f"chain {chain} macros are fixed in place")
        if not placed or not row:
            continue
        # The mirrored south row stands half an M4 track above the core's edge, which puts its
        # flipped pins on the tracks.
        if edge == "north":
            flush = all(abs(c["y"] + height - top) < 0.001 for _, _, c in row)
            check(flush, f"chain {chain} macros are flush with the {edge} edge of the core")
        else:
            flush = all(abs(c["y"] - bottom - SOUTH_ROW_RAISE) < 0.001 for _, _, c in row)
            check(flush, f"chain {chain} macros stand {SOUTH_ROW_RAISE * 1000:.0f} nm above the {edge} edge "
                         f"of the core")
        check(abs(row[0][0] - left) < 0.001, f"chain {chain} row starts at the west edge of the core")
        orientations = [c["orient"] for _, _, c in row]
        west, east = ORIENTATIONS[chain]
        expected = [DEF_ORIENT[west], DEF_ORIENT[east]] * (len(row) // 2)
        check(orientations == expected,
              f"chain {chain} macros stand in face-to-face pairs {west} and {east}, "
              f"{expected[0]} and {expected[1]} in DEF ({' '.join(orientations)})")
        for k in range(0, len(row) - 1, 2):
            channel = (row[k][0] + width, row[k][2]["y"], row[k + 1][0], row[k][2]["y"] + height)
            channels.append(channel)
            if k + 2 < len(row):
                check(row[k + 2][0] >= row[k + 1][0] + width - 0.001,
                      f"chain {chain} pairs {k // 2} and {k // 2 + 1} do not overlap")
    return channels


def covered(box, blockages):
    return any(b[0] <= box[0] + 0.001 and b[1] <= box[1] + 0.001 and
               b[2] >= box[2] - 0.001 and b[3] >= box[3] - 0.001 for b in blockages)


def overlaps(a, b):
    return a[0] < b[2] - 0.001 and b[0] < a[2] - 0.001 and a[1] < b[3] - 0.001 and b[1] < a[3] - 0.001


def check_keepouts(design, cells, channels):
    for channel in channels:
        wide = channel[2] - channel[0]
        check(covered(channel, design["blockages"]) or wide >= 14.0,
              f"channel at x {channel[0]:.2f} to {channel[2]:.2f}, y {channel[1]:.2f} "
              f"is under a placement blockage or wide enough for tapped rows")
    keepouts = list(channels)
    for component in design["components"].values():
        if component["master"] == MACRO and component["x"] is not None:
            width, height = cells[MACRO]["size"]
            keepouts.append((component["x"] - HALO, component["y"] - HALO,
                             component["x"] + width + HALO, component["y"] + height + HALO))
    intruders = []
    for name, component in design["components"].items():
        master = component["master"]
        if cells.get(master, {}).get("class") == "BLOCK" or component["x"] is None:
            continue
        width, height = cells[master]["size"]
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    check(not intruders, f"no cell in a macro halo of {HALO} um or a channel"
          + (f" ({len(intruders)}, such as {intruders[0]})" if intruders else ""))


def check_taps(design, cells):
    taps = defaultdict(list)
    logic = []
    for name, component in design["components"].items():
        master = component["master"]
        if component["x"] is None or cells.get(master, {}).get("class") == "BLOCK":
            continue
        width, height = cells[master]["size"]
        row = round(component["y"] / 0.27)
        centre = component["x"] + width / 2
        if cells[master]["class"] == "CORE WELLTAP":
            taps[row].append(centre)
        else:
            logic.append((name, row, centre))
    for row in taps:
        taps[row].sort()

    def nearest(row, x):
        positions = taps.get(row, [])
        i = bisect.bisect_left(positions, x)
        return min((abs(positions[j] - x) for j in (i - 1, i) if 0 <= j < len(positions)),
                   default=float("inf"))

    far = [name for name, row, x in logic
           if min(nearest(row, x), nearest(row + 1, x)) > TAP_DISTANCE
           or min(nearest(row, x), nearest(row - 1, x)) > TAP_DISTANCE]
    check(bool(taps) and not far, f"{len(logic)} placed cells within {TAP_DISTANCE} um of a tap along both wells"
          + (f" ({len(far)} beyond, such as {far[0]})" if far else ""))


def check_pins(design):
    left, bottom, right, top = design["die"]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            sides[name] = "unplaced"
            continue
        distances = {"west": pin["x"] - left, "east": right - pin["x"],
                     "south": pin["y"] - bottom, "north": top - pin["y"]}
        sides[name] = min(distances, key=distances.get)
    for edge, pattern in EDGES:
        group = [n for n in sides if re.match(pattern, n)]
        wrong = [n for n in group if sides[n] != edge]
        check(group and not wrong, f"{len(group)} ports matching {pattern} on the {edge} edge"
              + (f" ({len(wrong)} elsewhere, such as {wrong[0]} on the {sides[wrong[0]]})" if wrong else ""))
    strays = [n for n in sides if not any(re.match(p, n) for _, p in EDGES)]
    check(not strays, "every port belongs to an interface" + (f" ({strays[0]} does not)" if strays else ""))
    layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")}
    check(layers <= SIGNAL_LAYERS, f"signal ports on {' '.join(sorted(map(str, layers)))}, within M1 to M7")
    supply = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    check(supply == {"M7"}, f"supply ports on {' '.join(sorted(map(str, supply)))}, only M7")


def check_layers(design, flow):
    used = design["special_layers"] | design["net_layers"]
    metals = {layer for layer in used if layer.startswith("M")}
    check(metals <= SIGNAL_LAYERS, f"wiring on {' '.join(sorted(metals))}, nothing on M8 or M9")

    with open(os.path.join(flow, "setup.tcl")) as setup:
        text = setup.read()
    match = re.search(r"set_routing_layers -signal M(\d)-M(\d) -clock M(\d)-M(\d)", text)
    check(bool(match) and int(match.group(2)) <= 7 and int(match.group(4)) <= 7,
          "the flow routes signals and clocks no higher than M7")
    with open(os.path.join(flow, "pdn.tcl")) as pdn:
        text = "".join(line for line in pdn if not line.lstrip().startswith("#"))
    check(re.search(r"-pins M7\b", text) and not re.search(r"\bM[89]\b", text),
          "the grid's supply pins are on M7 and nothing of it is on M8 or M9")
    with open(os.path.join(flow, "floorplan.tcl")) as floorplan:
        text = floorplan.read()
    utilization = re.search(r"set utilization ([\d.]+)", text)
    aspect = re.search(r"set aspect ([\d.]+)", text)
    check(utilization and float(utilization.group(1)) == UTILIZATION and aspect
          and float(aspect.group(1)) == ASPECT, "the floorplan sizes the core at 63% and 1.5:1")


def check_scan(design, cells, used=None):
    components = design["components"]
    drivers = {}
    loads = defaultdict(list)
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            direction = cells[components[inst]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master(inst):
        return components[inst]["master"] if inst in components else ""

    def single_input(inst):
        return [p for p, d in cells[master(inst)]["pins"].items() if d == "INPUT"]

    def clock_root(inst):
        return net_root(pin_net.get((inst, "CLK")))

    def net_root(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            name = master(driver[0])
            if name.startswith("ICG"):
                net = pin_net.get((driver[0], "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", name):
                net = pin_net.get((driver[0], single_input(driver[0])[0]))
            else:
                return None
        return None

    # Set the spares aside by name
    spares = {name for name in components if name.startswith(SPARE)}
    spare_flops = {name for name in spares if components[name]["master"].startswith("SDF")}
    flops = {name for name, c in components.items() if c["master"].startswith("SDF")} - spare_flops
    print(f"check_floorplan: {len(spares)} spare cells set aside by name, {len(spare_flops)} of them flip-flops")

    # Judge the spares that the change uses as design cells
    # A used flop may take a clock, but must stay off the chains like every other spare flop.
    idle = spares
    if used is not None:
        unusable = strangers(used, {name: components[name]["master"] for name in spares})
        check(not unusable, "every listed spare is a spare cell of the layout"
              + (f" ({len(unusable)}, such as {next(iter(unusable))})" if unusable else ""))
        taken = set(used) - set(unusable)
        idle = spares - taken
        print(f"check_floorplan: used spares judged as design cells: {len(taken)},"
              f" flip-flops among them: {len(taken & spare_flops)}")

    # Find every spare pin on a clock net
    # The clock pin of a used flop does not mark its net, because a listed flop may keep it on the tie.
    def clock_net(net):
        return net_root(net) in CLOCK_PORTS or any(
            pin in ("CLK", "clk") and inst not in spares for inst, pin in loads.get(net, []))

    clocked = sorted(f"{inst}/{pin}" for (inst, pin), net in pin_net.items()
                     if inst in idle and net is not None and clock_net(net))
    check(not clocked, "no spare cell is on a clock net"
          + (f" ({len(clocked)}, such as {clocked[0]})" if clocked else ""))

    def successors(net, end, depth=0):
        """Scan inputs and the chain's output that a net reaches through buffers."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if pin == end:
                    found.append((inst, pin))
            elif (inst in flops or inst in spare_flops) and pin == "SI":
                found.append((inst, pin))
            elif depth < 32 and re.match(r"(BUF|INV|CKINV|CKBUF|HB)", master(inst)):
                found += successors(pin_net.get((inst, "Y")), end, depth + 1)
        return found

    chains = []
    seen = set()
    for k in range(CHAINS):
        end = f"scan_out[{k}]"
        net = pin_net.get(("PIN", f"scan_in[{k}]"))
        order = []
        while True:
            following = successors(net, end)
            if len(following) != 1 or following[0][0] in seen:
                order = None
                break
            inst, pin = following[0]
            if inst == "PIN":
                break
            seen.add(inst)
            order.append(inst)
            net = pin_net.get((inst, "QN"))
        chains.append(order)
        check(order is not None and len(order) > 0,
              f"chain {k} runs from scan_in[{k}] to scan_out[{k}]"
              + (f" through {len(order)} flip-flops" if order else ""))
    chained = sorted(seen & spare_flops)
    check(not chained, "no spare flip-flop is on a scan chain"
          + (f" ({len(chained)}, such as {chained[0]})" if chained else ""))
    if any(order is None for order in chains):
        return
    members = seen - spare_flops
    check(members == flops, f"every scan flip-flop but the spares is on a chain ({len(members)} of {len(flops)})")
    lengths = [len(order) for order in chains[:CORE_CHAINS]]
    check(max(lengths) - min(lengths) <= 1,
          f"chains 0 to {CORE_CHAINS - 1} are balanced ({min(lengths)} to {max(lengths)} flip-flops)")
    for k, order in enumerate(chains):
        expected = "core_clk" if k < CORE_CHAINS else "cfg_clk"
        roots = {clock_root(inst) for inst in order}
        check(roots == {expected}, f"chain {k} holds {expected} flip-flops only ({' '.join(map(str, roots))})")
        last = order[-1]
        check("meta" not in last.lower(), f"chain {k} does not end on a synchronizer's first stage ({last})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--used", action="append",
                        help="list of the spares that a change uses, rows 'spare NAME MASTER'; may be given more than once")
    arguments = parser.parse_args()

    used = None
    for path in arguments.used or []:
        try:
            listed = read_used(path)
        except Unreadable as error:
            print(f"check_floorplan: FAIL, {error}")
            return 1
        print(f"check_floorplan: {path}: spares that the change uses: {len(listed)}")
        used = (used or {}) | listed

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs.append(os.path.join(platform, f"{MACRO}.lef"))
    print("check_floorplan: reading the LEF")
    cells = read_lef(lefs)

    print(f"check_floorplan: floorplan {arguments.floorplan}")
    floorplan = read_def(arguments.floorplan)
    check_outline(floorplan, cells)

    print(f"check_floorplan: placed design {arguments.placed}")
    placed = read_def(arguments.placed)
    check(placed["die"] == floorplan["die"], "the placed design keeps the floorplan's outline")
    channels = check_macros(placed, cells)
    check_keepouts(placed, cells, channels)
    check_taps(placed, cells)
    check_pins(placed)
    check_layers(placed, arguments.flow)
    check_scan(placed, cells, used)

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} of the checks above")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
