#!/usr/bin/env python3
# Base layer comparison of two layouts

import argparse
import re
import sys
import time

import klayout.db as db

# Layers that a metal-only change may redraw
METAL_LAYERS = [f"M{level}" for level in range(1, 8)] + [f"V{level}" for level in range(1, 7)]
SITE_UM = 0.054


def fail(message):
    print(f"base layers: FAIL: {message}", flush=True)
    sys.exit(1)


def metal_numbers(tech):
    """GDS layer numbers of the metal and via layers, with their pin and label purposes, from the kit's layer map."""
    text = open(tech).read()
    numbers = {}
    for name, layer in re.findall(r"'([A-Za-z0-9]+)(?:\.[A-Z]+)? : (\d+)/\d+'", text):
        if name in METAL_LAYERS:
            numbers.setdefault(name, set()).add(int(layer))
    missing = [name for name in METAL_LAYERS if name not in numbers]
    if missing:
        fail(f"{tech} maps no GDS layer for {' '.join(missing)}")
    return numbers


def load(path, top_name, excluded):
    """Read a GDS and keep only its base layers and the cells that hold them."""
    start = time.time()
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    metal = {layer: count for layer, count in flat_counts(layout, top).items() if int(layer.split("/")[0]) in excluded}
    for index in list(layout.layer_indexes()):
        if layout.get_info(index).layer in excluded:
            layout.delete_layer(index)
    layout.update()

    # Drop cells left empty, such as vias, with their instances
    empty = [cell.cell_index() for cell in layout.each_cell() if cell.bbox().empty() and cell.cell_index() != top.cell_index()]
    layout.delete_cells(empty)
    layout.update()
    print(f"base layers: read {path} in {time.time() - start:.0f} s, {top.child_instances()} instances "
          f"of {sum(1 for cell in layout.each_cell()) - 1} cells on base layers", flush=True)
    return layout, top, metal


def flat_counts(layout, top):
    """Shapes of each layer as the flat layout holds them."""
    copies = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = copies.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            copies[child] = copies.get(child, 0) + count * instance.size()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = sum(layout.cell(cell).shapes(index).size() * count for cell, count in copies.items())
        counts[f"{info.layer}/{info.datatype}"] = total
    return counts


def placement(instance):
    text = f"{instance.cell.name} {instance.dcplx_trans}"
    if instance.is_regular_array():
        text += f" array {instance.na}x{instance.nb} {instance.a} {instance.b}"
    return text


