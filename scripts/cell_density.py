#!/usr/bin/env python3
"""Cell area and signal pin density in square bins: cell_density.py CELLS_TSV X0 Y0 X1 Y1 [BIN_UM]

Prints two maps of the box (um), north at the top: the share of each bin covered by
cells, in percent, and the signal pins per um2 of the bin, then the densest bins.
A cell counts in the bin that holds its centre.
"""
import csv
import sys


def main():
    if len(sys.argv) not in (6, 7):
        raise SystemExit(__doc__)
    path = sys.argv[1]
    x0, y0, x1, y1 = map(float, sys.argv[2:6])
    step = float(sys.argv[6]) if len(sys.argv) == 7 else 5.0
    columns = int((x1 - x0) // step)
    rows = int((y1 - y0) // step)
    if columns < 1 or rows < 1:
        raise SystemExit(f"cell_density: box smaller than one {step} um bin")
    area = [[0.0] * columns for _ in range(rows)]
    pins = [[0] * columns for _ in range(rows)]
    count = 0
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            width, height = float(row["width_um"]), float(row["height_um"])
            column = int((float(row["x_um"]) + width / 2 - x0) // step)
            line = int((float(row["y_um"]) + height / 2 - y0) // step)
            if 0 <= column < columns and 0 <= line < rows:
                area[line][column] += width * height
                pins[line][column] += int(row["pins"])
                count += 1
    if count == 0:
        raise SystemExit("cell_density: no cell in the box")
    bin_area = step * step
    header = "  y \\ x " + " ".join(f"{x0 + (c + 0.5) * step:5.0f}" for c in range(columns))
    print(f"cell_density: {count} cells in ({x0}, {y0}) to ({x1}, {y1}) um, {step} um bins")
    print("cell area, % of the bin")
    print(header)
    for line in reversed(range(rows)):
        print(f"  {y0 + (line + 0.5) * step:5.0f} " + " ".join(f"{100 * a / bin_area:5.0f}" for a in area[line]))
    print("signal pins per um2")
    print(header)
    for line in reversed(range(rows)):
        print(f"  {y0 + (line + 0.5) * step:5.0f} " + " ".join(f"{p / bin_area:5.1f}" for p in pins[line]))
    ranked = sorted(((pins[l][c] / bin_area, 100 * area[l][c] / bin_area, x0 + (c + 0.5) * step, y0 + (l + 0.5) * step)
                     for l in range(rows) for c in range(columns)), reverse=True)
    print("densest bins by pins: pins/um2, area %, centre")
    for density, share, x, y in ranked[:5]:
        print(f"  {density:5.1f} {share:5.0f}%  ({x:.1f}, {y:.1f})")


if __name__ == "__main__":
    main()
