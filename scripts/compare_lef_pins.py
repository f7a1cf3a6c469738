#!/usr/bin/env python3
# ==============================================================================
# compare_lef_pins.py     Pins of two LEF abstracts, shape by shape
# ==============================================================================
import argparse
import re
import sys


def read_pins(path):
    """Macro size and every pin: direction, use and shapes, in file order"""
    pins = {}
    order = []
    size = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and current is None:
                size = " ".join(words[1:])
            elif words[0] == "PIN" and len(words) == 2:
                current = words[1]
                order.append(current)
                pins[current] = []
            elif current is not None and words == ["END", current]:
                current = None
            elif current is not None:
                pins[current].append(re.sub(r"\s+", " ", line.strip()))
    return size, order, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="abstract of the start release")
    parser.add_argument("eco", help="abstract after the ECO")
    arguments = parser.parse_args()
    try:
        start_size, start_order, start_pins = read_pins(arguments.start)
        eco_size, eco_order, eco_pins = read_pins(arguments.eco)
    except OSError as error:
        print(f"lef pins: FAIL, cannot read: {error}")
        return 1
    if not start_pins or start_size is None:
        print(f"lef pins: FAIL, no pins or no size in {arguments.start}")
        return 1

    faults = []
    if start_size != eco_size:
        faults.append(f"size {start_size} against {eco_size}")
    if start_order != eco_order:
        faults.append("pin order differs")
    for name in start_order:
        if name not in eco_pins:
            faults.append(f"{name} missing")
        elif start_pins[name] != eco_pins[name]:
            faults.append(f"{name} differs")
    for name in eco_order:
        if name not in start_pins:
            faults.append(f"{name} added")

    shapes = sum(sum(1 for line in lines if line.startswith("RECT")) for lines in start_pins.values())
    print(f"lef pins: {len(start_order)} pins, {shapes} shapes, size {start_size}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"lef pins: FAIL, {len(faults)} differences")
        return 1
    print("lef pins: PASS, every pin, shape and the order as in the start abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
