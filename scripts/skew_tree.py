#!/usr/bin/env python3
"""Where the core_clk register skew arises, from the table of flow/skew_tree.tcl."""

import argparse
import re
import statistics
import sys
from collections import defaultdict

CORNERS = ("slow", "fast")
REGISTER_COLUMNS = ("kind pin master x y slow_early slow_late fast_early fast_late driver_slow_early "
                    "driver_slow_late driver_fast_early driver_fast_late leaf gate chain slew").split()
STAGE_COLUMNS = ("stage origin name master input_net output_net x y parent gate depth fanout in_slow_early "
                 "in_slow_late in_fast_early in_fast_late out_slow_early out_slow_late out_fast_early "
                 "out_fast_late driver_slow_early driver_slow_late driver_fast_early driver_fast_late slew").split()

# Port registers by name, as the design's port logic names them
PORT_NAMES = re.compile(r"u_decision\.port_|u_capture\.port_sample|u_output\..*fft|credit")


class Tree:
    def __init__(self, path):
        self.stages = {}
        self.registers = []
        self.macros = []
        self.memory_gates = {}
        self.ports = defaultdict(set)
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "stage":
                    row = dict(zip(STAGE_COLUMNS, fields))
                    for key in STAGE_COLUMNS[12:]:
                        row[key] = float(row[key])
                    row["depth"] = int(row["depth"])
                    row["fanout"] = int(row["fanout"])
                    self.stages[row["name"]] = row
                elif kind in ("register", "macro", "gate", "memory_gate"):
                    row = dict(zip(REGISTER_COLUMNS, fields))
                    for key in REGISTER_COLUMNS[5:13]:
                        row[key] = float(row[key])
                    row["chain"] = row["chain"].split(",") if row["chain"] else []
                    for corner in CORNERS:
                        row["mid_" + corner] = (row[corner + "_early"] + row[corner + "_late"]) / 2
                    if kind == "register":
                        self.registers.append(row)
                    elif kind == "macro":
                        self.macros.append(row)
                    elif kind == "memory_gate":
                        self.memory_gates[row["pin"].rsplit("/", 1)[0]] = row
                elif kind == "port":
                    self.ports[fields[3]].add(fields[1])
                elif kind == "other":
                    print(f"skew tree: clock reaches {fields[1]} ({fields[2]}), neither register nor macro")
        if not self.registers:
            sys.exit(f"skew tree: {path} holds no register rows")
        self.by_pin = {row["pin"]: row for row in self.registers}
        self.below = defaultdict(list)
        for row in self.registers:
            for name in row["chain"]:
                self.below[name].append(row)


def mean(rows, key):
    return statistics.fmean(row[key] for row in rows)


def stage_mid(stage, side, corner):
    return (stage[f"{side}_{corner}_early"] + stage[f"{side}_{corner}_late"]) / 2


def section(title):
    print()
    print(title)
    print("-" * len(title))


def skew_figures(tree):
    section("Register skew (ps)")
    print(f"{'corner':8} {'mid min':>9} {'mid max':>9} {'mid skew':>9} {'late skew':>10} {'early skew':>11}")
    for corner in CORNERS:
        mids = [row["mid_" + corner] for row in tree.registers]
        lates = [row[corner + "_late"] for row in tree.registers]
        earlies = [row[corner + "_early"] for row in tree.registers]
        print(f"{corner:8} {min(mids):9.1f} {max(mids):9.1f} {max(mids) - min(mids):9.1f} "
              f"{max(lates) - min(lates):10.1f} {max(earlies) - min(earlies):11.1f}")