def compare(arguments):
    numbers = metal_numbers(arguments.tech)
    excluded = set().union(*numbers.values())
    print("base layers: leaving out " + ", ".join(f"{name} ({'/'.join(str(n) for n in sorted(numbers[name]))})"
                                                  for name in METAL_LAYERS), flush=True)
    base, base_top, base_metal = load(arguments.base, arguments.top, excluded)
    patched, patched_top, patched_metal = load(arguments.patched, arguments.top, excluded)

    # Shapes of each base layer in the flat layouts
    base_counts = flat_counts(base, base_top)
    patched_counts = flat_counts(patched, patched_top)
    layers = sorted(set(base_counts) | set(patched_counts), key=lambda name: [int(part) for part in name.split("/")])
    rows = [(layer, base_counts.get(layer, 0), patched_counts.get(layer, 0)) for layer in layers]

    # Cell by cell: each base layer's shapes and the instances it holds
    # Equal cells with equal instances give equal flat layers, so a difference in either fails.
    if base.dbu != patched.dbu:
        fail(f"the layouts have different database units ({base.dbu} and {patched.dbu})")
    start = time.time()
    differences = []
    names = sorted({cell.name for cell in base.each_cell()} | {cell.name for cell in patched.each_cell()})
    for name in names:
        cell_a = base.cell(name)
        cell_b = patched.cell(name)
        if cell_a is None or cell_b is None:
            differences.append(f"cell {name} only in the {'patched layout' if cell_a is None else 'base'}")
            continue
        for layer in layers:
            number, datatype = (int(part) for part in layer.split("/"))
            index_a = base.find_layer(number, datatype)
            index_b = patched.find_layer(number, datatype)
            shapes_a = db.Region() if index_a is None else db.Region(cell_a.shapes(index_a))
            shapes_b = db.Region() if index_b is None else db.Region(cell_b.shapes(index_b))
            extra = shapes_a ^ shapes_b
            if not extra.is_empty():
                differences.append(f"cell {name} layer {layer}: {extra.count()} shapes differ, first at {extra.bbox()}")
            texts_a = [] if index_a is None else sorted(str(shape.text) for shape in cell_a.shapes(index_a).each() if shape.is_text())
            texts_b = [] if index_b is None else sorted(str(shape.text) for shape in cell_b.shapes(index_b).each() if shape.is_text())
            if texts_a != texts_b:
                differences.append(f"cell {name} layer {layer}: labels differ")
        instances_a = sorted(placement(instance) for instance in cell_a.each_inst())
        instances_b = sorted(placement(instance) for instance in cell_b.each_inst())
        if instances_a != instances_b:
            only_a = sorted(set(instances_a) - set(instances_b))
            only_b = sorted(set(instances_b) - set(instances_a))
            differences.append(f"cell {name}: {len(instances_a)} instances in the base, {len(instances_b)} patched")
            differences += [f"cell {name}: instance only in the base: {text}" for text in only_a[:20]]
            differences += [f"cell {name}: instance only in the patched layout: {text}" for text in only_b[:20]]
    differences += [f"layer {layer}: {count_a} shapes in the base, {count_b} patched" for layer, count_a, count_b in rows
                    if count_a != count_b]
    same = not differences
    print(f"base layers: compared {len(names)} cells in {time.time() - start:.0f} s", flush=True)

    # Report
    lines = [f"# Base layers of {arguments.patched} against {arguments.base}, written by scripts/base_layers.py",
             "# Metal and via layers left out: " + " ".join(METAL_LAYERS),
             f"{'layer':<10} {'base':>12} {'patched':>12}"]
    lines += [f"{layer:<10} {count_a:>12} {count_b:>12}" for layer, count_a, count_b in rows]
    lines.append("# Metal and via layers, not compared")
    metal = sorted(set(base_metal) | set(patched_metal), key=lambda name: [int(part) for part in name.split("/")])
    lines += [f"{layer:<10} {base_metal.get(layer, 0):>12} {patched_metal.get(layer, 0):>12}" for layer in metal]
    lines += [f"difference: {line}" for line in differences[:200]]
    lines.append(f"result: {'PASS' if same else 'FAIL'}, {len(differences)} differences on {len(rows)} base layers")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[2:]:
        print(f"base layers: {line}", flush=True)
    if not same:
        fail(f"the base layers differ, see {arguments.report}")
    print("base layers: PASS, every base layer is identical", flush=True)


def mutate(arguments):
    """Write a copy of a GDS with one cell moved by one site, or with one metal shape added."""
    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.cell(arguments.top)
    if arguments.kind == "cell":
        for instance in top.each_inst():
            name = instance.cell.name
            if not name.startswith(("FILLER", "TAPCELL")) and "VIA" not in name.upper() and "_ASAP7_" in name:
                instance.transform(db.DCplxTrans(1.0, 0, False, SITE_UM, 0))
                print(f"base layers: moved an instance of {name} by one site to {instance.dcplx_trans}", flush=True)
                break
        else:
            fail(f"{arguments.input} has no standard cell in {arguments.top}")
    else:
        index = layout.layer(30, 0)
        box = top.bbox().center()
        top.shapes(index).insert(db.Box(box.x, box.y, box.x + 72, box.y + 4000))
        print(f"base layers: added an M3 box at {box}", flush=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(arguments.out, save)
    print(f"base layers: wrote {arguments.out}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Compare the base layers of two layouts.")
    parser.add_argument("--top", default="sct")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare", help="fail where a base layer differs")
    command.add_argument("--base", required=True)
    command.add_argument("--patched", required=True)
    command.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    command.add_argument("--report", required=True)
    command = commands.add_parser("mutate", help="write a bad copy for the self-test")
    command.add_argument("--kind", choices=["cell", "metal"], required=True)
    command.add_argument("--in", dest="input", required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"compare": compare, "mutate": mutate}[arguments.command](arguments)


if __name__ == "__main__":
    main()
