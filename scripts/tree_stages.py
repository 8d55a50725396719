#!/usr/bin/env python3
"""Stages of the core_clk tree, level by level, from the table of flow/tree_stages.tcl."""

import argparse
import statistics
import sys
from collections import Counter, defaultdict

CORNERS = ("slow", "fast")
LABELS = {"slow": "SS", "fast": "FF"}
LEVELS = ("root", "trunk", "branch", "gate", "leaf", "feed")
LEVEL_NAMES = {"root": "root wire", "trunk": "trunk", "branch": "branches", "gate": "clock gates",
               "leaf": "leaves", "feed": "memory feeds"}
ARRIVALS = ("slow_early", "slow_late", "fast_early", "fast_late")
LATE_DERATE = 1.05
EARLY_DERATE = 0.95
REGISTER_SKEW_BAR = 60.0
PORT_SKEW_SHARE = 0.05
MACRO_LEAD_BAR = 100.0


def clean(name):
    return name.replace("\\", "")


def arrivals(fields):
    return dict(zip(ARRIVALS, (float(value) for value in fields)))


class Tree:
    def __init__(self, path):
        self.stages = {}
        self.sinks = []
        self.children = defaultdict(list)
        self.sinks_below = defaultdict(list)
        self.ports = []
        self.references = {}
        self.input_reference = None
        self.hold = None
        self.root = None
        self.period = None
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "root":
                    self.root = {"length": float(fields[2]), "source": fields[3], **arrivals(fields[4:8])}
                elif kind == "stage":
                    stage = {"name": fields[1], "master": fields[2], "kind": fields[3], "parent": fields[4],
                             "x": float(fields[7]), "y": float(fields[8]), "depth": int(fields[9]),
                             "fanout": int(fields[10]), "length": float(fields[11]), "source": fields[12],
                             "in": arrivals(fields[13:17]), "out": arrivals(fields[17:21])}
                    self.stages[stage["name"]] = stage
                    self.children[stage["parent"]].append(stage["name"])
                elif kind == "sink":
                    sink = {"kind": fields[1], "pin": clean(fields[2]), "master": fields[3], "parent": fields[4],
                            "x": float(fields[5]), "y": float(fields[6]), **arrivals(fields[7:11]),
                            "slew": float(fields[11]) if len(fields) > 11 else None}
                    self.sinks.append(sink)
                    self.sinks_below[sink["parent"]].append(sink)
                elif kind == "other":
                    sys.exit(f"tree stages: core_clk reaches {fields[1]} ({fields[2]}), neither register nor macro")
                elif kind == "period":
                    self.period = float(fields[1])
                elif kind == "reference":
                    self.references[fields[1]] = {"pin": clean(fields[2]), "early": float(fields[3]),
                                                  "late": float(fields[4])}
                elif kind == "input_reference":
                    self.input_reference = {"pin": clean(fields[1]), **arrivals(fields[2:6])}
                elif kind == "port":
                    self.ports.append({"port": fields[1], "direction": fields[2], "pin": clean(fields[3])})
                elif kind == "hold":
                    names = ("reference", "capture", "uncertainty", "pessimism", "library", "slack")
                    self.hold = {"endpoint": clean(fields[1]), **dict(zip(names, map(float, fields[2:8])))}
        for name, value in (("root", self.root), ("period", self.period), ("input reference", self.input_reference),
                            ("decision input hold", self.hold)):
            if value is None:
                sys.exit(f"tree stages: {path} has no {name} row")
        self.registers = [sink for sink in self.sinks if sink["kind"] == "register"]
        self.macros = [sink for sink in self.sinks if sink["kind"] == "macro"]
        if not self.registers:
            sys.exit(f"tree stages: {path} holds no register clock pin")
        self.by_pin = {sink["pin"]: sink for sink in self.sinks}
        self.mark_memory()
        self.trunk = self.find_trunk()

    def chain(self, sink):
        names = []
        name = sink["parent"]
        while name != "-":
            names.append(name)
            name = self.stages[name]["parent"]
        return names[::-1]

    def mark_memory(self):
        # A stage is a memory feed when every sink below it is a macro clock pin
        kinds = {}

        def visit(name):
            found = {sink["kind"] for sink in self.sinks_below[name]}
            for child in self.children[name]:
                found |= visit(child)
            kinds[name] = found
            return found

        for name in self.children["-"]:
            visit(name)
        for name, stage in self.stages.items():
            stage["memory"] = kinds.get(name) == {"macro"}

    def find_trunk(self):
        # Follow each stage on the port's net down to the first stage that splits the register tree
        trunk = set()
        for name in self.children["-"]:
            while not self.stages[name]["memory"]:
                trunk.add(name)
                free = [child for child in self.children[name] if not self.stages[child]["memory"]]
                if len(free) != 1 or any(sink["kind"] == "register" for sink in self.sinks_below[name]):
                    break
                name = free[0]
        return trunk

    def path_parts(self, sink):
        # Split one path into levels, each stage with its cell and the wire it drives
        chain = self.chain(sink)
        parts = []
        first = self.stages[chain[0]]["in"] if chain else sink
        parts.append(("root", None, 0.0, {key: first[key] - self.root[key] for key in ARRIVALS}))
        for index, name in enumerate(chain):
            stage = self.stages[name]
            following = self.stages[chain[index + 1]]["in"] if index + 1 < len(chain) else sink
            if stage["memory"]:
                level = "feed"
            elif name in self.trunk:
                level = "trunk"
            elif stage["kind"] == "gate":
                level = "gate"
            elif index == len(chain) - 1:
                level = "leaf"
            else:
                level = "branch"
            cell = {key: stage["out"][key] - stage["in"][key] for key in ARRIVALS}
            wire = {key: following[key] - stage["out"][key] for key in ARRIVALS}
            parts.append((level, name, cell, wire))
        return parts


