#!/usr/bin/env python3
"""Own layout checks"""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

from spare_check import Unreadable, read_used

# Bars of the specification
SLVT_SHARE_PCT = 35.0
UTILIZATION_PCT = 80.0
UTILIZATION_TARGET_PCT = 63.0
CLOCK_SKEW_PS = 60.0
MACRO_CLOCK_LEAD_PS = 100.0
CLOCK_INSERTION_PS = {"slow": 400.0, "fast": 300.0}
CORNERS = ("slow", "fast")

DESIGN_KEYS = ("core_area_um2", "cell_count", "cell_area_um2", "tap_count", "tap_area_um2",
               "macro_count", "macro_area_um2", "utilization_pct", "slvt_count_pct",
               "slvt_area_pct", "untraced_sinks")
SPARE_KEYS = ("spare_cells", "spare_registers", "spare_clock_pins")
USED_KEYS = ("spare_used", "spare_used_registers")
CLOCK_KEYS = ("sinks", "unclocked_sinks", "latency_min_ps", "latency_mean_ps", "latency_max_ps",
              "skew_ps", "earliest_sink", "latest_sink", "report_setup_skew_ps",
              "report_hold_skew_ps")
TEXT_KEYS = ("earliest_sink", "latest_sink")
ROLES = ("port", "buffer", "gate", "register", "macro", "other")


class Figures:
    """Figures of one mode, as flow/measure.tcl writes them."""

    def __init__(self, mode, path):
        self.mode = mode
        self.path = path
        self.design = {}
        self.periods = {}
        self.clocks = {}
        self.pins = {}
        self.errors = []

    def number(self, text, number, line):
        try:
            value = float(text)
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            self.errors.append(f"{self.path.name} line {number}: not a number: {line}")
        return value

    def read(self):
        if not self.path.is_file():
            self.errors.append(f"{self.path} does not exist")
            return
        with open(self.path) as lines:
            for number, line in enumerate(lines, 1):
                line = line.rstrip("\n")
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.split("\t")
                if fields[0] == "figure" and len(fields) == 5:
                    self.read_figure(fields[1:], number, line)
                elif fields[0] == "pin" and len(fields) == 7:
                    corner, clock, role, pin, slew, limit = fields[1:]
                    if corner not in CORNERS or role not in ROLES:
                        self.errors.append(f"{self.path.name} line {number}: unknown corner or role: {line}")
                        continue
                    slew = self.number(slew, number, line)
                    limit = None if limit == "-" else self.number(limit, number, line)
                    self.pins.setdefault((corner, clock), []).append((pin, role, slew, limit))
                else:
                    self.errors.append(f"{self.path.name} line {number}: not read: {line}")

    def read_figure(self, fields, number, line):
        corner, clock, key, value = fields
        if corner == "-" and clock == "-":
            self.design[key] = self.number(value, number, line)
        elif corner == "-" and key == "period_ps":
            self.periods[clock] = self.number(value, number, line)
        elif corner in CORNERS and clock != "-":
            figures = self.clocks.setdefault((corner, clock), {})
            if key in TEXT_KEYS:
                figures[key] = value
            else:
                figures[key] = self.number(value, number, line)
        else:
            self.errors.append(f"{self.path.name} line {number}: not read: {line}")

    def complete(self):
        """Report every figure that a check needs and the file lacks."""
        missing = [f"{self.mode}: no {key}" for key in DESIGN_KEYS + SPARE_KEYS if key not in self.design]
        if not self.periods:
            missing.append(f"{self.mode}: no clock")
        for clock in self.periods:
            for corner in CORNERS:
                figures = self.clocks.get((corner, clock))
                if figures is None:
                    missing.append(f"{self.mode}: no figures of {clock} at {corner}")
                    continue
                missing += [f"{self.mode}: no {key} of {clock} at {corner}"
                            for key in CLOCK_KEYS if key not in figures]
                if not self.pins.get((corner, clock)):
                    missing.append(f"{self.mode}: no tree pins of {clock} at {corner}")
        for corner, clock in list(self.clocks) + list(self.pins):
            if clock not in self.periods:
                missing.append(f"{self.mode}: {clock} at {corner} is not among the clocks")
        return missing


def read_pending(path):
    """Own rows of the pending list: a key without a colon, then the reason."""
    rows = {}
    with open(path) as lines:
        for line in lines:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            if ":" not in key:
                rows[key] = reason.strip()
    return rows


