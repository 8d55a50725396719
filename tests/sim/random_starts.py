#!/usr/bin/env python3
# Random start states in Verilator

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from signoff_benches import extra_benches

ROOT = Path(__file__).resolve().parents[2]
CELL_MODELS = ["tb/ICGx1_ASAP7_75t_R.sv", "models/ICGx8DC_ASAP7_75t_R.sv"]
VERILATOR = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
             "--timescale", "1ns/1ps", "-Wno-fatal"]
RANDOM_START = "+verilator+rand+reset+2"
PERIOD = "+period_ns=0.714"

# The reset testbench holds the design's assertions off until both resets have acted.
# The checked copy drops exactly these two calls, so that the assertions judge every edge.
ASSERT_CALLS = [r"^\s*\$assertoff\(0, dut\);\s*$", r"^\s*\$asserton\(0, dut\);\s*$"]

# Guard of the design's assertions against state that no reset has reached
GUARD = "!$past(started) || "

RUNS_FAILED = 1
CANNOT_RUN = 2


def stop(message):
    print(f"random starts: {message}", flush=True)
    sys.exit(CANNOT_RUN)


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        seeds += range(int(low), int(high or low) + 1)
    return seeds


def design_sources(work, drop_guard):
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [ROOT / name for name in design["files"]]
    if not drop_guard:
        return design, rtl

    # Write copies of the RTL whose assertions lack the guard
    copies = work / "unguarded"
    copies.mkdir(parents=True, exist_ok=True)
    dropped = 0
    sources = []
    for path in rtl:
        text = path.read_text()
        if GUARD in text:
            dropped += text.count(GUARD)
            path = copies / path.name
            path.write_text(text.replace(GUARD, ""))
        sources.append(path)
    if dropped == 0:
        stop(f"no assertion holds the guard '{GUARD.strip()}', nothing to drop")
    print(f"random starts: guard dropped from {dropped} assertions", flush=True)
    return design, sources


def reset_bench():
    for bench in extra_benches():
        if bench["top"] == "sct_reset_tb":
            return bench
    stop("signoff/sct.toml has no sct_reset_tb bench")


def checked_copy(work, files):
    # Copy the reset testbench without its assertion control
    copy = work / "checked" / "sct_reset_tb.sv"
    copy.parent.mkdir(parents=True, exist_ok=True)
    source = next(ROOT / name for name in files if name.endswith("sct_reset_tb.sv"))
    lines = source.read_text().splitlines(keepends=True)
    kept = []
    for line in lines:
        if any(re.match(pattern, line) for pattern in ASSERT_CALLS):
            continue
        kept.append(line)
    if len(lines) - len(kept) != len(ASSERT_CALLS):
        stop(f"{source.name} no longer holds exactly one $assertoff and one $asserton")
    copy.write_text("".join(kept))
    return [str(copy) if name.endswith("sct_reset_tb.sv") else str(ROOT / name) for name in files]


def build(name, top, rtl, bench_files, work, jobs):
    folder = work / name
    command = VERILATOR + ["-j", str(jobs), "--top-module", top, "-o", "bench", "--Mdir", str(folder)]
    command += [str(path) for path in rtl] + [str(ROOT / name) for name in CELL_MODELS] + bench_files
    print(f"random starts: building {name} ({top})", flush=True)
    log = work / f"{name}.build.log"
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    binary = folder / "bench"
    if result.returncode != 0 or not binary.exists():
        print(f"random starts: build of {name} FAILED, log {log}", flush=True)
        return None
    return binary


def verdict(output, returncode):
    # Judge a run as sign-off does: exit 0, no failed assertion, last bench line BENCH PASS
    lines = output.splitlines()
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    failures = [line for line in lines if "Assertion failed" in line or line.startswith("%Error")]
    if failures:
        return failures[0].strip()
    if returncode != 0:
        return f"exit {returncode}"
    if not bench_lines:
        return "no BENCH line"
    if bench_lines[-1] != "BENCH PASS":
        return bench_lines[-1]
    return ""


def run(job):
    group, binary, plusargs, seed, log, timeout = job
    command = [str(binary)] + plusargs + [RANDOM_START, f"+verilator+seed+{seed}", PERIOD]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        output, returncode = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nrandom starts: timed out after {timeout} s\n"
        returncode = -1
    log.write_text(" ".join(command) + "\n" + output)
    reason = verdict(output, returncode) if returncode != -1 else f"timed out after {timeout} s"
    return group, " ".join(plusargs), seed, reason, log


