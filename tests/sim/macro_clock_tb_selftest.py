#!/usr/bin/env python3
# Self-test of the replay buffer macro clock testbench

import argparse
import csv
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

from signoff_benches import extra_benches

ROOT = Path(__file__).resolve().parents[2]
TOP = "sct_macro_clock_tb"
CELL_MODELS = ["tb/ICGx1_ASAP7_75t_R.sv", "models/ICGx8DC_ASAP7_75t_R.sv"]
PERIOD = "+period_ns=0.714"
RUN_SECONDS = 120

# Options of sign-off's bench builds for the coverage and mutants checks
VERILATOR = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             "--cc", "--main", "--exe", "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique",
             "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
             "-Itb", "-Irtl", "-I."]
RUN_OPTIONS = ["+verilator+seed+1", "+verilator+rand+reset+1"]

# Broken macros, each switched on at run time by +fault=NAME:CHAIN:MACRO in one build of the edited copy
FAULTS = {
    "stuck_open": (0, 3, "write_here stuck at 1 in 'write_here | read_here'"),
    "gate_shut": (1, 4, "clock gate enable stuck at 0"),
    "clock_shut": (1, 4, "macro clock pin stuck at 0"),
    "gate_open": (0, 6, "clock gate enable stuck at 1"),
    "reset_lost": (1, 1, "clock gate enable without the reset"),
}

FAULT_PACKAGE = """// Fault choice of the self-test copy, written by tests/sim/macro_clock_tb_selftest.py

package selftest_fault;

  function automatic bit chosen(string name, int chain, int slot);
    string choice;
    if (!$value$plusargs("fault=%s", choice)) begin
      return 1'b0;
    end
    return choice == $sformatf("%s:%0d:%0d", name, chain, slot);
  endfunction

endpackage
"""

# Text edits of the copy: the chain and macro reach each wrapper as parameters
EDITS = {
    "sct.sv": [
        ("    sct_buffer u_buffer (", "    sct_buffer #(.CHAIN(c)) u_buffer ("),
    ],
    "sct_buffer.sv": [
        ("  import sct_pkg::*;\n(", "  import sct_pkg::*;\n#(\n  parameter int CHAIN = 0\n)\n("),
        ("    logic read_here;\n",
         "    logic read_here;\n    bit stuck_open;\n\n"
         "    initial stuck_open = selftest_fault::chosen(\"stuck_open\", CHAIN, m);\n"),
        (".enable    (write_here | read_here),", ".enable    ((write_here | stuck_open) | read_here),"),
        ("    sct_sram macro (", "    sct_sram #(.CHAIN(CHAIN), .SLOT(m)) macro ("),
    ],
    "sct_sram.sv": [
        ("module sct_sram (", "module sct_sram #(\n  parameter int CHAIN = 0,\n  parameter int SLOT = 0\n) ("),
        ("  logic macro_clk;\n",
         "  logic macro_clk;\n  bit gate_shut;\n  bit clock_shut;\n  bit gate_open;\n  bit reset_lost;\n\n"
         "  initial begin\n"
         "    gate_shut = selftest_fault::chosen(\"gate_shut\", CHAIN, SLOT);\n"
         "    clock_shut = selftest_fault::chosen(\"clock_shut\", CHAIN, SLOT);\n"
         "    gate_open = selftest_fault::chosen(\"gate_open\", CHAIN, SLOT);\n"
         "    reset_lost = selftest_fault::chosen(\"reset_lost\", CHAIN, SLOT);\n"
         "  end\n"),
        ("    .enable     (enable | rst),",
         "    .enable     (gate_shut ? 1'b0 : gate_open ? 1'b1 : reset_lost ? enable : enable | rst),"),
        ("    .clk    (macro_clk),", "    .clk    (clock_shut ? 1'b0 : macro_clk),"),
    ],
}

# Mutant rows of a sign-off draw that the netlist runs repeat
NETLIST_ROWS = {
    "stuck open": re.compile(r"u_buffer\.g_macro\[\d\]\.(write|read)_here stuck at 1 in 'write_here \| read_here'"),
    "held shut": re.compile(r"u_buffer\.g_macro\[\d\]\.macro\.clock_gate\.(gated_clk|enable) stuck at 0"),
}