def level_table(tree, corner):
    # Group the registers by the stage at each depth of their chain
    key = "mid_" + corner
    section(f"Spread by level at {corner} (mean mid arrival of the registers below each node, ps)")
    print(f"{'level':>5} {'nodes':>6} {'spread':>7} {'earliest node':>40} {'mean':>7} {'latest node':>40} "
          f"{'mean':>7} {'widest sibling gap':>19} {'under':>30}")
    depth = max(len(row["chain"]) for row in tree.registers)
    for level in range(depth):
        nodes = {}
        parents = defaultdict(set)
        for row in tree.registers:
            if level < len(row["chain"]):
                name = row["chain"][level]
                nodes[name] = None
                parents[row["chain"][level - 1] if level else "-"].add(name)
        means = {name: mean(tree.below[name], key) for name in nodes}
        if not means:
            continue
        early = min(means, key=means.get)
        late = max(means, key=means.get)
        gap, under = 0.0, "-"
        for parent, children in parents.items():
            if len(children) > 1:
                values = [means[child] for child in children]
                if max(values) - min(values) > gap:
                    gap, under = max(values) - min(values), parent
        print(f"{level:5d} {len(means):6d} {means[late] - means[early]:7.1f} {early[-40:]:>40} {means[early]:7.1f} "
              f"{late[-40:]:>40} {means[late]:7.1f} {gap:19.1f} {under[-30:]:>30}")


def path_table(tree, corner, row, reference):
    # Compare two chains stage by stage
    print(f"  {'stage':45} {'origin':8} {'cell':22} {'slew':>6} {'wire':>6} {'delay':>6} {'out':>7}   "
          f"{'slew':>6} {'wire':>6} {'delay':>6} {'out':>7}")
    chain = row["chain"]
    other = reference["chain"]
    for index in range(max(len(chain), len(other))):
        cells = []
        for names in (chain, other):
            if index < len(names):
                stage = tree.stages[names[index]]
                wire = stage_mid(stage, "in", corner) - stage_mid(stage, "driver", corner)
                delay = stage_mid(stage, "out", corner) - stage_mid(stage, "in", corner)
                cells.append((stage, wire, delay, stage_mid(stage, "out", corner)))
            else:
                cells.append(None)
        mine, theirs = cells
        if mine:
            text = f"  {mine[0]['name'][-45:]:45} {mine[0]['origin']:8} {mine[0]['master'][:22]:22} " \
                   f"{mine[0]['slew']:6.1f} {mine[1]:6.1f} {mine[2]:6.1f} {mine[3]:7.1f}"
        else:
            text = "  " + " " * 103
        if theirs:
            same = "=" if mine and mine[0] is theirs[0] else " "
            text += f" {same} {theirs[0]['slew']:6.1f} {theirs[1]:6.1f} {theirs[2]:6.1f} {theirs[3]:7.1f} " \
                    f"{theirs[0]['name'][-36:]}"
        print(text)
    for name, sink in (("register", row), ("reference", reference)):
        wire = sink["mid_" + corner] - (sink[f"driver_{corner}_early"] + sink[f"driver_{corner}_late"]) / 2
        print(f"  {name} pin wire {wire:.1f} ps, arrival {sink['mid_' + corner]:.1f} ps ({sink['pin']})")


def extremes(tree, corner):
    key = "mid_" + corner
    ordered = sorted(tree.registers, key=lambda row: row[key])
    section(f"Earliest register against the latest at {corner}")
    path_table(tree, corner, ordered[0], ordered[-1])


def gated(tree, corner):
    key = "mid_" + corner
    section(f"Gated and free registers at {corner} (mid arrival, ps)")
    free = [row for row in tree.registers if row["gate"] == "-"]
    behind = [row for row in tree.registers if row["gate"] != "-"]
    for name, rows in (("free", free), ("gated", behind)):
        if rows:
            values = [row[key] for row in rows]
            print(f"{name:6} {len(rows):6d} registers, mean {statistics.fmean(values):6.1f}, "
                  f"min {min(values):6.1f}, max {max(values):6.1f}")
    gates = defaultdict(list)
    for row in behind:
        gates[row["gate"]].append(row)
    print(f"{'gate':60} {'regs':>5} {'mean':>7} {'min':>7} {'max':>7} {'vs siblings':>11} {'gate delay':>10}")
    figures = []
    for name, rows in gates.items():
        stage = tree.stages[name]
        # Free registers that share the gate's parent net
        siblings = [row for row in tree.below.get(stage["parent"], []) if row["gate"] == "-"]
        offset = mean(rows, key) - mean(siblings, key) if siblings else float("nan")
        delay = stage_mid(stage, "out", corner) - stage_mid(stage, "in", corner)
        figures.append((offset, name, rows, delay))
    figures.sort(key=lambda item: -abs(item[0]) if item[0] == item[0] else 0)
    for offset, name, rows, delay in figures[:15]:
        values = [row[key] for row in rows]
        print(f"{name[-60:]:60} {len(rows):5d} {statistics.fmean(values):7.1f} {min(values):7.1f} "
              f"{max(values):7.1f} {offset:11.1f} {delay:10.1f}")


