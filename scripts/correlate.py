#!/usr/bin/env python3
"""Flow against sign-off timing on one layout."""

import argparse
import re
import sys
from pathlib import Path

INTERFACES = {
    "adc_in": ("from", r"^adc[01]_"),
    "fft_ready_in": ("from", r"^fft[01]_"),
    "fft_out": ("to", r"^fft[01]_"),
    "demapper_in": ("from", r"^dm[01]_"),
    "credit_out": ("to", r"^dm[01]_credit$"),
    "register_in": ("from", r"^cfg_(?!clk$|rst_n$)"),
    "register_out": ("to", r"^cfg_"),
    "scan_in": ("from", r"^(scan_in\[|scan_en$)"),
    "scan_out": ("to", r"^scan_out\["),
}


def fail(message):
    print(f"correlate: {message}", file=sys.stderr)
    sys.exit(1)


def read_flow(path):
    figures = {"port": {}, "slack": {}, "slew": [], "reference": {}, "input_reference": {}, "register": {}}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        kind = fields[0]
        if kind == "port" and len(fields) == 5:
            figures["port"][(fields[1], fields[2])] = float(fields[3])
        elif kind == "slack" and len(fields) == 4:
            figures["slack"][(fields[1], fields[2])] = float(fields[3])
        elif kind == "slew" and len(fields) == 4:
            figures["slew"].append((fields[2], float(fields[3])))
        elif kind == "slew_pair" and len(fields) == 5:
            figures.setdefault("pairs", []).append((fields[2], float(fields[3]), float(fields[4])))
        elif kind == "reference" and len(fields) == 6:
            figures["reference"][(fields[2], fields[1])] = (fields[3], float(fields[4]), float(fields[5]))
        elif kind == "input_reference" and len(fields) == 5:
            figures["input_reference"][fields[2]] = fields[3]
        elif kind == "register" and len(fields) == 4:
            figures["register"][fields[1]] = float(fields[3])
        else:
            fail(f"{path}: cannot read the line '{line}'")
    for corner, check in (("slow", "setup"), ("fast", "hold")):
        if (corner, check) not in figures["slack"]:
            fail(f"{path}: no {check} slack at {corner}")
    for name in INTERFACES:
        for corner in ("slow", "fast"):
            if (corner, name) not in figures["port"]:
                fail(f"{path}: no slack for {name} at {corner}")
    for corner in ("slow", "fast"):
        if corner not in figures["register"]:
            fail(f"{path}: no slack between registers at {corner}")
        if not any(key[1] == corner for key in figures["reference"]):
            fail(f"{path}: no port reference at {corner}")
    return figures


def read_signoff(run, mode):
    """Worst slack of each interface, between registers and overall, and the port references, from the
    timer's endpoint table."""
    result = {}
    references = {}
    for corner, side in (("SS", "max"), ("FF", "min")):
        table = Path(run) / "timing" / mode / corner / "sta.tsv"
        if not table.is_file():
            fail(f"{table} is missing")
        worst = {}
        overall = None
        registers = None
        count = 0
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "reference" and len(fields) == 4:
                references[(fields[1], corner)] = (fields[2], float(fields[3]) * 1000.0)
                continue
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                fail(f"{table}: cannot read the line '{line}'")
            count += 1
            kind, slack, endpoint, startpoint = fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]
            if kind in ("setup", "hold", "output setup", "output hold"):
                overall = slack if overall is None else min(overall, slack)
            if kind in ("setup", "hold") and "/" in startpoint and "/" in endpoint:
                registers = slack if registers is None else min(registers, slack)
            for name, (direction, pattern) in INTERFACES.items():
                port = startpoint if direction == "from" else endpoint
                if direction == "to" and not kind.startswith("output"):
                    continue
                if re.search(pattern, port):
                    worst[name] = min(worst.get(name, slack), slack)
        if count == 0 or overall is None or registers is None:
            fail(f"{table}: no {side} slack rows")
        if not any(key[1] == corner for key in references):
            fail(f"{table}: no port reference")
        result[corner] = (overall, worst, registers)
    slews = {}
    report = Path(run) / "timing" / mode / "SS" / "max_slew.rpt"
    if not report.is_file():
        fail(f"{report} is missing")
    for line in report.read_text().splitlines():
        match = re.match(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)", line)
        if match:
            slews[match.group(1)] = float(match.group(3)) * 1000.0
    if not slews:
        fail(f"{report}: no slew row")
    return result, slews, references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="figures of flow/correlate.tcl")
    parser.add_argument("signoff", help="folder of a sign-off run on the same layout")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    signoff, slews, references = read_signoff(args.signoff, args.mode)
    rows = [("Figure", "Flow (ps)", "Sign-off (ps)", "Flow minus sign-off (ps)")]
    for label, corner, check, key in (("Worst setup, SS", "slow", "setup", "SS"),
                                      ("Worst hold, FF", "fast", "hold", "FF")):
        ours = flow["slack"][(corner, check)]
        theirs = signoff[key][0]
        rows.append((label, f"{ours:.1f}", f"{theirs:.1f}", f"{ours - theirs:+.1f}"))
    for label, corner, key in (("Registers setup, SS", "slow", "SS"), ("Registers hold, FF", "fast", "FF")):
        ours = flow["register"][corner]
        theirs = signoff[key][2]
        rows.append((label, f"{ours:.2f}", f"{theirs:.2f}", f"{ours - theirs:+.2f}"))
    for name in INTERFACES:
        for corner, key, check in (("slow", "SS", "setup"), ("fast", "FF", "hold")):
            ours = flow["port"][(corner, name)]
            if name not in signoff[key][1]:
                fail(f"sign-off times no {check} path of {name}")
            theirs = signoff[key][1][name]
            rows.append((f"{name} {check}", f"{ours:.1f}", f"{theirs:.1f}", f"{ours - theirs:+.1f}"))
    flow_slews = dict(flow["slew"])
    for pin, theirs in sorted(slews.items(), key=lambda item: -item[1]):
        if pin in flow_slews:
            ours = flow_slews[pin]
            rows.append((f"Slew at {pin}, SS", f"{ours:.1f}", f"{theirs:.1f}", f"{ours - theirs:+.1f}"))
    top_pin, top_slew = max(flow["slew"], key=lambda item: item[1])
    rows.append((f"Worst slew in the flow ({top_pin}), SS", f"{top_slew:.1f}", "", ""))
    pairs = flow.get("pairs", [])
    if pairs:
        ratios = sorted(ours / theirs for _, ours, theirs in pairs)
        low = ratios[0]
        rows.append((f"Slew ratio, {len(pairs)} drivers over 100 ps", f"lowest {low:.3f}",
                     f"median {ratios[len(ratios) // 2]:.3f}", f"highest {ratios[-1]:.3f}"))

    print_table(rows)
    print()
    rows = [("Clock", "Corner", "Flow reference", "Flow (ps)", "Sign-off reference", "Sign-off (ps)")]
    for (clock, corner), (pin, early, late) in sorted(flow["reference"].items()):
        key = {"slow": "SS", "fast": "FF"}[corner]
        if (clock, key) not in references:
            fail(f"sign-off names no {clock} reference at {key}")
        theirs, mean = references[(clock, key)]
        rows.append((clock, key, pin, f"{(early + late) / 2:.2f}", theirs, f"{mean:.2f}"))
    print_table(rows)
    for clock, pin in sorted(flow["input_reference"].items()):
        print(f"\nIn the flow, the {clock} inputs count from {pin}.")


def print_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
