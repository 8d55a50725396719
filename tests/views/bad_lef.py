#!/usr/bin/env python3
"""Broken copy of the abstract, for the view check's self-tests"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract to copy")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--bury", metavar="PIN", help="cover the pin's first shape with an obstruction on its layer")
    group.add_argument("--drop", metavar="PIN", help="leave the pin out")
    args = parser.parse_args()

    with open(args.lef) as lef:
        lines = lef.read().splitlines()
    name = args.bury or args.drop
    try:
        start = lines.index(f"  PIN {name}")
        end = lines.index(f"  END {name}", start)
    except ValueError:
        print(f"bad_lef: {args.lef} has no pin {name}", file=sys.stderr)
        return 1

    if args.drop:
        lines = lines[:start] + lines[end + 1:]
        print(f"bad_lef: pin {name} left out", file=sys.stderr)
    else:
        layer = shape = None
        for line in lines[start:end]:
            words = line.replace(";", " ").split()
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer:
                shape = " ".join(words[1:5])
                break
        if shape is None:
            print(f"bad_lef: pin {name} has no shape", file=sys.stderr)
            return 1
        obs = lines.index("  OBS", end)
        lines[obs + 1:obs + 1] = [f"    LAYER {layer} ;", f"     RECT  {shape} ;"]
        print(f"bad_lef: pin {name} buried under an obstruction on {layer} at {shape}", file=sys.stderr)

    sys.stdout.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
