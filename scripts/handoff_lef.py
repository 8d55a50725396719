#!/usr/bin/env python3
"""Abstract with its pins cut out of the obstructions"""

import argparse
import os
import re
import sys


def fail(message):
    print(f"handoff_lef: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_spacing(path):
    """Minimum spacing of each routing layer, in microns."""
    spacing = {}
    layer = None
    with open(path) as tech:
        for line in tech:
            words = line.split("#", 1)[0].split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) == 3 and words[0] == "SPACING" and words[2] == ";" and layer not in spacing:
                spacing[layer] = float(words[1])
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return spacing


def subtract(box, holes):
    """The parts of box outside every hole, as boxes, by vertical slabs."""
    x0, y0, x1, y1 = box
    cuts = [hole for hole in holes if hole[0] < x1 and hole[2] > x0 and hole[1] < y1 and hole[3] > y0]
    if not cuts:
        return [box]
    edges = sorted({x0, x1} | {min(max(x, x0), x1) for hole in cuts for x in (hole[0], hole[2])})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        if right - left <= 0:
            continue
        covered = sorted((max(hole[1], y0), min(hole[3], y1)) for hole in cuts if hole[0] < right and hole[2] > left)
        bottom = y0
        free = []
        for low, high in covered:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            free.append((bottom, y1))
        # Join a slab to the one on its left where their free spans agree
        for low, high in free:
            joined = False
            for index, piece in enumerate(pieces):
                if piece[2] == left and piece[1] == low and piece[3] == high:
                    pieces[index] = (piece[0], low, right, high)
                    joined = True
                    break
            if not joined:
                pieces.append((left, low, right, high))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as the router wrote it")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layers' spacing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spacing = read_spacing(args.tech)
    with open(args.lef) as raw:
        lines = raw.read().splitlines()

    # Pin shapes by layer, and where the obstructions stand
    pins = {}
    pin = None
    layer = None
    obs_start = obs_end = None
    size = None
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            obs_start = index
        elif obs_start is not None and obs_end is None and words == ["END"]:
            obs_end = index
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    if size is None or obs_start is None or obs_end is None:
        fail(f"{args.lef} has no SIZE or no OBS section")

    # Cut a window of the layer's spacing around every pin shape
    obstructions = []
    layer = None
    for line in lines[obs_start + 1:obs_end]:
        words = line.replace(";", " ").split()
        if words and words[0] == "LAYER":
            layer = words[1]
            obstructions.append((layer, []))
        elif words and words[0] == "RECT":
            obstructions[-1][1].append(tuple(float(value) for value in words[1:5]))
        elif words:
            fail(f"cannot read the obstruction line '{line.strip()}'")
    written = ["  OBS"]
    windows_total = 0
    for layer, boxes in obstructions:
        shapes = pins.get(layer, [])
        if shapes and layer not in spacing:
            fail(f"the technology LEF gives no spacing of {layer}")
        margin = spacing.get(layer, 0.0)
        windows = [(max(x0 - margin, 0.0), max(y0 - margin, 0.0), min(x1 + margin, size[0]), min(y1 + margin, size[1]))
                   for x0, y0, x1, y1 in shapes]
        windows_total += len(windows)
        pieces = [piece for box in boxes for piece in subtract(box, windows)]
        written.append(f"    LAYER {layer} ;")
        written += ["     RECT  " + " ".join(f"{round(value, 4):g}" for value in piece) + " ;" for piece in pieces]
        if shapes:
            print(f"handoff_lef: {layer} keeps {len(pieces)} obstruction boxes around {len(windows)} pin shapes",
                  flush=True)
    written.append("  END")

    text = "\n".join(lines[:obs_start] + written + lines[obs_end + 1:]) + "\n"
    with open(args.out + ".part", "w") as out:
        out.write(text)
    os.replace(args.out + ".part", args.out)
    print(f"handoff_lef: wrote {args.out} with {windows_total} pin windows", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
