#!/usr/bin/env python3
"""Global-route usage per layer in the top's band, from the route guides."""
import argparse
import collections
import re
import sys

from png_image import write_png

# TRACK PITCHES (nm) AND DIRECTIONS
LAYERS = {
    "M2": (36, "H"),
    "M3": (36, "V"),
    "M4": (48, "H"),
    "M5": (48, "V"),
    "M6": (64, "H"),
    "M7": (64, "V"),
}


def read_guides(path):
    gcell = None
    cells = {layer: collections.Counter() for layer in LAYERS}
    seen = set()
    net = None
    count = 0
    with open(path) as guide:
        for line in guide:
            line = line.strip()
            if not line or line == "(":
                continue
            if line == ")":
                net = None
                continue
            fields = line.split()
            if len(fields) == 1:
                net = fields[0]
                seen = set()
                continue
            if len(fields) != 5 or net is None:
                sys.exit(f"band_usage: unparsed guide line: {line}")
            x1, y1, x2, y2 = (int(value) for value in fields[:4])
            layer = fields[4]
            count += 1
            if gcell is None:
                gcell = min(x2 - x1, y2 - y1)
            if layer not in LAYERS:
                continue
            for gx in range(x1 // gcell, x2 // gcell):
                for gy in range(y1 // gcell, y2 // gcell):
                    key = (layer, gx, gy)
                    if key not in seen:
                        seen.add(key)
                        cells[layer][(gx, gy)] += 1
    if count == 0 or gcell is None:
        sys.exit(f"band_usage: no guides in {path}")
    return gcell, cells


def read_blocked(def_path, lef_path):
    # Gcells under a register file have no track on the layers it obstructs.
    lef = open(lef_path).read()
    macro = re.search(r"MACRO (\S+)", lef).group(1)
    width, height = (int(round(float(value) * 1000)) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())
    obstruction = lef[lef.index("OBS"):]
    layers = set(re.findall(r"LAYER (\S+) ;", obstruction))
    boxes = []
    for line in open(def_path):
        found = re.match(r"\s*- \S+ " + re.escape(macro) + r" \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", line)
        if found:
            x, y = int(found.group(1)), int(found.group(2))
            boxes.append((x, y, x + width, y + height))
    if not boxes:
        sys.exit(f"band_usage: no {macro} in {def_path}")
    return layers, boxes


def colour(ratio):
    # White at 0, yellow at 0.5, red at 1, black above.
    if ratio > 1.0:
        return (0, 0, 0)
    if ratio < 0.5:
        level = int(255 * (1 - 2 * ratio))
        return (255, 255, level)
    level = int(255 * (2 - 2 * ratio))
    return (255, level, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guide")
    parser.add_argument("--band", nargs=2, type=float, required=True, metavar=("Y0", "Y1"))
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("X", "Y"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--png")
    parser.add_argument("--columns", type=float, default=50.0)
    parser.add_argument("--scale", type=int, default=2)
    args = parser.parse_args()

    gcell, cells = read_guides(args.guide)
    blocked_layers, boxes = read_blocked(args.def_path, args.macro_lef)
    blocked = set()
    for x1, y1, x2, y2 in boxes:
        for gx in range(x1 // gcell, (x2 + gcell - 1) // gcell):
            for gy in range(y1 // gcell, (y2 + gcell - 1) // gcell):
                blocked.add((gx, gy))
    tracks = {layer: gcell / pitch for layer, (pitch, _) in LAYERS.items()}
    y0 = int(args.band[0] * 1000) // gcell
    y1 = int(args.band[1] * 1000) // gcell
    columns = int(args.die[0] * 1000) // gcell + 1
    rows = int(args.die[1] * 1000) // gcell + 1

    print(f"gcell {gcell / 1000:.3f} um, band y {args.band[0]} to {args.band[1]} um")
    print(f"{'layer':6} {'band %':>7} {'die %':>7} {'worst column':>24}")
    step = int(args.columns * 1000) // gcell
    for layer in LAYERS:
        band = sum(count for (gx, gy), count in cells[layer].items() if y0 <= gy < y1)
        die = sum(cells[layer].values())
        lost = blocked if layer in blocked_layers else set()
        band_lost = sum(1 for gx, gy in lost if y0 <= gy < y1)
        band_capacity = tracks[layer] * (columns * (y1 - y0) - band_lost)
        die_capacity = tracks[layer] * (columns * rows - len(lost))
        worst = (0.0, 0)
        for start in range(0, columns, step):
            used = sum(count for (gx, gy), count in cells[layer].items() if y0 <= gy < y1 and start <= gx < start + step)
            free = min(step, columns - start) * (y1 - y0)
            free -= sum(1 for gx, gy in lost if y0 <= gy < y1 and start <= gx < start + step)
            share = used / (tracks[layer] * free) if free else 0.0
            worst = max(worst, (share, start))
        x = worst[1] * gcell / 1000
        print(f"{layer:6} {100 * band / band_capacity:7.1f} {100 * die / die_capacity:7.1f} "
              f"{100 * worst[0]:6.1f} at x {x:.0f}-{x + args.columns:.0f} um")

    if args.png:
        # Horizontal layers, demand over track capacity in each gcell, band only.
        horizontal = [layer for layer, (_, way) in LAYERS.items() if way == "H"]
        image = []
        for gy in range(y1 - 1, y0 - 1, -1):
            row = []
            for gx in range(columns):
                capacity = sum(tracks[layer] for layer in horizontal
                               if layer not in blocked_layers or (gx, gy) not in blocked)
                used = sum(cells[layer].get((gx, gy), 0) for layer in horizontal)
                row.append(colour(used / capacity))
            row = [pixel for pixel in row for _ in range(args.scale)]
            image.extend([row] * args.scale)
        write_png(args.png, image)


main()
