#!/usr/bin/env python3
# ============================================================================
# congestion_picture.py : global-route overflow of the top as a PNG
# ============================================================================
"""Draws the overflowed routing cells of a global-route congestion report
over the top's partitions and credit SRAM, one pixel per 0.625 um.

    scripts/congestion_picture.py REPORT OUT.png

The outline, partitions and SRAM are those of doc/floorplan.rst. Yellow
cells overflow by one track, orange by two and red by more. Needs
ImageMagick's convert."""

import re
import subprocess
import sys

# ---------------------------------------------------------------- outline
SCALE = 1.6
DIE = (1013.040, 202.500)
PARTITION_X0 = 52.704
PARTITION_PITCH = 114.912
PARTITION_WIDTH = 103.248
PARTITION_Y = (8.640, 151.740)
SRAM = (498.150, 164.736, 514.870, 186.336)
COLOURS = {1: "#ffd000", 2: "#ff8000"}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    report, picture = sys.argv[1:]
    text = open(report).read()
    cells = re.findall(
        r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if not cells:
        sys.exit(f"{report}: no overflowed cell found")

    width = int(DIE[0] * SCALE)
    height = int(DIE[1] * SCALE)

    def y(value):
        return height - value * SCALE

    draw = []
    for link in range(8):
        x0 = PARTITION_X0 + link * PARTITION_PITCH
        draw.append(f'fill "#5a3a3a" rectangle {x0 * SCALE:.1f},{y(PARTITION_Y[1]):.1f} '
                    f'{(x0 + PARTITION_WIDTH) * SCALE:.1f},{y(PARTITION_Y[0]):.1f}')
    draw.append(f'fill "#7a9a40" rectangle {SRAM[0] * SCALE:.1f},{y(SRAM[3]):.1f} '
                f'{SRAM[2] * SCALE:.1f},{y(SRAM[1]):.1f}')
    draw.append(f'fill none stroke "#808080" rectangle 0,0 {width - 1},{height - 1}')
    for overflow, x0, y0, x1, y1 in cells:
        colour = COLOURS.get(int(overflow), "#ff2020")
        left = float(x0) * SCALE
        right = max(float(x1) * SCALE, left + 1.5)
        draw.append(f'fill "{colour}" stroke none rectangle {left:.1f},{y(float(y1)):.1f} '
                    f'{right:.1f},{y(float(y0)):.1f}')

    subprocess.run(["convert", "-size", f"{width}x{height}", "xc:black", "-draw", "\n".join(draw),
                    "+dither", "-colors", "16", f"PNG8:{picture}"], check=True)
    print(f"{picture}: {len(cells)} overflowed cells")


if __name__ == "__main__":
    main()