def spread(values):
    if not values:
        return "-"
    return f"{min(values):6.1f} {statistics.fmean(values):6.1f} {max(values):6.1f}"


def section(title):
    print()
    print(title)
    print("-" * len(title))


def insertion(tree):
    section("Insertion at the register clock pins (late arrival, ps)")
    print(f"{'corner':7} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}   {'stages min/mean/max':>19}")
    depths = [len(tree.chain(sink)) for sink in tree.registers]
    slews = [sink["slew"] for sink in tree.registers if sink["slew"] is not None]
    for corner in CORNERS:
        values = [sink[corner + "_late"] for sink in tree.registers]
        print(f"{LABELS[corner]:7} {len(values):9d} {min(values):7.1f} {statistics.fmean(values):7.1f} "
              f"{max(values):7.1f} {max(values) - min(values):6.1f}   "
              f"{min(depths):5d} {statistics.fmean(depths):6.2f} {max(depths):5d}")
    if slews:
        print(f"worst slew at a register clock pin {max(slews):.1f} ps (both corners and transitions)")


def levels(tree):
    # Gather every path's parts by level
    cells = defaultdict(set)
    per_path = {level: {corner: defaultdict(list) for corner in CORNERS} for level in LEVELS}
    for sink in tree.sinks:
        totals = defaultdict(lambda: defaultdict(float))
        seen = set()
        for level, name, cell, wire in tree.path_parts(sink):
            if sink["kind"] == "macro" and level not in ("feed",):
                continue
            seen.add(level)
            if name:
                cells[level].add(name)
            for corner in CORNERS:
                key = corner + "_late"
                if cell:
                    totals[level][("cell", corner)] += cell[key]
                totals[level][("wire", corner)] += wire[key]
        for level in seen:
            for corner in CORNERS:
                cell = totals[level][("cell", corner)]
                wire = totals[level][("wire", corner)]
                per_path[level][corner]["cell"].append(cell)
                per_path[level][corner]["wire"].append(wire)
                per_path[level][corner]["total"].append(cell + wire)

    section("Levels (late arrival; delay min mean max over the paths through the level, ps)")
    print("Each level owns its cells and the wires they drive; the root wire runs from the port to the first cell.")
    print("Memory feeds are the feed buffers and memory clock gates, taken over the macro clock pins.")
    header = f"{'level':13} {'cells':>5} {'paths':>6} {'fanout':>14} {'wire um':>16}"
    for corner in CORNERS:
        header += f" | {LABELS[corner] + ' cell':>20} {LABELS[corner] + ' wire':>20} {LABELS[corner] + ' total':>20}"
    print(header)
    for level in LEVELS:
        paths = len(per_path[level]["slow"]["total"])
        if not paths:
            print(f"{LEVEL_NAMES[level]:13} {0:5d} {0:6d}")
            continue
        stages = [tree.stages[name] for name in cells[level]]
        if level == "root":
            fanout = f"{len(tree.children['-']):>14}"
            wire = f"{tree.root['length']:>10.1f} {tree.root['source']:>5}"
        else:
            fanouts = [stage["fanout"] for stage in stages]
            fanout = f"{min(fanouts):4d} {statistics.fmean(fanouts):4.1f} {max(fanouts):4d}"
            lengths = [stage["length"] for stage in stages]
            wire = f"{sum(lengths):8.0f} {max(lengths):7.1f}"
        row = f"{LEVEL_NAMES[level]:13} {len(stages):5d} {paths:6d} {fanout} {wire:>16}"
        for corner in CORNERS:
            for part in ("cell", "wire", "total"):
                values = per_path[level][corner][part]
                row += f" {spread(values):>20}" if part != "cell" else f" | {spread(values):>20}"
        print(row)
    print("fanout: min mean max pins a cell drives; wire um: total of the nets the level's cells drive, and the longest")

    section("Masters by level")
    for level in LEVELS[1:]:
        masters = Counter(tree.stages[name]["master"] for name in cells[level])
        text = ", ".join(f"{count} {master}" for master, count in masters.most_common())
        print(f"{LEVEL_NAMES[level]:13} {text if text else '-'}")
    mixed = [name for name in cells["leaf"] if name in cells["branch"]]
    if mixed:
        print(f"{len(mixed)} cells are leaves of some registers and branches above others")

    section("Trunk stages (late arrival at the input, cell and driven wire, ps)")
    print(f"{'stage':28} {'master':22} {'x um':>7} {'y um':>7} {'wire um':>8} {'SS in':>7} {'SS cell':>8} "
          f"{'FF in':>7} {'FF cell':>8}")
    for name in sorted(tree.trunk, key=lambda name: tree.stages[name]["depth"]):
        stage = tree.stages[name]
        print(f"{name[-28:]:28} {stage['master'][:22]:22} {stage['x']:7.1f} {stage['y']:7.1f} {stage['length']:8.1f} "
              f"{stage['in']['slow_late']:7.1f} {stage['out']['slow_late'] - stage['in']['slow_late']:8.1f} "
              f"{stage['in']['fast_late']:7.1f} {stage['out']['fast_late'] - stage['in']['fast_late']:8.1f}")
    print(f"root wire {tree.root['length']:.1f} um ({tree.root['source']})")


