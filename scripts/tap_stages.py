#!/usr/bin/env python3
"""Memory tap error by stage"""

import argparse
import sys


# Read one stage's table from scripts/tap_stages.tcl
def read_stage(path):
    arrivals = {}
    paths = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("row\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10:
                raise ValueError(f"{path}: a row of {len(fields)} fields: {line.strip()}")
            row, pin = fields[0], fields[1].replace("\\", "")
            if row == "arrival":
                arrivals[pin] = (fields[2], float(fields[6]))
            else:
                paths.setdefault(pin, []).append(fields)
    return arrivals, paths


# Split a macro's clock path into the tree up to the feed, the feed, the gate and the gate wire
def parts(path):
    steps = {}
    masters = []
    for fields in path:
        row, obj, detail = fields[0], fields[3].replace("\\", ""), fields[4]
        if row == "cell":
            masters.append(detail)
            if obj.endswith("_clock_feed"):
                steps["tap"] = float(fields[5])
                steps["feed_out"] = float(fields[6])
                steps["feed_cell"] = detail
            elif ".clock_gate." in obj:
                steps["gate_in"] = float(fields[5])
                steps["gate_out"] = float(fields[6])
                steps["gate_cell"] = detail
        elif obj.endswith("_clock_feed_net"):
            steps["feed_wire_um"] = fields[8]
            steps["feed_layers"] = fields[9]
    last = path[-1]
    steps["macro"] = float(last[6])
    steps["gate_wire_um"] = last[8]
    steps["gate_layers"] = last[9]
    steps["cells"] = len(masters)
    if "tap" not in steps or "gate_in" not in steps:
        raise ValueError(f"no feed buffer or gate on the clock path of {path[0][1]}")
    return {
        "tap": steps["tap"],
        "feed": steps["gate_in"] - steps["tap"],
        "gate": steps["gate_out"] - steps["gate_in"],
        "wire": steps["macro"] - steps["gate_out"],
        "macro": steps["macro"],
        "cells": f"{steps['feed_cell'].split('_')[0]}/{steps['gate_cell'].split('_')[0]}/{steps['cells']}",
        "feed_wire": f"{steps['feed_wire_um']} ({steps['feed_layers']})",
        "gate_wire": f"{steps['gate_wire_um']} ({steps['gate_layers']})",
    }


def short(pin):
    for chain in ("0", "1"):
        for macro in range(8):
            if pin.startswith(f"g_chain[{chain}].u_buffer.g_macro[{macro}]"):
                return f"c{chain}m{macro}"
    return pin.split("/")[0][-40:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("taps", help="tap_search.tsv of the run")
    parser.add_argument("stages", nargs="+", help="LABEL=TABLE, in flow order")
    parser.add_argument("--judge", action="append", default=[], help="stage label to take the search's error against")
    parser.add_argument("--judge-only", action="append", default=[], help="stage label left out of the step columns")
    parser.add_argument("--detail", action="store_true", help="show each stage's path parts per macro")
    args = parser.parse_args()

    # Read the search's own estimates and the stage's at its end
    search = {}
    with open(args.taps) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("kind\t"):
                continue
            kind, pin, _net, estimate, stage, _fast = line.rstrip("\n").split("\t")
            search.setdefault(pin.replace("\\", ""), (kind, float(estimate), float(stage)))

    stages = []
    for entry in args.stages:
        label, _, path = entry.partition("=")
        stages.append((label, *read_stage(path)))
    chain = [stage for stage in stages if stage[0] not in args.judge_only]
    print(f"tap stages: {len(search)} pins, stages {', '.join(label for label, _a, _p in stages)}")

    # Arrival and step to step change per pin, then the search's error against each judge
    labels = ["search", "stage"] + [label for label, _a, _p in chain]
    judges = args.judge
    header = ["pin", "kind"] + labels + [f"{a}>{b}" for a, b in zip(labels, labels[1:])]
    header += [f"error_{judge}" for judge in judges]
    print("\t".join(header))
    worst = {judge: 0.0 for judge in judges}
    for pin, (kind, estimate, stage) in search.items():
        found = {"search": estimate, "stage": stage}
        for label, arrivals, _paths in stages:
            if pin not in arrivals:
                print(f"tap stages: {label} has no arrival at {pin}", file=sys.stderr)
                return 1
            found[label] = arrivals[pin][1]
        values = [found[label] for label in labels]
        steps = [b - a for a, b in zip(values, values[1:])]
        errors = [estimate - found[judge] for judge in judges]
        for judge, error in zip(judges, errors):
            worst[judge] = max(worst[judge], abs(error))
        print("\t".join([short(pin), kind] + [f"{value:.1f}" for value in values] + [f"{step:+.1f}" for step in steps]
                        + [f"{error:+.1f}" for error in errors]))
    for judge in judges:
        print(f"tap stages: worst search error against {judge} {worst[judge]:.1f} ps")

    # Where each macro's arrival moved, stage by stage
    if args.detail:
        print("\t".join(["macro", "stage", "tap", "feed", "gate", "wire", "macro", "cells", "feed_wire_um", "gate_wire_um"]))
        for pin, (kind, _estimate, _stage) in search.items():
            if kind != "macro":
                continue
            for label, _arrivals, paths in stages:
                split = parts(paths[pin])
                print("\t".join([short(pin), label] + [f"{split[key]:.1f}" for key in ("tap", "feed", "gate", "wire", "macro")]
                                + [split["cells"], split["feed_wire"], split["gate_wire"]]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
