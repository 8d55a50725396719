#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import ast
import hashlib
import operator
import os
import re
import subprocess
import sys
import tempfile

CELL = "sct"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M7"
CREDIT_OUTPUTS = ["dm0_credit", "dm1_credit"]
KIT_BUFFER = "BUFx2_ASAP7_75t_R"
CLOCKS = {"core_clk": 714, "cfg_clk": 5000}
OUTPUT_LOAD = 4
STA_TIMEOUT = 600

# Kit Liberty of each corner
KIT_GROUPS = ["AO_{vt}_{tag}_nldm_211120.lib.gz", "INVBUF_{vt}_{tag}_nldm_220122.lib.gz",
              "OA_{vt}_{tag}_nldm_211120.lib.gz", "SIMPLE_{vt}_{tag}_nldm_211120.lib.gz",
              "SEQ_{vt}_{tag}_nldm_220123.lib"]
CORNER_TAGS = {"slow": "SS", "fast": "FF"}

failures = []


def report(name, condition, detail):
    print(f"check_views: {'PASS' if condition else 'FAIL'} {name}: {detail}", flush=True)
    if not condition:
        failures.append(name)


def progress(message):
    print(f"check_views: {message}", flush=True)


# Evaluate a constant expression of the package
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
             ast.FloorDiv: operator.floordiv, ast.Div: operator.floordiv, ast.Mod: operator.mod,
             ast.LShift: operator.lshift, ast.RShift: operator.rshift}


def evaluate(text, constants):
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in constants:
            return constants[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        raise ValueError(f"cannot evaluate '{text}'")
    return walk(ast.parse(text.strip(), mode="eval"))


def read_package(path):
    constants = {}
    with open(path) as package:
        for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", package.read()):
            try:
                constants[match.group(1)] = evaluate(match.group(2), constants)
            except (ValueError, SyntaxError):
                pass
    return constants


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_rtl_ports(path, constants):
    """Ports of the top module in order, as (name, direction, msb, lsb), and every bit."""
    with open(path) as rtl:
        text = strip_comments(rtl.read())
    header = re.search(rf"\bmodule\s+{CELL}\b.*?\((.*?)\);", text, flags=re.S)
    if not header:
        raise ValueError(f"{path} has no module {CELL} with a port list")
    ports = []
    for line in header.group(1).splitlines():
        line = line.strip().rstrip(",").strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)", line)
        if not match:
            raise ValueError(f"{path}: cannot read the port declaration '{line}'")
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports.append((name, direction, None, None))
        else:
            ports.append((name, direction, evaluate(msb, constants), evaluate(lsb, constants)))
    return ports


def port_bits(ports):
    bits = {}
    for name, direction, msb, lsb in ports:
        if msb is None:
            bits[name] = direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits


def compare_bits(name, expected, found, what):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(bit for bit in expected if bit in found and found[bit] != expected[bit])
    detail = f"{len(found)} {what}, {len(expected)} port bits in the RTL"
    for label, names in (("missing", missing), ("extra", extra), ("wrong direction", turned)):
        if names:
            shown = ", ".join(names[:8]) + (" ..." if len(names) > 8 else "")
            detail += f"; {label} {len(names)}: {shown}"
    report(name, not (missing or extra or turned), detail)


def read_lef(path):
    macro = {"name": None, "class": None, "size": None, "pins": {}}
    pin = None
    in_port = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if macro["name"] is not None:
                    raise ValueError(f"{path} holds more than one macro")
                macro["name"] = words[1]
            elif macro["name"] is None:
                continue
            elif key == "PIN":
                pin = {"direction": None, "use": None, "layers": set()}
                macro["pins"][words[1]] = pin
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "PORT":
                in_port = True
            elif pin is not None and in_port and key == "LAYER":
                pin["layers"].add(words[1])
            elif pin is not None and key == "END":
                if in_port and len(words) == 1:
                    in_port = False
                elif len(words) > 1:
                    pin = None
            elif pin is None and key == "CLASS":
                macro["class"] = words[1]
            elif pin is None and key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
    return macro


