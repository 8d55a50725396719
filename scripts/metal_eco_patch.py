#!/usr/bin/env python3
# Splice and check of a metal-only change

import argparse
import re
import sys

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
            "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES"}
CHANGE_KINDS = {"spare", "changed", "new", "removed", "clock_sink", "clock_net"}
PIN = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")


def fail(message):
    print(f"metal eco: FAIL: {message}", flush=True)
    sys.exit(1)


def section_start(line):
    words = line.split()
    if len(words) == 3 and words[0] in SECTIONS and words[2] == ";" and words[1].isdigit():
        return words[0]
    return None


def entries(lines):
    """Group a section's lines into entries, each starting at a line '- NAME'."""
    grouped = []
    for line in lines:
        if line.lstrip().startswith("- ") or not grouped:
            grouped.append([line])
        else:
            grouped[-1].append(line)
    return ["".join(group) for group in grouped]


def entry_name(text):
    words = text.split(None, 2)
    return words[1] if len(words) > 1 and words[0] == "-" else text


def read_def(path):
    """Read a DEF into its lines outside sections and its sections' entries by name."""
    other = []
    sections = {}
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if current is None:
                name = section_start(line)
                if name:
                    current = name
                    lines = []
                else:
                    other.append(line)
            elif line.strip() == f"END {current}":
                listed = entries(lines)
                keyed = {}
                for text in listed:
                    key = entry_name(text)
                    # Entries without a name, such as blockages, are keyed by their own text.
                    keyed.setdefault(key, []).append(text)
                sections[current] = keyed
                other.append(f"<{current}>\n")
                current = None
            else:
                lines.append(line)
    if current is not None:
        fail(f"{path} ends inside its {current} section")
    if "NETS" not in sections or "COMPONENTS" not in sections:
        fail(f"{path} has no NETS or COMPONENTS section")
    return other, sections


def read_changes(path):
    changes = {kind: [] for kind in CHANGE_KINDS}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in CHANGE_KINDS:
                fail(f"{path}: cannot read line {line.strip()}")
            changes[fields[0]].append(fields[1])
    if not changes["spare"]:
        fail(f"{path} lists no used spare")
    return changes


def normal(text):
    return " ".join(text.split())


def pins_of(text):
    head = re.split(r"\s\+\s", " ".join(text.split()), maxsplit=1)[0]
    return {f"{inst}/{pin}" for inst, pin in PIN.findall(head)}


def wiring_of(text):
    flat = " ".join(text.split())
    cut = re.search(r"\s\+\s", flat)
    return flat[cut.start():] if cut else ""


def splice(arguments):
    """Write the base DEF with the routed nets' entries and new vias taken from the routed DEF."""
    changes = read_changes(arguments.changes)
    routed = set(changes["changed"]) | set(changes["new"])
    removed = set(changes["removed"])
    print(f"metal eco: splicing {len(routed)} routed nets into {arguments.base}", flush=True)

    # Take the routed nets and the vias from the routed DEF
    taken = {}
    vias = {}
    current = None
    lines = []
    with open(arguments.routed) as handle:
        for line in handle:
            if current is None:
                current = section_start(line)
                lines = []
            elif line.strip() == f"END {current}":
                for text in entries(lines):
                    name = entry_name(text)
                    if current == "NETS" and name in routed:
                        taken[name] = text
                    elif current == "VIAS":
                        vias[name] = text
                current = None
            elif current in ("NETS", "VIAS"):
                lines.append(line)
    missing = sorted(routed - set(taken))
    if missing:
        fail(f"the routed DEF lacks {len(missing)} routed nets: {' '.join(missing[:10])}")

    # Copy the base, replacing those entries
    written = 0
    added_vias = []
    seen_vias = False
    with open(arguments.base) as handle, open(arguments.out, "w") as out:
        current = None
        lines = []
        for line in handle:
            if current is None:
                current = section_start(line)
                if current not in ("NETS", "VIAS"):
                    out.write(line)
                lines = []
                if current == "NETS" and not seen_vias and vias:
                    fail(f"{arguments.base} has no VIAS section for the routed DEF's vias")
                seen_vias = seen_vias or current == "VIAS"
                continue
            if line.strip() != f"END {current}":
                if current in ("NETS", "VIAS"):
                    lines.append(line)
                else:
                    out.write(line)
                continue
            if current == "VIAS":
                listed = entries(lines)
                names = {entry_name(text): text for text in listed}
                for name, text in vias.items():
                    if name in names:
                        if normal(names[name]) != normal(text):
                            fail(f"via {name} differs between the base and the routed DEF")
                    else:
                        listed.append(text)
                        added_vias.append(name)
                out.write(f"VIAS {len(listed)} ;\n")
                out.writelines(listed)
            elif current == "NETS":
                listed = []
                for text in entries(lines):
                    name = entry_name(text)
                    if name in removed:
                        continue
                    if name in routed:
                        listed.append(taken.pop(name))
                        written += 1
                    else:
                        listed.append(text)
                for name in changes["new"]:
                    if name not in taken:
                        fail(f"new net {name} is in the base DEF already")
                    listed.append(taken.pop(name))
                    written += 1
                out.write(f"NETS {len(listed)} ;\n")
                out.writelines(listed)
            out.write(line)
            current = None
    if written != len(routed):
        fail(f"spliced {written} of {len(routed)} routed nets")
    print(f"metal eco: wrote {arguments.out} with {written} routed nets and {len(added_vias)} new vias", flush=True)