def strip_seed(plusargs):
    # Drop the entry's own start-state options, which every run sets again
    return [word for word in plusargs.split() if not word.startswith("+verilator+")]


def main():
    parser = argparse.ArgumentParser(description="Run the testbenches from random start states in Verilator.")
    parser.add_argument("--seeds", default="1-20", help="Verilator seeds, such as 1-20 or 1,4,9")
    parser.add_argument("--groups", default="main,power_up,power_up_checked",
                        help="main: the main testbench's random-start entry; power_up: the reset testbench's "
                             "power-up entries; power_up_checked: the same with the design's assertions on "
                             "from time zero")
    parser.add_argument("--work", default="build/random_starts", help="folder for the builds and logs")
    parser.add_argument("--jobs", type=int, default=8, help="runs side by side, and threads of each build")
    parser.add_argument("--timeout", type=int, default=300, help="seconds allowed for one run")
    parser.add_argument("--drop-guard", action="store_true",
                        help="build on copies of the RTL whose assertions lack the reset guard")
    arguments = parser.parse_args()

    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    (work / "logs").mkdir(exist_ok=True)
    seeds = parse_seeds(arguments.seeds)
    groups = arguments.groups.split(",")
    design, rtl = design_sources(work, arguments.drop_guard)
    reset = reset_bench()

    # Pick the entries of each group
    main_entries = [strip_seed(entry) for entry in design["bench"]["plusargs"] if RANDOM_START in entry]
    power_entries = [strip_seed(entry) for entry in reset["plusargs"] if "+test=power_up" in entry]
    if "main" in groups and not main_entries:
        stop("design.json has no random-start entry for the main testbench")
    if any(group.startswith("power_up") for group in groups) and not power_entries:
        stop("signoff/sct.toml has no power_up entry for the reset testbench")

    # Build each testbench once
    builds = {}
    if "main" in groups:
        builds["main"] = ("main", design["bench"]["top"], [str(ROOT / name) for name in design["bench"]["files"]])
    if "power_up" in groups:
        builds["power_up"] = ("reset", reset["top"], [str(ROOT / name) for name in reset["files"]])
    if "power_up_checked" in groups:
        builds["power_up_checked"] = ("reset_checked", reset["top"], checked_copy(work, reset["files"]))
    unknown = [group for group in groups if group not in builds]
    if unknown:
        stop(f"unknown groups {', '.join(unknown)}")

    threads = max(1, arguments.jobs // len(builds))
    with ThreadPoolExecutor(len(builds)) as pool:
        futures = {group: pool.submit(build, name, top, rtl, files, work, threads)
                   for group, (name, top, files) in builds.items()}
        binaries = {group: future.result() for group, future in futures.items()}
    if not all(binaries.values()):
        sys.exit(CANNOT_RUN)

    # Run every entry with every seed
    jobs = []
    for group in groups:
        entries = main_entries if group == "main" else power_entries
        for plusargs in entries:
            for seed in seeds:
                label = "_".join(word.strip("+").replace("=", "-") for word in plusargs)
                log = work / "logs" / f"{group}_{label}_seed{seed}.log"
                jobs.append((group, binaries[group], plusargs, seed, log, arguments.timeout))
    print(f"random starts: {len(jobs)} runs on seeds {arguments.seeds}", flush=True)

    results = []
    with ThreadPoolExecutor(arguments.jobs) as pool:
        for group, plusargs, seed, reason, log in pool.map(run, jobs):
            state = "FAIL " + reason if reason else "pass"
            print(f"random starts: {group} {plusargs} seed {seed}: {state}", flush=True)
            results.append((group, plusargs, seed, reason, log))

    # Summarize by group and entry
    summary = []
    for group in groups:
        entries = sorted({plusargs for name, plusargs, _, _, _ in results if name == group})
        for plusargs in entries:
            chosen = [result for result in results if result[0] == group and result[1] == plusargs]
            failed = [str(seed) for _, _, seed, reason, _ in chosen if reason]
            line = f"{group:17} {plusargs:42} {len(chosen) - len(failed):3} passed {len(failed):3} failed"
            summary.append(line + (f" (seeds {', '.join(failed)})" if failed else ""))
    for _, plusargs, seed, reason, log in results:
        if reason:
            summary.append(f"failed: {plusargs} seed {seed}: {reason} ({log})")
    (work / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary), flush=True)

    if not results:
        stop("no runs were made")
    failures = sum(1 for result in results if result[3])
    print(f"random starts: {len(results) - failures} passed, {failures} failed", flush=True)
    sys.exit(RUNS_FAILED if failures else 0)


if __name__ == "__main__":
    main()
