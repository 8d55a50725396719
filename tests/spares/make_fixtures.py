#!/usr/bin/env python3
"""Spare cell fixtures"""

import argparse
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402
import spare_check  # noqa: E402

UNITS = 1000
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
ROW_ORIGIN = 2.16
DIE = (375.84, 250.56)
BAND = (2.16, 88.29, 313.362, 162.27)
COLUMN = (313.362, 2.16, 373.68, 248.4)
MACRO_X = (2.16, 46.21, 79.46, 123.51, 156.76, 200.81, 234.06, 278.11)
CHANNELS = ((35.41, 46.21), (112.71, 123.51), (190.01, 200.81), (267.31, 278.11))
CLUSTER_WIDTH = 4.0

# Module grid
# The band takes four staggered rows of modules 24 um apart and the east column a denser grid,
# so that the band's modules lie close to the 20 um reach and losing any one of them breaks it.
BAND_PITCH = 24.0
BAND_ROWS = 4
COLUMN_PITCH = 10.0
COLUMN_X = (328.4, 358.5)

# Cells that the faulty variants change
REMOVED_MODULE = 20
CHANGED_MODULE = 5
MISSING_ROLE = "nor_1"
MOVED_PIN = ("nand_0", "B")
CHANGED_FLOP = "flop_0"
USED_GATE = "nand_0"
USED_NET = "fixture_used_logic"

# Names that a list of used spares may hold and no layout has as a spare
ABSENT_SPARE = "spare_200_nand_0"
DESIGN_CELL = "clkbuf_0_core_clk"
TIE_CELL = "spare_007_tie"


def say(message):
    print(f"make-fixtures: {message}", flush=True)


def dbu(value):
    return int(round(value * UNITS))


def grid():
    """Module centres in um, the band's rows first and then the east column's, from the bottom."""
    centres = []
    left, bottom, right, top = BAND
    step = (top - bottom) / BAND_ROWS
    for row in range(BAND_ROWS):
        y = bottom + step * (row + 0.5)
        x = left + (2.0 if row % 2 else 2.0 + BAND_PITCH / 2)
        while x < right - 2.0:
            centres.append((x, y))
            x += BAND_PITCH
    left, bottom, right, top = COLUMN
    rows = math.ceil((top - bottom) / COLUMN_PITCH)
    for row in range(rows):
        y = bottom + (top - bottom) * (row + 0.5) / rows
        offset = COLUMN_PITCH * 0.75 if row % 2 else 0.0
        for x in COLUMN_X:
            centres.append((x + offset - COLUMN_PITCH * 0.375, y))
    return centres


def module_cells(number, centre, roles, masters):
    """Placed cells of one module around its centre, in rows of the kit's grid."""
    lines = [[]]
    width = 0.0
    for role, master in roles.items():
        size = masters[master]["size"][0]
        if width + size > CLUSTER_WIDTH and lines[-1]:
            lines.append([])
            width = 0.0
        lines[-1].append((role, master, width))
        width += size
    height = len(lines) * ROW_HEIGHT
    x0 = ROW_ORIGIN + round((centre[0] - CLUSTER_WIDTH / 2 - ROW_ORIGIN) / SITE_WIDTH) * SITE_WIDTH
    first = round((centre[1] - height / 2 - ROW_ORIGIN) / ROW_HEIGHT)
    cells = []
    for index, line in enumerate(lines):
        row = first + index
        orient = "FS" if row % 2 else "N"
        for role, master, x in line:
            cells.append((f"spare_{number:03d}_{role}", master, dbu(x0 + x), dbu(ROW_ORIGIN + row * ROW_HEIGHT), orient))
    return cells


def tie_connections(number, roles, masters):
    """Pins on a module's tie net: the tie output and every spare input."""
    pins = []
    for role, master in roles.items():
        for pin, info in masters[master]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            if role == spare_check.TIE_ROLE and info["direction"] == "OUTPUT":
                pins.insert(0, (f"spare_{number:03d}_{role}", pin))
            elif role != spare_check.TIE_ROLE and info["direction"] == "INPUT":
                pins.append((f"spare_{number:03d}_{role}", pin))
    return pins


