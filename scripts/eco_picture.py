#!/usr/bin/env python3
"""Draw an ECO layout with the instances that the ECO added or gave another
master marked, from the frozen and the ECO DEF files."""
import argparse
import re
import sys

from eco_check import CheckError, read_def
from png_image import write_png

BACKGROUND = (255, 255, 255)
CELL = (200, 200, 200)
MACRO = (120, 140, 170)
ADDED = (220, 30, 30)
SWAPPED = (240, 150, 0)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise CheckError("no macro size in " + " ".join(lef_paths))
    return sizes


def location(place):
    # "PLACED x y ORIENT" in database units
    words = place.split()
    return int(words[1]), int(words[2]), words[3]


class Canvas:
    """The die at a given width in pixels, painted in database units."""

    def __init__(self, die, width, dbu):
        box = [int(value) for value in re.findall(r"-?\d+", die)]
        self.scale = width / (box[2] - box[0])
        self.width = width
        self.height = int((box[3] - box[1]) * self.scale) + 1
        self.dbu = dbu
        self.image = [[BACKGROUND] * width for _ in range(self.height)]

    def paint(self, x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * self.scale)), min(self.height, int(y1 * self.scale) + 1)):
            row = self.image[self.height - 1 - y]
            for x in range(max(0, int(x0 * self.scale)), min(self.width, int(x1 * self.scale) + 1)):
                row[x] = colour

    def macro(self, x, y, orient, size):
        width, height = size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.paint(x, y, x + width * self.dbu, y + height * self.dbu, MACRO)

    def point(self, x, y, colour):
        self.image[self.height - 1 - int(y * self.scale)][min(self.width - 1, int(x * self.scale))] = colour

    def mark(self, x, y, colour, pixels):
        cx, cy = int(x * self.scale), int(y * self.scale)
        for py in range(cy - (pixels - 1) // 2, cy + pixels // 2 + 1):
            for px in range(cx - (pixels - 1) // 2, cx + pixels // 2 + 1):
                if 0 <= py < self.height and 0 <= px < self.width:
                    self.image[self.height - 1 - py][px] = colour


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    frozen = read_def(args.frozen)
    eco = read_def(args.eco)
    sizes = macro_sizes(args.macro_lef)
    canvas = Canvas(eco["die"], args.width, args.dbu)

    def is_logic(master):
        return not any(word in master.upper() for word in ("FILL", "DECAP", "TAPCELL"))

    marks = []
    counts = {"added": 0, "swapped": 0}
    for name, (master, place) in eco["components"].items():
        if place is None:
            raise CheckError(f"{name} is not placed")
        x, y, orient = location(place)
        if master in sizes:
            canvas.macro(x, y, orient, sizes[master])
            continue
        if not is_logic(master):
            continue
        old = frozen["components"].get(name)
        if old is None:
            marks.append((x, y, ADDED))
            counts["added"] += 1
        elif old[0] != master:
            marks.append((x, y, SWAPPED))
            counts["swapped"] += 1
        else:
            canvas.point(x, y, CELL)
    # Marks are drawn last and three pixels wide, so that they stand out at any width.
    for x, y, colour in marks:
        canvas.mark(x, y, colour, 3)
    write_png(args.png, canvas.image)
    print(f"ECO PICTURE {args.png}: {counts['added']} added (red), {counts['swapped']} with another master (orange)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"ECO PICTURE FAIL {error}")
        sys.exit(1)
