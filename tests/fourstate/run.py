#!/usr/bin/env python3
# Four-state check after reset

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

BENCH = ROOT / "tests" / "fourstate" / "sct_fourstate_tb.sv"
PACKAGE_NAME = "sct_pkg.sv"
ERRORS_SHOWN = 20
CELL_LIBRARY = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def fail(message):
    print(f"fourstate: FAIL: {message}", flush=True)
    sys.exit(1)


def read_design(path):
    try:
        return json.loads((ROOT / path).read_text())
    except (OSError, ValueError) as error:
        fail(f"design description {path} not read: {error}")


def source_files(design):
    files = [ROOT / name for name in design["files"]]

    # Take each macro's model from the testbench folder
    for macro in design.get("macros") or []:
        files.append(ROOT / "tb" / f"{macro}.sv")

    # Take the clock-gate cell from the kit where it lies
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's cell models cannot be found")
    files.append(Path(flow_home) / CELL_LIBRARY)

    files.append(BENCH)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail("missing source " + ", ".join(missing))
    return [str(path) for path in files]


# Keep one reset copy from ever asserting, in a copy of the netlist
# Its flop gets a low D and an inactive set, so the unit that it serves is never reset.
def write_unreset_netlist(netlist_path, name, path):
    text = netlist_path.read_text()
    found = re.search(r"\n\s*DFF\w+\s+\\" + re.escape(name) + r"(\$\S*)?\s+\(([^;]*);", text)
    if not found:
        fail(f"no reset flop named {name} in {netlist_path}")
    statement = found.group(0)
    changed = re.sub(r"\.D\([^()]*\)", ".D(1'b0)", statement)
    changed = re.sub(r"\.SETN\([^()]*\)", ".SETN(1'b1)", changed)
    if changed.count("1'b") != 2:
        fail(f"{name} has no D and SETN pins to change")
    path.write_text(text[:found.start()] + changed + text[found.end():])
    print(f"fourstate: {name} never asserts its reset in {path}", flush=True)


# Take the package that the design's RTL list names, for the bench's constants
def package_file(design):
    packages = [ROOT / name for name in design["files"] if Path(name).name == PACKAGE_NAME]
    if len(packages) != 1:
        fail(f"the design lists {len(packages)} files named {PACKAGE_NAME}, expected one")
    return packages[0]


def netlist_files(netlist_path, work, design):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's cell models cannot be found")
    if not netlist_path.is_file():
        fail(f"netlist {netlist_path} is missing")

    # Take the kit's cell models, with wrappers for every threshold flavor
    try:
        model_paths, models = scan_shift.read_cell_models(flow_home)
        wrappers = work / "cell_flavors.v"
        used = set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", netlist_path.read_text(), re.M))
        scan_shift.write_wrappers(wrappers, used, models)
    except scan_shift.CheckFailed as error:
        fail(str(error))

    files = [package_file(design)] + model_paths + [wrappers, scan_shift.MACRO_MODEL, netlist_path, BENCH]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail("missing source " + ", ".join(missing))
    return [str(path) for path in files]


def main():
    parser = argparse.ArgumentParser(description="Run the four-state check after reset.")
    parser.add_argument("--simulator", required=True, help="simulator command, sources are appended")
    parser.add_argument("--work", default="build/fourstate", help="folder for the log")
    parser.add_argument("--design", default="design.json", help="design description that lists the RTL and macros")
    parser.add_argument("--netlist", help="run on this netlist with the kit's cell models instead of the RTL")
    parser.add_argument("--unreset", help="self-test: keep this reset copy flop of the netlist from asserting and expect a failure")
    arguments = parser.parse_args()

    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    log_path = work / "fourstate.log"
    design = read_design(arguments.design)

    # Collect sources
    if arguments.netlist:
        netlist_path = (ROOT / arguments.netlist).resolve()
        if arguments.unreset:
            if not netlist_path.is_file():
                fail(f"netlist {netlist_path} is missing")
            unreset_path = work / "unreset.v"
            write_unreset_netlist(netlist_path, arguments.unreset, unreset_path)
            netlist_path = unreset_path
        print(f"fourstate: netlist {netlist_path}", flush=True)
        files = netlist_files(netlist_path, work, design)
    elif arguments.unreset:
        fail("--unreset needs --netlist")
    else:
        files = source_files(design)
    print(f"fourstate: {len(files)} source files", flush=True)

    # Run the simulator and keep its log
    command = shlex.split(arguments.simulator) + files
    print(f"fourstate: simulating in {work}", flush=True)
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            shown = 0
            for line in process.stdout:
                log.write(line)
                if line.startswith("fourstate") or "FOURSTATE" in line:
                    print(line, end="", flush=True)
                elif "error" in line.lower():
                    shown += 1
                    if shown <= ERRORS_SHOWN:
                        print(line, end="", flush=True)
            status = process.wait()
            if shown > ERRORS_SHOWN:
                print(f"fourstate: {shown - ERRORS_SHOWN} more error lines in the log", flush=True)
    except OSError as error:
        fail(f"simulator did not start: {error}")

    # Judge the run by its exit and its own verdict
    # The self-test passes only on a complete run that found unknown outputs.
    lines = log_path.read_text().splitlines()
    verdict = [line for line in lines if line.startswith("FOURSTATE ")]
    if arguments.unreset:
        if verdict and verdict[-1].startswith("FOURSTATE FAIL"):
            print(f"fourstate: self-test PASS: unknown outputs found with {arguments.unreset} never asserted", flush=True)
            return
        fail(f"self-test: no unknown output found with {arguments.unreset} never asserted (exit {status}), see {log_path}")
    if status != 0:
        fail(f"simulator exited with {status}, see {log_path}")
    if "FOURSTATE PASS" not in lines:
        fail(f"no verdict in {log_path}")
    if any("FOURSTATE FAIL" in line for line in lines):
        fail(f"unknown outputs, see {log_path}")
    print("fourstate: PASS", flush=True)


if __name__ == "__main__":
    main()