def feeds(tree, corner):
    key = "mid_" + corner
    section(f"Memory feeds and balancing buffers on the register tree at {corner}")
    print(f"{'stage':56} {'origin':8} {'taps':28} {'level':>5} {'regs below tap':>14} {'tap mean':>8} "
          f"{'macro pin':>9}")
    taps = defaultdict(list)
    for stage in tree.stages.values():
        if stage["origin"] not in ("feed", "balance"):
            continue
        parent = tree.stages.get(stage["parent"])
        rows = tree.below.get(stage["parent"], [])
        macro = ""
        if stage["origin"] == "feed":
            taps[stage["input_net"]].append(stage["name"])
            pins = [row for row in tree.macros if stage["name"] in row["chain"]]
            macro = f"{statistics.fmean(row['mid_' + corner] for row in pins):9.1f}" if pins else ""
        tap_mean = f"{mean(rows, key):8.1f}" if rows else "       -"
        print(f"{stage['name'][-56:]:56} {stage['origin']:8} {stage['input_net'][-28:]:28} "
              f"{parent['depth'] + 1 if parent else 0:5d} {len(rows):14d} {tap_mean} {macro}")
    if not taps:
        return

    # Load of each tapped net on the tree cells it drives, against the nets of its driver's siblings
    print()
    print("Tree cells on each tapped net against those on its siblings' nets")
    print("(means in ps; the slew is the worst over both corners, the rest at this corner)")
    print(f"{'tapped net':28} {'feeds':>5} {'cells':>5} {'slew':>6} {'wire':>6} {'delay':>6} {'out':>7} {'regs mean':>9}"
          f"   {'siblings':>8} {'cells':>5} {'slew':>6} {'wire':>6} {'delay':>6} {'out':>7} {'regs mean':>9}")
    children = defaultdict(list)
    for stage in tree.stages.values():
        if stage["origin"] != "feed":
            children[stage["input_net"]].append(stage)

    def load(nets):
        cells = [stage for net in nets for stage in children[net]]
        rows = [row for stage in cells for row in tree.below.get(stage["name"], [])]
        if not cells:
            return "      -" * 5
        return (f"{len(cells):5d} {statistics.fmean(stage['slew'] for stage in cells):6.1f} "
                f"{statistics.fmean(stage_mid(stage, 'in', corner) - stage_mid(stage, 'driver', corner) for stage in cells):6.1f} "
                f"{statistics.fmean(stage_mid(stage, 'out', corner) - stage_mid(stage, 'in', corner) for stage in cells):6.1f} "
                f"{statistics.fmean(stage_mid(stage, 'out', corner) for stage in cells):7.1f} "
                f"{mean(rows, key) if rows else float('nan'):9.1f}")

    for net, names in sorted(taps.items(), key=lambda item: -len(item[1])):
        driver = next((stage for stage in tree.stages.values() if stage["output_net"] == net), None)
        if driver is None:
            continue
        siblings = [stage["output_net"] for stage in children[driver["input_net"]]
                    if stage is not driver and stage["output_net"] not in taps]
        print(f"{net[-28:]:28} {len(names):5d} {load([net])}   {len(siblings):8d} {load(siblings)}")


def memories(tree, corner):
    key = "mid_" + corner
    section(f"Memory gate and macro clock pins at {corner} (mid arrival, ps)")
    average = mean(tree.registers, key)
    print(f"{'macro pin':48} {'tapped net':28} {'level':>5} {'gate pin':>8} {'macro':>7} {'vs mean':>7}")
    for row in sorted(tree.macros, key=lambda row: row["pin"]):
        feed = next((tree.stages[name] for name in row["chain"] if tree.stages[name]["origin"] == "feed"), None)
        gate = tree.memory_gates.get(row["gate"])
        tapped = feed["input_net"] if feed else "-"
        level = feed["depth"] if feed else -1
        gate_arrival = f"{gate[key]:8.1f}" if gate else "       -"
        print(f"{row['pin'][-48:]:48} {tapped[-28:]:28} {level:5d} {gate_arrival} {row[key]:7.1f} "
              f"{row[key] - average:7.1f}")


