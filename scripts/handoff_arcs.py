#!/usr/bin/env python3
"""Interface arcs of the timing views against sign-off"""

import argparse
import os
import subprocess
import sys
import tempfile

from check_views import (KIT_GROUPS, grade_name, read_budgets, read_package, read_rtl_ports, read_signoff,
                         read_signoff_period)

CELL = "sct"
CORNERS = {"SS": "slow", "FF": "fast"}
STA_TIMEOUT = 600

# Interfaces by edge, as the project constraints name their ports
INTERFACES = [
    ("ADC streams", "west", "adc_inputs", "input"),
    ("FFT output", "east", "fft_outputs", "output"),
    ("Demapper decisions", "north", "dm_inputs", "input"),
    ("Credits", "north", "dm_outputs", "output"),
    ("Register requests", "south", "cfg_inputs", "input"),
    ("Register responses", "south", "cfg_outputs", "output"),
]
RESETS = ["core_rst_n", "cfg_rst_n"]
CHECKS = {("input", "max"): "setup", ("input", "min"): "hold",
          ("output", "max"): "clock-to-output max", ("output", "min"): "clock-to-output min"}


def fail(message):
    print(f"handoff_arcs: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def progress(message):
    print(f"handoff_arcs: {message}", flush=True)


STA_SCRIPT = r"""
proc arcs_run {} {
  foreach library $::libraries {
    read_liberty $library
  }
  read_verilog $::wrapper
  link_design arcs_top
  set ::sct_corner $::corner
  uplevel #0 [list source $::constraints]
  set_propagated_clock [all_clocks]

  # Clock arrival at the block's clock pins, late from hold checks and early from setup checks
  foreach {side edge} {min late max early} {
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -group_path_count 100000] {
      set clock [get_name [$end target_clk]]
      set ::clock_pin($clock,$edge) [expr {[$end target_clk_delay] * 1e12}]
    }
  }

  foreach {variable direction} {@INTERFACES@} {
    foreach port [set ::$variable] {
      set name [get_full_name $port]
      puts "arcs_sta: member $variable $name"
      foreach side {max min} {
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set end [lindex [find_timing_paths $option $port -path_delay $side] 0]
        if {$end eq ""} {
          puts "arcs_sta: unread $name $side"
          continue
        }
        set slack [expr {[$end slack] * 1e12}]
        if {$direction eq "input"} {
          set arc [expr {[$end margin] * 1e12}]
        } else {
          set clock [get_name [get_property $end startpoint_clock]]
          set edge [expr {$side eq "max" ? "late" : "early"}]
          set arrival ""
          foreach point [get_property $end points] {
            if {[get_full_name [get_property $point pin]] eq "block/$name"} {
              set arrival [get_property $point arrival]
            }
          }
          if {$arrival eq "" || ![info exists ::clock_pin($clock,$edge)]} {
            error "no arrival at block/$name or at the clock pin of $clock"
          }
          set arc [expr {$arrival - $::clock_pin($clock,$edge)}]
        }
        puts [format "arcs_sta: view %s %s %.3f %.3f" $name $side $slack $arc]
      }
    }
  }

  # Reset ports, bounded by set_max_delay
  foreach name {@RESETS@} {
    set end [lindex [find_timing_paths -from [get_ports $name] -path_delay max] 0]
    if {$end eq ""} {
      error "no path from $name"
    }
    puts [format "arcs_sta: view %s max %.3f %.3f" $name [expr {[$end slack] * 1e12}] [expr {[$end margin] * 1e12}]]
  }
}

if {[catch arcs_run message]} {
  puts "arcs_sta: error $message"
  exit 1
}
puts "arcs_sta: done"
"""


def write_wrapper(path, ports):
    lines = ["module arcs_top ("]
    lines.append(",\n".join(f"  {name}" for name, *_ in ports))
    lines.append(");")
    for name, direction, msb, lsb in ports:
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{width} {name};")
    lines.append(f"  {CELL} block (")
    lines.append(",\n".join(f"    .{name}({name})" for name, *_ in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


def run_view(grade, corner, view, constraints, platform, wrapper, folder, log_folder):
    kit = [os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_" + group.format(vt=vt, tag=corner))
           for vt in ("RVT", "LVT", "SLVT") for group in KIT_GROUPS]
    kit.append(os.path.join(platform, "lib", "NLDM", "fakeram7_256x256.lib"))
    missing = [path for path in kit + [view, constraints] if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    script = os.path.join(folder, f"arcs_{grade}_{corner}.tcl")
    interfaces = " ".join(f"{variable} {direction}" for _, _, variable, direction in INTERFACES)
    with open(script, "w") as handle:
        handle.write(f"set libraries {{{' '.join(kit + [os.path.abspath(view)])}}}\n")
        handle.write(f"set wrapper {{{wrapper}}}\n")
        handle.write(f"set constraints {{{os.path.abspath(constraints)}}}\n")
        handle.write(f"set corner {corner}\n")
        handle.write(STA_SCRIPT.replace("@INTERFACES@", interfaces).replace("@RESETS@", " ".join(RESETS)))
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True,
                                timeout=STA_TIMEOUT)
    except FileNotFoundError:
        fail("sta is not installed")
    except subprocess.TimeoutExpired:
        fail(f"sta took more than {STA_TIMEOUT} s on the {corner} view")
    output = result.stdout + result.stderr
    with open(os.path.join(log_folder, f"arcs_{grade}_{corner}.log"), "w") as log:
        log.write(output)
    lines = [line[len("arcs_sta: "):] for line in output.splitlines() if line.startswith("arcs_sta: ")]
    errors = [line for line in lines if line.startswith("error ")]
    if result.returncode != 0 or errors or "done" not in lines:
        fail(f"sta on the {corner} view: {errors[0] if errors else f'exit {result.returncode}'}")
    members = {}
    found = {}
    for line in lines:
        words = line.split()
        if words[0] == "member":
            members.setdefault(words[1], []).append(words[2])
        elif words[0] == "view":
            found[(words[1], words[2])] = (float(words[3]), float(words[4]))
    return members, found


def read_measured(path):
    """Reference pins and port slacks of the sta session on the final layout."""
    table = {"reference": {}, "slack": {}, "period": {}}
    with open(path) as measured:
        for line in measured:
            words = line.rstrip("\n").split("\t")
            if words[0] == "period":
                table["period"][words[1]] = float(words[2])
            elif words[0] == "reference":
                table["reference"][words[1]] = (words[2], float(words[3]), float(words[4]))
            elif words[0] == "slack":
                table["slack"][(words[2], words[1])] = float(words[3])
    return table


def figure(direction, side, period, uncertainty, budget, slack):
    """The path's time counted from the budget's reference arrival, as its slack leaves it."""
    if side == "max":
        return period - uncertainty[0] - budget - slack
    if direction == "input":
        return budget - slack - uncertainty[1]
    return slack + uncertainty[1] - budget


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--grade", required=True, help="speed grade in MHz")
    parser.add_argument("--period", type=float, required=True, help="core_clk period of the grade in ps")
    parser.add_argument("--sdc", required=True, help="hand-off function-mode constraints of the grade")
    parser.add_argument("--measured", action="append", required=True, help="sta table of one corner at the grade")
    parser.add_argument("--signoff", help="sign-off timing folder of the grade with func/SS and func/FF")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--logs", required=True, help="folder for the sta logs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    measured = {}
    budgets = periods = uncertainty = None
    for path in args.measured:
        with open(path) as handle:
            corner = handle.readline().rstrip("\n").split("\t")[-1]
        if corner not in CORNERS:
            fail(f"{path} names no corner SS or FF")
        measured[corner] = read_measured(path)
        sdc = os.path.splitext(path)[0] + ".sdc"
        if not os.path.isfile(sdc):
            fail(f"{sdc} is missing")
        budgets, periods, uncertainty = read_budgets(sdc)
        # The budgets and slacks of a grade must come from a session at its own period
        for source, value in ((path, measured[corner]["period"].get("core_clk")), (sdc, periods.get("core_clk"))):
            if value is None or abs(value - args.period) > 0.001:
                fail(f"{source} holds core_clk at {value} ps, not at the {grade_name(args.grade)} grade's "
                     f"{args.period:g} ps")
    if sorted(measured) != sorted(CORNERS):
        fail("the sta tables do not cover SS and FF")
    if not budgets:
        fail("no port delay found in the constraints that sta wrote back")

    signoff = {}
    if args.signoff:
        for corner in CORNERS:
            path = os.path.join(args.signoff, "func", corner, "sta.tsv")
            if not os.path.isfile(path):
                fail(f"{path} is missing")
            period = read_signoff_period(path)
            if period is None or abs(period - args.period) > 0.001:
                fail(f"{path} was timed with core_clk at {period} ps, not at the {grade_name(args.grade)} grade's "
                     f"{args.period:g} ps")
            signoff[corner] = read_signoff(path)
            progress(f"read {len(signoff[corner])} port slacks at core_clk {period:g} ps from {path}")

    ports = read_rtl_ports(args.rtl, read_package(args.package))
    views = {}
    members = {}
    with tempfile.TemporaryDirectory(prefix="handoff_arcs_") as folder:
        wrapper = os.path.join(folder, "arcs_top.v")
        write_wrapper(wrapper, ports)
        for corner, name in CORNERS.items():
            view = os.path.join(args.views, f"{CELL}_{name}.lib")
            progress(f"reading {view} with {args.sdc} at {corner} in sta")
            members, views[corner] = run_view(args.grade, corner, view, args.sdc, args.platform, wrapper, folder,
                                              args.logs)

    # One row for each interface, check and corner, on the port with the worst reference slack
    header = ["Interface", "Edge", "Port", "Check", "Corner", "Liberty", "Sign-off", "Difference", "Reference",
              "Residual", "Slack views", "Slack sign-off", "Slack sta"]
    rows = []
    for label, edge, variable, direction in INTERFACES:
        names = members.get(variable)
        if not names:
            fail(f"the views' session found no port in ${variable}")
        for side in ("max", "min"):
            for corner in CORNERS:
                reference = signoff.get(corner) or {key: value for key, value in measured[corner]["slack"].items()}
                known = [name for name in names if (name, side) in reference and (name, side) in views[corner]]
                if not known:
                    fail(f"no {side} slack of any port in ${variable} at {corner}")
                port = min(known, key=lambda name: reference[(name, side)])
                clock, budget = budgets[(port, side)]
                slack = reference[(port, side)]
                margins = (uncertainty[(clock, "setup")], uncertainty[(clock, "hold")])
                signoff_figure = figure(direction, side, periods[clock], margins, budget, slack)
                view_slack, liberty = views[corner][(port, side)]
                if clock not in measured[corner]["reference"]:
                    fail(f"no reference pin of {clock} at {corner}")
                _, early, late = measured[corner]["reference"][clock]
                arrival = late if side == "max" else early
                flat = measured[corner]["slack"].get((port, side))
                rows.append([label, edge, port, CHECKS[(direction, side)], corner, f"{liberty:.1f}",
                             f"{signoff_figure:.1f}", f"{liberty - signoff_figure:+.1f}", f"{arrival:.1f}",
                             f"{view_slack - slack:+.1f}", f"{view_slack:.1f}",
                             f"{slack:.1f}" if signoff else "-", "-" if flat is None else f"{flat:.1f}"])

    source = (f"sign-off's timing in {args.signoff}" if args.signoff
              else "sta on the final netlist and parasitics with the project constraints (no sign-off folder given)")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    constraints = os.path.basename(args.sdc)
    text = [
        f"# Generated by scripts/handoff_arcs.py from the views in {args.views}; do not edit",
        f"# Grade: {grade_name(args.grade)}, core_clk period {args.period:g} ps, constraints {constraints}",
        "# Liberty: the view's setup or hold arc at the port, or its clock-to-output from the clock pin, read in sta",
        f"#   with the kit's cells of the corner and {constraints} (drivers, loads and derates included).",
        f"# Sign-off: {source}.",
        "#   Each figure is the time that the port's slack leaves after the period, uncertainty and budget, so it",
        "#   counts from the reference pin of the port budgets instead of the clock pin.",
        "# Difference: Liberty minus Sign-off, which is about minus the reference arrival for setup and plus it for hold",
        "#   and clock-to-output. Sign-off takes the reference pin's late arrival for max paths and its early arrival",
        f"#   for min paths (Reference, from sta on the final layout), and the port delays of {constraints}",
        "#   hold the same arrival.",
        f"# Slack views: the port's slack with the views and {constraints}. Slack sta: the same port in sta on the",
        "#   final netlist and parasitics with the project constraints. Residual: Slack views less " +
        ("Slack sign-off" if args.signoff else "Slack sta") + ",",
        "#   which is what a top that times the block by its views misreads at the port. Times in ps.",
        "  ".join(name.ljust(width) for name, width in zip(header, widths)),
    ]
    text += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]

    # Reset ports, whose bound ignores clock latency in sign-off but not in the views
    resets = []
    for port in RESETS:
        for corner in CORNERS:
            reference = signoff.get(corner) or measured[corner]["slack"]
            if (port, "max") not in reference or (port, "max") not in views[corner]:
                fail(f"no max slack of {port} at {corner}")
            view_slack, liberty = views[corner][(port, "max")]
            slack = reference[(port, "max")]
            flat = measured[corner]["slack"].get((port, "max"))
            resets.append([port, corner, f"{liberty:.1f}", f"{view_slack:.1f}", f"{slack:.1f}" if signoff else "-",
                           "-" if flat is None else f"{flat:.1f}", f"{view_slack - slack:+.1f}"])
    reset_header = ["Reset", "Corner", "Liberty setup", "Slack views", "Slack sign-off", "Slack sta", "Difference"]
    widths = [max(len(str(row[index])) for row in resets + [reset_header]) for index in range(len(reset_header))]
    text += [
        "",
        "# Reset ports: set_max_delay -ignore_clock_latency bounds each in sign-off, from the port to its synchronizer.",
        "#   The views' setup arc counts from the clock pin, so the latency to the synchronizer stays in it, and a top",
        "#   that times the views with the same bound reads the port better than sign-off by the Difference.",
        "  ".join(name.ljust(width) for name, width in zip(reset_header, widths)),
    ]
    text += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in resets]
    with open(args.out + ".part", "w") as out:
        out.write("\n".join(text) + "\n")
    os.replace(args.out + ".part", args.out)
    worst = max(rows, key=lambda row: abs(float(row[9])))
    progress(f"wrote {args.out} with {len(rows)} rows at core_clk {args.period:g} ps, largest residual {worst[9]} ps "
             f"({worst[2]} {worst[3]} {worst[4]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
