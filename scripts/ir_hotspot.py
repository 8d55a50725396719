#!/usr/bin/env python3
# Cells and rail segments behind the worst static drop

import argparse
import bisect
import collections
import csv
import glob
import os
import re
import sys

STRAP_LAYER = "M5"


def fail(message):
    print(f"ir_hotspot: FAIL: {message}", flush=True)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def read_layout(path):
    units = None
    cells = []
    straps = collections.defaultdict(list)
    section = None
    net = None
    place = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    stripe = re.compile(r"(M\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("COMPONENTS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = place.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif section == "SPECIALNETS":
                match = re.match(r"^\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                    continue
                match = stripe.search(line)
                if match and match.group(1) == STRAP_LAYER and int(match.group(2)) > 0:
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    if x0 == x1:
                        straps[net].append((x0, min(y0, y1), max(y0, y1)))
    if units is None or not cells:
        fail(f"{path} has no UNITS line or no placed components")
    if not straps:
        fail(f"{path} has no {STRAP_LAYER} straps on its special nets")
    return units, cells, straps


def read_power(path):
    # The drop script lists each instance's power as Tcl words, with the supply voltage beside it
    volts = None
    watts = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("set ::so::volts"):
                volts = float(re.findall(r'"([^"]*)"', line)[0])
            elif line.startswith("set ::so::watts"):
                words = re.findall(r'"((?:[^"\\]|\\.)*)"', line)
                watts = {name.replace("\\", ""): float(value) for name, value in zip(words[0::2], words[1::2])}
    if volts is None or volts <= 0 or not watts:
        fail(f"{path} gives no supply voltage or no instance power")
    return volts, watts


def read_worst(path, net):
    worst = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            # Name a cell rather than a filler where both see the same voltage
            better = worst is None or (volts > worst[0] if net == "VSS" else volts < worst[0])
            if not better and volts == worst[0] and worst[1].startswith("FILLER"):
                better = not row["Instance"].startswith("FILLER")
            if better:
                worst = (volts, row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]))
    if worst is None:
        fail(f"{path} holds no voltages")
    return worst


def read_stacks(path):
    # Current through each rail's first via up to the straps
    stacks = {}
    with open(path) as handle:
        for row in csv.reader(handle):
            if row[0] == "M2" and row[3] == "M3":
                stacks[(round(float(row[4]), 3), round(float(row[5]), 3))] = float(row[6])
    if not stacks:
        fail(f"{path} holds no M2 to M3 via currents")
    return stacks


def main():
    parser = argparse.ArgumentParser(description="Report the strong cells and rail segments behind a static drop")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF that the drop was computed on")
    parser.add_argument("--ir", required=True, help="folder with NET.tcl, NET.voltage.csv and NET.current.csv")
    parser.add_argument("--lef", nargs="*", help="cell LEF files (default: the ASAP7 standard cells)")
    parser.add_argument("--top", type=int, default=8, help="rail segments to list for each net")
    args = parser.parse_args()

    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")))
    sizes = read_sizes(lefs)
    units, cells, straps = read_layout(args.layout)

    for net in ("VSS", "VDD"):
        files = [os.path.join(args.ir, f"{net}{suffix}") for suffix in (".tcl", ".voltage.csv", ".current.csv")]
        for path in files:
            if not os.path.isfile(path):
                fail(f"{path} is missing")
        volts, watts = read_power(files[0])
        print(f"ir_hotspot: {net}: reading the drop map", flush=True)
        worst = read_worst(files[1], net)
        stacks = read_stacks(files[2])

        # Find the strap crossings of every rail
        crossings = {}

        def crossing(rail):
            if rail not in crossings:
                crossings[rail] = sorted(set(x for x, y0, y1 in straps[net] if y0 <= rail <= y1))
            return crossings[rail]

        # Sum each cell's current into the rail segment under its supply pin
        segments = collections.defaultdict(list)
        for name, master, x, y, orient in cells:
            amps = watts.get(name, 0.0) / volts
            if amps == 0.0 or master not in sizes:
                continue
            width = round(sizes[master][0] * units)
            height = round(sizes[master][1] * units)
            low_net = "VSS" if orient in ("N", "FN") else "VDD"
            rail = y if low_net == net else y + height
            points = crossing(rail)
            index = bisect.bisect(points, x + width // 2)
            if 0 < index < len(points):
                segments[(rail, points[index - 1], points[index])].append((amps, name, master, x, y))

        drop = worst[0] if net == "VSS" else volts - worst[0]
        print(f"ir_hotspot: {net}: worst drop {drop * 1e3:.2f} mV ({drop / volts * 100:.2f}%) "
              f"at {worst[1]} ({worst[2]:.3f}, {worst[3]:.3f})")
        totals = sorted(segments.items(), key=lambda item: -sum(cell[0] for cell in item[1]))
        values = sorted(sum(cell[0] for cell in members) for members in segments.values())
        print(f"ir_hotspot: {net}: {len(values)} rail segments, median {values[len(values) // 2] * 1e6:.1f} uA, "
              f"99th percentile {values[int(len(values) * 0.99)] * 1e6:.1f} uA")
        for (rail, left, right), members in totals[:args.top]:
            left_amps = stacks.get((round(left / units, 3), round(rail / units, 3)))
            right_amps = stacks.get((round(right / units, 3), round(rail / units, 3)))
            flows = "/".join("-" if value is None else f"{value * 1e6:.1f}" for value in (left_amps, right_amps))
            print(f"  rail y={rail / units:.2f} x={left / units:.2f}..{right / units:.2f}: "
                  f"{sum(cell[0] for cell in members) * 1e6:.1f} uA from {len(members)} cells, "
                  f"via stacks {flows} uA")
            for amps, name, master, x, y in sorted(members, reverse=True)[:5]:
                if amps >= 5e-6:
                    print(f"      {amps * 1e6:6.1f} uA {master:24s} ({x / units:.3f}, {y / units:.3f}) {name}")


if __name__ == "__main__":
    main()
