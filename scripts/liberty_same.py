#!/usr/bin/env python3
"""Compare two Liberty files token by token, numbers within a tolerance.

The timer's minimum period can differ in the seventh digit between sessions
that differ only in the SDC's period (580.09290 against 580.09296 ps), so the
timing views of two grades are the same when every word matches and every
number agrees within the tolerance.
"""
import argparse
import re
import sys

TOKEN = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?|[A-Za-z_][A-Za-z_0-9.]*|\S")


def tokens(path):
    with open(path) as handle:
        return TOKEN.findall(handle.read())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest difference of a number")
    args = parser.parse_args()
    first, second = tokens(args.first), tokens(args.second)
    if len(first) != len(second):
        print(f"liberty_same: {args.first} has {len(first)} tokens and {args.second} {len(second)}")
        return 1
    largest = 0.0
    for index, (one, other) in enumerate(zip(first, second)):
        if one == other:
            continue
        try:
            difference = abs(float(one) - float(other))
        except ValueError:
            print(f"liberty_same: token {index} differs: {one} against {other}")
            return 1
        if difference > args.tolerance:
            print(f"liberty_same: token {index} differs by {difference:g}: {one} against {other}")
            return 1
        largest = max(largest, difference)
    print(f"liberty_same: {args.first} and {args.second} agree, largest numeric difference {largest:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