def clock_path_limits(path):
    """Clock-path slew limits of an SDC, as (value in ps, clock patterns or None for all)."""
    limits = []
    errors = []
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    for number, line in enumerate(text.splitlines(), 1):
        command = line.split("#", 1)[0].strip() if not line.lstrip().startswith("#") else ""
        if not command.startswith("set_max_transition") or "-clock_path" not in command:
            continue
        match = re.fullmatch(r"set_max_transition((?:\s+-(?:clock_path|data_path|rise|fall))*)"
                             r"\s+([0-9.]+)\s+\[(all_clocks|get_clocks\s+(.+))\]", command)
        if not match:
            errors.append(f"{path} line {number}: clock-path slew limit not read: {command}")
            continue
        patterns = None
        if match.group(4):
            patterns = match.group(4).strip().strip("{}").split()
        limits.append((float(match.group(2)), patterns))
    return limits, errors


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.failed = False
        self.opened = False

    def result(self, key, passed, figure, bar):
        if passed:
            print(f"own: {key} PASS {figure} ({bar})")
        elif key in self.pending:
            print(f"own: {key} OPEN {figure} ({bar}): {self.pending[key]}")
            self.opened = True
        else:
            print(f"own: {key} FAIL {figure} ({bar})")
            self.failed = True

    def broken(self, key, reason, bar):
        print(f"own: {key} FAIL {reason} ({bar})")
        self.failed = True


def check_design(report, modes):
    """Utilization and SLVT share, which every mode's file repeats."""
    usable = [figures for figures in modes.values()
              if all(key in figures.design for key in DESIGN_KEYS)]
    utilization_bar = f"at most {UTILIZATION_PCT:g}%, outline target {UTILIZATION_TARGET_PCT:g}% at floorplan"
    slvt_bar = f"at most {SLVT_SHARE_PCT:g}% of cells"
    if len(usable) != len(modes):
        report.broken("utilization", "figures missing", utilization_bar)
        report.broken("slvt_share", "figures missing", slvt_bar)
        return
    first = usable[0].design
    for figures in usable[1:]:
        if any(figures.design[key] != first[key] for key in DESIGN_KEYS):
            report.broken("utilization", "the modes' design figures differ", utilization_bar)
            report.broken("slvt_share", "the modes' design figures differ", slvt_bar)
            return

    utilization = first["utilization_pct"]
    report.result("utilization", utilization <= UTILIZATION_PCT,
                  f"{utilization:.2f}% of {first['core_area_um2']:.1f} um2 core"
                  f" (cells {first['cell_area_um2']:.1f}, taps {first['tap_area_um2']:.1f},"
                  f" macros {first['macro_area_um2']:.1f} um2)", utilization_bar)

    share = first["slvt_count_pct"]
    report.result("slvt_share", share <= SLVT_SHARE_PCT,
                  f"{share:.2f}% of {first['cell_count']:.0f} cells, {first['slvt_area_pct']:.2f}% of cell area",
                  slvt_bar)


def clock_cases(modes):
    """Every mode, corner and clock with complete figures, and whether any is incomplete."""
    cases = []
    incomplete = False
    for mode, figures in modes.items():
        if figures.complete() or figures.errors:
            incomplete = True
            continue
        if figures.design["untraced_sinks"] != 0:
            incomplete = True
            continue
        for clock in figures.periods:
            for corner in CORNERS:
                clock_figures = figures.clocks[(corner, clock)]
                if clock_figures["unclocked_sinks"] != 0 or clock_figures["sinks"] == 0:
                    incomplete = True
                    continue
                cases.append((mode, corner, clock, clock_figures, figures.pins[(corner, clock)]))
    return cases, incomplete


def spare_pins_on_trees(modes):
    """Spare cells set aside by name in each mode, and the spare pins that a clock tree reaches."""
    clocked = {}
    for mode, figures in modes.items():
        if not all(key in figures.design for key in SPARE_KEYS):
            continue
        cells, registers, pins = (figures.design[key] for key in SPARE_KEYS)
        print(f"  {mode}: {cells:.0f} spare cells and {registers:.0f} spare register clock pins set aside by name,"
              f" {pins:.0f} spare pins on a clock tree")
        if all(key in figures.design for key in USED_KEYS):
            print(f"  {mode}: used spares judged as design cells: {figures.design['spare_used']:.0f},"
                  f" register clock pins among them: {figures.design['spare_used_registers']:.0f}")
        if pins != 0 and math.isfinite(pins):
            clocked[mode] = pins
    return clocked


