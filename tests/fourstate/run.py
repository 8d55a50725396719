#!/usr/bin/env python3
# Four-state check after reset

import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "fourstate" / "sct_fourstate_tb.sv"
ERRORS_SHOWN = 20
CELL_LIBRARY = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def fail(message):
    print(f"fourstate: FAIL: {message}", flush=True)
    sys.exit(1)


def source_files():
    design = json.loads((ROOT / "design.json").read_text())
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


def main():
    parser = argparse.ArgumentParser(description="Run the four-state check after reset.")
    parser.add_argument("--simulator", required=True, help="simulator command, sources are appended")
    parser.add_argument("--work", default="build/fourstate", help="folder for the log")
    arguments = parser.parse_args()

    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    log_path = work / "fourstate.log"

    # Collect sources
    files = source_files()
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
    lines = log_path.read_text().splitlines()
    if status != 0:
        fail(f"simulator exited with {status}, see {log_path}")
    if "FOURSTATE PASS" not in lines:
        fail(f"no verdict in {log_path}")
    if any("FOURSTATE FAIL" in line for line in lines):
        fail(f"unknown outputs, see {log_path}")
    print("fourstate: PASS", flush=True)


if __name__ == "__main__":
    main()