NETLIST_MACRO = re.compile(r"g_chain\[(\d)\]\.u_buffer\.g_macro\[(\d)\]")
MACRO_ERROR = re.compile(r"^ERROR cycle \d+: macro clock: chain (\d), macros? (\d)(?: and (\d))?")

SELFTEST_FAILED = 1
CANNOT_RUN = 2


def stop(message):
    print(f"macro clock bench: self-test cannot run: {message}", flush=True)
    sys.exit(CANNOT_RUN)


def bench_runs(config):
    for extra in extra_benches(ROOT / config):
        if extra["top"] == TOP:
            return extra["files"], extra["plusargs"]
    stop(f"{config} and its included files have no extra bench with top {TOP}")


def copy_rtl(folder, rtl, design):
    folder.mkdir(parents=True, exist_ok=True)
    package = folder / "selftest_fault.sv"
    package.write_text(FAULT_PACKAGE)
    copied = []
    for path in rtl:
        text = path.read_text()
        for old, new in EDITS.get(path.name, []):
            if text.count(old) != 1:
                stop(f"{path.name} holds '{old.strip()}' {text.count(old)} times, expected once")
            text = text.replace(old, new)
        target = folder / path.name
        target.write_text(text)
        copied.append(target)
    missing = set(EDITS) - {path.name for path in rtl}
    if missing:
        stop(f"{design} lists none of {sorted(missing)}")
    return [package] + copied