def check_clocks(report, modes, sdcs):
    cases, incomplete = clock_cases(modes)
    clocked = spare_pins_on_trees(modes)
    spares = "spare pins on a clock tree (" + ", ".join(f"{pins:.0f} in {mode}" for mode, pins in clocked.items()) + ")"
    if clocked:
        incomplete = True
    for mode, corner, clock, figures, _ in cases:
        spread = "".join(f", {role}s {figures[f'{role}_latency_min_ps']:.1f} to {figures[f'{role}_latency_max_ps']:.1f}"
                         for role in ("register", "macro") if f"{role}_latency_min_ps" in figures)
        print(f"  {mode} {corner} {clock}: {figures['sinks']:.0f} sinks from {figures['latency_min_ps']:.1f}"
              f" to {figures['latency_max_ps']:.1f} ps (mean {figures['latency_mean_ps']:.1f}{spread}),"
              f" earliest {figures['earliest_sink']}, latest {figures['latest_sink']},"
              f" report_clock_skew setup {figures['report_setup_skew_ps']:.1f}"
              f" hold {figures['report_hold_skew_ps']:.1f} ps")

    # Skew between the register clock pins
    skew_bar = f"at most {CLOCK_SKEW_PS:g} ps between registers at every corner and mode"
    if incomplete or not cases or any("register_latency_min_ps" not in case[3] for case in cases):
        report.broken("clock_skew", spares if clocked else "figures missing or sinks without a clock arrival", skew_bar)
    else:
        def register_skew(case):
            return case[3]["register_latency_max_ps"] - case[3]["register_latency_min_ps"]
        worst = max(cases, key=register_skew)
        over = [case for case in cases if register_skew(case) > CLOCK_SKEW_PS]
        report.result("clock_skew", not over,
                      f"{register_skew(worst):.1f} ps latest minus earliest register ({worst[2]} in {worst[0]}"
                      f" at {worst[1]}), {worst[3]['skew_ps']:.1f} ps with the macros, {len(over)} of {len(cases)} over",
                      skew_bar)

    # Macro clock pins against the registers
    # The macros may be clocked early, which gives their read paths time, but never after the
    # latest register.
    lead_bar = (f"macro clock pins at most {MACRO_CLOCK_LEAD_PS:g} ps before the earliest register"
                " and never after the latest")
    macro_cases = [case for case in cases if "macro_latency_min_ps" in case[3]]
    if incomplete or not macro_cases:
        report.broken("macro_clock_offset", spares if clocked else "figures missing or no clock reaches a macro", lead_bar)
    else:
        def lead(case):
            return case[3]["register_latency_min_ps"] - case[3]["macro_latency_min_ps"]
        def lag(case):
            return case[3]["macro_latency_max_ps"] - case[3]["register_latency_max_ps"]
        worst = max(macro_cases, key=lead)
        over = [case for case in macro_cases if lead(case) > MACRO_CLOCK_LEAD_PS or lag(case) > 0]
        report.result("macro_clock_offset", not over,
                      f"earliest macro {lead(worst):.1f} ps before the earliest register ({worst[2]} in {worst[0]}"
                      f" at {worst[1]}), latest macro {-max(lag(case) for case in macro_cases):.1f} ps before"
                      f" the latest register, {len(over)} of {len(macro_cases)} over", lead_bar)

    # Insertion delay
    insertion_bar = ", ".join(f"at most {value:g} ps at {corner}" for corner, value in CLOCK_INSERTION_PS.items())
    if incomplete or not cases:
        report.broken("clock_insertion", spares if clocked else "figures missing or sinks without a clock arrival",
                      insertion_bar)
    else:
        worst = {}
        over = []
        for case in cases:
            latest = case[3]["latency_max_ps"]
            if latest > CLOCK_INSERTION_PS[case[1]]:
                over.append(case)
            if case[1] not in worst or latest > worst[case[1]][3]["latency_max_ps"]:
                worst[case[1]] = case
        figure = ", ".join(f"{case[3]['latency_max_ps']:.1f} ps at {corner} ({case[2]} in {case[0]})"
                           for corner, case in worst.items())
        report.result("clock_insertion", not over, f"{figure}, {len(over)} of {len(cases)} over", insertion_bar)

    # Slew at every pin of the trees
    limits = {}
    errors = []
    for mode, sdc in sdcs.items():
        limits[mode], sdc_errors = clock_path_limits(sdc)
        errors += sdc_errors
    for error in errors:
        print(f"  {error}")
    if not any(limits.values()):
        print("  no clock-path slew limit is set (set_max_transition -clock_path), so only the"
              " libraries' max_transition is checked, as the timer reports it")
        slew_bar = "the libraries' max_transition at each pin that has one"
    else:
        slew_bar = "; ".join(f"{mode}: " + (", ".join(f"{value:g} ps on {' '.join(patterns or ['all clocks'])}"
                                                      for value, patterns in mode_limits) or "the libraries' limit")
                             for mode, mode_limits in limits.items())
    if incomplete or errors or not cases:
        report.broken("clock_slew", spares if clocked
                      else "figures missing, sinks without a clock arrival or limits not read", slew_bar)
        return
    worst = None
    over = []
    unlimited = 0
    pins = 0
    for mode, corner, clock, _, tree in cases:
        bound = [value for value, patterns in limits[mode]
                 if patterns is None or any(fnmatch.fnmatchcase(clock, pattern) for pattern in patterns)]
        for pin, role, slew, limit in tree:
            pins += 1
            if bound:
                limit = min(bound + ([limit] if limit is not None else []))
            if limit is None:
                unlimited += 1
                continue
            margin = limit - slew
            if worst is None or margin < worst[0]:
                worst = (margin, slew, limit, pin, mode, corner)
            if slew > limit:
                over.append((pin, mode, corner, slew, limit))
    for pin, mode, corner, slew, limit in sorted(over, key=lambda item: item[4] - item[3])[:10]:
        print(f"  over the limit: {pin} in {mode} at {corner}, {slew:.1f} ps against {limit:g} ps")
    figure = f"{len(over)} of {pins} pin checks over"
    if worst is not None:
        figure += f", least margin {worst[0]:.1f} ps ({worst[1]:.1f} ps against {worst[2]:g} at {worst[3]} in {worst[4]} at {worst[5]})"
    if unlimited:
        figure += f", {unlimited} without a limit"
    report.result("clock_slew", not over and worst is not None, figure, slew_bar)