# Synthetic design
# The outline, rows, memories and channel blockages are those of the floorplan. One short chain of
# four scan flops on core_clk, behind a clock buffer, gives the clock and scan nets.
def synthetic():
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sct ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;"]
    rows = []
    for index in range(round((COLUMN[3] - COLUMN[1]) / ROW_HEIGHT)):
        y = ROW_ORIGIN + index * ROW_HEIGHT
        orient = "FS" if index % 2 else "N"
        if BAND[1] - 1e-6 <= y < BAND[3] - 1e-6:
            rows.append((BAND[0], y, orient, round((COLUMN[2] - BAND[0]) / SITE_WIDTH)))
        else:
            rows.append((COLUMN[0], y, orient, round((COLUMN[2] - COLUMN[0]) / SITE_WIDTH)))
    for index, (x, y, orient, sites) in enumerate(rows):
        lines.append(f"ROW ROW_{index} asap7sc7p5t {dbu(x)} {dbu(y)} {orient} DO {sites} BY 1 STEP 54 0 ;")

    components = []
    for chain, y in ((0, 164.4), (1, 2.16)):
        for index, x in enumerate(MACRO_X):
            orient = ("FN", "N")[index % 2] if chain == 0 else ("FS", "S")[index % 2]
            components.append(f"- g_chain\\[{chain}\\].u_buffer.g_macro\\[{index}\\].macro.macro fakeram7_256x256"
                              f" + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    components.append(f"- clkbuf_0_core_clk BUFx12f_ASAP7_75t_R + PLACED ( {dbu(150.0)} {dbu(120.15)} ) N ;")
    for index in range(4):
        components.append(f"- u_core.state\\[{index}\\]$_DFF_P_ SDFHx1_ASAP7_75t_R"
                          f" + PLACED ( {dbu(140.0 + 3 * index)} {dbu(121.5)} ) N ;")

    pins = []
    for name, direction in (("core_clk", "INPUT"), ("scan_en", "INPUT"), ("scan_in\\[0\\]", "INPUT"),
                            ("scan_out\\[0\\]", "OUTPUT")):
        pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;")

    blockages = []
    for low, high in CHANNELS:
        for bottom, top in ((2.16, 86.16), (164.4, 248.4)):
            blockages.append(f"- PLACEMENT RECT ( {dbu(low)} {dbu(bottom)} ) ( {dbu(high)} {dbu(top)} ) ;")

    flops = [f"u_core.state\\[{index}\\]$_DFF_P_" for index in range(4)]
    macros = [f"g_chain\\[{chain}\\].u_buffer.g_macro\\[{index}\\].macro.macro" for chain in (0, 1) for index in range(8)]
    nets = ["- core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;",
            "- clknet_0_core_clk ( clkbuf_0_core_clk Y ) " + " ".join(f"( {f} CLK )" for f in flops)
            + " " + " ".join(f"( {m} clk )" for m in macros) + " + USE CLOCK ;",
            "- scan_en ( PIN scan_en ) " + " ".join(f"( {f} SE )" for f in flops) + " + USE SIGNAL ;",
            f"- scan_in\\[0\\] ( PIN scan_in\\[0\\] ) ( {flops[0]} SI ) + USE SIGNAL ;"]
    for index in range(3):
        nets.append(f"- state_{index} ( {flops[index]} QN ) ( {flops[index + 1]} SI ) ( {flops[index + 1]} D ) + USE SIGNAL ;")
    nets.append(f"- scan_out\\[0\\] ( {flops[3]} QN ) ( PIN scan_out\\[0\\] ) ( {flops[0]} D ) + USE SIGNAL ;")

    lines += [f"COMPONENTS {len(components)} ;"] + ["    " + c for c in components] + ["END COMPONENTS"]
    lines += [f"PINS {len(pins)} ;"] + ["    " + p for p in pins] + ["END PINS"]
    lines += [f"BLOCKAGES {len(blockages)} ;"] + ["    " + b for b in blockages] + ["END BLOCKAGES"]
    lines += [f"NETS {len(nets)} ;"] + ["    " + n for n in nets] + ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


class Layout:
    """A DEF held as text, with spare cells and nets to add and connections to move."""

    def __init__(self, text):
        self.text = text
        self.components = []
        self.nets = {}
        self.dropped = 0

    def add_modules(self, roles, masters, skip=()):
        for number, centre in enumerate(grid()):
            if number in skip:
                continue
            self.components += module_cells(number, centre, roles, masters)
            self.nets[f"spare_{number:03d}_tie_net"] = tie_connections(number, roles, masters)

    def drop(self, instance):
        """Remove a spare and its connections, added or of the base."""
        before = len(self.components)
        self.components = [c for c in self.components if c[0] != instance]
        if len(self.components) == before:
            self.text, count = re.subn(rf"^[ \t]*- {instance} \S+ [^;]*;\n", "", self.text, count=1, flags=re.M)
            if count != 1:
                raise SystemExit(f"make-fixtures: {instance} is not in the DEF")
            self.dropped += 1
        for net, pins in self.nets.items():
            self.nets[net] = [p for p in pins if p[0] != instance]
        self.text = re.sub(rf"\( {instance} \S+ \) ?", "", self.text)

    def move(self, instance, pin, net):
        """Take a spare pin off its tie net and put it on another net, new or of the base."""
        for pins in self.nets.values():
            if (instance, pin) in pins:
                pins.remove((instance, pin))
        self.text = re.sub(rf"\( {instance} {pin} \) ?", "", self.text, count=1)
        if net in self.nets:
            self.nets[net].append((instance, pin))
            return
        self.connect_base(net, f"( {instance} {pin} )")

    def connect_base(self, net, connection):
        start = re.search(r"^NETS \d+ ;", self.text, re.M).end()
        pattern = re.compile(rf"^(\s*- {re.escape(net)} )", re.M)
        match = pattern.search(self.text, start)
        if not match:
            raise SystemExit(f"make-fixtures: net {net} is not in the base DEF")
        self.text = self.text[:match.end()] + connection + " " + self.text[match.end():]

    def write(self, path, note):
        text = self.text
        section = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
        added = "".join(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;\n"
                        for name, master, x, y, orient in self.components)
        count = int(section.group(1)) + len(self.components) - self.dropped
        text = (text[:section.start()] + f"COMPONENTS {count} ;"
                + text[section.end():])
        end = text.index("\nEND COMPONENTS") + 1
        text = text[:end] + added + text[end:]
        section = re.search(r"^NETS (\d+) ;", text, re.M)
        nets = "".join(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;\n"
                       for net, pins in self.nets.items())
        text = text[:section.start()] + f"NETS {int(section.group(1)) + len(self.nets)} ;" + text[section.end():]
        end = text.index("\nEND NETS") + 1
        text = text[:end] + nets + text[end:]
        header = f"# Generated by tests/spares/make_fixtures.py: {note}; do not edit\n"
        path.write_text(header + text)


def write_list(path, spares, note):
    """A list of used spares in the format of the metal-only change, with one row of another kind."""
    lines = [f"# Generated by tests/spares/make_fixtures.py: {note}; do not edit", "# kind\tname\tdetail"]
    lines += [f"spare\t{name}\t{master}" for name, master in spares]
    lines.append(f"changed\t{USED_NET}\trow of another kind, which the checks skip")
    path.write_text("\n".join(lines) + "\n")


def used_lists(roles):
    """Lists of used spares for the self-tests, by file name, with the note of each."""
    changed = f"spare_{CHANGED_MODULE:03d}"
    gate = (f"{changed}_{USED_GATE}", roles[USED_GATE])
    flop = (f"{changed}_{CHANGED_FLOP}", roles[CHANGED_FLOP])
    selftest_flop = (scan_shift.SELFTEST_SPARE, roles[CHANGED_FLOP])
    strangers = [(ABSENT_SPARE, roles[USED_GATE]), (DESIGN_CELL, "BUFx12f_ASAP7_75t_R"), (TIE_CELL, roles["tie"])]
    return {
        "used_logic.tsv": ([gate, flop], "the gate and the flop that the used layout takes"),
        "used_gate.tsv": ([gate], "the used layout's gate alone"),
        "used_flop.tsv": ([flop], "the used layout's flop alone"),
        "used_stranger.tsv": ([gate, flop] + strangers, "the used layout's spares and three names that are no usable spare"),
        "used_selftest.tsv": ([selftest_flop], "the scan shift check's added spare flop"),
        "used_selftest_stranger.tsv": ([selftest_flop, strangers[0]], "the added spare flop and a spare of no module"),
    }


def find_link(text):
    """A scan flop fed from another flop's QN, with its SI net and its clock net, as written in the DEF."""
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*- (\S+) ((?:\( \S+ \S+ \)\s*)+)", nets, re.M):
        connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        loads = [inst for inst, pin in connections if pin == "SI"]
        if len(loads) == 1 and any(pin == "QN" for _, pin in connections):
            flop = loads[0]
            clock = re.search(rf"^\s*- (\S+) [^;]*?\( {re.escape(flop)} CLK \)", nets, re.M)
            if clock:
                return match.group(1), flop, clock.group(1)
    raise SystemExit("make-fixtures: the base DEF has no scan flop fed from another flop")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="folder for the fixture DEF files")
    parser.add_argument("--base", type=Path, help="DEF to add the spares to (default: a small synthetic design)")
    parser.add_argument("--modules", default=str(ROOT / "flow" / "spare_module.tsv"), help="roles and masters")
    parser.add_argument("--only", nargs="+", help="variants to write (default: all)")
    parser.add_argument("--lists-only", action="store_true", help="write the lists of used spares and no DEF")
    arguments = parser.parse_args()

    roles = spare_check.read_module(arguments.modules)

    # Write the lists of used spares
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, (spares, note) in used_lists(roles).items():
        write_list(arguments.out / name, spares, note)
        say(f"wrote {arguments.out / name}: {note}")
    if arguments.lists_only:
        return

    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    masters, _ = spare_check.read_lef([str(platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")])
    if arguments.base:
        say(f"reading {arguments.base}")
        base = arguments.base.read_text()
        source = f"spares added to {arguments.base.name}"
    else:
        base = synthetic()
        source = "a synthetic design on the floorplan's outline"
    link_net, link_flop, clock_net = find_link(base)
    placed_spares = re.search(r"^\s*- spare_\d{3}_\w+ ", base, re.M) is not None
    if placed_spares:
        source = f"the spares of {arguments.base.name}"
    changed = f"spare_{CHANGED_MODULE:03d}"

    # Build each variant from a fresh copy
    # A base that holds spares already, such as a placed layout of the flow, keeps its own.
    def good():
        layout = Layout(base)
        if not placed_spares:
            layout.add_modules(roles, masters)
        return layout

    def no_module():
        if placed_spares:
            layout = good()
            for role in roles:
                layout.drop(f"spare_{REMOVED_MODULE:03d}_{role}")
            return layout
        layout = Layout(base)
        layout.add_modules(roles, masters, skip={REMOVED_MODULE})
        return layout

    def missing_role():
        layout = good()
        layout.drop(f"{changed}_{MISSING_ROLE}")
        return layout

    def off_tie():
        layout = good()
        layout.move(f"{changed}_{MOVED_PIN[0]}", MOVED_PIN[1], f"spare_{CHANGED_MODULE + 1:03d}_tie_net")
        return layout

    def clocked():
        layout = good()
        layout.move(f"{changed}_{CHANGED_FLOP}", "CLK", clock_net)
        return layout

    # The spare flop takes the place of the chain link into one scan flop, and feeds that flop.
    def chained():
        layout = good()
        flop = f"{changed}_{CHANGED_FLOP}"
        layout.text = re.sub(rf"\( {re.escape(link_flop)} SI \) ?", "", layout.text, count=1)
        layout.move(flop, "SI", link_net)
        layout.nets["fixture_chain_link"] = [(flop, "QN"), (link_flop, "SI")]
        return layout

    # The change takes one gate and one flop of the module, as a metal-only change does. The gate
    # reads a chain link of the design and drives the flop, whose clock pin joins the design's clock.
    def used():
        layout = good()
        gate = f"{changed}_{USED_GATE}"
        flop = f"{changed}_{CHANGED_FLOP}"
        layout.nets[USED_NET] = []
        layout.move(gate, "A", link_net)
        layout.move(gate, "Y", USED_NET)
        layout.move(flop, "D", USED_NET)
        layout.move(flop, "CLK", clock_net)
        return layout

    variants = {
        "good": (good, "every module complete"),
        "no_module": (no_module, f"module {REMOVED_MODULE:03d} removed"),
        "missing_role": (missing_role, f"{changed}_{MISSING_ROLE} removed"),
        "off_tie": (off_tie, f"{changed}_{MOVED_PIN[0]}/{MOVED_PIN[1]} moved to the next module's tie net"),
        "clocked": (clocked, f"{changed}_{CHANGED_FLOP}/CLK on clock net {clock_net}"),
        "chained": (chained, f"{changed}_{CHANGED_FLOP} in the scan chain ahead of {link_flop}"),
        "used": (used, f"{changed}_{USED_GATE} reads {link_net} and drives {changed}_{CHANGED_FLOP} on {clock_net}"),
    }
    for name in arguments.only or variants:
        build, note = variants[name]
        path = arguments.out / f"{name}.def"
        build().write(path, f"{note}, {source}")
        say(f"wrote {path}: {note}")


if __name__ == "__main__":
    main()