def depths(tree):
    section("Stages by depth on the register paths (late arrival at SS, ps)")
    by_depth = defaultdict(set)
    for sink in tree.registers:
        for index, name in enumerate(tree.chain(sink)):
            by_depth[index].add(name)
    print(f"{'depth':>5} {'cells':>6} {'gates':>6} {'cell delay':>20} {'input at':>20}  masters")
    for depth in sorted(by_depth):
        stages = [tree.stages[name] for name in by_depth[depth]]
        delays = [stage["out"]["slow_late"] - stage["in"]["slow_late"] for stage in stages]
        inputs = [stage["in"]["slow_late"] for stage in stages]
        masters = Counter(stage["master"] for stage in stages).most_common(3)
        gates = sum(1 for stage in stages if stage["kind"] == "gate")
        print(f"{depth:5d} {len(stages):6d} {gates:6d} {spread(delays):>20} {spread(inputs):>20}  "
              + ", ".join(f"{count} {master}" for master, count in masters))


def memories(tree):
    section("Memory clock pins against the registers (late arrival, ps)")
    if not tree.macros:
        print("no macro clock pin on the tree")
        return True
    fine = True
    for corner in CORNERS:
        key = corner + "_late"
        registers = [sink[key] for sink in tree.registers]
        macros = [sink[key] for sink in tree.macros]
        lead = min(registers) - min(macros)
        lag = max(macros) - max(registers)
        good = lead <= MACRO_LEAD_BAR and lag <= 0
        fine = fine and good
        print(f"{LABELS[corner]}: {len(macros)} macros from {min(macros):.1f} to {max(macros):.1f}, registers from "
              f"{min(registers):.1f} to {max(registers):.1f}; earliest macro {lead:.1f} ps before the earliest register, "
              f"latest macro {-lag:.1f} ps before the latest register: {'within' if good else 'OVER'} the bar "
              f"(at most {MACRO_LEAD_BAR:g} ps before, never after)")
    return fine


