#!/usr/bin/env python3
"""Hand-off constraints of one grade with another period, for the view check's self-tests"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="hand-off function-mode constraints to copy")
    parser.add_argument("--period", type=float, required=True, help="core_clk period in ps to set instead")
    args = parser.parse_args()

    with open(args.sdc) as sdc:
        text = sdc.read()

    # Change the period and nothing else, so that the port delays keep their own grade's budgets
    text, count = re.subn(r"^set core_period [0-9.]+$", f"set core_period {args.period:g}", text, flags=re.M)
    if count != 1:
        print(f"bad_sdc: {args.sdc} has {count} 'set core_period' lines, not one", file=sys.stderr)
        return 1
    print(f"bad_sdc: {args.sdc} with core_clk at {args.period:g} ps", file=sys.stderr)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