def compare(arguments):
    """Check that only the changed nets differ between the base and the patched DEF."""
    changes = read_changes(arguments.changes)
    declared = set(changes["changed"]) | set(changes["new"]) | set(changes["removed"])
    print(f"metal eco: comparing {arguments.final} with {arguments.base}", flush=True)
    base_other, base = read_def(arguments.base)
    final_other, final = read_def(arguments.final)
    faults = []
    report = []

    # Header, rows, tracks and the order of sections
    if base_other != final_other:
        for before, after in zip(base_other, final_other):
            if before != after:
                faults.append(f"header line differs: {before.strip()} | {after.strip()}")
                break
        else:
            faults.append("the DEFs have different numbers of header lines or sections")
    else:
        rows = sum(1 for line in base_other if line.startswith("ROW "))
        tracks = sum(1 for line in base_other if line.startswith("TRACKS "))
        report.append(f"header: identical ({rows} rows, {tracks} track patterns, die area and grid)")

    # Cells, ports, blockages and supply wiring stay exactly as they were
    for section in sorted(set(base) | set(final)):
        if section in ("NETS", "VIAS"):
            continue
        before = base.get(section, {})
        after = final.get(section, {})
        differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        count = sum(len(texts) for texts in before.values())
        if differ:
            for name in differ[:20]:
                old = normal("".join(before.get(name, ["(absent)"])))
                new = normal("".join(after.get(name, ["(absent)"])))
                faults.append(f"{section} {name} differs: {old[:160]} | {new[:160]}")
            faults.append(f"{section}: {len(differ)} of {count} entries differ")
        else:
            report.append(f"{section.lower()}: {count} entries identical")

    # Vias: every base via stays, new ones may be added
    before = base.get("VIAS", {})
    after = final.get("VIAS", {})
    lost = sorted(name for name in before if before[name] != after.get(name))
    if lost:
        faults.append(f"VIAS: {len(lost)} base vias are changed or gone: {' '.join(lost[:10])}")
    added = sorted(set(after) - set(before))
    report.append(f"vias: {len(before)} base definitions identical, {len(added)} added {' '.join(added)}".rstrip())

    # Nets: every net the change does not name is identical, connections and wiring
    before = base["NETS"]
    after = final["NETS"]
    changed_lines = []
    undeclared = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name)
        new = after.get(name)
        if old is not None and new is not None and normal(old[0]) == normal(new[0]):
            continue
        old_pins = pins_of(old[0]) if old else set()
        new_pins = pins_of(new[0]) if new else set()
        words = [f"+{pin}" for pin in sorted(new_pins - old_pins)] + [f"-{pin}" for pin in sorted(old_pins - new_pins)]
        if old is None:
            words.insert(0, "new")
        elif new is None:
            words.insert(0, "removed")
        elif not words:
            words.append("wiring")
        changed_lines.append(f"{name} {' '.join(words)}")
        if name not in declared:
            undeclared.append(name)
    unchanged = len(set(before) & set(after)) - sum(1 for name in declared if name in before and name in after)
    report.append(f"nets: {len(before)} in the base, {len(after)} patched, {unchanged} held identical, "
                  f"{len(changed_lines)} differ")
    if undeclared:
        faults.append(f"{len(undeclared)} nets differ that the change does not route: {' '.join(undeclared[:20])}")
    quiet = sorted(declared - {line.split()[0] for line in changed_lines})
    if quiet:
        report.append(f"routed but identical to the base: {' '.join(quiet)}")

    with open(arguments.net_changes, "w") as handle:
        handle.write(f"# Nets of the patched layout that differ from the base, written by scripts/metal_eco_patch.py\n")
        handle.writelines(f"{line}\n" for line in changed_lines)
    with open(arguments.report, "w") as handle:
        handle.write(f"# Comparison of {arguments.final} with {arguments.base}, written by scripts/metal_eco_patch.py\n")
        handle.writelines(f"{line}\n" for line in report)
        handle.writelines(f"FAIL: {line}\n" for line in faults)
        handle.write("result: " + ("FAIL\n" if faults else "PASS\n"))
    for line in report:
        print(f"metal eco: {line}", flush=True)
    for line in changed_lines:
        print(f"metal eco: differs: {line}", flush=True)
    if faults:
        for line in faults:
            print(f"metal eco: {line}", flush=True)
        fail(f"the patched layout differs from the base outside the change, see {arguments.report}")
    print("metal eco: PASS, only the routed nets differ from the base", flush=True)