def check_used(report, modes, used):
    """Figures measured with exactly the list of used spares that the check is given."""
    bar = f"figures measured with the {len(used)} listed used spares" if used else "figures measured without used spares"
    counts = {mode: figures.design.get("spare_used") for mode, figures in modes.items()}
    if not used:
        measured = ", ".join(f"{count:.0f} in {mode}" for mode, count in counts.items() if count is not None)
        report.broken("used_spares", f"figures measured with used spares ({measured}) and no list read", bar)
        return
    wrong = [f"{'none' if count is None else f'{count:.0f}'} in {mode}" for mode, count in counts.items()
             if count != len(used) or "spare_used_registers" not in modes[mode].design]
    if wrong:
        report.broken("used_spares", f"used spares measured: {', '.join(wrong)}", bar)
        return
    registers = {figures.design["spare_used_registers"] for figures in modes.values()}
    report.result("used_spares", True, f"{len(used)} used spares judged as design cells in every mode,"
                  f" register clock pins among them: {' or '.join(f'{count:.0f}' for count in sorted(registers))}", bar)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", type=Path, help="folder of the figure files, one MODE.tsv a mode")
    parser.add_argument("--mode", action="append", required=True, metavar="MODE=SDC",
                        help="a mode and its constraints, once for each mode")
    parser.add_argument("--pending", type=Path, help="list of open items")
    parser.add_argument("--used", action="append", type=Path,
                        help="list of the spares that a change uses, rows 'spare NAME MASTER'; may be given more than once")
    args = parser.parse_args()

    sdcs = {}
    for entry in args.mode:
        mode, _, sdc = entry.partition("=")
        if not mode or not sdc:
            parser.error(f"--mode needs MODE=SDC, not {entry}")
        sdcs[mode] = sdc

    # Read the figures of every mode
    modes = {}
    readable = True
    for mode in sdcs:
        figures = Figures(mode, args.figures / f"{mode}.tsv")
        print(f"own: reading {figures.path}")
        figures.read()
        problems = figures.errors if not figures.path.is_file() else figures.errors + figures.complete()
        for error in problems:
            print(f"  {error}")
            readable = False
        modes[mode] = figures
    for mode, sdc in sdcs.items():
        if not Path(sdc).is_file():
            print(f"  {mode}: constraints {sdc} do not exist")
            readable = False
    pending = {}
    if args.pending is not None:
        if args.pending.is_file():
            pending = read_pending(args.pending)
        else:
            print(f"  pending list {args.pending} does not exist")
            readable = False
    used = {}
    for path in args.used or []:
        try:
            used |= read_used(path)
        except Unreadable as error:
            print(f"  {error}")
            readable = False
    if not readable:
        print("own: figures FAIL not every figure could be read (every mode and corner complete)")

    # Judge them
    report = Report(pending)
    check_design(report, modes)
    if all(Path(sdc).is_file() for sdc in sdcs.values()):
        check_clocks(report, modes, sdcs)
    else:
        for key in ("clock_skew", "macro_clock_offset", "clock_insertion", "clock_slew"):
            report.broken(key, "constraints missing", "every mode's constraints")
    if args.used or any("spare_used" in figures.design for figures in modes.values()):
        check_used(report, modes, used)

    if report.failed or not readable:
        print("own: FAIL")
        return 1
    print("own: OPEN" if report.opened else "own: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
