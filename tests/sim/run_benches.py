#!/usr/bin/env python3
# Testbench runs in the simulator

import argparse
import json
import shlex
import subprocess
import sys
from pathlib import Path

from signoff_benches import extra_benches

ROOT = Path(__file__).resolve().parents[2]
CLOCK_GATE_MODELS = ["tb/ICGx1_ASAP7_75t_R.sv", "models/ICGx8DC_ASAP7_75t_R.sv"]


def benches():
    design = json.loads((ROOT / "design.json").read_text())
    found = [(design["bench"]["top"], design["bench"]["files"], design["bench"]["plusargs"])]
    for extra in extra_benches():
        found.append((extra["top"], extra["files"], extra["plusargs"]))
    return design["files"], found


def main():
    parser = argparse.ArgumentParser(description="Run every testbench run in the simulator.")
    parser.add_argument("--simulator", required=True, help="simulator command; sources and plusargs are appended")
    parser.add_argument("--top-option", required=True, help="option that names the top, with {top} in it")
    parser.add_argument("--seed-option", default="", help="options for a seed, with {seed} in them")
    parser.add_argument("--seeds", default="1", help="comma-separated seeds")
    parser.add_argument("--period", default="0.714", help="core_clk period in ns")
    parser.add_argument("--work", default="build/sim", help="folder for the logs")
    arguments = parser.parse_args()

    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    rtl, found = benches()
    passed = 0
    failed = 0

    # Run each bench, run and seed
    for top, files, runs in found:
        sources = [str(ROOT / name) for name in rtl + CLOCK_GATE_MODELS + files]
        for plusargs in runs:
            for seed in arguments.seeds.split(","):
                name = f"{top}_{plusargs.strip('+').replace('=', '-').replace(' +', '_')}_seed{seed}"
                command = shlex.split(arguments.simulator)
                command += shlex.split(arguments.top_option.format(top=top))
                command += shlex.split(arguments.seed_option.format(seed=seed))
                command += sources + shlex.split(plusargs) + [f"+period_ns={arguments.period}"]
                log = work / f"{name}.log"
                print(f"sim: {name}", flush=True)
                result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
                log.write_text(result.stdout)
                lines = [line for line in result.stdout.splitlines() if line.startswith("BENCH ")]
                if result.returncode == 0 and lines and lines[-1].startswith("BENCH PASS"):
                    passed += 1
                else:
                    failed += 1
                    print(f"sim: {name} FAILED (exit {result.returncode}), log {log}", flush=True)

    print(f"sim: {passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