def read_die(path):
    units = None
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    raise ValueError(f"{path} gives DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path} has no DIEAREA")


def check_lef(path, bits, die):
    progress(f"reading {path}")
    macro = read_lef(path)
    report("lef_macro", macro["name"] == CELL and macro["class"] == "BLOCK",
           f"macro {macro['name']} of class {macro['class']}")
    size = macro["size"]
    report("lef_size", size is not None and all(abs(a - b) < 0.0005 for a, b in zip(size, die)),
           f"{size[0]:.3f} x {size[1]:.3f} um against a die of {die[0]:.3f} x {die[1]:.3f} um"
           if size else "no SIZE")
    signals = {name: pin["direction"] for name, pin in macro["pins"].items() if name not in SUPPLY_PINS}
    compare_bits("lef_pins", bits, signals, "signal pins")
    unshaped = sorted(name for name, pin in macro["pins"].items() if not pin["layers"])
    report("lef_shapes", not unshaped, f"pins without a shape: {', '.join(unshaped[:8]) or 'none'}")
    for name, use in SUPPLY_PINS.items():
        pin = macro["pins"].get(name)
        if pin is None:
            report("lef_supply", False, f"no pin {name}")
            continue
        report("lef_supply", pin["use"] == use and pin["layers"] == {SUPPLY_LAYER},
               f"{name} is used as {pin['use']} on {', '.join(sorted(pin['layers'])) or 'no layer'}")


def read_netlist_ports(path):
    """Directions of every port bit of the netlist's top module."""
    bits = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            words = line.strip()
            if not inside:
                inside = re.match(rf"module\s+{CELL}\b", words) is not None
                continue
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", words)
            if match:
                direction, msb, lsb, names = match.groups()
                for name in (item.strip().lstrip("\\") for item in names.split(",")):
                    if msb is None:
                        bits[name] = direction
                    else:
                        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                            bits[f"{name}[{bit}]"] = direction
            elif bits and words and not words.startswith("//"):
                break
    return bits


def check_manifest(folder):
    path = os.path.join(folder, "manifest.txt")
    if not os.path.isfile(path):
        report("manifest", False, f"{path} is missing")
        return
    progress(f"reading {path}")
    rows = 0
    with open(path) as manifest:
        for line in manifest:
            words = line.split()
            if not words or line.startswith("#") or words[0] == "view":
                continue
            rows += 1
            view, name, digest = words[:3]
            file_path = os.path.join(folder, name)
            if not os.path.isfile(file_path) or os.path.getsize(file_path) == 0:
                report("manifest", False, f"{view} view {name} is missing or empty")
                continue
            sha = hashlib.sha256()
            with open(file_path, "rb") as data:
                for block in iter(lambda: data.read(1 << 22), b""):
                    sha.update(block)
            report("manifest", sha.hexdigest() == digest, f"{view} view {name} matches its checksum")
    report("manifest", rows > 0, f"{rows} views listed")


