#!/usr/bin/env python3
"""Activity of a window, as the difference of two SAIF files from one bench that start at time zero."""

import re
import sys

COUNTS = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)")
DURATION = re.compile(r"\(DURATION (\d+)\)")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: saif_window.py START_SAIF END_SAIF WINDOW_SAIF")
    with open(sys.argv[1]) as start_file, open(sys.argv[2]) as end_file:
        start_lines = start_file.read().splitlines()
        end_lines = end_file.read().splitlines()
    if len(start_lines) != len(end_lines):
        sys.exit("saif_window: the two files differ in structure")

    window = []
    nets = 0
    for start, end in zip(start_lines, end_lines):
        start_counts = COUNTS.search(start)
        end_counts = COUNTS.search(end)
        start_duration = DURATION.search(start)
        if start_duration:
            end_duration = int(DURATION.search(end).group(1))
            window.append(f"(DURATION {end_duration - int(start_duration.group(1))})")
        elif end_counts:
            if not start_counts or start[:start_counts.start()] != end[:end_counts.start()]:
                sys.exit(f"saif_window: net lines differ: {start.strip()} against {end.strip()}")
            values = [int(b) - int(a) for a, b in zip(start_counts.groups(), end_counts.groups())]
            if min(values) < 0:
                sys.exit(f"saif_window: counts fall over the window on {end.strip()}")
            fields = " ".join(f"({key} {value})" for key, value in zip(("T0", "T1", "TZ", "TX", "TB", "TC"), values))
            window.append(end[:end_counts.start()] + fields + end[end_counts.end():])
            nets += 1
        else:
            if start != end:
                sys.exit(f"saif_window: lines differ: {start.strip()} against {end.strip()}")
            window.append(end)
    with open(sys.argv[3], "w") as out:
        out.write("\n".join(window) + "\n")
    print(f"saif_window: {nets} nets")


if __name__ == "__main__":
    main()