CORNERS = (("slow", "setup"), ("slow", "hold"), ("fast", "setup"), ("fast", "hold"))
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
# A net that carries a constant or drives nothing has no path
UNTIMED_KINDS = ("constant", "unloaded")


def read_figures(path):
    """Read a timing figures file into rows keyed by kind, name, corner and check."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: cannot read line {line.strip()}")
            kind, name, corner, check, slack, detail = fields
            rows[(kind, name, corner, check)] = (slack, detail)
    return rows


def timing(arguments):
    """Judge the timing figures of each grade and parasitics, and print them as tables."""
    changes = read_changes(arguments.changes)
    nets = changes["changed"] + changes["new"]
    faults = []
    report = []
    for path in arguments.figures:
        match = re.search(r"metal_eco_timing_(\w+?)_(\d+)\.tsv$", path)
        if not match:
            fail(f"{path} is not named metal_eco_timing_LABEL_PERIOD.tsv")
        label, period = match.groups()
        path_report = re.sub(r"\.tsv$", ".rpt", path)
        try:
            rows = read_figures(path)
        except FileNotFoundError:
            faults.append(f"{path} is missing")
            continue
        try:
            with open(path_report) as handle:
                if "== design" not in handle.read():
                    faults.append(f"{path_report} has no path of the whole design")
        except FileNotFoundError:
            faults.append(f"{path_report} is missing")

        # Slack of each routed net, of the registers on each rerouted clock net and of the design
        lines = [f"{period} ps on {label} parasitics: slack in ps",
                 f"  {'net':<40} {'kind':<8} " + " ".join(f"{CORNER_NAMES[c] + ' ' + k:>9}" for c, k in CORNERS)]
        entries = [(name, "net") for name in nets if name not in changes["clock_net"]]
        entries += [(name, kind) for name in changes["clock_net"] for kind in ("launch", "capture")]
        entries.append(("-", "design"))
        for name, kind in entries:
            untimed = [other for other in UNTIMED_KINDS if (other, name, "-", "-") in rows]
            if kind == "net" and untimed:
                lines.append(f"  {name:<40} {untimed[0]:<8} {rows[(untimed[0], name, '-', '-')][1]}")
                continue
            cells = []
            for corner, check in CORNERS:
                row = rows.get((kind, name, corner, check))
                where = f"{name} ({kind}) {check} at {CORNER_NAMES[corner]}, {period} ps on {label} parasitics"
                if row is None:
                    faults.append(f"no figure for {where}")
                    cells.append("missing")
                elif row[0] == "-":
                    faults.append(f"no timed path for {where}")
                    cells.append("no path")
                else:
                    cells.append(row[0])
                    if float(row[0]) < 0:
                        faults.append(f"negative slack {row[0]} ps for {where}: {row[1]}")
            lines.append(f"  {name:<40} {kind:<8} " + " ".join(f"{cell:>9}" for cell in cells))
        limits = [f"{slack} {detail}" for (kind, _, _, _), (slack, detail) in rows.items() if kind == "limits"]
        lines.append("  limits: " + ", ".join(limits))
        report.extend(lines)

    with open(arguments.report, "w") as handle:
        handle.write("# Timing of the metal-only change, written by scripts/metal_eco_patch.py\n")
        handle.writelines(f"{line}\n" for line in report)
        handle.writelines(f"FAIL: {line}\n" for line in faults)
        handle.write("result: " + ("FAIL\n" if faults else "PASS\n"))
    for line in report:
        print(f"metal eco: {line}", flush=True)
    if faults:
        for line in faults[:20]:
            print(f"metal eco: {line}", flush=True)
        fail(f"{len(faults)} timing faults, see {arguments.report}")
    print(f"metal eco: PASS, every path through the change meets setup and hold in {len(arguments.figures)} runs",
          flush=True)


def times(arguments):
    """Print the last wall time of each step of the stage."""
    steps = {}
    try:
        with open(arguments.times) as handle:
            for line in handle:
                step, seconds = line.rstrip("\n").split("\t")
                steps[step] = float(seconds)
    except FileNotFoundError:
        fail(f"no time table at {arguments.times}")
    print(f"metal eco: {'step':<24} {'wall time':>10}", flush=True)
    for step, seconds in steps.items():
        print(f"metal eco: {step:<24} {int(seconds // 60):>6}m {seconds % 60:04.1f}s", flush=True)
    total = sum(steps.values())
    print(f"metal eco: {'total':<24} {int(total // 60):>6}m {total % 60:04.1f}s", flush=True)


def mutate(arguments):
    """Write a bad copy of a DEF, with one cell moved or one held net's wire moved, for the self-test."""
    done = False
    section = None
    with open(arguments.input) as handle, open(arguments.out, "w") as out:
        for line in handle:
            start = section_start(line)
            if start:
                section = start
            elif line.startswith("END "):
                section = None
            elif not done and arguments.kind == "cell" and section == "COMPONENTS" and "FILLER" not in line \
                    and "TAPCELL" not in line and "+ PLACED (" in line:
                x = int(re.search(r"\+ PLACED \( (-?\d+) ", line).group(1))
                line = line.replace(f"+ PLACED ( {x} ", f"+ PLACED ( {x + 54} ", 1)
                print(f"metal eco: moved {line.split()[1]} by one site", flush=True)
                done = True
            elif not done and arguments.kind == "wire" and section == "NETS" and " NEW M3 ( " in line:
                x = int(re.search(r"NEW M3 \( (-?\d+) ", line).group(1))
                line = line.replace(f"NEW M3 ( {x} ", f"NEW M3 ( {x + 36} ", 1)
                print(f"metal eco: moved an M3 wire by one track: {line.strip()}", flush=True)
                done = True
            out.write(line)
    if not done:
        fail(f"found nothing to move in {arguments.input}")


def main():
    parser = argparse.ArgumentParser(description="Splice and check a metal-only change of a routed DEF.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice", help="put the routed nets into the base DEF")
    command.add_argument("--base", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--changes", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare", help="check that only the routed nets differ from the base")
    command.add_argument("--base", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--changes", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--net-changes", required=True)
    command = commands.add_parser("mutate", help="write a DEF with one cell or one held wire moved")
    command.add_argument("--kind", choices=["cell", "wire"], required=True)
    command.add_argument("--in", dest="input", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("timing", help="judge and tabulate the timing figures of the change")
    command.add_argument("--changes", required=True)
    command.add_argument("--figures", action="append", required=True)
    command.add_argument("--report", required=True)
    command = commands.add_parser("times", help="print the wall time of each step")
    command.add_argument("--times", required=True)
    arguments = parser.parse_args()
    {"splice": splice, "compare": compare, "mutate": mutate, "timing": timing, "times": times}[arguments.command](arguments)


if __name__ == "__main__":
    main()