def ports(tree):
    section("Port registers against the mean register arrival (late arrival, ps)")
    # Registers of ports on cfg_clk (the register port and its scan chain) are set aside
    pins = {row["pin"]: row for row in tree.ports if row["pin"] in tree.by_pin}
    other = {row["pin"] for row in tree.ports if row["pin"] not in tree.by_pin}
    if not pins:
        sys.exit("tree stages: no port register on core_clk")
    print(f"{len(other)} port registers on other clocks set aside")
    bar = PORT_SKEW_SHARE * tree.period
    fine = True
    for corner in CORNERS:
        key = corner + "_late"
        mean = statistics.fmean(sink[key] for sink in tree.registers)
        offsets = [(tree.by_pin[pin][key] - mean, pin) for pin in pins]
        worst = max(offsets, key=lambda item: abs(item[0]))
        good = abs(worst[0]) <= bar
        fine = fine and good
        print(f"{LABELS[corner]}: {len(pins)} port registers, mean of all registers {mean:.1f}, port registers "
              f"{mean + min(offsets)[0]:.1f} to {mean + max(offsets)[0]:.1f}; worst {worst[0]:+.1f} ps at {worst[1]} "
              f"({'within' if good else 'OVER'} {bar:.1f} ps, 5% of {tree.period:g} ps)")

    section("Decision input registers against the input reference (ps)")
    decision = [tree.by_pin[row["pin"]] for row in tree.ports
                if row["direction"] == "input" and row["port"].startswith(("dm0_", "dm1_"))]
    if not decision:
        sys.exit("tree stages: no decision input register found")
    reference = tree.input_reference
    print(f"reference {reference['pin']}; nominal arrivals take the 5% derates off (late / {LATE_DERATE}, "
          f"early / {EARLY_DERATE})")
    print(f"{'corner':7} {'reference':>10} {'registers min':>14} {'mean':>7} {'max':>7} {'registers - reference':>22}")
    for corner, side in (("slow", "early"), ("fast", "late")):
        # Setup at SS launches at the reference's late arrival and captures early, hold at FF the other way
        reference_side = "late" if side == "early" else "early"
        derate = EARLY_DERATE if side == "early" else LATE_DERATE
        reference_derate = LATE_DERATE if reference_side == "late" else EARLY_DERATE
        nominal_reference = reference[f"{corner}_{reference_side}"] / reference_derate
        nominal = [sink[f"{corner}_{side}"] / derate for sink in decision]
        print(f"{LABELS[corner]:7} {nominal_reference:10.1f} {min(nominal):14.1f} {statistics.fmean(nominal):7.1f} "
              f"{max(nominal):7.1f} {min(nominal) - nominal_reference:+11.1f} to {max(nominal) - nominal_reference:+.1f}")

    # Setup clock loss at SS: the reference's late launch against the earliest capture
    slow = min(decision, key=lambda sink: sink["slow_early"])
    loss = reference["slow_late"] - slow["slow_early"]
    arrival_part = reference["slow_late"] / LATE_DERATE - slow["slow_early"] / EARLY_DERATE
    print(f"SS setup: the clock takes {loss:.1f} ps of the decision input budget ({arrival_part:.1f} arrival, "
          f"{loss - arrival_part:.1f} derate) at {slow['pin']}")

    # Hold need at FF from the timer's worst path
    hold = tree.hold
    clock = hold["capture"] - hold["reference"]
    capture = tree.by_pin.get(hold["endpoint"] + "/CLK")
    arrival_part = hold["capture"] / LATE_DERATE - hold["reference"] / EARLY_DERATE
    need = clock + hold["uncertainty"] - hold["pessimism"] + hold["library"]
    print(f"FF hold: need {need:.1f} ps at {hold['endpoint']}: clock {clock:.1f} ({arrival_part:.1f} arrival, "
          f"{clock - arrival_part:.1f} derate), uncertainty {hold['uncertainty']:.1f}, credit {hold['pessimism']:.1f}, "
          f"library {hold['library']:.1f}; slack {hold['slack']:.1f}")
    if capture is None:
        sys.exit(f"tree stages: the hold endpoint {hold['endpoint']} is on no core_clk path")
    return fine


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="stages.tsv of flow/tree_stages.tcl")
    args = parser.parse_args()
    tree = Tree(args.table)
    print(f"core_clk tree: {len(tree.stages)} stages, {len(tree.registers)} registers, {len(tree.macros)} macros, "
          f"period {tree.period:g} ps")
    insertion(tree)
    levels(tree)
    depths(tree)
    macro_fine = memories(tree)
    port_fine = ports(tree)
    skew = max(sink["slow_late"] for sink in tree.registers) - min(sink["slow_late"] for sink in tree.registers)
    fast_skew = max(sink["fast_late"] for sink in tree.registers) - min(sink["fast_late"] for sink in tree.registers)
    skew_fine = max(skew, fast_skew) <= REGISTER_SKEW_BAR
    section("Bars")
    print(f"register skew {skew:.1f} ps at SS, {fast_skew:.1f} ps at FF (at most {REGISTER_SKEW_BAR:g}): "
          f"{'pass' if skew_fine else 'FAIL'}")
    print(f"port skew: {'pass' if port_fine else 'FAIL'}")
    print(f"memory clock lead: {'pass' if macro_fine else 'FAIL'}")
    return 0 if skew_fine and port_fine and macro_fine else 1


if __name__ == "__main__":
    sys.exit(main())
