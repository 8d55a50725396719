#!/usr/bin/env python3
"""Broken copy of the arcs table, for the view check's self-tests"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arcs", help="arcs table to copy")
    parser.add_argument("--port", required=True, help="port of the row to change")
    parser.add_argument("--corner", required=True, help="corner of the row to change")
    parser.add_argument("--shift", type=float, required=True, help="ps to add to the row's Slack views")
    parser.add_argument("--keep-residual", action="store_true", help="leave Residual as it was")
    args = parser.parse_args()

    with open(args.arcs) as table:
        lines = table.read().splitlines()

    # Find the columns of the interface table
    header = None
    for index, line in enumerate(lines):
        if line.startswith("Interface"):
            header = index
            break
    if header is None:
        print(f"bad_arcs: {args.arcs} has no interface table", file=sys.stderr)
        return 1
    starts = [match.start() for match in re.finditer(r"(?:^|(?<=\s\s))\S", lines[header])]
    names = re.split(r"\s{2,}", lines[header].strip())

    # Move the first matching row's slack, and its residual unless told not to
    for index in range(header + 1, len(lines)):
        if not lines[index].strip():
            break
        values = re.split(r"\s{2,}", lines[index].strip())
        row = dict(zip(names, values))
        if row.get("Port") != args.port or row.get("Corner") != args.corner:
            continue
        row["Slack views"] = f"{float(row['Slack views']) + args.shift:.1f}"
        if not args.keep_residual:
            row["Residual"] = f"{float(row['Residual']) + args.shift:+.1f}"
        widths = [right - left for left, right in zip(starts, starts[1:])] + [0]
        lines[index] = "".join(str(row[name]).ljust(width) if width else str(row[name])
                               for name, width in zip(names, widths)).rstrip()
        print(f"bad_arcs: {args.port} at {args.corner} reads {args.shift:+.1f} ps in Slack views"
              + (" with Residual unchanged" if args.keep_residual else ""), file=sys.stderr)
        sys.stdout.write("\n".join(lines) + "\n")
        return 0
    print(f"bad_arcs: {args.arcs} has no row of {args.port} at {args.corner}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
