#!/usr/bin/env python3
# ==============================================================================
# vt_mix.py     Share of SLVT cells in a placed design
# ==============================================================================
import argparse
import re
import sys

from layout_files import kit_lefs, read_masters, read_placement

# The specification's leakage budget: SLVT on at most 32% of the cells
SLVT_LIMIT = 32.0

THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="largest SLVT share, percent")
    arguments = parser.parse_args()

    try:
        masters = read_masters(kit_lefs())
        design = read_placement(arguments.def_path)
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"vt mix: FAIL, cannot read the design: {error}")
        return 1

    # Cells with logic only: macros, taps and fillers are left out
    counts = dict.fromkeys(THRESHOLDS.values(), 0)
    for name, master in design["components"]:
        if master not in masters:
            print(f"vt mix: FAIL, no LEF view of {master} ({name})")
            return 1
        kind = masters[master]["class"]
        if kind[:1] != ("CORE",) or kind[1:2] in (("WELLTAP",), ("SPACER",)):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            print(f"vt mix: FAIL, no threshold in the name {master} ({name})")
            return 1
        counts[THRESHOLDS[match.group(1)]] += 1

    total = sum(counts.values())
    if not total:
        print("vt mix: FAIL, no standard cells in the design")
        return 1
    shares = {vt: 100.0 * count / total for vt, count in counts.items()}
    print("vt mix: " + ", ".join(f"{vt} {counts[vt]} ({shares[vt]:.1f}%)" for vt in counts) + f" of {total} cells")
    verdict = shares["SLVT"] <= arguments.limit
    print(f"vt mix: {'PASS' if verdict else 'FAIL'}, SLVT {shares['SLVT']:.1f}% (limit {arguments.limit:.1f}%)")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