def build(command, folder, jobs):
    print(f"macro clock bench: building {folder.name}", flush=True)
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "build.log").write_text(result.stdout)
    if result.returncode != 0:
        stop(f"Verilator failed, see {folder / 'build.log'}")
    result = subprocess.run(["make", "-s", "-C", str(folder / "obj"), "-f", "Vbench.mk", f"-j{jobs}",
                             "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "compile.log").write_text(result.stdout)
    if result.returncode != 0 or not (folder / "obj" / "bench").exists():
        stop(f"the C++ build failed, see {folder / 'compile.log'}")
    return folder / "obj" / "bench"


def run(binary, plusargs, extra, log):
    command = [str(binary)] + RUN_OPTIONS + shlex.split(plusargs) + [PERIOD] + extra
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_SECONDS)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\nTIMEOUT\n"
        code = -1
    log.write_text(output)

    # Judge the run as sign-off does, with the simulator's own report lines left out
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    passed = (code == 0 and bool(lines) and lines[-1] == "BENCH PASS"
              and not any(line.startswith("BENCH FAIL") or "%Error" in line for line in lines))
    errors = [line for line in lines if line.startswith("ERROR cycle") and "macro clock:" in line]
    return passed, errors, lines


def names_macro(line, chain, slot):
    found = MACRO_ERROR.match(line)
    if not found:
        return False
    macros = {int(number) for number in found.groups()[1:] if number is not None}
    return int(found.group(1)) == chain and slot in macros


def expect_pass(binary, runs, folder, label, extra=()):
    good = True
    for plusargs in runs:
        name = plusargs.strip("+").replace(" +", ",")
        passed, errors, lines = run(binary, plusargs, list(extra), folder / f"{label}.{name}.log")
        if passed:
            print(f"macro clock bench: {label}, {plusargs}: passed", flush=True)
        else:
            good = False
            print(f"macro clock bench: {label}, {plusargs}: FAILED where it should pass", flush=True)
            for line in (errors or lines[-3:])[:4]:
                print(f"    {line}", flush=True)
    return good


def expect_fail(binary, runs, folder, label, extra, chain=None, slot=None):
    caught = True
    for plusargs in runs:
        name = plusargs.strip("+").replace(" +", ",")
        passed, errors, lines = run(binary, plusargs, list(extra), folder / f"{label}.{name}.log")
        named = [line for line in errors if chain is None or names_macro(line, chain, slot)]
        if not passed and named:
            print(f"macro clock bench: {label}, {plusargs}: failed as expected", flush=True)
            for line in named[:2]:
                print(f"    {line}", flush=True)
        else:
            caught = False
            state = "passed" if passed else "failed without naming the macro"
            print(f"macro clock bench: {label}, {plusargs}: {state}, SELF-TEST FAILURE", flush=True)
            for line in (errors or lines[-3:])[:4]:
                print(f"    {line}", flush=True)
    return caught


def rtl_selftest(work, jobs, design, config):
    rtl = [ROOT / name for name in json.loads((ROOT / design).read_text())["files"]]
    files, runs = bench_runs(config)
    folder = work / "rtl"
    sources = copy_rtl(folder / "copy", rtl, design)
    command = VERILATOR + ["--Mdir", str(folder / "obj"), "--top-module", TOP]
    command += [str(ROOT / name) for name in CELL_MODELS] + [str(path) for path in sources]
    command += [str(ROOT / name) for name in files]
    binary = build(command, folder, jobs)

    # Unmodified behaviour without a fault chosen
    good = expect_pass(binary, runs, folder, "no fault")
    caught = True
    for fault, (chain, slot, change) in FAULTS.items():
        print(f"macro clock bench: {fault}: chain {chain}, macro {slot}, {change}", flush=True)
        caught &= expect_fail(binary, runs, folder, fault, [f"+fault={fault}:{chain}:{slot}"], chain, slot)
    return good, caught


def netlist_selftest(work, jobs, mutants, config):
    files, runs = bench_runs(config)
    folder = work / "netlist"
    folder.mkdir(parents=True, exist_ok=True)

    # Take the main bench's build of the mutated netlist and swap in this top
    recorded = mutants / "bench0" / "build.log.cmd"
    if not recorded.exists():
        stop(f"{recorded} is missing")
    command = shlex.split(recorded.read_text().split("&&", 1)[1])
    for option, value in (("--Mdir", str(folder / "obj")), ("--top-module", TOP)):
        if option not in command:
            stop(f"{recorded} has no {option}")
        command[command.index(option) + 1] = value
    for name in files:
        if str(ROOT / name) not in command:
            command.append(str(ROOT / name))
    binary = build(command, folder, jobs)

    # Pick the mutants of the draw
    rows = list(csv_rows(mutants / "mutants.csv"))
    picked = {}
    for kind, pattern in NETLIST_ROWS.items():
        matching = [row for row in rows if pattern.search(row["change"])]
        if not matching:
            stop(f"{mutants / 'mutants.csv'} draws no mutant with a macro gate {kind}")
        picked[kind] = matching

    good = expect_pass(binary, runs, folder, "netlist without a mutant")
    caught = True
    for kind, matching in picked.items():
        for row in matching:
            print(f"macro clock bench: mutant {row['number']} ({row['verdict']} in the draw): {row['change']}",
                  flush=True)
            place = NETLIST_MACRO.search(row["change"])
            caught &= expect_fail(binary, runs, folder, f"mutant {row['number']}",
                                  [f"+signoff_mutant={row['number']}"], int(place.group(1)), int(place.group(2)))
    return good, caught


def csv_rows(path):
    if not path.exists():
        stop(f"{path} is missing")
    with path.open(newline="") as stream:
        yield from csv.DictReader(stream)


def main():
    parser = argparse.ArgumentParser(description="Run the macro clock testbench on the RTL and on broken copies.")
    parser.add_argument("--work", default="build/macro_clock_bench")
    parser.add_argument("--jobs", default="4")
    parser.add_argument("--design", default="design.json", help="design description that lists the RTL")
    parser.add_argument("--config", default="signoff/sct.toml", help="sign-off configuration that holds the bench")
    parser.add_argument("--netlist", help="a sign-off mutants folder, whose mutated netlist is run as well")
    parser.add_argument("--netlist-only", action="store_true", help="skip the RTL copy")
    arguments = parser.parse_args()

    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    good = True
    caught = True
    if not arguments.netlist_only:
        rtl_good, rtl_caught = rtl_selftest(work, arguments.jobs, arguments.design, arguments.config)
        good &= rtl_good
        caught &= rtl_caught
    elif not arguments.netlist:
        stop("--netlist-only needs --netlist")
    if arguments.netlist:
        netlist_good, netlist_caught = netlist_selftest(work, arguments.jobs, (ROOT / arguments.netlist).resolve(),
                                                        arguments.config)
        good &= netlist_good
        caught &= netlist_caught

    if good and caught:
        print("macro clock bench: self-test PASS, every run passed unbroken and failed on each broken macro", flush=True)
        return 0
    print("macro clock bench: self-test FAILED", flush=True)
    return SELFTEST_FAILED


if __name__ == "__main__":
    sys.exit(main())
