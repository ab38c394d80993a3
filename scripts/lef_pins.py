#!/usr/bin/env python3
"""Compare the outline and pins of two LEF abstracts of the same macro.

Pins are compared by name, direction, use and port shapes (layer and rectangle).
Antenna figures are left out, since they follow the wiring inside the block.
Exits 1 on any difference, and on a file that holds no pins.
"""
import re
import sys


def read(path):
    outline = {}
    pins = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("SIZE", "ORIGIN", "CLASS", "FOREIGN", "SYMMETRY") and name is None:
                outline[words[0]] = " ".join(words[1:])
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"shapes": []}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                pins[name]["shapes"].sort()
                name = None
            elif words[0] in ("DIRECTION", "USE", "SHAPE"):
                pins[name][words[0]] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                numbers = [f"{float(value):.3f}" for value in words[1:] if re.match(r"^-?[0-9.]+$", value)]
                pins[name]["shapes"].append(f"{layer} {words[0]} {' '.join(numbers)}")
    return outline, pins


def main():
    if len(sys.argv) != 3:
        print("usage: lef_pins.py FIRST.lef SECOND.lef")
        return 2
    first, second = sys.argv[1:]
    first_outline, first_pins = read(first)
    second_outline, second_pins = read(second)
    if not first_pins or not second_pins:
        print(f"FAIL lef pins: no pins read from {first if not first_pins else second}")
        return 1
    differences = []
    for key in sorted(set(first_outline) | set(second_outline)):
        if first_outline.get(key) != second_outline.get(key):
            differences.append(f"{key}: {first_outline.get(key)} against {second_outline.get(key)}")
    for pin in sorted(set(first_pins) | set(second_pins)):
        if pin not in second_pins or pin not in first_pins:
            differences.append(f"pin {pin} only in {first if pin in first_pins else second}")
        elif first_pins[pin] != second_pins[pin]:
            differences.append(f"pin {pin}: {first_pins[pin]} against {second_pins[pin]}")
    shapes = sum(len(pin["shapes"]) for pin in first_pins.values())
    if differences:
        for line in differences[:20]:
            print(line)
        print(f"FAIL lef pins: {len(differences)} differences between {first} and {second}")
        return 1
    print(f"lef pins: outline and {len(first_pins)} pins with {shapes} shapes equal in {first} and {second}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
