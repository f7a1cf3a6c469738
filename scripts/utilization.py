#!/usr/bin/env python3
# ==============================================================================
# utilization.py     Unpadded standard cells and macros over the core
# ==============================================================================
import argparse
import sys

from layout_files import kit_lefs, read_masters, read_placement

# The specification's starting utilization. Snapping the core to whole sites
# and rows moves it by under 0.3 points, so half a point is allowed.
TARGET    = 56.0
TOLERANCE = 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--target", type=float, default=TARGET)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    arguments = parser.parse_args()

    try:
        masters = read_masters(kit_lefs())
        design = read_placement(arguments.def_path)
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"utilization: FAIL, cannot read the design: {error}")
        return 1

    # Taps and fillers are not logic; padding is empty space and not counted
    areas = {"cells": 0.0, "macros": 0.0, "taps": 0.0, "fillers": 0.0}
    counts = dict.fromkeys(areas, 0)
    for name, master in design["components"]:
        if master not in masters or not masters[master]["size"]:
            print(f"utilization: FAIL, no LEF size for {master} ({name})")
            return 1
        width, height = masters[master]["size"]
        kind = masters[master]["class"]
        if kind[:1] == ("BLOCK",):
            group = "macros"
        elif kind[:2] == ("CORE", "WELLTAP"):
            group = "taps"
        elif kind[:2] == ("CORE", "SPACER"):
            group = "fillers"
        else:
            group = "cells"
        areas[group] += width * height
        counts[group] += 1

    if not counts["cells"]:
        print("utilization: FAIL, no standard cells in the design")
        return 1

    utilization = 100.0 * (areas["cells"] + areas["macros"]) / design["core_um2"]
    print(f"utilization: {counts['cells']} cells {areas['cells']:.1f} um2, {counts['macros']} macros "
          f"{areas['macros']:.1f} um2, core {design['core_um2']:.1f} um2")
    print(f"utilization: not counted, {counts['taps']} taps {areas['taps']:.1f} um2, "
          f"{counts['fillers']} fillers {areas['fillers']:.1f} um2")
    verdict = abs(utilization - arguments.target) <= arguments.tolerance
    print(f"utilization: {'PASS' if verdict else 'FAIL'}, {utilization:.2f}% "
          f"(target {arguments.target:.1f}% within {arguments.tolerance:.1f} points)")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
