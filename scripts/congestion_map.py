"""Congestion map of a global route: the tiles that the global-route stage
reports over their derated capacity, shaded by overflow, with the SRAMs of
the floorplan report outlined.

usage: congestion_map.py FLOORPLAN_RPT CONGESTION_RPT PNG
"""
import re
import sys

import klayout.lay as lay

SCALE = 0.3
TILE = re.compile(r"comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s*"
                  r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
SRAM = re.compile(r"^(\w+)\s+(R0|MX|MY|R180|MXR90|MYR90|R90|R270)\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$")
DIE = re.compile(r"^die\s+([\d.]+) x ([\d.]+) um")


def shade(overflow):
    if overflow <= 1:
        return 0xffffb040
    if overflow <= 4:
        return 0xffff6020
    return 0xffc00000


def main(floorplan, congestion, picture):
    srams = []
    for line in open(floorplan):
        match = DIE.match(line)
        if match:
            die_width, die_height = float(match.group(1)), float(match.group(2))
        match = SRAM.match(line.strip())
        if match:
            srams.append([float(value) for value in match.groups()[2:]])
    tiles = {}
    for match in TILE.finditer(open(congestion).read()):
        box = tuple(float(value) for value in match.groups()[3:])
        tiles[box] = tiles.get(box, 0) + int(match.group(3))

    width = int(die_width * SCALE) + 1
    height = int(die_height * SCALE) + 1
    image = lay.PixelBuffer(width, height)
    image.fill(0xfff4f4f4)

    def fill(box, value):
        x1, y1, x2, y2 = box
        for column in range(int(x1 * SCALE), min(int(x2 * SCALE) + 1, width)):
            for row in range(int(y1 * SCALE), min(int(y2 * SCALE) + 1, height)):
                image.set_pixel(column, height - 1 - row, value)

    for box in srams:
        fill(box, 0xffc8d4e8)
    for box, overflow in tiles.items():
        fill(box, shade(overflow))
    image.write_png(picture)
    print(f"{len(tiles)} tiles over capacity, overflow {sum(tiles.values())}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
