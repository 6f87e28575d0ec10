"""Congestion map of a global route: each routing tile shaded by the
router's usage over capacity (scripts/route_heatmap.tcl), with the SRAMs
of the floorplan report in blue. A tile over an SRAM is shaded only where
wire was routed over it.

usage: congestion_map.py FLOORPLAN_RPT HEATMAP_CSV PNG
"""
import csv
import re
import sys

import klayout.lay as lay

SCALE = 0.3
SRAM = re.compile(r"^(\w+)\s+(R0|MX|MY|R180|MXR90|MYR90|R90|R270)\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$")
DIE = re.compile(r"^die\s+([\d.]+) x ([\d.]+) um")


def shade(percent):
    if percent < 80:
        return None
    if percent < 100:
        return 0xfff0d060
    if percent < 120:
        return 0xffff7020
    return 0xffc00000


def main(floorplan, heatmap, picture):
    srams = []
    die_width = die_height = None
    for line in open(floorplan):
        match = DIE.match(line)
        if match:
            die_width, die_height = float(match.group(1)), float(match.group(2))
        match = SRAM.match(line.strip())
        if match:
            srams.append([float(value) for value in match.groups()[2:]])
    if die_width is None or len(srams) != 10:
        sys.exit(f"{floorplan}: no die line or not ten SRAMs")

    with open(heatmap) as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0][:4] != ["x0", "y0", "x1", "y1"]:
        sys.exit(f"{heatmap}: not a heat map dump")
    tiles = [(tuple(float(value) for value in row[:4]), float(row[4])) for row in rows[1:]]
    if not tiles:
        sys.exit(f"{heatmap}: no tiles")

    width = int(die_width * SCALE) + 1
    height = int(die_height * SCALE) + 1
    image = lay.PixelBuffer(width, height)
    image.fill(0xfff4f4f4)

    def fill(box, value):
        x1, y1, x2, y2 = box
        for column in range(int(x1 * SCALE), min(int(x2 * SCALE) + 1, width)):
            for row in range(int(y1 * SCALE), min(int(y2 * SCALE) + 1, height)):
                image.set_pixel(column, height - 1 - row, value)

    def over_sram(box):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in srams)

    for box in srams:
        fill(box, 0xffc8d4e8)
    # A tile without capacity reads 100% before any wire is routed over it.
    counts = {"interior": [0, 0, 0], "over SRAMs": [0, 0, 0]}
    for box, percent in tiles:
        inside = over_sram(box)
        if inside and percent <= 100:
            continue
        colour = shade(percent)
        if colour is None:
            continue
        fill(box, colour)
        zone = counts["over SRAMs" if inside else "interior"]
        zone[0 if percent < 100 else 1 if percent < 120 else 2] += 1
    image.write_png(picture)
    for zone, (full, over, far_over) in counts.items():
        print(f"{zone}: {full} tiles at 80 to 100%, {over} at 100 to 120%, {far_over} above 120%")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
