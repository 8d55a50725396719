#!/usr/bin/env python3
"""Write the design description of a speed grade from design.json.

Generator of design_1500.json: the same design with core_clk at the grade's period, since sign-off
runs the workload at the first clock of the description. With --check it compares the committed
file with what it would write and fails on any difference.
"""
import argparse
import json
import sys


def grade(base, period_ns):
    design = json.loads(json.dumps(base))
    clocks = design["clocks"]
    if not clocks or clocks[0]["port"] != "core_clk":
        raise SystemExit("grade_design: the first clock of design.json is not core_clk")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()
    with open(args.base) as handle:
        text = json.dumps(grade(json.load(handle), args.period_ns), indent=2) + "\n"
    if args.check:
        try:
            with open(args.out) as handle:
                held = handle.read()
        except OSError as error:
            sys.exit(f"grade_design: cannot read {args.out}: {error}")
        if held != text:
            sys.exit(f"grade_design: {args.out} differs from design.json at core_clk {args.period_ns} ns; "
                     f"run scripts/grade_design.py --period-ns {args.period_ns} --out {args.out}")
        print(f"grade_design: {args.out} matches design.json at core_clk {args.period_ns} ns")
        return
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
