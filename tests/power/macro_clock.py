#!/usr/bin/env python3
# Replay buffer macro clock activity on the workload run

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CELL_MODELS = ["tb/ICGx1_ASAP7_75t_R.sv", "models/ICGx8DC_ASAP7_75t_R.sv"]
PROBE = "tests/power/macro_clock_probe.sv"
VERILATOR = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
             "--timescale", "1ns/1ps", "-Wno-fatal"]
MACROS = 16

# A chain writes at most one word a cycle into one macro only while a symbol arrives, at one word
# every 21.9 cycles on average, and a replay reads at most one word every 5 cycles. Over the
# workload run no macro can therefore be clocked in more than a quarter of the cycles out of
# reset, while a gate held open clocks its macro in every one.
LIMIT = 0.25

# The self-test holds the gate of one macro open, as a stuck enable would
STUCK = (".enable    (write_here | read_here),", ".enable    (write_here | read_here | m == 3),")


OVER_LIMIT = 1
CANNOT_RUN = 2


def stop(message, code=CANNOT_RUN):
    print(f"macro clock: FAIL: {message}", flush=True)
    sys.exit(code)


def main():
    parser = argparse.ArgumentParser(description="Count the replay buffer macros' clock edges on the workload run.")
    parser.add_argument("--work", default="build/macro_clock")
    parser.add_argument("--jobs", default="4")
    parser.add_argument("--design", default="design.json", help="design description that lists the RTL and the bench")
    parser.add_argument("--stuck-open", action="store_true", help="hold the gate of macro 3 open in a copy of the RTL")
    arguments = parser.parse_args()

    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads((ROOT / arguments.design).read_text())
    except (OSError, ValueError) as error:
        stop(f"design description {arguments.design} not read: {error}")
    rtl = [ROOT / name for name in design["files"]]
    bench = design["bench"]
    plusargs = next(run for run in bench["plusargs"] if run.split()[0] == "+test=workload").split()

    # Break the copy of the buffer for the self-test
    if arguments.stuck_open:
        sources = [path for path in rtl if path.name == "sct_buffer.sv"]
        if len(sources) != 1:
            stop(f"{arguments.design} lists {len(sources)} files named sct_buffer.sv, expected one")
        source = sources[0]
        text = source.read_text()
        if text.count(STUCK[0]) != 1:
            stop(f"{source.name} no longer holds the macro enable line that the self-test changes")
        copy = work / "stuck" / "sct_buffer.sv"
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text.replace(STUCK[0], STUCK[1]))
        rtl = [copy if path.name == "sct_buffer.sv" else path for path in rtl]
        print("macro clock: the gate of macro 3 of each chain is held open in a copy of the RTL", flush=True)

    # Build the main testbench with the probe bound into every macro wrapper
    folder = work / "obj"
    command = VERILATOR + ["-j", arguments.jobs, "--top-module", bench["top"], "-o", "bench", "--Mdir", str(folder)]
    command += [str(path) for path in rtl] + [str(ROOT / name) for name in CELL_MODELS + [PROBE]]
    command += [str(ROOT / name) for name in bench["files"]]
    print("macro clock: building the testbench", flush=True)
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "build.log").write_text(result.stdout)
    if result.returncode != 0 or not (folder / "bench").exists():
        stop(f"the build failed, see {work / 'build.log'}")

    # Run the workload
    print(f"macro clock: running {' '.join(plusargs)}", flush=True)
    result = subprocess.run([str(folder / "bench")] + plusargs + ["+period_ns=0.714"], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    (work / "run.log").write_text(result.stdout)
    lines = result.stdout.splitlines()
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if result.returncode != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS":
        stop(f"the workload run did not pass, see {work / 'run.log'}")

    # Judge each macro
    counts = []
    for line in lines:
        if line.startswith("MACRO_CLOCK"):
            match = re.match(r"MACRO_CLOCK (\S+) cycles=(\d+) edges=(\d+)$", line)
            if not match:
                stop(f"unparsed line: {line}")
            counts.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if len(counts) != MACROS:
        stop(f"{len(counts)} macro counts read, {MACROS} expected")
    over = 0
    total = 0
    for name, cycles, edges in counts:
        if cycles == 0:
            stop(f"{name} counted no cycle out of reset")
        share = edges / cycles
        total += share
        flag = "OVER" if share > LIMIT else "ok"
        over += share > LIMIT
        print(f"macro clock: {name.replace('.clock_probe', '')}: {edges} edges in {cycles} cycles, {share:.4f} a cycle {flag}")
    print(f"macro clock: {total:.3f} macro edges a cycle in all, limit {LIMIT} a cycle for each macro")
    if over:
        stop(f"{over} of {MACROS} macros clocked in more than {LIMIT:.0%} of the cycles", OVER_LIMIT)
    print("macro clock: PASS", flush=True)


if __name__ == "__main__":
    main()
