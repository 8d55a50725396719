#!/usr/bin/env python3
"""Class the setup endpoints that flow/paths.tcl wrote, by unit, register and path type.

A class is the endpoint's register (instance name without bit indices and with chains and streams
folded together), its startpoint's register and the path type. The table gives each class's count
below 0 ps and below -10 ps, its worst slack and the range of its logic depth.
"""
import argparse
import collections
import re
import sys

TYPES = {
    ("port", None): "input",
    (None, "port"): "output",
}


def stem(name):
    """Register name without the bit index, the synthesis suffix, pin and chain or stream number."""
    name = name.split("/")[0] if "/" in name and not name.startswith("port") else name
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def path_type(start_cell, end_cell, end_pin):
    if start_cell == "port":
        return "input to register"
    if end_cell == "port":
        return "register to output"
    if start_cell.startswith("fakeram"):
        return "macro read"
    if end_cell.startswith("fakeram"):
        return "macro input"
    if end_cell.startswith("ICG"):
        return "gate enable"
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="TSV from flow/paths.tcl")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints below this slack (ps)")
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()
    rows = []
    with open(args.paths) as handle:
        header = None
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                sys.exit(f"path_classes: unparsed line: {line.strip()}")
            rows.append(dict(zip(header, fields)))
    if header is None:
        sys.exit("path_classes: no header in the file")
    classes = collections.defaultdict(list)
    for row in rows:
        slack = float(row["slack_ps"])
        if slack >= args.below:
            continue
        kind = path_type(row["start_cell"], row["end_cell"], row["end_pin"])
        key = (kind, stem(row["endpoint"]), stem(row["startpoint"]))
        classes[key].append((slack, int(row["depth"])))
    failing = [float(r["slack_ps"]) for r in rows if float(r["slack_ps"]) < args.below]
    print(f"{len(failing)} endpoints below {args.below:+.1f} ps, "
          f"{sum(1 for s in failing if s < args.below - 10)} below {args.below - 10:+.1f} ps, "
          f"worst {min(failing):+.2f} ps, total {sum(failing):+.0f} ps" if failing else "no endpoint below the bound")
    by_type = collections.defaultdict(list)
    for (kind, _, _), items in classes.items():
        by_type[kind] += [s for s, _ in items]
    for kind, slacks in sorted(by_type.items(), key=lambda item: min(item[1])):
        print(f"  {kind:22s} {len(slacks):5d} endpoints, worst {min(slacks):+7.2f} ps")
    print()
    print(f"{'count':>5} {'<-10':>5} {'worst':>8} {'depth':>7}  type / endpoint <- startpoint")
    ranked = sorted(classes.items(), key=lambda item: min(s for s, _ in item[1]))
    for (kind, end, start), items in ranked[:args.top]:
        slacks = [s for s, _ in items]
        depths = [d for _, d in items]
        print(f"{len(items):5d} {sum(1 for s in slacks if s < args.below - 10):5d} {min(slacks):+8.2f} "
              f"{min(depths):3d}-{max(depths):<3d}  {kind}: {end} <- {start}")


if __name__ == "__main__":
    main()