def write_wrapper(path, ports):
    """A top with the block, and a kit buffer on each credit output."""
    lines = ["module views_top ("]
    lines.append(",\n".join(f"  {name}" for name, *_ in ports))
    lines.append(");")
    for name, direction, msb, lsb in ports:
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{width} {name};")
    for name in CREDIT_OUTPUTS:
        lines.append(f"  wire {name}_block;")
    connections = []
    for name, *_ in ports:
        connections.append(f"    .{name}({name}_block)" if name in CREDIT_OUTPUTS else f"    .{name}({name})")
    lines.append(f"  {CELL} block (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    for name in CREDIT_OUTPUTS:
        lines.append(f"  {KIT_BUFFER} {name}_buffer (.A({name}_block), .Y({name}));")
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


STA_SCRIPT = r"""
proc views_run {} {
  foreach library $::kit_libraries {
    read_liberty $library
  }
  read_liberty $::view
  set cells [get_lib_cells */@CELL@]
  if {[llength $cells] != 1} {
    error "found [llength $cells] cells named @CELL@"
  }
  set library [get_name [[lindex $cells 0] liberty_library]]
  puts "views_sta: library $library"
  foreach port [get_lib_pins $library/@CELL@/*] {
    puts "views_sta: port [get_name $port] [get_property $port direction] [$port is_bus]"
  }

  # Link the block with the kit's buffers
  read_verilog $::wrapper
  link_design views_top
  foreach {clock period} {@CLOCKS@} {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_load @LOAD@ [all_outputs]
  foreach output {@CREDITS@} {
    set_output_delay 0 -clock core_clk [get_ports $output]
    set pin [get_pins block/$output]
    foreach side {max min} {
      set found 0
      foreach end [find_timing_paths -through $pin -path_delay $side] {
        foreach point [get_property $end points] {
          if {[get_full_name [get_property $point pin]] eq "block/$output"} {
            puts "views_sta: clock_to_output $output $side [get_property $point arrival]"
            set found 1
          }
        }
      }
      if {!$found} {
        error "no $side path through block/$output"
      }
    }
  }
}

if {[catch views_run message]} {
  puts "views_sta: error $message"
  exit 1
}
puts "views_sta: done"
"""


def run_sta(corner, view, platform, wrapper, folder):
    tag = CORNER_TAGS[corner]
    kit = [os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_" + group.format(vt=vt, tag=tag))
           for vt in ("RVT", "LVT", "SLVT") for group in KIT_GROUPS]
    missing = [path for path in kit + [view] if not os.path.isfile(path)]
    if missing:
        return None, f"missing {', '.join(missing)}"
    script = os.path.join(folder, f"read_{corner}.tcl")
    clocks = " ".join(f"{name} {period}" for name, period in CLOCKS.items())
    with open(script, "w") as handle:
        handle.write(f"set kit_libraries {{{' '.join(kit)}}}\n")
        handle.write(f"set view {{{os.path.abspath(view)}}}\n")
        handle.write(f"set wrapper {{{wrapper}}}\n")
        handle.write(STA_SCRIPT.replace("@CELL@", CELL).replace("@CLOCKS@", clocks)
                     .replace("@LOAD@", str(OUTPUT_LOAD)).replace("@CREDITS@", " ".join(CREDIT_OUTPUTS)))
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True,
                                text=True, timeout=STA_TIMEOUT)
    except FileNotFoundError:
        return None, "sta is not installed"
    except subprocess.TimeoutExpired:
        return None, f"sta took more than {STA_TIMEOUT} s"
    output = result.stdout + result.stderr
    with open(os.path.join(folder, f"read_{corner}.log"), "w") as log:
        log.write(output)
    lines = [line[len("views_sta: "):] for line in output.splitlines() if line.startswith("views_sta: ")]
    errors = [line for line in lines if line.startswith("error ")]
    if result.returncode != 0 or errors or "done" not in lines:
        detail = errors[0] if errors else f"exit {result.returncode}"
        tail = [line for line in output.splitlines()
                if re.search(r"\berror\b", line, re.I) and not line.startswith("views_sta: ")][:3]
        return None, "; ".join([detail] + tail)
    warnings = [line for line in output.splitlines() if "Warning" in line and os.path.basename(view) in line]
    if warnings:
        return None, f"{len(warnings)} warnings on the view, first: {warnings[0]}"
    readback = {"library": None, "ports": {}, "clock_to_output": {}}
    for line in lines:
        words = line.split()
        if words[0] == "library":
            readback["library"] = words[1]
        elif words[0] == "port" and words[3] == "0":
            readback["ports"][words[1]] = words[2]
        elif words[0] == "clock_to_output":
            readback["clock_to_output"][(words[1], words[2])] = float(words[3])
    return readback, ""