def port_registers(tree, corner, reference_pin=None):
    key = "mid_" + corner
    values = [row[key] for row in tree.registers]
    average = statistics.fmean(values)
    reference = min(tree.registers, key=lambda row: (abs(row[key] - average), row["pin"]))
    if reference_pin:
        reference = tree.by_pin[reference_pin]
    traced = {pin: ports for pin, ports in tree.ports.items() if pin in tree.by_pin}
    named = {row["pin"] for row in tree.registers if PORT_NAMES.search(row["pin"])}
    section(f"Port registers against the reference at {corner} (mid arrival, ps)")
    print(f"mean arrival {average:.2f} ps, reference {reference['pin']} at {reference[key]:.2f} ps "
          f"(early {reference[corner + '_early']:.1f}, late {reference[corner + '_late']:.1f}), leaf {reference['leaf']}")
    print(f"{len(traced)} traced port registers, {len(named)} named like port registers, "
          f"{len(named - set(traced))} named but not traced")
    groups = defaultdict(list)
    for pin, ports in traced.items():
        port = sorted(ports)[0]
        group = re.sub(r"\[\d+\]", "", port)
        groups[group].append(tree.by_pin[pin])
    print(f"{'port group':14} {'regs':>5} {'min':>7} {'max':>7} {'mean':>7} {'worst register':64} {'leaf':28}")
    offsets = []
    for group in sorted(groups):
        rows = groups[group]
        deltas = [(row[key] - reference[key], row) for row in rows]
        low = min(delta for delta, _ in deltas)
        high = max(delta for delta, _ in deltas)
        worst = max(deltas, key=lambda item: abs(item[0]))[1]
        offsets.extend(delta for delta, _ in deltas)
        print(f"{group:14} {len(rows):5d} {low:7.1f} {high:7.1f} {statistics.fmean(d for d, _ in deltas):7.1f} "
              f"{worst['pin'][-64:]:64} {worst['leaf'][-28:]:28}")
    if offsets:
        print(f"port skew: {min(offsets):.1f} to {max(offsets):.1f} ps around the reference, "
              f"largest {max(abs(value) for value in offsets):.1f} ps")
    leaves = defaultdict(list)
    for pin in traced:
        leaves[tree.by_pin[pin]["leaf"]].append(tree.by_pin[pin])
    print(f"{'leaf of port registers':40} {'port regs':>9} {'all regs':>8} {'leaf out':>8} {'mean':>7} "
          f"{'vs ref':>7} {'origin':8}")
    ranked = sorted(leaves.items(), key=lambda item: -abs(mean(item[1], key) - reference[key]))
    for leaf, rows in ranked[:12]:
        stage = tree.stages.get(leaf)
        out = stage_mid(stage, "out", corner) if stage else float("nan")
        print(f"{leaf[-40:]:40} {len(rows):9d} {len(tree.below.get(leaf, [])):8d} {out:8.1f} {mean(rows, key):7.1f} "
              f"{mean(rows, key) - reference[key]:7.1f} {stage['origin'] if stage else '-':8}")
    worst = max((row for rows in groups.values() for row in rows), key=lambda row: abs(row[key] - reference[key]),
                default=None)
    if worst:
        print(f"worst port register against the reference, stage by stage")
        path_table(tree, corner, worst, reference)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="tree.tsv written by flow/skew_tree.tcl")
    parser.add_argument("--corner", choices=CORNERS, action="append", help="corners to report (default both)")
    arguments = parser.parse_args()
    tree = Tree(arguments.table)
    print(f"skew tree: {arguments.table}: {len(tree.registers)} registers, {len(tree.macros)} macro pins, "
          f"{len(tree.stages)} stages")
    skew_figures(tree)
    for corner in arguments.corner or CORNERS:
        level_table(tree, corner)
        extremes(tree, corner)
        gated(tree, corner)
        feeds(tree, corner)
        memories(tree, corner)
        port_registers(tree, corner)


if __name__ == "__main__":
    main()
