#!/usr/bin/env python3
"""Hottest 15 x 15 um window of the full-load power map, against the keep-out."""

import csv
import sys
import tomllib

import numpy

WINDOW_UM = 15.0
STEP_UM = 0.5


def fail(message):
    print(f"hot_spot: FAIL ({message})")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: hot_spot.py INSTANCES_TSV KEEPOUT_TXT LIMITS_TOML")
    instances_path, keepout_path, limits_path = sys.argv[1:]

    core = None
    blockages = []
    with open(keepout_path) as lines:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "core":
                core = [float(value) for value in fields[1:5]]
            elif fields and fields[0] == "blockage":
                blockages.append([float(value) for value in fields[1:5]])
    if core is None:
        fail("no core box")
    keepouts = [box for box in blockages
                if abs(box[2] - box[0] - WINDOW_UM) < 0.5 and abs(box[3] - box[1] - WINDOW_UM) < 0.5]
    if len(keepouts) != 1:
        fail(f"{len(keepouts)} blockages of 15 x 15 um, expected one")
    keepout = keepouts[0]

    # Macros count at the specification's full-rate figures, not their Liberty power
    with open(limits_path, "rb") as limits:
        macro_mw = tomllib.load(limits)["power"]["macro_mw"]

    # Power spread over each instance's box on a fine raster
    columns = int(numpy.ceil((core[2] - core[0]) / STEP_UM))
    rows = int(numpy.ceil((core[3] - core[1]) / STEP_UM))
    density = numpy.zeros((rows, columns))
    masters = {}
    count = 0
    with open(instances_path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power = float(row["power_mw"])
            master = row.get("master", "")
            if master in macro_mw:
                power = macro_mw[master]
                masters[master] = masters.get(master, 0) + 1
            if power <= 0:
                continue
            x0 = float(row["x_um"]) - core[0]
            y0 = float(row["y_um"]) - core[1]
            x1 = x0 + float(row["width_um"])
            y1 = y0 + float(row["height_um"])
            left = max(0, int(x0 / STEP_UM))
            right = min(columns, max(left + 1, int(numpy.ceil(x1 / STEP_UM))))
            bottom = max(0, int(y0 / STEP_UM))
            top = min(rows, max(bottom + 1, int(numpy.ceil(y1 / STEP_UM))))
            density[bottom:top, left:right] += power / ((top - bottom) * (right - left))
            count += 1
    if count == 0:
        fail("no instance with power")

    # Every window position by prefix sums
    size = int(round(WINDOW_UM / STEP_UM))
    summed = numpy.zeros((rows + 1, columns + 1))
    summed[1:, 1:] = density.cumsum(0).cumsum(1)
    windows = summed[size:, size:] - summed[:-size, size:] - summed[size:, :-size] + summed[:-size, :-size]
    bottom, left = numpy.unravel_index(numpy.argmax(windows), windows.shape)
    hot_x = core[0] + left * STEP_UM + WINDOW_UM / 2
    hot_y = core[1] + bottom * STEP_UM + WINDOW_UM / 2
    keepout_x = (keepout[0] + keepout[2]) / 2
    keepout_y = (keepout[1] + keepout[3]) / 2

    # Two 15 um squares touch when their centres lie within 15 um on both axes
    gap = max(0.0, max(abs(hot_x - keepout_x), abs(hot_y - keepout_y)) - WINDOW_UM)
    touching = [windows[b, l] for b in range(windows.shape[0]) for l in range(windows.shape[1])
                if max(abs(core[0] + l * STEP_UM + WINDOW_UM / 2 - keepout_x),
                       abs(core[1] + b * STEP_UM + WINDOW_UM / 2 - keepout_y)) <= WINDOW_UM]
    print(f"hot_spot: {count} instances, macros {masters}, total {density.sum():.2f} mW")
    print(f"hot_spot: hottest window centred at ({hot_x:.1f}, {hot_y:.1f}) um holds {windows.max():.3f} mW")
    print(f"hot_spot: keep-out centred at ({keepout_x:.1f}, {keepout_y:.1f}) um, hottest window touching it "
          f"holds {max(touching):.3f} mW")
    # Coarse map of window power, north at the top
    stride = size
    print(f"hot_spot: window power (mW) on a {WINDOW_UM:.0f} um grid, window centres in um")
    print("   y \\ x " + " ".join(f"{core[0] + l * STEP_UM + WINDOW_UM / 2:5.0f}"
                               for l in range(0, windows.shape[1], stride)))
    for b in reversed(range(0, windows.shape[0], stride)):
        print(f"  {core[1] + b * STEP_UM + WINDOW_UM / 2:6.0f} " + " ".join(
            f"{windows[b, l]:5.2f}" for l in range(0, windows.shape[1], stride)))
    print(f"FIGURE hot_spot_gap_um {gap:.1f}")
    if gap > 0:
        print(f"hot_spot: FAIL (the hottest window lies {gap:.1f} um from the keep-out)")
        sys.exit(1)
    print("hot_spot: PASS (the hottest window touches the keep-out)")


if __name__ == "__main__":
    main()