def read_minimum_periods(path):
    """Minimum period of each clock pin, from the Liberty text."""
    periods = {}
    with open(path) as liberty:
        text = liberty.read()
    for clock in CLOCKS:
        start = text.find(f'pin("{clock}")')
        if start < 0:
            continue
        end = text.find("pin(", start + 1)
        block = text[start:end if end > 0 else len(text)]
        match = re.search(r'timing_type\s*:\s*minimum_period\s*;.*?values\s*\(\s*"([-0-9.eE+]+)"', block, flags=re.S)
        if match:
            periods[clock] = float(match.group(1))
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--rtl", required=True, help="top-level RTL")
    parser.add_argument("--package", required=True, help="package with the port widths")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--lef", help="abstract, instead of the one in --views")
    parser.add_argument("--slow", help="slow timing view, instead of the one in --views")
    parser.add_argument("--fast", help="fast timing view, instead of the one in --views")
    args = parser.parse_args()

    # Ports of the RTL
    progress(f"reading {args.rtl}")
    try:
        ports = read_rtl_ports(args.rtl, read_package(args.package))
    except (OSError, ValueError, SyntaxError) as error:
        report("rtl_ports", False, str(error))
        return 1
    bits = port_bits(ports)
    report("rtl_ports", bool(ports), f"{len(ports)} ports, {len(bits)} bits")

    # Manifest and copies
    check_manifest(args.views)
    netlist = os.path.join(args.views, f"{CELL}.v")
    if os.path.isfile(netlist):
        progress(f"reading {netlist}")
        compare_bits("netlist_ports", bits, read_netlist_ports(netlist), "netlist port bits")
    else:
        report("netlist_ports", False, f"{netlist} is missing")

    # Abstract
    lef = args.lef or os.path.join(args.views, f"{CELL}.lef")
    try:
        check_lef(lef, bits, read_die(args.def_file))
    except (OSError, ValueError, IndexError) as error:
        report("lef", False, str(error))

    # Timing views read back with the kit
    clock_to_output = {}
    minimum_periods = {}
    with tempfile.TemporaryDirectory(prefix="check_views_") as folder:
        wrapper = os.path.join(folder, "views_top.v")
        write_wrapper(wrapper, ports)
        for corner in CORNER_TAGS:
            view = getattr(args, corner) or os.path.join(args.views, f"{CELL}_{corner}.lib")
            progress(f"reading {view} in sta with the kit's {corner} cells")
            readback, problem = run_sta(corner, view, args.platform, wrapper, folder)
            report(f"liberty_{corner}_read", readback is not None, problem or f"{view} linked with {KIT_BUFFER}")
            if readback is None:
                continue
            report(f"liberty_{corner}_name", readback["library"] == f"{CELL}_{corner}",
                   f"library {readback['library']}")
            compare_bits(f"liberty_{corner}_ports", bits, readback["ports"], "Liberty port bits")
            clock_to_output[corner] = readback["clock_to_output"]
            minimum_periods[corner] = read_minimum_periods(view)

    # Corners kept apart
    if len(clock_to_output) == 2:
        for output in CREDIT_OUTPUTS:
            for side in ("max", "min"):
                slow = clock_to_output["slow"].get((output, side))
                fast = clock_to_output["fast"].get((output, side))
                if slow is None or fast is None:
                    report("corners", False, f"no {side} clock-to-output of {output}")
                    continue
                report("corners", fast < slow,
                       f"{side} clock-to-output of {output} is {fast:.1f} ps fast and {slow:.1f} ps slow")
        for clock in CLOCKS:
            slow = minimum_periods["slow"].get(clock)
            fast = minimum_periods["fast"].get(clock)
            if slow is None or fast is None:
                report("corners", False, f"no minimum period of {clock}")
                continue
            report("corners", fast < slow, f"minimum period of {clock} is {fast:.1f} ps fast and {slow:.1f} ps slow")
    else:
        report("corners", False, "a timing view could not be read")

    if failures:
        progress(f"FAIL, {len(failures)} checks failed: {' '.join(sorted(set(failures)))}")
        return 1
    progress("every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
