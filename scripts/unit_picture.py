#!/usr/bin/env python3
"""Draw a placed top with the cells of chosen units in colour over the rest,
and the VSS feed points of the supply bumps."""
import argparse
import sys
import tomllib

from eco_check import CheckError, read_def
from eco_picture import Canvas, location, macro_sizes
from png_image import write_png

CELL = (200, 200, 200)
COLOURS = [(220, 30, 30), (30, 150, 40), (240, 150, 0), (130, 40, 200)]
FEED = (0, 0, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--unit", action="append", required=True, help="instance name prefix, such as u_class.")
    parser.add_argument("--bumps", help="sign-off bump file; its VSS feed points are drawn")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    layout = read_def(args.layout)
    sizes = macro_sizes(args.macro_lef)
    canvas = Canvas(layout["die"], args.width, args.dbu)

    counts = [0] * len(args.unit)
    marks = []
    for name, (master, place) in layout["components"].items():
        if place is None:
            raise CheckError(f"{name} is not placed")
        x, y, orient = location(place)
        if master in sizes:
            canvas.macro(x, y, orient, sizes[master])
            continue
        for index, prefix in enumerate(args.unit):
            if name.startswith(prefix):
                marks.append((x, y, COLOURS[index % len(COLOURS)]))
                counts[index] += 1
                break
        else:
            canvas.point(x, y, CELL)

    # Marks are drawn last and two pixels wide, and each feed point as a small square.
    for x, y, colour in marks:
        canvas.mark(x, y, colour, 2)
    feeds = 0
    if args.bumps:
        with open(args.bumps, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]["VSS"]
        for _, fx, fy in sources:
            canvas.paint(fx * args.dbu - 400, fy * args.dbu - 400, fx * args.dbu + 400, fy * args.dbu + 400, FEED)
            feeds += 1
    write_png(args.png, canvas.image)
    summary = ", ".join(f"{prefix} {count}" for prefix, count in zip(args.unit, counts))
    print(f"UNIT PICTURE {args.png}: {summary}; {feeds} VSS feed points")
    if not all(counts):
        raise CheckError("a unit has no placed cell")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError) as error:
        print(f"UNIT PICTURE FAIL {error}")
        sys.exit(1)
