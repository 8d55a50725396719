#!/usr/bin/env python3
# Used spares and their reach

import argparse
import re
import sys

OUTPUT_PINS = ("Y", "QN", "Q")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout after the change")
    parser.add_argument("--changes", required=True, help="change list with the used spares")
    args = parser.parse_args()

    used = []
    with open(args.changes) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "spare":
                used.append((fields[1], fields[2]))
    if not used:
        sys.exit("spare reach: %s lists no used spare" % args.changes)

    # Cell origins and the nets on each cell's pins
    places = {}
    outputs = {}
    loads = {}
    section = None
    net = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1)] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
            elif section == "NETS":
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if net is not None and instance != "PIN":
                        if pin in OUTPUT_PINS:
                            outputs[instance] = net
                        else:
                            loads.setdefault(net, []).append(instance)
    if not places:
        sys.exit("spare reach: no placed cells in " + args.def_file)

    print("%-22s %-6s %-22s %18s %8s  %s" % ("spare", "module", "master", "place (um)", "reach", "farthest load"))
    worst = 0.0
    for name, master in used:
        if name not in places:
            sys.exit("spare reach: %s is not placed in %s" % (name, args.def_file))
        x, y = places[name]
        if name not in outputs:
            sys.exit("spare reach: %s drives no net" % name)
        farthest = (0.0, "-")
        for other in loads.get(outputs[name], []):
            if other in places:
                distance = abs(places[other][0] - x) + abs(places[other][1] - y)
                if distance > farthest[0]:
                    farthest = (distance, other)
        worst = max(worst, farthest[0])
        module = re.match(r"spare_(\d{3})_", name).group(1)
        print("%-22s %-6s %-22s %8.2f %8.2f %8.2f  %s" % (name, module, master, x, y, farthest[0], farthest[1]))
    print("spare reach: %d spares used, farthest load %.2f um from its spare (Manhattan, cell origins)"
          % (len(used), worst))


if __name__ == "__main__":
    main()
